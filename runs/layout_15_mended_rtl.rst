=============================================
Layout 15: the layout of the mended RTL
=============================================

1. Change
=========

Six faults of the RTL were mended, each with a bench test that fails on the
RTL before its mend (verification plan, section 3):

- a ``FLUSH`` walk erased a sector whose ``RD_OWN`` was still out, so a late
  ``DATA_E`` left the L2 owning a sector that the home listed as free
  (``705aa5e``),
- recall data taken in the cycle of a ``WRITE_BACK``'s hand-over lost a
  drain slot, about a hundred of which hang the write path (``705aa5e``),
- ``SNP_DATA`` could be transferred before its ``RSP_I_DATA`` while
  ``host_srsp`` was stalled (``1128291``),
- a ``host_rxd`` message of an undefined op was forwarded as fill or merge
  data (``1128291``),
- errors detected in one cycle counted once, and a masked one could hide an
  unmasked one (``1128291``),
- a snooped sector was released to new requests when its answer entered the
  host port, so a request could reach the home ahead of the answer and its
  data and be answered from stale memory (``2095a03``, made lean in
  ``ca1a30d``).

The placement margin moved from -56 ps to +26 ps (``de1221b``,
specification 12.3). Three layouts were built with
``make layout THREADS=8``, as given in the following table.

===  ===========  ==============================================================
Run  Commit       RTL
===  ===========  ==============================================================
35   ``bba2f6e``  the first five mends
36   ``d261de7``  the six mends, first form of the sixth
37   ``9e200d0``  the six mends with the area recovered; the layout inputs of
                  ``aa8ccbd`` and the commits after it
===  ===========  ==============================================================

2. Results
==========

The figures of each layout are given in the following table, beside run 29
(layout record 14), whose RTL had none of the mends. Utilization at the
start is the floorplan check's (cells after the scan swap, taps, macros and
the hold allowance), and at first placement the utilization check's. Run 35
was built only to judge the timing of the first mends, and its synthesis and
first placement figures were not kept.

===================================  ==============  ==========  ==============  ==============
Figure                               Run 29          Run 35      Run 36          Run 37
===================================  ==============  ==========  ==============  ==============
Synthesized cells                    132,761         n/a         135,908         134,718
Scan area (um2)                      22,401.1        22,468.0    22,707.5        22,553.9
Utilization at start                 56.0%           56.1%       56.6%, missed   56.3%
Utilization at first placement       56.50%          n/a         57.16%, missed  56.84%
Placed WNS (ps), margin +26          +40.0           +41.3       +40.5           +53.9
Tree WNS (ps), margin -23            +1.3            -0.7        +1.4            +3.5
Global route WNS (ps), margin -10    +2.1            +24.7       +8.5            +13.4
Detailed route WNS (ps)              +20.8           +39.0       +20.2           +34.5
Hold at FF (ps)                      +12.1           +11.7       +12.0           +9.3
Port-hold delay cells                56              0           0               2
Hold ECO delay cells                 10              0           1               0
Hold cells: scan                     1,919           1,680       2,126           2,032
Hold cells: port                     716             1,010       610             901
Hold cells: macro                    1,362           1,133       1,466           1,290
Hold cells: other                    3,287           4,816       4,263           3,150
Cell area (um2)                      24,319.6        24,640.3    24,721.3        24,463.4
Overflow, router violations          0, 0            0, 0        0, 0            0, 0
===================================  ==============  ==========  ==============  ==============

The scan area of run 35 is the floorplan log's cells and scan swap. Every
layout met every stage margin, the new placement margin included, and the
routes closed with no overflow and no router violation. The placed IR estimate of
``make place``, which reads its bump points through the sign-off
configuration's includes again, gives on run 37's placement::

    grid: VDD drop 9.60 mV (1.52%), limit 3.0% met
    grid: VSS drop 11.32 mV (1.80%), limit 3.0% met

3. Utilization
==============

The die is fixed by the locked limits (55,538 um2) and the core was sized
for 56% from the netlist frozen before these mends. The first form of the
sixth mend tied each host port transfer to its entry through queues of four
and eight places, and a request phase of its own. With it, run 36 read 56.6%
at the start against 56% and 0.5 points, and 57.16% at first placement
against 1 point, so both checks failed::

    floorplan check: starting utilization 56.6% with 443 um2 of hold allowance
    utilization: ERROR: utilization 57.16% is outside 55.0% to 57.0%

Commit ``ca1a30d`` releases every held sector together when no answer and
no ``SNP_DATA`` that holds a sector is between the converter and the pins,
drops the extra request phase, and registers the error codes in four bits
instead of forty. That took the scan area down by 153.6 um2, and run 37
reads::

    floorplan check: starting utilization 56.3% with 443 um2 of hold allowance
    floorplan check: passed
    utilization: 56.84%, target 56.0% within 1.0 points
    utilization: passed

Releasing the held sectors together keeps a recall entry open after its own
transfers while other answers are on their way. Over the committed bench
runs and random seeds 1 to 24, the longest such delay was 18 cycles, and
the snoop response and throughput figures did not move (6 cycles; 1,000,
1,000, 914 and 914 sectors per kcycle).

4. Not done
===========

Runs 35 and 36 were not signed off. An ``--only`` run of the sign-off
command on run 36 passed lock, size, design, structure, placement, equiv,
crossings, rtl, grid, lvs and power before it was stopped for run 37, and
its reports were not kept. The sign-off of run 37 is the record of run 38.
