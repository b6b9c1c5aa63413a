Floorplan
=========

Merino-MAC is one tile wide. From south to north the block holds a low
channel, the sixteen slice tiles abutted with no channel between them, and
the control region. A strip of standard-cell rows runs the full height of
the west edge beside them. Every port except the cascade sits on the west
edge, and the cascade enters on the south edge and leaves on the north edge
at the x of the tiles' own cascade pins.

The floorplan follows the data. Inside a tile the operands enter on the west
edge and flow east through decode, multiply, alignment, reduction and
conversion. The cascade adder sits in a vertical band at the cascade pins
near the east edge, and the two control chains have a band of their own
further west, near the weight banks that the preload writes reach. Each
chain and each cascade bit runs straight through the tile, so that the pins
of neighbouring tiles meet by abutment.

.. image:: images/merino_slice_units.png
   :width: 100%

The routed tile with each cell coloured by its unit. Registers are
assigned by their names and every other cell by the registers that most
of its fan-out reaches. Operands enter on the west edge beside the weight
banks and flow east through decode and multiply, alignment and reduction
and conversion, and the cascade adder takes the band along the east edge
(r45, the layouts of release 2.0, drawn by ``flow/pictures.py``, ``make pictures``).

All sizes below are in micrometres. Rows are 0.27 um high and sites
0.054 um wide.

Grid steps
----------

Tile heights, the tiles' y positions and the channel come in steps of
2.16 um (eight rows), and the tile width and the strip come in steps of
0.432 um. These are the least common multiples of the row height and the
M2 to M5 track pitches in y, and of the site width and the M1, M3 and M5
pitches in x. A tile placed at such a position has every track, rail and
pin on the block's own tracks, so that the block's pins beside a tile lie
on the same M4 track as the tile pins that they feed.

Tile outline
------------

The outline is worked out from the synthesized netlist when the floorplan
stage runs. The netlist's cell area is grown by the scan swap, which is
computed flip-flop by flip-flop, by what placement adds, and by what the
clock tree and hold repair are expected to add. The core is that area at
63% utilization, at an aspect of 1.4, with the height rounded to a step of
2.16 um and the width to a step of 0.432 um. Of the two nearest heights the
one whose width gives the aspect closer to 1.4 is taken.

.. list-table::
   :header-rows: 1

   * - quantity
     - rule
     - value for the present netlist
   * - netlist cell area
     - synthesis, 10,776 cells with 2,184 flip-flops
     - 1622.3 um2
   * - scan swap
     - each flip-flop's scan twin less its own area
     - +159.2 um2
   * - placement
     - buffering and sizing in placement, measured +1.6%
     - +2%
   * - clock tree and hold repair
     - expected
     - +4%
   * - expected final cell area
     -
     - 1889.9 um2
   * - core at 63%
     -
     - 3000 um2
   * - outline
     - 1,224 sites by 168 rows
     - 66.096 x 45.360, aspect 1.457

The row count is even, so the tile starts and ends on a VSS rail and the
rails of neighbouring tiles meet like to like. The core fills the die, with
no margin, so that tiles abut. Since RTL freeze the tile takes the frozen
outline of 66.096 x 45.360 um, and the derivation is printed beside it.

Taps are placed by the platform's tap cell step, with TAPCELL_ASAP7_75t_L
as tap and end cap and a distance of 25 um.

Tile pins
---------

The west edge holds the operand and scan pins on M4 in the order of the
Interface chapter, West edge pin order, spread evenly over the tile's
height. The edge is divided into one slot for each of these 103 pins and
two more, ``clk`` takes the slot at mid-height and ``scan_en`` the slot
below it.

The south and north edges hold the pins that pass through the tile, on M5.
Each ``casc_in_*`` pin on the south edge has its ``casc_out_*`` partner at
the same x on the north edge, and likewise ``down_out_*`` (south) with
``down_in_*`` (north) and ``up_in_*`` (south) with ``up_out_*`` (north).
Pins are two M5 tracks apart and keep 0.072 um from the supply straps.

.. list-table::
   :header-rows: 1

   * - band
     - pins
     - starts at
   * - chain band
     - 32 down chain and 4 up chain pairs
     - 30% of the width from the west edge
   * - cascade band
     - 36 cascade pairs
     - 80% of the width from the west edge

Tile power grid
---------------

