Lane pipeline
=============

An extrapolation lane (``asu_lane``) computes ``r = a0 + u*d1 + v*d2`` for
one component per cycle, bit for bit as *Lane and delta arithmetic*
defines it. Both products and the aligned addend are summed in one
compressor tree, in the manner of the Booth multiply-accumulate of
*A Strong 32-bit Multiply-Accumulate* (section 3, Multiplier Architecture),
where the accumulator is folded into the partial-product tree. One
carry-propagate add, one normalization and one rounding follow.

A lane takes exactly five advancing clock edges from its operand register
to the result register in the output FIFO. Every lane register is clocked
through one clock gate whose enable is ``advance | rst``, so a stall holds
the whole lane, and reset clears the valid bits even while the lane is
stalled.

Ports
-----

=================  =========  ======================================================
Port               Direction  Meaning
=================  =========  ======================================================
``clk``            in         Core clock
``rst``            in         Synchronous reset of the valid bits, active high
``advance``        in         The pipeline moves at the next edge (stall low)
``scan_en``        in         Test enable of the clock gate
``in_valid``       in         ``in_operands`` and ``in_tag`` hold a component
``in_operands``    in         ``asu_pkg::lane_operands_t``: a0, d1, d2, encoded u, v
``in_tag``         in         Tag bits of the result word, ``TAG_WIDTH`` wide
``out_valid``      out        Stage 5 holds a result
``out_result``     out        FP32 result, combinational from the stage-4 register
``out_tag``        out        Tag of ``out_result``
``out_overflow``   out        ``out_result`` is a rounding overflow (valid result,
                              no bypass, exponent 255)
=================  =========  ======================================================

The unpatched base has no ``out_overflow``.

The multipliers u and v arrive Booth encoded. The scheduler encodes them
with ``asu_booth_encode``, which classifies the word and splits the 24-bit
significand (zero for a zero or denormal) into 13 radix-4 digits. Digit
``i`` is read from significand bits ``2i+1``, ``2i`` and ``2i-1`` (bit -1
is zero) and is coded as three flags:

=================  =====  =====  =====
Digit              neg    one    two
=================  =====  =====  =====
0                  0      0      0
+1                 0      1      0
+2                 0      0      1
-1                 1      1      0
-2                 1      0      1
=================  =====  =====  =====

A zero digit never has ``neg`` set. The top digit is 0 or +1, so the sum
of the digits is the unsigned significand.

Stages
------

=====  ======================================================================  =========
Stage  Work                                                                    Registers
=====  ======================================================================  =========
0      Operand register: a0, d1, d2, encoded u and v, tag, valid                     203
1      Classification and special results, exponent sums, the product swap,          293
       term places and exponent correction, placement of the smaller
       product's multiplicand, result exponent base
2      Addend placement, Booth partial-product selection, four 4:2 levels            364
3      The 152-bit add in four parts of 38 bits: the low sum, both sums of           309
       the three upper parts and their carries for either low carry
4      Carry selects, leading-digit count, normalizing shift by 64, result           187
       exponent
5      Rest of the normalizing shift (0 to 63), rounding, special results,      (FIFO)
       overflow flag
=====  ======================================================================  =========

The register column counts flip-flops per lane (1356 in all). Stage 5 has
no register of its own, because the output FIFO entry captures it.

Stage 1 compares the exponent sums ``E_1`` and ``E_2`` and swaps the
products so that the larger one comes first. It then chooses the places
of the smaller product and the addend and the exponent correction
(*Lane and delta arithmetic*, Term places). The addend's place is written
from the exponents for each product choice, both against the larger and
against the smaller product, so that every bound of the places is a
compare with a constant. The larger product's multiplicand stays at
24 bits at field bit 76, and the smaller product's multiplicand is
shifted whole into a 100-bit field. The product signs are folded into the
Booth digits by inverting ``neg`` of every nonzero digit. Results that do
not need the datapath (NaN, infinities, both products zero, an addend far
above the products) are chosen here and ride along as a 32-bit word with
a bypass flag.

