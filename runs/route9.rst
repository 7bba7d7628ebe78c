Ninth routed pass
=================

Run route-9 continues route-8 on the same machine, whose build survived: the ingress's finish is
run again from its route stage's database and the ingress is signed off on this machine; the top
is tried at placement and global route with some of its flops held in chosen gaps of the strip,
on the partitions' clock-tree views of route-8, and is then built to global route on both
partitions' final views. OpenROAD stages run on 4 threads, detailed route and finish on 6.
Figures from the flow's stage reports time both corners in one session; sign-off's figures time
one corner at a time.

Ingress finished and signed off
-------------------------------

The finish stage reran from route-8's route stage database (its inputs unchanged, so make kept
every earlier stage). Its repairs inserted 44 cells (11 hold buffers); the whole-block ECO route
then took 2 h 10 min on 6 threads (log ``DRT-0267``), with router markers after each pass::

   14,316  3,172  2,630  434  170  36  20  14  14  6  6  6  6  6  6  6  3  3

The three markers left are route-6's, all on one net (lane 2's ``buffer_write_data[125]``: a short
to VDD, one to the upper lane-2 buffer and one to its pin-side strip's obstruction at 20.95 to
21.11, 103.58 um on M4), so ``flow/lane_ingress/route_fix.tcl`` ran and redrew the net's west end
outside the memory's edge. The stage's report: setup +12.5 ps at SS, hold +5.8 ps at FF, register
skew 71.1 ps at SS, 962 hold buffers.

Sign-off (``signoff run signoff/lane_ingress.toml --out build/signoff_lane_ingress -j 6 --record``)::

   SIGNOFF PASS lane_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Its recorded figures (setup +11.5 ps, hold +5.8 ps, wire length 268,140 um, cell area 4,028.9
um2, 5,787 timed flops in 26,182 endpoints) are route-7's: ``runs/signoff.csv`` is unchanged. The
ingress's own checks pass on it: ``check-scan-lane_ingress`` (5,787 flops in four chains),
``check-reset-lane_ingress`` (0 unknown after 200 cycles) and ``check-layout-lane_ingress``
(register skew 71.1 ps at SS against 80). Both partitions are now SIGNOFF PASS on this machine,
from the committed files. The finish's layout picture (``build/lane_ingress/final.png``) is
byte for byte the committed ``runs/lane_ingress_route.png`` of route-7.

Top: flops held in their gaps
-----------------------------

Route-8's global routes of the committed top (trial 1) were read again with the clock nets
routed first and the stage's repair (route-8's ``clock_first_repair.tcl``), one corner loaded,
every failing endpoint listed and grouped by start and end (``runs/route9_scripts/``)::

   worst     endpoints  start -> end
   -465.3    37         u_ingress/xl_valid -> selector bank_control
   -464.0    250        u_ingress/xl_valid -> selector bank_data
   -461.7    32         s_axil_araddr -> s_axil_rdata (axil_clk)
   -376.6    3          arbiter credit -> arbiter holding, last
   -279.2    18         selector owned -> bank_data, bank_control
   -192.1    373        u_bank0/wr_valid -> merger FIFO entries

Two causes were read on those paths:

- The lane valid path to selector 3's ``bank_data[60]`` (-464.0 ps): the ingress's ``xl_valid[0]``
  arrives at 915 ps (its view's clock-to-output, 579 ps at 8 fF, after 336 ps of top clock), then
  a repair buffer, ``wire18910``, stands at (23.1, 4.0) um, in the row under the ingress, between
  a driver at (111.1, 103.4) and loads at (112, 32 to 60) um in the west channel
  (``net_loads.tcl``): the net's global route went round the west channel's vertical overflow
  through the south row, and the global-route stage's repair buffered the detour (165 ps and
  181 ps on its two stages). Then the selector's output crosses the strip inside the same stage,
  through three bus repeaters, to a ``bank_data`` register that placement put beside bank 3.
- The AXI4-Lite read (-461.7 ps): placement put the event counters (291 of 299 flops), the
  AXI4-Lite slave and 28 of the 32 read data registers in the west channel and the rows beside
  bank 0, while the AXI4-Lite ports stand above the east region (counted by name on trial 1's
  placement). The read address crosses the strip west to the counters' read multiplexer and
  their 28-bit increment, then back to a read data register at x 239 um.

