Lane stage balance
==================

This record gives the worst setup slack at SS of each of the five lane
stages, in each lane, and shows what sets it. The stages end at the
``s1_`` to ``s4_`` registers of each lane and at the output FIFO's beat
registers, and the target is a spread of at most 60 ps between the best
and the worst stage. The figures come from the thirteenth sign-off run's
layout, commit ``67b5774``. ``make lane-balance-record`` regenerates
them with the lane balance check's timing script on three of its
databases:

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

The fourth column comes from a run of the clock tree, routing and ECO
stages with ``setup_margin`` set to 0, which was made by hand on the tenth
sign-off run's placed database (commit ``fa4b4e8``). That placed database
equals the thirteenth run's, whose back end differs only by the kit's hold
buffers and the slew repair after hold repair. Up to the setup repair
after the tree the runs agree (WNS -6.3 ps at SS on the bare tree in
all), and the run without a margin ended with a WNS of +11.7 ps at SS.

=======  ========  ======  ==========  ======
Stage    Before    Placed  Routed,     Routed
         repair            no margin
=======  ========  ======  ==========  ======
1        +27.2     +66.7   +20.0       +68.8
2        -4.3      +92.2   +100.5      +113.2
3        +43.1     +52.8   +34.6       +70.3
4        -1.4      +53.7   +39.5       +77.6
5        -70.8     +114.2  +85.4       +124.7
Spread   113.9     61.4    80.5        55.9
=======  ========  ======  ==========  ======

Each figure is the worst of both lanes, in ps. The routed database splits
as follows.

=======  ======  ======
Stage    Lane 0  Lane 1
=======  ======  ======
1        +73.5   +68.8
2        +113.2  +130.0
3        +70.3   +70.3
4        +85.1   +77.6
5        +125.1  +165.3
Spread   54.8    96.5
=======  ======  ======

.. code-block:: text

   lane balance record: routed all spread 55.9 ps from stage1 (+68.8) to stage5 (+124.7), within 60 ps
   lane balance record: routed lane1 spread 96.5 ps from stage1 (+68.8) to stage5 (+165.3), over 60 ps
   lane balance record: placed all spread 61.4 ps from stage3 (+52.8) to stage5 (+114.2), over 60 ps
   lane balance record: placed to routed: stage1 +2.1 stage2 +21.0 stage3 +17.5 stage4 +23.9 stage5 +10.5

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
Their worst slacks, -4.3 and -1.4 ps, equal the output slacks of the
Booth select ``s1_small_neg[5]`` and of ``s3_low_carry`` in lane 0, the
carry of the low half that selects the high sum (see the register
cloning record). After cloning and the placement repair, which aims at
zero slack and ended at a WNS of +49.6 ps, stages 3 and 4 were the
tightest at +52.8 and +53.7 ps. The add and its select are therefore
what the logic leaves shortest, and stages 2 and 5 have the most room.

The placed figures do not foretell the routed balance. Without a repair
margin, stage 1 fell to +20.0 ps in lane 0 after the tree and routing
while stage 2 stayed at +100.5 ps, a spread of 80.5 ps. The ninth
sign-off run, repaired only to zero, failed the own check with the same
figures for stages 1 and 2. Stages 1, 3 and 4 then ended below the 50 ps
margin, and stages 2 and 5 far above it.

The balance of the signed-off layout therefore rests on the 50 ps setup
repair margin (``setup_margin``, applied after the clock tree, on the
global routes and in the routed ECO) for stages 1, 3 and 4. Against the
run without a margin, repair lifts those stages by 49, 36 and 38 ps and
ends them 19 to 28 ps above the margin in the routed database, so no
stage sits at the margin itself. Stages 2 and 5 stay well above the
margin either way, so the logic sets them, and they gain 13 and 39 ps
with it.

Within lane 1 alone the stages spread 96.5 ps, from stage 1 at +68.8 ps
to stage 5 at +165.3 ps, and 61.2 ps without stage 5 (stage 2 at
+130.0 ps). The own check takes the worst of both lanes for each stage,
as the specification states the target ("each stage's worst setup slack
is within 60 ps of the others"), and passes at 55.9 ps. Read lane by
lane, lane 1 would miss the target, because its stage 2 and its paths
into the FIFO have more slack than lane 0's.

Not checked
-----------

* The run without a margin is not part of ``make lane-balance-record``,
  and its setting is not in the repository. It was made once, on the
  tenth run's placed database, before the hold buffer and slew repair
  changes of the thirteenth run's back end.
* The before-repair and placed figures use ideal clocks and placement
  estimates, so they cannot be compared with the routed figures in
  absolute terms.
* Only setup at SS is reported. Hold and the FF corner were not looked at
  per stage.
