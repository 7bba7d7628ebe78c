Runs
====

One row a run that reached a stage worth keeping. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, 30 ps setup uncertainty and the memories' 10% derate: on ideal clocks at
placement, and from sign-off on extracted wires once a level is routed. Hold is at the fast
corner, and not judged before the tree. Area is standard-cell area without taps, fill or macros.
Overflow is the global route's, DRC the router's markers after the last pass.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
   * - place-1
     - a0f31b5
     - ctx_bank
     - global placement, repair
     - +178.7
     - 0
     - not judged
     -
     -
     - 15,392
     - 2,557
   * - place-1
     - a0f31b5
     - lane_ingress
     - global placement, repair
     - +126.4
     - 0
     - not judged
     -
     -
     - 21,300
     - 3,635
   * - place-1
     - a0f31b5
     - sas_rx
     - global placement, repair
     - -36.3
     - -169
     - not judged
     -
     -
     - 22,095
     - 3,987
   * - place-2
     - 8babf04
     - ctx_bank
     - global placement, repair
     - +178.7
     - 0
     - not judged
     -
     -
     - 15,392
     - 2,557
   * - place-2
     - 8babf04
     - lane_ingress
     - global placement, repair
     - +126.4
     - 0
     - not judged
     -
     -
     - 21,300
     - 3,635
   * - place-2
     - 8babf04
     - sas_rx
     - global placement, repair
     - +42.4
     - 0
     - not judged
     -
     -
     - 22,391
     - 4,272
   * - route-1
     - 0b8f3a4
     - ctx_bank
     - GDS, sign-off
     - +128.0
     - 0
     - -3.1
     - 0
     - 107
     - 16,662
     - 2,648
   * - route-1
     - af1738b
     - lane_ingress
     - GDS
     - +22.8
     - 0
     - +1.4
     - 0
     - 2,642
     - 23,623
     - 3,959
   * - route-2
     - 77a71e7
     - ctx_bank
     - GDS, sign-off OPEN
     - +89.6
     - 0
     - -8.0
     - 0
     - 11
     - 16,974
     - 2,779
   * - route-3
     - dbe0777
     - ctx_bank
     - GDS, sign-off OPEN
     - +89.7
     - 0
     - +6.1
     - 0
     - 11
     - 17,008
     - 2,685
   * - route-3
     - dbe0777
     - lane_ingress
     - GDS without ECO, sign-off OPEN
     - +29.6
     - 0
     - -7.9
     - 0
     - 72
     - 25,184
     - 4,059
   * - route-3
     - dbe0777
     - sas_rx
     - GDS, sign-off FAIL
     - -993.0
     - -238,200
     - -172.8
     - 29
     - 5,323
     - 32,962
     - 5,415
   * - route-4
     - ca40c53
     - ctx_bank
     - detailed route (ECO not final)
     - +130.6
     - 0
     - -1.4
     - 0
     - 14
     - 16,971
     - 2,771
   * - route-4
     - ca40c53
     - lane_ingress
     - detailed route (ECO not run)
     - +26.3
     - 0
     - +1.6
     - 0
     - 37
     - 24,851
     - 4,091
   * - route-4
     - 485a86c
     - sas_rx
     - global route (not routed)
     - -767.1
     - -127,090
     - -100.0
     - 528
     -
     - 34,678 after the tree
     - 5,931 after the tree
   * - route-5
     - 3079ae5
     - ctx_bank
     - finish (whole-block ECO route), sign-off
     - +125.6
     - 0
     - +5.8
     - 0
     - 2
     - 16,999
     - 2,683
   * - route-5
     - ace0024
     - ctx_bank
     - second bank from the floorplan, finish, sign-off
     - +131.7
     - 0
     - +5.2
     - 0
     - 1
     - 17,012
     - 2,685
   * - route-5
     - 3079ae5
     - lane_ingress
     - finish (whole-block ECO route), sign-off
     - +12.2
     - 0
     - +5.7
     - 0
     - 10
     - 24,871
     - 4,026
   * - route-5
     - 35c2140
     - sas_rx
     - global route (detailed route stopped after its first pass)
     - -572.5
     - -119,344
     - -200.0
     - 0
     - 24,580 after one pass
     - 33,111
     - 5,809
   * - route-6
     - f1d4c9c
     - ctx_bank
     - from the floorplan, finish, sign-off (SIGNOFF PASS)
     - +133.8
     - 0
     - +5.4
     - 0
     - 0
     - 17,015
     - 2,686
   * - route-6
     - f1d4c9c
     - lane_ingress
     - finish (whole-block ECO route, 20 passes), sign-off
     - +11.5
     - 0
     - +5.8
     - 0
     - 3
     - 24,895
     - 4,029
   * - route-7
     - de29833
     - lane_ingress
     - route-6's ECO route, its last net redrawn (finish's third session), sign-off (SIGNOFF PASS)
     - +11.5
     - 0
     - +5.8
     - 0
     - 0
     - 24,895
     - 4,029
   * - route-7
     - 2d6b227
     - sas_rx
     - global route on the partitions' final views (not detail-routed)
     - -584.5
     - -111,024
     - -209.8
     - 0
     -
     - 33,236
     - 5,806
   * - route-8
     - 644d951
     - ctx_bank
     - rebuilt on a new machine, sign-off (SIGNOFF PASS, same figures as route-6)
     - +133.8
     - 0
     - +5.4
     - 0
     - 0
     - 
     - 
   * - route-8
     - 644d951
     - lane_ingress
     - rebuilt on a new machine to its route stage (finish not reached)
     - +26.3
     - 0
     - +1.6
     - 0
     - 37
     - 24,851
     - 4,091
   * - route-8
     - 644d951
     - sas_rx
     - trial 1: global route on clock-tree views, committed flow
     - -496.6
     - -70,977
     - -117.6
     - 0
     - 
     - 33,007
     - 5,783
   * - route-8
     - 644d951 + trial
     - sas_rx
     - trial 4: global route, ingress pin band and balance change (runs/route8_trials.patch)
     - -506.0
     - -294,973
     - -375.2
     - 268
     - 
     - 31,958
     - 5,657

   * - route-9
     - 97e8ecb
     - lane_ingress
     - finish, sign-off on this machine (SIGNOFF PASS, same figures as route-7)
     - +11.5
     - 0
     - +5.8
     - 0
     - 0
     - 
     - 4,029
   * - route-9
     - 97e8ecb
     - sas_rx
     - global route on both partitions' final views, committed flow (route-7's figures)
     - -584.5
     - -111,024
     - -209.8
     - 0
     - 
     - 33,236
     - 5,806
   * - route-9
     - cab5124
     - sas_rx
     - global route on final views, AXI4-Lite read address registered
     - -709.9
     - -183,454
     - -797.8
     - 0
     - 
     - 33,507
     - 5,845

   * - route-9
     - 97e8ecb + script
     - sas_rx
     - global route on final views, clock nets first with repair (runs/route8_scripts/clock_first_repair.tcl)
     - -396.9
     - -44,796
     - -93.1
     - not reported
     - 
     - 
     - 
   * - route-9
     - cab5124 + script
     - sas_rx
     - as above, AXI4-Lite read address registered
     - -442.8
     - -90,659
     - -181.4
     - not reported
     - 
     - 
     - 

   * - route-10
     - dabd01a
     - sas_rx
     - global route, clock nets first in the flow (flow/sas_rx/groute_stage.tcl)
     - -442.8
     - -90,659
     - -181.4
     - 0 (GCell grid)
     - 
     - 33,906
     - 5,935
   * - route-10
     - dabd01a
     - sas_rx
     - detailed route, finish, GDS, sign-off (SIGNOFF FAIL, runs/route10.rst)
     - -436.9
     - -108,700
     - -17.4
     - 0
     - 0
     - 33,906
     - 5,768
   * - route-10
     - 7f27711, route-8's layout
     - ctx_bank
     - sign-off again, its report having predated the top's RTL change (SIGNOFF PASS)
     - +133.8
     - 0
     - +5.4
     - 0
     - 0
     - 
     - 2,686
   * - route-10
     - 7f27711, route-7's layout
     - lane_ingress
     - sign-off again, its report having predated the top's RTL change (SIGNOFF PASS)
     - +11.5
     - 0
     - +5.8
     - 0
     - 0
     - 
     - 4,029
   * - route-11
     - 3a2f0e7
     - sas_rx
     - global route, pin openings 80 nm and the grid above M6 restacked
     - -471.1
     - -96,936
     - -171.0
     - 0 (GCell grid)
     - 
     - 
     - 
   * - route-11
     - 1325968
     - sas_rx
     - detailed route, finish, GDS, sign-off (SIGNOFF FAIL, runs/route11.rst)
     - -497.1
     - -103,600
     - -32.9
     - 0
     - 0
     - 33,832
     - 5,761
   * - route-12
     - f4eef55
     - sas_rx
     - ECO on route-11's routed top, the whole top routed again, finish (flow's timer; not taken, runs/route12.rst)
     - -905.5
     - -217,299
     - -61.2
     - 
     - 0
     - 
     - 
   * - route-13
     - e935d90
     - sas_rx
     - placement with the counters east, tree, global-route repair, detailed route, finish, sign-off (SIGNOFF FAIL, runs/route13.rst)
     - -169.6
     - -17,340
     - -22.0
     - 0
     - 0
     - 32,540
     - 5,680
   * - route-14
     - 2b10532
     - sas_rx
     - trial on the bank's mended views and the ingress's tree-stage views: placement, tree, global route, detailed route (flow's timer, two corners; not signed off; runs/route14.rst)
     - -278.1
     - -66,277
     - -218.9
     - 
     - 0
     - 32,753
     - 5,730
   * - route-15
     - 7e2f1e6
     - sas_rx
     - the top of record on the mended RTL and views: placement, tree, global route with setup repair, detailed route, finish, sign-off (SIGNOFF OPEN, runs/route15.rst)
     - -184.5
     - -11,600
     - -23.1
     - 0
     - 0
     - 33,039
     - 5,766

Records:

- `place-1 and place-2 <place.rst>`_, the first placements and the top's reset and port fixes.
- `route-1 <route.rst>`_, the first clock trees and routes, and what stopped them.
- `route-2 <route2.rst>`_, the fixes from route-1, the top's placement, clock tree and routing.
- `route-3 <route3.rst>`_, every level again on a new machine: port references, the top's M6,
  the early views, and where each level stands.
- `route-4 <route4.rst>`_, every level from an empty build at the new outlines: the bank's ECO,
  the top's bus repeaters, clock structure and floorplan, and what was not run.
- `route-5 <route5.rst>`_, the ECO's route of the whole block, the top's placement buffers and
  channel 3, its global route without overflow and its register tree's detour.
- `route-6 <route6.rst>`_, the register files' edge strips and the ECO's scan enable (the bank
  signed off), the ingress's ECO, and trials of the top's pin band and AXI4-Lite registers.
- `route-7 <route7.rst>`_, the ingress's last net redrawn on its routed database (the ingress
  signed off), and trials of the top's west channel (banks mirrored, selectors in the channels).
