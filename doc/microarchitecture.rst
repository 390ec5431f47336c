Fowey-ASU microarchitecture
===========================

A descriptor enters a four-entry queue and is processed in order, one per
cycle. A PRIM opens its tag in the tag table and starts the delta unit, and
a VERT moves into the vertex queue. Two fetch engines walk the vertex queue
ahead of issue: the plane fetch reads d1 and d2 rows from the plane banks,
and the a0 fetch reads a0 pairs from the parent banks. The rows land in a
group queue, where one entry holds four components of one vertex. Issue
takes up to ``MODE.ACTIVE_LANES`` components per cycle from the group queue,
encodes u and v, and loads the lane operand registers. The lanes hand their
results to the result FIFO, whose head register drives ``res_*``. The port
behaviour is given in *Fowey-ASU interface* and the arithmetic in *Lane and
delta arithmetic*. This page explains how the block meets them, so that you
can read the RTL and its waveforms.

Queues and their depths
-----------------------

The sizes were derived for three lanes, the count of the first build. The
block now has two lanes, which need two thirds of that rate, so the same
depths leave margin. At three lanes a component needs one a0 word and one
d1 and d2 word, so a wide line (four vertices of 16 components) issues 16
groups in its 22 cycles, which is 0.75 groups per cycle.

=======================  ========  ==============================================
Queue                    Depth     Sized by
=======================  ========  ==============================================
Descriptor queue         4         Descriptors wait here only while the head
                                   waits, so four cover the PRIM and VERTs that
                                   position setup sends in a burst.
Vertex queue             8         Two wide lines. The PRIM of the next line is
                                   processed, and formed by the delta unit, a
                                   whole line before its first VERT issues.
Group queue              8         The a0 reserve of 6 plus two groups in
                                   flight, rounded to a power of two.
a0 reserve (threshold)   6 groups  A parent write takes every parent bank. With
                                   the hold register, the registered
                                   ``pw_ready`` and two skid beats, up to four
                                   writes follow the decision to hold, and a
                                   row launched after them is staged three
                                   cycles later. Issue spends 7 x 0.75 = 5.25
                                   groups meanwhile.
Delta operand slots      4         Rows return two cycles after their grant, and
                                   the delta unit starts one pair per cycle.
Plane write buffer       2 rows    Rows wait only while the plane fetch reads.
Result FIFO              4 beats   The head register and three entries behind it.
=======================  ========  ==============================================

With four vertex queue entries the next PRIM reached the delta unit only
about 11 cycles before its rows were needed, and the wide line took 22.6
cycles. With eight it takes 22.0.

The group queue holds 16 a0 rows and 8 rows of each plane bank, more than
the 12 and 4 of the first estimate. The two halves of an entry share one
index, so the plane fetch can run up to 8 groups ahead of issue. The a0
fetch never passes the plane fetch, but it can launch a group in the same
cycle as the plane fetch. A vertex sent down the bypass therefore never has
a0 rows in the queue.

Bank priorities
---------------

================  =============================================================
Banks             Order
================  =============================================================
Parent banks      An accepted write beat takes all four banks, then the a0
                  fetch, then the delta unit.
Plane banks       The plane fetch, then the write buffer, then a row arriving
                  from the delta unit, which is written straight through when
                  the buffer is empty.
================  =============================================================

The a0 fetch requests the two banks of one group per cycle. The delta unit
requests, for the pair it is reading, every bank that still owes an operand,
one read per bank, and keeps the grants it gets. A slot named twice is read
once and fills both operands. Two different slots in one bank take two
cycles.

``write_hold`` is raised while the a0 fetch has a launched plane row to
follow and fewer than 6 groups of a0 are launched ahead of issue. A
threshold of 4 left two bubbles in 96 lines when the writes came in bursts
of four beats. While the
a0 fetch waits for the plane fetch, a write costs it nothing, so writes are
not held then.

