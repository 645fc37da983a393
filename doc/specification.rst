=========================
Jota-CPC Specification
=========================

1. Function
===========

Jota-CPC is the host coherence protocol converter of a GPU-attach bridge. One
converter serves one host link. Toward the host it is a MESI caching agent that
asks the home for 64-byte sectors and answers snoops. Toward the accelerator it
serves an L2 that keeps release consistency and does not snoop. The L2 reads
lines shared or with ownership, writes sectors with byte enables, and orders
its writes by scoped flush, invalidate and release-fence commands. The
converter tracks every line that the L2 holds with ownership in a dirty-line
map and recalls a line when the host snoops it.

The converter is built on ASAP7 for 893 MHz (1.12 ns) at the slow corner (SS,
0.63 V, 100 C) and is placed flat, with about 50,000 standard cells and 16 SRAM
macros. It moves one 64-byte sector per cycle in each direction at once, the
link's full payload rate of 57 GB/s. Everything seen at the ports, including
the message encodings, the collision outcomes and the reset behaviour, is
given in the interface document. This document gives
the design behind it.

Two ideas are taken from the directory protocol of *Memory Hierarchy and
Network Design Tradeoffs for Clustered Processors* (D. B. Gottlieb, 2004). The
map entry keeps one state per sub-block of a longer line, as the directory
entry of section 5.3.1 keeps one status vector per sub-block of a main cache
line. The recall asks for a whole line once and is answered per sector with
data for a modified sector and a plain acknowledge for a clean one, as the
line invalidation of section 5.3.2 and table 5.1 is answered with a
write-back or an acknowledge.

2. Units
========

Each unit is one module in one file. The units are listed in the following
table, with the cell counts planned before the first synthesis.

===============================  ============================================  ======
Module                           Contents                                      Cells
===============================  ============================================  ======
``cpc_host_port``                Host port registers and skid buffers          5,000
``cpc_l2_port``                  L2 port registers, receive buffers, credits   4,500
``cpc_map``, ``cpc_map_bank``    Dirty-line map: four banks, arbiters,         6,000
                                 read-modify-write with forwarding,
                                 initialization
``cpc_txn_table``                Request entries, 8 recall entries, two        14,000
                                 address-match ports
``cpc_drain_buffer``             Eight regfile macros, free list, byte-enable  10,000
                                 store, merge at read-out
``cpc_scope_walker``             Walk sequencer, 32 scopes of fence counters   1,500
``cpc_host_engine``              Host issue, responses, snoops, ``host_txd``   2,000
``cpc_l2_engine``                Command pipeline, recall answers              2,000
``cpc_regs``, ``cpc_reg_cdc``    AHB-Lite slave and crossings                  2,000
``cpc_map_ram``,                 Wrappers of macros, ICG cells and             --
``cpc_drain_ram``,               synchronizers
``cpc_clock_gate``,              
``cpc_sync``,                    
``cpc_reset_sync``               
===============================  ============================================  ======

The top ``jota_cpc`` has one parameter, ``TABLE_DEPTH``, the number of request
entries. Its default is 32, and 32 to 64 are legal. The first synthesis set
it to 32, the value nearest the planned cell count. Full rate holds up to a
line round trip of ``TABLE_DEPTH`` or 56 cycles, whichever is smaller, since
the drain buffer bounds the write rate above 56 (section 12.1).

3. Dirty-line map
=================

3.1 Entry
---------

The map holds 4,096 entries in four banks of 256 sets of four ways. The bank is
``addr[8:7]`` and the set is ``addr[16:9]``, so consecutive lines fall in
different banks. Each bank is two ``fakeram_256x64`` macros read together
through ``cpc_map_ram``, and one access returns a whole set of four 32-bit
entries. Ways 0 and 1 sit in the first macro and ways 2 and 3 in the second.
The fields of an entry are given in the following table.

==========  =========  =====================================================
Bits        Field      Meaning
==========  =========  =====================================================
31:9        tag        ``addr[39:17]``
8:7         state1     Host state of sector 1
6:5         state0     Host state of sector 0
4:0         scope      Scope of the line, from its ``READ_OWN``
==========  =========  =====================================================

The sector states are given in the following table. A way whose two sectors
are both ``INV`` is invalid.

=====  =========  =============================================================
Code   State      Meaning
=====  =========  =============================================================
0      ``INV``    Not owned
1      ``PND``    ``RD_OWN`` sent, ``DATA_E`` not yet written into the map
2      ``OWN``    Owned, the L2 holds the sector with write permission
=====  =========  =============================================================

