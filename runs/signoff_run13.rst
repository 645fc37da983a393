===============================
Sign-off run of run 13, extract
===============================

1. Run
======

``make signoff`` ran on a clean checkout of commit ``3741bae`` with an empty
``HOME``. It rebuilt the netlist and the layout identically to run 13
(WNS +29.9 ps at SS, hold +6.8 ps at FF, 18,632 hold cells), built the views,
and started ``signoff run signoff/jota_cpc.toml -j 2``. The lines below are the
sign-off command's verdict lines and notes, as printed up to the time this
extract was taken, 2 h 40 min into the run. The SDC audit of each mode and
corner and the routing check were still running, and the goals, faults,
record and levels checks had not started, so the run had no verdict yet. The
mutant check ran on the bench of that commit, before the tests for the
survivors were added; CI on the landed commit catches 26 of 30 and 16 of 20. The static drop behind the ``ir`` line was 1.60% on VDD and 2.14% on VSS,
both at ``u_drain.g_bank[7]``, at 119 mW on the mission workload.

2. Extract
==========

::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 49 s
    PASS  design       14 of 14 items passed, 50 s
    N/A   antenna      the kit has no antenna rules
    PASS  structure    7 of 7 items passed, 102 s
            note: unread inputs that are listed: 2
    PASS  equiv        6 of 6 items passed, 477 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
    PASS  grid         7 of 7 items passed, 593 s
    PASS  lvs          7 of 7 items passed, 669 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_64x64
            note: asap7 has no LVS deck: the GDS's metal and vias were traced to the cells' pins, and no device was extracted
    PASS  bench        16 of 16 items passed, 1575 s
    PASS  crossings    6 of 6 items passed, 1774 s
            note: mode shift only shifts scan chains, and was not searched
            note: an input that the SDC times against a clock is taken as synchronous unless a [[crossing]] names it
            note: structure only: Gray coding, pulse widths and the data's stability are left to the bench
    PASS  rtl          7 of 7 items passed, 1913 s
            note: compared only with scan_en = 0, test_mode = 0
            note: outputs not compared: scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 11 more
            note: not a full proof: 5 of 105350 compare points rest on 20000 random cycles (u_table.req_count[0], u_table.req_count[1], u_table.req_cou...
    PASS  power        4 of 4 items passed, 2207 s
            note: activity comes from a run without cell delays, so glitch power is left out
            note: the power of fakeregfile_64x64, fakeram_256x64 is only what Liberty and power.macro_mw state, if anything, so power and IR drop are e...
    PASS  coverage     3 of 3 items passed, 2553 s
            note: 5 points in constant functions, or in code that constants switch off, are not counted
    PASS  macros       11 of 11 items passed, 2675 s
    PASS  placement    4 of 4 items passed, 2836 s
    PASS  ir           2 of 2 items passed, 2901 s
            note: static, with ideal supplies: VDD at the 120 points of power.sources; VSS at the 100 points of power.sources
    PASS  electrical   13 of 13 items passed, 3331 s
            note: neither Liberty nor the SDC limits fanout
    PASS  parasitics   3 of 3 items passed, 3333 s
    PASS  slack        36 of 36 items passed, 3336 s
            note: paths that touch fakeram_256x64, fakeregfile_64x64 are estimates: the timing views are typical only
    PASS  corners      11 of 11 items passed, 3336 s
            note: one set of RC rules serves the slow and the fast corner
    PASS  gatesim      24 of 24 items passed, 4649 s
    PASS  drc          3 of 3 items passed, 7218 s
            note: black boxes with no layout, taken as their LEF pins: fakeram_256x64, fakeregfile_64x64
            note: the deck ran on 116 of the die's 580 windows; --seed draws others
            note: 151171 markers lie in 16 rules that stock blocks break too, and are not judged
    OPEN  mutants      0 of 2 items passed, 8969 s
            fail all: 76.667 % (at least 85), 23 of 30 caught (0 others proved equivalent); see /var/cache/jota_cpc/signoff_run_build/signoff/jota_cpc/...
            fail control: 65 % (at least 70), 13 of 20 caught (0 others proved equivalent); see /var/cache/jota_cpc/signoff_run_build/signoff/jota_cpc/...
