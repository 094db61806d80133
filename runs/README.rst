dme runs
========

Each row is one run of the flow that decided something. Timing is setup at
SS (0.63 V, 100 C) in the func mode with 5% OCV and 34 ps of uncertainty;
before the clock tree the clocks are ideal. Hold is at FF once the tree
exists. Overflow is the global router's; a dash means the stage was not
reached. Each run's record, where it has one, is linked in the last column.

.. list-table::
   :header-rows: 1

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ps)
     - hold WNS (ps)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - S1
     - 060a5e1
     - synthesis
     - 
     - 
     - 
     - 
     - 
     - 6,623 (43,216 cells by unit)
     - `trial_placement`_
   * - P1
     - bd3b7b4
     - placement, padded pclk chain
     - +18.5
     - 0
     - 
     - 0 (estimate)
     - 
     - 22,542 with taps and macros, 53.7%
     - `trial_placement`_
   * - P2
     - P2_COMMIT
     - placement
     - +19.9
     - 0
     - 
     - 0 (estimate)
     - 
     - 22,542 with taps and macros, 53.7%
     - `trial_placement`_

.. _trial_placement: trial_placement.rst