The rails run on M1 and M2 along every row boundary. Vertical straps on M5,
0.12 um wide, in VSS and VDD pairs 0.072 um apart, repeat every 4.32 um from
an offset of 2.16 um, and join the rails through via stacks. The M5 straps
are the tile's supply pins. The tile routes on M2 to M5 and has nothing
above M5, so the block joins the straps from M8 through via stacks.

Scan flip-flops
---------------

After the power grid every plain flip-flop is swapped for its scan twin of
the same drive and threshold voltage (DFFHQNxN to SDFHxN). The instance
keeps its name and its clock, data and output nets, and its scan enable is
joined to ``scan_en``. The scan input stays open until the chains are
stitched by location after the first global placement. SDFHx1 has only an
inverted output, so every chain inverts at each stage.

Scan order
----------

A scan link between flip-flops on different leaf nets of the clock tree
sees the skew between the two leaves in shift mode, and a capturing
flip-flop on a later leaf then needs a hold buffer. The leaf nets exist
only once the tree is built, and the tree builder groups the flip-flops of
a clock gate and of the free clock by location, not by chain. The chains
are therefore stitched by location after placement, which gives the ports
their buffers and the first repair real nets, and ordered again right
after the tree and before the timing repair, by leaf net.

Each chain is traced from its ``scan_in`` port to its ``scan_out`` port and
joined again in the new order. In the tile the flip-flops of all four
chains are sorted by the mean height of their leaf group and cut into four
bands of 546, chain 0 at the south. Each band holds one of the four leaf
groups of the operand registers, and that group leads the chain, since
those registers are clocked earliest (Operand clocking) and so ask the
least hold of the tile's scan input. The other leaf groups follow a short
path from there to the chain's output pin, and the flip-flops of each
group follow a short path from where the last group ended towards the
next one. The block level orders chains 64 and 65 the
same way, each on its own, and the stages of a synchronizer stay together
in order. Ports, clocks and lengths do not change.

.. list-table::
   :header-rows: 1

   * - figure (r31)
     - stitched by location
     - ordered by leaf net
   * - tile links across leaf nets
     - 1,265 of 2,180
     - 108 of 2,180
   * - tile link wire, centre to centre
     - 3,034 um, longest 19.0 um
     - 4,248 um, longest 37.4 um
   * - block-level links across leaf nets
     - 165 of 490
     - 20 of 490

The longest link of the block, about 730 um, joins the control region to
the cascade entry's flip-flops in the low channel in either order, since
chain 64 holds both.

Block outline
-------------

.. list-table::
   :header-rows: 1

   * - region
     - x
     - y
     - rows
   * - west strip
     - 0 to 2.592
     - 0 to 743.040
     - 2,752 short rows
   * - low channel
     - 0 to 68.688
     - 0 to 2.160
     - 8, the top one only in the strip
   * - tile k (0 to 15)
     - 2.592 to 68.688
     - 2.160 + 45.36 k
     - none, the tile's own
   * - control region
     - 0 to 68.688
     - 727.920 to 743.040
     - 56, the lowest one only in the strip

The block is 68.688 x 743.040 with 2,752 rows. The strip is 2.592 wide, six
steps of 0.432 um. It holds the port buffers and will carry the clock
trunk. The low channel holds the cascade entry gate and the turn of the
control chains. Rows are cut around the tiles with one site (0.054 um)
across and one row above and below. The tiles' rails and straps reach
0.023 um past their outline, so a full-width rail there would lie on a
tile's obstruction, and a cell in the last site beside a tile would touch
it with its M1 rail.

The block's die area is bounded by a goal of the specification. At RTL
freeze the standard cells of both levels take 16 x 1,923.1 + 520.5 =
31,290.1 um2, and at the die-cost target of 58% they may take a die of at
most 31,290.1 / 0.58 = 53,948 um2. At the column's width of 68.688 um that
allows a height of up to 785.4 um. The block is 743.040 um tall, the least
that holds the channel, the sixteen tiles and the control region, so its
die area is 51,037.9 um2. It is drawn for 58% at placement, and the
clock trees and hold repair then raise the final utilization, which lowers
the die cost while the die area stays under its goal.

.. list-table::
   :header-rows: 1

   * - quantity
     - value
   * - standard-cell area at RTL freeze, both levels
     - 31,290.1 um2
   * - largest die area at 58% (goal)
     - 53,948 um2
   * - die area of the outline
     - 51,037.9 um2
   * - utilization at placement, spares included (r39)
     - 58.9%
   * - final utilization, taps included (r39)
     - 61.2%

