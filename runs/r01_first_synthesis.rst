r01: first synthesis and the weight depth
=========================================

The tile was synthesized at the slow corner with the register-keep policy
on, first at D = 4 and then at D = 8, from the RTL of the commits that
added the slice units. The block's own logic (control region, low channel
and port logic, with the tile as a black box) was synthesized beside it.

.. list-table::
   :header-rows: 1

   * - netlist
     - cells
     - flip-flops
     - clock gates
     - SLVT share
   * - tile, D = 4
     - 9,842
     - 1,467
     - 51
     - 10.6%
   * - tile, D = 8, bank read behind S0
     - 10,816
     - 2,109
     - 91
     - 11.7%
   * - tile, D = 8, bank read at the port
     - 10,776
     - 2,184
     - 91
     - 7.3%
   * - block top level, D = 8
     - 1,920
     - 488
     - 8
     - 2.5%

A step of D is worth about 250 cells a tile, 4,000 in the block, where the
plan expected 10,000. The tile came out at about 11,000 cells against the
planned 19,000, because the library's compound gates (AO32, OA222, full
adders) absorb much of the decode, alignment and reduction logic, and the
control region at 1,920 cells against 9,000. No D from 2 to 8 reaches the
313,000 placed cells of the requirement. D = 8 comes nearest and is fixed.
The shortfall stays listed as open; no logic is added to reach a size.

At D = 8 the 16-way bank multiplexer behind the S0 registers gave the worst
path at ideal clocks (``s0_wsel`` to ``u_product_path.s1_product``, 173 ps
short). The selected weight vector is now read at the operand port and
captured with the operands, and bank writes at hop zero enter the bank one
edge earlier, so the visibility rule of the interface chapter is unchanged.
The worst path then moved into the cascade adder's C2 stage (74 ps short
with unbuffered fan-outs of 35), which placement buffers (r02).
