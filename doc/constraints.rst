Constraints
===========

Both levels are constrained in two modes. In function mode ``clk`` runs at
the core period and ``apb_pclk`` at 10 ns, asynchronous to it, with
``scan_en`` held low. The core period is 937.5 ps for the 1,066.7 MHz speed
grade and 1111 ps for the 900 MHz mission (see "Speed grades" below). In shift mode both clocks run at 10 ns with ``scan_en`` held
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
-ignore_clock_latency`` of one core period (937.5 ps, or 1111 ps in the
mission's configurations) and has no hold check. The same bound, with no hold check, is set between ``clk`` and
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
     - 535 at 937.5 ps, 710 at 1111 ps

A path between two abutted tiles leaves one tile's register through its
output budget and enters the other's through its input budget. The time
that the two tiles keep for themselves, (P - U - out) + (P - U - in), must
fit in one period P less the uncertainty U with a margin M, so ::

    in + out >= P - U + M = 937.5 - 33 + 100 = 1004.5 ps   (1,066.7 MHz)
    in + out >= P - U + M = 1111 - 33 + 100 = 1178 ps      (900 MHz)

M is 100 ps. It covers the difference in mean clock arrival between two
neighbouring tiles, the difference between the modelled input driver and
the neighbour's own output buffer, and a reserve. The input budgets are
absolute, since they follow from the block's, so with 470 ps on the inputs
the outputs need 534.5 ps at 937.5 ps and 708 ps at 1111 ps. The SDC
rounds them up to 5 ps, 535 ps and 710 ps, which leaves 369.5 or 368 ps
inside the tile for a register, its output buffer and the pin. The cascade
output comes straight from a register, so this holds at both periods. The control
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

Speed grades
------------

The same layout of each level serves two speed grades. It is built for the
faster one: synthesis, placement, the clock tree, repair and routing all run
at 937.5 ps.

.. list-table::
   :header-rows: 1

   * - grade
     - core period
     - sign-off configurations
     - tile edge output budget
   * - 1,066.7 MHz, with the LPDDR5X controller at 8,533 MT/s
     - 937.5 ps
     - ``merino_slice_g1067.toml``, ``merino_mac_g1067.toml``
     - 535 ps
   * - 900 MHz, the mission
     - 1111 ps
     - ``merino_slice.toml``, ``merino_mac.toml``
     - 710 ps

``constraints/merino_period.sdc`` sets the period from the variable
``CORE_PERIOD`` and takes 937.5 ps when it is not set; every mode's
constraints and the two-block stack source it. Each sign-off configuration
sets ``CORE_PERIOD`` in both of its modes, so the bound on the crossings
follows the grade too. The block's port budgets are the specification's
absolute times and the same at both periods; so are the tile's input
budgets, which follow from them. Only the tile's edge output budget
follows the period, by the abutment rule above, and each tile
configuration holds its own. Scan shift runs at 10 ns in both grades.

The project's own checks (flat timing, the stack, the model check and the
margin correlation) run at the default of 937.5 ps, the binding period.
Hold does not depend on the period, and setup at 1111 ps has 173.5 ps more
on every path within one core cycle but the tile's edge outputs, whose
budget grows with the period (their slack is 1.5 ps less at 1111 ps).
