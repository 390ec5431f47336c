Thirteenth sign-off
===================

The thirteenth full sign-off ran at commit ``67b5774`` on a clean
checkout with an empty build folder and the locked limits that bound the
die area to the frozen outline. ``make signoff SIGNOFF_ARGS="--record -j 6"``
rebuilt every stage from synthesis, proved the synthesized netlist equal
to the RTL, and ran the sign-off command, which ended in ``SIGNOFF PASS``
with 29 checks passed and five not applicable (frozen, antenna, rebuilt,
levels, record). The own checks then passed on the same database, and
make exited with 0. Its figures are the ones in ``runs/signoff.csv``.

What changed since the tenth run
--------------------------------

* The outline is fixed at the RTL freeze's figures in the floorplan
  settings. The floorplan stage printed
  ``floorplan: utilization 54.0% over the L, against 54% at the RTL freeze``,
  and the ``die_area_um2`` goal passed at 33,709 um2.
* ``scan_en`` is timed in shift mode with the scan ports' 4 ns budget.
* Hold repair may use the kit's hold buffers (HB1xp67 to HB4xp67), and
  slew repair follows every hold repair.
* The own checks gained the SRAM reset check, the read-back of the views
  and the tie of the views to the signed-off layout, and each own check's
  bad input is planted by sign-off as a ``[[fault]]``.

Results
-------

============  =======  ==============================================================================
Check         Verdict  Key figure
============  =======  ==============================================================================
slack         pass     setup +71.8 ps at SS, +208.9 ps at TT, +265.6 ps at FF; hold +6.3 ps at FF
electrical    pass     worst slew 284.5 ps against 320 ps
ir            pass     static drop 1.78% on VSS and 1.32% on VDD
clocks        pass     skew 36.3 ps, port registers within 19.9 ps of the mean, slew 48.4 ps at TT
rtl           pass     13,178 of 13,182 registers proved, and the random runs showed no difference
equiv         pass     final netlist against the synthesized one
drc, lvs      pass     no marker outside the 17 rules that stock blocks break, 0 opens, 0 shorts
routing       pass     0 router violations on sign-off's own run, 485,921 um of wire
gatesim       pass     24 of 24 runs on the synthesized and the final netlist
mutants       pass     29 of 30 and 19 of 20, with two survivors in the delta unit
coverage      pass     99.7% of lines, 99.7% of branches
goals         pass     32.0 cycles a wide line, first result after 12 cycles, die area 33,709 um2
faults        pass     4 of 4 planted faults caught (pin layer, SLVT swap, merged clones, slow stage 3)
============  =======  ==============================================================================

.. code-block:: text

   pass setup/func/SS: 0.071821 ns (at least 0), u_delta.g_component[1].u_sub_d1.s1_shift[0]$_DFF_P_/QN
        to u_delta.g_component[1].u_sub_d1.s2_total[26]$_DFF_P_/D
   pass hold/func/FF: 0.006251 ns (at least 0), u_parent_buffer.g_entry[0].data[120]$_DFF_P_/QN
        to u_parent_buffer.u_parent_bank3.u_sram/wd_in[56]
   pass setup/shift/SS: 5.3364 ns (at least 0), scan_en to u_regs.u_config_gate.u_icg/SE
   pass slew/func/SS: 0 pins over; worst u_parent_buffer.g_entry[0].data[59]$_DFF_P_/D 0.2845 ns (at most 0.32)
   pass die_area_um2: 33709 (at most 33709)
   pass faults: merged_clones the command exited with 2 and printed 'fanout: FAIL'
   SIGNOFF PASS fowey_asu: 29 passed; not applicable: frozen, antenna, rebuilt, levels, record

Shift mode
----------

With ``scan_en`` free in shift mode, sign-off timed 13,299 SE pins and
clock gate test enables from the port. The worst setup slack on them was
+5.34 ns at SS (to ``u_regs.u_config_gate.u_icg/SE``), and the worst hold
slack +82.8 ps at FF, in a run of sign-off's timing check on the tenth
run's layout with the new constraints. The worst shift-mode setup path of
this run is ``scan_en`` through the chain-end gate to ``scan_out[15]``,
+1.21 ns within the 4 ns budgets on each side. Because ``scan_en`` carries
an input delay against both clocks, each SE pin also sees a launch from
the other clock, which the shift SDC's crossing exceptions bound to one
period and drop from hold. Sign-off's count of excepted endpoints rose
from 502 to 27,132 for that reason, and the exceptions from 18 to 17 with
the case analysis on ``scan_en`` gone.

Cells by role
-------------

``make cell-census`` on the final database counts 70,170 logic cells
(without the six SRAMs, taps and fill) against 55,158 in the synthesized
netlist.

=================================================  ======  =========
Role                                               Cells   Area (um2)
=================================================  ======  =========
Synthesized logic, cell as synthesized             46,610  8,399.2
Synthesized logic, resized or Vt-swapped           8,301   1,187.3
Setup repair buffers                               1,338   99.1
Slew and load repair buffers                       539     62.2
Tie cells added by repair                          85      3.7
Hold buffers                                       10,765  693.7
Clock tree buffers and inverters                   804     161.0
SRAM clock leaf copies                             6       0.8
Port buffers                                       513     35.9
Register clones                                    203     79.3
SI copy buffers of clones                          114     11.6
``scan_en`` tree                                   876     89.4
Scan-out gates                                     16      1.4
=================================================  ======  =========

