=====================================================
Sign-off run 25: whole run of Release 1.0
=====================================================

1. Run
======

``make signoff`` ran on a clean checkout of commit ``65f5f94`` with an empty
``HOME`` and eight layout threads, recording its figures (``--record``).
The checkout started at 02:50 and the sign-off command at 03:03. The command
ended at 08:22, 5 hours 19 minutes after it started, with the verdict
SIGNOFF FAIL. The project's own checks and the early run on the routed
netlist then ran as part of the same target (section 6).

The command ran four checks at a time (``SIGNOFF_JOBS``, commit
``f777879``) with ``patience`` 3. At two jobs, run 20's timing sessions ended
two hours in and the constraint audit started only then. The drc check's
own sample of 116 windows took about 90 minutes in run 21's ``--only`` run,
so a patience of 2 (120 minutes a tool) leaves it little room on a loaded
machine, and the audit cannot end within any patience that a session allows
(about six hours, ``signoff/pending``). Patience 3 therefore costs only the
wait for the audit's time-out.

A first attempt on commit ``f777879`` was stopped in its layout, after the
layout had rebuilt run 23 exactly, because the hold ECO stage (layout record
12) was ready and mends the one hold miss that run 23 left. Run 25 is the
commit that carries it.

The layout rebuilt run 24 exactly (the same DEF, netlist and GDS): setup
WNS +51.0, +2.5, +11.2 and +23.6 ps at placement, clock tree, global route
and detailed route (margins -56, -23, -10 and 0 ps met), 54 delay cells from
the hold ECO, hold +10.8 ps at FF, 24,253.0 um2 of cells and 7,218 hold
cells (scan 1,496, port 637, macro 1,307, other 3,778), overflow 0 and 0
router violations. The views were built and read back (``views readback:
passed``).

2. Verdict lines
================

