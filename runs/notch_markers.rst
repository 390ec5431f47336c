Router markers at the notch
===========================

The detailed router's report of every layout since the first route lists
260 markers at the notch, which sign-off's run of the router's checker
does not find. This record names them and shows where they come from. The
figures come from the thirteenth sign-off run's layout, commit ``67b5774``,
and ``make notch-markers`` regenerates them.

What the router reports
-----------------------

Every marker lies on the notch's west edge (x = 127.656 um) or on its
south edge (y = 88.02 um), and every one is between a shape of the block
and an obstruction. There are two markers for each of the 130 descriptor
pins, one a short and one an end-of-line spacing fault, on the pin's own
layer. The router's checker, run on the notch region alone, adds two
end-of-line keep-out markers where the M2 VSS rails end at the notch's
west edge.

.. code-block:: text

   violation type: Short
   	srcs: net:desc_data[64] obstruction:
   	bbox = (127.6550, 90.6240) - (127.6570, 90.6560) on Layer M6
   violation type: Lef58SpacingEndOfLine
   	srcs: net:desc_data[64] obstruction:
   	bbox = (127.6560, 90.5840) - (127.6560, 90.6960) on Layer M6

=================================  =====  =======================================
Rule                               Layer  Markers
=================================  =====  =======================================
Short                              M5     65 (notch south edge pins)
Short                              M6     65 (notch west edge pins)
Lef58SpacingEndOfLine              M5     65 (notch south edge pins)
Lef58SpacingEndOfLine              M6     65 (notch west edge pins)
Lef58EolKeepOut                    M2     2 (VSS rail ends, checker run only)
=================================  =====  =======================================

The shorts are 2 nm wide boxes centred on the die edge, and the end-of-line
boxes have no width at all. Each one is where a pin shape meets the edge.

Cause
-----

The router models the area outside a rectilinear die as an obstruction
on every layer. A descriptor pin has to end on the die edge so that the
top can reach it, so its end touches that obstruction, which the router
reads as a short and as an end of line with no space in front of it. The
pins on the west and south edges end on the die edge in the same way, but
the router sets no obstruction outside the die's bounding box, so they
show nothing.

``scripts/notch_markers.tcl`` runs the router's checker on the notch
region (10 um around the notch's edges) twice on the routed database. The
second time the die is set to its bounding box, which takes the
obstruction away, and nothing else changes.

.. code-block:: text

   notch markers: with the L outline: 262
   notch markers:   Lef58EolKeepOut M2 obstruction               2
   notch markers:   Lef58SpacingEndOfLine M5 obstruction        65
   notch markers:   Lef58SpacingEndOfLine M6 obstruction        65
   notch markers:   Short M5 obstruction                        65
   notch markers:   Short M6 obstruction                        65
   notch markers: with the notch filled: 0

No block shape lies in the notch: the read-back of the views finds none of
the LEF's 1,420 pin and obstruction shapes there, and sign-off's DRC of the
GDS, which has no notion of an obstruction, finds no marker at the notch.
The markers are therefore not violations of the block's layout, and no
change was made to the pins, rows or blockages.

For the top
-----------

The descriptor pins face position setup, which abuts the notch. At the top
the wire that reaches a pin continues it across the edge, so the pin end is
no end of line there. A shape of position setup placed against the edge
must keep the layer's end-of-line spacing from the pin ends (M5 and M6), as
it would from any wire end of this block. The M2 VSS rails end on the notch
edge as well.

Release 1.0.1
-------------

On release 1.0.1's layout (fourteenth sign-off run, commit ``757b0a5``)
``make notch-markers`` gives 267 markers with the L outline and 0 with
the notch filled. The three M9 straps of each net east of the notch now
end on the notch's south edge instead of 1 um short of it, and the router
marks each against its obstruction model (6 M9 shorts). One M2 keep-out
remains.

.. code-block:: text

   notch markers: with the L outline: 267
   notch markers:   Lef58EolKeepOut M2 obstruction               1
   notch markers:   Lef58SpacingEndOfLine M5 obstruction        65
   notch markers:   Lef58SpacingEndOfLine M6 obstruction        65
   notch markers:   Short M5 obstruction                        65
   notch markers:   Short M6 obstruction                        65
   notch markers:   Short M9 obstruction                         6
   notch markers: with the notch filled: 0

The top-level routing trial judges the notch edges against an abutting
shape, a stand-in for position setup with a pin facing each descriptor
pin. On release 1.0's abstract it found 32 M5 shorts between stand-in
pins and the block's M5 obstruction; with the pin cut-outs of release
1.0.1 the notch edges show no marker from the router or its checker, and
no end-of-line fault, because each pin runs on into the stand-in's pin
(*Top-level routing trial*).

Release 1.1
-----------

On release 1.1's layout (the sixteenth sign-off run's layout, commit
``62b6eec``) ``make notch-markers`` gives 267 markers with the L outline
and 0 with the notch filled, the same counts by rule and layer as on
release 1.0.1's layout. The six M9 shorts lie on the notch's south edge
where the three VSS and three VDD straps east of the notch end
(x = 134.2 to 182.2 um). The one M2 keep-out is between a VDD shape and
the obstruction at the notch's inner corner (x = 127.638 to 127.656 um,
y = 88.02 um). The detailed router's own report still lists 260 markers,
65 shorts and 65 end-of-line faults on each of M5 and M6.

.. code-block:: text

   notch markers: with the L outline: 267
   notch markers:   Lef58EolKeepOut M2 obstruction               1
   notch markers:   Lef58SpacingEndOfLine M5 obstruction        65
   notch markers:   Lef58SpacingEndOfLine M6 obstruction        65
   notch markers:   Short M5 obstruction                        65
   notch markers:   Short M6 obstruction                        65
   notch markers:   Short M9 obstruction                         6
   notch markers: with the notch filled: 0

.. code-block:: text

   violation type: Short
   	srcs: net:VSS obstruction:
   	bbox = (134.2000, 88.0190) - (135.8000, 88.0210) on Layer M9
   violation type: Lef58EolKeepOut
   	srcs: net:VDD obstruction:
   	bbox = (127.6380, 88.0200) - (127.6560, 88.0200) on Layer M2

The top-level routing trial (*Top-level routing trial*) gives results for
the abstracts of releases 1.0 and 1.0.1 only, and none for this layout's.

Not checked
-----------

* The stand-in has no obstructions of its own, so an abutting neighbour's
  real shapes near the pins were not checked. Sign-off's DRC of the top
  was not run.
