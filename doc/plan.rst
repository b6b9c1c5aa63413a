Merino-MAC specification
========================

Merino-MAC is one column of a block-scaled tensor DSP for an AI FPGA,
hardened on ASAP7 as an arrayable macro that runs at 900 MHz. Sixteen
identical slice tiles are stacked from south to north under a control
region. In every cycle each slice multiplies a vector of ten elements by
one of its preloaded weight vectors, reduces the ten products, scales and
converts the sum to FP32, and adds the FP32 partial sum that arrives from
the slice below. The top slice's sum is the column result. It feeds a
four-entry accumulator in the control region and leaves the block on the
cascade output to the block above. Sixteen slices of ten lanes give 160
multiply-accumulates per cycle.

The device carries 160 blocks, eight in each fabric column, and the
cascade runs from block to block through abutted pins. The fabric skews
each slice's operands by three cycles against the slice below, which is
exactly the latency of one cascade hop.

The element formats and the datapath follow *Jack of All Scales: A
Versatile FPGA Tensor Block for MXFP Precisions* ("How they approached
it", and the Glossary entries on tensor mode, dot-10, ping-pong register
cascades and the side feed). The Arithmetic chapter fixes every bit of the
datapath, and the Interface chapter fixes every port and register.

.. toctree::

   arithmetic
   interface
   constraints
   floorplan
   integration
   eco
   design_review

Levels
------

.. list-table::
   :header-rows: 1

   * - level
     - module
     - instances
     - sign-off configuration
   * - slice tile, hardened
     - ``merino_slice``
     - ``g_slice[0].u_slice`` to ``g_slice[15].u_slice``, south to north
     - ``signoff/merino_slice.toml``
   * - block (top)
     - ``merino_mac``
     - one, with the tiles, the control region ``u_ctrl`` and the low
       channel ``u_entry``
     - ``signoff/merino_mac.toml``

The control region and the low channel are standard cells of the top
level. The tile is instantiated sixteen times with no parameter override,
so the weight depth ``WEIGHT_DEPTH`` (D) is a constant of
``merino_pkg``.

Slice tile
----------

.. list-table::
   :header-rows: 1

   * - unit
     - stages
     - content
   * - operand capture
     - S0
     - registers for the operand port at the west edge
   * - decode and multiply
     - S1
     - element decode by format, weight read, ten exact significand
       products and exponent sums, and the maximum exponent over nonzero
       products as a tree of pairwise compares four deep
   * - alignment and reduction
     - S2 to S4
     - ten right shifts by the difference to the maximum exponent, with
       truncation and sign, a 10-to-2 carry-save tree and the final adder
   * - conversion
     - S5, S6
     - leading-zero count, normalization, rounding to FP32, scale and
       range checks
   * - preload bank
     - none
     - two banks of D vectors of ten 8-bit elements in flip-flops, written
       one element pair at a time
   * - cascade adder
     - C1 to C3
     - C1 the exponent difference and swap, C2 alignment and addition with
       leading-zero anticipation, C3 normalization and rounding, driving
       the cascade output from its register

An operand sampled at edge T reaches S6 at edge T + 6. C1 samples the S6
value with the cascade input at T + 7, and the cascade output changes just
after T + 9. The next slice samples its operands three edges later, so its
C1 meets this output exactly. C1 holds only the exponent compare because
tile 0's cascade input arrives 390 ps into the cycle plus the entry gate
and a buffer, and every tile is the same design.

Column control chains
---------------------

Everything that the control region sends to the slices travels south
through one register in every tile: the preload writes and, on their way
to tile 0, the synchronous reset, the enable, the cascade input enable and
the format. A preload write carries a hop count that each tile decrements,
and the tile that sees zero captures it, so the tiles need no identity
pins and stay identical.

Below tile 0 the low channel registers the chain once and turns it north.
The return chain passes through three registers in every tile and carries
the reset, the enable and the format. Each tile applies them exactly three
cycles after the tile below, as the operand skew does, so every wavefront
is computed whole in one format or dropped whole by a reset or a disable.
The returned reset leaves the top tile together with the sums that the
top tile's cascade adder took or dropped, so the control region applies it
at once to the sums that it samples, and clears the accumulator's adder and
entries four cycles later, once the last sum from before the reset has
been written. No control net spans more than one tile.

Control region
--------------

.. list-table::
   :header-rows: 1

   * - unit
     - content
   * - preload sequencer
     - valid/ready port of two elements a beat, nested counters over
       80 x D beats a bank, restarted by ``pl_first``, writing into the
       column chain from tile 0 to tile 15
   * - accumulator
     - four FP32 entries indexed by the tag, one FP32 adder of three stages
       in a loop of four cycles
   * - result port
     - the updated entry and its tag, from the adder's last register
   * - register file
     - APB3 in the ``apb_pclk`` domain: format, enable, cascade input
       enable, status, sticky error flags
   * - crossings
     - a request and acknowledge handshake that copies ``CTRL`` and the
       flag clears into the core domain without pause, and synchronizers
       for the flags and status
   * - resets
     - a two-stage synchronizer for ``rst_n`` in the core domain and one
       for ``apb_presetn`` in the APB domain

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - function mode
     - shift mode
   * - core
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
   * - APB
     - ``apb_pclk``
     - 10 ns, asynchronous to ``clk``
     - 10 ns

``clk`` is the user clock of the hard LPDDR5X controller (7,200 MT/s over
eight). In shift mode the scan enable is held at 1 and both clocks run at
100 MHz. Uncertainty is 33 ps for setup and 8 ps for hold in every mode.
Timing is signed off at SS (0.63 V, 100 C) with 5% OCV derates, and hold
also at FF.

