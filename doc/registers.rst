Registers and clock crossing
============================

The APB registers (``asu_regs``) live in the ``pclk`` domain. The core
works from its own copy of MODE and LIMITS, and STATUS and the counters are
copies of state gathered in the core. Two request and acknowledge
handshakes carry the values between the domains: one carries the
configuration to the core, the other carries a status snapshot back. The
register map and the access rules are given in *Fowey-ASU interface*,
section Registers. This page describes how the values cross, how long that
takes and what a reset of one domain does.

Handshakes
----------

Each handshake has a request toggle in the sending domain, an acknowledge
toggle in the receiving domain and a set of held data registers in the
sending domain. The sender loads the held registers and toggles the
request in the same cycle. The receiver sees the request through a
two-flop synchronizer (``asu_sync``), captures the held data in the cycle
after the synchronized request differs from its acknowledge, and sets the
acknowledge equal to the synchronized request. The sender sees the
acknowledge through its own synchronizer, and a transfer is complete when
the synchronized acknowledge equals the request.

Both handshakes run continuously: a new transfer starts in the first cycle
after the previous one completes.

=============  ===========================  ===================================  ========================================
Handshake      Sender                       Held data                            Receiver
=============  ===========================  ===================================  ========================================
Configuration  APB (``cfg_request``)        ``cfg_hold_*`` (enable, active       Core (``cfg_ack``), captures into the
                                            lanes, open primitives, largest      ``cfg_*`` outputs and sets
                                            count), 16 bits                      ``cfg_loaded``
Status         Core (``status_request``)    ``status_hold_*`` (seven errors      APB (``status_ack``), ORs the errors into
                                            since the last transfer, three       STATUS and copies the counters and IDLE
                                            counters, idle), 104 bits
=============  ===========================  ===================================  ========================================

The lane field is mapped before it is held (0 and values above ``LANES``
become ``LANES``), and LIMITS already holds clamped values, so the held
data is exactly what the core uses.

The core gathers the seven error bits of STATUS in ``error_gather``
between transfers. Six come from the error events of the units. The
seventh is set when either lane hands a rounding overflow to the result
FIFO in a cycle without stall. It reaches ``error_gather`` one ``clk``
cycle after the FIFO write, so its bound below is one Tc longer (34 ns).
In the 1.0 GHz hand-off and the three-lane derivative the lane flags the
overflow (``out_overflow``), and the flag passes the register
``event_overflow``. In the 1.1 GHz grade the lane marks each result of
the rounding (``out_rounded``), and the FIFO write and the exponent of
each lane are registered (``overflow_written``, ``overflow_exponent``)
and compared behind the registers. Errors that arrive in the core in the
cycle that starts a status transfer are kept for the next transfer. All
seven bits follow the reset rules below. The base design without the
function patch gathers the first six, in 103 bits of held data.

Why the held data is stable
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The held registers are loaded only when a transfer starts, and a transfer
starts only when the synchronized acknowledge equals the request, which
means that the receiver has captured the previous data. The receiver
captures at the earliest at the second of its edges after the request
toggles, so the data has been stable for two receiver periods, and the
constraints bound every path between the domains to one ``clk`` period
(1.0 ns). The held registers have no reset, because a reset could change
them under an open request.

Latency
~~~~~~~

A change reaches the logic behind a two-flop synchronizer at the latest at
the third edge of the destination clock after the change. A late first
stage that resolves to the old value costs one edge, but that happens only
when the change came right before an edge. With ``Tc`` the ``clk`` period
(1.0 ns) and ``Tp`` the ``pclk`` period (5.0 ns), the bounds are:

=====================================================  =====================  =========  ===============
Step                                                   Bound                  Nominal    Limit
=====================================================  =====================  =========  ===============
Round trip of one transfer                             3 Tp + 3 Tc            18 ns
MODE or LIMITS write, from the end of the access       2 Tp + 6 Tc            16 ns      8 ``pclk`` (40 ns)
to the ``cfg_*`` outputs
Error or counter event, from its ``clk`` edge to       6 Tp + 3 Tc            33 ns      8 ``pclk`` (40 ns)
STATUS or the counter register
``cfg_loaded`` after the core reset ends               3 Tp + 3 Tc            18 ns      8 ``pclk`` (40 ns)
Reset values in the core after the APB reset ends      3 Tp + 3 Tc            18 ns      8 ``pclk`` (40 ns)
=====================================================  =====================  =========  ===============

A write is performed at the edge that ends the first access cycle, one
``pclk`` period before the access ends. In the worst case a transfer with
the old values started at that same edge, and the new values follow one
round trip later. An event in the worst case just misses a snapshot, so it
waits for that transfer and travels with the next one. The bounds need
``clk`` to be at least as fast as ``pclk``, and the 8-cycle limits hold
while 3 Tc is below 2 Tp.

The worst latencies seen in the unit testbench at the nominal clocks were
2.6 ``pclk`` periods for a write and 4.8 for an error.

Resets
------

``rst_n`` and ``presetn`` each pass through ``asu_reset_sync`` for
assertion and release. Its output is the synchronous reset of its domain,
and in test mode it is bypassed so that scan controls the reset. The core
in-reset state is brought to ``pclk`` through ``asu_sync`` and gives
STATUS.CORE_RESET and the error rule for accesses in core reset.

