==================================================
Sign-off run 19: whole run of run 18's layout
==================================================

1. Run
======

``make signoff`` ran on a clean checkout of commit ``507337d`` with an empty
``HOME``, two sign-off jobs at a time, recording its figures
(``--record``). It rebuilt the layout of run 18 exactly (the same routed
netlist and DEF: WNS +31.3 ps at SS, hold +11.0 ps at FF, 8,336 hold cells),
built the views, and read them back (``views readback: passed``, the models
within 1.0 ps of the block port by port at SS and FF). The sign-off command
started 18 minutes after the checkout, at 12:59.

The run was still going when this record was written at 15:54, after 180
minutes of sign-off. The checks that had ended are listed below. These had not
ended and are not judged for this layout: drc, mutants, clocks, sdc,
constrained, exceptions, routing, goals, faults, record, levels.

The machine's memory use peaked at 28.6 GB while the run shared the machine
with a DRC run of another seed and a CI run. Each check's time below is the
run's elapsed time when the check ended, as the command prints it.

2. Verdict lines
================

::

    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 97 s
    PASS  design       14 of 14 items passed, 128 s
    PASS  structure    7 of 7 items passed, 173 s
            note: unread inputs that are listed: 2
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 2838 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  crossings    6 of 6 items passed, 2912 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  lvs          7 of 7 items passed, 3049 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  grid         7 of 7 items passed, 3398 s
    PASS  rtl          7 of 7 items passed, 4213 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 5 of 105350 compare points rest on 20000 random cycles (u_table.req_count[0], u_table.req_count[1], u_table.req_cou...
    PASS  bench        16 of 16 items passed, 4260 s
    PASS  placement    4 of 4 items passed, 4276 s
    PASS  coverage     3 of 3 items passed, 4368 s
            note: 5 points in constant functions, or in code that constants switch off, are not counted
    PASS  power        4 of 4 items passed, 5181 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are e...
    PASS  ir           2 of 2 items passed, 6128 s
            note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 100 points of power.sources
    PASS  macros       11 of 11 items passed, 7172 s
    PASS  electrical   13 of 13 items passed, 8267 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 8273 s
    PASS  slack        36 of 36 items passed, 8287 s
            note: paths that touch fakeram_256x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 8287 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  gatesim      24 of 24 items passed, 10847 s

3. Static drop
==============

The ``ir`` check reads the drop from the 120 VDD and 100 VSS feed points of
the configuration, on the mission workload::

    VDD: Worstcase IR drop: 1.23e-02 V, Percentage drop: 1.76 %
    VSS: Worstcase IR drop: 1.65e-02 V, Percentage drop: 2.36 %

Both worst points lie on ``u_drain.g_bank[7]`` at (176.3, 15.2) um, the
south-east drain register file. Run 13 read 1.60% and 2.14% there.

4. Worst paths
==============

The worst path of each report that the timing sessions of the sign-off
command had written at landing is given in the following table, slack in
ps. The shift mode at FF had not been written.

=====  ======  =====  ======  =============================================================
Mode   Corner  Check  Slack   Path
=====  ======  =====  ======  =============================================================
func   SS      setup  +33.5   ``u_table.take_owned_q[0]`` to ``u_drain.g_bank[6]`` (SRAM)
func   TT      setup  +187.7  ``l2_wd_be[61]`` (port) to ``u_l2_port.wd_be_full``
func   FF      setup  +267.6  ``l2_wd_be[42]`` (port) to ``u_l2_port.wd_be_full``
func   SS      hold   +28.3   ``u_table.last_req_same[1]`` to ``u_table.phase_q[31]``
func   TT      hold   +17.9   ``u_table.last_req_same[1]`` to ``u_table.phase_q[31]``
func   FF      hold   +10.0   ``u_l2_port.g_wd_entry[0].entry_data[444]`` to
                              ``u_l2_port.g_rcd_entry[1].entry_data[399]``
shift  SS      setup  +436.3  ``u_reg_cdc.request_index[4]`` to ``u_reg_cdc.response_data[16]``
shift  TT      setup  +664.7  the same
shift  SS      hold   +28.3   ``u_table.last_req_same[1]`` to ``u_table.phase_q[31]``
shift  TT      hold   +17.9   the same
=====  ======  =====  ======  =============================================================

5. DRC windows
==============

The DRC check runs the kit's deck on a sample of 116 of the die's 580
windows. A second DRC run with ``--seed 2`` (``signoff run --only drc``) on
run 18's GDS, which run 19 repeats exactly, passed its 116 windows
(3 of 3 items, 150,286 markers in 14 rules that stock blocks break too and
that the check does not judge). The two samples share 33 windows, so 199 of
the 580 windows were checked by one run or the other, and 381 were not
checked. The windows were matched by the place of their via shapes in each
window's GDS.

6. Own checks
=============

The project's own checks ran on run 18, whose layout run 19 repeats. They pass
for the routed netlist's equivalence, scan shift through all 16 chains, X
after reset on the RTL and the netlist, SLVT share (0%), utilization at first
placement (56.62%), stage margins, clock tree figures, and the per-layer RC
correlation (within 3.8%). The endpoint RC correlation misses (+77.6 ps
mean, 200 of 200 beyond 25 ps) and is listed in ``signoff/pending``.
