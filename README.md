# Fowey-ASU

Fowey-ASU is the attribute extrapolation stage of a GPU setup unit. For
every synthetic vertex of a widened line or a dilated triangle it computes
each attribute as a0 + u(a1 - a0) + v(a2 - a0) in FP32, with both products
and the addend in one fused sum and one rounding, bit-exact with the
project's Python model. It is one flat ASAP7 block with six SRAM macros,
built for 1.0 GHz at SS (0.63 V, 100 C), with two extrapolation lanes.

<img src="doc/layout.png" alt="Routed layout of fowey_asu" width="320">

**The block is not signed off.** The last full sign-off run ended in
SIGNOFF FAIL on setup slack at SS, static drop, and the random part of the
RTL-to-netlist comparison. Every other check passed. The figures below come
from that run (`runs/signoff_sixth.rst`) and the own checks on the same
layout, built from commit `edc5a64`. The RTL is not frozen yet.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup slack at SS, functional mode | at least 0 | -45.8 ps (124 endpoints, lane stage 3 and the delta subtractors) | open |
| Hold slack at SS, TT and FF, both modes | at least 0 | +2.0 ps worst | met |
| Port registers from the mean clock arrival | 30 ps (ASAP7) | met (sign-off clocks check) | met |
| Slew, capacitance, fanout | Liberty and SDC limits | met | met |
| Static IR drop per rail | 3% | 3.39% on VDD | open |
| DRC | no class beyond a stock block's | none | met |
| LVS, routing, grid, crossings | clean | clean | met |
| Cells | about 50,000 (ceiling 100,000) | 54,559 synthesized | met |
| Utilization over the L | 54% starting | 54.0% sized, 56.0% placed | met |
| Wide line | 64 / LANES + 0.67 cycles | 32.00 cycles at two lanes | met |
| First result after VERT | 12 cycles | 12 cycles | met |
| Lane latency | exactly 5 cycles | 5 (lane unit testbench) | met |
| Mutants | 26 of 30, 14 of 20 in control | 30 of 30, 20 of 20 | met |
| Coverage | 90% of lines and branches | 100% of lines, 99.5% of branches | met |
| Equivalence | proved | synthesized netlist against the RTL, final against synthesized; random comparison of the final netlist with the RTL differs on SRAM write data | open |
| SLVT share | at most 32% of cells | 12.1% | met |
| Flop fanout after cloning | at most 24, with equivalence | 24; the project's own proof of the cloned netlist did not end | open |
| Lane stage balance | within 60 ps | 101.7 ps | open |
| Scan shift through every chain | all 16 | 16 of 16, 12,777 flops | met |
| No unknown control output after reset | none | none on the RTL and the netlist | met |

The open items are listed with their figures in `signoff/pending`, and
each sign-off run has a record in `runs/`.

## Running it

You need the tools that `tools/README.rst` lists for synthesis, layout,
simulation and equivalence, with OpenROAD and KLayout for pictures and the
GDS merge, Verilator, Python 3 with pytest and numpy, and the `signoff`
command, which is the project's sign-off.

| Command | Result |
|---|---|
| `make check` | The test command, run by continuous integration: model tests, unit testbenches, sign-off's RTL checks with coverage and mutants, the flow through detailed placement, the floorplan check, equivalence of the synthesized netlist and sign-off's early checks |
| `make place` | Synthesis to detailed placement |
| `make eco` | The clock tree, routing and the ECO stage on the routed database |
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/views/` |
| `make signoff` | Every stage to GDS and the views, then the full sign-off and the own checks |
| `make own-checks` | The project's own checks: scan shift, unknown outputs, Vt mix, flop fanout, lane balance |

`build/` may be a link to a fast disk. Continuous integration runs
`.ci/run`, which installs the Python packages and runs `make check`.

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
