Interface
=========

``sas_rx`` has one clock input, three resets and seven interfaces. Four lanes
come in on the west edge. The AXI4 write master and the completion stream leave
on the east edge. The context port, the non-data frame output and the AXI4-Lite
registers are on the north edge. Everything is synchronous to ``clk``, and the
AXI4-Lite port runs on ``axil_clk``, which is ``clk`` with every second pulse
removed.

The sizing parameter ``TAGS_PER_BANK`` is 512. The values 256 and 1,024 are
also legal, and the rules below hold for each of them. It is set for the whole
block by the Verilog define ``SAS_RX_TAGS_PER_BANK``, since the banks are
hardened partitions that take no parameter from the top.

.. include:: specification.rst
   :start-after: .. start of the run names
   :end-before: .. end of the run names


Conventions
-----------

* A lane dword is 32 bits. The first byte of the frame stream in a dword is
  bits [31:24].
* A 128-bit beat on ``nd_data`` holds four dwords, and the earliest is in
  bits [127:96]. Stream byte k of a beat (k from 0 to 15) is in bits
  [127-8k:120-8k].
* AXI4 write data is little-endian. The byte for address A is
  ``m_axi_wdata[8*(A%16)+7:8*(A%16)]`` and its strobe is
  ``m_axi_wstrb[A%16]``.
* A transfer on a valid and ready pair takes place in a cycle in which both
  are high. The block's outputs keep valid high and the payload stable until
  ready. An input's valid must not depend on the block's ready.


Ports
-----

The budget is the delay outside the block, counted from the mean clock arrival
at the block's registers, and it applies to inputs and outputs alike. The
minimum delay is 0 ps. Every input is driven by ``BUFx4_ASAP7_75t_L`` and every
output drives 5 fF. In scan shift every port has a budget of 2.0 ns. Every
output is driven from registers, and no path runs from an input port to an
output port.

Clocks, resets and scan
~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 42 10

   * - port
     - dir
     - width
     - clock
     - reset behaviour
     - budget
   * - ``clk``
     - in
     - 1
     - 
     - Runs during every reset.
     - 1.0 GHz
   * - ``axil_clken``
     - in
     - 1
     - ``clk``
     - High in every second cycle, during resets too.
     - 450 ps
   * - ``rst_n``
     - in
     - 1
     - ``clk``
     - Core reset, active low, synchronous.
     - 450 ps
   * - ``m_axi_aresetn``
     - in
     - 1
     - ``clk``
     - AXI4 write master reset, active low, synchronous.
     - 550 ps
   * - ``s_axil_aresetn``
     - in
     - 1
     - ``axil_clk``
     - AXI4-Lite reset, active low, synchronous.
     - 900 ps
   * - ``scan_en``
     - in
     - 1
     - ``clk``
     - Low in functional mode.
     - 450 ps
   * - ``scan_in[11:0]``
     - in
     - 12
     - ``clk``
     - Ignored in functional mode.
     - 450 ps
   * - ``scan_out[11:0]``
     - out
     - 12
     - ``clk``
     - Of no meaning in functional mode.
     - 450 ps

Lane ports
~~~~~~~~~~

Lane i uses bit i of each one-bit vector and ``lane_data[32i+31:32i]``.

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 42 10

   * - port
     - dir
     - width
     - clock
     - reset behaviour
     - budget
   * - ``lane_valid[3:0]``
     - in
     - 4
     - ``clk``
     - Ignored while ``lane_ready`` is low.
     - 400 ps
   * - ``lane_data[127:0]``
     - in
     - 128
     - ``clk``
     - 
     - 400 ps
   * - ``lane_sof[3:0]``
     - in
     - 4
     - ``clk``
     - Marks the first dword of a frame.
     - 400 ps
   * - ``lane_eof[3:0]``
     - in
     - 4
     - ``clk``
     - Marks the last dword of a frame (the CRC dword).
     - 400 ps
   * - ``lane_ready[3:0]``
     - out
     - 4
     - ``clk``
     - Registered. Low from the first cycle after ``rst_n`` is sampled low
       until the top's stretched reset has ended.
     - 400 ps