``READ_OWN`` writes the entry with both sectors ``PND`` when its command is
accepted. Each ``DATA_E`` is recorded in the request entry in its capture cycle
and then written into the map as ``OWN`` by a read-modify-write. A snoop treats
a sector as owned when the map says ``OWN``, or when it says ``PND`` and the
request entry of the line records the grant. A request entry is freed only
after its map write has entered the bank's write queue, so the grant is never
lost between the two. A full ``WRITE_BACK`` to an ``OWN`` sector writes it
``INV``.
A recall or a walk writes the way invalid, except a sector whose ``RD_OWN`` is
still out, which keeps its pending state.

3.2 Replacement
---------------

A ``READ_OWN`` that misses takes an invalid way first. Else it takes a way
whose sectors are each ``OWN`` or ``INV``, picked by a free-running 2-bit
linear feedback register among such ways, and recalls it. A way with a ``PND``
sector is never replaced. When no way qualifies, the command waits.

3.3 Bank pipeline
-----------------

Each bank serves one access per cycle. The requesters are the snoop lookup,
the command pipeline, the grant writer and the scope walker's four bank
walkers, each of which reads only its own bank. A requester sends at most one
access per cycle, and its request depends only on registered state. A read
granted in a cycle in which its requester replays is dropped. Each access is a
read whose result the requester may turn into a write of the whole set. The
stages are given in the following table.

======  ====================================================================
Stage   Work
======  ====================================================================
1       Arbitration and macro address. A forced write, then a snoop read
        that does not yield, then a queued write, then other reads in a
        fixed order, with yielding reads last.
2       Macro read. The read data is registered at the end of the cycle. The
        set compares for forwarding are made and registered.
3       Forwarding, four-way tag compare and the requester's decision. A
        write is held in the bank's own register at the end of the cycle.
======  ====================================================================

A write decided in stage 3 is held for one cycle in its own register and then
enters a write queue of three sets. The held register is loaded whenever stage
3 holds a read, so the late write decision only sets its valid bit. A queued
write goes to the macros in the first cycle without a snoop read. When the
queue is full and a write is held, the oldest write is forced ahead of every
read, so nothing overflows.

The macro read in stage 1 misses exactly the held write, the queued writes and
the write done in stage 2. In stage 2 the set of the read is compared with the
places that those writes will hold in stage 3, and the hits are registered. In
stage 3 the registered read data is then replaced by the newest hit, which is
only a data select in front of the tag compare. Every access thus sees every
earlier write to its set.

3.4 Initialization
------------------

After the synchronized core reset rises, a counter writes every set of the four
banks with zero, one set per bank per cycle. This takes 256 cycles. Until it
ends, ``port_enable`` is low and no port accepts a transfer.

4. Transaction table
====================

4.1 Request entries
-------------------

The table holds ``TABLE_DEPTH`` request entries, one per 128-byte line. An
entry holds the line address, the kind of the line's transaction and, per
sector, its phase, L2 tag, scope with fence epoch, and drain slot. The kinds and
the sector phases are given in the following table.

============  ================================================================
Kind          Sector phases
============  ================================================================
Read          Waiting to send ``RD_SHR``, sent, done at its data
Read-own      Waiting to send ``RD_OWN``, sent, granted, done when the grant is
              written into the map
Write         Waiting to send ``WR``, sent, done at ``GO_WR``; or waiting to send
              ``RD_OWN`` (partial write), sent, merging, ``WB`` ready, ``WB``
              sent, done at ``CMP``; or ``WB`` ready, ``WB`` sent, done at
              ``CMP`` (owned write). A snoop that takes the data of a ``WB``
              ready, or meets its ``CMP``, leaves the sector waiting for the
              held snoop answers to leave the pins. One that takes the data
              of a ``WB`` sent leaves it waiting for the ``CMP`` first.
============  ================================================================

A write entry takes both sectors of its line. A ``WRITE`` to the second sector
of a live write entry joins it. An entry is freed when both sectors are idle.
At ``GO_WR`` the sector is done and a ``WR_DATA`` item with its slot, ID,
address, scope and epoch enters a 64-place queue in the host engine, so the
entry can be taken again at once.

Three registered picks run over the entries: the next free entry, the next
entry with a ``WB`` ready and the next granted entry for the grant writer.
Each searches the registered state twice, with and without the entry offered
in this cycle, and the engine's take only selects between the two results. An
entry freed by the last read data or by ``GO_WR`` in this cycle is also
offered at once, from the response's own ID. The data fields of an entry that
may be taken are written whenever the command pipeline's decision stage holds a
command that may take it, because such an entry or sector is free. Only the
valid and phase bits wait for the decision.

4.2 Recall entries
------------------

Eight recall entries are kept apart from the request entries. They serve
snoops, replacements and walks, never host requests, so a recall never waits
for a host response to free an entry and the table cannot deadlock against
its own snoops. An entry holds the line address, the scope and fence epoch of
the line, whether a ``RECALL`` is still to be sent and, per sector, its state,
the drain slot of its data, whether the L2's answer is still due, and a held
snoop with its ID. The sector states are given in the following table.