The parent buffer also yields the banks to their readers (*Parent buffer*,
Reads and priorities). The cycle that opens a PRIM, a read that a write
refuses, and any read while issue waits hold the next beat back. Issue
waits (``issue_waits``, a register) while a vertex takes pairs from the
bypass or has no group ready. Without the yield, beats offered in every
cycle kept the delta unit from ever reading, because ``write_hold`` needs a
launched plane row and a primitive that is not yet formed gives none, so no
result left while the writes went on. With it, a VERT that follows its PRIM
at once gives its first result within 12 edges. The yield and
``write_hold`` together lower ``pw_ready`` for at most 15 cycles in a row.

Tags and formed flags
---------------------

The plane banks keep a formed flag for each row. A flag is cleared one
cycle after a PRIM opens its tag, and set in the cycle its row is written
to the banks. The plane fetch reads a row only when its flag is set.

A tag is open from the processing of its PRIM until the processing of its
VERT with ``last`` set. It stays in use until that VERT has read all its
operands and the delta unit holds no difference of the tag. A VERT has read
its operands when the plane fetch has launched its last row, or when its
bypass has taken its last pair. The delta unit reports the tags it holds in
its current and suspended passes, a waiting restart request, its operand
slots, the subtractors, the half row and the plane write buffer. Without
the second condition a difference of the old primitive could be written
after the tag opened again and mark a row of the new primitive as formed.

The delta unit forms primitives in tag order, starting after the tag it
started last. A primitive counts as formed ahead from its start until its
tag leaves use, and no primitive is started while ``LIMITS.OPEN_PRIMS`` of
them are counted. A PRIM that finds the delta unit idle, with no other
primitive pending in the cycle before, is started in the cycle after it is
processed. Other primitives start only from an idle unit, one cycle after
the last pair of the previous pass, and the limit check comes from
registered compares of the formed count. These three rules keep the bank
grants of the current pass and the tag lookup of the next candidate off
the pass registers, which missed 1.0 ns at SS when the next pass could
start in the cycle that ended the last one.

The bypass
----------

When the vertex at the head of issue has no formed first row and nothing
fetched, the plane fetch decides in that cycle:

* If pair 0 of the primitive is still ahead of the subtractor output (not
  yet read, in an operand slot or in the first two subtractor stages), the
  vertex joins the pairs the delta unit is already producing. A short
  primitive can have all its reads done and still join.
* If the delta unit holds differences of the primitive, the vertex waits
  for its first row to be formed.
* Otherwise it requests a restart. The delta unit suspends a natural pass
  at the next row boundary, forms the requested primitive from component 0
  and then resumes the suspended pass.

A row boundary is decided from registered state alone: the unit is idle, or
its pass stands at the first pair of a row with no read of that pair
granted. A restart for the primitive of the current pass restarts it at
component 0, unless its pair 0 is still ahead of the subtractor output, in
which case the pass goes on. In the cycle that takes a restart, the pass
requests no reads unless it goes on, so a suspended pass resumes exactly
where it stood and no row lands in the operand slot that the restarted
pair 0 then takes. Deciding the boundary after the grants put the
scheduler's bank requests, through the grants, in front of the start
decision, the start and rotate registers and every pass register, which
kept synthesis 284 ps short of the clock.

A vertex in the bypass takes each pair (two components) of its primitive as
it leaves the subtractor output, together with the pair's a0, and the rows
are written to the plane banks as usual. At one active lane the delta
output is held for a cycle so that each pair issues as two beats. A bypass
beat never holds a second vertex. The delta unit changes passes only at row
boundaries, so the two pairs of a row leave the subtractors back to back.

First result latency
--------------------

Edges are counted from the edge that accepts the VERT into an idle block.

====  ===========================================  ===========================================
Edge  Plane path (rows formed)                     Bypass (PRIM accepted at edge -1)
====  ===========================================  ===========================================
-1                                                 PRIM taken into the descriptor queue
0     VERT taken                                   Open event register, VERT taken
1     VERT in the vertex queue                     First parent read at the bank pins
2     Plane row and a0 pair at the bank pins       Row in the bank register
3     Rows in the bank registers                   Subtractor stage 1
4     Rows staged in the group queue               Subtractor stage 2
5     Lane operand register                        Subtractor output
6                                                  Lane operand register
10    Result in the FIFO head, ``res_valid`` high
11                                                 Result in the FIFO head
====  ===========================================  ===========================================

