r33: the 1,066.7 MHz grade's budget, on release 1.1's netlists
==============================================================

The faster speed grade runs the core at 937.5 ps against 1111 ps. This run
took release 1.1's synthesized netlists of both levels, RTL unchanged,
through placement and the clock tree at 937.5 ps, with the constraints of
commit ``2859877`` (the core period as ``CORE_PERIOD``, and the tile's edge
output budget by the abutment rule, 535 ps). The block was placed on
release 1.1's tile views. The run was made in a separate working tree, so
that the build of this job was not touched; the netlists were release
1.1's files, not a new synthesis. Nothing was routed.

The path tables are ``make path-classes`` (``scripts/path_classes.tcl``):
the worst setup path of each class at SS in function mode, with the flow's
estimate of the wires, on the placed and the tree-stage databases.

Tile budgets at 937.5 ps
------------------------

The tile's budgets were derived again from their drivers and loads in the
block (Constraints, "Tile budgets").

.. list-table::
   :header-rows: 1

   * - tile pins
     - drivers in the block
     - maximum budget at 937.5 ps
   * - ``op_*``, ``scan_in``
     - the block's west pins through one port buffer of the strip
     - 500 ps in, as at 1111 ps: the block's 450 ps is absolute
   * - ``casc_in_*``
     - the neighbouring tile's ``casc_out_*`` register; at tile 0 the
       block's ``casc_in_*`` pins through the port buffer and the entry's
       gate
     - 470 ps in, as at 1111 ps, set by tile 0: the block's 390 ps and
       the entry are absolute
   * - ``up_in_*``, ``down_in_*``
     - the neighbouring tile's registers; at tile 0 the entry's registers,
       at tile 15 the control region's
     - 470 ps in; the entry's and the control region's registers arrive
       far earlier (the block's tables below: over 330 ps of slack)
   * - ``scan_out``
     - the block's west pins
     - 550 ps out, absolute like the block's 500 ps
   * - ``casc_out_*``, ``up_out_*``, ``down_out_*``
     - the neighbouring tile's inputs
     - 535 ps out, by in + out >= 937.5 - 33 + 100 ps, against 710 ps at
       1111 ps

With 710 ps kept on the edge outputs the tile's output paths had 194.5 ps
inside the tile and missed by 0.4 ps after the tree; at 535 ps they keep
the 369.5 ps of release 1.1.

Tile
----

.. list-table::
   :header-rows: 1

   * - class
     - placed
     - after the tree and repair
     - the cut it needs
   * - ``casc_in`` to the cascade adder (C1)
     - -41.4
     - -17.1 (``casc_in_data[1]`` to ``c1_sign``)
     - the 31-bit magnitude compare, mapped as a ripple of 12 OA332
       cells at 1111 ps; a faster structure from synthesis at 937.5 ps
   * - cascade adder, align and add (C2)
     - -19.6
     - +22.7
     - none; the repair closes it
   * - cascade adder, normalize and round (C3)
     - +18.4
     - +55.9
     - none
   * - cascade adder to ``casc_out``
     - +208.1
     - +91.3
     - none, at 535 ps
   * - operand capture
     - +22.7
     - +38.9
     - none
   * - decode and multiply
     - -88.7 (41 ends)
     - -25.2 (13 ends, ``s0_weight[3]`` to ``s1_exponent_max[5]``)
     - the exponent maximum: a chain of ten compares behind the decode
       and the exponent sum, about 33 cells; a tree four compares deep
   * - alignment and reduction
     - -79.8 (90 ends)
     - -10.3 (4 ends, from ``s1_exponent_max[0]``)
     - none beyond the repair
   * - conversion
     - -45.6
     - -5.1 (``s4_sticky``)
     - none beyond the repair
   * - bank write
     - +137.0
     - +71.7
     - none
   * - bank read
     - +605.9
     - +138.0
     - none
   * - control chains in and out
     - +137.0, +203.1
     - +71.7, +122.4
     - none

The flow's own repair after the tree ended at -39.5 ps (34 ends, on
``s1_exponent_max``), with 9,548 threshold-voltage swaps, 845 cells sized
up and 592 buffers, +1.1% of cell area. The same tile, routed once in a
trial of this netlist, ended at -31.3 ps with the flow's extraction, on a
path of 33 cells from ``s0_data[3]`` to ``s1_exponent_max[5]`` whose
capture clock came 30 ps before its launch clock. SLVT rose to 21.1% of the tile's
cells after the tree (15.5% placed). Clock insertion at SS was 184.1 ps
against the tile's budget of 250 ps, and hold after its repair +13.0 ps
with 115 hold buffers.

Block
-----

.. list-table::
   :header-rows: 1

   * - class
     - placed
     - after the tree and repair
     - the cut it needs
   * - ``pl_*`` to the preload sequencer
     - -1.5
     - +9.5
     - none
   * - preload sequencer to ``pl_*``
     - +223.3
     - +184.5
     - none
   * - broadcast up the column
     - +465.5
     - +417.4
     - none
   * - down the column
     - +393.8
     - +337.7
     - none
   * - ``casc_in_*`` to tile 0
     - -82.5
     - -132.1 (16 ends)
     - none at the block: release 1.1's tile view carries the tile's
       internal ``casc_in`` path of 1111 ps, which the tile's own
       closure at 937.5 ps shortens (r35: +20.8 ps on the new views)
   * - the accumulator
     - +0.7
     - +47.5
     - none
   * - ``res_*``
     - +189.9
     - +145.0
     - none
   * - ``casc_out_*``
     - +227.2
     - +180.6
     - none
   * - ``op_*`` to the tiles
     - +14.5
     - -37.2 (64 ends)
     - as ``casc_in_*``: the tile's view (r35: +45.9 ps)
   * - APB crossing, each way
     - +710.5, +785.1
     - +700.0, +774.4
     - none

Clock insertion over both levels was 353.7 ps at SS against the limit of
595 ps.

Area
----

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.1 (r31)
     - r33 at 937.5 ps
   * - tile cell area, synthesized at 1111 ps
     - 1,622.3 um2
     - 1,622.3 um2 (the same netlist)
   * - tile cell area, the same RTL synthesized at 937.5 ps
     -
     - 1,639.8 um2 (+1.1%), 18.8% SLVT
   * - tile cell area placed
     - 1,827.1 um2
     - 1,864.0 um2 (+2.0%): timing-driven placement sizes cells for the
       shorter period
   * - tile placed utilization
     - 60.9%
     - 62.2%, within the tile's window of 59 to 65%
   * - placed utilization over both levels
     - 58.4%
     - 59.6%, outside the window of 58% within a point
       (``make check-floorplan`` failed)
   * - tile cell area after the tree and repair (flow)
     - 1,892 um2 (routed)
     - 1,951 um2 (+1.1% in the repair)

So with release 1.1's RTL the grade needs about 37 um2 more placed cell
area in every tile, 2% of it, and the two levels then lie 0.6 points above
the utilization window before any timing is closed. The outline leaves no
room for that. The cut of the exponent maximum (r35) removes it.
