=====================
Jota-CPC Interface
=====================

Jota-CPC converts between a host link that runs a MESI caching protocol and an
accelerator L2 that does not snoop. Toward the host the converter is one caching
agent. It asks the home for 64-byte sectors, owns some of them on behalf of the
L2 and answers the home's snoops. Toward the L2 it takes line reads, sector
writes and scoped flush, invalidate and fence commands, and it recalls lines
that the host wants back. This document states what is seen at every port. The
internal design is described in the specification.

1. Conventions
==============

Host addresses are 40 bits. A sector address is ``addr[39:6]`` (34 bits) and a
line address is ``addr[39:7]`` (33 bits). A line is 128 bytes and holds sector 0
(``addr[6] = 0``) and sector 1. Data buses carry byte ``n`` of a sector on bits
``8n+7:8n``, and byte enable ``n`` belongs to byte ``n``.

Every host and L2 channel is synchronous to ``core_clk``. A cycle number in this
document is a ``core_clk`` cycle. A host channel transfers a message in every
cycle in which its valid and ready are both high at the rising edge. An L2
channel transfers a message in every cycle in which its valid is high, and the
sender must hold a credit for it.

The converter is said to *own* a sector when the home has granted it exclusive
ownership (``DATA_E``) and the converter has not yet given it up by ``WB``,
``EVICT``, ``RSP_I`` or ``RSP_I_DATA``.

2. Ports
========

2.1 Clocks, resets and test
---------------------------

The clock, reset and test ports are listed in the following table.

==================  =====  =====  ==============================================
Port                Dir    Width  Description
==================  =====  =====  ==============================================
``core_clk``        in     1      Core clock, 893 MHz
``core_rst_n``      in     1      Core reset, active low, two cycles at least
``fabric_clk``      in     1      Register clock, 400 MHz, asynchronous to core
``fabric_rst_n``    in     1      Register reset, active low, two cycles at least
``test_mode``       in     1      High in scan test. Opens every clock gate
``scan_en``         in     1      Scan shift enable
``scan_in``         in     16     Scan chain inputs
``scan_out``        out    16     Scan chain outputs, low in functional mode
==================  =====  =====  ==============================================

``test_mode`` and ``scan_en`` must be low in functional operation.

2.2 Host link
-------------

The host link ports are listed in the following table. Every channel uses
valid and ready. ``host_req`` has two header slots, each with its own valid and
ready, and slot ``s`` uses the fields at ``[2s+1:2s]`` of ``host_req_op``,
``[8s+7:8s]`` of ``host_req_id`` and ``[34s+33:34s]`` of ``host_req_addr``.

====================  =====  =====  ============================================
Port                  Dir    Width  Description
====================  =====  =====  ============================================
``host_req_valid``    out    2      Request header valid, one bit per slot
``host_req_ready``    in     2      Request header ready, one bit per slot
``host_req_op``       out    4      Request op code, 2 bits per slot
``host_req_id``       out    16     Transaction ID, 8 bits per slot
``host_req_addr``     out    68     Sector address, 34 bits per slot
``host_rsp_valid``    in     1      Response valid
``host_rsp_ready``    out    1      Response ready
``host_rsp_op``       in     2      Response op code
``host_rsp_id``       in     8      ID of the answered request
``host_rxd_valid``    in     1      Read data valid
``host_rxd_ready``    out    1      Read data ready
``host_rxd_op``       in     2      Read data op code
``host_rxd_id``       in     8      ID of the answered request
``host_rxd_data``     in     512    Sector data
``host_txd_valid``    out    1      Outgoing data valid
``host_txd_ready``    in     1      Outgoing data ready
``host_txd_op``       out    2      Outgoing data op code
``host_txd_id``       out    8      Transaction or snoop ID
``host_txd_addr``     out    34     Sector address
``host_txd_data``     out    512    Sector data
``host_snp_valid``    in     1      Snoop valid
``host_snp_ready``    out    1      Snoop ready
``host_snp_op``       in     2      Snoop op code
``host_snp_id``       in     8      Snoop ID, chosen by the home
``host_snp_addr``     in     34     Sector address
``host_srsp_valid``   out    1      Snoop response valid
``host_srsp_ready``   in     1      Snoop response ready
``host_srsp_op``      out    2      Snoop response op code
``host_srsp_id``      out    8      ID of the answered snoop
====================  =====  =====  ============================================

2.3 L2 channels
---------------

The L2 ports are listed in the following table. Each channel has its own
credit wire running against the data.

====================  =====  =====  ============================================
Port                  Dir    Width  Description
====================  =====  =====  ============================================
``l2_cpc_up``         out    1      Converter up, with no release after a link loss
``l2_peer_up``        in     1      L2 side up
``l2_cmd_valid``      in     1      Command valid
``l2_cmd_op``         in     3      Command op code
``l2_cmd_tag``        in     8      L2 tag, echoed on ``l2_fill`` and ``l2_cpl``
``l2_cmd_addr``       in     34     Sector address (line commands ignore bit 0)
``l2_cmd_scope``      in     5      Scope
``l2_cmd_credit``     out    1      Returns one command credit
``l2_wd_valid``       in     1      Write data valid
``l2_wd_data``        in     512    Write data
``l2_wd_be``          in     64     Byte enables
``l2_wd_credit``      out    1      Returns one write data credit
``l2_rcl_valid``      out    1      Recall valid
``l2_rcl_id``         out    3      Recall ID
``l2_rcl_addr``       out    33     Line address
``l2_rcl_credit``     in     1      Returns one recall credit
``l2_rcd_valid``      in     1      Recall answer valid
``l2_rcd_op``         in     2      Recall answer op code
``l2_rcd_id``         in     3      ID of the answered recall
``l2_rcd_sector``     in     1      Sector answered
``l2_rcd_data``       in     512    Sector data (``DATA`` only)
``l2_rcd_be``         in     64     Byte enables (``DATA`` only)
``l2_rcd_credit``     out    1      Returns one recall answer credit
``l2_fill_valid``     out    1      Fill valid
``l2_fill_tag``       out    8      Tag of the read
``l2_fill_sector``    out    1      Sector filled
``l2_fill_data``      out    512    Sector data
``l2_fill_credit``    in     1      Returns one fill credit
``l2_cpl_valid``      out    1      Completion valid
``l2_cpl_op``         out    2      Completion op code
``l2_cpl_tag``        out    8      Tag of the completed command
``l2_cpl_error``      out    1      The command failed
``l2_cpl_credit``     in     1      Returns one completion credit
====================  =====  =====  ============================================

