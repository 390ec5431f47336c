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

The static drop inside the block is held to 3% of the supply, with the
SRAM power of the specification. That share adds to the drop of the
levels above, which you budget separately.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Set
``scan_en`` and ``test_mode`` to 1 for shift, at 100 MHz on both clocks.
The chains invert, and the chain lengths and inversion are listed in the
layout reports.
