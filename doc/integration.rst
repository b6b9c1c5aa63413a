Integration notes
=================

Merino-MAC is delivered as the hard macro ``merino_mac``, 68.688 x
743.040 um, which stands in one column of the fabric with its west edge
against the routing column. It routes signals on M2 to M7 and carries its
supply grid on M8 and M9, where the fabric feeds it on the M9 straps.
Eight blocks are stacked in a column and joined by their cascade pins.
The Interface chapter gives the ports, the cycle timing and the
registers, and the Floorplan chapter the derivation of the outline and
the grid.

Placement in the fabric
-----------------------

.. list-table::
   :header-rows: 1

   * - item
     - value
   * - outline
     - 68.688 x 743.040 um, 2,752 rows of 0.27 um
   * - orientation
     - R0 only
   * - stack
     - each block directly on the north edge of the one below, at a pitch
       of 743.040 um, with no channel
   * - layers
     - signals M2 to M7, supplies M8 and M9, pins M4 (west) and M5
       (south and north)
   * - edges
     - operand, preload, result, APB, scan, clock and reset pins on the
       west edge, the cascade on the south and north edges, nothing on
       the east edge

No flipped orientation is allowed. A flip about the x axis would put the
cascade inputs on the north edge, and a flip about the y axis would put
the west pins on the east edge, away from the routing column, and move
every cascade pin off its partner's x.

Abutment
~~~~~~~~