==============  ==============================================================
State           Meaning
==============  ==============================================================
None            Not owned when the recall started, or complete
Wait            Owned, the L2's answer is due
Handed          A write of the sector has given its data to the recall
WB ready        Data to write back
WB sent         ``WB`` sent, ``CMP`` due
CMP wait        ``WB`` sent and its data also given to a snoop, ``CMP`` due
EVICT ready     Clean, ``EVICT`` to send
EVICT sent      ``EVICT`` sent, ``CMP`` due
==============  ==============================================================

An invalidate entry sends no ``RECALL`` and starts its owned sectors in EVICT
ready. The L2's answer moves a Wait or Handed sector on. With a snoop held, the
answer is queued for the snoop instead (data for ``DATA`` or a handed sector,
``RSP_I`` otherwise). An answer in the same cycle as a hand-over finds the
handed data. An entry is freed when both sectors are complete, no answer is
due, no snoop answer waits and no sector of it is held for a snoop answer,
one entry a cycle.

A sector whose snoop answer has been handed to the host port is held, so that
no request of it reaches the home before the answer and its data. The host
port reports each transfer on ``host_srsp`` and ``host_txd`` one cycle later.
The host engine counts the answers that hold a sector and have not yet been
reported, and the ``SNP_DATA`` between its answer's hand-over and its report.
When both counts are zero, a report in the same cycle included, every held
sector is released together, in recall entries and in request entries alike.
Only answers that hold a sector are counted, so snoops answered from the map
never delay the release. A write to a held sector waits as for a recall ``WB``
in progress.

A sector whose ``RD_OWN`` is still out when the recall starts is recorded as
pending in the entry, with its request entry. If its ``DATA_E`` is captured no
later than the cycle in which the ``RECALL`` is sent, the grant joins the
recall, its fill leaves no later than the ``RECALL``, and the sector leaves
with the line. If the ``DATA_E`` comes later, the L2's answer for that sector
is ignored and the sector stays owned. A snoop of it waits until the entry is
freed and then recalls the line again. The entry is not freed before a joined
grant has been written to the map.

Three allocators take entries: the snoop lookup, the command pipeline (for a
replaced line) and the walker. Each is offered its own entry, the first,
second and third free, from a registered search that skips the entries offered
in this cycle.

4.3 Address match
-----------------

Two match ports compare a line address with every request entry and every
recall entry. The snoop lookup uses one and the command pipeline the other.
When a walk takes a way with a ``PND`` sector, the table uses the command
pipeline's port for one cycle to find the line's request entry, and the
command pipeline skips a request cycle.
Stage 1 compares the line with the live entries and registers the hit vectors.
Stage 2 removes an entry taken again in the stage 1 cycle, adds an allocation
of that cycle for the same line, and encodes the one-hot hit. Stage 3 does the
same for the allocation of the stage 2 cycle and drops an entry freed since
stage 1. At most one entry of each kind holds a line, because a line command
waits while any entry of its line is live.

5. Snoop lookup
===============

A snoop must be answered on a clean or absent line within 6 cycles of its
arrival, ports included, and pipelining cannot hide the map read, because the
host protocol fixes the bound. The snoop is therefore handled in a fixed
pipeline whose budget is given in the following table. Cycle 0 is the first
cycle in which the snoop is in the host port register, the cycle after its
transfer on the pins.

======  =================================================================
Cycle   Work
======  =================================================================
0       Snoop in the port register
1       Bank arbitration with snoop first, macro address, table match
2       Macro read data registered, table hit registered
3       Forwarding, four-way tag compare, join with the table hit and the
        recorded grants, decision, response into the output stage
4       Response on the pins
5, 6    Spare for a forced write or a stalled response
======  =================================================================

Three snoops to one bank in three consecutive cycles, each needing a map write,
read the bank in cycles 1, 2 and 3 of their own budgets, because a snoop read
wins over a queued write. Their writes enter the write queue one per cycle, and
each drains in the first cycle without a snoop read. A forced write takes the
bank only when three writes wait in the queue and a fourth is held, so a snoop
loses at most one cycle and is answered by cycle 5. The interface counts the
response from the transfer cycle, so the figure is 5 without contention and at
most 6.

A snoop that finds its sector owned takes a free recall entry in cycle 3 and
writes its way invalid. A snoop that cannot be decided in cycle 3 is replayed
from cycle 1. It waits for a free recall entry, for room for its answer on
``host_srsp``, for room in the snoop data queue, or for a write's merge or a
pending recall sector. Its own and every younger lookup is cancelled, and
lookup restarts from the oldest snoop in the window. A snoop's first lookup
keeps its place ahead of the other requesters, as the response bound needs.
Every later lookup yields, which ranks it after queued writes, the grant
writer and the bank walkers, so snoops that wait cannot slow a pass of the
walker. A yielding lookup that has been refused for 15 cycles takes its
normal place, so no wait can starve. After a second replay without progress
the lookup also skips one request cycle. The snoop window holds four snoops and takes a new one only while
the recall entries in use and the snoops it holds stay below seven, because
the host port can hold two more.

