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
``make synth``              ``build/flow/synth/fowey_asu.v`` from the files in ``design.json``, constrained by ``constraints/func.sdc`` and ``constraints/synth.sdc``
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

Synthesis
---------

Synthesis reads ``constraints/func.sdc`` and then ``constraints/synth.sdc``, which holds additions for synthesis alone.
Its one line cuts the path from ``rst_n`` through the test input (A2) of the reset synchronizer's bypass cell.
Function mode holds ``test_mode`` at 0, so that input cannot change the reset, and the timers of layout and sign-off block the arc by the constant on A1.
Synthesis applies case analysis only at the pin it names, so it timed the port into every reset register, found that path out of reach and relaxed every other path of the clock with it.
With the path cut, synthesis meets 1.0 GHz by its own layout estimate, and layout starts from adders and shifters sized for the clock.
Every register of the RTL is kept under its own name, so that sign-off and the equivalence check can pair them.

Floorplan
---------

The data flows from the parent banks on the west edge through the delta unit and the plane banks to the scheduler at the inner corner of the L, and south into the lanes and the output FIFO.
The outline is a rectilinear die, which the layout tool accepts, with the notch for position setup at the northeast corner, W/3 wide and H/2 tall.
The rows stop two rows (0.54 um) short of the notch's south edge, because the power grid generator trims a rail that lies on an inner die edge and leaves the cells under it unconnected.
They also start one row (0.27 um) inside the south edge and end one row inside the north edge.
A rail on the die edge, the cells standing on it and the grid's strap ends would otherwise reach up to 23 nm past the die, where an abutting block's shapes lie.

The height comes from the parent column.
Four banks of 42 um stand on a 2.16 um grid, which is both a multiple of the row pair and of the M4 track pitch of the SRAM pins, with 2.16 um to spare at each end.
That gives H = 176.04 um.
The width comes from the area at 54% utilization over the L, counting the standard cells with every scan flop at its SDFH size and the six macros:

.. math::

   W = \frac{A_\mathrm{cells} + A_\mathrm{macros}}{0.54 \cdot \frac{5}{6} H}

W was computed from the frozen netlist (55,164 cells from synthesis) and snapped to three sites, so that W/3 lies on the site grid.
Since the RTL freeze, the figures below stand in the floorplan settings as fixed values (``die_width``, ``die_height``, ``notch_x``, ``notch_y``).
The floorplan stage checks that the macro columns fit the frozen height and prints the current netlist's utilization over the L beside the 54% of the freeze.

==========================  ====================
Figure                      Value
==========================  ====================
Standard cells (scan)       9,548 um2
SRAM macros                 5,618 um2
L outline (W x H)           191.484 x 176.04 um
Notch corner                (127.656, 88.02) um
L area                      28,091 um2
Utilization over the L      54.0%
==========================  ====================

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

An M5 pin that would fall within 0.21 um of an M5 link strap (see below) is moved east by whole tracks until it is clear, because the straps run down into the south row.
The parent banks block M1 to M4 along the west edge, so the west pins are on M6.
Signals route on M2 to M7, M1 being left to the cells' pins, and power uses M1, M2, M5, M8 and M9.

Power grid
----------

Followpin rails on M1 and M2 carry the rows.
Straps of 1.6 um on a 21.6 um pitch run on M8 and M9.
The M2 rails reach M8 through narrow M5 straps (0.12 um on a 5.4 um pitch), because the grid generator cannot stack vias from M2 past an M8 strap of the other net (PDN-0179).
The stacks from M5 to M8 are limited to 7 cut rows, which keeps their M6 landings within the kit's M6 width limit, and the pitch of 5.4 um gives the static drop enough stacks.
Over each SRAM a macro grid of M5 straps (0.12 um, 2.4 um pitch) crosses the M4 supply pins and is stacked up to M8.
The cuts from M6 to M7 and from M8 to M9 are spaced with ``-cut_pitch``, because the default arrays break the kit's via spacing.
The supply pins of the block are the M9 straps, nine for each net, and nothing else.
The grid generator also makes pin shapes of every rail and strap end on the die edge (M1, M2 and M8 slivers), so the power grid stage replaces each supply pin by the net's M9 straps.