Context port
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 42 10

   * - port
     - dir
     - width
     - clock
     - reset behaviour
     - budget
   * - ``ctx_valid``
     - in
     - 1
     - ``clk``
     - 
     - 450 ps
   * - ``ctx_tag[15:0]``
     - in
     - 16
     - ``clk``
     - Bank in [1:0], tag index in [15:2].
     - 450 ps
   * - ``ctx_data[127:0]``
     - in
     - 128
     - ``clk``
     - 
     - 450 ps
   * - ``ctx_ready``
     - out
     - 1
     - ``clk``
     - Registered. Low from the first cycle after ``rst_n`` is sampled low
       until the top's stretched reset has ended and every bank is
       initialized.
     - 450 ps

Non-data port
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 42 10

   * - port
     - dir
     - width
     - clock
     - reset behaviour
     - budget
   * - ``nd_valid``
     - out
     - 1
     - ``clk``
     - Low from the first cycle after ``rst_n`` is sampled low until the
       top's stretched reset has ended.
     - 450 ps
   * - ``nd_data[127:0]``
     - out
     - 128
     - ``clk``
     - 
     - 450 ps
   * - ``nd_last``
     - out
     - 1
     - ``clk``
     - 
     - 450 ps
   * - ``nd_lane[1:0]``
     - out
     - 2
     - ``clk``
     - 
     - 450 ps
   * - ``nd_ready``
     - in
     - 1
     - ``clk``
     - 
     - 450 ps

Completion port
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 42 10

   * - port
     - dir
     - width
     - clock
     - reset behaviour
     - budget
   * - ``cpl_valid``
     - out
     - 1
     - ``clk``
     - Low from the first cycle after ``rst_n`` is sampled low until the
       top's stretched reset has ended.
     - 550 ps
   * - ``cpl_data[31:0]``
     - out
     - 32
     - ``clk``
     - 
     - 550 ps
   * - ``cpl_ready``
     - in
     - 1
     - ``clk``
     - 
     - 550 ps

AXI4 write master
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 10 42 10

   * - port
     - dir
     - width
     - clock
     - reset behaviour
     - budget
   * - ``m_axi_awvalid``
     - out
     - 1
     - ``clk``
     - Low from the first cycle after ``m_axi_aresetn`` is sampled low
       until it is high again.
     - 550 ps
   * - ``m_axi_awready``
     - in
     - 1
     - ``clk``
     - 
     - 550 ps
   * - ``m_axi_awid[1:0]``
     - out
     - 2
     - ``clk``
     - The bank number.
     - 550 ps
   * - ``m_axi_awaddr[63:0]``
     - out
     - 64
     - ``clk``
     - 
     - 550 ps
   * - ``m_axi_awlen[7:0]``
     - out
     - 8
     - ``clk``
     - 
     - 550 ps
   * - ``m_axi_wvalid``
     - out
     - 1
     - ``clk``
     - Low from the first cycle after ``m_axi_aresetn`` is sampled low
       until it is high again.
     - 550 ps
   * - ``m_axi_wready``
     - in
     - 1
     - ``clk``
     - 
     - 550 ps
   * - ``m_axi_wdata[127:0]``
     - out
     - 128
     - ``clk``
     - 
     - 550 ps
   * - ``m_axi_wstrb[15:0]``
     - out
     - 16
     - ``clk``
     - 
     - 550 ps
   * - ``m_axi_wlast``
     - out
     - 1
     - ``clk``
     - 
     - 550 ps
   * - ``m_axi_bvalid``
     - in
     - 1
     - ``clk``
     - 
     - 550 ps
   * - ``m_axi_bready``
     - out
     - 1
     - ``clk``
     - While ``rst_n`` alone is low or the stretched reset lasts, and
       responses are owed, high except in the cycle after each response is
       taken.
     - 550 ps
   * - ``m_axi_bid[1:0]``
     - in
     - 2
     - ``clk``
     - 
     - 550 ps
   * - ``m_axi_bresp[1:0]``
     - in
     - 2
     - ``clk``
     - 
     - 550 ps

AXI4-Lite slave
~~~~~~~~~~~~~~~

