==================================================
Sign-off run 20: whole run of the landed commit
==================================================

1. Run
======

``make signoff`` ran on a clean checkout of commit ``23baaf7`` with an empty
``HOME``, two sign-off jobs at a time, recording its figures
(``--record``). The checkout started at 16:24 and the sign-off command at
16:36. The layout rebuilt runs 18 and 19 exactly: setup WNS +32.4, +2.8,
-9.6 and +31.3 ps at placement, clock tree, global route and detailed route
(margins -56, -23, -10 and 0 ps met), hold +11.0 ps at FF, 24,417.6 um2 of
cells and 8,336 hold cells (scan 1,535, port 512, macro 1,986, other 4,303).
The views were built and read back (``views readback: passed``).

The run was still going when this record was written at 21:14, 278 minutes
after the sign-off command started (the last check to end did so at 16,076 s).
The checks that had ended are listed in section 2, none of them failing. These
had not ended and are not judged by run 20: clocks, sdc, constrained,
exceptions, routing, goals, faults, record, levels.

Runs of the sign-off command with ``--only`` judged checks of the same
layout beside it, from the checkout of commit ``507337d`` (run 19), whose
routed database, GDS, netlist, constraints and configuration are the same as
run 20's: the files that differ between the two commits are documents, run
records, pictures and the project's own row in ``signoff/pending``. Sections
3, 4 and 7 give them. While the audit of the constraints ran in run 20, its
routing check had written its first tile's script at 16:45 and run no tile.

Each check's time in section 2 is the run's elapsed time when the check
ended, as the command prints it. The ``--only`` runs give each check's own
time. The machine's used memory peaked at 45.3 GB, at 19:30, while run 20
shared the machine with the ``--only`` runs, DRC runs of other seeds and the
project's own checks. A DRC run of seed 4 was stopped then to keep memory
free, started again at 20:02, and stopped at 20:23 for want of time.

2. Verdict lines of run 20
==========================

