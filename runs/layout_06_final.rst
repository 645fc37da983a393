=====================================
Layout 06: routed design of ac06a17
=====================================

1. Run
======

The RTL of commit ``ac06a17`` (timing closure, and the fix that keeps a sector
granted after its line's ``RECALL`` left) was synthesized at depth 32 into
133,926 cells and taken through ``make layout`` at 8 threads into
``build/pnr``, then ``make place-picture grid-ir`` and ``make checks``. The
run from the netlist to GDS took under four minutes.

2. Results by stage
===================

The table below gives setup at SS against each stage's margin, and hold at
FF, as ``checks/stage_margins.tcl`` read them from the stage logs.

================ ========== ========== ========== =========== ==========
Stage            WNS (ps)   TNS (ns)   Margin     Hold (ps)   Verdict
================ ========== ========== ========== =========== ==========
Placement        +26.2      0.0        -56        n/a         met
Clock tree       +0.2       0.0        -34        +5.2        met
Global route     +14.5      0.0        -20        +0.4        met
Detailed route   +17.3      0.0        0          +3.0        met
================ ========== ========== ========== =========== ==========

3. Own checks
=============

The project's own checks gave the results in the following table.

=========================== ================================================
Check                       Result
=========================== ================================================
Scan shift                  Pass: 16 chains, longest 2,265 flops, chain 15
                            holds the 127 fabric flops, no mismatch
X after reset               Pass on the RTL and the synthesized netlist: 18
                            control outputs known, ports open at 327.6 ns
SLVT share                  0% of 161,085 cells (RVT 152,748, LVT 8,337)
Utilization                 56.0% at the floorplan, 56.7% placed
Stage margins               Met at every stage (table above)
Clock tree at SS            core_clk 307.9 to 394.7 ps, skew 86.8 ps, the
                            latest sinks being macro clock pins;
                            fabric_clk 80.7 to 82.4 ps
Static IR drop (estimate)   VDD 1.93%, VSS 2.30%, sources on the M9 straps
RC correlation, layers      Fails: 4 layers beyond 5%
RC correlation, endpoints   Fails: global-route arrival +73.0 ps above
                            extraction on average, +118.6 ps at worst
=========================== ================================================

The endpoint correlation misses because the extraction adds no via
resistance (the technology LEF states none), while the global-route estimate
takes the kit's via values. The correlation is recorded, not yet mended.

4. Other figures
================

Global route overflow is 0 (usage 22.9%). The router's own checker leaves no
marker. Hold repair left 15,428 hold cells, 937 of them at 906 of the 1,216
macro inputs, inside the outline's room for five a macro input. Sign-off's
size, structure and crossings checks pass on this layout. Sign-off's timing
groups were still running when this record was written, and the decks and a
whole sign-off run were not run.