The hold buffers are 8,050 HB1xp67, 1,152 HB2xp67, 361 HB3xp67 and 453
HB4xp67 cells, and 749 plain buffers under the same name, whose stage
was not traced. Each chain of
hold buffers is counted under the endpoint it protects, and its delay is
the minimum arrival at that pin at FF less the arrival at the chain's
input. "Without" is the endpoint's hold slack less that delay, an estimate
that leaves out the change of load.

====================================  =======  =====  =========  ========  =========  ===============
Endpoint class                        Buffers  Pins   Mean (ps)  Max (ps)  Slack      Worst without
                                                                           (ps)       (ps)
====================================  =======  =====  =========  ========  =========  ===============
SRAM input pins                       1,342    660    50.4       75.6      +17.3      -50.6
Paths from input ports                810      806    35.9       65.4      +16.1      -29.9
Scan SI pins (shift paths)            8,296    6,510  17.7       46.7      +10.2      -15.2
Other register-to-register paths      317      271    16.9       32.7      +17.4      -3.5
====================================  =======  =====  =========  ========  =========  ===============

Three quarters of the hold buffers protect scan SI pins, each needing
about 18 ps, because a shift path runs from one flop's output to the
next flop with no logic between. The SRAM inputs need the most delay per
pin (about 50 ps, as the kit's notes give for the fakeram macros), and the
input ports about 36 ps, because their minimum delay of 0 counts from the
mean clock arrival.

The kit's hold buffers were tried once on the tenth run's placed database:
from the same ``detail_place.odb`` the back end gave 10,917 hold buffers
of 706 um2 against 11,542 of 925 um2 with plain buffers, the same router
report line for line, setup +63.2 ps at SS and hold +8.4 ps at FF. They
are kept. In the eleventh run two of them on parent bank write-data wires
broke the slew limit, which the slew repair after hold repair mends.

Findings settled in this run
----------------------------

* Outline: the floorplan settings hold the frozen figures, and the
  floorplan check holds the placed outline to them
  (``check outline ok  L 191.484 x 176.040 um``).
* Cycle-0 differences of the RTL comparison: no SRAM access in a core
  reset or the cycle it ends, on the RTL or either netlist, from unknown,
  all-zeros, all-ones and random starts (see the SRAM reset record; the
  SRAM reset check passed 18 of 18 runs here). The random comparison of
  this run showed no difference.
* Router markers at the notch: 262 markers with the L outline and none
  with the notch filled, on this run's layout (see the notch marker
  record).
* ``scan_en``: timed in shift mode, as above.
* Cells and hold buffers: as above.
* CI prints the count of groups that ``make check`` ran
  (``ci: 7 passed, 0 failed`` in a dry run from a clean clone).

Own checks
----------

==========================  ================================================  ======
Own check                   Figure                                            Result
==========================  ================================================  ======
Scan shift                  16 of 16 chains exact, 12,881 flops               pass
Unknown outputs             0 of 10, on the RTL and the netlist               pass
SRAM reset                  18 of 18 runs, no access in a reset window        pass
Vt mix                      SLVT 10.3% of 70,170 logic cells                  pass
Flop fan-out                largest 24, 0 over                                pass
Lane stage balance          55.9 ps (stage 1 +68.8 ps, stage 5 +124.7 ps)     pass
Views read back             every part, 0 failed                              pass
Views signed off            the final DEF is the one sign-off read            pass
==========================  ================================================  ======

=========================  ===============  ===============
Figure                     Tenth run        Thirteenth run
=========================  ===============  ===============
Setup slack at SS          +65.1 ps         +71.8 ps
Hold slack                 +8.4 ps          +6.3 ps
Lane stage spread          46.0 ps          55.9 ps
SLVT share                 10.5%            10.3%
Logic cells                71,048           70,170
Cell area                  11,069 um2       10,825 um2
Power (TT, workload)       59.2 mW          58.3 mW
=========================  ===============  ===============

The lane stage spread grew from 46.0 to 55.9 ps, because stage 1 of lane 1
ended at +68.8 ps against +78.9 ps in the tenth run, and stays within the
60 ps target.

Eleventh and twelfth runs
-------------------------

The eleventh run (commit ``5ae931f``) failed two checks. The electrical
check found two HB1xp67 hold buffers on parent bank write-data wires with
389 and 366 ps of slew at SS against 320 ps, which led to the slew repair
after hold repair. The fault check found that the vt, lane balance and
fan-out checks printed their FAIL line from their own demonstrations on
the clean copy, and that the fan-out check had no proof in the copy,
which led to ``SHOW_FAILURES=0`` and to proving the netlist before
sign-off.

The twelfth run (commit ``cc93cec``) failed the fault check again on the
fan-out proof, because the prerequisite of ``make signoff`` named the
proof through a variable set further down the Makefile. While it ran, a
dry run of ``make signoff`` in the same checkout started a second
sign-off in the same folder, with its make commands only printed, so the
figures of that run are not kept. The thirteenth run's flow gave the
same final DEF as the twelfth's.

Not checked
-----------

* The die's M9 straps reach 9 nm past its south and north edges, as the
  power grid generator draws them. No check of this block looks at shapes
  outside the die.
* The release faults (scan bypass, floating output, notch pin, SRAM
  release) are planted only with ``--release``, in the release run.
