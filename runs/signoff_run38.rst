=====================================================
Sign-off runs 38 and 39: the layout of the mended RTL
=====================================================

1. Runs
=======

Run 38 is the sign-off command on the build of run 37 (layout record 15),
the layout of commit ``9e200d0``, with an empty ``HOME``, eight jobs and
every check except ``clocks``, ``sdc``, ``constrained`` and ``exceptions``,
whose constraint audit runs past the command's time-out (``tool:`` rows of
``signoff/pending``)::

    signoff run signoff/jota_cpc.toml -j 8 --only lock,frozen,size,design,antenna,structure,
        placement,equiv,coverage,grid,rtl,bench,lvs,power,gatesim,crossings,macros,electrical,
        parasitics,slack,corners,drc,mutants,ir,routing,levels,goals,faults,rebuilt

It started at 05:24 and ended 1 hour 5 minutes later, with a peak resident
size of 17.5 GB. Being an ``--only`` run, its verdict is SIGNOFF PARTIAL and
it is no sign-off, and it recorded no figures in ``runs/signoff.csv``.

Run 38's mutant draw left two survivors in the mended RTL, and commit
``66d5c37`` adds a test for each (verification plan, section 7). Run 39
repeats ``design``, ``bench``, ``coverage``, ``mutants``, ``gatesim`` and
``goals`` on that commit and the same build, in a clean clone of it.

A clean clone of commit ``74d2d74``, whose layout inputs equal those of
``9e200d0``, rebuilt run 37 with ``make layout views views-readback
THREADS=8``: the DEF, GDS and both netlists are byte for byte the same, and
the views read back. The project's own checks and the command's early run on
the routed netlist ran on that build (section 4).

2. Verdict lines
================

Run 38's lines, in the order in which the checks ended, with the elapsed time
of the run at each end::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 54 s
    PASS  design       14 of 14 items passed, 60 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 132 s
    PASS  bench        16 of 16 items passed, 267 s
    PASS  coverage     3 of 3 items passed, 324 s
    PASS  crossings    6 of 6 items passed, 410 s
    PASS  equiv        6 of 6 items passed, 433 s
    PASS  lvs          7 of 7 items passed, 1355 s
    PASS  rtl          7 of 7 items passed, 1454 s
    PASS  gatesim      24 of 24 items passed, 1568 s
    PASS  drc          3 of 3 items passed, 2211 s
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
            note: 153999 markers lie in 14 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 2332 s
            note: survivor 6 (all): rtl/jota_cpc.sv:1307: bit 1 of 'error_count + 3'(error_unmasked[source])' stuck at 0
            note: survivor 12 (all): rtl/cpc_regs.sv:138: u_reg_cdc.access_done stuck at 0
            note: survivor 28 (all): rtl/cpc_scope_walker.sv:790: u_walker.g_bank[3].ways[68] stuck at 0
            note: survivor 94 (control): rtl/cpc_regs.sv:135: 'access_done && access_error' stuck at 1
            note: survivor 97 (control): rtl/cpc_reg_cdc.sv:325: 'carry && full[n]' stuck at 1
    PASS  power        4 of 4 items passed, 2383 s
    PASS  grid         7 of 7 items passed, 2456 s
    PASS  placement    4 of 4 items passed, 2703 s
    PASS  electrical   13 of 13 items passed, 2850 s
    PASS  parasitics   3 of 3 items passed, 2854 s
    PASS  macros       11 of 11 items passed, 2858 s
    PASS  slack        36 of 36 items passed, 2862 s
    PASS  corners      11 of 11 items passed, 2862 s
    PASS  ir           2 of 2 items passed, 2873 s
    PASS  routing      6 of 6 items passed, 3866 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PARTIAL jota_cpc (not signed off): 24 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults; not run: clocks, sdc, constrained, exceptions, record

The survivor notes are cut after the mutant's place. Run 39's lines::

    PASS  design       14 of 14 items passed, 50 s
    PASS  bench        16 of 16 items passed, 228 s
    PASS  coverage     3 of 3 items passed, 237 s
    PASS  gatesim      24 of 24 items passed, 984 s
    PASS  mutants      2 of 2 items passed, 1042 s
            note: survivor 12 (all): rtl/cpc_regs.sv:138: u_reg_cdc.access_done stuck at 0
            note: survivor 94 (control): rtl/cpc_regs.sv:135: 'access_done && access_error' stuck at 1
            note: survivor 97 (control): rtl/cpc_reg_cdc.sv:325: 'carry && full[n]' stuck at 1
    ERROR goals        3 of 5 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
            error die_aspect_ratio: this run measured no figure die_height_um; ...
    SIGNOFF FAIL jota_cpc (not signed off): 5 passed; failed: goals; not run: ...

