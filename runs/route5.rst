Fifth routed pass
=================

Run route-5 continues route-4's build: the partitions' routed databases of route-4 go through a
new finish stage, and the top is placed again from route-4's floorplan with a change to its
repeater stage, then clocked, globally routed and detail-routed. OpenROAD stages run on 4
threads, detailed route and finish on 6 at the partitions and 8 at the top. Figures from the
flow's stage reports time both corners in one session; sign-off's figures time one corner at a
time.

ECO route and DRT-1231
----------------------

Route-4's bank ECO (27 hold buffers, 1 slew buffer) stopped in its detailed route with DRT-1231
on the D pin of an untouched flop, with and without padding around the new cells, and its route
restarted in the same session ended at 461 to 513 markers. Two trials on the database written
just before that route (``eco_placed.odb``):

- read into a new session and routed as it stood (the changed nets only, eight passes), it
  passed pin access and the first pass (2,029 markers), and its second pass took them to 459;
  the third pass stopped on the same pin::

     [ERROR DRT-1231] Pin u_beat_queue.entry\[0\].data\[37\]$_DFF_P_/D does not have access point

- the same database with every access point cleared first passed pin access as well; it was
  stopped in its first pass, once the first trial showed that pin access was not where it
  failed.

So the pin's access point is lost during a route of the changed nets only, in a session of its
own too, not at its start. The finish stage now runs in two sessions (``flow/scripts/finish.tcl``
for the repairs and ``flow/scripts/finish_route.tcl`` for the route, fill and views), and the
second removes every signal wire and routes the whole block again on its global routes, the
changed nets' guides taken from the repair's incremental global route, as the route stage does.

Bank
----

The finish stage on route-4's routed bank (unchanged since route-4): the repair added 1 slew
buffer and 27 hold buffers (42 hold endpoints, worst at a memory's write data pin), and the new
session removed the wires of every signal net and routed the block in 54 minutes. Markers after
each pass::

   6,149  661  576  37  9  9  2  2  2

The two left are the spot that every run since route-3 has left, at the staging high macro's
pin edge, where ``in_data[127]`` meets the macro's supply on M4 at (48.2, 24.06) um. Stage
report on the final wires: setup +125.6 ps at SS, hold +5.8 ps at FF, register skew 57.4 ps at
SS and 44.8 ps at FF, 458 hold buffers.

Sign-off (``signoff run signoff/ctx_bank.toml -j 6 --record``, 23 minutes)::

   SIGNOFF FAIL ctx_bank (not signed off): 25 passed; failed: electrical; open: routing, lvs

- slack: passes, setup +125.6 ps at SS, hold +5.8 ps at FF, both modes.
- routing and lvs: the two markers above, one of them a short from VDD to ``in_data[127]``.
- electrical: 23 pins over the 320 ps slew limit at SS (worst ``place932/A`` 384 ps, then the
  loads of ``_16922_`` at 339 to 345 ps), 20 at TT and 45 at FF. The repair saw one slew miss
  on the route stage's wires; the whole-block route after it lengthened those nets, and the
  flow's own report on the final wires shows the same 23. The ECO's repair needs a slew margin
  for the route that follows it; that is not yet run.
- drc, ir (inside its 1%), placement, macros, clocks, crossings, equivalence and the rest pass.

The project's own checks on this layout pass: layout targets (utilization 50.49% against 52%,
SLVT 0.01%, register skew 57.4 ps at SS against 80), scan shift (2 chains, 3,995 flops) and
the four-state reset (RTL and netlist).

Bank, second attempt
--------------------

Both misses of the first bank were taken at their cause, and the bank went through its flow
again from the floorplan (commit ace0024):

- The staging register file's M4 obstruction stops 0.1 um inside its east and west edges,
  while its VDD and VSS straps run on to 0.048 um from each edge; the router took input-bus wires
  through that strip on the pin side, among the straps' ends. Both strips are now closed on M4,
  on the pin side up to 0.024 um from the pins.
- The ECO's slew and capacitance repair gets 20% margin, for the whole-block route after it.

Route stage: 6,142, 672, 452, 54, 3, 3 markers after its passes (41 minutes); setup +126.6 ps,
hold -4.7 ps at FF at 4 endpoints before the ECO. The ECO then found 14 slew misses with the
margin (6 buffers, 3 resizes) and 61 hold endpoints (37 hold buffers), and its whole-block route
ended with 1 marker after eight passes (51 minutes)::

   6,001  724  494  34  20  15  15  1  1

   violation type: Metal Spacing
     srcs: obstruction:  net:u_rmw.s1_in_range
     bbox = (39.9230, 34.8480) - (39.9600, 34.8720) on Layer M4

