9.1 Register summary
---------------------

The register slave runs on ``fabric_clk``. It holds three registers of its own
and gives access to eleven registers that live in the core domain, where the
control word is used and the counters and the first-error capture are kept.
Offsets are byte offsets on ``ahb_haddr``. The registers are listed in the
following table. Every offset that the table does not list is reserved.

========  ===================  ======  ======  ============
Offset    Name                 Access  Domain  Reset value
========  ===================  ======  ======  ============
0x000     ``ID``               RO      fabric  0x4350_4301
0x004     ``IRQ_ENABLE``       RW      fabric  0x0000_0000
0x008     ``IRQ_STATUS``       RO      fabric  see 9.2
0x010     ``CONTROL``          RW      core    0x0000_0000
0x014     ``COMMAND``          WO      core    0x0000_0000
0x018     ``STATUS``           RO      core    live
0x01C     ``ERROR_INFO``       RO      core    0x0000_0000
0x020     ``ERROR_ADDR``       RO      core    0x0000_0000
0x030     ``TO_HOST_SECTORS``  RO      core    0x0000_0000
0x034     ``TO_L2_SECTORS``    RO      core    0x0000_0000
0x038     ``SNOOPS``           RO      core    0x0000_0000
0x03C     ``RECALLS``          RO      core    0x0000_0000
0x040     ``FENCES``           RO      core    0x0000_0000
0x044     ``ERRORS``           RO      core    0x0000_0000
========  ===================  ======  ======  ============

9.2 Register fields
-------------------

The fields of the fabric registers are given in the following table. Bits that
the table does not list read as zero and ignore writes.

==============  ======  ===============  ==========================================
Register        Bits    Field            Description
==============  ======  ===============  ==========================================
``ID``          31:8    ``DEVICE``       0x435043
``ID``          7:0     ``REVISION``     0x01
``IRQ_ENABLE``  0       ``ERROR``        Enables ``ahb_irq`` for a captured error
``IRQ_STATUS``  0       ``ERROR``        ``ERROR_INFO.VALID`` as seen on the
                                         fabric side
``IRQ_STATUS``  1       ``CORE_READY``   Core registers can be accessed
==============  ======  ===============  ==========================================

``ahb_irq`` is high while ``IRQ_ENABLE.ERROR`` and ``IRQ_STATUS.ERROR`` are both
high. ``IRQ_STATUS.ERROR`` follows ``ERROR_INFO.VALID`` within four
``fabric_clk`` cycles, and ``ahb_irq`` follows one cycle later.

The fields of the core registers are given in the following table.

===================  ======  =================  ====================================
Register             Bits    Field              Description
===================  ======  =================  ====================================
``CONTROL``          31:0    ``CONTROL``        Control word, driven to the core as
                                                ``cfg_control``. Reads back as
                                                written.
``COMMAND``          0       ``ERROR_CLEAR``    Write 1 to clear the error capture
``COMMAND``          1       ``COUNTER_CLEAR``  Write 1 to clear the six counters
``STATUS``           0       ``MAP_READY``      The map is initialized
``STATUS``           1       ``LINK_UP``        ``l2_cpc_up`` and ``l2_peer_up``
                                                are both high
``STATUS``           14:8    ``TABLE_COUNT``    Request entries in use
``STATUS``           19:16   ``RECALL_COUNT``   Recall entries in use
``STATUS``           30:24   ``DRAIN_FREE``     Free drain buffer slots
``ERROR_INFO``       7:0     ``CODE``           Code of the first error (section 8)
``ERROR_INFO``       17:16   ``ADDR_HIGH``      Bits 33:32 of its sector address
``ERROR_INFO``       30      ``OVERFLOW``       A further error came after the first
``ERROR_INFO``       31      ``VALID``          An error has been captured
``ERROR_ADDR``       31:0    ``ADDR``           Bits 31:0 of its sector address
``TO_HOST_SECTORS``  31:0    ``COUNT``          Sectors sent on ``host_txd``
``TO_L2_SECTORS``    31:0    ``COUNT``          Sectors sent on ``l2_fill``
``SNOOPS``           31:0    ``COUNT``          Snoops answered
``RECALLS``          31:0    ``COUNT``          ``RECALL`` messages sent
``FENCES``           31:0    ``COUNT``          ``FENCE_DONE`` completions sent
``ERRORS``           31:0    ``COUNT``          Protocol errors detected
===================  ======  =================  ====================================

