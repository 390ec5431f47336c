# Fowey-ASU

Fowey-ASU is the attribute extrapolation stage of a GPU setup unit. For
every synthetic vertex of a widened line or a dilated triangle it computes
each attribute as a0 + u(a1 - a0) + v(a2 - a0) in FP32, with both products
and the addend in one fused sum and one rounding, bit-exact with the
project's Python model, so every result is the correctly rounded sum. It
is one flat ASAP7 block with six SRAM macros,
built for 1.0 GHz at SS (0.63 V, 100 C), with two extrapolation lanes, and
in a 1.1 GHz speed grade of the same footprint, and as a three-lane
derivative in an outline of its own.

<img src="doc/layout.png" alt="Routed layout of fowey_asu" width="320">

**Release 1.5** repairs three defects seen at the ports of every
configuration and lays every configuration out again. The lanes now sum
both products and the addend exactly in a 152-bit field and round once,
so every result is the correctly rounded sum (*Lane and delta
arithmetic*, Lane result). The parent buffer yields the banks to the delta
unit and the a0 fetch under back-to-back writes, with `pw_ready` low for
at most 15 cycles in a row. The APB copies of IDLE and the counters read 0
from the first `pclk` cycle of a core reset. `runs/release_1_5.rst` is
the record: causes, fixes, tests before and after, the lane's placement
trials and the sign-off runs.

The figures below come from the thirtieth run, a plain `make signoff` on
a clean checkout of `1ce79d9` with an empty build folder;
`runs/release_1_5.rst` (Thirtieth run) gives its lines. The commits after
it change records, documents and the memory of a lane in `make signoff`'s
schedule, none of which the layouts or the sign-off read.
**Sign-off state:** every configuration signs off, with every own check
passing and `make signoff` exiting 0: the base (SIGNOFF PASS, 30 passed,
DEF `89cade09`), the 1.0 GHz hand-off (SIGNOFF PASS, 31 passed, `frozen` 5
of 5, DEF `0c2a8570`, routed on the base layout), the 1.1 GHz grade
(SIGNOFF PASS, 31 passed, goals 4 of 4 with 67.822 mW against 69.6 mW,
DEF `a0fb0e41`) and the three-lane derivative (SIGNOFF PASS, 30 passed,
goals 4 of 4 with 1,193.9 pJ a wide line against 1,282.3 pJ, DEF
`e82f5aff`). No `--release` run was made for this release.

## Configurations

| Configuration | Sign-off | Sources | Layout | Hand-off |
|---|---|---|---|---|
| Base, 1.0 GHz | `signoff/fowey_asu.toml` | `rtl/` | `build/flow/` | none; its ID reads 0xA5A0_0102 and it has no STATUS.OVERFLOW |
| 1.0 GHz hand-off | `signoff/fowey_asu_eco.toml` | `rtl/` with `eco/*.patch` | the base's routed layout with a metal-only ECO on its spare cells, `build/metal_eco/` | `build/metal_eco/views/` |
| 1.1 GHz grade | `signoff/fowey_asu_1100.toml` | with `eco/*.patch` and `grade_1100/*.patch` | its own layout in the hand-off's outline, pins and pin order, `build/g1100/flow/` | `build/g1100/views/` |
| Three lanes, 1.0 GHz | `signoff/fowey_asu_3lane.toml` | with `eco/*.patch` and `three_lane/*.patch` | its own layout in its own frozen outline, `build/3lane/flow/` | `build/3lane/views/` |

The two-lane outline is the L frozen at the RTL freeze, 191.484 x 176.04 um
with the notch corner at (127.656, 88.02) um (die area 33,709 um2), and
the derivative's is 202.824 x 186.84 um with the corner at (135.216,
93.42) um (37,895.6 um2). *Integration notes* tells the views apart.

<img src="doc/layout_1100.png" alt="Routed layout of the 1.1 GHz grade" width="320"> <img src="doc/layout_3lane.png" alt="Routed layout of the three-lane derivative" width="320">

## Figures

| Target | Limit | Base | 1.0 GHz hand-off | 1.1 GHz grade | Three lanes |
|---|---|---|---|---|---|
| Sign-off | SIGNOFF PASS | PASS, 30 passed | PASS, 31 passed | PASS, 31 passed | PASS, 30 passed |
| Setup slack at SS, functional | at least 0 | +66.3 ps | +20.7 ps | +19.0 ps at 0.909 ns | +76.1 ps |
| Hold slack, worst corner and mode | at least 0 | +11.0 ps | +9.6 ps | +8.8 ps | +8.6 ps |
| Power on the workload | grade at most 69.6 mW; three lanes at most 1,282.3 pJ a line | 61.239 mW | 61.259 mW | 67.822 mW | 72.269 mW, 1,193.9 pJ a line |
| Static IR drop | 3% | 1.94% | 1.94% | 1.94% | 1.59% |
| Die area | 33,709 um2; 37,896 um2 | 33,709 um2 | 33,709 um2 | 33,709 um2 | 37,895.6 um2 |
| Cells, synthesized and placed | ceiling 100,000 | 65,139; 72,744 | 65,428; 72,744 | 65,677; 74,178 | 84,505; 91,723 |
| Standard-cell area | | 11,761 um2 | 11,761 um2 | 11,918 um2 | 14,531 um2 |
| Utilization over the L, from the netlist | at most 62% | 58.7% | 58.7% | 58.9% | 60.7% |
| Wide line, first result | 64 / lanes + 0.67 cycles; 12 cycles | 32.00; 12 | 32.00; 12 | 32.00; 12 | 22.00; 12 |
| Lane stage balance | 60 ps | 28.2 ps | 23.2 ps | 34.1 ps | 21.3 ps |
| Flop fan-out after cloning | 24, with equivalence | 24 | 24 | 24 | 24 |
| SLVT share | 32% | 12.7% | 12.7% | 16.3% | 12.9% |
| Spare cells | 30 clusters, every site within 25 um | 30 of 30, 22.05 um | 30 of 30 | 30 of 30, 22.03 um | 30 of 30, 23.39 um |
| Metal-only ECO | `nets_rerouted` at most 130, `frozen` | | 130 nets, `frozen` 5 of 5 | | |
| Mutants, control mutants, line coverage | 85%, 70%, 90% | 96.7%, 90.0%, 99.7% | 96.7%, 90.0% | 96.7%, 90.0% | 96.7%, 90.0% |
| Scan shift, unknown outputs, SRAM reset, views, GDS, timing views, top trial | all pass | all pass (16 chains, 13,198 flops) | all pass (13,202 flops) | all pass (13,219 flops) | all pass (16 chains, 14,687 flops) |

