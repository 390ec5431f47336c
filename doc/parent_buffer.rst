Parent buffer
=============

The parent buffer (``asu_parent_buffer``) holds the parent vertices of up to
64 slots, each of 32 FP32 components, in four single-ported ``fakeram_256x64``
banks (``u_parent_bank0`` to ``u_parent_bank3``). It takes parent write beats
through a two-entry skid buffer, serves reads for the scheduler (port a) and
the delta unit (port b), and keeps a reference count for every slot. The
counts are raised by PRIMs and lowered by credits, and a slot whose count is
above zero is held: no beat is written into it.

Ports
-----

All ports are on ``clk``. ``rst`` is the synchronized core reset, active high.

========================  =====  =============================================================
Port                      Dir    Function
========================  =====  =============================================================
``scan_en``               in     Test enable of every clock gate
``pw_valid``              in     Parent write beat offered
``pw_ready``              out    Beat accepted when both are high (registered)
``pw_slot``               in     Slot, 0 to 63
``pw_beat``               in     Beat k, components 8k to 8k+7
``pw_data``               in     Component 8k+j in bits 32j+31:32j
``write_hold``            in     Lowers ``pw_ready`` from the next cycle on
``issue_waits``           in     Issue waits on the parent reads, so every read lowers ``pw_ready`` in the next cycle
``cr_valid``              in     Credit offered
``cr_ready``              out    Credit accepted when both are high (registered)
``cr_data``               in     Slot in bits 5:0, references in bits 7:6
``prim_slots``            in     Slots a0, a1 and a2 of the PRIM being considered
``prim_blocked_count``    out    The PRIM would take a count above 255 (combinational)
``prim_blocked_beat``     out    The skid holds a waiting beat for a slot of the PRIM (combinational)
``prim_open``             in     Add the PRIM's references
``a_request``, ``a_row``  in     Scheduler read request and row, one per bank
``a_grant``               out    Scheduler read granted (combinational)
``b_request``, ``b_row``  in     Delta unit read request and row, one per bank
``b_grant``               out    Delta unit read granted (combinational)
``read_data``             out    Row read from each bank (wrapper register)
``read_valid_a``          out    ``read_data[b]`` holds the port a read granted two cycles ago
``read_valid_b``          out    The same for port b
``event_credit_error``    out    A credit was dropped
``event_held_slot``       out    The head beat waited for a held slot
``idle``                  out    The skid buffer is empty
========================  =====  =============================================================

Bank mapping
------------

Component pair p of slot s holds components 2p (bits 31:0) and 2p+1
(bits 63:32). It is stored in bank (p + s) mod 4 at row 4s + p div 4. A beat
k covers pairs 4k to 4k+3, so it writes row 4s + k in every bank, and pair
4k + i goes to bank (i + s) mod 4. For slot 5, beat 2:

=====  =================  ====  ====
Pair   Components         Bank  Row
=====  =================  ====  ====
8      16, 17             1     22
9      18, 19             2     22
10     20, 21             3     22
11     22, 23             0     22
=====  =================  ====  ====

Parent writes
-------------

An accepted beat enters the skid buffer and becomes the head when the entries
ahead of it have gone. The head is written in the cycle after it is accepted,
unless its slot is held. It then stays at the head until the count of its slot
reaches zero, and a later beat waits behind it. ``event_held_slot`` is high in
the cycle after every cycle in which the head waits.

``pw_ready`` is a register. It is low in the cycle after ``write_hold`` is
high, in the cycle after the banks are yielded to a reader (see Reads and
priorities), while both entries are full, and in reset. With one beat accepted
and one written in every cycle and no read waiting, ``pw_ready`` stays high, so
beats can arrive back to back.

A held slot is judged from the count registers, which take a PRIM's
references at the end of the cycle after ``prim_open``. A beat therefore waits
only for the references of PRIMs opened before the cycle in which it was
accepted. A beat accepted in the same cycle as a PRIM that names its slot is
written first, and that PRIM reads the new data. This holds only when the beat
reaches the head at once. Behind a waiting head it is judged when it reaches
the head, so the PRIM's references hold it and the PRIM reads the old data.
That can only follow a write to a held slot, which primitive assembly must not
make.

Reads and priorities
--------------------

Every bank serves one access per cycle. A write takes all four banks for its
cycle. The order is the write, then port a, then port b:

* ``a_grant[b] = a_request[b] & ~writing``
* ``b_grant[b] = b_request[b] & ~a_request[b] & ~writing``

The grants are combinational in the request cycle, and a request that is not
granted must be offered again. The bank samples the row at the clock edge that
ends the grant cycle, and the wrapper captures the word at the next edge.
``read_data[b]`` then holds the row for the cycle in which ``read_valid_a[b]``
or ``read_valid_b[b]`` is high, two cycles after the grant. The wrapper
register is clocked only in the cycle after a read, so ``read_data[b]`` keeps
its row until the next read of that bank returns. It is never stalled.

Beats offered in every cycle would keep both ports out of the banks, so the
buffer yields the banks to the readers. ``pw_ready`` is low in the cycle after
any of these:

* ``prim_open`` is high, so that the PRIM's first delta read waits for one
  write at most,
* a write refuses a read on either port,
* either port requests a read while ``issue_waits`` is high.

