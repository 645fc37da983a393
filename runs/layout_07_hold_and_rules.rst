=======================================
Layout 07: hold and design-rule repair
=======================================

1. Cause
========

Sign-off timing of run 7 passed every setup and hold item in both modes at
every corner, and failed electrical on two pins only::

    fail slew/func/SS: 4 pins over; worst hold36514/Y 0.6847 ns (at most 0.32)
    fail capacitance/func/SS: 2 pins over; worst hold36514/Y 29.48 fF (at most 23.04)

Both are ``HB1xp67`` delay cells that hold repair on global routes had put in
front of a map SRAM's write-data pin (``wd_in[52]``). The SRAM pin's load is
beyond what the delay cell may drive, and the design rules had been repaired
before hold repair, not after it.

2. Fix
======

Stage 9 now repairs the design rules again after hold repair. That pass
resizes the delay cells, which gave hold back, so hold is repaired once more
after it, at twice the margin, because detailed routes read up to 7 ps less
hold than global routes. The runs were made on commit ``0363d82`` (RTL) with
``make layout`` restarting at stage 9.

3. Results
==========

The table below gives the figures after detailed routing with extraction, as
the flow reads them. Setup is at SS and hold at FF.

==============================  ==========  ==========  ==========
Stage 9 repair                  Setup (ps)  Hold (ps)   Hold cells
==============================  ==========  ==========  ==========
Hold last (run 7 flow)          +17.3       +3.0        15,428
Design rules after hold         +14.6       -18.3       15,970
Then hold again, same margin    +21.9       -2.8        19,296
Then hold again, twice margin   +19.1       +1.7        19,301
==============================  ==========  ==========  ==========

The last row is run 8 of the run table. Global route overflow stays 0 and the
router's own checker leaves no marker. Sign-off's electrical and timing checks
on run 8 are recorded in the README's target table.
