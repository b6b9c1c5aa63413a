r39: spare islands in the base layers of both levels
=====================================================

Both levels were rebuilt at 937.5 ps with spare islands created after
global placement (commit ``97ef175``), as the floorplan chapter's section
Spare cells derives them: twelve islands a tile, five in the control
region, one in the low channel and 32 combinational ones in the west
strip. The RTL, the synthesis netlists, the outline, pins, chains and
every locked limit are those of release 1.2. The tile's cell-area goal
was restated as 1,906.1 um2 before the re-spin.

The place logs give the spares as created:

.. code-block:: text

   merino_slice  spares: 144 cells in 12 islands, 16.096 um2
   merino_mac    spares: 303 cells in 38 islands, 25.063 um2

Sign-off's timing of the routed levels at 937.5 ps (``--only
slack,electrical``) came first, then the four configurations ran whole
with ``--record``, each tile before its block, with each block
configuration counting its grade's new tile power (3.86 and 4.54 mW,
commit ``0fc2838``). Then the own checks of ``make signoff`` ran on the
final files.

.. code-block:: text

   SIGNOFF PASS merino_slice_g1067: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merino_slice: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF PASS merino_mac_g1067: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS merino_mac: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   checks: 16 passed, 0 failed

.. list-table::
   :header-rows: 1

   * - run
     - result
     - time
   * - merino_slice_g1067
     - SIGNOFF PASS, 27 checks; goals cell area 1,895.6 um2 (at most
       1,906.1) and period 0.9375 ns
     - 11.7 min
   * - merino_slice (900 MHz)
     - SIGNOFF PASS, 27 checks; goal cell area 1,895.6 um2
     - 14.6 min
   * - merino_mac_g1067
     - SIGNOFF PASS, 29 checks; levels on
       ``build/signoff/merino_slice_g1067``
     - 24.6 min
   * - merino_mac (900 MHz)
     - SIGNOFF PASS, 29 checks; levels on ``build/signoff/merino_slice``
     - 21.8 min
   * - own checks of ``make signoff``
     - 16 of 16 passed (now with ``spare-list``, ``stack-timing-900`` and
       ``clock-insertion-ff``)
     - 10.8 min

Release 1.2 to the spare-equipped layouts
-----------------------------------------

Release 1.2's figures are r38's. Setup at SS, hold at FF, in ps; power at
TT over the workload.

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2 at 937.5 ps
     - r39 at 937.5 ps
     - r39 at 1111 ps
   * - tile setup / hold
     - +28.2 / +12.1
     - +22.9 / +12.0
     - +163.3 / +12.0
   * - block setup / hold
     - +22.6 / +10.6
     - +46.7 / +6.3
     - +220.2 / +6.3
   * - flat setup / hold (``make flat-timing``, ``flat-timing-900``)
     - +22.0 / +5.3
     - +33.8 / +5.2
     - +207.3 / +5.2
   * - stack setup at SS / hold at FF (``make stack-timing``,
       ``stack-timing-900``)
     - +179.4 / +93.5
     - +170.7 / +90.8
     - +344.2 / +90.8
   * - tile power
     - 4.514 mW
     - 4.539 mW
     - 3.857 mW
   * - block power (tiles counted at their own run)
     - 74.68 mW
     - 75.30 mW (4.54 mW a tile)
     - 64.00 mW (3.86 mW a tile)
   * - IR drop, tile and block (limits 0.8% and 1.2%)
     - 0.19%, 1.02%
     - 0.17%, 1.03%
     - 0.14%, 0.88%

The layout is one, so these figures hold at both periods:

