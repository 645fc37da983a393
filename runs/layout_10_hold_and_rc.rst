=============================================================
Layout 10: hold cells by class, wire estimate from extraction
=============================================================

1. Runs
=======

Run 15 is the layout of commit ``07efe35``, the flow of run 13 rebuilt from an
empty build folder. It repeated run 13 exactly (WNS +29.9 ps at SS, hold
+6.8 ps at FF, 18,632 hold cells). Run 16 is the layout of commit ``08cf898``
with two changes, which sections 2 and 3 give: the scan chains are reordered
by clock leaf after the tree, and the layout estimate takes wire values fitted
to the extraction of run 15. Run 18 is the layout of commit ``45d31a1``,
which mends a fault of the reorder that run 17's sign-off found (section 6).
All ran at eight threads. The hold counts by
class come from ``flow/hold_report.tcl`` (``make hold-report``) on the stage
databases, and the flow prints them from run 16 on.

2. Hold cells
=============

A hold cell is classed by where its chain of hold cells ends: a scan input
(a scan hop), a macro input, or a port (an output port, or a chain that starts
at an input port). The rest are other. The counts after the clock tree stage
are given in the following table, before the reorder (run 15) and after it
(runs 16 and 18).

======================  ========  ========  ========
Class, after the tree   Run 15    Run 16    Run 18
======================  ========  ========  ========
Scan hop                8,753     735       735
Port                    310       188       404
Macro input             821       1,208     1,051
Other                   1,949     1,988     2,727
All                     11,833    4,119     4,917
======================  ========  ========  ========

The counts at the end of the flow are given in the following table.

======================  ========  ========  ========
Class, at the end       Run 15    Run 16    Run 18
======================  ========  ========  ========
Scan hop                13,834    1,571     1,535
Port                    387       258       512
Macro input             1,144     1,277     1,986
Other                   3,267     3,316     4,303
All                     18,632    6,422     8,336
======================  ========  ========  ========

Run 18 differs from run 16 only in the scan connections of section 6, yet
its other classes grew by 2,000 cells, so these classes move by some
thousands between runs of one design. The scan class does not.

Scan hops. The chains were stitched by location at global placement, before
the tree existed. In run 15, 10,366 of the 34,077 hops carried hold cells,
and every one of them joined two flops on different clock leaves. A typical
path (run 15 at the tree) read::

    Startpoint: l2_error_addr_q[24]$_DFF_P_
    Endpoint: l2_error_addr_q[25]$_DFF_P_
    scan hop, two clock leaves, 1 hold cells

The launch flop's leaf was earlier than the capture flop's by more than the
flop's clock-to-output less the SI hold time, the 8 ps of hold uncertainty
and the flow's 5 ps margin. Skew between leaves is the cause, so the chains
are now reordered right after the tree (``flow/scan_reorder.tcl``). Each chain
keeps its flops, ports and length. Its flops are grouped by the cell that
drives their clock pin, the groups follow the chain's first route (north on
its west half, south on its east half), and inside a group each hop goes to
the nearest flop left. The stage prints::

    scan: chains reordered by clock leaf, hops across leaves 17616 before and 1859 after,
          scan wire 58070 um before and 77033 um after, 94 buffers removed

Scan hold cells fell from 13,834 to 1,571 at the end of the flow. The scan
wire grew by 19,000 um, 1.5% of the routed signal wire. The shift simulation
through all 16 chains passes on the routed netlist of run 16 (0 mismatches in
each chain), no chain holds a synchronizer's first stage (these flops are not
scan flops), and hold at FF in both modes is judged by the whole sign-off run
of section 5.

Ports. Port budgets count from the mean register arrival, with a minimum
external delay of 0 ps. A port register whose leaf is later than the mean by
more than the input buffer and wire delay needs hold cells. The count is
small (258 at the end of run 16), and no change was made.

Macro inputs. Every macro input has a 50 ps hold time at every corner
(macro views), which no register path meets by itself. These cells are
required by the macros' timing, and the floorplan leaves room for them at the
pin edges. No change was made.

Other. This class mixes two kinds. The counter takes a chain as a port chain
only where it starts on the port's own net, so input paths through the port
buffers that the flow inserts fall here. Their capture registers often sit
behind a clock gate, whose branch reaches them later than the mean register
arrival that the port budget counts from. The other kind is register pairs
between a free branch and a gated one, which the tree balances only coarsely.
An example of the first kind from run 17 (``make hold-report``)::

    Startpoint: l2_wd_be[39] (input port clocked by core_clk)
                reference register clock pin at 185.5 ps, input12900, hold25268
    Endpoint: u_l2_port.g_wd_entry[1].entry_data[551]$_DFF_P_
              behind u_l2_port.g_wd_entry[1].u_gate.u_icg, clock pin at 212.1 ps

The flow repairs hold with a 5 ps margin after the tree and 10 ps after
global routing, to cover the shift from global routes to extraction. No
change was made in these runs. The counter's port test and the balance of
gated branches are the next steps for this class.

3. Wire estimate
================

