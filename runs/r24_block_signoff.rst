r24: whole sign-off of the block
================================

The block was rebuilt from its floorplan on the routed tile of r12 and
signed off whole (``signoff run signoff/merino_mac.toml -j 8``, 23 minutes
on eight cores), after the tile's own run had passed.

First run
---------

The first whole run failed in gatesim, rtl, routing, drc and lvs.

* The control region's RTL had changed after the block was synthesized
  (the accumulator's reset delay), so the netlist no longer matched it and
  two runs of the testbench failed on both netlists. The block was
  synthesized again and rebuilt from its floorplan.
* 29 inputs are unread by design (the APB address's byte offset and the
  data bits that no register field takes). They are listed with their
  reason.
* A crossing entry for the shift mode matched nothing, since sign-off does
  not search that mode. It was removed.
* The 1,095 nets between abutted tiles have no wire, so extraction left
  them without parasitics. Each now gets a wire from pin to pin that adds
  no metal beyond the two pins.

Second run
----------

26 checks passed, and routing, drc and lvs failed. Their faults come from
the tile's abstract and from the block's power grid, and stand in
``signoff/pending``. A third whole run with these rows ended
``SIGNOFF OPEN`` with 27 checks passed (record included) and routing, drc
and lvs open.

.. list-table::
   :header-rows: 1

   * - check
     - failing items
     - cause
   * - routing
     - 391 markers on M6 and V6, 1 short
     - the tile's abstract at its north and south edges (r22)
   * - lvs
     - the same short
     - the same
   * - drc
     - M6.S.2 (74), V6.S.1-2-3 (28)
     - the same
   * - drc
     - M6.W.2 (514), V7.M7.EN.1 (83)
     - the block grid's via stacks from M5 to M8, with M6 pads 1.54 um
       tall and V7 arrays enclosed on one pair of sides only

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
   * - setup at SS, func and shift
     - 0 or more
     - +83.1 ps (func), +805.7 ps (shift)
   * - hold at FF, func and shift
     - 0 or more
     - +10.4 ps in both modes
   * - trunk insertion at the tile pins, SS
     - 330 ps
     - 173.3 to 178.9 ps
   * - insertion at every flip-flop, both levels, SS
     - 595 ps
     - 331.4 ps
   * - skew over both levels, SS
     - 100 ps
     - 31.8 ps
   * - IR drop per rail at the block level
     - 1.2%
     - 0.65% (64.6 mW, the tiles at 3.91 mW each)
   * - routing layers
     - signals to M7
     - M2 to M7
   * - utilization over both levels
     - 58%
     - 62.0%

The clock figures over both levels come from the flow's own report
(``route_clock.rpt``), which adds the tile's clock tree path to the
trunk's arrival at each tile pin. Sign-off counts the block's own
registers only, and gives 315 ps mean arrival and 25 ps skew at SS.

Utilization counts the block's cells and taps (609 um2) and sixteen
tiles' (1,938 um2 each) over the core. It ends four points above the aim
of 58% because the tile ends at 64.6% (r12). The block holds 174,269
cells over both levels, against the 313,000 of the requirement (r01).

Not checked here: flat timing across both levels, and DRC of the 420
windows that the deck left out.
