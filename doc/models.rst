=========================
Jota-CPC Protocol Models
=========================

1. Overview
===========

The converter's message protocol and its map pipeline are each checked by an
explicit-state Murphi model before and alongside the RTL. The models are
``model/cpc_messages.m`` and ``model/cpc_map_pipeline.m``. They are run by
``make model``, which generates a verifier with rumur, compiles it with
``gcc -O2 -mcx16`` and runs it on two threads under ``build/model/``. The
target installs nothing and is not part of CI. A run that times out, does
not compile or ends without the verifier's "No error found" fails.

Both models are kept at the smallest size at which requests collide. Every
field that is not in use is undefined, so that idle copies of a message or an
entry do not multiply the states. Each rule that a model fixed has a switch
among the model's constants. ``make model-counterexamples`` turns each switch
back to the form the plan first gave and requires the verifier to report an
error, so every check is seen to fail on a faulty protocol.

2. Message model
================

2.1 Contents
------------

The message model holds one 128-byte line (two sectors), the host home agent,
one other host caching agent, the converter and the L2, all in one scope. The
agents and channels it contains are given in the following table.

=======================  ====================================================
Part                     Modelled as
=======================  ====================================================
Home agent               Per-sector directory (converter, other agent),
                         memory, one transaction a sector at a time, drops a
                         ``WB`` from an agent it no longer lists as owner
Other host agent         MESI cache per sector, ``RD_SHR``, ``RD_OWN``,
                         local writes, ``WB``, silent clean drop, answers
                         snoops like the converter
Home to converter        One ordered queue. Responses may pass anything, a
                         snoop may not pass an earlier response
Converter to home        Request, snoop response and write data slots per
                         sector, taken in any order
Converter                Map state per sector, per-sector host transaction,
                         one recall with held snoops, walk state, fence
                         counters with epoch bit, fill credits
L2 channels              ``l2_cmd`` with write data (2 credits), ``l2_rcd``,
                         ``l2_fill`` (1 credit), ``l2_rcl``; completions
                         taken at once
L2                       Per-sector valid, permission, dirty and data, one
                         outstanding read, recall answer
=======================  ====================================================

Data is modelled by value. Every write makes a new value, and ghost state
records the place of each value in the sector's write order.

2.2 Checks
----------

The properties checked in every reachable state are given in the following
table.

======================================  =====================================
Property                                Check
======================================  =====================================
Ownership                               The other agent in E or M excludes L2
                                        write permission, a converter owned
                                        sector and a parked ``WB``. The
                                        converter owns only sectors the home
                                        lists as its own. L2 permission
                                        implies a converter owned sector.
Data                                    Every value written to host memory is
                                        the newest in its sector's write
                                        order, partial data never lands, and
                                        every read is served the newest value
Order                                   At ``FENCE_DONE`` every write the L2
                                        sent before the ``FENCE`` and every
                                        sector its earlier ``FLUSH`` covered
                                        is visible at the home
Unexpected message                      Any message that a state does not
                                        expect stops the run
Deadlock and completion                 No state without an enabled rule
                                        (other than the final idle one), and
                                        from every state a state with every
                                        request complete is reachable
======================================  =====================================

A write counts as visible at the home when host memory holds it, when the
converter sends ``WR_DATA`` after ``GO_WR``, or when it sends ``SNP_DATA``
for a snoop the home is waiting on. The last two rest on host link rules 7 and
4 of the interface.

2.3 Configurations, size and run time
-------------------------------------

The whole model does not finish in five minutes, so it runs in three
configurations that together cover every command. The configurations and
their sizes are given in the following table (two threads).

==============  ============================================  =========  ======
Configuration   Content                                       States     Time
==============  ============================================  =========  ======
``msg_snoop``   ``READ``, ``READ_OWN``, writes, two host      1,928,926  46 s
                requests, no ``FLUSH``, ``INVAL``, ``FENCE``
``msg_fence``   One ``FLUSH`` and one ``FENCE``, one host     1,948,646  40 s
                request
