Eighth sign-off
===============

The eighth full sign-off ran at commit ``34550a7``, with the scan_en tree
and the clones' SI buffers kept out of timing repair and a slew repair on
the global routes. ``make signoff SIGNOFF_ARGS="--record -j 6"`` took 31
minutes and ended in ``SIGNOFF OPEN``: 27 checks passed, and only the
random part of the RTL comparison failed, under its pending row. Its
figures were written to ``runs/signoff.csv``.

Results
-------

============  =======  ==============================================================================
Check         Verdict  Key figure
============  =======  ==============================================================================
slack         pass     setup +42.0 ps at SS, hold +6.1 ps at FF
electrical    pass     worst SE slew 277 ps against 320 ps
ir            pass     static drop 1.13% on VSS and 1.09% on VDD
clocks        pass     skew 37.5 ps, port registers within 23.6 ps of the mean, slew 52.7 ps at TT
rtl           open     13,214 of 13,218 registers proved; the random runs differ on the parent
                       banks' write data in cycle 0 (pending row, tool)
drc, lvs      pass     no marker outside the 16 rules that stock blocks break
equiv         pass     final netlist against the synthesized one
mutants       pass     29 of 30 and 19 of 20, with two survivors in the delta unit
coverage      pass     99.7% of lines, 99.7% of branches
goals         pass     32.0 cycles a wide line, first result after 12 cycles
============  =======  ==============================================================================

.. code-block:: text

   pass setup/func/SS: 0.041979 ns (at least 0), g_lane[1].u_lane.s2_mixed_rows[104]$_DFF_P_/QN
        to g_lane[1].u_lane.s3_low_carry$_DFF_P__clone2/D
   fail random: 256 differences from the RTL in 64 random runs of 20000 cycles:
        u_parent_buffer.u_parent_bank3.u_sram/wd_in[0] in cycle 0, ...
   note: not a full proof: 4 of 40239 compare points rest on 20000 random cycles
        (u_delta.below_reg, u_delta.one_below_reg, u_delta.resume_pair[0] and 1 more)

The own checks ran on the same database after the sign-off. Scan shift,
unknown outputs, fan-out and lane balance passed at once. The Vt check's
demonstration stopped on the kept scan buffers, which it could not swap,
and passed once it released them (``6b0ba05``).

==========================  ================================  ======
Own check                   Figure                            Result
==========================  ================================  ======
Scan shift                  16 of 16 chains, 12,881 flops     pass
Unknown outputs             0 of 10, RTL and netlist          pass
Vt mix                      SLVT 4.9% of 70,582 logic cells   pass
Flop fan-out                largest 24, 0 over                pass
Lane stage balance          37.6 ps (stage 3 +37.3 ps,        pass
                            stage 2 +74.9 ps)
==========================  ================================  ======

The delta unit's testbench, written after this run, found that a restart
request for the pass's own primitive could let that cycle's bank grants
land in the slot of the restarted pair 0. The RTL was changed after this
run, so its layout is not the final one.

=========================  ===============  ===============
Figure                     Seventh run      Eighth run
=========================  ===============  ===============
Setup slack at SS          +40.5 ps         +42.0 ps
Hold slack                 +6.5 ps          +6.1 ps
SE pins over 320 ps slew   94               0
Registers proved           5,874            13,214
Static drop                1.12%            1.13%
=========================  ===============  ===============
