Bus plan
========

The top joins the five partitions of the strip with the buses below. The
ingress sits at the west end, its crossbar buses end in the 12 um west channel,
and from there the four bank input buses run east over the banks. The write
buses of the banks run east to the merger in the east region. Every long bus
runs on M6 over the partitions, with repeaters only in the channels and the
east region, one bank pitch (about 131 um) apart. The partitions' port budgets
follow from this plan.

Every figure here is an estimate, taken from the first placement of each level
and the platform's layer data, until the routed top confirms it.


Layers
------

* The partitions route on M1 to M5 and have their supply pins on M5. Their
  signal pins are on M4 on the west and east edges and on M5 on the north and
  south edges.
* The top routes signals on M2 to M7. Over each partition it blocks M1 to M5
  up to 0.5 um from the partition's edges, where the pins are reached, so the
  top crosses a partition only on M6 and M7.
* M6 is horizontal (east to west) and M7 vertical. The buses run east on M6
  and drop to the M4 pins in the channels. M7 takes the short north-south
  jogs.
* Every third M7 track across the block belongs to the chip and is blocked in
  the top (3,477 of the 10,430 tracks). The top's M7 straps stand on the other
  tracks.
* The top's M6 supply straps run east to west over the partitions and join
  their M5 pins. They take part of the M6 tracks (section M6 tracks).


Buses
-----

Widths are per bus. Lengths run from the source register to the farthest
destination.

.. list-table::
   :header-rows: 1
   :widths: 18 22 10 22 14 14

   * - bus
     - signals
     - width
     - from, to
     - length
     - repeaters
   * - lane request and grant
     - ``xl_req``, ``xl_bank``, ``xl_len`` out, ``xl_gnt``, ``xl_gnt_ts``
       back
     - 40 out, 20 back
     - ingress east edge to the arbiters in the west channel
     - about 10 um
     - none
   * - lane data
     - ``xl_valid``, ``xl_data``, ``xl_ctl``
     - 580
     - ingress east edge to the bank selectors in the west channel
     - about 10 um
     - none
   * - bank input, each bank
     - ``xb_valid``, ``xb_data``, ``xb_ctl`` out, ``xb_credit``,
       ``xb_init_done`` back
     - 145 out, 2 back
     - selector register in the west channel to the bank's west edge
     - about 400 um to bank 3
     - in every channel up to the bank, three for bank 3
   * - cycle stamp
     - ``xl_ts``, ``xb_ts``
     - 4
     - one register in the west channel to the ingress and every bank
     - about 400 um
     - as the bank input buses
   * - write bus, each bank
     - request bundle (116), beat bus without ``wr_last`` (145), ``wr_gnt``
       and ``wr_credit`` back (2)
     - 263
     - bank's east edge to the merger in the east region
     - about 400 um from bank 0
     - in every channel after the bank, three for bank 0
   * - bank events and latency
     - ``ev_duplicate``, ``ev_overrun``, ``ev_unknown_tag``,
       ``ev_slot_error``, ``lat_stage_max``
     - 8
     - bank's east edge to the counters and LATENCY in the east region
     - about 400 um from bank 0
     - with the write bus
   * - ingress events, latency and lane enables
     - ``ev_frame_good``, ``ev_crc_error``, ``ev_abort``,
       ``lat_grant_max`` out, ``lane_enable`` back
     - 16 out, 4 back
     - ingress south edge to the registers in the east region
     - about 550 um
     - four, in the west channel and channels 1 to 3
   * - status and context credits
     - registered ``xb_init_done`` to STATUS, context credit returns back
     - 4 out, 4 back
     - west channel to the east region
     - about 530 um
     - in channels 1 to 3
   * - reset distribution
     - ``rst_n`` of each partition
     - 1 each
     - ``rst_n`` input register near the pin in the middle of the south edge,
       then a chain of three registers per partition
     - the last stage stands beside its partition
     - none

The merger counts the beats of a burst itself, so ``wr_last`` leaves the bank
but is not routed.

The lane ports and the non-data port pass straight from the top's pins to the
ingress, the context port enters the west channel from the north edge, and the
AXI4 and completion ports leave the east region on the east edge. These are
short and need neither station nor repeater.

Reset distribution
~~~~~~~~~~~~~~~~~~

The top registers ``rst_n`` once at its pin and sends it to each partition
through a chain of its own (``RST_PIPE``, three registers), so that each chain
can be placed along its route and its last stage stands beside the partition.
The partition's ``rst_n`` pin then sees a short wire from that stage.

The stretched reset of the top has one copy in each region (the four bank
arbiters and selectors, the context entry, the merger, the error marks and the
registers), and the port gates have a west and an east copy. Each copy is a
register fed from one common register, so only that common net crosses the
strip. Placed near the middle of the strip, it reaches either end over about
330 um, three repeater segments and its clock to output, about 230 ps of a
cycle. The copies then drive only their own region, and a port gate only the
ports beside it.

The flow stitches the top's own flip-flops into the twelve scan chains in
bands from west to east, so the scan wires also run along the strip.


Pipeline stations
-----------------

