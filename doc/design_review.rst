=======================
Jota-CPC Design Review
=======================

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each finding below was worked through as a concrete
failing case, and the specification carries its fix. Findings made later, by
the protocol models, by the testbench or by the first synthesis, are added in
the same form. The last column names the test (and its run) or the flow run
that covers the finding.

1. Plan review
==============

The findings of the plan review are given in the following table.

=====  ========================================  ========  ============================================  ==================================
ID     Failing case                              Severity  Fix                                           Covered by
=====  ========================================  ========  ============================================  ==================================
O1     Full-rate writes need a request and a     High      Data messages carry their own header. A full  ``test_workload`` (workload)
       response per sector, so the header                  sector is one ``WR``, answered by ``GO_WR``,
       channels carry only 500 lines per kcycle            then ``WR_DATA``. ``host_req`` has two
                                                           header slots
O2     A partial ``WRITE`` to an owned sector    High      Data for an owned sector must carry every     ``test_partial_on_owned``
       would write 56 unknown bytes back                   byte enable. A partial mask is a logged       (review_ordinary)
                                                           protocol error and changes no ownership
O3     A late recall ``DATA`` is written back    High      A snoop that meets a recall in flight waits   ``test_snoop_during_recall``
       after the snoop gave the line up                    in the recall's entry and is answered from    (review_ordinary)
                                                           the recall response, with no ``WB``
O4     A snoop one cycle after ``DATA_E`` reads  High      Grants are recorded in the table in the       ``test_grant_then_snoop``
       the map before the grant's write                    capture cycle and joined at the compare. An   (review_ordinary), map pipeline
                                                           entry is freed only after its map write       model
O5     ``FENCE_DONE`` leaves before the flush's  High      Every write, recall, ``WB`` and ``EVICT``     ``test_flush_then_fence``
       recall data reaches the host                        counts against its scope until host           (review_ordinary)
                                                           completion. The walk stays pending until its
                                                           last completion
L1     A snoop answered while ``DATA_E`` or a    High      ``host_rsp`` and ``host_rxd`` are never       ``test_held_channels_and_snoops``
       ``WB`` is held back gives two owners                back-pressured. A snoop that meets an unsent  (review_limits),
                                                           ``WB`` answers ``RSP_I_DATA`` and drops it    ``test_snoop_meets_writeback``
                                                                                                         (review_ordinary)
L2     A full request table blocks the recall    High      Eight recall entries are kept apart from the  ``test_table_full_snoops``
       that would free it                                  request entries                               (review_limits)
L3     Continuous writes of a scope hold a       High      Two counters and an epoch bit per scope. A    ``test_fence_under_writes``,
       ``FENCE`` off forever                               ``FENCE`` waits only for the old epoch        ``test_fence_under_flushes``
                                                                                                         (review_limits)
L4     After a core reset alone the L2 keeps     High      ``l2_cpc_up`` and ``l2_peer_up`` levels.      ``test_core_reset`` (reset_core)
       stale credits and lines                             Credits are cleared while a partner is down
                                                           and advertised when both are up
L5     A reset during a register access hangs    High      Each reset is synchronized into the other     ``test_core_reset`` (reset_core),
       the bus or loads a mixed word                       domain. A core-register access during a core  ``test_fabric_reset``
                                                           reset ends in ERROR                           (reset_fabric)
B1     Three snoops to one bank push the third   High      Compare and encode share cycle 3. Snoop       ``test_snoop`` (snoop), map
       response to 7 cycles                                reads beat pending writes, which wait in a    pipeline model
                                                           write buffer under forwarding
B2     Entries held for the round trip plus 3    High      Round trip counted at the table, entry freed  ``test_workload`` (workload)
       cycles give 940 lines per kcycle                    and reused in the response cycle
B3     Drain columns across the die leave only   High      Every macro against the north or south edge,  Floorplan check, global-route
       M6 for the 512-bit buses                            a macro-free band between, no M6 straps over  congestion map of the first routed
                                                           macros                                        run
