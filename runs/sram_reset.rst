SRAM accesses in and after reset
================================

The random part of sign-off's RTL comparison found differences on the parent
banks' write data in the fifth, sixth and eighth sign-off runs, and none in
the seventh, ninth and tenth:

.. code-block:: text

   fail random: 256 differences from the RTL in 64 random runs of 20000 cycles:
        u_parent_buffer.u_parent_bank3.u_sram/wd_in[0] in cycle 0, u_parent_buffer.u_parent_bank3.u_sram/wd_in[1] in cycle 0,
        u_parent_buffer.u_parent_bank3.u_sram/wd_in[2] in cycle 0, u_parent_buffer.u_parent_bank3.u_sram/wd_in[3] in cycle 0,
        u_parent_buffer.u_parent_bank3.u_sram/wd_in[4] in cycle 0 and 251 more
   random: 0 differences from the RTL in 64 random runs of 20000 cycles

This record traces every SRAM pin to the registers behind it, works out when a
macro can be enabled, and checks that in simulation of the RTL and of the
synthesized and tenth-run netlists. No macro is enabled in a core reset or in
the cycle it ends, on any design or from any start state, and once the reset
has reached the registers the netlists make exactly the accesses of the RTL.
The design needs no change.

Reset timing
------------

``rst_n`` passes two flops without reset in ``u_core_reset_sync``, and every
register of the core takes its reset synchronously. The macros sample their
pins at every rising edge of ``clk``, and cycle 0 is the time before the first
edge. Counting edges from the one at which ``rst_n`` is first seen low or
high, the pins are driven from these states:

=========================================  ======================================================
Edge                                       Registers behind the pins
=========================================  ======================================================
1 to 3 of a reset                          whatever they held before (at power-up, anything)
4 of a reset to 2 after ``rst_n`` rises    reset values
3 after ``rst_n`` rises                    reset values, in the cycle the reset ends
4 after ``rst_n`` rises and later          normal operation
=========================================  ======================================================

Registers behind each pin
-------------------------

The registers below were read from the synthesized netlist, which keeps the
RTL names and marks each flop with its reset (``$_SDFF`` and ``$_SDFFE`` have
one, ``$_DFF`` and ``$_DFFE`` have none). The four parent banks have the same
cones, and so have the two plane banks. No cone holds a flop of the reset
synchronizer, so ``rst`` reaches no SRAM pin except through registers.

Parent banks (``u_parent_buffer.u_parent_bank0`` to ``u_parent_bank3``):

===========  =========  =======================================================  =====================================================
Pin          Registers  With reset                                               Without reset
===========  =========  =======================================================  =====================================================
``ce_in``    1,032      ``entry_valid``, ``read_pointer``, the 64 slot counts,   ``g_entry[].slot``; ``u_scheduler.g_vertex[].entry``,
                        the plane buffer's formed flags; ``u_scheduler``         ``open_slots``; ``u_delta.pass_slots``,
                        queue pointers, sequence numbers, ``vertex_bypass``,     ``pass_pair``, ``pass_tag``, ``g_slot[].tag``,
                        ``open_valid``; ``u_delta.pass_active``,                 ``g_slot[].pair``, ``tag1``, ``tag2``, ``pair1``,
                        ``pass_granted``, ``resume_valid``, ``request_valid``,   ``pair2``, ``request_tag``
                        ``candidate_valid``, slot pointers, ``valid1``,
                        ``valid2``, ``below_reg``, ``one_below_reg``,
                        ``adds_reg``
``we_in``    527        ``entry_valid``, ``read_pointer``, the slot counts       ``g_entry[].slot``
``addr_in``  1,068      as ``ce_in``                                             as ``ce_in``, and ``g_entry[].beat``
``wd_in``    517        ``read_pointer``                                         ``g_entry[].data``, ``g_entry[].slot[1:0]``
===========  =========  =======================================================  =====================================================

Plane banks (``u_plane_buffer.u_plane_d1`` and ``u_plane_d2``):

===========  =========  =======================================================  =====================================================
Pin          Registers  With reset                                               Without reset
===========  =========  =======================================================  =====================================================
``ce_in``    382        ``entry_valid``, ``write_room``, the formed flags;       ``u_delta.out_pair``, ``out_tag``, ``final3``;
                        ``u_delta.out_valid``; ``u_output.stall``;               ``u_scheduler.g_vertex[].entry``
                        ``u_regs.cfg_active_lanes``; ``u_scheduler`` queue
                        pointers, sequence numbers and bypass state
