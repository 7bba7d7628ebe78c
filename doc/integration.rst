Integration
===========

The controller carries four instances of ``sas_rx``, one per wide port. Each is
a hardened strip of 667.494 x 145.260 um between its link layer on the west
and the host fabric on the east, with the ingress at the west end and the four
banks in a row east of it. The outline is fixed at RTL freeze. What the ports
do is in Interface, the floorplan, clocking and power plan in the
specification, and the buses inside the strip in Bus plan. These notes give
what the chip needs to place, feed, clock, reset and time the strip.


Hand-off views
--------------

``make handoff`` gathers the views of every level (``lane_ingress``,
``ctx_bank`` and ``sas_rx``) from its routed database into
``build/handoff/LEVEL/``. The chip needs the top's views and those of both
partitions, since the top's netlist and SPEF stop at the partitions.

.. list-table::
   :header-rows: 1
   :widths: 26 46 28

   * - file
     - content
     - read in
   * - ``LEVEL.gds``
     - Layout. The top's holds both partitions' cells.
     - KLayout
   * - ``LEVEL.lef``
     - Abstract, with pins and the obstruction of every used layer
     - OpenROAD
   * - ``LEVEL_SS.lib``, ``_TT.lib``, ``_FF.lib``
     - Timing model at each corner, written from the extracted routed block
     - OpenROAD, OpenSTA
   * - ``LEVEL.v``
     - Netlist. The top instantiates ``lane_ingress`` and ``ctx_bank`` as
       cells.
     - OpenSTA
   * - ``LEVEL.spef``
     - Extracted parasitics of the level's own nets
     - OpenSTA
   * - ``LEVEL.func.sdc``, ``LEVEL.shift.sdc``
     - Constraints by mode
     - OpenSTA

``make check-handoff`` reads every view back in the tool that uses it and
fails on a missing file, a read error, a port that differs between netlist,
LEF and Liberty, a driver with loads and no parasitics, an SDC warning, an
unconstrained endpoint, or a partition cell that is absent from the top's GDS
or differs from the partition's own. ``make check-handoff-case`` shows that it
fails on a broken copy. The read-back of run route-3 is in
``runs/handoff.rst``.

Note the following when the views are used.

* The SDC sources the sign-off command's SDC procedures
  (``/opt/signoff/sdc.tcl``) for ``at_mean_arrival``, which names the register
  nearest the mean clock arrival as the reference of every port budget. A chip
  flow without that file must give the same ``-reference_pin`` words itself.
* The platform has no layout for the memories, so their cells in the GDS are
  empty. Chip DRC and LVS take them as black boxes.
* In ``shift`` the kit's clock gate has a conditional arc that replaces its
  default arc while ``scan_en`` is high, and OpenSTA then passes no clock
  through the gate. The flops behind every gate are left untimed (6,056
  endpoints of the top in run route-3). Our own checks read the sequential
  cells from a copy without that condition, and a chip session in OpenSTA
  needs the same.


Pins
----

Signal pins are on M4 on the west and east edges and on M5 on the north and
south edges, at least two tracks apart. The supply pins are the M9 straps. The
counts and spans are those of the top's LEF in run route-3. A span runs along
the edge from the south-west corner. The flow places each group in a region
set from the partitions' positions, so a later floorplan moves the north
groups with the partitions below them.

.. list-table::
   :header-rows: 1
   :widths: 10 8 40 10 32

   * - edge
     - layer
     - ports
     - pins
     - span (um)
   * - west
     - M4
     - ``lane_*``
     - 144
     - y 116.7 to 142.1, beside the ingress
   * - east
     - M4
     - ``m_axi_*`` with ``m_axi_aresetn``, ``cpl_*``
     - 264
     - y 0.7 to 141.5, ``cpl_*`` at y 40.9 to 56.4
   * - north
     - M5
     - ``nd_*``
     - 133
     - x 45.8 to 79.2, above the ingress
   * - north
     - M5
     - ``ctx_*``
     - 146
     - x 76.9 to 145.1, above the west channel
   * - north
     - M5
     - ``s_axil_*`` with ``s_axil_aresetn``
     - 99
     - x 587.0 to 657.4, above the east region
   * - south
     - M5
     - ``clk``, ``rst_n``, ``axil_clken``, ``scan_en``, ``scan_in[11:0]``,
       ``scan_out[11:0]``
     - 28
     - x 273.7 to 393.6, the middle
   * - M9
     - M9
     - ``VDD``, ``VSS``
     - 54 straps each
     - full height, 1.8 um wide, 12 um pitch for each net (VSS at x = 14.044
       um, VDD at 17.244 um, then every 12 um)

