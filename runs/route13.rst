Run route-13: the top placed, clocked and repaired again
========================================================

Same machine and partitions as route-11 (bank of route-8, ingress of route-9, their final views
in the build). Only the top's own stage hooks changed (``flow/sas_rx/``), so the partitions were
not built again. Trials ran in scratch folders with the same scripts at the same thread counts;
the taken variant is commit e935d90, which the build made again from its floorplan
(``make build/sas_rx/groute.odb``).

Causes read first
-----------------

- **The AXI4-Lite read paths (route-11 sign-off: -190.9 ps).** The worst of them, a counter's
  high word into ``s_axil_rdata[30]``, carried three hold buffers (HB4xp67, 400 ps at SS) and an
  OAI21x1 driving 34.7 fF. The tree stage's repair runs in a session with SS and FF loaded, and in
  such a session OpenSTA reads the latency of the generated clock ``axil_clk`` differently from a
  session of one corner. Measured on the first tree of this run (scratch, placement parasitics):

  ==========================================  ===============  ==============
  reading                                     SS and FF        one corner
  ==========================================  ===============  ==============
  hold at FF, ``s_axil_rdata[10]/SI``         -225.4 ps        -95.4 ps (FF)
  hold at FF, ``s_axil_rdata[3]/D``           -127.6 ps        -12.0 ps (FF)
  setup at SS, ``s_axil_rdata[3]/D``          -107.2 ps        +16.1 ps (SS)
  clock at ``s_axil_rdata[10]/CLK``, FF       839.2 ps         583.0 ps
  ==========================================  ===============  ==============

  The order of the corners does not change it (SS first or FF first read the same). Sign-off
  times one corner a session. The tree stage's hold repair therefore padded paths between
  ``clk`` and ``axil_clk`` for skew that sign-off does not see.
- **The AXI4-Lite gate's output.** In route-11's tree the gate (ICGx2, west channel) drove the two
  roots that the builder had moved to the middle of their registers, 183 um away (45 fF, 114 ps
  of gate delay, 368 ps of slew at SS); its registers needed 14 delay stages at the root of their
  region's tree (``Gates of clock_registers_23`` in ``cts.log``), and every region was then
  balanced to 707.5 ps.
