=====================================================
Layout 14: the layout of the measured wire estimate
=====================================================

1. Change
=========

The wire estimate is now taken from each layer's own extracted wires of runs
22 and 25 (runs/rc_layer_measure.rst), where the layout of run 25 was built
with a least-squares fit to runs 20 and 22. The new estimate also gives the
signal vias the extraction's 0.38 to 0.56 ohm. Run 29 is the layout of
commit ``822be9d``, which carries the new estimate and the port-hold stage
of layout record 13, built in a clean clone with
``make layout views views-readback THREADS=8``. Its views were read back and
passed.

2. Layer capacitance
====================

The following table gives each layer's capacitance, in fF/um, in the two
estimates and in the extraction of the layout that each built. The
difference is the estimate less the layer's own extracted wires, which the
``rc_layers`` check holds to 5%.

=====  =======  ============  ===========  ========  ===========  ===========
Layer  Share    Old estimate  Run 25       New est.  Run 29       Difference
=====  =======  ============  ===========  ========  ===========  ===========
M2     14.9%    0.1775        0.1732       0.1733    0.1727       +0.3%
M3     23.1%    0.1532        0.1481       0.1481    0.1451       +2.1%
M4     22.5%    0.1693        0.1752       0.1747    0.1701       +2.7%
M5     14.9%    0.1786        0.1691       0.1694    0.1616       +4.8%
M6     16.2%    0.1930        0.1909       0.1913    0.1838       +4.1%
M7     8.4%     0.1711        0.1727       0.1735    0.1718       +1.0%
=====  =======  ============  ===========  ========  ===========  ===========

Run 25 missed M5 by 5.6% with the old estimate. Run 29 meets every layer,
and the check passed::

    rc layers: M5       14.9%    0.1694    0.1616    +4.8%  met          0.1759     19.2     19.2
    rc layers: M6       16.2%    0.1913    0.1838    +4.1%  met          0.1829     12.0     12.0
    rc layers: passed

The layers' own values of runs 22 and 25 agreed within 1.0%, but run 29's
lie up to 4.4% lower (M5 0.1616 against 0.1691), so the measure moves with
placement too, by about half as much as the fit did. M5 meets the bound by
0.2 points only. The estimate was not fitted again to run 29, since every
new fit builds a layout of its own.

3. Endpoint arrival
===================

``rc_timing`` on run 29 read a mean of +71.5 ps and a worst of +118.3 ps,
with all 200 endpoints beyond 25 ps, against +58.1 ps, +89.3 ps and 199 on
run 25. The launch clock carries +25.1 ps of the mean (+29.9 ps on run 25)
and the data path +47.1 ps (+31.8 ps). The estimate is on average 2.5% above
run 29's extraction, against 1.4% for the old one on run 25, and it now
prices each via. The row stays listed with this figure.

The endpoint check reports drivers that have no extracted parasitics, 66 on
run 29 (65 on run 25). None is a net that extraction missed, as a read of
the routed database showed:

- 2 input ports that nothing reads, ``ahb_htrans[0]`` and
  ``host_snp_op[0]`` (both under ``[[allow]]`` in the sign-off
  configuration), have no wire,
- 48 second outputs of full adders (``CON``, ``SN``) have no load and no
  wire,
- 16 ``BUFx2`` cells have no output net. Synthesis made them to drive the
  16 ``scan_out`` ports, which the RTL ties low, and scan stitching moved
  each port to its chain's last flop. They are dead cells, 16 in 150,000,
  and the flow leaves them in place.

4. Stages
=========

The stage figures are given in the following table.

==============================================  ============  ============
Figure                                          Run 27        Run 29
==============================================  ============  ============
Setup at SS, placement (ps)                     +51.0         +40.0
Setup at SS, clock tree (ps)                    +2.5          +1.3
Setup at SS, global route (ps)                  +11.2         +2.1
Setup at SS, detailed route (ps)                +22.5         +20.8
Port-hold stage: input paths under 15 ps        234           52
Port-hold stage: delay cells (rounds)           244           56 (52, 2, 2)
ECO stage: port paths under 12.5 ps             7             10
Hold at FF alone, final (ps)                    +6.3          +12.1
Hold cells                                      7,415         7,284
Cell area (um2)                                 24,264.5      24,319.6
Utilization                                     n/a           56.50%
Global route overflow, router violations        0, 0          0, 0
==============================================  ============  ============

The hold cells of run 29 by class are scan 1,919, port 716, macro 1,362 and
other 3,287 (run 25: 1,496, 637, 1,307 and 3,778). The stage margins were
derived again (specification section 12.3). The shifts of run 29, +0.8 ps
from the tree to global routes and +18.7 ps from global to detailed routes,
lie within the spread between runs of one design, so the margins stay and
run 29 meets them.

5. Own checks
=============

``make checks`` on run 29's build passed scan shift (16 chains), X after
reset on RTL and netlist, SLVT share (0%), utilization (56.50%), the stage
margins and ``rc_layers``. ``rc_timing`` failed as listed in section 3.

6. Sign-off slack (run 31)
==========================

Run 31 ran the command's slack check alone on run 29's build
(``signoff run signoff/jota_cpc.toml --only slack -j 2``, 1999 s). It passed
36 of 36 items. The worst path of each kind at each corner is given in the
following table, in ps, the same in both modes except setup.

=====================  ==========  ==========  ==========
Item                   SS          TT          FF
=====================  ==========  ==========  ==========
Setup, func            +31.6       +190.4      +270.0
Setup, shift           +356.4      +604.9      +742.4
Hold                   +21.6       +18.9       +9.6
Output hold            +127.9      +80.8       +54.5
=====================  ==========  ==========  ==========

The worst setup path runs from ``u_table.take_hot_q[10]`` to the write data
of drain SRAM 3. The worst hold path at FF is a port path,
``host_rxd_data[343]`` to ``u_host_port.rxd_data[343]``, at +9.6 ps, where
the flow's session with the FF corner alone read at least +12.5 ps after the
ECO stage, so the two now differ by about 3 ps on port paths, against 7.4 ps
in layout record 12. Run 25's whole run read +33.8 ps of setup and +8.1 ps
of hold.

7. Static drop (run 32)
=======================

Run 32 ran the command's ``ir`` check alone on run 29's build, with the
activity window of the record of run 28 (2646 s). It passed with 1.77%
(12.4 mV) on VDD and 2.37% (16.6 mV) on VSS at 127 mW, both at drain SRAM 7
(176.3, 15.2 um), against 3%. Run 30 read 1.77% and 2.37% at 125 mW on run
25's layout with the same window.

8. Early run on the routed netlist (run 34)
===========================================

Run 34 is ``make early-routed`` on run 29's build, the command's early run
on the routed DEF with ideal clocks, which stands in for the constraint
audit of a whole run. It passed ``sdc`` (21 of 21), ``constrained`` (19 of
19), ``exceptions`` (3 of 3) and ``placement`` (2 of 2) in 704 s. The
project's clock arrival check, the stand-in for ``clocks``, passed in both
modes at SS, TT and FF (section 5).