The plan puts each selector's bus register in the west channel (stage c2 of the staging
latency) and the registers in the east region. Four trials held those flops in gaps of the strip
through timing-driven placement (``runs/route9_trials.patch``: ``flow/sas_rx/regions.tcl``
moves each held flop into its gap at the height that the first placement gave it, spread over the
gap's width, and marks it FIRM; ``repeaters.tcl`` releases them before legalization; the patch
holds trial 8's list). Hard placement regions (``dbRegion`` with a group) were tried first and
stopped global placement: a region keeps every other cell out, and the top's own logic, which
lives in the same gaps, had 964 um2 left (``GPL-0301``, utilization 387%). All trials on route-8's
clock-tree views of both partitions, from the committed top flow otherwise::

   trial                         1 (route-8)   5             6             7             8
   held                          none          selectors     selector k    as 6, and     registers
                                               and registers west of bank  registers in  (AXI4-Lite,
                                               at gap edges  k, spread     channel 2     counters) east
   placement setup (SS)          -24.7 ps      -8.0 ps       -5.0 ps       diverged      +21.3 ps
   tree: balance target          658.2 ps      702.0 ps      947.5 ps      -             653.1 ps
   tree: setup / hold (FF)       -65.4/-131.0  -218.0/-172.0 -320.4/-169.3 -             -36.1/-164.5
   tree: register skew SS        103.0 ps      93.9 ps       93.4 ps       -             88.1 ps
   hold buffers                  4,805         3,417         5,911         -             4,574
   first route, report's         859           32,794        16,387        -             3,871
     overflow entries
   first route setup (SS)        -455.5 ps     -546.7 ps     -823.0 ps     -             -358.4 ps
   after repair: setup (SS)      -496.6 ps     stopped       stopped       -             -672.5 ps
   after repair: register skew   249.6 ps      -             -             -             304.3 ps

- Trial 5 moved each held flop to the nearest edge of its gap: 596 selector flops stood in one
  column at the west channel's east edge and 349 of the registers' flops at the east region's west
  edge; the placement picture shows the rest of the west channel's logic pushed west of that
  column. Its first route's report sums 12,867 overflow in the west channel (x 80 to 160 um) and
  18,123 at x 560 to 680 um. Stopped.
- Trial 6 (the review's suggestion: each bank's selector in the gap west of its bank, the lane
  data then running over the banks) held 291 flops a selector (145 bus registers, 142
  context-data registers, 4 ownership bits), spread, with channels 1 to 3 opened to 30% density
  at placement (5% committed). Its first route overflowed 7,344 times horizontally at x 120 to 160
  um and 3,968 more at x 160 to 240 um: the lane data and the write buses share M6 over bank 0. Its
  worst setup was arbiter 3's ``context_recent`` to ``bank_grant`` (-823.0 ps), and its tree's
  target rose to 947.5 ps. Stopped.
- Trial 7 (trial 6 with the registers in channel 2 and the AXI4-Lite ports above it) stopped in
  timing-driven placement (``GPL-0305``, diverged): 649 held flops in channel 2's 6 um left too
  little room at 30% density.
- Trial 8 held only the registers (358 flops) in the east region, spread. Placement and tree are
  better than trial 1 on every figure, and so is the first route's setup (-358.4 against
  -455.5 ps, failing endpoints 909 against 1,471), but the first route overflows 3,871 times,
  2,515 of them horizontally at x 480 to 600 um (the rows along bank 3), and after the stage's
  repair and second route its worst path is bank 0's ``lat_stage_max`` to the latency register
  in the east region (-672.5 ps) with register skew 304.3 ps: the second route's overflow rounds
  detour the clocks again, as in route-8.

Trials 6 and 8 repeat in substance route-7's trial F (selectors 1 to 3 held in channels 1 to 3:
13,792 first-route overflow, balance target 978.7 ps) and route-6's trial C (the AXI4-Lite
registers held in the east region: the counters and the read multiplexer followed them and the
east region overflowed), and end the same way; the records of those runs were read after these
trials, not before. What they add: the hold by spreading flops over a gap (not on a grid) gives
the same result, and with the committed ingress the registers' overflow lands in the rows along
bank 3 (2,515) rather than in the east region itself.