Every port here is sampled and driven at ``axil_clk`` edges, which are the
``clk`` edges that follow a cycle with ``axil_clken`` high. While
``s_axil_aresetn`` is low, ``s_axil_awready``, ``s_axil_wready``,
``s_axil_arready``, ``s_axil_bvalid`` and ``s_axil_rvalid`` are low.

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 12 44 10

   * - port
     - dir
     - width
     - clock
     - meaning
     - budget
   * - ``s_axil_awvalid``, ``s_axil_awready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - Write address handshake.
     - 900 ps
   * - ``s_axil_awaddr[7:0]``
     - in
     - 8
     - ``axil_clk``
     - Byte address.
     - 900 ps
   * - ``s_axil_wvalid``, ``s_axil_wready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - Write data handshake.
     - 900 ps
   * - ``s_axil_wdata[31:0]``
     - in
     - 32
     - ``axil_clk``
     - 
     - 900 ps
   * - ``s_axil_wstrb[3:0]``
     - in
     - 4
     - ``axil_clk``
     - 
     - 900 ps
   * - ``s_axil_bvalid``, ``s_axil_bready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - Write response handshake.
     - 900 ps
   * - ``s_axil_bresp[1:0]``
     - out
     - 2
     - ``axil_clk``
     - Always OKAY.
     - 900 ps
   * - ``s_axil_arvalid``, ``s_axil_arready``
     - in, out
     - 1, 1
     - ``axil_clk``
     - Read address handshake.
     - 900 ps
   * - ``s_axil_araddr[7:0]``
     - in
     - 8
     - ``axil_clk``
     - Byte address.
     - 900 ps
   * - ``s_axil_rvalid``, ``s_axil_rready``
     - out, in
     - 1, 1
     - ``axil_clk``
     - Read data handshake.
     - 900 ps
   * - ``s_axil_rdata[31:0]``
     - out
     - 32
     - ``axil_clk``
     - 
     - 900 ps
   * - ``s_axil_rresp[1:0]``
     - out
     - 2
     - ``axil_clk``
     - Always OKAY.
     - 900 ps


Lane frames
-----------

A frame is 6 header dwords, P payload dwords (P from 0 to 256) and one CRC
dword. ``lane_sof`` marks the first header dword and ``lane_eof`` the CRC
dword. A source may present any pattern of ``lane_valid``, and each lane takes
at most one dword a cycle. The specified lane rate is 3 dwords in every 5
cycles.

.. list-table:: Header fields
   :header-rows: 1
   :widths: 10 12 30 48

   * - dword
     - bits
     - field
     - use
   * - 0
     - [31:24]
     - frame type
     - 0x01 is DATA. Every other value is a non-data frame (0x05 XFER_RDY,
       0x06 COMMAND, 0x07 RESPONSE and 0x16 TASK among them).
   * - 2
     - [1:0]
     - fill bytes
     - Number of bytes (0 to 3) at the end of the payload that are not data.
   * - 4
     - [31:16]
     - tag
     - Bank in [1:0], tag index in [15:2].
   * - 4
     - [15:0]
     - target port transfer tag
     - Carried, not used.
   * - 5
     - [31:0]
     - data offset
     - Byte offset of the payload in the command's buffer.

Every other header field is carried and not interpreted. The payload length
in bytes is 4P minus the fill bytes, and 0 when P is 0.

The CRC is CRC-32 with polynomial 0x04C11DB7 and initial value 0xFFFFFFFF. It
runs over every header and payload dword, each fed from bit 31 down, with no
reflection. The CRC dword is the bitwise inverse of the final register.

Checks
~~~~~~

The lane applies these checks to each frame in this order, and the first that
matches decides.

.. list-table::
   :header-rows: 1
   :widths: 6 54 22 18

   * - order
     - condition
     - outcome
     - counter
   * - 1
     - Abort. The frame reaches 263 dwords without ``lane_eof`` on the 263rd,
       or a ``lane_sof`` arrives before the frame's ``lane_eof``.
     - Frame dropped. After the 263rd dword the lane discards input up to the
       next ``lane_sof``. A ``lane_sof`` dword always starts a new frame,
       also where it would be the 263rd dword of the one before.
     - ABORTS
   * - 2
     - Runt. ``lane_eof`` comes with fewer than 7 dwords in the frame.
     - Frame dropped.
     - CRC_ERRORS
   * - 3
     - The CRC dword does not match.
     - Frame dropped.
     - CRC_ERRORS
   * - 4
     - A DATA frame with a payload length of 0.
     - Frame dropped.
     - ABORTS
   * - 5
     - None of the above. The frame is good.
     - DATA to bank ``tag[1:0]``, others to ``nd_``.
     - FRAMES_GOOD

