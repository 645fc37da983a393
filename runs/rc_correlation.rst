=============================
RC correlation, first routing
=============================

1. Run
======

The run is the first complete layout of the block at a ``TABLE_DEPTH`` of 32,
through all eleven stages of ``flow/`` to ``build/pnr/final.odb`` and
``final.def``, with ``constraints/flow.sdc``. It was measured by
``make rc-correlation``, which runs ``checks/rc_extract.tcl``,
``checks/rc_layer_fit.tcl`` and ``checks/rc_timing.tcl`` on a copy of the
routed database and DEF. Extraction is OpenRCX in OpenROAD 26Q2 with the
platform's ``rcx_patterns.rules``. The estimates are those of the layout tool
with the kit's RC script, as the flow uses them. The macros have typical-only
timing, so the slacks below are estimates.

2. Layer capacitance
====================

One capacitance per unit length was fitted for each layer to the extracted
capacitance of 161,816 signal nets (1,153,920 um of wire) by least squares.
The fitted values are compared in the following table with the values that
the kit's RC script gives the placement estimate. The specification allows 5%.

=====  ==========  ==================  ===================  ==========  =======
Layer  Wire share  Estimate (fF/um)    Extracted (fF/um)    Difference  Result
=====  ==========  ==================  ===================  ==========  =======
M2     14.9%       0.1845              0.1771               +4.2%       met
M3     21.2%       0.1540              0.1485               +3.6%       met
M4     23.4%       0.1894              0.1752               +8.1%       missed
M5     14.2%       0.1716              0.1824               -5.9%       missed
M6     16.6%       0.1761              0.1820               -3.2%       met
M7     9.6%        0.1470              0.1566               -6.1%       missed
=====  ==========  ==================  ===================  ==========  =======

The single value that the placement estimate uses for every signal wire
(0.1733 fF/um) is within 1.8% of the length-weighted mean of the fit
(0.1702 fF/um). The per-layer values come from a fit to other designs and
lean the wrong way on M4, M5 and M7, so the errors cancel over a placement
estimate but not over a global route, which knows the layers.

3. Global-route delay
=====================

The routed netlist was timed at SS with global-route parasitics, and the 200
worst setup endpoints were timed again with the extracted SPEF. The database
keeps the routes of the flow's global-route stage, and the estimate was made
from them. The following table
gives the differences, estimate less extraction, against OpenRCX and, for
comparison, against the layout tool's own extraction that the flow uses at its
last stage.

===========================  ============  ==============  ===========  =================
Extraction                   Arrival mean  Arrival range   Slack mean   Endpoints > 25 ps
===========================  ============  ==============  ===========  =================
OpenRCX                      +72.6 ps      +59.6 to +98.9  -40.8 ps     200 of 200
Layout tool (flow's SPEF)    +36.6 ps      +22.4 to +59.5  -18.9 ps     194 of 200
===========================  ============  ==============  ===========  =================

The lines from the check read::

    rc timing: worst slack -163.9 ps estimated, -136.9 ps extracted at the same endpoint
    rc timing: arrival difference mean +72.6 ps, largest +98.9 ps at u_map.g_bank[0].u_bank.queue_data[187]$_DFFE_PP_/D
    rc timing: slack difference mean -40.8 ps, largest -81.4 ps (not held to the limit)
    rc timing: ERROR: 200 of 200 endpoints differ from extraction by more than 25.0 ps

4. Diagnosis
============

The global-route estimate is pessimistic at every endpoint. Half of the gap
lies between the estimate and any extraction, and half between the two
extractors. Arrival differs more than slack because the clock tree is also
estimated slow, which moves launch and capture together. Against the flow's
own extraction, OpenRCX gives 9% less total capacitance and about a third of
the resistance on the median net. On nets longer than 20 um with two pins the
wire resistance differs far less (17.8 against 22.6 ohm/um), so most of the
gap is in the vias. The technology LEF states no via resistance, so OpenRCX has
none to add, while the kit's RC script gives every via 6 to 17 ohm.

5. Open items
=============

Both results miss, and no fix has been applied yet. Two changes follow from
the figures. The flow's set-up can take the fitted layer values of section 2,
which would meet the layer bound by construction on this placement and must
then be confirmed on the next routing. The via resistance that sign-off
extraction uses must be settled first, because the delay bound cannot be met
while the two extractors differ by 20 to 40 ps on these paths.

The following were not checked in this run:

- clock nets, which the layer fit leaves out,
- M1, M8 and M9, which carry no signal wire to fit,
- the fast corner,
- the settings of the sign-off command's own extraction, which were not
  compared with these.
