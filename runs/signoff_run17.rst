=========================================
Sign-off run 17: routed netlist not equal
=========================================

1. Run
======

``make signoff`` ran on a clean checkout of commit ``954058f`` with an empty
``HOME``, two sign-off jobs at a time. It rebuilt the layout of run 16
exactly (WNS +25.4 ps at SS, hold +11.6 ps at FF, 6,422 hold cells) and built
the views, and the sign-off command started 16 minutes after the checkout.
The run was stopped after 70 minutes of sign-off, once the fault below was
found and fixed, so that the fixed layout could take its place. The checks
that had ended are given in the following extract::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 99 s
    PASS  design       14 of 14 items passed, 108 s
    PASS  structure    7 of 7 items passed, 196 s
    FAIL  equiv        3 of 6 items passed, 3318 s
            fail outputs: 2 of 1271 outputs differ from the synthesised netlist: l2_fill_data[302], l2_fill_data[492]
            fail registers: 11 of 34125 registers' next states differ from the synthesised netlist: ...
            fail macros: 1 of 1752 macro inputs differ from the synthesised netlist: u_drain.g_bank[7].u_ram.u_ram/wdata_in[46]
    PASS  crossings    6 of 6 items passed, 3365 s
    PASS  placement    4 of 4 items passed, 3457 s
    FAIL  rtl          3 of 6 items passed, 4154 s
            (the same 2 outputs, 11 registers and 1 macro input, against the RTL)

2. Cause
========

The scan reorder of run 16 (``flow/scan_reorder.tcl``) joins the last flop of
each chain to the pin that leads to its ``scan_out`` port. It walked back from
the port through buffers and inverters to the old last flop's output, and
moved the first cell on that path to the new last flop. In some chains,
repair at placement had put an inverter pair on that output which also drove
logic, so the move gave that logic another flop's value. The shift
simulation passed, because the chains themselves were right, and CI's
equivalence check runs on the placed netlist, before the reorder.

The reorder now moves only a pin from which the path to the port drives
nothing else and holds an even number of inverters. The project's checks
gain ``routed-equivalence``, the equivalence check of the routed netlist
against the RTL with scan held off, which fails on run 17's netlist with a
difference at output ``l2_fill_data[492]`` and no proof. The checker's own
lines are quoted in the tools README, section 3.

3. Not checked
==============

The routing, DRC, timing, power and project checks of run 17 had not ended
when it was stopped, and are not judged for this layout. The fixed layout is
run 18, and its whole run is recorded in ``runs/signoff_run19.rst``.
