==============================================
Layout 08: first whole sign-off run, IR and M6
==============================================

1. Run
======

Run 9 is the layout of the RTL that releases the L2's lines after an L2
reset (commit ``2dd59e0`` without its fence-epoch change), with the grid of
run 8. It was the first layout taken through a whole ``signoff run`` in one
invocation, at two jobs, with the layout read from its own build folder. Its
largest process took 11.6 GB. It was stopped after 2 h 20 min, once the
run of the fixed layout had started, with the timing audit of the SDC
(single-threaded), the mutants and the routing check still running. The
checks that ended are given in the following table.

====================  =======  ==================================================
Check                 Verdict  Figure or finding
====================  =======  ==================================================
size, structure       pass
design, bench, rtl    pass     15 bench items, 7 RTL items
equiv, gatesim        pass     22 gate-level items
crossings, coverage   pass     lines 98.8%, branches 97.2%
placement, macros     pass
lvs                   pass     metal and vias traced to cell pins
grid, power           pass     119 to 120 mW on the workload
electrical, slack     pass     36 of 36 timing items, 13 of 13 electrical
ir                    fail     VDD 7.29%, VSS 6.39%, at the east drain macros
drc                   fail     M6.W.2 (M6 taller than 640 nm), 4 markers
====================  =======  ==================================================

2. Static IR drop
=================

The check read::

    fail drop/VDD: 7.2914 % (at most 3), 51 mV at u_drain.g_bank[3].u_ram.u_ram (176.106, 272.592)
    fail drop/VSS: 6.394 % (at most 3), 44.8 mV at u_drain.g_bank[2].u_ram.u_ram (167.746, 272.592)

The flow's own estimate had read 2.16% and 2.30%, because it fed every M9
strap and the kit's technology LEF gives no resistance. The drop map showed
the mesh itself, not only the macros, at fault: about 15 mV in the west half
and 30 to 50 mV east of the last column of VDD bumps, with the drain macros
on top of it. The M8 and M9 straps were 1.6 um wide at a pitch of 21.6 um, so
each rail's mesh had about 5.4 ohm a square across the die.

The estimate now takes the kit's layer and via resistances and feeds the
grid at the sign-off configuration's points. Each bump feeds its strap at
five points over its 16 um pad, as a bump's pad does through the parent's
vias, where one point stood for it before. M8 and M9 take the layers' widest
wire, 2.0 um. The table below gives sign-off's figures for each grid.

==========  ============================  ========  ========  ================
Run         M8 and M9 straps              VDD (%)   VSS (%)   Worst place
==========  ============================  ========  ========  ================
9           1.6 um at 21.6 um, one point  7.29      6.39      north-east drains
11          2.0 um at 10.8 um, pads       2.28      3.14      south-east drains
12          2.0 um at 7.2 um, pads        1.41      1.92      south-east drains
13          as 12, four cut rows          1.60      2.14      south-east drains
==========  ============================  ========  ========  ================

3. M6 height at the macro stacks
================================

The kit's deck, on the 116 windows that sign-off draws, found four markers
of one rule that stock blocks do not break::

    fail rule/M6.W.2: 4 of 'Max. vertical width of M6 : 640nm' at (97.89, 3.08) ...

They lie on the macro grid's via stacks from M5 to M8, whose M6 pads take the
full height of the M8 strap. The run 12 grid, with 2.0 um straps, had 2,223
such pads taller than 640 nm. The stacks now keep four rows of cuts, which
leaves every M6 shape of the grid at 288 nm or less (run 13), for a little
more drop at the macros.

4. Layouts
==========

The layouts after the fixes are given in the following table. Setup is the
flow's figure at SS after detailed routing with extraction, and hold at FF.

=====  ===================================  =========  =========  ===========
Run    Change                               WNS (ps)   Hold (ps)  Hold cells
=====  ===================================  =========  =========  ===========
9      RTL of the L2 reset                  +20.7      +5.8       21,764
10     Fence epoch fix, frozen outline      +38.3      +5.7       18,019
11     M8 and M9 at 2.0 um and 10.8 um      +27.0      +6.8       20,139
12     M8 and M9 at 7.2 um                  +48.0      +5.3       19,672
13     Four rows of cuts in macro stacks    +29.9      +6.8       18,632
=====  ===================================  =========  =========  ===========

Run 13 is commit ``e5a9db7``. A clean checkout of commit ``3741bae`` rebuilt
it exactly through ``make signoff``. Global route overflow stayed 0 and the
router's own checker left no marker in every run.
