Sign-off excerpts
=================

Written by scripts/signoff_summary.py from the report.json of each whole run of r31 (both levels with --record, the block's second run).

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
     - pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason; lines: 100 % (at least 90), 194 of 194 covered
   * - mutants
     - pass
     - all: 96.667 % (at least 85), 29 of 30 caught (0 others proved equivalent); see build/signoff/merino_slice/mutants/mutants.csv; control: 95 % (at least 70), 19 of 20 caught (0 others proved equivalent); see build/signoff/merino_slice/mutants/mutants.csv
   * - gatesim
     - pass
     - synth/test=formats: passes from seed1, seed2, seed3, ones; synth/test=special: passes from seed1, seed2, seed3, ones
   * - size
     - pass
     - mapped: 0 cell types with no Liberty and no [[macro]] entry; cells: 10771 cells (at most 33000), buffers and ties aside; 22000 planned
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
     - inside: 0 signal nets have a wire or pin wholly outside the die; opens: 0 of 12719 signal nets open
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     - annotated: 100 % (at least 95), of 51106 pins; total: 3.884 mW on the run test=workload, mode func, corner TT
   * - ir
     - pass
     - drop/VDD: 0.13986 % (at most 0.8), 0.979 mV at clkbuf_leaf_7_clk (3.834, 36.99); drop/VSS: 0.13429 % (at most 0.8), 0.94 mV at clkbuf_0__02186_ (60.21, 31.32)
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
     - SS: 0 of 12717 loaded nets have no or partial parasitics (unrouted or open?); TT: 0 of 12717 loaded nets have no or partial parasitics (unrouted or open?)
   * - slack
     - pass
     - setup/func/SS: 0.027964 ns (at least 0), casc_in_valid to u_cascade_add.c1_sign$_DFF_P_/D; output_setup/func/SS: 0.1445 ns (at least 0), u_cascade_add.out_side[1]$_DFF_P_/QN to casc_out_tag[1]
   * - clocks
     - pass
     - tree/func: 2184 clock pins; port_skew/func/SS/clk: 0.0065644 ns (at most 0.05555), u_product_path.s1_valid$_SDFF_PP0_/CLK at 0.1518, mean 0.1452; 0 of 1610 port registers over
   * - electrical
     - pass
     - slew/func/SS: 0 pins over; worst rebuffer36/A 0.2436 ns (at most 0.32); capacitance/func/SS: 0 pins over; worst _17179_/Y 5.107 fF (at most 23.04)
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
     - cell_area_um2: 1877.3 (at most 1890)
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
     - pragmas: 0 places switch coverage off, where [[coverage.exclude]] would give the reason; lines: 100 % (at least 90), 320 of 320 covered
   * - mutants
     - pass
     - all: 100 % (at least 85), 30 of 30 caught (0 others proved equivalent, 1 set aside); control: 100 % (at least 70), 20 of 20 caught (0 others proved equivalent)
   * - gatesim
     - pass
     - synth/test=formats: passes from seed1, seed2, seed3, ones; synth/test=special: passes from seed1, seed2, seed3, ones
   * - size
     - pass
     - mapped: 0 cell types with no Liberty and no [[macro]] entry; cells: 1958 cells (at most 6000), buffers and ties aside; 4000 planned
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
     - inside: 0 signal nets have a wire or pin wholly outside the die; opens: 0 of 7342 signal nets open
   * - antenna
     - n/a
     - the kit has no antenna rules
   * - power
     - pass
     - annotated: 100 % (at least 95), of 17576 pins; total: 64.28 mW on the run test=workload, mode func, corner TT
   * - ir
     - pass
     - drop/VDD: 0.78371 % (at most 1.2), 5.49 mV at g_slice[0].u_slice (35.62, 24.84); drop/VSS: 0.88143 % (at most 1.2), 6.17 mV at g_slice[13].u_slice (35.612, 614.52)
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
     - SS: 0 of 7282 loaded nets have no or partial parasitics (unrouted or open?); TT: 0 of 7282 loaded nets have no or partial parasitics (unrouted or open?)
   * - slack
     - pass
     - setup/func/SS: 0.044759 ns (at least 0), casc_in_valid to g_slice[0].u_slice/casc_in_valid; output_setup/func/SS: 0.2796 ns (at least 0), g_slice[15].u_slice/scan_out[3] to scan_out[63]
   * - clocks
     - pass
     - tree/func: 508 clock pins; port_skew/func/SS/clk: 0.015997 ns (at most 0.05555), u_ctrl.u_preload.wr_pair[1]$_DFF_P_/CLK at 0.3338, mean 0.3178; 0 of 79 port registers over
   * - electrical
     - pass
     - slew/func/SS: 0 pins over; worst clock_trunk1/A 0.1131 ns (at most 0.32); capacitance/func/SS: 0 pins over; worst _04037_/Y 2.684 fF (at most 23.04)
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
