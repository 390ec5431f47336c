Lane count from the first synthesis
===================================

The lane count was set from the first synthesis of the full RTL with scan
flops still plain (they are swapped in layout) and every register kept,
at commit ``e1cb371``. Both runs used the project's synthesis script and
functional constraints at SS, with only ``LANES`` in ``asu_pkg`` changed.

=======  =============  =========  ====================  ===========================
LANES    Cells          Registers  Distance from 50,000  Wide line
=======  =============  =========  ====================  ===========================
2        56,178         12,788     +6,178                32 cycles (64 / 2)
3        67,434         14,062     +17,434               22 cycles
4        about 78,700              about +28,700         16 cycles, and an operand
                                                         buffer of about 3,000 flops
=======  =============  =========  ====================  ===========================

The four-lane row is estimated from the 11,256 cells that one lane adds,
without the operand buffer that four lanes need for their rate, so it was
not synthesized.

``LANES`` is 2, the count nearest the planned 50,000 cells. The rate
scales with it, and the locked goal on the wide line (at most
64 / ``LANES`` + 0.67 cycles) follows the lane count that the testbench
reads from the ID register.

The testbench was run at both counts. At three lanes the workload measured
22.02 cycles per wide line in the testbench and 22.00 in the smoke test,
with no spare cycle against the 22.0-cycle limit. At two lanes every run
passed except for the register reset values, which the specification then
gave for two lanes, and the workload measured 32.00 cycles per wide line
with a first-result latency of 11 cycles.

Most of the cells outside the lanes sit in the scheduler (about 15,200
cells synthesized alone) and the delta unit (about 11,300), so the block
stays above the plan at either count.