Scan and cloning
----------------

Every DFFHQN outside the synchronizers (``*_sync.*``) becomes an SDFH after the floorplan.
After global placement the flops are grouped by the port that their clock comes from: 15 chains hold the ``clk`` domain and chain 15 holds the ``pclk`` domain.
Each domain is cut into bands of equal count from south to north, and each chain runs east on the lower half of its band and back west on the upper half.
This placed order (``build/flow/scan_chains_placed.txt``) only serves placement and its repairs.

The chains are stitched again in the clock tree stage, once the leaves are known (see *Clock tree*).
``build/flow/scan_chains.txt`` lists every chain of the final order.
SDFH has only QN, so every chain inverts from one flop to the next.
``scan_en`` drives its SE pins through a buffer tree of at most 24 loads a buffer, built from the leaves up by location.

Registers that drive more than 24 loads, counted through buffers, are copied after global placement, worst slack first.
Each copy shares every input of its original (D, clock, SE, and SI through one buffer), so it always holds the same value, and it takes a group of loads split off by location.
The original keeps its successor in the chain.
A second pass after timing repair catches any register that repair left over the limit.

Spare cells
-----------

After global placement, the spares stage puts clusters of spare cells on a grid over the rows, so that a later change can be made in the metal layers alone.
The core is cut into equal cells no larger than 34 um, and each cell's centre, moved into the nearest row at least 4 um from the row's ends, takes a cluster unless another cluster lies within 17 um.
Clusters therefore stand in every standard-cell region of the L and none over an SRAM or in the notch, and with a pitch of at most 34 um every row site lies within 24 um of one (half the diagonal), inside the 25 um target.
The SRAM columns and the notch push some clusters aside, so ``make check-spares`` measures the farthest row site from a complete cluster on the final DEF.

Each cluster holds three NAND2, three NOR2, two inverters, two BUFx2, an AOI21, an OAI21, an XOR2 and two SDFHx1 scan flops, all in LVT, and one TIELO cell.
The mix is sized from the release 1.2 patch, which needs 62 gates and four flops: eight gates in one cluster for each lane's exponent compare, 11 more gates and two flops by the result FIFO, and 35 gates and two flops in the registers. Twice that fits in the clusters within reach of each of these places, so a second change of that size still finds spares.
Every input of a spare is tied low through the cluster's tie cell, except the flops' SE pins, which are on ``scan_en`` before its buffer tree is built, so that using a spare flop adds no load to that tree.
Outputs are left open, so no spare lies on a timed path.
The spare gates are kept from repair with ``dont_touch``; the flops stay free, because the tree builder stops on a ``dont_touch`` flop, and nothing repairs a flop that has no path.
Spares are named ``spare_CLUSTER_KIND_INDEX``, and the scan stitching, the restitch in the clock tree stage, cloning and the floorplan check's scan count leave them out, so they are on no chain in the base layout.

Timing at placement
-------------------

Placement is timed at SS (0.63 V, 100 C) with the functional SDC, so with 5% early and late derates, 30 ps setup uncertainty and ideal clocks, and with parasitics estimated from placement.
``STAGE.timing.txt`` records WNS, TNS, the worst setup slack of each lane stage (registers ``s1_`` to ``s4_`` and the output FIFO), the share of SLVT cells and the largest register fan-out.

Back end
--------

The back end takes ``detail_place.odb`` through the clock tree, routing and a routed ECO to the GDS and the hand-off views.
Its stages follow the same pattern as the front: each reads the database before it, saves ``STAGE.odb`` and ``STAGE.def``, and reruns only when the hash of its inputs changes.
They time the design at SS and FF together, with the same functional SDC.

