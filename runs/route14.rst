Run route-14: the RTL mends, partition views on their wires, and the top's trials
=================================================================================

Run route-14 starts on an empty build: both partitions are rebuilt from the committed files, the
RTL takes two mends found by failing bench runs, the partitions' Liberty views are found to leave
their wires out, and the top is tried to global route and detailed route on the mended RTL. The
top is not built again from the committed files in this run, so it has no sign-off of its own
here, and route-13's routed top (commit e935d90, the RTL before the mends) stays the top of record.

RTL mends
---------

Both were found by bench runs that fail on the RTL before them (commits fd7e247, bacb61d):

- Tag count. Built at 256 or 1,024 tags per bank, the banks kept their own 512 and refused every
  index from 512 up (at 1,024) or accepted indices 256 to 511 (at 256). Passing the top's
  parameter to the four banks mended the bench, but the bank's own sign-off then failed: its bench
  (the top's) overrode the design's parameter, and gate simulation could not build, since the
  bank's netlist has no parameter (``PINNOTFOUND`` at each instance). The count is now one define,
  ``SAS_RX_TAGS_PER_BANK``, read on the parameter line of ``ctx_bank`` and by the top. The bank's
  synthesized netlist is byte for byte the one before (md5 ``321dda8c``), so its layout stands.
- AW after ``rst_n``. A burst granted in the cycle whose edge samples ``rst_n`` low, or in the
  cycle after it, presented its AW after that edge. The merger now pushes no address from the
  cycle in which the ``rst_n`` port is low until its own reset copy acts; the address registers
  keep their ungated enable (a grant needs ``m_axi_awvalid`` low), so the late port term reaches
  only the valid and the channel's queue. An earlier form gated every grant through the
  round-robin, and its placement read -67.9 ps from ``rst_n`` into the merger's queues and
  -238.7 ps into a completion queue's clock gate at the tree stage (trial on early views).

Checks on the mended RTL:

- ``signoff run signoff/sas_rx.toml --only design,bench``: 11 runs pass, 13.1 s in all
  (``tag_range`` 0.1 s, ``reset_aw`` 1.5 s); ``--only lock,design,bench,coverage,mutants`` passed
  on commit fd7e247 (mutants 943 s).
- ``make check-tag-range``: ``tag_range`` and ``workload`` pass at 256 and at 1,024.
  ``check-tag-range-case`` (the bank left at 512): ``tag_range`` fails at both sizes, and
  ``workload`` at 1,024.
- On the RTL before the mends: ``tag_range`` failed at 256 (a LOAD at index 256 accepted) and at
  1,024 (index 1,023 refused); ``reset_aw`` failed with "new AW (ID 0) presented 2 cycles after
  rst_n was sampled low", at sampling edges t+15 and t+16 on every bank and lane tried.
- ``signoff run signoff/ctx_bank.toml --only design`` passes again (14 of 14).

Partition views left out their wires
------------------------------------

Route-13's record timed lane 1's valid into selector 3's bus register at -163.2 ps in the route
stage and sign-off, and flat timing of the same layout at -380.7 ps. The same kind of gap shows on
a bank output on this run's trial top (tree database, no top wires in either session, so that only
the bank's view differs)::

   u_bank2/wr_req -> u_merger.u_request.request_q[2]   hierarchical   flat
   clock at u_bank2/clk                                310.5 ps       310.5 ps
   clk pin to wr_req                                   286.5 ps       393.6 ps
   slack at SS                                         +713.8 ps      +608.4 ps

The view was written in a session that extracted the bank's wires and never gave them to the
timer: ``report_parasitic_annotation`` after ``extract_parasitics`` reads "Found 17683 unannotated
drivers". The bank alone, ``wr_req`` at 1.44 fF, arrived at 290.0 ps without the wires and 407.4
ps with them (derated); its clock pin read 2.3 fF against 14.0 fF. ``flow/scripts/abstract.tcl``
now reads the finish stage's SPEF, after the SDC: read before the SDC, the port loads reached the
timer only in part and the arc came out 440.6 ps, against 387.3 ps (underated 388.0 ps in the
bank alone). With the mended views, on the same trial top::

   path                                   corner   hierarchical   flat       difference
   u_bank2/wr_req into the merger         SS       +588.5 ps      +608.4 ps  view 19.9 ps slow
   into u_bank2/xb_valid (setup)          SS       +759.5 ps      +725.5 ps  view 34.0 ps fast
   into u_bank2/xb_valid (hold)           FF       +28.4 ps       +37.4 ps   view 9.0 ps slow
   u_bank2/wr_req (hold)                  FF       +123.9 ps      +99.8 ps   view 24.1 ps fast

On trial 2's routed top, with its extracted wires (``route.spef``) in both sessions and the bank
read flat from its final netlist and SPEF::

   path                                   corner   view without wires   mended view   flat
   u_bank2/wr_req into the merger         SS       +730.9 ps            +604.5 ps     +601.6 ps
   into u_bank2/xb_valid (setup)          SS                            +683.4 ps     +664.9 ps
   u_bank2/wr_req (hold)                  FF                            +84.9 ps      +75.4 ps
   into u_bank2/xb_valid (hold)           FF                            +59.6 ps      +53.9 ps

The mended view stays up to 18.5 ps optimistic at a partition input and 9.5 ps at an output's
hold, against 129.3 ps before.

Route-13's path, lane 1's valid into selector 3's bus register, on the same routed trial top with
the ingress's routed views (written after its finish in this run), stage by stage at SS::

   stage                                       view without wires   mended view   flat
   clock at u_ingress/clk                      296.3 ps             304.6 ps      298.4 ps
   u_ingress/clk to xl_valid[1]                329.7 ps             534.1 ps      542.4 ps
   top net and repeaters to the register's D   777.3 ps             777.5 ps      779.9 ps
   capture clock at the register               1563.7 ps            1563.7 ps     1563.7 ps
   slack                                       +115.9 ps            -96.9 ps      -101.3 ps

Inside the ingress, flat timing puts the register's clock 300.5 ps after the pin and its output
242 ps later; the old view gave 329.7 ps for both. The gap of 217.2 ps is route-13's 211 ps, and
the mended view leaves 4.4 ps. The ingress's own view at 1.44 fF: ``xl_valid[1]`` 292.4 ps (rise)
and 293.0 ps (fall) from ``clk`` without its wires, 471.1 and 486.7 ps with them, against 487.8
ps (fall, underated) timed in the ingress alone; max_clock_tree_path 201.4 against 295.9 ps, and
the clock pin 2.3 against 14.1 fF.

The bank's max_clock_tree_path rose from 188.6 to 255.8 ps at SS, which the top's tree uses to
balance each partition's registers against its own. Every top of record so far (route-3 to
route-13) was placed, clocked, repaired and signed off on views without the partitions' wires, so
its sign-off figures on paths through partition pins are optimistic by up to about 200 ps, as the
flat check showed. The ingress's routed view, written by the mended stage, is measured above.

