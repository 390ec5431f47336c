# Fowey-ASU

Fowey-ASU is the attribute extrapolation stage of a GPU setup unit. For
every synthetic vertex of a widened line or a dilated triangle it computes
each attribute as a0 + u(a1 - a0) + v(a2 - a0) in FP32, with both products
and the addend in one fused sum and one rounding, bit-exact with the
project's Python model. It is one flat ASAP7 block with six SRAM macros,
built for 1.0 GHz at SS (0.63 V, 100 C), with two extrapolation lanes, and
in a 1.1 GHz speed grade of the same footprint, and as a three-lane
derivative in an outline of its own.

<img src="doc/layout.png" alt="Routed layout of fowey_asu" width="320">

**Release 1.4** adds the three-lane derivative, `fowey_asu_3lane`
(`signoff/fowey_asu_3lane.toml`, limits locked, with the die-area goal of
at most 37,896 um2): the release 1.2 function with three lanes at
1.0 GHz, a wide line of 64 results in 22 cycles, in the outline frozen at
its RTL freeze (202.824 x 186.84 um, notch corner (135.216, 93.42) um).
Its sources are the RTL with `eco/*.patch` and `three_lane/*.patch`; its
settings are `flow/settings_3lane.tcl`, its build folder `build/3lane/`
(`make VARIANT=3lane`). **Its hand-off is `build/3lane/flow/` with views
in `build/3lane/views/`** (*Integration notes*, Three-lane derivative).
**Release 1.4 is commit `a04ba8b`**, which adds the twenty-fourth run's
record for the derivative to `runs/signoff.csv`; the three released
configurations keep their layouts and release 1.3's DEF hashes
(`2f4b59c0`, `fb197ab3`, `76aa4da9`), and the derivative's is
`6038568d`.

The derivative's first full pass failed sign-off's `rtl` comparison. The
cause was narrowed by running the check alone on each layout stage and on
the clone stage with registers left uncloned: the layout's copy of one
register, `u_scheduler.issue_seq[0]` (the scheduler's g0 select bit, 28
loads at three lanes against the fan-out limit of 24), brought it in,
while the synthesized netlist, the lane count alone and every other copy
passed. The one RTL change after the freeze,
`three_lane/lanes_rtl_select_copy.patch`, makes three copies of that bit
in the RTL for the g1, g2 and lane entry selects, so that none of the four
drives more than 14 loads and the layout copies none; `rtl` then passed
(7 of 7, 4 of 44,420 points on random cycles, as on the base). The flow
also finds an SI copy buffer by its instance when a register is cloned
again after the clock tree. `runs/release_1_4.rst` is the record: the
trials, the fix, the class tables and the figures.

**Twenty-fourth run** (record run of the derivative, DEF `6038568d`):
SIGNOFF PASS, 29 passed, `record` written, goals 4 of 4 (`die_area_um2`
37,896, `wide_line_rate_excess` 0.667, first result 12 cycles, energy
1,076.0 pJ), and every own check of the derivative passed. **Twenty-fifth run:** a
plain `make signoff` on a clean checkout of `a04ba8b` ended in SIGNOFF
PASS for all four configurations, each with `record` passing (20 of 20
for the three released ones, 21 of 21 for the derivative), every own
check of the four layouts passed, the layouts rebuilt with the four DEF
hashes above, and `make signoff` exited 0. `signoff run ... --release` then passed on that build for `fowey_asu` (faults 8 of 8, record 20 of 20) and `fowey_asu_3lane` (faults 8 of 8, record 21 of 21) with nothing open; the ECO's and the grade's release runs were running when this was written (see the release record). The commits after
`a04ba8b` change records and documents only. `runs/release_1_4.rst`
(Release) gives the runs' lines.

<img src="doc/layout_3lane.png" alt="Routed layout of the three-lane derivative" width="320">