Every reset inside the block is synchronous, because the kit's scan
flip-flops have no asynchronous reset. Each reset pin is asynchronous at
the block edge and passes through two flip-flops of ``merino_sync`` in its
own domain. The only signals that cross between the domains are the
handshake's request and acknowledge, the flag and status bits, each
through ``merino_sync``, and the handshake's holding register, which is
sampled only while the synchronized request says that it is stable.

Memories and clock gating
-------------------------

The block has no memory macros. The weight banks are flip-flops behind
the clock gate wrapper ``merino_clock_gate`` (the kit's ICG cell), one
gate per element pair of each vector, 2 x D x 5 gates a tile, so each gate
opens exactly once per reload. The pipeline stages of a slice are gated by
the valid bits that enter them, and the accumulator entries by their
updates. Valid bits are reset and never gated. The test enable of every
gate is ``scan_en``.

Scan
----

Scan uses four chains a tile and one chain a clock domain in the control
region, 66 chains. Flip-flops are swapped for scan flip-flops after the
floorplan and stitched by location after the first global placement. No
chain ends on a synchronizer's first stage. The ports stand in the RTL,
with the outputs tied low until the layout stitches them.

Sizes
-----

The weight depth is D = 8 (``WEIGHT_DEPTH`` in ``merino_pkg``), the largest
that the requirements accept. The units at their full function synthesize
smaller than their estimates, so the planned size is corrected to the
measured one: a tile of about 12,300 placed cells, the block level about
4,500 and the block about 201,000. A step of D is worth about 250 cells a
tile (r01), so no D from 2 to 8 brings the block to the estimate of about
313,000, and no logic is added to reach it.

The table gives the cells of each unit in the synthesized netlists of
D = 8 beside the estimate that they replace. They are counted by
``scripts/unit_cells.py``. Registers and clock gates belong to a unit by
their instance names, and every other cell is counted with the registers
that it feeds, or with the output port or tile pin that it drives. The
weight read multiplexer in front of the S0 registers is counted with the
preload bank, and the registers that launch the reset, enable and format
into the column chain with the handshake. The result port holds only the
output inverters behind the accumulator adder's last register. The five
cells in the tile and three at the block level that tie the scan outputs
low until the chains are stitched are left out, as sign-off counts them.
The port buffers and the clock trunk are added by the layout and are
counted in the routed block's netlist.

.. list-table::
   :header-rows: 1

   * - unit
     - plan
     - synthesized
   * - operand capture and control chains
     - 1,000
     - 312
   * - decode and multiply
     - 5,500
     - 3,297
   * - preload bank
     - 2,500
     - 2,215
   * - alignment and reduction
     - 6,000
     - 3,057
   * - conversion
     - 1,500
     - 593
   * - cascade adder
     - 2,500
     - 1,297
   * - slice tile
     - about 19,000
     - 10,771
   * - preload sequencer
     -
     - 132
   * - accumulator
     -
     - 1,550
   * - result port
     -
     - 35
   * - APB register file
     -
     - 103
   * - control handshake and synchronizers
     -
     - 113
   * - control region
     - about 9,000
     - 1,933
   * - cascade entry
     -
     - 25
   * - port buffers
     -
     - none, 1,846 in the routed block
   * - clock trunk
     -
     - none, 21 in the routed block
   * - block level
     -
     - 1,958
   * - block, placed and routed
     - about 313,000
     - 190,901, of which 4,373 at the block level and 11,658 in each tile
       (r31; 200,819 in release 1.0)

Clock insertion
---------------

The clock pin sits at the block's mid-height. A balanced trunk in the west
strip brings the clock to one pin on each tile's west edge and to the
control region, with equal buffer depth and wire length to every tap. The
insertion delay is at most 595 ps at every flip-flop, tile trees included,
to match the fabric clock spine, and the skew at most 100 ps over the
whole block. The budget gives the trunk 330 ps at the tiles' clock pins
and a tile's own tree 250 ps at SS with OCV, each measured at its level,
with LVT clock buffers and gates. The remaining 15 ps covers the port
driver. The control region's flip-flops are leaves of the block level
itself. They are balanced to the tiles' leaves rather than to the trunk's
share, and are held to 595 ps and to 100 ps of skew against the tiles'
flip-flops.

Power
-----

Tiles bring their supplies out on M5 straps. The block's grid is on M8 and
M9 and joins the tiles' straps through via stacks. Static IR drop is 2% of
each rail for the block, shared as 1.2% at the block level and 0.8% inside
a tile, because the two levels' drops add.

Leakage
-------

At most 28% of all cells, counted over both levels, are SLVT, for the
device's leakage budget.

RTL freeze
----------

The RTL is frozen at the commit that records this section. The west edge
pin order of the Interface chapter is frozen with it, and so are the
outlines: the tile is 66.096 x 45.360 um (168 rows of 0.27 um) and the
block 68.688 x 743.040 um. From here on an RTL change needs a reason from
a report, a review finding or a failing test, and is listed below with the
levels that it rebuilds. A change that is asked for as an ECO is made as
an ECO on the frozen design.

.. list-table::
   :header-rows: 1

   * - change
     - reason
     - rebuilt
   * - The block entry delays ``CASC_EN`` and the core reset by seven
       cycles before they gate the cascade input (``merino_entry``).
     - review finding R14
     - the block level from synthesis; the tile is unchanged and keeps
       its layout and sign-off
