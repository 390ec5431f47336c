Release 1.0.1
=============

Release 1.0.1 changes no RTL and no timing target. It fixes the hand-off views and the release procedure of release 1.0.

Changes from 1.0
----------------

* A clean ``make signoff`` of release 1.0 (``67b5774``) fails on ``record``, because that commit's ``runs/signoff.csv`` still holds the tenth run's figures (cell area 11,068.9 um2, 502 excepted endpoints, 18 exceptions, 54,009 timed endpoints), and the thirteenth run's record was committed afterwards in ``d17e970``.
  A release is now made as *Implementation flow* (Releasing the block) describes: the record run, a commit of its record, and a clean run of that commit without ``--record``, which must pass ``record`` too.
* The rows start one row inside the south and north die edges, and every M9 strap ends exactly on the die edge that it stops near.
  In release 1.0 the edge rails, the cells on them and the grid's strap ends reached up to 23 nm past the die (M9 by 9 nm).
  The supply pins are the nine M9 straps of each net and nothing else; release 1.0's LEF also carried M1, M2 and M8 slivers on the die edges.
* The SDC views stand alone: each mode at each corner, every budget with the reference register chosen on that corner's routed tree, and no sourced file.
* The views netlist is a timing netlist without fill and tap cells, and the physical netlist with fill, taps and supply pins comes beside it.
* The abstract's M5 and M6 obstructions are opened 72 nm beside each signal pin, with the obstruction kept over nine wire ends of other nets (*Top-level routing trial*).
* New own checks: the GDS read-back, the timing views against flat timing, and the top-level routing trial.

The layout moved with the inset rows: setup at SS went from +71.8 ps to +67.6 ps, hold at FF from +6.3 ps to +6.8 ps, and the cell area from 10,825 um2 to 10,778 um2.

Runs
----

Fourteenth sign-off run, the record run
  ``make signoff SIGNOFF_ARGS="--record -j 6"`` on a clean checkout of ``757b0a5`` with an empty build folder.
  It ended in ``SIGNOFF PASS`` (29 passed, not applicable: frozen, antenna, rebuilt, levels, record) and every own check passed.
  Its record was committed in ``375075a``, the release commit, with the window coverage script of the DRC draws below and no other change.
  After the release commit, the coverage script learnt to place a window without vias and to count the windows over the SRAMs, and the Makefile gained the ``drc-draws`` and ``drc-windows`` targets; neither changes what ``make signoff`` builds or runs.

Fifteenth sign-off run, on the release commit
  ``make signoff SIGNOFF_ARGS="-j 6"``, without ``--record``, on a clean checkout of ``375075a`` with an empty build folder (31 minutes).
  It ended in ``SIGNOFF PASS`` with 30 checks passed, ``record`` among them (20 of 20 figures within tolerance of the committed record), and every own check passed.
  It rebuilt the same layout: its final DEF has the fourteenth run's hash.

  .. code-block:: text

     PASS  record       20 of 20 items passed, 0 s
     SIGNOFF PASS fowey_asu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Release run
  ``signoff run signoff/fowey_asu.toml --release -j 6 --out build/signoff/release`` on the fifteenth run's build, right after it (32 minutes).
  It ended in ``SIGNOFF PASS`` with 30 checks passed and nothing open, all eight planted faults caught (each own check passed on a clean copy and failed on the planted one with its own message, the release-only faults ``scan_bypass``, ``floating_output``, ``notch_pin`` and ``sram_release`` included), and ``record`` 20 of 20.
  The ``notch_pin`` fault now also needs the new views in its copy, which the sign-off configuration lists.

  .. code-block:: text

     PASS  faults       8 of 8 items passed, 636 s
     PASS  record       20 of 20 items passed, 0 s
     SIGNOFF PASS fowey_asu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

================================  ===============  ===============  ===============
Figure                            Release 1.0      Fourteenth       Fifteenth
================================  ===============  ===============  ===============
Setup at SS                       +71.8 ps         +67.6 ps         +67.6 ps
Setup at FF                       +265.6 ps        +256.2 ps        +256.2 ps
Hold at FF                        +6.3 ps          +6.8 ps          +6.8 ps
Hold at SS                        +24.0 ps         +11.9 ps         +11.9 ps
Port registers from the mean      19.9 ps          21.3 ps          21.3 ps
Clock slew at TT                  48.4 ps          46.7 ps          46.7 ps
Worst slew                        284.5 ps         300.6 ps         300.6 ps
Static drop (VSS / VDD)           1.78% / 1.32%    1.66% / 1.24%    1.66% / 1.24%
Cell area                         10,825 um2       10,778 um2       10,778 um2
Wire length                       485,921 um       469,375 um       469,375 um
Die area                          33,709 um2       33,709 um2       33,709 um2
Mutants (all / control)           29/30, 19/20     29/30, 19/20     29/30, 19/20
Final DEF (sha256)                39646b13...      887b7ade...      887b7ade...
================================  ===============  ===============  ===============

