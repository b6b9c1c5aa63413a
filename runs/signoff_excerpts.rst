Sign-off excerpts
=================

Written by scripts/signoff_summary.py from the report.json of each whole run of r37 (the four configurations with --record, on the layouts of r36).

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
     - all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see /var/cache/merino/build12/signoff/merino_slice/mutants/mutants.csv; control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see /var/cache/merino/build12/signoff/merino_slice/mutants/mutants.csv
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
     - inside: 0 signal nets have a wire or pin wholly outside the die; opens: 0 of 12853 signal nets open
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     - annotated: 100 % (at least 95), of 50143 pins; total: 3.836 mW on the run test=workload, mode func, corner TT
   * - ir
     - pass
     - drop/VDD: 0.16443 % (at most 0.8), 1.15 mV at clkbuf_leaf_2__02188_ (21.114, 23.49); drop/VSS: 0.14829 % (at most 0.8), 1.04 mV at clkbuf_0__02186_ (60.75, 31.32)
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
     - SS: 0 of 12830 loaded nets have no or partial parasitics (unrouted or open?); TT: 0 of 12830 loaded nets have no or partial parasitics (unrouted or open?)
   * - slack
     - pass
     - output_setup/func/SS: 0.15485 ns (at least 0), up_format[2][0]$_DFF_P_/QN to up_out_format[0]; setup/func/SS: 0.20174 ns (at least 0), casc_in_data[23] to u_cascade_add.c1_difference[6]$_DFF_P_/D
   * - clocks
     - pass
     - tree/func: 2184 clock pins; port_skew/func/SS/clk: 0.0061511 ns (at most 0.05555), u_cascade_add.c1_side[1]$_DFF_P_/CLK at 0.1554, mean 0.1492; 0 of 1610 port registers over
   * - electrical
     - pass
     - slew/func/SS: 0 pins over; worst rebuffer85/A 0.1622 ns (at most 0.32); capacitance/func/SS: 0 pins over; worst _17443_/Y 3.754 fF (at most 23.04)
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
     - cell_area_um2: 1875.8 (at most 1890)
   * - faults
     - n/a
     - no [[fault]] is listed for this run
   * - record
     - n/a
     - 14 figures were written to runs/signoff.csv, not compared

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
     - all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see /var/cache/merino/build12/signoff/merino_slice_g1067/mutants/mutants.csv; control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see /var/cache/merino/build12/signoff/merino_slice_g1067/mutants/mutants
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
     - inside: 0 signal nets have a wire or pin wholly outside the die; opens: 0 of 12853 signal nets open
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     - annotated: 100 % (at least 95), of 50143 pins; total: 4.514 mW on the run test=workload +period_ns=0.9375, mode func, corner TT
   * - ir
     - pass
     - drop/VDD: 0.19329 % (at most 0.8), 1.35 mV at clkbuf_leaf_2__02188_ (21.114, 23.49); drop/VSS: 0.17357 % (at most 0.8), 1.21 mV at clkbuf_0__02186_ (60.75, 31.32)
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
     - SS: 0 of 12830 loaded nets have no or partial parasitics (unrouted or open?); TT: 0 of 12830 loaded nets have no or partial parasitics (unrouted or open?)
   * - slack
     - pass
     - setup/func/SS: 0.028236 ns (at least 0), casc_in_data[23] to u_cascade_add.c1_difference[6]$_DFF_P_/D; output_setup/func/SS: 0.15635 ns (at least 0), up_format[2][0]$_DFF_P_/QN to up_out_format[0]
   * - clocks
     - pass
     - tree/func: 2184 clock pins; port_skew/func/SS/clk: 0.0061511 ns (at most 0.046875), u_cascade_add.c1_side[1]$_DFF_P_/CLK at 0.1554, mean 0.1492; 0 of 1610 port registers over
   * - electrical
     - pass
     - slew/func/SS: 0 pins over; worst rebuffer85/A 0.1622 ns (at most 0.32); capacitance/func/SS: 0 pins over; worst _17443_/Y 3.754 fF (at most 23.04)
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
     - cell_area_um2: 1875.8 (at most 1890); period_ns: 0.9375 (at most 0.9375)
   * - faults
     - n/a
     - no [[fault]] is listed for this run
   * - record
     - n/a
     - 14 figures were written to runs/signoff.csv, not compared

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
     - mapped: 0 cell types with no Liberty and no [[macro]] entry; cells: 1949 cells (at most 6000), buffers and ties aside; 4000 planned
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
     - inside: 0 signal nets have a wire or pin wholly outside the die; opens: 0 of 7399 signal nets open
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     - annotated: 100 % (at least 95), of 17653 pins; total: 63.57 mW on the run test=workload, mode func, corner TT
   * - ir
     - pass
     - drop/VDD: 0.77571 % (at most 1.2), 5.43 mV at g_slice[0].u_slice (35.62, 24.84); drop/VSS: 0.87243 % (at most 1.2), 6.11 mV at g_slice[15].u_slice (35.612, 705.24)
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
     - SS: 0 of 7339 loaded nets have no or partial parasitics (unrouted or open?); TT: 0 of 7339 loaded nets have no or partial parasitics (unrouted or open?)
   * - slack
     - pass
     - setup/func/SS: 0.19612 ns (at least 0), u_ctrl.u_accumulator.u_add.c1_reverse$_DFF_P_/QN to u_ctrl.u_accumulator.u_add.c2_sum[26]$_DFF_P_/D; output_setup/func/SS: 0.33052 ns (at least 0), u_ctrl.u_accumulator.u_add.out_side[1]$_DFF_P_/QN to res_tag[1]
   * - clocks
     - pass
     - tree/func: 508 clock pins; port_skew/func/SS/clk: 0.01682 ns (at most 0.05555), u_ctrl.u_preload.wr_bank$_DFF_P_/CLK at 0.3353, mean 0.3185; 0 of 79 port registers over
   * - electrical
     - pass
     - slew/func/SS: 0 pins over; worst g_slice[8].u_slice/scan_en 0.1002 ns (at most 0.2966); capacitance/func/SS: 0 pins over; worst _04261_/Y 2.63 fF (at most 23.04)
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
     - n/a
     - 15 figures were written to runs/signoff.csv, not compared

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
     - mapped: 0 cell types with no Liberty and no [[macro]] entry; cells: 1949 cells (at most 6000), buffers and ties aside; 4000 planned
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
     - inside: 0 signal nets have a wire or pin wholly outside the die; opens: 0 of 7399 signal nets open
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     - annotated: 100 % (at least 95), of 17653 pins; total: 74.68 mW on the run test=workload +period_ns=0.9375, mode func, corner TT
   * - ir
     - pass
     - drop/VDD: 0.91114 % (at most 1.2), 6.38 mV at g_slice[0].u_slice (35.62, 24.84); drop/VSS: 1.0246 % (at most 1.2), 7.17 mV at g_slice[13].u_slice (35.612, 614.52)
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
     - SS: 0 of 7339 loaded nets have no or partial parasitics (unrouted or open?); TT: 0 of 7339 loaded nets have no or partial parasitics (unrouted or open?)
   * - slack
     - pass
     - setup/func/SS: 0.022615 ns (at least 0), u_ctrl.u_accumulator.u_add.c1_reverse$_DFF_P_/QN to u_ctrl.u_accumulator.u_add.c2_sum[26]$_DFF_P_/D; output_setup/func/SS: 0.15702 ns (at least 0), u_ctrl.u_accumulator.u_add.out_side[1]$_DFF_P_/QN to res_tag[1]
   * - clocks
     - pass
     - tree/func: 508 clock pins; port_skew/func/SS/clk: 0.01682 ns (at most 0.046875), u_ctrl.u_preload.wr_bank$_DFF_P_/CLK at 0.3353, mean 0.3185; 0 of 79 port registers over
   * - electrical
     - pass
     - slew/func/SS: 0 pins over; worst g_slice[8].u_slice/scan_en 0.1002 ns (at most 0.2966); capacitance/func/SS: 0 pins over; worst _04261_/Y 2.63 fF (at most 23.04)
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
     - n/a
     - 15 figures were written to runs/signoff.csv, not compared
