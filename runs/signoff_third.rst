Third sign-off
==============

The third full sign-off ran on the checkout after the scan chains' ends were gated with ``scan_en`` and the testbench was named in ``design.json``.
It took 28 minutes from synthesis to the verdict (``make signoff SIGNOFF_ARGS="--record -j 6"``) and ended in ``SIGNOFF FAIL``.

Timing and layout held: setup +25.5 ps at SS, hold +7.4 ps at FF, skew 38.4 ps, port skew 19.6 ps, clock slew 46.0 ps, router violations 0.
With the bench in place, power (58.4 mW), static drop (1.98% against 3%), gate simulation, coverage, mutants and the goals (32.0 cycles a wide line at two lanes, first result after 12 cycles) passed, so their rows left ``signoff/pending``.

One new fault came from the gated chain ends:

.. code-block:: text

   fail port_buffers: 16 ports meet logic with no buffer or pad between: scan_out[0], scan_out[10], scan_out[11], scan_out[12], scan_out[13] and 11 more

Each ``scan_out`` is now driven by an AND gate with ``scan_en``.
The functional SDC holds ``scan_en`` at 0, so ``buffer_ports`` took these outputs for constants and gave them no buffer, while sign-off sees them switch in the shift mode.
The clock stage now removes the case analysis on ``scan_en`` and ``test_mode`` before ``buffer_ports`` (the SDC sets it again after the tree), which raised the output buffers from 107 to 123 on this netlist and left no port on logic.

=========================  ==============  ===============
Figure                     Second run      Third run
=========================  ==============  ===============
Setup slack at SS          +27.9 ps        +25.5 ps
Hold slack at FF           +5.8 ps         +7.4 ps
Ports without a buffer     0               16 (scan_out)
M6.W.2 markers (sampled)   64              69
=========================  ==============  ===============