The first protocol error after a clear is captured with its code and sector
address, and ``VALID`` is set. Later errors set ``OVERFLOW`` and leave the
captured code and address unchanged. Errors detected in one core cycle come
from different channels, and each counts as one event. The first of them in the
order ``l2_cmd``, ``l2_rcd``, ``host_rsp``, ``host_rxd``, ``host_snp`` is the
one captured, and the others set ``OVERFLOW``. ``ERROR_CLEAR`` returns
``ERROR_INFO`` and ``ERROR_ADDR`` to zero. An error detected in the same core
cycle as the clear takes effect, so it is captured as the first error after the
clear.

The counters are 32 bits wide and wrap from 0xFFFF_FFFF to zero. Each counts
one per event, and ``ERRORS`` counts every error whether or not it was
captured, but not a masked code (section 8). A message is counted when the host
port takes it, so while ``host_txd`` or ``host_srsp`` is stalled a count can
lead the transfers on the pins by up to two. ``COUNTER_CLEAR`` sets all six to
zero, and an event in the same core cycle as the clear is not counted.
``ERROR_CLEAR`` leaves the counters alone. A ``COMMAND`` write with both bits
set performs both clears. ``COMMAND`` reads as zero.

9.3 Transfers
-------------

Every transfer must be a 32-bit word (``ahb_hsize`` = 2) at an offset that is a
multiple of four and lies in the register table. Any other transfer ends with
the two-cycle ERROR response of AHB-Lite (``ahb_hresp`` high with
``ahb_hreadyout`` low, then both high) in its first data-phase cycle, and a
write has no effect. NONSEQ and SEQ transfers are served alike. A write to a
read-only register is ignored and ends with OKAY.

A fabric register is read or written with no wait state. A core register access
takes wait states while it crosses to the core and back. With both domains out
of reset it completes with OKAY after 5 to 9 wait states. A read returns the
core's value at the moment the request reaches the core domain. Registers read
in separate transfers are therefore not a consistent set, so a counter can
change between two reads. A write to ``CONTROL`` is in effect in the core
domain before the transfer completes.

9.4 Access against each reset
-----------------------------

``fabric_rst_n`` and ``core_rst_n`` each pass through a three-stage reset
synchronizer, and each domain's synchronized reset is synchronized again into
the other domain. The crossing resets both of its halves together, so a reset
of either domain ends an access in flight and never lets a held request reach
the core a second time. The effect of each reset on a register access is
given in the following table.

======================================  ==========================================
Case                                    Outcome
======================================  ==========================================
Transfer while the slave is in reset    Not accepted. The slave leaves reset at the
                                        third rising edge of ``fabric_clk`` after
                                        ``fabric_rst_n`` rises, and
                                        ``ahb_hreadyout`` is high meanwhile.
Fabric reset during a core access       The transfer ends with OKAY. Its write may
                                        still take effect. ``CONTROL`` then
                                        returns to its reset value once the reset
                                        has crossed.
First transfer after a fabric reset     Served normally. A core register access
                                        waits until the crossing has resumed
                                        and takes at most 16 wait states.
Core access while the core domain is    ERROR at once. ``IRQ_STATUS.CORE_READY``
in reset                                is low meanwhile.
Core reset during a core access         The access ends with ERROR, within six
                                        ``fabric_clk`` cycles of the core reset
                                        reaching the crossing.
First transfer after a core reset       ERROR while the fabric domain still sees
                                        the core in reset, for up to four
                                        ``fabric_clk`` cycles after the
                                        synchronized core reset rises. Later
                                        accesses wait until the crossing has
                                        resumed and are then served normally.
                                        ``IRQ_STATUS.CORE_READY`` is high again
                                        within 22 ``fabric_clk`` cycles of the
                                        first ``fabric_clk`` edge after
                                        ``core_rst_n`` rises.
Fabric register during a core reset     Served normally
======================================  ==========================================

The register values after each reset are given in the following table.

===================================  ========================  ======================
Registers                            After a fabric reset      After a core reset
===================================  ========================  ======================
``IRQ_ENABLE``                       Reset value               Kept
``CONTROL``                          Reset value, once the     Reset value
                                     reset has crossed
``ERROR_INFO``, ``ERROR_ADDR``       Kept                      Reset value
Counters                             Kept                      Reset value
===================================  ========================  ======================

While the fabric domain alone is in reset, the core keeps using its last
``CONTROL`` value until the reset reaches the core half of the crossing, which
takes no more than seven ``core_clk`` cycles after the slave enters reset.