=============================  ==============================================================================
Command                        Result
=============================  ==============================================================================
``make cts``                   the clock trees of ``clk`` and ``pclk``, repaired for setup and hold (``cts.odb``)
``make route``                 global and detailed routing, fill, and extracted timing (``route.odb``)
``make eco``                   the routed ECO and the final database (``eco.odb``, ``eco.def``, ``eco.v``)
``make gds``                   ``build/flow/fowey_asu.gds``
``make views``                 the hand-off views in ``build/views``
``make picture``               ``doc/layout.png`` from ``eco.def``
``make signoff``               every stage above, then ``signoff run signoff/fowey_asu.toml``
``make clone-report``          the register cloning record (see below)
``make lane-balance-record``   the lane stage balance record (see below)
=============================  ==============================================================================

``make signoff SIGNOFF_ARGS=--record`` also adds the run's figures to ``runs/signoff.csv``.
Each back-end stage writes ``STAGE.corners.txt`` (WNS, TNS and hold slack for each corner, and the cell area) and ``STAGE.clocks.txt`` (insertion delay and skew).

Clock tree
~~~~~~~~~~

Before the tree, every port that switches gets a BUFx2 of its own, because sign-off wants a cell between each port and its logic.
Nets that share their name with an instance (the copies of register cloning, the scan copies and the ``scan_en`` tree) are renamed with a ``_net`` suffix, because a Verilog reader refuses a wire and a cell of one name.

The tree is built from ``clk`` on the south edge and from ``pclk`` on the west edge, in LVT buffers (BUFx4 to BUFx12f, with a BUFx16f at the root).
Clock wires are estimated with the resistance and capacitance of M5, on which the trunks are routed, because the platform's default of 51 ohm/um is that of the lower layers.
The skew limit is 40 ps and the slew aim at the register clock pins is 60 ps at SS, which keeps the slew at TT below the same figure.

The SRAM clock pins are taken off ``clk`` before the tree is built.
Otherwise the tree builder would put the six macros on a tree of their own, clocked ahead of the wrapper registers that talk to them.
After the tree, each SRAM gets a leaf buffer of its own, a copy of the nearest leaf buffer and fed from the same net, placed in the channel in front of its pins.
No register leaf then carries the long wire to the macro pin.
The copy is fed from the net two buffers above the leaf's own feed (``macro_clock_lift``), so the macro is clocked ahead of the registers around it (see the release 1.1 record for the figures).
Fed at the leaf's level, the SRAM inputs needed a mean of 48 ps of hold buffers a pin at FF (872 buffers on 567 pins).
Two levels up they keep 114, the input setup at SS keeps 75 ps or more, because the hold buffers also left those paths, and the worst read path gains 54 ps at SS (trials in the release 1.1 record).

With the tree built and timed, the scan chains are stitched again in clock tree order.
The walk starts at each clock port and takes, below every net, the branch with the latest mean arrival at FF first, so that a hop from one leaf to the next mostly launches no earlier than it captures.
Within a leaf the chain goes from the flop nearest the last one to the nearest flop left.
The order is then cut into the same 15 ``clk`` chains and one ``pclk`` chain of equal length, each SI copy buffer of a clone follows its register, and each scan-out gate moves to its chain's new last flop.
Two flops on one leaf net share the whole clock path to the leaf, so the reconvergence credit removes the derates on it and the clock-to-QN of about 34 ps at FF covers the SI hold time, the 8 ps uncertainty and the leaf's own skew.
The placed order hopped between clock gates and branches on most SI pins, whose capture clock then came about 14 ps after the launch clock, and 8,110 hold buffers went on SI pins.
In the tree order 12,270 of the 13,084 hops share a leaf net (``make si-hold`` splits every SI hold path at FF into its parts).