**Release 1.3** is commit `66b4343`, which holds the twentieth sign-off
run's record in `runs/signoff.csv` for three configurations. It adds the
1.1 GHz speed grade, `fowey_asu_1100` (`signoff/fowey_asu_1100.toml`): a
fresh layout of the release 1.2 function, synthesized and laid out for
`clk` at 0.909 ns, in the outline, pins and pin order of the 1.2 hand-off,
which a `[frozen]` table and an abstract comparison hold. The grade has one
RTL change of its own, `grade_1100/overflow_event.patch`, which registers
each lane's FIFO write and exponent before the overflow compare; its
settings are `flow/settings_1100.tcl` and its build folder `build/g1100/`.
**The grade's hand-off is `build/g1100/flow/` with views in
`build/g1100/views/`**; the 1.0 GHz grade's hand-off stays the 1.2 ECO's
layout. The function bench's overflow run now counts from measured `pclk`
edges, so it passes at 1.0 and 0.909 ns. The 1.2 base and ECO rebuild with
release 1.2's final DEF hashes. `make signoff` with `--record` on a clean
checkout of `f4a2465` ended in SIGNOFF PASS for the base and the ECO; the
grade's run was stopped by the kernel for want of memory and passed when
run again on the same build (twentieth run). Its record was committed as
`66b4343`, which also makes `make signoff` sign off the grade after the
other two. On a clean checkout of `66b4343`, a plain `make signoff` ended
in SIGNOFF PASS for the base and the ECO with `record` passing and every
own check of the three layouts passing; the grade's sign-off, stopped for
want of memory beside two release runs, passed with `record` when run
again on the same build (twenty-first run). `signoff run ... --release`
then passed on that build for all three configurations with nothing
open. `runs/release_1_3.rst` gives
the path class tables before and after, the trials, and the grade's
figures, which the table below gives beside the 1.0 GHz grade's.

**Release 1.2** is commit `ff7584b`, which holds the eighteenth sign-off
run's record in `runs/signoff.csv` for both configurations. It adds thirty
spare cell clusters to the base layers and makes a change of function in
metal only: STATUS.OVERFLOW (bit 6, RW1C) and ID `0xA5A0_0202`
(*Fowey-ASU interface*, Registers). The RTL, testbench and test cases of
the base stay as in 1.1; the change stands as patches in `eco/`, which
`make` applies to a copy, and the metal-only ECO stage maps it onto the
spares of the base's routed database and routes its 130 nets with every
other net held. The base signs off as `fowey_asu`
(`signoff/fowey_asu.toml`) and the ECO as `fowey_asu_eco`
(`signoff/fowey_asu_eco.toml`, with a `[frozen]` table against the base).
**The hand-off is the ECO's layout** (`build/metal_eco/`, views in
`build/metal_eco/views/`). `make signoff` with `--record` on a clean
checkout of `5573031` ended in SIGNOFF PASS for both (eighteenth run), its
record was committed as `ff7584b`, and on a clean checkout of `ff7584b` a
plain `make signoff` ended in SIGNOFF PASS for both with `record` passing
and every own check passing on both layouts (nineteenth run), and
`signoff run ... --release` then passed on the same build for both
configurations with nothing open. The commits after `ff7584b` move two
router commands of the ECO stage into the layout tool hooks (same
commands), correct two record scripts and add records and documents; no
clean run of them was made. `runs/release_1_2.rst` gives the spare plan,
the patch, the layer comparison, the touched paths and power by class;
the figures in the table below are the nineteenth run's base layout, with
the ECO's where it differs. The tools and the step each runs are listed
in `tools/README.rst`.

**Release 1.1** is commit `af3e4d4`, which holds the sixteenth sign-off
run's record in `runs/signoff.csv`. It changes no RTL, no timing target and no
constraint, and it takes four fifths of release 1.0.1's hold buffers out
of the layout at their cause: the scan chains are stitched again in clock
tree order once the tree is built, so neighbours in a chain share a clock
leaf, and each SRAM is clocked from two tree levels above its nearest
register leaf, ahead of the registers that feed it. The routed ECO takes
its hold margin per corner from the measured difference between the
flow's and sign-off's hold slack. `make signoff` with `--record` on a clean
checkout of `62b6eec` ended in SIGNOFF PASS with every own check passing
(sixteenth run), its record was committed as `af3e4d4`, and on a clean
checkout of `af3e4d4` a plain `make signoff` ended in SIGNOFF PASS with
`record` passing and every own check passing (seventeenth run), and
`signoff run signoff/fowey_asu.toml --release` then passed on the same
build with nothing open. `runs/release_1_1.rst` records the measurements on
release 1.0.1 that led to these changes (power by class, every scan SI
hold path split into its parts, the flow's hold slack against sign-off's),
the trials, and the figures before and after. The figures below come from
the sixteenth run. The testbench and test cases are those that the
sign-off lock holds.

