r22: routing of the block at the tiles' edges
=============================================

The block was routed on M2 to M7 with fill placed before the detailed
route. Global routing ended without overflow. The router's checker found
two kinds of faults, all at the edges of the tiles.

Cells against a tile's west edge
--------------------------------

The strip's rows end at the tiles' west edge, and the M1 rails of the
cells in their last site touched the tiles' obstruction, which the checker
counts as a short on every row.

.. code-block:: text

   violation type: Short
       srcs: net:VSS inst:g_slice\[0\].u_slice
       bbox = (2.5920, 2.1510) - (2.5920, 2.1690) on Layer M1

The rows beside the tiles and at their corners now end one site short of
them, so the cells keep 0.054 um from the tile. The supply rails of the
grid still reach the tile edge, and the checker takes those as they are.

Pins on the north and south edges
---------------------------------

The tile's abstract closes M1 to M5 over a rectangle that reaches 0.023 um
past the tile's north and south edges, because the tile's M5 straps end
there. The chain and cascade pins on tile 15's north edge and tile 0's
south edge lie 0.096 um apart on M5 inside that rectangle, so the router
can leave them only upwards through V5 and V6, and the vias of neighbouring
pins break the M6 and V6 rules.

.. code-block:: text

   Violations left: 126 Lef58EolKeepOut on M6, 58 Lef58SpacingEndOfLine on M6,
   52 Metal Spacing on M6, 44 Cut Spacing on V6, 43 Min Area on M6, 4 Short
   all at y = 2.2 um (tile 0, south) and y = 727.9 um (tile 15, north)

A trial abstract of the routed tile that keeps the tile's own shapes
within 0.5 um of its edges, and closes the rest of each layer as before,
leaves the band between the straps open. The block then routed with no
fault. This abstract is the tile's view to change. Until it is, the
block's routing carries these faults.

.. list-table::
   :header-rows: 1

   * - block routed with
     - router faults
   * - placed tile views
     - 3,036 (2,704 M1 shorts)
   * - placed tile views, rows trimmed
     - 328
   * - routed tile views, rows trimmed
     - 327
   * - routed tile views, trial abstract, rows trimmed
     - 0
