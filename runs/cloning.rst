Register cloning
================

This record follows every register that drove more than 24 loads once the
scan chains were stitched, through the cloning stage to the final routed
database. The figures come from the thirteenth sign-off run's layout, commit
``67b5774``, and ``make clone-report`` regenerates them from its
databases after scan stitching, after cloning and after the routed ECO.

Loads are counted through buffers, as the cloning step counts them. The
slack of a register is the worst setup slack at SS over the paths through
its output and the outputs of its copies. Before cloning and after
cloning it is taken on the placed database with parasitics estimated from
placement and ideal clocks. At the end it is taken on the routed database
with the extracted SS parasitics and propagated clocks.

Registers over the limit
------------------------

After scan stitching, 113 registers drove more than 24 loads, all of them
scan flops. The cloning stage gave them 202 copies. The second pass after
the placement repair added one copy, to ``s1_small_one[12]`` of lane 1,
which had 24 loads before cloning and more after the repair. No copy was
added or removed after placement, so the final database holds 203 copies
for 114 registers, and no register or copy drives more than 24 loads.

========================================  =====  ======  ======  =======  ========  ========  ========
Registers                                 Count  Loads   Copies  Largest  Slack     Slack     Slack
                                                 before          after    before    cloned    routed
                                                                          (ps)      (ps)      (ps)
========================================  =====  ======  ======  =======  ========  ========  ========
lane ``s1_small_neg`` (Booth select)      18     55      24      24       -4.3      +131.4    +144.1
lane ``s1_small_one`` (Booth select)      12     39      12      20       +33.8     +122.9    +154.8
lane ``s1_small_two`` (Booth select)      11     39      11      20       +50.1     +111.6    +151.2
lane ``s1_big_neg`` (Booth select)        2      28      2       14       +149.6    +202.2    +179.7
lane ``s1_addend_shift``                  14     97      24      22       +98.3     +142.0    +132.0
lane ``s1_addend_sign``                   2      90      6       23       +98.0     +310.4    +284.5
lane ``s3_low_carry``                     2      53      4       19       -1.4      -120.5    +77.6
lane ``s4_fine_shift``                    6      104     16      24       +61.5     +7.0      +125.1
delta ``arrive_bank``                     22     69      47      24       -27.3     -145.0    +93.8
delta ``u_sub_d1.s1_shift``               7      41      7       21       +54.0     +24.8     +64.0
delta ``u_sub_d2.s1_shift``               7      35      7       19       +47.5     +11.8     +64.5
delta ``out_pair[0]``                     1      133     5       24       -206.5    -261.4    +149.9
delta ``rotate``                          5      41      5       21       +83.2     +123.7    +112.5
parent buffer ``read_pointer``            1      266     11      23       -371.4    -435.6    +152.3
scheduler ``a0_read_bank2``               2      131     10      22       +468.7    +404.2    +464.0
scheduler ``bypass_half``                 1      98      4       20       +153.2    -67.4     +301.1
scheduler ``bypass_mode``                 1      192     8       22       -127.0    -92.9     +265.8
========================================  =====  ======  ======  =======  ========  ========  ========

Loads before and the largest load after are the most in the group. Slack
is the worst in the group.

The lane's u and v operands are registered already encoded in stage 0
(``s0_operands``), with at most 7 loads a bit, and the stall reaches the
lane registers through their single clock gate (``u_output.stall`` has 5
loads), so neither was over the limit. The row fan-out sits on the
stage-1 Booth selects instead, and on the carry and shift registers that
feed the carry select of stage 4 and the fine shift of stage 5.

At the cloning stage itself some groups lost slack (``s3_low_carry`` from
-1.4 to -120.5 ps, ``read_pointer`` from -371.4 to -435.6 ps), because
the cloning step takes the synthesis buffers off a net before it splits
the loads. The flop and each copy then drive their group of pins
directly: ``s3_low_carry`` of lane 0 went from 3 pins and one buffer to 18
pins and none, still an SDFHx1. The electrical and setup repair of
detailed placement buffers these nets again and sizes the flops
(``read_pointer`` became an SDFHx4). On the routed database every group
has positive slack, the least being +64.0 ps on the delta unit's
``s1_shift`` registers.

.. code-block:: text

   clone report: 113 registers drive more than 24 loads
   clone report: 113 registers from build/checks/clone/before.txt, 1 more with copies here
   clone report: g_lane[*].u_lane.s3_low_carry 2 53 4 19 -1.4 -120.5 +77.6
   clone report: u_parent_buffer.read_pointer 1 266 11 23 -371.4 -435.6 +132.3
   clone report: PASS, 114 registers, 203 copies at the end, largest load 24, limit 24, 0 over, 0 missing

Equivalence
-----------

Each copy shares every input of its original, and the chain of proofs
that covers the copies is the following, as run for the thirteenth run.

================================  ======================================  ==========================================
Proof                             Compared                                Result
================================  ======================================  ==========================================
``make equiv-synth``              synthesized netlist against the RTL,    equivalent
                                  ``scan_en`` at 0, from reset
Sign-off's equivalence check      final netlist against the synthesized   175 of 175 outputs, next states of 13,179
                                  one, ``scan_en`` and ``test_mode`` at   of 13,179 registers and 578 of 578 macro
                                  0, scan outputs left out                inputs proved equal
================================  ======================================  ==========================================

The proof of the placed, cloned netlist against the RTL (``make equiv``)
gave no verdict within its hour, so the copies rest on sign-off's proof
against the synthesized netlist.

The fan-out check (``make check-fanout``) on the same final database
counted 13,098 flops with at most 24 loads (``s1_big_neg[5]`` of lane 0)
and none over, with the synthesized netlist's proof in place. The same
count against a limit of 10 failed with 405 flops over, as it must.

Not checked
-----------

* The slack before cloning and the routed slack are taken under different
  clocks and parasitics, so their difference is not the gain of cloning
  alone. Only the first two slack columns compare like with like.
* Copies are found by their ``_clone`` name suffix. A copy renamed by a
  later stage would be counted as a register of its own.
* Hold slack of the copies, and setup at corners other than SS, are not
  reported.
