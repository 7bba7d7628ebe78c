Design review
=============

The plan was reviewed by reading, on the requirements and the plan alone, by
reviewers who had no part in it. Each finding below has a failing case that
was worked through step by step. The first review found R1 to R11. A second
review of the fixed plan found S1 to S6. Every fix is in the specification,
and each finding names the bench run and its part, the model or the floorplan
check that covers it. The faults that the protocol models found later, and
their fixes, are in Protocol models, section Decisions and counterexamples.

.. include:: specification.rst
   :start-after: .. start of the run names
   :end-before: .. end of the run names

.. list-table::
   :header-rows: 1
   :widths: 5 8 33 32 22

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - R1
     - high
     - Event counters clocked by ``axil_clk`` see a one-cycle pulse made on
       ``clk`` only at every second edge. About half the events are lost, and
       a stream with an even period, such as a frame every 66 cycles, is
       counted always or never.
     - The counters run on ``clk``, and the AXI4-Lite read takes them through
       ordinary synchronous paths into the ``axil_clk`` read data.
     - |run-events| (events in both phases, in adjacent cycles and from
       every bank in one cycle, counters read as they count)
   * - R2
     - high
     - With one bitmap bit per 1,024 bytes, eight 512-byte frames of a 4 KB
       command share four bits, four are dropped as duplicates and the
       command never completes. An offset of 65,536 has no bit, and a tag
       loaded again after an aborted command still has the old bits.
     - The context holds the frame size F and a bit covers a slot of F bytes.
       A frame must start on a slot and be no longer than F, a break ends the
       command with SLOT_ERROR, a load above 64 x F is refused, and a load
       clears the bitmap row. The slot check comes before the overrun check,
       so an offset near 2^32 now ends its command with SLOT_ERROR.
     - message model (M6), |run-errors| (512-byte frames of a 4 KB command,
       offsets of 64 x F and near 2^32, a tag reloaded after a slot error, a
       load over a context with bits set), |run-workload| (512-byte frames)
   * - R3
     - high
     - ``rst_n`` alone while bank 1 is in mid-burst and bank 0 has six
       responses owed. The W FIFO and response counters are cleared while
       the fabric still expects the rest of the burst, so new beats land at
       the old address, and stale responses release a new completion before
       its data is written.
     - ``m_axi_aresetn`` is a reset of its own for the AXI4 channel state and
       the owed-response counters. Under ``rst_n`` alone the master finishes
       a started burst with strobes low and takes every response owed.
     - |run-resets| (``rst_n`` in mid-burst with six or more responses
       owed, then new writes while the old responses are held), with the
       AXI4 protocol checks
   * - R4
     - high
     - The top leaves reset before bank 3, whose reset comes through a
       register pipeline. A context load taken in the first cycle after reset
       reaches bank 3 while it is still in reset and is lost.
     - Each bank raises ``xb_init_done`` after its reset and bitmap sweep.
       The grants to a bank wait for it, and ``ctx_ready`` waits for all four
       banks.
     - |run-resets| and |run-context| (a load for a bank 3 tag in the first
       cycle after a long ``rst_n``)
   * - R5
     - high
     - The AXI ID names only the bank. Tags 4 and 8 are both on bank 0, tag
       8's first burst gets SLVERR, and tag 4's completion reports it while
       tag 8 completes clean, so the host is told that lost data was written.
     - Each burst carries its tag on the write bus. A FIFO of burst tags per
       bank, in the order sent, names the command of each response, and the
       error goes to that command's completion.
     - message model (order check), |run-errors| (an error response on one
       of two interleaved commands in one bank, and on a split burst)
   * - R6
     - high
     - The write bus had only request and grant. A 20-cycle ``m_axi_wready``
       stall during a granted 64-beat burst overflows a FIFO sized for the
       grant loop, and a FIFO for whole bursts would need about 19,000
       flip-flops.
     - Per-beat credits from the merger to the bank, on which the staging
       read and the aligner stall. The FIFO is at least the credit round
       trip plus one.
     - |run-throttle| (random AW and W stalls with four banks, long W stalls
       on one bank), |run-drain| (W stalls of 120 to 280 cycles in
       mid-burst)
   * - R7
     - high
     - Eight lane buffer macros, 33.6 um tall, need 269 um in one column
       against a 128 um partition. All their pins are on one edge, so columns
       cannot stand back to back.
     - Three columns of three, three and two, with a mirrored pair about a
       logic channel. The ingress width is derived again.
     - |check_floorplan| (memories facing logic, macros on grid and apart,
       pin sides) on the ingress placement run, through ``make
       check-floorplan-lane_ingress``
   * - R8
     - high
     - The partitions were sized on synthesized cells. Scan, repair and about
       five hold buffers per fakeram input grow the cell area by 8 to 24%,
       which gives 55 to 58% in a bank and 60 to 65% in the ingress after
       routing, against 52% and 54%.
     - The partitions are sized on the grown area, as derived in the
       specification, section Floorplan. The ingress, which placed at 58.9%
       at 77 um, is now 93.15 um wide. The outline is fixed from measured
       placement at RTL freeze.
     - |check_floorplan| (utilization against the target) on the placement
       runs of both partitions (47.9% and 49.2% at the first placement), and
       on the routed partitions once they are built
   * - R9
     - medium
     - The arbiter saw a frame's end only when the last beat reached it, so
       re-granting took three idle cycles and a bank took 68 cycles a frame.
       Queued context loads each went ahead of a lane and pushed a grant to
       r4 or r5.
     - The beat count comes with the request, and the next grant is timed
       from it. At most one context request goes between two lane frames.
     - |run-one_bank| (``bank_frame_cycles``, and ``grant_latency_cycles``
       with context requests queued in every gap of one bank's frames),
       |run-context| (the same queued requests)
   * - R10
     - medium
     - A lost end marker or an over-long frame fills the lane buffer. Payload
       is held until the CRC is known at the end marker, so the frame can be
       neither sent nor freed and the lane stops for good.
     - The lane aborts a frame that grows past the longest legal frame or
       meets a start marker before its end marker, discards input up to the
       next start marker, and counts the abort.
     - |run-errors| (lost end marker, doubled start marker, 1,100-byte frame,
       each followed by good traffic on that lane)
   * - R11
     - medium
     - In a bank with three macro columns on two edges, the outer column's
       pins face the back of the inner one, and the edge with a context and
       staging column keeps only about 10 um for the write bus.
     - The context and staging columns are mirrored about a logic channel of
       at least 8 um. The bitmap column stands on the write-bus edge, and the
       input bus pins are on the west edge.
     - |check_floorplan| on the bank placement run (``make
       check-floorplan-ctx_bank``, in CI), and on
       ``tests/cases/ctx_bank_pins_face_back.tcl``, a bank with one context
       macro turned, on which the check must fail (``make
       check-floorplan-case``)
   * - S1
     - high
     - A command expects 4,096 bytes with F of 1,024. The target sends 96
       bytes at offset 0 and then a RESPONSE frame. The short frame was
       dropped as a slot-rule break. Had the target sent one full 1,024-byte
       frame instead, the count would have stopped at 1,024 of 4,096. Either
       way the command never completed.
     - A frame shorter than F is accepted as a possible end of the transfer.
       Firmware ends the command with a RETIRE on the context port, which is
       ordered through the bank and completes with the byte count after every
       earlier write is answered.
     - message model, |run-errors| (a short middle frame ended by RETIRE),
       |run-errors| and |run-context| (short reads ended by RETIRE while
       their writes wait on the port)
   * - S2
     - high
     - ``m_axi_aresetn`` alone cleared the record of which commands had lost
       writes, so a command with a lost frame could still complete OK.
     - Burst tags and error marks are in the ``rst_n`` domain. At
       ``m_axi_aresetn`` every command with an unanswered burst is marked
       WRITE_ERROR, and the credits of dropped beats are returned.
     - message model (M8, M9), |run-resets| (``m_axi_aresetn`` with four
       frames' responses owed, and with bursts in flight on every bank)
   * - S3
     - high
     - A SLOT_ERROR completion made at once could leave before the writes of
       the command's frames still in staging.
     - The error completion is queued behind every frame already in staging,
       on the same ordered path as other completions.
     - message model (M5), |run-errors| and |run-throttle| (a slot-rule
       break while the frame before it waits in staging)
   * - S4
     - high
     - After a one-cycle ``rst_n`` pulse the top saw bank 3's old
       ``xb_init_done``, took a context load for bank 3, and the bank's reset
       then lost it.
     - The top stretches its own reset past the distribution delay and the
       return of ``xb_init_done``, and ignores ``xb_init_done`` and credits
       until then.
     - |run-resets| and |run-context| (a one-cycle ``rst_n``, then a load
       for a bank 3 tag in the first cycle)
   * - S5
     - high
     - A stream of short frames overflowed the descriptor queue while
       ``lane_ready`` stayed high, because ready looked only at the lane
       buffer.
     - A descriptor is reserved at the start marker, each lane has four, and
       ``lane_ready`` drops when none is free.
     - |run-throttle| (40 short non-data frames on one lane with
       ``nd_ready`` low)
   * - S6
     - high
     - The write-back of one header and the read of the next met on the
       single-port context macro in one cycle.
     - Reads go first. The write-back waits in one register, and a later
       read of its tag takes the value from there. The spacing rule of the
       bank bus guarantees that it drains before the next result.
     - pipeline model (P1), |run-same_tag| (tags 0 and 4 back to back behind
       a blocking frame)

The reviewers also worked through these and found them sound: the rates (263
dwords a frame, and the frame rate of four lanes), the 4-cycle staging
latency, same-tag forwarding with short frames, 4 KB splitting with unaligned
buffers (65 beats for a 1 KB frame), completion order within a bank, the long
hop to bank 3 (about 450 ps against 970 ps) and the M6 track count over bank
3, which Bus plan now takes from the floorplan. The IR split could not be
judged before logic power is known, and it will be judged once the power check
has measured it on |run-workload|.
