========================================================
Sign-off runs 42 and 43: the layout with the map's yield
========================================================

1. Runs
=======

Run 42 is the sign-off command on the build of run 41 (layout record 16),
the layout of commit ``a996108``, with an empty ``HOME``, eight jobs and
every check except ``clocks``, ``sdc``, ``constrained`` and ``exceptions``,
whose constraint audit runs past the command's time-out (``tool:`` rows of
``signoff/pending``)::

    signoff run signoff/jota_cpc.toml -j 8 --only lock,frozen,size,design,antenna,structure,
        placement,equiv,coverage,grid,rtl,bench,lvs,power,gatesim,crossings,macros,electrical,
        parasitics,slack,corners,drc,mutants,ir,routing,levels,goals,faults,rebuilt

It started at 20:13 and ended 1 hour 43 minutes later, with a peak resident
size of 17.0 GB. Simulator builds of the bench ran beside it for part of
that time. Being an ``--only`` run, its verdict is SIGNOFF
PARTIAL and it is no sign-off, and it recorded no figures in
``runs/signoff.csv``.

Run 42 ran the bench of commit ``a996108``, which does not yet hold the
tests of the two faults. Run 43 repeats ``size``, ``design``, ``bench``,
``coverage``, ``mutants``, ``gatesim`` and ``goals`` on commit ``055c00c``,
which adds them, in a clean clone with run 41's build. The bench's final
form (``b484704``, merged in ``3cd0889``) bounds each walk by the same walk
alone, and the command's ``bench`` check passed it in CI.

2. Verdict lines
================

Run 42's lines, in the order in which the checks ended, with the elapsed time
of the run at each end::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 85 s
    PASS  design       14 of 14 items passed, 90 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 176 s
    PASS  bench        16 of 16 items passed, 334 s
    PASS  placement    4 of 4 items passed, 376 s
    PASS  coverage     3 of 3 items passed, 439 s
    PASS  equiv        6 of 6 items passed, 559 s
    PASS  crossings    6 of 6 items passed, 610 s
    PASS  rtl          7 of 7 items passed, 2258 s
    PASS  gatesim      24 of 24 items passed, 2289 s
    PASS  drc          3 of 3 items passed, 3187 s
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
            note: 157342 markers lie in 16 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3213 s
            note: survivor 12 (all): rtl/cpc_regs.sv:138: u_reg_cdc.access_done stuck at 0
            note: survivor 94 (control): rtl/cpc_regs.sv:135: 'access_done && access_error' stuck at 1
            note: survivor 97 (control): rtl/cpc_reg_cdc.sv:325: 'carry && full[n]' stuck at 1
    PASS  parasitics   3 of 3 items passed, 3858 s
    PASS  electrical   13 of 13 items passed, 3858 s
    PASS  slack        36 of 36 items passed, 3875 s
    PASS  corners      11 of 11 items passed, 3876 s
    PASS  lvs          7 of 7 items passed, 4011 s
    PASS  power        4 of 4 items passed, 4019 s
    PASS  grid         7 of 7 items passed, 4132 s
    PASS  macros       11 of 11 items passed, 4146 s
    PASS  ir           2 of 2 items passed, 4563 s
    PASS  routing      6 of 6 items passed, 6161 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PARTIAL jota_cpc (not signed off): 24 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults; not run: clocks, sdc, constrained, exceptions, record

The survivor notes are cut after the mutant's place. Run 43's lines::

    PASS  size         2 of 2 items passed, 93 s
    PASS  design       14 of 14 items passed, 96 s
    PASS  bench        16 of 16 items passed, 411 s
    PASS  coverage     3 of 3 items passed, 436 s
    PASS  gatesim      24 of 24 items passed, 1452 s
    PASS  mutants      2 of 2 items passed, 1552 s
            note: survivor 12 (all): rtl/cpc_regs.sv:138: u_reg_cdc.access_done stuck at 0
            note: survivor 94 (control): rtl/cpc_regs.sv:135: 'access_done && access_error' stuck at 1
            note: survivor 97 (control): rtl/cpc_reg_cdc.sv:325: 'carry && full[n]' stuck at 1
    ERROR goals        3 of 5 items passed, 0 s
            error die_area_um2: this run measured no figure die_area_um2; ...
            error die_aspect_ratio: this run measured no figure die_height_um; ...
    SIGNOFF FAIL jota_cpc (not signed off): 6 passed; failed: goals; not run: ...

Run 43's ``goals`` failed on the two layout goals only, because the die's
figures come from the ``placement`` check, which the selection left out, as
in run 39. That was a fault of the selection, not of the design: run 42
judged all six goals on the same build and passed them, and the three bench
goals passed in run 43 with the same figures. The bench of run 43 ran the
three new tests under the command's simulator and passed them.

