=====================================================
Layout 17: replayed snoop lookups yield the map bank
=====================================================

1. Change
=========

A snoop that cannot be decided is replayed, and the lookup restarts from the
oldest snoop in the window, so the window's snoops read their banks again in
almost every cycle. The bank served the snoop lookup ahead of every other
requester, so a bank walker of a bank that four waiting snoops read got about
one cycle in four. A ``FLUSH`` of an empty scope with eight snoops of its
bank waiting for ``host_srsp_ready`` completed 1,038 cycles after its
transfer, against 270 alone.

Commit ``90ea9f5`` makes every lookup of a snoop after its first yield, for
every reason to wait: the bank ranks a yielding snoop read after queued
writes, the grant writer and the bank walkers. A snoop's first lookup keeps
its place ahead of them, so the 6-cycle response bound stands. A yielding
lookup refused for 15 cycles takes its normal place, as the command
pipeline's reads do (layout record 16), so no wait can starve
(specification, sections 3.3, 5 and 8). The grant writer and the bank walkers
never replay, so no other requester shares the cause. The added logic is a
3-bit count of looked-up snoops, a 4-bit refusal counter and one term in four
bank arbiters.

The same commit corrects the assertion that every answer tie names a recall
entry in use. It read the table's registered valid bits, while the match
port's stage 3 adds an entry taken in the previous cycle for the same line,
and the host engine may tie its answer to that entry. The assertion now reads
the merged view that every port sees.

The bench tests of both faults (commit ``64b56a2``) fail on the RTL before
``90ea9f5`` and pass after it (verification plan, section 3). On the mended
RTL the ``FLUSH`` completes 285 cycles after its transfer with eight snoops
waiting and 284 with three, against 270 alone, and the walk of layout
record 16 with three ``READ`` commands behind it still takes 285. The
workload run's throughput and the snoop response did not move (1,000,
1,000, 914 and 914 sectors per kcycle, 6 cycles).

2. Results
==========

Run 45 is ``make layout THREADS=8`` on commit ``90ea9f5``. Its placement
repair stopped at +24.4 ps and missed the placement margin of +26 ps by
1.6 ps, although every later stage met its margin and the route ended at
+52.0 ps. Placement repaired setup to zero slack and only then compared the
result with the margin, so whether the margin was met depended on where the
repair stopped.
Commit ``1e9fce6`` gives the repair the margin as its setup target
(``repair_timing -setup_margin``). Run 46 is the same command on that
commit. The figures are given in the following table beside run 41 (layout
record 16). Utilization at the start is the floorplan check's, and at first
placement the utilization check's.

===================================  ==============  ==============  ==============
Figure                               Run 41          Run 45          Run 46
===================================  ==============  ==============  ==============
Synthesized cells                    133,323         134,057         134,057
Scan area (um2)                      22,463.1        22,473.0        22,473.0
Utilization at start                 56.1%           56.1%           56.1%
Utilization at first placement       56.69%          not run         56.76%
Placed WNS (ps), margin +26          +49.5           +24.4 (missed)  +51.8
Tree WNS (ps), margin -23            +2.1            +0.5            +4.4
Global route WNS (ps), margin -10    +13.4           +35.8           +18.3
Detailed route WNS (ps)              +18.4           +52.0           +28.4
Hold at FF (ps)                      +8.7            +10.7           +10.3
Port-hold delay cells                11              8               1
Hold ECO delay cells                 1               0               1
Hold cells: scan                     1,370           1,991           1,968
Hold cells: port                     450             875             676
Hold cells: macro                    1,241           1,104           1,187
Hold cells: other                    3,761           3,545           3,228
Cell area (um2)                      24,324.8        24,582.4        24,488.1
Overflow, router violations          0, 0            0, 0            0, 0
===================================  ==============  ==============  ==============

Run 46 met every stage margin and closed the route with no overflow and no
router violation::

    placed timing at ss: WNS 51.8 ps, TNS 0.0 ps, margin 26.0 ps met
    tree timing at ss: WNS 4.4 ps, TNS 0.0 ps, margin -23.0 ps met
    global route timing at ss: WNS 18.3 ps, TNS 0.0 ps, margin -10.0 ps met
    detailed route: 0 router rule violations, 0 antenna violations
    detailed route timing at ss: WNS 28.4 ps, TNS 0.0 ps, margin 0.0 ps met
    final timing: WNS 28.4 ps, TNS 0.0 ps at ss, hold WNS 10.3 ps at ff, cells 24488.1 um2

The port-hold and hold-ECO stages both acted in run 46 (one delay cell
each), so neither became unused.

3. Own checks
=============

``make -k checks THREADS=4`` on run 46's build passed equivalence of the
routed netlist with the RTL, scan shift (16 chains, longest 2,271 flops), X
after reset on the RTL and the netlist, SLVT share, utilization (56.76%),
stage margins, the clock tree figures, clock arrival at the port registers
(worst -10.5 ps against a bar of 56 ps) and the per-layer RC correlation
(worst M6 +2.3%). The endpoint RC correlation failed as before::

    rc timing: arrival difference mean +58.7 ps, largest +100.8 ps at u_map.g_bank[2].u_bank.incoming_data[40]$_DFFE_PP_/D
    rc timing: ERROR: 198 of 200 endpoints differ from extraction by more than 25.0 ps

``make views views-readback THREADS=4`` on run 46's build wrote the block's
views and read them back against the routed database (``views readback:
passed``). A clean clone of commit ``3dc4673`` rebuilt run 46 with ``make
layout views views-readback THREADS=8``: the synthesized netlist, DEF, GDS,
routed netlist and SPEF are byte for byte the same, and the views read back
(``views readback: passed``).

4. Not done
===========

The own checks did not run on run 45, whose layout was replaced by run 46.
The placed IR estimate of ``make place`` was not run on run 46's placement.
The sign-off of run 46 is the record of run 47.