- `route-8 <route8.rst>`_, every level rebuilt on a new machine (the bank signed off again), and
  trials of the top's tree balance with and without the ingress's pin band.
- `route-9 <route9.rst>`_, the ingress finished and signed off on this machine, the top on final
  views, flops held in gaps of the strip, and the AXI4-Lite read address registered.
- `route-10 <route10.rst>`_, the top's clock-first global route in the flow, its first detailed
  route on the final views (no marker), its sign-off and own checks, and the causes of its shorts,
  scan_out drivers and IR drop.
- `route-11 <route11.rst>`_, the partitions' pin openings at the wide-metal spacing, the top's
  supply grid above M6 restacked (IR drop 28.9% to 10.0%), the top through sign-off with LVS and
  structure passing, the hand-off read-back, and a slew repair trial.
- `route-12 <route12.rst>`_, an ECO on route-11's routed top (slew, port register clocks, hold
  at D pins and scan inputs): the changed nets' route stopped on DRT-1231, and the whole top
  routed again was worse; not taken.
- `route-13 <route13.rst>`_, the top placed, clocked and repaired again: the event counters in
  the east region, hold repair between ``clk`` and ``axil_clk`` left out of the two-corner
  sessions, repair on the global routes with margins and at scan inputs, and trials of the bank
  selectors' registers in the west channel; sign-off setup -169.6 ps (from -497.1 ps).
- `route-14 <route14.rst>`_, both partitions rebuilt, the RTL mends for the tag count and for an
  AW after ``rst_n``, the partitions' timing views timed on their wires at last, and the top
  tried on the mended RTL; no top of record.
- `route-15 <route15.rst>`_, the top of record on the mended RTL and on partition views timed on
  their wires, with setup repair on the global routes; sign-off setup -184.5 ps, within 4.1 ps
  of flat timing.
- `sign-off runs <signoff.rst>`_, each level's run and its misses.
- `flat timing <flat.rst>`_, the flat runs of route-3 and the first, and both latencies as register stages.
- `mutant survivors <mutants.rst>`_, the survivors of the mutant check and the reasons for those left.
