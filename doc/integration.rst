Integration notes
=================

Fowey-ASU is delivered as a hard block for the setup unit. You place one
copy per raster engine, with position setup abutting its notch. This page
lists what you need to connect and time it.

Release 1.2
-----------

The hand-off of release 1.2 is the metal-only ECO's layout, which differs
from the base layout in metal and vias alone (see *Implementation flow*,
Metal-only ECO). It adds one register bit and one revision:

=================  ======================================================================
Register           Release 1.2
=================  ======================================================================
ID                 Reads 0xA5A0_0202. Bits 15:8 are the revision: 1 on the base layers,
                   2 after this change. Bits 7:0 give the lanes (2).
STATUS.OVERFLOW    Bit 6, write 1 to clear, reset 0. Set when a lane result rounds to a
                   signed infinity while none of its operands is an infinity or a NaN.
                   It follows the reset and latency rules of the six error bits.
=================  ======================================================================

Writes to STATUS bits 31:7 are ignored. *Fowey-ASU interface* (Registers)
gives the full register map.

Speed grades
------------

The block comes in two speed grades of one footprint: the 1.0 GHz grade
(the release 1.2 hand-off above) and the 1.1 GHz grade, a layout of its
own of the same function for the faster part. Both have the same outline,
pins, pin order and pin shapes, so one slot of the floorplan and one
abstract serve either, and ID reads 0xA5A0_0202 in both. You read exactly
one grade's views, because both hold the cell ``fowey_asu``.

=======================  ============================  ======================================
Item                     1.0 GHz grade                 1.1 GHz grade
=======================  ============================  ======================================
Build                    ``make VARIANT=eco views``    ``make VARIANT=g1100 views``
Folder                   ``build/metal_eco/views/``    ``build/g1100/views/``
Liberty library names    ``fowey_asu_ss`` and so on    ``fowey_asu_1100_ss`` and so on
``clk`` in the SDC view  ``-period 1000``              ``-period 909``
Sign-off configuration   ``fowey_asu_eco``             ``fowey_asu_1100``
=======================  ============================  ======================================

The file names inside each folder are the same. Check the library name in
each Liberty file and the ``clk`` period of the functional SDC views before
you time the top. The port budgets of both grades are the same in ps, so
the neighbours' constraints need no change.

Three-lane derivative
---------------------

The three-lane derivative, released in release 1.4, is a product of its
own, with a larger outline, and it does not fit the two-lane block's
slot. Its function and registers are those of release 1.2, with three
results a beat, ID ``0xA5A0_0203`` (bits 7:0 give the lanes) and MODE
resetting to ``0x0000_0031``. ``res_data[127:96]``, ``res_mask[3]`` and
``res_first[3]`` are always 0, so you may leave them unconnected. Its
hand-off views are the same set of files as the two-lane block's (see
Views below) and pass the same read-backs, against its own outline.

=======================  ============================  ======================================
Item                     Two-lane block (1.0 GHz)      Three-lane derivative
=======================  ============================  ======================================
Build                    ``make VARIANT=eco views``    ``make VARIANT=3lane views``
Folder                   ``build/metal_eco/views/``    ``build/3lane/views/``
Abstract ``SIZE``        191.484 BY 176.04             202.824 BY 186.84
Notch corner             (127.656, 88.02)              (135.216, 93.42)
Notch (W x H)            63.828 x 88.02 um             67.608 x 93.42 um
Liberty library names    ``fowey_asu_ss`` and so on    ``fowey_asu_3lane_ss`` and so on
``clk`` in the SDC view  ``-period 1000``              ``-period 1000``
Sign-off configuration   ``fowey_asu_eco``             ``fowey_asu_3lane``
Pin table                Placement, below              ``pins_3lane.rst``, below
=======================  ============================  ======================================

Every configuration's views hold the cell ``fowey_asu`` with the same
ports and the same file names, so you tell them apart by the abstract's
``SIZE`` and the library name in each Liberty file, and read exactly one
configuration's views in a top. The port budgets, pin layers, pin edges
and pin order are the same as the two-lane block's. The pins are spread
over the longer edges, so their positions differ. These are the
derivative's pins, with coordinates of the pin centres from its origin,
generated from its abstract:

.. include:: pins_3lane.rst

The derivative's timing views against flat timing of its routed layout,
by port class, view less flat, generated as for the two-lane block:

.. include:: view_timing_3lane.rst

Views
-----

``make VARIANT=eco views`` builds the hand-off views of release 1.2 from a
clean checkout into ``build/metal_eco/views/``, and ``make views`` those of
the base layout into ``build/views/``.

