First placements
================

Both runs take every level from Yosys through the floorplan, the scan flop swap, global
placement, chain stitching, repair and detailed placement, on the floorplans of the
specification. The partitions place first and their abstracts (LEF and one Liberty view a corner,
written from the placed database) stand in the top. Run on 4 threads a level with
``make place-<level>``.

place-1
-------

The partitions met timing at placement with margin. The bank's worst paths start at
``wr_gnt`` and end in the request bundle, and the ingress's start at ``nd_ready`` and fan out to
the non-data queue and its 128 data flops. Both leave more than 120 ps.

The top missed by 36 ps, and the report named three causes:

::

   m_axi_wready   u_merger.u_channel.queue_count[2]$_SDFFE_PN0P_/D   -36.3
   m_axi_wready   u_merger.u_channel.beat_count[6]$_SDFFE_PN0P_/D    -30.2
   m_axi_wready   u_merger.u_channel.queue_count[0]$_SDFFE_PN0P_/D   -25.2

- ``m_axi_wready`` came in with 450 ps left and fanned out to the W queue's counters and
  clock-gate enables.
- A single reset register drove all 6,700 of the top's flops across the 667 um strip. An
  earlier placement lost 114 ps on that net alone.
- The COMPLETIONS counter incremented straight from ``cpl_valid`` and ``cpl_ready``, about
  160 ps short in one placement.

The bench also found, in the same RTL, that a one-cycle ``rst_n`` pulse left ``ctx_ready`` and
``lane_ready`` high in the first cycles after it, while the partitions were still on their way
into reset, and that the AXI4 valids stayed high one cycle into ``m_axi_aresetn``.

Fixes
-----

- The W output became a two-entry skid stage, so ``m_axi_wready`` now loads two valid flops and
  two gate enables.
- The top reset fans out through one register a region (four bank channels, context entry,
  merger, error marks, registers), all released in the same cycle.
- The completion and write-error event pulses are registered before their counters. The
  specification now says these two counters lag by one cycle.
- A register reset by the raw ``rst_n`` gates every ``rst_n``-domain handshake at the ports.

place-2
-------

.. list-table::
   :header-rows: 1

   * - level
     - WNS place-1 (ps)
     - WNS place-2 (ps)
     - cells place-2
     - utilization place-2
   * - ctx_bank
     - +178.7
     - +178.7
     - 15,392
     - 47.9%
   * - lane_ingress
     - +126.4
     - +126.4
     - 21,300
     - 49.2%
   * - sas_rx
     - -36.3
     - +42.4
     - 22,391
     - 87.1% (partitions count as macros)

The partitions did not change between the runs, and their figures repeat exactly. The top's worst
path is now ``u_registers.core_running`` to ``cpl_valid`` at +42.4 ps, the port gate on the
completion output, followed by the error-mark read-modify-write at +71.4 ps.

::

   u_registers.core_running$_DFF_P_/QN    cpl_valid                                  42.4
   u_merger.u_marks.read_word[0]$_DFF_P_/QN    u_merger.u_marks.write_data[16]$_DFF_P_/D    71.4

Placed cells over all levels are 105,259 (four banks of 15,392, the ingress's 21,300 and the
top's 22,391), against the 110,000 planned; the clock tree, hold buffers and routing repair come
on top. The SLVT share is 0% at every level, because synthesis maps to LVT and RVT only.

Not checked in these runs: hold, the clock tree, routing, IR drop and everything after
placement. The partition views the top used are written from placed databases on ideal clocks.
