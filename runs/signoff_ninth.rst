Ninth sign-off
==============

The ninth full sign-off ran at commit ``9154938``, the first with the frozen
RTL: the delta unit now holds its reads in the cycle that restarts a pass at
component 0. ``make signoff SIGNOFF_ARGS="--record -j 6"`` took 31 minutes
and ended in ``SIGNOFF PASS``, with all 28 checks passed.

Results
-------

============  =======  ==============================================================================
Check         Verdict  Key figure
============  =======  ==============================================================================
slack         pass     setup +19.9 ps at SS, hold +7.2 ps at FF
electrical    pass     worst SE slew 231 ps against 320 ps
ir            pass     static drop 1.74% on VSS and 1.31% on VDD
clocks        pass     skew 34.3 ps, port registers within 19.3 ps of the mean, slew 48.7 ps at TT
rtl           pass     13,214 of 13,218 registers proved, and the random runs showed no difference
drc, lvs      pass     no marker outside the 18 rules that stock blocks break
equiv         pass     final netlist against the synthesized one
mutants       pass     29 of 30 and 19 of 20, with two survivors in the delta unit
coverage      pass     99.7% of lines, 99.7% of branches
goals         pass     32.0 cycles a wide line, first result after 12 cycles
============  =======  ==============================================================================

.. code-block:: text

   pass setup/func/SS: 0.019934 ns (at least 0), u_delta.g_component[0].u_sub_d2.s2_total[1]$_DFF_P_/QN
        to u_delta.g_component[0].u_sub_d2.difference[14]$_DFF_P_/D
   note: not a full proof: 4 of 40131 compare points rest on 20000 random cycles
        (u_delta.below_reg, u_delta.one_below_reg, u_delta.resume_pair[0] and 1 more)
   note: nothing fails under the pending row fowey_asu:rtl:random in signoff 1.6d: remove the row if its fault is mended

The random runs of the RTL comparison found no difference on this
netlist, although the cones of the parent banks' write data still hold
copies of the read pointer. The cause of the cycle-0 differences of the
fifth, sixth and eighth runs is therefore not settled.

The own checks ran on the same database. Scan shift, unknown outputs, the
Vt mix (SLVT 3.1%) and fan-out passed. Lane balance failed: stage 1 came
out at +20.0 ps in lane 0 and stage 2 at +100.5 ps, 80.5 ps apart against
60 ps. Setup was repaired only to zero after the tree, so the layout
left stage 1 where placement put it. The flow now repairs setup to a
50 ps margin (``fa4b4e8``).

=========================  ===============  ===============
Figure                     Eighth run       Ninth run
=========================  ===============  ===============
Setup slack at SS          +42.0 ps         +19.9 ps
Hold slack                 +6.1 ps          +7.2 ps
Static drop                1.13%            1.74%
Lane stage spread          37.6 ps          80.5 ps
Verdict                    OPEN             PASS
=========================  ===============  ===============
