=====================================
Run 44: DRC windows of run 41's GDS
=====================================

1. Runs
=======

Run 42 ran the command's DRC check on the GDS of run 41, the layout that the
release 1.1 candidate now keeps, on its own sample of 116 of the die's 580
windows (20 columns by 29 rows of about 9.6 by 9.9 um). Run 44 ran it with
seeds 2 to 6 on the same GDS, in a clean clone of commit ``055c00c`` with
run 41's build, each with its own ``--out`` (``signoff run
signoff/jota_cpc.toml --only drc --seed N -j 2``), all five side by side.
The following table gives each run.

==========  =======  ============  =========  ======================
Sample      Windows  Verdict       Time (s)   Stock markers, rules
==========  =======  ============  =========  ======================
Own (42)    116      PASS, 3 of 3  3187       157,342 in 16
Seed 2      116      PASS, 3 of 3  5136       156,118 in 17
Seed 3      116      PASS, 3 of 3  4997       156,063 in 17
Seed 4      116      PASS, 3 of 3  5065       157,778 in 17
Seed 5      116      PASS, 3 of 3  4974       157,793 in 17
Seed 6      116      PASS, 3 of 3  5002       156,499 in 16
==========  =======  ============  =========  ======================

The seeds took about twice as long as in run 40 because a layout rebuild
and CI ran beside them. Every run found no wire, via or pin of the database
missing from the GDS, no cell that differs between the two, and no marker
outside the rules that stock blocks break too. Those markers are not
judged, and their rules over all six runs are given in the following table
(941,593 markers in 17 rules). The SRAMs are black boxes with no layout,
taken as their LEF pins.

=====================  ==========
Rule                   Markers
=====================  ==========
V7.M8.AUX.2               305,547
V4.M5.AUX.2               185,246
V5.M6.AUX.2               147,273
V2.M3.AUX.2                89,497
V6.M7.AUX.2                64,115
M1.S.2                     52,630
LIG.S.4-5                  51,476
M4.S.5                     32,555
M5.S.5                     10,872
M4.S.3                        917
M4.S.4                        625
LIG.LISD.S.7                  470
V0.S.1                        162
M5.W.2                        123
GATE.S.1                       66
V1.S.4                         12
GATE.ACTIVE.S.4                 7
=====================  ==========

2. Coverage
===========

``runs/drc_windows.py`` finds the windows that each run checked from the
window GDS files that it leaves::

    $PYTHON_EXE runs/drc_windows.py 192.78 288.09 20 29 DRC_FOLDER...

Together the six runs checked 364 of the 580 windows, and 216 were never
checked. The map shows the die with the top row first and each checked
window as ``#``::

    ......#.............
    .......#............
    #.............#...#.
    #.....#......##..##.
    ###.###.###..##.#.#.
    #############.######
    ##.##############...
    ################.##.
    #.########.##.#.#.##
    ####.###.#######.#.#
    ############.#.##.##
    ############.#.#.###
    #.###########.#####.
    #####.##.####.######
    #.######.##.########
    ########.#####..##..
    #########.##.####.##
    .########.#...####.#
    .########.###..###..
    ####.###.###########
    ####################
    .#######.###########
    ##..##..####.##.#.##
    ######.#####.#######
    .#.#..#..#.#.##.####
    ....#.......###..##.
    ..........#.....###.
    .............##.....
    ..........#.........

Of the windows never checked, 69 lie in the top four rows and 67 in the
bottom four, where the SRAM stacks sit, and 80 in the rows between.

3. Not checked
==============

The deck did not run on the 216 windows above, so markers there, in any
rule, are not known. The stock rules' markers are not judged.
