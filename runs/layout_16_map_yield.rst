===============================================
Layout 16: replayed commands yield the map bank
===============================================

1. Change
=========

A command that must wait is replayed, and the command pipeline read its bank
again in three cycles of four. The bank served the pipeline ahead of the
bank walkers, so a bank read by waiting commands gave its walker one cycle in
four and a pass of the walker took about 1,040 cycles instead of 260. An
``INVAL`` of an empty scope with three ``READ`` commands of its bank behind
it completed 1,037 cycles after its transfer, and a ``FLUSH`` with a second
``FLUSH`` waiting behind a slow ``READ`` completed after 796, against 270
alone.

Commit ``a996108`` makes the pipeline's reads yield while it replays, for
every reason to wait: the bank ranks a yielding read after the grant writer
and the bank walkers. A yielding read that has been refused for 15 cycles
takes its normal place, so a wait that ends during a pass costs at most 15
more cycles and no wait can starve (specification, sections 3.3, 6 and 8).
The same commit restates an assertion of the transaction table that fired
when the home snooped an open sector again, which interface 3.4 allows. The
logic added is a 4-bit counter and the yield terms of four bank arbiters.

The bench tests of both faults fail on the RTL before ``a996108`` and pass
after it (verification plan, section 3). On the mended RTL the two walks
complete after 285 and 286 cycles. The workload run's throughput did not
move (1,000, 1,000, 914 and 914 sectors per kcycle).

2. Results
==========

Run 41 is ``make layout THREADS=8`` on commit ``a996108``. Its figures are
given in the following table beside run 37 (layout record 15), the layout
of the RTL before the mend. Utilization at the start is the floorplan
check's, and at first placement the utilization check's.

===================================  ==============  ==============
Figure                               Run 37          Run 41
===================================  ==============  ==============
Synthesized cells                    134,718         133,323
Scan area (um2)                      22,553.9        22,463.1
Utilization at start                 56.3%           56.1%
Utilization at first placement       56.84%          56.69%
Placed WNS (ps), margin +26          +53.9           +49.5
Tree WNS (ps), margin -23            +3.5            +2.1
Global route WNS (ps), margin -10    +13.4           +13.4
Detailed route WNS (ps)              +34.5           +18.4
Hold at FF (ps)                      +9.3            +8.7
Port-hold delay cells                2               11
Hold ECO delay cells                 0               1
Hold cells: scan                     2,032           1,370
Hold cells: port                     901             450
Hold cells: macro                    1,290           1,241
Hold cells: other                    3,150           3,761
Cell area (um2)                      24,463.4        24,324.8
Overflow, router violations          0, 0            0, 0
===================================  ==============  ==============

Every stage margin was met and the route closed with no overflow and no
router violation::

    placed timing at ss: WNS 49.5 ps, TNS 0.0 ps, margin 26.0 ps met
    tree timing at ss: WNS 2.1 ps, TNS 0.0 ps, margin -23.0 ps met
    global route timing at ss: WNS 13.4 ps, TNS 0.0 ps, margin -10.0 ps met
    detailed route: 0 router rule violations, 0 antenna violations
    final timing: WNS 18.4 ps, TNS 0.0 ps at ss, hold WNS 8.7 ps at ff, cells 24324.8 um2

Synthesis of the mended RTL gave 1,395 fewer cells than run 37's. The added
logic is a few dozen cells, so the difference comes from synthesis choices
elsewhere, and the detailed-route slack moved with it from +34.5 ps to
+18.4 ps. The worst path is still met with the margins of specification
12.3.

3. Own checks
=============

``make -k checks THREADS=4`` on run 41's build passed equivalence of the
routed netlist with the RTL, scan shift (16 chains, longest 2,270 flops), X
after reset on the RTL and the netlist, SLVT share, utilization, stage
margins, the clock tree figures, clock arrival at the port registers (worst
+15.8 ps against a bar of 56 ps) and the per-layer RC correlation. The
endpoint RC correlation failed as before::

    rc timing: arrival difference mean +66.9 ps, largest +117.2 ps at u_map.g_bank[2].u_bank.g_ram[1].u_ram.u_ram/addr_in[1]
    rc timing: ERROR: 200 of 200 endpoints differ from extraction by more than 25.0 ps

A clean clone of commit ``3cd0889``, whose layout inputs equal those of
``a996108``, rebuilt run 41 with ``make layout views views-readback
THREADS=8``: the synthesized netlist, DEF, GDS, routed netlist and SPEF are
byte for byte the same, and the views read back (``views readback:
passed``).

4. Not done
===========

The placed IR estimate of ``make place`` was not run on run 41's placement.
The sign-off of run 41 is the record of run 42.
