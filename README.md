# sas_rx: SAS receive transport engine

`sas_rx` is the receive side of one x4 SAS wide port, in ASAP7 at 1.0 GHz. Four lanes of
descrambled dwords come in on the west edge. Each frame's CRC-32 is checked and its header parsed,
and the payload is held in a 2 KB lane buffer until the CRC has passed. Data frames then cross a
4x4 crossbar to one of four context banks, which look up the command context of the frame's tag,
drop duplicates and overruns, and write the payload at buffer base plus data offset through one
128-bit AXI4 write master on the east edge, followed by a 32-bit completion. Other frames leave on
the north edge for firmware. The block is a top level over two hardened partitions, `lane_ingress`
(once) and `ctx_bank` (four times), with 32 SRAM macros.

![Placed top level, ingress at the west end and the four banks east of it](runs/sas_rx_place.png)

The design is **not signed off**. Every level is placed at full size; clock trees, routing, GDS and
the sign-off runs are the next work (see Status).

## Targets and results

| target | specification | measured | from |
|---|---|---|---|
| data frames, four lanes at full rate | one 1,024-byte frame per 110 cycles at most | 109.58 cycles (the lanes' own rate) | bench `test=workload`, commit 8babf04 |
| data frames, every frame on one bank | 66 cycles a frame at most | 66.00 cycles | bench `test=one_bank`, commit 8babf04 |
| lane buffer read to staging write | 6 cycles at most | 4 cycles | LATENCY register, every bench run, commit 8babf04 |
| request to grant at a lane | 4 cycles at most | 4 cycles (2 with no context request waiting) | LATENCY register, every bench run, commit 8babf04 |
| clock | 1.0 GHz at SS, 5% OCV, 30 ps setup uncertainty | placed, ideal clocks: ctx_bank +178.7 ps, lane_ingress +126.4 ps, sas_rx +42.4 ps | run place-2, commit 8babf04 |
| hold at FF | closed | not yet measured | |
| size | about 110,000 placed cells, 32 macros | 105,259 placed cells before the tree and hold repair, 32 macros | run place-2 |
| SLVT share | 25% of cells a level at most | 0% at every level | run place-2 |
| utilization after routing | ingress 54%, bank 52% | at placement: ingress 49.2%, bank 47.9% | run place-2 |
| outline | about 4.5:1 | 667.5 x 145.26 um, 4.6:1 | run place-2 |
| static IR drop | 3% a rail (1% in each partition, 2% at the top) | not yet measured | |
| reserved M7 tracks | no top route on them | blocked in the top's floorplan (3,477 blockages); no routes yet | run place-2 |
| sign-off | SIGNOFF PASS at every level | function checks only (lock, design, bench, mutants), all passing | CI |

The bench figures rest on the RTL with the platform's typical-only memory models and are cycle
counts, so they do not depend on the corner.

## Status

Done:
- Specification, interface, integration notes, bus plan and review table in `doc/`.
- Two Murphi models under `model/` (`make model`), whose findings are rules of the specification.
- RTL of every level at full size, `TAGS_PER_BANK` = 512.
- The self-checking top-level testbench with its reference model, nine runs, all passing.
- Constraints for `func` and `shift` at every level, and the flow through global placement at
  every level, with the floorplan check.

Open:
- Clock trees, routing, GDS and hand-off views (LEF, Liberty, netlist, SPEF, SDC) of every level,
  and `make signoff`.
- Flat timing across the levels, the scan shift simulation, the four-state reset simulation and
  the other project scripts that stand beside `signoff`.
- Coverage in CI, which starts at RTL freeze.

## Running it

The test command is `make ci`; `.ci/run` installs what it needs and calls it. It runs, at every
level, `signoff run --only lock,design,bench,mutants`, then the flow through global placement of
`ctx_bank`, the synthesis of the other levels, `signoff run --early` on every level, and the
floorplan check on its bad case. It ends with a line `ci: N passed, N failed`.

| target | what it does |
|---|---|
| `make synth-LEVEL` | Yosys synthesis to `build/LEVEL/synth.v` |
| `make floorplan-LEVEL` | outline, macros, halos and taps, power grid, pins, scan flop swap |
| `make place-LEVEL` | global placement, chain stitching, repair, detailed placement |
| `make abstract-LEVEL` | a partition's LEF and its Liberty views, one corner a session |
| `make check-floorplan-LEVEL` | holds the placed level to its floorplan and scan targets |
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
