Run route-11: pin openings at the wide-metal spacing, the top's grid above M6, a slew repair trial
==================================================================================================

Same machine as route-10; both partitions' final views (bank of route-8, ingress of route-9, both
SIGNOFF PASS again in route-10) stood in the build.

Pin openings: 40 nm did not route, 80 nm
----------------------------------------

Route-10's fix for its three LVS shorts cut each opening in the top's blockage over a partition's
edge to the pin's width and 40 nm either side (commit 7f27711). The top rebuilt with it
(route-10b) placed and routed globally as before, but its detailed route did not converge:
markers 29,045, 8,121, 7,728, 1,695, 1,108, 941, 879, 834, then 828 to 784 for 30 passes and 782
at the 44th, when the session ended after 3 h 14 min. Every marker of the 40th pass's report
(784) is Metal Spacing on M4, between a top wire and the blockage, at the pin openings on the
partitions' west and east edges.

Cause, from the technology LEF: M4 and M5 keep 72 nm from a wire wider than 24 nm (their
spacing tables), and the router takes the blockage as wide metal. With 40 nm either side of a
24 nm pin, the pin's own wire stands 40 nm from the blockage. Fix (commit 9ae33ea): 80 nm either
side, room for the pin's own wire on the pin's track and not for a second wire, which would need
24 + 24 + 72 = 120 nm from the pin's edge.

The supply grid above M6
------------------------

Route-10's routed top dropped 28.94% on VDD and 27.81% on VSS at sign-off (2% allowed). The
cause was read from sign-off's own solver script (``ir/VDD.tcl`` in its output folder: the
layers' resistances it sets, the power of every instance and the bump points), run again on
route-10's routed database with the grid taken off and built again by pdngen in scratch
variants (signal wires left as they are). The unchanged grid gave 28.94% again, to the digit.

- Sign-off's resistances: 0.401 ohm a square on M7 to M9, 8.2 ohm a V6 or V7 cut. A one-track
  M7 strap (0.032 um) is 12.5 ohm/um. With M8 every 24 um and M6 every 5.4 um, each V7 crossing
  fed its M6 crossings through up to 12 um of that M7.
- Sign-off draws each partition's power at one point on each of its M5 supply pins, the pin's
  middle (y 72.53 um for every partition): the ingress's 64.2 mW as 19 loads of about 4.8 mA,
  each fed along the 0.12 um M5 pin from the nearest M6 crossings.

Worst drop on VDD and VSS in the scratch variants (M6 0.288 um wide unless given; M7 unchanged):

.. list-table::
   :header-rows: 1
   :widths: 8 62 15 15

   * - variant
     - grid above M5
     - VDD %
     - VSS %
   * - route-10
     - M6 VSS and VDD 0.096 um apart, every 5.4 um; M8 and M9 1.6 um every 24 um
     - 28.94
     - (not run)
   * - A
     - M6 VSS and VDD half a pitch apart; M8 1.2 um over each M6 strap; M9 as before
     - 13.35
     - 13.03
   * - B
     - A with M8 1.6 um
     - 12.69
     - 12.29
   * - C
     - A with M9 2.0 um every 12 um
     - 10.39
     - 9.73
   * - D
     - C with the M6 straps 1.35 um either side of the partitions' middle row
     - 10.20
     - 10.45
   * - E
     - D with M6 0.864 um wide
     - 8.94
     - 9.94
   * - H
     - D with M6 and M8 every 2.7 um
     - 8.78
     - 8.42
   * - J (adopted)
     - D with M9 1.8 um
     - 10.36
     - 10.61

Stacking each M8 strap over an M6 strap of its net (A) takes the current off the M7 straps'
length and halves the drop; a denser M9 (C) takes another 3 points. Wider or doubled M6 (E, H)
gives 1 to 2 points more for a quarter to a half more M6 tracks over the partitions, where the
buses run, and was not taken. J keeps M9 below 1.805 um, the width from which the kit's wide-wire
cut rules apply. In J the drop is worst at the ingress's supply points (72.5 mV on VDD, 74.3 mV on
VSS), then at the banks' (40 to 46 mV) and at the top's own cells midway between the two bump
rows (38.5 mV at 112.3, 72.6 um): 36 um of M9 from the nearest bump row, and the ingress's 64 mW
drawn at 19 points. 2% is not reached with the chip's two rows of bumps; the rest is listed in
``signoff/pending``. The grid is in the flow (commit 3a2f0e7); route-11's top is built with it.

