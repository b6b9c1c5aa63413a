Sign-off excerpts
=================

Written by scripts/signoff_summary.py from the report.json of each whole run of r46 (the release run of release 2.0: both levels at both grades).

merino_slice
------------

Verdict: PASS.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - first items
   * - lock
     - pass
     - files: 0 of 7 locked files are missing or changed; pending: 0 pending rows are not on the locked list
   * - design
     - pass
     - keys: 0 keys missing from the design's JSON; files: 0 named files do not exist
   * - bench
     - pass
     - run/test=formats: BENCH PASS; run/test=special: BENCH PASS
   * - coverage
     - pass
     - pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason; lines: 100 % (at least 90), 191 of 191 covered
   * - mutants
     - pass
     - all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see build/signoff/merino_slice/mutants/mutants.csv; control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see build/signoff/merino_slice/mutants/mutants.csv
   * - gatesim
     - pass
     - synth/test=formats: passes from seed1, seed2, seed3, ones; synth/test=special: passes from seed1, seed2, seed3, ones
   * - size
     - pass
     - mapped: 0 cell types with no Liberty and no [[macro]] entry; cells: 10857 cells (at most 33000), buffers and ties aside; 22000 planned
   * - equiv
     - pass
     - ports: the same port bits as the synthesised netlist; outputs: 73 of 73 outputs proved equal to the synthesised netlist
   * - rtl
     - pass
     - ports: the same port bits as the RTL; outputs: 73 of 73 outputs proved equal to the RTL
   * - structure
     - pass
     - latch: 0 unlisted latches; loop: 0 unlisted combinational loops
   * - crossings
     - pass
     - clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC; unlisted/func: 0 crossings with no [[crossing]] entry
   * - frozen
     - n/a
     - the configuration freezes nothing
   * - placement
     - pass
     - placed: 0 instances are not placed; inside: 0 cells lie outside the die
   * - macros
     - n/a
     - the layout holds no macro
   * - grid
     - pass
     - nets: 0 kinds of supply net are missing; pins: 0 supply pins are on no net of their kind (global_connect ties cells that were added late)
   * - routing
     - pass
     - inside: 0 signal nets have a wire or pin wholly outside the die; opens: 0 of 12839 signal nets open
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     - annotated: 100 % (at least 95), of 50361 pins; total: 3.786 mW on the run test=workload, mode func, corner TT
   * - ir
     - pass
     - drop/VDD: 0.13657 % (at most 0.8), 0.956 mV at u_cascade_add.c1_large[22]$_DFF_P_ (65.205, 8.91); drop/VSS: 0.14143 % (at most 0.8), 0.99 mV at clkbuf_leaf_2_clk (16.47, 7.02)
   * - drc
     - pass
     - gds/wires: 0 wires, vias or pins of the database are missing from the GDS; gds/cells: 0 cells differ between the GDS and the database
   * - lvs
     - pass
     - gds/wires: 0 wires, vias or pins of the database are missing from the GDS; gds/cells: 0 cells differ between the GDS and the database
   * - corners
     - pass
     - typical: a typical corner is needed for power and clock slew; used: 0 corners are in no mode
   * - parasitics
     - pass
     - SS: 0 of 12816 loaded nets have no or partial parasitics (unrouted or open?); TT: 0 of 12816 loaded nets have no or partial parasitics (unrouted or open?)
   * - slack
     - pass
     - output_setup/func/SS: 0.15432 ns (at least 0), up_rst[2]$_DFF_P_/QN to up_out_rst; setup/func/SS: 0.19871 ns (at least 0), casc_in_valid to u_cascade_add.c1_difference[6]$_DFF_P_/D
   * - clocks
     - pass
     - tree/func: 2196 clock pins; port_skew/func/SS/clk: 0.012495 ns (at most 0.05555), u_product_path.s1_valid$_SDFF_PP0_/CLK at 0.1446, mean 0.1571; 0 of 1437 port registers over
   * - electrical
     - pass
     - slew/func/SS: 0 pins over; worst rebuffer61/A 0.2366 ns (at most 0.32); capacitance/func/SS: 0 pins over; worst _17443_/Y 3.521 fF (at most 23.04)
   * - sdc
     - pass
     - read/func: holds at 3 corners; no_help/func: holds at 3 corners
   * - constrained
     - pass
     - views: 0 cells or macros on signal nets have no Liberty view; input_delay/func: 0 inputs have no set_input_delay
   * - exceptions
     - pass
     - reasons: 0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment); paths: 0 of 2 exceptions match no path in any mode
   * - rebuilt
     - n/a
     - no [[rebuilt]] view is listed
   * - levels
     - n/a
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - pass
     - cell_area_um2: 1886.2 (at most 1906.1)
   * - faults
     - n/a
     - no [[fault]] is listed for this run
   * - record
     - pass
     - listed: 0 figures are not in runs/signoff.csv (--record writes them); measured: 0 recorded figures were not measured

