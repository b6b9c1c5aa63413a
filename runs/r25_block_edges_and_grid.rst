r25: the block's tile edges and power grid
==========================================

The whole sign-off of r24 ended open in routing, drc and lvs. This run
removed the two causes, moved the row trimming from the clock tree stage
into the floorplan, and rebuilt the block from its floorplan on the same
routed tile. The tile's layout did not change, only its abstract, so its
own sign-off stands.

Tile edges
----------

The tile's abstract closed M1 to M5 over a rectangle that reached 0.023 um
past the tile's north and south edges. The chain and cascade pins there,
0.096 um apart on M5, could then be left only upwards through V5 and V6,
and the vias of neighbouring pins broke the M6 and V6 rules and shorted
two cascade inputs of tile 0 on M6.

The abstract now keeps the tile's own shapes within 0.5 um of its edges
and closes the rest of each layer that the tile uses, as the trial
abstract of r22 did. The router now reaches each edge pin on M5 from the
port buffer below or above it.

Power grid stacks
-----------------

The via stacks from the tiles' and the block's M5 straps to the M8 straps
filled the whole crossing, 0.12 um by 1.6 um, with 20 rows of cuts. That
left M6 pads 1.536 um tall, where the deck allows 0.64 um. Its V7 array
had 21 rows over an M7 pad drawn for the 20 rows of V6, so that some end
cuts had 0 nm of M7 across and 4 nm along, where 11 nm is due on two
opposite sides. Each stack now holds six rows of cuts on every via layer,
in the middle of the M8 strap. The M6 and M7 pads are 0.444 um tall and
enclose the end cuts by 11 nm along the strap.

A first try with seven rows (0.522 um pads) left one M6 edge over its
capacity in global routing, just north of tile 15, so the grid keeps six.

Rows beside the tiles
---------------------

The floorplan now cuts the rows with a halo of one site (0.054 um) across
the tiles, in place of the clock tree stage's trimming of the finished
rows. All 2,690 rows beside a tile or at its corners end 0.054 um short of
it, none touches it, and no cell touches a tile. Taps are now placed on
the shortened rows. The floorplan check passed.

Results
-------

The fixes were judged with ``signoff run signoff/merino_mac.toml --only
routing,drc,lvs -j 8`` (20 minutes, 105 of the 525 windows), and then with
one whole run with the record.

.. list-table::
   :header-rows: 1

   * - figure
     - r24
     - r25
   * - router markers at sign-off
     - 391
     - 0
   * - shorts, routing and LVS
     - 1
     - 0
   * - detailed route, faults at the end
     - 327 (r22)
     - 0, after 207, 32 and 4 in the passes
   * - DRC M6.S.2 and V6.S.1-2-3
     - 74 and 28
     - 0 and 0
   * - DRC M6.W.2 and V7.M7.EN.1
     - 514 and 83
     - 0 and 0
   * - M6 pad of a stack from M5 to M8
     - 1.536 um
     - 0.444 um
   * - rows of cuts in such a stack
     - 20 (V7 21)
     - 6 on each via layer

The whole run (``signoff run signoff/merino_mac.toml -j 8 --record``, 25
minutes on eight cores) ended ``SIGNOFF PASS`` with 29 checks passed and
none pending. DRC judged no marker in the 105 windows it drew. The 53,754
markers in the 15 rules that stock blocks break too are not judged.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - r24
     - r25
   * - setup at SS, func and shift
     - 0 or more
     - +83.1 ps, +805.7 ps
     - +56.0 ps, +808.5 ps
   * - hold at FF, func and shift
     - 0 or more
     - +10.4 ps in both modes
     - +10.4 ps in both modes
   * - IR drop at the block level, VDD and VSS
     - 1.2%
     - 0.52%, 0.65%
     - 0.79%, 0.89%
   * - trunk insertion at the tile pins, SS
     - 330 ps
     - 173.3 to 178.9 ps
     - 174.1 to 178.9 ps
   * - insertion at every flip-flop, both levels, SS
     - 595 ps
     - 331.4 ps
     - 331.4 ps
   * - skew over both levels, SS
     - 100 ps
     - 31.8 ps
     - 30.9 ps
   * - the block's cell area
     -
     - 523.1 um2
     - 520.5 um2

The drop rose by half on VDD and by a third on VSS, since each stack from
M5 to M8 now has less than a third of its cuts. The worst points lie in
tile 0 (VDD) and tile 15 (VSS), and 0.31 points of margin remain. Setup
came out 27 ps lower after the rebuild. Its cause was not traced. Both
figures are within their limits.

Not checked here: flat timing across both levels, and DRC of the 420
windows that the deck left out.
