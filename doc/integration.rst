Integration
===========

The controller carries four instances of ``sas_rx``, one per wide port. Each is
a hardened strip of 667.5 x 145.3 um, as first placed, that lies between its
link layer on the west and the host fabric on the east. The outline is fixed
at RTL freeze. The ports, their budgets and their behaviour are in
Interface, the floorplan and power plan in the specification, and the buses
inside the strip in Bus plan.

.. include:: specification.rst
   :start-after: .. start of the run names
   :end-before: .. end of the run names


Clocks and axil_clken
---------------------

* ``clk`` is the only clock input, at 1.0 GHz, on the south edge in the
  middle. The block makes no clock of its own apart from ``axil_clk``.
* ``axil_clk`` is ``clk`` through a clock gate that passes every second pulse.
  The chip's clock controller drives ``axil_clken`` high in each ``clk`` cycle
  that ends on a rising edge of the AXI4-Lite master's 500 MHz clock, and low
  in the cycle between. Our ``axil_clk`` edges then coincide with the
  master's, and the AXI4-Lite ports are timed against ``axil_clk``.
* ``axil_clken`` must never be high in two cycles in a row in functional
  mode, since ``axil_clk`` would then run at 1.0 GHz. It keeps toggling
  during every reset, because ``s_axil_aresetn`` is sampled on ``axil_clk``.
* The master's clock and ``clk`` must come from one source with a fixed
  phase. Nothing inside the block synchronizes between them.
* In scan shift ``scan_en`` opens the clock gate, so ``axil_clk`` follows
  ``clk`` at 200 MHz and ``axil_clken`` is not used.


Resets and their order
----------------------

* ``rst_n``, ``m_axi_aresetn`` and ``s_axil_aresetn`` are synchronous and
  active low, and the block has no reset synchronizer. The chip delivers
  ``rst_n`` and ``m_axi_aresetn`` synchronous to ``clk`` and
  ``s_axil_aresetn`` synchronous to ``axil_clk``, within the port budgets.
* ``m_axi_aresetn`` is the fabric's own write-channel reset, and the block
  takes it as it is.
* No order is needed among them. At power-up the chip holds all three low
  with ``clk`` running and ``axil_clken`` toggling, and may release them in
  any order. ``rst_n`` may be as short as one cycle, since the top stretches
  its own reset past the time the partitions need.
* Firmware need not wait for initialization. ``ctx_ready`` and
  ``lane_ready`` stay low until the banks and the ingress are ready, and
  STATUS shows when they are. ``ctx_ready`` rises once all four banks have
  cleared their bitmaps, about 260 cycles after ``rst_n`` rises.
* Each reset may also come alone in operation. What it does at the ports is
  given in Interface, section Resets.


Port budgets
------------

* The budgets, drivers and loads are in Interface, section Ports. A budget
  is the delay outside the block, counted from the mean clock arrival at the
  block's registers, and it holds in both the functional and the shift
  mode.
* The lane ports and the non-data port pass through the top without
  registers. Their budgets cover the top's wires as well as the ingress's
  input and output registers, so these pins stand close to the ingress.
* Every output is driven from registers, and no path runs from an input
  port to an output port, so the budgets of inputs and outputs are
  independent.

.. list-table:: Pin sides
   :header-rows: 1
   :widths: 14 86

   * - edge
     - ports
   * - west
     - ``lane_*``, beside the ingress
   * - east
     - ``m_axi_*`` with ``m_axi_aresetn``, ``cpl_*``
   * - north
     - ``nd_*`` above the ingress, ``ctx_*`` above the west channel,
       ``s_axil_*`` with ``s_axil_aresetn`` above the east region
   * - south
     - ``clk``, ``rst_n``, ``axil_clken``, ``scan_en``, ``scan_in``,
       ``scan_out``, near the middle


Reserved M7 tracks
------------------

The chip takes every third M7 track across the block for its own north-south
routes. M7 is vertical with a pitch of 64 nm, so 3,477 of the 10,430 tracks
over the strip are the chip's. We count the tracks from the first M7 track at
the block's west edge (16 nm from it) and reserve track 0 and every third
after it. The top blocks these tracks from edge to edge for its signals and
its M7 straps. |check_floorplan| checks that they are blocked and that no M7
strap lies on one of them.


Supply and bump points
----------------------

* The block has one supply, VDD, and one ground, VSS.
* The partitions have their grids on M1, M2 and M5 and expose M5 pins. The top
  joins them with M6 straps, adds M7 straps off the reserved tracks, and
  carries the chip's M8 and M9 grid over the strip. The M8 and M9 straps must
  follow the chip's pitch and offset.
* The top is fed only at the chip's bump points on M9. The chip team gives
  their positions over each strip, and they become the feed points of the
  top's static IR analysis.
* The static drop budget is split between the levels as the specification's
  Power section states, and the chip's own drop to the bumps is outside it.


Fixed at integration
--------------------

* AWSIZE is 16 bytes (4) and AWBURST is INCR (1). They are not ports, so the
  chip ties them at the fabric.
* The other AXI4 write signals (AWLOCK, AWCACHE, AWPROT, AWQOS, AWREGION and
  the user signals) are not ports either, and the chip team sets them. The
  AXI4-Lite port has no AWPROT or ARPROT.
* The AXI ID is 2 bits wide and is the bank number. The fabric returns
  responses in order for each ID.
* ``TAGS_PER_BANK`` is 512 in the hardened banks. Another value needs a new
  hardening of ``ctx_bank`` and changes the macro count from 32 to 24 or 48.
* The twelve scan chains leave on ``scan_in[11:0]`` and ``scan_out[11:0]``
  and shift at 200 MHz. At the first placement the four chains through the
  ingress hold about 2,000 flip-flops each and the eight through the banks
  about 2,555 each.
* We hand over GDS, LEF, Liberty, the netlist, SPEF and the SDC for the
  assembled block, built by the Makefile from the routed database. The
  stages from the clock tree on, and so these views, are not built yet.