2.4 Register port
-----------------

The AHB-Lite slave ports are listed in the following table. The port follows
AHB-Lite with a 32-bit data bus on ``fabric_clk``. The register map is given in
section 9.

==================  =====  =====  ==============================================
Port                Dir    Width  Description
==================  =====  =====  ==============================================
``ahb_hsel``        in     1      Slave select
``ahb_haddr``       in     12     Byte address
``ahb_htrans``      in     2      Transfer type
``ahb_hwrite``      in     1      Write
``ahb_hsize``       in     3      Transfer size
``ahb_hwdata``      in     32     Write data
``ahb_hready``      in     1      Bus ready
``ahb_hreadyout``   out    1      Slave ready
``ahb_hresp``       out    1      Error response
``ahb_hrdata``      out    32     Read data
``ahb_irq``         out    1      Interrupt, level, an enabled error is captured
==================  =====  =====  ==============================================

3. Host link messages
=====================

3.1 Op codes
------------

The op codes of every host channel are given in the following table. A code not
listed is a protocol error (section 8).

=============  ======  ==============  ==============================================
Channel        Code    Message         Meaning
=============  ======  ==============  ==============================================
``host_req``   0       ``RD_SHR``      Read a sector, shared (slot 0)
``host_req``   1       ``RD_OWN``      Read a sector with ownership (slot 0)
``host_req``   2       ``WR``          Write a full sector without ownership (slot 1)
``host_req``   3       ``EVICT``       Give up a clean owned sector (slot 0)
``host_rsp``   0       ``GO_WR``       Send the data of a ``WR``
``host_rsp``   1       ``CMP``         A ``WB`` or ``EVICT`` is complete
``host_rxd``   0       ``DATA_S``      Sector data, shared
``host_rxd``   1       ``DATA_E``      Sector data with exclusive ownership
``host_txd``   0       ``WR_DATA``     Data of a ``WR``
``host_txd``   1       ``WB``          Write back an owned sector and give it up
``host_txd``   2       ``SNP_DATA``    Data of an ``RSP_I_DATA``
``host_snp``   0       ``SNP_INV``     Snoop, the home wants the sector invalid
``host_snp``   1       ``SNP_SHR``     Snoop, the home wants a shared copy
``host_srsp``  0       ``RSP_I``       The converter holds the sector no longer
``host_srsp``  1       ``RSP_S``       Reserved, never sent
``host_srsp``  2       ``RSP_I_DATA``  Invalid, with data following as ``SNP_DATA``
=============  ======  ==============  ==============================================

Slot 0 of ``host_req`` carries only ``RD_SHR``, ``RD_OWN`` and ``EVICT``, and
slot 1 carries only ``WR``. ``WB`` is not a request header. It travels with
its data on ``host_txd``.

3.2 Which message answers which
-------------------------------

Every host transaction is answered as the following table gives.

=============  ============================  ====================================
Sent by        Message                       Answer
=============  ============================  ====================================
converter      ``RD_SHR``                    ``DATA_S`` or ``DATA_E`` on ``host_rxd``
converter      ``RD_OWN``                    ``DATA_E`` on ``host_rxd``
converter      ``WR``                        ``GO_WR`` on ``host_rsp``, then the
                                             converter sends ``WR_DATA``
converter      ``WB`` (``host_txd``)         ``CMP`` on ``host_rsp``
converter      ``EVICT``                     ``CMP`` on ``host_rsp``
home           ``SNP_INV``, ``SNP_SHR``      ``RSP_I`` or ``RSP_I_DATA`` on
                                             ``host_srsp``, and for
                                             ``RSP_I_DATA`` one ``SNP_DATA``
=============  ============================  ====================================

The converter treats ``SNP_INV`` and ``SNP_SHR`` alike. It never keeps a copy
after a snoop, so it never answers ``RSP_S``.

3.3 IDs
-------

The converter chooses the ID of every request, ``WB`` and ``EVICT``. The ID
names the table entry and the sector, as the following table gives. An ID is
in use from its request until its answer is received, and is never reused
while in use. ``GO_WR`` ends the use of a ``WR``'s ID, so a new request may
carry that ID before the ``WR_DATA`` of the first has been sent. The home
takes a ``WR_DATA`` on ``host_txd`` as the data of the ``WR`` that received
``GO_WR`` with its ID and has not yet received data.