A reset stops its domain from starting transfers and returns its request
to 0. The receiving side keeps acknowledging in every cycle, also in its
own reset, and captures nothing while it is in reset. A transfer that
arrives during a reset is therefore dropped, and the handshake never waits
on a domain in reset.

Core reset alone
~~~~~~~~~~~~~~~~

The core clears its counters, its gathered errors and ``cfg_loaded``, and
its ``cfg_*`` outputs return to the reset values of MODE and LIMITS. The
APB side keeps sending, so the first transfer after the reset gives the
core the current register values and sets ``cfg_loaded``. Until then
``desc_ready`` stays low.

While STATUS.CORE_RESET is set, the APB copies of the counters and IDLE
read 0, and the first status transfer after the reset fills them again.
IDLE reads 1 from the second transfer on, because the first one carries
the scheduler's idle flag before it leaves its reset value.
Errors gathered in the core but not yet sent when the core reset begins
are lost, and the last snapshot before the reset can be delivered a
second time.

APB reset alone
~~~~~~~~~~~~~~~

MODE, LIMITS, STATUS and the counter copies return to their reset values.
The core keeps the values it holds until the first transfer after the
reset brings the reset values. The core counters are not affected, so the
counter registers show the full counts again after the first status
transfer. Errors that occur during the APB reset are lost.

Reset width
~~~~~~~~~~~

A reset cuts the open transfer of its domain short. Before that domain
starts a new transfer, the request it withdrew must have passed through
the other domain and its acknowledge must have come back, which takes one
round trip. The synchronized reset must therefore last at least
3 Tp + 3 Tc (18 ns). The synchronizer can shorten a pulse by one period of
its own clock, so ``rst_n`` must be low for at least 19 ns and ``presetn``
for at least 23 ns. Hold both low for at least five ``pclk`` periods
(25 ns), with both clocks running, also at power-up. A shorter reset can
let the receiver capture held data that is changing, which gives the core
a mixed configuration or STATUS a false error until the next transfer.

Register details
----------------

These points complete the access rules in *Fowey-ASU interface*:

* The decode uses all 12 address bits, so an address that is not a
  multiple of 4 is unmapped.
* A write to ID, RESULTS, STALL_CYCLES or CONFLICT_CYCLES is ignored and is
  not an error. Writes to bits 31:7 of STATUS are ignored.
* An access that fails because the core is in reset still returns the
  register, so STATUS reads with CORE_RESET set.
* ``apb_pslverr`` is high only in the cycle in which ``apb_pready`` is
  high.

Crossings for sign-off
----------------------

The crossing check names registers inside the ``asu_regs`` instance, with
the instance path in front.

=========================================  ============  ====================================================
Crossing                                   Scheme        Registers
=========================================  ============  ====================================================
Configuration request into ``clk``         synchroniser  from ``cfg_request``, first stage
                                                         ``u_cfg_request_sync.first_stage``
Configuration acknowledge into ``pclk``    synchroniser  from ``cfg_ack``, first stage
                                                         ``u_cfg_ack_sync.first_stage``
Status request into ``pclk``               synchroniser  from ``status_request``, first stage
                                                         ``u_status_request_sync.first_stage``
Status acknowledge into ``clk``            synchroniser  from ``status_ack``, first stage
                                                         ``u_status_ack_sync.first_stage``
Core reset state into ``pclk``             synchroniser  from the core ``asu_reset_sync`` output (``rst``),
                                                         first stage ``u_core_reset_sync.first_stage``
Configuration data into ``clk``            qualified     from ``cfg_hold_*`` to ``cfg_enable``,
                                                         ``cfg_active_lanes``, ``cfg_open_prims``,
                                                         ``cfg_max_count``, enabled by ``u_cfg_request_sync``
Status data into ``pclk``                  qualified     from ``status_hold_*`` to ``status_sticky`` and
                                                         ``copy_*``, enabled by ``u_status_request_sync``
``rst_n`` and ``presetn``                  reset         the ``first_stage`` of each ``asu_reset_sync``
=========================================  ============  ====================================================

In shift mode ``test_mode`` bypasses both reset synchronizers, so the raw
resets reach every flop. That mode needs its own entry with the scheme
other, for the reason that scan controls the resets.

Testbench
---------

The unit testbench ``tests/regs/asu_regs_tb.sv`` drives APB and the core
side with asynchronous clocks at five ratios (``clk`` and ``pclk`` periods
of 1.0 and 5.0, 1.0 and 3.7, 1.3 and 5.9, 0.9 and 2.1, and 7.1 and 5.0 ns,
the last with a slower core, where the 8-cycle limits do not apply). At
each ratio it checks reset values, reads and writes with clamping, the
error rules, clearing of STATUS bits (also in the cycle of a capture), the
counters and IDLE, the 8-cycle bounds, a reset of each domain alone with an
access in its first cycle after the reset, and random traffic with 40
resets of either domain. Throughout, it checks that the core only ever
holds values the registers have held, that held data is stable for two
receiver periods before each capture, and that no APB access completes
from the third ``pclk`` edge of an APB reset. The file list is
``tests/regs/files.f``, and the run ends with the count of passed and
failed checks.
