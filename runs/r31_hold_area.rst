r31: area recovery of the hold repair
=====================================

Release 1.0 put 737 hold buffers into every tile and 291 into the block
level (r29). Three changes of the back end take most of them out, with
the RTL, the outlines, the pins, the chains' ports and lengths and the
locked limits unchanged. Both levels were rebuilt and signed off with
``--record`` (``make signoff SIGNOFF_FLAGS=--record``, 59 minutes), and
every own check passed on the final files.

.. code-block:: text

   SIGNOFF PASS merino_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   goals: cell_area_um2: 1877.3 (at most 1890)
   SIGNOFF PASS merino_mac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   goals: bench_macs_per_cycle: 160 (at least 160); die_area_um2: 51038 (at most 53948)

Scan order
----------

Cause: the chains were stitched by location before the clock tree, so
1,265 of the tile's 2,180 links joined flip-flops on different leaf nets.
In shift mode the capturing flip-flop of such a link is clocked a few
picoseconds later, and with the 15 ps repair margin 436 links got a
buffer. Fix: right after the tree each chain is traced and joined again in
the order of the leaf nets (Floorplan, "Scan order"). The tile's links
across leaf nets fell to 108 and its hold buffers on scan links to 9. The
longest link is 37.4 um between pin centres (38 um of routed wire), against
19.0 um before, and the links take 4,248 um in all instead of 3,034 um.
At the block level 20 of 490 links cross leaf nets (163 in r29).

Repair margins
--------------

Cause: the repair kept 15 ps of hold slack in hand at the tile and 10 ps
at the block, and 10 ps of setup slack at both, with no derivation. Fix:
``make -j3 correlation`` compares the flow's estimates with sign-off's
extraction endpoint by endpoint, and the margins are now the largest
optimism of the estimate by path class (Floorplan, "Repair margins"):
tile hold 13 ps after the tree and 10 ps on the global routes, tile setup
0, block hold 11 and 8 ps, block setup 2 and 0 ps. Sign-off leaves 12.6 ps
of hold slack at FF in the tile and 9.4 ps in the block.

Tile input budgets
------------------

Cause: every tile input had a minimum delay of 0, so the tile padded the
whole hold requirement of a crossing that its driver already delays. The
tile's ``casc_in_data[3]`` path carried a 40.7 ps hold buffer for the
margin alone. Fix: the tile's minimum input delays follow from the
earliest arrival from their driver in the block, less 5 ps (Constraints,
"Tile input hold budgets"): 5 ps for ``op_*`` and ``scan_in``, 45 ps for
the edge inputs. The final layouts give 10.1 ps, 50.9 ps (``casc_in_*``),
54.1 ps (``down_in_*``) and 73.7 ps (``up_in_*``), and ``make
flat-timing`` holds them to the budgets. The tile's 113 remaining hold
buffers from input ports are nearly all on operand inputs. Those flip-flops
sit behind the operand clock gate and are clocked about 15 ps after the
reference register, so their hold requirement exceeds the strip's 10 ps
whichever level pads it.

Second block run
----------------

``make -j3 correlation`` on the layouts of this run found the block's
estimate on the global routes up to 9.3 ps optimistic for hold on input
port paths, above the 8 ps margin that release 1.0's layouts had given.
On the operand inputs it was about 5 ps optimistic throughout, once the
block's hold repair had sized their port buffers up. The block's margin on
the global routes went to 10 ps, and its configuration now counts each
tile at the 3.88 mW of the tile's own run (3.91 mW before). The block was
rebuilt and signed off again with ``--record`` (``make mac-signoff
SIGNOFF_FLAGS=--record``), and the own checks ran again on the final
files. The tile was rebuilt by the same stamps and came out byte-equal.
The block figures below are those of the second run. Its correlation asks
for at most 8 ps on the block's global routes (7.9 ps on input port paths at
FF), and 10 ps stays set there, the figure that the first run asked for
(9.3 ps, rounded up), since a margin is the largest of any measured layout.

Figures
-------

