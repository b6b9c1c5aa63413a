r12: the tile signed off
========================

The routed tile of r11, with the GDS merged from the technology and cell
LEFs, went through the whole sign-off again (``signoff run
signoff/merino_slice.toml -j 8``, 15 minutes on eight cores) and passed
every check that applies. By then the two runs of the block's testbench
that had failed in r11 passed on the RTL, so the pending rows of r11 were
removed. The run's figures are recorded in ``runs/signoff.csv``.

The merge then stopped writing time stamps into the GDS, so that the same
layout gives the same file, as the block's check of its tiles compares the
file's hash with the tile's own run. A last whole run on that GDS passed
again with the same figures (14.6 minutes).

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - result
   * - setup at SS, func and shift
     - 0 or more
     - +44.8 ps (func), +8,931 ps (shift)
   * - hold at FF, func and shift
     - 0 or more
     - +12.4 ps in both modes
   * - insertion delay at SS with OCV
     - 250 ps
     - 173 ps at the latest register, 145 ps mean arrival
   * - clock skew
     - within the block's 100 ps
     - 13.7 ps
   * - clock slew at TT
     - 60 ps
     - 36.1 ps
   * - IR drop per rail
     - 0.8%
     - 0.141% (VDD), 0.129% (VSS)
   * - routing layers
     - M1 to M5
     - M2 to M5, no router violation
   * - DRC
     - no rule beyond a stock block's
     - none, 12,709 markers in 8 stock rules
   * - LVS
     - clean
     - 7 of 7 items
   * - utilization
     - near 63%
     - 64.6%

.. list-table::
   :header-rows: 1

   * - stage
     - cells placed (without taps and fill)
     - utilization
   * - placement (r02)
     - 11,150
     - 60.9%
   * - scan chains and port buffers
     - 11,399
     - 61.7%
   * - clock tree and repair
     - 12,159
     - 64.3%
   * - routing and fill
     - 12,272
     - 64.6%

Of the 12,272 cells 737 are hold buffers, 250 port buffers and 134 clock
buffers. Utilization ends 1.6 points above the floorplan's aim of 63%,
because hold repair needs more buffers on the scan links than the 4% that
the floorplan set aside for the tree and hold repair together.

Power on the block's workload is 3.91 mW a tile at TT, 0.58 mW of it in
the clock network.

Not signed off here: the tile inside the block (the block's own run), and
the block's use of these views.
