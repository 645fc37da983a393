==========================
Jota-CPC Integration Notes
==========================

Jota-CPC is delivered as one flat hardened block, ``jota_cpc``. The figures in
these notes come from run 25, the whole ``make signoff`` of commit
``65f5f94`` (Release 1.0) on a clean checkout, unless a row names another
run. Run 25 built the layout and the views, read the views back, and ran the
sign-off command's whole run and the project's own checks on that build.

1. Views
========

``make views`` builds the views from the routed database into
``build/pnr/views``. None of them is committed. Run 25 built those of
Release 1.0 and read them back. They are given in the following table.

=========================  ====================================================
File                       Contents
=========================  ====================================================
``jota_cpc.lef``           Abstract with every signal pin, obstructions on M1 to
                           M9 over the block, and the M9 supply pins
``jota_cpc_ss.lib``        Timing model at SS (0.63 V, 100 C), with the block's
                           extracted parasitics
``jota_cpc_ff.lib``        Timing model at FF, the same way
``jota_cpc.v``             Routed netlist, with scan
``jota_cpc.spef``          Extracted parasitics of the routed netlist
``jota_cpc.gds``           Layout, merged with the kit's cells, with the SRAM
                           macros as the kit's abstracts
``jota_cpc_func.sdc``      Mission-mode constraints as the block was closed
``jota_cpc_shift.sdc``     Scan-shift constraints as the block was closed
=========================  ====================================================

Each timing model is written in a session of its own corner, from the mission
constraints without their driving cells. Exceptions between ``core_clk`` and
``fabric_clk`` stay inside the block and are not in the models. The views are
read back by the same target: the LEF's and the models' pins against the
netlist's ports (3,159 signal pins), and ``make views-readback`` checks the
abstract's pin edges and layers and times each model in a one-cell wrapper
against the block's own timing at the same corner. The results of run 25
are given in the following table, as the worst slack of each kind (ps).

======  ============  =======  =======  ==========
Corner  Paths         Block    Model    Difference
======  ============  =======  =======  ==========
SS      input setup   48.0     48.0     0.0
SS      input hold    11.3     11.3     0.0
SS      output setup  58.4     57.6     -0.8
SS      output hold   80.7     80.7     0.0
FF      input setup   278.2    278.2    0.0
FF      input hold    1.5      1.5      0.0
FF      output setup  309.0    308.4    -0.6
FF      output hold   31.4     31.2     -0.2
======  ============  =======  =======  ==========

Port by port, the models agree with the block within 1.3 ps, except on the
two reset inputs. Their setup is bounded by a maximum delay that ignores
clock latency, which the models cannot express, so the models read
``core_rst_n`` 260 ps (SS) and 163 ps (FF) more optimistic than the block, and
``fabric_rst_n`` 46 ps and 29 ps. The parent must time the reset inputs with
the block's own figures (section 5). The block's output slack is compared
without the clock path credit that the block takes from the budget's
reference register, which the models cannot show (about 11 ps at SS).

2. Outline and pins
===================

The die is 192.780 um east to west and 288.090 um north to south
(55,538 um2, specification 10.1). Every signal pin lies on an edge on the
middle layers, as given in the following table from the read-back of the
abstract in run 25. The abstract blocks M1 to M9 over the whole block, and its
supply pins are on M9.

==========  ====================================  =======  ======================
Edge        Interface                             Pins     Layers
==========  ====================================  =======  ======================
West        Host link (``host_*``)                1,244    M4 (726), M6 (518)
East        L2 channels (``l2_*``)                1,790    M4 (1,045), M6 (745)
South       AHB-Lite register port (``ahb_*``)    87       M5 (51), M7 (36)
South       Clocks and resets                     4        M5 (1), M7 (3)
South       Scan and test mode                    34       M5 (20), M7 (14)
==========  ====================================  =======  ======================

The parent should place the host link controller to the west and the L2 slice
to the east, because the port budgets of section 4 assume the wire on each
side. Signals route on M1 to M7 inside the block, and M8 and M9 carry only the
supplies.

3. Supplies
===========

VDD and VSS reach the block on its M9 straps, 2.0 um wide at a pitch of 7.2 um
(the LEF's supply pins). The block was analysed with the bump pattern that
the parent is expected to use: one bump of each rail in every 43.2 um by
50 um cell, each rail on every sixth strap of its own, VSS half a cell from
VDD along the straps, each bump feeding its
strap through the parent's vias over 12.8 um of its 16 um pad (specification
section 11). The block's own static drop on the mission workload is given in
the following table. The parent's drop adds to it, so the parent's share of
the supply budget is what remains of 3% after these figures.

