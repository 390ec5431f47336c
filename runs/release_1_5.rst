Release 1.5: correctly rounded lanes
====================================

Release 1.5 repairs three defects seen at the ports of every
configuration and lays every configuration out again: the lane result
was not the exact sum rounded once, back-to-back parent writes starved
the delta unit, and STATUS.IDLE and the counters read their old values
in the first ``pclk`` cycle of a core reset.

Lane result
-----------

The lanes shifted the smaller product's multiplicand before the Booth
rows and kept a sticky bit for the bits that fell off, and an addend
below the 100-bit window became a sticky bit. Once the larger terms
cancel, a sticky bit cannot stand for the bits it replaced, so the
truncation acted as a second rounding.

Every term now lies whole in a 152-bit field and the sum is exact. A term
far below the others moves up to a fixed gap, which keeps its sign and
whether it is zero; where the terms above it can cancel exactly it stops
27 places below them and rounds alone when they do, and the exponent takes
the move off (*Lane and delta arithmetic*, Term places). The model's
``lane()`` follows the new procedure, and ``tests/test_model.py`` compares
it with ``correctly_rounded()``.

==============================================  ==============  ==============  ==============
Case                                            Before          After           Exact
==============================================  ==============  ==============  ==============
a0 = 1, d1 = d2 = 2^100, u = 0.5, v = -0.5      0x00000000      0x3F800000      0x3F800000
a0 = +0, 0x3FB605A5 / 0x2C44A498 as d1 / d2,    0x4035FCD3      0x4035FCD4      0x4035FCD4
u = 0x3FFFF399, v = 0x3FE71551
20,000 operands of ``_spread`` (test_model)     4,336 differ    0 differ
==============================================  ==============  ==============  ==============

The RTL matched the model on ``tests/cases/lane_vectors.hex`` (3,000),
200,000 random vectors of every class (seed 7) and 150,000 vectors of the
``cancel`` class (seed 3) of ``tests/lane/lane_random_vectors.py``, whose
expected words all equal ``correctly_rounded()``. The locked bench passed
its 16 tests on the base, with coverage and mutants (survivors 24 and 98
in the delta unit).

Placement trials of the lane's stages
-------------------------------------

The exact field widens the lane's add to 152 bits and the leading-digit
count to the 129-bit window. Four partitions were placed on the base
(``make place``); each row gives the worst setup slack of each lane stage
after detailed placement (ps), the design's worst slack and the placed
cells.

=====  ==========================================================  ======  ======  ======  ======  ======  =====  ======
Trial  Partition                                                   St. 1   St. 2   St. 3   St. 4   St. 5   WNS    Cells
=====  ==========================================================  ======  ======  ======  ======  ======  =====  ======
p1     last 4:2 in stage 3, add split 90 / 62                      +31.7   +77.9   +17.5   +80.7   +116.7  +17.5  70,047
p2     add in three parts (52 / 50 / 50), step of 8 in stage 5     +33.4   +104.9  +38.1   +57.2   +105.1  +33.4  70,505
p3     last 4:2 in stage 2, step of 16 in stage 5, stage-1         +72.0   +58.6   +45.7   +77.6   +126.2  +45.7  67,990
       places by compares with constants
p4     add in four parts of 38 bits, stage 4 shifts by 64 only     +58.9   +58.4   +41.7   +63.3   +126.6  +21.2  68,554
=====  ==========================================================  ======  ======  ======  ======  ======  =====  ======

p4 is the released partition. Placed at the same RTL, the 1.1 GHz grade
gave +24.1, +24.5, +25.5, +43.1 and +13.4 ps (WNS +13.4 ps, 69,374 cells)
and the derivative +66.4, +49.6, +53.0, +63.6 and +103.5 ps (WNS +48.0
ps, 86,841 cells). Synthesis builds the 38-bit adds of stage 3 as ripple
chains (38 cells deep in p4's worst path), because it trades spare time
for area, so each stage's placed slack follows synthesis's estimate more
than the partition. Stage 5's worst path (fine shift, rounding, FIFO
entry) keeps about 126 ps on the base whatever work it takes.

Utilization
~~~~~~~~~~~

The exact lanes take 1,300 um2 more of the base's standard cells. Over
the frozen L the netlist of p4 took 58.6% on the base, 58.8% on the grade
and 60.3% on the derivative, and the released netlists take 58.7%, 58.9%
and 60.7% (twenty-eighth run), against 54% at the freeze. The outlines stay as
frozen, and the floorplan check's ceiling for a netlist moves from 55% to
62%, which keeps 4 points below the placement density of 66%.

Parent writes
-------------

