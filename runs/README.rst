Runs
====

One line a run that decided something. Slack is at SS (0.63 V, 100 C) with
5% derates and the locked uncertainty, in ps. Placement runs are timed with
ideal clocks and estimated wires. Area is the standard-cell area of the
level in um2, macros excluded.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS
     - TNS
     - hold
     - overflow
     - DRC
     - area
     - record
   * - r01
     - tile, D = 4
     - synthesis
     - (met by the synthesis estimate)
     -
     -
     -
     -
     - 1,372
     - ``r01_first_synthesis.rst``
   * - r01
     - tile, D = 8
     - synthesis
     - -74 (ideal, unbuffered)
     -
     -
     -
     -
     - 1,622
     - ``r01_first_synthesis.rst``
   * - r02
     - tile, D = 8
     - global placement
     - +25.9
     - 0
     - not run
     - not run
     - not run
     - 1,517
     - ``r02_first_placement.rst``
   * - r02
     - block, D = 8
     - global placement
     - +35.5
     - 0
     - not run
     - not run
     - not run
     - 490
     - ``r02_first_placement.rst``
