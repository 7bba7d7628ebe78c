Run route-15: the top of record on the mended RTL and views
============================================================

Run route-15 builds the top from the committed files on the RTL of commit bacb61d (the tag count
and the AW after ``rst_n``) and on the partitions' timing views timed on their extracted wires
(commit 2b10532), over route-14's partition layouts, which stand unchanged. The top's
global-route stage now repairs setup as well (commits cc50861, d48ce32, 7e2f1e6).

Partitions
----------

Both partitions are route-14's rebuilt layouts (reports equal to route-6's and route-7's), and
both were SIGNOFF PASS on them in route-14. Their own checks, not run again in route-14, were run
on them in this run:

- ``make check-layout-ctx_bank``: 0 failed. Utilization 50.51% (52% allowed), SLVT 0.02%, register
  skew on ``clk`` at SS 56.7 ps (80 allowed); insertion delay 238.2 ps at SS, 143.0 ps at FF.
- ``make check-layout-lane_ingress``: 0 failed. Utilization 49.45% (54% allowed), SLVT 0.08%,
  register skew 71.1 ps at SS.
- ``make check-scan-ctx_bank`` and ``check-scan-lane_ingress``: PASS.
- ``make check-reset-ctx_bank`` and ``check-reset-lane_ingress``: PASS on the RTL and on the final
  netlists (0 unknown).

Setup repair on the global routes
---------------------------------

