Mutant survivors
================

The mutant check draws 30 mutants over all modules and 20 more in control logic at each level.
Every survivor of the first draws got a new bench part or, where it changes nothing that the
specification defines at the ports of ``sas_rx``, the reason below. Runs named here are
``signoff run --only mutants`` at each level on the bench of the commit that added the parts.

.. list-table::
   :header-rows: 1

   * - level
     - all
     - control
     - survivors left
   * - ctx_bank
     - 30 of 30
     - 17 of 20
     - 93, 94, 105
   * - lane_ingress
     - 29 of 30
     - 19 of 20
     - 19, 109
   * - sas_rx
     - 30 of 30
     - 19 of 20
     - 93 (27 of 30 before the new parts, with 14, 18 and 19 also left)

Survivors left, and why no port shows them:

- ctx_bank 93, ``bank_write_back.v``: the bitmap enable stuck on only adds reads. Bitmap read
  data is used only in the cycle after its own read, which an extra read cannot change.
- ctx_bank 94, ``bank_burst.v``: the reset term of the request bundle's clock gate. Only
  ``wr_cpl`` can keep a stale value, and only while ``wr_req`` is low. It is loaded whenever
  ``wr_req`` rises, and the merger reads it only with ``wr_req``.
- ctx_bank 105, ``bank_rmw.v``: ``~s4_complete`` stuck at 0 adds a write-back for a command that
  has just completed, whose context is invalid and is never read again before a load replaces
  it.
- lane_ingress 19, ``ingress_send.v``: the reset value of ``data_last`` is read only with
  ``data_is_data``, which the same reset clears, and both take 0 at the first edge after reset.
- lane_ingress 109, ``ingress_frame.v``: the CRC dword counted as payload lands in the bytes past
  the length in the last beat, which the specification leaves unspecified on ``nd_data``, and
  which go with strobes low on AXI. That last point was reasoned, not simulated.

At the top level the new parts catch 14, 18 and 19. The one left, 93, is ``s4_accept`` stuck at
1 in the same expression as ctx_bank 105 and only adds write-backs of unchanged or invalid
contexts. The figures of this table come from the landing checks run on a clean checkout of
commit 3c3a5d8.
