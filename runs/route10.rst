Run route-10: the top detail-routed on the partitions' final views
==================================================================

Same machine and build as route-9: both partitions' final views (bank of route-8, ingress of
route-9, both SIGNOFF PASS) stood in the build, and the top's tree database of route-9 (commit
cab5124, the AXI4-Lite read address registered) was reused, since nothing before global route
changed.

Clock-first global route in the flow
------------------------------------

Route-8 and route-9 ran the top's global route with the clock nets first only as a scratch
script. ``flow/scripts/groute.tcl`` is shared by every level, and a change there reruns both
partitions' global route, route and finish (about 5 hours for the ingress). The top now has a
global-route stage script of its own, ``flow/sas_rx/groute_stage.tcl``, named by the Makefile
(``GROUTE_SCRIPT_sas_rx``); for the partitions the Makefile names the same shared script as
before, so their stage hashes are unchanged (checked: the bank's ``groute.hash`` equals the
md5sum list of its inputs as the new rule writes it). The script marks every signal net special,
routes the clock nets alone, creates the signal nets again under their own names and routes them
incrementally around the clocks, once for the first route and once after ``repair_design``, and
stops if a net is left special or not created again (commit dabd01a).

``make build/sas_rx/groute.odb`` (1,172 s) gave route-9's clock-first figures to the digit
(setup -442.8 ps at 722 endpoints, TNS -90,659 ps, hold -181.4 ps at FF at 80 endpoints,
register skew 91.4 ps at SS). The incremental route writes no congestion report (the stage's
``groute_congestion*.rpt`` files in the build were route-9's, by their dates), so the overflow was
read from the database's GCell grid (usage against capacity on M2 to M7, a scratch script): 0 on
every layer. The route ending without GRT-0116 (congestion with ``-allow_congestion`` unset) says
the same.

Detailed route
--------------

``make build/sas_rx/route.odb`` on 8 threads (``route_threads``): 4,945 s in all, the router
1 h 18 min. Markers after each pass::

   26,917  7,135  6,893  809  286  189  134  103  77  9  9  0

The route stage's report on the extracted wires (both corners in one session)::

   setup at SS  worst   -436.9 ps  total  -115,260.6 ps  failing    899
   hold  at FF  worst   -196.8 ps  total    -7,773.9 ps  failing    153
   clock at SS  registers' mean 718.7 ps, 653.7 to 756.4 ps, skew 102.7 ps
   clock at FF  registers' mean 446.8 ps, 395.1 to 477.6 ps, skew  82.5 ps

Worst path: the merger's completion count to ``m_axi_awaddr`` (-436.9 ps); route-9's path
reading of the same global route showed its cause (see below). The finish stage (the top's
``eco.tcl`` reports misses and repairs nothing), GDS and picture followed
(``runs/sas_rx_route.png`` is this layout).

Sign-off of the routed top
--------------------------

``signoff run signoff/sas_rx.toml -j 6 --record`` on that layout (commit dabd01a), 3,232 s, drc
the longest: **SIGNOFF FAIL sas_rx (not signed off): 17 passed; failed: equiv, rtl, structure,
routing, drc, clocks; open: macros, ir, lvs, slack, electrical, levels**. By check:

- equiv, rtl, routing, drc and clocks fail only on ``pending/*``: "nothing fails under the
  pending row ... remove the row". Their own items pass on this layout: the netlist is equivalent
  to the RTL with ``scan_en`` = 0, the router's report has no marker, the deck's windows (201 of
  1,005 drawn) pass, and the clock items (port register skew, clock slew) pass. The rows go.
- structure: ``drivers``, 12 nets with drivers that can fight, ``scan_out[0]`` to
  ``scan_out[11]``. The stitching moves each ``scan_out`` port to its chain's last top flop; the
  net from the partition's ``scan_out`` pin keeps the port's name, and ``write_verilog`` writes
  that net and the port under one name (the netlist has ``wire scan_out[0]`` driven by the
  ingress and ``assign scan_out[0] = ...`` from the output buffer). Fix: the top's ``eco.tcl``
  renames such a net with the prefix ``chain_`` (commit 7f27711). Run on this database in a
  scratch session, the rename touched the 12 nets and the written netlist declares ``wire [11:0]
  chain_scan_out``; sign-off has not run on a layout with it.
- lvs: 3 shorts, ``bus_repeater_1226_net11047`` to ``net12772`` (bank 3's ``scan_in[1]``),
  ``clock_tap_delay_1230`` (the ingress's ``clk``) to ``net18992``, ``net12775`` (the ingress's
  ``scan_in[3]``) to ``net13542``. Each named top net has an M5 piece from the south row up to
  y 5.776 um, 0.38 um inside a partition, with a V56 cut there to M6, beside a partition pin: the
  ingress's ``scan_in[3]`` is an M5 pin at x 59.78 to 59.80 um, and ``net13542`` runs at x
  59.868 um, legal against the pin in the routing view, over the partition's own wiring of that
  pin, which the routing view does not show. The floorplan opens each partition's edge strip for
  1 um either side of every pin on every layer below M6; the fix (commit 7f27711) opens it for the
  pin's width and 40 nm either side, room for the pin's own wire at M5's spacing (24 nm) but not
  for another 24 nm wire. Not yet run to sign-off (see Still open).
- macros: ``lef/lane_ingress`` and ``lef/ctx_bank``, the routing views lack the partitions' M5
  obstruction, as designed (``flow/scripts/abstract.tcl``); the row stays.
- ir: drop 28.94% on VDD and 27.81% on VSS against 2%, worst at the ingress's supply node (59.71,
  72.53) um; total power 0.245 W. Read from sign-off's voltage file: the top's own cells within
  5 um of a bump already drop 50 to 72 mV (7 to 10%), and the drop hardly grows with the
  distance from the bumps, so the loss is in the stack under each bump, not along the strip. The
  M7 straps are one track wide (0.032 um, 12.5 ohm/um at sign-off's 0.401 ohm a square) and the
  M8 straps 24 um apart, so each V7 crossing feeds its M6 crossings through up to 12 um of M7:
  about 0.5 mA a crossing over some 75 ohm, which is the 35 to 70 mV read. Not yet changed: a
  denser M8 (or M7 straps wider between the reserved tracks) needs the top's floorplan again.
- slack: setup -436.9 ps at SS (913 of 14,663 endpoints, the merger's completion count to
  ``m_axi_awaddr``), -163.0 ps at TT, -4.3 ps at FF; output setup of ``cpl_valid`` -138.8 ps at
  SS; hold -14.9 ps at SS, -14.7 ps at TT and -17.4 ps at FF (81 endpoints, shift-path SI pins of
  the crossbar's selector registers). Sign-off's hold is much better than the route stage's
  report (-196.8 ps at FF), which reads both corners in one session.
- electrical: slew, 1,523 pins over 320 ps at SS (worst 796.1 ps on a bus repeater's input):
  the top has no repair on its routed wires yet.
- levels: both partitions' reports say PASS but predate ``rtl/top_axil_slave.v`` (route-9's
  change). Both partitions' sign-off was run again on their unchanged layouts with ``--record``:
  ``ctx_bank`` SIGNOFF PASS, 28 passed (-j 4, about 10 minutes); ``lane_ingress`` SIGNOFF PASS,
  28 passed (setup +11.5 ps at SS, hold +5.8 ps at FF, as route-7). The ``levels`` row was then
  removed from ``signoff/pending``; the top's next sign-off reads the new reports.

The figures went to ``runs/signoff.csv`` (``--record``).

Own checks on the routed top
----------------------------

On the same layout (a copy of the build, the partitions' final files beside it):

- ``make check-layout-sas_rx``: 4 failed. Reserved M7 tracks pass (0 of 43,673 signal shapes
  and cuts, 0 of 64,588 supply shapes, 241 M7 straps read); M6 demand over each partition passes
  against the bus plan (755, 897, 610, 666 and 828 of 1,797 free tracks over the ingress and
  banks 0 to 3); the pin band passed (0 of 2,826 shapes); SLVT 0.29% passes. Failed: the west
  channel's standard cells at 84.7% of its row area and the east region's at 57.5% (the
  specification allows 52%); register skew at SS 102.7 ps on ``clk`` and 112.7 ps on
  ``axil_clk`` (the project's 80 ps).
- The pin band check had passed with the three shorts in place: it held a shape to the band of
  any pin. It now holds each shape to the band of a pin of its own net (commit 754bba2). Run again
  on this layout it fails, as it must: 146 of 2,826 shapes of 60 nets, all M5 pieces on the
  partitions' north and south edges at most 0.425 um inside, three of them the shorts above.
- ``make check-flat-timing`` (final netlists and SPEF of all three levels): FAIL at every
  session. func SS: setup -590.5 ps (1,911 endpoints), hold -14.9 ps (22); func FF: setup
  -88.5 ps (23), hold -17.7 ps (44); shift SS and FF: setup met, hold -14.9 and -17.7 ps. Both
  latencies are found as register stages: staging 4 of 6 cycles (lane buffer, ingress output
  register, bank selector register, bank input register, staging write; worst stage the selector
  register of lane 0 into bank 3 at -398.4 ps, the bank input register into staging +602.8 ps)
  and grant 2 of 4 cycles (worst stage lane 2's request into bank 1's grant register, -153.4 ps).
- ``make measure-buses BUS_RUN=route-10``: 38 rows, 2,675 bits, 29 rows with bits over their
  budget. Excerpt (time outside each partition pin from the mean clock arrival at its
  registers, worst bit against the budget)::

     lane_data       u_ingress   580    540  out 1306/450 xl_valid[1]        540  over
     bank_input      u_bank0     147    147  in 405/450 xb_data[13]            0  within
     bank_input      u_bank3     147    147  in 686/450 xb_data[116]           5  over
     write_bus       u_bank0     263    256  out 1145/450 wr_valid           241  over
     bank_events     u_bank0       8      8  out 1250/450 ev_overrun           8  over
     reset           u_bank0       1      1  in 638/200 rst_n                  1  over

  The lane data's 1,306 ps is the global-route detour read in route-9 (the lane valid's net
  from the west channel round the ingress through the north and south rows). The budgets are
  not changed from these figures: the top is not closed, and its placement and detours, not the
  partitions' budgets, make most of the overruns.
- ``make check-scan-sas_rx`` on the netlist written with the ``scan_out`` nets renamed (the
  layout's own ``final.v`` gives those ports two drivers, see structure): PASS, 12 chains of
  2,018 to 2,571 flops, 28,635 scan flops across the three levels, every chain's length, parity
  and inversions as traced, no unknown cycle (2,827 cycles shifted). The chain plan's lengths
  hold: route-3's 9 short chains are gone.
- ``make check-reset-sas_rx`` on the same netlist: the four-state reset passes on the RTL and on
  the netlist (0 unknown; 28,635 flops, 10,270 of them seeded, since every seeding run ends them
  at one value; after 600 cycles ``lane_ready`` 1111, ``ctx_ready``, ``m_axi_bready``,
  ``s_axil_awready`` and ``s_axil_arready`` 1).

ECO trial on the routed top (not in the flow)
---------------------------------------------

A scratch copy of the route stage's database was given the partitions' repair
(``repair_routed $out 0 6 20``, flow/lib/eco.tcl) and then a detailed route of only the changed
nets, keeping every other wire. The repair inserted 711 buffers for slew (153 cells resized), did
not move setup (RSZ-0062; ``makeBufferedNet failed`` on the merger's completion count) and put in
one hold buffer (RSZ-0064; the flow's view, both corners in one session, reads -242.9 ps hold on
an ``s_axil_rdata`` SI pin). 4,098 nets and 71 scan-enable nets lost their wires (7,906 nets
without wires in all). The detailed route of those nets alone went as a whole route: 39,243
markers at half of its first pass after 15 minutes, against 8,958 at the same point of the route
stage, and it was stopped. An ECO on the routed top needs a smaller change set (the slew repair's
buffers, not the scan enable's whole tree) before its route is judged.

Counters held in channel 2 (trial, not in the flow)
---------------------------------------------------

With route-9's placement-hold mechanism (``runs/route9_trials.patch``), the event counters'
299 flops were held in channel 2 through the timing-driven placement: placement -45.0 ps (the
arbiter's init path), against -6.4 ps; after the tree the registers' mean arrival rose from 709.2
to 1,011.8 ps (a later branch for the counters' gate), ``axil_clken`` to its gate's enable
-484.0 ps, 7,369 hold buffers against 5,219. Worse at the tree; its global route was not waited
for.

Still open from this run
------------------------

- The fixes of commits 7f27711 (edge openings, ``scan_out`` net names) and 754bba2 (pin band by
  net) on a routed top. The top was rebuilt from its floorplan with them (route-10b): placement
  as before (-6.4 ps), global route with 0 overflow, but the detailed route did not converge:
  markers 29,045, 8,121, 7,728, 1,695, 1,108, 941, 879, 834, then 828 to 784 for 30 passes and
  782 at the 44th, when the session ended (3 h 14 min). All 784 markers of the 40th pass's
  report are Metal Spacing on M4 between a top wire and the partitions' blockage, at the pin
  openings on the partitions' west and east edges. Cause: M4 and M5 keep 72 nm from wide metal
  (the tech LEF's spacing table), and the router counts the blockage as wide; an opening of 40 nm
  either side of a 24 nm pin leaves the pin's own wire 40 nm from it. The openings are now 80 nm
  either side (commit 9ae33ea): room for the pin's wire, not for a second one (which would need
  24 + 24 + 72 = 120 nm). That top is route-11's.
- Setup at the top (-436.9 ps at SS): the west channel's vertical demand detours signal nets
  round the ingress at global route, and repair buffers the detours (route-9's path reading);
  the merger's address path crosses bank 3 through the south row.
- IR drop: the grid above M6 (M7 straps one track wide, M8 every 24 um).
- Slew on the routed wires and hold: the top's ECO.
- Region utilization in the west channel and east region, register skew over 80 ps.
