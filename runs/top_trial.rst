Top-level routing trial
=======================

The trial in ``tests/top_trial/`` places the abstract in a top die with a stand-in for position setup in the notch, wires every other signal pin to a top port on the pin's own layer and track, lays top M9 straps over the block's supply straps and routes the top with the flow's router on M2 to M7.
It asks whether a top-level router reaches pins that lie under an obstruction of their own layer, and whether the notch edges are clean against an abutting shape rather than the block router's model of an empty notch.

Release 1.0's abstract
----------------------

On release 1.0's abstract (obstructions over the whole L on M1 to M9) every pin was reached.
The router ends its wire 32 nm (M6) or 24 nm (M5) inside a pin that lies under an obstruction of its own layer and takes the overlap as part of the pin.
It left 32 markers, each a short of no area between a stand-in pin and the block's M5 obstruction on the notch's south edge:

.. code-block:: text

   violation type: Short
   	srcs: net:desc_data[65] inst:u_asu
   	bbox = (156.0480, 113.9400) - (156.0720, 113.9400) on Layer M5

The markers lie on the west half of that edge, x = 156.048 to 184.584 um at the top, and none lie on the notch's west edge.
Why the east half and the M6 pins show none was not found.

Cut-outs
--------

The abstract writer now opens the M5 and M6 obstructions around each signal pin (``pin_cutouts`` in the flow settings, ``obstruct_outline`` in ``flow/lib.tcl``).
A cut-out is the pin widened by 72 nm on each side, the spacing of wide metal on M5 and M6, with nothing added beyond the pin's inner end.
A narrower cut-out is worse than none, because the router takes the obstruction for wide metal and marks the gap beside every pin (``make top-trial-sizes``, on release 1.0's layout):

===============  ==============  ==========================================================
Beside the pin   Router markers  Markers
===============  ==============  ==========================================================
none (1.0)       32              32 Short M5
0 (pin only)     53              28 Short M5, 8 Metal Spacing M5, 17 Metal Spacing M6
0.032 um         1,098           332 Metal Spacing M5, 766 Metal Spacing M6
0.064 um         1,099           333 Metal Spacing M5, 766 Metal Spacing M6
0.071 um         1,099           333 Metal Spacing M5, 766 Metal Spacing M6
0.072 um         0
===============  ==============  ==========================================================

A cut-out 72 nm wide reaches over the next track on each side (48 nm pitch on M5, 64 nm on M6), so it can open the block's own metal of another net to a top router.
The views read-back holds each cut-out against the GDS and found nine M6 cut-outs on the west edge and the notch's west edge over wire ends of neighbouring nets, for example ``apb_paddr[7]``'s M6 wire from x = 0.133 um beside the ``apb_paddr[5]`` pin.
``scripts/lef_cutouts.py --restore`` therefore puts an obstruction back over exactly that metal, and the read-back fails when metal of another net lies open in a cut-out or when an obstruction in a cut-out covers more than that metal.

=====  ====  ==================  ==================  =========================================
Layer  Pins  Pin (um)            Cut-out (um)        Obstructions put back
=====  ====  ==================  ==================  =========================================
M5     216   0.024 x 0.200       0.168 x 0.200       none
M6     448   0.200 x 0.032       0.200 x 0.176       9 cut-outs, over wire ends of other nets
=====  ====  ==================  ==================  =========================================

Results
-------

``make top-trial-views`` and ``make top-trial`` on the release 1.0.1 layout (commit of this record), with the abstract as ``make views`` ships it:

=====================================  =================  ==========================
Figure                                 Release 1.0        Release 1.0.1 (shipped)
=====================================  =================  ==========================
Signal nets                            664                664
Pins reached                           1,328 of 1,328     1,328 of 1,328
Ports on their block pin's track       534 of 534         534 of 534
Router markers                         32                 0
Checker markers over the die           32                 0
Markers on the notch edges             32                 0
Router messages on pin access          0                  0
Block M9 straps under a top strap      18 of 18           18 of 18
=====================================  =================  ==========================

Release 1.0's M9 straps ended 9 nm past the south and north die edges.
Release 1.0.1's rows start one row inside those edges, and the straps are run out to the edge exactly.
A first build that left them at the inset rails (0.261 um inside) gave 18 M9 shorts, where each top strap crossed the abstract's M9 obstruction in the gap, so the power grid stage now ends every M9 strap on the die edge or the notch's south edge that it stops near.

The block flow's router reports 260 markers where the descriptor pins meet the notch, a short and an end-of-line fault for each pin, against its model of an empty notch (*Router markers at the notch*).
With the stand-in against the notch the end-of-line faults are gone on both edges, because each pin runs on into the stand-in's pin, and with the cut-outs the notch edges show no marker from the router or its checker.

Not checked
-----------

* The stand-in has no obstructions of its own. A neighbour whose obstructions cover its pins would meet the same shorts as release 1.0's abstract.
* No timing, antenna or extraction runs at the top, and sign-off's DRC was not run on the top.
* The top straps are drawn as fixed special wires over the block's straps. The power grid generator was not tried at the top.
