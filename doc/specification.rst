Fowey-ASU specification
=======================

Fowey-ASU is the attribute extrapolation stage of the GPU setup unit. When
a line is widened or a triangle is dilated, the expanded primitive keeps
its parent vertices and adds synthetic vertices, and Fowey-ASU computes
every attribute of those synthetic vertices as

    ``a = a0 + u * (a1 - a0) + v * (a2 - a0)``

in FP32, where a0, a1 and a2 are components of the three parent vertices
and u and v come from position setup. u and v may lie outside the
triangle. The block is one flat level, ``fowey_asu``, in ASAP7 at 1.0 GHz
(SS, 0.63 V, 100 C), with six SRAM macros. The GPU holds eight copies,
one for each raster engine.

The ports, formats and registers are given in *Fowey-ASU interface*, and
the result of every word in *Lane and delta arithmetic*. This page gives
the organisation, clocking, floorplan and budgets.

Data flow
---------

Primitive assembly writes parent vertices into 64 slots of the parent
buffer. Position setup then sends a PRIM descriptor, which opens one of 32
tags and names three parent slots and a component count, and one VERT
descriptor for each synthetic vertex. The delta unit reads a0, a1 and a2
once per PRIM and writes d1 = a1 - a0 and d2 = a2 - a0 into the plane
banks. The expansion scheduler turns each VERT into component requests,
reads a0 from the parent banks and d1 and d2 from the plane banks, and
issues up to ``LANES`` components per cycle to the lanes. The lanes run in
lockstep, and one result beat leaves for each issued cycle. The rasterizer
returns slot references on the credit port.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - Unit
     - Module
     - Function
   * - Parent buffer
     - ``asu_parent_buffer``
     - Write port with a two-entry skid, four bank wrappers, slot
       reference counts, credit port
   * - Delta unit
     - ``asu_delta``
     - Two FP32 subtractors per component, two components per cycle
   * - Plane banks
     - ``asu_plane_buffer``
     - Two bank wrappers, d1 and d2 of 32 tags, formed flags, write buffer
   * - Expansion scheduler
     - ``asu_scheduler``
     - Descriptor queue, tag table, bank requests, prefetch, operand
       staging, Booth encoding, issue
   * - Extrapolation lanes
     - ``asu_lane`` (``LANES`` copies)
     - Fused a0 + u*d1 + v*d2 in five stages
   * - Output
     - ``asu_output``
     - Result FIFO, global stall
   * - Control
     - ``asu_regs``
     - APB slave, registers, crossing to the core

``LANES`` is 2, chosen after the first synthesis because it brings the
block nearest its planned 50,000 cells (see *Run records*). The sustained
rate is ``LANES`` components per cycle, so a wide line (four synthetic
vertices of 16 components) takes 32 cycles.

Memories
--------

Every macro sits behind a wrapper that registers its read data in the
cycle after each launched read, whatever the stall.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Instances
     - Macro
     - Contents and mapping
   * - ``u_parent_bank0`` to ``u_parent_bank3``
     - ``fakeram_256x64``
     - 64 slots of 32 components. Component pair p of slot s lies in bank
       (p + s) mod 4, row 4s + p div 4. A write beat writes one row in
       every bank.
   * - ``u_plane_d1``, ``u_plane_d2``
     - ``fakeram_256x128``
     - d1 and d2 of 32 tags. Components 4r to 4r + 3 of tag t lie in row
       8t + r.

Every bank is single-ported. At the parent banks a write beat wins, then
the scheduler's a0 reads, then the delta unit's reads. At the plane banks
the scheduler's reads win, and the delta unit's writes wait in a buffer of
two rows per bank. The kit's simulation models OR a write into the old
word, so the project's own overwrite models in ``tb/models/`` are used in
every simulation. The macros have a typical timing view only, so every
timing figure through a macro pin is an estimate and carries a 10%
derate.

The queue depths, priorities and the latency path edge by edge are given
in *Fowey-ASU microarchitecture*.

Lanes
-----

Each lane evaluates both products and the addend as one fused sum, in the
manner of the Booth multiply-accumulate with the accumulator folded into
the compressor tree described in *A Strong 32-bit Multiply-Accumulate*.
u and v are the radix-4 Booth multipliers (13 digits each), encoded in the
scheduler ahead of the operand register. The smaller product's
multiplicand is shifted right before partial product selection, so both
products and the aligned addend meet in one compressor tree, followed by
one carry-propagate add, normalization and one rounding. A lane takes
exactly five cycles from its operand register to the result register in
the output FIFO. The stage split as built and its timing are given in
*Lane pipeline*.

