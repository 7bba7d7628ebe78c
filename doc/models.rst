Protocol models
===============

We model-check the receive protocol at two levels before its RTL. The first model,
``model/messages.m``, follows frames, context requests, bursts, write responses and
completions as messages between the lane side, the crossbar, the banks, the write merger,
the AXI fabric and the host. The second, ``model/bank_pipeline.m``, follows one bank's
read-modify-write pipeline clock by clock, with both single-port macros, the write queue
and the lock, valid and forwarding tables. Both are Murphi, checked by rumur (Debian
package ``rumur``). Every rule that the models had to settle is listed under `Decisions
and counterexamples`_ with the bench case that follows from it.

Running
-------

``make -C model`` (target ``all``) installs rumur with apt if it is missing, generates
each verifier, compiles it with ``cc -O2 -mcx16 -pthread`` and runs it on 4 threads. The
target fails when a model reports an error or a deadlock, or does not finish within
300 s. Output goes to ``build/model``.

``make -C model counterexamples`` turns off one rule at a time (the ``RULE_`` constants at
the top of each model), checks that the model then fails and writes the shortest trace to
``build/model/MODEL-RULE.trace``. These runs use one thread, so the search stays breadth
first. They take about two and a half minutes in all.

.. list-table:: Results (4 threads on a 15-core machine in use by other runs)
   :header-rows: 1

   * - model
     - states
     - rules fired
     - time
     - result
   * - ``messages``
     - 15,358,654
     - 57,355,862
     - about 130 s
     - no error, no deadlock
   * - ``bank_pipeline``
     - 1,918
     - 5,670
     - under 1 s
     - no error, liveness holds

Message model
-------------

The model takes the smallest system in which requests collide. That is three tags,
four-beat commands and two-place queues:

.. list-table::
   :header-rows: 1

   * - item
     - size in the model
   * - tags
     - model tags 0 and 1 in bank 0 (tags 0 and 4, say), model tag 2 in bank 1
   * - frame size F
     - 2 beats, so a command has 2 slots and at most 4 beats
   * - frames
     - 3 to bank 0, 1 to bank 1
   * - context requests
     - 2 LOADs and 1 RETIRE, all to tag 0
   * - staging
     - 2 frame slots per bank
   * - context completions held by a bank
     - 1
   * - merger queue of bursts and completions
     - 2 per bank
   * - W FIFO
     - 2 beats
   * - faults
     - one SLVERR response or one ``m_axi_aresetn`` pulse per run

Tag 0 takes every frame shape that matters: a full and a short frame in slot 0 and in
slot 1, and a misaligned frame for the slot rule. The three slot-rule breaks (misaligned,
longer than F, slot beyond the bitmap) make the same messages, so one stands for all. Its
LOADs ask for 3 beats (taken) or 5 beats (over 64 x F, refused). With an expected length
of 3, tag 0 reaches every case. That is a full command, a short final frame, a short
middle frame that only RETIRE can end, an overrun, a duplicate and a reload. Tags 1 and 2
hold one-frame commands from the start, so that tag 0 shares its bank with another
command and the merger serves two IDs.

A bank checks each header and context request in bus order and puts the result on its
ordered path. A staged frame carries its writes, and maybe the completion that follows
them. A context request carries its completion. The head of the path asks the merger for
a burst grant or a completion grant. Beats go to the W FIFO, and AW goes out with the
grant. The fabric takes W beats in AW order and answers each ID in order, OKAY or SLVERR.
The merger keeps one queue per bank of granted bursts and completions. A completion is
released to the host once it reaches the head. A message that a state does not expect is
an error, for example a beat with no granted burst or a B with no burst owed.

Ghost state follows every command (tag and load count). From it the model checks:

.. list-table::
   :header-rows: 1

   * - property
     - check
   * - ownership
     - the bitmap of a valid context holds exactly the slots its own command accepted. A
       duplicate is dropped only on a bit of its own command. A completion belongs to an
       ended command, once, and a replaced command gets none
   * - data
     - every W beat lands on a beat that an accepted frame of that command carries, once,
       and before the command's completion. A completion without a failed write has every
       accepted beat written. An OK completion covers the whole expected length, and its
       byte count equals the bytes accepted
   * - order
     - a completion is released only after every accepted frame of its command has its
       response. Completions of one bank reach the host in the order the bank made them.
       WRITE_ERROR is reported exactly for commands with a failed or lost write
   * - deadlock
     - every run ends in a quiescent state (nothing in flight). There every ended command
       has its completion, and no error mark is left that its open command does not own

