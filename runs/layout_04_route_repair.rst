=====================================
Layout 04: router markers at sign-off
=====================================

1. Run
======

The routed database of layout 03 was checked again with the open router's
checker (``drt::check_drc`` in OpenROAD 26Q2), read from
``build/pnr/final.def`` with the kit's technology, cell and macro LEFs. The
check ran first on the western strip that sign-off had checked (x below
32.6 um), then on the whole die. It ran on gcells of 2.428 um, because the
checker reports false markers along the edges of its tiles, and the DEF's own
gcells of 0.57 um give many more tiles. On the strip the DEF's grid gave 298
markers and the coarse grid gave 96, against the 93 of sign-off.

2. Markers on the whole die
===========================

The whole die held 373 markers on 188 nets. The check took 225 s on four
threads and 30 GB, and a strip alone took 70 s and 15.6 GB. The table below
gives the markers by rule and layer.

======================== ===== ===== ===== ===== ===== =====
Rule                     M1    M2    M3    M4    M5    M6
======================== ===== ===== ===== ===== ===== =====
Lef58EolKeepOut          0     32    117   22    31    7
Metal Spacing            26    4     32    4     9     1
Corner Spacing           0     7     17    2     1     1
Lef58SpacingEndOfLine    0     4     12    6     9     1
Min Width                0     0     11    4     11    2
======================== ===== ===== ===== ===== ===== =====

By strips of 32.6 um from west to east the counts are 96, 141, 75, 6, 12
and 43, so the markers gather where the host and L2 buses enter.

3. Causes
=========

The router reads the LEF58 line-end keep-out rule (``EOLKEEPOUT ...
CORNERONLY`` on M2 to M5) and the corner spacing rule more loosely than the
open checker. Its own checker finds no marker and counts 1,979 line ends and
712 cuts on the western strip that a stricter reading would question. No
option of the router that changes its reading was found.

Many M3 markers sit beside the grid's via stacks from M2 to M5, which are
placed every 2.7 um along the M2 rails. Their M3 pads leave one signal track
between two stacks, and a wire that ends on that track breaks the line-end
keep-out of the pads. Of the 17 M3 corner spacing markers, 15 lie there.

The 26 M1 spacing markers are on clock leaf nets alone, one net each. Those
that were traced lie where a via from M2 lands on the upper arm of the CLK
pin of an ``SDFHx1`` flop, in a gap of 9 nm beside the via's M1 enclosure.

4. Repairs tried
================

The table below gives the markers on the western strip after each repair.

=================================================== =========== =========
Repair                                              Markers     Time
=================================================== =========== =========
None (layout 03)                                    96          n/a
Router's own reroute of the 188 marked nets         40          7.5 s
OpenROAD reroute of the 188 marked nets             not reached 23 min+
=================================================== =========== =========

The router's own reroute of the marked nets kept the other wires and
cleared most line-end markers, but left all 14 clock via markers and 17 M3
line-end markers on the strip::

    17 Lef58EolKeepOut | M3
    14 Metal Spacing   | M1
     5 Metal Spacing   | M3

The OpenROAD reroute took the wires off the marked nets and ran
``global_route -start_incremental`` and ``-end_incremental`` before
``detailed_route``. Pin access for all 167,100 instances took 23 min on four
threads, after which the router stopped with ``[ERROR DRT-0626] Guide
loading failed`` and ``Number of guides: 0``. The incremental global route
writes no guides for nets whose wires were taken off, and the DEF brings
none.

5. Next steps
=============

``flow/10_route_repair.tcl`` (``make route-repair``) holds the repair as a
stage: a check, a full global route for guides, a reroute of the marked nets
in OpenROAD, and a second check. It has not been run. The finish stage still
reads ``10_detail_route.odb``, so the final views do not yet use it.

6. Not checked
==============

The repaired layout was not built, so sign-off's routing, antenna, DRC and
LVS checks were not run on it. Whether OpenROAD's router keeps the wires of
unmarked nets once every net has guides was not seen.
