Run route-12: an ECO on the routed top (slew, hold, port register clocks), not taken
====================================================================================

Same machine and build as route-11; the route stage's database of route-11 (``route.odb``, its
``route.spef``) is the starting point, since nothing before the finish stage changed. Both
partitions' final views (bank of route-8, ingress of route-9) stood in the build.

What the records of route-11 showed
-----------------------------------

Read from sign-off's tables of route-11 (``timing/MODE/CORNER/sta.tsv``):

- Hold: the 169 misses at FF, 46 at TT and 38 at SS are the same endpoints in ``func`` and
  ``shift``. At FF, 126 are D pins fed from the partitions' outputs (62 merger FIFO entries from
  ``u_bank3/wr_data``, 37 ``m_axi_awaddr`` registers from ``u_bank3/wr_addr``, 22 crossbar bus
  registers of selector 0 from ``u_ingress/xl_data``, and 5 others) and 43 are scan inputs (SI).
  Of the D pins, 20 ``m_axi_awaddr`` registers also have less than 50 ps of setup slack at SS.
- The flow's functional session (SS and FF loaded) reads hold at FF as -183.2 ps: its worst
  paths end on ``axil_clk``, whose latency at FF takes the slow corner's delay up to its gate when
  both corners are loaded. With the paths from and to ``axil_clk`` left out of that session's
  repair (not of the SDC), it reads -32.9 ps, as sign-off does at SS.
- The flow's functional session cannot see the SI misses (its case analysis of ``scan_en``
  disables the SI arcs), and a session on the shift SDC as written cannot time a gated register
  (a clock gate with its test enable held at 1 passes no rising edge in OpenSTA): the first shift
  session, with the case kept, found 28 misses at FF where sign-off finds 169.
- Port register skew: ``m_axi_awaddr[18]``'s register at 645.8 ps against the mean 696.8 ps at SS,
  measured with the SDC's own helper (mean of early and late arrival), as sign-off gives it.