=============================  ================================================
Source                         ID
=============================  ================================================
Request entry ``e``, sector s  ``{1'b0, e[5:0], s}``
Recall entry ``r``, sector s   ``{1'b1, 3'b000, r[2:0], s}``
=============================  ================================================

``RD_SHR``, ``RD_OWN``, ``WR`` and the ``WB`` of a write use request entry IDs.
``EVICT`` and the ``WB`` that follows a recall use recall entry IDs. ``WR_DATA``
carries its ``WR``'s ID. ``SNP_DATA`` and the snoop response carry the snoop's
ID. The home chooses snoop IDs and must not send a second snoop with an ID whose
response has not yet been sent.

3.4 Rules the host link must keep
---------------------------------

The converter relies on the following rules of the host link.

1. ``host_rsp`` and ``host_rxd`` are never back-pressured by the converter
   outside reset and map initialization, and the home must not depend on
   back-pressure there.
2. A response to the converter (``DATA_S``, ``DATA_E``, ``GO_WR``, ``CMP``) is
   delivered before any snoop that the home sends for that sector after the
   response. A response captured in the same cycle as a snoop is taken as
   earlier than the snoop.
3. The home sends at most one snoop for a sector at a time. It sends the next
   one after it has received the response to the previous one.
4. The home accepts ``host_txd`` and ``host_srsp`` without waiting for any
   request of the converter to complete.
5. A home that receives ``WB`` or ``EVICT`` for a sector it no longer lists as
   owned by the converter discards it and answers ``CMP``. (The converter may
   answer a snoop with ``RSP_I_DATA`` while its ``WB`` of the same data is in
   flight, and with ``RSP_I`` while its ``EVICT`` waits at a not-ready
   ``host_req``.)
6. A ``RD_SHR`` or ``RD_OWN`` for a sector that the home lists as owned by the
   converter is answered from memory. A silent drop of a clean sector is legal.
7. From ``GO_WR`` until the ``WR_DATA`` arrives, the home orders every later
   request to that sector after the write.

3.5 Request issue
-----------------

Each slot of ``host_req`` sends at most one header per cycle. Every host
channel that the converter drives holds its message stable from the cycle its
valid rises until it is transferred. Slot 0 headers leave in the order
in which their transactions were accepted from the L2 and the recall entries.
There is no ordering between slot 0, slot 1 and ``host_txd``. ``WR_DATA``,
``WB`` and ``SNP_DATA`` may leave in any order.

4. L2 messages
==============

4.1 Op codes
------------

The op codes of every L2 channel are given in the following table. A code not
listed is a protocol error (section 8).

============  =====  ==============  ============================================
Channel       Code   Message         Fields used
============  =====  ==============  ============================================
``l2_cmd``    0      ``READ``        tag, line address
``l2_cmd``    1      ``READ_OWN``    tag, line address, scope
``l2_cmd``    2      ``WRITE``       tag, sector address, scope, one ``l2_wd`` beat
``l2_cmd``    3      ``FLUSH``       tag, scope
``l2_cmd``    4      ``INVAL``       tag, scope
``l2_cmd``    5      ``FENCE``       tag, scope
``l2_cmd``    6      ``WRITE_LINE``  tag, line address, scope, two ``l2_wd`` beats
``l2_cmd``    7      ``WRITE_BACK``  tag, sector address, scope, one ``l2_wd`` beat
``l2_rcd``    0      ``DATA``        id, sector, data, byte enables
``l2_rcd``    1      ``ACK``         id, sector
``l2_cpl``    0      ``WRITE_DONE``  tag, error
``l2_cpl``    1      ``FLUSH_DONE``  tag
``l2_cpl``    2      ``INVAL_DONE``  tag
``l2_cpl``    3      ``FENCE_DONE``  tag
============  =====  ==============  ============================================

``l2_rcl`` carries only ``RECALL`` and ``l2_fill`` carries only fill data, so
neither has an op code. Fields not used by a message are ignored.

4.2 Which message answers which
-------------------------------

Every L2 message is answered as listed below.

- ``READ``: two ``l2_fill`` beats, sector 0 and sector 1, in either order. The
  host traffic is one ``RD_SHR`` per sector.
- ``READ_OWN``: two ``l2_fill`` beats in either order, after one ``RD_OWN`` per
  sector.
- ``WRITE``: ``WRITE_DONE`` when the data has been taken. The host traffic is
  ``WR`` then ``WR_DATA``, or ``RD_OWN`` then ``WB``, or ``WB`` alone (sections
  5.2 and 5.3).
- ``WRITE_LINE``: one ``WRITE_DONE`` for the line. Each sector is handled as a
  ``WRITE`` of that sector.
- ``WRITE_BACK``: ``WRITE_DONE`` when the data has been taken. The host traffic
  is ``WB``, or none when the sector's data has already reached the converter
  with a recall answer (section 7.2, row 7).
- ``FLUSH``: ``FLUSH_DONE``, after a ``RECALL`` of every owned line of the scope.
- ``INVAL``: ``INVAL_DONE``, after an ``EVICT`` of every owned sector of the scope.
- ``FENCE``: ``FENCE_DONE``, with no host traffic.
- ``RECALL``: one ``l2_rcd`` beat per sector, ``DATA`` or ``ACK``, in either
  order. The host traffic is ``WB``, ``EVICT``, ``RSP_I`` or ``RSP_I_DATA``.

Tags are only echoed. The L2 may reuse a tag that is still in use.

``READ`` and ``READ_OWN`` have no completion besides their fills.
``l2_cpl_error`` is high only on a ``WRITE_DONE`` whose write was refused
(section 8). Fill data is the data of ``DATA_S`` or ``DATA_E`` exactly as
received.

4.3 Write data
--------------

Every ``WRITE`` and ``WRITE_BACK`` has exactly one ``l2_wd`` beat and every
``WRITE_LINE`` has two, sector 0 first. Beats are paired with the write
commands in command order. A beat may arrive before, with or after its command.
A beat with every byte enable set is a *full* write, and any other is
*partial*. ``WRITE_LINE`` is the command for traffic in whole lines, because
``l2_cmd`` carries one command a cycle and a line read and a line write then
take half of it each.

4.4 Rules the L2 must keep
--------------------------

The converter relies on the following rules of the L2.

1. A line filled by ``READ_OWN`` is held with write permission per sector.
   The L2 writes such a sector only with ``WRITE_BACK``, which gives up the
   permission on that sector unless it is refused with error ``0x01``. The L2
   writes the sector with permission again only after a new ``READ_OWN`` of
   the line.
2. ``READ_OWN`` is sent only for a line on which the L2 holds no permission.
3. A ``WRITE_BACK`` carries every byte enable and the scope with which the line
   was read. ``WRITE`` and ``WRITE_LINE`` are sent only for sectors held
   without permission.
4. The L2 gives up permission only by ``WRITE_BACK``, by answering ``RECALL``,
   by ``INVAL`` of the scope, or by a reset of either side.
5. The L2 answers a ``RECALL`` at once, with the state it holds when it takes
   the ``RECALL``. It answers ``DATA`` for a sector that it holds modified with
   permission, ``DATA`` with the same data for a sector whose ``WRITE_BACK``
   has no ``WRITE_DONE`` yet, and ``ACK`` for every other sector (clean, absent
   or without permission). ``DATA`` carries every byte enable.
6. The L2 takes ``l2_fill``, ``l2_cpl`` and ``l2_rcl`` messages in the order
   the converter sent them, so a ``RECALL`` finds every fill sent before it
   installed and every ``WRITE_DONE`` sent before it received. A fill or
   ``WRITE_DONE`` sent in the same cycle as a ``RECALL`` is taken first. The
   converter sends the fill of a granted sector no later than any ``RECALL``
   that covers it.
7. ``INVAL`` is sent only after the L2 has dropped every line of the scope and
   sent ``WRITE_BACK`` for its modified sectors, and no ``READ_OWN`` fill of a
   line of the scope is outstanding.
8. The L2 sends no write to a line while a ``READ`` or ``READ_OWN`` fill of
   that line is outstanding.

A ``WRITE`` or ``WRITE_LINE`` to a sector that the map lists as owned is still
taken as a write-back, but only ``WRITE_BACK`` is safe against a ``RECALL``
that crosses it, because the converter can then drop the copy that arrives
after the recall answer.

5. Operation
============

5.1 Reads
---------

``READ`` sends ``RD_SHR`` for sector 0 and then sector 1 of the line. The data
is forwarded to ``l2_fill`` in the cycle after it is captured, with the
``READ``'s tag. A message is captured in the cycle after its transfer, when it
is in the port register, so a fill is on ``l2_fill`` two cycles after its
``host_rxd`` transfer. ``READ`` does not enter the dirty-line map.

``READ_OWN`` enters the line into the dirty-line map with its scope and sends
``RD_OWN`` for both sectors. Each ``DATA_E`` grants its sector. A ``READ_OWN``
of a line already in the map reuses the map entry with the new ``READ_OWN``'s
scope, and asks the home again (rule 6 of section 3.4). When the set of a new
line is full, the converter replaces an invalid way first, else a way chosen at
random among those whose every sector is owned or invalid. The replaced line is
recalled from the L2 as after a snoop (section 6.1), without a snoop response.
A ``DATA_S`` answer to ``RD_OWN`` is logged (``0x09``) and taken as ``DATA_E``.

5.2 Writes to sectors the converter does not own
------------------------------------------------

A full ``WRITE`` sends ``WR`` on slot 1 and parks the data in the drain buffer.
When ``GO_WR`` arrives, the data leaves as ``WR_DATA``. A partial ``WRITE``
sends ``RD_OWN``. When its ``DATA_E`` arrives, the bytes whose enable is low
are taken from the host data, and the merged sector is written back with
``WB``. ``WRITE_DONE`` is sent once the data is in the drain buffer, before the
host sees it. Host visibility is given by ``FENCE``.

5.3 Writes to owned sectors
---------------------------

A full ``WRITE_BACK`` to an owned sector is written back with ``WB`` at once,
and the sector is given up. A partial one is refused. Its ``WRITE_DONE`` has
``l2_cpl_error`` set, error ``0x01`` is logged, the data is dropped and the
sector stays owned, so host memory is unchanged. A ``WRITE_BACK`` that meets a
recall of its line is handled as in section 7.2, rows 5 and 7. A ``WRITE`` or
``WRITE_LINE`` to a sector that is owned is taken in the same way.

5.4 Flush and invalidate
------------------------

``FLUSH`` waits until every earlier host transaction of the request entries
has completed. It then reads every map set and recalls each line of its scope
that has an owned sector. ``FLUSH_DONE`` is sent when every set has been read
and every recall that the flush started has completed at the host. Later
commands proceed during the walk, and a line whose ``READ_OWN`` is accepted
after the ``FLUSH`` may stay owned.

A write of the scope accepted while its walk waits for a pass or is in it
counts as part of that walk, because it may evict a line that the pass would
have recalled. The walk then completes only after that write has completed
(section 5.5). A held command's walk waits from the cycle it starts. Writes
accepted after the pass has ended do not delay the walk.

``INVAL`` waits like ``FLUSH``. It then reads every map set and gives up each
owned sector of its scope with ``EVICT``, without a ``RECALL``. ``INVAL_DONE``
is sent when every ``EVICT`` has its ``CMP``. Commands after an ``INVAL`` wait
until its walk has read every set.

Walks of different scopes share passes over the map. A scope whose command
arrives during a pass is walked by the next pass, so a walk ends within two
passes of about 260 cycles each, plus the time its recalls take and until every
recall of a line of the scope has completed.

A ``FLUSH`` of a scope whose earlier one has not completed is held in the
converter without holding later commands, and starts when the earlier one
completes. A held ``INVAL`` holds every later command until its own walk has
read every set, so each held ``INVAL`` has a walk of its own and a further
``INVAL`` of the scope never completes together with it. Held ``FLUSH``
commands of the scope that arrived before a walk started complete with that
walk. The converter holds up to 16 ``FLUSH``,
``INVAL`` and ``FENCE`` commands in all. A further one waits, and holds later
commands, until a place frees.

5.5 Fences
----------

Every sector write, recall, ``WB`` and ``EVICT`` counts against the scope
that it belongs to (a ``WRITE_LINE`` counts as two sector writes) from the
cycle it is accepted until it completes. A write completes when its
``WR_DATA`` has been read out of the drain buffer for ``host_txd``, or when its
``WB`` has its ``CMP``. A recall completes when every ``WB`` and ``EVICT`` that
it caused has its ``CMP`` and its snoop's answer, with the ``SNP_DATA`` of an
``RSP_I_DATA``, has been transferred, with no other answer of a recall still
on its way to the pins (section 6.3). A recall counts against the scope of the
recalled line.

``FENCE`` completes when everything of its scope that was accepted before the
``FENCE`` has completed, no ``FLUSH`` or ``INVAL`` of the scope accepted before
it is still in progress and no snoop data is still to be read out. Writes of
the scope accepted after the ``FENCE`` do not delay it, from the first command
after the ``FENCE`` on. A ``FENCE`` of a scope whose earlier ``FENCE`` is not
complete is held, without holding later commands, and starts when the earlier
one completes, so that a steady stream of writes cannot hold the earlier one
off. A held ``FENCE`` therefore also waits for the writes of its scope accepted
while it was held, which are bounded by the earlier ``FENCE``'s own wait. Held
``FENCE`` commands of the scope that arrived before that start complete with
it. ``FENCE_DONE`` messages of one scope leave in order.

At ``FENCE_DONE``, the host port can still hold up to two messages for
``host_txd`` and two answers for ``host_srsp``. Those for ``host_txd`` can
include a ``WR_DATA`` that the ``FENCE`` waited for, and the ``SNP_DATA`` that
carries the data of a write whose ``WB`` the snoop took (section 6.1, rows 1
and 2). The host sees them because it accepts ``host_txd`` without waiting
(rule 4 of section 3.4) and orders later requests to a written sector after
the write (rule 7).

With nothing outstanding and a completion credit in hand, ``FENCE_DONE`` is
on ``l2_cpl`` 10 cycles after the ``FENCE``'s transfer on ``l2_cmd``, unless an
earlier command holds the ``FENCE`` back. A ``FENCE`` that waits gives
``FENCE_DONE`` within 10 cycles of the pin event that completes the last item
it waits for, as given in the following table, when ``l2_cpl`` is free and
no other snoop answer of a recall is on its way to the pins.

=======================================  ===========================  ======
Last item waited for                     Pin event                    Cycles
=======================================  ===========================  ======
``WB`` of a write                        ``CMP`` on ``host_rsp``      7
Recall, a ``WB`` or ``EVICT`` last       ``CMP`` on ``host_rsp``      6
Recall, the snoop's answer last          ``RSP_I`` on ``host_srsp``,  7
                                         or ``SNP_DATA`` on
                                         ``host_txd``
Earlier ``FLUSH`` or ``INVAL``           Its completion on            3
                                         ``l2_cpl``
``WR_DATA`` of a write                   ``WR_DATA`` on ``host_txd``  3
=======================================  ===========================  ======

The ``WR_DATA`` figure holds with ``host_txd_ready`` high. While it is low,
``FENCE_DONE`` can come before the ``WR_DATA``, as above. ``l2_cpl`` carries
one message a cycle, and the L2's completion credits gate each. Completions
leave in the order ``FLUSH_DONE`` and ``INVAL_DONE`` (lowest scope first),
held commands that complete with a walk or fence, ``FENCE_DONE`` (lowest scope
first) and ``WRITE_DONE``. Each message sent ahead delays a ``FENCE_DONE`` by
one cycle, so completions of lower scopes that keep coming hold it off for as
long as they come. A returned credit is used 3 cycles after its pulse.

6. Snoops
=========

6.1 Outcome of a snoop
----------------------

A snoop of sector s is answered from the converter's own state in the cycle of
its lookup, or is held until the L2 answers a recall. The outcome for every
state of the sector is given in the following table. The table is read from the
top, and the first row that applies decides.

===  ==============================================  ==============================
#    State of the sector at the snoop                Outcome
===  ==============================================  ==============================
1    A ``WB`` of it is not yet read out for          ``RSP_I_DATA`` and ``SNP_DATA``
     ``host_txd``                                    with the parked data. The
                                                     ``WB`` is dropped.
2    A ``WB`` of it has been read out for            ``RSP_I_DATA`` and ``SNP_DATA``
     ``host_txd`` (it may still wait for             with the same data. The
     ``host_txd_ready``), no ``CMP`` yet             ``WB`` still completes.
3    An ``EVICT`` of it waits to be sent or has no   ``RSP_I``. An unsent
     ``CMP`` yet                                     ``EVICT`` is dropped.
4    A recall of its line is in flight, and the      Held. Answered ``RSP_I_DATA``
     L2 has not answered the sector                  with the recall data on
                                                     ``DATA``, ``RSP_I`` on ``ACK``.
                                                     No ``WB`` or ``EVICT`` of it.
5    Owned, with no recall in flight                 Held. ``RECALL`` of the whole
                                                     line, answered as in row 4.
                                                     The other sector, if owned,
                                                     leaves as ``WB`` on ``DATA``
                                                     and ``EVICT`` on ``ACK``.
6    Any other state: absent, ``RD_SHR``, ``WR`` or  ``RSP_I``
     ``RD_OWN`` outstanding without ``DATA_E``,
     recalled sector already answered and released
===  ==============================================  ==============================

A sector counts as owned from the cycle its ``DATA_E`` is captured (section
5.1). A snoop captured in the same cycle as that ``DATA_E`` finds the sector
owned. A line that is recalled leaves the map when the recall is taken, except
for a sector whose ``RD_OWN`` is still outstanding.

``SNP_DATA`` is transferred on ``host_txd`` in the cycle in which its
``RSP_I_DATA`` is transferred on ``host_srsp`` or later. No ``RD_SHR``,
``RD_OWN`` or ``WR`` of a sector is transferred on ``host_req`` between the
transfer of a snoop of that sector that is answered ``RSP_I_DATA`` and the
transfer of its ``SNP_DATA``, so the home holds the snooped data when it
answers (rule 6 of section 3.4). A request may cross a snoop that is answered
``RSP_I`` (section 7.2, row 1).

A ``WB`` or ``EVICT`` of a sector is not started while a snoop of that sector
is in the lookup, so a snoop's answer never reaches the pins ahead of a
write-back of the same sector that the snoop found unsent. A ``WB`` read out
before the lookup decides (row 2) can still be transferred after the snoop's
``RSP_I_DATA``, ahead of its ``SNP_DATA``, and the home discards it (rule 5 of
section 3.4). A snoop whose lookup meets the ``CMP`` of the sector's ``WB`` in
the same cycle is answered ``RSP_I``.

The other sector of a recalled line may still wait for its ``DATA_E`` when the
snoop is looked up. If that ``DATA_E`` is captured no later than the cycle in
which the ``RECALL`` is sent, the fill leaves no later than the ``RECALL`` and
the sector leaves with the line as in row 5. If it is captured later, the fill
reaches the L2 after the ``RECALL``, so the L2's answer for that sector is
ignored and the sector stays owned, with no ``EVICT``. A snoop of such a
sector is held until the recall has completed, and then recalls the line
again.

6.2 Snoop response time
-----------------------

A snoop is *transferred* in the cycle in which ``host_snp_valid`` and
``host_snp_ready`` are high. For a snoop that ends in row 6 of section 6.1, or
in row 3, ``host_srsp_valid`` rises in the fifth cycle after the transfer cycle
when no other lookup contends for the map bank. It rises no later than the
sixth cycle whenever the snoop window has room for the snoop in the cycle after
its transfer (section 6.3), however many snoops to one bank change the map.
This count is the figure ``snoop_response_cycles``. A snoop that finds the
window full waits in the host port, one cycle for each cycle without room,
because earlier snoops hold the recall entries. A held snoop is answered within
4 cycles of the ``l2_rcd`` beat that resolves it. ``host_srsp_ready`` low
delays every later response.

6.3 Snoop back-pressure
-----------------------

The converter counts places: each snoop that it has taken from the host port
and whose lookup has not yet decided, and each recall entry in use. It takes a
snoop only while it holds fewer than four undecided snoops and fewer than seven
places are filled, because every snoop it holds may need a recall entry. The
window has room in a cycle when both hold. A snoop fills a place from the
cycle after its transfer, or later while the host port holds it, until its
lookup decides, which is the cycle before its answer rises when the converter
answers it from its own state. A recall entry, whether taken by a snoop, a
walk or a replacement, fills a place from that decision until its recall has
completed: every ``WB`` and ``EVICT`` of the line has its ``CMP``, each snoop
answer of the entry has been transferred on ``host_srsp``, with the
``SNP_DATA`` of an ``RSP_I_DATA`` on ``host_txd``, and no other answer or
``SNP_DATA`` of a recall is still on its way to the pins. An entry holds one
snoop of each sector of its line.

The host port holds two more snoops, in its input and skid registers, and
``host_snp_ready`` is low while both are full, while the core is in reset and
while the map initializes. ``host_srsp_ready`` low does not lower
``host_snp_ready`` by itself. Snoops are taken until the places are filled, and
the host port holds two answers for ``host_srsp``. At most 17 transferred
snoops are unanswered at once: 13 in the converter, two in the host port's
registers and two answers waiting for ``host_srsp_ready``. The 13 are six
recall entries with two held snoops each and the snoop taken last, because a
snoop is taken only while at most six places are filled. With
``host_srsp_ready`` high the figure is 15. A snoop that has been transferred is
always answered.

7. Ordering and collisions
==========================

7.1 Command order
-----------------

Commands on ``l2_cmd`` are taken in order. A command that must wait holds every
later command. ``WRITE_DONE`` messages leave in ``WRITE`` order. Other
completions leave when their command completes, and may pass a ``WRITE_DONE``.
Fills of different reads may leave in any order.

7.2 Requests that meet on one line or resource
----------------------------------------------

The outcome wherever two requests meet on one line or one resource is given in
the following table.

===  ==================================================  ==========================
#    Case                                                Outcome
===  ==================================================  ==========================
1    Snoop against ``READ_OWN`` of the same line         Section 6.1, rows 5 and 6,
                                                         by the capture cycle of
                                                         ``DATA_E``
2    Snoop against ``WRITE`` of the same sector          ``WR`` outstanding: row 6.
                                                         Parked ``WB``: rows 1, 2.
3    Snoop against a recall of the same line             Row 4
4    Snoop against a replacement of the same line        Row 4, the replacement is a
                                                         recall
5    Full write to a sector that a recall still waits    The write's data becomes
     for                                                 the recall data of that
                                                         sector. The L2's ``DATA``
                                                         or ``ACK`` for it is
                                                         ignored.
6    Write to a sector whose data was handed to a        The handed data leaves as
     recall as in row 5                                  ``WB`` at once, and the
                                                         write waits for its ``CMP``
7    ``WRITE_BACK`` of a sector whose recall answer      Dropped. ``WRITE_DONE``
     has been taken, or that is no longer owned          without error.
8    Write to a sector that a recall does not carry      Proceeds as a write of a
     (not owned when the recall started)                 sector not owned
9    Write to a sector whose recall ``WB`` or ``EVICT``  Waits until that completes
     is in progress
10   ``READ`` or ``READ_OWN`` on a line with a recall    Waits until the recall
     in flight                                           completes
11   ``READ`` or ``READ_OWN`` on a line with an          Waits until that transaction
     outstanding host transaction (parked write or       completes. The read then
     read)                                               sees the written data.
12   Two writes to one sector                            The second waits until the
                                                         first has its ``GO_WR`` or
                                                         its ``WB`` has ``CMP``
13   ``WRITE`` to the other sector of a line with an     Proceeds. A ``WRITE_LINE``
     outstanding write                                   waits.
14   ``FLUSH`` or ``INVAL`` against earlier writes       Waits until every request
     and reads                                           entry is free
15   ``FENCE`` against an earlier ``FLUSH`` of the       Completes after ``FLUSH_DONE``
     scope                                               conditions hold
16   ``FENCE`` against later writes of the scope         Not delayed by them
17   Request table full                                  The command that needs an
                                                         entry waits
18   Recall entries full                                 Snoop lookup waits and
                                                         ``host_snp_ready`` falls.
                                                         ``READ_OWN`` needing a
                                                         replacement and walks wait.
19   Drain buffer with two or fewer free slots           Write beats wait in the L2
                                                         port. The last two slots
                                                         are kept for recall data.
20   Map set with no replaceable way                     ``READ_OWN`` waits
===  ==================================================  ==========================

8. Protocol errors
==================

The converter checks the messages it receives. Each error is logged with a
code and the sector address of the message and raises the error event of the
register block, unless bit n of the ``CONTROL`` register is set for code n.
For ``l2_rcd`` the address is the sector address of the recall entry that its
ID names, or zero when that entry is free. It is zero for ``host_rsp`` and
``host_rxd``. A masked code raises no event: it is neither captured nor counted
in ``ERRORS``, and its action is still taken. The converter never stops on an
error. The codes and the action taken are given in the following table.

======  ==============================  ==================================================
Code    Error                           Action
======  ==============================  ==================================================
0x01    Partial ``WRITE`` to an         Data dropped, ``WRITE_DONE`` with error, sector
        owned sector                    stays owned
0x02    Partial ``DATA`` for an         Taken as ``ACK``. The data is dropped.
        owned sector of a recall
0x03    Reserved                        Every ``l2_cmd`` op code is defined
0x04    ``l2_rcd`` for a recall         Beat dropped
        entry or sector that is not
        waiting
0x05    ``DATA`` for a sector the       Taken as ``ACK``. The data is dropped.
        recall did not ask for
        (not owned when the recall
        entry was taken)
0x06    ``host_rsp`` not expected       Dropped
        (unknown op, ID not waiting)
0x07    ``host_rxd`` not expected       Dropped
0x08    Unknown ``host_snp`` op         Answered ``RSP_I``
0x09    ``DATA_S`` for ``RD_OWN``       Taken as ``DATA_E``
======  ==============================  ==================================================

9. Register map
===============

.. include:: registers.rst

10. Reset and start-up
======================

10.1 Core reset
---------------

``core_rst_n`` is sampled at the rising edge of ``core_clk``, so its assertion
takes effect at the first edge that samples it low and the clock must run
during reset. It must stay low for at least two ``core_clk`` cycles (2.24 ns),
so that at least one edge samples it with setup and hold met. The core domain
then stays in reset for at least three cycles (3.36 ns), which is longer than
one ``fabric_clk`` period (2.5 ns), so the register crossing always sees the
reset. A shorter pulse is not supported. It can be missed, or give the core
domain one or two cycles of reset that the fabric side misses, and the register
crossing then never rejoins (``IRQ_STATUS.CORE_READY`` stays low and the next
core register access never ends).

Within two cycles of its fall
every core-domain output is idle: valids and credit pulses low,
``host_rsp_ready``, ``host_rxd_ready`` and ``host_snp_ready`` low, and
``l2_cpc_up`` low. The outputs stay so while ``core_rst_n`` is low. A core reset
clears every table, the fence counters and the credit counters, and drops
every message that has been received and not completed. A core reset is a
host link reset, so the link controller resets with the converter. The L2 sees
``l2_cpc_up`` fall, fails the commands outstanding on this link and gives up
the lines it holds through this link.

After ``core_rst_n`` rises, the synchronizer takes three cycles. The map then
initializes by writing every set invalid, which takes 256 cycles, and no port
accepts a transfer during it. ``l2_cpc_up`` rises and the host readies open
no later than 264 cycles after ``core_rst_n`` rises. A transfer in the first
cycle in which a ready is high is accepted normally.

10.2 L2 up and credits
----------------------

The link to the L2 is *up* while ``l2_cpc_up`` and ``l2_peer_up`` are both
high. The credits of each channel are given in the following table.

====================  ===========  ============================================
Channel               Holder       Credits advertised
====================  ===========  ============================================
``l2_cmd``            L2           8, by the converter
``l2_wd``             L2           8, by the converter
``l2_rcd``            L2           8, by the converter
``l2_rcl``            converter    1 to 15, by the L2
``l2_fill``           converter    1 to 255, by the L2
``l2_cpl``            converter    1 to 15, by the L2
====================  ===========  ============================================

While the link is not up, both sides hold zero credits, send no credit pulses
and send no messages. Credit pulses received while the link is not up are
ignored. When the link comes up, each side advertises its buffers by one
credit pulse per cycle on each credit wire. The converter's first pulses come
within 4 cycles of the link coming up, and a message may use a credit in the
cycle after its pulse. Afterwards one credit returns for each
freed buffer entry, one pulse per cycle at most.

The converter reserves one fill credit for each ``RD_SHR`` and ``RD_OWN`` of a
read when the request is sent, so read data is never held. Full rate needs at
least ``TABLE_DEPTH + 16`` fill credits.

``l2_cpc_up`` is high once the map has initialized after a core reset, except
during the release after a link loss described below.

10.3 L2 reset
-------------

The link goes down while the converter is up when ``l2_peer_up`` falls, which
means that the L2 has reset and has lost every line that it held through this
link. The converter then acts as follows.

1. ``l2_cpc_up`` falls in the cycle after ``l2_peer_up`` falls and stays low
   until the release in step 4 has ended. Messages and credit pulses from the
   L2 in the cycle in which ``l2_peer_up`` falls, and later while the link is
   down, are dropped. The converter may still send a message or credit pulse in
   that cycle and the next, which the L2 drops, and sends none after them.
2. Messages in the L2 receive buffers and commands not yet accepted are
   dropped, and the drain slots of their write data are freed. Fills and
   completions for the L2 are dropped. Commands accepted before the link went
   down complete at the host without a completion to the L2.
3. Every recall that waits for the L2, and every recall started while the
   link is down, is taken as answered with ``ACK`` for both sectors at once.
   A held snoop is answered ``RSP_I``, data handed over by a write still leaves
   as ``WB``, and every other owned sector of the line leaves with ``EVICT``. No
   snoop waits for the L2. With ``host_srsp_ready`` high, the held snoops are
   answered one a cycle, each within 12 cycles of the fall of ``l2_peer_up``
   plus one cycle for every held snoop answered before it. A snoop transferred
   while the link is down is answered within 12 cycles of its transfer when
   the snoop window has room for it (section 6.3). Otherwise the snoop waits
   until a recall entry frees. That needs the host's ``CMP`` of every ``EVICT``
   and ``WB`` of the entry, and the transfer of every snoop answer of a recall
   on ``host_srsp`` and of the ``SNP_DATA`` of an ``RSP_I_DATA`` on
   ``host_txd``. The snoop is then answered within 12 cycles of the last of
   these.
4. Once every request entry is free and no walk is in progress, every scope is
   walked as by ``INVAL``, and each owned sector in the map is given up with
   ``EVICT``. No ``INVAL_DONE`` is sent. When the last ``EVICT`` has its
   ``CMP``, the release has ended and ``l2_cpc_up`` rises.

The link comes up again once ``l2_peer_up`` is high, and credits are then
advertised as after a core reset. The map lists no line of the L2 at that
point, so every sector is one that the converter does not own, and a partial
``WRITE`` to it is served as in section 5.2. A ``FLUSH``, ``INVAL`` or ``FENCE``
accepted before the link went down completes at the host but sends no
completion.

10.4 Fabric reset
-----------------

``fabric_rst_n`` is sampled at the rising edge of ``fabric_clk`` and must stay
low for at least two ``fabric_clk`` cycles (5 ns), as ``core_rst_n`` must for
its own clock. The fabric domain then stays in reset for at least three
``fabric_clk`` cycles, far longer than the core side's synchronizer needs.

``fabric_rst_n`` resets the register block alone. The host and L2 channels
keep working. Control values return to their reset values in the core domain
after the crossing, and a register access in the first cycle after the reset
ends is served normally. The register map gives the reset values and the
behaviour of a register access while the core domain is in reset.

11. Throughput
==============

The converter moves one 64-byte sector per cycle toward the host and one toward
the L2 at the same time. This holds for ``READ`` and full ``WRITE_LINE`` of
whole lines on lines outside the map, with ``host_txd_ready`` high, at least
``TABLE_DEPTH + 16`` fill credits, and a home that answers every request a
fixed number of cycles after it is sent. A line's round trip is counted at the
table from the cycle its first request leaves to the cycle its last answer
arrives, and is the pin round trip of a sector plus three (two port registers,
and the second sector answered one cycle after the first). Full rate holds for
a line round trip of up to ``TABLE_DEPTH`` cycles or 56 cycles, whichever is
smaller, which is a pin round trip of ``TABLE_DEPTH - 3`` or 53. Below 56
cycles, a line round trip one cycle longer than ``TABLE_DEPTH`` lowers the rate
of each direction within bounds that the specification derives (914 to 970
sectors per kcycle at the default depth of 32). Above 56 cycles the drain
buffer bounds each direction to 62 sectors in every L + 6 cycles, with L the
line round trip, whatever the depth.
