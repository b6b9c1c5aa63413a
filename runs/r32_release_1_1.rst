r32: release 1.1
================

Release 1.1 is commit ``8e185ce``. The release run was ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with an empty
``HOME`` and an empty build folder, in one go. It took 64.9
minutes on eight cores, while a dry run of ``.ci/run`` shared the machine
for its first 22 minutes. Every check passed.

.. code-block:: text

   SIGNOFF PASS merino_slice: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS merino_mac: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults
   checks: 14 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - slice-signoff, with the release bars
     - SIGNOFF PASS, 27 checks; goal 1 of 1 (cell area 1,877.3 um2 against
       at most 1,890); record 16 of 16 figures within their bounds of r31
     - 23.6 min, synthesis and layout included
   * - mac-signoff, with the release bars
     - SIGNOFF PASS, 29 checks; goals 2 of 2 (die area 51,038 um2 against
       at most 53,948); record 17 of 17 figures within their bounds
     - 29.6 min, layout included
   * - flat-timing
     - setup +19.2 ps at SS, hold +4.7 ps at FF in both modes; tile inputs
       at 10.1, 10.2, 50.9, 54.1 and 73.7 ps against budgets of 5 and 45 ps
     - 75 s
   * - clock-insertion
     - tile tree 168.0 ps, trunk 193.8 ps, the block level's flip-flops
       333.0 to 359.0 ps, 359.0 ps at every flip-flop, skew 26.2 ps
     - 20 s
   * - scan-shift
     - 66 chains, 35,436 flip-flops, 13,866 bits
     - 6 s
   * - scan-report
     - tile 108 of 2,180 links across leaf nets, 131 hold buffers; block
       level 20 of 490, 170 hold buffers
     - 3 s
   * - slvt-share
     - 10.0% of 190,901 cells
     - 1 s
   * - fourstate
     - no control output unknown after reset
     - 3 s
   * - check-floorplan
     - placed 58.4%, final 59.9% over both levels
     - 3 s
   * - handoff, check-handoff-paths
     - 19 files, no path of the build machine
     - 38 s
   * - check-models
     - worst arc 1.5 ps at SS, 0.9 ps at TT, 0.8 ps at FF
     - 175 s
   * - stack-timing
     - 36 of 36 pins abut; setup +221.1 ps at SS, hold +98.4 ps at FF
     - 3 s
   * - stack-seam
     - passed
     - 375 s

``signoff/pending`` is empty, so the release bars had no open item to
fail. Every figure lies within its bound of r31, whose figures
``runs/signoff.csv`` holds. ``runs/signoff_excerpts.rst`` shows the first
items of every check of the r31 runs, whose figures this run repeated.

The clone had no folder of locked files beside it, so ``lock`` had
nothing to compare there and read N/A. ``signoff lock`` in the working
tree of the same commit passed (7 locked files, no pending row beyond the
locked list), as did the ``lock`` check of both whole runs of r31 and of
the CI dry run.

Hand-off set
------------

The release's hand-off set is the output of ``make handoff`` in this run.
Its files are listed in the Integration notes under "Hand-off set". Apart
from the GDS, which records the date of its writing, every file is
byte-equal to the r31 build's, and the pin table to release 1.0's. The
first 16 digits of each file's SHA-256:

.. code-block:: text

   3668104ba5de8229  merino_mac.gds
   ea01b887e59e8f44  merino_mac.lef
   93811b547eb893a8  merino_mac.v
   80aacb25d3baf7e9  merino_mac.spef
   b62e8df0875e6b29  merino_mac_slow.lib
   08ab7bf3b3c8809b  merino_mac_typical.lib
   bad82d678ba947d7  merino_mac_fast.lib
   193f0bc53e866d32  merino_mac.func.sdc
   ad3f7fc6b61aae20  merino_mac.shift.sdc
   3ab9808d7d0f2895  merino_mac.pins.csv
   1aa55251cffb40c4  merino_slice.lef
   9118ca94d558be9a  merino_slice.v
   ee18dd9c79c2d3d2  merino_slice.spef
   5ba5bef88684d66d  merino_slice_slow.lib
   7d5ec7beb222cc4a  merino_slice_typical.lib
   89a27e8377b20e9b  merino_slice_fast.lib

Not checked
-----------

The release run does not redraw the pictures (``make pictures``), which
come from the r31 layouts. The limits of the model check and of the
margins' correlation stand as r29 and r31 list them. The CI run of the
released commit is the one that runs when this work lands. The dry run
of ``.ci/run`` on a clean clone of ``8e185ce``, with an empty ``HOME``,
passed 10 of 10 checks in 22.0 minutes.
