r34 to r36: closing the 1,066.7 MHz grade
=========================================

Three runs took both levels from r33's misses to a layout that signs off
at 937.5 ps, each on a cause that r33's paths showed. Slacks are at SS in
ps; "sign-off" is ``signoff run ... --only slack,electrical`` (and
``clocks`` at the block) on the routed layout with the grade's
configurations.

r34: the exponent maximum as a tree
-----------------------------------

Cause: r33's latest tile path ran through the element decode, the
exponent sum and a chain of ten compares into ``s1_exponent_max``; before
the tree 41 ends of that class missed, by up to 88.7 ps.

Change (commit ``3b073ac``): ``merino_product_path`` takes the maximum as
five pairwise maxima, then the maxima of two groups of four, and a last compare against the
fifth pair, four compares deep. The function, the stages, the cycle
counts and the register names are unchanged. The locked bench passed its
twelve runs on the new RTL.

Result, synthesized still at 1111 ps: 10,391 cells and 1,584.0 um2 against
10,776 and 1,622.3 um2 (-2.4%). Routed at 937.5 ps, the tile missed by
71.3 ps with the flow's extraction, now from ``casc_in_valid`` to
``u_cascade_add.c1_sign``: 470 ps of input budget, then the 31-bit
magnitude compare of C1 mapped as a ripple of 12 OA332 and OA331 cells,
into a register clocked 27 ps before the mean. Synthesis at 1111 ps has no
reason to build that compare faster.

r35: synthesis at the grade's period
------------------------------------

Cause: r34's miss is a structure that synthesis chose for the slower
period, on a path whose budget (470 ps in from tile 0's block pins) does
not shrink with the clock.

Change: synthesis reads the constraints at their default, 937.5 ps, like
the layout. r33 had ruled this out for release 1.1's RTL, which then took
1.1% more cell area; with r34's saving it no longer does.

Result: 10,862 cells and 1,620.1 um2, 2.2 um2 less than release 1.1; the
synthesis estimate met 937.5 ps with 0 ps to spare. Timing-driven
placement sized cells by 30.8 um2 (+1.7%), to 1,810.1 um2 of movable
cells against release 1.1's 1,812.3 um2, so placed utilization stays at
release 1.1's. Routed, both levels met the grade:

.. list-table::
   :header-rows: 1

   * - level
     - setup, flow
     - sign-off setup at 937.5 ps
     - sign-off hold at FF
   * - tile
     - +23.5
     - +25.9
     - +12.8
   * - block
     - +22.0
     - +25.5
     - +10.8

``make path-classes PATH_STAGE=final`` then showed every class at +20.8 ps
or more: ``casc_in`` to C1 +23.6, C1 to C2 +27.9, C2 to C3 +26.1, decode
and multiply +21.6, alignment +21.4, conversion +25.9; at the block
``casc_in_*`` to tile 0 +20.8, ``pl_*`` +21.5, the accumulator +25.6,
``op_*`` to the tiles +45.9.

``make -j3 correlation`` on r35 found the tile's estimate after the tree
up to 2.4 ps optimistic for setup between flip-flops at SS, where release
1.1's layouts had it pessimistic on every path. Every other class stayed
within the margins that are set.

r36: the tile's setup margin after the tree
-------------------------------------------

Change (commit ``4c485f3``): ``setup_margin`` 3 ps in the tile's settings.
The other margins stay, since each is the largest optimism over every
measured layout.

Result: the tile's repair after the tree ended at +19.8 ps with 4,704
cells resized (4,126 of them threshold-voltage swaps, 240 up and 338 down
in size), 63 buffers in and 91 out, and 141 hold buffers; 15 more hold
buffers on the global routes. Tile clock insertion 180.1 ps. SLVT is 12.6%
of the tile's cells (10.1% in release 1.1).

.. list-table::
   :header-rows: 1

   * - level
     - sign-off setup at 937.5 ps
     - sign-off setup at 1111 ps
     - sign-off hold at FF
   * - tile
     - +28.2
     - +154.9 (output ports, at the 710 ps budget)
     - +12.1
   * - block
     - +22.6
     - not run here
     - +10.6

The correlation on r36 asks for at most: tile hold 10 ps after the tree
(13 set) and 7 ps on the global routes (10 set), setup 1 ps after the tree
(3 set); block hold 10 and 9 ps (11 and 10 set), setup 0 and 0 ps (2 and 0
set). The block's clock after routing: insertion 335.7 ps and skew 31.1 ps
by the flow's estimate.

The whole sign-off of these layouts is r37.
