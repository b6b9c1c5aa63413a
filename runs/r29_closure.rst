r29: closure under the corrected limits
=======================================

The specification corrected three of its own figures, and the locked
limits changed with them: the block's die area is bounded by a goal of at
most 53,948 um2 (the 31,290 um2 of standard cells at RTL freeze over
0.58), and the planned cells are twice each level's first synthesis at
D = 8 (22,000 for the tile, 4,000 for the block level). The requirements'
targets themselves are unchanged. The three rows of the project's own in
``signoff/pending`` each rested on a figure that the plan has now
corrected, and this run closes them under the new figures.

Whole sign-off
--------------

Both levels were rebuilt from synthesis in an emptied build folder and
signed off with ``--record``, the tile first (``make slice-signoff
SIGNOFF_FLAGS=--record``, 20 minutes from synthesis) and then the block
(``make mac-signoff``, 31 minutes, with other work on the machine).
``runs/signoff.csv`` now holds the figures of these runs, and
``runs/signoff_excerpts.rst`` the first items of every check.

.. code-block:: text

   SIGNOFF PASS merino_slice: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record
   SIGNOFF PASS merino_mac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals: bench_macs_per_cycle: 160 (at least 160); die_area_um2: 51038 (at most 53948)
   size (tile): cells: 10771 cells (at most 33000), buffers and ties aside; 22000 planned
   size (block): cells: 1958 cells (at most 6000), buffers and ties aside; 4000 planned

``record`` reads N/A on a run that writes the figures. Every figure came
out as in r28, since neither the design nor the flow changed.

Own checks
----------

``scripts/run_checks.sh`` ran every own check on the final netlists and
parasitics of these runs and passed all eleven: flat-timing,
clock-insertion, scan-shift, slvt-share, fourstate, check-floorplan,
handoff, check-handoff-paths, check-models, stack-timing and stack-seam.

.. list-table::
   :header-rows: 1

   * - figure
     - r28
     - r29
   * - tile, whole sign-off
     - PASS, 27 checks
     - PASS, 26 checks and ``record`` written
   * - block, whole sign-off
     - PASS, 30 checks
     - PASS, 29 checks and ``record`` written, die area goal met
   * - block setup at SS, TT, FF (ps)
     - +47.4, +209.9, +299.6
     - +47.4, +209.9, +299.6
   * - block hold at SS, TT, FF (ps)
     - +29.9, +19.4, +11.0
     - +29.9, +19.4, +11.0
   * - flat setup at SS, hold at FF (ps)
     - +42.5, +7.2
     - +42.5, +7.2
   * - clock, block-level flip-flops
     - 357.0 ps against the trunk's 330 ps, FAIL
     - 333.2 to 357.0 ps against 595 ps, within 25.4 ps of the tiles'
       331.6 to 352.9 ps, pass
   * - trunk at the tile pins, tile tree
     - 194.1 ps, 168.0 ps
     - 194.1 ps, 168.0 ps
   * - utilization over both levels
     - 58.4% placed, 61.3% final against 58%, open
     - 58.4% placed (check passes), final 61.3% (61.9% with taps),
       die area 51,037.9 um2 against at most 53,948 um2
   * - placed cells
     - 200,819 against about 313,000, open
     - 200,819 against the corrected plan of about 201,000
   * - model check
     - 3,696 arcs at one slew and load, worst 1.4 / 0.9 / 0.8 ps
     - 245,952 / 166,288 / 244,224 arcs over the sweep, worst 1.5 /
       0.9 / 0.8 ps
   * - stack crossing, SS setup and FF hold (ps)
     - +248.3, +102.2
     - +248.3, +102.2
   * - seam
     - 0 contacts between two nets, 0 new markers
     - 0 contacts between two nets (2,112 on one net), 0 new markers

.. code-block:: text

   pass  trunk: clk reaches the 16 tile clock pins by 194.126 ps at most, budget 330 ps
   pass  block level: clk reaches 429 flip-flops of the block level by 356.965 ps at most, limit 595 ps
   pass  balance: clk reaches 429 block-level flip-flops at 333.2 to 357.0 ps and 34944 tile
         flip-flops at 331.6 to 352.9 ps, skew 25.4 ps over both, limit 100 ps
   note  final utilization over both levels 61.9% with taps as placed is counted (16 x 1937.9 um2
         in the tiles, 607.8 um2 at the block level), 61.3% without the 321.8 um2 of taps;
         placed 58.4%; die area 51037.9 um2

