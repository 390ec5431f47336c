Own checks
==========

Fowey-ASU is signed off by the sign-off command and by checks that the project runs itself, one for each target that the command does not measure, and one that reads the hand-off views back.
Each check reads the newest layout database or netlist, prints its progress, ends with a line that holds ``PASS`` or ``FAIL`` and the figure, and exits with an error on a miss.
Each is also run once on a bad input inside its own make target, which must fail, so that you can see that the check can fail.
The floorplan and scan structure are held by the floorplan check, described in *Implementation flow*.

Running the checks
------------------

You run the checks from the repository root:

==============================  ==================================================================
Command                         Check
==============================  ==================================================================
``make check-scan``             scan shift through every chain of the netlist
``make check-unknown``          no unknown control output after reset, on the RTL and the netlist
``make check-vt``               share of SLVT cells
``make check-fanout``           register fan-out after cloning, with the equivalence proof of the synthesized netlist
``make check-lane-balance``     worst setup slack of the five lane stages
``make check-sram-reset``       no SRAM access in a core reset or the cycle it ends, on the RTL and both netlists
``make check-views``            the hand-off views against the specification (run by ``make views``)
``make check-gds``              the GDS against the final DEF and the L (run by ``make views``)
``make check-view-timing``      port slack of the timing views against flat timing at SS and FF
``make top-trial-views``        a top-level route to every pin of the shipped abstract
``make top-trial``              the same around a cut copy of the abstract, after its bad inputs
``make check-signed-off``       the final DEF against the one that the last sign-off run read
``make -k own-checks``          all of them, going on past a failure
==============================  ==================================================================

The checks read the files that these make variables name:

=================  ====================================  ================================================
Variable           Default                               Meaning
=================  ====================================  ================================================
``CHECK_DB``       ``build/flow/eco.odb``                layout database
``CHECK_NETLIST``  ``build/flow/eco.v``                  netlist written from that database
``CHECK_SPEF``     ``build/flow/eco.ss.spef``            parasitics, estimated from placement when empty
``CHECK_EQUIV``    ``build/flow/equiv_synth/pass``       hash of the netlist that ``make equiv-synth`` proved, by its real path
``CHECK_CHAINS``   ``build/flow/scan_chains.txt``        chain list of the scan stitching step
=================  ====================================  ================================================

The defaults name the routed database after the ECO stage. ``make signoff`` runs the own checks after the sign-off command.
A check target depends on ``CHECK_DB``, so make rebuilds the layout first when its inputs have changed.
To check the build as it stands without rebuilding anything, add ``AS_BUILT=1``. Sign-off's fault check runs the own checks so, in a copy of the build where it has planted each check's bad input (``make fault-*``, listed as ``[[fault]]`` in the sign-off configuration).
Logs and scratch files go to ``build/checks/``.
The simulations and layout sessions run on four threads.

Checking the metal-only ECO
---------------------------

Release 1.2 has a second layout, a metal-only ECO on the routed database that changes the function.
You run an own check, a fault, the GDS, the views or a record on it by adding ``VARIANT=eco`` to the make command, for example ``make -k VARIANT=eco own-checks``.
The check variables then name the ECO's files:

===================  ===================================  =========================================
Variable             ``VARIANT=base`` (the default)       ``VARIANT=eco``
===================  ===================================  =========================================
``CHECK_DB``         ``build/flow/eco.odb``               ``build/metal_eco/metal_eco.odb``
``CHECK_NETLIST``    ``build/flow/eco.v``                 ``build/metal_eco/metal_eco.v``
``CHECK_SPEF``       ``build/flow/eco.ss.spef``           ``build/metal_eco/metal_eco.ss.spef``
``CHECK_CHAINS``     ``build/flow/scan_chains.txt``       ``build/metal_eco/scan_chains.txt``
``CHECK_PROVED``     ``build/flow/synth/fowey_asu.v``     ``build/eco/synth/fowey_asu.v``
``CHECK_EQUIV``      ``build/flow/equiv_synth/pass``      ``build/eco/equiv_synth/pass``
``CHECK_SOURCES``    the files of ``design.json``         the files of ``build/eco/design.json``
``VIEWS``            ``build/views``                      ``build/metal_eco/views``
``CHECKS``           ``build/checks``                     ``build/checks_eco``
``SIGNOFF_NAME``     ``fowey_asu``                        ``fowey_asu_eco``
===================  ===================================  =========================================

