Specification
=============

The engine takes the receive side of one x4 SAS wide port, and the controller
carries four of them, one per wide port. Four lanes from the link layer deliver
the dwords of descrambled frames. We check each frame's CRC, parse its 24-byte
header and hold the payload until the CRC has passed. A data frame then goes
through a crossbar to one of four context banks, chosen by the low two bits of
its tag. The bank looks up the command context of the tag, drops duplicates and
overruns, and writes the payload at buffer base plus data offset through one
128-bit AXI4 write master. Each command ends with one completion on a 32-bit
stream, when all its bytes are written, when firmware retires it, or when one
of its frames breaks the slot rule. Frames other than data frames leave on the
north side for firmware.

The kit is ASAP7 and the memories are the platform's fakeram and fakeregfile
macros. The context store is banked. Each bank is built from single-port and
two-port macros, and the crossbar in front of the banks arbitrates their
conflicts, as in "A 2-stage-pipelined 16 port SRAM with 590 Gbps random access
bandwidth and large noise margin", sections 1 and 2. We use no true multi-port
array, whose periphery is repeated for every port ("Automated Synthesis of
Multi-Port Memories and Control", section II.A), and the platform has no macro
with more than two ports.

What is seen at the ports and registers, with every number that verification
needs, is given in the interface specification (Interface). The buses between
the partitions and the partition budgets are in Bus plan.


Rates
-----

A lane carries 22.5 Gb/s. After 128b/150b coding that is 2.4 bytes, or 0.6
dwords, per cycle of the 1.0 GHz core clock. A full data frame of 1,024
payload bytes is 263 dwords on the lane (6 header, 256 payload, 1 CRC), so one
lane brings a frame every 438 cycles and four lanes one every 109.6 cycles.

A bank takes a frame in 66 cycles: one header beat, 64 payload beats of 16
bytes and one idle cycle before the next header. With every frame on one bank
the bank still has 40% headroom. The AXI4 master moves one 16-byte beat a
cycle. A 1,024-byte frame at an unaligned address needs 65 beats, so four
lanes at full rate use 0.59 beats a cycle.

The required figures, and the runs that measure them, are in Interface,
section Rates and latencies.


Levels and names
----------------

.. list-table::
   :header-rows: 1
   :widths: 12 16 22 26 12 12

   * - level
     - module
     - instances
     - cells at first synthesis (without buffers)
     - first estimate
     - macros
   * - top
     - ``sas_rx``
     - 1
     - 21,259 (19,761) of its own
     - 12,000
     - none
   * - partition
     - ``lane_ingress``
     - ``u_ingress``
     - 21,479 (20,160)
     - 18,000
     - 8
   * - partition
     - ``ctx_bank``
     - ``u_bank0`` to ``u_bank3``
     - 15,778 (14,651) each
     - 20,000 each
     - 6 each

Each level has its design description in ``designs/NAME.json`` and its
sign-off configuration in ``signoff/NAME.toml``, which includes the locked
limits in ``signoff/NAME.limits.toml``. The four banks are one hardened block
placed four times, so nothing in ``ctx_bank`` may depend on its position.
Anything bank-specific, such as the bank number in a completion, is added at
the top.

The sizing parameter is ``TAGS_PER_BANK``, which stays at 512. The context
and bitmap memories scale with it (one 256-deep macro of each kind per 256
tags), and so does the valid bit of each tag. Only 512 gives the 32 macros,
and 256 or 1,024 would change the count to 24 or 48. The value is one define,
``SAS_RX_TAGS_PER_BANK`` (512 when it is not defined), read by ``ctx_bank``
and by the top, which passes it to its own units. The top passes no parameter
to the banks, because a hardened bank's netlist has none. The hardened bank is
built at 512, so another value needs the bank hardened again.

The counts above are those of the synthesized netlists (Yosys, through the
flow's synthesis step), without macros and taps. With four banks the block
has 105,850 synthesized cells. We have corrected the first estimates as
follows, and the design is neither padded nor cut.

* The ingress is larger than estimated because each lane's four-deep
  descriptor queue holds the whole 24-byte header of every entry. The queues
  take 3,376 flip-flops, and the ingress has 141 clock gates.
* The top is larger because of the per-tag error marks of the write merger
  (2,048 flip-flops and their read multiplexer, about 4,000 cells), the
  8-deep 144-bit W FIFO and the ordered burst and completion queues of each
  bank.
* The bank is below its estimate. It keeps no lock bits (section Context
  bank).

Placed cells differ from the synthesized count. The placement's repair
removes synthesis buffers in the partitions and adds repeaters in the top,
and the clock tree and the hold buffers on the macro inputs (about five per
fakeram input on this kit) add cells later. At the first placement, before
the clock tree and hold repair, the block has about 105,000 cells (21,300 in
the ingress, 15,392 in each bank and 22,095 in the top), near the 110,000
planned.


Memories
--------

.. list-table::
   :header-rows: 1
   :widths: 40 26 18 16

   * - use
     - macro
     - per instance
     - total
   * - lane buffer, 2 KB per lane (128 x 128 bits)
     - ``fakeregfile_128x64`` (two-port)
     - 2 per lane
     - 8
   * - context, 512 x 128 bits
     - ``fakeram_256x128``
     - 2 per bank
     - 8
   * - received-frame bitmap, 512 x 64 bits
     - ``fakeram_256x64``
     - 2 per bank
     - 8
   * - payload staging, 2 KB (128 x 128 bits)
     - ``fakeregfile_128x64`` (two-port)
     - 2 per bank
     - 8

Every macro sits behind its wrapper (``sram_sp_256x128``, ``sram_sp_256x64``
and ``sram_2p_128x64``). In the context and bitmap memories, bit 8 of the tag
index selects the macro and bits [7:0] the word. The platform ships only
typical Liberty for these macros, so they are timed with a 10% derate, and
their clock-to-output of 218 ps becomes about 240 ps. We register every macro
output before any logic of note.

A context word holds the buffer base (64 bits), the expected length (17
bits), the size code (3 bits), the received byte count (17 bits), the bytes
still to come (17 bits) and a flag that is set when a frame shorter than F
has been accepted. The valid bit of every tag is a flip-flop, not a macro
bit.


Units and pipeline
------------------

Lane ingress
~~~~~~~~~~~~

The ingress is one partition with four identical lane slices and one non-data
arbiter.

* Each lane has an input register, then CRC-32 over each dword and a capture
  of the six header dwords into the frame's descriptor.
* Payload is packed four dwords to a 128-bit beat and written to the lane
  buffer (two ``sram_2p_128x64`` side by side, 128 beats). Every frame starts
  on a new beat.
* A queue of four descriptors per lane keeps the header, the length, the beat
  count and the frame type. A descriptor is reserved when the ``lane_sof``
  dword is taken, so a burst of short frames cannot overflow the queue.
* The checks and their order are those of Interface, section Lane frames. A
  frame that fails them is always the newest in the lane, so it gives back
  its descriptor and its buffer beats at once. After an abort the lane
  discards input up to the next start marker, so a lost marker can never hold
  the lane buffer.
* At the head of the queue a good data frame requests bank ``tag[1:0]`` and
  gives its beat count with the request. A good non-data frame goes to a 4:1
  round-robin packet arbiter that drives ``nd_`` through a four-beat output
  queue.
* ``lane_ready`` is registered. It drops a little early, when fewer than four
  dword places might remain, so that it never takes a dword it cannot store.
* The ingress records the grant latency of each frame (see Latencies) and
  makes one-cycle event pulses for good frames, CRC errors and aborts.

The lane ports and the non-data port pass through the top without registers.

Crossbar and context entry
~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossbar and the context entry sit in the west channel of the top.

* There is one round-robin arbiter per bank over the four lane requests. The
  grant is a one-cycle pulse, and the bank's selector then belongs to that
  lane for the frame's header and beat count, so a frame is never
  interleaved with another.
* A lane is granted only while the top holds a staging credit for the bank
  and the bank reports itself initialized (``xb_init_done``). The top starts
  with two credits per bank, takes one at each grant and gets one back with
  each ``xb_credit`` pulse.
* Because the arbiter knows the beat count, it grants the next lane early
  enough that the next header follows the current last beat after exactly one
  idle cycle. That gives 66 cycles a frame.
* The context port has a one-entry input register and behind it one request
  register per bank. The entry moves on to its bank's register when that is
  empty and the top holds one of the bank's two context credits.
  ``ctx_ready`` is one register, high when the input register is free, the
  top is out of its stretched reset and every bank is initialized, and it
  depends on neither ``ctx_valid`` nor ``ctx_tag``. An entry that waits for
  its bank therefore holds back the requests behind it, whatever their bank.
* The arbiter sends a waiting context request as one beat in the gap after a
  frame, at most one between two lane frames. If a lane is waiting as well,
  a context request that has not gone since the last frame goes first, and
  the lane's header follows two cycles after it. With no lane traffic,
  context requests can follow every second cycle.
* A context credit is taken when a request moves to its bank's register and
  comes back when the write merger grants that bank's completion request for
  it (status 1, 3, 4 or 7, see Write merger). A bank therefore never holds
  more context completions than its queue has places.
* One registered 5:1 selector per bank drives that bank's 144-bit bus (128
  data, 16 control) east.
* A free-running 4-bit cycle counter (``xl_ts``), one register, goes to the
  ingress and to every bank, which use it to stamp and measure latencies.

Context bank
~~~~~~~~~~~~

The bank is one partition, placed four times.

* An input register takes every beat. Header beats and context requests go
  to the read-modify-write pipeline, and payload beats go straight to
  staging, so the staging write never waits for the context.
* Staging holds two frames of 64 beats (two ``sram_2p_128x64``). When a frame
  has been read out of staging, or passed over because it was dropped, the
  bank pulses ``xb_credit``.
* The read-modify-write pipeline reads the context and the bitmap row, checks
  the frame in the order of Interface, section Data frames in a bank, and
  writes the update back. Its stages are given in the table below, for an
  item that is in the input register in cycle t.

.. list-table:: Read-modify-write pipeline
   :header-rows: 1
   :widths: 12 44 44

   * - cycle
     - header
     - context request
   * - t
     - Reads the context and bitmap macros at the tag index.
     - Reads both macros at the tag index.
   * - t+1
     - Macro outputs registered, or the newest result where it is for the
       same tag. Field checks.
     - As for a header, with the checks of a LOAD.
   * - t+2
     - Same-tag forward of a result that landed in t+1. Slot decode.
     - Same-tag forward.
   * - t+3
     - Overrun, duplicate and end-of-command checks.
     - Decided. The result lands (a LOAD's new context and clear bitmap
       row, a RETIRE's cleared valid bit and byte count).
   * - t+4
     - Decided. The result lands and the event pulse is made.
     - Completion formed.
   * - t+5
     - Frame entry queued for the write side.
     - Completion queued for the write side.

* Both memories are single-port, so a write-back can meet the read of a later
  item. Reads have priority. The newest result stays in one write-back
  register until a cycle without a read of its macro, and then writes the
  context and the bitmap row together. A header or context request is never
  adjacent to another on the bank bus, so results land and reads come at
  least two cycles apart, and that register always drains before the next
  result lands. This schedules several requesters onto one single-port macro
  by a fixed priority, as the wrapper in "Configurable Multi-Port Memory
  Architecture for High-Speed Data Communication", section II.A, does.
* A read whose tag matches the newest result takes that result in place of
  the macro output. A result that lands while a same-tag item is one stage
  behind reaches it through a compare and a 2:1 select inside one stage. So
  every header and context request sees every earlier update of its tag.
* A LOAD writes the context and clears the tag's bitmap row in the same
  cycle, one write in each macro, so a reused tag never sees an earlier
  command's bits. A RETIRE reads the byte count and clears the valid bit.
  Every context request, accepted or not, makes one completion request (see
  Write bus), which returns the top's context credit.
* There is no per-tag lock. The plan had a lock bit per tag from an accepted
  header to the frame's last beat in staging, and a wait buffer for a context
  request to a locked tag. A frame holds its bank's bus from its header to its
  last beat, and context requests go onto the bus only between frames, so a
  context request never meets a frame of its bank in flight. The pipeline
  model (Protocol models, P3) shows that the lock is never needed, and that as
  first defined it deadlocks after a 16-byte frame, whose last beat is in
  staging before its header is checked. The requirement of a lock from header
  to last beat is met by this bus order.
* A staged frame keeps the tag, address and completion fixed at its header
  check, and the write side never reads the context again.
* The read side of staging feeds the byte aligner, which rotates the payload
  to the destination address, merges it with the previous beat's remainder
  and sets the byte strobes. The burst former splits a frame at 4 KB
  boundaries and asks the write merger for each burst.
* The staging read and the aligner stall on write credits from the merger,
  one credit per beat. A four-entry beat queue holds the beats whose credits
  have not come yet, and a beat leaves two cycles after its credit.
* Every completion (OK, RETIRED, SLOT_ERROR, LOAD_REFUSED, NO_CONTEXT and
  LOAD_DONE) is a request on the same write bus. A frame's completion is
  requested as soon as the frame's last burst has its ``wr_gnt``. A context
  request's completion is requested once every burst of the frames before it
  has its grant. A SLOT_ERROR or RETIRED completion is therefore queued behind
  every frame already in staging.
* After reset the bank clears its valid bits and sweeps the 256 words of both
  bitmap macros at once. Only then does it raise ``xb_init_done`` and start to
  return credits.
* The bank makes one-cycle event pulses for duplicates, overruns, unknown
  tags and slot errors, and records its staging latency.

Write merger
~~~~~~~~~~~~

The write merger is in the east region of the top.

* It takes the four banks' requests into a register and grants one at a
  time, round-robin. A granted bank is passed over for two cycles, while its
  registered request is stale.
* A burst is granted once every credit of the current burst has been sent,
  and, for another bank, once every beat of the current burst has arrived, so
  the bursts of two banks never interleave in the W FIFO. The bank's burst
  queue must have room, the AW register must be free and fewer than four
  bursts may wait for their W beats. AW is presented from that register in
  the cycle after the grant.
* The W beats pass through one 8-entry FIFO of 144 bits. Beats are sent
  against per-beat credits (``wr_credit``) as the FIFO has room, so a long
  ``m_axi_wready`` stall stops the bank instead of overflowing the FIFO. The
  eight entries cover the credit round trip, so one bank alone still streams
  a beat a cycle. A burst's first W beat never goes before its AW.
* The AXI ID is the bank number, and each burst carries its command's tag on
  the write bus. Each bank has a queue of eight burst tags in grant order and
  a queue of four completions. Responses for one ID come back in order, so
  the oldest unanswered burst of that bank names the command of each
  response.
* A completion leaves its queue once every burst granted before it has been
  answered and retired. The banks' heads are released round-robin onto
  ``cpl_`` with the bank number added to the tag.
* A burst retires when it has its answer and every completion of its bank
  queued before it has been released. A burst whose response was not OKAY,
  or which was lost to ``m_axi_aresetn``, then sets its tag's error mark, one
  such burst a cycle, and no completion is released in that cycle. A
  completion queued ahead of the failed burst can therefore never take its
  error (Protocol models, M1).
* OK, RETIRED and SLOT_ERROR read and clear the mark, and leave with
  WRITE_ERROR where it was set. LOAD_REFUSED and NO_CONTEXT leave the mark as
  it is, since they end no command.
* An accepted LOAD makes a completion request with status 7 (LOAD_DONE). It
  is released in order like any other, clears the tag's mark and goes no
  further. It never appears on ``cpl_`` and is not counted in COMPLETIONS. A
  late error of a replaced command therefore never reaches the command that
  replaced it. Status 6 is not used.
* When it grants a completion request with status 1, 3, 4 or 7, the merger
  returns that bank's context credit to the context entry.
* The burst and completion queues, the error marks and the credit state are
  in the ``rst_n`` domain. Only the AXI channel state (the AW register, the
  queue of burst lengths for W, the W output stage, the response register and
  the owed-response counters) is in the ``m_axi_aresetn`` domain.

Registers
~~~~~~~~~

The registers are in the east region of the top. The AXI4-Lite slave and
CONTROL run on ``axil_clk`` in the ``s_axil_aresetn`` domain. The event
counters and LATENCY run on ``clk``, where the partitions make their one-cycle
event pulses, and the read data register on ``axil_clk`` samples them through
ordinary synchronous paths. A counter on ``axil_clk`` would miss every pulse
that falls between its edges.

A read registers its word address at the ``axil_clk`` edge that accepts it,
and the read data register samples the register map at the next edge, as
Interface, section Registers, gives. The read address's 900 ps budget and the
path through the read multiplexer from the counters therefore fall in
different ``axil_clk`` cycles. In one cycle together they missed timing on the
top's global routes by 372 to 497 ps (run records route-8 and route-9).


Partition interfaces
--------------------

.. list-table::
   :header-rows: 1
   :widths: 22 22 38 18

   * - bus
     - from, to
     - width
     - prefix
   * - lane request and grant
     - ingress to west channel
     - 4 x (request, bank 2, beat count 7) out, 4 x (grant, grant stamp 4)
       back
     - ``xl_req``, ``xl_bank``, ``xl_len``, ``xl_gnt``, ``xl_gnt_ts``
   * - lane data
     - ingress to west channel
     - 4 x (valid, 128 data, 16 control)
     - ``xl_valid``, ``xl_data``, ``xl_ctl``
   * - bank input
     - west channel to each bank
     - valid, 128 data, 16 control, and credit and initialized back
     - ``xb_``
   * - cycle stamp
     - top to ingress and every bank
     - 4
     - ``xl_ts``, ``xb_ts``
   * - write bus
     - each bank to the merger
     - request bundle of 116 (request, completion flag, address 64, length 8,
       tag 10, completion information 32), beat bus of 146 (valid, 128 data,
       16 strobes, last), and grant and credit back
     - ``wr_``
   * - events and latency
     - each partition to the registers
     - ingress 12 event pulses and a 4-bit latency, with 4 lane enables back,
       bank 4 event pulses and a 4-bit latency
     - ``ev_``, ``lat_``

The merger counts the beats of each burst itself and leaves ``wr_last``
unread. Each partition takes ``rst_n`` already pipelined by the top. Its scan
ports are ``scan_en``, ``scan_in`` and ``scan_out`` (four chains in the
ingress, two in a bank). Layers, repeaters and the partition port budgets of
these buses are in Bus plan.

Lane request and grant
~~~~~~~~~~~~~~~~~~~~~~

* ``xl_req[i]`` is registered and is high while the head descriptor is a good
  data frame waiting for a grant. ``xl_bank`` and ``xl_len`` (payload beats,
  1 to 64) are stable while it is high. It rises no earlier than the cycle in
  which the lane's previous last beat is on ``xl_data``.
* The top answers with a one-cycle registered pulse on ``xl_gnt[i]``. If that
  pulse is in cycle t, the ingress grant register is high and ``xl_req[i]`` is
  low in t+1, the header beat is on ``xl_data`` in t+2, and the payload beats
  follow in t+3 to t+2+len without a gap.
* With the grant the top returns ``xl_gnt_ts``, the value of ``xl_ts`` in the
  first cycle in which it could have granted this lane. The ingress keeps the
  largest difference to ``xl_ts`` in the cycle its grant register is high.

Beat format
~~~~~~~~~~~

The same format is used on ``xl_data`` and ``xl_ctl`` per lane and on
``xb_data`` and ``xb_ctl`` at a bank.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - bits
     - meaning
   * - ctl[1:0]
     - Kind. 1 header, 0 payload, 2 context request, 3 unused.
   * - ctl[2]
     - Last beat of the frame, always on the final payload beat, since every
       frame sent to a bank has at least one payload beat.
   * - ctl[6:3]
     - Stamp. For a payload beat, ``xl_ts`` in the cycle the ingress presented
       its read address to the lane buffer. Zero for a header.
   * - ctl[15:7]
     - Zero for a header or payload beat.
   * - header data
     - [127:112] tag, [111:80] data offset, [79:69] length in bytes (1 to
       1,024), [68:0] zero.
   * - payload data
     - 16 stream bytes, byte 0 in [127:120].
   * - context request
     - Data is ``ctx_data`` as received, and ctl[15:2] is ``ctx_tag[15:2]``.
       Only the top makes these.

Bank input
~~~~~~~~~~

* At least one idle cycle follows every frame's last beat and every context
  request, so the bank sees H P ... P I [C I] H. With no lane traffic,
  context requests may come as C I C I.
* The bank has no flow control on ``xb_`` and takes every beat. The top grants
  a lane only while it holds a staging credit for the bank, and sends a
  context request only while it holds a context credit for it.
* ``xb_init_done`` is a level. It rises after the bank's reset and bitmap
  sweep and stays high until the next ``rst_n``. The bank sends no
  ``xb_credit`` before it.
* At each staging write the bank takes ``xb_ts`` minus the beat's stamp
  (mod 16) and keeps the largest in ``lat_stage_max``.

Write bus
~~~~~~~~~

* The bank holds ``wr_req`` with its bundle stable until ``wr_gnt``, a
  one-cycle registered pulse from the merger. The bundle may change in the
  cycle after the grant.
* A burst request (``wr_cpl`` low) carries the 16-byte aligned address,
  ``wr_len`` as AWLEN and the tag index on ``wr_tag``. After its grant the
  merger sends exactly ``wr_len`` + 1 ``wr_credit`` pulses to that bank, and
  the bank sends one beat (``wr_valid`` for one cycle with data, strobes and
  ``wr_last``) per credit, never ahead of a credit. The bank may ask for its
  next burst while beats of the current one are still going.
* A completion request (``wr_cpl`` high) has no beats and no credits. Its
  ``wr_info`` holds the byte count in [31:15], the status in [14:12], zero in
  [11:10] and the tag index in [9:0]. The top forms the completion tag as
  {``wr_info[9:0]``, bank}.
* A frame's completion request is presented in the cycle after the
  ``wr_gnt`` of the frame's last burst, while that burst may still be sending
  beats. It still leaves on ``cpl_`` only after every earlier write of its
  bank has its B response, since no response comes before its burst's beats.

.. list-table:: Status on ``wr_info``
   :header-rows: 1
   :widths: 10 20 70

   * - code
     - name
     - made by
   * - 0
     - OK
     - The frame that brings the byte count to the expected length.
   * - 1
     - RETIRED
     - A RETIRE to a valid context.
   * - 2
     - SLOT_ERROR
     - A frame that breaks the slot rule.
   * - 3
     - LOAD_REFUSED
     - A refused LOAD, a RETIRE to an index out of range, or another
       opcode.
   * - 4
     - NO_CONTEXT
     - A RETIRE to an invalid context.
   * - 7
     - LOAD_DONE
     - An accepted LOAD. The merger sends nothing on ``cpl_`` for it.

Codes 5 and 6 never appear on ``wr_info``. The merger puts 5 (WRITE_ERROR)
in place of 0, 1 or 2 on ``cpl_``.


Latencies
---------

Two latencies are fixed by the specification, and their limits are in
Interface, section Rates and latencies.

.. list-table:: Lane buffer read to staging write
   :header-rows: 1
   :widths: 14 86

   * - stage
     - register or action
   * - c0
     - read address into the lane buffer (the beat's stamp)
   * - c1
     - ingress output register
   * - c2
     - bank selector register in the west channel
   * - c3
     - bank input register, after the long hop
   * - c4
     - staging write

That is 4 cycles, which leaves two cycles for pipeline stations if the hop to
bank 3 does not close.

.. list-table:: Request to grant
   :header-rows: 1
   :widths: 14 86

   * - stage
     - register
   * - r0
     - the first cycle in which the arbiter could grant the lane's request
   * - r1
     - the arbiter's grant register (``xl_gnt``)
   * - r2
     - the lane's grant register
   * - r4
     - the lane's grant register when a waiting context request goes first

A context request that has not yet gone since the bank's last frame holds a
waiting lane back until both can go in the same cycle, which costs the lane
two cycles. Since only one context request goes between two lane frames, a
queue of requests never pushes a grant past r4. The same-tag forward in the
bank is a compare and a 2:1 select inside one stage.

We count both latencies from these registers, in the testbench through the
stamps and the LATENCY register, and in flat timing across both levels as
register stages.


Clocks
------

* ``clk`` is the 1.0 GHz core clock on one input port. It is timed at the
  slow corner (SS, 0.63 V, 100 C) with 5% OCV, and hold also closes at the
  fast corner. Clock uncertainty is 30 ps for setup and 8 ps for hold.
* ``axil_clk`` runs at 500 MHz. A clock gate (``clock_gate``) on ``clk``,
  enabled by the input ``axil_clken``, passes every second pulse. The chip's
  clock controller drives ``axil_clken`` high in each core cycle that ends on
  an ``axil_clk`` edge, so our edges line up with the AXI4-Lite master's
  clock.
* The SDC makes ``axil_clk`` a generated clock on the gate's output with the
  edges 1, 2 and 5 of ``clk``. The AXI4-Lite ports are timed against
  ``axil_clk``, since a port on a divided clock gets that clock at the
  boundary.
* Gated and generated clocks belong to ``clk``, so nothing crosses between
  asynchronous domains and the block needs no synchronizer.
* SLVT cells are at most 25% of the cells of each level, and LVT cells are
  free.


Resets
------

All three resets are synchronous and active low, since no ASAP7 scan
flip-flop has an asynchronous reset.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - reset
     - sampled on
     - clears
   * - ``rst_n``
     - ``clk``
     - The core datapath of every level, the crossbar, the context entry and
       its credits, the merger's burst and completion queues and error marks,
       the event counters and LATENCY.
   * - ``m_axi_aresetn``
     - ``clk``
     - The AXI4 channel state of the write master and its owed-response
       counters. It is common to the block and the fabric.
   * - ``s_axil_aresetn``
     - ``axil_clk``
     - The AXI4-Lite slave and CONTROL.

The top registers ``rst_n`` once and sends it to every partition through its
own chain of the same number of register stages (``RST_PIPE``, 3). It holds its
own logic in reset until ``RST_STRETCH`` (16) cycles after the registered
``rst_n`` rises, and one register later, which is where Interface, section
Resets, puts the end of the stretched reset. Each region of the top (the
arbiter and selector of each bank, the context entry, the merger, the error
marks and the registers) has its own copy of the stretched reset, and every
copy is one register from a common one, so all of them assert and release in
the same cycle. The stretch exceeds the distribution delay plus the return
delay of ``xb_init_done`` and ``xb_credit``, so the top never uses a value of
either from before the reset. Without the stretch, a one-cycle ``rst_n`` pulse
let the top see the old ``xb_init_done`` of bank 3 and pass it a context
request that the bank's reset then lost.

The partitions and the top's own logic see ``rst_n`` a few cycles late. A top
register that takes the raw ``rst_n`` as its reset therefore gates both sides
of every handshake of the ``rst_n`` domain at the ports, with one copy for the
west and north ports and one for the east. From the first cycle after
``rst_n`` is sampled low until the stretched reset ends, ``lane_ready``,
``ctx_ready``, ``nd_valid`` and ``cpl_valid`` are low, ``lane_valid``,
``nd_ready`` and ``cpl_ready`` are ignored, and the event counters, STATUS and
LATENCY read 0. In the same way ``m_axi_awvalid`` and ``m_axi_wvalid`` take
the raw ``m_axi_aresetn`` as their reset and are low from the first cycle
after it is sampled low.

A reset clears only its own state, and a port is ready only when every stage
behind it is out of reset and initialized. What each reset alone does at the
ports is given in Interface, section Resets. Inside the block it works as
follows.

* ``rst_n`` alone flushes the datapath and clears every context. Commands in
  flight get no completion. The AXI4 master is not in this reset. It finishes
  any burst whose AW it has presented, with strobes low on the remaining
  beats, and takes every response still owed, so the fabric never sees a
  broken burst and no stale response can release a new completion.
* ``m_axi_aresetn`` alone drops the master's channel state together with the
  fabric. The merger, in the ``rst_n`` domain, keeps sending credits for the
  burst it has granted and drops its beats, so the bank finishes it. Every
  burst in the queues without a response counts as lost. Bursts granted while
  the reset is low are taken the same way and never presented. The lost
  bursts are answered as failed, oldest first, which marks their commands and
  releases the completions that waited for them.
* ``s_axil_aresetn`` alone resets the register port and CONTROL. Counters and
  traffic go on.


Modes
-----

* ``func`` is the functional mode at 1.0 GHz.
* ``shift`` is scan shift at 200 MHz on ``clk`` with ``scan_en`` high. The
  clock gate's test enable is ``scan_en``, so ``axil_clk`` follows ``clk`` in
  this mode.

Every flip-flop is a scan flip-flop and every clock gate has its test enable on
``scan_en``. The chains are stitched by placement inside each level. The top
has twelve chains (``scan_in[11:0]``, ``scan_out[11:0]``). Chains 0 to 3 pass
through ``u_ingress``, and chains 4+2k and 5+2k through ``u_bank<k>``. Each
chain enters its partition from its ``scan_in`` port, as the RTL connects
them, and the flow stitches the top's own flip-flops, west to east, between
the partition's ``scan_out`` pin and the top's ``scan_out`` port of the same
number. Only the top's ``scan_out`` ports change driver against the RTL, and
the top's sign-off configuration lists them as inserted. Run route-3 put the
top's flip-flops ahead of the partitions instead, which left the partitions'
``scan_in`` pins driven by top flip-flops where the RTL ties them to the
ports, and equivalence failed on those 12 pins.

A partition's chains are stitched again by clock leaf after its clock tree is
built. The top keeps its placement order, so most links between top
flip-flops change leaf and need hold buffers in ``shift``.

The chains as the flow stitches them, the top's flip-flops counted at run route-4's
placement and the partitions' from run route-3's final netlists:

.. list-table::
   :header-rows: 1
   :widths: 12 34 18 18 18

   * - chain
     - partition chain
     - top flip-flops
     - partition flip-flops
     - length
   * - 0
     - ``u_ingress`` 0
     - 571
     - 1,446
     - 2,017
   * - 1 to 3
     - ``u_ingress`` 1 to 3
     - 572
     - 1,447
     - 2,019
   * - 4, 6, 8, 10
     - ``u_bank0`` to ``u_bank3``, 0
     - 571, 572, 571, 572
     - 1,997
     - 2,568, 2,569, 2,568, 2,569
   * - 5, 7, 9, 11
     - ``u_bank0`` to ``u_bank3``, 1
     - 572
     - 1,998
     - 2,570

That is 6,861 top flip-flops and 28,628 in all. The longest chain, 2,570
flip-flops, shifts in 12.9 us at 200 MHz. The registered read address of the
AXI4-Lite slave (run route-9) adds seven top flip-flops (its six address bits
and the pending read), 6,868 in all, which placement stitches into the twelve
chains; the table above was not counted again.


Floorplan
---------

The block is a strip between the link layer on the west and the fabric on the
east, with the ingress at the west end and the four banks in a row east of it.
The outline is a rectangle of about 4.6:1, fixed at RTL freeze. The figures
in this section come from the first placement of every level and will be
taken again at RTL freeze.

Partition sizes
~~~~~~~~~~~~~~~

We size the partitions on the area that they will have after routing, not at
synthesis. The first cut took the estimated cell counts at about 0.15 um2 a
cell, grew the cell area by a quarter for scan, the clock tree, repair and the
hold buffers on macro inputs, added the macros and divided by the utilization
target (54% for the ingress, 52% for a bank). With a height of 134 um that
gave 77 um for the ingress and 119 um for a bank. At 77 um the ingress placed
at 58.9%, so we widened it to 93.15 um. After routing, run route-3's layout
check first read the ingress at 57.4% and a bank at 50.6%, with fill cells of
some flavours counted as logic; without them the figures are 53.30% and
49.35%. The outlines now follow the specification's die-area goals for the
utilization targets: the ingress is 99.85 um wide (13,398 um2, at most
13,400) and a bank 116.21 um (15,594 um2, at most 15,600). After the route of
run route-4, before its ECO, they read 49.4% and 50.5%. The table below is
the first placement at the earlier outlines.

.. list-table:: First placement
   :header-rows: 1
   :widths: 52 24 24

   * - 
     - ``lane_ingress``
     - ``ctx_bank``
   * - outline
     - 93.15 x 134.19 um
     - 119.02 x 134.19 um
   * - core area
     - 11,957 um2
     - 15,316 um2
   * - macros
     - 8 x 280.9 = 2,247 um2
     - 2 x 1,404.5 + 2 x 702.2 + 2 x 280.9 = 4,775 um2
   * - cells placed, without taps
     - 21,300
     - 15,392
   * - cell area with taps
     - 3,635 um2
     - 2,557 um2
   * - utilization at placement
     - 49.2%
     - 47.9%
   * - target after routing
     - 54%
     - 52%
   * - cell area left for the clock tree, hold buffers and repair
     - about 575 um2 (16%)
     - about 630 um2 (25%)

The macros are ``fakeram_256x128`` (16.72 x 84 um), ``fakeram_256x64``
(16.72 x 42 um) and ``fakeregfile_128x64`` (8.36 x 33.6 um). The height is
set by a bank's tallest column, a context macro above a staging macro (117.6
um), with room at each end for rows and halo. The ingress has the smaller
margin to its target.

Strip
~~~~~

The strip is 667.49 x 145.26 um. The partitions stand from y = 5.42 um to
139.61 um, and the 5.4 um on the south side and 5.6 um on the north side take
the top's pins and their buffers.

.. list-table::
   :header-rows: 1
   :widths: 60 20 20

   * - west to east
     - west edge (um)
     - width (um)
   * - core margin
     - 0
     - 10.04
   * - ``u_ingress``
     - 10.04
     - 99.85
   * - west channel (arbiters, selectors, context entry)
     - 109.89
     - 11.93
   * - ``u_bank0``
     - 121.82
     - 116.21
   * - channel 1
     - 238.03
     - 8.05
   * - ``u_bank1``
     - 246.08
     - 116.21
   * - channel 2
     - 362.29
     - 8.05
   * - ``u_bank2``
     - 370.33
     - 116.21
   * - channel 3
     - 486.54
     - 8.05
   * - ``u_bank3``
     - 494.59
     - 116.21
   * - east region (write merger, completion release, registers, AXI4 output
       registers)
     - 610.79
     - 46.66
   * - core margin
     - 657.45
     - 10.04

Channels between partitions are at most 12 um wide. Channels 1 to 3 hold
only the repeaters of the buses that cross them and their hold buffers (2 to
5% of their area at placement in run route-3), so they are 8.05 um wide, and
the east region, which held the merger's logic at 57% of its area at
placement in that run, takes the width they give up. The stock tap script
leaves the short rows beside macros and in the channels without taps, so the
floorplan places a tap at the start of every such row itself.

The top's own cells stand in seven regions around the partitions: the west
channel, channels 1 to 3 between the banks, the east region east of
``u_bank3``, and the rows north and south of the partitions. Each region is
held to 52% of its row area in standard cells after routing. That is the
bank's target, near which the partitions route (``ctx_bank`` at 49.4% in run
route-3), and a region has the same M1 to M5 for its own wiring as a
partition, since M6 and M7 above it carry the buses.

Macro placement
~~~~~~~~~~~~~~~

Every fakeram and fakeregfile pin is on the macro's left edge on M4. Macros
therefore stand in mirrored pairs about a common logic channel, and never back
to back, so that every pin edge faces logic. Macro origins sit on a 2.16 um
grid in y, where the rows (0.27 um) and the M4 tracks (0.048 um) meet, so
every memory pin lies on an M4 track. Each macro has a 1 um halo.

* In the ingress the eight lane buffer macros stand in three columns on a
  36.72 um pitch from the south edge. The west column (three macros, pins
  east) and the middle column (three, pins west) face each other across a
  12 um logic channel. The east column (two, pins west) faces the
  read-side logic west of it and leaves a 10.04 um strip to the east edge for
  the crossbar pins. The space above the columns takes the lane inputs.
  The columns hold three, three and two macros because three fit the height
  with the passages of the middle column. The macros go to the columns in
  name order, so lane 0's pair stands in the west column, lane 2's in the
  middle column, lane 1's pair is split between the two, and lane 3's pair
  stands in the east column, nearest the crossbar pins. No memory path was
  among the ingress's worst after the tree in runs route-3 and route-4 (the
  worst of route-4 were ``nd_ready`` to a clock gate's enable, +5.9 ps, and the
  event outputs), so the assignment stays as it is.
