r27: mutants and coverage
=========================

The sign-off command draws its mutants from the RTL as Yosys reads it and
runs the block's testbench on each (``--only mutants``). At the block the
draw of the committed bench catches 30 of 30 over all modules and 20 of 20
in control logic, and the lines (316 of 316) and branches (123 of 123) are
all covered, with no exclusion.

The tile's own draw, on the tile's sign-off run of r12, left four
survivors. Two were answered with better tests: the ``special`` run now
sweeps a special operand and a special weight through every slice and
lane and a leading one through positions 0 to 29 of the sum in every
slice, and the case list holds an E5M2 infinity weight in every lane. The
tile's draw of this run, r27, then caught 28 of 30 and 19 of 20
(``signoff run signoff/merino_slice.toml --only mutants``, 212 s on four
cores). Neither of the two that survived can change an output of the
block:

.. list-table::
   :header-rows: 1

   * - mutant
     - why no test of the block catches it
   * - ``merino_product_path.sv:72``, bit 4 of the exponent given to a
       zero product
     - A zero product then enters the maximum exponent as 16. Where every
       real product has a smaller exponent sum, each one shifts by at
       most 14 places into the 43-bit window, so none loses a bit, and the
       leading-one position falls by the same amount that the maximum
       rises. The converted word is the same in every case.
   * - ``merino_slice.sv:134``, ``down_wr_valid`` stuck at 1
     - A tile then passes on every write, and writes that it has already
       taken go south with a hop count of 15, which no tile below can
       count down to zero. The stale write fields that a tile keeps
       repeat a write that has already landed. The only place where the
       difference shows is tile 0's ``down_out_wr_*``, which the block
       leaves unconnected.

Each whole run of the tile draws again. The draws of r28, r29 and the
release run r30 caught 29 of 30 and 19 of 20. In r30 the survivors were
these two mutants, the first in the draw over all modules and the second
in the control draw. r31 gives its own draw.