======  ================  ================================================
Rail    Static drop       Worst place
======  ================  ================================================
VDD     0.83% (5.83 mV)   ``u_drain.g_bank[7]`` at (176.3, 15.2) um
VSS     1.13% (7.88 mV)   ``u_drain.g_bank[7]`` at (176.3, 15.2) um
======  ================  ================================================

These figures average the whole workload run, whose last three quarters are
READ-only traffic. Over its full-rate and over-depth windows alone, the same
layout reads 1.77% (12.4 mV) on VDD and 2.37% (16.6 mV) on VSS at 125 mW, at
the same place (run 30), and the sign-off configuration now takes activity
from those windows (run record 28). The parent should budget for the
sustained figures.

The block draws 91.5 mW on the whole workload at the sign-off command's
power corner (typical), 48.5 mW of it in the SRAMs. The SRAM powers are the
specification's figures (2.5 mW for each 256x64 macro and 1.5 mW for each
64x64 macro), so these results are estimates.

4. Clocks and port timing
=========================

``core_clk`` (893 MHz, 1.12 ns) and ``fabric_clk`` (400 MHz, 2.5 ns) are
asynchronous and enter on the south edge. Their insertion delays from the
clock pin to the register and SRAM clock pins, with the extracted parasitics
of run 25, are given in the following table.

==============  ======  =========  ==============================  ==========
Clock           Corner  Sinks      Insertion (ps), min mean max    Skew (ps)
==============  ======  =========  ==============================  ==========
``core_clk``    SS      33,985     325.3, 339.6, 410.1             84.8
``core_clk``    FF      33,985     191.6, 202.9, 243.6             52.0
``fabric_clk``  SS      132        79.2, 80.0, 80.6                1.4
``fabric_clk``  FF      132        44.0, 44.5, 45.0                1.0
==============  ======  =========  ==============================  ==========

The latest ``core_clk`` sinks are SRAM clock pins, which hang on the
register tree behind their clock gates. The clock of every register on a
port path arrives within 13.4 ps of its clock's mean at every corner, in
both modes (``make clock-arrival``). The parent must balance its own launching and capturing flops against the mean
insertion, because every port budget counts from the mean register arrival.

Every port is registered at the boundary. The port timing that the parent
must meet is given in the following table, as external delays of each
period. Inputs were driven by a ``BUFx4`` and outputs loaded with 4 fF.

=====================  ======  ===========================  ===========================
Ports                  Mode    Input delay (max, min)       Output delay (max, min)
=====================  ======  ===========================  ===========================
``host_*``             func    450 ps, 0 ps of 1,120 ps     450 ps, 0 ps of 1,120 ps
``l2_*``               func    560 ps, 0 ps of 1,120 ps     560 ps, 0 ps of 1,120 ps
``ahb_*``              func    1,100 ps, 0 ps of 2,500 ps   1,100 ps, 0 ps of 2,500 ps
every port             shift   30%, 0% of 10 ns             30%, 0% of 10 ns
=====================  ======  ===========================  ===========================

The sign-off command times the block with these budgets in both modes at SS,
TT and FF. In run 25 every path met, with a worst setup slack of +33.8 ps (SS)
and a worst hold slack of +8.1 ps (FF, a scan hop). The port paths into the
block were given at least 12.5 ps of hold at FF in the flow's own timing by
the hold ECO stage. A parent that drives the inputs with sharper edges than a
``BUFx4`` must time hold again, since hold at FF was closed with that driver
(section 1 gives +1.5 ps on the inputs without drivers).

5. Resets
=========

``core_rst_n`` and ``fabric_rst_n`` may be asserted at any time, each alone or
both, and each is synchronized inside the block in every domain that uses it,
so the parent needs no synchronizer of its own. Each must stay low for at
least two cycles of its own clock (2.24 ns for ``core_rst_n``, 5 ns for
``fabric_rst_n``), and takes effect at the next rising edge of that clock. A
shorter core reset can give the core domain one or two cycles of reset that
the register crossing misses, after which ``IRQ_STATUS.CORE_READY`` stays low
and the next core register access never ends (design review R8). Each reset input is
bounded by a maximum delay of 1,120 ps (one core period) from the pin and has
no hold check. The block meets that bound with 511.3 ps (``core_rst_n``) and
943.8 ps (``fabric_rst_n``) to spare at SS, in its own timing in the views'
read-back. The timing models overstate that
margin (section 1). The clocks must run while a reset is low. What a reset of
each domain alone does at the ports is given in the following table, after
section 10 of the interface document.

==================  ==========================================================
Reset               At the ports
==================  ==========================================================
``core_rst_n``      Within two cycles every core-domain output is idle and
                    ``l2_cpc_up`` falls. It is a host link reset, so the link
                    controller resets with it. After the rise, the map
                    initializes and the host readies and ``l2_cpc_up`` come up
                    within 264 cycles
