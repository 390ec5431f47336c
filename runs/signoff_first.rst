First sign-off
==============

The first full sign-off ran on the netlist of the time (66,508 cells from synthesis, placed WNS +47.5 ps at SS), built to GDS and views by ``make signoff SIGNOFF_ARGS="--record -j 6"``.
It took 28 minutes from synthesis to the verdict and ended in ``SIGNOFF FAIL``.

Results
-------

============  =======  ==============================================================================
Check         Verdict  Key figure
============  =======  ==============================================================================
placement     pass     utilisation 48.5%, 77,742 placed cells
grid          pass
routing       pass     router violations 0, wire 557,296 um, no signal wire on M8 or M9
lvs           pass     SRAMs as black boxes with their LEF pins
macros        pass
corners       pass     one set of RC rules serves SS and FF
clocks        pass     skew 35.0 ps, port skew 14.9 ps, clock slew 40.2 ps, latency 222 ps at SS
constrained   pass
exceptions    pass
sdc           pass
slack         fail     setup +24.1 ps at SS, hold -3.7 ps at FF (``pw_data[42]``, 2 endpoints)
electrical    fail     35 ports meet logic with no buffer between (``apb_paddr[*]`` and others)
parasitics    fail     783 of 80,280 loaded nets without parasitics at every corner
drc           fail     66 markers of M6.W.2 (M6 wider than 640 nm) on 80 of 396 windows
equiv         error    the netlist reader stops on a cell and a wire of one name (also rtl, structure, crossings)
bench         error    ``design.json`` names no bench (also design, coverage, mutants, gatesim, power, ir, goals)
============  =======  ==============================================================================

Diagnosis
---------

.. code-block:: text

   ERROR: Cannot add cell `\g_lane[0].u_lane.s1_addend_shift[0]$_DFF_P__clone1' because a signal with the same name was already created
   fail SS: 783 of 80280 loaded nets have no or partial parasitics (unrouted or open?): g_lane\[0\].u_lane.s1_addend_shift\[0\]$_DFF_P__clone1, ...

Register cloning names each copy and its output net alike, and the scan copies and the ``scan_en`` tree do the same.
The Verilog reader of sign-off refuses the netlist, and the parasitics of those 781 nets are lost in the match by name.
The clock stage now renames every such net (``separate_net_names``) before the tree, and the SRAM leaf buffers get nets of their own names.

The 35 ports without a buffer are inputs and outputs that synthesis and repair left on logic gates.
The clock stage now runs ``buffer_ports`` with BUFx2 before the tree, which added 391 input and 157 output buffers.

Hold at FF read -3.7 ps at sign-off where the flow read +0.1 ps after extraction.
The ECO now repairs hold to a margin of 8 ps whenever the routed design has less at either corner.

The M6.W.2 markers sit where the 0.12 um M5 straps of the core grid cross the 1.6 um M8 straps (for example at x = 89.10 um, y = 135.00 um, on the 10.8 um and 21.6 um pitches), so the M6 landing of the via stack is 1.6 um tall against a limit of 0.64 um.
This is in the power grid stage and was left open (``signoff/pending``).