Own checks of the fourteenth run, on its layout (the fifteenth run's own checks gave the same figures):

======================  ==============================================================  ======
Check                   Figure                                                          Result
======================  ==============================================================  ======
Scan shift              16 of 16 chains exact, 12,881 flops                             pass
Unknown outputs         0 of 10 on the RTL and 0 of 10 on the netlist                   pass
SRAM reset              18 of 18 runs, no access in a reset window                      pass
Vt mix                  SLVT 10.7% of 69,526 logic cells                                pass
Flop fan-out            largest 24, 0 flops over, equivalence proved                    pass
Lane stage balance      51.9 ps (stage 3 at +63.3 ps, stage 5 at +115.2 ps)             pass
Views read back         every part, 0 failed                                            pass
GDS read back           no shape outside the L, 405,016 instances as in the DEF         pass
View timing             every port within 5 ps of flat timing at SS and FF              pass
Top-level trial         1,328 of 1,328 pins reached, 0 markers                          pass
Views signed off        final DEF equal to the one sign-off read                        pass
======================  ==============================================================  ======

Each demonstration failed as it must in the same run, the new ones included: an SDC view that sources the budget procedures, a GDS with one ``fakeram_256x128`` reference removed, the FF view timed at SS, the SS view with ``desc_ready`` 10 ps late, an abstract without cut-outs, a routed top with the wire of ``res_valid`` taken out and a VDD strap off the block's straps.

The GDS read-back on release 1.0
--------------------------------

The new GDS read-back fails on release 1.0's views, as it must:

.. code-block:: text

   gds: FAIL abstract: SIZE 191.484 x 176.04, ORIGIN 0 0, 666 pins with 1380 port shapes, 40 obstructions, 24 past the L
   gds:   VDD M9: 9 shapes past the L by up to 9 nm
   gds:   VSS M9: 9 shapes past the L by up to 9 nm
   gds: FAIL bounding box: (0,-0.052;191.484,176.063) against the outline's (0,0;191.484,176.04) um
   gds: FAIL outline: 47 layers, 53864 shapes on or past the outline's edges, 18 layers past it
   gds:   GCut drawing 10/0: 2474 shapes past the L by up to 22 nm (south 1546, north 928), in FILLER_ASAP7_75t_L 2132, ...
   gds:   M5 drawing 50/0: 104 shapes past the L by up to 23 nm (south 72, north 48), in VIA_VIA45_1_2_58_58 60, top 44
   gds:   M9 drawing 90/0: 18 shapes past the L by up to 9 nm (south 18, north 12), in top 18

On release 1.0.1 it passes with the bounding box equal to the L's and no layer past it.

DRC over the die
----------------

Sign-off's ``drc`` check runs the kit's deck on 72 of the die's 360 windows (a 20 by 18 grid of about 9.6 by 9.8 um over the bounding box, 306 of them on the L) and draws other windows with ``--seed``.
Twelve further runs, ``signoff run signoff/fowey_asu.toml --only drc --seed N -j 4 --out build/signoff/drc_seedN`` for N = 1 to 12 (``make drc-draws``), judged the fourteenth run's layout, which has the release commit's DEF hash, about 12 minutes each.
``scripts/drc_windows.py`` places each window that a run drew by the centre of its clipped vias (or of all its shapes, for a window that holds no via) and sums the windows of all runs.
It fails when a run's folder or report is missing, a window cannot be placed, a marker line cannot be read, or a run's ``drc`` check did not pass; a missing folder was seen to fail.

=========  =======  ===  =======  ==========================  ==============
Run        Windows  New  Covered  Markers beyond stock rules  Stock markers
=========  =======  ===  =======  ==========================  ==============
sign-off   72       72   72       0                           37,668
seed 1     72       43   115      0                           39,635
seed 2     72       30   145      0                           37,532
seed 3     72       20   165      0                           37,751
seed 4     72       10   175      0                           37,719
seed 5     72       9    184      0                           37,177
seed 6     72       12   196      0                           37,895
seed 7     72       5    201      0                           39,087
seed 8     72       3    204      0                           39,392
seed 9     72       5    209      0                           36,815
seed 10    72       3    212      0                           36,891
seed 11    72       2    214      0                           35,878
seed 12    72       3    217      0                           38,911
=========  =======  ===  =======  ==========================  ==============

Together the runs checked 217 of the 306 windows on the L (70.9%).
No run found a marker outside the rules that stock blocks break, so there was no finding to fix.
The draws favour windows with more layout: 49 of the 89 windows left unchecked lie at least half over an SRAM, which has no layout of its own here, against 20 of the 217 checked.
15 of the 34 windows on the south and north edge rows are among those left unchecked.
``runs/drc_windows.txt`` holds the script's output, with the windows that each run drew and those left unchecked.
The markers of the stock rules, summed over all runs, are in these rules: GATE.S.1, LIG.LISD.S.7, LIG.S.4-5, M1.S.2, M4.S.3, M4.S.4, M4.S.5, M5.S.5, M8.S.6, M8.S.8, NSELECT.W.1, PSELECT.W.1, V0.S.1, V1.S.4, V2.M3.AUX.2, V4.M5.AUX.2, V5.M6.AUX.2 and V7.M8.AUX.2.

Not checked
-----------

* The release run judged the fifteenth run's build, and the DRC draws the fourteenth run's layout, which has the same DEF hash.
* The DRC deck has not seen 89 of the L's 306 windows (29%), among them 15 of the 34 on the south and north edge rows, where the rows moved in this release.
* The records of the layout were made again on this layout with ``make records`` (cell census: 9,961 hold buffers, 8,110 of them on scan SI pins; register cloning: 113 registers with 203 copies, largest load 24; lane stage balance: 51.9 ps over both lanes, 87.8 ps within lane 1, no stage below the 50 ps setup repair margin after routing; notch markers: 267 with the L outline, 0 with the notch filled).
  The records *Register cloning*, *Lane stage balance* and the census tables of the thirteenth sign-off run describe release 1.0's layout and were not rewritten.
* A clean ``make signoff`` of release 1.0's record commit ``d17e970``, or of any commit up to ``9f9d4f9``, was not run.
* The comparison of the timing views with flat timing uses the layout tool's timer and the flow's extraction on both sides, not sign-off's, at SS and FF in functional mode.
* The top-level trial's stand-in for position setup has no obstructions of its own, and the top was neither timed nor run through sign-off's DRC.