The plan has no pipeline station on any bus. The two fixed latencies leave
room for them if a hop does not close.

* Bank input. The lane buffer read to staging write takes 4 cycles against a
  limit of 6 (Specification, section Latencies), so up to two stations can
  stand on the hop to a bank. A station belongs in a channel.
* Write bus. A station in the beat and credit wires adds two cycles to the
  credit round trip. The merger's eight-entry W FIFO covers a bank latency of
  four cycles, of which the bank's beat queue takes two, so one station in
  each direction still lets one bank stream a beat a cycle. A station on the
  request and grant wires lengthens the time a granted request looks stale,
  and the merger's two-cycle mask after a grant must grow by the same amount.
* Bank returns. The top counts staging credits, so ``xb_credit`` may take a
  station. Each station on ``xb_init_done`` or ``xb_credit`` adds a cycle to
  their return, which the stretched reset must still cover. Its 16 cycles
  leave room for eleven registers on the reset inside a partition, and a
  station takes one of them.
* Lane request and grant. These are short, and a station would add to the
  grant latency, which has no cycle to spare (Specification, section
  Latencies).


Repeaters
---------

A repeater segment is one bank pitch, 119.02 um of bank and 11.93 um of
channel, about 131 um. At the platform's M6 resistance and capacitance (11.9
ohm and 0.176 fF per um) a segment is 1.55 kOhm and 23 fF, about 16 ps of
wire, and a repeater adds about 40 ps. Repeaters stand only in the channels
and the east region, never over a partition. Each bus takes one repeater in
every channel that it reaches after its source register, so the bus to bank 3
and the bus from bank 0 each take three.

.. list-table:: Repeaters per channel (estimate)
   :header-rows: 1
   :widths: 34 16 50

   * - channel
     - repeaters
     - buses
   * - west channel (ingress to bank 0)
     - 20
     - ingress events, latency and lane enables
   * - channel 1 (bank 0 to bank 1)
     - 744
     - bank input of banks 1 to 3, write bus and events of bank 0, stamp,
       status and credits, ingress events
   * - channel 2 (bank 1 to bank 2)
     - 868
     - bank input of banks 2 and 3, write buses of banks 0 and 1, and the
       rest as channel 1
   * - channel 3 (bank 2 to bank 3)
     - 992
     - bank input of bank 3, write buses of banks 0 to 2, and the rest as
       channel 1

At 0.10 um2 a ``BUFx4_ASAP7_75t_L``, the 992 repeaters of channel 3 take
about 100 um2, 6% of its 1,600 um2.


M6 tracks
---------

We count the M6 tracks that run over a partition and leave out those that the
top's M6 straps cover, then set the bits that cross the partition east to west
against them.

* Supply. M6 is horizontal with a pitch of 0.064 um (the technology LEF), and
  the flow's track script lays its tracks at 0.016 um plus a multiple of
  0.064 um. A partition is 134.19 um tall, so 2,097 M6 tracks run over it.
  The top's M6 straps are 25 pairs of 0.288 um straps on a 5.4 um pitch over
  each partition, and with the 0.032 um spacing each pair covers 12 tracks.
  That leaves 1,797 tracks over each partition. We counted both figures in
  the top's floorplan database as well.
* Demand. Over bank k run the bank input buses of banks k+1 to 3 (147 bits
  each), the cycle stamp up to bank 2 (4), the write buses and events of
  banks 0 to k-1 (271 each), the ingress events, latency and lane enables
  (20) and the status and credit returns (8). We add 32 bits over every
  partition for the reset and scan wires and the clock.

.. list-table:: M6 demand against supply (estimate)
   :header-rows: 1
   :widths: 22 18 18 18 12 12

   * - over
     - bank input buses
     - write buses and events
     - other
     - demand
     - of 1,797
   * - ``u_ingress``
     - 0
     - 0
     - 32
     - 32
     - 2%
   * - ``u_bank0``
     - 441
     - 0
     - 64
     - 505
     - 28%
   * - ``u_bank1``
     - 294
     - 271
     - 64
     - 629
     - 35%
   * - ``u_bank2``
     - 147
     - 542
     - 64
     - 753
     - 42%
   * - ``u_bank3``
     - 0
     - 813
     - 60
     - 873
     - 49%

The worst case is bank 3, with the three write buses of banks 0 to 2 over it,
at about half of the free tracks. No bus needs M7 for its length.


Partition port budgets
----------------------

Each budget is the delay outside the partition, counted from the mean clock
arrival at its registers, and is the same for the four banks, so it is that of
the farthest copy. Every input is driven by ``BUFx4_ASAP7_75t_L``, and every
output is loaded with 25 fF, the first wire segment of this plan. The minimum
delay is 0 ps. In scan shift every port has 2.0 ns. The budgets are set in
``constraints/ctx_bank.func.sdc`` and ``constraints/lane_ingress.func.sdc``.