**Release 1.0.1** is commit `375075a`. It was made as the release
procedure in `doc/flow.rst` (Releasing the block) gives: `make signoff`
with `--record` on a clean checkout of `757b0a5` ended in SIGNOFF PASS
with every own check passing (fourteenth sign-off run), its record was
committed as `375075a`, and on a clean checkout of `375075a` a plain
`make signoff` ended in SIGNOFF PASS with `record` passing and every own
check passing (fifteenth run), and `signoff run signoff/fowey_asu.toml
--release` then passed on the same build with nothing open.
`runs/release_1_0_1.rst` records the runs and what changed from 1.0: SDC
views that read without the budget procedures, a timing netlist beside the
physical one, no shape outside the L, pin cut-outs in the abstract with a
top-level routing trial, read-backs of the GDS and of the timing views
against flat timing, and DRC over more of the die. `doc/integration.rst` tells the top team how to
place, connect and time the block, and `tools/README.rst` lists the tools
and the step each runs.

**Release 1.0** is commit `67b5774`. A clean `make signoff` of that commit
fails on sign-off's `record` check, because its `runs/signoff.csv` still
holds the tenth run's figures; the thirteenth run's record that matches
its layout was committed afterwards in `d17e970`. The commits from
`d17e970` to `9f9d4f9` change only records and documents, so a clean
`make signoff` of any of them should repeat release 1.0's figures with
`record` passing; that run was not made.

**RTL freeze.** The RTL is frozen at commit `d3a9716`, with two lanes. The
frozen netlist with scan flops (55,164 cells) at 54% starting utilization
gives an L outline of 191.484 x 176.04 um with the notch corner at
(127.656, 88.02) um, so the notch is 63.828 x 88.02 um. These figures
stand in the floorplan settings, and the locked limits bound the die area
to the L's bounding box (33,709 um2). From the freeze on, every RTL change
needs a reason from a report, a review finding or a failing test.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup slack at SS, functional mode | at least 0, with the 50 ps repair margin kept | +62.6 ps base, +41.1 ps ECO (1.1: +68.2 ps) | met |
| Hold slack at SS, TT and FF, both modes | at least 0 | base +10.6 ps worst (FF), +16.8 at TT, +31.5 at SS; ECO +9.4, +15.2, +29.2 ps | met |
| Port registers from the mean clock arrival | 50 ps | 22.4 ps at SS (sign-off clocks check) | met |
| Slew, capacitance, fanout | Liberty and SDC limits | worst slew 318.7 ps against 320 ps | met |
| Static IR drop per rail | 3% | 1.67% on VSS, 1.24% on VDD | met |
| DRC | no class beyond a stock block's | none, in the sign-off run and twelve further draws (217 of the L's 306 windows) | met |
| LVS, routing, grid, crossings | clean | clean | met |
| Equivalence | proved | final netlist against the synthesized one, and against the RTL (4 of 13,182 register points on random runs, no difference) | met |
| Die area | at most 33,709 um2, the frozen L's bounding box | 33,709 um2 | met |
| Hold buffers (release 1.1) | at most 5,000 (`make cell-census`) | 1,967, against 9,961 in release 1.0.1 | met |
| Cell area (release 1.1) | at most 10,450 um2 | 10,272 um2, against 10,778 um2 | met |
| Power (release 1.1) | below release 1.0.1's 58.030 mW | 58.0296 mW, against 58.0304 mW | met, by 0.8 uW |
| Spare cells (release 1.2) | every site within 25 um of a complete cluster, at most 2% of cell area and 0.1 mW | 30 of 30 clusters, farthest site 22.05 um, 480 cells 0.56%, 0.001 mW | met |
| Hold buffers, cell area without spares (release 1.2) | at most 5,000; at most 10,450 um2 | 2,087; 10,273 um2 | met |
| Metal-only ECO (release 1.2) | `frozen` against the base, `nets_rerouted` within the patch's 130 | 0 cells added, removed, moved or resized; 130 nets | met |
| Cells | about 50,000 (ceiling 100,000) | 55,158 synthesized, 61,392 after layout | met |
| Utilization over the L | 54% starting | 54.0% from the netlist | met |
| Wide line | 64 / LANES + 0.67 cycles | 32.00 cycles at two lanes | met |
| First result after VERT | 12 cycles | 12 cycles | met |
| Lane latency | exactly 5 cycles | 5 (lane unit testbench) | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches | met |
| SLVT share | at most 32% of cells | 10.2% | met |
| Flop fanout after cloning | at most 24, with equivalence | 24 | met |
| Lane stage balance | within 60 ps | 31.3 ps on both layouts (1.1: 24.9 ps) | met |
| Scan shift through every chain | all 16 | 16 of 16, 12,881 flops (ECO 12,885) | met |
| No unknown control output after reset | none | none on the RTL and the netlist | met |
| No SRAM access in a core reset | none | none in 18 runs of the RTL and both netlists | met |
| Hand-off views | read back against the specification | views, GDS, timing views within 2.7 ps of flat timing, top-level route to every pin with no marker | met |