The top on both changes, through sign-off (route-11)
----------------------------------------------------

Built from its floorplan with commits 9ae33ea (openings) and 3a2f0e7 (grid), the partitions'
final views unchanged (``make build/sas_rx/final.odb build/sas_rx/final.gds build/sas_rx/final.png``;
the floorplan to global route ran in a copy of the build beside another top's route, whose
database was then taken into the build; the stage hashes are the committed files').

- Global route (clock nets first, 1,103 s): 0 overflow on M2 to M7 (read from the GCell grid);
  after the stage's repair setup -471.1 ps at SS (786 endpoints; the lane valid into bank 3's
  selector registers), hold at FF -171.0 ps in the stage's two-corner view, register skew 90.9 ps
  at SS; 5,129 hold buffers (route-10: -442.8 ps, 5,219).
- Detailed route (8 threads, 5,968 s, the first hour beside another route): markers 27,105,
  7,492, 6,770, 850, 288, 148, 26, 22, 1, 1, 1, 26, 0. The 80 nm openings route clean. Route
  stage report: setup -497.1 ps at SS (920 endpoints; the selectors' ``owned`` state into their
  ``bank_data`` registers in banks 2 and 3), register skew 115.3 ps at SS and 82.0 ps at FF.
- Finish. Its first run stopped on STA-1650: the ``scan_out`` nets renamed in ``eco.tcl`` (commit
  7f27711) left ``route.spef`` naming nets that no longer existed, and every later session of
  the stage reads that SPEF. The rename now runs in the stage's last session, after the SPEF is
  read, through the level's hook ``flow/sas_rx/route_fix.tcl`` (commit 1325968; 12 nets renamed),
  and the final SPEF and netlist are written after it. The finish, GDS and picture then ran
  (``runs/sas_rx_route.png`` is this layout).

``signoff run signoff/sas_rx.toml -j 6 --record`` on that layout, with the output in sign-off's
default folder:

- Now passing: ``lvs`` (route-10's three shorts gone: nothing fails under its pending row, which
  was removed), ``structure`` (the ``scan_out`` ports have one driver each; row removed),
  ``routing`` (no router marker, no open or short), and the checks that passed in route-10.