While a snoop is in stage 2 or 3, no ``WB`` or ``EVICT`` of the sectors that
its registered match names is started. Without this lock a write-back picked
in those cycles reaches the pins after the snoop's answer, which the home takes
for a write-back from a former owner. A snoop that meets the ``CMP`` of the
sector's ``WB`` in its decision cycle answers ``RSP_I``, and the slot is freed
once.

6. L2 command pipeline
======================

Write beats are taken from ``l2_wd`` as they arrive, one per cycle, and each is
written into a free drain slot. The slots wait in an eight-place beat queue in
command order, and a ``WRITE`` or ``WRITE_BACK`` takes one and a
``WRITE_LINE`` two. Commands
leave the L2 port's receive buffer into a four-place window in the L2 engine
and pass the same three stages as a snoop: map read with table match,
registered read data and hit, and decision. A write is issued only when its
beats and those of the writes ahead of it in the pipeline are in the beat
queue, because a replay costs three cycles.

A command that must wait (section 7 of the interface) is replayed. Its own and
every younger issue is cancelled, and issue restarts from the oldest command in
the window, so commands keep their order. Only the decision stage changes
state, so a cancelled issue has no effect. Until the next accept the
pipeline's reads yield, which ranks them after the grant writer and the bank
walkers, so commands that wait cannot slow a pass of the walker. A yielding
read that has been refused for 15 cycles takes its normal place, so a wait
that ends during a pass costs at most 15 more cycles and no wait can starve.
After a second replay without an accept the pipeline also skips one request
cycle.

A ``READ`` or ``READ_OWN`` allocates a request entry, and an empty issue queue
passes its first request straight to the host port in the same cycle. A
write takes its beats' slots, decides each sector on its own and sends one
``WRITE_DONE``. Against a recall of its line a write acts as
follows. A full write to a sector in Wait hands its slot to the recall entry.
A write to a sector in Handed releases the handed data as a ``WB`` and waits
for it, so every write reaches the host in order. A write to a sector in None
proceeds. A ``WRITE_BACK`` to a sector whose recall answer has been taken, or
that is no longer owned, is the copy of data that already came with the
answer, so it is dropped with a ``WRITE_DONE`` without error. Any other write
to a sector whose recall ``WB`` or ``EVICT`` is in progress waits for it. None
of these waits depends on the L2. A refused or dropped write returns its slot
to the free list.

A partial write's ``DATA_E`` is merged when it is captured. The drain slot is
read with the host data as merge data, and the merged sector is written back
into the same slot with every byte enable set. The ``WB`` then reads the slot
like any other. The drain read port gives merges the first place and the write
port gives merged sectors the first place, so ``host_rxd`` never waits.

Completions share ``l2_cpl``. Walk and fence completions go first, and a
``WRITE`` that finds ``l2_cpl`` taken by one is replayed, so a stream of writes
cannot hold a fence off.

7. Drain buffer
===============

The drain buffer holds 64 slots of one sector in eight 64x64 regfile macros
side by side, with the byte enables in flops. A slot is taken when a write beat
arrives or a recall ``DATA`` arrives, and freed when its last reader has read
it: ``WR_DATA`` read out, ``SNP_DATA`` read out, or ``WB`` with its ``CMP``
seen. A recall beat takes its slot before its byte enables are checked, and a
partial beat gives the slot back. Write beats wait while two or fewer slots are
free, so recall data always finds a slot and a snoop never waits on host
writes. The ``WR_DATA`` queue holds one item per slot at most, so it has 64
places.

Frees reach the drain buffer from registers, a ``CMP``'s first, then a pick's,
then a refused write's, so no pick or response decode reaches the drain
buffer's free-list search in the same cycle. Drain read data goes straight to
``host_txd`` when the three-place skid buffer is empty, and a read is started
only while the skid buffer has room for every read in flight. A
``SNP_DATA`` at the head waits there until the host port has reported its
``RSP_I_DATA`` transferred on ``host_srsp``, and the items behind it wait
with it. A count of answers reported ahead of their data is enough, because
answers and their data keep snoop order.

8. Scope walker and fences
==========================

