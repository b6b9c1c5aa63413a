r23: supply feed and timing of the routed block
===============================================

The routed block of r22, on the routed tile views of r12, was timed and
its supply drop analysed by sign-off checks run one group at a time
(``--only slack,electrical,clocks`` and ``--only power,ir``) while the
tile's own runs went on.

Timing
------

Slack, electrical limits and clocks passed at once, with both modes at SS
and FF.

.. list-table::
   :header-rows: 1

   * - figure
     - result
   * - setup slack, func at SS
     - +54.8 ps
   * - hold slack, func and shift at FF
     - +9.1 ps
   * - clock slew, skew and port registers
     - 16 of 16 items
   * - slew, capacitance and port buffers
     - 13 of 13 items

Supply drop
-----------

The first feed was one point a pad on the outer M9 straps of each rail,
45.36 um apart up the column, with the tile counted at its own run's
power of 3.91 mW. VDD then dropped too far at the top of the control
region, which lies 36 um beyond the last VDD pad and draws most of the
block's own power.

.. code-block:: text

   fail drop/VDD: 1.4224 % (at most 1.2), 9.96 mV at clkbuf_leaf_2__01622_ (27.378, 741.69)

M9 is thin, so a pad feeds its strap along its whole length rather than
at one point. Each pad is now 16 um long and feeds its strap every 2 um,
and a row of VDD pads stands over the control region.

.. list-table::
   :header-rows: 1

   * - feed
     - VDD
     - VSS
     - limit
   * - one point a pad, 64.7 mW
     - 1.42%
     - below 1.2%
     - 1.2%
   * - 16 um pads, VDD over the control region, 64.7 mW
     - 0.54%
     - 0.65%
     - 1.2%

With one point a pad and without the tile's power, the block's own
2.17 mW already gave 0.90%, so most of the drop comes from the control
region's cells at the end of the column. The pads' positions are the block's contract with the fabric
and stand in its sign-off configuration.