Clocks and resets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 15 20 20 45

   * - Clock
     - Functional
     - Scan shift
     - Domain
   * - ``clk``
     - 1.0 ns
     - 10 ns
     - Everything but the APB registers
   * - ``pclk``
     - 5.0 ns
     - 10 ns
     - APB slave and register copies

The clocks are asynchronous. Register values cross to the core through a
request and acknowledge handshake with the data held stable, and status
comes back the same way (see *Registers and crossing*).

Each domain's reset is synchronized for assertion and for release by a
two-flop synchronizer in that domain, and every other flop resets
synchronously from it. A domain therefore enters and leaves reset at its
own clock edges, and its handshake outputs, ANDed with that reset, change
only after a clock edge. An asynchronous assertion would drop
``desc_ready`` or ``res_valid`` at an arbitrary time inside a neighbour's
setup window. In ``test_mode`` the synchronizers are bypassed.

Every register of a domain hangs on one balanced tree from its clock
port. The six SRAMs are clocked from the ``clk`` tree as well, each
through a buffer of its own that is fed two tree levels above the
register leaf nearest the macro, so a macro is clocked ahead of the
registers around it. Its inputs then meet hold with few hold buffers,
and its read paths start earlier, while its input setup keeps a margin
at SS (see *Design review*, S3).

Test
----

Every flop except the reset and crossing synchronizers is a scan flop on
one of 16 chains, and no chain mixes ``clk`` and ``pclk``, so no lockup
latch is needed. Flops are swapped to their scan twins after the
floorplan and stitched by location after the first global placement.
Once the clock tree is built, the chains are stitched again in clock
tree order, leaf by leaf, so that neighbours in a chain mostly share a
clock leaf, with the chain count, lengths and domains unchanged.
Clock gates are integrated clock gate cells behind ``asu_clock_gate``,
with their test enable on ``scan_en``.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 40

   * - Mode
     - ``scan_en``
     - ``test_mode``
     - Clocks
   * - ``func``
     - 0
     - 0
     - ``clk`` 1.0 ns, ``pclk`` 5.0 ns
   * - ``shift``
     - 1
     - 1
     - both 10 ns

Port budgets
------------

The neighbours' budgets are counted from the mean clock arrival at this
block's registers.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Interface
     - Input and output delay
     - Side
   * - Descriptors ``desc_*``
     - 350 ps
     - The notch's west and south edges
   * - Parent writes ``pw_*``
     - 450 ps
     - West
   * - Results ``res_*``
     - 500 ps
     - South
   * - Credits ``cr_*``
     - 550 ps
     - South, west end
   * - APB ``apb_*``
     - 2.5 ns (half of ``pclk``)
     - West

With a 1.0 ns period, 30 ps of setup uncertainty and about 50 ps of
clock-to-output, a 550 ps credit budget leaves about 370 ps inside the
block, so every port goes straight into a register or comes straight out
of one.

Implementation targets
----------------------

Besides timing closure at every corner and mode, the layout must meet
these targets. The ones that the sign-off command does not measure are
held by the project's own checks (see *Own checks*).

.. list-table::
   :header-rows: 1
   :widths: 45 20 35

   * - Target
     - Limit
     - Reason
   * - SLVT cells
     - at most 32% of cells
     - Leakage at SS, 100 C
   * - Loads of any flop after cloning
     - at most 24
     - u, v, the Booth selects, the aligned multiplicands and the stall
       fan out across full mantissa rows in every lane
   * - Spread of the lane stages' worst setup slack
     - within 60 ps
     - The five-cycle lane has no spare stage, so every stage must carry
       its share
   * - Lane latency
     - exactly 5 cycles
     - The interpolator pairs results with position setup's output at a
       fixed offset
   * - First result after VERT acceptance
     - at most 12 cycles
     - Latency to the interpolator
   * - Wide line (64 results)
     - at most 64 / ``LANES`` + 0.67 cycles
     - Sustained rate of ``LANES`` components per cycle
   * - Static drop per rail
     - at most 3%
     - This block's share of the hierarchy's drop

Speed grades
------------