Every frame counts once, in exactly one of FRAMES_GOOD, CRC_ERRORS and ABORTS.
A DATA frame of more than 1,024 payload bytes needs more than 263 dwords, so
the first rule covers it. Dwords outside a frame (no ``lane_sof`` since the
last ``lane_eof`` or abort) are taken and discarded without a count.

Frames leave a lane in arrival order. A dropped frame is always the newest in
its lane, and it gives back its descriptor and buffer space at once.

Lane ready
~~~~~~~~~~

``lane_ready[i]`` is low in each of these cases:

* from the first cycle after ``rst_n`` is sampled low until the top's
  stretched reset has ended (section Resets)
* while CONTROL disables lane i
* when the lane buffer might not hold another dword
* outside a frame (between frames, or while discarding) when none of the
  lane's descriptors is free

Each lane has 4 descriptors and a buffer of 128 beats of 16 bytes. A descriptor
is reserved when a ``lane_sof`` dword is taken and freed when its frame has
left the lane. A non-data frame has left its lane when its last beat has
entered the four-beat output queue of ``nd_``. The header is kept in the
descriptor. Payload is packed four dwords to a beat and every frame starts on a
new beat. Because ``lane_ready`` is registered, it may drop while up to 4 dword
places remain, but the lane never takes a dword that it cannot store.

A lane disabled in mid-frame stalls, and the frame is not aborted. Frames
already in its buffer are still sent.


Non-data packets
----------------

A good non-data frame leaves on ``nd_`` as one packet of beats.

.. list-table::
   :header-rows: 1
   :widths: 14 22 22 22 20

   * - beat
     - [127:96]
     - [95:64]
     - [63:32]
     - [31:0]
   * - 0
     - header dword 0
     - header dword 1
     - header dword 2
     - header dword 3
   * - 1
     - header dword 4
     - header dword 5
     - payload length in bytes
     - zero
   * - 2 onwards
     - payload, 16 stream bytes a beat
     - 
     - 
     - 

There are ceil(length/16) payload beats. Bytes past the length in the last beat
are unspecified. ``nd_last`` is high on the final beat, which is beat 1 for a
frame without payload. ``nd_lane`` is the lane the frame came in on and stays
constant over the packet. A packet is never interleaved with another.


Context requests
----------------

Firmware starts a command with a LOAD and may end it with a RETIRE. Both go
through the context port to bank ``ctx_tag[1:0]`` at tag index
``ctx_tag[15:2]``. The index must be below ``TAGS_PER_BANK``, so at 512 the tag
is below 2,048.

.. list-table:: ``ctx_data`` fields
   :header-rows: 1
   :widths: 14 26 60

   * - bits
     - field
     - meaning
   * - [63:0]
     - base
     - Byte address of the command's buffer, of any alignment.
   * - [95:64]
     - expected length
     - Bytes that the command will receive.
   * - [98:96]
     - size code c
     - The frame size F is 64 << c, so c from 0 to 4 gives 64, 128, 256, 512
       and 1,024 bytes.
   * - [123:99]
     - reserved
     - Ignored.
   * - [127:124]
     - opcode
     - 0 LOAD, 1 RETIRE. Every other opcode is refused.

A RETIRE uses only the opcode and the tag.

* An accepted LOAD writes the context (valid, byte count 0) and clears the
  tag's bitmap row. It makes no completion on ``cpl_``. A LOAD to a tag with a
  valid context replaces it, and the replaced command gets no completion.
* A LOAD is refused when the tag index is out of range, c is above 4, the
  expected length is 0, or the expected length exceeds 64 times F. A refusal
  leaves the context as it was and makes a LOAD_REFUSED completion with byte
  count 0.
* A RETIRE ends the command at once. Its completion has status RETIRED and the
  bytes received so far, and the context is invalidated. A RETIRE to an
  invalid context makes a NO_CONTEXT completion with byte count 0. A RETIRE to
  an out-of-range index, and any other opcode, makes a LOAD_REFUSED completion
  with byte count 0.

