Seventh sign-off
================

The seventh full sign-off ran at commit ``e9be0af``, after three changes:
the delta unit decides its row boundary from registered state, synthesis
no longer times ``rst_n`` through the reset synchronizer's test input, and
the lane's 102-bit add is split between stages 3 and 4. Synthesis now
meets the clock by its own estimate (6 ps to spare, 55,016 cells), where
it had missed by 284 ps and relaxed every other path. The run was
``signoff run signoff/fowey_asu.toml -j 6``, without ``--record``, and took
31 minutes. It ended in ``SIGNOFF FAIL``: 24 checks passed, and rtl, ir,
slack, electrical and record failed.

Results
-------

============  =======  ==============================================================================
Check         Verdict  Key figure
============  =======  ==============================================================================
slack         fail     setup +40.5 ps at SS, hold +6.5 ps at FF; fails only on the stale pending row
ir            fail     static drop 1.12% on VSS and 1.03% on VDD; fails only on the stale pending row
electrical    fail     94 SE pins of the scan_en tree at up to 360 ps of slew against 320 ps
rtl           fail     7,102 of 12,976 registers not paired with the RTL
record        fail     setup slack and wire length moved beyond the recorded figures
drc, lvs      pass     no marker outside the 16 rules that stock blocks break
equiv         pass     final netlist against the synthesized one
mutants       pass     29 of 30 and 19 of 20, with two survivors in the delta unit
coverage      pass     99.7% of lines, 99.7% of branches
goals         pass     32.0 cycles a wide line, first result after 12 cycles
============  =======  ==============================================================================

.. code-block:: text

   pass setup/func/SS: 0.040464 ns (at least 0), g_lane[1].u_lane.s2_mixed_rows[105]$_DFF_P_/QN
        to g_lane[1].u_lane.s3_low_carry$_DFF_P__clone2/D
   pass drop/VDD: 1.034 % (at most 3), 7.24 mV at clkbuf_leaf_18__013419_ (156.654, 59.13)
   fail slew/func/SS: 94 pins over; worst u_scheduler.g_group_data[5].d2[122]$_DFF_P_/SE 0.3599 ns (at most 0.32)

Causes
------

Timing repair had removed half of the scan_en tree's leaf buffers, since the
function mode holds scan_en at 0 and no timed path runs through them, so
one buffer of the tree drove 93 SE pins. The same repair removed the
buffers that feed each register's copies on SI. The copies were then
identical to their originals in every input, and the RTL comparison paired
neither the originals nor the copies: its proof listed 49 RTL registers
without a partner and 7,102 registers as not proved. Its random runs showed
no difference on that netlist.

Both kinds of buffer are now kept out of repair (``d2f1b8a``). A trial
layout with that change had 13,214 of 13,218 registers proved, and its
random runs differed again on the parent banks' write data in cycle 0, as
in the fifth and sixth runs. That difference is listed in
``signoff/pending`` as the tool's. The top net of the scan_en tree was
still 3% over its slew limit in the trial, so the route stage now repairs
slew on the global routes with a 10% margin.

=========================  ===============  ===============
Figure                     Sixth run        Seventh run
=========================  ===============  ===============
Setup slack at SS          -45.8 ps         +40.5 ps
Hold slack                 +2.0 ps          +6.5 ps
Static drop                3.39%            1.12%
SE pins over 320 ps slew   0                94
Cells from synthesis       54,559           55,016
=========================  ===============  ===============

The own checks were not run on this layout.