The pin edge's short is gone. The marker left is a wire's spacing to the new obstruction on the
far side (x 39.96 um, the memory's west edge, where there are no pins): that strip had no marker
in any run, and closing it brought the router's M4 wires outside the memory under the rule of
spacing to an obstruction, which they had not met before. Stage report on the final wires: setup
+132.0 ps at SS, hold +5.2 ps at FF, register skew 57.8 ps at SS and 44.1 ps at FF.

Sign-off of the second bank (``signoff run signoff/ctx_bank.toml -j 6 --record``, 14 minutes)::

   SIGNOFF FAIL ctx_bank (not signed off): 25 passed; failed: lvs; open: routing, electrical

- lvs: no shorts. It failed only on the pending row written for the first bank's short, which
  no longer fails; the row is removed.
- routing: the one marker above (spacing to the far strip's obstruction).
- electrical: 24 pins over 320 ps at SS and TT, 30 at FF, all on the scan enable's tree (worst
  ``stage_data[125]$_DFF_P_/SE``, 350 ps at SS, 368 ps at FF). The margin cleared the other
  nets. The ECO runs in functional mode, whose case analysis holds ``scan_en``, and repair_design
  leaves a net under case analysis alone, as the place stage's comment records; the whole-block
  route then lengthened the tree's wires. The fix is to lift the case around the ECO's repair.
- slack passes (setup +131.7 ps at SS, hold +5.2 ps at FF), IR drop 0.50% on VDD and 0.65% on
  VSS against 1%, drc, clocks, crossings, equiv, rtl and the rest pass.

Own checks on the second bank pass: layout targets (utilization 50.50% against 52%, SLVT 0.02%,
register skew 57.8 ps at SS), scan shift and the four-state reset. The second bank replaces the
first in the build; its figures are in ``runs/signoff.csv``.

Ingress
-------

The finish stage on route-4's routed ingress (37 markers, setup +26.3 ps, hold +1.6 ps): the
repair found 12 slew misses (10 buffers) and 10 hold endpoints (10 hold buffers), and the new
session routed the whole block again in 3 hours 42 minutes on 6 threads, beside the bank's runs
and the top's route. No DRT-1231. Markers after each pass::

   14,151  3,250  2,548  405  89  28  26  20  10

The ten left: two M4 shorts at (21.0, 104.7) um, one M2 short at (59.1, 91.2) um, and seven
spacing and end-of-line markers in one window at (76.5 to 77.0, 71.9 to 77.8) um on M2 to M4.
Stage report on the final wires: setup +12.7 ps at SS, hold +5.7 ps at FF, register skew 70.3 ps
at SS and 47.0 ps at FF, 961 hold buffers. This ingress ran the ECO without a slew margin (its
level file asks for none), and the library's default keeps that behaviour.

Sign-off (``signoff run signoff/lane_ingress.toml -j 8 --record``, 14 minutes)::

   SIGNOFF FAIL lane_ingress (not signed off): 23 passed; failed: drc, slack; open: routing, lvs, electrical

- slack: passes on its paths (setup +12.2 ps at SS, hold +5.7 ps at FF, both modes); it failed
  only on the pending row of route-3's hold miss, which no longer fails, and the row is removed.
- drc: 2 of M4.S.2 at (76.96, 71.87) um, in the router's marker window.
- routing: the 10 markers; lvs: 2 shorts (VSS to ``g_lane[2].u_lane.buffer_write_data[125]``,
  ``_13136_`` to ``net1813``); electrical: 8 pins over 320 ps at SS, worst 324.3 ps.
- IR drop 0.42% and 0.38% against 1%, clocks, crossings, equiv, rtl and the rest pass.

Own checks on this layout pass: layout targets (utilization 49.43% against 54%, SLVT 0.07%,
register skew 70.3 ps at SS against 80), scan shift (5,787 flops in their chains) and the
four-state reset.

Top: placement buffers and channel 3
------------------------------------

Route-4's top overflowed 528 times after its global route's repair, all at x 480 to 500 um
(channel 3, 8.05 um between banks 2 and 3, and its mouth), and the placement picture showed a
dense block of cells there at y 29 to 50 um. Counted on that placement, channel 3 held 786
planned repeaters, 210 local bus drivers and 562 buffers from timing-driven global placement
(named ``place*``), which buffers the long nets before any repeater is planned and keeps its
buffers; the repeaters were then planned on nets already buffered.

Two trials, each judged by a global route of three overflow rounds on the placement alone
(``signoff`` not involved; same floorplan, same scripts otherwise):

::

   placement                                       overflow   channel 3 (x 480-520)   west (x 80-160)
   route-4 as built                                    1,426         886                    498
   passing repeaters kept at one height per net        1,676         993 (and 180 east)     465
   placement buffers removed from channels 1-3          558           4                    526
   and the rows along the banks

Keeping each passing net at one height across the gaps made it worse, and was dropped. Removing
timing-driven placement's buffers from channels 1 to 3 and from the rows along the banks (1,662
buffers; those in the west channel and east region stay) before the repeaters are planned gave
2,339 repeaters on 1,379 crossing nets (channel 3: 934, of which 625 passing), setup +3.0 ps at
placement, and emptied channel 3's hot spot. This is the change adopted
(``flow/sas_rx/repeaters.tcl``).