- ``ir`` read 1.01% and 1.30% in that run, but on 14.8 mW: sign-off looks for each hardened
  block's own run under ``build/signoff/NAME``, and the partitions' runs of route-10 stood in
  other folders, so they counted with no power (sign-off's note says so). With those runs linked
  into ``build/signoff``, ``--only power,ir,levels`` read 244.6 mW (64.2 mW for the ingress,
  41.41 mW a bank) and a drop of 10.04% on VDD and 10.27% on VSS, worst at the ingress's supply
  point (59.7, 72.5 um), as the scratch analysis gave (10.36% and 10.61%); ``levels`` passed.
  The IR row stays, with these figures; ``runs/signoff.csv`` carries the second run's power and
  drop.
- ``slack``: setup -497.1 ps at SS (932 of 14,664 endpoints), -217.0 ps at TT, -45.4 ps at FF;
  output setup of ``cpl_valid`` -99.3 ps at SS; hold -32.9 ps at SS, -28.9 ps at TT, -26.6 ps at
  FF (169 endpoints at FF, scan-in pins of the crossbar's selector registers).
- ``electrical``: 1,250 pins over 320 ps at SS (worst 1.149 ns), 786 at TT, 785 at FF; 3 hold
  buffers' outputs over the capacitance limit (31.2 fF against 23.04 fF).
- ``clocks``: port register skew at SS 51.1 ps against 50 ps (``m_axi_awaddr[18]``'s register,
  1 of 459), new in this layout; a row was added.
- ``macros``: the routing views without the partitions' M5 obstruction, as designed; the row
  stays.

Own checks on route-11's routed top
-----------------------------------

- ``make check-layout-sas_rx``: FAIL on 4 items. Pass: reserved M7 tracks (0 of 45,836 signal
  and 0 of 134,928 supply shapes and cuts), M6 demand against the bus plan over every partition
  (754, 875, 601, 689 and 866 wires across, against 1,800 tracks free of the new straps; the
  plan counts 1,797), SLVT 0.28%, channels 1 to 3 and the north and south rows under 52%. Fail:
  the west channel's cells at 84.4% and the east region's at 57.4% of their row area (52%
  allowed); register skew at SS 115.3 ps on ``clk`` and 124.7 ps on ``axil_clk`` (the project's
  80 ps); and the pin band, 7 of 2,673 shapes: M5 pieces of ``lane_data[18]`` and of lane 0's
  request to the arbiter within 0.14 um of the ingress's north edge at x 58.8 to 59.0 um, inside
  the band of neighbouring pins of other nets. Sign-off's LVS trace found no short there; the
  check is kept as it is and the shapes are listed here.
- ``make check-scan-sas_rx`` on the layout's own netlist (the renamed ``scan_out`` nets): PASS,
  12 chains, 28,635 scan flops, every chain's length, parity and inversions as traced, 2,827
  cycles shifted.
- ``make check-reset-sas_rx``: PASS on the RTL and the netlist (0 unknown).
- ``make check-flat-timing``: FAIL. func SS: setup -651.1 ps (1,997 endpoints), hold -32.9 ps
  (25); func FF: setup -106.1 ps (14), hold -26.6 ps (57); shift: setup met, hold -32.9 and
  -26.6 ps. Staging is 4 register stages of 6 (worst stage lane 1's output register into bank
  3's selector register, -651.1 ps; the bank input register into staging +602.8 ps) and grant 2
  of 4 (worst lane 2's request into bank 1's grant register, -31.0 ps).
- ``make measure-buses BUS_RUN=route-11``: 38 rows, 2,675 bits, 27 rows with bits over their
  budget (route-10: 29). The bus plan's measured section now carries these figures in tables
  that ``scripts/bus_tables.py`` writes from the report (``make bus-tables``; the report is
  ``runs/buses_measured.txt``); ``make check-bus-tables`` in CI holds the two together and sees
  the script refuse a cut report and an unparsed row.
- ``make handoff`` (the partitions' views copied, the top's abstracts written, then
  ``check-handoff``): all 24 read-back sessions PASS. The top's netlist reads with its SPEF with
  0 partially annotated drivers; on route-10's layout the same check had failed on 24, the
  ``scan_out`` nets' two drivers.

Slew repair on the routed top, then the whole top routed again (trial, not in the flow)
---------------------------------------------------------------------------------------

On route-10's routed database, in a scratch copy, the finish stage's own scripts
(``flow/scripts/finish.tcl`` and ``finish_route.tcl``) ran with a trial ``eco.tcl`` for the top:
``repair_design`` with 20% slew and capacitance margin (the partitions' figure), the scan
enable's case lifted so that its tree is repaired too, no setup or hold repair (with both corners
in one session the flow reads hold at FF about 180 ps worse than sign-off does, from ``axil_clk``'s
latency), then the incremental global route of the changed nets and, in the next session, every
signal wire removed and the whole top routed again on its global routes, as the partitions' ECO
does.

- Repair: 1,594 slew misses before (the case lifted), 711 buffers inserted in 791 nets and 153
  cells resized, 124 misses left on the old wires; 1,669 nets to route again.
- Whole-top route (6 threads, beside route-11's route and sign-off, at low priority): markers
  37,287, 14,149, 12,977, 7,826, 7,344, 7,095, 6,971 in its first seven passes, about three hours,
  against 26,917, 7,135, 6,893, 809, 286, 189, 134 for the route stage of the same top. It was
  stopped: it does not converge like the route stage, and the twenty passes that
  ``finish_route.tcl`` allows would not end inside a session. Not in the flow; the top's
  ``eco.tcl`` still repairs nothing.

An ECO for the top's slew needs its repair before the route stage or a route of only the changed
nets that keeps pin access; neither was run. Read in scratch with the functional SDC at SS,
route-10's global-route database had 253 slew misses on placement-estimated wires against 1,523
on its extracted routed wires, so the global-route stage's ``repair_design`` (no margin) sees
few of them; which of the extracted misses come from detours and which from the estimate's wire
model was not read.

Still open from this run
------------------------

- Setup at the top (-497.1 ps at SS): the west channel's detours, as in route-9 and route-10.
- Hold (-32.9 ps at SS, -26.6 ps at FF) and slew (1,250 pins): no repair on the routed top.
- IR drop 10.0% and 10.3%: the partitions' supply points and the distance between bump rows.
- Port register skew 51.1 ps (one register), register skew 115.3 ps on ``clk``.
- Region utilization of the west channel and east region, and 7 pin-band shapes.
