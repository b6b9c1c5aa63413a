r46: release 2.0
================

Release 2.0 is commit ``905d501``, base revision B. The release run was
``make signoff SIGNOFF_FLAGS=--release`` on a clean clone of that commit,
with an empty ``HOME``, an empty build folder and a copy of the locked
files beside the clone, in one go. It took 112.5 minutes on eight cores,
while a dry run of ``.ci/run`` on another clean clone of the same commit
shared the machine for its first 22.6 minutes (10 of 10 checks passed)
and the ECO trials' sign-off runs of r45 ran beside it throughout. Every
check passed.

.. code-block:: text

   SIGNOFF PASS merino_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS merino_mac: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   SIGNOFF PASS merino_slice_g1067: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS merino_mac_g1067: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: 21 passed, 0 failed

Both levels' routed DEFs are r45's byte for byte (``1da778ee...`` for the
block and ``3c085ac7...`` for the tile), the digests that
``flow/eco/base.sha256`` records, and every figure of the four runs
equals r45's but the bench's simulation time. ``record`` compared each
run with ``runs/signoff.csv`` and found every figure within its bound.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - slice-signoff, with the release bars
     - SIGNOFF PASS, 28 checks; setup +154.3 ps, hold +11.9 ps at 1111
       ps; 3.786 mW, IR drop 0.14%; cell area 1,886.2 um2
     - 23.1 min, synthesis and layout included
   * - mac-signoff, with the release bars
     - SIGNOFF PASS, 30 checks; setup +191.0 ps, hold +11.9 ps; 62.71
       mW with each tile at 3.7860 mW from the tile run, IR drop 0.86%
     - 29.9 min, the block's synthesis and layout included
   * - slice-signoff-g1067, with the release bars
     - SIGNOFF PASS, 28 checks; setup +25.2 ps, hold +11.9 ps at 937.5
       ps; 4.456 mW, IR drop 0.17%
     - 15.8 min
   * - mac-signoff-g1067, with the release bars
     - SIGNOFF PASS, 30 checks; setup +17.5 ps, hold +11.9 ps; 73.83 mW
       with each tile at 4.4559 mW, IR drop 1.01%
     - 29.1 min
   * - flat-timing, flat-timing-900
     - setup +23.3 ps at SS and hold +11.2 ps at FF at 937.5 ps; setup
       +196.8 ps at 1111 ps; tile inputs within their budgets
     - 67 s, 72 s
   * - clock-insertion, clock-insertion-ff
     - 368.4 ps and 79.7 ps at SS; 236.7 ps and 51.6 ps at FF
     - 24 s, 16 s
   * - scan-shift, scan-report
     - 66 chains, 13,864 bits; 35,438 of 35,438 functional flip-flops on
       chains; hold buffers 103 a tile and 215 at the block level
     - 9 s, 4 s
   * - spare-list
     - 144 and 303 spares, none used, every spare fixed and tied
     - 11 s
   * - slvt-share, fourstate, check-floorplan
     - 9.8% of 194,230 cells; passed; placed 58.9%, final 60.9%
     - 8 s
   * - handoff, handoff-lef, check-handoff-paths
     - the set with ``merino_mac.def`` and ``merino_mac.revision``
       (``B0``); size, pins and supplies as release 1.3's; no path of the
       build machine
     - 40 s
   * - check-models
     - 2.3, 1.6 and 1.3 ps at SS, TT and FF
     - 185 s
   * - stack-timing, stack-timing-900, stack-seam
     - +172.3 ps setup at SS and +103.3 ps hold at FF; +345.8 ps at 1111
       ps; 36 of 36 pins abut, no new marker
     - about 7 min

``runs/signoff_excerpts.rst`` holds the first items of every check of the
four runs, written by ``scripts/signoff_summary.py`` from their reports.
The tile's rtl check left 119 of its 6,625 compare points to random
simulation in both tile runs, and its equiv check proved every register;
the block's rtl and equiv checks proved every point.

Not part of the release run: the ECO trials, which ran whole beside it
(r45), and the CI dry run, which is recorded above.
