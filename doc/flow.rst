Implementation flow
===================

Fowey-ASU is laid out flat as ``fowey_asu`` in ASAP7, from the synthesized netlist to a detailed placement, by a small Tcl library under ``flow/`` that ``make`` drives.
Each stage reads the database that the stage before it saved and writes its own ``build/flow/STAGE.odb``, with a DEF beside it for the open tools and sign-off.
The tools and their command lines are listed in ``tools/README.rst``.

Running the flow
----------------

You run the stages through make from the repository root.

==========================  ==============================================================================
Command                     Result
==========================  ==============================================================================
``make synth``              ``build/flow/synth/fowey_asu.v`` from the files in ``design.json``, constrained by ``constraints/func.sdc``
``make floorplan``          the L outline, macros, taps and pins (``floorplan.odb``)
``make place``              every stage down to ``detail_place.odb``, its DEF and the placed netlist ``build/flow/fowey_asu.v``
``make early``              sign-off's early checks of constraints and taps on ``detail_place.def``
``make equiv``              the placed netlist proved equal to the RTL, with ``scan_en`` held low
``make check-floorplan``    the placed design held to the floorplan and scan targets below
==========================  ==============================================================================

A stage runs again only when the SHA-256 of its inputs changes (its script, ``flow/settings.tcl``, ``flow/lib.tcl``, the functional SDC and the database before it).
Each stage writes ``STAGE.log``, and the timed stages also write ``STAGE.timing.txt`` and ``STAGE.paths.rpt``.

The stages are these:

==================  =======================================================================================
Stage               Work
==================  =======================================================================================
``floorplan``       sizes the L from the netlist, places the SRAM columns, keep-outs, taps and pins
``scan_swap``       replaces every DFFHQN by its SDFH twin under the same name, SE on ``scan_en``
``pdn``             followpin rails, M5, M8 and M9 straps, the SRAM grid, and the supply checks
``place``           timing-driven global placement, with the netlist left as it is
``scan_stitch``     16 chains by location and the ``scan_en`` buffer tree
``clone``           copies of every register that drives more than 24 loads
``detail_place``    electrical and setup repair, a second cloning pass, detailed placement
==================  =======================================================================================

The flow stops with an error on an SDC query that matches nothing, on an unconstrained endpoint, on a macro outside the L or overlapping another, on an unconnected supply pin or a grid that ``check_power_grid`` finds open, and on a placement that ``check_placement`` rejects.

Floorplan
---------

The data flows from the parent banks on the west edge through the delta unit and the plane banks to the scheduler at the inner corner of the L, and south into the lanes and the output FIFO.
The outline is a rectilinear die, which the layout tool accepts, with the notch for position setup at the northeast corner, W/3 wide and H/2 tall.
The rows stop two rows (0.54 um) short of the notch's south edge, because the power grid generator trims a rail that lies on an inner die edge and leaves the cells under it unconnected.

The height comes from the parent column.
Four banks of 42 um stand on a 2.16 um grid, which is both a multiple of the row pair and of the M4 track pitch of the SRAM pins, with 2.16 um to spare at each end.
That gives H = 176.04 um.
The width comes from the area at 54% utilization over the L, counting the standard cells with every scan flop at its SDFH size and the six macros:

.. math::

   W = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.54 \cdot \frac{5}{6} H}

The script computes this from the netlist each time and snaps W to three sites, so that W/3 lies on the site grid.
The first synthesis with scan flops gave the figures below.

==========================  ==============
Figure                      Value
==========================  ==============
Standard cells (scan)       11,354 um2
SRAM macros                 5,618 um2
L outline (W x H)           214.33 x 176.04 um
Notch corner                (142.88, 88.02) um
L area                      31,442 um2
Utilization over the L      54.0%
==========================  ==============

The parent banks (``fakeram_256x64``) stand in a column flush with the west edge, bank 0 at the top, all mirrored (MY) so that their M4 pins face east.
The plane banks (``fakeram_256x128``) stand in a second column 20% of W east of the first, d1 in the north half and d2 in the south, also facing east.
The channel between the columns (about 44 um) holds the delta unit, the bank write logic, the APB registers and the slot counts.
A partial placement blockage of 40% density covers the first 5 um in front of every macro pin edge, to leave room for hold buffers, and rows keep 1.08 um from each macro.

Pins are spread evenly along their edges, on the edge's routing tracks:

===========================  ====================================================  =====
Edge                         Ports                                                 Layer
===========================  ====================================================  =====
West                         ``pw_*``, ``apb_*``, ``pclk``, ``presetn``, scan      M6
South, west end              ``cr_*``                                              M5
South, near x = W/3          ``clk``, ``rst_n``                                    M5
South, east of the clock     ``res_*``                                             M5
Notch, west edge             first half of ``desc_*``                              M6
Notch, south edge            second half of ``desc_*``                             M5
===========================  ====================================================  =====

The parent banks block M1 to M4 along the west edge, so the west pins are on M6.
Signals route on M2 to M7, M1 being left to the cells' pins, and power uses M1, M2, M5, M8 and M9.

Power grid
----------

Followpin rails on M1 and M2 carry the rows.
Straps of 1.6 um on a 21.6 um pitch run on M8 and M9.
The M2 rails reach M8 through narrow M5 straps (0.12 um on a 10.8 um pitch), because the grid generator cannot stack vias from M2 past an M8 strap of the other net (PDN-0179).
Over each SRAM a macro grid of M5 straps (0.12 um, 2.4 um pitch) crosses the M4 supply pins and is stacked up to M8.
The cuts from M6 to M7 and from M8 to M9 are spaced with ``-cut_pitch``, because the default arrays break the kit's via spacing.
The supply pins of the block are on M9.

Scan and cloning
----------------

Every DFFHQN outside the synchronizers (``*_sync.*``) becomes an SDFH after the floorplan.
After global placement the flops are grouped by the port that their clock comes from: 15 chains hold the ``clk`` domain and chain 15 holds the ``pclk`` domain.
Each domain is cut into bands of equal count from south to north, and each chain runs east on the lower half of its band and back west on the upper half, so that it starts and ends near the west edge.
``build/flow/scan_chains.txt`` lists every chain in order.
SDFH has only QN, so every chain inverts from one flop to the next.
``scan_en`` drives its SE pins through a buffer tree of at most 24 loads a buffer, built from the leaves up by location.

Registers that drive more than 24 loads, counted through buffers, are copied after global placement, worst slack first.
Each copy shares every input of its original (D, clock, SE, and SI through one buffer), so it always holds the same value, and it takes a group of loads split off by location.
The original keeps its successor in the chain.
A second pass after timing repair catches any register that repair left over the limit.

Timing at placement
-------------------

Placement is timed at SS (0.63 V, 100 C) with the functional SDC, so with 5% early and late derates, 30 ps setup uncertainty and ideal clocks, and with parasitics estimated from placement.
``STAGE.timing.txt`` records WNS, TNS, the worst setup slack of each lane stage (registers ``s1_`` to ``s4_`` and the output FIFO), the share of SLVT cells and the largest register fan-out.