Built from the committed files of commit 4372336, the top read setup -53.3 ps at SS after the tree
(3 endpoints, port budgets) and -305.5 ps on the global routes (495 endpoints, TNS -67.59 ns),
worst the merger's ``outstanding`` and ``burst_count`` into the completion and burst queues'
entries. The tree stage estimates the signal wires with M6 and M7's resistance and capacitance,
while those nets run inside the east region on M2 to M5; the global-route stage repaired slew,
capacitance and hold, but not setup (set so in route-2, when 500 iterations did not move the
worst path, a port budget). The stage now repairs setup on the first global routes, with
the paths between ``clk`` and ``axil_clk`` left out (the two-corner session misreads the
generated clock's latency; sign-off times them), then slew and capacitance again, then hold.
Two trials, each on this run's tree database (md5 ``01119c83``) in a scratch folder with the
committed script:

=========================  =====================  ======================  ======================
global route               no setup repair        trial 1                 trial 2 (taken)
=========================  =====================  ======================  ======================
repair on first routes     none                   -275.0 to -139.9 ps,    -275.0 to -127.7 ps,
                                                  12 endpoints left       12 endpoints left
after the second route     -305.5 ps (495)        -283.1 ps (320)         -170.9 ps (275)
TNS at SS                  -67.59 ns              -28.38 ns               -13.71 ns
cell area                  5,747 um2              5,757 um2               5,766 um2
=========================  =====================  ======================  ======================

Trial 1 let the repair remove buffers (81 removed). Its worst path after the second route was
lane 2's valid into selector 3's bus register in channel 3, from a multiplexer in the west
channel through one BUFx24 and 400 um of wire: 77.6 fF, 1,238 ps of slew at the register's D
pin, -283.1 ps. Trial 2 keeps the repeaters (``-skip_buffer_removal``) and repairs slew and
capacitance again after the setup repair (18 slew misses, 6 buffers). The 12 endpoints left on the
first routes are port budgets the repair cannot move, the worst ``nd_ready`` into the ingress
(-127.7 ps). The repair took about 17 minutes on 4 threads.

Trial 2's global route was taken into the build: its tree database is the build's own, byte for
byte (the tree stage was run twice from the committed files, before and after commit d48ce32,
which changed only a comment and an unused setting of the top's setup, and gave md5
``01119c83`` both times).

Stages
------

The top from the committed files (commit 7e2f1e6), on 4 threads to global route and 8 in
detailed route; the flow's own reports (both corners loaded in one session, estimated wires up
to global route, the route stage's extracted wires after it):

================  =========================  =====================  ====================  ===========
stage             setup at SS                hold at FF             register skew at SS   cell area
================  =========================  =====================  ====================  ===========
placement         +7.2 ps                    not judged                                   4,576 um2
tree              -53.3 ps (3 endpoints)     +5.8 ps                78.3 ps               5,545 um2
global route      -170.9 ps (275)            -225.5 ps (142)        83.7 ps               5,766 um2
detailed route    -184.5 ps (301)            -220.1 ps (145)        86.1 ps               5,766 um2
================  =========================  =====================  ====================  ===========

Times: synthesis 34 s, floorplan 60 s, placement 191 s, tree 454 s, global route about 30 minutes
(the scratch session), detailed route 3,902 s, finish 239 s in three sessions (the top's finish
stage only reports: the routed top takes no repair of its own), GDS 18 s. The detailed route
ended with no marker after 10 passes (23,800, 6,020, 5,765, 412, 50, 14, 13, 5, 5, 0). The hold
figures at global and detailed route are the two-corner session's reading of paths between
``clk`` and ``axil_clk``, which that session misreads and leaves to sign-off (route-13).

Setup misses on the routed top, read on its extracted wires at SS in a session of one corner (the
partitions' routed views), grouped by start and end (300 endpoints):

==============================================================  =========  ===========
start to end                                                    endpoints  worst (ps)
==============================================================  =========  ===========
ingress ``ev_abort`` to the event counters                      5          -184.5
ingress ``ev_frame_good`` to the event counters                 5          -111.9
selectors' multiplexers to their bus registers                  11         -100.4
``nd_ready`` port to the ingress                                1          -96.6
``lane_enable`` registers to the ingress                        2          -90.8
merger's request to ``m_axi_awaddr``                            33         -86.2
merger's request to the completion queues' entries              163        -69.9
completion queues to the release arbiter                        17         -65.4
merger's request to the burst queues' entries                   31         -54.8
others (11 groups)                                              32         -59.7 or less
==============================================================  =========  ===========

The event pulses and the selectors' registers were the worst before (route-13); the merger's
queues, worst in route-14's trial at -278.1 ps, now read -69.9 ps at most after the repair on the
global routes. The port budgets of ``nd_ready`` and ``lane_enable`` into the ingress are paths
that no repair can move: the top's budget for the port and the ingress's own input budget leave
20 ps or less for the wire between them.

Sign-off
--------

``signoff run signoff/sas_rx.toml -j 6 --record``, with the partitions' runs of route-14 in
sign-off's folder: ``SIGNOFF OPEN sas_rx (not signed off): 25 passed; open: macros, ir, slack,
electrical``. Every miss is under its row of ``signoff/pending``, whose figures are now this
run's.

- ``slack``: setup -184.5 ps at SS (298 of 14,662 endpoints, 11.6 ns in all), worst the ingress's
  ``ev_abort[2]`` into counter 2's increment. Hold in ``func`` -16.8 ps at SS, -19.9 ps at TT,
  -23.1 ps at FF (11, 19 and 37 endpoints); in ``shift`` the same worst (16, 27 and 48): the scan
  input of a mark's flop fed from ``s_axil_rdata[19]``, a path from ``axil_clk`` to ``clk``.
- ``electrical``: 383 pins over the slew limit at SS (worst 593 ps at an AO222 input in channel 3,
  driven from a bus repeater 156 um away in channel 2), 268 at TT, 292 at FF; no capacitance miss.
- ``ir``: 10.01% on VDD and 10.24% on VSS against 2% (the grid is route-11's).
- ``macros``: the partitions' M5 obstruction, as before.
- Passing: ``lvs``, ``drc`` (2,897 s; the deck ran on 201 of the die's 1,005 windows, as it
  samples), ``routing``, ``structure``, ``equiv``, ``crossings``, ``clocks``, ``parasitics``,
  ``corners``, ``power`` (243.0 mW with the partitions' own runs), ``levels``, ``bench``,
  ``coverage``, ``mutants``, ``gatesim`` and the rest. ``runs/signoff.csv`` carries this run's
  figures.

Setup against route-13's sign-off: -184.5 ps against -169.6 ps, 298 endpoints against 569. The
two are not on the same views: route-13's views left out the partitions' wires, so its figure
through partition pins read up to about 210 ps too well (runs/route14.rst).

Own checks on this layout
-------------------------

- ``make check-layout-sas_rx``: 4 failed. West channel 72.2% of its row area (route-13: 70.1%)
  and east region 61.8% (61.6%) against 52%; register skew on ``clk`` at SS 86.1 ps (112.4 ps)
  against 80 ps; and the pin band, which passed in route-13: 4 of 2,662 top signal shapes below M6
  inside a partition lie away from the band of their own net, the M5 wires and vias of two
  repeaters in the north row above the ingress (``load_slew14485`` and ``wire14729``, placed by
  the global-route stage's repairs), whose nets drop from M6 to M5 at y 139.600 um, 14 nm inside
  the ingress's north edge (see Next). Passing: reserved M7 tracks (0 of 19,449 signal and 0 of
  134,928 supply shapes), M6 demand over every partition (at most 705 wires across one line over
  ``u_bank0`` against 1,800 free tracks), SLVT 1.09%, ``axil_clk`` skew 21.4 ps, channels 1 to 3
  and the north and south rows.
- ``make check-scan-sas_rx``: PASS. ``make check-reset-sas_rx``: PASS on the RTL and the final
  netlists (0 unknown).
- ``make check-flat-timing``: FAIL. ``func`` at SS: setup -188.6 ps (524 endpoints), hold
  -16.8 ps; at FF: setup +127.1 ps, hold -23.1 ps (80); ``shift``: hold -41.6 ps at SS and
  -36.0 ps at FF. Latencies as register stages: staging 4 of 6 cycles, worst stage -37.8 ps
  (lane 0's valid into selector 2's bus register); grant 2 of 4, worst stage +147.9 ps. The flat
  setup figure is within 4.1 ps of sign-off's, where route-13's was 211 ps apart.
- ``make handoff``: the top's views made again from this layout; all 24 read-back sessions pass.
- ``make measure-buses BUS_RUN=route-15`` and ``make bus-tables``: 38 rows, 26 with bits over
  their budget (route-11: 27); the bus plan's measured section is this run's.

Hold repair trial on the routed top
-----------------------------------

Sign-off's hold misses are paths between ``axil_clk`` and ``clk``, which the flow's two-corner
sessions leave out of their repair. A trial on this run's routed database (commit 7e2f1e6's
``route.odb`` and ``route.spef``), with the scripts in ``runs/route15_scripts/`` (outside the flow
and CI):

- ``eco_hold.tcl``: one session with the FF views alone and the functional SDC, the scan enable's
  case lifted as in the global-route stage. It read hold -23.1 ps at 37 endpoints, sign-off's own
  figure, and ``repair_timing -hold -hold_margin 12`` inserted 41 hold buffers (136 endpoints
  under the margin). The changed nets (267) lose their wires, and so do the scan enable's nets
  (104): without them, the first attempt's route stopped after 12 minutes with ``DRT-1231`` on
  the SE pin of an untouched flop of the merger's FIFO, as the partitions' ECOs did.
- ``eco_route.tcl``: the detailed route of those nets, 8 threads, 47 min 37 s, 20 passes (5,674,
  593, 357, 16, 9 ... 3). It ends with 3 metal spacing markers between two lane data nets of
  selector 0 and the ingress's edge.
- Timed on the extracted wires in sessions of one corner (the same script read sign-off's figures
  on the route stage's database: hold -23.1 ps at FF at 37 endpoints, -16.8 ps at SS at 11, setup
  -184.5 ps at SS): hold +9.4 ps at FF and +4.9 ps at SS in ``func``, +9.4 ps at FF in ``shift``,
  none failing; setup -184.4 ps at SS, but at 382 endpoints against 300, since the route of 371
  nets across the die moved other nets' wires; FF setup +121.1 ps (was +169.1 ps).

Not taken: it leaves 3 markers and 82 more setup misses. The same repair in a session of one
corner ahead of the detailed route, rather than after it, could avoid the second route; not
tried.

Next
----

- The event pulses: an RTL pipeline station between the ingress's event pins and the counters.
  It moves each count one cycle after its event, which the specification's Registers section and
  a bench run would have to state and check before it is taken.
- The selectors' bus registers of banks 2 and 3, and hold between ``clk`` and ``axil_clk``
  repaired in a one-corner session before detailed route (trial above).
- The second global route of the stage undoes part of the setup repair (-127.7 ps on the first
  routes, -170.9 ps after the second); an incremental route of the repaired nets alone would keep
  the first routes of the rest.
- The two M5 wires across the ingress's north edge. Read from the final DEF: each net comes down
  from M6 at y 139.600 um (14 nm inside the edge), through V5, and runs on M5 up to 139.836 um
  and on down to its repeater in the north row. Both drops stand in openings that the floorplan's
  edge strip leaves for the ingress's own north pins (the pin's width and 80 nm either side), so
  no blockage stops a foreign net there. Openings that admit only the pin's own net, or repeaters
  kept out of the rows right above a partition's pins, would remove the cause; neither is tried.

.. image:: sas_rx_route.png
   :alt: Routed top level of run route-15, the ingress at the west end and the four banks east of it
