Seventh routed pass
===================

Run route-7 closes the ingress's last net by a wire fix on its routed database, builds the top on
both partitions' final views to global route, and tries three placement changes for the top's
west channel at the tree and the first global route. OpenROAD stages run
on 4 threads, finish sessions on 6. Figures from the flow's stage reports time both corners in
one session; sign-off's figures time one corner at a time.

Ingress: the last net
---------------------

Route-6's whole-block ECO route left three markers, all on ``g_lane[2].u_lane.buffer_write_data[125]``
at (20.95 to 21.11, 103.58) um on M4: a short to VDD, to the lane-2 upper buffer and to its
pin-side strip's obstruction. The net's routed wire, read from the database::

   M2 (30.177 106.875) (31.185 106.875)      driver: _20471_ (INVx1) at x 31.05 um
   M3 (30.177 106.875) (30.177 122.310)
   M2 (22.869 122.310) (30.177 122.310)
   M4 (21.084 122.556) (22.869 122.556)      north of the buffer (its top edge at y 122.160)
   M5 (21.084 103.596) (21.084 122.556)      over the buffer, 0.186 um inside its west edge
   M4 (20.796 103.596) (21.084 103.596)      back out through the edge: the three markers
   M5 (20.796 103.596) (20.796 106.956)
   M4 (20.796 106.956) (20.910 106.956)      the pin, wdata_in[61], on the buffer's west edge

Cause: the buffer's pins all face west (x 20.898 um), and its write-data drivers stand west of it,
all but this one. Its driver is an inverter behind a hold buffer (``hold3770``) from the write-data
register, which placement put 10 um east of the buffer. The router took the net over the memory
on M5 and came down to M4 where it found a free M5 track, 0.186 um inside the memory's edge.
Across the eight lane buffers 85 memory inputs are driven from the far side (lane 2's lower
buffer 44, its upper 28, lane 1's upper 13); the router reached the other 84 cleanly.

Three attempts, each on the routed database:

- Route-6: the net's wire removed and the block routed incrementally, 4 threads: stopped 18 minutes
  into the first pass at 342 markers.
- Route-7: the driver moved to the pin's side (to x 18.90 um, legalized alone), its two nets'
  wires removed and the block routed incrementally, 6 threads, up to 20 passes: the first pass
  took 32 minutes and left 897 markers, the second 868, and the third stood at 868 when it was
  stopped after 1 h 31 min. The router's first pass walks the whole block, and found 897 markers on
  a block whose whole-block route had left three; where they lay was not read. It does not
  converge inside a session on this block.
- Route-7, adopted: the net's west end redrawn on the routed database
  (``flow/lane_ingress/route_fix.tcl``, in the finish stage's new third session
  ``flow/scripts/finish_final.tcl``, after the ECO's route and before fill). The M4 wire north of
  the buffer runs on west to the M5 track at x 20.652 um, 0.246 um outside the memory's edge and
  three tracks from the nearest M5 wire either side (``rdata[21]`` at 20.508 um, a clock leaf at
  20.796 um from y 121.98 um), which takes it down to the pin's own M4 track at y 106.956 um. The
  tracks were read from the routed DEF over the window x 20.55 to 21.15 um: no signal or supply
  shape on M4 or M5 at the new wire's places. The fix runs only on the database it was drawn for:
  it stops unless the route's marker report names that net alone and the net's wire holds the M5
  drop at x 21.084 um. Seen to stop on another level's report (``marker_nets``: a net the
  database does not hold).

The route-6 ingress was resumed from its saved database after the ECO's route (``eco.odb``), so
the whole-block route was not run again; from an empty build the finish stage runs all three
sessions. The netlist is unchanged (``final.v`` identical), and the abstracts were written again
from the new database. The bank's finish was resumed the same way to check that the third session
changes nothing where a level has no fix: its DEF and netlist came out identical, and its
database was kept.

Stage report on the final wires: setup +12.5 ps at SS, register skew 71.1 ps at SS and 48.2 ps at
FF, 962 hold buffers, as in route-6.

Sign-off (``signoff run signoff/lane_ingress.toml -j 6 --record``), with the two pending rows of
the short removed after a run of routing, lvs and drc alone found all three passing::

   SIGNOFF PASS lane_ingress: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Setup +11.5 ps at SS and hold +5.8 ps at FF (both modes, three corners, 36 items), register skew
71.1 ps, port skew 42.6 ps, clock slew 35.8 ps, IR drop 0.42% on VDD and 0.39% on VSS against 1%,
routing (no open, no short), lvs and drc pass, about 18 minutes on 6 cores. The two rows were removed
from ``signoff/pending``.

Own checks on this layout pass: layout targets (utilization 49.45% against 54%, SLVT 0.08%,
register skew 71.1 ps at SS against 80), scan shift (4 chains, 5,787 flops) and the four-state reset (RTL and
netlist, 0 unknown).

Top trials: the west channel
----------------------------

Route-5's top overflowed at its first global route mostly in the west channel (805 of 964 at
x 80 to 160 um, vertical): the ingress's 644 lane-data pins stand at y 76 to 138 um in the top, each
bank's 151 input pins at y 16 to 51 um, and the crossbar between them in the 11.9 um channel
moves some 1,000 nets north or south. Route-6 tried the ingress's pins moved down to the banks'
band (a change that takes the ingress through its flow again, about eight hours). Route-7 tries two
changes at the top alone, from a scratch copy of commit de29833 with the partitions' final views
(bank of route-6, ingress of route-7), each judged at the tree and the first global route. Neither
is in the flow.

