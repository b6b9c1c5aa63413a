r41: release 1.3
================

Release 1.3 is commit ``892b753``. The release run was ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with an empty
``HOME``, an empty build folder and a copy of the locked files beside the
clone, in one go. It took 100.0 minutes on eight cores, while a dry run of
``.ci/run`` on another clean clone of the same commit shared the machine
for its first 18 minutes. Every check passed.

.. code-block:: text

   SIGNOFF PASS merino_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS merino_mac: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS merino_slice_g1067: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS merino_mac_g1067: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: 20 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - slice-signoff, with the release bars
     - SIGNOFF PASS, 28 checks; goal cell area 1,895.6 um2 (at most
       1,906.1); record within its bounds of r39; setup +163.3 ps, hold
       +12.0 ps at 1111 ps; 3.857 mW
     - 18.1 min, synthesis and layout included
   * - mac-signoff, with the release bars
     - SIGNOFF PASS, 30 checks; goals 160 MAC per cycle and die area
       51,038 um2; record within its bounds; setup +220.2 ps, hold +6.3
       ps; 64.00 mW, IR drop 0.88%
     - 26.5 min, layout included
   * - slice-signoff-g1067, with the release bars
     - SIGNOFF PASS, 28 checks; goals cell area and period 0.9375 ns;
       record within its bounds; setup +22.9 ps, hold +12.0 ps at 937.5
       ps; 4.539 mW
     - 16.0 min
   * - mac-signoff-g1067, with the release bars
     - SIGNOFF PASS, 30 checks; goals as at 900 MHz and period 0.9375 ns;
       record within its bounds; setup +46.7 ps, hold +6.3 ps; 75.30 mW,
       IR drop 1.03%
     - 26.4 min
   * - flat-timing, at 937.5 ps
     - setup +33.8 ps at SS, hold +5.2 ps at FF in both modes; tile
       inputs within their budgets
     - 48 s
   * - flat-timing-900, at 1111 ps
     - setup +207.3 ps at SS, hold +5.2 ps at FF in both modes
     - 47 s
   * - clock-insertion
     - tile tree 178.0 ps, trunk 193.0 ps, 357.6 ps at every flip-flop,
       skew 30.2 ps
     - 16 s
   * - scan-shift
     - 66 chains, 35,436 flip-flops, 13,866 bits; 205 spare flip-flops
       off the chains
     - 4 s
   * - scan-report
     - tile 191 hold buffers, block level 486; 12 and 13 spare
       flip-flops excluded
     - 2 s
   * - spare-list
     - tile 144 spares in 12 islands, 16.10 um2, every cell within 14.09
       um; block level 303 in 38, 25.06 um2; every spare unchanged since
       placement
     - 8 s
   * - slvt-share
     - 13.4% of 195,782 cells
     - 1 s
   * - fourstate
     - no control output unknown after reset
     - 2 s
   * - check-floorplan
     - placed 58.9%, final 60.6% over both levels
     - 3 s
   * - handoff, check-handoff-paths
     - the hand-off set with both spare lists, no path of the build
       machine
     - 30 s
   * - check-models
     - worst arc 1.8 ps at SS, 1.4 ps at TT, 1.1 ps at FF
     - 184 s
   * - stack-timing, stack-timing-900
     - 36 of 36 pins abut; setup +170.7 ps at SS and hold +90.8 ps at FF
       at 937.5 ps; +344.2 ps and +90.8 ps at 1111 ps
     - 6 s
   * - stack-seam
     - passed
     - 411 s
   * - clock-insertion-ff
     - 228.2 ps at every flip-flop, skew 18.9 ps (measured, no limit at
       FF)
     - 18 s

``signoff/pending`` is empty, so the release bars had no open item to
fail. Every figure of the four runs lies within its bound of r39, whose
figures ``runs/signoff.csv`` holds, and ``lock`` compared the 7 locked
files in each run. The placed and routed DEFs of both levels are byte for
byte those of r39, so the ECO trials of r40 stand on the release base.
In this run sign-off's rtl check left 119 of the tile's 6,625 compare
points to random simulation in both tile runs (68 in r39's grade run);
its equiv check proved every register in all four.

ECO trials on the release base
------------------------------

After the release run, ``make eco-trial`` in the same clone rebuilt both
trials from their change files on the release base in 4.1 minutes, the
base parasitics' timing runs included (stage times 19 and 14 s). Both
final DEFs are byte for byte those that r40 signed off, so their sign-off
runs stand for the release base; they were not run again.

CI
--

The dry run of ``.ci/run`` on a clean clone of ``892b753``, with an empty
``HOME``, passed 10 of 10 checks in 18.0 minutes while the release run
shared the machine (16.4 minutes on ``94dccf2`` in r39), under the aim of
20 minutes, so CI keeps its full layout.

Not checked
-----------

The release run does not redraw the pictures (``make pictures``), which
come from the r39 layouts, the same files, and does not run the ECO
trials' sign-off, which r40 ran on the same base. The limits of the own
checks stand as r39 and r40 list them. The CI run of the released commit
is the one that runs when this work lands.