3. Figures
==========

The worst setup and hold slack of each mode and corner, from run 42's timing
reports, are given in the following table.

=====  ======  =====  ==========  =========================================================
Mode   Corner  Check  Slack (ps)  Path
=====  ======  =====  ==========  =========================================================
func   SS      setup  +28.8       ``l2_wd_be[14]`` to ``u_l2_port.g_wd_entry[7].entry_full``
func   FF      hold   +7.5        ``u_table.take_send_q[2]`` to the scan input of
                                  ``u_map.g_bank[3].u_bank.queue_data[33]``
func   TT      setup  +184.2      as at SS
func   TT      hold   +15.2       as at FF
shift  SS      setup  +448.7      ``u_reg_cdc.request_index[0]`` to
                                  ``u_reg_cdc.response_data[0]``
shift  FF      hold   +7.5        as in func mode
=====  ======  =====  ==========  =========================================================

The worst setup path at SS starts at an L2 input port and is timed with
that port's budget (specification 12.2). The other
figures of runs 42 and 43 are given in the following table, beside those of
runs 38 and 39 on run 37's layout.

=================================  ========================  ========================
Figure                             Runs 42 and 43            Runs 38 and 39
=================================  ========================  ========================
Static drop, VDD and VSS           1.77%, 2.38% (16.6 mV)    1.77%, 2.37% (16.6 mV)
Power at the workload's windows    125.3 mW, 74.4 mW in the  126.5 mW, 74.4 mW in the
                                   SRAMs                     SRAMs
DRC, the command's own sample      no marker outside the     no marker outside the
                                   stock rules, 116 of 580   stock rules, 116 of 580
                                   windows                   windows
Stock markers not judged           157,342 in 16 rules       153,999 in 14 rules
Line and branch coverage           99.42%, 97.97% (42, 43)            99.34%, 97.86%
Mutants, all and control logic     29 of 30, 18 of 20 (42);  27 of 30, 18 of 20 (38);
                                   29 of 30, 18 of 20 (43)        29 of 30, 18 of 20 (39)
Synthesized cells (sign-off)       133,307                   134,702
Cell area at placement             24,120.3 um2              24,258.9 um2
Wire length, vias                  1,343,750 um, 1,835,906   1,322,199 um, 1,805,229
Throughput, snoop response         1,000, 1,000, 914, 914;   the same
                                   6 cycles
=================================  ========================  ========================

4. Own checks and stand-ins
===========================

On run 41's build, ``make -k checks THREADS=4`` gave the following results.

=====================  ============================================================
Check                  Result
=====================  ============================================================
Routed equivalence     EQUIVALENT (the routed netlist against the RTL, scan held)
Scan shift             16 chains, 0 mismatches (2,269 to 2,270 flops on
                       ``core_clk``, 127 on ``fabric_clk``)
X after reset          pass on the RTL and the netlist, 18 control outputs
SLVT share             0.00% (RVT 141,874, LVT 9,842)
Utilization            56.69% at first placement, within 56% and 1 point
Stage margins          pass (+49.5, +2.1, +13.4, +18.4 ps)
Clock tree             ``core_clk`` 308.4 to 394.4 ps at SS, skew 85.9 ps;
                       ``fabric_clk`` 84.5 to 85.6 ps
RC per layer           pass, worst M7 -2.9%
RC at the endpoints    **fail**: mean +66.9 ps, worst +117.2 ps, 200 of 200
                       beyond 25 ps (listed in ``signoff/pending``)
Clock arrival          pass in both modes at SS, TT and FF, worst +15.8 ps
                       against a bar of 56 ps
=====================  ============================================================

The command's early run on the routed netlist (``make early-routed``, on
commit ``055c00c`` with run 41's build) passed ``sdc`` (21 of 21),
``constrained`` (19 of 19), ``exceptions`` (3 of 3) and ``placement`` (2 of
2). It and the clock arrival check stand in for the four audits that were
not run.

5. Not run, and open
====================

- The constraint audits of ``clocks``, ``sdc``, ``constrained`` and
  ``exceptions`` were not run on run 41, neither in a whole run nor alone
  with ``signoff/jota_cpc_audit.toml``. Their ``tool:`` rows stand as
  before.
- No whole ``make signoff`` of the release commit has been made, so no
  figure was recorded in ``runs/signoff.csv``.
- DRC judged the command's own sample of 116 windows of run 41's GDS.
  Seeds 2 to 6 on the same GDS followed as run 44, which brings the union
  to 364 of 580 windows.
- ``rc_timing`` fails as listed.
- The placed IR estimate of ``make place`` was not run on run 41's
  placement.