The block comes in two speed grades that share one footprint, so either
drops into the same slot of the GPU floorplan. The 1.1 GHz grade is a
layout of its own of the release 1.2 function (STATUS.OVERFLOW, ID
``0xA5A0_0202``), built for the faster part, whose raster engines run at
1.1 GHz at the same SS corner (0.63 V, 100 C).

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - 1.0 GHz grade
     - 1.1 GHz grade
   * - ``clk`` period (functional)
     - 1.0 ns
     - 0.909 ns
   * - ``pclk`` period, scan shift period
     - 5.0 ns, 10 ns
     - 5.0 ns, 10 ns
   * - Port budgets, uncertainty
     - as above
     - as above, in ns
   * - SRAM power in the static drop (``fakeram_256x64``, ``fakeram_256x128``)
     - 2.5 mW, 4.0 mW
     - 2.75 mW, 4.4 mW
   * - Power on the workload
     - no goal
     - at most 69.6 mW
   * - Standard-cell area without spares
     - no goal
     - at most 11,300 um2
   * - Hold buffers
     - no goal
     - at most 5,000
   * - Die area, outline, pins and pin order
     - the L above
     - those of the 1.0 GHz grade's release 1.2 layout

The port budgets stay in ns at 1.1 GHz, because the neighbours keep the
delays given above, and the shift mode keeps the same ns. With a 0.909 ns
period a 550 ps credit budget leaves about 280 ps inside the block, so the
ports still go straight into a register or come straight out of one.

The power goal is the 1.0 GHz hand-off's switching power (42.30 mW) at
1.1 GHz with 5% more energy per result (48.9 mW), its leakage (0.96 mW)
and the SRAM figures of the table (19.8 mW), 69.6 mW in all. Every other target of
*Implementation targets* holds for both grades. The lane stays exactly
five cycles and the first result at most 12 cycles, so the rate per cycle
is the same and the rate per second rises by a tenth.

Three-lane derivative
---------------------

The derivative is a second product of the same design with three lanes,
for the GPU parts whose raster engines want three components a cycle. It
has the release 1.2 function (STATUS.OVERFLOW), the same ports, clocks,
modes, port budgets and register map as the two-lane block, and runs at
1.0 GHz at SS. Its sources are the RTL with the function patch and the
derivative's own patch, which sets ``LANES`` to 3 and changes the
scheduler's issue as described below. Its sign-off configuration is
``fowey_asu_3lane``.

=======================  =====================  =====================
Item                     Two-lane block         Three-lane derivative
=======================  =====================  =====================
ID                       ``0xA5A0_0202``        ``0xA5A0_0203``
MODE reset               ``0x0000_0021``        ``0x0000_0031``
Results per beat         1 or 2                 1 to 3
Constant result outputs  words 2 and 3          word 3
Wide line (64 results)   32 cycles              22 cycles
=======================  =====================  =====================

MODE.ACTIVE_LANES resets to 3, so a part that never writes MODE runs on
every lane. ``res_data[127:96]``, ``res_mask[3]`` and ``res_first[3]`` are
always 0.

**Rate.** A beat never holds results of two primitives, so a wide line of
64 results takes at least 22 beats at three lanes, which is the rate of
the goal (at most 64 / 3 + 0.67 cycles). The first result stays at most 12
cycles after VERT acceptance and the lane exactly five cycles. A beat may
take components from up to three plane groups of four, across up to three
vertices of one primitive. While at least two vertices wait for the plane
fetch, a beat that would leave a lane idle waits one cycle for the next
group to land. The plane fetch reads one group a cycle, because a group
takes one row of each plane bank. The fetch sets the rate in that case, so
the wait costs no cycle, and a vertex that arrives alone is never held.

**Outline.** The derivative has an outline of its own, the same L with the
notch W/3 wide and H/2 tall at the northeast, in the two-lane outline's
aspect ratio (191.484 : 176.04). It is sized for 54% starting utilization
over the L from the derivative's netlist with scan flops, with H on a
0.54 um step (two rows, so that H/2 lies on the row grid) and W on a
0.162 um step (three sites, so that W/3 lies on the site grid). Pins keep
the block's edges and order, spread over the longer edges. The macro
columns, the channel between them and the scheduler's corner are those of
*Floorplan* below. The lanes are left to the placer, which puts lanes 0
and 2 in the southern band, lane 2 under the notch, and lane 1 north of
the band beside the plane column. Fencing the three lanes' registers side
by side in the band cost 109 ps of placed setup slack, because the lanes'
logic could not be fenced with them (see the release 1.4 record).

**Targets.** Every target of *Implementation targets* holds, with the
spare-cell plan of release 1.2 and the hand-off views of release 1.0.1.
The energy of a wide line, (power on the workload - 18 mW) x wide-line
cycles x 1 ns, is at most the two-lane hand-off's, (58.071 - 18) x 32.00 =
1,282.3 pJ. The 18 mW are the SRAM figures that sign-off adds to the
workload's power, a constant, which is left out so that a shorter line
gains no credit from it. The bounding box of the frozen outline below
becomes the derivative's die-area limit.