## Open items and known weaknesses

* `make signoff` with one lane, as a machine with less than 42 GB of
  available memory runs it, was not run; its memory figure comes from the
  largest sign-off run of the thirtieth run (20.9 GB), and its time is
  not known.
* Lane arithmetic: the model's procedure was compared with the exact,
  correctly rounded sum on random operands and on operands built for
  exact cancellations, ties and far terms (`tests/test_model.py`, the
  `cancel` class of `tests/lane/lane_random_vectors.py`), and the RTL with
  the model on the vector files of the release record. Equality with the
  correctly rounded sum rests on those runs and on the argument of *Lane
  and delta arithmetic*, Term places; no formal proof was made. Verilator
  was not run on the current lane.
* Floorplan: the exact lanes take 58.7% of the two-lane L from the
  netlist (60.7% on the derivative's), against 54% at the freeze. The
  outlines stay as frozen, and the floorplan check's ceiling for a
  netlist moved from 55% to 62%, so less room is left for later changes.
* Lane stage balance after layout rests on synthesis, which builds the adds of stage 3 as ripple chains and fills every spare picosecond with area; the spreads of this release lie between 23 and 34.1 ps against 60 ps.
* Parent writes: `pw_ready` is low for at most 15 cycles in a row unless a
  held beat fills the input buffer, by the counter in the parent buffer;
  the parent write test checks it on five lines, and the locked bench's
  random runs were not measured again after the limit took in
  `write_hold`. A read refused by a write waits up to 4 cycles right after
  the limit releases.
* STATUS.IDLE reads 0 in the first status transfer after a core reset,
  because that transfer carries the scheduler's idle flag before it leaves
  its reset value (*Registers and clock crossing*, Core reset alone).
* Three-lane derivative, scheduler: no proof shows the patched scheduler at two lanes equal to the
  released one; the two-lane configurations never apply it. Direct runs
  of the parent write test at three lanes showed unknown values in the
  lane selection (`from_g2` reading group data never loaded), which
  sign-off's bench does not see.
* Three-lane derivative, `rtl`: what a layout copy of
  `u_scheduler.issue_seq[0]` trips inside sign-off's comparison is not
  known; the RTL keeps three copies of that bit so that the layout copies
  none (`runs/release_1_4.rst`).
* Mutants: two mutants of the delta unit survive, 24 and 98 of sign-off's
  draw, in code this release did not change. Three lines of the delta
  unit are reached only by its unit testbench.
* DRC: each layout's DRC rests on its own sign-off draw, a fifth of the
  L's windows; no further seeds were drawn on the layouts of this release.
* The equivalence tool gave no verdict on the placed, cloned netlist
  within an hour in earlier releases; the cloned netlist rests on
  sign-off's proof against the synthesized netlist, and that on the
  project's proof against the RTL, which continuous integration runs.
* The fakeram macros have typical Liberty only, so paths through them
  are estimates with a 10% derate, and their power is what Liberty and
  the limits state.
* The router's in-flow count shows 260 markers where the descriptor pins
  meet the notch, which it models as an obstruction; sign-off finds none.
  The top-level trial's stand-in has no obstructions of its own.
* The 1.1 GHz grade's testbench rounds the half period to 1 ps, so its
  runs clock `clk` at 0.910 ns.

## Releases

| Release | Commit | Record |
|---|---|---|
| 1.0, first hand-off | `67b5774` | `runs/release_1_0.rst` |
| 1.0.1, hand-off views | `375075a` | `runs/release_1_0_1.rst` |
| 1.1, hold buffers | `af3e4d4` | `runs/release_1_1.rst` |
| 1.2, spare cells and the metal-only ECO | `ff7584b` | `runs/release_1_2.rst` |
| 1.3, 1.1 GHz grade | `66b4343` | `runs/release_1_3.rst` |
| 1.4, three-lane derivative | `a04ba8b` | `runs/release_1_4.rst` |
| 1.5, correctly rounded lanes | `841f823` (RTL and scripts), its record in a later commit | `runs/release_1_5.rst` |

Each record names the commit its figures come from. The layouts of
releases before 1.5 hold the old lanes and are no longer built.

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
| `make signoff` | Every stage to GDS and the views of the four layouts, then the full sign-off and the own checks of each, in one lane for every 21 GB of available memory and at most two (`SIGNOFF_SLOTS=1` or `2` sets the count), a lane running one sign-off run or one layout's own checks at a time |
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
and its verdict is printed again before the count of groups. A dry run of
`.ci/run` with an empty `HOME` on `1ce79d9` printed `ci: 10 passed, 0
failed` after 44 minutes, beside two sign-off runs on the same machine.
A plain `make signoff` needs about 21 GB of available memory with one
lane and 42 GB with two (the thirtieth run's memory log, 2 h 49 min with
two lanes on 15 cores).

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
