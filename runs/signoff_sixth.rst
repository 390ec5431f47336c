Sixth sign-off
==============

The sixth full sign-off ran at commit ``edc5a64``, with the grid's M5 to
M8 via stacks limited to 7 cut rows and the scan_en tree to 16 loads a
buffer (54,559 cells from synthesis, routed WNS -51.3 ps at SS in the
flow). ``make signoff SIGNOFF_ARGS="--record -j 6"`` took 29 minutes and
ended in ``SIGNOFF FAIL``: 24 checks passed, and rtl, ir, drc and slack
failed. Its figures are the ones in ``runs/signoff.csv``.

Results
-------

============  =======  ==============================================================================
Check         Verdict  Key figure
============  =======  ==============================================================================
slack         fail     setup -45.8 ps at SS (124 endpoints, 1.8 ns in all); hold +2.0 ps
ir            fail     static drop on VDD 3.39% (23.7 mV) against 3%
rtl           fail     the same 256 SRAM write-data differences as the fifth run
drc           fail     only the pending M6.W.2 row, under which nothing fails any more
electrical    pass     the scan_en tree's SE pins now within 320 ps
crossings     pass
equiv         pass     final netlist against the synthesized one
power         pass     58.5 mW
gatesim       pass     24 of 24 runs on both netlists
mutants       pass
coverage      pass
goals         pass     32.0 cycles a wide line, first result after 12 cycles
============  =======  ==============================================================================

.. code-block:: text

   fail drop/VDD: 3.3914 % (at most 3), 23.7 mV at u_delta.u_pipe_gate.u_icg (74.574, 87.21)
   fail pending/rule/M6.W.2: nothing fails under the pending row fowey_asu:drc:rule/M6.W.2: remove the row

The 7-row stacks cleared every M6.W.2 marker, as the M6 landings are now
0.53 um tall, but each stack carries fewer cuts, and the drop rose from
the 2.23% of the fourth run to 3.39%. The worst point lies in the channel
between the two bank columns, the farthest from the M9 pins. A denser
pitch of the M5 link straps (10.8 um now) would add stacks without making
any landing taller. The pending DRC row was removed after this run.

=========================  ===============  ===============
Figure                     Fifth run        Sixth run
=========================  ===============  ===============
Setup slack at SS          -47.0 ps         -45.8 ps
Hold slack                 +6.0 ps          +2.0 ps
M6.W.2 markers             61               0
SE pins over 320 ps slew   4                0
Static drop on VDD         within 3%        3.39%
=========================  ===============  ===============

The own checks ran on the same routed database (see *Own checks*): scan
shift, unknown outputs and the Vt mix (12.1% SLVT) pass, the flop fan-out
is 24 at most but lacks its equivalence proof, and the lane stages spread
over 101.7 ps.
