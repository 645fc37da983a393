==========================
Jota-CPC RC Correlation
==========================

The layout flow times the design before detailed routing with an estimate of
every wire's resistance and capacitance. This report compares that estimate
with the extraction of the routed block, as the specification's two
correlation targets require: per-layer wire capacitance within 5% of
extraction, and global-route arrival within 25 ps of extraction at each of the
200 worst setup endpoints. Sections 2 and 3 are measured on two layouts of
this design, run 22 (commit ``bfe7a55``) and run 25 (commit ``65f5f94``, the
release). Section 4 is from run 19, the layout of commit ``507337d`` built by
a whole ``make signoff`` on a clean checkout, and sections 5 and 6 from run
20, which repeats the same layout.

1. Method
=========

1.1 Estimate
------------

The estimate is ``flow/rc_estimate.tcl``, which every layout stage and both
correlation checks source. It gives one resistance and one capacitance per
micron to each signal layer and one resistance to each via (``set_layer_rc``),
and a pair for placement wires and a pair for clock nets (``set_wire_rc``).
Before global routing, placement wires take the placement pair. From global
routing on, each global route takes the values of the layers and vias it uses.

The values are taken by ``flow/rc_calibrate.tcl`` (``make rc-calibrate``) from
the layer tables of routed layouts of this design (section 1.2). The tables
of all layouts given are pooled. Each layer takes its total extracted
capacitance and resistance over its total routed length, and each cut layer
its total via resistance over its via count. The placement pair is the
signal nets' total over their length, and the clock pair the clock nets'
total over theirs. Layers that carry less than 2% of the signal wire (M1),
and cuts without signal vias (V7, V8), keep the kit's values. Sections 4 to 6
were measured with an earlier estimate, fitted to run 15 by least squares
over the net totals.

1.2 Extraction
--------------

``checks/rc_extract.tcl`` extracts the routed DEF with OpenRCX and the
platform's rules (``rcx_patterns.rules``), one process corner, with coupling
capacitance kept in the SPEF. It also writes each routed net's length on each
layer. The same extraction serves the clock tree figures of ``make checks``.

The SPEF merges series resistors of up to 50 ohm, so one of its resistors
often runs over several layers. The script therefore extracts the design a
second time in the same session with no resistors merged, so that each
resistor covers exactly one wire shape or one via, and takes the layer of
that shape. Each resistor's capacitance is read as its ground capacitance
plus the coupling capacitance at its node with a Miller factor of 1. Coupling
to another net is therefore counted in full on each of the two segments that
it joins, whether they lie on one layer or on two, as in the SPEF net totals.
The estimate has no coupling term of its own, so its capacitance per micron
must hold the coupling too, counted this way. The sums for each layer, for
the vias of each cut layer and for the pins are written to ``layer_rc.tsv``,
separately for signal and clock nets, together with the SPEF totals of the
same nets.

Merging only adds series resistors, so every net's parts must add up to its
SPEF total. The following table gives the check on both layouts, for the
signal nets.

=================================  ===============  ===============
Figure                             Run 22           Run 25
=================================  ===============  ===============
Signal nets                        153,814          153,098
Routed signal wire (um)            1,214,944        1,206,728
Capacitance on the layers (fF)     206,592.9        204,777.5
Capacitance on vias and pins (fF)  0.0              0.0
SPEF total (fF)                    206,592.9        204,777.5
Largest difference of one net      2.0e-07 fF       2.4e-07 fF
Resistance on the layers (ohm)     27,049,176.5     26,976,650.6
Resistance on the vias (ohm)       880,724.0        874,124.0
Largest difference of one net      2.1e-05 ohm      2.6e-05 ohm
=================================  ===============  ===============

The extraction puts no capacitance on vias or pins. It gives each via
0.38 to 0.56 ohm, by cut layer, which is 3.1% of the signal resistance,
although the technology LEF states no via resistance. Where these values
come from inside the extractor was not traced. About 740 short wire shapes
(30 um in each layout) get no resistor and no capacitance of their own. Those
that were inspected are stubs into port pins. Their length is counted on
their layers.

1.3 Comparisons
---------------