The control region is as tall as the larger of two needs, rounded up to a
step of 2.16 um. Its cells, grown by 8% for the scan swap and placement,
need 8.1 um at the tile's density of 63%. Its 142 pins, two M4 tracks each,
need 13.6 um, so the region is 15.12 um tall.

The sixteen tiles are found by the pattern of their instance names and
placed at ``y = 2.16 + 45.36 k`` for tile k, all in R0, so that the cascade
and chain pins of each tile meet those of the next.

Taps in the block are placed by script, one at the west end of every strip
row and, in the longer rows of the channel and the control region, at both
ends and every 25 um between. The stock tap step leaves rows as short as
the strip's without taps.

Block pins
----------

Each operand and scan port of slice k sits on the west edge at the height
of the tile pin that it feeds, on M4. The pins beside each tile are
therefore in the frozen order, and a port reaches its tile through one
buffer in the strip. ``clk`` sits on the first free track at or below the
block's mid-height, with ``scan_en`` and ``rst_n`` on free tracks below it. The
preload, result, APB and control-region scan pins are spread evenly beside
the control region in the order of the Interface chapter. The
``casc_in_*`` pins sit on the south edge at the x of tile 0's inputs and
the ``casc_out_*`` pins on the north edge at the x of tile 15's outputs,
on M5, so that each bit has the same x and layer on both edges.

Clock trunk
-----------

``clk`` enters at the block's mid-height and a balanced trunk of LVT
buffers in the west strip carries it to one clock pin on the west edge of
each tile and to the control region, with the same buffer depth and wire
length to every tap. The insertion limit of 595 ps at every flip-flop, tile
trees included, is split between the levels at SS with OCV.

.. list-table::
   :header-rows: 1

   * - part
     - measured at
     - budget
   * - trunk
     - the sixteen tiles' clock pins
     - 330 ps
   * - tile tree
     - the tile's flip-flops, from its clock pin
     - 250 ps
   * - block-level flip-flops
     - the control region's and channel's flip-flops, from the block's
       clock pin
     - 595 ps, within 100 ps of the tiles' flip-flops
   * - whole block
     - every flip-flop, from the block's clock pin
     - 595 ps, 100 ps of skew

The flip-flops of the control region and the low channel are leaves of the
block level itself. Their groups are delayed to arrive with the tiles'
flip-flops, which sit a tile tree below the trunk, so they are held to the
tiles' limits and not to the trunk's share. The target is the tiles' mean
arrival at SS: the tile's view gives only its earliest and latest
flip-flop, so the tile's views session also writes the mean
(``merino_slice_arrival.txt``), and the block takes the middle of the
view's two tree paths at the slew of each clock pin, moved by the mean's
distance from that middle. ``apb_pclk`` clocks only
block-level flip-flops and has the same limits. ``make clock-insertion``
measures each part at its level on the final layouts, and the whole block
flat with the tiles' netlists and parasitics.

.. image:: images/merino_mac_clock_trunk.png
   :width: 100%

The clock trunk of r45 with north to the right, the west strip drawn forty
times wider than the rest of the block. The ``clk`` port at mid-height
feeds the root buffer, and three more levels of buffers, each midway
between the tile pins that it serves, reach every tile's clock pin.
Branches of the same depth at the ends of the trunk reach the low channel
and the control region.

Operand clocking
----------------

The operand registers (``s0_data``, ``s0_scale``, ``s0_weight``,
``s0_tag``, ``s0_first`` and ``s0_format``) capture the west pins behind
the operand clock gate. Left to the tree builder, the gate hangs on a leaf
of the tile's tree and its registers two levels below it, which made them
the tile's latest flip-flops. Every operand input then needed one or two
hold buffers in the tile to meet its budget, and the block level buffered
the pins whose requirement came out highest once more, in up to sixteen
tiles each.

The gate is therefore moved onto the ``clk`` port net, ahead of the root
buffer, right after the tree is built. Its registers are then the tile's
earliest, about 50 ps before the tile's mean arrival at SS and 28 ps at FF,
and neither level needs hold delay on an operand or scan input. The early
launch costs hold buffers on a few short paths from the operand registers
into the first product stage, and the operand registers are listed under
``[[timing.offset]]`` in the tile's budgets, since they lie outside the 5%
of the period that sign-off allows a port register from the mean. The
figures are in the run record of release 2.0 (r45).