``ctx_ready`` is one register and depends on neither ``ctx_valid`` nor
``ctx_tag``. It is high when the port's one-entry input register is free, the
top is out of its stretched reset and every bank is initialized (STATUS reads
0x1F). After it takes a request it is low for at least one cycle, so the port
takes at most one request every second cycle. A request offered in the first
cycle after ``rst_n`` ends waits for ``ctx_ready`` and is never lost.

A request waits in the input register until its bank can take it. The top
holds two context credits for each bank. Each request sent to the bank takes
one, and it comes back when the write merger takes the bank's completion of
that request, which an accepted LOAD also has inside the block. That
completion follows the bank's earlier bursts. A bank whose completions wait
behind bursts that cannot be granted (while ``m_axi_awready`` is held low, for
example) takes no more than two context requests, and the request behind them
in the input register then waits too, whatever its bank. While ``cpl_ready`` is
low the completion queues fill, context credits stop coming back and
``ctx_ready`` stays low, so completions must be taken without waiting for
``ctx_ready``.


Data frames in a bank
---------------------

The bank keeps for each tag a context (valid, base, expected length of at
most 65,536 bytes, size code, received byte count) and a bitmap of 64 bits,
one for each slot of F bytes. A data frame with offset O and length L is in
slot s, which is O divided by F and rounded down. The bank checks it in this
order.

.. list-table::
   :header-rows: 1
   :widths: 6 40 30 14 10

   * - order
     - condition
     - outcome
     - counter
     - completion
   * - 1
     - Tag index out of range, or context not valid.
     - Dropped.
     - UNKNOWN_TAGS
     - none
   * - 2
     - Slot rule broken. O mod F is not 0, or L exceeds F, or s is 64 or more.
     - Dropped. The command ends and the context is invalidated.
     - SLOT_ERRORS
     - SLOT_ERROR
   * - 3
     - Overrun. O + L exceeds the expected length, summed in 33 bits without
       wrap.
     - Dropped.
     - OVERRUNS
     - none
   * - 4
     - Duplicate. Bitmap bit s is already set.
     - Dropped.
     - DUPLICATES
     - none
   * - 5
     - Accepted.
     - Bit s set, L added to the byte count.
     - 
     - OK when the count reaches the expected length

A frame shorter than F that does not reach the expected length is accepted as
a possible end of a short transfer. The command then waits for more frames or
for a RETIRE. When the byte count reaches the expected length, the context is
invalidated and the OK completion follows the frame's last write. A
SLOT_ERROR completion carries the bytes received before the breaking frame.

An accepted frame writes byte n of its payload (n from 0 to L-1) at address
base + O + n, with strobes on exactly those bytes. A dropped frame writes
nothing.


Completions
-----------

Every completion is one 32-bit beat on ``cpl_``.

.. list-table:: ``cpl_data`` fields
   :header-rows: 1
   :widths: 14 26 60

   * - bits
     - field
     - meaning
   * - [11:0]
     - tag
     - The tag index in [11:2] and the bank in [1:0]. For a request refused
       with an index of 1,024 or more this is ``ctx_tag[11:0]``.
   * - [14:12]
     - status
     - See the table below.
   * - [31:15]
     - byte count
     - 17 bits.

.. list-table:: Status codes
   :header-rows: 1
   :widths: 8 18 52 22

   * - code
     - name
     - cause
     - byte count
   * - 0
     - OK
     - The byte count reached the expected length, and every write of the
       command was answered OKAY.
     - expected length
   * - 1
     - RETIRED
     - A RETIRE ended the command.
     - bytes received
   * - 2
     - SLOT_ERROR
     - A frame broke the slot rule.
     - bytes received before it
   * - 3
     - LOAD_REFUSED
     - A refused LOAD, an out-of-range RETIRE or an unknown opcode.
     - 0
   * - 4
     - NO_CONTEXT
     - A RETIRE to an invalid context.
     - 0
   * - 5
     - WRITE_ERROR
     - Replaces OK, RETIRED or SLOT_ERROR when a write of the command had a
       response other than OKAY, or was lost to ``m_axi_aresetn``.
     - as for the status it replaces

Codes 6 and 7 never appear on ``cpl_``. A completion with OK or RETIRED means
that every byte the command accepted has been written with an OKAY response.
WRITE_ERROR is given only when a write of the command had a response other
than OKAY, or when some byte that the command accepted was never written with
an OKAY response.