``msg_inval``   One ``INVAL`` and one ``FENCE``, partial      1,164,184  23 s
                writes to owned sectors, one host request
==============  ============================================  =========  ======

Each configuration allows four L2 commands and two new data values.

2.4 What it leaves out
----------------------

The message model leaves out: more than one line, so recall and request
entries never run out and replacement recalls do not occur; more than one
scope; a core reset and the ``l2_cpc_up`` and ``l2_peer_up`` levels; credit
loops other than ``l2_cmd`` and ``l2_fill``; ``WRITE_LINE``; the ``l2_cpl``
queue and its credits; two ``FENCE`` commands or two walks in one run (the
``L2_FENCES=2`` run of section 4 is a counterexample, not a passing
configuration); and more than two new data values.

3. Map pipeline model
=====================

3.1 Contents
------------

The pipeline model is clocked. One rule is one core cycle, and its
parameters are that cycle's inputs: a snoop, a ``DATA_E`` capture, the L2's
recall answer and a ``READ_OWN`` allocation. It holds one map bank with two
sets and one line in each, and the stages and tables given in the following
table.

=====================  ======================================================
Part                   Modelled as
=====================  ======================================================
Snoop port             Port register and skid, two deep. Cycle 0 is the
                       first cycle in the port register
Bank port              One read or one write a cycle. Snoop read first,
                       then a write due, then the buffer, then update reads.
                       A write due with the buffer full of another set takes
                       the port and the snoop read waits a cycle
Stages                 Read (cycle 1), data registered (cycle 2), compare,
                       join and modify (cycle 3), write in the cycle-3 slot
Write buffer           One set
Forwarding             Compare result of 1 and 2 cycles ago, macro write of
                       the previous cycle, write buffer, then read data
Request entry          One, shared by both lines, grant recorded in the
                       capture cycle, freed after its map write
Recall entries         One a line, held snoops, release joined at the
                       compare until its map write lands
Update queue           Grant, release and allocation updates, four deep
=====================  ======================================================

A sector has one of four map states in the model: I, P (``RD_OWN``
outstanding), O (owned) and R (owned, recall in flight). The specification
writes a recalled way invalid when the recall is sent instead of using R, and
the recall entry then holds the line's state.

3.2 Checks
----------

The properties of the pipeline model are given in the following table.

======================================  =====================================
Property                                Check
======================================  =====================================
Forwarding                              Every compare sees the newest result
                                        of its set
Snoop state                             The state a snoop acts on, after the
                                        table join, equals the protocol's
                                        state in that cycle, with a grant
                                        owned from its capture cycle
Response bound                          A snoop answered from the map is on
                                        the pins within 6 cycles of cycle 0
Buffer                                  No write is lost for want of space
Final state                             With the pipeline empty, the macro
                                        equals the protocol's state
Completion                              Every snoop is answered
======================================  =====================================

3.3 Size and run time
---------------------

With four snoops and two allocations in one run the model has 734,386 states
and takes 40 s on two threads.

3.4 What it leaves out
----------------------

The pipeline model leaves out: more than one bank and more than one line per
set, so the four-way compare and replacement are not modelled; the command
pipeline's own reads and replay; the scope walker's reads; the limit on
recall entries and its ``host_snp_ready`` rule; ``host_srsp_ready`` low;
contention between snoop responses and held responses on ``host_srsp``; and
the three-set write queue of the specification, since the model keeps the
plan's one-set buffer.

4. Findings
===========

The models found the rules given in the following table. Each row names the
switch that restores the faulty rule and the case file, under
``tests/cases/``, that turns its counterexample into a directed test.

====  ============================================  ========================  ================================
Row   Rule fixed                                    Switch                    Case
====  ============================================  ========================  ================================
1     The L2 gives up write permission on a         ``WRITE_DROPS_``          ``msg_l2_keeps_permission``
      sector when it sends a ``WRITE`` to it        ``PERMISSION``
2     The converter sends ``RECALL`` only when no   ``RECALL_WAITS_FOR_``     ``msg_recall_before_fill``
      ``READ_OWN`` of the line is outstanding and   ``FILL``
      the L2 has taken the line's fills
