Constraints
===========

Both levels are constrained in two modes. In function mode ``clk`` runs at
1.111 ns and ``apb_pclk`` at 10 ns, asynchronous to it, with ``scan_en``
held low. In shift mode both clocks run at 10 ns with ``scan_en`` held
high. Every mode has 33 ps of setup and 8 ps of hold uncertainty and a 5%
early and late derate on cells and nets. Every input is driven by
``BUFx4_ASAP7_75t_R`` and every output carries 5 fF, which stand for the
abutting routing column or the neighbouring tile. Times are in ps and
capacitances in fF, the units of the ASAP7 Liberty files.

Each level has one file for each mode, which creates the clocks and sets
the case analysis, and one file of port budgets and exceptions that both
modes share. The port budgets are the same in both modes.

Block budgets
-------------

Port budgets count from the mean clock arrival at the registers.

.. list-table::
   :header-rows: 1

   * - ports
     - clock
     - input
     - output
   * - ``op_*``
     - ``clk``
     - 450
     -
   * - ``pl_*``
     - ``clk``
     - 500
     - 500
   * - ``res_*``
     - ``clk``
     -
     - 500
   * - ``casc_in_*``, ``casc_out_*``
     - ``clk``
     - 390
     - 390
   * - ``scan_in[64:0]``, ``scan_out[64:0]``
     - ``clk``
     - 450
     - 500
   * - ``apb_*``, ``scan_in[65]``, ``scan_out[65]``
     - ``apb_pclk``
     - 5000
     - 5000

The scan ports carry the west edge's budgets, except chain 65, which
runs on ``apb_pclk``. All minimum delays at the block's ports are 0.

Exceptions
----------

``rst_n`` and ``apb_presetn`` are asynchronous at the pin and enter only
their synchronizers. Each is bounded by ``set_max_delay
-ignore_clock_latency`` of one core period (1111 ps) and has no hold
check. The same bound, with no hold check, is set between ``clk`` and
``apb_pclk`` in both directions. It covers the handshake's request and
acknowledge, the flag and status bits into their synchronizers, and the
handshake's holding register, which the core samples only after the
synchronized request has toggled. Clock groups and full false paths are
not used, because they would remove the bound.

Tile budgets
------------

The tile's budgets follow from the block's. A tile's west pins reach the
block's pins through one buffer of the west strip and a few micrometres of
wire. Tile 0's cascade input comes from the block's pin through the port
buffer and the cascade enable gate of the low channel. Both are estimated
at 25 ps a cell at SS with the derate. The tile's registers may see their
mean clock up to 20 ps away from the block's mean, so that spread is added
too.

.. list-table::
   :header-rows: 1

   * - tile pins
     - direction
     - block budget
     - added
     - tile budget
   * - ``op_*``, ``scan_in``
     - input
     - 450
     - buffer 25, wire 5, clock spread 20
     - 500
   * - ``scan_out``
     - output
     - 500
     - buffer 25, wire 5, clock spread 20
     - 550
   * - ``casc_in_*``
     - input
     - 390
     - buffer 25, gate 25, wire 10, clock spread 20
     - 470
   * - ``down_in_*``, ``up_in_*``
     - input
     -
     - as ``casc_in_*``
     - 470
   * - ``casc_out_*``, ``down_out_*``, ``up_out_*``
     - output
     -
     - abutment rule
     - 710

A path between two abutted tiles leaves one tile's register through its
output budget and enters the other's through its input budget. The time
that the two tiles keep for themselves, (P - U - out) + (P - U - in), must
fit in one period P less the uncertainty U with a margin M, so ::

    in + out >= P - U + M = 1111 - 33 + 100 = 1178 ps

M is 100 ps. It covers the difference in mean clock arrival between two
neighbouring tiles, the difference between the modelled input driver and
the neighbour's own output buffer, and a reserve. With 470 ps on the
inputs the outputs need 708 ps, rounded to 710 ps, which leaves 368 ps
inside the tile for a register, its output buffer and the pin. The
cascade output comes straight from a register, so this holds. The control
chains use the same rule towards the control region and the low channel,
where the block level times the rest of the path through the tile's
timing views.

Tile input hold budgets
-----------------------

Every tile input has a driver in the block that adds delay after the
clock edge, so the tile's minimum input delays are not 0. They are taken
from the earliest arrival at each tile input in the routed block at FF,
counted like the tile's own budgets from the tile's reference register,
less a margin of 5 ps. The block's own port budgets are the
specification's and keep their minimum of 0.

.. list-table::
   :header-rows: 1

   * - tile pins
     - driver the budget is taken from
     - earliest arrival (r30)
     - minimum budget
   * - ``op_*``, ``scan_in``
     - block port, through the west strip's port buffer
     - 10.0 ps
     - 5 ps
   * - ``casc_in_*``
     - neighbouring tile's register and output buffer
     - 50.0 ps
     - 45 ps
   * - ``down_in_*``
     - neighbouring tile
     - 54.8 ps
     - 45 ps
   * - ``up_in_*``
     - neighbouring tile
     - 65.8 ps
     - 45 ps

The arrival from a neighbouring tile follows from the tile's fast timing
view. Its fastest clock to ``casc_out_*`` is 130.0 ps at the view's
smallest slew and load, and the tile's reference register is clocked about
75 ps after its clock pin at FF, so with the early derate 45 to 50 ps
remain. The margin covers the difference between the view and the routed
tile, the skew between neighbouring tiles' clock pins, and the change of
the trees, the strip and the tiles' output paths from one build to the
next. The edge inputs of the end tiles have other drivers: tile 0's
``casc_in_*`` comes from the block's pins through the cascade entry
(12.0 ps), its ``up_in_*`` from the entry's registers and tile 15's
``down_in_*`` from the control region's. The tile's hold requirement at
those pins is then met by the block's own hold repair, which times the
tile by its fast view.

``make flat-timing`` writes the earliest arrival at every tile input of the
final layouts, in both modes, and fails where an input falls below its
minimum budget from the driver that the budget is taken from
(``scripts/input_budgets.py``).

The tile's timing views are written from a variant of its function mode
constraints that has no input drivers, because the view would otherwise
count the clock driver's delay into every arc. The block's hand-off views
use the same kind of variant, which also leaves ``rst_n`` and
``apb_presetn`` without a timing check, since each reaches only the first
register of its synchronizer (Integration notes, "Resets").
