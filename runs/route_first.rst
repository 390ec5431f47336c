First routing
=============

Global routing of the same database ended without overflow, and detailed routing converged in four rounds (7,342, 1,720, 550, 270 and 100 violations) in about a minute.
Two faults came out of the run.

Filling the rows stopped with ``DPL-0050`` (no fillers found for SLVTN), because rows that hold SLVT cells need SLVT filler.
The filler list now holds FILLER and FILLERxp5 of both flavours.

The router left 261 violations, and no wire could mend them:

.. code-block:: text

   [WARNING DRT-9950] 260 violations lie between ports or fixed metal and a notch of the die, which counts as an obstruction (first: desc_data[0]).
   violation type: Metal Spacing
       srcs: net:res_data[8] net:VDD
       bbox = (83.7600, 0.2000) - (83.8080, 0.2520) on Layer M5

The 260 are end-of-line spacing and short markers between each descriptor pin on the notch's edges (M5 and M6) and the notch, which the router treats as an obstruction.
The other lay between the pin of ``res_data[8]`` and an M5 strap of the grid, and went away with the next floorplan's pin positions.
Sign-off's routing check, which runs the router's checker afresh, passed with the 260 notch markers in place (see ``signoff_first.rst``).

=======================  =========
Figure                   Value
=======================  =========
Overflow                 0
Router violations        261
WNS at SS (extracted)    -123.6 ps
Hold WNS at FF           -0.5 ps
=======================  =========

The first routed ECO on this database found 26 hold misses at FF (worst -0.5 ps) and, with the clock stage's margin of 5 ps, inserted 1,365 hold buffers and rerouted 6,332 nets.
Sign-off later read hold at FF a few picoseconds worse than the flow (``signoff_first.rst``), so the ECO keeps a margin of its own, now 8 ps.