The 1.1 GHz grade (`fowey_asu_1100`, twentieth run; targets of *Fowey-ASU
specification*, Speed grades):

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup slack at SS, functional, at 0.909 ns | at least 0, with the 50 ps repair margin kept | +31.1 ps (delta unit) | met |
| Hold slack at SS, TT and FF, both modes | at least 0 | +6.1 ps at FF, +13.6 at TT, +19.7 at SS | met |
| Power on the workload | at most 65.9 mW | 64.377 mW | met |
| Static IR drop per rail | 3% | 1.54% | met |
| SLVT share | at most 32% | 15.7% | met |
| Flop fanout after cloning | at most 24, with equivalence | 24 | met |
| Lane stage balance | within 60 ps | 27.6 ps | met |
| Hold buffers | at most 5,000 | 1,494 | met |
| Cell area without spares | at most 11,300 um2 | 10,393.2 um2 | met |
| Spare cells | as in 1.2 | 30 of 30 clusters, farthest site 22.05 um, 0.56% of area, 0.001 mW | met |
| Footprint | `frozen` against the 1.2 hand-off, same abstract | outline, pins, pin order, ports unchanged; 666 pins and 682 pin shapes equal (`make VARIANT=g1100 check-footprint`) | met |
| Slew | 320 ps | 279.8 ps at SS | met |
| Lane latency, first result, wide line | 5 cycles, at most 12, at most 32.67 | 5, 12, 32.00 | met |
| Mutants, coverage | 85% and 70% control; 90% | 96.7% and 95.0%; 99.7% lines, 99.5% branches | met |
| Scan shift, unknown outputs, SRAM reset, views, timing views, top trial | as for the 1.0 GHz grade | all passed | met |

The three-lane derivative (`fowey_asu_3lane`, twenty-fourth run; targets
of *Fowey-ASU specification*, Three-lane derivative):

