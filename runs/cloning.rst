Register cloning
================

This record follows every register that drove more than 24 loads once the
scan chains were stitched by location, through the cloning stage to the
final routed database. The figures come from the sixteenth sign-off run's
layout, commit ``62b6eec``, the layout of release 1.1, and
``make clone-report`` regenerates them from its databases after scan
stitching, after cloning and after the routed ECO. The chains are stitched
again in clock tree order after the tree is built, which comes after
cloning, so the final figures are taken on the chains of the second
stitch.

Loads are counted through buffers, as the cloning step counts them. The
slack of a register is the worst setup slack at SS over the paths through
its output and the outputs of its copies. Before cloning and after
cloning it is taken on the placed database with parasitics estimated from
placement and ideal clocks. At the end it is taken on the routed database
with the extracted SS parasitics and propagated clocks.

Registers over the limit
------------------------

After scan stitching, 113 registers drove more than 24 loads, all of them
scan flops. The cloning stage gave them 203 copies. The second pass after
the placement repair found no register over the limit and added no copy.
No copy was added or removed after placement either, so the final
database holds 203 copies for the same 113 registers, and no register or
copy drives more than 24 loads.

========================================  =====  ======  ======  =======  ========  ========  ========
Registers                                 Count  Loads   Copies  Largest  Slack     Slack     Slack
                                                 before          after    before    cloned    routed
                                                                          (ps)      (ps)      (ps)
========================================  =====  ======  ======  =======  ========  ========  ========
lane ``s1_small_neg`` (Booth select)      18     55      26      24       -37.5     +135.9    +138.6
lane ``s1_small_one`` (Booth select)      11     39      11      20       +24.1     +126.8    +129.1
lane ``s1_small_two`` (Booth select)      11     39      11      20       +50.4     +126.5    +153.6
lane ``s1_big_neg`` (Booth select)        2      28      2       14       +142.9    +195.5    +176.7
lane ``s1_addend_shift``                  14     97      24      22       +88.5     +158.6    +115.5
lane ``s1_addend_sign``                   2      90      6       23       +111.1    +312.5    +209.5
lane ``s3_low_carry``                     2      53      4       19       -2.6      -153.2    +89.2
lane ``s4_fine_shift``                    6      104     16      24       +50.0     -8.9      +119.6
delta ``arrive_bank``                     22     69      46      24       -42.3     -149.7    +103.9
delta ``u_sub_d1.s1_shift``               7      41      7       21       +49.7     +25.0     +66.8
delta ``u_sub_d2.s1_shift``               7      35      7       19       +43.4     +2.7      +63.5
delta ``out_pair[0]``                     1      133     5       24       -314.1    -364.4    +141.4
delta ``rotate``                          5      41      5       21       +87.8     +127.0    +114.6
parent buffer ``read_pointer``            1      266     11      23       -223.5    -272.2    +172.8
scheduler ``a0_read_bank2``               2      131     10      22       +450.6    +401.8    +407.5
scheduler ``bypass_half``                 1      98      4       20       -13.4     -186.3    +177.6
scheduler ``bypass_mode``                 1      192     8       22       -212.7    -155.0    +223.3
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
-2.6 to -153.2 ps, ``read_pointer`` from -223.5 to -272.2 ps), because
the cloning step takes the synthesis buffers off a net before it splits
the loads. The flop and each copy then drive their group of pins
directly, up to 18 pins for ``s3_low_carry`` of lane 0 and 23 for
``read_pointer``. The electrical and setup repair of detailed placement
buffers these nets again and sizes the flops. On the routed database
every group has positive slack, the least being +63.5 ps on the delta
unit's ``u_sub_d2.s1_shift`` registers.

.. code-block:: text

   clone report: 113 registers drive more than 24 loads
   clone report: 113 registers from build/checks/clone/before.txt, 0 more with copies here
   clone report: g_lane[*].u_lane.s3_low_carry 2 53 4 19 -2.6 -153.2 +89.2
   clone report: u_parent_buffer.read_pointer 1 266 11 23 -223.5 -272.2 +172.8
   clone report: PASS, 113 registers, 203 copies at the end, largest load 24, limit 24, 0 over, 0 missing

Equivalence
-----------

Each copy shares every input of its original, and the chain of proofs
that covers the copies is the following, as run for the sixteenth run.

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
was not run on this layout. On the thirteenth run's layout it gave no
verdict within its hour, so the copies rest on sign-off's proof against
the synthesized netlist.

The fan-out check (``make check-fanout``) on the same final database
counted 13,098 flops with at most 24 loads (``s1_big_neg[5]`` of lane 0)
and none over, with the synthesized netlist's proof in place. The same
count against a limit of 10 failed with 410 flops over, as it must.

Not checked
-----------

* The slack before cloning and the routed slack are taken under different
  clocks and parasitics, so their difference is not the gain of cloning
  alone. Only the first two slack columns compare like with like.
* Copies are found by their ``_clone`` name suffix. A copy renamed by a
  later stage would be counted as a register of its own.
* Hold slack of the copies, and setup at corners other than SS, are not
  reported.