Top: tree and global route
--------------------------

The tree stage on that placement: register skew 87.6 ps at SS and 58.0 ps at FF on the
placement's estimates, 4,971 hold buffers, setup -88.7 ps (AXI4-Lite paths timed across
corners), hold -133.7 ps at FF at 53 endpoints.

Global route: 964 overflow after the first three rounds, then repair, and 0 overflow after the
fifteen rounds of the final route (route-4: 528)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   M2              568233        188540           33.18%             0 /  0 /  0
   M3              706218        284691           40.31%             0 /  0 /  0
   M4              565334        182557           32.29%             0 /  0 /  0
   M5              526151        185419           35.24%             0 /  0 /  0
   M6             2049075        677726           33.07%             0 /  0 /  0
   M7             1077046        115739           10.75%             0 /  0 /  0
   Total          5492057       1634672           29.76%             0 /  0 /  0

Timing on the global routes is far from met: setup -572.5 ps at SS (589 endpoints; worst
``g_crossbar[3].u_selector.owned[2]`` to ``bank_data[110]``), hold -200.0 ps at FF (1,070
endpoints) and -282.5 ps at SS. The register tree reads 612 to 963 ps at SS (skew 351 ps) where
the placement estimate gave 593 to 681 ps. A hold path read on the global routes shows the cause
in the west channel's register tree (``clock_registers_23``): its first levels drive 68.5 and
68.8 fF and take 162 and 159 ps, so registers of the crossbar are clocked up to 1,010 ps, about
300 ps after the ingress that launches their data::

     2   68.49   72.04   31.67  641.69 ^ clkbuf_0_clock_registers_23/Y (BUFx12_ASAP7_75t_L)
     4   68.76   81.43  162.13  803.81 ^ clkbuf_1_1_0_clock_registers_23/Y (BUFx12_ASAP7_75t_L)
     8   20.58   44.59  159.30  963.11 ^ clkbuf_3_7_0_clock_registers_23/Y (BUFx12_ASAP7_75t_L)
                               -214.47   slack (VIOLATED)

At the tree stage the same two nets carried 12.0 and 9.5 fF of wire on the placement estimate;
on the global routes they carry 66.2 and 64.1 fF. Their guides show why: from x 119 um each
runs west on M6 over the whole ingress to x 9.1 um, beyond the ingress's west edge, turns on M7
there, and comes back east on M6, a detour of about 220 um a branch::

   net clknet_0_clock_registers_23
     M6 9.12 38.19 119.13 38.76
     M7 9.12 38.19 9.69 71.82
     M6 9.12 71.25 35.34 71.82 ... 119.13 72.96

The first global route's vertical overflow lay at x 80 to 160 um (526 of its 558 in the trial
above): over the ingress's east part, the west channel and bank 0's west part, where the
crossbar's logic (12 um of channel) meets the ingress's lane pins, M5 is closed over the
partitions and only M7 runs north and south. Read from the partitions' LEFs, the two pin bands
that the crossbar joins do not overlap: the ingress's 644 east-edge pins (512 of them
``xl_data``) lie at y 70.9 to 132.6 um in the ingress, 76 to 138 um in the top, and each bank's
151 west-edge pins (``xb_*``) at y 11.0 to 45.5 um in the bank, 16 to 51 um in the top. Every
lane bit fans out to four selectors and every selector output goes down to its bank's band, so
some 1,000 nets move 30 to 120 um north or south inside the west channel. The repair rounds cleared the overflow by sending
nets around, and the register tree's vertical links were among them. The next work at the top is
therefore the west channel's vertical demand, at its cause: the ingress's lane pins brought to
the banks' band (a change of the ingress's pin plan, which takes the ingress through its flow
again), or the banks' input pins raised to the ingress's; then the tree's routes (its nets
routed ahead of the signal nets, or held to their region).

The detailed route was started on this global route (8 threads, up to 64 passes), so that the
bus plan, the reserved M7 tracks, shorts and IR drop could be measured on a routed top. Its first
pass took 57 minutes and left 24,580 markers (route-3's top: 5,323 after two passes). The stage
writes its database only at its end, which could not come inside this session, and the tree's
detour has to be mended before a routed top can meet timing, so the route was stopped after its
first pass and its threads given to the bank's second attempt (above). No top of route-5 is routed.
