=================================================
Layout 13: hold of port paths at the fast corner
=================================================

1. Cause
========

Layout record 12 found that the flow's hold repair, which runs with the SS
and FF corners loaded in one session, read hold on port paths several ps
away from sign-off, which times one corner at a time. Run 25's layout was
built again in a clean clone of ``f27c53f`` (identical to run 25: stage WNS
+51.0, +2.5, +11.2 and +23.6 ps, 54 ECO cells), and every hold path at FF
under 60 ps was timed on its clock-tree database (placement estimates) in
three sessions. The following table gives the difference of the one-corner
session against the two-corner session of the flow.

==================  ========  ===============  ===================================
Paths               Count     Paths differing  FF alone against SS and FF (ps)
==================  ========  ===============  ===================================
From input ports    9,964     9,922            -7.0 (median), -7.0 to 0.0
To output ports     331       331              +8.7 on every path
Scan hops           34,065    0                0.0
Other               20,846    28               0.0 to -6.9
==================  ========  ===============  ===================================

Loading the corners in the order FF, SS gave the same figures as SS, FF, so
the effect does not follow the first corner. The port budgets' reference pin
is the register nearest the mean clock arrival. In the two-corner session it
was ``u_host_engine.go_q[2076]`` and in the FF session ``u_table.phase_q[10]``,
each within 0.01 ps of the mean at every corner loaded, so the choice of pin
is right. The difference lies in how the two-corner session times the launch
and capture of a port path at FF, and sign-off sees what the one-corner
session sees. Input paths were therefore repaired 7 ps short, and output
paths 8.7 ps beyond need.

2. Hold repair with the fast corner alone (run 26)
==================================================

Run 26 moved the whole hold repair into sessions with the FF corner alone,
after the tree and after global routing, with setup repaired in two-corner
sessions between them. It failed in two ways, as the following table gives.

============================================  ============  ============
Figure                                        Run 26a       Run 26b
============================================  ============  ============
Setup repair after the last hold repair       yes           no
Setup at SS, final global route (ps)          +17.1         -28.5
Hold at FF alone, global route (ps)           +10.7         +10.7
Hold at FF alone after routing (ps)           -3.1          -15.6
Port paths under 12.5 ps after routing        103           286
============================================  ============  ============

In run 26a the setup repair after hold resized 12,671 cells together, as
this router's setup repair does before detailed routing, and undid hold on
port paths. In run 26b, without it, the hold cells that the FF session put
on macro input paths (three or four ``HB1xp67`` in a row on the map RAM's
write data) broke setup at SS by 28.5 ps, since that session does not see
setup at SS.

3. Fix: port paths alone, after global routing (run 27)
=======================================================

Hold repair stays in the two-corner sessions, where it sees setup at SS. A
new stage, ``9_port_hold``, opens the globally routed database with the FF
corner alone and mends the port paths only. Timed at FF alone on run 25's
layout, one port path in twenty read 2.2 ps or more less hold after
detailed routing than at global route (median 3.5 ps more), and the ECO
stage after routing wants 12.5 ps, so the stage holds port paths to 15 ps.
Each input path under it gets one delay cell ahead of its register, with
every placed cell locked, for three rounds at most. Output paths under the
target would fail the stage. Its final global route is the one that
detailed routing follows.

The following table gives run 27 (the flow of commit ``92a5aa3`` before two
of its comments were reworded, at eight threads) against run 25.

=============================================  ============  ============
Figure                                         Run 25        Run 27
=============================================  ============  ============
Input paths under 15 ps, port-hold stage       n/a           234
Delay cells of the port-hold stage (rounds)    n/a           244 (234, 9, 1)
Port paths under 12.5 ps after the stage       n/a           0
Port paths under 12.5 ps after routing         54            7
Hold at FF alone before the ECO (ps)           +4.9          +6.3
Hold at FF alone after the ECO (ps)            +10.8         +6.3
Setup at SS after routing (ps)                 +23.6         +22.5
Hold cells                                     7,218         7,415
Cell area (um2)                                24,253.0      24,264.5
Router violations                              0             0
=============================================  ============  ============

The hold cells by class are given in the following table. The cells of the
port-hold and ECO stages sit behind the ports' input buffers, so they are
counted as other.

==========  ===========  ===========
Class       Run 25       Run 27
==========  ===========  ===========
Scan        1,496        1,496
Port        637          637
Macro       1,307        1,307
Other       3,778        3,975
==========  ===========  ===========

The 8.7 ps of pessimism on output paths cost no cell. No hold cell of
run 27 drives an output port, through other hold cells or alone, and every
output path has more than 20 ps of hold at FF alone, so there was nothing
to recover. The worst hold at FF alone after the ECO is now on a map RAM
input (``u_map.g_bank[3]`` write data, +6.3 ps), which the two-corner repair
times as sign-off does.

4. Not checked here
===================

Sign-off did not judge run 27. The layout of the release candidate adds the
estimate of layout record 14 and is judged there. Stage summaries of the
two-corner sessions no longer report hold, and the final summary takes hold
from the ECO stage's one-corner session.