The command's lines, in the order in which the checks ended, with the
elapsed time of the run at each end::

    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 80 s
    PASS  design       14 of 14 items passed, 103 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 165 s
            note: unread inputs that are listed: 2
    PASS  placement    4 of 4 items passed, 486 s
    PASS  equiv        6 of 6 items passed, 2077 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  coverage     3 of 3 items passed, 2164 s
            note: 5 points in constant functions, or in code that constants switch off, are not counted
    PASS  grid         7 of 7 items passed, 2224 s
    PASS  rtl          7 of 7 items passed, 2330 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 5 of 105350 compare points rest on 20000 random cycles (u_table.req_count[0], u_table.req_count[1], u_table.
    PASS  bench        16 of 16 items passed, 3217 s
    PASS  lvs          7 of 7 items passed, 3418 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  power        4 of 4 items passed, 5278 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR dro
    PASS  gatesim      24 of 24 items passed, 5536 s
    PASS  crossings    6 of 6 items passed, 5584 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  macros       11 of 11 items passed, 5765 s
    PASS  electrical   13 of 13 items passed, 6297 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 6307 s
    FAIL  slack        36 of 38 items passed, 6327 s
            fail pending/hold/func/FF: nothing fails under the pending row jota_cpc:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row jota_cpc:slack:hold/shift/FF: remove the row
            note: paths that touch fakeram_256x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 6327 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  drc          3 of 3 items passed, 7878 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_64x64
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
            note: 151508 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 8328 s
            note: survivor 11 (all): rtl/cpc_regs.sv:138: u_reg_cdc.access_done stuck at 0 in 'end else if (access_done) begin', in the logic of
            note: survivor 19 (all): rtl/cpc_txn_table.sv:1218: the value after 'req_vector[e] = last_req_line == line1[m];' inverted in '|req_v
            note: survivor 94 (control): rtl/cpc_regs.sv:135: 'access_done && access_error' stuck at 1 as the condition of 'if (access_done && a
            note: survivor 101 (control): rtl/cpc_reg_cdc.sv:314: 'carry && full[n]' stuck at 1 as the condition of 'if (carry) begin', in the l
    OPEN  sdc          0 of 1 items passed, 17128 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see /var/cache/jota_cpc/run25_build/si
    OPEN  exceptions   0 of 1 items passed, 17128 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see /var/cache/jota_cpc/run25_build/si
    OPEN  constrained  0 of 1 items passed, 17128 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see /var/cache/jota_cpc/run25_build/si
    OPEN  clocks       0 of 1 items passed, 17128 s
            error run: openroad had not finished after 180 minutes (patience = 3 triples every time-out); see /var/cache/jota_cpc/run25_build/si
    PASS  ir           2 of 2 items passed, 17363 s
            note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 100 points of power.sources
    PASS  routing      6 of 6 items passed, 19155 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
            note: the design's goal.claimed (6) is not judged; this run gives 6
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       15 figures were written to runs/signoff.csv, not compared
    figures: bench_to_host_lines_per_kcycle=1000 bench_to_l2_lines_per_kcycle=1000
      bench_over_depth_to_host_lines_per_kcycle=914 bench_over_depth_to_l2_lines_per_kcycle=914
      bench_snoop_response_cycles=6 synth_cells=1.3274e+05 die_area_um2=55538 core_area_um2=54504
      cell_area_um2=24048 wire_length_um=1.2804e+06 power_mw=91.526 period_ns=1.12
      setup_slack_ns=0.033816 hold_slack_ns=0.008063 die_aspect_ratio=1.4944
    SIGNOFF FAIL jota_cpc (not signed off): 23 passed; failed: slack; open: clocks, sdc, constrained,
      exceptions; not applicable: frozen, antenna, rebuilt, levels, faults, record

Notes are cut at 140 characters. The ``error run`` lines of ``sdc``,
``exceptions`` and ``constrained`` end with the reason of their
``signoff/pending`` row, and ``clocks`` shares the same audit. The
``figures`` line is folded. The command wrote 15 figures to
``runs/signoff.csv``, which is committed with this record.

3. Worst paths
==============

The worst setup and hold path of each mode and corner, from the command's
timing reports, are given in the following table.

=====  ======  =====  ==========  =========================================================
Mode   Corner  Check  Slack (ps)  Path
=====  ======  =====  ==========  =========================================================
func   SS      setup  +33.8       ``u_table.phase_q[135]`` to ``u_table.valid_q[4]``
func   SS      hold   +28.2       ``u_table.grant_candidate_index[4]`` to ``u_table.grant_candidate_valid``
func   TT      setup  +188.4      ``l2_wd_be[55]`` to ``u_l2_port.wd_be_full``
func   TT      hold   +17.3       ``u_table.grant_candidate_index[4]`` to ``u_table.grant_candidate_valid``
func   FF      setup  +269.4      ``l2_wd_be[55]`` to ``u_l2_port.wd_be_full``
func   FF      hold   +8.1        ``u_l2_port.g_wd_entry[1].entry_data[199]`` to ``g_wd_entry[6]`` (scan hop)
shift  SS      setup  +405.9      ``u_reg_cdc.request_index[4]`` to ``u_reg_cdc.response_data[17]``
shift  SS      hold   +28.2       ``u_table.grant_candidate_index[4]`` to ``u_table.grant_candidate_valid``
shift  TT      setup  +640.6      ``u_reg_cdc.request_index[4]`` to ``u_reg_cdc.response_data[17]``
shift  TT      hold   +17.3       ``u_table.grant_candidate_index[4]`` to ``u_table.grant_candidate_valid``
shift  FF      setup  +768.8      ``u_reg_cdc.request_index[4]`` to ``u_reg_cdc.response_data[17]``
shift  FF      hold   +8.1        ``u_l2_port.g_wd_entry[1].entry_data[199]`` to ``g_wd_entry[6]`` (scan hop)
=====  ======  =====  ==========  =========================================================

Every timing item of the slack check passed. Run 23 had missed hold at FF
by 2.5 ps on ``host_rxd_data[51]``, which now has over 25 ps in the flow's
FF session. The slack check still failed, on two items of its own: the rows
``jota_cpc:slack:hold/func/FF`` and ``jota_cpc:slack:hold/shift/FF`` of
``signoff/pending``, which listed that miss, named nothing that failed::

    FAIL  slack        36 of 38 items passed, 6327 s
            fail pending/hold/func/FF: nothing fails under the pending row jota_cpc:slack:hold/func/FF: remove the row
            fail pending/hold/shift/FF: nothing fails under the pending row jota_cpc:slack:hold/shift/FF: remove the row

The ECO commit should have taken those rows out. Commit ``c940706`` does,
and changes nothing else. The command's ``--only slack`` run with the list of
``c940706``, on the clone of run 24 whose DEF, netlist, GDS, database and
synthesized netlist are byte for byte those of run 25, passed from 04:53 to
05:50::

    PASS  slack        36 of 36 items passed, 3412 s
    figures: period_ns=1.12 setup_slack_ns=0.033816 hold_slack_ns=0.008063

The whole run's own verdict stays SIGNOFF FAIL. Without the two stale rows
the same run would have given SIGNOFF OPEN, with ``clocks``, ``sdc``,
``constrained`` and ``exceptions`` open on their ``tool:`` rows, but no
whole run of ``c940706`` has been made.

4. Static drop
==============

The static drop of each rail, from the ``ir`` check on the mission workload
at the power corner (TT), is given in the following table.

======  ===========================  ================================================
Rail    Drop (limit 3%)              Worst place
======  ===========================  ================================================
VDD     0.83% (5.83 mV)              ``u_drain.g_bank[7].u_ram.u_ram`` at (176.3, 15.2) um
VSS     1.13% (7.88 mV)              ``u_drain.g_bank[7].u_ram.u_ram`` at (176.3, 15.2) um
======  ===========================  ================================================

The power check read 91.53 mW on that workload (48.5 mW of it in the SRAMs,
at the specification's figures). Run 21's ``--only`` run on run 23 read
1.75% and 2.35% at 93.8 mW on the same grid. The cause of that difference
was not looked into, and run 25's figures are the ones given.

5. Check times and memory
=========================

Each verdict line gives the run's elapsed time when the check ended. The
checks ended within 2 hours 19 minutes (``mutants``, 8,328 s), except the
four audit checks, which waited out the 180-minute time-out of the audit
that started at 04:47 (17,128 s), ``ir``, whose VSS session was held back
for memory while the audits ran (17,363 s), and ``routing``, held back in
the same way until the audits ended and then run on 12 tiles from 07:52 to
08:22 (19,155 s).

The machine's available memory fell to 4 GB (43 of 47 GB used) from 05:12
to 05:30, while run 25 shared the machine with an ``--only slack`` run
(section 3) and three compiles of a bench build. Nothing was stopped for
memory. A DRC run of seed 2 on the same GDS was started at 05:57 and
stopped at 06:18 so that the held checks could start, and it checked no
window that is counted here.

6. Stand-ins and own checks on the same build
=============================================

The project's own checks and the command's early run on the routed netlist
ran on the clone of run 24 (the same build, byte for byte) from 06:23 to
06:58, beside run 25::

    clock tree: core_clk      33985      325.3      339.6      410.1     84.8    (SS)
    clock arrival: func ss core_clk worst ... difference -13.4 bar 56.0
    clock arrival: func ss, tt, ff and shift ss, tt, ff passed
    scan shift: 16 chains, longest 2265 flops, 0 mismatches
    slvt share: 0.00% SLVT, cap 25%
    utilization: 56.53%, target 56.0% within 1.0 points
    routed equivalence: proved equivalent to the RTL, scan held off
    rc layers: M3 +5.4% missed, the other layers within 4.0%
    rc timing: arrival difference mean +58.1 ps, largest +89.3 ps, 199 of 200 beyond 25.0 ps
    PASS  exceptions   3 of 3 items passed, 888 s
    PASS  constrained  19 of 19 items passed, 888 s
    PASS  sdc          21 of 21 items passed, 892 s

The two RC correlations fail as listed in ``signoff/pending``
(``rc_layers`` and ``rc_timing``). In that clone the stage margins check
failed on file dates only (``place_timing.txt is older than
7_place_timing.odb``), because its build was copied from run 23's. The same checks and
early run of run 25's own target started on run 25's build at 08:22, after
the command, and had not ended when this record was committed.

7. Not judged, and open
=======================

- The verdict is SIGNOFF FAIL, on the two stale rows of the slack check
  alone (section 3). No whole run of ``c940706`` has been made.
- ``clocks``, ``sdc``, ``constrained`` and ``exceptions``: open on their
  ``tool:`` rows, the audit past its time-out. The early run on the routed
  netlist and the clock arrival check stand in and pass.
- ``rc_timing`` (+58.1 ps mean, +89.3 ps worst, 199 of 200 beyond 25 ps) and
  ``rc_layers`` (M3 +5.4% against 5%): the project's own rows.
- DRC covers 116 of the die's 580 windows (the command's own sample), and
  151,508 markers in 15 rule classes that stock blocks break too are not
  judged. No other seed was run on this GDS.
- Mutants: 28 of 30 and 18 of 20, survivors 11, 19, 94 and 101. The bench of
  ``f8766e9``, after the release, catches 19 in CI (verification plan,
  section 7).
