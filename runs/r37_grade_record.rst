r37: both grades signed off and recorded
========================================

The four configurations ran whole with ``--record`` on the layouts of r36
(commit ``4c485f3`` for the design; the grade's workload clock and each
grade's tile power were set in the configurations between the tile and
the block runs, commit ``e2e1f6a``), one at a time, each tile before its
block: ``make slice-signoff``, ``slice-signoff-g1067``, ``mac-signoff``
and ``mac-signoff-g1067`` with ``SIGNOFF_FLAGS=--record``. Then the own
checks of ``make signoff`` ran on the final files, and ``make
flat-timing-900`` beside them. ``runs/signoff.csv`` now holds the rows of
all four names, and ``runs/signoff_excerpts.rst`` the first items of each
check of these runs.

.. code-block:: text

   SIGNOFF PASS merino_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merino_slice_g1067: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merino_mac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS merino_mac_g1067: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: 12 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - merino_slice (900 MHz)
     - SIGNOFF PASS, 27 checks; goal cell area 1,875.8 um2 (at most 1,890)
     - 19.2 min
   * - merino_slice_g1067
     - SIGNOFF PASS, 27 checks; goals cell area 1,875.8 um2 and period
       0.9375 ns (at most 0.9375)
     - 17.5 min
   * - merino_mac (900 MHz)
     - SIGNOFF PASS, 29 checks; levels on ``build/signoff/merino_slice``;
       goals 160 MAC per cycle, die area 51,038 um2 (at most 53,948)
     - 27.8 min
   * - merino_mac_g1067
     - SIGNOFF PASS, 29 checks; levels on
       ``build/signoff/merino_slice_g1067``; goals as above and period
       0.9375 ns
     - 27.3 min
   * - own checks of ``make signoff``
     - 12 of 12 passed
     - 10.5 min

Release 1.1 to release 1.2
--------------------------

Release 1.1's figures are r31's (equal to r32's). Setup at SS, hold at FF,
in ps; power at TT over the workload.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 at 1111 ps
     - release 1.2 at 1111 ps
     - release 1.2 at 937.5 ps
   * - tile setup / hold
     - +28.0 / +12.6
     - +154.9 (edge outputs, at 710 ps) / +12.1
     - +28.2 / +12.1
   * - block setup / hold
     - +44.8 / +10.5
     - +196.1 / +10.6
     - +22.6 / +10.6
   * - flat setup / hold (``make flat-timing``, ``flat-timing-900``)
     - +19.2 / +4.7
     - +195.5 / +5.3
     - +22.0 / +5.3
   * - stack setup / hold (``make stack-timing``)
     - +221.1 / +98.4
     - not run at 1111 ps
     - +179.4 / +93.5
   * - tile power, leakage
     - 3.884 mW, 0.0145 mW
     - 3.836 mW, 0.0199 mW
     - 4.514 mW, 0.0199 mW
   * - block power (tiles counted at their own run), block level's leakage
     - 64.28 mW, 0.0023 mW
     - 63.57 mW (3.84 mW a tile), 0.0049 mW
     - 74.68 mW (4.51 mW a tile), 0.0049 mW
   * - IR drop, tile and block
     - 0.14%, 0.88%
     - 0.16%, 0.87%
     - 0.19%, 1.02% (limits 0.8% and 1.2%)

The layout is one, so these figures are the same at both periods:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1
     - release 1.2
   * - tile cells synthesized, placed
     - 10,776, 11,658
     - 10,862, 11,735
   * - placed cells over the block
     - 190,901
     - 192,191 (16 x 11,735 and 4,431)
   * - tile cell area
     - 1,877.3 um2
     - 1,875.8 um2
   * - block level's cell area
     - 543.0 um2
     - 535.5 um2
   * - utilization over both levels, placed and final
     - 58.4%, 59.9%
     - 58.3%, 59.9%
   * - SLVT share over both levels
     - 10.0%
     - 12.5% (limit 28%)
   * - ``clk`` insertion and skew at SS, flat
     - 359.0 ps, 26.2 ps
     - 360.2 ps, 27.2 ps (limits 595 and 100 ps)
   * - tile tree, trunk at the tile pins
     - 168.0 ps, 193.8 ps
     - 170.0 ps, 191.9 ps
   * - hold buffers, tile and block level
     - 131, 170
     - 156, 217
   * - scan links across leaf nets, tile and block level
     - 108 of 2,180, 20 of 490
     - 109 of 2,180, 20 of 490
   * - model check, worst arc at SS, TT, FF
     - 1.5, 0.9, 0.8 ps
     - 1.6, 0.9, 0.9 ps
   * - ``.ci/run`` on a clean clone, empty ``HOME``
     - 22.0 min (r32)
     - 19.2 min, on ``4c485f3`` while the tile's record run shared the
       machine; 10 of 10 checks

SLVT and leakage rose because the repair after the tree closes the faster
period by threshold-voltage swaps (4,126 in the tile in r36). The tile's
leakage is 38% above release 1.1's, still 0.5% of its power. Hold buffers
rose by 25 a tile, since more of the cells near the inputs are faster
flavours; the tile stays well under its aim of 250. The block's IR drop at
the faster grade is 1.02% against its 1.2%, with every tile counted at its
own run's 4.51 mW.

CI stayed under its 20 minutes, so it keeps its full layout: the tile to
its views after routing and the block through global placement.

Not checked
-----------

- The equivalence check of ``merino_slice_g1067`` passed with a note that
  119 of its 6,625 compare points (bits of ``u_product_path.s1_product``)
  rest on 20,000 random cycles rather than a proof. The mission run, on
  the same netlists, proved them all, and ``make equiv-slice`` proved the
  synthesized tile equal to its RTL (exit 0).
- The stack was timed at 937.5 ps only; at 1111 ps its setup has 173.5 ps
  more and its hold is the same.
- The clock's figures at FF in the Integration notes were not measured
  again (r31's); those at SS are r37's.
- The margins now rest on the layouts of r29, r31, r35 and r36, compared
  on the routed netlist rather than the one each repair saw.
- The model check still uses the one extraction that wrote the models, in
  function mode only.
