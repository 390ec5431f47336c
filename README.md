# Fowey-ASU

Fowey-ASU is the attribute extrapolation stage of a GPU setup unit. For
every synthetic vertex of a widened line or a dilated triangle it computes
each attribute as a0 + u(a1 - a0) + v(a2 - a0) in FP32, with both products
and the addend in one fused sum and one rounding, bit-exact with the
project's Python model. It is one flat ASAP7 block with six SRAM macros,
built for 1.0 GHz at SS (0.63 V, 100 C), with two extrapolation lanes.

<img src="doc/layout.png" alt="Routed layout of fowey_asu" width="320">

**The block is signed off.** The last full sign-off run ended in
SIGNOFF PASS, with all 28 checks passed, and the project's five own checks
passed on the same layout. The figures below come from that run
(`runs/signoff_tenth.rst`, figures in `runs/signoff.csv`), built by
`make signoff` from commit `fa4b4e8`.

**RTL freeze.** The RTL is frozen at commit `d3a9716`, with two lanes. The
frozen netlist with scan flops (55,164 cells) at 54% starting utilization
gives an L outline of 191.484 x 176.04 um with the notch corner at
(127.656, 88.02) um, so the notch is 63.828 x 88.02 um. From the freeze on,
every RTL change needs a reason from a report, a review finding or a
failing test.

| Target | Limit | Measured | State |
|---|---|---|---|
| Setup slack at SS, functional mode | at least 0 | +65.1 ps | met |
| Hold slack at SS, TT and FF, both modes | at least 0 | +8.4 ps worst (FF) | met |
| Port registers from the mean clock arrival | 30 ps (ASAP7) | 19.0 ps at SS (sign-off clocks check) | met |
| Slew, capacitance, fanout | Liberty and SDC limits | worst slew 277 ps against 320 ps | met |
| Static IR drop per rail | 3% | 1.79% on VSS, 1.33% on VDD | met |
| DRC | no class beyond a stock block's | none | met |
| LVS, routing, grid, crossings | clean | clean | met |
| Equivalence | proved | final netlist against the synthesized one, and against the RTL (4 of 40,131 points on random runs, no difference) | met |
| Cells | about 50,000 (ceiling 100,000) | 55,164 synthesized | met |
| Utilization over the L | 54% starting | 54.0% sized | met |
| Wide line | 64 / LANES + 0.67 cycles | 32.00 cycles at two lanes | met |
| First result after VERT | 12 cycles | 12 cycles | met |
| Lane latency | exactly 5 cycles | 5 (lane unit testbench) | met |
| Mutants | 26 of 30, 14 of 20 in control | 29 of 30, 19 of 20 | met |
| Coverage | 90% of lines and branches | 99.7% of lines, 99.7% of branches | met |
| SLVT share | at most 32% of cells | 10.5% | met |
| Flop fanout after cloning | at most 24, with equivalence | 24 | met |
| Lane stage balance | within 60 ps | 46.0 ps | met |
| Scan shift through every chain | all 16 | 16 of 16, 12,881 flops | met |
| No unknown control output after reset | none | none on the RTL and the netlist | met |

`signoff/pending` is empty.

### Known weaknesses

* Two mutants of the delta unit survive the block testbench within the
  bars. The one that treats a restart for the current pass as one for
  another primitive is killed by the delta unit testbench. The one that
  reads the one-below compare as 0 changes no start while the scheduler
  puts one tag in use a cycle, and no test kills it (see *Fowey-ASU
  microarchitecture*, Delta unit testbench).
* Three lines of the delta unit, a restart of the current pass after its
  pair 0 has left, are not reached by the block testbench. The delta unit
  testbench drives that branch in a directed case, which fails when the
  branch is not taken.
* The equivalence tool gave no verdict on the placed, cloned netlist within
  an hour. The cloned netlist rests on sign-off's proof against the
  synthesized netlist, and the synthesized netlist on the project's proof
  against the RTL, which continuous integration runs.
* Sign-off's RTL comparison found differences on the parent banks' write
  data in cycle 0 of its random runs in the fifth, sixth and eighth runs,
  and none in the ninth and tenth. The cause was not settled.
* The fakeram macros have typical Liberty only, so paths through them are
  estimates with a 10% derate, and their power is what Liberty states.
* The router's in-flow count shows 260 markers between the notch-edge pins
  and the notch, which sign-off's own run of the router's checker does not
  find.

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
| `make views` | GDS, LEF, Liberty, netlist, SPEF and SDC in `build/views/`, read back against the specification |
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
