==========================================
Run 40: DRC windows of run 37's GDS
==========================================

1. Runs
=======

Run 38 ran the command's DRC check on the GDS of run 37, the layout of the
mended RTL that the release 1.1 candidate keeps, on its own sample of 116 of
the die's 580 windows (20 columns by 29 rows of about 9.6 by 9.9 um). Run 40
ran it with seeds 2 to 6 on the same GDS, rebuilt byte for byte in a clean
clone of commit ``74d2d74``, each with its own ``--out``
(``signoff run signoff/jota_cpc.toml --only drc --seed N -j 2``), all five
side by side. The following table gives each run.

==========  =======  ============  =========  ======================
Sample      Windows  Verdict       Time (s)   Stock markers, rules
==========  =======  ============  =========  ======================
Own (38)    116      PASS, 3 of 3  2211       153,999 in 14
Seed 2      116      PASS, 3 of 3  2534       152,450 in 16
Seed 3      116      PASS, 3 of 3  2489       152,990 in 16
Seed 4      116      PASS, 3 of 3  2512       153,915 in 15
Seed 5      116      PASS, 3 of 3  2480       153,295 in 15
Seed 6      116      PASS, 3 of 3  2518       153,976 in 15
==========  =======  ============  =========  ======================

Every run found no wire, via or pin of the database missing from the GDS,
no cell that differs between the two, and no marker outside the rules that
stock blocks break too. Those markers are not judged, and their rules over
all six runs are given in the following table (920,625 markers in 17 rules).
The SRAMs are black boxes with no layout, taken as their LEF pins.

=====================  ==========
Rule                   Markers
=====================  ==========
V7.M8.AUX.2               306,410
V4.M5.AUX.2               185,910
V5.M6.AUX.2               131,804
V2.M3.AUX.2                89,305
V6.M7.AUX.2                64,266
M1.S.2                     52,492
LIG.S.4-5                  51,558
M4.S.5                     28,730
M5.S.5                      7,856
M4.S.3                      1,001
M4.S.4                        621
LIG.LISD.S.7                  372
M5.W.2                        141
V0.S.1                        124
V1.S.4                         22
GATE.S.1                       11
GATE.ACTIVE.S.4                 2
=====================  ==========

2. Coverage
===========

``runs/drc_windows.py`` finds the windows that each run checked from the
window GDS files that it leaves::

    $PYTHON_EXE runs/drc_windows.py 192.78 288.09 20 29 DRC_FOLDER...

Together the six runs checked 374 of the 580 windows, and 206 were never
checked. The map shows the die with the top row first and each checked
window as ``#``::

    ......#.............
    .......#..........#.
    #...........#.#...#.
    #...#.#......##..##.
    #######.###.###.#.#.
    #############.######
    #..##############.#.
    ######.#########.##.
    #.########.##.#.#.##
    ########.#######.#.#
    ############.####.##
    ###########..###.###
    #.###########.#####.
    ########.####.######
    #.######.##.########
    ########.####...##..
    ############.####.##
    #############.####.#
    .########.###..###.#
    ####.###############
    ####################
    .#...###.###########
    ##..##..####.##.#.##
    ######.#####.#######
    .#.#..#..#.#.##.####
    ....#.......###..##.
    ..........#.....###.
    .............##.....
    ..........#.........

Of the windows never checked, 66 lie in the top four rows and 67 in the
bottom four, where the SRAM stacks sit, and 73 in the rows between.

3. Not checked
==============

The deck did not run on the 206 windows above, so markers there, in any
rule, are not known. The stock rules' markers are not judged.
