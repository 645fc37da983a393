===================================================
Run 28: static drop of runs 23 and 25 compared
===================================================

1. Question
===========

Run 21's ``--only`` run read a static drop of 1.75% on VDD and 2.35% on VSS
on run 23's layout. The whole run 25 read 0.83% and 1.13% on run 25's
layout, which is run 23's with 54 hold delay cells added, on the same grid
and the same source points, with the worst place at the same drain SRAM
(``u_drain.g_bank[7]`` at 176.3, 15.2 um).

2. Runs
=======

Run 28 built run 23's layout again from commit ``05288f7`` and run 25's from
``f27c53f`` (which repeats run 25 exactly), and ran the command's ``ir``
check alone on each (``signoff run signoff/jota_cpc.toml --only ir -j 2``,
signoff 1.6d, each with its own ``--out``). The check pulled in the
workload simulation, the parasitics and the power step. The following table
gives the figures. Power is the IR solver's total, with the fixed 32 mW of
the SRAMs.

==============================  ==========  ============  ============  =======
Layout                          Power (mW)  VDD           VSS           Time
==============================  ==========  ============  ============  =======
Run 23, run 21 (recorded)       n/a         1.75%         2.35%         n/a
Run 23, run 28                  124.89      1.75%, 12.3   2.35%, 16.5   2415 s
Run 25, whole run (recorded)    91.53       0.83%, 5.83   1.13%, 7.88   n/a
Run 25, run 28                  91.53       0.83%, 5.83   1.13%, 7.88   2805 s
==============================  ==========  ============  ============  =======

Drops are given in percent of 0.7 V and in mV. The command gives the same
figures again for each layout, in an ``--only`` run as in a whole run.

3. Cause
========

Everything that the check reads is the same for the two layouts except the
cells' currents. The power grid sections of the two DEFs are identical, and
so are the layer resistances, the supply and the 120 VDD and 100 VSS source
points. The only added instances are the 54 delay cells (2.2 uW).

The currents come from the bench's ``workload`` run, which the power check
averaged over its whole length. Commit ``276cd18``, which is part of release
1.0, appended the fill-counter test to that run. It added 98,766 cycles of
READ-only traffic, which leaves the drain buffer's write side idle, and took
the run from 36,959 to 135,725 core cycles. The clocks of the worst SRAM's
gate fell from 1.615e9 to 4.40e8 toggles per second, by the ratio of the two
lengths (0.272). That SRAM's power fell from 6.01 to 2.82 mW (the fixed
1.5 mW and its Liberty power), the drain buffer's from 54.8 to 27.9 mW, and
the power within 40 um of the worst place from 12.45 to 5.90 mW (0.474).
The drops fell by the same ratio (VDD 0.474, VSS 0.478).

The design did not change. The figure of 93.8 mW that earlier records give
beside run 23's drop is run 19's sum over the power report's instances,
without the SRAMs' fixed 32 mW, so it cannot be compared with 91.53 mW.
Measured alike, run 23's workload gives 124.89 mW against 91.53 mW.

The command's ``report.json`` lists ``tb/jota_cpc_tb.sv`` among a check's
inputs, but not the bench files that it includes, so the input hashes of
the two runs looked equal although the workload had changed. This is
recorded as a tool observation.

4. Fix
======

The drop of a hand-off must hold at sustained traffic, so the power check
now takes activity from 1 to 41 us of the workload run (``power.from_ns``
and ``power.to_ns`` in ``signoff/jota_cpc.base.toml``, commit
``aaa2a08``), within the full-rate and over-depth windows. On run 25's
layout that window gives the figures of section 5.

The project's own grid estimate (``flow/grid_ir.tcl``), whose activity is
fixed, gave the same figures on both layouts: 2.27% on VDD and 2.33% on VSS
placed (121 mW at SS, activity 0.2), and 0.70% and 1.12% routed (130 mW).

5. Window
=========

Run 30 ran the check alone on run 25's layout with the window of commit
``aaa2a08`` (2658 s). The following table gives its figures beside the
whole-run average of the same layout.

==============================  ==========  ============  ============
Activity                        Power (mW)  VDD           VSS
==============================  ==========  ============  ============
Whole workload run (run 25)     91.53       0.83%, 5.83   1.13%, 7.88
1 to 41 us (run 30)             125         1.77%, 12.4   2.37%, 16.6
==============================  ==========  ============  ============

Both rails stay within 3%, with the worst place at the same drain SRAM.
The figures of release 1.0 in the README and the integration notes are
therefore those of a mostly READ-only average, and the sustained figure is
about twice as high.