The slowest case is a VERT that arrives just as pair 0 of its primitive
reaches the subtractor output. It waits for the row to be written and
then takes the plane path, which gives 12. The smoke testbench measured
these latencies from an idle block:

=========================  ===  ===  ===  ===  ===  ===  ===  ===  ===
VERT after its PRIM        1    2    3    4    5    6    7    8    9
=========================  ===  ===  ===  ===  ===  ===  ===  ===  ===
16 and 32 components       11   10   9    8    12   11   10   10   10
=========================  ===  ===  ===  ===  ===  ===  ===  ===  ===

The stall
---------

The global stall is a register in the output unit. It is set when the
FIFO will be full at the next edge, counting the beat the lanes hand over
and the beat the port gives up in the current cycle. The stall freezes
the lanes, issue and the delta unit's subtractors through their clock gate
enables. Nothing else stops. The FIFO read side, the bank wrapper
registers, the group queue staging, the delta operand slots, the slot
counts, the credit port and the parent write path keep running. A beat is
past the stall only in the cycle the lanes hand it over, so the threshold
is the full FIFO.

Events
------

``CONFLICT_CYCLES`` counts cycles in which issue has a vertex but no data,
is not stalled and not in the bypass, after an a0 request was refused since
the last issued beat. ``STALL_CYCLES`` counts cycles with the stall
register set.

Measured rate
-------------

The figures of this section were measured at three lanes. At two lanes
the testbench's workload run measures 32.00 cycles a wide line, the
64 / 2 that the lane count allows.

The smoke testbench runs wide lines of two parents (PRIM slots a0, a1, a0).
The parent writes of each line start once the previous PRIM has been sent,
and the credits of each line are returned as its last result leaves.
From the third line on, successive lines start 22 cycles apart. The
testbench's workload run, whose writes come in bursts of four beats,
measures 22.00 cycles a line. Lines of
three different parents (six write beats a line) also ran at 22.0 cycles a
line, but trial runs in which the write pacing moved by a cycle gave up to
22.5, because the parent banks are then busy for 80 of every 88 bank
cycles. A PRIM that arrives less than about 12 cycles before its first
VERT is due cannot reach the rate, because the delta unit has not yet
formed its rows.

Delta unit testbench
--------------------

The unit testbench ``tests/delta/asu_delta_unit_tb.sv`` drives the delta
unit alone. It plays the scheduler's tag table, open events and restart
requests, and parent banks that grant at random and return each row two
cycles after its grant. The parent words are integers, so every difference
is exact. The bench compares the a0 and differences of every pair that
leaves the subtractors, and every row written, with the parent words. It
also checks these rules:

* Each primitive leaves in pair order, and the two pairs of a row leave
  back to back.
* No pair of a primitive leaves after its last pair, and pair 0 leaves
  again only after a restart was asked for.
* The parent reads equal the reads of the pairs that left.
* No natural start finds ``LIMITS.OPEN_PRIMS`` primitives formed ahead.

Directed cases check the start cycles given on this page and the three
outcomes of a restart: a pass that goes on because its pair 0 is ahead, a
suspended pass that resumes where it stood, and a pass that restarts
itself at pair 0. Random phases then send restart requests as the
scheduler does. The file list is ``tests/delta/files.f``. The run prints a
line for each case and phase and ends with ``N passed, N failed``, and
``+seed=N`` gives the same traffic in every simulator.

Sign-off's mutation test leaves one mutant of the delta unit alive, in
which ``one_below_reg`` reads 0, so that no natural start is allowed in
the cycle after a start that added to the formed count. Neither this bench
nor the block testbench can see it while the scheduler's rules hold, which
put a tag in use only with its open event, one tag a cycle. Every start
then needs an idle unit, and the only start that leaves the unit idle in
the next cycle is an open-event start whose one pair is read at once. The
cycle after it always has the candidate register valid with that same,
now started, tag, which blocks both kinds of natural start. A monitor on
the RTL saw the mutated condition 881 times in this bench and 1,860 times
in the 12 block runs without a start changing. A bench that put two tags
in use in one cycle kills the mutant, but the scheduler never does that.
