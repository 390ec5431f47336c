Integration notes
=================

Fowey-ASU is delivered as a hard block for the setup unit. You place one
copy per raster engine, with position setup abutting its notch. This page
lists what you need to connect and time it.

Views
-----

``make views`` builds the hand-off views from a clean checkout into
``build/views/``.

==============================  ==============================================
File                            Contents
==============================  ==============================================
``fowey_asu.gds``               Layout, SRAMs as references to the kit's cells
``fowey_asu.lef``               Abstract with the L outline and the pins
``fowey_asu_ss.lib``            Timing view at SS, 0.63 V, 100 C
``fowey_asu_ff.lib``            Timing view at FF
``fowey_asu_tt.lib``            Timing view at TT
``fowey_asu.v``                 Signed-off netlist
``fowey_asu_<corner>.spef``     Parasitics of the routed block
``func.sdc``                    Functional constraints
``shift.sdc``                   Scan shift constraints
==============================  ==============================================

``make views`` reads the views back once they are written, and stops on
any of these:

* The abstract is not 191.484 x 176.04 um, its obstructions on M1 to M9
  do not cover exactly the L, or a shape of any layer lies in the notch.
* A port of the RTL top, scan ports included, is missing, has the wrong
  direction, or is not on the layer and edge of the placement rules
  below.
* A timing view does not read into the timer, lacks a port, or relates a
  port to another clock than the functional SDC gives. A port may have no
  arc only when it carries no timed path in functional mode (the clocks,
  ``scan_en``, ``test_mode``, unread inputs and constant outputs).
* ``func.sdc`` or ``shift.sdc``, read against the netlist and the kit's
  Liberty, leaves an object unmatched or gives a warning.
* The netlist is not the flow's final netlist, or its instances differ
  from the components of the final DEF, which is the layout that sign-off
  reads.

After sign-off has run, ``make check-signed-off`` also checks that the
final DEF is the one that the last sign-off run read, by the hash in its
report.

The check first runs on a copy of the abstract with one descriptor pin
moved into the notch, which must fail.

The timing views are written one corner at a time, from constraints
without driving cells, so the fast view holds the fast clock-to-output.
The SRAMs have a typical timing view only, so every figure through an SRAM
pin is an estimate. The extraction rules are the same at every corner, so
the three SPEF files hold the same parasitics.

Placement
---------

The block is an L. The notch at the northeast corner is a third of the
block's width and half its height, and holds nothing of this block on any
layer. Position setup sits in the notch, and the descriptor pins lie on
the notch's west and south edges. Parent writes, APB, ``pclk``,
``presetn`` and the test ports lie on the west edge on M6. Results,
credits (west end), ``clk`` and ``rst_n`` lie on the south edge. Signals
use M1 to M7. Power straps run on M8 and M9, and you connect the supplies
on M9.

The pins are placed as follows, with coordinates of the pin centres from
the block's origin. Every bit of a bus lies between its first and last
bit, in bit order, and the abstract gives the exact shape of each pin.

.. include:: pins.rst

Clocks and resets
-----------------

Drive ``clk`` at 1.0 GHz and ``pclk`` at 200 MHz from independent sources.
Both must run while either reset is low, because each reset is sampled
by a synchronizer on its own clock and must outlast one round trip of the
register handshake. Hold ``rst_n`` and ``presetn`` low for at least five
``pclk`` periods. The two resets may be asserted and
released in any order. After the core reset ends, descriptors are
accepted once the core holds the register values, which takes at most 8
``pclk`` cycles.

The clock insertion delay at the port registers (the registers that
capture an input port or launch an output port) is given below. It was
measured on the routed database of the thirteenth sign-off run (commit
``67b5774``) with that corner's parasitics, one corner per session, by
``make report-integration``.

======  ========  ==============  =========  ==============
Corner  Clock     Port registers  Mean (ps)  Range (ps)
======  ========  ==============  =========  ==============
SS      ``clk``   1,009           223.8      208.3 to 236.6
SS      ``pclk``  57              110.9      110.0 to 111.7
TT      ``clk``   1,009           165.7      152.2 to 177.8
TT      ``pclk``  57              81.6       80.7 to 82.2
FF      ``clk``   1,009           134.7      121.8 to 146.7
FF      ``pclk``  57              65.3       64.4 to 66.1
======  ========  ==============  =========  ==============

Of the 13,098 flops, 12,523 (95.6%) are clocked through one of the
block's clock gates, counted on the same database, so the block's clock
power follows its activity.

Budgets
-------

The block's port budgets (350 ps on descriptors, 450 ps on parent writes,
500 ps on results, 550 ps on credits, half the ``pclk`` period on APB)
count from the mean clock arrival at its registers. Every input goes
straight into a register and every output comes straight from one, so the
remainder of each cycle belongs to the neighbour. Read the insertion delay
of ``clk`` from the timing view to balance your tree to it.

Power
-----

The block's supply pins are vertical M9 straps, 1.6 um wide on a 21.6 um
pitch. VSS straps start at x = 4.6 um and VDD straps at x = 7.8 um, nine
of each. The six straps west of the notch run the full height, and the
three of each net east of the notch stop at y = 87.02 um, 1 um short of
it. Note that the straps reach 9 nm beyond the south and north edges.
Land your M9 grid, or vias from a higher layer, on these straps.

The static drop inside the block is held to 3% of the supply, with the
SRAM power of the specification. The thirteenth sign-off run measured
1.78% on VSS and 1.32% on VDD, so the block uses 59% and 44% of its
budget. That share adds to the drop of the levels above, which you budget
separately.

Timing through the SRAMs
------------------------

The fakeram macros have one typical Liberty view, used at every corner.
Both SDC files derate their cell delays by 10% (0.90 early, 1.10 late) in
place of real corner views. The paths between the registers and the six
macros, inside the block, rest on this derate, and so do the setup and
hold figures of sign-off for them. The port arcs of the timing views do
not, because every port goes straight into a register or comes straight
from one. SRAMs with real corner views can move the internal paths either
way, and the block must then be timed again.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Set
``scan_en`` and ``test_mode`` to 1 for shift, at 100 MHz on both clocks.
``scan_en`` must settle within 4 ns of the clock edge, like ``scan_in``,
because the shift SDC times it to every SE pin at that budget.
Every scan flop has an inverting output, so a chain of odd length returns
its input inverted. In functional mode ``scan_out`` is held at 0.

.. include:: scan_chains.rst

What is not signed off
----------------------

* Paths through the SRAMs are estimates, as described above, and their
  power is what their Liberty states.
* The placed netlist after register cloning has no direct equivalence
  proof against the RTL. It rests on sign-off's proof against the
  synthesized netlist, and that on the project's proof against the RTL.
* Sign-off's RTL comparison rests 4 of 40,131 compare points on random
  runs, which showed no difference. In three earlier runs it found
  differences on the parent banks' write data in cycle 0. The SRAM reset
  record shows that no SRAM is enabled in a core reset or the cycle it
  ends, on the RTL or either netlist, and traces those differences to
  register copies that started apart before the reset acted.
* The router's own count shows 260 markers where the descriptor pins meet
  the notch, which it models as an obstruction. They vanish with the notch
  filled (see the notch marker record), and sign-off's checks find none.
  Check the notch edges again once position setup abuts them.
* The M9 supply straps reach 9 nm beyond the south and north edges of the
  block, as the power grid generator draws them.
