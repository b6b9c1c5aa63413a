r26: the project's own checks on the final layouts
==================================================

The own checks were run on sign-off's final netlists and parasitics of the
tile (r12) and the block (r24), with ``make flat-timing``,
``make clock-insertion``, ``make scan-shift``, ``make slvt-share`` and
``make fourstate``.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - result
   * - flat setup at SS, both levels
     - 0 or more
     - +46.0 ps
   * - flat hold at SS and FF
     - 0 or more
     - +36.1 ps and +6.4 ps
   * - flat setup at FF
     - 0 or more
     - +315.6 ps
   * - tile tree
     - 250 ps
     - 168.0 ps at 2,184 flip-flops
   * - trunk at the 16 tile clock pins
     - 330 ps
     - 190.9 ps
   * - control region's flip-flops on ``clk``
     - 330 ps (trunk)
     - 355.4 ps, fails
   * - insertion at every flip-flop on ``clk``, flat
     - 595 ps
     - 355.4 ps at 35,366 flip-flops
   * - skew on ``clk``, flat
     - 100 ps
     - 27.4 ps
   * - scan shift
     - every chain
     - 66 chains, 35,429 scan flip-flops, 13,873 bits checked
   * - SLVT share
     - 28%
     - 8.9% of 200,826 cells
   * - four-state reset simulation
     - no unknown control output
     - passed, 1,709 core and 208 APB cycles

The one failure is the block-level budget of the trunk applied to the
control region's flip-flops. The block's clock stage delays those groups
on purpose until they arrive with the tiles' own registers (r21), so
they sit at the tiles' leaf latency, 25 ps above the trunk's share and
240 ps inside the flat limit. The check stays as written and the miss is
listed in ``signoff/pending``.

Hold inside the tile reads 6.4 ps flat at FF, against 12.4 ps in the
tile's own sign-off, which is the 4 to 6 ps that timing across the
hierarchy is known to lose.

Rerun on the layouts of r25
---------------------------

After the block's grid and the tile's abstract changed (r25), the checks
were run again on the new final layouts.

.. list-table::
   :header-rows: 1

   * - check
     - limit
     - r24 layouts
     - r25 layouts
   * - flat setup at SS
     - 0 or more
     - +46.0 ps
     - +46.0 ps
   * - flat hold at SS and FF
     - 0 or more
     - +36.1 ps, +6.4 ps
     - +29.1 ps, +8.5 ps
   * - trunk at the tile pins
     - 330 ps
     - 190.9 ps
     - 193.8 ps
   * - control region's flip-flops on ``clk``
     - 330 ps (trunk)
     - 355.4 ps, fails
     - 348.5 ps, fails
   * - insertion at every flip-flop, flat
     - 595 ps
     - 355.4 ps
     - 352.4 ps
   * - skew, flat
     - 100 ps
     - 27.4 ps
     - 20.5 ps
   * - scan shift, SLVT share
     - every chain, 28%
     - 66 chains, 8.9%
     - 66 chains, 8.9% of 200,800 cells