B4     50 ps of hold at every macro input costs  Medium    Macro clocks on the register tree, input      First routed run: 824 hold cells
       thousands of unbudgeted buffers                     registers at the pin edge, hold buffers in    at 651 of the 1,216 macro inputs
                                                           the outline
=====  ========================================  ========  ============================================  ==================================

2. Later findings
=================

The findings made after the plan review are given in the following table.
The protocol models' own findings and their counterexamples are listed in the
models document.

=====  ========================================  ========  ============================================  ==================================
ID     Failing case                              Severity  Fix                                           Covered by
=====  ========================================  ========  ============================================  ==================================
R1     Full rate in both directions needs 1.5    High      ``WRITE_LINE`` writes a whole line with two   ``test_workload`` (workload)
       ``l2_cmd`` commands a cycle with one-               ``l2_wd`` beats, so whole-line traffic needs
       sector ``WRITE`` commands                           one command a cycle
R2     A fill credit reserved at issue for       Medium    The core keeps the fill credit count in 8     ``test_workload`` (workload),
       every read sector needs about                       bits, and the L2 advertises up to 255         ``test_held_channels_and_snoops``
       ``TABLE_DEPTH + 16`` credits, beyond a                                                            (review_limits)
       4-bit counter
R3     The second sector of a line returns one   Medium    The round trip of a line is counted at the    ``test_workload`` (workload)
       cycle after the first on the one data               table from its first request to its last
       channel, so an entry lives one cycle                answer, and full rate is stated up to a line
       longer than the round trip                          round trip of ``TABLE_DEPTH`` (B2a)
R4     A ``RECALL`` overtakes the ``READ_OWN``   High      The L2 takes ``l2_fill``, ``l2_cpl`` and      ``file_recall_before_fill``
       fill of its line, and the L2 answers                ``l2_rcl`` in send order, so a fill sent      (cases)
       ``ACK`` for a sector it then installs               before the ``RECALL`` is installed first
       with ownership
R5     An owned ``WRITE`` waits behind a         High      ``WRITE_BACK`` (op 7) for owned write-backs.  ``file_fence_blocks_owned_write``
       ``FENCE`` that waits for a recall that              The L2 answers every ``RECALL`` at once, and  (cases), random runs
       waits for the L2, which waits for the               a write-back that arrives after its recall
       ``WRITE_DONE``                                      answer is dropped
R6     At every accepted depth the synthesized   High      None within the function. Depth 32 is taken   Trial synthesis record (cell
       design is about 2.5 times the planned               as the nearest, and the outline is sized      counts)
       50,000 cells                                        from the synthesized area
R7     The first synthesis misses the 1,120 ps   High      Decisions registered ahead of their fan-out,  Placed timing record
       clock by about 400 ps, with map read,               free entries and slots picked a cycle ahead,
       compare and recall allocation in one                events registered before the error capture
       cycle