``fabric_rst_n``    Resets the register block alone. Host and L2 traffic go
                    on, and control values return to their reset values in
                    the core domain after the crossing
L2 reset            Seen as ``l2_peer_up`` falling. ``l2_cpc_up`` falls in
                    the next cycle, recalls are answered at once, and owned
                    lines are given up by ``EVICT`` before ``l2_cpc_up`` rises
                    again
==================  ==========================================================

6. Test
=======

Scan shifts at 100 MHz with ``test_mode`` high and ``scan_en`` selecting
shift. There are 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Chains 0
to 14 hold the ``core_clk`` flops, 2,264 or 2,265 each, and chain 15 holds the
127 ``fabric_clk`` flops, so no chain crosses a clock domain. No chain holds a
synchronizer's first stage. Each scan flop passes its QN output to the next
one, so every stage inverts the shifted data. The chains are ordered by clock
leaf after the clock tree, and the layout flow writes each chain's order,
with its length, to ``build/pnr/scan_chains.txt``. The shift simulation
through all 16 chains passes on the routed netlist (``make checks``).

7. Macros
=========

The block holds 16 macros of the kit: eight ``fakeram_256x64`` (the map) and
eight ``fakeregfile_64x64`` (the drain buffer), along the north and south
edges with their pins facing the core. Their views are the kit's abstracts
with typical-only timing. Sign-off derates them by 10% at every corner, and
every path that touches them is an estimate. The GDS has no layout for
them, so a parent must replace them with real memories and time those paths
again.

8. Open items
=============

The items open at this release are given in the following list, each with
its figure from run 25. ``signoff/pending`` and the README list them too.

- Sign-off verdict: SIGNOFF FAIL on run 25, on two rows of
  ``signoff/pending`` that the hold ECO had made stale (removed in
  ``c940706``). Every timing item passed.
- Constraint audits on the routed netlist: the sign-off command's audit
  behind ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` runs past
  its 180-minute time-out. Its early run on the routed netlist passes
  ``sdc``, ``constrained`` and ``exceptions``, and the project's clock
  arrival check passes in both modes at SS, TT and FF (worst -13.4 ps
  against a bar of 56 ps).
- RC correlation at the endpoints: global-route arrival +58.1 ps from
  extraction on average, +89.3 ps at worst, 199 of the 200 worst endpoints
  beyond 25 ps.
- RC correlation per layer: M3 +5.4% against 5%, the other layers within
  4.0%.
- DRC: the command's own sample covers 116 of the die's 580
  windows, and markers in 15 rule classes that stock blocks break too are
  not judged.
- The SRAM macros are the kit's abstracts with typical-only timing and no
  layout.

9. Release 1.1 candidate
========================

The release 1.1 candidate is run 46, the layout of the mended RTL (layout
records 15 to 17), signed off by the command on every check but the
constraint audits in runs 47 and 49. Its ports, pin places, outline and supply pins
are those of release 1.0. What a parent sees differently is given in the
following table.

==========================  ==========================================================
Item                        Release 1.1 candidate
==========================  ==========================================================
Setup and hold              +23.1 ps at SS and +7.5 ps at FF in both modes (run 47)
Static drop                 VDD 1.77%, VSS 2.38% at sustained traffic, 126.9 mW (run 47)
Views                       rebuilt from run 46 and read back (``views readback:
                            passed``)
``SNP_DATA``                transferred with or after its ``RSP_I_DATA`` (interface
                            6.1)
Requests after a snoop      no ``RD_SHR``, ``RD_OWN`` or ``WR`` of a sector between a
                            snoop answered ``RSP_I_DATA`` and its ``SNP_DATA``
                            (interface 6.1)
``FENCE_DONE``              10 cycles after an idle ``FENCE``; up to two messages
                            per host channel may still wait in the port (interface
                            5.5)
Snoop back-pressure         at most 17 transferred snoops unanswered;
                            ``host_srsp_ready`` low does not lower
                            ``host_snp_ready`` by itself (interface 6.3)
L2 rule for ``INVAL``       no ``READ_OWN`` fill of the scope outstanding (interface
                            4.4, rule 7)
Protocol errors             each error of one cycle counts; masked codes raise no
                            event (register map 9.2)
``FLUSH`` and ``INVAL``     a walk's pass takes about 270 cycles whatever commands
                            or snoops wait (interface 5.4)
==========================  ==========================================================

The open items of section 8 stand for the candidate too, with the figures of
run 46: the RC correlation at the endpoints reads +58.7 ps on average and
+100.8 ps at worst, every layer meets 5% (worst M6 +2.3%), and DRC passed on
the command's own sample and five seeds, 370 of 580 windows together (run
48), with the markers of 16 stock rules not judged. No whole ``make signoff`` of it has been made.
