==========================================================
Sign-off runs 47 and 49: the layout with the snoop's yield
==========================================================

1. Runs
=======

Run 47 is the sign-off command on the build of run 46 (layout record 17),
the layout of commit ``1e9fce6``, with an empty ``HOME``, eight jobs and
every check except ``clocks``, ``sdc``, ``constrained`` and ``exceptions``,
whose constraint audit runs past the command's time-out (``tool:`` rows of
``signoff/pending``)::

    signoff run signoff/jota_cpc.toml -j 8 --only lock,frozen,size,design,antenna,structure,
        placement,equiv,coverage,grid,rtl,bench,lvs,power,gatesim,crossings,macros,electrical,
        parasitics,slack,corners,drc,mutants,ir,routing,levels,goals,faults,rebuilt

It started at 01:48 and ended 2 hours 2 minutes later. The project's own
checks, the views, the early run on the routed netlist and three DRC seeds
of run 48 ran beside it for part of that time. Being an ``--only`` run, its
verdict is SIGNOFF PARTIAL and it is no sign-off, and it recorded no figures
in ``runs/signoff.csv``.

Run 47 ran the bench of commit ``1e9fce6``, which does not yet hold the tests
of the two faults of layout record 17. Run 49 repeats ``lock``, ``size``,
``design``, ``placement``, ``bench``, ``coverage``, ``mutants``, ``gatesim``
and ``goals`` with six jobs on commit ``3dc4673``, which adds them
(``64b56a2``), with the same build.

2. Verdict lines
================

Run 47's lines, in the order in which the checks ended, with the elapsed time
of the run at each end::

    PASS  lock         2 of 2 items passed, 0 s
    N/A   frozen       the configuration freezes nothing
    N/A   rebuilt      no [[rebuilt]] view is listed
    PASS  size         2 of 2 items passed, 95 s
    PASS  design       14 of 14 items passed, 100 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 190 s
    PASS  bench        16 of 16 items passed, 371 s
    PASS  placement    4 of 4 items passed, 404 s
    PASS  coverage     3 of 3 items passed, 485 s
    PASS  equiv        6 of 6 items passed, 625 s
    PASS  lvs          7 of 7 items passed, 1797 s
    PASS  gatesim      24 of 24 items passed, 2713 s
    PASS  rtl          7 of 7 items passed, 2776 s
    PASS  crossings    6 of 6 items passed, 2861 s
    PASS  drc          3 of 3 items passed, 3543 s
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
            note: 147100 markers lie in 15 rules that stock blocks break too, and are not judged
    PASS  mutants      2 of 2 items passed, 3629 s
            note: survivor 12 (all): rtl/cpc_regs.sv:138: u_reg_cdc.access_done stuck at 0
            note: survivor 94 (control): rtl/cpc_regs.sv:135: 'access_done && access_error' stuck at 1
            note: survivor 97 (control): rtl/cpc_reg_cdc.sv:325: 'carry && full[n]' stuck at 1
    PASS  power        4 of 4 items passed, 3916 s
    PASS  electrical   13 of 13 items passed, 5043 s
    PASS  parasitics   3 of 3 items passed, 5047 s
    PASS  slack        36 of 36 items passed, 5058 s
    PASS  corners      11 of 11 items passed, 5058 s
    PASS  grid         7 of 7 items passed, 5065 s
    PASS  macros       11 of 11 items passed, 5204 s
    PASS  ir           2 of 2 items passed, 5889 s
    PASS  routing      6 of 6 items passed, 7339 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        6 of 6 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    SIGNOFF PARTIAL jota_cpc (not signed off): 24 passed; not applicable: frozen, antenna,
      rebuilt, levels, faults; not run: clocks, sdc, constrained, exceptions, record

The survivor notes are cut after the mutant's place. Run 49's lines::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 71 s
    PASS  size         2 of 2 items passed, 75 s
    PASS  placement    4 of 4 items passed, 320 s
    PASS  bench        16 of 16 items passed, 336 s
    PASS  coverage     3 of 3 items passed, 344 s
    PASS  gatesim      24 of 24 items passed, 1548 s
    PASS  mutants      2 of 2 items passed, 1679 s
            note: survivor 12 (all): rtl/cpc_regs.sv:138: u_reg_cdc.access_done stuck at 0
            note: survivor 94 (control): rtl/cpc_regs.sv:135: 'access_done && access_error' stuck at 1
            note: survivor 97 (control): rtl/cpc_reg_cdc.sv:325: 'carry && full[n]' stuck at 1
    PASS  goals        6 of 6 items passed, 0 s
    SIGNOFF PARTIAL jota_cpc (not signed off): 9 passed; not run: equiv, rtl, structure, ...

Run 49 ran the two new tests under the command's simulator and passed
them, and with ``placement`` selected its ``goals`` judged the die figures
too.