::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  size         2 of 2 items passed, 86 s
    PASS  design       14 of 14 items passed, 118 s
    PASS  structure    7 of 7 items passed, 143 s
            note: unread inputs that are listed: 2
    N/A   antenna      the kit has no antenna rules
    PASS  equiv        6 of 6 items passed, 834 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  lvs          7 of 7 items passed, 1053 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  placement    4 of 4 items passed, 2381 s
    PASS  rtl          7 of 7 items passed, 2533 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 5 of 105350 compare points rest on 20000 random cycles (u_table.req_count[0], u_table.req_count[1], u_table.req_cou...
    PASS  crossings    6 of 6 items passed, 3990 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  grid         7 of 7 items passed, 4327 s
    PASS  coverage     3 of 3 items passed, 4799 s
            note: 5 points in constant functions, or in code that constants switch off, are not counted
    PASS  bench        16 of 16 items passed, 6005 s
    PASS  power        4 of 4 items passed, 6046 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are e...
    PASS  electrical   13 of 13 items passed, 7143 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 7148 s
    PASS  slack        36 of 36 items passed, 7160 s
            note: paths that touch fakeram_256x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 7160 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  ir           2 of 2 items passed, 7372 s
            note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 100 points of power.sources
    PASS  macros       11 of 11 items passed, 7442 s
    PASS  gatesim      24 of 24 items passed, 10360 s
    PASS  drc          3 of 3 items passed, 14598 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_64x64
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
            note: 152007 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 16076 s
            note: survivor 2 (all): rtl/cpc_host_engine.sv:951: 'match_req_hit && sn_phase == PHASE_MERGE' stuck at 0 as the condition of 'sn_early_act...
            note: survivor 11 (all): rtl/cpc_regs.sv:138: u_reg_cdc.access_done stuck at 0 in 'end else if (access_done) begin', in the logic of u_regs...
            note: survivor 16 (all): rtl/cpc_reset_sync.sv:28: bit 0 of a constant inverted in 'sync_rest <= 2'b00;', in the logic of u_core_reset.sync...
            note: survivor 19 (all): rtl/cpc_txn_table.sv:1218: the value after 'req_vector[e] = last_req_line == line1[m];' inverted in '|req_vector',...
            note: survivor 90 (control): rtl/cpc_reg_cdc.sv:311: bit 0 of 'count[4*n +: 4] + 4'd1' stuck at 1 in 'if (carry) begin', in the logic of u_...
            note: survivor 94 (control): rtl/cpc_regs.sv:135: 'access_done && access_error' stuck at 1 as the condition of 'if (access_done && access_e...
            note: survivor 101 (control): rtl/cpc_reg_cdc.sv:311: 'carry && full[n]' stuck at 1 as the condition of 'if (carry) begin', in the logic of...
            note: survivor 107 (control): rtl/cpc_host_engine.sv:312: '!recall_locked(r, s)' stuck at 1, in the logic of u_host_engine.evict_found

3. Checks judged beside the run
===============================

``signoff run --only routing,size,placement,bench,goals,faults,levels -j 3``
on the checkout of ``507337d`` (19:17 to 19:59) gave the following lines::

    PASS  size         2 of 2 items passed, 79 s
    PASS  bench        16 of 16 items passed, 236 s
    PASS  placement    4 of 4 items passed, 251 s
    PASS  routing      6 of 6 items passed, 2483 s
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
            note: the design's goal.claimed (6) is not judged; this run gives 6
    N/A   faults       no [[fault]] is listed for this run
    figures: bench_to_host_lines_per_kcycle=1000 bench_to_l2_lines_per_kcycle=1000
      bench_over_depth_to_host_lines_per_kcycle=914 bench_over_depth_to_l2_lines_per_kcycle=914
      bench_snoop_response_cycles=6 synth_cells=1.3249e+05 die_area_um2=55538 core_area_um2=54504
      cell_area_um2=24213 wire_length_um=1.3323e+06 die_aspect_ratio=1.4944

The routing check ran the router's checker on six strips of the die at two
tile sizes and left out the markers that follow its tiles' edges. Its items
``rules``, ``opens``, ``shorts``, ``inside``, ``top_layer`` and
``top_supply_layer`` passed, with 0 router violations, 1,332,301 um of signal
wire and 1,782,687 vias. The goals check evaluated both outline goals:
``die_area_um2`` 55,538 (at most 55,540) and ``die_aspect_ratio`` 1.4944
(1.49 to 1.51). No row in ``signoff/pending`` is needed for them.

4. SDC audits
=============

The ``clocks``, ``sdc``, ``constrained`` and ``exceptions`` checks rest on an
audit session of the routed netlist at SS, with its parasitics and
propagated clocks, which had started for mode ``func``; whether mode
``shift`` gets one of its own was not seen. The session traces the paths of
each of the block's 3,155 signal ports one port at a time, once before and
once after the exceptions. In run 20 the audit started at 18:35, two hours
into the run; at 20:02 it had traced 1,341 ports of its first pass, about
3.3 s a port. In the ``--only`` run of these four checks and the rest on run
19's checkout, the audit started at 17:22 and its first pass had reached
2,648 ports at 20:00. At that rate one audit takes about six hours, and the
whole run about eight, longer than a session can land within. A run of the
``clocks`` check alone (from 20:04) started the same audit after its timing
sessions, so that check has no shorter path; it was stopped at 20:59. These
four checks were therefore not judged on the routed layout in this session.

The same constraints passed the ``sdc`` (21 of 21 items), ``constrained``
(19 of 19) and ``exceptions`` (3 of 3) checks of the early run in CI on
commit ``23baaf7`` (``make ci``, on the placed netlist of the same flow, with
ideal clocks and no parasitics), in about ten minutes. ``clocks`` is not part
of the early run and has no stand-in.

5. Static drop
==============

The ``ir`` check reads the drop from the 120 VDD and 100 VSS feed points of
the configuration, on the mission workload::

    VDD: Worstcase IR drop: 1.23e-02 V, Percentage drop: 1.76 %
    VSS: Worstcase IR drop: 1.65e-02 V, Percentage drop: 2.36 %

Both worst points lie on ``u_drain.g_bank[7]``, the south-east drain
register file, as in run 19.

6. Worst paths
==============

The worst path of each report that the timing sessions of run 20 wrote is
given in the following table, slack in ps, from ``timing/MODE/CORNER``.

=====  ======  =====  ======  =============================================================
Mode   Corner  Check  Slack   Path
=====  ======  =====  ======  =============================================================
func   SS      setup  +33.5   ``u_table.take_owned_q[0]`` to ``u_drain.g_bank[6]`` (SRAM)
func   TT      setup  +187.7  ``l2_wd_be[61]`` (port) to ``u_l2_port.wd_be_full``
func   FF      setup  +267.6  ``l2_wd_be[42]`` (port) to ``u_l2_port.wd_be_full``
func   SS      hold   +28.3   ``u_table.last_req_same[1]`` to ``u_table.phase_q[31]``
func   TT      hold   +17.9   the same
func   FF      hold   +10.0   ``u_l2_port.g_wd_entry[0].entry_data[444]`` to
                              ``u_l2_port.g_rcd_entry[1].entry_data[399]``
shift  SS      setup  +436.3  ``u_reg_cdc.request_index[4]`` to ``u_reg_cdc.response_data[16]``
shift  TT      setup  +664.7  the same
shift  FF      setup  +787.5  the same
shift  SS      hold   +28.3   ``u_table.last_req_same[1]`` to ``u_table.phase_q[31]``
shift  TT      hold   +17.9   the same
shift  FF      hold   +10.0   ``u_l2_port.g_wd_entry[0].entry_data[444]`` to
                              ``u_l2_port.g_rcd_entry[1].entry_data[399]``
=====  ======  =====  ======  =============================================================

7. DRC windows
==============

The DRC check runs the kit's deck on a sample of 116 of the die's 580
windows. Run 20's sample passed (3 of 3 items; 152,007 markers in 14 rules
that stock blocks break too, which the check does not judge), and it is the
same sample as run 19's. Two runs of the DRC check alone
(``signoff run --only drc --seed N``) on the same GDS from run 19's
checkout passed too: seed 2 (116 windows, 150,286 such markers) and seed 3
(116 windows, 150,517 such markers in 16 rules). The three samples share 30
to 33 windows pairwise, so 265 of the 580 windows were checked by one run or
another, and 315 were not checked. The windows were matched by the place of
their via shapes in each window's GDS. A run of seed 4 was stopped after 10
windows, since at two minutes a window it could not end before landing; it
counts for nothing here.

8. Own checks
=============

``make checks`` ran on run 20's build beside the sign-off command (19:18 to
19:29), since ``make signoff`` runs it only after the command ends. Every own
check passed except the endpoint RC correlation, which is listed in
``signoff/pending``:

- equivalence of the routed netlist with the RTL: EQUIVALENT (scan enable
  held at 0),
- scan shift: 16 chains (15 of 2,264 or 2,265 flops on ``core_clk``, one of
  127 on ``fabric_clk``), 0 mismatches,
- X after reset: 18 control outputs known, on the RTL and on the netlist,
- SLVT share 0.00% (RVT 141,195, LVT 11,783 cells),
- utilization at first placement 56.62% (target 56% within 1 point),
- stage margins: +32.4, +2.8, -9.6 and +31.3 ps against -56, -23, -10 and
  0 ps, met,
- clock tree at SS: ``core_clk`` 318.7 to 418.6 ps, skew 99.9 ps;
  ``fabric_clk`` skew 1.3 ps,
- RC correlation per layer: within 3.8% (M3 -3.8%, M4 +3.8%), met,
- RC correlation at the endpoints: +77.6 ps mean, +102.9 ps worst, 200 of
  200 beyond 25 ps, missed.