================================  =========================================================================================
File                              Contents
================================  =========================================================================================
``fowey_asu.gds``                 Layout, SRAMs as references to the kit's cells
``fowey_asu.lef``                 Abstract with the L outline, the pins and the obstructions, opened around each signal pin
``fowey_asu_ss.lib``              Timing view at SS, 0.63 V, 100 C
``fowey_asu_ff.lib``              Timing view at FF
``fowey_asu_tt.lib``              Timing view at TT
``fowey_asu.v``                   Timing netlist, the signed-off netlist without fill and tap cells
``fowey_asu_physical.v``          Physical netlist with fill, taps and supply pins, for LVS
``fowey_asu_<corner>.spef``       Parasitics of the routed block
``fowey_asu_func_<corner>.sdc``   Functional constraints at SS, TT or FF
``fowey_asu_shift_<corner>.sdc``  Scan shift constraints at SS, TT or FF
================================  =========================================================================================

Each SDC view holds plain commands only: clocks, uncertainty, derates,
case analysis, exceptions, drivers, loads and every port budget with its
reference register. The project's constraints set the budgets against the
mean clock arrival at the block's registers, through procedures that the
sign-off tool installs. The views are written with those procedures
evaluated on the routed clock tree of each corner, and the register that
they choose differs between corners, so each corner has its own file.

``make views`` reads the views back once they are written, and stops on
any of these:

* The abstract is not 191.484 x 176.04 um, or a shape of any layer lies in
  the notch.
* The obstructions on M1 to M9 do not cover the L, less a cut-out around
  each signal pin on the pin's own layer, or cover anything beyond it.
  A cut-out is the pin widened by 72 nm on each side. Where it would open
  metal of another net, the obstruction stays over exactly that metal, and
  the check holds every cut-out against the GDS.
* A port of the RTL top, scan ports included, is missing, has the wrong
  direction, or is not on the layer and edge of the placement rules
  below.
* A timing view does not read into the timer, lacks a port, or relates a
  port to another clock than the functional SDC view gives. A port may
  have no arc only when it carries no timed path in functional mode (the
  clocks, ``scan_en``, ``test_mode``, unread inputs and constant outputs).
* An SDC view, read against the timing netlist and the kit's Liberty of
  its corner in a session that refuses any sourced file, leaves an object
  unmatched or gives a warning.
* The timing netlist holds a cell without SS Liberty, or differs from the
  final netlist less its fill and tap cells, instance by instance and pin
  by pin. The physical netlist's instances differ from the components of
  the final DEF, which is the layout that sign-off reads.

The check first runs on a copy of the abstract with one descriptor pin
moved into the notch and on a copy of an SDC view that still sources the
budget procedures, which must both fail.

``make check-gds`` reads the GDS back. It fails when the top cell is not
``fowey_asu`` alone, its bounding box is not the L's, any shape of any
layer at any depth lies outside the L, a pin or obstruction of the
abstract lies outside the L, the instances per master differ from the
final DEF's components, or the six SRAMs are not references to
``fakeram_256x64`` (4) and ``fakeram_256x128`` (2). The database unit is
0.25 nm, because the kit's cell layouts lie on that grid. It first runs on
a copy with one ``fakeram_256x128`` reference removed, which must fail.

After sign-off has run, ``make check-signed-off`` also checks that the
final DEF is the one that the last sign-off run read, by the hash in its
report.

The timing views are written one corner at a time, so the fast view holds
the fast clock-to-output. The SRAMs have a typical timing view only, so
every figure through an SRAM pin is an estimate. The extraction rules are
the same at every corner, so the three SPEF files hold the same
parasitics.

Timing views against flat timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make check-view-timing`` instantiates the block by its timing view in a
wrapper at SS and at FF, gives every port the specification's budget and
compares each port's setup and hold slack with flat timing of the routed
block at the same corner. It fails on a difference of more than 5 ps, and
it first runs on the FF view timed at SS and on the SS view with the arcs
of ``desc_ready`` 10 ps late, which must both fail.

The wrapper's budgets must match how the block counts them, and you need
the same three adjustments at the top:

* Each budget counts from the reference register's clock arrival in that
  corner, which the SDC view names. Add its arrival to the input delays
  (late for ``-max``, early for ``-min``) and take it off the output
  delays the other way round.
* Flat timing credits each output path with the clock path that the
  launching register shares with the reference register (clock
  reconvergence). A view shares no clock path with your registers, so the
  view reads each output up to 8 ps worse than flat timing of the block
  alone. The comparison takes that credit off the flat slack.
* ``rst_n`` and ``presetn`` are bounded to one period of their clock
  without clock latency. The view's setup arcs contain the insertion
  delay of the first synchronizer stage (191 ps for ``clk`` and 114 ps for
  ``pclk`` at SS, 119 ps and 68 ps at FF), so shorten the bounds by that
  delay when you apply them to the view.