Block power grid
----------------

.. list-table::
   :header-rows: 1

   * - layer
     - direction
     - width
     - spacing
     - pitch
     - where
   * - M1, M2
     - horizontal
     - 0.018
     -
     - 0.54
     - rails of the strip, channel and control region
   * - M5
     - vertical
     - 0.12
     - 0.072
     - 4.32
     - strip, channel and control region, in line with the tiles' straps
   * - M8
     - horizontal
     - 1.6
     - 1.0
     - 10.8
     - whole block
   * - M9
     - vertical
     - 1.6
     - 1.0
     - 21.6
     - whole block, the block's supply pins

The block's M5 straps continue the tiles' straps into the channel and the
control region, with one pair in the strip, so that the cascade pins at the
block's edges keep clear of them as they do in the tile. Via stacks join
M5 to M8 over the tiles and elsewhere, and M8 to M9. The stacks from M5 to
M8 use a cut pitch of 0.078 um and those from M8 to M9 a cut pitch of
0.114 um, since the grid generator's default via arrays break the cut
spacing rules there. Each stack from M5 to M8 holds six rows of cuts in
the middle of its M8 strap rather than an array across the strap's full
width. A full array leaves M6 pads 1.54 um tall, where M6 may be 0.64 um,
and V7 cuts beyond the ends of their M7 pad. The six rows give pads of
0.444 um on M6 and M7.

Tile views in the block
-----------------------

The tile enters the block as a macro. Its abstract holds the tile's own
shapes within 0.5 um of the tile's edges and closes every layer that the
tile uses over the rest, so that the block routes across a tile on M6 and
M7 only. The open band lets the router reach the chain and cascade pins on
the north and south edges on M5 itself. An abstract closed up to the edge
left it only stacks of V5 and V6 between pins 0.096 um apart, which broke
the M6 and V6 spacing rules. Its timing models at the slow, typical and fast corners
are written from the routed tile with extracted parasitics, one corner a
session, with the constraints that leave out the input drivers, since a
model would otherwise count the clock port's driver into every arc. Every
tile port has a buffer at the tile's edge, placed in the scan stage.

Placement
---------

Both levels are placed by timing at the slow corner, with the wire values
of the platform and the clock wires estimated on M5. At the block a buffer
is put on every port before the electrical repair. The repair also buffers
``scan_en``, which the functional constraints hold at 0. The stage ends
with an error on any of these:

* a warning while the constraints are read, such as a name that matches
  nothing,
* an endpoint without a setup check, or a register without a clock, apart
  from the open scan inputs and the scan outputs that wait for the chains,
* an illegal placement,
* a supply pin without a net, or a supply grid in more than one piece.

Repair margins
--------------

Each level repairs timing twice: after the clock tree, with wires
estimated from placement, and on the global routes. Each repair keeps a
margin of slack in hand against the difference between its estimate and
sign-off's extraction. The margin covers only that difference, since the
constraints already carry the locked uncertainty and derates.

The margins come from ``make -j3 correlation``, which times every endpoint
of a routed level at FF for hold and at SS for setup, once with the
flow's estimate on the routed netlist and once with sign-off's parasitics
and database, and sums the differences by path class over the endpoints
within 50 ps (hold) or 100 ps (setup) of zero. A margin is the largest
difference by which the estimate was optimistic in any class, in either
mode and on any of the measured layouts, rounded up to the next
picosecond. Those were release 1.0 (r29), the tile with its chains
reordered, both levels of r31, and the layouts built at 937.5 ps for the
faster grade (r35 and r36).

.. list-table::
   :header-rows: 1

   * - level, repair
     - class that binds
     - 99th percentile
     - largest
     - margin
   * - tile, hold after the tree
     - scan link (r29)
     - 4.1 ps
     - 12.9 ps
     - 13 ps
   * - tile, hold on the global routes
     - scan link (r29)
     - 4.1 ps
     - 9.5 ps
     - 10 ps
   * - tile, setup after the tree
     - flip-flop to flip-flop (r35)
     - 0.1 ps
     - 2.4 ps
     - 3 ps
   * - tile, setup on the global routes
     - none
     - below 0
     - -1.0 ps
     - 0
   * - block, hold after the tree
     - flip-flop to flip-flop (r29)
     - 7.0 ps
     - 10.4 ps
     - 11 ps
   * - block, hold on the global routes
     - input port (r31)
     - 6.7 ps
     - 9.3 ps
     - 10 ps
   * - block, setup after the tree
     - input port (r29)
     - 1.3 ps
     - 1.3 ps
     - 2 ps
   * - block, setup on the global routes
     - none
     - below 0
     - -1.3 ps
     - 0

