Fowey-ASU interface
===================

Fowey-ASU has five interfaces: descriptors from position setup, parent
writes from primitive assembly, results to the interpolator, credits from
the rasterizer, and an APB register slave. Every interface except APB is
on the core clock ``clk``. This page gives what you see at the ports and
registers, with enough detail to verify the block from it. The arithmetic
of each result word is given in *Lane and delta arithmetic*.

Ports
-----

=================  =====  =====  ==============================================
Port               Dir    Width  Function
=================  =====  =====  ==============================================
``clk``            in     1      Core clock, 1.0 GHz
``rst_n``          in     1      Core reset, active low, asynchronous
``desc_valid``     in     1      Descriptor valid
``desc_ready``     out    1      Descriptor accepted when both are high
``desc_data``      in     128    Descriptor (PRIM or VERT)
``pw_valid``       in     1      Parent write beat valid
``pw_ready``       out    1      Parent write beat accepted when both are high
``pw_slot``        in     6      Parent slot
``pw_beat``        in     2      Beat number k, components 8k to 8k+7
``pw_data``        in     256    Component 8k+j in bits 32j+31 to 32j
``res_valid``      out    1      Result beat valid
``res_ready``      in     1      Result beat taken when both are high
``res_data``       out    128    Result word w in bits 32w+31 to 32w
``res_mask``       out    4      Word w holds a result
``res_first``      out    4      Word w is component 0 of a vertex
``res_last``       out    1      Beat holds the primitive's last result
``cr_valid``       in     1      Credit valid
``cr_ready``       out    1      Credit accepted when both are high
``cr_data``        in     8      Slot in bits 5:0, references (1 to 3) in 7:6
``pclk``           in     1      APB clock, 200 MHz, asynchronous to ``clk``
``presetn``        in     1      APB reset, active low, asynchronous
``apb_psel``       in     1      APB select
``apb_penable``    in     1      APB enable
``apb_pwrite``     in     1      APB write
``apb_paddr``      in     12     APB byte address
``apb_pwdata``     in     32     APB write data
``apb_prdata``     out    32     APB read data
``apb_pready``     out    1      APB ready
``apb_pslverr``    out    1      APB error
``scan_en``        in     1      Scan shift enable, 0 in functional mode
``test_mode``      in     1      Test mode, 0 in functional mode
``scan_in``        in     16     Scan chain inputs
``scan_out``       out    16     Scan chain outputs
=================  =====  =====  ==============================================

Every handshake output (``desc_ready``, ``pw_ready``, ``cr_ready``,
``res_valid`` and ``apb_pready``) and every data output is driven by a
register, gated only by its domain's synchronized reset. No input reaches
an output through logic. ``LANES`` is 2, so ``res_data[127:64]``,
``res_mask[3:2]`` and ``res_first[3:2]`` are always 0.

Descriptors
-----------

Bits 127:126 of ``desc_data`` give the kind. Bits not listed are reserved
and ignored.

=========  ============  ==================================================
Kind       Field         Bits
=========  ============  ==================================================
PRIM (01)  tag           4:0
           slot 0 (a0)   10:5
           slot 1 (a1)   16:11
           slot 2 (a2)   22:17
           count - 1     27:23 (1 to 32 components)