Completions of one bank leave in the order the bank made them, and a
completion leaves only after every write that its bank sent before it has its
B response. The order between banks is given in section Where requests meet.


AXI4 writes
-----------

* AWSIZE is 16 bytes and AWBURST is INCR. Both are fixed and are not ports.
* ``m_axi_awid`` is the bank. ``m_axi_awaddr`` is 16-byte aligned and
  ``m_axi_awlen`` is the number of beats less one.
* An accepted frame is written as one burst, or as two where it crosses a
  4 KB boundary. No burst crosses a 4 KB boundary, and a 1,024-byte frame at
  an unaligned address takes 65 beats, so ``m_axi_awlen`` is at most 64.
* W beats follow AW order, one burst after another, without interleaving.
  A burst's first W beat is never presented before its AW, and
  ``m_axi_wlast`` marks its final beat.
* The fabric returns one response for each burst, in order for each ID, and
  never a response for an ID with nothing outstanding.
* A response other than OKAY (``m_axi_bresp`` not 0) marks the burst's
  command, whose completion then has status WRITE_ERROR, and counts in
  WRITE_ERRORS.
* ``m_axi_awready`` and ``m_axi_wready`` may stall for any time. No beat is
  lost, and the bank behind a stall stops.


Registers
---------

The registers are 32 bits wide at word-aligned byte addresses, and bits [1:0]
of the address are ignored. Every response is OKAY. A read's data is loaded at
the first ``axil_clk`` edge after the edge that accepts it, and
``s_axil_rvalid`` is high from that same edge. A read of an unmapped
address returns 0. A write to an unmapped address or to a read-only register
is ignored. A write changes only the bytes whose ``s_axil_wstrb`` bit is high.