Every run is finite, so a state with no move that is not quiescent is a deadlock.
Quiescent states loop on themselves. The model is therefore checked with rumur's
``stuck`` deadlock detection. This covers the short read that only RETIRE ends. The
RETIRED completion must arrive, and a lost response must turn into WRITE_ERROR rather
than a hang.

The model leaves out:

- the lane side (CRC, aborts, descriptors): frames arrive whole and good
- crossbar fairness and the one-load-between-frames rule, since only the order on the bank
  bus matters here
- ``rst_n``, and the ``m_axi_aresetn`` low time. The reset is one pulse, because nothing it
  holds off changes the outcome
- the per-beat credit round trip: a beat goes out when the W FIFO has a place. The FIFO
  bound under ``m_axi_wready`` stalls is left to the bench
- 4 KB splitting (one burst per frame), the merger's overlapped next grant, AXI handshakes
  and W ahead of AW, and byte alignment and strobes (one beat stands for one unit of a
  slot)
- round-robin fairness in the merger and on the completion stream
- more than one fault in a run. The SLVERR runs reach no state that a reset at the right
  moment does not also reach, because the merger keeps no record of why a burst failed,
  so one fault of either kind loses little. We ran the model once with two faults
  (``FAULTS: 2``). It found no error in 31,822,322 states and 297 s, which is too close to
  the limit for every run

We cut the first version (142 million states after 15 minutes, unfinished) to this size.
The cuts were AW at the grant, the beat placed straight into the merger, tags 1 and 2
preloaded, and the answered bursts leaving the queue head in the same step as their
response. The last cut commutes with every other step.

Pipeline model
--------------

The pipeline model has tags 0 and 4 (indexes 0 and 1 of bank 0, in one context macro and
one bitmap macro). It takes headers of 1, 2 and 3 or more payload beats, each with a free
outcome. The outcome is accepted or dropped, and whether or not the frame ends its
command. LOAD and RETIRE come to either tag. Every clock the crossbar puts one item into
the bank input register within the spacing rule. That means payload beats without a gap
after the header, an idle cycle after every last beat and every context request, and
context requests as often as every second cycle. Idle fields are undefined.

.. list-table:: Pipeline timing (cycle t: item in the bank input register)
   :header-rows: 1

   * - cycle
     - header
     - LOAD
     - RETIRE
   * - t (R)
     - reads both macros, lock set
     - valid set, writes both macros
     - valid cleared, reads the context (byte count)
   * - t+1 (O)
     - macro output registered
     -
     - macro output registered
   * - t+2 (C)
     - valid read, checks, update made, valid cleared if the command ends
     -
     - completion formed
   * - t+3 (W)
     - write-back of both macros if accepted
     -
     -

Each macro takes one access per cycle. A read has priority. A write that meets a read
waits in that macro's write queue, behind any older write. The queue drains one write in
each cycle with no read. In one cycle the order is queue head first, then the write-back
in W, then a LOAD's write. A read at R takes the value of its tag from the write-back in
W if there is one, else from the youngest queued write of the tag, else from the macro.

Instead of data values, every copy of a tag's context and bitmap (macro word, queue entry,
pipeline register) carries a flag that is set while it holds the newest value. The model
checks:

- a header's check, and a RETIRE's byte count, use the newest context and bitmap of the
  tag
- context accesses take effect in bus order
- no access is lost: two accesses never meet on a macro port without the queue, the
  queue never overflows, and a waiting context request is never pushed out
- the write queue never holds more than one write per macro
- liveness: from every state the queue drains, every lock is released and a waiting
  request is taken

The model leaves out the second macro of each kind (it only removes conflicts), the
staging macros (two-port), the write side and completions past their order, ``rst_n``
and the bitmap sweep (the model starts after it), and the values of the checks
themselves, which the message model covers.

Decisions and counterexamples
-----------------------------

Each rule below is on in the checked models. Counterexamples name the message model's
tags (0 and 1 in bank 0, 2 in bank 1), and bench cases name real tags. Turned off, each gives the counterexample
shown, which is also the bench case. Where a rule changes the interface specification,
the change is given.

