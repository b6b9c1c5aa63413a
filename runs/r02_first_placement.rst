r02: first placement of both levels at D = 8
============================================

Both levels were taken through floorplan, power grid, scan swap and
timing-driven global placement with repair and detailed placement
(``make layout``, four threads a job, about 90 s for both).

.. list-table::
   :header-rows: 1

   * - level
     - outline (um)
     - placed cells
     - utilization
     - WNS (ps)
     - TNS
   * - tile
     - 66.096 x 45.360, 168 rows
     - 11,656 (506 taps, 2,181 scan flip-flops)
     - 61.1%
     - +25.9
     - 0
   * - block
     - 68.688 x 743.040
     - 7,111 standard cells and 16 tiles
     - 58.4% over both levels
     - +35.5
     - 0

The block holds 16 x 11,656 + 7,111 = 193,607 placed cells, 62% of the
requirement's 313,000 (r01 gives the reason).

The tile's worst path runs from ``s0_weight[3]`` through the exponent
compare of S1 into ``u_product_path.s1_exponent_max[4]``, with an arrival of
1,011 ps against a required time of 1,037 ps. Clocks are ideal here, so the
figures leave out the clock tree and hold repair, and the block is timed
against the tile's placed timing views.

Not run: clock tree, routing, hold, IR drop, DRC and LVS.
