r28: the cascade join after a CTRL change or a reset, and the block height
=========================================================================

Two cases from a second reading of the plan were worked through the
design as it stood (design review R14 and R15).

Cascade join
------------

When one write cleared ``ENABLE`` and ``CASC_EN`` together, slice 0 dropped
operands from edge c + 19 while the entry dropped cascade inputs from the
same edge. The cascade input at c + 19 belongs to the wavefront sampled at
c + 12, so seven wavefronts left the block as valid sums without the blocks
below. The release of a core reset did the mirror: seven sums held the
cascade input alone.

The bench model was changed first, to the rule that a wavefront is added to
its cascade input whole or dropped whole (``CASC_EN`` applies to the
cascade input sampled at c + 26, the first cascade input taken after a
core reset is the one at edge 28). Run on the former entry, four bench
runs failed on exactly these sums:

.. code-block:: text

   cascade: FAIL edge 1691: casc_out of wavefront 1637: got tag 1 first 0 data c499fdba,
            expected none or tag 1 first 0 data c499fe3c
   core_reset: FAIL edge 1764: casc_out of wavefront 1710: got tag 3 first 0 data c2eca51e,
            expected none
   disable: FAIL edge 1128: casc_out of wavefront 1074: got tag 0 first 0 data c4e40c00,
            expected none or tag 0 first 0 data c4eee5c8
   apb_reset: FAIL edge 1721: casc_out of wavefront 1667: got tag 3 first 0 data 444f917b,
            expected none or tag 3 first 0 data 444f7277

The entry now delays ``CASC_EN`` and the reset through seven registers, the
distance from S0 to C1, before they gate ``casc_in_valid``. All twelve
bench runs then pass (``make bench``, 5.5 minutes). The tile is unchanged.

Block rebuild
-------------

The block level was rebuilt from synthesis (1,961 cells, seven registers
more). Its first global route ended on one M6 edge over the adjusted
capacity, in the control region's lowest rows at (17.1, 728.5) um, with
free tracks left. M6 and M7 carry about 1% of the signal wire, and the
capacity that the router counts there is already cut by the grid's via
stacks under each M8 strap. Their adjustment went from 0.3 to 0.15, and
the route then passed with no overflow and no router violation.

Block height
------------

The block is 2,752 rows tall (8 in the low channel, 16 x 168 in the tiles
and 56 in the control region), so its top rail is VSS like its bottom
rail. The floorplan check now holds both levels to an even number of rows
and a whole number of tracks on every horizontal layer, and the two-block
stack is checked at its seam.

Sign-off and own checks
-----------------------

The bench and the entry are inputs of the tile's sign-off too (its mutants
run on the block's bench), so both whole runs were repeated, the tile
first (``make slice-signoff``, 14.3 minutes on eight cores) and then the
block (``make mac-signoff``, 23.8 minutes). The first block run ended on
FAIL in ``levels`` alone, because the tile's report predated the change.
The own checks ran on the final netlists and parasitics of these runs.

.. list-table::
   :header-rows: 1

   * - figure
     - r25, r26
     - r28
   * - tile, whole sign-off
     - PASS (r12)
     - PASS, 27 checks
   * - block, whole sign-off
     - PASS
     - PASS, 30 checks
   * - block setup at SS, TT, FF (ps)
     - +56.0, +215.9, +301.7
     - +47.4, +209.9, +299.6
   * - block hold at SS, TT, FF (ps)
     - +29.1, +17.9, +10.4
     - +29.9, +19.4, +11.0
   * - flat setup and hold at SS, hold at FF (ps)
     - +46.0, +29.1, +8.5
     - +42.5, +29.9, +7.2
   * - IR drop VDD, VSS (block)
     - 0.79%, 0.89%
     - 0.79%, 0.89%
   * - block-level cells, cell area
     - 4,448, 520.5 um2
     - 4,467, 522.1 um2
   * - control region's flip-flops on ``clk``, limit 330 ps
     - 348.5 ps
     - 357.0 ps, still open
   * - flat insertion, skew
     - 352.4 ps, 20.5 ps
     - 357.0 ps, 25.4 ps
   * - scan shift
     - 66 chains
     - 66 chains, 13,866 bits
   * - SLVT share
     - 8.9% of 200,800
     - 8.9% of 200,819
   * - mutants, block (all, control)
     - 30 of 30, 20 of 20
     - 30 of 30, 20 of 20
   * - mutants, tile (all, control)
     - 28 of 30, 19 of 20 (r27)
     - 29 of 30, 19 of 20
   * - lines and branches covered, block
     - 316 of 316, 123 of 123
     - 320 of 320, 123 of 123

The tile's two survivors are the same two mutants that r27 explains, one in
each draw. The figures in ``runs/signoff.csv`` are still those of r25; the
block's record check found every figure of r28 within its 2%.

Hand-off and stack
------------------

``make handoff check-models stack-timing stack-seam check-floorplan`` on
the rebuilt block took 6.9 minutes and passed.

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - models against the routed block, 3,696 port arcs
     - worst difference 1.4 ps at SS, 0.9 ps at TT, 0.8 ps at FF
   * - stack abutment
     - 36 of 36 cascade pins meet their partners
   * - stack crossing at SS
     - setup +248.3 ps, hold +242.2 ps
   * - stack crossing at FF
     - setup +635.4 ps, hold +102.2 ps
   * - seam supplies
     - 2,076 supply pieces and 36 cascade pins meet their own nets, 0
       contacts between two nets
   * - seam DRC
     - 11,803 markers in the stack window against 5,390 and 6,472 in the
       copies alone, 0 new
   * - block height
     - 2,752 rows, 20,640 M2, 15,480 M4 and 11,610 M6 tracks

Each of these checks was seen to fail once on a bad input: the FF model
timed at SS (69 groups over the limit), the upper block one M5 track aside
(0 of 36 pins meet), a stack clock of 700 ps (setup -167 ps), a database
grown by one row (rows, M2, M4 and M6 fail), and a block one row short
(1,933 contacts between VDD and VSS and 559 new markers). Those runs used
the r25 layout.

Not checked: the model check compares the models with the same extraction
that wrote them, at one input slew and one load, and the two resets are
timed in the models as clocked inputs. The control region's insertion
stays over the trunk's share.

Clean checkout
--------------

``make signoff`` then ran in one go on a clean clone of commit ``f0f7c8d``
with an empty ``HOME`` (49.6 minutes): both levels rebuilt from synthesis
and signed off on SIGNOFF PASS (tile 27 checks, block 30), and every figure
above came out the same. Of its 12 checks, 11 passed, and
``clock-insertion`` failed on the control region's 357.0 ps against the
trunk's 330 ps, as listed in ``signoff/pending``. The CI run of the same
commit (``.ci/run`` on a clean clone) passed 9 of 9 checks in 17.4
minutes.