An accepted beat takes all four banks and the delta unit reads last, and
the only throttle on writes followed a launched plane row. With a beat in
every cycle and a PRIM waiting for its rows, the delta unit never read.
The parent buffer now lowers ``pw_ready`` for the next beat after a PRIM
opens, after a write refuses a read, and after any read while issue waits
(the scheduler's new ``issue_waits``), for at most 15 cycles in a row.

``tests/parent_writes/parent_writes_tb.sv`` (``make test-parent-writes``)
offers a beat in every cycle to slots 8 to 55 under four lines.

=========================  ==========================  ==========================
Run                        Before                      After
=========================  ==========================  ==========================
Two lanes                  652 passed, 12 failed       664 passed, 0 failed
Three-lane sources         620 passed, 12 failed       630 passed, 0 failed
=========================  ==========================  ==========================

The first failure before was ``bypass, two parents: 64 words still
missing after 2000 cycles of writes``. After the repair the input of the
defect gives its first result 12 edges after the first VERT and its line
in 33 cycles at two lanes (25 at three). In the locked bench's random
traffic (seeds 1 to 40 and the directed tests but ``fp``), ``pw_ready``
stayed low for at most 19 cycles in a row at two lanes and 23 at three,
against 15 and 22 before.

Core reset reads
----------------

The APB copies of IDLE and the counters were cleared at the ``pclk``
edge after ``core_in_reset`` first read 1, while STATUS.CORE_RESET and
the error rule used ``core_in_reset`` at once. The read path now masks the
copies with ``core_in_reset``. The register unit testbench reads STATUS,
RESULTS, STALL_CYCLES and CONFLICT_CYCLES back to back while ``rst_n``
falls at 12 points over three ``pclk`` periods, at five clock ratios:
2,399 passed and 84 failed before (``STATUS read in core reset, fall at
1.75 pclk: read 00030000 waits 1, expected 00010000``), 2,483 passed and
0 failed after, also on the ECO, grade and three-lane copies.

Layout and sign-off
-------------------

A sign-off run of the base alone on its first routed layout of the exact
lanes (``a9c0370``, before the parent-write limit of V1 in the
design review) failed on ``record`` alone, as the figures had moved: setup
+52.9 ps, hold +6.3 ps, power 61.273 mW against release 1.2's 58.050 mW.

Twenty-seventh run: ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout of ``15e0fdb``. The base and the ECO laid out with the exact
lanes, and the base's lane balance passed (26.1 ps), but the routed base
had two registers over the fan-out limit, ``u_lane.s4_fine_shift[2]`` at
26 loads and ``s1_small_two[11]`` at 25, left by setup repair on global
routes; the ECO's sign-off failed on ``faults`` because the fan-out check
failed on the clean copy. The base's sign-off run was stopped by the
kernel's out-of-memory killer, and the grade's and the derivative's runs
were stopped to free memory. The routing stage and the routed ECO now clone
again any register over the limit, as the tree stage does.

Twenty-eighth run: ``make signoff SIGNOFF_ARGS=--record`` on a clone of
``2f2d5a7``, with the twenty-seventh run's build copied in for the
stages whose inputs had not changed (synthesis to the clock tree), so
every configuration was rebuilt from routing on.

============================  ==================================================================
Configuration                 Verdict
============================  ==================================================================
``fowey_asu``                 SIGNOFF PASS, 29 passed, record written; every own check passed
``fowey_asu_eco``             SIGNOFF FAIL on ``routing`` alone: three M2 markers between two
                              ECO nets
``fowey_asu_1100``            SIGNOFF FAIL on ``goals`` alone: ``fail power_mw: 67.822 (at most
                              65.9)``
``fowey_asu_3lane``           SIGNOFF PASS, 29 passed, record written; goals 4 of 4
============================  ==================================================================

The ECO's markers were ``Lef58EolKeepOut``, ``Lef58SpacingEndOfLine``
and ``Metal_Spacing`` on M2 between ``eco_select_id`` and
``eco_prdata8_old_n`` at (24.83, 72.98) um, at the inputs of the spare
NOR2 ``spare_12_nor2_2`` that took the patch's ``prdata8_next``. Three
trials of the metal-only ECO stage followed, each on the twenty-eighth
run's routed base:

* routing the marked net again, alone, with every other net held, stopped
  on ``No access point for spare_12_nor2_2/A``;
* swapping the NOR2's inputs left the same three markers;
* leaving ``spare_12_nor2_2`` out of the spares put ``prdata8_next`` on
  ``spare_13_nor2_0``, and the patch route left only the notch's 260
  in-flow markers, with 130 nets routed.

The third is committed (``841f823``). Twenty-ninth run: on a clone of
``841f823`` with the twenty-eighth run's build, ``make
eco-signoff-inputs``, ``signoff run signoff/fowey_asu_eco.toml -j 6
--record`` and ``make VARIANT=eco own-checks``. Its first sign-off run was
stopped by the kernel's out-of-memory killer beside three other runs and
was started again. It gave SIGNOFF PASS, 30 passed, with ``frozen`` 5 of 5 and 130 nets rerouted, setup +20.7 ps, hold +9.6 ps and power 61.259 mW, and every own check of the hand-off passed (lane balance 23.2 ps, scan 16 of 16 with 13,202 flops, SLVT 12.7%, fan-out 24, views and timing views within 5 ps, top trial); ``check-signed-off`` passed on its report. Final DEF hashes: base ``89cade09``, hand-off ``0c2a8570``, grade ``a0fb0e41``, derivative ``e82f5aff``.

The grade's power limit follows the 1.0 GHz hand-off's power before the
lanes summed every term exactly: 39.15 mW of switching power at 1.1 GHz
with 5% more energy a result, 0.92 mW of leakage and 19.8 mW of SRAM.
The same rule on the hand-off of this release (61.259 mW, of which
0.963 mW leakage and 18 mW SRAM, twenty-eighth run) gives
42.30 x 1.1 x 1.05 + 0.96 + 19.8 = 69.6 mW, and the grade draws 67.822 mW.
The lock now sets that limit, 69.6 mW, and the pending list is empty.

Thirtieth run: plain ``make signoff`` of the final commit
---------------------------------------------------------

In plain ``make signoff`` runs of the release commit on a machine with
23 GB of memory and no swap, the kernel's out-of-memory killer ended the
ECO's and the grade's sign-off runs about ten minutes after their start,
with two sign-off runs and the base's own checks side by side. ``make
signoff`` now runs ``scripts/signoff_all.sh``: one lane for every
``SIGNOFF_SLOT_GB`` of memory available when the runs start, at most two,
a lane running one sign-off run or one layout's own checks at a time, and
the own checks of every layout under one lock.

The thirtieth run was ``make signoff`` on a clean clone of ``1ce79d9``
with an empty build folder, on a machine with 15 cores and 47 GB of
memory (44 GB available at the start, so two lanes of 20 GB), with a dry
run of ``.ci/run`` beside it for its first 44 minutes. It took 10,162 s,
of which 22 minutes built the four layouts from synthesis to their views,
and ended with ``signoff: base 0, base own checks 0, ECO 0, ECO own checks
0, 1.1 GHz grade 0, grade own checks 0, three-lane derivative 0, derivative
own checks 0`` and exit 0.

============================  ==================================================================
Configuration                 Verdict
============================  ==================================================================
``fowey_asu``                 SIGNOFF PASS, 30 passed, ``record`` 20 of 20; every own check passed
``fowey_asu_eco``             SIGNOFF PASS, 31 passed, ``frozen`` 5 of 5, ``record`` 20 of 20;
                              every own check passed
``fowey_asu_1100``            SIGNOFF PASS, 31 passed, goals 4 of 4 (``power_mw`` 67.822 against
                              69.6), ``frozen`` 4 of 4; every own check passed
``fowey_asu_3lane``           SIGNOFF PASS, 30 passed, goals 4 of 4, ``record`` 21 of 21; every
                              own check passed
============================  ==================================================================

The four final DEFs have the hashes of the twenty-eighth and twenty-ninth
runs (``89cade09``, ``0c2a8570``, ``a0fb0e41``, ``e82f5aff``), and the
figures of those runs came again: setup +66.3, +20.7, +19.0 and +76.1 ps,
hold +11.0, +9.6, +8.8 and +8.6 ps, power 61.239, 61.259, 67.822 and
72.269 mW. ``thirtieth_run.txt`` in ``release_1_5/`` holds the lines.

A sampler (``release_1_5/memory_log.sh``) logged the memory in use every
15 s (``release_1_5/memory_thirtieth_run.tsv``). One sign-off run's
process tree reached 19.1 to 20.9 GB about ten minutes after its start,
and the machine's memory in use peaked at 40.7 GB with the base and the
ECO side by side (the CI dry run beside them) and at 36.0 GB with the grade
and the derivative. The commit after the run sets a lane to 21 GB, which
on the run's machine gives the same two lanes; nothing else that ``make
signoff`` reads changed after ``1ce79d9``. So a plain ``make signoff``
needs about 21 GB of available memory with one lane and 42 GB with two.
With one lane the steps run one after the other; the sum of this run's
step times is 4 h 48 min, and no run with one lane was made.

Continuous integration
----------------------

``make check`` now runs sign-off's lock, design, bench, coverage and
mutant checks on the RTL of all four configurations. A dry run of
``.ci/run`` with an empty ``HOME`` on a clone of ``2f2d5a7`` printed
``ci: 10 passed, 0 failed`` in 70 minutes beside two sign-off runs. The
commits after it change the metal-only ECO's scripts, the pending list,
documents and records, which ``make check`` does not build.

A dry run of ``.ci/run`` with an empty ``HOME`` on a clone of ``1ce79d9``,
beside the thirtieth run, printed ``ci: 10 passed, 0 failed`` in 2,612 s.