merino_slice_g1067
------------------

Verdict: PASS.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - first items
   * - lock
     - pass
     - files: 0 of 7 locked files are missing or changed; pending: 0 pending rows are not on the locked list
   * - design
     - pass
     - keys: 0 keys missing from the design's JSON; files: 0 named files do not exist
   * - bench
     - pass
     - run/test=formats: BENCH PASS; run/test=special: BENCH PASS
   * - coverage
     - pass
     - pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason; lines: 100 % (at least 90), 191 of 191 covered
   * - mutants
     - pass
     - all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see build/signoff/merino_slice_g1067/mutants/mutants.csv; control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see build/signoff/merino_slice_g1067/mutants/mutants.csv
   * - gatesim
     - pass
     - synth/test=formats: passes from seed1, seed2, seed3, ones; synth/test=special: passes from seed1, seed2, seed3, ones
   * - size
     - pass
     - mapped: 0 cell types with no Liberty and no [[macro]] entry; cells: 10857 cells (at most 33000), buffers and ties aside; 22000 planned
   * - equiv
     - pass
     - ports: the same port bits as the synthesised netlist; outputs: 73 of 73 outputs proved equal to the synthesised netlist
   * - rtl
     - pass
     - ports: the same port bits as the RTL; outputs: 73 of 73 outputs proved equal to the RTL
   * - structure
     - pass
     - latch: 0 unlisted latches; loop: 0 unlisted combinational loops
   * - crossings
     - pass
     - clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC; unlisted/func: 0 crossings with no [[crossing]] entry
   * - frozen
     - n/a
     - the configuration freezes nothing
   * - placement
     - pass
     - placed: 0 instances are not placed; inside: 0 cells lie outside the die
   * - macros
     - n/a
     - the layout holds no macro
   * - grid
     - pass
     - nets: 0 kinds of supply net are missing; pins: 0 supply pins are on no net of their kind (global_connect ties cells that were added late)
   * - routing
     - pass
     - inside: 0 signal nets have a wire or pin wholly outside the die; opens: 0 of 12839 signal nets open
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     - annotated: 100 % (at least 95), of 50361 pins; total: 4.456 mW on the run test=workload +period_ns=0.9375, mode func, corner TT
   * - ir
     - pass
     - drop/VDD: 0.16029 % (at most 0.8), 1.12 mV at u_cascade_add.c1_large[22]$_DFF_P_ (65.205, 8.91); drop/VSS: 0.16729 % (at most 0.8), 1.17 mV at clkbuf_leaf_2_clk (16.47, 7.02)
   * - drc
     - pass
     - gds/wires: 0 wires, vias or pins of the database are missing from the GDS; gds/cells: 0 cells differ between the GDS and the database
   * - lvs
     - pass
     - gds/wires: 0 wires, vias or pins of the database are missing from the GDS; gds/cells: 0 cells differ between the GDS and the database
   * - corners
     - pass
     - typical: a typical corner is needed for power and clock slew; used: 0 corners are in no mode
   * - parasitics
     - pass
     - SS: 0 of 12816 loaded nets have no or partial parasitics (unrouted or open?); TT: 0 of 12816 loaded nets have no or partial parasitics (unrouted or open?)
   * - slack
     - pass
     - setup/func/SS: 0.025213 ns (at least 0), casc_in_valid to u_cascade_add.c1_difference[6]$_DFF_P_/D; output_setup/func/SS: 0.15582 ns (at least 0), up_rst[2]$_DFF_P_/QN to up_out_rst
   * - clocks
     - pass
     - tree/func: 2196 clock pins; port_skew/func/SS/clk: 0.012495 ns (at most 0.046875), u_product_path.s1_valid$_SDFF_PP0_/CLK at 0.1446, mean 0.1571; 0 of 1437 port registers over
   * - electrical
     - pass
     - slew/func/SS: 0 pins over; worst rebuffer61/A 0.2366 ns (at most 0.32); capacitance/func/SS: 0 pins over; worst _17443_/Y 3.521 fF (at most 23.04)
   * - sdc
     - pass
     - read/func: holds at 3 corners; no_help/func: holds at 3 corners
   * - constrained
     - pass
     - views: 0 cells or macros on signal nets have no Liberty view; input_delay/func: 0 inputs have no set_input_delay
   * - exceptions
     - pass
     - reasons: 0 of 2 exceptions have no reason (a comment of three words or more right above or after it, or -comment); paths: 0 of 2 exceptions match no path in any mode
   * - rebuilt
     - n/a
     - no [[rebuilt]] view is listed
   * - levels
     - n/a
     - no macro is a hardened block with a gds and no netlist
   * - goals
     - pass
     - cell_area_um2: 1886.2 (at most 1906.1); period_ns: 0.9375 (at most 0.9375)
   * - faults
     - n/a
     - no [[fault]] is listed for this run
   * - record
     - pass
     - listed: 0 figures are not in runs/signoff.csv (--record writes them); measured: 0 recorded figures were not measured