| Target | Limit | Measured | State |
|---|---|---|---|
| Sign-off | SIGNOFF PASS with `record` | SIGNOFF PASS, 29 passed, record written | met |
| Setup slack at SS, functional | at least 0, every class above the 50 ps repair margin | +86.4 ps; routed class table worst +79.1 ps (delta unit) | met |
| Hold slack at SS, TT and FF, both modes | at least 0 | +28.9 ps at SS, +16.1 at TT, +9.3 at FF | met |
| Die area | at most 37,896 um2 | 37,895.6 um2 | met |
| Wide line, first result, lane latency | at most 22.0 cycles (64 / 3 + 0.67), at most 12, exactly 5 | 22.00, 12, 5 | met |
| Energy per wide line | at most 1,282.3 pJ | 1,076.0 pJ ((66.908 - 18) mW x 22.00) | met |
| Static IR drop per rail | 3% | 1.61% (VSS), 1.52% (VDD) | met |
| SLVT share | at most 32% | 12.7% | met |
| Flop fanout after cloning | at most 24, with equivalence | 24 | met |
| Lane stage balance | within 60 ps | 35.5 ps | met |
| Hold buffers | at most 5,000 | 2,356 (`make VARIANT=3lane cell-census`) | met |
| Spare cells | as in 1.2 | 30 of 30 clusters, farthest site 23.28 um, 0.47% of area | met |
| Mutants, coverage | 85% and 70% control; 90% | 96.7% and 95.0%; 99.7% lines, 99.8% branches | met |
| Scan shift, unknown outputs, SRAM reset, views, GDS, timing views, top trial | as for the two-lane block | all passed (16 chains, 14,214 flops) | met |
| Cells | ceiling 100,000 | 68,198 synthesized, 75,871 placed | met |

The pending list is `tb/pending`, beside the testbench that the sign-off lock holds, and it is empty.

### Open items and known weaknesses

* Three-lane derivative, `rtl`: what the layout's copy of
  `issue_seq[0]` trips inside sign-off's comparison is not known; copies
  of `issue_seq[1]`, `[2]` and 270 other registers pass, and one RTL copy
  shared by the g1 and g2 selects failed. The fix keeps every copy of the
  g0 select bit in the RTL; a later change around the scheduler's selects
  may trip the check again.
* Three-lane derivative, DRC: the derivative's sign-off draws cover 84 of
  its L's 306 windows (`runs/drc_windows_1_4_3lane.txt`), with no marker
  beyond the stock rules; of the 222 never drawn, 48 lie at least half
  over an SRAM (the parent column at the west edge and the plane column),
  32 on the south and north edge rows, 33 in the band under the notch, 8
  along the notch's west edge and the rest over the standard cells. No
  seed was added in this release.
* Three-lane derivative, floorplan: the placer put lane 1 north of the
  southern band, beside the plane column, instead of side by side with
  the other two. Fencing the lanes' registers in the band (trial t1) cost
  109 ps of placed slack, because synthesis leaves the lanes' logic
  unnamed and only the registers could be fenced, so the trial was not
  taken.
* Three-lane derivative, scheduler: the issue waits a cycle only while two
  or more vertices wait for the plane fetch, because an unbounded wait
  broke the `errors` run, which counts on single vertices leaving one a
  beat. The bench's random and backpressure runs changed their cycle
  counts with the new issue (random seed 1 from 16,699 to 17,144 cycles);
  they measure no rate, and the workload stays at 22.00 cycles a line. No
  proof shows the patched scheduler at two lanes equal to the released
  one; the two-lane configurations never apply it. Two mutants of the
  delta unit survive, #25 and #98, in unchanged code.
* DRC on the 1.2 hand-off: five further draws (seeds 18 to 22) added 9,
  9, 5, 2 and 3 windows, so 211 of the L's 306 windows have been drawn
  on that layout (`runs/drc_windows_1_4_handoff.txt`), with no marker
  beyond the stock rules. Sign-off draws a fifth of the die's windows a
  run and favours windows that hold more wiring, so windows over the SRAMs
  and at the die's edges come up rarely: of the 95 never drawn, 58 lie on
  the parent and plane SRAM columns, 16 along the notch's west edge, 9 at
  the southeast corner and 12 on the south and north edge rows between the
  columns.
* Release 1.3, DRC: five further sign-off draws (seeds 13 to 17) on the
  1.2 hand-off's layout and its sign-off draw cover 183 of the L's 306
  windows on that layout (`runs/drc_windows_1_2_handoff.txt`), and the
  grade's sign-off draw with one further seed covers 112
  (`runs/drc_windows_1_3_grade.txt`), with no marker beyond the stock
  rules. About 40 further seeds were asked for on each layout: a draw took
  25 to 40 minutes beside the sign-off runs, and draws beside three
  sign-off runs ran the machine out of memory. With release 1.1's draws on
  its own layout, 74 windows have never been drawn on any layout, most of
  them over the SRAMs and on the die's corners and edge rows.
