====================================
Layout 02: macro pin access
====================================

1. Run
======

The first detailed route of the depth-32 netlist stopped before its first
iteration. Global routing had ended with no overflow (22.9% of the M2 to M7
tracks used). The second attempt routed, and left markers between the macros
of each back-to-back pair.

2. Cause
========

The floorplan placed every macro with ``place_macro -exact`` at a row-snapped
height. The M4 pins of the macros then lay between M4 tracks (pitch 48 nm),
and none of the 2,220 macro pins had an access point for the router.

With the position left to snap, the router reached every pin, but the east
macro of each pair landed a fraction of a site from the west one. The gap
between their blockages breaks metal spacing on M1 to M4::

    violation type: Metal Spacing
        srcs: inst:u_drain.g_bank\[4\].u_ram.u_ram inst:u_drain.g_bank\[5\].u_ram.u_ram
        bbox = (131.0480, 1.1120) - (131.0580, 29.1120) on Layer M2

3. Fix
======

``flow/2_macros.tcl`` lets each macro snap, then places the east macro of a
pair exactly against the west one at the height it snapped to. The table
below gives the router's result before and after.

================================ ============ ============ ============
Figure                           Exact        Snapped      Snapped and
                                 placement                 abutted
================================ ============ ============ ============
Macro pins without access point  2,220        0            0
Router markers at the end        not routed   16           0
Global route overflow            0            0            0
================================ ============ ============ ============