3     The L2 answers a ``RECALL`` at once. Holding  ``L2_HOLDS_RECALL``       ``msg_recall_held_by_l2``
      it behind a new ``READ_OWN`` deadlocks
4     A recall answer is taken after the owned      ``RECALL_AFTER_WRITES``   ``msg_rcd_before_write``
      ``WRITE`` the L2 sent before it, whose data
      becomes the recall data
5     A snoop meeting a sent ``WB`` without         ``SNOOP_RESENDS_WB``      ``msg_snoop_meets_sent_wb``
      ``CMP`` answers ``RSP_I_DATA`` with the
      same data
6     The L2 sends no ``WRITE`` to a line while a   ``L2_WRITE_WAITS_FOR_``   ``msg_write_races_fill``
      fill of that line is due                      ``FILL``
7     A snoop meeting a recall waits for its        ``SNOOP_WAITS_IN_``       ``msg_snoop_not_held``
      answer                                        ``RECALL``
8     An owned write-back made during a walk of     ``WRITE_JOINS_WALK``      ``msg_write_outside_walk``
      its scope holds the walk
9     A recall that starts during a walk of its     ``WALK_JOINS_RECALL``     ``msg_walk_skips_recall``
      scope holds the walk
10    A walk stays in progress until its last       ``WALK_WAITS_FOR_CMP``    ``msg_walk_ends_early``
      write-back or ``EVICT`` completes
11    Compare forwards the macro write of the       ``FORWARD_DRAINED_``      ``map_drained_write``
      previous cycle                                ``WRITE``
12    A write due with the buffer full takes the    ``WRITE_WINS_WHEN_FULL``  ``map_buffer_full``
      port from the snoop read
13    Recorded grants are joined at the compare     ``JOIN_GRANTS``           ``map_grant_not_joined``
14    With rows 11 and 12 the worst response is 6   ``RESPONSE_BOUND=5``      ``map_bound_six``
      cycles after cycle 0
====  ============================================  ========================  ================================

Some outcomes had to be decided where the plan left them open. An ``INVAL``
does not wait for a recall of its scope, and settles a sector under recall as
clean. A partial ``WRITE`` to an owned sector changes no ownership on either
side. A grant update that finds its sector already under recall leaves it
there. Freeing a table entry as soon as its update has compared, and not
re-checking a matched entry's line at the compare, were both found safe in the
pipeline model, but the planned rules are kept.

One case is open. With two ``FENCE`` commands of a scope, the second waits
and holds every later command, so an owned ``WRITE`` behind it cannot be
taken. When a recall of that line is counted against the first ``FENCE``,
the recall waits for the L2's answer, which waits for that ``WRITE``, and the
model reports a deadlock (``L2_FENCES=2``, case
``msg_fence_blocks_owned_write``). The same holds for a second ``FLUSH`` or
``INVAL`` waiting. The fix is to make the recall answer independent of
``l2_cmd``, for example with a separate write-back command that the L2 repeats
as recall data until it completes.

5. Case file format
===================

A case file is plain text. Lines starting with ``#`` are comments, and the
first says what the case checks. A ``setup`` line gives the starting state,
and a ``check`` line gives what must hold at the end. Every other line is one
message or one cycle, with the fields given in the following table.

========  ===================================================================
Field     Meaning
========  ===================================================================
1         Step number, in order, in ``msg_*`` files. Transfer cycle on the
          pins, counted from the first line, in ``map_*`` files
2         Input channel (``host_rxd``, ``host_snp``, ``l2_cmd`` and so on),
          ``expect`` for an output that must occur, or ``never`` for an
          output that must not
3         Message (for ``expect`` and ``never``, the channel comes first)
4 on      Sector (``A.0``) or line (``A``) and named fields. Data values
          ``D0``, ``D1`` and ``D2`` are distinct patterns, ``D0`` being the
          initial host memory. Trailing words are a note on timing
========  ===================================================================

Steps give the order of events, not cycle counts. An ``expect`` line may
match any time after the step before it unless a note bounds it.