* Release 1.3, grade timing: the delta unit (+26.9 ps in the flow,
  +31.1 ps at sign-off), `res_ready` (+45.4 ps) and the SRAM inputs
  (+49.4 ps) stay below the flow's 50 ps repair margin, above zero. Feeding
  the SRAMs one tree level later cost 336 hold buffers on their inputs and
  19 ps of their setup slack, so the feed stays two levels up.
* Release 1.3, bench: the testbench rounds the half period to 1 ps, so the
  grade's runs clock `clk` at 0.910 ns; the overflow run's reference rests
  on a status round trip of three `pclk` cycles (periods below about
  1.67 ns). At 0.909 ns one more branch of the delta unit
  (`asu_delta.sv` line 485) goes uncovered.
* Release 1.3, twentieth run: three sign-off runs side by side with DRC
  draws beside them ran out of memory and the grade's run was stopped;
  it was run again on the same build. `make signoff` now signs off the
  grade after the two 1.0 GHz layouts.
* Release 1.2: power is 58.050 mW on the base and 58.071 mW on the ECO,
  20 uW above 1.1's, within the clock network's spread between layouts.
  The ECO's setup slack at SS is +41.1 ps, on the overflow bit's event
  register.

* One mutant of the delta unit survives every test. It reads the
  one-below compare as 0, which changes no start while the scheduler puts
  one tag in use a cycle (see *Fowey-ASU microarchitecture*, Delta unit
  testbench). A second survivor of sign-off's draw, which treats a restart
  for the current pass as one for another primitive, is killed by the
  delta unit testbench.
* Three lines of the delta unit, a restart of the current pass after its
  pair 0 has left, are not reached by the block testbench. The delta unit
  testbench drives that branch in a directed case, which fails when the
  branch is not taken.
* The equivalence tool gave no verdict on the placed, cloned netlist within
  an hour. The cloned netlist rests on sign-off's proof against the
  synthesized netlist, and the synthesized netlist on the project's proof
  against the RTL, which continuous integration runs.
* The fakeram macros have typical Liberty only, so paths through them are
  estimates with a 10% derate, and their power is what Liberty states.
* The router's in-flow count shows 260 markers where the descriptor pins
  meet the notch, which it models as an obstruction. They vanish when the
  notch is filled (see the notch marker record), sign-off finds none, and
  the top-level trial with a stand-in abutting the notch finds none. The
  stand-in has no obstructions of its own.
* Sign-off's DRC draws a fifth of the die's windows a run. With twelve
  further draws on release 1.1's layout, 217 of the L's 306 windows
  (70.9%) have been checked; the rest, most of them over the SRAMs and
  15 of the 34 edge-row windows among them, have not.
* A top must time the views with three adjustments that *Integration
  notes* (Timing views against flat timing) gives: the reference
  register's arrival, the output paths' clock reconvergence credit, and the
  reset bounds shortened by the synchronizer insertion. The comparison
  uses the layout tool's timer and extraction, at SS and FF in functional
  mode only.
* Sign-off's RTL comparison found differences on the parent banks' write
  data in cycle 0 in the fifth, sixth and eighth runs. No SRAM is enabled
  in a core reset or the cycle it ends on any design or start state (see
  the SRAM reset record); the differences are traced to register copies
  that started apart before the reset acted, in layouts that are no longer
  kept.
* Power is 0.8 uW below release 1.0.1's, well inside the spread of the
  clock network between trial layouts (0.14 mW). The hold buffers drew
  0.7% of the power, and the scan SI wires that they isolated now load the
  registers' outputs (see the release 1.1 record).
* The worst slew, 318.7 ps on a register clone's SE pin against the
  320 ps limit, has 1.3 ps to spare.
* The clock tree stage's setup repair can add a load to a register's
  output after cloning. On one trial layout a register went to 25 loads,
  which the fan-out check caught; the release layout's largest is 24.

## Running it