R8     A ``core_rst_n`` pulse shorter than one   Medium    Each reset pin must stay low for two cycles   ``test_core_reset_minimum``
       ``core_clk`` cycle can give the core                of its own clock, and assertion takes effect  (reset_core), 23 phases;
       domain one or two cycles of reset, which            at the next edge (interface document,         ``test_fabric_reset_minimum``
       the fabric side's synchronizer can miss.            sections 10.1 and 10.4). Three core cycles    (reset_fabric), 8 phases
       The core half of the register crossing              (3.36 ns) exceed a ``fabric_clk`` period
       then waits forever, ``CORE_READY`` stays            (2.5 ns). No RTL change
       low and the next core register access
       never ends
=====  ========================================  ========  ============================================  ==================================

3. Second plan review
=====================

A second review read the plan and the requirements again, after the design
had moved past the plan, and reported six failing cases. Each was given a
directed test on the design as it stands. Five were already handled by
changes made since the plan, and one (S5) was a fault of the design, which
was fixed. The cases are given in the following table.

=====  ========================================  ========  ============================================  ==================================
ID     Failing case                              Severity  Fix                                           Covered by
=====  ========================================  ========  ============================================  ==================================
S1     An owned ``WRITE`` waits in the command   High      Already in place (R5). An owned sector is     Second review case 1
       buffer, a snoop's recall is answered                written back only by ``WRITE_BACK``, the L2   (review_second)
       ``ACK`` because the L2 has already                  answers a crossing ``RECALL`` with the same
       written the sector back, and the late               data, and a ``WRITE_BACK`` that finds its
       ``WRITE`` then overwrites a CPU's store             sector recalled is dropped
S2     ``INVAL`` gives up a line that the L2     High      Already in place. ``INVAL`` is sent only      Second review case 2
       modified after its ``READ_OWN``, so the             after the L2 has written back every modified  (review_second)
       home takes stale memory as current                  sector of the scope, and the converter then
                                                           gives up what is left with ``EVICT``
S3     A second ``FENCE`` of a scope flips the   High      Already in place: a second ``FENCE`` is held  Second review case 3
       epoch back, completes before older                  and starts when the first completes. The      (review_second)
       writes and lets new writes hold the                 test found that a write accepted in the
       first one off                                       cycle after a ``FENCE`` still counted
                                                           against it, which the walker now counts in
                                                           the new epoch
S4     Four snoops to one bank in four cycles    High      Already in place: a write queue of three      Second review case 4
       overflow a one-set write buffer, and a              sets and a held write, with a forced write    (review_second)
       map update is lost                                  ahead of every read when full. The stated
                                                           6-cycle bound was narrowed to a snoop that
                                                           the snoop window takes at once
S5     An L2 reset during a recall leaves the    High      While the link is down, every recall is       Second review case 5
       snoop unanswered and its recall entry               answered as ``ACK`` at once, unaccepted       (review_second)
       taken, and the map keeps lines that the             commands and their beats are dropped, and a
       L2 lost                                             release walk gives up every owned sector
                                                           before ``l2_cpc_up`` rises again
S6     With one-sector ``WRITE`` commands,       High      Already in place (R1). ``WRITE_LINE``         Second review case 6 (workload)
       reads and writes at full rate need 1.5              carries a line with two beats, so whole-line
       ``l2_cmd`` commands a cycle                         traffic needs one command a cycle
=====  ========================================  ========  ============================================  ==================================

4. Corrections of the plan
==========================

The first synthesis and the workload runs showed two figures of the plan to be
wrong. Both were corrected, and neither correction eases a requirement. The
corrections are given in the following table.

=====  ========================================  ========  ============================================  ==================================
ID     Failing case                              Severity  Fix                                           Covered by
=====  ========================================  ========  ============================================  ==================================
B2a    B2 ends the round trip at a line's first  High      A line's round trip runs at the table from    ``test_workload`` (workload), at a
       answer. The second sector is answered               the cycle its first request leaves to the     line round trip of ``TABLE_DEPTH``
       one cycle later on the same channel, so             cycle its last answer arrives, one cycle      and one cycle longer
       the entry is held one cycle past it, and            more than a sector's. ``TABLE_DEPTH``
       the workload at that round trip of                  entries hold full rate up to a line round
       ``TABLE_DEPTH`` moved 916 sectors per               trip of ``TABLE_DEPTH``
       kcycle each way
B5     The planned 50,000 cells leave out the    Medium    Planned size about 132,000 synthesized cells  Trial synthesis record (cell
       L2 receive buffers, an inverter on each             at a ``TABLE_DEPTH`` of 32. The outline was   counts by depth and module),
       of the kit's flops, which have only an              sized from the synthesized netlist and        sign-off size check
       inverted output, and the cost of each               frozen, with a core of 190.62 x 285.93 um
       table entry                                         and a die of 192.78 x 288.09 um. Nothing was
                                                           padded or cut
=====  ========================================  ========  ============================================  ==================================
