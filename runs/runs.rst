Runs
====

One row per run that decided something. Slack figures are at the slow
corner (SS, 0.63 V, 100 C) with 5% OCV and the specification's uncertainty,
unless the record says otherwise. Cell counts exclude fill and taps.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold (ps)
     - overflow
     - DRC
     - cells
     - area (um2)
     - record
   * - S1
     - echo_partition, ``LANES = 2``
     - synthesis
     - -105 (estimate)
     - -2,104
     -
     -
     -
     - 13,350
     - 3,439
     - sizing_
   * - S1
     - cascavel, ``LANES = 2``
     - synthesis
     - -581 (estimate)
     - -69,264
     -
     -
     -
     - 13,134
     - 4,381
     - sizing_
   * - S2
     - echo_partition, ``LANES = 3``
     - synthesis
     - -56 (estimate)
     - -1,164
     -
     -
     -
     - 19,945
     - 5,189
     - sizing_
   * - S2
     - cascavel, ``LANES = 3``
     - synthesis
     - -74 (estimate)
     - -1,662
     -
     -
     -
     - 13,436
     - 4,434
     - sizing_

.. _sizing: sizing.rst