Trial E, the four banks mirrored about the x axis (``place_macro -orientation MX``), so that
their input pins stand at y 94 to 128 um, inside the ingress's lane band; their clock, reset and
scan pins move to the north edge:

::

   stage                        route-5            trial E
   placement setup (SS)         +3.0 ps            -101.6 ps (context entry's credits)
   crossing nets, repeaters     1,379, 2,339       1,638, 2,925
   tree: balance target         693.0 ps           794.7 ps
   tree: register skew at SS    87.6 ps            105.3 ps, 5,075 hold buffers (4,971)
   first route overflow         964                4,109
     of it at x 80 to 160 um    805                3,374 (vertical, y 80 to 120 um)
   after repair, 15 rounds      0                  659, setup -750.6 ps at SS

With both bands at one height the crossbar's cells crowd the west channel at that height, where
before they spread between the two bands, and the vertical demand rises there instead of falling.
The crossing nets rose by 259; which buses they belong to was not counted.

Trial F, the registers of selectors 1 to 3 (315 each) held on a grid in channels 1 to 3, along
their banks' input pins (y 8 to 64 um), through both global placements, with the channels'
density blockages opened there; selector 0 stays in the west channel. Placement: setup -17.1 ps,
2,700 repeaters on 1,652 crossing nets; the selectors' multiplexers followed their registers (of
selector 3's 315 D-pin drivers, 278 stand in channels 2 and 3). Tree: balance target 978.7 ps,
since the context entry's gate had 35 registers copied into the east region, whose tree then took
21 root stages; 6,841 hold buffers, setup -421.5 ps at SS. First route: 13,792 overflow, 7,973 of
it at x 80 to 160 um (vertical, y 40 to 100 um) and 4,070 in the east region; stopped there. The
lane data now run from the lane band down to the selectors' band, and they came down beside the
ingress, as before.

Trial G, as F with the selectors' registers at the lane band (y 76 to 132 um) in their channels,
so that the lane data would run east on M6 at their own height and each bank's bus come down
inside its own channel: placement setup -74.8 ps, 2,654 repeaters on 1,641 crossing nets; the
tree stage stopped (``RSZ-0060``, maximum buffer count, after 7,230 hold buffers) on a balance
target of 1,046.2 ps, whose east region took 20 root stages behind copies of the context entry's
gate (east region) and the write channel's address gate (channel 3). No global route.

What the trials show: at the top alone, moving the bands together (E) or the selectors apart
(F, G) does not relieve the west channel, and each change of placement in the channels brings a
gate whose registers are split across regions, which sets the tree's balance target for every
tap (seen in route-6's trials B and C too). The tree's rule, one target for every region, set by
the latest gate, is the next thing to change, ahead of any placement trial; the ingress's pin
band (route-6's trial A) remains the change that lowered the west channel's overflow.

Top on the final views
----------------------

The top in the flow as committed (commit 2d6b227), on both partitions' final, signed-off views,
to global route (4 threads):

::

   stage                        route-5 (bank route-4, early ingress)   route-7 (final views)
   placement setup (SS)         +3.0 ps                                 +1.5 ps
   crossing nets, repeaters     1,379, 2,339                            1,420, 2,401
   tree: balance target         693.0 ps                                673.7 ps
   tree: register skew at SS    87.6 ps                                 124.1 ps, 5,146 hold buffers
   first route overflow         964 (805 at x 80 to 160 um)             967 (779 there)
   after repair, 15 rounds      0                                       0
   setup at SS, global routes   -572.5 ps                               -584.5 ps (530 endpoints)
   hold at FF, global routes    -200.0 ps                               -209.8 ps (1,135 endpoints)
   register skew, global routes 351 ps                                  346.9 ps

The worst setup path is again crossbar 3's ``owned[1]`` to ``bank_data[24]``, and the register
skew on the global routes again three times the placement's estimate, as route-5's tree detour in
the west channel gave; the detour's nets were not read again in this run. The detailed route was
not started, since timing on the global routes is far from met. The placement picture is
``runs/sas_rx_place.png``.

Not run in route-7: the top's detailed route, finish and sign-off, flat timing, the bus
measurement and the top's own checks; the ingress's pin-band change (the ingress's flow, about
eight hours, does not fit a session).