VERT (10)  tag           4:0
           last          5 (the primitive's last vertex)
           u             63:32 (FP32)
           v             95:64 (FP32)
=========  ============  ==================================================

Kinds 00 and 11 are dropped and set ``STATUS.BAD_DESC``.

``desc_ready`` is low while the descriptor queue is full, while
``MODE.ENABLE`` is 0, while the core is in reset, and after a core reset
until the core holds the register values (see Resets). Acceptance never
depends on the descriptor's contents. An accepted descriptor waits in the
queue when it cannot be processed yet. Descriptors are processed in
acceptance order, and a descriptor waits only on descriptors ahead of it
and on credits and parent writes.

A PRIM opens its tag, adds one reference to each slot it names (a slot
named twice gets two, three times gets three) and starts the delta unit on
the primitive. It waits while any of these holds:

* its tag is in use,
* adding its references would take a slot count above 255,
* one of its slots has a parent write beat waiting in the input buffer
  (this also sets ``STATUS.PRIM_WAIT``).

A PRIM whose count exceeds ``LIMITS.MAX_COUNT`` is dropped, adds no
references and sets ``STATUS.COUNT``.

A VERT produces one synthetic vertex: one result per component, 0 to
count - 1, of its primitive, with result ``a0 + u*d1 + v*d2`` of that
component. A VERT for a tag that is not open is dropped and sets
``STATUS.VERT_TAG``. A VERT with ``last`` set closes its tag once every
operand of that vertex has been read and every difference of the tag has
been written to the plane banks. A PRIM for the same tag waits until then.

Tags in use
~~~~~~~~~~~

A tag is in use from the processing of its PRIM until its last VERT has
read all its operands and the delta unit holds no difference of that tag,
in its subtractors or its write buffer. The second condition keeps a late
write of the old primitive from marking a row of the new primitive as
formed.

Parent writes
-------------

A parent write beat carries eight components of one slot. Beat k holds
components 8k to 8k+7, and you write only the beats that a primitive's
count needs. An accepted beat is written to the banks in the next cycle,
and a PRIM processed in the same cycle as the last beat of its parents
reads the new data.

You must write a slot only after every reference to it has been returned.
A beat for a slot whose count is above zero waits in the two-entry input
buffer, with ``pw_ready`` low once the buffer is full, and sets
``STATUS.HELD_SLOT``. It is written once the slot's count reaches zero.
``pw_ready`` is also low while the scheduler's a0 read reserve is short
or a parent bank read waits, so that writes cannot starve the lanes, but
for at most 15 cycles in a row at any lane count. Only the full input
buffer of a held beat keeps it low for longer. Size primitive assembly's
buffering for 15 cycles without an accepted beat. With a beat offered in
every cycle, a VERT still gives its first result within 12 edges (see
Latency and rate).

Results
-------

Results leave in VERT processing order, components in ascending order.
A beat holds up to ``MODE.ACTIVE_LANES`` results in words 0 upward with no
gaps, so ``res_mask`` is 0001 or 0011 at two lanes. A beat can
hold the end of one vertex and the start of the next vertex of the same
primitive, and ``res_first`` marks the word of each component 0. A beat
never holds results of two primitives. ``res_last`` is set on the beat
that holds the last component of the VERT with ``last`` set. Where a beat
ends inside a primitive depends on when its VERTs arrive, so you must
check the sequence of words and flags and not the beat boundaries.

``res_valid`` stays high and the beat stays unchanged until it is taken.

Latency and rate
~~~~~~~~~~~~~~~~

A VERT accepted at a ``clk`` edge by an idle block gives ``res_valid``
with its first result at most 12 edges later (``first_result_latency``).
This holds when its PRIM was accepted just before it and when the delta
unit has already started on its primitive, as long as the three parents'
first rows lie in different parent banks. Slots that are equal modulo 4
put their rows in one bank, and each further read of a shared bank adds
one edge (13 edges for two parents in one bank, 14 for three).

A vertex whose rows are formed before it starts delivers
``MODE.ACTIVE_LANES`` results per cycle while ``res_ready`` is high, with
two exceptions. A vertex on the bypass, which can serve a vertex that
reaches issue before its first row is formed (*Fowey-ASU
microarchitecture*, The bypass), delivers at most two results per cycle,
and fewer while the parent banks also serve the a0 reads of the vertices
behind it. At three lanes a beat can wait one cycle for the next group, as
*Fowey-ASU specification*, Three-lane derivative, describes. A wide line
(a PRIM of 16 components and four VERTs, 64 results) takes 64 / ``LANES``
cycles (32 at two lanes), with parent writes and credits running, when
each PRIM is processed well ahead of its first VERT, as in a stream of
lines, and unless the bank conflicts of the next line's writes cost
cycles. A PRIM that arrives less than about 12 cycles before its first
VERT cannot reach that rate, because its rows are not formed in time.

Credits
-------

A credit returns 1 to 3 references of one slot. ``cr_ready`` is high
whenever the core is out of reset, so a credit is accepted in every cycle.
A credit that returns 0 references, or more than the slot holds, is
dropped and sets ``STATUS.CREDIT``.

A credit and a PRIM on one slot both take effect. A credit accepted at
the edge that accepts the PRIM, or at the next edge, is judged against
the count before the PRIM's references are added. When the PRIM finds the
descriptor queue empty and does not wait, a credit accepted from the
second edge after the PRIM on is judged against the count with its
references. When the PRIM waits in the queue, the order against a credit
accepted meanwhile is free.

Registers
---------

APB transfers follow AMBA APB with one wait state: ``apb_pready`` is high
in the second cycle of the access phase, except at the end of an APB
reset (see Resets). Registers are 32 bits wide at word addresses, and an
address that is not a multiple of 4 is unmapped.
A read of an unmapped address returns 0 and an access to it sets
``apb_pslverr``. A write to a read-only register is ignored without an
error. An access to any register other than ID while
the core is in reset (``STATUS.CORE_RESET``) sets ``apb_pslverr``, and a
write is then ignored.

=======  ================  ======  ==========================================
Address  Register          Access  Reset
=======  ================  ======  ==========================================
0x000    ID                RO      0xA5A0_0202 (0xA5A0_0203 at three lanes)
0x004    MODE              RW      0x0000_0021 (0x0000_0031 at three lanes)
0x008    LIMITS            RW      0x0000_2020
0x00C    STATUS            RW1C    0x0000_0000
0x010    RESULTS           RO      0x0000_0000
0x014    STALL_CYCLES      RO      0x0000_0000
0x018    CONFLICT_CYCLES   RO      0x0000_0000
=======  ================  ======  ==========================================

=================  ======  ====================================================
Field              Bits    Meaning
=================  ======  ====================================================
ID.LANES           7:0     ``LANES``
ID.REVISION        15:8    Revision, 2
MODE.ENABLE        0       Accept descriptors
MODE.ACTIVE_LANES  5:4     Results per beat, 1 to ``LANES`` (0 and 3 act as ``LANES``).
                           MODE reads back as written, so 0 reads 0.
LIMITS.OPEN_PRIMS  5:0     Primitives the delta unit forms ahead of their VERTs, 1 to 32
LIMITS.MAX_COUNT   13:8    Largest component count of a PRIM, 1 to 32
STATUS.BAD_DESC    0       Descriptor of kind 00 or 11 dropped
STATUS.VERT_TAG    1       VERT for a tag that is not open dropped
STATUS.COUNT       2       PRIM with count above MAX_COUNT dropped
STATUS.CREDIT      3       Credit dropped (0 references or below zero)
STATUS.HELD_SLOT   4       Parent beat waited for a held slot
STATUS.PRIM_WAIT   5       PRIM waited for a parent beat of its slots
STATUS.OVERFLOW    6       Lane result rounded to an infinity
STATUS.CORE_RESET  16      Core domain is in reset (read only)
STATUS.IDLE        17      Core holds no descriptor, vertex or result (read only)
RESULTS            31:0    Result words taken at the port (``res_valid`` and ``res_ready``
                           high), counting from the core reset
STALL_CYCLES       31:0    Cycles with the global stall asserted
CONFLICT_CYCLES    31:0    Cycles in which a bank conflict held up issue
=================  ======  ====================================================

Bits of MODE, LIMITS and STATUS that are not listed read 0, and writes to
them are ignored. A write of an out-of-range value to LIMITS is taken as
the nearest value in range (0 gives 1, 33 to 63 give 32). The counters
wrap at 2^32. Writing 1 to a STATUS bit 6:0 clears it. An error that
arrives in the same ``pclk`` cycle as the clearing write leaves the bit
set.

STATUS.OVERFLOW is set by a lane result that is +infinity or -infinity
while none of its operands a0, u, d1, v and d2 is an infinity or a NaN.
This is the rounding overflow of *Lane and delta arithmetic* (section Sum
and rounding, step 6). An overflow in the delta unit gives an infinite d1
or d2, so the lane result that follows from it does not set the bit. The
event is the ``clk`` edge at which the result is written into the result
FIFO, so a result that a stall holds in the lanes sets the bit only when
it leaves them. The bit joins the other errors one ``clk`` cycle after
that edge.

The base design without the function patch, which is signed off but not
delivered, reads ID 0xA5A0_0102 and has no STATUS.OVERFLOW.

Register values reach the core through a request and acknowledge
handshake, and status and counters come back the same way. A MODE or
LIMITS write takes effect in the core at most 8 ``pclk`` cycles after its
access ends. A new ``MODE.ACTIVE_LANES`` applies to the beats that are
issued to the lanes after it arrives, and up to 10 beats issued before it
(in the lanes and the result FIFO) still leave with the old width. A new
``LIMITS.OPEN_PRIMS`` from the next primitive the delta unit starts, and a
new ``LIMITS.MAX_COUNT`` to PRIMs processed after it arrives. An error
event reaches STATUS, and counters reach their registers, at most 8
``pclk`` cycles after the event. Reads of RESULTS, STALL_CYCLES and
CONFLICT_CYCLES return a recent copy, so compare them only once traffic
has stopped for 8 ``pclk`` cycles.

Requests that meet
------------------

================================================  ==============================================
Requests                                          Outcome
================================================  ==============================================
Parent write, scheduler a0 read and delta read    Write first, then the scheduler's read, then
of one parent bank in one cycle                   the delta unit's. The data read is the same
                                                  whatever the order, because no slot in use is
                                                  written.
Delta write and scheduler read of one plane bank  The scheduler's read first. The delta unit
                                                  holds up to two rows per bank and writes them
                                                  in free cycles.
PRIM and a waiting beat for one of its slots      The PRIM waits until the beat is written and
                                                  then reads the new data.
Credit and PRIM on one slot                       Both apply, in the order given in Credits.
APB clear of a STATUS bit and a new error         The bit stays set.
MODE or LIMITS write and descriptor traffic       The change applies at the points above. The
                                                  order against descriptors in flight is free.
================================================  ==============================================

Resets
------

Each domain has its own reset. ``rst_n`` and ``presetn`` are sampled by
two-flop synchronizers in their own domains, for assertion and for
release, so each domain enters and leaves reset at its own clock edges
and its handshake outputs change only after a clock edge. Hold each
reset low for at least five ``pclk`` periods, with both clocks running,
also at power-up, because a reset must outlast one round trip of the
register handshake between the domains.

Counting ``clk`` edges from the first edge at which ``rst_n`` is low:

* A transfer on ``desc_*``, ``pw_*``, ``cr_*`` or ``res_*`` can still
  complete at edges 1 and 2. The core discards it with the rest of its
  state.
* From edge 3 until the reset ends, no transfer completes. ``desc_ready``,
  ``pw_ready``, ``cr_ready`` and ``res_valid`` are low.

Counting ``clk`` edges from the first edge at which ``rst_n`` is high,
the handshake outputs are low at edges 1 to 3. ``cr_ready`` and
``pw_ready`` are high from edge 4, or from edge 5 when the first stage of
the reset synchronizer resolves late. ``desc_ready`` rises once the core
holds the register values, at most 8 ``pclk`` cycles after the reset
ends.

APB behaves alike on ``pclk``: no transfer completes from the third
``pclk`` edge after ``presetn`` is seen low, and ``apb_pready`` stays low
until the reset ends. Counting ``pclk`` edges from the first edge at
which ``presetn`` is high, an access whose setup phase ends at edge 1 or
earlier gets wait states until the reset ends and completes at edge 4.
Its read returns the register and its write takes effect as for any
other access. Every access whose setup phase ends at edge 2 or later has
one wait state. A late first stage of the reset synchronizer makes these
edges 5 and 3.

A core reset clears the descriptor queue, tags, slot counts, the delta
unit, the lanes, the result FIFO and the counters. The SRAM contents are
kept but no slot is held, so you must write parents again before you use
them. The APB registers keep their values, and the core takes them again
after the reset. A handshake between the domains that a reset cuts short
is restarted, so the core always ends up with the registers' current
values.

An APB reset returns MODE, LIMITS and STATUS to their reset values. The
core keeps working with the values it holds until the reset values
arrive, at most 8 ``pclk`` cycles after ``presetn`` rises.

Test ports
----------

In functional mode ``scan_en`` and ``test_mode`` must be 0. In shift mode
both are 1, both clocks run at 100 MHz, and every functional flop except
the reset and crossing synchronizers lies on one of 16 chains from
``scan_in[i]`` to ``scan_out[i]``. The spare flops of the layout are on
no chain until a metal-only change uses one. A used spare then joins a
chain of its own clock domain, next to a register of that domain, and the
chain list of that layout gives the new lengths. The scan flops have inverting outputs, so a chain
inverts the data shifted through it an odd or even number of times, as
listed in the layout reports. Each chain's end is gated by ``scan_en``,
so ``scan_out`` is 0 whenever ``scan_en`` is 0, in the RTL and in the
netlist.

In shift mode ``scan_en`` has the budget of the scan ports: it may settle
up to 4 ns after either clock's edge. It is timed at the 10 ns shift
period to every SE pin and to the test enable of every clock gate, and
because it is free there, the capture paths through the scan flops' D
pins are timed at that period too. Only ``test_mode`` and the two resets
are held by case analysis in shift mode.