You need the tools that `tools/README.rst` lists for synthesis, layout,
simulation and equivalence, with OpenROAD and KLayout for pictures and the
GDS merge, Verilator, Python 3 with pytest and numpy, and the `signoff`
command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make check` | The test command, run by continuous integration: model tests, unit testbenches, sign-off's lock, design, bench, coverage and mutant checks on the RTL of each delivered configuration (`make test-bench` for the base, `make eco-bench` for the 1.0 GHz hand-off, `make grade-bench` for the 1.1 GHz grade, `make derivative-bench` for the three-lane derivative), the base's flow through detailed placement, the floorplan check, equivalence of the synthesized netlist and sign-off's early checks |
| `make place` | Synthesis to detailed placement |
| `make eco` | The clock tree, routing and the ECO stage on the routed database |
| `make views` | GDS, LEF, Liberty, timing and physical netlists, SPEF and SDC in `build/views/`, read back against the specification |
| `make signoff` | Every stage to GDS and the views of the four layouts, then the full sign-off and the own checks of each, at most two sign-off runs at a time |
| `make own-checks` | The project's own checks: scan shift, unknown outputs, SRAM reset, Vt mix, flop fanout, lane balance, views, GDS, timing views against flat timing, top-level routing trial |
| `make drc-draws` | Sign-off's DRC with each seed in `DRC_SEEDS`, and the windows that all runs drew |
| `make records` | The records of the final database, after sign-off has judged it: cells by role, power by class, scan SI hold paths, the flow's hold slack against sign-off's, cloning, lane balance, notch markers, integration figures |
| `make VARIANT=g1100 TARGET` | The same on the 1.1 GHz grade: its sources, synthesis, layout stages, views, own checks and faults in `build/g1100/`, and `check-footprint` |
| `make VARIANT=3lane TARGET` | The same on the three-lane derivative, in `build/3lane/` |
| `make derivative-source`, `make derivative-bench` | The derivative's sources with `eco/*.patch` and `three_lane/*.patch` applied, and sign-off's RTL checks on them |
| `make rtl-trials` | Sign-off's `rtl` check alone on each layout stage of the derivative's first layout and on its clone stage with registers left uncloned (`runs/release_1_4.rst`) |
| `make VARIANT=g1100 timing-classes CLASS_STAGE=cts` | Worst setup slack at SS of each path class on a stage's database |
| `make VARIANT=eco TARGET` | An own check, fault, record, the GDS or the views on the metal-only ECO of release 1.2 instead of the base layout (see `doc/checks.rst`) |
| `make eco-source`, `make eco-synth`, `make eco-equiv-synth`, `make eco-bench` | The sources with `eco/*.patch` applied, their synthesis, its equivalence with them, and sign-off's RTL checks on them |

`build/` may be a link to a fast disk. Continuous integration runs
`.ci/run`, which installs the Python packages and runs `make check`.
Each sign-off group of `make check` fails on a verdict of FAIL or ERROR,
and its verdict is printed again before the count of groups. A bench run
that the pending list holds open is printed as open, but coverage and
mutants need every bench run to pass, so they fail while it stays open.
On four cores `make check` takes about 16 minutes from an empty `build/`,
with a peak of 3.2 GB, while coverage and mutants stop at the failing bench
run. With every bench run passing, each RTL sign-off run takes 5 to 7
minutes, so the whole run takes about half an hour.

## Documents

| Document | Contents |
|---|---|
| `doc/specification.rst` | Data flow, memories, clocks, targets, floorplan |
| `doc/interface.rst` | Ports, descriptors, registers, ordering, resets |
| `doc/arithmetic.rst` | The exact result of every word |
| `doc/microarchitecture.rst`, `doc/lane.rst`, `doc/parent_buffer.rst`, `doc/registers.rst` | The units |
| `doc/design_review.rst` | Review findings and the runs that cover them |
| `doc/flow.rst`, `doc/checks.rst` | Layout flow and own checks |
| `doc/integration.rst` | Hand-off views and integration notes |
| `runs/` | Run table and records |
| `tools/README.rst` | Tools, versions and the steps each one runs |