.. list-table::
   :header-rows: 1
   :widths: 10 18 10 14 48

   * - address
     - name
     - access
     - reset
     - bits
   * - 0x00
     - ID
     - RO
     - 0x53520100
     - Identification.
   * - 0x04
     - CONTROL
     - RW
     - 0x0000000F
     - [3:0] lane enable, 1 lets lane i take dwords. [31:4] read 0.
   * - 0x08
     - STATUS
     - RO
     - live
     - [4] core out of reset (the top's stretched reset has ended). [3:0]
       bank k initialized (``xb_init_done``), read as 0 while [4] is 0.
       [31:5] read 0.
   * - 0x0C
     - LATENCY
     - RO
     - 0
     - [3:0] longest staging latency seen, [11:8] longest grant latency seen,
       in cycles, over all banks and lanes. Other bits read 0.
   * - 0x10
     - FRAMES_GOOD
     - RO
     - 0
     - Good frames on all lanes, data or not.
   * - 0x14
     - CRC_ERRORS
     - RO
     - 0
     - CRC failures and runts.
   * - 0x18
     - ABORTS
     - RO
     - 0
     - Aborted frames and DATA frames without payload.
   * - 0x1C
     - DUPLICATES
     - RO
     - 0
     - Data frames dropped as duplicates.
   * - 0x20
     - OVERRUNS
     - RO
     - 0
     - Data frames dropped as overruns.
   * - 0x24
     - UNKNOWN_TAGS
     - RO
     - 0
     - Data frames dropped for an unknown tag.
   * - 0x28
     - SLOT_ERRORS
     - RO
     - 0
     - Data frames that broke the slot rule.
   * - 0x2C
     - WRITE_ERRORS
     - RO
     - 0
     - B responses other than OKAY.
   * - 0x30
     - COMPLETIONS
     - RO
     - 0
     - Completion beats taken on ``cpl_``.

CONTROL is reset by ``s_axil_aresetn``. A new lane enable reaches
``lane_ready`` at the latest 4 ``clk`` cycles after the write response is
presented.

The event counters and LATENCY run on ``clk`` and are reset by ``rst_n``. A
counter is 32 bits and wraps, and every event counts, so several in one cycle
add up. An event taken while ``rst_n`` or the stretched reset acts may or may
not be counted. A read returns the whole value that the counter held in one
``clk`` cycle, the cycle that ends at the ``axil_clk`` edge that loads the read
data. An event in that cycle or later is returned by the next read. COMPLETIONS
and WRITE_ERRORS take their event through one more register, because their
events come straight from port handshakes. A completion beat taken on ``cpl_``
in cycle c, or an error response taken on B in cycle c, is therefore held by
the counter from cycle c + 2 on.


Resets
------

Each reset may come alone, at any time, and may be as short as one cycle of
its clock (one ``axil_clk`` edge for ``s_axil_aresetn``). No port takes a
transfer while the logic behind it is in reset. A transfer offered in the first
cycle after a reset ends is either taken correctly or held off by its ready,
and it is never taken and lost. The top's stretched reset ends at the 17th
``clk`` edge after the edge that samples ``rst_n`` high. ``lane_ready`` of each
enabled lane rises at that edge.

.. list-table::
   :header-rows: 1
   :widths: 16 44 40

   * - reset
     - while low
     - after it ends
   * - ``rst_n``
     - From the first cycle after ``rst_n`` is sampled low, ``lane_ready``,
       ``ctx_ready``, ``nd_valid`` and ``cpl_valid`` are low and the event
       counters, STATUS and LATENCY read 0. A packet on ``nd_`` is cut
       without ``nd_last``, and a completion on ``cpl_`` is withdrawn. A
       burst whose AW was presented is finished with ``m_axi_wlast`` on its
       last beat. Beats whose data was still held in the W path go out as
       they are, and every beat whose data was lost goes at
       ``m_axi_wstrb`` 0, so once a beat of the burst has gone with strobes
       low, the rest do too. No new AW is presented. Every response owed is
       taken (``m_axi_bready`` in section Ports). CONTROL and the AXI4-Lite
       port are not affected.
     - ``lane_ready``, ``ctx_ready``, ``nd_valid`` and ``cpl_valid`` stay low
       until the stretched reset has ended. Every context is invalid, so
       frames of earlier commands are dropped as unknown tags, and commands
       in flight get no completion. ``ctx_ready`` rises once every bank is
       initialized (STATUS reads 0x1F).
   * - ``m_axi_aresetn``
     - From the first cycle after ``m_axi_aresetn`` is sampled low,
       ``m_axi_awvalid`` and ``m_axi_wvalid`` are low. Every burst granted
       before the reset and not yet answered is lost, and the beats that it
       still has are dropped inside the block. The banks go on, and the
       bursts they send while the reset is low are dropped in the same way.
       The lanes, the context port, ``nd_`` and ``cpl_`` go on.
     - The master starts afresh, and AW may be presented in the first cycle
       after the reset ends. Every command with a lost burst completes with
       WRITE_ERROR. Other commands are not affected. WRITE_ERRORS does not
       count lost bursts.
   * - ``s_axil_aresetn``
     - The AXI4-Lite ready and valid outputs are low, and a transaction in
       progress is dropped. CONTROL returns to 0x0000000F, so every lane is
       enabled.
     - Everything else goes on, and the counters keep their values.

When ``rst_n`` and ``m_axi_aresetn`` are low together, every burst is dropped
and the master starts afresh with the rest of the core.


Where requests meet
-------------------

Context requests, frames and completions of one bank are handled in the order
in which they reach the bank. The table gives the outcome wherever requests
can meet on one address or resource.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - case
     - outcome
   * - Two lanes with frames for one bank.
     - The bank's arbiter grants them round-robin, a whole frame at a time,
       and never interleaves two frames. The order between the lanes is free.
       Frames of one lane reach the bank in arrival order.
   * - Frames of one command on two lanes.
     - The bank checks them in the order they reach it. If both cover one
       slot, the first is written and the second is dropped as a duplicate,
       and which comes first is free.
   * - Headers of one tag back to back on one bank.
     - Each header is checked against the context and bitmap as left by
       every earlier header and context request on that bank, including
       updates not yet written back.
   * - A context request and a lane request for one bank in one cycle.
     - A context request goes to a bank only between two frames, and at most
       one between two frames. If none has gone since the bank's last frame,
       the context request goes first and delays the lane's grant by at most
       two cycles. Otherwise the lane goes first. At the ports the order
       between a request and a frame that arrive at about the same time is
       free, and the outcome is that of one of the two orders.
   * - Context requests for two banks.
     - The port holds one request at a time. A request whose bank has no
       context credit stays in the input register, and ``ctx_ready`` stays
       low, so a request for another bank waits behind it. Requests to one
       bank take effect in the order the port took them.
   * - A context request against a frame of the same tag.
     - The bank takes them in the order they reach its bus, and a context
       request never reaches it in the middle of a frame. A frame that comes
       first is checked against the old context and writes to the old
       buffer, and if it completes the old command, that completion is sent.
       A LOAD then installs the new command with byte count 0 and a clear
       bitmap row. A frame that comes after the LOAD is checked against the
       new context.
   * - A LOAD that replaces a command whose writes are still unanswered.
     - The replaced command gets no completion. Its writes still go out, and
       the new command's status reflects the responses to its own writes
       only, even when an error response of the replaced command comes
       after the LOAD.
   * - A RETIRE against staged frames.
     - The RETIRE is ordered behind every frame of its bank already accepted
       into staging. Its byte count includes every frame of the command
       accepted before it, and its completion leaves after all writes that
       the bank sent before it are answered. Frames of the tag that arrive
       after it are dropped as unknown tags.
   * - A slot-rule break against staged frames.
     - The SLOT_ERROR completion is queued behind every frame already in
       staging on that bank, and leaves after their writes are answered.
   * - Completions against write responses.
     - A completion leaves only after every write that its bank sent before
       it is answered, so its status already holds every error of its
       command. An error response marks a command only once every completion
       of its bank that was queued before the failed burst has left, so a
       completion of the same tag queued ahead of the burst never takes it.
   * - ``m_axi_aresetn`` against completions that wait for writes.
     - The lost bursts count as answered with an error. The waiting
       completions leave, with WRITE_ERROR for commands that had a lost burst
       and unchanged for the others.
   * - Completions of two banks.
     - Round-robin among the banks with a completion ready, so one that is
       ready waits for at most one of each other's. Which goes first is free.
   * - Non-data packets of two lanes.
     - Round-robin by packet among the lanes with a packet ready, so one that
       is ready waits for at most one of each other's. Which goes first is
       free. Packets are never interleaved, and within a lane they leave in
       arrival order.
   * - An AXI4-Lite read of a counter as it counts.
     - The read returns the value of one ``clk`` cycle, never a mix of two.
       A later read never returns less, until the counter wraps or ``rst_n``
       clears it.
   * - Several events in one cycle.
     - Each counts.
   * - A read and a write of CONTROL at about the same time.
     - A read accepted after a write's response has been presented returns
       the written value. A read accepted earlier may return the old value.


Rates and latencies
-------------------

The bench prints each figure on a line ``FIGURE name value``. The limits are
the specification's.

The two frame rates are measured from deliveries. A full 1,024-byte data
frame counts as delivered at the W handshake of the last beat of its last
burst. A figure is the time from the eighth delivery of its run to the last,
divided by the number of frames delivered after the eighth, and every frame
offered must have been delivered.

.. list-table::
   :header-rows: 1
   :widths: 22 14 50 14

   * - figure
     - run
     - measured as
     - limit
   * - ``frame_cycles``
     - |run-workload|
     - 100 full frames on each lane, offered at 3 dwords in every 5 cycles,
       with the lanes starting a quarter of a frame apart. The frames belong
       to commands of one to eight frames on random banks, and about three
       buffers in four are unaligned. The fabric never stalls AW or W and
       answers each burst 2 to 24 cycles after its last beat.
     - at most 110
   * - ``bank_frame_cycles``
     - |run-one_bank|
     - 64 full frames for one bank, in sixteen commands of four frames on
       aligned buffers. Every lane offers a dword in every cycle, and the
       lanes start a quarter of a frame apart. The fabric answers each burst
       1 to 6 cycles after its last beat.
     - at most 66
   * - ``staging_latency_cycles``
     - every run
     - LATENCY[3:0], read at the end of the run. It is the longest time from
       a payload beat's read address at the lane buffer to its write into
       the bank's staging buffer.
     - at most 6
   * - ``grant_latency_cycles``
     - every run
     - LATENCY[11:8], read at the end of the run. It is the longest time from
       the first cycle in which the crossbar could grant a lane's request
       (request seen, bank free, a staging credit held, bank initialized) to
       the cycle in which the lane's grant register is high.
     - at most 4

Every frame of these runs must also be written and completed as specified
above.
