Lane and delta arithmetic
=========================

Every result of Fowey-ASU is defined by the integer procedure below. The
Python reference model in ``model/`` implements it step by step, and the
lanes must match it bit for bit. The procedure follows the fused
multiply-accumulate of *A Strong 32-bit Multiply-Accumulate* (Booth
multiplier with the accumulator folded into the compressor tree, section
on the MAC architecture), widened to two products and one addend.

Operand format
--------------

An FP32 word has sign ``s``, biased exponent ``e`` (8 bits) and fraction
``f`` (23 bits). The lanes and the delta unit classify every input first:

==================  =====================  ==============================
Class               Encoding               Treated as
==================  =====================  ==============================
NaN                 e = 255, f != 0        any NaN input gives 0x7FC00000
Infinity            e = 255, f = 0         signed infinity
Zero or denormal    e = 0                  zero of the same sign (flushed)
Normal              1 <= e <= 254          significand m = 2^23 + f
==================  =====================  ==============================

A normal value is ``(-1)^s * m * 2^(e-150)``, with ``m`` a 24-bit
integer.

Delta unit
----------

The delta unit computes ``d1 = a1 - a0`` and ``d2 = a2 - a0`` as IEEE 754
binary32 subtraction with round to nearest even, with these changes:

* Denormal inputs are zeros of the same sign.
* A result whose magnitude after rounding (to 24 bits, with an unbounded
  exponent) is below 2^-126 is flushed to zero with the sign of the exact
  difference.
* Every NaN result is 0x7FC00000. ``inf - inf`` of equal signs gives it.
* An exact zero difference of nonzero operands is +0. The sign of a zero
  result from two zero operands follows IEEE 754 (``-0 - +0 = -0``), and a
  flushed denormal counts as a zero of its own sign there.
* Overflow gives a signed infinity.

Lane result
-----------

Each lane computes ``r = a0 + u * d1 + v * d2`` with one rounding.

Special values
~~~~~~~~~~~~~~

Product 1 is ``u * d1`` and product 2 is ``v * d2``. The checks run in
this order:

1. Any NaN among a0, u, d1, v, d2 gives 0x7FC00000.
2. A product of an infinity and a zero (a flushed denormal counts as
   zero) gives 0x7FC00000.
3. A product with an infinite factor and a nonzero other factor (an
   infinity included) is an infinite term with the sign ``s_u xor s_d``. An infinite a0 is an
   infinite term. If the infinite terms have both signs the result is
   0x7FC00000, otherwise it is the infinity of their sign.
4. Otherwise every term is finite and the procedure below applies.

Finite terms
~~~~~~~~~~~~

A product is zero when either factor is zero. A nonzero product ``i``
has sign ``s_i = s_u xor s_d``, significand product ``P_i = m_u * m_d``
(below 2^48) and exponent sum ``E_i = e_u + e_d``. Its value is
``P_i * 2^(E_i - 300)``.

If both products are zero, the result is a0 (flushed), and a zero a0
gives +0.

Window
~~~~~~

The reference exponent is ``E = max(E_i)`` over the nonzero products.
All terms are placed in a 100-bit window whose bit 0 has the weight
``2^(E - 326)``. The larger product then occupies bits 26 to 73.

*Products.* Product ``i`` is aligned through its multiplicand. With the
shift ``h_i = E - E_i`` (0 for the larger product), the aligned
multiplicand is

    ``A_i = floor(m_d * 2^26 / 2^h_i)``, which is 0 for ``h_i >= 50``,

and its dropped-bit flag ``t_i`` is 1 when ``m_d * 2^26`` has a nonzero
bit below bit ``h_i``. The product term is ``Q_i = A_i * m_u``, an
integer below 2^74. Because the truncation happens before the multiply,
``Q_i`` is exact only for ``h_i <= 26``.

*Addend.* The addend's offset is ``k = e_a - E + 176``, the window bit of
the significand's least significant bit.

* ``k >= 77``: the addend lies above the window. Both products together
  are then below a quarter of the addend's unit in the last place, so the
  result is a0 exactly, and the procedure stops here.
* ``0 <= k <= 76``: ``R = m_a * 2^k`` and ``t_a = 0``.
* ``k < 0``: ``R = floor(m_a / 2^-k)``, and ``t_a`` is 1 when a nonzero
  bit of ``m_a`` is dropped (``R = 0`` and ``t_a = 1`` for ``k <= -24``).

A zero a0 gives ``R = 0`` and ``t_a = 0``. The same holds for a zero
product (``Q_i = 0``, ``t_i = 0``).

Sum and rounding
~~~~~~~~~~~~~~~~

1. ``Z = (-1)^s_1 * Q_1 + (-1)^s_2 * Q_2 + (-1)^s_a * R``, an exact signed
   integer with ``|Z| < 2^101``. The sticky bit is
   ``t = t_1 or t_2 or t_a``.
2. ``Z = 0`` gives +0, whatever ``t`` is.
3. Otherwise the result sign is the sign of ``Z``, ``M = |Z|`` and ``n``
   is the bit length of ``M``.
4. If ``n <= 24``, the significand is ``q = M * 2^(24 - n)`` and ``t`` is
   ignored. Otherwise, with ``c = n - 24``, ``q = floor(M / 2^c)``, the
   guard bit ``g`` is bit ``c - 1`` of ``M``, and the sticky ``st`` is 1
   when a bit of ``M`` below bit ``c - 1`` is nonzero or ``t`` is 1. The
   significand is incremented when ``g = 1`` and (``st = 1`` or ``q`` is
   odd). An increment to 2^24 gives ``q = 2^23`` and ``n = n + 1``.
5. The biased exponent is ``e_r = n + E - 200``.
6. ``e_r >= 255`` gives the signed infinity, and ``e_r <= 0`` gives zero
   with the result sign (output flush, judged after rounding).
7. Otherwise the result is ``{sign, e_r[7:0], q[22:0]}``.

Deviation from the correctly rounded sum
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The procedure equals the correctly rounded (round to nearest even,
flushed) value of ``a0 + u*d1 + v*d2`` except in these cases:

* The smaller product is more than 26 binades below the larger one
  (``h_i > 26``), its truncated multiplicand changes bits of ``Z`` near
  the bottom of the window, and the exact sum lies within that error of a
  rounding boundary.
* Terms dropped below the window are subtracted and the kept bits of
  ``M`` end exactly on a halfway point, so the sticky rounds away from
  zero where the exact sum is just below the halfway point.
* The larger terms cancel and the result's last place falls inside the
  window's bottom, so dropped bits would have counted. When ``n <= 24``
  the dropped bits are lost without rounding. Combined with the
  truncation of the first case, the difference can then reach many units
  in the last place (up to 105 in the model's statistics). The extreme case
  is a0 = 1.0, d1 = d2 = 2^100, u = 0.5, v = -0.5: the products cancel
  exactly, the addend lies wholly below the window, ``Z = 0`` and the
  result is +0 where the exact sum is 1.0.

``python3 -m model.stats`` reports how often the lane differs from the
correctly rounded sum over random operands, by class of exponent spread.