* In a bank the two columns of a context macro above a staging macro are
  mirrored about a logic channel of 10 um, with the west column 6.05 um
  from the west edge. The bitmap column (2 x 42 um) stands on the east edge
  at the top, pins west, and leaves the east edge below it (43 um) to the
  write bus pins.

.. list-table:: Partition pins
   :header-rows: 1
   :widths: 18 12 70

   * - level
     - edge
     - ports
   * - ``ctx_bank``
     - west, M4
     - ``xb_*``
   * - ``ctx_bank``
     - east, M4
     - ``wr_*``, ``ev_*``, ``lat_stage_max``, below the bitmap column
   * - ``ctx_bank``
     - south, M5
     - ``clk``, ``rst_n``, scan
   * - ``lane_ingress``
     - west, M4
     - ``lane_*``, above the west column
   * - ``lane_ingress``
     - north, M5
     - ``nd_*``
   * - ``lane_ingress``
     - east, M4
     - ``xl_*``
   * - ``lane_ingress``
     - south, M5
     - ``clk``, ``rst_n``, scan, ``lane_enable``, ``ev_*``,
       ``lat_grant_max``

The pins of the top are in Integration, section Port budgets.

Buses
~~~~~

Partitions route on M1 to M5. The top routes its signals on M2 to M7 and
keeps to M6 and M7 over the partitions, where the eastward buses run on M6.
Every third M7 track belongs to the chip. Repeaters stand only in the channels
and the east region, about 131 um apart. The buses, their track counts and the
partition port budgets derived from them are in Bus plan.


