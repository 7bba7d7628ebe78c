# sas_rx: SAS receive transport engine

`sas_rx` is the receive side of one x4 SAS wide port, in ASAP7 at 1.0 GHz. Four lanes of
descrambled dwords come in on the west edge. Each frame's CRC-32 is checked and its header parsed,
and the payload is held in a 2 KB lane buffer until the CRC has passed. Data frames then cross a
4x4 crossbar to one of four context banks, which look up the command context of the frame's tag,
drop duplicates and overruns, and write the payload at buffer base plus data offset through one
128-bit AXI4 write master on the east edge, followed by a 32-bit completion. Other frames leave on
the north edge for firmware. The block is a top level over two hardened partitions, `lane_ingress`
(once) and `ctx_bank` (four times), with 32 SRAM macros.

The design is **not signed off**. Both partitions are **SIGNOFF PASS**: `ctx_bank` (route-6's
layout, signed off again on this machine in route-8, route-10 and route-14: setup +133.8 ps at SS,
hold +5.4 ps at FF) and `lane_ingress` (route-7's figures, signed off again in route-9, route-10
and route-14: setup +11.5 ps, hold +5.8 ps). The top of record is run route-15's (commit 7e2f1e6:
the RTL that mends the tag count and the AW after `rst_n`, the partitions' timing views timed on
their extracted wires, and setup repair on the global routes). It routes with no marker and its
sign-off reads **SIGNOFF OPEN** (25 groups passed; slack, electrical, ir and macros open under
`signoff/pending`). Its figures: setup -184.5 ps at SS (298 endpoints), hold -23.1 ps at FF (37
endpoints, paths between `axil_clk` and `clk`), 383 slew misses at SS, IR drop 10.0% on VDD and
10.2% on VSS against 2% (`runs/route15.rst`). Flat timing of the same layout reads setup
-188.6 ps, within 4.1 ps of sign-off, where route-13's top, whose views left out the partitions'
wires, read 211 ps apart (`runs/route14.rst`). Every miss stands in `signoff/pending` with its
figure and cause (see Status and `runs/`).

