==================================
Layout 05: RTL timing closed
==================================

1. Run
======

The RTL of commit ``7f2ce90`` (timing closure in the table, map, engines,
walker, ports and register crossing) was synthesized at depth 32 and taken
through the whole layout flow with ``make layout`` at 8 threads, into
``build/pnr_r2`` (run 6 of the table). Synthesis gave 131,059 cells, 33,858 of them flops, and a
worst ideal-clock slack of -66 ps against -407 ps before the change. Placement
to GDS took under five minutes.

2. Results by stage
===================

The table below gives setup at SS against each stage's margin and hold at FF.

================ ========== ========== ========== =========== ==========
Stage            WNS (ps)   TNS (ns)   Margin     Hold (ps)   Verdict
================ ========== ========== ========== =========== ==========
Placement        +32.0      0.0        -56        n/a         met
Clock tree       +2.0       0.0        -34        +4.7        met
Global route     +31.9      0.0        -20        -1.4        met
Detailed route   +52.7      0.0        0          +5.6        met
================ ========== ========== ========== =========== ==========

Before the change the same flow gave -225.4 ps after placement and -154.2 ps
after detailed routing (run 4). The worst paths had run from the map's second
read stage through the tag compare into the table's recall allocation in one
cycle. The allocation is now registered and merged in the next cycle, the map
merges queued writes as the read is registered, and the late inputs of every
next-state block only select between values formed ahead.

3. Layout figures
=================

The table below gives the other figures of the run.

=================================== ==================================
Figure                              Value
=================================== ==================================
Core                                189.59 x 284.31 um
Utilization at first placement      56.0% (floorplan), 56.9% placed
Global route overflow               0 (usage 23.4%)
Router markers, own checker         0
core_clk insertion at SS            400.3 to 408.8 ps over 33,726 flops
fabric_clk insertion at SS          91.8 to 92.8 ps over 132 flops
Hold cells                          17,779, of them 1,105 at 984 of the
                                    1,216 macro inputs
Standard-cell area after routing    24,826 um2
Static IR drop estimate, placed     VDD 2.53%, VSS 2.36%
=================================== ==================================

4. Not checked here
===================

The sign-off command's routing checker had found markers that the router's own
checker does not report (run 4). That, the decks, and sign-off timing on this
layout are taken up in the following records.