Once the tree stands, the SDC is read again with ``clock_tree_built`` set, so that every port budget counts from the register nearest the mean clock arrival.
Setup is then repaired at SS to a margin of 50 ps, without gate cloning or pin swaps as in placement, and hold at SS and FF with a margin of 5 ps.
The setup margin keeps every lane stage within the 60 ps balance target of the least loaded one: repaired only to zero, a layout left stage 1 at +20 ps against stage 2's +100 ps.
Hold repair may use the kit's hold buffers (HB1xp67 to HB4xp67), which the stock ``dont_use`` wildcards bar; they are allowed for hold repair alone, so setup repair never picks them.
Most hold buffers now go on the paths from the input ports, whose minimum delay of 0 counts from the mean arrival, and the rest on register paths, the SRAM inputs and a few SI pins between leaves.
The hold margin of the tree stage and of the repair on global routes (5 ps) only moves repair from one stage to the next: with 0 and with 8 ps at both, the final layouts carried about as many hold buffers (see the release 1.1 record).
``make cell-census`` counts the routed cells by role and the hold buffers by the endpoints they protect (see the cell census record in the runs).

Routing
~~~~~~~

Signals route on M2 to M7 and clock nets on M4 to M7, so no signal reaches M8 or M9, which carry the supply.
The route stage stops after global routing when the router reports overflow, and also when setup at SS misses by more than 150 ps, since neither improves in detailed routing.
Setup and hold are repaired once more on the global routes before the detailed route, and any register that setup repair left over the fan-out limit of 24 is cloned again in between, as in the tree stage; the routed ECO does the same after its setup repair.
Every row is then filled with FILLER and FILLERxp5 cells of both flavours, the taps are kept, and the supply pins are connected again.

The database and the DEF are written before extraction, because ``extract_parasitics`` drops the router's patches.
ASAP7 has one set of extraction rules (``rcx_patterns.rules``), so the same SPEF is read for every corner.
M8 and M9 get the extraction rules' resistance (8.4e-3 and 8.9e-3 ohm per square) because the platform leaves them at zero.

Routed ECO
~~~~~~~~~~

``flow/eco.tcl`` reads the routed database with the route stage's SPEF and repairs what is still missed at either corner.
It acts when setup has less than its 50 ps margin at either corner, or hold less than 7 ps at FF or 14 ps at SS, and then repairs hold to the larger margin of the corners that miss.
These are the differences that sign-off's hold slack showed against the flow's, endpoint by endpoint, on release 1.0.1's final layout and on release 1.1's: up to 6.7 and 6.9 ps worse at FF, up to 12.4 and 13.1 ps worse at SS, on register and scan SI paths (the release 1.1 record has the tables by class).
``make hold-compare`` repeats that comparison on the database under check, once sign-off has judged it.
It removes the fill, opens an incremental global route, repairs setup and then hold to their margins and slew after the hold buffers, legalizes, and destroys the wires of every net whose cells are new, resized, moved or reconnected.
The incremental global route and a detailed route then connect these nets again, and the rows are filled.
When nothing is missed, the stage only saves the database again, extracts it and writes the final netlist and SPEF.

Metal-only ECO
~~~~~~~~~~~~~~

Release 1.2's change of function (STATUS.OVERFLOW and ID revision 2) is made on the base's routed database without touching the base layers.
``make VARIANT=eco`` builds a copy of the sources with the patches of ``eco/`` applied, synthesizes it, and runs the ECO stage into ``build/metal_eco``, which has its own chain list (``scan_chains.txt``) and views.