Error marks
~~~~~~~~~~~

**M1. An error mark is set when the failed burst leaves the head of its bank's queue,
not when its response arrives.** The merger keeps one error mark per tag of each bank. A
SLVERR response, or a burst lost to ``m_axi_aresetn``, marks the burst's entry in the
per-bank queue. The tag's mark is set when that entry leaves the head, and the next
completion of that tag released from the queue takes it. We found this on the first run.
With the mark set at the response, a completion of the same tag still held ahead in the
queue picks up a later burst's error. Counterexample (as first specified): tag 0 breaks the slot
rule, so its SLOT_ERROR is queued. Tag 0 is reloaded, its new frame is accepted, and that
burst's response is lost to ``m_axi_aresetn`` while the SLOT_ERROR is still queued. The
old command then reports WRITE_ERROR and the new one loses its error.

*Bench:* hold ``cpl_ready`` low after a SLOT_ERROR on tag 4, reload tag 4, send one frame
and answer its burst with SLVERR, then release ``cpl_ready`` and RETIRE. We expect
SLOT_ERROR, then WRITE_ERROR.

**M2. Every accepted LOAD makes a completion request with status 7 (LOAD_DONE). It is
queued behind the frames already staged, and the top releases no beat for it.** When it
leaves the merger queue it clears the tag's error mark. Status 7 is not counted in
COMPLETIONS. Without it, a LOAD that replaces a valid context leaves the replaced
command's error mark behind, and the new command's completion reports WRITE_ERROR
although all its writes succeeded. Counterexample: LOAD tag 0, a 1-beat frame accepted,
LOAD tag 0 again, then the burst's response is lost to ``m_axi_aresetn``. The new command
then completes with WRITE_ERROR. *Specification change:* an accepted LOAD, which produced
no completion, now produces a completion request on the write bus, but still no beat on
``cpl_``.

*Bench:* load tag 8, accept one frame with AW held off, reload tag 8, answer the old
burst with SLVERR, then complete the new command. We expect OK, and no completion for
the old command.

**M3. Only the end of a command (OK, RETIRED, SLOT_ERROR) reports and clears the mark.
LOAD_REFUSED and NO_CONTEXT leave it alone.** Counterexample: a refused LOAD to tag 0 is
queued behind a frame whose burst is lost. If the refusal took the mark, the command's
later SLOT_ERROR would go out without WRITE_ERROR.

*Bench:* tag 0 open with one frame accepted, LOAD tag 0 with expected length 0, the
frame's burst gets SLVERR, then a misaligned frame on tag 0. We expect LOAD_REFUSED,
then WRITE_ERROR.

Context requests
~~~~~~~~~~~~~~~~

**M4. The top holds a context credit per bank. It takes one when it sends a context
request to the bank, and gets it back when it grants that bank a completion request with
status 1, 3, 4 or 7.** ``ctx_ready`` for a bank is low while it has no credit. The bank
holds as many context completions as there are credits, in bus order with its staged
frames. The model uses 1 credit, and we propose 2 so that short commands do not wait
for a LOAD. *Specification change:* ``ctx_ready`` depended on the bank's context-request
slot, but no bank port tells the top when that slot frees. RETIRE and refused LOADs can come
every second cycle while the write path waits on ``m_axi_wready``, so any fixed store in
the bank overflows. Counterexample (as first specified): two refused LOADs to bank 0, and the
second completion has no place. With M2 and no credit, two accepted LOADs give the same
counterexample.

*Bench:* hold ``m_axi_awready`` low with a burst pending on bank 0, and send refused LOADs
to bank 0 back to back. ``ctx_ready`` must drop after the second. After AW is released
every request completes once, in order.

**M5. SLOT_ERROR and RETIRED completions wait behind every frame already staged in their
bank.** The specification already says this, and the model confirms it is needed.
Counterexample: tag 1's frame completes its command (OK queued behind its writes). A
misaligned frame on tag 0 follows. If the SLOT_ERROR bypassed the staged frames, it would
reach the host before tag 1's OK, and before the writes of any tag 0 frame staged ahead
of it.

*Bench:* with AW held off, send tag 0 a short frame (accepted), then a misaligned frame.
SLOT_ERROR must follow the B response of the first frame's burst.