Partitions rebuilt
------------------

Stage times of this run (6 threads for detailed route and finish, 4 elsewhere)::

   stage            ctx_bank     lane_ingress
   synthesis        27 s         27 s
   floorplan        34 s         36 s
   placement        89 s         107 s
   tree             47 s         66 s
   global route     111 s        442 s
   detailed route   1,948 s      7,426 s
   finish: repairs  64 s         122 s
   finish: route    1,818 s      8,016 s
   finish: fixes    58 s         86 s

The bank's finish report equals route-6's (setup +133.3 ps at SS, hold +5.4 ps at FF, register
skew 56.7 ps at SS, 466 hold buffers), and the ingress's route-7's (setup +12.5 ps at SS, hold
+5.8 ps at FF, register skew 71.1 ps at SS, 962 hold buffers). The ingress's whole-block ECO
route took route-9's markers (14,316, 3,172, 2,630 ... 3), and its wire fix redrew lane 2's
``buffer_write_data[125]`` as in route-9.

Top trials
----------

Global placement. On the mended netlist the top's first global placement stopped with
``GPL-0305`` (a NaN step) at density 0.60. Read at overflow 0.26, 698 um2 of cells stood in the
west channel (x 110 to 120 um, 11.9 um wide), 2,927 um2 in the east region, and about 120 um2 in
each channel between banks, which the floorplan holds at 5%; the placer reports a minimum
feasible density of 0.48 (cell area 4,132 um2 in 8,725 um2 of free area). At 0.62, 0.65, 0.70
and 0.75 it diverges at the same overflow (0.25) and returns its snapshot of least wirelength, so
the target density is not the cause: the cells that want the channels have nowhere near to go.
The flow takes 0.62, where both placements end on their snapshots (overflow 0.249 and 0.193).

Trial 2, on the bank's mended views and the ingress's tree-stage views (commit 2b10532's flow in
a scratch folder; not the run of record, since the ingress's routed views did not yet exist)::

   stage            setup at SS               hold at FF                 register skew at SS
   placement        +2.5 ps                   not judged
   tree             -43.5 ps (6 endpoints)    +1.2 ps                    85.5 ps
   global route     -261.9 ps (489)           -228.4 ps (143)            87.5 ps

Its detailed route (8 threads, 1 h 19 min) ended with no marker after 8 passes (22,434, 5,838,
5,164, 355, 21, 4, 4, 0). The route stage's report: setup -278.1 ps at SS (533 endpoints, worst
the merger's ``burst_count[14]`` into the burst queues' tags), hold -218.9 ps at FF (140, the
same scan inputs), register skew 92.2 ps at SS, 32,753 cells, 5,730 um2.

At global route the worst setup paths are ``u_context.port_open`` into ``lane_ready[0..3]``: the
west ports' gate register stands with the registers in the east region and reaches the west
edge through five wire buffers and an inverter with a fanout of 10 (208 ps of slew). The hold
misses are scan inputs between ``clk`` and ``axil_clk``, which the flow leaves out of its
two-corner repair (route-13).

Not run
-------

Both partitions were signed off again on this machine on their rebuilt layouts, with the mended
views (``signoff run signoff/ctx_bank.toml -j 4 --record`` and ``signoff run
signoff/lane_ingress.toml -j 6 --record``): ``SIGNOFF PASS ctx_bank: 28 passed`` and ``SIGNOFF PASS
lane_ingress: 28 passed``, their figures in ``runs/signoff.csv`` unchanged.

Not run: the top from the committed files, its sign-off, its own checks and the bus measurement.
The partitions' own checks were not run again on the rebuilt layouts.

.. image:: sas_rx_trial14.png
   :alt: Trial 2's routed top of run route-14, the ingress at the west end and the four banks east of it