Power
-----

The partition grids use M1, M2 and M5 and expose M5 pins. The top adds M6
straps to join them, then M7 off the reserved tracks, and the chip's M8 and M9
grid. The top is fed at the chip's bump points on M9, and never at every strap.

The static drop is at most 3% on each rail, and the drops of the levels add.
We give 1% to each partition's own grid and 2% to the top. The top carries the
current of all five partitions along the 667 um strip from the bumps, while a
partition's grid carries only its own current over at most 134 um.

For the macros we take 3 mW per ``fakeram_256x128``, 2 mW per
``fakeram_256x64`` and 1.5 mW per two-port macro (estimates). That is 13 mW a
bank, 12 mW for the ingress and 64 mW for the block. Logic power is not known
yet. It will be measured by the power check on the activity of the
|run-workload| run, and the split will be judged then.


Verification
------------

The specification and two Murphi models come first. Their sizes, results and
every rule they settled are in Protocol models.

* The message model holds frames, context loads and retires, bursts,
  responses and completions, and ``m_axi_aresetn``. A message that a state
  does not expect is an error.
* The pipeline model is the bank's read-modify-write pipeline, cycle by
  cycle, with its memories, write-back and forwarding and only the stalls and
  bypasses stated here.
* Both run at the smallest size at which requests collide, and check
  ownership, data, order and deadlock.