The patch is written in ``flow/metal_eco_patch.tcl`` as gates on nets that the base holds, found by instance, pin or port, not as whole fan-in cones.
Its cut nets are the lanes' exponent bits where they enter the result FIFO, the stage 4 valid and bypass flags, the FIFO's stall register, the core and APB resets, the status handshake nets, the APB ports, and the read data registers' D nets.
``flow/metal_eco.tcl`` maps each gate onto the nearest free spare of its kind, less the spares that the patch leaves out (``spare_12_nor2_2``, whose A pin has no M2 access once the patch's other wires stand), and each lane's exponent compare onto one cluster, because the exponent arrives late at SS and a compare spread over clusters missed setup by 332 ps.
A used spare flop takes its clock from a net of its own domain: the registered event and the gather bit from the ungated ``clk`` leaf of the nearest register with the same clock source, the held bit from the leaf of the other status hold registers, and the sticky bit from the ``pclk`` leaf of the other sticky bits.
Each used flop joins the chain of its domain right after the register whose place it was given, so the chains keep their domains and grow by one flop each where a spare joined.

Only the patch's nets are routed, because the router also moves neighbours and clock trunks to make way.
The stage turns every other routed net into special wiring with its own shapes, which the router keeps in place, routes the patch's nets, and writes their wiring into the DEF of the patched base (``flow/def_splice.py``).
Nets that gained a pin keep their wires and get a branch; nets that lost one are routed anew.
No cell is added, removed, moved or resized, fill included.
``flow/metal_eco_finish.tcl`` then reads the spliced DEF, checks the wiring and the router's rules, writes the database, netlist and SPEF, and reports the patch's paths at each corner.

The 1.1 GHz speed grade
~~~~~~~~~~~~~~~~~~~~~~~

The 1.1 GHz grade is a fresh layout of the release 1.2 function, in the footprint of the 1.2 hand-off.
``make VARIANT=g1100`` builds it into ``build/g1100``: a copy of the sources with the patches of ``eco/`` and then those of ``grade_1100/`` applied, a design description that gives ``clk`` 0.909 ns, its synthesis, and every layout stage from the floorplan on in ``build/g1100/flow``.
The grade differs from the 1.0 GHz grade in three places only.

* The functional constraints take the period from ``CLK_PERIOD_PS``, which the Makefile exports per grade (1000 or 909) and each sign-off configuration sets in its ``func`` mode, so the budgets and every other line are shared.
* ``grade_1100/overflow_event.patch`` registers each lane's FIFO write and exponent before the overflow compare, because the compare, the lane OR and the stall term behind the rounding stage left the event register below the repair margin at 0.909 ns (see the release 1.3 record).
* ``flow/settings_1100.tcl``, which the settings read last, names the timing view libraries ``fowey_asu_1100_<corner>``.

The floorplan, pins, power grid, spare clusters, scan chains, clock gating, SRAM clock feed (two tree levels up) and the 50 ps setup repair margin are those of the 1.0 GHz grade.
``make VARIANT=g1100 timing-classes CLASS_STAGE=cts`` tabulates the worst setup slack at SS of each path class on a stage's database (lane stages per lane, ``res_ready``, the overflow event, SRAM inputs and reads, scheduler, delta unit, clock-gate enables, ports), and ``make timing-class-table CLASS_TABLES="LABEL=TSV ..."`` sets such tables side by side against the repair margin.

The three-lane derivative
~~~~~~~~~~~~~~~~~~~~~~~~~

The three-lane derivative is a layout of its own, in an outline of its own.
``make VARIANT=3lane`` builds it into ``build/3lane``: a copy of the sources with the patches of ``eco/`` and then those of ``three_lane/`` applied, its synthesis, and every layout stage from the floorplan on in ``build/3lane/flow``.

* ``three_lane/lanes_rtl.patch`` sets ``LANES`` to 3 and lets the scheduler issue from up to three plane groups (see *Fowey-ASU specification*, Three-lane derivative).
* ``three_lane/lanes_rtl_select_copy.patch``, applied after it, the one change after the derivative's RTL freeze, makes three copies of the scheduler's g0 select bit in the RTL, so that the layout copies none of the four registers (see *Fowey-ASU specification*, Three-lane derivative).
* ``three_lane/lanes_bench.patch`` gives the bench the four values that follow from the lane count: ``LANES``, the ID, MODE's reset value and the overflow run's literal ID.
* ``flow/settings_3lane.tcl``, which the settings read last, holds the derivative's frozen outline and names its timing view libraries ``fowey_asu_3lane_<corner>``.

The rows, macro columns, pins, power grid, spare clusters, scan chains, clock gating, SRAM clock feed and repair margins follow from the outline as in the two-lane block.
The scripts that check an abstract or a layout against the L read the outline from the same settings, so they judge each configuration against its own.
The own checks, faults and records take ``VARIANT=3lane`` and write to ``build/checks_3lane``.
``make derivative-bench`` runs sign-off's RTL checks on the derivative's sources, and ``make check`` runs it.

A register that the clock tree stage clones again finds the SI copy buffer of an earlier pass by the buffer's instance, because the tree stage sets net names apart from instance names and so renames the buffer's net.

GDS and views
~~~~~~~~~~~~~

``flow/gds.py`` streams ``eco.def`` with KLayout and the platform's layer map (``asap7.lyt``), keeps the cells as instances, and merges the LVT and SLVT cell libraries.
The LEF files are named by full path, because the technology file counts its own from the DEF's folder and the vias would be lost without an error.
The platform has no GDS for the fakeram macros, so they stay empty cells, and sign-off takes them as black boxes with their LEF pins.

``make views`` writes these files to ``build/views``:

==============================  =========================================================================
File                            Content
==============================  =========================================================================
``fowey_asu.gds``               the layout
``fowey_asu.lef``               the abstract, blocked over the L but for a cut-out around each signal pin
``fowey_asu_ss.lib``            timing view at SS, and likewise ``_tt`` and ``_ff``
``fowey_asu.v``                 the timing netlist, the final netlist without fill and tap cells
``fowey_asu_physical.v``        the physical netlist with fill, taps and supply pins, for LVS
``fowey_asu_ss.spef``           parasitics, and likewise ``_tt`` and ``_ff`` (one extraction)
``fowey_asu_func_ss.sdc``       the function mode's constraints at SS, and likewise ``_tt``, ``_ff`` and ``shift``
==============================  =========================================================================

Each Liberty view is written in a session of its own with one corner loaded, because with several the fast view takes the slow corner's clock-to-output.
The views are written from a copy of ``func.sdc`` without its ``set_driving_cell`` lines, because the timing model would otherwise count the port driver into every arc.

The project's constraints set every port budget against the mean clock arrival at the registers, through procedures that sign-off installs.
A top team has neither those procedures nor the routed tree, so ``flow/sdc_view.tcl`` writes each mode's constraints once for each corner with every command spelled out: clocks, uncertainty, derates, case analysis, exceptions, drivers, loads and each budget with the reference register that the procedure chose on that corner's routed tree.
The reference register differs between corners, which is why there is a file for each.

The abstract writer blocks every metal layer over the L, and ``obstruct_outline`` in ``flow/lib.tcl`` opens the M5 and M6 obstructions 72 nm beside each signal pin (``pin_cutouts``), because a top router takes an obstruction for wide metal and marks a pin that abuts one.
``scripts/lef_cutouts.py --restore`` then puts the obstruction back over any metal of another net that a cut-out would open, by the GDS.
``make views`` then reads them back against the specification, as *Integration notes* (Views) describes.

Results
~~~~~~~

The record run of release 1.1 (``make signoff SIGNOFF_ARGS="--record -j 6"`` at commit ``62b6eec``, the sixteenth, on the frozen two-lane netlist of 55,164 cells) gave these figures.
Flow figures come from the ECO stage's reports after extraction, and sign-off figures from its report.

==================================  ==============================  =================
Figure                              Flow                            Sign-off
==================================  ==============================  =================
Setup WNS at SS                     +63.5 ps                        +68.2 ps
Setup WNS at FF                     +257.2 ps                       +258.1 ps
Hold WNS at SS                      +28.8 ps                        +28.3 ps
Hold WNS at FF                      +8.9 ps                         +8.6 ps
TNS                                 0                               0
Clock latency at SS (mean)          213 ps                          213 ps
Register skew at SS                 38.8 ps                         38.4 ps
Port registers from the mean (SS)   22.2 ps                         22.4 ps
Clock slew                          60 ps aim at SS                 46.2 ps at TT
Global route overflow               0
Router violations                   260 (see below)                 0
Cell area                           10,385 um2 with taps            10,272 um2
Hold buffers                        1,967
==================================  ==============================  =================

The router reports 260 end-of-line and short markers where the descriptor pins meet the notch's edges, because it models the notch as an obstruction.
They vanish with the notch filled, as the notch marker record in the runs shows, and sign-off's own run of the router's checker passes the same layout.
Timing through the SRAMs rests on their typical-only Liberty with a 10% derate, so those paths are estimates.

Register cloning record
~~~~~~~~~~~~~~~~~~~~~~~

``make clone-report`` follows every register that drives more than ``max_flop_fanout`` loads after scan stitching through to the final database.
You get, for each register, its loads before cloning, its copies after the cloning stage and at the end, the largest load of the register and its copies at the end, and the worst setup slack at SS on the paths through their outputs.
That slack is taken three times: on ``scan_stitch.odb`` and on ``clone.odb`` with parasitics estimated from placement and ideal clocks, and on the database under check (``CHECK_DB`` with ``CHECK_SPEF``, as for the own checks) with propagated clocks.
Registers that only the second cloning pass copied are followed as well.

``scripts/clone_report.tcl`` writes one report for each database to ``build/checks/clone/``, and ``scripts/clone_report.py`` joins them, prints a line for each register and for each register family, and fails when a register or copy is left over the limit or a register is missing.
The target first runs the join with the uncloned database taken as the final one, which must fail.
The record for chip integration, with the equivalence proofs that cover the copies, is *Register cloning* in the runs.

Lane stage balance record
~~~~~~~~~~~~~~~~~~~~~~~~~

``make lane-balance-record`` runs the lane balance check's timing script on ``scan_stitch.odb`` (before cloning and repair), on ``detail_place.odb`` (after the placement repair), both with ideal clocks and placement parasitics, and on the database under check.
``scripts/lane_balance_record.py`` then prints the worst setup slack of each stage in each lane for each database, the spread of both lanes together and of each lane against the 60 ps target, the stages below the setup repair margin, and the change of each stage from one database to the next.
A lane's stage-5 figure is its worst path from its own stage-4 registers into the output FIFO, because the FIFO registers belong to no lane.
The target first gives the record a report without lane figures, which must fail.

The record does not judge the balance, which the own check does.
To see what the setup repair margin contributes, you can run the clock tree, routing and ECO stages again from the same ``detail_place.odb`` with ``setup_margin`` at 0 in a copy of the checkout, and give that routed report to the script as one more ``LABEL=REPORT`` argument.
*Lane stage balance* in the runs records the result for the signed-off layout.

Releasing the block
-------------------

A release is a commit whose own ``runs/signoff.csv`` holds the figures of its layout, because sign-off's ``record`` check compares a run with the file in the checkout.
A commit that carries an older record fails ``make signoff`` on ``record`` even when its layout is sound.
Release 1.0 (``67b5774``) is such a commit: its record was committed after it.

You release in this order:

1. Run ``make signoff SIGNOFF_ARGS="--record"`` on a clean checkout with an empty build folder.
   The run must end in SIGNOFF PASS with every own check passing.
2. Commit ``runs/signoff.csv`` with the run's record and the documents that quote its figures.
   That commit is the release, and its design files are those of step 1's checkout.
3. On a clean checkout of the release commit, with an empty build folder, run ``make signoff`` without ``--record``.
   It must end in SIGNOFF PASS, ``record`` included, with every own check passing.
4. On the same build, run ``signoff run signoff/NAME.toml --release --out build/signoff/release_NAME`` for each configuration (``fowey_asu``, ``fowey_asu_eco``, ``fowey_asu_1100``), which must pass with nothing open.
5. Run the extra DRC draws on the same build with ``make drc-draws``, which runs ``--only drc --seed N`` for each seed in ``DRC_SEEDS``, each with its own ``--out``, and sums the windows that they and the sign-off run drew (``scripts/drc_windows.py``).
   Record the runs of steps 3 to 5 in ``runs/``.

Commits after the release may change only records, documents and the scripts that make records, never what the layout or sign-off reads, so that a clean ``make signoff`` of any of them repeats the release's figures.
