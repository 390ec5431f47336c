Release 1.0
===========

Release 1.0 is commit ``67b5774``. Two runs were made on a clean checkout
of that commit, with an empty build folder and the locked limits:

* ``make signoff SIGNOFF_ARGS="--record -j 6"``, the thirteenth sign-off
  run, which ended in ``SIGNOFF PASS`` with the own checks passing (see
  its record).
* ``signoff run signoff/fowey_asu.toml --release -j 6 --out
  build/signoff/release`` on the same build, right after it, which applies
  the release bars: nothing may be open, and the faults marked for a
  release are planted too.

Release run
-----------

The release run ended in ``SIGNOFF PASS`` with 30 checks passed and four
not applicable (frozen, antenna, rebuilt, levels), and nothing open.
Against the thirteenth run it added the four release faults and the
comparison with ``runs/signoff.csv``, which the thirteenth run had just
written: all 20 recorded figures lay within tolerance. Its figures are
the thirteenth run's: setup +71.8 ps at SS, hold +6.3 ps at FF, drop
1.78%, cell area 10,825 um2.

.. code-block:: text

   PASS  faults       8 of 8 items passed, 847 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS fowey_asu: 30 passed; not applicable: frozen, antenna, rebuilt, levels

Planted faults
--------------

Each own check's bad input is planted by sign-off in a copy of the
project and its build, and the check must pass on a clean copy and fail
on the planted one with its own message. The commands run the checks on
the build as it stands (``AS_BUILT=1``) and without their own
demonstrations (``SHOW_FAILURES=0``), so that the message comes from the
check itself.

===================  =====================================================================  ==================  =======  ============================================
Fault                Bad input                                                              Check               Release  Printed
===================  =====================================================================  ==================  =======  ============================================
``pin_layer``        ``desc_data[0]`` moved to M7 in the placed database                    floorplan check     no       ``FAIL``
``vt_swap``          every LVT logic cell swapped for its SLVT twin                         Vt mix              no       ``vt: FAIL``
``merged_clones``    the clones of ``read_pointer`` merged back (266 loads)                 flop fan-out        no       ``fanout: FAIL``
``slow_stage``       gates on the 50 worst stage 3 paths at their smallest LVT size         lane stage balance  no       ``lane balance: FAIL``
``scan_bypass``      one flop of chain 7 bypassed in the netlist                            scan shift          yes      ``scan: FAIL``
``floating_output``  the buffer of ``res_valid`` cut off its driver                         unknown outputs     yes      ``unknown: FAIL``
``notch_pin``        one descriptor pin moved into the notch in the LEF                     views read-back     yes      ``views: FAIL``
``sram_release``     the parent banks enabled in the cycle the core reset ends (RTL patch)  SRAM reset          yes      ``enabled in the cycle the core reset ends``
===================  =====================================================================  ==================  =======  ============================================

Every fault was caught: its check passed on a clean copy and exited with 2
on the planted copy, printing the text in the last column.

Not checked
-----------

* The release run judged the thirteenth run's build. Its own figures
  stayed within sign-off's record tolerance of that run (``record``).
* The open items of the README stand at this release: the surviving
  mutant, the three delta lines that only the delta unit testbench
  reaches, the missing direct proof of the cloned netlist against the RTL,
  the SRAMs' typical-only views and the 9 nm M9 strap overhang.