The worst difference of each port class, view less flat, is in this table.
It was generated by ``scripts/compare_view_timing.py`` on the sixteenth
sign-off run's layout, commit ``62b6eec``, the layout of release 1.1.

.. include:: view_timing.rst

The remaining difference of up to 3 ps comes from the clock pin. The SS
view models ``clk`` as a lumped 10.6 fF load, the wire to the root buffer
included, which the port's driver charges slower than the real RC net.
``scan_out``, ``test_mode`` and ``scan_en`` carry no timed path in
functional mode.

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
measured on the routed database of the 1.0 GHz hand-off in the
twenty-eighth sign-off run, the layout of release 1.5, with that corner's
parasitics, one corner per session, by ``make VARIANT=eco
report-integration``.

======  ========  ==============  =========  ==============
Corner  Clock     Port registers  Mean (ps)  Range (ps)
======  ========  ==============  =========  ==============
SS      ``clk``   1,021           213.5      201.0 to 225.9
SS      ``pclk``  59              127.0      125.3 to 132.5
TT      ``clk``   1,021           159.1      148.6 to 169.9
TT      ``pclk``  59              93.8       92.4 to 98.5
FF      ``clk``   1,021           130.1      119.9 to 140.2
FF      ``pclk``  59              75.3       74.2 to 78.9
======  ========  ==============  =========  ==============

Of the 13,509 flops, 12,872 (95.3%) are clocked through one of the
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
three of each net east of the notch end on the notch's south edge
(y = 88.02 um). Every strap ends exactly on the die edge, and no shape of
the block lies outside the L. The supply pins of the abstract are these
straps and nothing else. Land your M9 grid, or vias from a higher layer,
on these straps, and run your straps over the block only along them,
because the abstract blocks M9 everywhere else over the L.

The static drop inside the block is held to 3% of the supply, with the
SRAM power of the specification. On the sixteenth sign-off run's layout,
commit ``62b6eec``, the layout of release 1.1, sign-off measured 1.67% on
VSS and 1.24% on VDD, so the block uses 56% and 41% of its budget. That
share adds to the drop of the levels above, which you budget separately.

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

The macros are clocked ahead of the registers around them. Each SRAM has
a clock buffer of its own, a copy of the register leaf buffer nearest the
macro placed in front of its pins, and the copy is fed from the net two
tree levels above that leaf (see *Fowey-ASU specification*, Clocks and
resets). The SRAM inputs then meet hold with few hold buffers (114 on
the layout of release 1.1, counted by ``make cell-census``), and the read
paths start earlier.

Test
----

Sixteen scan chains run from ``scan_in[i]`` to ``scan_out[i]``. Set
``scan_en`` and ``test_mode`` to 1 for shift, at 100 MHz on both clocks.
``scan_en`` must settle within 4 ns of the clock edge, like ``scan_in``,
because the shift SDC times it to every SE pin at that budget.
Every scan flop has an inverting output, so a chain of odd length returns
its input inverted. In functional mode ``scan_out`` is held at 0.
The chains are stitched again in clock tree order once the tree is built,
so neighbours in a chain mostly share a clock leaf. Their count, domains
and lengths are as given below.

.. include:: scan_chains.rst

What is not signed off
----------------------

* Paths through the SRAMs are estimates, as described above, and their
  power is what their Liberty states.
* The placed netlist after register cloning has no direct equivalence
  proof against the RTL. It rests on sign-off's proof against the
  synthesized netlist, and that on the project's proof against the RTL.
* Sign-off's RTL comparison rests 4 of 13,182 register next states on random
  runs, which showed no difference. In three earlier runs it found
  differences on the parent banks' write data in cycle 0. The SRAM reset
  record shows that no SRAM is enabled in a core reset or the cycle it
  ends, on the RTL or either netlist, and traces those differences to
  register copies that started apart before the reset acted.
* The router's own count shows 260 markers where the descriptor pins meet
  the notch, which it models as an obstruction. They vanish with the notch
  filled (see the notch marker record), and sign-off's checks find none.
  In the top-level trial, with a stand-in for position setup abutting the
  notch, the notch edges show no marker (see the top-level routing trial
  in the runs). The stand-in has no obstructions of its own, so check the
  notch edges again with position setup's own abstract.
* Sign-off's DRC runs the kit's deck on a fifth of the die's windows.
  Further draws with other seeds on the layout of release 1.1 brought the
  share of the L's windows that the deck has seen to 217 of 306 (see the
  release 1.1 record); the rest of the die has not been checked by the
  deck.
* The view timing comparison uses the layout tool's timer and the flow's
  extraction on both sides, not sign-off's, and covers SS and FF in
  functional mode only.
