=============
Run records
=============

1. Runs
=======

Each run that decided something has a record in this folder, failed runs
too. The table below gives one row per run, with the figures at the furthest
stage that it reached. WNS and TNS are setup at SS (0.63 V, 100 C), and hold
is the worst hold slack at FF. Overflow is that of the last global route,
DRC the router's markers left after detailed routing, and area the standard
cells with the macros, without fill, in um2 and as a share of the core.

=== ================================== ============== ======== ======== ========= ======== === ============ =======================================
Run Record                             Stage reached  WNS (ps) TNS (ns) Hold (ps) Overflow DRC Area (um2)   Decided
=== ================================== ============== ======== ======== ========= ======== === ============ =======================================
1   ``cell_counts.rst``                synthesis      -385     n/a      n/a       n/a      n/a 29,206       table depth 32
2   ``layout_01_macro_clocks.rst``     clock tree     -183.9   -366.8   +5.7      n/a      n/a 31,747 (60%) macro clock gates sized and placed
3   ``layout_02_macro_pin_access.rst`` detailed route n/a      n/a      n/a       0        16  n/a          macros snapped to tracks, pairs abutted
4   ``layout_03_first_routed.rst``     GDS            -154.2   -263.4   +5.5      0        0   32,016 (61%) first routed database and GDS; 93+ markers at sign-off
5   ``layout_04_route_repair.rst``     detailed route n/a      n/a      n/a       0        373 n/a          open checker reproduces sign-off markers
6   ``layout_05_timing_closed.rst``    GDS            +52.7    0.0      +5.6      0        0   32,317 (60%) RTL timing closure holds every stage
7   ``layout_06_final.rst``            GDS            +17.3    0.0      +3.0      0        0   32,349 (59%) layout of the fixed RTL; own checks
8   ``layout_07_hold_and_rules.rst``   GDS            +19.1    0.0      +1.7      0        0   32,545 (60%) design rules and hold after hold repair
9   ``layout_08_signoff_grid.rst``     sign-off       +20.7    0.0      +5.8      0        0   32,937 (61%) first whole sign-off run: IR and M6.W.2 fail
10  ``layout_08_signoff_grid.rst``     GDS            +38.3    0.0      +5.7      0        0   32,504 (60%) fence epoch fix, outline frozen
11  ``layout_08_signoff_grid.rst``     IR             +27.0    0.0      +6.8      0        0   32,696 (60%) M8 and M9 at 2.0 um and 10.8 um: VSS 3.14%
12  ``layout_08_signoff_grid.rst``     IR             +48.0    0.0      +5.3      0        0   32,702 (60%) M8 and M9 at 7.2 um: VDD 1.41%, VSS 1.92%
13  ``layout_08_signoff_grid.rst``     sign-off       +29.9    0.0      +6.8      0        0   32,621 (60%) four cut rows in macro stacks; RTL freeze
14  ``layout_09_checker_tiles.rst``    analysis       +20.7    0.0      +5.8      0        0   n/a          open checker's markers follow its tiles
15  ``layout_10_hold_and_rc.rst``      GDS            +29.9    0.0      +6.8      0        0   32,621 (60%) run 13 rebuilt; hold classes; RC fit source
16  ``layout_10_hold_and_rc.rst``      GDS            +25.4    0.0      +11.6     0        0   31,823 (58%) scan reorder by leaf, fitted RC estimate
17  ``signoff_run17.rst``              sign-off       +25.4    0.0      +11.6     0        0   31,823 (58%) equiv fails: reorder moved logic loads
18  ``layout_10_hold_and_rc.rst``      GDS            +31.3    0.0      +11.0     0        0   31,908 (59%) reorder fixed, routed netlist equivalent
19  ``signoff_run19.rst``              sign-off       +31.3    0.0      +11.0     0        0   31,908 (59%) whole make signoff of run 18's layout
20  ``signoff_run20.rst``              sign-off       +31.3    0.0      +11.0     0        0   31,908 (59%) routing, goals pass; audits take 6 h
21  ``signoff_run21.rst``              sign-off parts n/a      n/a      -2.5      n/a      n/a n/a          stand-ins pass; run 23 hold miss at FF
22  ``layout_11_reset_fix.rst``        GDS            +42.9    0.0      +11.4     0        0   31,949 (59%) crossing fix; layer RC M4, M7 missed
23  ``layout_11_reset_fix.rst``        GDS            +23.6    0.0      +10.4     0        0   31,740 (58%) estimate fitted to runs 20 and 22
24  ``layout_12_hold_eco.rst``         GDS            +23.6    0.0      +10.8     0        0   31,744 (58%) hold ECO stage on run 23: 54 port paths
25  ``signoff_run25.rst``              sign-off       +23.6    0.0      +10.8     0        0   31,744 (58%) Release 1.0; FAIL on two stale rows only
26  ``layout_13_port_hold.rst``        hold ECO       +34.0    0.0      -3.1      0        0   n/a          hold repair at FF alone breaks setup, or is undone
27  ``layout_13_port_hold.rst``        GDS            +22.5    0.0      +6.3      0        0   31,755 (58%) port-hold stage: hold ECO 7 paths, not 54
28  ``ir_drop_run28.rst``              IR             n/a      n/a      n/a       n/a      n/a n/a          drop follows the workload's length
29  ``layout_14_measured_rc.rst``      GDS            +20.8    0.0      +12.1     0        0   31,810 (58%) measured RC estimate: layers within 4.8%
30  ``ir_drop_run28.rst``              IR             n/a      n/a      n/a       n/a      n/a n/a          traffic window: VDD 1.77%, VSS 2.37%
31  ``layout_14_measured_rc.rst``      sign-off parts +31.6    0.0      +9.6      n/a      n/a n/a          slack alone on run 29: 36 of 36
32  ``layout_14_measured_rc.rst``      IR             n/a      n/a      n/a       n/a      n/a n/a          ir alone on run 29: VDD 1.77%, VSS 2.37%
33  ``drc_run33.rst``                  DRC            n/a      n/a      n/a       n/a      n/a n/a          DRC seeds on run 29's GDS
34  ``layout_14_measured_rc.rst``      early, routed  n/a      n/a      n/a       n/a      n/a n/a          sdc, constrained, exceptions pass on run 29
35  ``layout_15_mended_rtl.rst``       GDS            +39.0    0.0      +11.7     0        0   32,131 (59%) first five RTL mends keep every margin
36  ``layout_15_mended_rtl.rst``       GDS            +20.2    0.0      +12.0     0        0   32,212 (59%) sixth mend: utilization 56.6% and 57.16%
37  ``layout_15_mended_rtl.rst``       GDS            +34.5    0.0      +9.3      0        0   31,954 (59%) area recovered: 56.3%, 56.84%; release 1.1
38  ``signoff_run38.rst``              sign-off parts +36.6    0.0      +7.5      0        0   31,749 (58%) every check but the audits passes on run 37
39  ``signoff_run38.rst``              function       n/a      n/a      n/a       n/a      n/a n/a          survivor tests: mutants 29 of 30, 18 of 20
40  ``drc_run40.rst``                  DRC            n/a      n/a      n/a       n/a      n/a n/a          DRC seeds on run 37's GDS: 374 of 580 windows
41  ``layout_16_map_yield.rst``        GDS            +18.4    0.0      +8.7      0        0   31,815 (58%) waiting commands yield the map; 56.1%, 56.69%
42  ``signoff_run42.rst``              sign-off parts +28.8    0.0      +7.5      0        0   31,611 (58%) every check but the audits passes on run 41
43  ``signoff_run42.rst``              function       n/a      n/a      n/a       n/a      n/a n/a          function checks with the walk and snoop tests
44  ``drc_run44.rst``                  DRC            n/a      n/a      n/a       n/a      n/a n/a          DRC seeds on run 41's GDS: 364 of 580 windows
45  ``layout_17_snoop_yield.rst``      GDS            +52.0    0.0      +10.7     0        0   32,073 (59%) snoop lookups yield; placed margin missed by 1.6 ps
46  ``layout_17_snoop_yield.rst``      GDS            +28.4    0.0      +10.3     0        0   31,979 (59%) placement repairs to its margin; 56.1%, 56.76%
47  ``signoff_run47.rst``              sign-off parts +23.1    0.0      +7.5      0        0   31,774 (58%) every check but the audits passes on run 46
48  ``drc_run48.rst``                  DRC            n/a      n/a      n/a       n/a      n/a n/a          DRC seeds on run 46's GDS: 370 of 580 windows
49  ``signoff_run47.rst``              function       n/a      n/a      n/a       n/a      n/a n/a          function checks with the snoop-yield tests pass
=== ================================== ============== ======== ======== ========= ======== === ============ =======================================