The walker serves ``FLUSH`` and ``INVAL``. A scope first waits for the next
pass. A pass reads all 256 sets of the four banks, one bank walker per bank,
each reading one set a cycle through its own map requester, so a pass takes
about 260 cycles. Snoops and commands that wait each take at most one cycle
in 16 of a walking bank (sections 5 and 6), so together they lengthen a pass
by at most a seventh. Every scope that waits when a pass starts is walked by it.
For a way of a walked scope with an owned sector, the bank walker takes a
recall entry (``FLUSH``) or a release entry (``INVAL``), writes the way invalid
and reads the same set again, dropping the two reads behind it. A ``PND``
sector of the way keeps its state and is given to the entry as pending, as in
a snoop's recall. The table looks the line up in the next cycle, so an
outstanding ``RD_OWN`` is held by the entry and a grant already recorded but
not yet written joins the recall as owned. A way whose sectors are all ``PND``
is not taken. One bank takes
an entry a cycle, and a bank that finds no free entry reads the set again. When
the pass ends, each of its scopes waits until no recall entry of a line of the
scope is left and no bound write of the scope is outstanding, and then its
completion is sent.

A write of a scope accepted while that scope waits for a pass or is in one is
bound to the walk, because it may evict a line that the pass would otherwise
have recalled. The table keeps a bound bit per sector next to the epoch, and a
7-bit counter per scope counts bound writes from acceptance to completion.
Binding ends with the pass, so a steady stream of writes cannot hold a walk
open.

Each of the 32 scopes has two 8-bit fence counters and an epoch bit. An item
that counts (section 5.5 of the interface) records its scope and the scope's
epoch when it is accepted, increments that counter and decrements it when it
completes. In one cycle a counter may take one increment and up to three
decrements. ``FENCE`` flips the epoch of its scope and then waits until the
counter of the old epoch is zero, no recall entry of the scope and old epoch
is live, no walk of a command accepted in the old epoch is in progress and no
snoop data waits to leave. Each walk records the epoch of its scope when its
command is accepted, so walks that start after the ``FENCE`` do not hold it.
Counter events are registered before they are counted, and the check includes
the registered events.

A second ``FENCE`` of a scope must not flip the epoch while the first waits,
because that would put new writes back on the counter the first one waits for.
It is held in a queue of 16 places, shared with held ``FLUSH`` and ``INVAL``
commands, and flips the epoch when the first completes. Holding it in the
command pipeline instead would stall every later command of every scope behind
one slow walk. Held
commands that arrived before their scope's fence or walk started complete with
it, one a cycle, so a run of fences or flushes of one scope drains as a group.
Completions leave one per cycle, walks first, then held commands, then fences,
lowest scope first.

The rules that the message and pipeline models fixed are part of these
sections and of the interface: the L2's loss of write permission on a
``WRITE_BACK``, the L2 answering a ``RECALL`` at once with the data of a
``WRITE_BACK`` still in flight, the hand-over of such a write to the recall
entry and the drop of a copy that arrives after the recall answer, the snoop
answer with data while a ``WB`` waits for ``CMP``, the ``INVAL`` walk holding
later commands, the second ``FENCE`` of a scope waiting without flipping, and
writes bound to a walk. The models and what they leave out are described in
the model document.