Stage 2 forms 13 rows per product and one constant row. Each row carries
its inverted sign bit and the increment of a negative digit sits in the
free bits of the next row, so the constant row holds the sum of all the
sign corrections. The group that holds the addend skips the second
level, which gives the addend shifter one level of extra time. The rows
are kept modulo 2^152, which is exact because ``|F| < 2^151``, and every
term lies whole in the field, so no bit is dropped before the add.

The add is split over stages 3 and 4 as a carry-select adder in four
parts of 38 bits. Stage 3 adds field bits 37:0 and registers their carry
out, the sticky bit of bits 22:0 (below the window) and bits 37:23. It
adds each upper part twice, once without and once with a carry in, and
registers both sums, and it chooses the carries into the second and the
top part for either low carry. Stage 4 selects every part by the low
carry alone, which gives exactly the total of a single add.

Stage 4 does not complement a negative total. It counts the leading digits
of the 129-bit window from the bits that differ from their upper
neighbour, which gives the same count for either sign, and shifts the
window unchanged. It forms the result exponent with and without the
correction beside the count, and a count of 100 or more picks the
corrected one. Stage 5 then inverts the shifted word and adds the missing
one below the guard bit, together with the rounding increment. A nonzero
sticky bit from below the window takes that one, as the field's low bits
would. A magnitude that is an exact power of two shows up as a carry out
of the significand and is handled like a rounding overflow.

Verification
------------

The unit testbench ``tests/lane/asu_lane_unit_tb.sv`` encodes u and v with
``asu_booth_encode`` as the scheduler does, drives the vectors with random
stalls and bubbles, and compares every result and tag. It also checks the
five-edge latency and that a reset while the lane is stalled drops every
result in flight. It prints progress and ends with ``N passed, N failed``,
and a failure stops the run with an error.

==================  =========================================  =========
Plusarg             Meaning                                    Default
==================  =========================================  =========
``+vectors=PATH``   Vector file                                ``tests/cases/lane_vectors.hex``
``+stall=N``        Percent of cycles with ``advance`` low     30
``+bubble=N``       Percent of free cycles without a vector    10
==================  =========================================  =========

``tests/lane/files.f`` lists the sources in order, relative to the
repository root. The bench runs in the project simulator and in Verilator,
for example:

.. code-block:: sh

   verilator --binary --timing -Wno-fatal --top-module asu_lane_unit_tb \
     -Mdir build/lane/verilator -f tests/lane/files.f
   build/lane/verilator/Vasu_lane_unit_tb +verilator+seed+1

The only Verilator warning is the latch of the clock gate model.
``tests/lane/lane_random_vectors.py`` writes long random files with the
reference model, from the operand classes of ``model/stats.py`` and three
more (special operands, extreme exponents, window edges):

.. code-block:: sh

   python3 tests/lane/lane_random_vectors.py --count 240000 --seed 20 \
     build/lane/random_240k.hex

These runs passed with no mismatch in the project simulator, with 30%
stalls and 10% bubbles:

========================================  ========
Vectors                                   Count
========================================  ========
``tests/cases/lane_vectors.hex``          3000
Random, all classes, seed 7               200000
Cancellations, ties and far terms         150000
========================================  ========

The cancellation file was written with the model from operands that make
pairs of terms cancel exactly, put the larger product on a halfway point
with small terms of either sign far below, or spread every exponent
widely. Verilator was not run on the current lane.

Timing
------

The stage slacks after layout are judged by the lane balance check
(``make check-lane-balance``), whose limit is a spread of 60 ps between
the stages.

Limits
------

Each stage-1 Booth select register drives a whole row (up to 101 loads),
and each bit of the smaller product's multiplicand drives 26 Booth
inputs. These registers are left single in the RTL and are cloned in
layout.
