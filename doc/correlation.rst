==========================
Jota-CPC RC Correlation
==========================

The layout flow times the design before detailed routing with an estimate of
every wire's resistance and capacitance. This report compares that estimate
with the extraction of the routed block, as the specification's two
correlation targets require: per-layer wire capacitance within 5% of
extraction, and global-route arrival within 25 ps of extraction at each of the
200 worst setup endpoints. The figures are from run 19, the layout of commit
``507337d`` built by a whole ``make signoff`` on a clean checkout, which
repeats run 18 exactly.

1. Method
=========

1.1 Estimate
------------

The estimate is ``flow/rc_estimate.tcl``, which every layout stage and both
correlation checks source. It gives one resistance and one capacitance per
micron to each signal layer (``set_layer_rc``), a pair for placement wires and
a pair for clock nets (``set_wire_rc``), and no resistance to vias. Before
global routing, placement wires take the placement pair. From global routing
on, each global route takes the values of the layers it uses.

The values are fitted by ``flow/rc_calibrate.tcl`` (``make rc-calibrate``) to
the extraction of a routed layout of this design. Capacitance and resistance
are fitted by least squares over every signal net, each net's extracted total
against its routed length on each layer. The clock pair is the clock nets'
total over their total length. Layers that carry less than 2% of the signal
wire (M1) keep the kit's values. The values were fitted on run 15 (commit
``07efe35``) and are checked here on run 19.

1.2 Extraction
--------------

``checks/rc_extract.tcl`` extracts the routed DEF with OpenRCX and the
platform's rules (``rcx_patterns.rules``), one process corner, with coupling
capacitance kept in the SPEF. It also writes each routed net's length on each
layer. The same extraction serves the clock tree figures of ``make checks``.

1.3 Comparisons
---------------

``checks/rc_layer_fit.tcl`` fits one capacitance per micron for each layer to
the extraction of the checked layout, as in section 1.1, and compares it with
the estimate's value. Layers with less than 2% of the wire are not held to the
bound.

``checks/rc_timing.tcl`` times the routed netlist at SS (0.63 V, 100 C) with
``constraints/flow.sdc``, the clocks propagated, and the estimate made from
the global routes that the routed database keeps. The 200 setup endpoints of
least slack by that estimate are taken, one path each. The same endpoints are
then timed with the extracted SPEF, and the data arrival times are compared.

Both scripts run in ``make checks`` (target ``rc-correlation``). Each was seen
to fail on a bad input (``make rc-correlation-negative``): extraction of a
placed DEF without wires, and both comparisons against a SPEF whose
capacitances were scaled.

2. Fitted values
================

The estimate's values, fitted on run 15, are given in the following table
with the kit's values that the flow used before.

=====  ==============  ==============  ==============  ==============
Layer  Kit R (ohm/um)  Fitted R        Kit C (fF/um)   Fitted C
=====  ==============  ==============  ==============  ==============
M2     46.2            33.5            0.1845          0.1792
M3     36.3            33.0            0.1540          0.1512
M4     20.3            18.7            0.1894          0.1775
M5     19.3            19.2            0.1716          0.1820
M6     11.9            12.1            0.1761          0.1928
M7     12.5            12.8            0.1470          0.1788
Clock  51.4            21.3            0.1445          0.1411
Vias   6 to 17 ohm     0               n/a             n/a
=====  ==============  ==============  ==============  ==============

The kit's technology LEF states no via resistance, so the extraction gives
every via none, and the estimate follows it. Vias have resistance in silicon
(the kit's own estimate puts 6 to 17 ohm on each), which neither the estimate
nor the extraction, nor therefore sign-off's timing, includes.

3. Layer capacitance
====================

The per-layer comparison on run 19 is given in the following table. Every
layer lies within the 5% bound.

=====  ==========  ================  =================  ==========
Layer  Wire share  Estimate (fF/um)  Extracted (fF/um)  Difference
=====  ==========  ================  =================  ==========
M2     14.4%       0.1792            0.1763             +1.6%
M3     23.4%       0.1512            0.1573             -3.8%
M4     23.3%       0.1775            0.1710             +3.8%
M5     15.6%       0.1820            0.1760             +3.4%
M6     15.6%       0.1928            0.1918             +0.5%
M7     7.8%        0.1788            0.1769             +1.1%
=====  ==========  ================  =================  ==========

The fit covers 155,480 signal nets and 1,259,603 um of wire. On run 16, an
earlier layout, the largest difference was also 3.8%.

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
43.1 ps where the arrival differs by 77.6 ps, because the clock tree is
estimated about 35 ps slow at launch and capture alike. Its trunks route with
double spacing. Over all nets of run 15, the estimate on global routes gave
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
================================================  ======  =========  ========  ============

The scaled values (capacitance divided by 1.11, resistance by 0.93, the
global-route totals' ratios on run 15) would break the per-layer bound by
about 10%, so the two targets cannot both be met by one value per layer. The
router's forecast uses the place-and-route tool's own model and was measured
only, not used in the flow. Runs 18 and 19 have the same layout. The bound
is listed as open.

5. Not compared
===============

The following were not compared:

- the fast corner, since both comparisons run at SS,
- M1, M8 and M9, which carry no signal wire to fit,
- clock nets in the per-layer fit, which has its own clock pair,
- hold-path arrival,
- via resistance, which the extraction leaves out.
