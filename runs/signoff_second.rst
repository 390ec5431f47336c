Second sign-off
===============

The second full sign-off ran after the three fixes of ``signoff_first.rst``, on the two-lane netlist (54,917 cells from synthesis, placed WNS +44.1 ps at SS).
It was started with ``make signoff SIGNOFF_ARGS="--record -j 6"``, took 25 minutes from synthesis to the verdict, and recorded its figures with ``--record``.
The verdict was ``SIGNOFF FAIL``, with every layout and timing check passing except DRC.

Results
-------

============  =======  ==============================================================================
Check         Verdict  Key figure
============  =======  ==============================================================================
slack         pass     setup +27.9 ps at SS, +170.0 at TT, +225.2 at FF; hold +22.0 at SS, +14.9 at TT, +5.8 at FF
clocks        pass     skew 43.4 ps, port skew 22.8 ps, clock slew 47.9 ps at TT, latency 214 ps at SS
electrical    pass     every switching port has a buffer
parasitics    pass     every loaded net annotated at SS, TT and FF
equiv         pass
rtl           pass
routing       pass     router violations 0, wire 476,350 um, 717,340 vias
placement     pass     utilisation 49.7%, 69,880 placed cells, cell area 10,998 um2
grid          pass
lvs           pass     SRAMs as black boxes with their LEF pins
macros        pass
sdc           pass
constrained   pass
exceptions    pass
corners       pass     one set of RC rules serves SS and FF
drc           fail     64 markers of M6.W.2 on 72 of 360 windows, 32,242 stock markers not judged
structure     fail     68 constant outputs and 54 unread inputs not listed under [[allow]]
crossings     fail     1,579 crossings with no [[crossing]] entry
bench         error    ``design.json`` names no bench (also design, coverage, mutants, gatesim, power, ir, goals)
============  =======  ==============================================================================

==========================  ===============  ================
Figure                      First sign-off   Second sign-off
==========================  ===============  ================
Setup slack at SS           +24.1 ps         +27.9 ps
Hold slack at FF            -3.7 ps          +5.8 ps
Ports without a buffer      35               0
Nets without parasitics     783              0
M6.W.2 markers (sampled)    66               64
==========================  ===============  ================

The DRC markers have the same cause as before and are in the power grid stage.
In a trial of that stage alone, ``add_pdn_connect -max_rows 7`` on the M5 to M8 connection of the core grid cut its M6 landings to 7 cuts (about 0.53 um); the SRAM grid's connection still made 20-cut landings, so both connections need the limit.
That trial was not streamed or checked with the DRC deck.

The failures of structure, crossings and the bench come from the RTL and the sign-off configuration, not from the layout, and each stands in ``signoff/pending``.
