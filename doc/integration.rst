Integration notes
=================

These notes are for the fabric integration of Merino-MAC. The Interface
chapter gives the ports and registers, and the Floorplan chapter the
outline and pin positions.

Placement in the fabric
-----------------------

The block is one tile wide and stands in a fabric column with its west
edge against the routing column. Eight blocks are stacked in a column,
each directly above the next with no channel, in orientation R0. The
cascade output pins on the north edge sit at the same x and on the same
layer as the cascade input pins on the south edge, so the cascade of two
stacked blocks joins by abutment with no routing.

Every other pin is on the west edge. Their order from south to north is
fixed in the Interface chapter under "West edge pin order" and frozen at
RTL freeze, so the routing column can be laid out against it. Each slice's
operand pins stand beside its tile.

Clocks
------

``clk`` enters at the block's mid-height on the west edge. The fabric
clock spine must deliver it with the driving strength of
``BUFx4_ASAP7_75t_R``. The insertion delay inside the block is at most
595 ps at every flip-flop, so that the block's registers line up with the
spine's other loads. ``apb_pclk`` is asynchronous to ``clk``, and the two
need no phase relation.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers, and
every output is rated for a load of 5 fF.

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
   * - ``apb_*``
     - 5 ns in the ``apb_pclk`` domain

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
for at least 4 ``apb_pclk`` cycles, with both clocks running. Then write
``CTRL.FORMAT`` and ``CTRL.CASC_EN``, load a weight bank through the
preload port, and set ``CTRL.ENABLE``. The Interface chapter gives the
first cycle at which each port takes a transfer after its reset.

Power
-----

The block's grid is on M8 and M9 and must be fed from the fabric's power
straps above it. The IR-drop budget of 2% per rail is shared as 1.2% at
the block level and 0.8% inside a tile, so the feed points must be spaced
as the block's sign-off configuration states.

Scan
----

There are 66 scan chains: four a tile on ``scan_in[4k]`` to
``scan_in[4k+3]`` beside tile ``k``, chain 64 on ``clk`` and chain 65 on
``apb_pclk`` in the control region. ``scan_en`` shifts them all and opens
every clock gate. Shift runs at 100 MHz on both clocks. The chains are
stitched in the layout, each tile's chains hold 546 flip-flops, and chain
64 holds 422 and chain 65 holds 63.

Hand-off views
--------------

``make handoff`` writes the hand-off set into ``build/handoff/`` from the
routed block and tile.

.. list-table::
   :header-rows: 1

   * - file
     - content
   * - ``merino_mac.gds``
     - the block's layout with the tiles' and the cells' layouts merged
   * - ``merino_mac.lef``
     - the abstract, with the block's own shapes within 0.5 um of its
       edges and each used layer closed over the rest
   * - ``merino_mac_slow.lib``, ``_typical.lib``, ``_fast.lib``
     - timing models at SS, TT and FF, each written in a session with only
       its own corner loaded
   * - ``merino_mac.v``, ``merino_slice.v``
     - the routed netlists of the block level and of the tile
   * - ``merino_mac.spef``, ``merino_slice.spef``
     - extracted parasitics of both levels (the kit's extraction rules
       have one corner)
   * - ``merino_mac.func.sdc``, ``merino_mac.shift.sdc``
     - the constraints of each mode, with the port budgets resolved
       against the routed clock tree
   * - ``merino_mac.pins.csv``
     - every signal pin with its direction, edge, layer and position,
       in order along each edge
   * - ``merino_slice.lef`` and its three models
     - the tile's views, which the block's netlist instantiates

The models carry the clock insertion of the routed tree and no input
driver. The asynchronous resets ``rst_n`` and ``apb_presetn`` appear in the
models with a setup arc against their own clock, since a model cannot
carry the block's ``set_max_delay -ignore_clock_latency`` on them.

``make check-models`` times every port arc of the routed block and of each
model under the same constraints, input slew and 5 fF load, one corner a
session, and fails on a difference over 10 ps or 3% or on an arc that one
side lacks. ``make stack-timing`` abuts two blocks on their abstracts,
checks that every cascade pin meets its partner, and times the crossing at
SS and FF on the models. ``make stack-seam`` checks the supplies and DRC
at the seam of two stacked layouts (Floorplan, "Block height and the stack
seam").
