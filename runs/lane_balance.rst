Lane stage balance
==================

This record gives the worst setup slack at SS of each of the five lane
stages, in each lane, and shows what sets it. The stages end at the
``s1_`` to ``s4_`` registers of each lane and at the output FIFO's beat
registers, and the target is a spread of at most 60 ps between the best
and the worst stage. The figures come from the sixteenth sign-off run's
layout, commit ``62b6eec``, the layout of release 1.1.
``make lane-balance-record`` regenerates them with the lane balance
check's timing script on three of its databases:

==============  ====================  ==========================================
Column          Database              Timing
==============  ====================  ==========================================
Before repair   after scan stitching  ideal clocks, parasitics from placement
Placed          after detailed        ideal clocks, parasitics from placement
                placement
Routed          after the routed ECO  propagated clocks, extracted SS parasitics
==============  ====================  ==========================================

The output FIFO registers belong to no lane, so a lane's stage-5 figure
is its worst path from its own stage-4 registers into the FIFO. The worst
of both lanes also counts paths into the FIFO from outside the lanes.

Results
-------

Release 1.0's version of this record had a fourth column from a run
without the setup repair margin, made by hand on an older layout. No such
run was made on this layout and the column cannot be regenerated, so it
is dropped here.

=======  ========  ======  ======
Stage    Before    Placed  Routed
         repair
=======  ========  ======  ======
1        +18.4     +55.7   +80.0
2        -37.5     +99.6   +91.3
3        +38.1     +49.6   +77.6
4        -2.6      +46.6   +89.2
5        -44.3     +97.6   +102.5
Spread   82.4      53.0    24.9
=======  ========  ======  ======

Each figure is the worst of both lanes, in ps. The routed database splits
as follows.

=======  ======  ======
Stage    Lane 0  Lane 1
=======  ======  ======
1        +80.0   +84.7
2        +91.3   +117.5
3        +77.8   +77.6
4        +99.9   +89.2
5        +119.6  +131.1
Spread   41.8    53.5
=======  ======  ======

.. code-block:: text

   lane balance record: routed all spread 24.9 ps from stage3 (+77.6) to stage5 (+102.5), within 60 ps
   lane balance record: routed lane0 spread 41.8 ps from stage3 (+77.8) to stage5 (+119.6), within 60 ps
   lane balance record: routed lane1 spread 53.5 ps from stage3 (+77.6) to stage5 (+131.1), within 60 ps
   lane balance record: placed all spread 53.0 ps from stage4 (+46.6) to stage2 (+99.6), within 60 ps
   lane balance record: routed below the 50 ps repair margin: none
   lane balance record: placed to routed: stage1 +24.3 stage2 -8.3 stage3 +28.0 stage4 +42.6 stage5 +4.9

What sets each stage
--------------------

The logic of each stage is given in *Lane pipeline* (Stages). Stage 1
holds the exponent distance and the multiplicand shifter, the deepest
stage when synthesized alone. Stage 2 holds the Booth selection and three
4:2 levels. Stage 3 holds the last 4:2 level, the low 51 bits of the
102-bit add and both sums of the high 51 bits. The carry-select split
put the select of the high sum in stage 4, ahead of the leading-digit
count and the coarse shift, which took one prefix level out of stage 3.
Stage 5 holds the fine shift and the rounding.

Before any repair, stages 2 and 4 were set by fan-out rather than depth.
Their worst slacks, -37.5 and -2.6 ps, equal the output slacks of the
Booth select ``s1_small_neg[5]`` and of ``s3_low_carry`` in lane 0, the
carry of the low half that selects the high sum (see the register
cloning record). Stage 5 of both lanes, at -44.3 ps, lies below either
lane's own figure (+50.0 and +93.6 ps), so a path into the FIFO from
outside the lanes set it. After cloning and the placement repair, which
aims at zero slack and ended at a WNS of +44.4 ps, stages 3 and 4 were
the tightest at +49.6 and +46.6 ps. The add and its select are therefore
what the logic leaves shortest, and stages 2 and 5 have the most room.

The placed figures do not foretell the routed balance. From placement to
the routed database stages 1, 3 and 4 gained 24.3, 28.0 and 42.6 ps,
while stage 2 lost 8.3 ps and stage 5 gained 4.9 ps. Every stage ends
above the 50 ps setup repair margin (``setup_margin``, applied after the
clock tree, on the global routes and in the routed ECO), stages 1, 3 and
4 by 27.6 to 39.2 ps, so no stage sits at the margin itself. Stage 5 of
both lanes, at +102.5 ps, is again set by a path into the FIFO from
outside the lanes.

The margin was chosen from a run without it, made on the tenth sign-off
run's placed database before release 1.0. That run, not this layout,
left stage 1 at +20.0 ps in lane 0 after the tree and routing while
stage 2 stayed at +100.5 ps, a spread of 80.5 ps, and the ninth sign-off
run, repaired only to zero, failed the own check with the same figures
for stages 1 and 2. How much of each stage's routed slack the margin
gives on this layout is not known, because no run without it was made.

Within each lane the stages spread less than 60 ps: 41.8 ps in lane 0
and 53.5 ps in lane 1, both from stage 3 to stage 5. The own check takes
the worst of both lanes for each stage, as the specification states the
target ("each stage's worst setup slack is within 60 ps of the others"),
and passes at 24.9 ps. Read lane by lane, both lanes meet the target as
well on this layout.

Not checked
-----------

* No run without the setup repair margin was made on this layout. The
  figures of such a run quoted above come from the tenth run's placed
  database, before release 1.0, and are not part of
  ``make lane-balance-record``.
* The before-repair and placed figures use ideal clocks and placement
  estimates, so they cannot be compared with the routed figures in
  absolute terms.
* Only setup at SS is reported. Hold and the FF corner were not looked at
  per stage.