![Routed top level of run route-15, the ingress at the west end and the four banks east of it](runs/sas_rx_small.png)

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| data frames, four lanes at full rate | one 1,024-byte frame per 110 cycles at most | 109.58 cycles (the lanes' own rate) | bench `test=workload` |
| data frames, every frame on one bank | 66 cycles a frame at most | 66.00 cycles | bench `test=one_bank` |
| lane buffer read to staging write | 6 cycles at most | 4 cycles in the bench; 4 register stages in flat timing (route-15's routed top), worst stage setup -37.8 ps at SS (lane 0's valid register into bank 2's selector register) | LATENCY register, every bench run; `make check-flat-timing`, runs/route15.rst |
| request to grant at a lane | 4 cycles at most | 4 cycles in the bench (2 with no context request waiting); 2 register stages in flat timing (route-15), worst stage setup +147.9 ps at SS | as above |
| setup at 1.0 GHz, SS, 5% OCV | no negative slack | ctx_bank +133.8 ps (route-6), lane_ingress +11.5 ps (route-7); sas_rx -184.5 ps (route-15, 298 endpoints); flat -188.6 ps (route-15) | sign-off, runs route-15, route-7 and route-6; flat timing |
| hold at FF | no negative slack | ctx_bank +5.4 ps (route-6), lane_ingress +5.8 ps (route-7); sas_rx -23.1 ps (route-15, 37 endpoints in func; the same worst at 48 in shift); flat -23.1 ps (route-15) | sign-off, runs route-15, route-7 and route-6; flat timing |
| size | about 110,000 placed cells, 32 macros | 125,766 placed cells without taps or fill (route stage reports: top 33,039 in route-15, ingress 24,851, each bank 16,969), 32 macros | route reports, runs route-15, route-8 and route-9 |
| SLVT share | 25% of cells a level at most | ctx_bank 0.02%, lane_ingress 0.08% (route-6), sas_rx 1.09% (route-15) | check_layout, runs route-15 and route-6 |
| utilization after routing | ingress 54%, bank 52% | bank 50.51%, ingress 49.45% at the new outlines (route-6); fill cells left out | check_layout, run route-6 |
| outline | about 4.5:1; ingress at most 13,400 um2, bank 15,600, top 97,000 | top 667.494 x 145.260 um, 4.6:1, 96,960 um2; ingress 99.846 x 134.190 um (13,398 um2), bank 116.208 x 134.190 um (15,594 um2) from run route-4 | floorplan |
| static IR drop | 3% a rail (1% in each partition, 2% at the top) | ctx_bank 0.65% (route-6), lane_ingress 0.42% (route-7), worse rail; sas_rx 10.01% (VDD) and 10.24% (VSS) on route-15's routed top (route-13 the same; route-11: 10.04% and 10.27%; route-10: 28.94% and 27.81%), worst at the ingress's supply points | sign-off, runs route-15, route-11, route-10, route-7 and route-6 |
| reserved M7 tracks | no top route on them | 0 of 19,449 top signal shapes and 0 of 134,928 supply shapes on M7 and its V6 and V7 cuts touch a reserved track, read from route-15's routed database | check_layout, run route-15 |
| coverage | 90% of lines and branches | ctx_bank and lane_ingress 100%, sas_rx 99.8% of lines and branches | CI |
| sign-off | SIGNOFF PASS at every level | ctx_bank: SIGNOFF PASS (route-6 layout; 28 passed, again in route-8 and route-10); lane_ingress: SIGNOFF PASS (route-7 layout; 28 passed, again in route-9); sas_rx: SIGNOFF OPEN on route-15's routed top (slack, electrical, ir and macros open in `signoff/pending`) | runs/route15.rst, runs/route13.rst, runs/route11.rst, runs/route10.rst, runs/route7.rst, runs/route6.rst, runs/signoff.csv |

The bench figures rest on the RTL with the platform's typical-only memory models and are cycle
counts, so they do not depend on the corner. Slack figures that touch a memory are estimates,
since the memories have only a typical view.

## Status

Done:
- Specification, interface, integration notes, bus plan and review table in `doc/`.
- Two Murphi models under `model/` (`make model`), whose findings are rules of the specification.
- RTL of every level at full size, `TAGS_PER_BANK` = 512.
- The self-checking top-level testbench with its reference model, eleven runs, all passing, and
  coverage in CI.
- Constraints for `func` and `shift` at every level, and the flow from synthesis to GDS and the
  hand-off views (`make handoff`).
- Every level to GDS and through a whole sign-off run in both modes (run route-3,
  `runs/route3.rst` and `runs/signoff.rst`).
- The project's own checks (scan shift, four-state reset, flat timing, layout targets), each with
  a bad input that it must reject, run on the layouts of route-3 (results below).

Own checks on route-15's routed top (`runs/route15.rst`):
- Layout targets: reserved M7 tracks pass (0 of 19,449 signal and 0 of 134,928 supply shapes and
  cuts), M6 demand over every partition passes against the bus plan, SLVT 1.09% passes; region
  utilization fails in the west channel (72.2%; route-13: 70.1%) and east region (61.8%; 61.6%)
  against 52%, register skew on `clk` at SS fails (86.1 ps against the project's 80 ps; route-13:
  112.4 ps; `axil_clk` 21.4 ps passes), and the pin band fails on 4 of 2,662 shapes (route-13: 0):
  two nets of north-row repeaters drop from M6 to M5 14 nm inside the ingress's north edge, in
  the openings that the floorplan's edge strip leaves for the ingress's own pins.
- Scan shift: passes on the layout's own netlist (12 chains, 28,635 scan flops).
- Four-state reset: passes on the RTL and the final netlists (0 unknown).
- Flat timing: FAIL (func SS setup -188.6 ps at 524 endpoints, route-13: -380.7 ps; FF hold
  -23.1 ps; shift hold -41.6 ps at SS and -36.0 ps at FF), with both latencies found as register
  stages, 4 of 6 and 2 of 4 cycles.
- Hand-off read-back (`make handoff`, the top's views made again from this layout): all 24
  sessions pass.

Bus measurement on route-15's routed top (`make measure-buses BUS_RUN=route-15`): 38 rows, 26
with bits over their budget (route-11: 27), the worst the ingress's event and enable bits
(`lane_enable[0]` in at 898 ps against 450) and the write bus outputs (up to 868 ps against 450);
the lane data read 790 ps against 450 (route-11: 1,342 ps). The bus plan's measured section
carries these figures (`make bus-tables`); budgets not changed, since the top is not closed.

Own checks on the partitions' layouts as rebuilt on this machine in route-14 (`runs/route15.rst`):
layout targets (bank utilization 50.51%, register skew 56.7 ps; ingress 49.45%, 71.1 ps), scan
shift (3,995 and 5,787 flops) and the four-state reset pass at both partitions.

Own checks on the layouts of run route-3:
- Scan shift through every chain: passes at ctx_bank (2 chains) and lane_ingress (4 chains). At
  sas_rx 9 of the 12 chains shifted 5 to 18 flops short; the cause was the simulation's
  zero-delay clock trees, on which a flop's output raced its neighbour's clock, and the check now
  gives every flop 100 ps from clock to output. Hold in shift is judged by sign-off's `shift` mode.
- Four-state reset simulation: passes at ctx_bank and lane_ingress, RTL and netlist. At sas_rx
  the final netlist left cpl_valid unknown from cycle 21; the unknown was the simulator's
  pessimism on reconvergent logic in the completion counter, which the reset in fact clears, and
  the check now seeds flops that every seeding run ends at one value (specification, Verification).
- Layout targets, the top's wires read from its routed DEF: reserved M7 tracks pass (0 of 45,729
  shapes and cuts); the top's wires below M6 inside a partition away from its pin band fail
  (1,432 pieces of 345 nets, now kept out by the floorplan's edge-strip obstructions); region
  utilization fails in the west channel (79.8%) and east region (75.9%) against the 52% that the
  specification states; ingress utilization 53.30% and bank 49.35% pass.
- Flat timing: FAIL in both modes at SS and FF (setup -1449.8 ps and hold -93.0 ps at SS), with
  both latencies found as register stages, 4 of 6 and 2 of 4 cycles (runs/flat.rst).

Own checks of run route-6: on the bank's final layout (commit f1d4c9c) the layout targets
(utilization 50.51%, SLVT 0.02%, register skew 56.7 ps at SS against 80), scan shift (3,995
flops) and the four-state reset pass; on the ingress's (same commit) the layout targets (utilization 49.45%, SLVT 0.08%, register skew 71.1 ps), scan shift (5,787 flops) and the four-state reset pass. No top of route-6 was built. On route-7's ingress (its last net redrawn, commit de29833) the layout targets (utilization 49.45%, register skew 71.1 ps), scan shift (5,787 flops) and the four-state reset pass again. On route-9's ingress, rebuilt on this machine from the same files, the layout targets (utilization 49.45%, SLVT 0.08%, register skew 71.1 ps at SS), scan shift (5,787 flops) and the four-state reset pass again.

Open:
- Every item of `signoff/pending`.
- The top's global placement ends on its snapshot of least wirelength (overflow 0.19 to 0.25) at
  every target density tried, since the cells that want the channels between the banks, which
  the floorplan holds at 5% density, have no room there (`runs/route14.rst`; route-15's
  placements end so too).
- The ingress's wire fix (`flow/lane_ingress/route_fix.tcl`) is drawn for the routed database
  of this flow: any change that moves its route makes the fix stop, by design, and its cause
  stays in the placement, which leaves 85 memory inputs driven from the far side of their lane
  buffer (the router reached 84 of them cleanly). Drivers held to their memory's pin side at
  placement would remove the cause; not yet run, since the ingress's flow does not fit a session.
- The top (route-15's routed top, `runs/route15.rst`): setup -184.5 ps at SS (298 endpoints),
  worst the ingress's event pulses into the event counters, which stand in the east region with
  the registers, then the selectors' multiplexers in the west channel into the bus registers of
  selectors 2 and 3 in channels 2 and 3, two port budgets into the ingress (`nd_ready`,
  `lane_enable`) that leave 20 ps or less for the top's wire, and the merger's request logic into
  its queues and `m_axi_awaddr` (-86.2 ps at most, from -278.1 ps in route-14's trial, since the
  global-route stage now repairs setup). Three placements of the selectors' registers in the west
  channel failed in route-13 (16,144 overflow; global placement not converging; a global route
  that did not end in the time); an RTL pipeline station on the event pulses, or the selectors
  moved along the strip as the review suggests, is the next step. Hold -23.1 ps at FF (37
  endpoints in func, 48 in shift; paths from `axil_clk` to `clk` that the flow leaves out of its
  repair, since its two-corner sessions misread the generated clock's latency): route-15's trial
  of a one-corner hold repair on the routed top cleared them (+9.4 ps at FF) but its route of the
  changed nets left 3 markers and 82 more setup misses, and was not taken; slew 383 pins at SS, the routed top
  still without a repair of its own (route-12's ECO could not route its changed nets alone). IR
  drop 10.0%: what is left lies at the partitions' supply points, where sign-off draws each
  partition's power, and midway between the two bump rows. Route-13's and route-11's layouts,
  earlier tops of record, are described in `runs/route13.rst`, `runs/route11.rst` and
  `runs/route12.rst`.
- Run time: the ingress's route stage (3 h 46 min in route-5; 2 h 16 min in route-8 on another
  machine) and its whole-block ECO route (4 h 11 min in route-6) do not fit one session together,
  so an empty-build `make signoff` cannot end inside one; the ingress's routing time is to be
  brought down. In route-8 the machine was replaced and the ingress's finish could not end before
  the run stopped; route-9 ran it again on the same machine (whole-block ECO route 2 h 10 min on
  6 threads) and signed the ingress off.
- The AXI4-Lite read path at the top: on trial 1's global routes its worst path reads -496.6 ps
  with one corner loaded as with two: the read address crosses the strip to a read multiplexer
  and read data registers that placement spreads into the channels (`runs/route8.rst`); route-4's
  reading of such paths as a two-corner display effect does not hold for this one. Route-9
  registers the read address (RTL freeze, below); the first global route's worst path is then
  the counters' read into the read data register (-325.9 ps, a 1 ns clk to axil_clk path through
  the counters' read multiplexer and 28-bit increment), which is the next item there. With the
  clock nets routed first and the stage's repair on the final views, the committed RTL gives the
  best top so far (-396.9 ps, 362 failing endpoints, hold at 51 endpoints, the read address the
  worst class) and the registered address -442.8 ps at 722 endpoints, its placement worse
  elsewhere (the counters' own increment, the merger's address, the lane valid).

## RTL freeze

The RTL is frozen at commit 0ddbc0c. The first routed pass called for no RTL change: its misses
are in the floorplans, the clock trees and the router's passes. A later RTL change needs a reason
from a report, a review or a failing test. The partition outlines, measured at the utilization
targets after routing (run route-1), and as route-4 sets them from route-3's figures:

| partition | outline to route-3 (um) | route-1 | route-3 | outline from route-4 (um) | route-4, before the ECO | target |
|---|---|---|---|---|---|---|
| `lane_ingress` | 93.150 x 134.190 | 51.9% | 53.30% | 99.846 x 134.190 | 49.4% | 54% |
| `ctx_bank` | 119.016 x 134.190 | 50.6% | 49.35% | 116.208 x 134.190 | 50.5% | 52% |

Route-3's figures are check_layout's with fill cells of every flavour left out; route-4's are the
route stage's reports. Run route-3 made no RTL change either, nor did route-4: the top's misses
are in its placement, clock tree and repair (Status).

Run route-9 made the first change after the freeze, at the top only: the AXI4-Lite slave
(`rtl/top_axil_slave.v`) registers the read word address at the edge that accepts it and takes
the read data at the next `axil_clk` edge, so `s_axil_rvalid` comes one `axil_clk` cycle later.
Its reason is the top's worst path in route-8's and route-9's global routes (the read address's
900 ps input budget, the register map's read multiplexer and the counters' increment in one
`axil_clk` cycle: -371.8 to -496.6 ps; `runs/route8.rst`, `runs/route9.rst`). It adds seven
flip-flops (6,868 at the top). The bench, coverage and mutant checks pass on it (`signoff run
signoff/sas_rx.toml --only lock,design,bench,coverage,mutants`); the bench takes each read's
sample cycle from its `s_axil_rvalid`, so its register checks hold at the new latency.

The second change after the freeze is at the top, with one line of `ctx_bank`: the tag count is
one define, `SAS_RX_TAGS_PER_BANK` (512 when not defined), which the bank and the top both read,
since a hardened bank's netlist takes no parameter from the top (the bank's synthesized netlist is
byte for byte the one before); and the write merger pushes no AW from the cycle in which `rst_n`
is low until its own copy of the stretched reset acts (`rtl/top_write_request.v`). Its reasons are
two bench runs that failed on the RTL before it: `tag_range` built at 256 and 1,024 tags per bank
(`make check-tag-range`), where the banks checked the index against 512, and `reset_aw`, where a
burst granted in the cycle of the edge that samples `rst_n` low, or in the cycle after it,
presented its AW after that edge. Both pass now, with the other runs, coverage and mutants. The
top of record (route-15) is built from this RTL.

## Running it

The test command is `make ci`; `.ci/run` installs what it needs and calls it. It runs, at every
level, `signoff run --only lock,design,bench,coverage,mutants`, then the bench built at 256 and
1,024 tags per bank (`make check-tag-range`), the flow through global placement of
`ctx_bank`, the synthesis of the other levels, `signoff run --early` on every level, and the
floorplan check on its bad case. It ends with a line `ci: N passed, N failed`.

| target | what it does |
|---|---|
| `make synth-LEVEL` | Yosys synthesis to `build/LEVEL/synth.v` |
| `make floorplan-LEVEL` | outline, macros, halos and taps, power grid, pins, scan flop swap |
| `make place-LEVEL` | global placement, chain stitching, repair, detailed placement |
| `make cts-LEVEL` | clock tree, port budgets against it, repair at both corners |
| `make groute-LEVEL` | global route and repair on its parasitics |
| `make route-LEVEL` | detailed route and extraction |
| `make finish-LEVEL` | repairs on the extracted wires; in a second session the route of the whole block; in a third the level's wire fixes (`flow/LEVEL/route_fix.tcl`), fill, database, DEF, netlist, SPEF, GDS and picture |
| `make abstract-LEVEL` | a level's LEF (whole, and as the top's routing view without its M5 obstruction) and its Liberty views from the routed database, one corner a session |
| `make early-views-LEVEL` | a partition's LEF and Liberty views from its clock-tree database, into the same files, so that a top can start early (its stages then run with `VIEWS_sas_rx=`) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of every level in `build/handoff/` |
| `make signoff` | every level to GDS, then `signoff run` at every level and the project's own checks (hours, outside CI) |
| `make check-scan-LEVEL`, `check-reset-LEVEL`, `check-layout-LEVEL`, `check-flat-timing` | the project's own checks on the final layouts |
| `make check-floorplan-LEVEL` | holds the placed level to its floorplan and scan targets |
| `make check-tag-range` | the bench built with `SAS_RX_TAGS_PER_BANK` at 256 and 1,024, runs `tag_range` and `workload` at each; `check-tag-range-case` must fail |
| `make image-LEVEL` | a picture of the placed level |
| `make model` | both Murphi models (outside CI, about 2.5 minutes) |
| `make ci` | the landing checks |

Levels are `lane_ingress`, `ctx_bank` and `sas_rx`. The top's placement needs the partitions'
abstracts, which make builds first. A stage reruns only when the content of its inputs changes.
`build/` may be a link to a folder elsewhere; it is never committed.

Tools used as installed: `signoff` (the project's sign-off; only SIGNOFF PASS is signed off),
OpenROAD and OpenSTA, Yosys, Verilator, Icarus Verilog, KLayout, rumur (from the distribution's
packages) and the ASAP7 platform of OpenROAD-flow-scripts, referenced where it lies.

## Layout

| folder | contents |
|---|---|
| `rtl/` | the RTL, one module a file; the memories and the clock gate behind wrappers |
| `models/` | simulation models of the platform's fakeram and fakeregfile macros |
| `tb/` | the testbench and its reference model |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | the flow: `flow/lib` shared procedures, `flow/scripts` stages, `flow/LEVEL` settings |
| `scripts/` | the floorplan check, the landing checks and the design-description generator |
| `designs/` | design descriptions for `signoff`, written by `scripts/design_json.py` |
| `signoff/` | sign-off configurations; `*.limits.toml` are the specification's limits, unchanged |
| `doc/` | the specification and notes, reStructuredText |
| `runs/` | the table of runs, their records and layout pictures |
| `tests/cases/` | inputs the project's own checks must reject |

Trial and ECO scripts kept outside the build and CI, none used by the top of record, each with the
commit at which it runs: `runs/route8_scripts/` and `runs/route8_trials.patch` (commit 644d951),
`runs/route9_scripts/` and `runs/route9_trials.patch` (commit 97e8ecb), `runs/route12_scripts/`
(the ECO on route-11's routed top, commit f4eef55) and `runs/route15_scripts/` (the hold repair
trial on route-15's routed top, commit 7e2f1e6). Each record in `runs/` says what they gave.
