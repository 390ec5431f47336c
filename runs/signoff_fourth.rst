Fourth sign-off
===============

The fourth full sign-off ran on the checkout with the scan output buffers of ``signoff_third.rst``, on the two-lane netlist (54,917 cells from synthesis).
``make signoff SIGNOFF_ARGS="--record -j 6"`` took 29 minutes from synthesis to the verdict, and its figures are the ones in ``runs/signoff.csv``.
The verdict was ``SIGNOFF FAIL``: 25 checks passed, structure and crossings failed, and DRC stayed open on its pending row.

Results
-------

============  =======  ==============================================================================
Check         Verdict  Key figure
============  =======  ==============================================================================
slack         pass     setup +32.8 ps at SS, +163.6 at TT, +217.5 at FF; hold +22.7 at SS, +14.2 at TT, +7.8 at FF
clocks        pass     skew 43.5 ps, port skew 25.2 ps, clock slew 49.6 ps at TT, latency 218 ps at SS
electrical    pass     every switching port has a buffer, the scan outputs too
parasitics    pass     every loaded net annotated at SS, TT and FF
routing       pass     router violations 0, wire 476,661 um, 717,764 vias
placement     pass     utilisation 49.4%, 69,432 placed cells, cell area 10,916 um2
grid          pass
ir            pass     static drop 2.23% against 3%
power         pass     58.4 mW
lvs           pass     SRAMs as black boxes with their LEF pins
equiv, rtl    pass
bench, goals  pass     32.0 cycles a wide line at two lanes, first result after 12 cycles
drc           open     63 markers of M6.W.2 on 72 of 360 windows
structure     fail     only the two pending rows, which nothing failed under any more
crossings     fail     ``reset/rst_n`` (1,435 pins that are no flip-flop), ``other/rst_n``, and a pending row that no longer failed
============  =======  ==============================================================================

The structure and crossing entries of ``signoff/fowey_asu.toml`` changed while this run was built, so the rows of ``signoff/pending`` for unread inputs, constant outputs and unlisted crossings no longer matched a failure.
They were taken out, and the two crossing items that fail now were entered in their place.
Both come from the reset scheme and the crossing list, not from the layout.

The flow's router reported 263 markers on this layout: the 260 at the notch and three between south-edge M5 pins (``res_data[30]``, ``res_data[67]`` and ``res_first[1]``) and M5 straps of the grid, at the pin tips (y = 0.20 to 0.25 um).
Sign-off's routing check passed the same layout with no violation.
The pins are placed by the floorplan and the straps by the power grid, and neither stage avoids the other.

=========================  ==============  ===============
Figure                     Third run       Fourth run
=========================  ==============  ===============
Setup slack at SS          +25.5 ps        +32.8 ps
Hold slack at FF           +7.4 ps         +7.8 ps
Ports without a buffer     16 (scan_out)   0
Static drop                1.98%           2.23%
M6.W.2 markers (sampled)   69              63
=========================  ==============  ===============