- Setup (-497.1 ps, bank 2's selector): the selector's multiplexer stands in the west channel
  (x 113 um), but its ``bank_data`` registers of selectors 2 and 3 stand in the east region
  (``bank_data[63]`` of selector 2 at x 611.9 um, its bank's pin at x 370.4 um): the bus runs
  500 um east through four planned repeaters (BUFx4f, 0.50 ns) and 240 um back. The selector's
  ``owned`` state reaches its 45-load buffer through the north row over the ingress, the column
  west of it and the south row (two repair buffers at (42, 141) and (20, 4) um). A register
  between two two-pin nets costs the same wirelength anywhere between its ends, so the first
  (wirelength) placement leaves it where density puts it, and the scan chains stitched on that
  placement hold it there. Not changed in this run.

The ECO (commit f4eef55, taken out of the flow again)
-----------------------------------------------------

The finish stage of the top repaired, in three sessions before its last (the scripts as they
ran are in ``runs/route12_scripts/``):

1. ``flow/sas_rx/eco.tcl`` (functional SDC, SS and FF, the route stage's SPEF): ``repair_design``
   with 10% slew and capacitance margin (1,283 slew and 3 capacitance misses on the route stage's
   SPEF, where sign-off found 1,250 and 3: 403 buffers in 521 nets, 97 cells resized); a clock
   buffer (BUFx12, the tree's own cell) on each port register whose clock stands more than 4% of
   the period before its clock's mean at SS (4 registers: ``m_axi_awaddr[7]``, ``[15]``, ``[18]``
   and ``[46]``, 645.8 to 649.2 ps against 696.8); hold repair at D pins with 5 ps margin, setup
   protected, ``axil_clk`` paths left out as above (310 hold buffers; 698 with 10 ps margin).
   Unchanged cells are locked through detailed placement; the nets whose pins changed lose their
   wires (1,601) and get incremental global routes.
2. ``flow/sas_rx/eco_shift.tcl`` (shift SDC with the case on ``scan_en`` lifted, SS and FF): hold
   repair with 10 ps margin at every endpoint but the flops' D pins (this session cannot protect
   functional setup): 337 hold buffers; 672 nets to route again. Its worst endpoint before the
   repair was an SE pin (-53.5 ps at ``s_axil_rdata[1]``'s register), which sign-off, with
   ``scan_en`` held, does not check; 4 of the session's new cells drive SE pins. Its list of D pins
   also named combinational cells' D inputs (STA-1551 warnings, no effect).
3. ``flow/scripts/finish_route.tcl``: every signal wire removed and the whole top routed again on
   its global routes, as the partitions' ECO route does. The two repair sessions ran in the
   build; the route ran on their database in a scratch folder with the committed
   ``finish_route.tcl`` (6 threads), since the route of the changed nets alone had been tried
   first (below), and ``finish_final.tcl`` then ran in the build on its result.

1,054 cells were added in all (647 HB4xp67, 403 buffers, 4 clock buffers).

Routing only the changed nets (trial, not in the flow)
------------------------------------------------------

A third session routed the open nets among the kept wires (``runs/route12_scripts/``, kept as
they ran). With the first ECO settings (10 ps hold margin, 4,210 open nets) and again with the
final ones (2,312 open nets) the router stopped four minutes into its first pass with DRT-1231
(a pin with no access point) on a D pin of the merger's mark register
``u_marks.g_word[57].bits[3]``, a net that the ECO had not touched, with no new cell within
1.5 um. The trial then removed the wires of that pin's net and of every net on the cells within
2 um and one row of it, and started again from the repaired database: attempt 2 stopped three
quarters into its first pass on DRT-1231 at an SE pin of ``u_marks.g_word[52].bits[20]``, attempt
3 at an SE pin of ``u_release.spare_data[9]`` (both in the east region, about 25 minutes each).
The loop was stopped: each attempt costs a first pass, and untouched nets that the router rips
up around the new routes keep meeting pins it gives no access point. The whole top was routed
instead (item 3 above).

Whole-top route of the ECO
--------------------------

The whole top, routed again on 6 threads from the repaired database (8,128 s): markers 30,108,
7,184, 6,602, 661, 157, 44, 32, 32, 3, 3, 3, 2, 2, 0 in 14 passes, against 27,105 ... 0 in 13
for the route stage of the same top. ``finish_final.tcl`` (fill, final views, extraction) ran on
it in the build.

On the final extracted wires, read with the flow's own timer (functional SDC, SS and FF loaded;
hold with the ``axil_clk`` paths left out as in the repair), against the same reading of
route-11's route stage SPEF at the start of the ECO:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - figure
     - route-11 (route stage SPEF)
     - route-12 after the ECO (final SPEF)
   * - slew misses
     - 1,283
     - 995
   * - capacitance misses
     - 3
     - 18
   * - setup at SS
     - -497.1 ps (920 endpoints)
     - -905.5 ps (1,276 endpoints)
   * - hold at FF, ``axil_clk`` paths left out
     - -32.9 ps
     - -61.2 ps
   * - register skew at SS (stage report)
     - 115.3 ps
     - 146.5 ps
   * - hold buffers (stage report)
     - 5,129
     - 5,776

Every figure but the slew count is worse. The worst path is still bank 2's selector, now -905.5
ps: the last stage before the ``bank_data`` register is a repair buffer of this ECO
(``wire19724``, BUFx2) whose output takes 661.5 ps into 28.5 fF; why its net's new route is so
slow was not read. Routing the whole top again gives every net a new route, so repairs computed
on the old routes need not hold on the new ones; which nets carry the 995 slew misses left was
not read. An ECO on the routed top has to keep the wires that it does not change, which the
router refused here (DRT-1231, above).

Not taken: the flow's finish stage for the top is back to commit f8ad032's (``eco.tcl`` reports
the misses and repairs nothing; no shift session), and route-11's layout stays the top of
record. Sign-off was not run on route-12's layout, and no own check was run on it.

Still open from this run
------------------------

- Setup at the top (-497.1 ps before the ECO): the selectors' bus registers of banks 2 and 3 in
  the east region, and the ``owned`` state's detour round the ingress (above). The plan puts the
  selector registers in the west channel, which is at 84% already.
- Slew, capacitance and hold on the routed top: an ECO route that keeps the untouched wires.
  Ways not yet tried: the DRT-1231 pins found ahead of the route (every pin of an untouched net
  that the new cells' routes pass within a track of) and opened before the first attempt; or the
  repairs made at the global-route stage on wires estimated from the global routes with a margin
  taken from route-11's extracted misses, before the detailed route.
- The shift session's SE endpoints (above).
- ``repair_timing -setup`` on the routed top, tried in scratch with sizing and Vt swaps only
  (no new wires), stopped OpenROAD with a segmentation fault before its first move (949
  violating endpoints); no setup repair is in the ECO.