* ``make -C model`` runs them outside CI. A model that runs longer than five
  minutes is cut down, and Protocol models then says what it leaves out.

These rules of the design come from the models:

* the top sends a context request only while it holds a context credit for
  the bank, and gets the credit back with the completion of that request (M4)
* every accepted LOAD sends a LOAD_DONE completion request, which clears the
  replaced command's mark in order (M2)
* a failed burst marks its tag only once the completions queued ahead of it
  have left (M1)
* only OK, RETIRED and SLOT_ERROR take the mark (M3)
* SLOT_ERROR and RETIRED completions wait behind the frames in staging (M5)
* a LOAD clears the tag's bitmap row (M6), and a staged frame keeps what its
  header check fixed (M7)
* credits and marks survive ``m_axi_aresetn``, and lost bursts mark their
  commands (M8, M9)
* a write-back that meets a read waits, and a read takes the newest result of
  its tag (P1, P2)
* no lock is needed (P3), and a context request takes effect in the order it
  is taken (P4)

Each counterexample is to become a bench case, as Protocol models describes.
The runs below hold those of M5, M6, M9 and P1 so far.

A reference model follows, and the testbench uses it as its scoreboard. The
self-checking top-level testbench is written from this specification by an
engineer other than the RTL's author. The partitions have no bench of their
own and are tested in place. Each run is one plusargs entry, and every run
prints the figures that belong to it (Interface, section Rates and latencies).

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - run
     - content
   * - |run-workload|
     - Four lanes at the specified rate over all banks, with mostly unaligned
       buffers. 400 full 1,024-byte data frames measure the frame rate. A
       second part sends 512-byte frames, short final frames and non-data
       frames. The run gives the activity for power.
   * - |run-one_bank|
     - 64 full frames on one bank, lanes at a dword every cycle, measure the
       bank's frame rate. Then frames on one bank with context loads,
       refused loads and retires queued behind them in every gap.
   * - |run-drain|
     - Every lane backs up behind a stalled ``m_axi_wready`` and the bank
       drains them, with ``cpl_ready`` throttled. Long W stalls in mid-burst
       on one bank. Then full-rate traffic on all banks.
   * - |run-same_tag|
     - 64-byte frames of one tag over four lanes, the largest command (64
       frames of 1,024 bytes), 128-byte frames with a short last frame,
       duplicates right behind their originals and an overrun, tags 0 and 4
       back to back behind a blocking frame with loads between them and a
       reload, and 16-byte one-frame commands behind a stalled port. Context
       loads every second cycle, several to one tag.
   * - |run-errors|
     - CRC errors, runts, a lost end marker, a doubled start marker, a
       1,100-byte frame, data frames without payload, non-data frames of many
       types and lengths, unknown tags, slot-rule breaks (unaligned offset,
       frame longer than F, offset of 64 x F, offsets near 2^32), overruns,
       duplicates, a frame after its command completed, 512-byte frames of a
       4 KB command, a short middle frame ended by RETIRE, a reloaded tag
       after a slot error, a load over a context with bits set, refused loads
       and retires, context requests back to back, and a random mix of good
       and bad traffic. Error responses on one of two interleaved commands in
       one bank, on a split burst, and in place of RETIRED and SLOT_ERROR.
       Short reads ended by RETIRE while their writes wait on the port, and a
       slot-rule break while the frame before it waits in staging.
   * - |run-context|
     - A load that replaces the tag of the frame just taken, a load right
       behind the frame that completes its tag, loads timed against lane
       requests for the same bank, short reads ended by RETIRE, loads every
       second cycle, loads queued behind one bank's frames, a load for a bank
       3 tag in the first cycle after a long ``rst_n`` and after a one-cycle
       ``rst_n``, with register reads in that cycle.
   * - |run-throttle|
     - Random ``m_axi_awready``, ``m_axi_wready``, ``cpl_ready`` and
       ``nd_ready`` with four banks, a random mix with errors, and one bank
       with long W stalls. Short non-data frames that use up the descriptors
       with ``nd_ready`` low, completions held by ``cpl_ready``, and a
       slot-rule break behind a staged frame.
   * - |run-events|
     - Events in both ``axil_clk`` phases and in adjacent cycles, from every
       bank in one cycle, completions in adjacent cycles, and counters read
       as they count. Every register and unmapped addresses, writes to
       read-only registers, CONTROL with its byte strobes, lanes disabled and
       a lane disabled in mid-frame, and accesses back to back.
   * - |run-resets|
     - ``rst_n`` alone in mid-burst with six or more responses owed, with a
       load, a lane frame and register reads in the first cycle after it,
       and again with completions waiting on the port and registers read
       during the reset. ``s_axil_aresetn`` alone with a read and a write in
       progress. ``m_axi_aresetn`` alone with four frames' responses owed and
       with bursts in flight on every bank. A one-cycle ``rst_n`` followed by
       a load for a bank 3 tag. ``rst_n`` alone, for one cycle and for 24,
       while an AW is held on the port with ``m_axi_awready`` low, then a new
       burst on the same ID.
   * - |run-tag_range|
     - On every bank, a load, a good data frame and two retires at indices
       just below ``TAGS_PER_BANK`` and from ``TAGS_PER_BANK`` up to 1,023.
       Indices out of range complete LOAD_REFUSED and their frames are
       counted in UNKNOWN_TAGS.
   * - |run-reset_aw|
     - ``rst_n`` pulses of one to three cycles whose sampling edge sweeps
       over the grant of a frame's first burst (and of a split frame's
       second), on four banks and lanes. No AW may be presented after that
       edge, and every burst presented before it ends with ``m_axi_wlast``.