One rule differs from the models. The models let the L2 answer a ``RECALL``
at once and have the converter hold it until the L2 has returned the credits
of the line's fills. The converter cannot tell which fill a credit pulse
returns, because the advertisement at link-up and the later returns share one
wire. The L2 instead takes ``l2_fill`` and ``l2_rcl`` in the order they were
sent (rule 6 of the interface's section 4.4), which cannot deadlock, because a
fill never waits once it has been sent.

9. Clocks, resets and test
==========================

9.1 Clocks
----------

``core_clk`` (893 MHz) runs every unit except the register slave, which runs on
``fabric_clk`` (400 MHz). The two are asynchronous. Control values cross to
the core by a toggle handshake with held data, and status and counters cross
back by snapshot, in ``cpc_reg_cdc``.

9.2 Resets
----------

Each reset port has its own ``cpc_reset_sync`` (three flops, each sampling the
pin at the clock edge, so assertion takes effect at the next edge and release
after three), and the logic uses the
synchronized reset synchronously, because the kit's scan flops have no reset
pin. The clocks run during reset. Each domain's reset is also synchronized into
the other domain, so both halves of a handshake reset together.

Because every stage samples the pin, a pulse that only one edge catches still
gives three cycles of reset, but a pulse shorter than one cycle can be caught by
some stages and not others, and give one or two. The core domain's reset must
reach the fabric side's two-flop synchronizer, or the core half of the crossing
waits forever for the fabric half to enter and leave reset. Each reset pin is
therefore specified to stay low for at least two cycles of its own clock. Three
core cycles (3.36 ns) then exceed a ``fabric_clk`` period (2.5 ns), and three
fabric cycles far exceed a ``core_clk`` period.

A core reset alone clears every core table and counter, re-initializes the map
and holds every host and L2 port closed until the map is ready. It is a host
link reset. The L2 sees ``l2_cpc_up`` fall and gives up this link's lines. A
fabric reset alone resets the register slave and the fabric halves of the
crossings, and the core keeps running with its last control values until the
reset values cross.

An L2 reset alone is seen as the fall of ``l2_peer_up``. The L2 port then holds
``l2_cpc_up`` low and empties its receive buffers, and the command window and
the beat queue are emptied, the beats' drain slots going back through the
refused-write path. While the link is down the recall entries take every answer
that they wait for as ``ACK``, so snoops are answered without the L2. When no
request entry is live and the walker is idle, the L2 engine starts a release
walk of every scope as an invalidate, whose completions are dropped. When it
has ended, ``l2_cpc_up`` rises again. Without the release the map would still
list lines that the L2 lost, and a partial write to one of them after the L2
returns would be refused as a write to an owned sector. The interface document
gives what each reset alone shows at the ports.

9.3 Scan and clock gating
-------------------------

Scan replaces every flop except the first stage of each synchronizer. There are
16 chains, and the fabric domain's flops sit on chains of their own, so no
chain crosses a domain. In scan test ``test_mode`` opens every clock gate.
The reset synchronizers have no scan bypass. Their later stages are scan
flops, so scan loads the reset that the logic sees, and the raw reset pins
reach only the synchronizers. Clock gates (``ICGx1`` through
``cpc_clock_gate``) gate the macros' clocks by their enables. Scan inputs and
outputs are tied in the RTL and connected by chain insertion.

10. Floorplan
=============

10.1 Outline
------------

The outline is a 3:2 rectangle with its long side north to south, sized for
56% utilization at the first placement. The areas that set it are given in the
following table. The cell area is the plan's estimate, and the first synthesis
replaces it.

==========================================  ====================  ==========
Item                                        Sizes (um)            Area (um2)
==========================================  ====================  ==========
Standard cells, about 50,000                                      9,500
8 x ``fakeram_256x64``                      16.72 x 42.00         5,618
8 x ``fakeregfile_64x64``                   8.36 x 28.00          1,873
Total                                                             16,991
Core at 56% utilization                                           30,341
==========================================  ====================  ==========

A core of width W and height 1.5 W holds 30,341 um2 when W is 142 um, so the
core is about 142 um east to west and 214 um north to south.

The first synthesis at a depth of 32 maps to 131,700 cells, of which 34,300
are flops, so the plan's estimate no longer holds and the outline is sized
from the synthesized netlist. At RTL freeze the outline was fixed from the
frozen RTL's netlist, as given in the following table. The hold-buffer
allowance is five ``BUFx2`` cells at each of the 1,216 macro data inputs.

==========================================  ====================  ==========
Item                                        Sizes (um)            Area (um2)
==========================================  ====================  ==========
Standard cells as synthesized                                     19,911
Scan flops over plain flops (34,093)                              2,485
Hold-buffer allowance                                             443
Tap cells                                                         185
8 x ``fakeram_256x64``                      16.72 x 42.00         5,618
8 x ``fakeregfile_64x64``                   8.36 x 28.00          1,873
Total at first placement                                          30,515
Core at 56% utilization, 3:2                190.620 x 285.930     54,504
Die, with 1.08 um on each side              192.780 x 288.090     55,538
==========================================  ====================  ==========

The core is 3,530 sites wide and 1,059 rows high, and the flow takes these two
numbers as the frozen outline. It still prints the size that the netlist would
give, so a drift after an ECO shows in the floorplan log.

10.2 Placement
--------------

Host traffic enters and leaves on the west edge and L2 traffic on the east
edge, so the 512-bit buses run west to east. Over a macro only M6 runs west to
east, so every macro sits against the north or south edge and the band between
them stays free of macros for the buses on M2, M4 and M6. Map banks 0 and 1
and drain regfiles 0 to 3 form the north row, and banks 2 and 3 and regfiles 4
to 7 the south row. Each bank is two macros back to back with pins facing into
channels that open toward the core, and the regfiles stand in back-to-back
pairs the same way. Each row is about 130 um wide and 42 um deep, which leaves
a band of about 130 um. The AHB-Lite pins, clocks, resets and scan pins sit on
the south edge, and the register slave sits beside them.

Every macro input has a 50 ps hold time at every corner, so the macro input
registers are placed at the pin edge, the macro clocks join the register tree
after clock tree synthesis, and the outline keeps room for hold buffers there.

11. Power
=========

Static IR drop must stay within 3% of the supply on each rail, 19 mV at the
slow corner's 0.63 V. The macro powers used in the analysis are given in the
following table.

==========================  =====  =============  ===========
Macro                       Count  Power (mW)     Total (mW)
==========================  =====  =============  ===========
``fakeram_256x64``          8      2.5            20.0
``fakeregfile_64x64``       8      1.5            12.0
==========================  =====  =============  ===========

The grid has M1 and M2 rails, straps on the middle layers where the analysis
needs them and never on M6 over a macro, and an M8 and M9 mesh. Signals route
on M1 to M7. The grid's layers are given in the following table.

======  ==========  ============  ===========================================
Layer   Width (um)  Pitch (um)    Use
======  ==========  ============  ===========================================
M1, M2  0.018       row           Cell rails
M5      0.120       2.70          Core straps, joined to the rails
M5      0.504       2.88          Macro straps over each macro's M4 bars
M6      0.288       5.40          Core straps, never over a macro
M7      0.544       10.80         Core straps
M8, M9  2.000       7.20          Mesh, at the layers' widest wire
======  ==========  ============  ===========================================

The block is fed from the parent's bumps, which land on the M9 straps. They are
taken as one VDD and one VSS bump in each 43.2 um by 50 um cell, each rail on
every sixth strap of its own and the two rails offset by half a cell along the
straps, because that is the bump pitch of the parent's array over the block. A
bump's 16 um pad reaches its strap through the parent's vias over 12.8 um of
its length. These feed points are the power sources of the sign-off
configuration, and the flow's own drop estimate reads them from there. No more
than 25% of the cells are SLVT. The macros' timing is typical only, so every
figure that rests on it is an estimate.

12. Sizes and margins
=====================

12.1 Table depth and round trip
-------------------------------

The round trip of a sector at the table runs from the cycle its request leaves
the table to the cycle its answer reaches the table. It is the pin round trip
plus two, because each direction passes one port register. The two sectors of
a line leave on one request slot and are answered on one channel, one per
cycle, so the second answer reaches the table one cycle after the first. The
round trip of a line runs at the table from the cycle its first request leaves
to the cycle its last answer arrives, and is the sector round trip plus one,
or the pin round trip plus three.

The line round trip is the time for which a line holds its entry. An entry is
taken in the cycle the line's first request leaves, because an empty issue
queue passes the request straight to the port. It is freed in the cycle the
line's last answer reaches the table, and can be taken again in that cycle,
because the freeing answer's ID names the entry. A ``WR`` sector is done at
its ``GO_WR``, and the ``WR_DATA`` read-out carries its own ID, address and
drain slot.

With L the line round trip, a read line taken in cycle a sends its two
``RD_SHR`` headers in cycles a and a + 1 on slot 0, and its entry is free
again in cycle a + L. A line write sends its two ``WR`` headers on slot 1 the
same way and is freed at its second ``GO_WR``. At full rate one read line and
one write line start every two cycles, which is one entry a cycle, so
``TABLE_DEPTH`` entries hold full rate up to L = ``TABLE_DEPTH``. That is a
sector round trip of ``TABLE_DEPTH - 1`` at the table and ``TABLE_DEPTH - 3``
at the pins. A longer line round trip needs one entry for each of its cycles.

At L = ``TABLE_DEPTH + 1`` the rate of each direction has the following
bounds, as a fraction of full rate over a long run.

* Upper bound ``TABLE_DEPTH / (TABLE_DEPTH + 1)``. An entry starts at most one
  line in any L cycles, so the table starts at most ``TABLE_DEPTH`` lines in
  any ``TABLE_DEPTH + 1`` cycles.
* Lower bound ``TABLE_DEPTH / (TABLE_DEPTH + 3)``. An L2 command that finds no
  free entry in cycle c is replayed (section 6). Its issue and every younger
  one are cancelled, and it reaches the decision stage again in cycle c + 3,
  so cycles c to c + 2 start no line. An entry taken before cycle
  c - ``TABLE_DEPTH`` is free by cycle c, and at most one entry is taken a
  cycle, so the table is full in cycle c only if an entry was taken in each of
  the ``TABLE_DEPTH`` cycles before it. The entry taken in cycle
  c - ``TABLE_DEPTH`` is free by cycle c + 3, so the replay is accepted and
  never repeated. At least ``TABLE_DEPTH`` lines therefore start for every
  three cycles lost.

At a depth of 32 the bounds are 914 and 970 sectors per kcycle, 914.3 and
969.7 rounded outward. The lower bound assumes that a command waits only for an
entry, which the conditions of full rate in the interface ensure. A window of
finite length can differ from these rates by the lines in flight at its two
ends, up to a full table of sectors above the upper bound and one replay's
three sectors below the lower bound.

The drain buffer sets a second limit. With R the sector round trip at the
table, a write beat takes its drain slot in the cycle after its transfer on
``l2_wd``, four cycles before its line takes a request entry when the beat
arrives with its command. The ``GO_WR`` reaches the table R cycles after the
entry is taken, the ``WR_DATA`` is read out in the next cycle and the slot is
free one cycle later. A slot is therefore held for R + 6 cycles and can take a
new beat in the cycle after, so it serves one sector every R + 7 cycles.
Write beats wait while two or fewer slots are free, so 62 slots serve the
writes, and full rate holds while R + 7 is at most 62. That is a line round
trip L = R + 1 of at most 56 at the table, or a pin round trip of 53. Above
it, the drain admits 62 sectors in every L + 6 cycles, and reads fall to the
same rate, because a ``WRITE_LINE`` that waits for its beats holds the
commands behind it. A beat sent ahead of its command holds its slot for that
much longer.

Full rate therefore holds up to a line round trip of ``TABLE_DEPTH`` or 56,
whichever is smaller. For depths of 32 to 55 the drain does not bind at
L = ``TABLE_DEPTH + 1``, and the bounds above apply. For depths of 56 to 64 the
drain's rate of 62 / (L + 6) applies above L = 56, which gives 984 sectors per
kcycle at L = 57 and 873 at L = 65.

Each read sector holds a fill
credit from its request until the L2 returns the credit, R plus the L2's own
loop, so the L2 must advertise at least ``TABLE_DEPTH + 16`` fill credits.

12.2 Port budgets
-----------------

Every port is registered at the boundary. The budgets that follow from the
targets are given in the following table, for the core period of 1,120 ps less
35 ps of setup uncertainty and the fabric period of 2,500 ps less 75 ps.

============  ==============  ================  ================
Interface     External delay  Left inside (ps)  Clock
============  ==============  ================  ================
Host link     450             635               ``core_clk``
L2            560             525               ``core_clk``
AHB-Lite      1,100           1,325             ``fabric_clk``
============  ==============  ================  ================

12.3 Timing margins
-------------------

Each stage of the layout flow has a setup margin at the slow corner: the worst
slack that the stage may leave, because later stages are expected to recover
it. The margins are given in the following table, and the flow prints each
stage's worst slack against its margin.

==============  ========  =====================================================
Stage           Margin    Derivation
==============  ========  =====================================================
Placement       +26 ps    The clock-tree margin less the largest loss of
                          slack from placement to the tree, 48.5 ps in run 23
Clock tree      -23 ps    The global-route margin plus the 13 ps that repair
                          on global routes recovered in run 16
Global route    -10 ps    Detailed routes with extraction read 10 ps better
                          than global routes in run 16
Detailed route  0 ps      Sign-off allows no negative setup slack
==============  ========  =====================================================

The tree and route margins come from the first run whose estimate was fitted
to extraction of this design (run 16, the estimate of section 12.4). Before
that fit, the estimate read global routes 20 to 45 ps pessimistic, and the
margins were -34 and -20 ps. Run 18, whose netlist differs from run 16's by
a few scan connections, shifted by -12.4 ps from the tree to global routes
and by +40.9 ps from global to detailed routes, so the shifts vary by about
25 ps between runs of one design. The margins stay as run 16 gives them, and
run 18 meets them (+2.8 ps against -23 ps, -9.6 ps against -10 ps). A tree
margin that covered run 18's loss at global routing would be +2.4 ps.

The placement margin is derived from the layouts themselves: runs 20, 22, 23
and 29 lost 29.6, 30.1, 48.5 and 38.7 ps of slack from placement to the
clock tree, so a placement that leaves less than +26 ps cannot be expected
to meet the tree margin.

Run 29, the first layout built with the estimate measured on each layer's
own wires (section 12.4), shifted by +0.8 ps from the tree to global routes
and by +18.7 ps from global to detailed routes. Both shifts lie within the
spread seen between runs of one design, so the margins stay, and run 29
meets them (+1.3 ps against -23 ps, +2.1 ps against -10 ps).

An OCV derate of 5% applies early and late,
and 10% on the typical-only macros. The SRAM read (218 ps typical, 240 ps
derated) is registered before any logic uses it. Logic between flops is kept to
about 25 gate levels.

The design is flat, so the sign-off command's timing of the single level is the
flat timing of the whole block, and no separate flat timing run is needed.

12.4 Wire estimate
------------------

Placement, the clock tree and global-route repair time the design with an
estimate of each wire's resistance and capacitance. The estimate takes one
resistance and one capacitance per micron for each signal layer, from that
layer's own wires in the OpenRCX extraction of routed layouts of this design
(runs 22 and 25), one resistance for each via, and one pair for clock nets,
which route with wider spacing. The extraction gives each via 0.38 to 0.56
ohm, although the kit's technology LEF states none, and the estimate follows
it. The kit's own estimate gives a via 6 to 17 ohm, which neither the
extraction nor sign-off's timing includes.

The targets are a per-layer capacitance within 5% of extraction, and an
arrival time from global routes within 25 ps of extraction at each of the 200
worst setup endpoints of the routed netlist. Both are measured on the signed-off
layout, and the results are given in the correlation report.