The changed checks were each seen to fail on a bad input. A block SPEF
with the control region's seven clock nets loaded 60 times fails the block
level (856.6 ps against 595 ps) and the flat level (insertion, skew and
balance). The floorplan check fails on a missing final figure file and on
one that lacks its tap area. The model check fails on a slow model with
one ``apb_psel`` setup value moved by 15 ps (+15.0 ps against 10 ps);
before the edges were compared apart that move passed at +6.5 ps.
``scripts/unit_cells.py`` fails on a renamed register and on an unloaded
inverter, ``scripts/power_sources.py --check`` on one moved feed point,
and ``scripts/check_handoff_paths.py`` on a copy of the hand-off set with
three planted paths.

Hold buffers in the tile
------------------------

The hold repair put 737 buffers into each tile, 624 after the clock tree
and 113 on the global routes.

.. list-table::
   :header-rows: 1

   * - path
     - buffers
     - area (um2)
   * - scan link, flip-flop to the next scan input
     - 436
     - 31.81
   * - scan input port to the first flip-flop
     - 7
     - 0.63
   * - functional, from an input port
     - 254
     - 20.65
   * - functional, flip-flop to flip-flop
     - 40
     - 3.47

They are 1.9 points of the tile's 64.6%; without them it would stand at
62.7%. The scan-link buffers come from the stitch order against the clock
tree's groups, through the repair's 15 ps hold margin. The chains are
stitched by location before the tree exists, so 1,265 of the 2,180 links
run between flip-flops on different leaf nets, where the capturing
flip-flop is clocked 6.7 ps later at the median (0.5 ps within one leaf
net), and 429 of the 436 buffered links are among them. No link needs its
buffer for hold itself: without the buffer's delay every buffered link
would keep +2.8 ps or more (median +10.1 ps). The flip-flops' own hold time
at SI is about the same on both kinds of link (5.4 and 5.7 ps). The worst
link in shift mode at FF, ``s3_magnitude[1]`` to ``c1_small[19]`` at
+12.3 ps, carries no buffer and crosses two clock gates. By the repair's
estimate a 5 ps margin on scan links would have left 19 of the 436
buffers, and stitching in the order of the clock gate groups would shorten
the capture delays. These figures come from one-off timing sessions on the
sign-off parasitics (derated figures; the unbuffered slack ignores the
lighter load) and are the input to an area recovery after release. The
closed design is left as it is.

Worst setup paths
-----------------

The tile's worst path, ``casc_in_data[3]`` to the cascade adder's C1 sign
register at +44.8 ps, is limited by the port budget: 470 ps of input
budget, 81.2 ps of port buffers (one of them a 40.7 ps hold buffer placed
for the margin alone) and a 31-bit magnitude compare of 13 levels
(419.5 ps).

The block's worst path, ``pl_first`` to the preload sequencer's slice
counter at +47.4 ps, is limited by the port budget and the buffers behind
the port: 500 ps of input budget, 125.2 ps of buffers (two hold buffers of
53.8 ps that the path to ``wr_pair[2]`` needs for real hold) and 12 levels
of the beat position logic (329.4 ps), with the counter clocked 42.4 ps
before the reference.

For a faster speed grade the ``casc_in_*`` and ``pl_*`` budgets come
first, and with them the hold buffers on the same pins.

Release bars
------------

``signoff help overview`` and ``levels`` say what ``--release`` adds for a
block: every open item fails, so ``signoff/pending`` must hold no row that
matches a failure, and an extra bench does not count. Neither level has a
pending row, an extra bench or a release-only fault, so a release run is
expected to pass as these runs did.

Not checked
-----------

The model check still compares the models with the same extraction that
wrote them, at one extraction corner, in function mode only. The hold
analysis covers shift mode at FF only. The unit counts assign the cells
that feed more than one unit (3 in the tile, 48 at the block level) by a
rule, as ``scripts/unit_cells.py`` says.