The ECO is built from a copy of ``rtl/``, ``tb/``, ``model/``, ``tests/``, ``doc/`` and ``design.json`` in ``build/eco/src/``, with every ``eco/*.patch`` applied by ``patch -p1`` in name order (``make eco-source``).
``build/eco/design.json`` names the copied files, and the copy is made again whenever a patch or a copied file changes.
``make eco-synth`` synthesizes the copy with the base's script and constraints, ``make eco-equiv-synth`` proves that netlist against the patched RTL, and ``make eco-bench`` runs sign-off's RTL checks on it with ``signoff/fowey_asu_eco.toml``.
The unknown output and SRAM reset checks simulate the patched RTL and testbench.
The clone report and the lane balance record still read the base's scan stitching, cloning and detailed placement databases, because the ECO keeps the base's placement.

The layout tool's scripts and the view checks read the final stage's name and folder from ``FLOW_FINAL`` and ``FLOW_FINAL_DIR`` (``eco`` and ``build/flow`` when unset), which ``VARIANT=eco`` exports.
``make signoff`` signs off the four layouts, runs the own checks of each, and fails if any of the eight fails.

Checking the 1.1 GHz grade
--------------------------

``VARIANT=g1100`` names the 1.1 GHz grade's files in the same way: ``build/g1100/flow/eco.odb`` and the files beside it, the grade's synthesis and proof in ``build/g1100/flow``, its sources in ``build/g1100/src``, views in ``build/g1100/views``, checks in ``build/checks_1100`` and the sign-off name ``fowey_asu_1100``.
Every own check and fault runs on the grade's database and chain file, and the grade adds one check, ``make VARIANT=g1100 check-footprint``.
``VARIANT=3lane`` names the three-lane derivative's files likewise: ``build/3lane/flow``, ``build/3lane/src``, ``build/3lane/views``, checks in ``build/checks_3lane`` and the sign-off name ``fowey_asu_3lane``.
Every own check and fault runs on the derivative's database and chain file, and the checks that hold an abstract or a layout against the L take the derivative's outline from its settings.
It compares the grade's abstract with the 1.2 hand-off's (``build/metal_eco/views/fowey_asu.lef``): macro, class, size, origin, the pin set, and every pin's direction, use, layer and rectangles.
It fails on a copy of the grade's abstract with one descriptor pin moved into the notch.
Sign-off's ``frozen`` check holds the outline, pins, pin order and ports of the grade's DEF against the hand-off's.

Scan shift
----------

``tests/scan/scan_shift_tb.sv`` runs the netlist in shift mode (``scan_en`` and ``test_mode`` at 1, both resets released) with ``clk`` and ``pclk`` at 10 ns.
The cells are the kit's Verilog models, copied to ``build/checks/cells/`` under the LVT and SLVT names, with their timing checks and delays off.
The testbench reads the chain list, shifts a PRBS-31 pattern of its own into every ``scan_in``, and compares 64 bits at every ``scan_out`` from the edge that equals the chain's length.
A chain of L flops must return the bit driven L edges earlier, inverted when L is odd, because every SDFH inverts.
The simulation starts from unknown flops, so a chain that is too short or too long, broken, or inverted once more fails.

The demonstration runs a copy of the netlist in which ``scripts/check_scan_fault.py`` has rewired the SI of the middle flop of chain 7 to the SI of the flop before it, so that the chain is one flop short.

Note that the clones of a register share its SI through a buffer and are on no chain, so their scan capture is not seen at ``scan_out``.
The floorplan check, not this one, counts chains and flops against the design.

Unknown outputs after reset
---------------------------

``tests/xcheck/unknown_outputs_tb.sv`` runs the design in four states in functional mode (``scan_en`` and ``test_mode`` at 0).
It holds ``rst_n`` and ``presetn`` low for five ``pclk`` periods with ``clk`` at 1.0 ns and ``pclk`` at 5.0 ns, as *Fowey-ASU interface* (Resets) requires, and releases them.
It then runs 300 idle ``clk`` cycles with every valid low and ``res_ready`` high, and checks these outputs at every cycle:

``desc_ready``, ``pw_ready``, ``cr_ready``, ``res_valid``, ``res_mask``, ``res_first``, ``res_last``, ``apb_pready``, ``apb_pslverr`` and ``scan_out``.

Any X or Z bit fails.
The RTL runs with the project's SRAM and clock gate models from ``tb/models/``, and the netlist with the kit's cell models and the project's SRAM models.
The demonstration runs the RTL with ``rst_n`` undriven (``+float_reset``).

Vt mix
------

``scripts/check_vt.tcl`` counts the cells of the database by their library suffix (``_L`` for LVT, ``_SL`` for SLVT).
Tap, filler and decap cells have no logic function and are left out of the share, as are the macros.
Clock tree and repair buffers count like any other cell.
The limit is the specification's Vt mix target, SLVT at most 32% of cells.
The check also prints the share with the physical cells counted.

The demonstration swaps every LVT logic cell that has an SLVT twin for it in memory (``scripts/check_vt_fault.tcl``), leaving flops and clock gates LVT.

Register fan-out
----------------

``scripts/check_fanout.tcl`` counts the loads of every flip-flop in the database, scan flops, their clones and the synchronizer flops alike.
It counts them as the cloning step does (``logical_loads`` in ``flow/lib.tcl``): every input pin on the output net is one load, a buffer counts as the loads behind it, and an output port is one load.
The SI buffer that feeds a register's clones counts as one load.
The limit is the specification's 24 loads for any flop.

Cloning must keep the function. Each copy shares every input of its original, and sign-off's equivalence check proves the final netlist, copies included, against the synthesized one.
The check requires the project's proof of the synthesized netlist against the RTL (``make equiv-synth``), and fails when the hash that ``CHECK_EQUIV`` records differs from that of the synthesized netlist (``CHECK_PROVED``), so a copied build keeps its proof.
The make target depends on the stamp, so make runs the equivalence check first.
The equivalence tool gave no verdict on the placed, cloned netlist itself (``make equiv``) within its hour, so that proof is not part of the check.

The demonstration runs the same count against a limit of 10.

Lane stage balance
------------------

``scripts/check_lane_balance.tcl`` times the database at SS (0.63 V, 100 C) with ``constraints/func.sdc``, which sets 5% early and late derates and 30 ps of setup uncertainty.
Clocks are ideal until the clock ports drive a tree, and propagated after.
Parasitics come from ``CHECK_SPEF``, or are estimated from placement.
The stages end at these registers, as *Lane pipeline* (Stages) and ``lane_stages`` in ``flow/settings.tcl`` give them:

=====  ======================================================
Stage  Registers at the end of the stage
=====  ======================================================
1      ``s1_*`` of each lane
2      ``s2_*`` of each lane
3      ``s3_*`` of each lane
4      ``s4_*`` of each lane
5      the output FIFO beat registers (``u_output.*_beat*``)
=====  ======================================================

The script writes the worst setup slack at the D pins of each stage, and of each lane, to ``build/checks/lane_balance.txt``, and fails if a stage matches no register.
The output FIFO registers belong to no lane, so a lane's figure for stage 5 is its worst path from its own stage-4 registers into the FIFO.
The check judges the worst of both lanes for each stage, and the lane figures are for information.
``scripts/check_lane_balance.py`` then judges the report.
The spread between the best and the worst stage must be at most 60 ps, the specification's lane balance target.

The demonstration judges two copies of the report: one with every stage at 20 ps, which must pass, and one with stage 3 moved to 61 ps below the rest, which must fail.

SRAM accesses in reset
----------------------

``make check-sram-reset`` runs the block testbench with ``+test=reset_core``, about 3,600 ``clk`` cycles with a core reset in the middle of traffic, on the RTL, on the synthesized netlist (``build/flow/synth/fowey_asu.v``) and on ``CHECK_NETLIST``.
The SRAM checks (``tb/fowey_asu_sram_check.sv``), described in *Fowey-ASU testbench*, are bound into the testbench and the two SRAM models for this check alone, because sign-off's bench must see the design through its ports only. They judge every macro pin at every edge.
Each design runs from six start states: every register unknown, every register at 0, every register at 1, and three random states (seeds 1 to 3).
Note that the netlists' flops hold QN, so a netlist started at 0 is the RTL started at 1, and the other way round.
The RTL runs with the project's SRAM and clock gate models from ``tb/models/``, and the netlists with the kit's cell models and the project's SRAM models, without delays.
A run passes when the testbench ends in ``BENCH PASS`` and the SRAM checks print ``sram: PASS``, which requires all six macros, at least one access, one reset released and one edge in a reset window.

Accesses before the first reset reaches the registers, at the first three edges, are listed and allowed, because the registers behind every enable hold their start values until then.

The demonstration runs the RTL five times, each with a fault from ``tests/sram_reset/`` patched into a copy of the parent bank wrapper:

=====================  ==================================================  ==========================================
Fault                  Change to ``asu_sram_256x64``                       Expected failure
=====================  ==================================================  ==========================================
``reset``              ``ce_in`` also high while ``rst`` is high           ``enabled in the core reset``
``release``            ``ce_in`` also high in the first cycle after        ``enabled in the cycle the core reset ends``
                       ``rst`` falls
``unknown_enable``     ``ce_in`` X in the cycle after a read               ``ce_in unknown``
``unknown_address``    ``addr_in[0]`` X on a write                         ``enabled with we_in``
``unknown_data``       ``wd_in[0]`` always X                               ``write of unknown data``
=====================  ==================================================  ==========================================

The target is part of ``own-checks``, depends on the layout database like the other checks, and fails when either netlist is missing.

Views and the top level
-----------------------

*Integration notes* (Views) describes the views read-back, the GDS read-back and the comparison of the timing views with flat timing, each with its bad inputs.
The top-level trial in ``tests/top_trial/`` places the abstract in a top die with a stand-in for position setup in the notch, wires every other pin to a top port and routes the top with the flow's router.
It passes when every pin is reached, the router and its checker leave no marker, and every M9 strap of the block lies under a top strap of its own net.
``make top-trial`` first routes around a copy of the abstract without pin cut-outs, takes the wire of ``res_valid`` out of the routed top and lays a VDD strap off the block's straps, and each must fail.

Port register skew
------------------

Skew and insertion delay at the registers on port paths are judged by the sign-off command's clock check, on the routed design.
The project has no check of its own for them.

Results on the routed design
----------------------------

The figures below come from the routed database ``build/flow/eco.odb``, its netlist and its SS parasitics, as built from commit ``62b6eec`` for the sixteenth sign-off run, the record run of release 1.1, where ``make signoff`` ran the own checks after the sign-off command.

======================  ===================================================  =====================================  ======
Check                   Figure                                               Limit                                  Result
======================  ===================================================  =====================================  ======
Scan shift              16 of 16 chains exact, 12,881 flops                  every chain                            pass
Unknown outputs         0 of 10 on the RTL and 0 of 10 on the netlist        none                                   pass
SRAM reset              18 of 18 runs, no access in a reset window           none                                   pass
Vt mix                  SLVT 10.7% of 61,392 logic cells                     32%                                    pass
Flop fan-out            largest 24, 0 flops over                             24, with an equivalence proof          pass
Lane stage balance      24.9 ps (stage 3 at +77.6 ps, stage 5 at +102.5 ps)  60 ps                                  pass
Views read back         every part, 0 failed                                 the specification                      pass
GDS read back           no shape outside the L, instances as in the DEF      the L and the final DEF                pass
View timing             2.7 ps at most, at SS and FF                         5 ps                                   pass
Top-level trial         1,328 of 1,328 pins reached, 0 markers               every pin, no marker                   pass
Views signed off        final DEF equal to the one sign-off read             the same hash                          pass
======================  ===================================================  =====================================  ======

Each demonstration failed as it must in the same run: a chain with one flop bypassed, the RTL with ``rst_n`` undriven, five faulty SRAM wrappers, every LVT logic cell swapped for SLVT (78.3%), a fan-out limit of 10 (410 flops over), a report with stage 3 moved 61 ps behind, an abstract with one pin in the notch, an SDC view that sources the budget procedures, a GDS with one SRAM reference removed, the FF view timed at SS, the SS view with one arc 10 ps late, an abstract without cut-outs, a routed top with one wire taken out, a supply strap off the block's straps and a sign-off report of another layout.
Sign-off planted the own checks' bad inputs in copies of the build as well (``[[fault]]`` in the sign-off configuration), and each failed its check.

The lane stages are balanced by the layout as much as by the RTL. Stage 2 holds all four 4:2 levels, stage 3 the four 38-bit parts of the carry-select add, and stage 4 the carry selects ahead of the leading-digit count. With setup repaired only to zero after the tree, one layout of the same RTL left stage 1 at +20.0 ps against stage 2's +100.5 ps, so the flow repairs setup to a 50 ps margin (*Implementation flow*, Clock tree).
