r21: clock of the block, trunk and control region trees
=======================================================

The block's clock was first built on the placed tile views, with a trunk
of placed buffers in the west strip and the tree builder run on the
control region's tap and on every net behind a clock gate. The trunk is a
binary tree of four LVT buffer levels whose nodes sit midway between the
tile pins that they serve, so each tile pin is reached through four
buffers and 340.2 um of wire. The low channel and the control region hang
on branches of the same depth along the southern and northern edges of the
tree.

What failed
-----------

The tree builder balances each listed net on its own, so the registers
behind the eight clock gates of the control region arrived up to 145 ps
after the free registers beside them. Every scan path from a free register
into a gated one then missed hold, and repair stopped at its buffer limit
without closing it.

.. code-block:: text

   u_ctrl.u_accumulator.sum_data[4] QN -> u_ctrl.u_accumulator.u_add.c1_large[4] SI
   clock network delay   259.95 (launch)   404.84 (capture)
   slack -51.36 (VIOLATED)
   Inserted 1416 hold buffers. Max buffer count reached.

Cause and fix
-------------

The free registers and each gate's registers are now separate groups, each
with a root of its own at the tap, so that they can be delayed apart.
Delay cells go in at a group's root, one round at a time, until the
group's mean arrival at SS lies within half a cell of the tiles' own
registers, whose arrival is the trunk's at the tile pin plus the tile's
clock tree path from its view. The control region and the channel thus
wait for the tiles' trees, and the skew counts over both levels.

Figures at SS, from the routed block on the routed tile views
(``build/merino_mac/reports/route_clock.rpt``).

.. list-table::
   :header-rows: 1

   * - quantity
     - before
     - after
     - limit
   * - gated against free registers, control region (mean)
     - 145 ps
     - -9.4 to +13.8 ps from the tiles' mean, 33 delay cells
     -
   * - trunk at the tile pins
     - 174 ps
     - 173.3 to 178.9 ps
     - 330 ps
   * - tiles' registers
     -
     - 299.6 to 331.4 ps
     -
   * - block's registers
     -
     - 304.8 to 330.6 ps
     -
   * - insertion
     -
     - 331.4 ps
     - 595 ps
   * - skew over both levels
     -
     - 31.8 ps
     - 100 ps

The figures before were measured on the placed tile views, and those of
the groups after come from the tree stage (``cts.log``). The trunk's wires
to the control region and to the channel are 22.7 um longer than those to
the tiles, since both regions lie beyond the last tile pin, and their
delay cells take up that difference too.
