===============================================
Layout 12: hold ECO of port paths after routing
===============================================

1. Cause
========

Sign-off's slack check on run 23 (run 21's ``--only`` run) missed hold at
FF by 2.5 ps on one input path, ``host_rxd_data[51]`` to
``u_host_port.rxd_data[51]``, in both modes. The flow's own FF hold on the
same database read +10.4 ps. The next four sign-off paths were also port
paths, all into ``u_l2_port.g_wd_entry[4]``, at +3.6 to +4.9 ps.

The port budgets of both modes count from a register's clock pin
(``-reference_pin``), so the input's launch time is that pin's clock
latency. The flow times hold with both corners loaded in one session. The
following table gives the worst path, timed on run 23's routed database and
extraction in three ways.

=================================  ==========  ==========  ==========
Figure (ps)                        SS and FF   FF alone    Sign-off
=================================  ==========  ==========  ==========
Launch, at the reference pin       177.7       172.2       183.6
Capture, at the register's clock   200.2       200.2       213.8
Input cell delay                   34.1        34.1        30.2
Hold slack at FF                   +10.4       +4.9        -2.5
=================================  ==========  ==========  ==========

With the slow corner loaded beside it, the reference pin's latency at FF
comes out 5.5 ps late, which hides 5.5 ps of hold on every port path. The
remaining 7.4 ps lie between the flow's extraction and sign-off's, on the
capture clock's gated branch and the input cell, and vary by path (1.6 ps
on ``l2_wd_data[163]``).

2. Fix
======

The stage ``10_hold_eco`` runs between detailed routing and finish. It opens
the routed database with the FF corner alone and its extraction, and puts
one delay cell (``HB1xp67``) ahead of the register of each port path under
12.5 ps of hold, which covers the 7.4 ps seen between this session and
sign-off with 5 ps to spare. Existing cells are locked while the new ones
are legalized. Only the changed nets are routed again, and the stage fails
on a router violation or on a port path still under the target after a new
extraction. These paths have more than 500 ps of setup slack at SS, and
the finish stage times setup at SS again.

3. Run 24
=========

Run 24 applied the stage to run 23's databases in a clone of commit
``ad6a61d`` with ``make layout views`` at four threads. The stage took 37
seconds. The figures are given in the following table.

=====================================  ===========  ===========
Figure                                 Run 23       Run 24
=====================================  ===========  ===========
Port paths under 12.5 ps, FF alone     54           0
Worst port path, FF alone (ps)         +4.9         +12.5
``host_rxd_data[51]``, FF alone (ps)   +4.9         over +25
Hold WNS at FF, flow (ps)              +10.4        +10.8
Setup WNS at SS, flow (ps)             +23.6        +23.6
Hold cells                             7,164        7,218
Cell area (um2)                        24,249.8     24,253.0
Router violations, wiring faults       0, 0         0, 0
=====================================  ===========  ===========

The 54 paths start at ``l2_wd_data`` (41), ``l2_wd_be`` (9),
``host_rxd_data`` (3) and ``l2_fill_credit`` (1). The new cells sit behind
the ports' input buffers, so the hold report counts them as other, not as
port cells (3,778 other on run 24). The flow's worst hold at FF is now a
scan hop (+10.8 ps).

4. Not checked here
===================

Sign-off did not judge run 24. The whole run of the commit that carries
the stage is run 25 (``runs/signoff_run25.rst``), whose layout is the same
as run 24's. Hold repair in the earlier stages still runs with both corners
loaded, so it keeps the 5.5 ps of optimism on port paths, and the ECO stage
makes up for it after routing.