merino_mac
----------

Verdict: PASS.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - first items
   * - lock
     - pass
     - files: 0 of 7 locked files are missing or changed; pending: 0 pending rows are not on the locked list
   * - design
     - pass
     - keys: 0 keys missing from the design's JSON; files: 0 named files do not exist
   * - bench
     - pass
     - run/test=formats: BENCH PASS; run/test=special: BENCH PASS
   * - coverage
     - pass
     - pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason; lines: 100 % (at least 90), 317 of 317 covered
   * - mutants
     - pass
     - all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside); control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   * - gatesim
     - pass
     - synth/test=formats: passes from seed1, seed2, seed3, ones; synth/test=special: passes from seed1, seed2, seed3, ones
   * - size
     - pass
     - mapped: 0 cell types with no Liberty and no [[macro]] entry; cells: 1992 cells (at most 6000), buffers and ties aside; 4000 planned
   * - equiv
     - pass
     - ports: the same port bits as the synthesised netlist; outputs: 106 of 106 outputs proved equal to the synthesised netlist
   * - rtl
     - pass
     - ports: the same port bits as the RTL; outputs: 106 of 106 outputs proved equal to the RTL
   * - structure
     - pass
     - latch: 0 unlisted latches; loop: 0 unlisted combinational loops
   * - crossings
     - pass
     - clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC; unlisted/func: 0 crossings with no [[crossing]] entry
   * - frozen
     - n/a
     - the configuration freezes nothing
   * - placement
     - pass
     - placed: 0 instances are not placed; inside: 0 cells lie outside the die
   * - macros
     - pass
     - inside: 0 macros are not placed inside the die; on_grid: 0 macros lie off the manufacturing grid of 0.001 um
   * - grid
     - pass
     - nets: 0 kinds of supply net are missing; pins: 0 supply pins are on no net of their kind (global_connect ties cells that were added late)
   * - routing
     - pass
     - inside: 0 signal nets have a wire or pin wholly outside the die; opens: 0 of 7517 signal nets open
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     - annotated: 100 % (at least 95), of 18262 pins; total: 62.71 mW on the run test=workload, mode func, corner TT
   * - ir
     - pass
     - drop/VDD: 0.765 % (at most 1.2), 5.35 mV at g_slice[0].u_slice (35.62, 24.84); drop/VSS: 0.86 % (at most 1.2), 6.02 mV at g_slice[15].u_slice (35.612, 705.24)
   * - drc
     - pass
     - gds/wires: 0 wires, vias or pins of the database are missing from the GDS; gds/cells: 0 cells differ between the GDS and the database
   * - lvs
     - pass
     - gds/wires: 0 wires, vias or pins of the database are missing from the GDS; gds/cells: 0 cells differ between the GDS and the database
   * - corners
     - pass
     - typical: a typical corner is needed for power and clock slew; used: 0 corners are in no mode
   * - parasitics
     - pass
     - SS: 0 of 7454 loaded nets have no or partial parasitics (unrouted or open?); TT: 0 of 7454 loaded nets have no or partial parasitics (unrouted or open?)
   * - slack
     - pass
     - setup/func/SS: 0.19102 ns (at least 0), casc_in_data[23] to g_slice[0].u_slice/casc_in_data[23]; output_setup/func/SS: 0.32943 ns (at least 0), u_ctrl.u_accumulator.u_add.out_side[1]$_DFF_P_/QN to res_tag[1]
   * - clocks
     - pass
     - tree/func: 523 clock pins; port_skew/func/SS/clk: 0.0071552 ns (at most 0.05555), u_ctrl.u_accumulator.g_entry[3].value[14]$_SDFF_PP0_/CLK at 0.3385, mean 0.3313; 0 of 79 port registers over
   * - electrical
     - pass
     - slew/func/SS: 0 pins over; worst clock_trunk1/A 0.1139 ns (at most 0.32); capacitance/func/SS: 0 pins over; worst _04134_/Y 1.19 fF (at most 23.04)
   * - sdc
     - pass
     - read/func: holds at 3 corners; no_help/func: holds at 3 corners
   * - constrained
     - pass
     - views: 0 cells or macros on signal nets have no Liberty view; input_delay/func: 0 inputs have no set_input_delay
   * - exceptions
     - pass
     - reasons: 0 of 10 exceptions have no reason (a comment of three words or more right above or after it, or -comment); paths: 0 of 10 exceptions match no path in any mode
   * - rebuilt
     - n/a
     - no [[rebuilt]] view is listed
   * - levels
     - pass
     - merino_slice: build/signoff/merino_slice/report.json says PASS
   * - goals
     - pass
     - bench_macs_per_cycle: 160 (at least 160); die_area_um2: 51038 (at most 53948)
   * - faults
     - n/a
     - no [[fault]] is listed for this run
   * - record
     - pass
     - listed: 0 figures are not in runs/signoff.csv (--record writes them); measured: 0 recorded figures were not measured