The lane and non-data ports pass through the top to the ingress without
registers, so these pins stay beside the ingress.


Reserved M7 tracks
------------------

The chip takes every third M7 track across the block for its own north-south
routes. M7 is vertical, with the kit's tracks at 0.016 um plus a multiple of
0.064 um from the west edge, so 3,477 of the 10,430 tracks over the strip
belong to the chip. The reserved ones are track 0, the first from the west
edge, and every third after it.

* The top blocks each reserved track, one M7 wire wide, from the south edge to
  the north edge, for its signals and its supply alike.
* The top's M7 straps (0.032 um) stand midway between two reserved tracks, so
  they cover none. VDD and VSS alternate every 2.688 um.
* The partitions route only up to M5, so nothing of theirs reaches M7.
* The LEF of the top carries an M7 obstruction over the whole block, so the
  chip's router must take the reserved tracks from these notes, not from the
  LEF.


Supply and IR drop
------------------

The block has one supply, VDD, and one ground, VSS.

* Each partition has its own grid on M1, M2 and M5, with M5 pins. The top
  joins them with M6 straps (0.288 um wide; VSS at y = 3.676 um and VDD at
  6.376 um from the die's south edge, each net every 5.4 um), adds its M7
  straps and carries the chip's M8 and M9 over the whole strip: M8 straps
  1.2 um wide over each M6 strap of the same net, and M9 straps 1.8 um wide,
  each net every 12 um. The V7 and V6 cuts of a supply crossing then stack on
  the one-track M7 strap, which carries no current along its length. M8 and M9
  are the chip's layers, so their straps must line up with the chip's grid.
* The top is fed only at the chip's bumps on M9, never at every strap. The
  top's sign-off configuration takes two rows of bumps, at y = 36.3 and
  108.9 um, each rail every 48 um along its straps: VDD from x = 17.244 um
  (28 bumps) and VSS from x = 38.044 um (26 bumps). The chip must place its
  bumps there, or give us its own positions for the top's analysis.

The static drop is at most 3% on each rail, and the drops of the levels add,
so the limit is shared out between them.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - level
     - static drop per rail
     - measured over
   * - ``lane_ingress``
     - 1%
     - its own grid, from its M5 pins
   * - ``ctx_bank``
     - 1%
     - its own grid, from its M5 pins
   * - ``sas_rx``
     - 2%
     - M5 to M9 from the bumps, with every partition's current
   * - chip grid to the bumps
     - outside the 3%
     - 


Clocks and ``axil_clken``
-------------------------

* ``clk`` is the only clock input, 1.0 GHz, in the middle of the south edge.
  The budgets are timed at SS (0.63 V, 100 C) with 5% OCV and hold also at FF,
  with 30 ps of setup and 8 ps of hold uncertainty.
* ``axil_clk`` (500 MHz) is ``clk`` through a clock gate, enabled by
  ``axil_clken``, that passes every second pulse. The SDC makes it a
  generated clock on the gate's output with edges 1, 2 and 5 of ``clk``.
* The chip's clock controller drives ``axil_clken`` high in each ``clk``
  cycle that ends on a rising edge of the AXI4-Lite master's clock and low in
  the cycle between. Our ``axil_clk`` edges then coincide with the master's.
  ``axil_clken`` must never be high in two cycles in a row, or ``axil_clk``
  runs at 1.0 GHz.
* ``axil_clken`` keeps toggling during every reset, since ``s_axil_aresetn``
  is sampled on ``axil_clk``.
* The master's clock and ``clk`` come from one source with a fixed phase.
  Nothing in the block synchronizes between them.
* In ``shift`` (200 MHz) ``scan_en`` is the gate's test enable, so
  ``axil_clk`` follows ``clk`` and ``axil_clken`` has no effect.


Resets
------

The three resets are synchronous and active low, and the block has no reset
synchronizer. The chip delivers ``rst_n`` and ``m_axi_aresetn`` synchronous to
``clk`` and ``s_axil_aresetn`` synchronous to ``axil_clk``, within their port
budgets. Each may come alone, at any time, and may be as short as one cycle of
its clock. No port takes a transfer while the logic behind it is in reset.
Interface, section Resets, gives each port's behaviour in full.

.. list-table::
   :header-rows: 1
   :widths: 18 42 40

   * - reset alone
     - while low
     - after it ends
   * - ``rst_n``
     - The datapath is flushed and every context cleared. ``lane_ready``,
       ``ctx_ready``, ``nd_valid`` and ``cpl_valid`` are low. The AXI4 master
       finishes any burst it has started, with strobes low on lost beats, and
       takes every response owed.
     - The top's stretched reset ends 17 cycles after ``rst_n`` is sampled
       high. ``ctx_ready`` rises once every bank has swept the 256 words of
       its bitmap macros. Commands in flight get no completion.
   * - ``m_axi_aresetn``
     - ``m_axi_awvalid`` and ``m_axi_wvalid`` are low. Bursts not yet
       answered, and bursts that banks send meanwhile, are dropped inside the
       block. Lanes, context port, ``nd_`` and ``cpl_`` go on.
     - AW may come in the first cycle after. Every command with a lost burst
       completes with WRITE_ERROR.
   * - ``s_axil_aresetn``
     - The AXI4-Lite ready and valid outputs are low and a transaction in
       progress is dropped. CONTROL returns to 0x0000000F.
     - Traffic and counters are not affected.

At power-up the chip holds all three low, with ``clk`` running and
``axil_clken`` toggling, for at least one cycle of each reset's clock. Any
order of release is correct. We release ``m_axi_aresetn`` no later than
``rst_n``, because a burst that a bank sends while ``m_axi_aresetn`` is still
low is lost and its command ends with WRITE_ERROR. Firmware need not wait.
``ctx_ready`` and ``lane_ready`` hold requests off until the logic behind them
is ready, and STATUS reads 0x1F once the core is out of reset and every bank
is initialized.


Port budgets
------------

A budget is the delay outside the block, counted from the mean clock arrival at
the block's registers, for inputs and outputs alike. The minimum delay is 0 ps.
Every input is driven by ``BUFx4_ASAP7_75t_L`` and every output loaded with
5 fF. Every output is driven from a register and no path runs from an input to
an output, so the budgets of inputs and outputs are independent.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - ports
     - clock
     - ``func``
     - ``shift``
   * - ``lane_*``
     - ``clk``
     - 400 ps
     - 2.0 ns
   * - ``m_axi_*`` with ``m_axi_aresetn``, ``cpl_*``
     - ``clk``
     - 550 ps
     - 2.0 ns
   * - ``ctx_*``, ``nd_*``
     - ``clk``
     - 450 ps
     - 2.0 ns
   * - ``s_axil_*`` with ``s_axil_aresetn``
     - ``axil_clk``
     - 900 ps
     - 2.0 ns
   * - ``rst_n``, ``axil_clken``, ``scan_en``, ``scan_in``, ``scan_out``
     - ``clk``
     - 450 ps
     - 2.0 ns

The lane and non-data budgets also cover the top's wires to the ingress, since
those ports pass the top without registers.


Memories with a typical view only
---------------------------------

The platform ships one typical Liberty view (25 C, 0.7 V) for each of the 32
macros (``fakeram_256x128``, ``fakeram_256x64`` and ``fakeregfile_128x64``),
and we read it at every corner with a 10% derate. These figures therefore rest
on it and are estimates:

* setup and hold slack at SS and FF on every path that starts or ends at a
  memory, at every level and in flat timing
* the partitions' SS and FF Liberty views, which were timed with that view
* the macros' power for IR drop (3 mW per ``fakeram_256x128``, 2 mW per
  ``fakeram_256x64``, 1.5 mW per two-port macro), and so every drop figure
* the memories' area and pins come from the platform's LEF, and their layout
  is empty (section Hand-off views)

The testbench figures are cycle counts from the memories' simulation models and
do not depend on a corner.


Fixed at integration
--------------------

* AWSIZE is 16 bytes and AWBURST is INCR. They are not ports, so the chip ties
  them at the fabric. AWLOCK, AWCACHE, AWPROT, AWQOS and AWREGION are not
  ports either, and the AXI4-Lite port has no AWPROT or ARPROT.
* The AXI ID is 2 bits wide and is the bank number. The fabric returns
  responses in order for each ID.
* ``TAGS_PER_BANK`` is 512 in the hardened banks. Another value is set with the
  define ``SAS_RX_TAGS_PER_BANK`` for the whole block, needs a new hardening of
  ``ctx_bank`` and changes the macro count from 32 to 24 or 48.
* The twelve scan chains shift at 200 MHz. Chains 0 to 3 pass through
  ``u_ingress`` and chains 4+2k and 5+2k through ``u_bank<k>``.
