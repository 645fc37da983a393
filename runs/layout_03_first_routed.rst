=================================
Layout 03: first routed database
=================================

1. Run
======

The whole layout flow ran once from the depth-32 netlist (125,709 cells from
synthesis, 33,773 scan flops, 16 macros) to ``build/pnr/final.gds``, with
``make layout`` at 8 threads, in about six minutes. The RTL misses the
1,120 ps clock by about 300 ps in synthesis, so setup was expected to fail at
every stage. The run was judged by whether each stage ran and did what it is
meant to do. Sign-off then ran the layout and timing groups on the final DEF::

    signoff run signoff/jota_cpc.toml --only placement,macros,grid,routing,slack,clocks,electrical \
        -j 4 --out build/signoff/layout_try

2. Results by stage
===================

The table below gives setup at SS against each stage's margin, and hold at FF
after that stage's repair.

================ ========== ========== ========== =========== ==========
Stage            WNS (ps)   TNS (ns)   Margin     Hold (ps)   Verdict
================ ========== ========== ========== =========== ==========
Placement        -225.4     -378.1     -56        n/a         missed
Clock tree       -173.0     -367.0     -34        +5.3        missed
Global route     -163.9     -341.7     -20        +6.6        missed
Detailed route   -154.2     -263.4     0          +5.5        missed
Sign-off (func)  -142.5     n/a        0          met         fail
================ ========== ========== ========== =========== ==========

The worst paths are those that synthesis named, from the map's second read
stage into the transaction table::

    Startpoint: u_host_engine.sn3_valid$_DFF_P_
    Endpoint: u_drain.alloc_slot[0]$_SDFF_PP0_
    -154.2   slack (VIOLATED)
    Startpoint: u_map.g_bank[2].u_bank.read2_set[4]$_DFF_P_
    Endpoint: u_table.rstate_q[17]$_SDFF_PP0_
    -145.9   slack (VIOLATED)

The flow's extracted WNS was 11.7 ps worse than sign-off's, inside the 25 ps
that the specification allows between global-route and extracted delay.

3. Layout figures
=================

The table below gives the other figures of the final database.

=================================== ==================================
Figure                              Value
=================================== ==================================
Global route overflow               0 (usage 22.9%, M4 33.4%)
Router markers left                 0
Antenna violations                  0 (the kit's LEF has no rules)
Wiring faults                       0
Design area                         32,016 um2 (61% of the core)
Clock insertion at SS, core_clk     360 to 378 ps over 33,649 registers
Macro clocks after register mean    +59 to +74 ps at SS
Hold cells in all                   17,469
Hold cells at macro inputs          824, at 651 of 1,216 inputs
=================================== ==================================

Of the hold cells, 10,551 end at scan inputs, because the flow's SDC leaves
``scan_en`` free and neighbouring flops of a chain are wired Q to SI. About
1,950 chains start at input ports, whose minimum delay of 0 counts from the
mean register arrival with 5% derates on both clock paths and no common path
credit. The macro inputs took 824 cells, far below the five an input (6,080)
that the floorplan holds room for.

4. Sign-off
===========

Grid, placement, macros and electrical passed. Slack failed in three ways,
of which only the first is the design's own timing::

    fail setup/func/SS: -0.14248 ns (at least 0), u_host_engine.sn3_valid$_DFF_P_/QN
        to u_drain.alloc_slot[0]$_SDFF_PP0_/D; 3557 of 68800 endpoints miss
    fail setup/shift/SS: -2.4909 ns (at least 0), core_rst_n to
        u_reg_cdc.u_fabric_sync.sync_first[3]$_DFF_P_/D; 1 of 68798 endpoints miss
    fail hold/shift/SS: -0.041054 ns (at least 0), core_rst_n to
        u_core_reset.sync_first$_DFF_P_/D; 1 of 68792 endpoints miss

Mission-mode hold passed at every corner. The shift-mode misses come from the
shift constraints. They time ``core_rst_n`` at the tester's 3,000 ps against
the 1,120 ps bound between the two clocks, and keep a hold check on the reset
inputs, which mission mode drops. The layout flow uses the mission-mode
exceptions, so it repaired neither path.

5. Router markers
=================

The router ended with no marker by its own check, and its checker found none
again on the final database. Sign-off checks the DEF with the open router's
checker, strip by strip. Its first strip (x below 32.6 um, about a sixth of
the die) held 93 markers, and the open checker run bare on the same strip
held 298. Most are line-end rules on M2 to M4::

    45 violation type: Lef58EolKeepOut | M3
    14 violation type: Metal Spacing   | M1   (clock leaf nets, one net each)
    14 violation type: Metal Spacing   | M3
     6 violation type: Corner Spacing  | M3

On the same strip the router's own checker notes about 1,980 line ends and
710 cuts that a stricter reading of the rules would question. So the router
keeps a looser reading of the kit's LEF58 line-end rules than the sign-off
checker. No option of the router that changes this was found.
The other strips had not been checked when this record was written, and the
clock check was still running.

6. Not checked
==============

The GDS was not run through the decks, and the routed netlist was not proved
equal to the RTL. The congestion map is drawn from the viewer's own global
route of the placed DEF, not from the router's.