Run 39's ``goals`` failed on the two layout goals only, because the run left
out the ``size`` check that measures the die. That was a fault of the
selection, not of the design: run 38 judged all six goals on the same build
and passed them. The three bench goals passed in run 39 with the same
figures.

3. Figures
==========

The worst setup and hold slack of each mode and corner, from run 38's timing
reports, are given in the following table.

=====  ======  =====  ==========  =========================================================
Mode   Corner  Check  Slack (ps)  Path
=====  ======  =====  ==========  =========================================================
func   SS      setup  +36.6       ``u_table.take_hot_q[6]`` to ``u_drain.g_bank[3]`` SRAM
func   FF      hold   +7.5        ``u_map.g_bank[0].u_bank.read2_data[35]`` to
                                  ``u_map.g_bank[1].u_bank.queue_data[60]``
func   TT      setup  +185.1      ``l2_wd_be[19]`` to ``u_l2_port.wd_be_full``
func   TT      hold   +17.6       as at FF
shift  SS      setup  +443.4      ``u_reg_cdc.request_index[0]`` to
                                  ``u_reg_cdc.response_data[15]``
shift  FF      hold   +7.5        as in func mode
=====  ======  =====  ==========  =========================================================

The other figures of the two runs are given in the following table, beside
those of release 1.0 (run 25) and of run 29's ``--only`` runs.

=================================  ========================  ========================
Figure                             Runs 38 and 39            Earlier
=================================  ========================  ========================
Static drop, VDD and VSS           1.77%, 2.37% (16.6 mV)    1.77%, 2.37% (run 32)
Power at the workload's windows    126.5 mW, 74.4 mW in the  127 mW (run 32)
                                   SRAMs
DRC, the command's own sample      no marker outside the     none (run 25)
                                   stock rules, 116 of 580
                                   windows
Stock markers not judged           153,999 in 14 rules       151,508 in 15 rules
                                                             (run 25)
Line and branch coverage           99.34%, 97.86%            99.3%, 97.9% (CI)
Mutants, all and control logic     27 of 30, 18 of 20 (38);  29 of 30, 18 of 20 (CI)
                                   29 of 30, 18 of 20 (39)
Synthesized cells (sign-off)       134,702                   132,740 (run 25)
Placed cells, cell area            153,456, 24,258.9 um2     n/a
Wire length, vias                  1,322,199 um, 1,805,229   n/a
=================================  ========================  ========================

4. Own checks and stand-ins
===========================

On the clean clone's build of run 37, ``make -k checks THREADS=4`` gave
the following results.

=====================  ============================================================
Check                  Result
=====================  ============================================================
Routed equivalence     EQUIVALENT (the routed netlist against the RTL, scan held)
Scan shift             16 chains, 0 mismatches (2,269 to 2,270 flops on
                       ``core_clk``, 127 on ``fabric_clk``)
X after reset          pass on the RTL and the netlist, 18 control outputs
SLVT share             0.00% (RVT 141,475, LVT 11,981)
Utilization            56.84% at first placement, within 56% and 1 point
Stage margins          pass (+53.9, +3.5, +13.4, +34.5 ps)
Clock tree             ``core_clk`` 333.3 to 414.0 ps at SS, skew 80.7 ps;
                       ``fabric_clk`` 86.7 to 87.9 ps
RC per layer           pass, worst M5 +3.7%
RC at the endpoints    **fail**: mean +69.7 ps, worst +102.5 ps, 200 of 200
                       beyond 25 ps (listed in ``signoff/pending``)
Clock arrival          pass in both modes at SS, TT and FF, worst -13.2 ps
                       against a bar of 56 ps
=====================  ============================================================

The command's early run on the routed netlist (``make early-routed``)
passed ``sdc`` (21 of 21), ``constrained`` (19 of 19), ``exceptions`` (3 of
3) and ``placement`` (2 of 2). It and the clock arrival check stand in for
the four audits that were not run.

5. Not run, and open
====================

- The constraint audits of ``clocks``, ``sdc``, ``constrained`` and
  ``exceptions`` were not run on run 37, neither in a whole run nor alone
  with ``signoff/jota_cpc_audit.toml``. Their ``tool:`` rows stand as
  before.
- No whole ``make signoff`` of the release commit has been made, so no
  figure was recorded in ``runs/signoff.csv``.
- DRC judged the command's own sample of 116 windows. Seeds 2 to 6 on the
  same GDS followed as run 40, which brings the union to 374 of 580 windows.
- ``rc_timing`` fails as listed.