AXI4 and AXI4-Lite handshake and protocol checks run in every run. Our own
scripts cover what the sign-off command does not measure. Each has a bad
input under ``tests/cases/`` and a make target that passes only when the
check fails on it.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - make target
     - check
   * - ``check-scan-LEVEL``
     - Traces every chain from ``scan_in`` to ``scan_out`` of the final
       netlist, through the partitions at the top, and shifts a seeded
       pattern through all chains in Icarus, with 100 ps from clock to
       output on every flop, so that the zero-delay clock trees do not race.
       Hold in shift is judged by sign-off's ``shift`` mode. Measured length
       and inversion must equal the traced ones, and the lengths must add up
       to the scan flops. Bad input: ``check-scan-case``, a cut chain link.
   * - ``check-reset-LEVEL``
     - Starts every flop unknown, holds the resets, and requires every
       control output to be 0 or 1 in each cycle after reset, on the RTL and
       then on the final netlist. On a netlist, reconvergent logic keeps an
       unknown that the reset has in fact cleared, so three seeding runs
       first force every flop to zeros, ones and a random pattern early in
       reset. Flops that end the reset at one value from every seed start
       known in the judged run, and all others stay unknown. Bad inputs:
       ``check-reset-case``, an ``init_done`` without reset in the RTL, and a
       bank netlist whose ``xb_init_done`` flop only holds its value.
   * - ``check-tag-range``
     - Builds the bench with ``SAS_RX_TAGS_PER_BANK`` defined as 256 and as
       1,024, the values that the sign-off bench does not build, and runs |run-tag_range| and
       |run-workload| at each. Bad input: ``check-tag-range-case``, a bank
       that keeps a tag count of its own.
   * - ``check-flat-timing``
     - Reads the three levels' final netlists and SPEFs into one OpenSTA
       session a mode and corner (func and shift, SS and FF), reports setup
       and hold, and times both latencies as register stages, c0 to c4 and
       r0 to r2, for every lane and bank. Bad input:
       ``check-flat-timing-case``, a stage register that does not exist.
   * - ``check-layout-LEVEL``
     - Utilization against 54% (ingress) and 52% (bank), SLVT share, clock
       skew and insertion delay, and at the top each region's utilization,
       the reserved M7 tracks, top wires below M6 inside a partition away
       from its pins, and the M6 demand over each partition, the wires read
       from the routed DEF. Bad inputs: ``check-layout-case``.
   * - ``check-floorplan-LEVEL``
     - |check_floorplan| on the placed design and the flow's settings
       (utilization, macros, channels, keep-outs, pin sides and layers, scan
       chains, routing layers and the reserved M7 tracks). CI runs it on the
       bank, and on a bank whose memory pins face the back of a macro
       (``check-floorplan-case``), where it must fail.

``make signoff`` runs the sign-off command at every level, partitions first,
and then all of these on the final layouts.

.. start of the run names

.. |run-workload| replace:: ``test=workload``
.. |run-one_bank| replace:: ``test=one_bank``
.. |run-drain| replace:: ``test=drain``
.. |run-same_tag| replace:: ``test=same_tag``
.. |run-errors| replace:: ``test=errors``
.. |run-context| replace:: ``test=context``
.. |run-throttle| replace:: ``test=throttle``
.. |run-events| replace:: ``test=events``
.. |run-resets| replace:: ``test=resets``
.. |run-tag_range| replace:: ``test=tag_range``
.. |run-reset_aw| replace:: ``test=reset_aw``
.. |check_floorplan| replace:: ``scripts/check_floorplan.tcl``

.. end of the run names
