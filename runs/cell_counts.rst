=====================================
Trial synthesis against table depth
=====================================

1. Runs
=======

The complete RTL was synthesized once for each ``TABLE_DEPTH`` by
``make synth-sweep``, on one snapshot of ``rtl/`` so that every depth saw the
same source. Synthesis mapped at the SS corner (0.63 V, 100 C) with the LVT and
RVT libraries, the two macro views and ``constraints/func.sdc``. Registers were
kept one to one with the RTL, and module borders were kept so that cells can be
told by module. The netlists hold no SLVT cell.

2. Counts
=========

The table below gives the synthesized standard cells, the flops, and the
standard-cell area twice: as mapped, and with every flop at the size of its
scan twin (the synchronizer first stages stay plain). Cell counts do not change
with the scan swap. The 16 macros add 7,338 um2 at every depth. Slack is the
synthesis estimate of the layout against the 1,120 ps core clock.

===== ============ ======== ============ ============== ============
Depth Std cells    Flops    Area (um2)   At scan (um2)  Slack (ps)
===== ============ ======== ============ ============== ============
32    127,712      33,785   19,406       21,868         -385
40    132,711      34,505   20,128       22,643         -315
48    138,403      35,225   20,964       23,532         -253
56    142,260      35,945   21,412       24,032         -363
64    152,623      36,665   22,502       25,174         -471
===== ============ ======== ============ ============== ============

Each entry of the transaction table costs about 780 cells and 90 flops. The
table below splits the depth-48 netlist by module. Only ``u_table`` grows with
the depth, and the macros are counted with their modules.

=================== ======== ========
Module              Cells    Flops
=================== ======== ========
``u_table``         31,387   5,349
``u_host_engine``   28,450   6,148
``u_drain``         17,900   5,265
``u_l2_port``       17,531   10,299
``u_map``           17,040   3,416
``u_walker``        14,190   1,968
``u_host_port``     4,944    1,941
``u_l2_engine``     4,181    393
Other               2,796    446
=================== ======== ========

3. Result
=========

A depth of 32 comes nearest to 50,000 cells, with 127,712 standard cells, so
no accepted depth reaches the planned size. About three quarters of the cells do
not depend on the depth. The largest fixed items are the L2 receive buffers in
``u_l2_port`` (two 8-deep buffers of 576 bits, 9,216 flops), the host engine
state, and the byte-enable store and merge in ``u_drain``. The DFFHQN flops have
only an inverted output, and registers keep their own polarity for the
equivalence proof, so the netlist holds about 25,700 single inverters, a fifth
of the count.

The slack figures are estimates from synthesis, before placement. The worst
paths run from the registered map read through the tag compare into the
table's recall allocation in one cycle, and from the table's pick into the
drain buffer's slot allocation. Placement, scan and clock tree were not run
for these trials, and the macro timing rests on typical-only views.