- **The event counters.** Each counter's flops stood mostly in the west channel with a few at the
  east end (counter 8 from x 118 to 314 um in route-11's placement); the counters fill a part of
  the west channel, whose bank selectors are the setup problem, and their read path crosses the
  strip to the read data registers.
- **The bank selectors' bus registers** of selectors 2 and 3 stood in channels 2 and 3, the rows
  along banks 2 and 3 and the east region (route-12's reading).

Trials (scratch; figures from the stages' own reports)
------------------------------------------------------

- The clock gates' far loads driven from a buffer beside the gate, on route-11's placement: tree
  stage setup -170.7 ps (was -241.7), hold at FF -134.1 ps (-186.1), 5,094 hold buffers (5,129),
  registers' mean 621.9 ps at SS (666.8), 12 root stages in the west channel's registers' tree
  (14).
- The four selectors' bus registers fixed in the west channel at the height of their lane pins,
  for both global placements: placement -495.8 ps, since the counters, pushed out of the
  channel, split across the strip (counter 8's carry into its high word).
- The same, with the counters' flops fixed in the east region: placement +10.0 ps, tree -0.6 ps,
  register skew 109.6 ps at SS, 4,586 hold buffers; a global route with 15 rounds left 16,144
  overflow, 98% of it in the west channel's north half (x 80 to 140 um, y 80 to 140 um), where
  the registers and their multiplexers stood. Stopped.
- The selectors' registers fixed at their bank pins' height: the first global placement did not
  converge (overflow 0.94 after 3,060 iterations). Stopped.
- The selectors' registers spread evenly over the channel's height: the first global placement
  diverged (GPL-0305).
- The selectors' registers moved beside their multiplexers after timing-driven placement, the
  counters fixed east: placement +0.3 ps (635 placement buffers on their D nets removed), tree
  +1.2 ps, hold at FF +3.8 ps, register skew 73.2 ps at SS, 4,220 hold buffers; the global route
  of the signal nets ran over 18 minutes (2.5 minutes for the variant taken) and was stopped for
  time, with no overflow figure.
- The same with the counters left free: placement -20.1 ps, tree -71.6 ps (``axil_clken`` at the
  gate's enable), skew 103.7 ps. Stopped with the one above.
- The counters fixed east, but counters 0 to 2 (the ingress's events) in the rows below the
  ingress beside its event pins: tree -80.9 ps (the counters' read into ``s_axil_rdata``),
  global route -520.7 ps at 1,327 endpoints (counter 2's read into ``s_axil_rdata[15]``). Worse,
  not taken.
- The counters fixed east, the selectors left as placed: taken (below).

What the flow does now (commit e935d90)
---------------------------------------

- ``flow/sas_rx/floorplan.tcl``: the event counters' 298 flops are fixed in the east region's
  north rows (east first, four to a row) for both global placements, as the plan places the
  registers; ``flow/sas_rx/repeaters.tcl`` frees them after global placement. The flops take
  their scan twins in the hook, since the stage's own swap makes new instances.
- ``flow/sas_rx/clock.tcl``: a gate whose loads lie more than 20 um away drives them through a
  clock buffer beside it and repeaters every 60 um (it found no such gate in the taken tree: 0),
  and hold repair in the tree stage's session leaves out paths between ``clk`` and ``axil_clk``
  (session only, not the SDC; sign-off times them).
- ``flow/sas_rx/groute_stage.tcl``: repair on the global routes with a 20% slew and capacitance
  margin, then hold repair (15 ps) at every D and scan input, with the ``scan_en`` case lifted in
  the session and the scan enable's own paths and the ``clk``-``axil_clk`` paths left out; the
  exceptions are taken back before the second route.

Stage figures of the taken variant
----------------------------------

=====================================  ======================  =====================
figure                                 route-11                route-13
=====================================  ======================  =====================
placement, worst setup                 +0.9 ps                 +2.8 ps
tree stage, setup at SS                -241.7 ps               -2.9 ps
tree stage, hold at FF                 -186.1 ps               +5.6 ps (clk-axil_clk
                                                               paths left out)
tree stage, register skew at SS        86.6 ps                 98.2 ps
tree stage, registers' mean at SS      666.8 ps                609.8 ps
hold buffers after the tree stage      5,129                   4,444
global route, setup at SS              -471.1 ps (786 ends)    -228.2 ps (189 ends)
global route, hold buffers             5,129                   5,660
=====================================  ======================  =====================

On the global routes, repair found 286 slew and 3 capacitance misses at the 20% margin (83
cells resized, 360 buffers), and hold repair 1,237 endpoints at the 15 ps margin (1,216 buffers;
worst +5.7 ps after it, most of them scan inputs of the merger's FIFO and marks). The AXI4-Lite
read paths read +56.4 ps (route-11 at this stage: -397.4 ps). The worst setup paths are now the
ingress's event pulses into the counters (``ev_crc_error[0]`` into counter 1, -228.2 ps;
``ev_abort[0]`` into counter 2, -220.1 ps): the pulses cross the strip in one cycle into the
counters' increment.

Detailed route
--------------

Run in the scratch folder of the taken variant (8 threads, 4,732 s), and taken into the build:
the build made the same stages again from the committed files (``make build/sas_rx/groute.odb``,
its floorplan, placement, tree and global-route databases identical byte for byte to the
scratch folder's: same MD5), and the route stage's outputs were copied in after its input hash.
Markers 21,898, 5,223, 4,752, 217, 25, 0 in 6 passes (route-11: 13 passes). The route stage's
report (flow's timer, both corners loaded):

=====================================  ======================  =====================
figure                                 route-11                route-13
=====================================  ======================  =====================
setup at SS                            -497.1 ps (920 ends)    -169.6 ps (596 ends)
register skew at SS / FF               115.3 / 82.0 ps         112.4 / 79.2 ps
=====================================  ======================  =====================

Its worst setup paths: the ingress's event pulses into counter 1 (-169.6 ps), and lane 1's valid
into selector 3's bus register (``u_ingress/xl_valid[1]`` to ``bank_data[110]``, -163.2 ps).
Its hold figure at FF (-243.8 ps) is the two-corner reading of paths between ``clk`` and
``axil_clk`` (above); sign-off's own figures follow.

Finish and sign-off
-------------------

``make finish-sas_rx`` (the finish stage as committed: the routed top takes no repair of its
own) then ``signoff run signoff/sas_rx.toml -j 6 --record``, with the partitions' runs in
sign-off's folder:

- ``slack``: setup -169.6 ps at SS (569 of 14,662 endpoints miss, 17.34 ns in all; route-11:
  -497.1 ps at 932); worst the ingress's ``ev_crc_error[0]`` into counter 1's increment. Hold in
  ``func`` -22.0 ps at SS, -18.8 ps at TT, -19.1 ps at FF (15, 18 and 37 endpoints; route-11:
  169 at FF), scan inputs of the merger's marks fed from ``s_axil_rdata`` flops: paths from
  ``axil_clk`` to ``clk``, which the flow now leaves out of its hold repair. Hold in ``shift``
  -30.5 ps at FF (57 endpoints), ``s_axil_awaddr[3]`` into ``u_axil.write_word[1]``.
- ``electrical``: 340 pins over the slew limit at SS (worst 603 ps at a bus repeater's input),
  191 at TT, 213 at FF (route-11: 1,250, 786, 785); no capacitance miss (route-11: 3).
- ``clocks``: every item passes, port register skew among them (route-11: 51.1 ps against 50).
  The run failed the group only because ``signoff/pending`` still held its row ("nothing fails
  under the pending row"); the row was removed after the run.
- ``ir``: 10.01% on VDD, 10.24% on VSS against 2% (route-11: 10.04%, 10.27%); the grid did not
  change.
- ``macros``: open as before (the partitions' routing views without their M5 obstruction).
- Verdict: ``SIGNOFF FAIL sas_rx (not signed off): 24 passed; failed: clocks; open: macros, ir,
  slack, electrical``. Passing: ``lvs``, ``drc`` (3,309 s), ``routing``, ``structure``,
  ``equiv``, ``crossings``, ``parasitics``, ``corners``, ``power`` (242.26 mW with the
  partitions' own runs), ``levels``, ``bench``, ``mutants``, ``gatesim`` and the rest.
  ``runs/signoff.csv`` carries this run's figures.
- With the clocks row removed, ``signoff run signoff/sas_rx.toml --only clocks`` in a folder of
  its own: ``PASS clocks 13 of 13 items passed`` (SIGNOFF PARTIAL, as any partial run reads).

Own checks on this layout
-------------------------

- ``make check-layout-sas_rx``: FAIL on three items. West channel 70.1% of its row area
  (route-11: 84.4%) and east region 61.6% (57.4%) against 52%; register skew on ``clk`` at SS
  112.4 ps against 80 ps (``axil_clk`` 14.1 ps, route-11: 124.7 ps). Passing: reserved M7 tracks
  (0 of 15,627 signal and 0 of 134,928 supply shapes), M6 demand over every partition, the pin
  band (0 of 2,656 shapes; route-11: 7), SLVT 0.12%, channels 1 to 3 and the north and south
  rows.
- ``make check-scan-sas_rx``: PASS (12 chains, 28,635 scan flops).
- ``make check-reset-sas_rx``: PASS (0 unknown).
- ``make check-flat-timing``: FAIL. ``func`` SS setup -380.7 ps (979 endpoints; lane 1's valid
  register into selector 3's bus register, stage c1 to c2; route-11: -651.1 ps), hold -22.0 ps;
  FF hold -19.1 ps; ``shift`` hold -22.0 ps at SS and -22.7 ps at FF. Staging latency 4 of 6
  cycles, worst stage -380.7 ps (c1 to c2 of lane 1 and bank 3); grant 2 of 4 cycles, worst stage
  +79.1 ps.

- ``make handoff``: the top's views made again from this layout (LEF and Liberty at SS, TT and FF,
  one corner a session), and all 24 read-back sessions pass (LEF and Liberty in OpenROAD, each
  level's netlist with its SPEF and each mode's SDC in OpenSTA at SS, TT and FF, the GDS in
  KLayout).

Not run on this layout: the bus measurement (``make measure-buses``); route-11's figures stand in
the bus plan.

Still open
----------

- Setup: the counters' event pulses from the ingress's south edge (a pipeline station at the
  counters, an RTL change, would give them a cycle), and the selectors' bus registers of banks 2
  and 3 (placed beside their multiplexers only after global placement, the global route did not
  end in the time; fixed in the channel, it packed or diverged).
- Hold between ``axil_clk`` and ``clk``: the flow's two-corner sessions misread the generated
  clock's latency, so those paths need a session of one corner for their repair.
- Slew on the routed top (an ECO route that keeps the untouched wires, route-12).
- Register skew on ``clk`` (112.4 ps), region utilization of the west channel and east region,
  IR drop.