.. list-table::
   :header-rows: 1

   * - figure
     - release 1.2
     - r39
   * - placed cells over the block, fill, decap and taps aside
     - 192,191 (16 x 11,735 and 4,431)
     - 195,782 (16 x 11,921 and 5,046)
   * - tile cell area (goal)
     - 1,875.8 um2 (1,890)
     - 1,895.6 um2 (1,906.1)
   * - block level's cell area
     - 535.5 um2
     - 583.9 um2
   * - utilization over both levels, placed and final without taps
     - 58.3%, 59.9%
     - 58.9%, 60.6%
   * - SLVT share over both levels (limit 28%)
     - 12.5%
     - 13.4%
   * - ``clk`` insertion and skew at SS, flat
     - 360.2 ps, 27.2 ps
     - 357.6 ps, 30.2 ps (limits 595 and 100 ps)
   * - ``clk`` insertion and skew at FF, flat
     - 229.0 ps, 17.4 ps (r31)
     - 228.2 ps, 18.9 ps
   * - tile tree, trunk at the tile pins
     - 170.0 ps, 191.9 ps
     - 178.0 ps, 193.0 ps
   * - hold buffers, tile and block level
     - 156, 217
     - 191, 486
   * - model check, worst arc at SS, TT, FF
     - 1.6, 0.9, 0.9 ps
     - 1.8, 1.4, 1.1 ps
   * - spares: cells, area, islands
     - none
     - tile 144, 16.10 um2, 12; block level 303, 25.06 um2, 38
   * - largest distance to an island (``make spare-list``)
     - none
     - tile 14.09 um (limit 16 um); control region 12.15 um, strip
       11.50 um, channel 31.64 um

The block's own hold buffers more than doubled, 386 of them on paths from
an input port (122 in release 1.2), most to the tiles' operand pins. The
tile's tree grew by 8 ps with its twelve spare sinks, which raises the
hold requirement that each tile's view puts on its inputs; that cause was
not isolated by a run of its own. The buffers cost 37.2 um2 at the block
level, and the die and its utilization window hold them.

How the checks count the spares
-------------------------------

- Equivalence (sign-off's equiv and rtl): the spare flip-flops have no
  counterpart in the synthesis netlist and drive nothing, so the
  registers compared are the design's 2,184 a tile, and the spare gates
  reach no output. ``make equiv-slice-placed`` proves the placed tile,
  spares included, equal to its RTL (exit 0).
- Power and IR drop: every spare pin is annotated (100% of 50,530 pins in
  the tile), the spares' inputs never toggle, and their leakage is in the
  total. The block's IR drop counts the tiles at their own runs' power.
- SLVT share: the spares are RVT and count in the 195,782 cells.
- Clock figures: the spare flip-flops are sinks of the trees (2,196 clock
  pins a tile in sign-off's clocks check, 12 of them spares; 440 ``clk``
  and 65 ``apb_pclk`` flip-flops at the block level, 13 of them spares)
  and count in the insertion and skew.
- Scan: the scan report lists the 12 and 13 spare flip-flops as excluded,
  and the scan shift leaves them off the 66 chains and fails if one is on
  a chain.
- Spare list: every spare is where placement fixed it, with its cell,
  orientation and tie nets, after routing.

Each new check was seen to fail on a bad input: a spare moved one site,
resized, deleted or left PLACED, an input moved to a clock net, an island
moved 10.8 um (24.08 um against 16), a cut DEF, an unknown DEF option and
a missing file for the spare list; a spare stitched into a chain, and a
spare renamed to a design name, for the scan report and the scan shift.

Not checked
-----------

- The equivalence check against the RTL (sign-off's rtl check) left 68
  of 6,625 compare points of ``merino_slice_g1067`` and 119 of
  ``merino_slice`` (bits of ``u_product_path.s1_product``) to 20,000
  random cycles, as in release 1.2; the equiv check against the
  synthesis netlist proved every register in all four runs.
- The spares' own timing is not judged, since their inputs are tied; a
  fix that uses one is timed by the ECO stage and its sign-off run.
- The margins still rest on the layouts of r29, r31, r35 and r36, and the
  model check uses the one extraction that wrote the models, in function
  mode only.
