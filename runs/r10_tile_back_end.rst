r10: first back end of the tile and the port buffers
=====================================================

The placed tile of r02 was taken through the back-end stages for the first
time: the four scan chains stitched by location, the clock tree, repair at
SS and FF in both modes, global and detailed routing and fill. Each stage
took under 20 s on eight threads, and the router ended with no violation.
The routed tile was then timed by sign-off with ``--only
slack,electrical,clocks`` (2.5 minutes).

Scan chains
-----------

The 2,184 scan flip-flops were cut into four bands of rows, one a chain,
with 546 flip-flops in every chain. Inside a band the chain runs east and
west in turn through six strips of about eight rows, so that it starts and
ends at the west edge beside its pins. The chains add 3,480 um to the
placement's wire length of 40,780 um (8.5%), and each chain is 760 to
830 um long from ``scan_in`` to ``scan_out``. The tie cell that held the
scan outputs low was removed, and each ``scan_out`` keeps its port buffer.

Clock tree
----------

The tree was built with LVT buffers (BUFx4 to BUFx12f), a skew limit of
30 ps and a slew aim of 60 ps at the registers, with clock wires estimated
on M5. It has 135 buffers, six levels at most and 3,714 um of wire.

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - insertion delay at SS with OCV, latest register
     - 178 ps (budget 250)
   * - insertion delay at SS without derates
     - 161 to 170 ps
   * - spread of the registers' arrivals at SS with OCV
     - 40 ps
   * - largest slew at a register
     - 50 ps

Repair
------

Setup and hold were repaired with both corners and both modes loaded, at a
setup margin of 10 ps and a hold margin of 15 ps, after the tree and again
on the global routes. Hold repair added 807 buffers after the tree (+3.4%
of cell area) and 142 on the global routes, nearly all on the scan links,
where a flip-flop's output feeds the next scan input directly and the two
registers often sit on different branches behind different clock gates.
Utilization rose from 60.9% to 64.8%.

Sign-off of timing
------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - slack
     - pass, setup +42.0 ps at SS, hold +12.6 ps at FF
   * - clocks
     - pass, skew 11.6 ps, latency 149 ps, clock slew 36 ps at TT
   * - electrical
     - fail, port_buffers

Sign-off's report::

    fail port_buffers: 36 ports meet logic with no buffer or pad between:
    casc_in_data[10], casc_in_data[11], casc_in_data[14], casc_in_data[16],
    casc_in_data[17] and 31 more

The tile's placement buffers no port, so an input that reaches a gate
directly, or an output that a gate drives, has no buffer at the edge. The
scan stage now puts a buffer on every input and output port before its
electrical repair (173 input and 77 output buffers, BUFx3 SLVT), and
``scan_en``, which is held by case analysis, keeps the buffer tree that
placement built. With the buffers the electrical check passed in the
next run (r11), with setup at +44.8 ps and hold at +12.4 ps. Hold repair
then added 624 buffers after the tree and 126 on the global routes, since
the port buffers lengthen the shortest input paths, and utilization ended
at 64.6%.

Not run here: DRC, LVS, IR drop, power and the bench.