The layout estimate took the platform's per-layer values, fitted to other
designs, and 6 to 17 ohm for each via. The extraction (OpenRCX with the
platform's rules) gives no via resistance, because the kit's technology LEF
states none. ``make rc-calibrate`` now extracts a routed layout of this
design, fits one resistance and one capacitance per micron for each signal
layer by least squares over every signal net (``flow/rc_calibrate.tcl``),
takes the clock nets' own mean values, gives vias no resistance, and writes
``flow/rc_estimate.tcl``. The values were fitted on run 15 and checked on run
16. The following table gives them.

=====  ================  ================  ================  ================
Layer  Kit R (ohm/um)    Fitted R          Kit C (fF/um)     Fitted C
=====  ================  ================  ================  ================
M2     46.2              33.5              0.1845            0.1792
M3     36.3              33.0              0.1540            0.1512
M4     20.3              18.7              0.1894            0.1775
M5     19.3              19.2              0.1716            0.1820
M6     11.9              12.1              0.1761            0.1928
M7     12.5              12.8              0.1470            0.1788
Vias   6 to 17 ohm       0                 n/a               n/a
=====  ================  ================  ================  ================

The fit hardly depends on net length. Over nets of 10 um and more, and of
20 um and more, every layer stays within 3% of the fit over all nets. Over
nets of 50 um and more, M2 and M3 read 15% and 5% higher, on little wire.

Checked on run 16, each layer lies within 3.8% of extraction::

    rc layers: M2        14.4%       0.1792       0.1759     +1.9%  met
    rc layers: M3        23.3%       0.1512       0.1562     -3.2%  met
    rc layers: M4        23.4%       0.1775       0.1710     +3.8%  met
    rc layers: M5        15.9%       0.1820       0.1788     +1.8%  met
    rc layers: M6        15.5%       0.1928       0.1910     +0.9%  met
    rc layers: M7         7.5%       0.1788       0.1805     -0.9%  met

The endpoint bound is still missed::

    rc timing: arrival difference mean +65.1 ps, largest +109.7 ps at u_host_engine.read1_head[25]$_DFF_P_/D
    rc timing: ERROR: 199 of 200 endpoints differ from extraction by more than 25.0 ps

The estimate on global routes is pessimistic along the whole path. On the
worst endpoint of run 15, 27 ps of the difference lies in the clock tree,
whose trunks route with double spacing, and the rest in a few long data
nets. One of them (``u_host_engine._11201_``) was planned on M7 by the global
router (35 um) and routed on M3 and M5 by the detailed router. Its extracted
capacitance was 23% below what the fitted layer values give for its own
routed lengths, because it has few neighbours. Over all nets, the global-route
estimate gives 11% more capacitance and 7% less resistance than extraction.
One value per layer cannot hold each net's coupling, and choosing the 200
worst endpoints by the estimate favours the nets it overrates.

The attempts on the endpoint bound, each measured on a routed layout, are
given in the following table.

=====================================================  ==========  =========  ===============
Estimate                                               Mean (ps)   Worst      Beyond 25 ps
=====================================================  ==========  =========  ===============
Kit values, vias 6 to 17 ohm (run 13)                  +69.1       +103.7     200 of 200
Fitted layer values, no via resistance (run 15)        +67.3       +117.4     200 of 200
Fitted values, run 16 (fitted on run 15)               +65.1       +109.7     199 of 200
Router's forecast from the extraction rules (run 15)   +28.6       +78.5      117 of 200
=====================================================  ==========  =========  ===============

The last row uses the place-and-route tool's own forecast from the extraction
rules file, measured on run 15's routed database only, and is not used in the
flow. It brings the clock tree within 3 ps of extraction but not the long
data nets. The bound stays open in ``signoff/pending``.

4. Stage margins
================

The stage-to-stage shifts with the fitted estimate are given in the following
table with the margins derived from run 16 (specification 12.3).

==============  ==========  ==========  ==========  ==========  ==========
Stage           Run 16 WNS  Shift       Run 18 WNS  Shift       Margin
==============  ==========  ==========  ==========  ==========  ==========
Placement       +32.4 ps                +32.4 ps                -56 ps
Clock tree      +2.3 ps     -30.1 ps    +2.8 ps     -29.6 ps    -23 ps
Global route    +15.3 ps    +13.0 ps    -9.6 ps     -12.4 ps    -10 ps
Detailed route  +25.4 ps    +10.1 ps    +31.3 ps    +40.9 ps    0 ps
==============  ==========  ==========  ==========  ==========  ==========

In run 16, detailed routing read 10 ps better than global routes (20 to 45 ps
with the kit's values) and repair on global routes recovered 13 ps. Run 18,
whose netlist differs by a few scan connections, lost 12.4 ps at global
routing and gained 40.9 ps at detailed routing. Both runs meet every margin
at its stage, run 18 at global routing by 0.4 ps. The shifts vary by about
25 ps between runs of one design, so the margins rest on thin data.

5. Results
==========

Run 18 ends at WNS +31.3 ps at SS and hold +11.0 ps at FF, with 24,418 um2
of cells (25,130 in run 15) and a global-route usage of 24.2% without
overflow. Its routed netlist is proved equivalent to the RTL
(``make routed-equivalence``).

6. Fault found by sign-off
==========================

Run 17, the whole sign-off run of run 16's layout, found the routed netlist
unequal to the RTL at 2 outputs, 11 registers and 1 macro input. The reorder
had moved a cell that also drove logic, and the fix is described in
``runs/signoff_run17.rst``. Run 18 carries the fix.

7. Not checked here
===================

The whole sign-off run of run 18's layout is recorded in
``runs/signoff_run19.rst``. The reorder was judged on two layouts, and the
margins of section 4 on two runs with the fitted estimate.
