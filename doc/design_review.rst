Design review
=============

The plan was reviewed before design work, from the requirements and the
plan alone, in three independent passes (ordinary traffic, limits with
errors and mode changes, and the budgets). A second reading of the plan
added S1 and S2, the hold-buffer census of release 1.0.1 added S3, and a reading of the release 1.2 plan (spare cells and a metal-only change) added E1 to E5, a reading of the release 1.3 plan (a 1.1 GHz speed grade) added G1 to G5, a reading of the release 1.4 plan (a three-lane derivative) added H1 to H5, and a reading of the release 1.5 changes (the exact lane sum, the readers' wait under parent writes and the register reads in a core reset) added V1 to V4. Each row gives the failing case as it was worked through,
its severity, the fix taken into the specification, and the testbench run
or layout run that covers it. Testbench runs are named by their
``+test=`` argument.

.. list-table::
   :header-rows: 1
   :widths: 6 40 9 30 15

   * - Item
     - Failing case
     - Severity
     - Fix, or the reason for none
     - Covered by
   * - R1
     - A PRIM of 32 components at edge 0 and its first VERT at edge 6 to 8.
       The VERT waited for the whole delta pass, and its first result came
       23 to 24 cycles after it.
     - Serious
     - A formed flag per plane row. A VERT reads formed rows and waits only
       for unformed ones, and a VERT whose first row is unformed restarts
       the delta unit on its primitive at component 0, with a0, d1 and d2
       passed straight to the lanes.
     - ``latency`` (VERT 1, 4, 6 and 8 cycles after its PRIM, 16 and 32
       components, ``first_result_latency``)
   * - R2
     - The kit's SRAM models OR each write into the old word, so slot 0
       holding 1.0 and then written with 2.0 reads +inf.
     - Serious
     - Overwrite models of both macros, used in every RTL and netlist
       simulation and named as the macros' models in the sign-off
       configuration.
     - ``triangles`` (every slot and tag reused at least twice)
   * - R3
     - A plane read launched at the edge where the stall rises was lost,
       because the wrapper register was gated in the next cycle.
     - Serious
     - The wrappers capture every launched read whatever the stall.
     - ``backpressure`` (``res_ready`` low for 1 to 50 cycles)
   * - R4
     - With the FIFO head and the credit path behind the stall's clock
       gates, a beat was delivered twice and credits taken in a stall were
       lost.
     - Serious
     - The stall freezes only the lanes, scheduler issue and the delta
       unit's output. The FIFO read side, slot counts, credit port and
       parent-write path never stall.
     - ``backpressure`` (credits and parent writes during the stall)
   * - R5
     - A 76-column window truncated the smaller product when the products
       were three binades apart (a0 = 0, u = 1.0, d1 = 1.0, v = 1.5,
       d2 = 0x3E000003 gave 0x3F980000 for 0x3F980001).
     - Serious
     - Every term lies whole in a 152-bit field and is summed exactly
       (*Lane and delta arithmetic*, Field), so the result is the
       correctly rounded sum.
     - ``fp`` (this case), ``tests/test_model.py``
   * - R6
     - The next line's write beats took every parent bank for four cycles
       while delta reads outranked a0 reads, and a wide line took 25 to 30
       cycles.
     - Serious
     - Writes first, then scheduler a0 reads, then delta reads. The a0
       reserve lowers ``pw_ready``. Prefetch queues sized from the read
       latency and the write burst.
     - ``workload`` (``wide_line_cycles``, a locked goal)
   * - R7
     - ``rst_n`` falls mid-cycle while ``desc_ready`` is a synchronously
       reset flop, so a PRIM is taken at the next edge and lost.
     - Serious
     - Each handshake output is ANDed with its domain's synchronized
       reset (see S2 for how that reset is asserted).
     - ``reset_core``, ``reset_apb``
   * - R8
     - Limit 2, then PRIM t0, t1, t2 and VERTs t0, t1, t2. PRIM t2 waits at
       the head and the VERTs that would close t0 and t1 are behind it.
     - Serious
     - The open-primitive limit bounds how far the delta unit forms ahead,
       never acceptance.
     - ``limits`` (limit 1 and 2, PRIMs ahead of VERTs, a change in
       mid-traffic)
   * - R9
     - The first lane split put exponent arithmetic and alignment in one
       stage, about 300 ps short at SS and far off balance.
     - Serious
     - The re-cut split with Booth encoding ahead of the operand register.
     - Placed timing at SS reported per lane stage
   * - R10
     - Four lanes would need 20 plane accesses and 72 parent accesses in a
       16-cycle line.
     - Serious
     - Four lanes need an operand buffer for the open primitive, counted
       before the lane count is chosen.
     - The first synthesis's cell count and the recorded choice of
       ``LANES``
   * - R11
     - Reference counts could wrap when many PRIMs name one slot.
     - Minor
     - 8-bit counts, and a PRIM that would take one above 255 waits.
     - ``errors`` (a fan with credits held back)
   * - R12
     - ``cr_data[7:6]`` of 0 had no meaning.
     - Minor
     - Dropped with ``STATUS.CREDIT``.
     - ``errors``
   * - R13
     - A one-entry parent input register lost a beat that waited for a held
       slot when the next beat arrived.
     - Minor
     - A two-entry skid buffer.
     - ``errors`` (a held slot followed by back-to-back beats)
   * - R14
     - a0 = 1, d1 = d2 = 2^100, u = 0.5, v = -0.5 gives 0, not 1, because
       the products cancel below the window.
     - Minor
     - The products are summed exactly with a0 (*Lane and delta
       arithmetic*, Term places), and the case gives 0x3F800000.
     - ``fp`` (this case), ``tests/test_model.py``
   * - R15
     - The latency table put the first parent read one edge before the
       read rule allowed.
     - Minor
     - The table is counted from VERT acceptance with the rule applied.
     - ``latency``
   * - R16
     - A PRIM naming one slot twice doubled the delta reads into one bank.
     - Minor
     - Identical reads are merged.
     - ``workload`` (lines with a repeated slot), ``triangles``
   * - R17
     - The flush bank column blocks M1 to M4 along 168 um of the west edge,
       where 383 pins must go.
     - Minor
     - West pins on M6.
     - The floorplan check of pin sides and layers, global route
   * - R18
     - Each aligned multiplicand bit drives 26 Booth inputs, above the
       24-load rule.
     - Minor
     - Those registers are cloned with the Booth selects and the stall.
     - The flop fan-out check after cloning
   * - S1
     - Tag 5 holds a 4-component primitive whose only VERT takes the
       bypass, so its operands reach the lanes while row 40 still waits in
       the plane write buffer behind scheduler reads. A new PRIM for tag 5
       clears the formed flags, the old row then drains and sets its flag,
       and the new primitive's VERT reads the old d1 and d2.
     - Serious
     - A tag stays in use until its last VERT has read its operands and
       the delta unit holds no difference of that tag in its subtractors
       or its write buffer.
     - ``triangles`` (tag reuse right after a bypassed primitive)
   * - S2
     - ``desc_ready`` ANDed with an asynchronously asserted reset falls at
       an arbitrary time, inside the setup window of position setup's
       flops, which can see the transfer both taken and refused. The same
       holds for ``res_valid`` at the rasterizer. Timing has no launch edge
       for it.
     - Serious
     - Both domains synchronize reset assertion as well as release, and
       the synchronized reset drives the port gating and every flop's
       reset. A handshake output then changes only after a clock edge and
       is timed as an ordinary output path.
     - ``reset_core``, ``reset_apb``, output timing of the handshake ports
   * - S3
     - The SRAMs were clocked with the registers around them, and each
       SRAM input needed a mean of 48 ps of hold delay at FF, carried by
       872 hold buffers on 567 pins, while the read paths had 600 ps of
       setup to spare at SS (trial layouts in the release 1.1 record).
     - Minor
     - Each SRAM's clock buffer is fed two tree levels above the nearest
       register leaf, so the macro is clocked ahead of its registers. The
       inputs keep 114 hold buffers and at least 75 ps of setup at SS.
     - Sign-off's setup and hold at SS and FF in both modes, the cell
       census
   * - E1
     - The patch taken as whole fan-in cones cannot be built from spares.
       The overflow register's cone runs back through the rounding stage
       (the 101-bit shift, the 76-bit OR and the 25-bit add), several
       hundred gates a lane, and read data bits 6, 8 and 9 pull in the
       whole address decode and read mux, while no old gate may be removed.
     - Serious
     - The patch is cut at nets that both netlists hold (lane exponent,
       valid and bypass, the FIFO stall, resets, handshake and APB nets,
       read data D nets): 62 gates and 4 flops, from which the spare mix
       is sized.
     - The ECO's cells by type in the release 1.2 record (eighteenth run)
   * - E2
     - Spare scan flops stop the base flow: the stitch groups every SDFH by
       its clock root, the restitch counts every scan flop, and the
       floorplan check's scan count fails. A spare whose SE is tied and
       wired later loads a ``scan_en`` tree with 1.3 ps of slew margin.
     - Serious
     - The scan code and checks leave spares out, spare SE pins are on
       ``scan_en`` before its tree is built, and the interface
       specification says which flops are on chains.
     - The base's scan shift check (16 of 16) and floorplan check on the
       layout with spares (eighteenth run)
   * - E3
     - An incremental detailed route moves neighbours and clock trunks, and
       a moved trunk shifts every leaf below it while hold at FF has
       8.6 ps. The frozen keep list covers cells, not wires.
     - Serious
     - Only the patch's nets are routed, every other net held as special
       wiring, and a goal bounds ``nets_rerouted`` by the patch's net count.
     - That goal in the ECO's sign-off (eighteenth run)
   * - E4
     - The own checks default to the base's database and chain file, so
       they would pass on the base; the new status bit crosses from
       ``clk`` to ``pclk`` through flops that the crossing table does not
       name; ``apb_pwdata[6]`` stops being unread.
     - Serious
     - The ECO stage has its own name, folder and chain file, every own
       check and fault runs on them, the spare flops' outputs carry the
       RTL registers' names, and the allow list drops the bit.
     - The ECO's sign-off, own checks and faults (eighteenth run)
   * - E5
     - Release 1.1's power target would be decided by placement noise: its
       power stood 0.8 uW below release 1.0.1's, while the clock network
       moved 0.14 mW between trial layouts.
     - Minor
     - The target is not carried into release 1.2. The spares' own power
       is bounded at 0.1 mW, and the power of base and ECO is recorded by
       class.
     - The power table of the release 1.2 record
   * - G1
     - The overflow run of the function bench started its timed cases from
       a 60 ns phase repeat of ``clk`` and ``pclk``. At 0.909 ns no whole
       number of periods makes 60 ns, so the run stopped at its first case
       and the grade could pass no bench, gate-level or mutant check.
     - Serious
     - The run counts from measured ``pclk`` edges: each timed case starts
       at the first ``clk`` edge after every twelfth ``pclk`` edge, and the
       VERT of the edge trains is placed half a round trip from a transfer
       start found by bisection. Every case and check is kept.
     - ``+test=overflow`` and ``+test=errors`` at 1.0, 0.95 and 0.909 ns;
       the grade's and the ECO's bench, gate-level and mutant checks
       (twentieth run)
   * - G2
     - The timing plan of the grade started from the base's slack, counted
       no repair margin and took moving slack between lane stages and
       useful skew as sources of slack. The 1.2 hand-off's overflow event
       had +41.1 ps at 1.0 GHz, so -49.9 ps at 0.909 ns.
     - Serious
     - A placed and clock-tree trial at 0.909 ns tabulated every path class
       against the 50 ps repair margin before any fix. The overflow event
       is the grade's one RTL change; the SRAM clock feed and synthesis
       effort were tried and left as they were.
     - The class tables of the release 1.3 record and the grade's sign-off
       (twentieth run)
   * - G3
     - A power goal of 67.0 mW scaled the whole 58.07 mW by 1.1 x 1.05,
       the fixed SRAM figures and leakage included, which allowed 11.6%
       more energy per result instead of 5%.
     - Minor
     - The SRAM figures scale with the clock (2.75 and 4.4 mW, also in the
       static drop), and the goal is the 1.0 GHz hand-off's switching
       power at 1.1 GHz with 5% more energy per result, its leakage and
       those figures: 42.30 x 1.1 x 1.05 + 0.96 + 19.8 = 69.6 mW.
     - The grade's ``power_mw`` goal (twentieth run)
   * - G4
     - Port budgets given as shares of the period would leave the
       neighbours 32 to 50 ps less than the specification's delays at
       0.909 ns, while the shift mode keeps ns, so each port would have two
       contracts.
     - Serious
     - The budgets stay in ns as the specification gives them, and the
       functional constraints differ from the 1.0 GHz grade's only in the
       period.
     - The grade's ``sdc`` and ``slack`` checks (twentieth run)
   * - G5
     - The die-area goal bounds only the bounding box, so pins, pin order
       and the L could move while one abstract is said to serve both
       grades.
     - Serious
     - The grade's configuration holds a ``[frozen]`` table against the
       1.2 hand-off's layout (outline, pins, pin order, ports), and an own
       check compares the two abstracts' size, pins and pin shapes.
     - ``frozen`` in the grade's sign-off and ``make VARIANT=g1100
       check-footprint`` (twentieth run)
   * - H1
     - The bench fixes ``LANES`` at 2, the ID (``0xA5A0_0202``), MODE's
       reset (``0x0000_0021``) and the overflow run's literal ID, so at
       three lanes every run stops at its ID check. Keeping MODE's reset at
       two lanes would run the workload on two lanes (32 cycles a line).
     - Serious
     - The derivative's bench patch changes exactly these four values, and
       MODE resets to every lane (``0x0000_0031``). The specification gives
       the derivative's ID and reset values.
     - The derivative's ``bench``, ``gatesim`` and ``mutants`` checks
       (twenty-second run; the twenty-fourth to twenty-sixth runs of
       release 1.4), with the patch shown whole in the release 1.4 record
   * - H2
     - An energy goal of power x wide-line cycles credits the 18 mW of
       SRAM figures that sign-off adds, a constant, so a three-lane layout
       could spend 14% more energy a line than the two-lane hand-off.
     - Serious
     - The goal is (power on the workload - 18 mW) x wide-line cycles, at
       most 1,282.3 pJ, the two-lane hand-off's.
     - The derivative's ``wide_line_energy_pj`` goal (twenty-second run;
       twenty-fourth to twenty-sixth runs)
   * - H3
     - The constant-output allow list names result words 2 and 3, but at
       three lanes word 2 toggles and only word 3 stays 0.
     - Minor
     - The two-lane list stands in a file that the three two-lane
       configurations include; the derivative's configuration lists word
       3 and its mask and first bits alone.
     - The derivative's ``structure`` check (twenty-second run;
       twenty-fourth to twenty-sixth runs)
   * - H4
     - A bus register on a bank-to-lane path would add a cycle to the
       first result, which measures 12 cycles against at most 12.
     - Minor
     - No register is added on a bank-to-lane path. The scheduler's issue
       change adds none; the change after the freeze adds three copies of
       the g0 select bit, which select among staged groups and add no
       stage, and the placed and routed class tables show the lane inputs
       above the 50 ps repair margin.
     - ``bench_first_result_latency`` and the bench's edge checks
       (twenty-second run; twenty-fourth to twenty-sixth runs, 12 cycles)
   * - H5
     - Four sign-off runs side by side take 32 to 40 GB, and release 1.3's
       runs each lost one run to the out-of-memory killer beside other
       work.
     - Minor
     - ``make signoff`` runs one sign-off run or one layout's own checks
       in each of its lanes, one lane for every 21 GB of available
       memory and at most two, and DRC draws count as one of the two.
     - ``make signoff`` of the four configurations (twenty-third,
       twenty-fifth and thirtieth runs) and the release runs, two at a
       time (twenty-sixth run)
   * - V1
     - A PRIM of two components on slots 0, 1 and 2, then 300 VERTs back
       to back and a beat offered in every cycle to slots 8 to 55: one
       write refuses an a0 read, the a0 fetch stays behind the plane
       fetch, the a0 reserve stays short and ``pw_ready`` stays low for
       302 cycles while the VERTs last.
     - Serious
     - ``write_hold`` falls under the same limit as the read yield, so
       ``pw_ready`` is low for at most 15 cycles in a row unless a held
       beat fills the buffer.
     - ``make test-parent-writes``, long VERT run (15 cycles at two and
       three lanes; 302 before the limit took in ``write_hold``)
   * - V2
     - A beat offered in every cycle and a read requested in every cycle
       while issue waits: the yield's counter allowed a yield in the
       fifteenth low cycle, so ``pw_ready`` was low for 16 cycles.
     - Minor
     - The limit stops both holds from the fifteenth low cycle on.
     - The parent buffer unit testbench and the parent write test's bound
       of 15 cycles on every line
   * - V3
     - The lane page described a three-part add and a shift by multiples
       of 32 in stage 4, and counted 1,339 registers, where the RTL has
       four 38-bit parts, a shift by 64 and 1,356 registers.
     - Minor
     - The lane page, the checks page and the tree's comment follow the
       RTL.
     - Reading only
   * - V4
     - A core reset alone with no traffic: the first status transfer
       after it carries the scheduler's idle flag before it leaves its
       reset value, so STATUS reads 0x00000000 instead of 0x00020000 for
       a few cycles after CORE_RESET clears.
     - Minor
     - None in the hardware. *Registers and clock crossing* says that
       IDLE reads 1 from the second transfer on.
     - Reading only
