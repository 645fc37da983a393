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

=====  ==========================================  ========  ==============================================  ====================================
ID     Failing case                                Severity  Fix                                             Covered by
=====  ==========================================  ========  ==============================================  ====================================
O1     Full-rate writes need a request and a       High      Data messages carry their own header. A full    ``test_workload`` (workload)
       response per sector, so the header                    sector is one ``WR``, answered by ``GO_WR``,
       channels carry only 500 lines per kcycle              then ``WR_DATA``. ``host_req`` has two header
                                                             slots
O2     A partial ``WRITE`` to an owned sector      High      Data for an owned sector must carry every byte  ``test_partial_on_owned``
       would write 56 unknown bytes back                     enable. A partial mask is a logged protocol     (review_ordinary)
                                                             error and changes no ownership
O3     A late recall ``DATA`` is written back      High      A snoop that meets a recall in flight waits in  ``test_snoop_during_recall``
       after the snoop gave the line up                      the recall's entry and is answered from the     (review_ordinary)
                                                             recall response, with no ``WB``
O4     A snoop one cycle after ``DATA_E`` reads    High      Grants are recorded in the table in the         ``test_grant_then_snoop``
       the map before the grant's write                      capture cycle and joined at the compare. An     (review_ordinary), map pipeline
                                                             entry is freed only after its map write         model
O5     ``FENCE_DONE`` leaves before the flush's    High      Every write, recall, ``WB`` and ``EVICT``       ``test_flush_then_fence``
       recall data reaches the host                          counts against its scope until host             (review_ordinary)
                                                             completion. The walk stays pending until its
                                                             last completion
L1     A snoop answered while ``DATA_E`` or a      High      ``host_rsp`` and ``host_rxd`` are never         ``test_held_channels_and_snoops``
       ``WB`` is held back gives two owners                  back-pressured. A snoop that meets an unsent    (review_limits),
                                                             ``WB`` answers ``RSP_I_DATA`` and drops it      ``test_snoop_meets_writeback``
                                                                                                             (review_ordinary)
L2     A full request table blocks the recall      High      Eight recall entries are kept apart from the    ``test_table_full_snoops``
       that would free it                                    request entries                                 (review_limits)
L3     Continuous writes of a scope hold a         High      Two counters and an epoch bit per scope. A      ``test_fence_under_writes``,
       ``FENCE`` off forever                                 ``FENCE`` waits only for the old epoch          ``test_fence_under_flushes``
                                                                                                             (review_limits)
L4     After a core reset alone the L2 keeps       High      ``l2_cpc_up`` and ``l2_peer_up`` levels.        ``test_core_reset`` (reset_core)
       stale credits and lines                               Credits cleared while a partner is down and
                                                             advertised when both are up
L5     A reset during a register access hangs      High      Each reset synchronized into the other domain.  ``test_core_reset`` (reset_core),
       the bus or loads a mixed word                         A core-register access during a core reset      ``test_fabric_reset``
                                                             ends in ERROR                                   (reset_fabric)
B1     Three snoops to one bank push the third     High      Compare and encode share cycle 3. Snoop reads   ``test_snoop`` (snoop),
       response to 7 cycles                                  beat pending writes, which wait in a one-set    map pipeline model
                                                             write buffer under forwarding
B2     Entries held for the round trip plus 3      High      Round trip counted at the table, entry freed    ``test_workload`` (workload)
       cycles give 940 lines per kcycle                      and reused in the response cycle
B3     Drain columns across the die leave only     High      Every macro against the north or south edge,    Floorplan check, placed
       M6 for the 512-bit buses                              macro-free band between, no M6 straps over      congestion map
                                                             macros
B4     50 ps of hold at every macro input costs    Medium    Macro clocks on the register tree, input        First routed run (not yet run)
       thousands of unbudgeted buffers                       registers at the pin edge, hold buffers in the
                                                             outline
=====  ==========================================  ========  ==============================================  ====================================

2. Later findings
=================

The findings made after the plan review are given in the following table.
The protocol models' own findings and their counterexamples are listed in the
models document.

=====  ==========================================  ========  ==============================================  ====================================
ID     Failing case                                Severity  Fix                                             Covered by
=====  ==========================================  ========  ==============================================  ====================================
R1     Full rate in both directions needs 1.5      High      ``WRITE_LINE`` writes a whole line with two     ``test_workload`` (workload)
       ``l2_cmd`` commands a cycle with one-sector           ``l2_wd`` beats, so whole-line traffic needs
       ``WRITE`` commands                                    one command a cycle
R2     A fill credit reserved at issue for every   Medium    The core keeps the fill credit count in 8 bits  ``test_workload`` (workload),
       read sector needs about                               and the L2 advertises up to 255                 ``test_held_channels_and_snoops``
       ``TABLE_DEPTH + 16`` credits, beyond a                                                                (review_limits)
       4-bit counter
R3     The second sector of a line returns one     Medium    Stated bound: full rate for a table round trip  ``test_workload`` (workload)
       cycle after the first on the one data                 of up to ``TABLE_DEPTH - 1`` cycles
       channel, so an entry lives one cycle
       longer than the round trip
=====  ==========================================  ========  ==============================================  ====================================