Two blocks in a column meet at their seam with nothing between them. The
block is an even number of rows tall, so it starts and ends on a VSS rail,
and the rails, the M5 straps and the M9 straps of the block above continue
those of the block below on the same net. The M9 straps reach 9 nm past
the north and south edges and overlap their partners. ``make stack-seam``
checks a stacked pair of the routed layout (Floorplan, "Block height and
the stack seam").

Each ``casc_out_*`` pin on the north edge has its ``casc_in_*`` partner on
the south edge at the same x and on the same layer, so the cascade of two
stacked blocks joins by abutment with no routing. The 36 pins of each edge
are two M5 tracks (0.096 um) apart in the order ``data[0]`` to
``data[31]``, ``first``, ``tag[0]``, ``tag[1]``, ``valid``, with one gap of
0.528 um between ``data[10]`` and ``data[11]``, where an M5 supply strap
pair passes.

.. list-table::
   :header-rows: 1

   * - pins
     - edge
     - layer
     - x
   * - ``casc_in_valid``, ``casc_in_first``, ``casc_in_tag[1:0]``,
       ``casc_in_data[31:0]``
     - south, y = 0
     - M5
     - 55.452 (``casc_in_data[0]``) to 59.244 (``casc_in_valid``)
   * - ``casc_out_valid``, ``casc_out_first``, ``casc_out_tag[1:0]``,
       ``casc_out_data[31:0]``
     - north, y = 743.040
     - M5
     - the same x as the partner

Pins
----

The order of the west pins is given in the Interface chapter under "West
edge pin order" and is frozen, so the routing column can be laid out
against it. The pins of slice k stand beside tile k, from y = 2.160 +
45.360 k, and the preload, result, APB and control-region scan pins
beside the control region above y = 727.920. Every signal pin's
direction, edge, layer and position is listed in order along each edge in
``build/handoff/merino_mac.pins.csv``, which ``scripts/pin_table.py``
writes from the abstract.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - pins
   * - west
     - M4
     - 1,809
   * - south
     - M5
     - 36
   * - north
     - M5
     - 36

.. list-table::
   :header-rows: 1

   * - pin
     - edge
     - layer
     - middle of the pin shape, x, y (um)
   * - ``op_valid[0]``, the lowest west pin
     - west
     - M4
     - 0.042, 2.364
   * - ``rst_n``
     - west
     - M4
     - 0.042, 371.100
   * - ``scan_en``
     - west
     - M4
     - 0.042, 371.388
   * - ``clk``
     - west
     - M4
     - 0.042, 371.532
   * - ``pl_valid``, the lowest pin beside the control region
     - west
     - M4
     - 0.042, 727.980
   * - ``apb_pclk``
     - west
     - M4
     - 0.042, 733.836
   * - ``apb_presetn``
     - west
     - M4
     - 0.042, 733.932
   * - ``scan_out[65]``, the highest west pin
     - west
     - M4
     - 0.042, 743.004

Clocks
------

``clk`` and ``apb_pclk`` are asynchronous and need no phase relation. The
fabric clock spine drives ``clk`` with the strength of
``BUFx4_ASAP7_75t_R``, which the constraints put on every input. Inside
the block a trunk in the west strip reaches each tile's clock pin and the
control region, and each tile has its own tree.

The spine must balance the block's insertion delay against its other
loads. The figures below are the late clock arrivals at the clock pins of
every flip-flop, tiles included, counted from the input of the
``BUFx4_ASAP7_75t_R`` that drives the pin, under the function mode
constraints with their 5% derate. They were measured flat with sign-off's
final netlists and parasitics of both levels on the layouts of release
2.0 (r45), by ``make clock-insertion`` at SS and by ``make
clock-insertion-ff``, the same script at FF in a session of its own. The
counts include the 205 spare flip-flops, which are sinks of the trees,
and the two ``apb_pclk`` flip-flops of the ``ENABLED`` synchronizer. The
earliest ``clk`` arrivals are the tiles' operand registers, which are
clocked ahead of the rest of the tile on purpose (Floorplan, "Operand
clocking"). On the layouts of r29 the hand-off set's own extraction gave
figures up to 2.6 ps lower.

.. list-table::
   :header-rows: 1

   * - clock
     - corner
     - flip-flops
     - insertion, minimum
     - insertion, maximum
     - skew
   * - ``clk``
     - SS
     - 35,576
     - 288.7 ps
     - 368.4 ps
     - 79.7 ps
   * - ``clk``
     - FF
     - 35,576
     - 185.2 ps
     - 236.7 ps
     - 51.6 ps
   * - ``apb_pclk``
     - SS
     - 67
     - 58.3 ps
     - 60.8 ps
     - 2.5 ps
   * - ``apb_pclk``
     - FF
     - 67
     - 32.2 ps
     - 35.3 ps
     - 3.1 ps

On the layouts of r29 the driver accounted for 12.1 ps of the ``clk``
figures at SS and 5.4 ps at FF, and with the early derate the earliest
``clk`` arrival was 283.4 ps at SS and 181.6 ps at FF. These were not
measured again on r31, r37, r39 or r45, whose tile trees (168.0, 170.0,
178.0 and 186.4 ps) and trunks (193.8, 191.9, 193.0 and 200.3 ps, 194.1 ps
in r29) moved little. The models give ``clk`` a pin capacitance of
2.85 fF at SS and 3.31 fF at FF in release 2.0 (r45), against 2.84 and
3.30 fF in release 1.2 (r37). The insertion at every flip-flop is
limited to 595 ps at SS and the skew to 100 ps (Specification, "Clock
insertion").

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, and
every output is rated for a load of 5 fF. The hand-off constraints of each
mode give them resolved against the routed tree, as delays referred to the
clock pin of the register whose arrival is nearest the mean.

.. list-table::
   :header-rows: 1

   * - ports
     - budget for the fabric
   * - ``op_*``
     - valid 450 ps after the clock edge
   * - ``pl_*`` in, ``pl_ready`` out
     - 500 ps
   * - ``res_*`` out
     - 500 ps
   * - ``casc_in_*``, ``casc_out_*``
     - 390 ps, for the abutted path between two blocks
   * - ``scan_in[64:0]``, ``scan_out[64:0]``
     - 450 ps in, 500 ps out
   * - ``apb_*``, ``scan_in[65]``, ``scan_out[65]``
     - 5 ns in the ``apb_pclk`` domain

Speed grades
------------

The block is hardened once and serves two speed grades of the device. Its
layout is built at the faster grade's period and signed off at both; the
port budgets are absolute times and the same in both grades.

.. list-table::
   :header-rows: 1

   * - grade
     - ``clk`` period
     - port budgets
     - views that serve it
     - sign-off configuration
   * - 1,066.7 MHz, beside the LPDDR5X controller at 8,533 MT/s
     - 937.5 ps
     - as in the table above
     - the hand-off set; constraints ``merino_mac.func.sdc`` and
       ``merino_mac.shift.sdc``
     - ``signoff/merino_mac_g1067.toml``, with the tile's
       ``merino_slice_g1067.toml``
   * - 900 MHz, the mission
     - 1111 ps
     - as in the table above
     - the hand-off set; constraints ``merino_mac_900mhz.func.sdc`` and
       ``merino_mac_900mhz.shift.sdc``
     - ``signoff/merino_mac.toml``, with the tile's ``merino_slice.toml``

The abstract, the netlists, the parasitics and the Liberty models are the
same files for both grades: the models' arcs do not depend on the period.
The two pairs of mode constraints differ only in the period of ``clk`` and
in the bound of one core period on the crossings and on ``rst_n`` and
``apb_presetn``. Scan shift runs at 100 MHz in both grades.

Operand skew
------------

The fabric skews each slice's operands by three cycles against the slice
below, and a block's slice 0 by 48 cycles against slice 0 of the block
below, so that a dot product runs up the whole column of blocks. The
cascade input of a block is taken at edge n + 7 for the wavefront whose
slice 0 operands came at edge n. ``CTRL.CASC_EN`` must be set in every
block that adds the block below, and cleared in a block that starts a new
dot product. A block with ``ENABLE`` clear and ``CASC_EN`` set passes the
sum from below on unchanged, and one write that clears both bits in
traffic drops every wavefront whole from the edge at which it applies.

Reset and bring-up
------------------

Hold ``rst_n`` low for at least 128 ``clk`` cycles and ``apb_presetn``
for at least 4 ``apb_pclk`` cycles, each with its own clock running, and
release ``rst_n`` with ``apb_pclk`` running and ``apb_presetn`` high. Then write
``CTRL.FORMAT`` and ``CTRL.CASC_EN``, load a weight bank through the
preload port, and set ``CTRL.ENABLE``. The Interface chapter gives the
first cycle at which each port takes a transfer after its reset.

Resets
~~~~~~

Both resets are asynchronous at the pin. Each reaches only the first
register of a two-register synchronizer in its own domain, and every
register behind it is reset synchronously, so a reset takes effect two
rising edges after its clock first samples it and only while that clock
runs. Either reset may be asserted at any time, and released at any time
within the rule for ``rst_n`` in the Interface chapter's Resets section.
The models give ``rst_n`` and ``apb_presetn`` no timing arc and mark both
pins with the attribute ``async_reset``, which the Liberty file defines,
and ``make check-models`` fails if a clocked arc on either pin returns.

The slices leave a core reset only once the control handshake has copied
``CTRL`` into the core, so they stay in reset while the APB domain is in
reset. Where ``apb_pclk`` is stopped when ``rst_n`` is released, the
slices can leave the reset with the last ``CTRL`` value that the
handshake carried, or with an undefined one before the first APB reset.
An APB reset needs ``apb_pclk`` alone, but the core's copy of ``CTRL``
returns to its reset value only while ``clk`` runs.

At power-up ``casc_out_valid``, ``res_valid`` and ``pl_ready`` are known
within about 72 ``clk`` edges after ``rst_n`` is first sampled low, once the
core reset has travelled down the column and back, and the APB response
is known by the end of the APB reset. The lengths above cover both.
``casc_out_first``, ``casc_out_tag``, ``casc_out_data``, ``res_tag`` and
``res_data`` have no reset and stay unknown until the first sum and the
first result leave the block.

Power
-----

The block's grid is fed from the fabric's power straps at fixed points on
its M9 straps, and its static IR drop against the block level's 1.2%
holds only for this feed: 0.90% on VDD and 1.01% on VSS at 1,066.7 MHz,
0.77% and 0.86% at 900 MHz, with each tile at its own run's power (r45). The
fabric's straps must reach the block's M9 straps with a pad of each rail
at every position below, 16 um long and touching its strap at least every
2 um along that length.

.. list-table::
   :header-rows: 1

   * - rail
     - layer
     - straps (x, um)
     - pads along the column (y, um)
     - pitch
     - pad length
   * - VSS
     - M9
     - 5.4 and 48.6
     - middles at the tiles' edges, 2.16 + 45.36 k for k = 0 to 16, with
       the lowest pad cut at the south edge to run from 0.16 to 10.16
     - 45.36 um
     - 16 um, a point every 2 um
   * - VDD
     - M9
     - 8.0 and 51.2
     - middles at the tiles' middles, 24.84 + 45.36 k for k = 0 to 15,
       and one pad from 727.0 to 743.0 over the control region
     - 45.36 um
     - 16 um, a point every 2 um

These are the outer straps of each rail. The M9 straps are 1.6 um wide,
1.0 um apart in VSS and VDD pairs, and repeat every 21.6 um from x = 5.4,
so the straps at x = 27.0 and 29.6 carry no pad. The 306 VDD and 300 VSS
points stand in the block's sign-off configuration, where
``scripts/power_sources.py`` writes them from this pattern and checks them
with ``--check``.

Scan
----

There are 66 scan chains with 35,438 scan flip-flops, and every chain
holds flip-flops of one clock only.

.. list-table::
   :header-rows: 1

   * - chains
     - ports
     - clock
     - flip-flops each
     - pins beside
   * - 4k to 4k + 3, for tile k
     - ``scan_in[4k+3:4k]``, ``scan_out[4k+3:4k]``
     - ``clk``
     - 546
     - tile k
   * - 64
     - ``scan_in[64]``, ``scan_out[64]``
     - ``clk``
     - 429
     - control region
   * - 65
     - ``scan_in[65]``, ``scan_out[65]``
     - ``apb_pclk``
     - 65
     - control region

In shift mode ``scan_en`` is held high, which selects the scan input of
every flip-flop and opens every clock gate, and both clocks run at
100 MHz. Chains 0 to 64 shift on the rising edge of ``clk`` and chain 65
on the rising edge of ``apb_pclk``, so the two clocks need no phase
relation during shift either. The scan flip-flops have only an inverted
output, so every stage inverts. A tile's chains give their pattern out as
it was shifted in, and chains 64 and 65, with an odd number of stages,
give it out inverted. Inside each chain the flip-flops follow the leaf
nets of the clock tree (Floorplan, "Scan order"), so the order differs
from release 1.0 and is read from the hand-off netlists. The scan ports
take the budgets of the port timing table in both modes. ``make
scan-shift`` shifts a pattern through every chain at 100 MHz on the
routed netlists of both levels.

The two stages of every synchronizer stand next to each other on their
chain, first stage first, so that a first stage drives only its own
second stage and no chain ends on one. ``make scan-report`` fails
otherwise. The block level has ten synchronizers on chains 64 and 65,
among them the one of ``STATUS.ENABLED``.

The 205 spare flip-flops of the next section (12 in each tile and 13 in
the block's own islands) are on no chain. Their SE, SI and D are tied
low, so that a metal fix which uses one changes no chain. ``make
scan-report`` lists them and fails if one is stitched in.

Spare cells
-----------

Both levels carry islands of spare cells in the base layers, so that a
logic fix after tape-out changes metal only. Every spare is fixed where
placement put it. Its inputs are tied to its own island's tie cells and
its outputs are open. A spare flip-flop takes its clock from the net of
``clk`` or ``apb_pclk`` ahead of the clock tree.

.. list-table::
   :header-rows: 1

   * - level
     - islands
     - kinds in each island
     - spares
     - area (um2)
   * - ``merino_slice``
     - ``r0c0`` to ``r2c3``, at the centres of a 4 x 3 grid over the tile
     - every kind
     - 144
     - 16.10
   * - ``merino_mac``
     - ``ctl0`` to ``ctl4`` across the control region (``ctl0`` beside
       the register file), and ``chan0`` in the low channel at the
       cascade entry
     - every kind, with ``clk`` flip-flops, and in ``ctl0`` two
       ``apb_pclk`` flip-flops as well
     - 79
     - 10.60
   * - ``merino_mac``
     - ``strip00`` to ``strip31`` in the west strip, two beside each tile
     - ``inv``, ``buf``, ``nand2``, ``nor2``, ``tiehi``, ``tielo``
     - 224
     - 14.46

.. list-table::
   :header-rows: 1

   * - kind
     - cell
   * - ``inv``, ``buf``
     - ``INVx2``, ``BUFx2``
   * - ``nand2``, ``nor2``, ``aoi21``, ``oai21``, ``xor2``
     - ``NAND2x1``, ``NOR2x1``, ``AOI21x1``, ``OAI21x1``, ``XOR2x2``
   * - ``mux``
     - ``AO22x1`` as a two-input mux, with the island's second inverter
       for its select
   * - ``dff``
     - ``SDFHx1``
   * - ``tiehi``, ``tielo``
     - ``TIEHIx1``, ``TIELOx1``, one each, driving the island's nets
       ``spare_<island>_one`` and ``spare_<island>_zero``

Every spare is named ``spare_<island>_<kind><n>`` and is RVT. Every cell of
the tile lies within 16 um of an island, measured from the cell's centre
to the island's bounding box (14.09 um at worst on the layouts of r39).
The block's regions are measured the same way without a limit: the control region's cells lie
within 12.15 um of an island with flip-flops, the channel's within 31.64 um
of ``chan0`` (the port buffers at the channel's east end), and the
strip's within 11.50 um of a strip island.

The spares of each level are listed in ``build/handoff/merino_slice.spares.csv``
and ``build/handoff/merino_mac.spares.csv``. The tile's list is in the
tile's own coordinates and holds for each of the sixteen tiles. The first
line is a comment that names the generator.

.. list-table::
   :header-rows: 1

   * - column
     - content
   * - ``instance``
     - instance name in the level's netlist
   * - ``cell``
     - the kit cell
   * - ``island``
     - island name
   * - ``clock``
     - ``clk``, ``apb_pclk``, or ``none`` for a cell without a clock
   * - ``x_um``, ``y_um``
     - placement origin in the level's coordinates, as in its DEF
   * - ``orientation``
     - DEF orientation
   * - ``eco``
     - in a metal revision's list only: the name of the revision that uses
       the spare, or empty for a spare still free

Changes from release 1.4
------------------------

Release 2.0 replaces release 1.4 in a fabric without change. The
abstract's size, signal pins and supply pins are release 1.3's, as release
1.4's were (``make handoff-lef``), and so are the pin table, the power
feed points, the port budgets of both grades and the register interface
with ``REV`` = 1 and ``ENABLED``.

Inside, every layer is new (r45):

* The ``ENABLED`` synchronizer is two RTL flip-flops on scan chain 65, so
  all 35,438 functional flip-flops are on chains, against 35,436 in
  release 1.4, and every spare cell is free.
* The tiles' operand registers are clocked from the tile's clock pin
  ahead of its tree, about 50 ps before the rest at SS. The flat ``clk``
  skew is 79.7 ps at SS (30.2 ps in release 1.4), inside the 100 ps limit,
  and insertion is 368.4 ps.
* The block has 215 hold buffers at its own level and 103 in each tile,
  against 486 and 191.
* The Liberty models, the SDC files, the netlist, the DEF and the GDS are
  new, and the figures of the Clocks and Power sections are release 2.0's.
  Setup at 937.5 ps is +17.5 ps at the block, +23.3 ps flat.

Register revision
-----------------

``STATUS.REV`` (bits 7:4 at 0x004) gives the revision of the register
interface, and not the mask set (Interface, "ENABLED and REV").

.. list-table::
   :header-rows: 1

   * - release
     - layout
     - ``REV``
     - ``STATUS.ENABLED``
   * - 1.0 to 1.3
     - base revisions
     - 0
     - absent, bit 2 reads 0
   * - 1.4
     - metal revision ``status_enabled`` on release 1.3's base
     - 1
     - present
   * - 2.0
     - base revision with ``ENABLED`` in its RTL
     - 1
     - present

Releases 1.4 and 2.0 are the same to software. They are told apart by
the hand-off set's revision name. Release 2.0's set carries
``merino_mac.revision``, which reads ``B0``: base revision B with no metal
revision. Release 1.4 is revision A1, metal revision 1 (``status_enabled``)
on base revision A, which is release 1.3's layout. Its set predates the
revision file, and its mask list and spare list name ``status_enabled``.

Software reads ``STATUS`` and takes ``REV`` before it uses ``ENABLED``. On
a block that reads ``REV`` = 0, bit 2 means nothing. On ``REV`` = 1,
``ENABLED`` is the core's own copy of ``CTRL.ENABLE`` as the slices apply
it, so after a ``CTRL`` write software polls it until it equals the
written value, instead of waiting out the handshake's worst case. The
Interface chapter gives the bound, which at both speed grades is a read
that starts at the eighth ``apb_pclk`` edge after the write completes.

During a core reset ``ENABLED`` reads 0, with one exception at each end of
the reset, as the Interface chapter states. The first read of a core reset
that shows ``CORE_RESET`` set can still return ``ENABLED`` as 1, and the
first read that shows ``CORE_RESET`` clear after the reset can still return
it as 0. Software that waits for the core to leave reset therefore reads
``STATUS`` once more before it trusts ``ENABLED``. The blocks of one column
should read one ``REV``, so that a single driver serves all eight.

Metal revisions
---------------

A metal revision changes M1 to M3 and V1 and V2 of a released base
revision B and nothing else. Its outline, cells, pins, clock trees and
every mask from V3 up are those of B. A fabric that reserved the block for
B takes a metal revision of B without change, since the abstract's size,
pins and supplies, the pin table and the power feed hold as they are. The
netlist, DEF, GDS, SDC and Liberty models of the revision replace those of
B, and its hand-off set adds the list of masks that differ from B's GDS
(``make mask-list``) and marks the spares that it uses. The ECO stage
starts only from B's routed DEF, which B's hand-off set carries.

Hand-off set
------------

``make handoff`` writes the hand-off set into ``build/handoff/`` from the
routed databases of the block and the tile, after routing and fill. Every
set holds the block's routed DEF, since the spare lists give places in its
coordinates and a metal revision starts from it. ``make handoff-lef``
holds the abstract's size, signal pins and supply pins to release 1.3's,
against the digests in ``flow/merino_mac_release_1_3.lef.sections``, while
its obstructions may change. For a metal revision the block's files come
from the revision's layout (``HANDOFF_MAC_DIR``), and the spare lists take
its change file (``METAL_CHANGES``).

.. list-table::
   :header-rows: 1

   * - file
     - written from
     - corner
     - checked by
     - not checked
   * - ``merino_mac.revision``
     - ``flow/handoff.mk``: the base revision letter and the metal
       revision number, ``B0`` for release 2.0
     -
     - nothing reads it back
     - that it matches the layout, which rests on the build that wrote it
   * - ``merino_mac.gds``
     - the routed block's DEF, merged with the tiles' and the cells'
       layouts
     -
     - sign-off DRC and LVS, ``make stack-seam``
     - LVS of devices, since ASAP7 has no LVS deck, and DRC of the
       windows that sign-off leaves out, apart from the seam
   * - ``merino_mac.def``
     - a copy of the routed block's DEF, the file that sign-off reads
     -
     - sign-off's whole run of the block, and ``make spare-list``
     - the copy against the file that sign-off read
   * - ``merino_mac.lef``
     - the routed block's database, with its own shapes within 0.5 um of
       the edges and each used layer closed over the rest
     -
     - ``make handoff-lef`` (size, pins and supplies against release
       1.3's), ``make stack-timing`` (cascade pins against their partners)
     - the abstract against the GDS, and its obstructions
   * - ``merino_mac.v``
     - the routed block's database, without fill and taps
     -
     - ``make check-models`` (layout side), and sign-off's equivalence,
       ``make flat-timing`` and ``make scan-shift`` on sign-off's netlist
       of the same database, which has the same instances and connections
     - equivalence of this copy itself
   * - ``merino_mac.spef``
     - extraction of the routed block with the kit's rules
     - one, since the kit's rules have one corner
     - ``make check-models`` (layout side)
     - a comparison with sign-off's own extraction
   * - ``merino_mac_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - the routed block's database with its extracted parasitics and the
       constraints without input drivers, one corner a session
     - SS, TT, FF
     - ``make check-models`` at several input slews and output loads,
       ``make stack-timing`` (SS and FF)
     - a second extraction corner, slews and loads outside the sweep,
       the clock pins' minimum pulse width, and shift mode
   * - ``merino_mac.func.sdc``, ``merino_mac.shift.sdc``, and
       ``merino_mac_900mhz.func.sdc``, ``merino_mac_900mhz.shift.sdc``
     - each mode's constraints, read on the routed database with
       propagated clocks, so that the port budgets are resolved against
       the routed tree; at 937.5 ps, and at 1111 ps for the 900 MHz grade
     - SS
     - the path check below
     - no check reads them back, and the budgets are resolved at SS only
   * - ``merino_mac.pins.csv``
     - the abstract, by ``scripts/pin_table.py``
     -
     - ``scripts/pin_table.py`` itself, which fails unless every signal
       pin has one shape on one edge
     - the order against the Interface chapter, which the floorplan check
       holds on the placed block
   * - ``merino_slice.spares.csv``, ``merino_mac.spares.csv``
     - each level's placed and routed DEFs, by ``scripts/spare_list.py``
     -
     - ``scripts/spare_list.py`` itself (``make spare-list``), which fails
       unless every spare is fixed after routing with the cell, place and
       orientation that placement gave it, every input is on its island's
       tie nets or its clock port, every island holds its kinds, and the
       tile's cells are within reach of an island (Spare cells)
     - the spares' timing, and whether a fix has room in an island
   * - ``merino_slice.v``
     - the routed tile's netlist
     -
     - ``make check-models`` (layout side), and the tile's sign-off
       equivalence, ``make flat-timing`` and ``make scan-shift`` on
       sign-off's copy, which has the same lines in another order
     - equivalence of this copy itself
   * - ``merino_slice.spef``
     - extraction of the routed tile with the kit's rules
     - one
     - ``make check-models`` (layout side)
     - a comparison with sign-off's own extraction
   * - ``merino_slice.lef``, ``merino_slice_slow.lib``, ``_typical.lib``,
       ``_fast.lib``
     - the tile's views of the routed tile, which the block's netlist
       instantiates
     - SS, TT, FF
     - the block's routing and sign-off, which use them
     - the tile's models arc by arc against the routed tile

Every file is also held free of paths of the build machine by ``make
check-handoff-paths``.

Sign-off of the block runs its DRC with the platform's KLayout deck on 105
of the 525 windows of 10 um, and allows only the rule classes that stock
ASAP7 blocks also break. Its LVS holds each cell to its library layout and
traces the GDS's metal and vias to every pin, supplies included, and
extracts no device.

``make check-models`` times every port arc of the routed block, with the
tiles' netlists and both levels' parasitics, and of each model under the
same constraints, at several input slews and output loads, one corner a
session. It fails on a difference over 10 ps or 3% or on an arc that one
side lacks. The models and the layout side share one extraction.

.. list-table::
   :header-rows: 1

   * - corner
     - arcs compared
     - worst difference
     - worst arc
   * - SS
     - 245,952
     - 1.5 ps
     - clock to output of ``casc_out_tag[0]``, falling
   * - TT
     - 166,288
     - 0.9 ps
     - clock to output of ``casc_out_tag[1]``, rising
   * - FF
     - 244,224
     - 0.8 ps
     - clock to output of ``casc_out_tag[1]``, falling

The figures are from r29. The slews swept are the models' index values
around the ``BUFx4_ASAP7_75t_R`` driver's slews into the ports and those
between, and the loads are each output's index values around 5 fF. Rising
and falling edges at the port are compared apart.

``make stack-timing`` abuts two blocks on their abstracts, checks that
every cascade pin meets its partner, and times the crossing at SS and FF
on the models. ``make stack-seam`` places the routed layout twice, checks
that every piece of metal at the seam meets only its own net, and runs the
platform's DRC deck on the seam window of the stack and of each copy.