``we_in``    382        as ``ce_in``                                             as ``ce_in``
``addr_in``  399        as ``ce_in``, and ``read_pointer``                       as ``ce_in``, and ``g_entry[].row``
``wd_in``    703        ``entry_valid``, ``read_pointer``, the formed flags,     ``g_entry[].d1`` (or ``d2``), the subtractor output,
                        ``u_scheduler`` queue pointers                           ``half_d1`` (or ``half_d2``), ``out_pair[0]``,
                                                                                 ``g_vertex[].entry``
===========  =========  =======================================================  =====================================================

The address and write data come from registers without reset in every cycle
in which no write is made, in reset as elsewhere. The enables do not, because
the reset values alone hold every enable low:

* A parent bank writes when ``entry_valid[read_pointer]`` is set, which reset
  clears.
* It reads for the scheduler only when ``a0_vert`` differs from ``vq_write``,
  and for the delta unit only when ``pass_active`` or ``open_valid`` is set.
  Reset clears all of them.
* A plane bank reads only when ``plane_vert`` differs from ``vq_write``,
  drains the write buffer only when an ``entry_valid`` bit is set, and writes
  straight through only when ``u_delta.out_valid`` is set. Reset clears all
  of them.

The registers without reset reach an enable only through these terms, so no
macro can be enabled from the fourth edge of a reset through the third edge
after it, whatever the registers without reset and the inputs hold. Before the
reset has reached the registers, at the first three edges, the enables follow
the registers' start values in the RTL as in a netlist.

Assertion runs
--------------