``checks/rc_layers.tcl`` divides each layer's capacitance in the table by its
routed length and compares the result with the estimate's value for that
layer. Layers with less than 2% of the signal wire are not held to the bound.
The check fails where the parts of the table differ from its SPEF totals by
more than 0.01%, or where the SPEF file differs from those totals, which
would mean that the two come from different extractions. Beside each layer
it prints the value of a least-squares fit of the nets' SPEF totals to their
routed lengths, which was the measure before and is not judged (section 3).

``checks/rc_timing.tcl`` times the routed netlist at SS (0.63 V, 100 C) with
``constraints/flow.sdc``, the clocks propagated, and the estimate made from
the global routes that the routed database keeps. The 200 setup endpoints of
least slack by that estimate are taken, one path each. The same endpoints are
then timed with the extracted SPEF, and the data arrival times are compared.
The check also splits each estimated path into its launch clock, data path
and capture clock, times the same path with the extracted SPEF, and sums
the wire delay of each clock path on the nets that carry a non-default rule
and on the other clock nets. The split is written to the check's table
beside the arrival and is not held to the bound.

Both scripts run in ``make checks`` (target ``rc-correlation``). Each was seen
to fail on a bad input (``make rc-correlation-negative``): extraction of a
placed DEF without wires, the layer comparison against an estimate whose M3
capacitance is 8% high, and the endpoint comparison against a SPEF whose
capacitances were tripled.

2. Estimate values
==================

The estimate's values before and after the change of measure are given in
the following table with the kit's values. The earlier values were fitted by
least squares to runs 20 and 22, and the current ones are taken from the
layer tables of runs 22 and 25.

======  =========  =========  =========  =========  =========  =========
Layer   Kit R      Fitted R   Current R  Kit C      Fitted C   Current C
        (ohm/um)   (ohm/um)   (ohm/um)   (fF/um)    (fF/um)    (fF/um)
======  =========  =========  =========  =========  =========  =========
M2      46.2       33.2       31.4       0.1845     0.1775     0.1733
M3      36.3       33.2       32.3       0.1540     0.1532     0.1481
M4      20.3       18.6       18.3       0.1894     0.1693     0.1747
M5      19.3       19.2       19.2       0.1716     0.1786     0.1694
M6      11.9       12.1       12.0       0.1761     0.1930     0.1913
M7      12.5       12.9       12.6       0.1470     0.1711     0.1735
Signal  32.3       22.8       23.0       0.1733     0.1721     0.1699
Clock   51.4       21.9       21.6       0.1445     0.1413     0.1406
======  =========  =========  =========  =========  =========  =========

The kit gives each via 6 to 17 ohm. The fitted estimate gave vias none, and
the fit took their resistance into the layers. The current estimate gives
V1 to V6 the extraction's 0.38 to 0.56 ohm, so the layers hold their own
wire's resistance alone. The current signal pair includes the vias, which
is why its resistance lies above the fitted one while every layer's lies
below.

3. Layer capacitance
====================

Each layer's capacitance by the extraction's own segments is given in the
following table for both layouts, with the least-squares fit of the earlier
check beside it, in fF/um. The spread is run 25 less run 22, as a share of
run 22.

=====  =====  ========  ========  ========  ========  ========  ========
Layer  Share  Measured  Measured  Spread    Fit       Fit       Spread
                        run 22    run 25              run 22    run 25
=====  =====  ========  ========  ========  ========  ========  ========
M2     14.8%  0.1733    0.1732    -0.05%    0.1792    0.1824    +1.8%
M3     23.8%  0.1482    0.1481    -0.06%    0.1488    0.1453    -2.4%
M4     22.9%  0.1742    0.1752    +0.59%    0.1676    0.1708    +1.9%
M5     15.3%  0.1696    0.1691    -0.26%    0.1810    0.1801    -0.5%
M6     15.7%  0.1918    0.1909    -0.49%    0.1941    0.1928    -0.7%
M7     7.4%   0.1744    0.1727    -0.95%    0.1652    0.1644    -0.5%
=====  =====  ========  ========  ========  ========  ========  ========

