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
``P_i * 2^(E_i - 300)``. A zero term, a zero a0 included, adds nothing to
the sum.

If both products are zero, the result is a0 (flushed), and a zero a0
gives +0.

Term places
~~~~~~~~~~~

The larger product is the one with the larger exponent sum, product 1 on
a tie, and ``E`` is its exponent sum. Places count binades from the
larger product's lowest bit, so that the larger product occupies places 0
to 47. The smaller product lies ``h = E - E_small`` places lower, and the
addend's lowest bit is at place ``k = e_a - E + 150``.

If a0 is nonzero and ``k >= 51``, both products together are below a quarter of the
addend's unit in the last place, so the result is a0 exactly and the
procedure stops here.

Otherwise the first case below that applies gives the smaller product's
place ``h'`` (its lowest bit at place ``-h'``), the addend's place ``k'``
and the exponent correction ``c``. The place of a zero term does not
matter.

* *Addend near* (a0 nonzero, ``k >= 21``): ``h' = min(h, 74)``,
  ``k' = k`` and ``c = h - h'``.
* *Products near* (smaller product nonzero, ``h <= 3``): ``h' = h``,
  ``k' = max(k, -53)`` and ``c = k' - k``.
* *Product tail* (smaller product nonzero, and a0 zero or
  ``47 - h >= k + 23``): ``h' = min(h, 50)``,
  ``k' = max(k + h - h', -h' - 26)`` and ``c = 0``.
* *Addend tail* (otherwise): with ``l = max(0, -26 - k)``,
  ``k' = k + l``, ``h' = min(h - l, 50 - min(0, k'))`` and ``c = 0``.

A term that a case moves up lies so far below the terms above it that
only its sign, and whether it is zero, can reach the result, and the move
keeps both. In the two tail cases the larger product dominates the sum,
and the terms below it keep their order and distance until they reach 3
places below the larger product, or 3 places below the upper of the two.
In the two near cases the terms above can cancel exactly. The moved term
then stops 27 places below them, where it rounds alone when they cancel,
and ``c`` takes the move off the exponent.

Field
~~~~~

Every term lies whole in a 152-bit field whose bit 0 is place -76:

    ``F = (-1)^s_1 * P_1 * 2^76 + (-1)^s_2 * P_2 * 2^(76 - h') + (-1)^s_a * m_a * 2^(76 + k')``

with the larger product as term 1. ``F`` is the exact sum of the placed
terms and ``|F| < 2^151``.

Sum and rounding
~~~~~~~~~~~~~~~~

1. The window word ``Z = floor(F / 2^23)`` holds places -53 to 75. The
   sticky bit ``t`` is 1 when ``F mod 2^23`` is not zero.
2. ``Z = 0`` with ``t = 0`` is an exact zero sum and gives +0.
3. Otherwise the result sign is the sign of ``Z``. The magnitude is
   ``M = Z`` for a positive ``Z`` and ``M = -Z - t`` for a negative one,
   ``n`` is its bit length and the leading-digit count is
   ``count = 128 - n``.
4. If ``n <= 24``, the significand is ``q = M * 2^(24 - n)``, and ``t`` is
   then 0. Otherwise, with ``j = n - 24``, ``q = floor(M / 2^j)``, the
   guard bit ``g`` is bit ``j - 1`` of ``M``, and the sticky ``st`` is 1
   when a bit of ``M`` below bit ``j - 1`` is nonzero or ``t`` is 1. The
   significand is incremented when ``g = 1`` and (``st = 1`` or ``q`` is
   odd). An increment to 2^24 gives ``q = 2^23`` and adds 1 to the
   exponent below.
5. The biased exponent is ``e_r = E - 99 - count``, less ``c`` when
   ``count >= 100``. A count of 100 or more puts the leading digit in a
   term that a near case moved.
6. ``e_r >= 255`` gives the signed infinity, which STATUS.OVERFLOW
   reports (*Fowey-ASU interface*, Registers). ``e_r <= 0`` gives zero
   with the result sign, which is the sign of the exact sum (output
   flush, judged after rounding).
7. Otherwise the result is ``{sign, e_r[7:0], q[22:0]}``.

The result is the correctly rounded value (round to nearest even, with
the flushes above) of the exact ``a0 + u*d1 + v*d2``. The model's
``correctly_rounded()`` computes that value from exact fractions, and
``tests/test_model.py`` compares the two procedures on random operands
with a wide spread of exponents and exact cancellations.
