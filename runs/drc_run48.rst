=====================================
Run 48: DRC windows of run 46's GDS
=====================================

1. Runs
=======

Run 47 ran the command's DRC check on the GDS of run 46, the layout of the
release 1.1 candidate, on its own sample of 116 of the die's 580 windows (20
columns by 29 rows of about 9.6 by 9.9 um). Run 48 ran it with seeds 2 to 6
on the same GDS and build, each with its own ``--out`` (``signoff run
signoff/jota_cpc.toml --only drc --seed N -j 2``): seeds 2 to 4 side by side
beside run 47, and seeds 5 and 6 beside CI. The following table gives each
run.

==========  =======  ============  =========  ======================
Sample      Windows  Verdict       Time (s)   Stock markers, rules
==========  =======  ============  =========  ======================
Own (47)    116      PASS, 3 of 3  3543       147,100 in 15
Seed 2      116      PASS, 3 of 3  4715       145,594 in 14
Seed 3      116      PASS, 3 of 3  4634       145,300 in 14
Seed 4      116      PASS, 3 of 3  4760       146,857 in 15
Seed 5      116      PASS, 3 of 3  4703       146,012 in 15
Seed 6      116      PASS, 3 of 3  4780       147,006 in 15
==========  =======  ============  =========  ======================

Every run found no wire, via or pin of the database missing from the GDS,
no cell that differs between the two, and no marker outside the rules that
stock blocks break too. Those markers are not judged, and their rules over
all six runs are given in the following table (877,869 markers in 16
rules). The SRAMs are black boxes with no layout, taken as their LEF pins.

=====================  ==========
Rule                   Markers
=====================  ==========
V7.M8.AUX.2               304,877
V4.M5.AUX.2               185,292
V5.M6.AUX.2               102,852
V2.M3.AUX.2                89,316
V6.M7.AUX.2                63,676
M1.S.2                     52,588
LIG.S.4-5                  51,416
M4.S.5                     21,405
M5.S.5                      4,353
M4.S.3                        878
M4.S.4                        544
LIG.LISD.S.7                  384
V0.S.1                        130
M5.W.2                        126
GATE.S.1                       22
V1.S.4                         10
=====================  ==========

2. Coverage
===========

``runs/drc_windows.py`` finds the windows that each run checked from the
window GDS files that it leaves::

    $PYTHON_EXE runs/drc_windows.py 192.78 288.09 20 29 DRC_FOLDER...

Together the six runs checked 370 of the 580 windows, and 210 were never
checked. The map shows the die with the top row first and each checked
window as ``#``::

    ......#.............
    .......#............
    #.............#...#.
    #.....#......##..##.
    ##########..###.#.#.
    #############.######
    #..##############...
    ################.##.
    #.########.##.#.#.##
    ###..###.#######.#.#
    ############.####.##
    ############.###.###
    #.###########.#####.
    #####.#######.######
    #.#########.########
    ##############..##..
    #########.##.####.##
    ###########.#.####.#
    #########.###..###..
    ####.###.###########
    #########.##########
    .#...###.###########
    ##..#...####.##.#.##
    ######.#####.#######
    .#.#..#..#.#.##.####
    ....#.......###..##.
    ..........#.....###.
    .....#......###.....
    ..........#.........

Of the windows never checked, 69 lie in the top four rows and 65 in the
bottom four, where the SRAM stacks sit, and 76 in the rows between.

3. Not checked
==============

The deck did not run on the 210 windows above, so markers there, in any
rule, are not known. The stock rules' markers are not judged.