The direct values repeat within 1.0% between the two placements, and within
0.6% on every layer but M7. The fit moved by up to 2.4% between the same
two layouts, and by 8% on M3 between runs 20 and 23 (layout record 11),
because it shares each net's capacitance among the layers that the net
uses, and M2 and M3 move against each other. On M5 to M7 the fit moved as
little as the direct values. The fit also lies 3% to 7% away from the
direct values on M2, M5 and M7. The earlier check therefore passed the
fitted estimate on M5, which the direct measure finds 5.6% high on run 25.
Resistance repeats within 0.05% on every layer.

The comparison of both estimates on both layouts is given in the following
table, estimate less measured as a share of measured. Run 25 was built with
the fitted estimate, and run 22 with an earlier one fitted on run 15. The
current estimate is pooled over these two layouts, so it meets them by
construction. It must still be confirmed on a layout built with it.

=====  ================  ================  ================  ================
Layer  Fitted, run 22    Fitted, run 25    Current, run 22   Current, run 25
=====  ================  ================  ================  ================
M2     +2.4%             +2.5%             0.0%              0.0%
M3     +3.4%             +3.5%             0.0%              0.0%
M4     -2.8%             -3.4%             +0.3%             -0.3%
M5     +5.3% (missed)    +5.6% (missed)    -0.1%             +0.1%
M6     +0.6%             +1.1%             -0.2%             +0.3%
M7     -1.9%             -0.9%             -0.5%             +0.5%
=====  ================  ================  ================  ================

The lines of the check on run 25 with the fitted estimate read::

    rc layers: parts 204777.5 fF on layers, 0.0 fF on vias, 0.0 fF on pins, SPEF 204777.5 fF (+0.0000%), largest net 2.4e-07 fF
    rc layers: M3       24.0%    0.1532    0.1481    +3.5%  met          0.1453     33.2     32.3
    rc layers: M5       15.1%    0.1786    0.1691    +5.6%  missed       0.1801     19.2     19.2
    rc layers: ERROR: 1 layers differ from extraction by more than 5.0%

Run 29 is the layout built with the current estimate (layout record 14).
Both measures on it are given in the following table, with the estimate's
difference from the direct value.

=====  =====  ========  ========  ==========  ========
Layer  Share  Estimate  Measured  Difference  Fit
                        run 29                run 29
=====  =====  ========  ========  ==========  ========
M2     14.9%  0.1733    0.1727    +0.3%       0.1934
M3     23.1%  0.1481    0.1451    +2.1%       0.1415
M4     22.5%  0.1747    0.1701    +2.7%       0.1623
M5     14.9%  0.1694    0.1616    +4.8%       0.1759
M6     16.2%  0.1913    0.1838    +4.1%       0.1829
M7     8.4%   0.1735    0.1718    +1.0%       0.1651
=====  =====  ========  ========  ==========  ========

Every layer meets the bound on run 29, M5 by 0.2 points. The direct values
of run 29 lie up to 4.4% below those of runs 22 and 25 (M5), so across three
placements the direct measure moves by about half as much as the fit (8%),
and the fit of run 29 would have missed M2 by 10%.

4. Endpoint arrival
===================

The endpoint comparison on run 19 is given in the following table. The bound
is missed.

=================================  ==========
Figure                             Run 19
=================================  ==========
Worst arrival difference           +102.9 ps
Mean arrival difference            +77.6 ps
Endpoints beyond 25 ps             200 of 200
Mean slack difference              -43.1 ps
Worst slack, estimate              -9.6 ps
Worst slack, extracted, same end   +47.8 ps
=================================  ==========

The estimate is pessimistic at every endpoint. The mean slack differs by
43.1 ps where the arrival differs by 77.6 ps, because the capture clock is
estimated slow by about as much as the launch clock (section 5). Over all
nets of run 15, the estimate on global routes gave
11% more capacitance and 7% less resistance than the extraction, although the
per-layer values match. The global router plans some long nets on other
layers than the detailed router uses, and each net's coupling follows its own
neighbours, which one value per layer cannot hold. Taking the 200 worst
endpoints by the estimate also favours the paths that it overrates. The
three estimates that were tried are given in the following table, each on a
routed layout of this design.