So on the stage's own global route the trials are judged by the clocks' detours, as route-8 found.
Trial 8 was also given the clock-first global route with the stage's repair (route-8's script),
to compare with trial 1's (-465.3 ps, skew 99.2 ps): see below.

Pin band and clock-first route together
---------------------------------------

Route-8's trial 4 (the ingress's pin band and the balance change) had been given the clock-first
route without repair (-719.9 ps). With the stage's repair (``clock_first_repair.tcl`` on trial 4's
tree database)::

   clock nets first, with repair        trial 1 (route-8)     trial 4
   setup at SS, worst                   -465.3 ps             -605.8 ps (merger's outstanding count
                                                              to the completion entries)
   setup TNS at SS                      -84,837 ps            -399,196 ps
   setup failing endpoints              906                   1,523
   hold at FF                           -129.8 ps, 55 eps     -353.4 ps, 67 eps
   register skew SS / FF                99.2 / 68.5 ps        94.5 / 66.4 ps

With its pin band the top is worse, not better, once both are routed clock-first: the east region,
where the pin band draws the counters and the read logic, holds the worst paths. The pin band
stays out of the flow.

Trial 8's tree database was given the same clock-first route with repair; its first incremental
route of the signal nets ran for over 2 hours on one thread (route-8's took about 25 minutes) and
had not ended when the run stopped, so trial 8 has no clock-first figures.

Top on both partitions' final views
-----------------------------------

With both partitions' final views in the build (the bank's of route-8, the ingress's above), the
committed top (commit 97e8ecb, RTL before the change below) was built through global route with
``make build/sas_rx/groute.odb``: synthesis 37 s, floorplan 51 s, placement 188 s, tree 447 s,
global route 496 s. Every figure equals route-7's top on final views, so the top repeats too::

   placement setup (SS)               +1.5 ps
   tree: balance target               673.7 ps
   tree: setup / hold at FF           -59.3 / -102.5 ps
   tree: register skew SS / FF        124.1 / 76.9 ps
   hold buffers                       5,146
   planned repeaters                  2,401 on 1,420 crossing nets
   first route overflow (log)         967 (report's entries 811: 538 and 241 vertical at x 80 to 160 um)
   first route setup (SS)             -371.8 ps (AXI4-Lite read address to read data)
   after repair: overflow             0
   after repair: setup (SS)           -584.5 ps at 530 endpoints (crossbar 3's owned to bank_data)
   after repair: hold (FF)            -209.8 ps at 1,135 endpoints
   after repair: register skew SS     346.9 ps

RTL change: the AXI4-Lite read
------------------------------

The AXI4-Lite read path is the worst path of the first route in every configuration tried with
the committed pins (-371.8 ps on final views, -455.5 ps in trial 1, -461.7 ps clock-first):
``s_axil_araddr`` enters with 900 ps of its 2 ns ``axil_clk`` cycle spent, and the read data
register was loaded at the edge that accepts the address, through the register map's read
multiplexer, the counters' 9-way read multiplexer and their 28-bit increment
(``value = high + carry``), wherever placement puts the counters. Holding the counters beside the
ports (trial 8) moves the overflow to the rows along bank 3. The slave now registers the word
address at the accepting edge and loads the read data at the next ``axil_clk`` edge
(``rtl/top_axil_slave.v``; seven more flip-flops), so the port's budget ends at a register and
the read multiplexer has a whole ``axil_clk`` cycle from the address register, and the clk
counters' paths into the read data register keep their 1 ns. The bench derives each read's
sample cycle from the first edge that shows ``s_axil_rvalid``, so its register checks stand
unchanged; ``signoff run signoff/sas_rx.toml --only lock,design,bench,coverage,mutants``: lock,
design, bench (12 of 12), coverage and mutants pass (the one survivor noted is 93, listed in
``runs/mutants.rst``).

The top was then built again on the same views with the change (commit cab5124; ``make
build/sas_rx/groute.odb``), against the committed RTL's build above::

                                        committed RTL        read address registered
   top flip-flops                       6,861                6,868
   placement setup (SS)                 +1.5 ps              -6.4 ps (a counter's carry)
   tree: balance target                 673.7 ps             724.2 ps
   tree: setup (SS)                     -59.3 ps             -148.4 ps (counters' read into the
                                                             read data register)
   tree: hold (FF)                      -102.5 ps            -191.7 ps, 69 endpoints
   tree: register skew SS               124.1 ps             87.4 ps
   hold buffers                         5,146                5,219
   first route overflow (log)           967                  2,567 (report: 2,426 vertical at
                                                             x 80 to 160 um)
   first route setup (SS)               -371.8 ps (AXI4-     -325.9 ps (counters' read into
                                        Lite read address)   the read data register)
   first route setup TNS                -20,157 ps           -105,512 ps
   after repair: overflow               0                    0
   after repair: setup (SS)             -584.5 ps            -709.9 ps (crossbar 3's owned to
                                                             bank_data)
   after repair: hold (FF)              -209.8 ps            -797.8 ps
   after repair: register skew SS       346.9 ps             346.4 ps

The read address no longer appears among the worst paths. The counters' read into the read data
register (clk to axil_clk, 1 ns, through the counters' 9-way multiplexer and their 28-bit
increment) is now the first route's worst. It was there before, under the read address: at the
committed RTL's tree the worst path of all was -59.3 ps, so this one was no worse; its slack there
was not read. The rest moved with the placement, which
changed everywhere with seven more flops (the tree's target and the west channel's first-route
overflow rose), and after the stage's second route the clocks' detours again decide the figures.
Whether the change helps the top as a whole is therefore judged on the clock-first route.

Both tree databases on the final views were given route-8's clock-first global route with the
stage's repair (``clock_first_repair.tcl``). The committed RTL's tree was built again for it in a
scratch tree from commit 97e8ecb with the same views: its placement and tree reports equal the
build above to the digit. Flow's report (both corners in one session), and the failing endpoints
read with the slow corner alone (``failing_paths.tcl``, ``path_classes.py``)::

   clock nets first, with repair        committed RTL          read address registered
   setup at SS, worst                   -396.9 ps              -442.8 ps
   setup TNS at SS                      -44,796 ps             -90,659 ps
   setup failing endpoints              362 (320 read alone)   722 (732 read alone)
   hold at FF                           -93.1 ps, 51 eps       -181.4 ps, 80 eps
   register skew SS / FF                122.6 / 85.1 ps        91.4 / 83.3 ps

   worst classes, committed RTL:        AXI4-Lite read address to read data (32 endpoints,
                                        -396.9 ps), arbiter credit to lane_wait (-348.4),
                                        lane valid to selector bank_data (173, -345.2)
   worst classes, address registered:   lane valid to selector bank_data (112, -442.8), merger
                                        burst count to m_axi_awaddr (34, -422.5), counter high
                                        to high (26, -385.0), bank events to counters (-355.4)

This is the best top at global route so far (committed RTL, final views, clocks routed first:
-396.9 ps, 362 failing endpoints, hold at 51 endpoints). With the read address registered the
read class is gone, but the placement that seven more flops gave is worse elsewhere: the counters'
own 28-bit increment (high to high, one register to the next) misses by 385 ps, which points to
the counters' flops standing far apart (not measured), and the merger's address path and the
lane valid's got worse. The change stays, since it removes a path that every placement tried in
route-8 and route-9 missed by 372 to 497 ps; the counters' placement is the next item, with the
lane valid's path through the west channel.

Still open from this run
------------------------

- The top's detailed route, finish, sign-off, flat timing and own checks: no configuration tried
  so far reaches global route with timing near closure. The west channel's vertical demand
  (lane data pins at y 76 to 138 um against the banks' input pins at y 16 to 51 um) detours
  signal nets and clock nets at global route; moving logic out of the channel or out of the east
  region moves the overflow, and the pin band moves the worst paths to the east region.
- A clock-first global route is still outside the flow: ``flow/scripts/groute.tcl`` is shared by
  every level, so changing it reruns both partitions' global route, route and finish (about
  5 hours for the ingress on this machine).
- The AXI4-Lite read path and the lane valid's detour buffer, as read above.