The SRAM checks of the block testbench are bound into the two SRAM models and
judge each pin as it stood before the edge. They fail a run when a macro is
enabled in the window above, or, once a reset has acted, when ``ce_in`` is
unknown, an enabled macro has an unknown ``we_in`` or ``addr_in``, or a write
has unknown data. ``make check-sram-reset`` first showed each check failing on
a faulty copy of the parent bank wrapper (first line of each fault, with the
simulator's prefix left off):

.. code-block:: text

   sram: FAIL 3.5 ns: fowey_asu_tb.dut.u_parent_buffer.u_parent_bank0.u_sram.u_sram_pins: enabled in the core reset (ce_in 1, we_in 0, row 0)
   check-sram-reset: the reset fault failed the check, as it must
   sram: FAIL 42.5 ns: fowey_asu_tb.dut.u_parent_buffer.u_parent_bank0.u_sram.u_sram_pins: enabled in the cycle the core reset ends (ce_in 1, we_in 0, row 0)
   check-sram-reset: the release fault failed the check, as it must
   sram: FAIL 367.5 ns: fowey_asu_tb.dut.u_parent_buffer.u_parent_bank0.u_sram.u_sram_pins: ce_in unknown (x)
   check-sram-reset: the unknown_enable fault failed the check, as it must
   sram: FAIL 211.5 ns: fowey_asu_tb.dut.u_parent_buffer.u_parent_bank0.u_sram.u_sram_pins: enabled with we_in 1, addr_in 0000000x
   check-sram-reset: the unknown_address fault failed the check, as it must
   sram: FAIL 211.5 ns: fowey_asu_tb.dut.u_parent_buffer.u_parent_bank0.u_sram.u_sram_pins: write of unknown data to row 0
   check-sram-reset: the unknown_data fault failed the check, as it must

It then ran ``+test=reset_core`` (3,639 cycles, a core reset in the middle of
traffic with every valid held high, and new transfers offered in the first
cycle after it) on the RTL, the synthesized netlist and the tenth run's
netlist (``fa4b4e8``), each from six start states. Every run ended in
``BENCH PASS`` and ``sram: PASS``, with 279 edges in reset windows, two resets
released, no failure and no unknown enable after the first reset had acted:

.. code-block:: text

   sram: final, seed1 start
   sram: fowey_asu_tb.dut.u_parent_buffer.u_parent_bank2.u_sram.u_sram_pins enabled before the reset acted, at edge 1: we_in 0, row 241
   sram: fowey_asu_tb.dut.u_parent_buffer.u_parent_bank3.u_sram.u_sram_pins enabled before the reset acted, at edge 1: we_in 0, row 241
   sram: fowey_asu_tb.dut.u_plane_buffer.u_plane_d1.u_sram.u_sram_pins enabled before the reset acted, at edge 1: we_in 1, row 222
   sram: fowey_asu_tb.dut.u_plane_buffer.u_plane_d2.u_sram.u_sram_pins enabled before the reset acted, at edge 1: we_in 1, row 222
   sram: PASS, 6 SRAMs, 4912 accesses (2194 writes), 279 edges in reset windows, 2 resets released; before the first reset acted 4 accesses (2 writes) and 0 unknown enables

The accesses before the first reset acted were these (accesses, of them
writes):

==============  ============  =====================  ======================
Start           RTL           Synthesized netlist    Tenth-run netlist
==============  ============  =====================  ======================
unknown         0, and 18     0, and 18 unknown      0, and 18 unknown
                unknown       enables                enables
                enables
all 0           0             7 (6)                  7 (6)
all 1           7 (6)         0                      0
random, seed 1  6 (2)         2 (2)                  4 (2)
random, seed 2  2 (0)         3 (2)                  2 (2)
random, seed 3  2 (2)         4 (2)                  4 (2)
==============  ============  =====================  ======================

The netlists' flops hold QN, so a netlist started at 0 holds the RTL's
all-ones state. From that state both netlists made the RTL's accesses exactly:
both plane banks written at row 255 at edges 1, 2 and 3, and parent bank 3
read at row 252 at edge 3. Random seeds do not give the same state in the RTL
and a netlist, so their counts differ. Every run made 4,908 accesses and 2,192
writes after the first reset had acted, the same in the RTL and the netlists.

The twelve runs of the block testbench also passed with the SRAM checks, in
the simulator from unknown registers and in a Verilator build with random
start values.

What the comparison saw
-----------------------

In cycle 0 no reset has reached any register, so a random start can enable a
macro and write it, in the RTL as in a netlist. A netlist matches the RTL in
that cycle only if every register starts at its RTL counterpart's value.
Register cloning breaks that when a copy starts apart from its original. In
the tenth run's netlist the write data of each parent bank is selected by
``u_parent_buffer.read_pointer`` and 11 copies of it, each bit by 4 or 5 of
them, and the enables and address by one copy. The plane banks' pins see
copies of ``u_delta.out_pair[0]``, ``u_scheduler.bypass_mode`` and
``u_scheduler.bypass_half``. Every one of these copies loads the same value as
its original by the third edge of a reset at the latest, so they can set the
netlist apart from the RTL only before the reset acts.

The pending row written in commit ``34550a7`` says that these cones also held
copies of the entry slot registers (``u_parent_buffer.g_entry[].slot``) in the
layout of that time. Those registers have no reset and load only when a beat
is accepted into their entry, so copies that start apart stay apart through a
reset until the first beat reaches that entry. The write data then differs
from the RTL's while the entry is not valid and the bank is not written. The
tenth run's netlist holds no copy of an entry slot register.

A netlist of an earlier layout from before the RTL freeze, which could not be
tied to a sign-off run, holds 11 copies of ``slot[0]`` of each entry in the
parent banks' write-data cones. It was run as above from random seeds 1 to 3,
and the SRAM checks passed. Its copies of ``g_entry[0].slot[0]`` disagreed
from edge 1 through the reset and agreed from edge 212, when the first beat
was loaded into entry 0 (edge 213 for entry 1), in all three runs.

The comparison counted 256 differences, which is the number of write-data pins
of the four parent banks (4 x 64), and the five it names are in cycle 0. Its
log does not say whether a bank was enabled in that cycle, nor whether its
random runs hold ``rst_n`` low from the start, so its differences could not be
matched to an access seen here.

Not checked
-----------

* Sign-off's random runs were not repeated. The netlists of the fifth to
  ninth runs are not kept with the project, so their cones are known only
  from the records.
* The runs are without delays, and the checks take the pins as they stood
  before the edge, as a macro meeting its setup time sees them.
* Test mode, in which ``rst`` follows ``rst_n`` without the synchronizer, and
  the APB reset were not checked.