3. Figures
==========

The worst setup and hold slack of each mode and corner, from run 47's timing
items, are given in the following table.

=====  ======  =====  ==========  =========================================================
Mode   Corner  Check  Slack (ps)  Path
=====  ======  =====  ==========  =========================================================
func   SS      setup  +23.1       ``u_walker.dec_scope_q[0]`` to ``u_walker.bound_q[174]``
func   FF      hold   +7.5        ``u_map.g_bank[1].u_bank.queue_set[11]`` to the
                                  address input of the bank's SRAM
func   TT      setup  +188.3      ``l2_wd_be[41]`` to ``u_l2_port.wd_be_full``
func   TT      hold   +18.9       ``u_map.g_bank[2].u_bank.forward_incoming_q[3]`` to the
                                  scan input of ``u_map.g_bank[2].u_bank.incoming_data[110]``
shift  SS      setup  +444.3      ``u_reg_cdc.request_index[1]`` to
                                  ``u_reg_cdc.response_data[12]``
shift  FF      hold   +7.5        as in func mode
=====  ======  =====  ==========  =========================================================

The worst setup path at SS now lies inside the walker, between two of its
registers. The other figures are given in the following table, beside
those of runs 42 and 43 on run 41's layout.

=================================  ========================  ========================
Figure                             Runs 47 and 49            Runs 42 and 43
=================================  ========================  ========================
Static drop, VDD and VSS           1.77%, 2.38% (16.7 mV)    1.77%, 2.38% (16.6 mV)
Power at the workload's windows    126.9 mW, 74.4 mW in the  125.3 mW, 74.4 mW in the
                                   SRAMs                     SRAMs
DRC, the command's own sample      no marker outside the     no marker outside the
                                   stock rules, 116 of 580   stock rules, 116 of 580
                                   windows                   windows
Stock markers not judged           147,100 in 15 rules       157,342 in 16 rules
Line and branch coverage           99.43%, 98.08% (47, 49)   99.42%, 97.97% (42, 43)
Mutants, all and control logic     29 of 30, 18 of 20 (47);  29 of 30, 18 of 20 (42);
                                   29 of 30, 18 of 20 (49)   29 of 30, 18 of 20 (43)
Synthesized cells (sign-off)       134,041                   133,307
Cell area at placement             24,283.6 um2              24,120.3 um2
Wire length, vias                  1,297,426 um, 1,741,622   1,343,750 um, 1,835,906
Throughput, snoop response         1,000, 1,000, 914, 914;   the same
                                   6 cycles
=================================  ========================  ========================

4. Own checks and stand-ins
===========================

On run 46's build, ``make -k checks THREADS=4`` gave the following results.

=====================  ============================================================
Check                  Result
=====================  ============================================================
Routed equivalence     EQUIVALENT (the routed netlist against the RTL, scan held)
Scan shift             16 chains, 0 mismatches (2,270 to 2,271 flops on
                       ``core_clk``, 127 on ``fabric_clk``)
X after reset          pass on the RTL and the netlist, 18 control outputs
SLVT share             0.00% (RVT 144,489, LVT 8,782)
Utilization            56.76% at first placement, within 56% and 1 point
Stage margins          pass (+51.8, +4.4, +18.3, +28.4 ps)
Clock tree             ``core_clk`` 328.8 to 408.3 ps at SS, skew 79.5 ps;
                       ``fabric_clk`` 79.3 to 80.6 ps
RC per layer           pass, worst M6 +2.3%
RC at the endpoints    **fail**: mean +58.7 ps, worst +100.8 ps, 198 of 200
                       beyond 25 ps (listed in ``signoff/pending``)
Clock arrival          pass in both modes at SS, TT and FF, worst -10.5 ps
                       against a bar of 56 ps
=====================  ============================================================

The command's early run on the routed netlist (``make early-routed`` on
run 46's build) passed ``sdc`` (21 of 21), ``constrained`` (19 of 19),
``exceptions`` (3 of 3) and ``placement`` (2 of 2). It and the clock arrival
check stand in for the four audits that were not run.

5. Not run, and open
====================

- The constraint audits of ``clocks``, ``sdc``, ``constrained`` and
  ``exceptions`` were not run on run 46, neither in a whole run nor alone
  with ``signoff/jota_cpc_audit.toml``. Their ``tool:`` rows stand as
  before.
- No whole ``make signoff`` of the release commit has been made, so no
  figure was recorded in ``runs/signoff.csv``.
- DRC judged the command's own sample of 116 windows of run 46's GDS.
  Seeds 2 to 6 on the same GDS followed as run 48, which brings the union
  to 370 of 580 windows.
- ``rc_timing`` fails as listed.
- The placed IR estimate of ``make place`` was not run on run 46's
  placement.