**M6. A LOAD clears the bitmap row of its tag.** Counterexample: LOAD tag 0, slot 0
accepted, LOAD tag 0 again. The new command sees the old bit and drops its own slot 0 as
a duplicate.

*Bench:* reload a tag and send the same slot again. It must be accepted.

**M7. The staged frame keeps the tag, address, command and completion fixed at its header
check.** The write side never reads the context again, so a LOAD that replaces the
context while frames are staged cannot redirect their writes. The model is built this
way, and it has no switch for this rule.

``m_axi_aresetn``
~~~~~~~~~~~~~~~~~

**M8. The merger's grant and credit state is in the ``rst_n`` domain.** The W FIFO and
the fabric's bursts are lost. The burst being granted when ``m_axi_aresetn`` falls keeps
getting credits, and its remaining beats are dropped. No new burst is granted while the
reset is low, but completion requests are. Counterexample: a burst is granted to bank 0,
the reset comes before its first beat, and the bank's beat then meets a merger that
expects none.

*Bench:* pulse ``m_axi_aresetn`` one cycle after ``wr_gnt`` of a 64-beat burst. The bank
must finish, the command must end with WRITE_ERROR, and the next command on that bank
must complete OK.

**M9. Every burst in the per-bank queues that has no response when ``m_axi_aresetn``
falls is marked failed.** Counterexample: tag 1's only frame is written, its completion is
queued, and the reset loses the response. The host then gets OK for lost data.

*Bench:* complete a one-frame command and pulse ``m_axi_aresetn`` after WLAST and before
BVALID. We expect WRITE_ERROR.

Pipeline
~~~~~~~~

**P1. A write-back that meets a read waits in the write queue.** Without the queue an
access is lost. Counterexample: tags 0 and 4 in bank 0, a 16-byte final frame on tag 4,
then a header on tag 0 three cycles later. Tag 4's write-back and tag 0's read need the
macros in the same cycle. With the queue, one entry per macro is ever used. The
specified depth of 2 is enough, and 1 would do.

*Bench:* that sequence, then RETIRE both tags. Both byte counts must include the frames.

**P2. A read at R takes the same tag's write-back from W.** Counterexample: a 16-byte
frame on tag 0, then a header on tag 0 three cycles later, is checked against the old
context and bitmap. A RETIRE three cycles after the frame counts the old bytes. The
queue forward (youngest queued write) never fires under the spacing rule. A queued
write always drains in the idle cycle before the next read, and the model passes without
the forward. The RTL may keep it or leave it out.

*Bench:* two 16-byte frames on one tag, slots 0 and 1, the second header three cycles
after the first. Then the same with a RETIRE in place of the second frame.

**P3. The lock is set when a header is read (R) and cleared when its write-back has left
W and its last beat is in staging.** As first specified, the lock is set at the check and
cleared at the last beat. A 16-byte frame stages its last beat before its check, so the
lock is never cleared. A 32-byte frame stages it in the cycle of the check, which leaves
the outcome to the priority of set over clear. Counterexample: a 16-byte frame on tag 0, then a LOAD to tag 0,
which waits for good. The next context request then finds the wait buffer full and is
lost. With P3, a context request meets a locked tag only when it arrives three cycles
after the header of a 16-byte frame of the same tag. It then waits one cycle. The model
also passes with the wait taken out, so the wait is not needed for correctness.

*Bench:* a 16-byte frame on tag 0 followed at once by LOAD tag 0, then another LOAD, with
the same for a 32-byte frame. All must complete and ``ctx_ready`` must come back.

**P4. A context request takes effect in the cycle it is taken.** LOAD sets valid and
writes both macros then. RETIRE clears valid and reads its byte count then. The count is
not taken two cycles later at C. Counterexample: a 16-byte frame on tag 0, RETIRE tag 0
three cycles later (it waits one cycle for the lock), and LOAD tag 0 two cycles after the
RETIRE. The LOAD takes effect before the RETIRE is checked, so the RETIRE invalidates
the new context. The two writes of a LOAD may leave in different cycles through the
queue, so the bitmap clear need not happen in the same cycle as the context write.

*Bench:* that sequence. We expect RETIRED with the frame's bytes, and the new command
must accept its first frame.
