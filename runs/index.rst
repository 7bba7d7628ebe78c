Runs
====

One row a run that reached a stage worth keeping. Slack is at the slow corner (SS, 0.63 V,
100 C) with 5% OCV, 30 ps setup uncertainty and the memories' 10% derate, on ideal clocks before
the tree. Hold is not judged before the tree. Area is standard-cell area without taps, fill or
macros. Overflow and DRC count stay empty until a run reaches global and detailed routing.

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

Records:

- `place-1 and place-2 <place.rst>`_, the first placements and the top's reset and port fixes.
- `mutant survivors <mutants.rst>`_, the survivors of the mutant check and the reasons for those left.