**RTL freeze.** The derivative's RTL is frozen at commit ``3400274``.
Its netlist with scan flops (67,826 cells from synthesis, 11,420.3 um2
of standard cells with every scan flop at its SDFH size, and 5,617.9 um2
of SRAM) gives the outline below at 53.95% starting utilization over the L.

=======================  ======================================
Figure                   Value
=======================  ======================================
L outline (W x H)        202.824 x 186.84 um
Notch corner             (135.216, 93.42) um
Notch (W x H)            67.608 x 93.42 um
L area                   31,579.7 um2
Bounding box             37,895.6 um2
=======================  ======================================

These figures stand in the derivative's floorplan settings as fixed
values. The floorplan check fails when a netlist takes more than 62% of
the L, as for the two-lane block. From this freeze on, every change of the derivative's RTL needs a
reason from a report, a review finding or a failing test.

**Change after the freeze: copies of the g0 select.** One change was
made, in ``three_lane/lanes_rtl_select_copy.patch``. The reason is the
sign-off comparison of the final netlist with the RTL (``rtl``), which
failed on the first full pass. At three lanes, ``issue_seq[0]``, the low
bit of the scheduler's g0 select, drove 28 loads after synthesis, so the
layout copied the register to keep each copy within the fan-out limit
of 24. With that one copy in the netlist, the comparison failed on
thousands of registers. The same layout with every other copy, and that
bit left uncopied, passed. Now the RTL holds three more registers,
``issue_low[2:0]``, which take the same value as ``issue_seq[0]`` on
every edge. They feed the g1 select, the g2 select and the lanes' entry
selects, and ``issue_seq[0]`` feeds the g0 select alone. After synthesis
none of the four drives more than 14 loads, so the layout copies none of
them, and the comparison passes. A single copy for both the g1 and g2
selects was tried first and failed the comparison, with the layout's
copies of the two registers and without them, so the trials do not say
what in the comparison these structures trip (see the release 1.4
record). The derivative's function, cycle counts and outline are those of
the freeze. Synthesis gives 68,204 cells, against 67,826 at the freeze
(54.0% of the L with scan flops).

Floorplan
---------

The outline is an L. Position setup sits in a notch at the northeast
corner, a third of the width and half of the height, and data flows from
west to east and from north to south. The four parent banks stand in a
column flush with the west edge, pins facing east, and the two plane
banks in a second column, pins facing east toward the scheduler and the
lanes. The delta unit, bank write logic, APB registers and slot counts
fill the channel between the columns. The scheduler sits at the L's inner
corner, where the descriptor pins on both notch edges meet. The lanes
stand side by side in the southern band, operands entering from the north
and results leaving to the south. The sizes are derived in *Implementation flow*
from the synthesized netlist with scan flops at 54% starting utilization
over the L's area.

Signals use M1 to M7, and power uses M8 and M9 over followpin rails on M1
and M2, with M5 straps over the SRAMs to reach their M4 supply pins.

RTL freeze
----------

The RTL is frozen at commit ``d3a9716`` with ``LANES`` = 2. Its netlist
with scan flops (55,164 cells from synthesis, 9,548 um2 of standard cells
with every scan flop at its SDFH size, and 5,618 um2 of SRAM) gives the
outline below at 54% starting utilization over the L.

=======================  ======================================
Figure                   Value
=======================  ======================================
L outline (W x H)        191.484 x 176.04 um
Notch corner             (127.656, 88.02) um
Notch (W x H)            63.828 x 88.02 um
L area                   28,090.7 um2
=======================  ======================================

These figures stand in the floorplan settings as fixed values, so that a
later netlist cannot move the outline. The floorplan stage prints the
current netlist's utilization over the L beside the 54% of the freeze, and
the floorplan check fails when a netlist takes more than 62%, which keeps
4 points below the placement density of 66% for the clock tree, timing
repair and hold buffers. The lanes that sum every term exactly (*Lane and
delta arithmetic*, Field) take about 5 points of the L more than the
netlist of the freeze. A netlist that no longer fits is a finding to fix
in the design or the flow, not a reason for a new outline.

From the freeze on, every change of the RTL needs a reason from a report,
a review finding or a failing test, and the commit that makes it names that
reason.

Power
-----

Static drop is at most 3% of the supply on each rail, with 2.5 mW for
each ``fakeram_256x64`` and 4 mW for each ``fakeram_256x128`` added to the
cells' power from the workload. In the GPU's hierarchy the drop of this
block adds to that of the levels above, so the 3% is this block's share.

Verification
------------

The Python model in ``model/`` is the reference for every bit, and the
testbench in ``tb/`` is written from this specification and *Fowey-ASU
interface*. Its runs are listed in ``tb/README.rst``, and each review item
names the run that covers it in *Design review*.
