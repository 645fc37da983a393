==================================================
Run 33: DRC windows of the release candidate's GDS
==================================================

1. Runs
=======

The command's DRC check runs the kit's deck on 116 of the die's 580 windows
(20 columns by 29 rows of about 9.6 by 9.9 um), and ``--seed`` draws others.
Run 33 ran it six times on the GDS of run 29, the layout that the release
candidate keeps: the command's own sample and seeds 2 to 6, each with its
own ``--out`` (``signoff run signoff/jota_cpc.toml --only drc [--seed N] -j
2``), up to four side by side beside other work. The following table gives
each run.

==========  =======  ============  =========  ======================
Sample      Windows  Verdict       Time (s)   Stock markers, rules
==========  =======  ============  =========  ======================
Own         116      PASS, 3 of 3  3366       155,053 in 15
Seed 2      116      PASS, 3 of 3  3074       151,200 in 16
Seed 3      116      PASS, 3 of 3  3138       150,888 in 15
Seed 4      116      PASS, 3 of 3  3256       152,720 in 15
Seed 5      116      PASS, 3 of 3  3372       152,651 in 16
Seed 6      116      PASS, 3 of 3  3453       154,299 in 16
==========  =======  ============  =========  ======================

Every run found no wire, via or pin of the database missing from the GDS,
no cell that differs between the two, and no marker outside the rules that
stock blocks break too. Those markers are not judged, and their rules over
all six runs are given in the following table (916,811 markers in 17 rules).
The SRAMs are black boxes with no layout, taken as their LEF pins.

=====================  ==========
Rule                   Markers
=====================  ==========
V7.M8.AUX.2               304,540
V4.M5.AUX.2               186,059
V5.M6.AUX.2               130,239
V2.M3.AUX.2                89,840
V6.M7.AUX.2                63,313
M1.S.2                     52,417
LIG.S.4-5                  51,471
M4.S.5                     28,172
M5.S.5                      8,448
M4.S.3                        924
M4.S.4                        583
LIG.LISD.S.7                  482
V0.S.1                        162
M5.W.2                        122
GATE.S.1                       22
GATE.ACTIVE.S.4                 9
V1.S.4                          8
=====================  ==========

2. Coverage
===========

``runs/drc_windows.py`` finds the windows that each run checked from the
window GDS files that it leaves. Together the six runs checked 368 of the
580 windows, and 212 were never checked. The map shows the die with the top
row first and each checked window as ``#``::

    ......#.............
    .......#..........#.
    #.............#...#.
    #.....#......##..##.
    ###.#######.###.#.#.
    #############.######
    #..##############.#.
    ################.##.
    #.########.##.#.#.##
    ########.#######.#.#
    ############.#.##.##
    ############.#.#.###
    #.###########.#####.
    #####.#######.######
    #.#########.########
    ########.#####..##..
    #########.##.####.##
    #############.####.#
    #########.###..###..
    ####.###.###########
    #########.##########
    .#...###.###########
    ##..#...####.##.#.##
    ######.#####.#######
    .#.#..#..#.#.##.####
    ....#.......###...#.
    ..........#.....#.#.
    .............##.....
    ..........#.........

Of the windows never checked, 68 lie in the top four rows and 69 in the
bottom four, where the SRAM stacks sit, and 75 in the rows between.

3. Not checked
==============

The deck did not run on the 212 windows above, so markers there, in any
rule, are not known. The stock rules' markers are not judged.