The estimate is optimistic for hold because it puts more capacitance on
short nets than the extraction does, which delays the launching
flip-flop's output. For setup at the tile it was pessimistic on every
path near zero at 1111 ps, but at 937.5 ps, where the repair after the
tree works far harder, a few paths between flip-flops came out up to
2.4 ps optimistic (r35); r36, built with 3 ps, asks for 1 ps. The few endpoints that bind lie far out in their class, so
the margins sit well above its 99th percentile. On the block's operand
inputs the estimate on the global routes came out about 5 ps optimistic
throughout in r31, once the block's hold repair had sized their port
buffers up, and the block's margin there went from 8 to 10 ps.

Spare cells
-----------

Both levels carry spare cells in their base layers, so that a logic fix
after tape-out changes the metal masks only. The spares stand in islands
on a regular grid, each island with its own tie cells, and the flow
creates them after global placement and fixes them in place. The
reference chapter Spare cells and metal-only ECOs describes how a fix
uses them.

Mix
~~~

The mix follows what a fix in this design is made of, which is what
synthesis builds the levels from. The most used functions at synthesis
(r39, both levels at 937.5 ps) are these.

.. list-table::
   :header-rows: 1

   * - function
     - tile
     - block level
   * - flip-flops
     - 2,184
     - 492
   * - inverters
     - 1,708
     - 486
   * - AND-OR (AO32, AO21, AO221, AO22)
     - 2,428
     - 343
   * - full adders
     - 943
     - 27
   * - AND2 and OR2
     - 1,020
     - 134
   * - XOR2 and XNOR2
     - 423
     - 22
   * - NAND2 and NOR2
     - 354
     - 33

A fix to the datapath is mostly arithmetic and selection, so every
tile island holds an XOR and an AND-OR function besides the universal
gates. ASAP7 has no multiplexer cell, and synthesis builds selection
from AND-OR cells, so the two-input mux function is an AO22x1 with a
spare inverter on the select. An island holds two inverters, so that a
signal can be inverted twice or a select and its complement formed from
one island. Every cell is RVT, the majority flavour of both levels, at
the smallest drive of its function that the flow does not bar (the
flow's dont_use list keeps out the xp cells).

.. list-table::
   :header-rows: 1

   * - cell
     - function
     - tile island
     - control region and channel island
     - strip island
   * - INVx2
     - inverter
     - 2
     - 2
     - 2
   * - BUFx2
     - buffer
     - 1
     - 1
     - 1
   * - NAND2x1, NOR2x1
     - two-input NAND and NOR
     - 1 each
     - 1 each
     - 1 each
   * - AOI21x1, OAI21x1
     - AND-OR and OR-AND invert
     - 1 each
     - 1 each
     - none
   * - AO22x1
     - two-input mux with an inverter
     - 1
     - 1
     - none
   * - XOR2x2
     - exclusive OR (with an inverter, XNOR)
     - 1
     - 1
     - none
   * - SDFHx1
     - flip-flop
     - 1 on ``clk``
     - 2 on ``clk`` (ctl0: 1 on ``clk`` and 2 on ``apb_pclk``)
     - none
   * - TIEHIx1, TIELOx1
     - ties of the island's inputs
     - 1 each
     - 1 each
     - 1 each

The flip-flops are SDFHx1, the levels' scan flip-flop, because the
floorplan check requires every flip-flop to be a scan flip-flop. Their
scan enable, scan input and data are tied low, and they have no reset.

Islands
~~~~~~~

Every standard cell of a tile lies within 16 um (Manhattan) of an island
that holds every spare type. With an island at the centre of each cell of
a grid of m columns and n rows over the 66.096 x 45.360 um tile, the
farthest point from its island is a corner of its grid cell, 66.096 / 2m
+ 45.360 / 2n away. A grid of 4 x 3 leaves 8.26 + 7.56 = 15.8 um; the
next smaller grids leave more than 16 um (3 x 3: 18.6 um, 4 x 2: 19.6 um).
The tile therefore has twelve islands, r0c0 to r2c3, centred at x =
8.262, 24.786, 41.310 and 57.834 um and y = 7.560, 22.680 and 37.800 um.

The control region (68.688 x 15.120 um) has a row of five islands at its
mid-height, ctl0 to ctl4, centred 13.738 um apart, which leaves 6.87 +
7.56 = 14.4 um at its corners (four would leave 16.1 um). Their clk
flip-flops serve the preload sequencer and the accumulator, and ctl0 at
the west end stands beside the register file with two ``apb_pclk``
flip-flops. The low channel has one island, chan0, at x = 26.0 um among
the cascade entry's flip-flops (x = 23 to 29 um), with two clk
flip-flops.

The west strip holds only port buffers and the balanced clock trunk, so
its islands are combinational: two inverters, a buffer, a NAND2 and a
NOR2 with their ties. A strip cell lies at most the strip's width, 2.592
um, across from an island, so the tiles' reach of 16 um allows a pitch of
up to 2 x (16 - 2.592) = 26.8 um along the strip. Two islands beside each
tile, at a quarter and three quarters of its height (22.68 um apart),
meet that, and stay 11.3 um from the trunk's buffers, which sit at the
tiles' edges. The strip has 32 islands, strip00 to strip31.

Area
~~~~

Cell sizes are the kit's LEF sizes. An island's rows are packed from its
centre, flip-flops, XOR and ties in the lower row and the gates above.

.. list-table::
   :header-rows: 1

   * - island
     - cells
     - area
     - count
     - total
   * - tile
     - 12
     - 1.341 um2
     - 12 a tile
     - 16.096 um2 a tile
   * - ctl0
     - 14
     - 2.070 um2
     - 1
     - 2.070 um2
   * - ctl1 to ctl4, chan0
     - 13
     - 1.706 um2
     - 5
     - 8.528 um2
   * - strip
     - 7
     - 0.452 um2
     - 32
     - 14.465 um2

Over both levels the spares take 16 x 16.096 + 25.063 = 282.6 um2, 0.55%
of the block's die. The tile's cell-area goal is therefore restated as
1,890 um2 plus the spares' 16.1 um2, that is 1,906.1 um2, with the reason
in both tile configurations. The floorplan check's window (57 to 59%
placed over both levels) is kept. With the spares, the levels place at
58.9% (r39, against 58.3% in release 1.2), which leaves 0.1 point, about
56 um2, to the window's edge.

