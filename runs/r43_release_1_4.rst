r43: release 1.4
================

Release 1.4 is commit ``2e96cd5``, the metal revision ``status_enabled``
on release 1.3's base. The release run was ``make signoff
SIGNOFF_FLAGS=--release`` on a clean clone of that commit, with an empty
``HOME``, an empty build folder and a copy of the locked files beside the
clone, in one go. It took 88.7 minutes on eight cores, while a dry run of
``.ci/run`` on another clean clone of the same commit shared the machine
for its first 18.5 minutes (11 of 11 checks passed). Every check passed.

.. code-block:: text

   SIGNOFF PASS merino_slice: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS merino_slice_g1067: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
   SIGNOFF PASS merino_mac_eco_status_enabled: 31 passed; not applicable: antenna, rebuilt, faults
   SIGNOFF PASS merino_mac_eco_status_enabled_g1067: 31 passed; not applicable: antenna, rebuilt, faults
   checks: 22 passed, 0 failed

The base block rebuilt to release 1.3's routed DEF byte for byte (``base
build/merino_mac/final.def is release 1.3's``, the stage's digest check),
and the revision's DEF is r42's byte for byte (sha256 ``b75ea08b...``),
as are both levels' base DEFs (``390ac023...`` and ``fac8d6cf...``).

.. list-table::
   :header-rows: 1

   * - check
     - result
     - time
   * - slice-signoff, with the release bars
     - SIGNOFF PASS, 28 checks; cell area 1,895.6 um2 (at most 1,906.1);
       record within its bounds; setup +163.3 ps, hold +12.0 ps at 1111
       ps; 3.857 mW, IR drop 0.14%
     - 15.2 min, synthesis and layout included
   * - slice-signoff-g1067, with the release bars
     - SIGNOFF PASS, 28 checks; setup +22.9 ps, hold +12.0 ps at 937.5
       ps; 4.539 mW, IR drop 0.17%
     - 15.3 min
   * - rev-signoff, with the release bars
     - SIGNOFF PASS, 31 checks; ``frozen`` 0 changes, cells added,
       removed, moved and resized 0, 14 nets rerouted; record within its
       bounds of r42; setup +220.2 ps, hold +6.3 ps; 64.00 mW, IR drop
       0.88%
     - 25.5 min, the block's layout, the ECO stage and the patched RTL's
       synthesis included
   * - rev-signoff-g1067, with the release bars
     - SIGNOFF PASS, 31 checks; as above at 937.5 ps; setup +46.7 ps,
       hold +6.3 ps; 75.30 mW, IR drop 1.03%
     - 23.3 min
   * - flat-timing, flat-timing-900, on each grade's revision run
     - setup +33.8 ps at SS, hold +5.2 ps at FF at 937.5 ps; setup
       +207.3 ps at 1111 ps; tile inputs within their budgets
     - 45 s each
   * - clock-insertion, clock-insertion-ff
     - 357.6 ps and 30.2 ps at SS; 228.2 ps and 18.9 ps at FF
     - 13 s, 11 s
   * - scan-shift, scan-report
     - 66 chains, 13,866 bits; ``spare_ctl0_dff0`` and ``dff1``
       functional and off the chains, coverage 35,436 of 35,438
       flip-flops (99.994%)
     - 3 s, 2 s
   * - spare-list
     - 144 and 303 spares, 7 in use by ``status_enabled``, every other
       spare fixed and tied
     - 6 s
   * - slvt-share, fourstate (patched RTL), rev-floorplan
     - 13.4% of 195,782 cells; passed; passed
     - 6 s
   * - handoff, handoff-lef, check-handoff-paths
     - the revision's set, abstract byte for byte release 1.3's, no path
       of the build machine
     - 28 s
   * - mask-list
     - M1, M2, M3, V1 and V2 differ from release 1.3's GDS, and no other
       layer
     - 4 s
   * - check-models
     - 1.8, 1.4 and 1.1 ps at SS, TT and FF
     - 121 s
   * - stack-timing, stack-timing-900, stack-seam
     - +170.7 ps setup at SS and +90.8 ps hold at FF; +344.2 ps at 1111
       ps; 36 of 36 pins abut, no new marker
     - about 7 min

The tile's rtl check left 119 of its 6,625 compare points to random
simulation in both tile runs (68 in the faster grade's run of r41), and
its equiv check proved every register. The revision's rtl and equiv
checks proved every point.

``runs/signoff_excerpts.rst`` holds the first items of every check of the
four runs.
