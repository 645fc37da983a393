===================================================
Layout 09: router markers of the open checker tiles
===================================================

1. Cause
========

The open router's checker (``drt::check_drc`` in OpenROAD 26Q2) splits the die
into tiles of seven gcells. Each tile reads the shapes that reach up to 2 um
past its edges and reports markers up to that outer line as well. A shape that
starts just beyond the line is missing from the tile's view, so the shapes
that cross the line seem to end there, and the tile reports spacing, line-end
and width markers between them. These markers follow the gcell grid, not the
layout.

The routed DEF of run 9 was checked on the western strip (x below 32.6 um)
under three grids. The table below gives the markers of each and the distance
from each marker to the nearest line 2 um outside a tile edge.

============================== ======= ================== ===============
Gcell grid                     Markers Within 60 nm of    Shared with the
                                       an outer line      other grids
============================== ======= ================== ===============
DEF's own, 0.57 um from 0      218     218                0
0.57 um from 1.0 um            270     270                0
Nine rows, 2.43 um from 0      10      10                 0
============================== ======= ================== ===============

The 373 markers of the whole die in run 4, the 298 of its strip on the DEF's
grid and the 40 left after the router's reroute of the marked nets all lie
within 60 nm of such a line too.

Two markers were traced by hand. On ``clknet_leaf_146_core_clk`` the M1 spacing
marker lies beside a via on the ``CLK`` pin of an ``SDFHx1`` flop at
(9.98, 225.39). The via's M1 enclosure lies wholly inside the pin's upper arm,
which starts at x = 9.981 um. The tile whose outer line runs at x = 9.980 um
reads the via and the pin's lower bar but not the arm, and reports the 11 nm
between them. On ``net17348`` the M3 marker between two ``VIA23`` pads at
x = 17.973 um lies on the net's own wire. Joining that wire into one segment
left the marker in place.

2. Repairs tried
================

The table below gives what the place-and-route tool's own means made of run
9.

=================================================== =============================
Means                                               Result
=================================================== =============================
Router's own rule check of the routed design        0 markers
Router's repair of markers on a routed design       0 markers left
Rule LEF written from the kit's technology LEF      layers taken as duplicates
Router's reading of each rule of the LEF            every M1 to M7 rule held
=================================================== =============================

Grid pitches, via stack offsets and the ``SDFHx1`` pin access were left as
they are, because the markers do not follow the layout.

3. Conclusion
=============

The markers that layout 04 found do not come from the wiring, so no repair
stage is kept. The stage that was drafted to reroute marked nets with the open
router (``flow/10_route_repair.tcl``, never part of ``make layout``) is
removed. Sign-off's routing check states that it leaves out the markers that
its checker reports at its tiles' edges.
The analysis was made on run 9, whose DEF it read only, so timing is that of
run 9 (WNS +20.7 ps at SS, hold +5.8 ps at FF).