Ties, clocks and placement
~~~~~~~~~~~~~~~~~~~~~~~~~~

Every spare input is tied through the island's TIEHIx1 or TIELOx1, on the
nets ``spare_ISLAND_one`` and ``spare_ISLAND_zero``, never straight to a
rail, so that a reconnection is a metal change. The NAND2 inputs are tied
high and every other input low. Outputs are open. Instances are named
``spare_ISLAND_KINDn``, for example ``spare_r1c2_inv0``.

A spare flip-flop is a sink of its own domain's clock, so that hooking
one up leaves the tree as built. In the tile it hangs on ``clk`` with the
tile's other sinks. At the block level the control region's clk
flip-flops join the control region's free registers below their own root
buffer, chan0's join the channel's flip-flops on their trunk buffer, and
ctl0's ``apb_pclk`` flip-flops join the ``apb_pclk`` tree. None is in the
west strip, where a flip-flop would hang on the trunk about 170 ps early.
The spare flip-flops stay off the scan chains; the scan report counts
them and lists them as excluded.

The islands are created after global placement, inputs tied, and fixed
in place; detailed placement then legalizes the other cells around them.
Spare gates and tie cells, and the tie nets, are dont_touch, which keeps
them out of repair, hold fixing and resizing. The flip-flops are not,
since a dont_touch sink stops the tree builder (ODB-0370). Fill and decap
go around the islands.

Spare list
~~~~~~~~~~

``make spare-list`` writes each level's spare list (instance, cell,
island, clock domain and location) from its placed and routed DEF into
the hand-off set, and fails if any spare's cell, place or orientation
changed after placement, an input left its tie nets, or a tile island
lacks a spare type. It also gives the largest distance from a cell to
an island, measured from the cell's centre to the island's outline. On
the layouts of r39 every tile cell lies within 14.09 um of an island
with every type. At the block level the control region's cells lie
within 12.15 um of an island with flip-flops and the strip's within 11.50
um of a strip island, while the port buffers at the channel's east end
lie up to 31.64 um from chan0, which serves the cascade entry.

