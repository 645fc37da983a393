==================================================
RC correlation: each layer's own extracted wires
==================================================

1. Cause
========

The layer check fitted one capacitance per micron for each layer to the
extracted totals of all signal nets by least squares. Each net runs on
several layers, and the fit shares its capacitance among them, so the fitted
values of one design moved with its placement. M3 gave 0.1573, 0.1488 and
0.1453 fF/um on runs 20, 22 and 23, while M2 moved the other way (layout
record 11, section 3). A measure that moves by 8% between placements cannot
judge a bound of 5%.

2. Change
=========

``checks/rc_extract.tcl`` now extracts the routed design a second time in the
same session with no series resistors merged. Each resistor then covers one
wire shape or one via, and its shape gives the layer. The ground capacitance
and the coupling capacitance of each resistor, the coupling read with a
Miller factor of 1, are summed for each layer with the resistance and the
routed length, into ``layer_rc.tsv``. ``checks/rc_layers.tcl`` holds the
estimate to each layer's capacitance over its length, and prints the old fit
beside it. ``flow/rc_calibrate.tcl`` takes the estimate from the same tables,
pooled over the layouts given. The RC correlation report, sections 1 to 3,
describes the method.

Run 22's layout was rebuilt from commit ``bfe7a55`` with
``make layout THREADS=4`` in 6 minutes, and repeated the stage figures of
run 22 (WNS +35.7, +5.6, +36.5 and +42.9 ps, hold +11.4 ps, cell area
24,458.8 um2). Run 25's layout was read from its own build. Every check ran
with four threads.

3. Results
==========

Both layouts were measured with the fitted estimate that built run 25, then
with the estimate taken from both. The figures are given in the following
table, capacitance in fF/um and the differences as estimate less measured.

======================================  ===========  ===========
Figure                                  Run 22       Run 25
======================================  ===========  ===========
M3 fitted, old check                    0.1488       0.1453
M3 own wires                            0.1482       0.1481
M5 fitted, old check                    0.1810       0.1801
M5 own wires                            0.1696       0.1691
Largest spread of own wires, 22 to 25   M7 -0.95%
Largest spread of the fit, 22 to 25     M3 -2.4%
Fitted estimate, largest difference     M5 +5.3%     M5 +5.6%
New estimate, largest difference        M7 -0.5%     M7 +0.5%
Endpoint mean, fitted estimate          +60.3 ps     +58.1 ps
Endpoint mean, new estimate             +57.9 ps     +55.1 ps
Endpoints beyond 25 ps, both estimates  199 of 200   199 of 200
======================================  ===========  ===========

The sum check and the comparison on run 25 with the fitted estimate read::

    rc layers: 153098 signal nets, 1206728 um routed, 1625416 vias
    rc layers: parts 204777.5 fF on layers, 0.0 fF on vias, 0.0 fF on pins, SPEF 204777.5 fF (+0.0000%), largest net 2.4e-07 fF
    rc layers: parts 26976650.6 ohm on layers, 874124.0 ohm on vias, SPEF 27850774.5 ohm (+0.0000%), largest net 2.6e-05 ohm
    rc layers: M5       15.1%    0.1786    0.1691    +5.6%  missed       0.1801     19.2     19.2
    rc layers: ERROR: 1 layers differ from extraction by more than 5.0%

and with the new estimate::

    rc layers: M5       15.1%    0.1694    0.1691    +0.1%  met          0.1801     19.2     19.2
    rc layers: M7        7.5%    0.1735    0.1727    +0.5%  met          0.1644     12.6     12.6
    rc layers: passed

The negative case, the estimate with its M3 capacitance 8% high, failed as
expected on run 25 with both estimates (two layers with the fitted one, M3
alone with the new one)::

    rc-layers-negative: failed as expected: rc layers: ERROR: 1 layers differ from extraction by more than 5.0%

The other two negative cases, extraction of the placed DEF and the endpoint
check on a tripled SPEF, failed as expected too. A second extraction of run
22 in a fresh session wrote the same layer table, byte for byte.

The fitted estimate missed M5 on both layouts by the new measure, which the
old check had passed because its own fit of M5 lay 6% to 7% above the layer's
own wires. The extraction also gives each via 0.38 to 0.56 ohm, which the
fitted estimate had left out and the new one carries.

4. Run times
============

The times on this machine, with other jobs running beside them, are given in
the following table.

=============================================  ==========
Step                                           Time
=============================================  ==========
Extraction, both passes, one layout            6 to 7 min, 4.8 GB
``make rc-correlation`` with extraction        6 to 7 min
``make rc-correlation`` without extraction     1 to 1.5 min
Layer check alone                              50 s
``make rc-correlation-negative``               1.5 min
``make rc-calibrate``                          under 1 s
=============================================  ==========

5. Not checked
==============

- No layout has been built with the new estimate. It meets runs 22 and 25 by
  construction, and the bound must be confirmed on a layout that it built.
- Only two placements were compared. Runs 20 and 23 were not rebuilt.
- The clock nets' layers, and the resistance of layers and vias, are
  measured but not judged.
- The source of the via resistance inside the extractor was not traced.
- The endpoint bound (``rc_timing``) was not worked on and stays open.
