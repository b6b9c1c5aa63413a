r30: release 1.0
================

Release 1.0 is commit ``e944b2a``. The release run was ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with an empty
``HOME`` and an empty build folder, in one go. It took 57.3 minutes on
eight cores, while a CI run shared the machine for its first 17 minutes.
The tile's whole run went first and wrote its report to the default
folder, where the block's ``levels`` check reads it. Every check passed.

.. code-block:: text

   SIGNOFF PASS merino_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults
   SIGNOFF PASS merino_mac: 30 passed; not applicable: frozen, antenna, rebuilt, faults
   checks: 13 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - slice-signoff, with the release bars
     - SIGNOFF PASS, 27 checks; record 16 of 16 figures within their bounds of r29
     - 18.5 min, synthesis and layout included
   * - mac-signoff, with the release bars
     - SIGNOFF PASS, 30 checks; goals 2 of 2 (die area 51,038 um2 against
       at most 53,948); record 17 of 17 figures within their bounds
     - 28.2 min, layout included
   * - flat-timing
     - setup +42.5 ps at SS, hold +7.2 ps at FF
     - 29 s
   * - clock-insertion
     - tile tree 168.0 ps, trunk 194.1 ps, the block level's flip-flops
       333.2 to 357.0 ps, 357.0 ps at every flip-flop, skew 25.4 ps
     - 18 s
   * - scan-shift
     - 66 chains, 35,436 flip-flops, 13,866 bits
     - 5 s
   * - slvt-share
     - 8.9% of 200,819 cells
     - 1 s
   * - fourstate
     - no unknown control output after reset
     - 2 s
   * - check-floorplan
     - passed; placed 58.4%, final 61.3% (61.9% with taps)
     - 3 s
   * - handoff
     - 16 files written
     - 19 s
   * - check-handoff-paths
     - 19 files free of machine paths
     - 16 s
   * - check-models
     - worst 1.5 / 0.9 / 0.8 ps at SS / TT / FF over 245,952 / 166,288 /
       244,224 arcs
     - 163 s
   * - stack-timing
     - 36 of 36 pins abut; setup +248.3 ps at SS, hold +102.2 ps at FF
     - 2 s
   * - stack-seam
     - 0 contacts between two nets, 0 new DRC markers
     - 383 s

``signoff/pending`` is empty, so the release bars had no open item to
fail. Every figure equals r29's, and ``runs/signoff.csv`` (from r29)
holds them. ``runs/signoff_excerpts.rst`` now shows the first items of
every check of this run.

The release run began once before, on commit ``e2bac0a`` with
``--release --record`` together, and both whole runs ended on SIGNOFF
ERROR at once, since a release compares figures with the record and
will not write it in the same run. The own checks then ran on the placed
netlists. flat-timing and slvt-share passed there, clock-insertion and
scan-shift failed, and the run was stopped at stack-seam. Commit
``e944b2a`` makes ``make signoff`` hold every own check to the final files
of both whole runs, and the release run above used ``--release`` alone.

Hand-off set
------------

The release's hand-off set is the output of ``make handoff`` in this run.
Its files are listed in the Integration notes under "Hand-off set". Apart
from the GDS, every file is byte-equal to the r29 build's. The GDS
differs only because it records the date of its writing. The first 16
digits of each file's SHA-256:

.. code-block:: text

   2c19e71e9634d606  merino_mac.gds
   9fce3c2a1bab81ce  merino_mac.lef
   66ccacfd7ed8cb36  merino_mac.v
   1fe104f2764ccce9  merino_mac.spef
   7d3749b6e45134d5  merino_mac_slow.lib
   31e8ed9eda0572e7  merino_mac_typical.lib
   9f62c99eacd93d06  merino_mac_fast.lib
   f9c3a37441d43355  merino_mac.func.sdc
   31bcfec1568f2400  merino_mac.shift.sdc
   3ab9808d7d0f2895  merino_mac.pins.csv
   2e1058d81e4dc460  merino_slice.lef
   499a85cb9d62b611  merino_slice.v
   ac9a062aca5523d4  merino_slice.spef
   17f781c0a5186a54  merino_slice_slow.lib
   4963aa5ad4ad9912  merino_slice_typical.lib
   6069bf8359f7287a  merino_slice_fast.lib

Not checked
-----------

The release run does not redraw the pictures (``make pictures``), which
come from the r29 layouts, byte-equal in their DEFs to this run's by the
same flow. The limits of the model check, the hold analysis and the unit
counts stand as r29 lists them. The CI run of the released commit is the
one that runs when this work lands. A dry run of ``.ci/run`` on a clean
clone of ``e2bac0a``, which differs from ``e944b2a`` only in
``make signoff`` and documents, passed 10 of 10 checks in 17.6 minutes.
