r38: release 1.2
================

Release 1.2 is commit ``ead1048``. The release run was ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with an empty
``HOME``, an empty build folder and a copy of the locked files beside the
clone, in one go. It took 94.8 minutes on eight cores, while a dry run of
``.ci/run`` on another clean clone of the same commit shared the machine
for its first 18 minutes. Every check passed.

.. code-block:: text

   SIGNOFF PASS merino_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS merino_mac: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS merino_slice_g1067: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS merino_mac_g1067: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: 17 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - slice-signoff, with the release bars
     - SIGNOFF PASS, 28 checks; goal cell area 1,875.8 um2 (at most
       1,890); record 16 of 16 within their bounds of r37; setup +154.9
       ps, hold +12.1 ps at 1111 ps; 3.836 mW
     - 18.5 min, synthesis and layout included
   * - mac-signoff, with the release bars
     - SIGNOFF PASS, 30 checks; goals 160 MAC per cycle and die area
       51,038 um2; record within its bounds; setup +196.1 ps, hold +10.6
       ps; 63.57 mW, IR drop 0.87%
     - 28.7 min, layout included
   * - slice-signoff-g1067, with the release bars
     - SIGNOFF PASS, 28 checks; goals cell area and period 0.9375 ns;
       record within its bounds; setup +28.2 ps, hold +12.1 ps at 937.5
       ps; 4.514 mW
     - 13.8 min
   * - mac-signoff-g1067, with the release bars
     - SIGNOFF PASS, 30 checks; goals as at 900 MHz and period 0.9375 ns;
       record within its bounds; setup +22.6 ps, hold +10.6 ps; 74.68 mW,
       IR drop 1.02%
     - 22.9 min
   * - flat-timing, at 937.5 ps
     - setup +22.0 ps at SS, hold +5.3 ps at FF in both modes; tile
       inputs at 8.6, 11.5, 56.9, 56.9 and 64.1 ps against budgets of 5
       and 45 ps
     - 46 s
   * - flat-timing-900, at 1111 ps
     - setup +195.5 ps at SS, hold +5.3 ps at FF in both modes; the same
       input arrivals
     - 50 s
   * - clock-insertion
     - tile tree 170.0 ps, trunk 191.9 ps, the block level's flip-flops
       333.0 to 360.2 ps, 360.2 ps at every flip-flop, skew 27.2 ps
     - 15 s
   * - scan-shift
     - 66 chains, 35,436 flip-flops, 13,866 bits
     - 4 s
   * - scan-report
     - tile 109 of 2,180 links across leaf nets, 156 hold buffers; block
       level 20 of 490, 217 hold buffers
     - 2 s
   * - slvt-share
     - 12.5% of 192,191 cells
     - 1 s
   * - fourstate
     - no control output unknown after reset
     - 2 s
   * - check-floorplan
     - placed 58.3%, final 59.9% over both levels
     - 2 s
   * - handoff, check-handoff-paths
     - the hand-off set with the 900 MHz mode constraints, no path of the
       build machine
     - 29 s
   * - check-models
     - worst arc 1.6 ps at SS, 0.9 ps at TT, 0.9 ps at FF
     - 144 s
   * - stack-timing, at 937.5 ps
     - 36 of 36 pins abut; setup +179.4 ps at SS, hold +93.5 ps at FF
     - 2 s
   * - stack-seam
     - passed
     - 357 s

``signoff/pending`` is empty, so the release bars had no open item to
fail. Every equivalence check of this run proved all its compare points;
in r37 the grade's tile run had left 119 of them to random simulation. Every figure of the four runs lies within its bound of r37, whose
figures ``runs/signoff.csv`` holds, and ``lock`` compared the locked
files in each run. ``runs/signoff_excerpts.rst`` shows the first items of
every check of the r37 runs, whose figures this run repeated.

CI
--

The dry run of ``.ci/run`` on a clean clone of ``ead1048``, with an empty
``HOME``, passed 10 of 10 checks in 17.8 minutes (19.2 minutes on
``4c485f3`` in r37), under the aim of 20 minutes, so CI keeps its full
layout.

Not checked
-----------

The release run does not redraw the pictures (``make pictures``), which
come from the r36 layouts, the same files. The limits of the own checks
stand as r37 lists them. The CI run of the released commit is the one
that runs when this work lands.
