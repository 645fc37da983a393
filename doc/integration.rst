==========================
Jota-CPC Integration Notes
==========================

1. Views
========

Jota-CPC is delivered as one flat hardened block, ``jota_cpc``, built by
``make views`` from the routed database. The views are given in the following
table, and all of them lie in ``build/pnr/views``.

=========================  ====================================================
File                       Contents
=========================  ====================================================
``jota_cpc.lef``           Abstract with every signal pin and the supply pins;
                           M1 to M9 are blocked over the whole block
``jota_cpc_ss.lib``        Timing model at SS (0.63 V, 100 C), with the block's
                           extracted parasitics
``jota_cpc_ff.lib``        Timing model at FF, the same way
``jota_cpc.v``             Routed netlist, with scan
``jota_cpc.spef``          Extracted parasitics of the routed netlist
``jota_cpc.gds``           Layout, merged with the kit's cells; the SRAM
                           macros are the kit's abstracts
``jota_cpc_func.sdc``      Mission-mode constraints as the block was closed
``jota_cpc_shift.sdc``     Scan-shift constraints as the block was closed
=========================  ====================================================

The timing models are written from the mission constraints without their
driving cells, one corner per session. Exceptions between ``core_clk`` and
``fabric_clk`` stay inside the block and are not in the models.

2. Outline and pins
===================

The die is 192.780 um east to west and 288.090 um north to south (section 10.1
of the specification). Host link pins lie on the west edge, L2 pins on the
east edge, and the register port, clocks, resets and scan pins on the south
edge, all on the middle layers. The parent should place the host link
controller to the west and the L2 slice to the east, because the budgets below
assume the wire on each side.

3. Clocks and resets
====================

``core_clk`` (893 MHz) and ``fabric_clk`` (400 MHz) are asynchronous and enter
on the south edge. Their insertion delays inside the block at SS, from the
routed layout of run 13, are given in the following table. The parent's clock
tree must balance the block's port registers against its own flops with these
figures.

==============  =========  ===========================  ===========
Clock           Registers  Insertion at SS (ps)         Spread (ps)
==============  =========  ===========================  ===========
``core_clk``    33,969     364.2 to 390.8, mean 372.1   26.6
``fabric_clk``  132        102.3 to 103.3, mean 102.8   1.0
==============  =========  ===========================  ===========

``core_rst_n`` and ``fabric_rst_n`` may be asserted asynchronously. Each is
synchronized inside the block in every domain that uses it, so the parent
needs no synchronizer of its own. What each reset alone does at the ports is
given in section 10 of the interface document.

4. Timing budgets
=================

Every port is registered at the boundary. The block was closed with the
external delays of the specification: 450 ps on the host link, 560 ps on the L2
channels and 1,100 ps on the register port, of the 1,120 ps and 2,500 ps
periods. Inputs were driven by a ``BUFx4`` and outputs loaded with 4 fF. Hold
at the fast corner was closed with that driver, and some host link data inputs
keep only a few picoseconds of hold margin. A parent that drives those inputs
with sharper edges than a ``BUFx4`` must time them again.

5. Power
========

VDD and VSS reach the block on its M9 straps, 2.0 um wide at a pitch of 7.2 um.
The block was analysed with one bump of each rail in every 43.2 um by 50 um
cell of the parent's array, each bump feeding its strap over 12.8 um of its
16 um pad (section 11 of the specification). On the mission workload of run
13, at about 120 mW, the block's own static drop was 1.60% on VDD and 2.14% on
VSS. The parent's drop adds to it, so the parent must keep its own share below
the remainder of the supply's budget. The SRAM powers are the specification's
figures, so these results are estimates.

6. Test
=======

Scan runs at 100 MHz with ``test_mode`` high and ``scan_en`` selecting shift.
There are 16 chains, ``scan_in[15:0]`` to ``scan_out[15:0]``. Chains 0 to 14
hold the ``core_clk`` flops and chain 15 the ``fabric_clk`` flops, so no chain
crosses a clock domain. Each scan flop passes its QN output to the next one,
so every stage inverts the shifted data. The layout flow writes each chain's
order, with its length, to ``build/pnr/scan_chains.txt``.