.. list-table::
   :header-rows: 1

   * - figure
     - r29
     - r31
   * - tile hold buffers: scan link
     - 436, 31.81 um2
     - 9, 0.66 um2
   * - tile hold buffers: scan input
     - 7, 0.63 um2
     - 8, 0.70 um2
   * - tile hold buffers: functional from an input port
     - 256, 20.82 um2
     - 113, 10.77 um2
   * - tile hold buffers: between flip-flops
     - 38, 3.30 um2
     - 1, 0.07 um2
   * - tile hold buffers, total
     - 737, 56.56 um2
     - 131, 12.20 um2
   * - block level hold buffers (scan link, scan input, input port, between
       flip-flops, from a tile)
     - 291 (126, 5, 53, 9, 98), 23.37 um2
     - 170 (7, 5, 88, 9, 61), 14.64 um2
   * - cell area, tile and block level
     - 1,923.1 and 522.1 um2
     - 1,877.3 and 543.0 um2
   * - placed cells over both levels
     - 200,819 (16 x 12,272 and 4,467)
     - 190,901 (16 x 11,658 and 4,373)
   * - utilization over both levels, placed and final
     - 58.4%, 61.3%
     - 58.4%, 59.9%
   * - setup at SS: tile, block, flat
     - +44.8, +47.4, +42.5 ps
     - +28.0, +44.8, +19.2 ps
   * - hold at FF, function mode: tile, block, flat
     - +12.4, +11.0, +7.2 ps
     - +12.6, +10.5, +4.7 ps
   * - hold at FF, shift mode: tile, block, flat
     - +12.4, +11.0, +7.2 ps
     - +12.6, +10.5, +4.7 ps
   * - power at the workload: tile, block
     - 3.911, 64.60 mW
     - 3.884, 64.28 mW
   * - static IR drop: tile, block
     - 0.14%, 0.89%
     - 0.14%, 0.88%
   * - SLVT share over both levels
     - 8.9%
     - 10.0%
   * - insertion and skew of ``clk``
     - 357.0 ps, 25.4 ps
     - 359.0 ps, 26.2 ps
   * - model check, worst arc at SS, TT, FF
     - 1.5, 0.9, 0.8 ps
     - 1.5, 0.9, 0.8 ps
   * - two-block stack, setup at SS and hold at FF
     - +248.3, +102.2 ps
     - +221.1, +98.4 ps

The hold buffers are counted by ``make scan-report``; the r29 column is
the same script on the routed databases of release 1.0. Flat hold in shift
mode for r29 comes from the same flat run on the release 1.0 files, which
``make flat-timing`` did not cover then. Both modes give the same worst
hold at every level, since the worst paths are functional ones that shift
mode keeps.

The block level's hold now falls partly on its own port buffers. The
tiles pad their operand paths only for the 5 ps budget, so the block's
repair found 916 endpoints at the tiles' operand inputs under its margin
and met most of them by sizing about 800 port buffers from BUFx2 to BUFx4,
which is slower at these loads (about 23 um2). That is why the block
level's cell area rose by 20.9 um2 while its hold buffers fell from 291
to 170.

The block's power counts each tile at the figure that the block's
configuration gives it (``power.macro_mw``), which follows the tile's own
run: 3.91 mW before and 3.88 mW now. The block level's own cells rose from
2.04 to 2.20 mW with the larger port buffers.

Over the block the cell area falls by 712 um2 (16 x 45.8 less 20.9 at the
block level), 2.3% of the 31,290 um2 at RTL freeze. The hold buffers fall
from 12,083 to 2,266. Setup is still met at every level, with less in hand
than before: without the setup margin the repair after the tree sizes and
buffers less, and the flat run is 8.8 ps below the tile's own because the
trunk's skew between tiles enters the tiles' internal paths there.

The stack crossing lost 27 ps of setup at the upper block's
``casc_in_valid``, which leads into the tile's worst path below, now that
the tile's repair keeps no setup margin.

Worst setup paths
-----------------

The tile's worst path now starts at ``casc_in_valid`` and ends at the
cascade adder's C1 sign register, +28.0 ps. It is limited by the port
budget of 470 ps, 79.3 ps of buffers behind the port (the port buffer and
a repair buffer, no hold buffer) and 13 levels of the magnitude compare
(440.3 ps), with the register clocked 23.3 ps before the reference. For a
faster speed grade the ``casc_in_*`` budget comes first, then the
compare. The block's worst path is the same one seen from the block's
``casc_in_valid`` pin, +44.8 ps, and the flat run's is inside tile 12,
``s1_sign[5]`` to ``s2_sum[34]`` in the alignment stage, +19.2 ps.

Not checked
-----------

The margins rest on two databases, release 1.0 and the reordered tile,
and the largest difference of a class is set by a single endpoint. The
correlation compares estimates on the routed netlist, not on the netlist
that each repair saw. The tile's mutant draw of this run caught 29 of 30
and 19 of 20, and the survivors are the two that r27 explains. The
block's draw caught 30 of 30 and 20 of 20.
