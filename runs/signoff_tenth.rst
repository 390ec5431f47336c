Tenth sign-off
==============

The tenth full sign-off ran at commit ``fa4b4e8``, on the frozen RTL, with
setup repaired to a 50 ps margin after the clock tree. ``make signoff
SIGNOFF_ARGS="--record -j 6"`` rebuilt every stage from synthesis in 7
minutes, and the sign-off command took 29 minutes and ended in ``SIGNOFF PASS`` with all
28 checks passed. The five own checks then passed on the same database,
and make exited with 0. Its figures are the ones in ``runs/signoff.csv``.

Results
-------

============  =======  ==============================================================================
Check         Verdict  Key figure
============  =======  ==============================================================================
slack         pass     setup +65.1 ps at SS, +210.5 ps at TT, +266.7 ps at FF; hold +8.4 ps at FF
electrical    pass     worst slew 277 ps against 320 ps
ir            pass     static drop 1.79% on VSS and 1.33% on VDD
clocks        pass     skew 34.3 ps, port registers within 19.0 ps of the mean, slew 51.5 ps at TT
rtl           pass     13,214 of 13,218 registers proved, and the random runs showed no difference
equiv         pass     final netlist against the synthesized one
drc, lvs      pass     no marker outside the 17 rules that stock blocks break, 0 opens, 0 shorts
routing       pass     0 router violations on sign-off's own run, 491,911 um of wire
gatesim       pass     24 of 24 runs on the synthesized and the final netlist
mutants       pass     29 of 30 and 19 of 20, with two survivors in the delta unit
coverage      pass     99.7% of lines, 99.7% of branches
goals         pass     32.0 cycles a wide line, first result after 12 cycles
============  =======  ==============================================================================

.. code-block:: text

   pass setup/func/SS: 0.065087 ns (at least 0), u_delta.take_pointer[0]$_SDFF_PP0_/QN
        to u_delta.pass_pair[3]$_DFFE_PP_/D
   pass hold/func/FF: 0.008446 ns (at least 0), u_delta.g_slot[2].g_data[2].data[27]$_DFF_P_/QN
        to u_delta.g_slot[0].g_data[2].data[27]$_DFF_P_/SI
   pass drop/VSS: 1.7926 % (at most 3), 12.5 mV at clkbuf_leaf_25__013419_ (160.488, 83.16)
   SIGNOFF PASS fowey_asu: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The RTL comparison still rests 4 of its 40,131 compare points on its
random runs (``u_delta.below_reg``, ``u_delta.one_below_reg``,
``u_delta.resume_pair[0]`` and ``u_regs.cfg_hold_active_lanes[2]``), and
they showed no difference. The pending row for the cycle-0 differences of
earlier runs was removed after this run, since nothing failed under it in
the ninth and tenth runs.

Own checks
----------

==========================  ================================================  ======
Own check                   Figure                                            Result
==========================  ================================================  ======
Scan shift                  16 of 16 chains exact, 12,881 flops               pass
Unknown outputs             0 of 10, on the RTL and the netlist               pass
Vt mix                      SLVT 10.5% of 71,048 logic cells                  pass
Flop fan-out                largest 24, 0 over                                pass
Lane stage balance          46.0 ps (stage 3 +72.1 ps, stage 5 +118.1 ps)     pass
==========================  ================================================  ======

=========================  ===============  ===============
Figure                     Ninth run        Tenth run
=========================  ===============  ===============
Setup slack at SS          +19.9 ps         +65.1 ps
Hold slack                 +7.2 ps          +8.4 ps
Lane stage spread          80.5 ps          46.0 ps
SLVT share                 3.1%             10.5%
Cell area                  10,944 um2       11,069 um2
Power (TT, workload)       58.7 mW          59.2 mW
=========================  ===============  ===============
