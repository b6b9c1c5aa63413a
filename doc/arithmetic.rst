Arithmetic
==========

This chapter fixes every bit of the datapath. The reference model
(``tb/merino_model_pkg.sv``), the RTL and the testbench all follow it, and
a result that differs from it in any bit is a failure.

The element formats and the align-and-reduce datapath follow *Jack of All
Scales: A Versatile FPGA Tensor Block for MXFP Precisions*, sections "How
they approached it" and "Glossary" (significand products, alignment by
barrel shifters, carry-save reduction). The encodings are those of the OCP
Microscaling Formats (MX) specification.

Element formats
---------------

The format is set for the whole block by ``CTRL.FORMAT``. Operands and
weights share it. Every element occupies an 8-bit lane. An E2M1 element
uses bits [3:0] of its lane, and bits [7:4] are ignored.

Each element decodes to a sign ``s``, an unsigned significand ``sig`` and an
exponent code ``ex``, with the value ``(-1)^s * sig * 2^(ex - B)``.

.. list-table::
   :header-rows: 1

   * - ``FORMAT``
     - format
     - fields
     - ``sig``
     - ``ex``
     - ``B``
     - special
   * - 0
     - FP8 E4M3
     - s = [7], e = [6:3], m = [2:0]
     - {e != 0, m}, 4 bits
     - e, or 1 where e = 0
     - 10
     - e = 15 and m = 7 is NaN
   * - 1
     - FP8 E5M2
     - s = [7], e = [6:2], m = [1:0]
     - {e != 0, m}, 3 bits
     - e, or 1 where e = 0
     - 17
     - e = 31 is infinity or NaN
   * - 2
     - FP4 E2M1
     - s = [3], e = [2:1], m = [0]
     - {e != 0, m}, 2 bits
     - e, or 1 where e = 0
     - 2
     - none
   * - 3
     - INT8
     - two's complement x = [7:0]
     - abs(x), 8 bits (128 for 0x80)
     - 0
     - 6
     - none

``B`` is the exponent bias plus the number of mantissa bits, so
E4M3 0x38 decodes to sig = 8, ex = 7 and the value 8 * 2^-3 = 1.0, and
INT8 carries its implicit scale of 2^-6. A negative zero is a zero.

The scale ``op_scale`` is E8M0: the value is 2^(scale - 127), and 0xFF is NaN.

Products
--------

Lane ``i`` multiplies operand element ``a_i`` by element ``w_i`` of the
selected weight vector. The product is exact:

* ``p_i = sig(a_i) * sig(w_i)``, an unsigned integer of at most 15 bits
  (16,384 for two INT8 elements of -128),
* ``e_i = ex(a_i) + ex(w_i)``,
* ``s_i = s(a_i) xor s(w_i)``,

and its value is ``(-1)^s_i * p_i * 2^(e_i - 2B)``.

Alignment and reduction
-----------------------

A product with ``p_i = 0`` takes no part in the maximum exponent.
``emax`` is the largest ``e_i`` over the lanes with ``p_i != 0``. Each
product magnitude is placed in a 43-bit window whose least significant bit
has the weight ``2^(emax - 2B - 28)``, and bits below the window are
truncated:

``q_i = floor(p_i * 2^28 / 2^(emax - e_i))``

so a product with ``emax - e_i >= 43`` contributes nothing. The truncation
is applied to the magnitude, before the sign, so it rounds toward zero.
The sum

``S = sum over i of (-1)^s_i * q_i``

is exact, and fits a 48-bit two's complement integer. The vector's value is
``S * 2^(emax - 2B - 28)``. Where every ``p_i`` is zero, ``S`` is 0.

Conversion and scale
--------------------

The slice's own value ``V`` is computed from ``S``, ``emax`` and the scale
``c``:

#. ``S = 0`` gives ``V = +0``.
#. Otherwise ``M = abs(S)`` and ``L`` is the position of its leading one
   (``2^L <= M < 2^(L+1)``).
#. ``M`` is rounded to 24 significant bits, to nearest with ties to even.
   Where ``L <= 23`` this is exact. A carry out of the rounding makes the
   significand 2^24, which is taken as 2^23 with ``L`` one larger.
#. The biased FP32 exponent is ``E = L + emax - 2B - 28 + c``.
#. ``E >= 255`` gives NaN. ``E <= 0`` gives +0, so a result that would be
   subnormal is flushed after rounding. Otherwise ``V`` is the FP32 number
   with the sign of ``S``, exponent ``E`` and the 23 fraction bits of the
   rounded significand.

Special values
--------------

The checks are made in this order, and the first that applies decides:

#. A slice with no valid vector has ``V = +0``.
#. A scale of 0xFF gives ``V = NaN``.
#. Any NaN or infinite element among the ten operand elements or the ten
   elements of the selected weight vector gives ``V = NaN``, whatever the
   other element of its lane holds.
#. Otherwise ``V`` follows from the conversion above, which may itself give
   NaN by overflow.

NaN is always emitted as 0x7FC00000. The block never emits an infinity, a
subnormal number or a negative zero: every zero it emits is +0
(0x00000000).

FP32 addition
-------------

The cascade adder of every slice and the accumulator use one FP32
addition, ``add(x, y)``:

#. An input with an exponent field of 0 (zero or subnormal, either sign)
   is taken as +0.
#. An input with an exponent field of 255 (infinity or NaN) gives NaN.
#. The exact sum is rounded to 24 significant bits, to nearest with ties to
   even.
#. An exact sum of zero gives +0.
#. A rounded exponent above 254 gives NaN. A result below 2^-126 gives +0.

A slice computes ``casc_out = add(V, C)``, where ``C`` is the cascade input
when ``casc_in_valid`` is set and +0 otherwise, whatever ``casc_in_data``
holds. A slice whose vector is not valid therefore forwards
``add(+0, C)``, which is ``C`` with a subnormal flushed and a NaN or
infinity turned into 0x7FC00000.

Accumulation
------------

The accumulator holds four FP32 entries indexed by the cascade tag. A sum
from the top slice with ``first`` set replaces its entry, and the result
is the sum itself. A sum without ``first`` gives ``add(entry, sum)``, which
is written to the entry and is the result. Entries are +0 after a core
reset.

Worked cases
------------

These cases are in ``tests/cases/`` with their expected words. Lanes not
named hold zero, and the scale is 127 unless stated.

.. list-table::
   :header-rows: 1

   * - case
     - format and lanes (operand x weight)
     - result
   * - unit product
     - E4M3, lane 0: 0x38 x 0x38
     - 0x3F800000 (1.0)
   * - zero element left out of the maximum
     - E5M2, lane 0: 0x00 x 0x7B, lanes 1 to 9: 0x01 x 0x01
     - 0x31100000 (9 * 2^-32)
   * - window truncation
     - E5M2, lane 0: 0x7B x 0x3C, lane 1: 0xFB x 0x3C, lane 2: 0x04 x 0x3C,
       lane 3: 0x01 x 0x01
     - 0x38800000 (2^-14), where the exact sum would give 0x38800020
   * - tie to even
     - E5M2, lane 0: 0x7B x 0x3C, lane 1: 0x18 x 0x3C
     - 0x47600000 (57344), where the exact sum is 57344 + 2^-9
   * - NaN scale
     - any vector, scale 0xFF
     - 0x7FC00000
   * - overflow
     - E5M2, lane 0: 0x7B x 0x7B, scale 254
     - 0x7FC00000
   * - flush
     - E2M1, lane 0: 0x01 x 0x01, scale 0
     - 0x00000000