.. list-table:: ``ctx_bank``
   :header-rows: 1
   :widths: 30 10 44 16

   * - ports
     - dir
     - derivation
     - budget
   * - ``xb_valid``, ``xb_data``, ``xb_ctl``, ``xb_ts``
     - in
     - Registers in the west channel, then three repeaters in the channels
       131 um apart to bank 3, each segment 16 ps of M6 and about 40 ps of
       repeater. Clock to output 60 + 3 x (16 + 40) + margin 60 + derates =
       300 ps.
     - 450 ps
   * - ``xb_credit``, ``xb_init_done``
     - out
     - The same path back to the west channel.
     - 450 ps
   * - ``wr_gnt``, ``wr_credit``
     - in
     - From the merger, about 400 um from bank 0. 3 x (16 + 40) + capture
       setup 20 + margin = 220 ps.
     - 450 ps
   * - ``wr_*`` outputs, ``ev_*``, ``lat_stage_max``
     - out
     - The same path to the merger and the counters.
     - 450 ps
   * - ``rst_n``
     - in
     - From the last stage of the reset chain beside the bank. Clock to
       output 60 + wire 20 = 80 ps.
     - 200 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 
     - 450 ps

.. list-table:: ``lane_ingress``
   :header-rows: 1
   :widths: 30 10 44 16

   * - ports
     - dir
     - derivation
     - budget
   * - ``lane_valid``, ``lane_data``, ``lane_sof``, ``lane_eof``,
       ``lane_ready``
     - in, out
     - The top's own budget of 400 ps, since the ports pass straight
       through, and about 20 ps of wire across the core margin.
     - 420 ps
   * - ``nd_ready``, ``nd_valid``, ``nd_data``, ``nd_last``, ``nd_lane``
     - in, out
     - The top's own budget of 450 ps and about 20 ps of wire.
     - 470 ps
   * - ``xl_gnt``, ``xl_gnt_ts``, ``xl_ts``
     - in
     - Registers in the 12 um west channel beside the east edge. Clock to
       output 60 + channel wire and buffer 40 = 100 ps.
     - 250 ps
   * - ``xl_req``, ``xl_bank``, ``xl_len``, ``xl_valid``, ``xl_data``,
       ``xl_ctl``
     - out
     - 5:1 selector about 150 + setup 20 + wire 20 = 190 ps.
     - 450 ps
   * - ``ev_*``, ``lat_grant_max``
     - out
     - To the east region, about 550 um on M6 with four repeaters in the
       channels, 4 x (16 + 40) = 224 ps of wire, and the counters' add of
       about 300 ps.
     - 600 ps
   * - ``lane_enable``
     - in
     - From CONTROL in the east region, the same 224 ps of wire.
     - 450 ps
   * - ``rst_n``
     - in
     - From the last stage of the reset chain beside the ingress. Clock to
       output 60 + wire 20 = 80 ps.
     - 200 ps
   * - ``scan_en``, ``scan_in``, ``scan_out``
     - in, out
     - 
     - 450 ps

The partitions' sign-off configurations carry the same budgets. The top's own
port budgets are in Interface, section Ports.


Measured on the routed top
--------------------------

The tables below are the figures of the last routed top that was measured, by
``make measure-buses`` (``scripts/measure_buses.py`` on the top's DEF, with arrivals from
``scripts/measure_buses.tcl`` in OpenSTA at SS on the top's SPEF and the partitions' Liberty
views). ``scripts/bus_tables.py`` writes them from that report (``make bus-tables``); the report
is kept as ``runs/buses_measured.txt``, and ``make check-bus-tables`` holds the two together. The
run is named in each table's title. That top is not closed (its sign-off fails on setup at the
top), so the budgets above are not yet changed from these figures.

Each bit is followed through buffers and inverters from its partition pin to the register, gate or
pin at its far end. A station is a register whose data and outputs meet only bus wires, registers
or pins. The time outside a pin counts, as the budgets do, from the mean clock arrival at the
partition's registers (the clock at its ``clk`` pin plus its own mean insertion delay). Length is
routed um per bit on the path to the farthest end, the hop is the longest distance between two
cells of that path.

.. include:: bus_measured.inc

``wr_last`` leaves each bank unloaded, as planned, and is not timed.

Where route-15's routed top departs from the plan:

* 26 of the 38 rows have bits over their budget (route-11: 27). The worst are the ingress's event
  and enable bits (``lane_enable[0]`` in at 898 ps against 450, ``ev_frame_good[2]`` out at 871
  against 600), the write bus outputs (553 to 868 ps against 450, ``wr_info[13]`` the worst in
  banks 0 to 2), the bank events (431 to 800 ps), the lane data outputs (790 ps against 450,
  ``xl_valid[2]``; route-11: 1,342 ps) and the lane ports (574 ps against 420 on 140 bits).
* The repeaters stand at 0 to 9 a bit on the bank inputs and 0 to 7 on the write buses; the
  reset to ``u_bank0`` takes 9 repeaters over 710 um (route-11: 14 over 1,431 um).
* No bus has a pipeline station. Only the reset chains have registers between their ends (3).
* Over every partition the most wires across one north-south line stay within the free M6
  tracks (461 over the ingress, 705 over ``u_bank0``, at most 39% of the 1,800 free there), but
  the ingress carries far more than the plan's 32, since the crossbar's selectors send the lane
  data east over it.
