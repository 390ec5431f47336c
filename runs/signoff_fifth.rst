Fifth sign-off
==============

The fifth full sign-off ran at commit ``8a005e2``, after the delta unit's
start decision was cut from the bank grants and the reset synchronizer's
test bypass became one kit cell (54,559 cells from synthesis, routed WNS
-53.7 ps at SS in the flow). ``make signoff SIGNOFF_ARGS="--record -j 4"``
took 42 minutes and ended in ``SIGNOFF FAIL``: 23 checks passed, rtl,
crossings, slack and electrical failed, and DRC stayed open.

Results
-------

============  =======  ==============================================================================
Check         Verdict  Key figure
============  =======  ==============================================================================
slack         fail     setup -47.0 ps at SS (132 of 26,705 endpoints, 2.0 ns in all); hold +6.0 ps
electrical    fail     4 SE pins of the scan_en tree at 323 ps of slew against 320 ps
rtl           fail     256 differences on the SRAM write data in 64 random runs; 4 of 39,849 points undecided
crossings     fail     only the two pending rows, which nothing failed under any more
drc           open     61 markers of M6.W.2 on 72 of 360 windows
equiv         pass     final netlist against the synthesized one
power, ir     pass     58.6 mW; static drop within 3%
clocks        pass
gatesim       pass     24 of 24 runs on both netlists
mutants       pass
coverage      pass
goals         pass     32.0 cycles a wide line at two lanes, first result after 12 cycles
============  =======  ==============================================================================

The worst setup paths end in the 102-bit carry-propagate add of lane stage
3 and in the delta unit's subtractors:

.. code-block:: text

   fail setup/func/SS: -0.047047 ns (at least 0), g_lane[1].u_lane.s2_product_rows[82]$_DFF_P_/QN
        to g_lane[1].u_lane.s3_total[101]$_DFF_P_/D; 132 of 26705 endpoints miss, by 2.002 ns in all

Synthesis still reports the clock out of reach in its log, with
the scheduler's plane fetch through the parent grants into the delta
unit's start pointer as its latest path, and then relaxes every other path
too, which is how the adder came out slow. The fourth run, on a netlist
that synthesis happened to close, had +32.8 ps.

The rtl check found the SRAMs' write data different from the RTL in the
first cycle of its random runs. Its proof left four registers undecided,
three of them the delta unit's new limit and resume registers, so the
random runs carried those comparisons. The cause of the write-data
difference was not found in this run.

The two pending crossing rows were removed after this run, the grid's via
stacks were limited to 7 cut rows (M6 landings of 0.53 um), and the
scan_en tree was limited to 16 loads a buffer.