merino_mac_g1067
----------------

Verdict: PASS.

.. list-table::
   :header-rows: 1

   * - check
     - result
     - first items
   * - lock
     - pass
     - files: 0 of 7 locked files are missing or changed; pending: 0 pending rows are not on the locked list
   * - design
     - pass
     - keys: 0 keys missing from the design's JSON; files: 0 named files do not exist
   * - bench
     - pass
     - run/test=formats: BENCH PASS; run/test=special: BENCH PASS
   * - coverage
     - pass
     - pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason; lines: 100 % (at least 90), 317 of 317 covered
   * - mutants
     - pass
     - all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside); control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   * - gatesim
     - pass
     - synth/test=formats: passes from seed1, seed2, seed3, ones; synth/test=special: passes from seed1, seed2, seed3, ones
   * - size
     - pass
     - mapped: 0 cell types with no Liberty and no [[macro]] entry; cells: 1992 cells (at most 6000), buffers and ties aside; 4000 planned
   * - equiv
     - pass
     - ports: the same port bits as the synthesised netlist; outputs: 106 of 106 outputs proved equal to the synthesised netlist
   * - rtl
     - pass
     - ports: the same port bits as the RTL; outputs: 106 of 106 outputs proved equal to the RTL
   * - structure
     - pass
     - latch: 0 unlisted latches; loop: 0 unlisted combinational loops
   * - crossings
     - pass
     - clocked/func: 0 registers whose clock pin can switch and takes no clock of the SDC; unlisted/func: 0 crossings with no [[crossing]] entry
   * - frozen
     - n/a
     - the configuration freezes nothing
   * - placement
     - pass
     - placed: 0 instances are not placed; inside: 0 cells lie outside the die
   * - macros
     - pass
     - inside: 0 macros are not placed inside the die; on_grid: 0 macros lie off the manufacturing grid of 0.001 um
   * - grid
     - pass
     - nets: 0 kinds of supply net are missing; pins: 0 supply pins are on no net of their kind (global_connect ties cells that were added late)
   * - routing
     - pass
     - inside: 0 signal nets have a wire or pin wholly outside the die; opens: 0 of 7517 signal nets open
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     - annotated: 100 % (at least 95), of 18262 pins; total: 73.83 mW on the run test=workload +period_ns=0.9375, mode func, corner TT
   * - ir
     - pass
     - drop/VDD: 0.90043 % (at most 1.2), 6.3 mV at g_slice[0].u_slice (35.62, 24.84); drop/VSS: 1.0121 % (at most 1.2), 7.08 mV at g_slice[14].u_slice (35.612, 659.88)
   * - drc
     - pass
     - gds/wires: 0 wires, vias or pins of the database are missing from the GDS; gds/cells: 0 cells differ between the GDS and the database
   * - lvs
     - pass
     - gds/wires: 0 wires, vias or pins of the database are missing from the GDS; gds/cells: 0 cells differ between the GDS and the database
   * - corners
     - pass
     - typical: a typical corner is needed for power and clock slew; used: 0 corners are in no mode
   * - parasitics
     - pass
     - SS: 0 of 7454 loaded nets have no or partial parasitics (unrouted or open?); TT: 0 of 7454 loaded nets have no or partial parasitics (unrouted or open?)
   * - slack
     - pass
     - setup/func/SS: 0.017517 ns (at least 0), casc_in_data[23] to g_slice[0].u_slice/casc_in_data[23]; output_setup/func/SS: 0.15593 ns (at least 0), u_ctrl.u_accumulator.u_add.out_side[1]$_DFF_P_/QN to res_tag[1]
   * - clocks
     - pass
     - tree/func: 523 clock pins; port_skew/func/SS/clk: 0.0071552 ns (at most 0.046875), u_ctrl.u_accumulator.g_entry[3].value[14]$_SDFF_PP0_/CLK at 0.3385, mean 0.3313; 0 of 79 port registers over
   * - electrical
     - pass
     - slew/func/SS: 0 pins over; worst clock_trunk1/A 0.1139 ns (at most 0.32); capacitance/func/SS: 0 pins over; worst _04134_/Y 1.19 fF (at most 23.04)
   * - sdc
     - pass
     - read/func: holds at 3 corners; no_help/func: holds at 3 corners
   * - constrained
     - pass
     - views: 0 cells or macros on signal nets have no Liberty view; input_delay/func: 0 inputs have no set_input_delay
   * - exceptions
     - pass
     - reasons: 0 of 10 exceptions have no reason (a comment of three words or more right above or after it, or -comment); paths: 0 of 10 exceptions match no path in any mode
   * - rebuilt
     - n/a
     - no [[rebuilt]] view is listed
   * - levels
     - pass
     - merino_slice: build/signoff/merino_slice_g1067/report.json says PASS
   * - goals
     - pass
     - bench_macs_per_cycle: 160 (at least 160); die_area_um2: 51038 (at most 53948)
   * - faults
     - n/a
     - no [[fault]] is listed for this run
   * - record
     - pass
     - listed: 0 figures are not in runs/signoff.csv (--record writes them); measured: 0 recorded figures were not measured
