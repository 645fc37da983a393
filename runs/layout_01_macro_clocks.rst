====================================
Layout 01: macro clocks and the tree
====================================

1. Run
======

The clock tree stage was run three times on one placed database of the
depth-32 netlist (125,709 cells from synthesis, 33,773 scan flops, 16 macros),
with ``constraints/flow.sdc``, both corners loaded and 8 threads. Each run
took the 24 macro clock pins off their clock gates before the tree and put
them back after it. Setup was far from met in every run, because the RTL
misses the 1,120 ps clock by about 300 ps, so the runs were judged by the
macro clock arrival and the hold repair.

2. Cause
========

In the first run the gates stayed where global placement had put them, near
their enable logic, and kept the single-drive ``ICGx1`` from synthesis. Each
drove a long wire into a 25 fF macro clock pin. The macro clocks arrived up
to 278 ps after the registers at SS, and hold at a map input failed by 90 ps
at FF::

    250.8 ^ clkbuf_leaf_270_core_clk/Y (BUFx8_ASAP7_75t_L)
    330.5 ^ u_map.g_bank[0].u_bank.g_ram[1].u_ram.u_clock_gate.u_icg/GCLK (ICGx1_ASAP7_75t_R)
    362.0 ^ u_map.g_bank[0].u_bank.g_ram[1].u_ram.u_ram/clk (fakeram_256x64)
    -90.4   slack (VIOLATED)

The same run also hung 16 of the gates on the nearest leaf of any branch,
which put two drain macros behind the host port's clock gate. The
equivalence check would have caught it, but the leaf search was wrong.

The tree builder takes a gate with no loads as a sink and balances its clock
input with the register clock pins, on a leaf net of its own. The second run
kept the gates there, placed each beside its macro pin and searched leaves
only below the gate's own net through tree cells of even inversion. The
``ICGx1`` then drove the pin with a 290 ps edge and 205 ps of delay at SS.

3. Fix
======

Each macro's gate is now swapped for ``ICGx4_ASAP7_75t_L`` and placed just
outside the halo beside its clock pin before the tree. The table below gives
the three runs.

====================================== ========= ========= =========
Figure                                 Run 1     Run 2     Run 3
====================================== ========= ========= =========
Macro clock after register mean (ps)   +211..278 +192..205 +59..74
Macro clock pin slew at SS (ps)        n/a       290       63
Hold cells in the design               25,515    24,466    16,447
Hold cells at macro inputs             1,783     1,465     391
Macro inputs padded (of 1,216)         988       986       391
Setup WNS at SS after the tree (ps)    -174.1    -178.7    -183.9
Hold WNS at FF after repair (ps)       +5.3      +4.4      +5.7
====================================== ========= ========= =========

4. Open
=======

The macro clocks still arrive about 65 ps after the register mean, the delay
of the gate itself, which hold at the macro inputs pays for. Hanging each
gate one tree level higher would cancel most of it and was not tried. The
hold cells that remain are mostly on scan shift paths and input ports, see
the record of the first routed run.