================================================  ======  =========  ========  ============
Estimate                                          Layout  Mean (ps)  Worst     Beyond 25 ps
================================================  ======  =========  ========  ============
Fitted per-layer values (the flow's estimate)     run 19  +77.6      +102.9    200 of 200
Fitted values scaled to the global routes' total  run 18  +50.3      +66.4     200 of 200
Router's forecast from the extraction rules       run 18  +39.1      +57.6     196 of 200
Fitted per-layer values (the flow's estimate)     run 16  +65.1      +109.7    199 of 200
Fitted values scaled to the global routes' total  run 16  +38.5      +62.9     196 of 200
Router's forecast from the extraction rules       run 16  +30.5      +72.6     167 of 200
Fitted to runs 20 and 22 (the flow's estimate)    run 25  +58.1      +89.3     199 of 200
Measured on own wires, runs 22 and 25             run 29  +71.5      +118.3    200 of 200
================================================  ======  =========  ========  ============

The scaled values (capacitance divided by 1.11, resistance by 0.93, the
global-route totals' ratios on run 15) would break the per-layer bound by
about 10%, so the two targets cannot both be met by one value per layer. The
router's forecast uses the place-and-route tool's own model and was measured
only, not used in the flow. Runs 18 and 19 have the same layout. The bound
is listed as open.

5. Split of the arrival difference
==================================

The split of the 200 endpoints on run 20 (commit ``23baaf7``, the layout of
runs 18 and 19) is given in the following table. Each part is averaged over
the endpoints by the flow's estimate and by extraction, and the last two
columns give the mean and the largest difference at one endpoint, estimate
less extraction. Clock cells are the clock arrival less its wires, the clock
input's own delay included.

================================  ==========  ==========  ==========  ==========
Part                              Estimate    Extracted   Mean        Largest
                                  (ps)        (ps)        difference  difference
================================  ==========  ==========  ==========  ==========
Launch clock arrival              362.6       333.7       +28.9       +33.7
Data path                         1,045.5     996.6       +48.9       +74.4
Capture clock arrival             372.5       339.9       +32.6       +35.7
Launch clock wire, rule nets      48.2        35.8        +12.4       +13.2
Launch clock wire, other nets     11.3        11.8        -0.5        +2.9
Launch clock cells                303.1       286.1       +17.0       +19.4
Capture clock wire, rule nets     40.4        29.5        +10.9       +11.6
Capture clock wire, other nets    13.2        11.0        +2.3        +3.8
Capture clock cells               318.9       299.4       +19.5       +22.4
================================  ==========  ==========  ==========  ==========

Along the estimated paths the arrival differs by +77.8 ps on average. The
check's +77.6 ps takes each endpoint's own worst path, which starts at
another register for 11 of the 200 endpoints. The launch clock carries
+28.9 ps of the difference and the data path +48.9 ps. The capture clock is
estimated +32.6 ps slow, which is why the slack differs by only 43.1 ps.

The clock's difference lies mainly on the nets with the non-default rule.
Their wires are estimated 35% slow and the other clock wires within a
picosecond, and the clock cells add +17.0 ps. With the router's forecast
(section 6), which puts the rule nets within a few percent of extraction,
the launch clock cells differ by only +2.7 ps. Three endpoints start at
input ports, and their port budget is counted in the data path.

6. Non-default rule in the estimate
===================================

6.1 Rule
--------

The clock tree builder gives 23 clock nets one rule, ``CTS_NDR_0``, with the
default width and twice the default spacing on every routing layer. The
nets are both clock inputs, the roots of both trees, all eight nets of
levels 1 to 4 of the ``core_clk`` tree, nine of its leaf nets and two gated
clock nets of the host port. The builder's rule and its strategies are
described in OpenROAD's documentation, *Clock Tree Synthesis*, options of
``clock_tree_synthesis`` (``-apply_ndr``).

OpenROAD's documentation gives the global-route estimate one resistance and
one capacitance per unit length for each layer, for a wire of default width
(*Parasitics estimation*, sections *Set Wire RC*, *Set Layer RC* and
*Estimate Parasitics*), and mentions no non-default rule. Neither does
*Global Routing*, section *Global Route*. In OpenROAD's source, the global
router counts a rule only in the tracks that a net takes, and the RC of a
global route divides the resistance by the rule's width ratio and takes no
account of spacing.

6.2 One net
-----------

The rule was tried on ``clknet_1_0_0_core_clk``, the first level of the
``core_clk`` tree, which lies on the launch path of the worst endpoints.
Detailed routing put 64.4 um of it on M7 and 7.4 um on M6, where its global
route runs 65 um on M5 and 7 um on M6. Each estimate was made in memory on
the global routes stored in run 20's routed database, with the rule as
built, with the rule taken off the nets, and with its spacing or its width
doubled. The results are given in the following table, with the wire delay
from driver to load at SS.

============================================  ==========  ==========  ==========
Parasitics                                    C (fF)      R (ohm)     Wire (ps)
============================================  ==========  ==========  ==========
Flow's estimate, rule kept                    13.10       1,384       10.3
Flow's estimate, rule taken off               13.10       1,384       10.3
Flow's estimate, rule spacing doubled again   13.10       1,384       10.3
Flow's estimate, rule width doubled           15.70       692         6.5
Router's forecast, rule kept                  10.61       904         6.4
Router's forecast, rule taken off             12.09       904         7.1
Extraction                                    10.48       914         7.0
============================================  ==========  ==========  ==========

The flow's estimate wrote the same SPEF, byte for byte, with the rule,
without it and with its spacing doubled again, so it cannot represent the
rule's spacing. It does follow a change of width. The extraction gives the
net 0.146 fF/um against the fitted 0.179 fF/um of M7 and 0.193 fF/um of M6,
since the rule keeps its neighbours away. Its resistance is that of M7,
while the flow's estimate prices the net on the global route's M5.

The router's forecast is the place-and-route tool's own estimate from the
platform's extraction rules, which the tool makes when it is given the
rules after the flow's fitted values. It lowers the net's capacitance by
12% for the rule's spacing and lands within 1.3% of extraction in
capacitance and resistance.

6.3 Endpoints
-------------

Both estimates were compared at the 200 endpoints of run 20 with the rule
kept and with the rule taken off, as the following table gives.

===================  =========  =========  =========  ============  ==========  ==========
Estimate             Rule       Mean (ps)  Largest    Beyond 25 ps  Launch      Capture
                                           (ps)                     clock (ps)  clock (ps)
===================  =========  =========  =========  ============  ==========  ==========
Flow's estimate      kept       +77.6      +102.9     200 of 200    +28.9       +32.6
Flow's estimate      taken off  +77.6      +102.9     200 of 200    +28.9       +32.6
Router's forecast    kept       +39.1      +57.6      196 of 200    -1.0        +0.5
Router's forecast    taken off  +44.5      +63.2      197 of 200    +4.2        +4.9
===================  =========  =========  =========  ============  ==========  ==========

The forecast with the rule repeats its figures of run 18 (section 4). The
rule's spacing is worth 5.4 ps of mean arrival and 5.2 ps of launch clock,
about a fifth of the launch clock's +28.9 ps in the flow's estimate. The
rest of the clock's difference lies mainly in the trunks' resistance, which
the flow's estimate takes from the global route's lower layers (section
6.2). The forecast removes both, and the data path's +40.5 ps remains, so
the bound is missed with either estimate.

The flow's estimate therefore cannot represent the rule, and that limits
the endpoint bound together with the data path's difference. The rule could
enter only through the forecast, given the platform's extraction rules
(``rcx_patterns.rules``) in the global-route stage (``flow/9_global_route.tcl``)
after the stage's values, and in the estimate that the check reads. The
forecast was not taken into the flow: it still leaves 196 of the 200
endpoints beyond 25 ps, and it would change the repair at global routing,
and so the layout, for no met target. Its worst slack on run 20 is -6.2 ps,
against -9.6 ps by the flow's estimate.

7. Not compared
===============

The following were not compared:

- the fast corner, since both comparisons run at SS,
- M1, M8 and M9, which carry no signal wire,
- clock nets layer by layer, which the layer table gives but the estimate
  does not use, since it has one clock pair,
- hold-path arrival,
- resistance of layers and vias, which the layer check prints but does not
  judge,
- the rule's effect on the global route itself (tracks and detours), since
  section 6 keeps the stored global routes.
