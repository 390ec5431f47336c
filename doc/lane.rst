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
=================  =========  ======================================================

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
1      Classification and special results, exponent sums and distance, the             234
       product swap, alignment of the smaller product's multiplicand, addend
       position and result exponent base
2      Addend alignment, Booth partial-product selection, three 4:2 levels             405
3      Last 4:2 level, low 51 bits of the add, both sums of the high 51 bits           203
4      Carry select of the add, leading-digit count, normalizing shift by              155
       multiples of 8
5      Rest of the normalizing shift, rounding, exponent, special results         (FIFO)
=====  ======================================================================  =========

The register column counts flip-flops per lane (1200 in all). Stage 5 has
no register of its own, because the output FIFO entry captures it.

Stage 1 compares the exponent sums ``E_1`` and ``E_2`` and swaps the
products so that the larger one comes first. Its multiplicand stays at
24 bits, and only the smaller product's multiplicand is shifted into the
50-bit aligned field. The product signs are folded into the Booth digits
by inverting ``neg`` of every nonzero digit. Results that do not need the
datapath (NaN, infinities, both products zero, an addend above the
window) are chosen here and ride along as a 32-bit word with a bypass
flag.

Stage 2 forms 13 rows per product and one constant row. Each row carries
its inverted sign bit and the increment of a negative digit sits in the
free bits of the next row, so the constant row holds the sum of all the
sign corrections. The group that holds the addend skips the second
level, which gives the addend shifter one level of extra time. The compressor rows are kept modulo
2^102, which is exact because ``|Z| < 2^101``.

The 102-bit carry-propagate add is split between stages 3 and 4 as a
carry-select adder. Stage 3 adds the low 51 bits and registers their sum
and carry out. It also adds the high 51 bits twice, once without and once
with a carry in, and registers both sums. Stage 4 selects the high sum
with the registered carry, which gives exactly the total of a single add.
The split takes one prefix level of the add out of stage 3, which had the
worst setup slack of the lane after layout, at the cost of 52 registers
per lane.

Stage 4 does not complement a negative total. It counts the leading digits
of the total from the bits that differ from their upper neighbour, which
gives the same count for either sign, and shifts the total unchanged.
Stage 5 then inverts the shifted word and adds the missing one below the
guard bit, together with the rounding increment. A magnitude that is an
exact power of two shows up as a carry out of the significand and is
handled like a rounding overflow.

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

These runs passed with no mismatch, in both simulators:

========================================  ========  ==========================
Vectors                                   Count     Stall / bubble (%)
========================================  ========  ==========================
``tests/cases/lane_vectors.hex``          3000      30 / 10, 0 / 0, 90 / 0
Random, all classes, seed 20              240000    30 / 10, 0 / 0, 90 / 0
Random, all classes, seed 7               400000    30 / 10, 60 / 40
Random, window edges only, seed 11        100000    30 / 10
========================================  ========  ==========================

A netlist from synthesis of the lane also passed the first two files in
the simulator, with the kit's cell models and without timing.

Timing
------

The figures in this section were taken before the add was split, with
the whole add in stage 3 and 1148 registers per lane.

The lane was synthesized alone at SS (0.63 V, 100 C) with the LVT and
SLVT cells and the block's synthesis settings (same cell exclusions,
every register kept). The trial constraints are a 1000 ps clock, 30 ps
setup uncertainty and 5% late derates on cells and nets. Inputs arrive at
the clock edge and ``out_*`` is due 20 ps before the next edge, for the
setup of the FIFO register.

Two figures are given per stage. The first is the shortest period that
synthesis reaches for that stage alone, built for speed with the paths
into every other stage cut. It includes clock-to-output, setup,
uncertainty and the estimated clock tree and wires. The second is the
worst slack of the stage in the lane built at 1000 ps, from a timing
report with ideal clocks and wire loads by fan-out. Because synthesis
trades all spare time for area, every stage of that build ends near zero
slack.

=====  ====================  ===============  ======================================
Stage  Period alone (ps)     Slack at 1 ns    Latest path
=====  ====================  ===============  ======================================
1      514                   -2.8             Exponent distance, multiplicand shifter
2      473                   -0.8             Booth selects, three 4:2 levels
3      442                   +30.0            Last 4:2 level, carry-propagate add
4      383                   +7.7             Leading-digit count, exponent
5      386                   -2.3             Fine shift, rounding, exponent
=====  ====================  ===============  ======================================

The lane built at 1000 ps has 9720 cells, 1148 of them registers, and an
area of 1328.5 um². By the layout estimate of synthesis it meets the
clock with 3 ps to spare. Built for speed, every stage fits in at most
514 ps, so about half the cycle is margin for layout.

The 1000 ps slacks lie within 33 ps of each other. The stage depths alone
spread over 131 ps, with stage 1 the deepest. Its exponent difference
feeds the multiplicand shifter directly, and the shifter must finish
before the Booth selection of stage 2, the next deepest stage, can start.
Stage 4 can take work from stage 3 only at the end of the add, and the
carry select now sits there. Stage 5 cannot start before the normalizing
shift ends.

Limits
------

Synthesis proves 34 bits of the stage-2 register constant (low bits of
both carry rows and three top bits). Under the policy
that keeps every register they stay in the netlist, fed by a tie cell.

Each stage-1 Booth select register drives a whole row (up to 51 loads),
and each aligned multiplicand bit drives 26 Booth inputs. These registers
are left single in the RTL and are cloned in layout. The slacks above are
from synthesis only, and placed timing per stage will differ.