The beat accepted in the cycle of a refusal is still written, so a refused
read is granted two cycles after its first request unless port a takes the
bank. Once ``pw_ready`` has been low for 15 cycles in a row, neither a yield
nor ``write_hold`` keeps it low until it has been high for a cycle, so that a
pass slowed by bank conflicts or a long run of VERTs cannot hold the writes
off. Only a full skid buffer still holds ``pw_ready`` low then.

Slot counts
-----------

Each slot has an 8-bit count. ``prim_open`` adds one reference for every
naming of a slot, so a PRIM that names a slot twice adds two. The PRIM's slots
are registered and reach the counts one cycle later.

A credit returns 1 to 3 references. ``cr_ready`` is high in every cycle out of
reset, so a credit is accepted in every cycle. The credit port feeds a register
directly, and the credit is judged and applied in the next cycle. A credit and
a PRIM opened in the same cycle both apply, and the credit is judged against
the count before the PRIM's references are added.

``prim_blocked_count`` is high when the considered PRIM would take any of its
slots above 255. It includes the references of the PRIM opened in the previous
cycle, which have not reached the count yet, but not a credit that is still on
its way, so a credit releases a blocked PRIM two cycles after its acceptance.
``prim_blocked_beat`` is high when either skid entry holds a beat for one of
``prim_slots``, except the head beat that is being written in this cycle,
because the PRIM's first read comes two cycles later and sees the new row.
A PRIM that follows its parents' last beat therefore does not wait and does
not set ``STATUS.PRIM_WAIT``. The scheduler must not assert ``prim_open`` while either is
high, because the buffer does not check it again.

The timing of each event, for a transfer or request in cycle c:

==================================  =====================================
Event in cycle c                    Effect
==================================  =====================================
``prim_open``                       Counts change at the end of c+1
Credit accepted                     Counts change at the end of c+1,
                                    ``event_credit_error`` high in c+2
Beat accepted                       In the skid in c+1, written in c+1
                                    unless held
Head waits for a held slot          ``event_held_slot`` high in c+1
Read granted                        ``read_data`` and ``read_valid_a`` or
                                    ``read_valid_b`` in c+2
``write_hold`` high                 ``pw_ready`` low in c+1
Yield to a reader                   ``pw_ready`` low in c+1
==================================  =====================================

Errors
------

A credit that returns 0 references, or more references than its slot holds, is
dropped and leaves the count as it was. ``event_credit_error`` is then high for
one cycle. Both event outputs are meant for sticky status bits, and neither
event stops the buffer.

Reset
-----

``rst`` clears the skid buffer, the counts, the registered PRIM and credit,
and the read-valid pipeline. ``pw_ready`` and ``cr_ready`` are ANDed with
``~rst``, so no beat or credit is accepted in a reset cycle. They stay low in
the first cycle after ``rst`` falls and rise in the second. A credit accepted
in the cycle before the reset is discarded. A head beat whose slot is free is
still written in the first reset cycle, and any other beat in the skid is
discarded. The bank contents are kept, but no slot is held, so you must write
the parents again before you use them. ``read_data`` keeps its last row.

Clock gating
------------

Each count has its own clock gate, enabled when a credit names the slot or the
registered PRIM names it, and forced on during reset so the counts clear. Each
skid entry is clocked only when it takes a beat, the registered PRIM slots only
on ``prim_open``, and each wrapper register only in the cycle after a read.
All gates take ``scan_en`` as their test enable.

Timing
------

The count update is the deepest path: the registered credit is decoded, each
slot compares its own count with the returned references, and the change of
-3 to +3 is added to the count. Only the error flag goes through the 64-way
select of the credit's slot. In synthesis of the unit alone at SS with LVT
cells, this path came out at about 850 ps from clock to flop input. The
combinational outputs take part of the cycle from the scheduler and the delta
unit (estimates from the same synthesis, without wires):

===========================================  ===========
Path                                         Logic delay
===========================================  ===========
``prim_slots`` to ``prim_blocked_count``     about 400 ps
Count registers to ``a_grant``, ``b_grant``  about 360 ps
``prim_slots`` to ``prim_blocked_beat``      about 290 ps
===========================================  ===========

Simulation models
-----------------

``tb/models/fakeram_256x64.v`` and ``fakeram_256x128.v`` model the macros for
every RTL and netlist simulation. A write replaces the word. The read data is
the addressed word one cycle after the access, and on a write it is the word
held before the write. After a cycle with ``ce_in`` low the read data is
unknown, and an unknown enable or address with a possible write makes every
word that it could reach unknown.

Unit testbench
--------------

``tests/parent_buffer/parent_buffer_tb.sv`` drives random beats, credits,
PRIMs and reads on both ports and compares every output in every cycle with a
behavioural model, including ``read_data`` between reads. Its phases fill the
banks, raise counts to 255 with credits held back, write held slots back to
back, send bad credits, offer a beat in every cycle while ``issue_waits`` is
mostly high, and reset the buffer in mid-traffic with every valid asserted. It prints a line per phase, the number of cycles that hit each
corner case (a missing one fails), and ``N passed, N failed``. ``+seed=N``
gives the same traffic in every simulator. ``fakeram_tb.sv`` checks both macro
models against overwrite, read before write and unknown read data.