Utilization
-----------

Utilization counts the cells and taps over the core, without fill and
decap. The block's figure counts its own cells and sixteen times the
tile's over the block's core, so that it compares the cells with the die
that they take. Both are measured at placement.

.. list-table::
   :header-rows: 1

   * - level
     - outline
     - rows
     - utilization at placement
     - worst slack at SS
     - total negative slack
   * - tile
     - 66.096 x 45.360
     - 168
     - 61.4%
     - +11.9 ps at 937.5 ps (r39)
     - 0
   * - block
     - 68.688 x 743.040
     - 2,752
     - 58.9%
     - +26.8 ps at 937.5 ps (r39)
     - 0

Slacks are with ideal clocks, before the clock tree. At 937.5 ps,
timing-driven placement sizes cells for the shorter period: with release
1.1's RTL the tile's placed cell area rose 2.0% and the two levels stood
at 59.6%, outside the window (r33). With the exponent maximum as a tree
and synthesis at 937.5 ps the tile places 1,810.1 um2 of movable cells,
against 1,812.3 um2 in release 1.1 (r35 and r36), and the levels stood
at 58.3% (r37). The spare islands add 0.55% of the die (section Spare
cells), which gives 58.9% placed (r39). After the back end the levels
stand at 60.6% over both without taps (r39, 59.9% in r37), because every
tile port got a buffer and the repair added about 190 hold buffers a
tile (r39), most of them on operand inputs. The 58% target holds at
placement, and the die area goal of the Block outline section carries it
at sign-off.

Floorplan check
---------------

``make check-floorplan`` holds the placed tile and block to the floorplan
and scan targets. It fails on a missing database, settings file or tile
figure, and on any of these misses.

.. list-table::
   :header-rows: 1

   * - level
     - checked
   * - both
     - the core fills the die, every flip-flop is a scan flip-flop,
       routing and supply layers (tile up to M5, block signals up to M7 and
       supply up to M9), no pin on the east edge
   * - tile
     - aspect within 10% of 1.4, an even number of rows filling the
       height, utilization from 59% to 65%, west pins on M4 in the frozen
       order with no gap over two even pitches, ``clk`` at mid-height with
       ``scan_en`` below it, each pass-through pin at the x and layer of
       its partner on M5, the cascade band east of the chain band
   * - block
     - sixteen tiles in R0 at one x, from south to north with channels of
       0 to 10 um, tile 0 on an even row, tiles fixed, no row under a
       tile, utilization over both levels within a point of 58% (the
       final figure of the routed levels is printed beside it), west
       pins beside each tile and beside the control region in the frozen
       order on M4, ``clk`` at mid-height with ``scan_en`` and ``rst_n``
       below it, the cascade pins at the tiles' x
   * - both
     - an even number of rows in the height, and a whole number of tracks
       of every horizontal routing layer, in pitch and in each track
       pattern's step

Block height and the stack seam
-------------------------------

Blocks stand in one fabric column, each in R0 on the north edge of the one
below, since only then do the cascade pins meet. A block starts on a VSS
rail, and its top rail is VSS only after an even number of rows. A block
with an odd number of rows passes its own DRC, LVS and grid checks, and
its top VDD rail would short to the next block's VSS rail only once the
fabric is assembled. The height of each level is therefore an even number
of 0.27 um rows and a whole number of steps of every track pattern on its
horizontal routing layers, so that a copy above continues the rails and
tracks.

.. list-table::
   :header-rows: 1

   * - level
     - rows
     - M2 tracks
     - M4 tracks
     - M6 tracks
   * - tile
     - 168
     - 1,260
     - 945
     -
   * - block
     - 2,752
     - 20,640
     - 15,480
     - 11,610

``make stack-seam`` places the routed block twice, the second copy at
y = 743.040 um in the same orientation, and checks the full width and
2.16 um on each side of the seam. Net names come from the routed DEF,
because the GDS labels only the block pins and the cells' rails. Each piece
of metal or via of the lower copy that touches the seam may meet only
pieces of the same net in the upper copy, which is the same supply or the
partner of a cascade pin. The platform's DRC deck then runs on the window
of the stack and on the same window of each copy alone, and a marker that
only the stack has is a failure. M8 carries power only and is outside the
track rule. The abstract's M9 straps reach 9 nm past the north and south
edges, so in a stack they overlap their partners on the same net.
