=========================
Jota-CPC Verification
=========================

The converter is verified at its ports by one self-checking testbench,
``jota_cpc_tb``, written from the interface and specification documents. The
bench drives the host link as a home agent with memory, the L2 channels as a
release-consistency L2, and the register port as an AHB-Lite master. A
transaction-level reference model predicts every message and memory value
that the ports may show and fails the run on the first difference.

1. Testbench
============

1.1 Structure
-------------

The design is instantiated once as ``dut`` with its default parameters. The
bench reaches no signal inside it. The parts of the bench are given in the
following table.

=========================  ====================================================
File                       Contents
=========================  ====================================================
``tb/jota_cpc_tb.sv``      Top, design instance, clocks, run selection
``tb/cpc_ref_model.sv``    Reference model (package ``cpc_ref_pkg``)
``tb/cpc_tb_pkg.sv``       Message records of the agents
``tb/cpc_tb_host.svh``     Home agent: memory, request answers, snoop source
``tb/cpc_tb_l2.svh``       L2 model: credits, cache state, recall answers
``tb/cpc_tb_ahb.svh``      AHB-Lite master
``tb/cpc_tb_regs.svh``     Register and error-capture checks
``tb/cpc_tb_checks.svh``   Port rules around resets, watchdog, reset sequences
``tb/cpc_tb_tests.svh``    Test sequences and run selection
``tb/cpc_tb_review.svh``   Tests of the second plan review
``tb/models/``             Simulation models of the macros and the ICG cell
=========================  ====================================================

Every agent runs in one process at the rising edge of ``core_clk``, in a
fixed order, and drives its inputs with non-blocking assignments, so no
result depends on the simulator's scheduling. Test sequences act at the
falling edge. The bench uses no DPI and writes no file.

1.2 Clocks and runs
-------------------

``core_clk`` takes its period from ``+period_ns`` (1.12 ns when absent).
``fabric_clk`` runs at 2.5 ns, offset by a third of its period so that its
edges never meet the core clock's. Each run is selected by ``+test=NAME``
and ends with ``BENCH PASS`` or with a ``BENCH FAIL`` line that gives the
cycle and the reason. A run stops at its first failure unless
``+keep_going`` is given. A watchdog ends every run after 60,000 core cycles,
and every wait in a test has its own limit. The fill counter test of the
workload run raises the watchdog's limit to fit its own length. ``+trace``
prints every message at the ports with its cycle.

The bench is built by Verilator (``--binary --timing``) for the sign-off
bench check and by the four-state simulator for ``make bench``. The make
targets are described in the tool folder.

2. Reference model
==================

The model keeps, for every sector that a test touches, the value that a read
must return, the value that host memory holds, the writes still on their way
to the host, and who may own the sector. It is told of every command the L2
sends, every store the L2 makes into an owned line and every message the home
receives. The checks are given in the following table.

===============================  ==============================================
Check                            Rule
===============================  ==============================================
Host memory writes               Every ``WR_DATA``, ``WB`` and ``SNP_DATA``
                                 carries the oldest predicted write of its
                                 sector. Only an L2 store to an owned line may
                                 be replaced by a newer value before it leaves.
Partial writes                   The merged sector is predicted from the value
                                 at the time of the ``WRITE``.
Fills                            Fill data equals the sector's value when the
                                 read was sent, so a read never returns data
                                 older than an earlier write.
Ownership                        The L2 holds a sector with permission only
                                 while the home lists the converter as its
                                 owner. Checked at every fill, snoop answer,
                                 ``WB`` and ``EVICT``.
Completions                      Each command gets exactly one completion of
                                 its kind with its tag. ``WRITE_DONE`` leaves
                                 in write order and has the error flag
                                 exactly when the write is refused, so a
                                 dropped ``WRITE_BACK`` completes without
                                 error. ``FENCE_DONE`` messages of one scope
                                 leave in ``FENCE`` order.
Fences                           At ``FENCE_DONE`` every write of the scope
                                 accepted before the ``FENCE`` has completed at
                                 the host (``WR_DATA`` sent, or ``WB`` with its
                                 ``CMP``), including the recall data of an
                                 earlier ``FLUSH``. A ``WR_DATA`` still in the
                                 host port may follow, as one of the next two
                                 ``host_txd`` transfers.
Flush and invalidate             At ``FLUSH_DONE`` the L2 holds no line of the
                                 scope read with ownership before the
                                 ``FLUSH``. At ``INVAL_DONE`` the home lists no
                                 such sector as owned by the converter.
End of run                       Every command has completed, every predicted
                                 write has reached host memory, and host memory
                                 equals the model.
===============================  ==============================================

A core reset loses whatever the converter and the L2 had not yet written to
the host. The model then accepts either value for the sectors concerned until
they are written again. An L2 reset alone loses the stores that only the L2
held, so the model drops them. It also forgets every command that the L2 had
sent, so a fill or completion for one of them fails the run, and it accepts
either value for the sector of a write among them that had no ``WRITE_DONE``.

The home agent and the L2 model check the protocol rules of their side as
they go. The rules checked are given in the following table.

======================  =======================================================
Side                    Rules
======================  =======================================================
Host link               Slot use of ``host_req``, ID format and reuse, ``WR_DATA``
                        only after ``GO_WR``, ``SNP_DATA`` only for
                        ``RSP_I_DATA`` and never transferred before it, no
                        ``RSP_S``, no ``WB`` or ``EVICT`` of a sector the
                        converter does not own, no ``WB`` after the snoop of
                        its sector was answered unless it comes between an
                        ``RSP_I_DATA`` and its ``SNP_DATA``, no ``RD_SHR``,
                        ``RD_OWN`` or ``WR`` of a sector after a snoop that
                        found it owned and before the ``SNP_DATA`` of an
                        ``RSP_I_DATA`` answer,
                        ``host_rsp_ready`` and ``host_rxd_ready`` never low
                        outside reset
L2 channels             No message without a credit, no more credits returned
                        than advertised, credit pulses within 4 cycles of the
                        link coming up, no message or credit pulse while the
                        link is down, a ``RECALL`` ID not reused before both
                        answers
Resets                  Core-domain outputs idle within 2 cycles of a core
                        reset, every port closed for 259 cycles after its
                        release and open by 264, no unknown control output
                        after reset, ``scan_out`` low
======================  =======================================================

At the end of every run that ends outside a core reset, the bench waits
until it is idle and reads ``STATUS``. Every drain slot must be free
(``DRAIN_FREE`` 64), and ``TABLE_COUNT`` and ``RECALL_COUNT`` must be zero.

3. Runs
=======

The bench has the runs given in the following table. Each starts from both
resets and brings the L2 link up before its first test. A run stops at the
first failure, so a later test of a run is reported only once the earlier
ones pass.

========================================  ================================================  ==============
Run                                       Tests                                             Covers
========================================  ================================================  ==============
``+test=workload``                        ``READ`` and full ``WRITE_LINE`` of whole lines   O1, B2,
                                          in turn, as fast as ``l2_cmd`` takes them, home   B2a, R1,
                                          round trip ``TABLE_DEPTH - 3`` cycles at the      R2, R3,
                                          pins (a line round trip of ``TABLE_DEPTH``), a    second
                                          1,000-cycle window after warm-up with a command   review 6,
                                          on ``l2_cmd`` in every cycle; then a              mutants
                                          35,000-cycle window one cycle longer; then
                                          ``READ`` alone at full rate until 0x20000 and
                                          1,000 more sectors have been filled since
                                          reset, with ``TO_L2_SECTORS`` read at the end
``+test=snoop``                           Snoops on absent lines, on lines read shared      B1,
                                          and on clean sectors of mapped lines; three
                                          snoops to one bank in consecutive cycles; clean
                                          snoops behind three map-changing snoops to one
                                          bank; owned and absent snoops mixed in one
                                          bank; owned lines in every way of one set of
                                          each bank; a burst of map-changing snoops to      mutants
                                          six sets of bank 3 that keep two more owned
                                          lines each; snoops of sector 1 of recalled
                                          clean lines that meet its ``ACK``, from 1 cycle
                                          before to 2 cycles after the snoop
``+test=review_ordinary``                 Partial ``WRITE_BACK`` and partial recall         O2, O3, O4,
                                          ``DATA`` on owned sectors; snoop during a flush   L1, O5,
                                          recall; snoop 0 to 3 cycles after ``DATA_E``;     mutants
                                          snoop 0 to 5 cycles after the ``DATA_E`` of a
                                          partial write with ``host_txd`` busy; snoop 1
                                          to 4 cycles ahead of the ``DATA_E`` of a
                                          partial write, behind 24 held request entries;
                                          ``FLUSH`` then ``FENCE``; ``FLUSH`` of lines
                                          with one sector given up, in every way of one
                                          set of each bank
``+test=review_limits``                   Snoops with fill credits withheld and with        L1, L2, L3,
                                          ``host_req`` and ``host_txd`` held; request       fault tests,
                                          table full with snoops to owned lines; request    mutants
                                          table full of ``READ`` commands whose sector 1
                                          is answered 40 cycles before sector 0; a
                                          ``WRITE_BACK`` and a snoop of its sector 1 to
                                          8 cycles apart, with 24 entries held by slow
                                          reads, and 1 to 4 cycles apart on each of the
                                          32 entries; ``FENCE`` under continuous writes,
                                          and under continuous ``FLUSH`` commands, of
                                          its scope; ``FENCE`` ahead of a ``FLUSH`` of
                                          its scope whose recalls are held; snoops of
                                          two modified sectors with ``host_srsp_ready``
                                          low; ``READ``, ``READ_OWN`` and full ``WRITE``
                                          of a snooped modified sector while its answer
                                          or ``SNP_DATA`` waits at a held
                                          ``host_srsp`` or ``host_txd``
``+test=limits``                          Recall entries full; drain buffer full with a     limits,
                                          recall; fill, completion, write data and recall   fault tests
                                          credits withheld; full writes handed to recalls
                                          that wait for a recall credit, in eight rounds;
                                          snoops of four recalled lines while their
                                          answers arrive, in ten rounds; host channels
                                          held not-ready; a second ``FLUSH`` of a scope
                                          ahead of a ``WRITE_BACK`` of a line that the
                                          first one recalls; 21 ``FLUSH`` and ``FENCE``
                                          commands of one scope waiting, with a ``READ``
                                          behind them; a ``WRITE_BACK`` 1 to 6 cycles
                                          after a snoop of its sector, in both orders of
                                          the L2's recall answers
``+test=errors``                          Protocol errors 0x04 to 0x09, among them an       limits,
                                          unknown ``host_rsp`` op, with the capture         fault tests,
                                          register, the interrupt and the error counter;    mutants
                                          every core register read when idle, and a
                                          ``CONTROL`` write read back, each with OKAY
                                          within 9 wait states; two errors 0 to 6 cycles
                                          apart, with and without a ``CONTROL`` mask;
                                          three to five errors of different channels 2
                                          to 4 cycles apart; ``host_rxd`` with an
                                          undefined op and the ID of a read whose data
                                          is due
``+test=reset_core``                      Core reset alone in mid-traffic; register         L4, L5,
                                          access during it; ``core_rst_n`` released for     mutants,
                                          one or two cycles at a time during it, with       interface
                                          core register reads; L2 command, snoop and        10.1
                                          register access in the first cycle after it;
                                          register reset values; 23 core resets of
                                          exactly two ``core_clk`` cycles in mid-traffic,
                                          at offsets against both clocks, each with a
                                          core register access in the first
                                          ``fabric_clk`` cycle after it or behind a
                                          ``CONTROL`` write in flight; 8 core resets
                                          that reach the core domain 1 to 8 cycles
                                          after a snoop's transfer, each with the six
                                          counters read after it
``+test=reset_fabric``                    Fabric reset alone in mid-traffic and during a    L5,
                                          register write; register access in the first      interface
                                          cycle after it; a second fabric reset in          10.4
                                          mid-traffic with a core register access in the
                                          first cycle after it; 8 fabric resets of
                                          exactly two ``fabric_clk`` cycles in
                                          mid-traffic, at offsets against ``core_clk``,
                                          half of them during a ``CONTROL`` write, each
                                          with a register access in the first cycle
                                          after it
``+test=cases``                           The counterexamples of the protocol models,       models, R4,
                                          one directed test each, and a ``WRITE_BACK``      R5, fault
                                          that crosses a ``RECALL`` in both orders; a       tests
                                          ``FLUSH`` walk that meets a ``READ_OWN`` with
                                          one grant still due
``+test=review_second``                   A ``WRITE_BACK`` behind a full request table      second
                                          that a recall answer overtakes; ``INVAL`` after   review
                                          a write-back; two ``FENCE`` commands of one       1 to 5
                                          scope under a write stream; bursts of
                                          map-changing snoops to one bank; an L2 reset
                                          during a recall
``+test=random +seed=1 +cycles=12000``    Random commands, stores and snoops on 16 lines,   all
                                          six in one map set, with ``host_srsp_ready``
                                          low for 12 cycles in every 200 and
                                          ``host_txd_ready`` low for 12 cycles half a
                                          period later, then a flush and a fence of
                                          every scope, 12,000 cycles
``+test=random +seed=2 +cycles=20000``    The same with another seed, 20,000 cycles         all
========================================  ================================================  ==============

Error codes 0x01 and 0x02 are checked in the review_ordinary run. Code 0x03
is reserved, because every ``l2_cmd`` op code is defined, so no run probes
it.

The findings of the design review are covered by the tests given in the
following table.

=======  ===============================================  ======================================
Case     Failing case                                     Test (run)
=======  ===============================================  ======================================
O1       Header channels too narrow for full-rate writes  ``test_workload`` (workload)
O2       Partial mask on an owned sector                  ``test_partial_on_owned``
                                                          (review_ordinary)
O3       Snoop meets a flush recall in flight             ``test_snoop_during_recall``
                                                          (review_ordinary)
O4       Snoop 0 to 3 cycles after ``DATA_E``             ``test_grant_then_snoop``
                                                          (review_ordinary)
O5       ``FENCE_DONE`` before the flush's write-back     ``test_flush_then_fence``
                                                          (review_ordinary)
L1       Snoop with fill credits withheld, and with a     ``test_held_channels_and_snoops``
         ``WB`` that waits on the host                    (review_limits),
                                                          ``test_snoop_meets_writeback``
                                                          (review_ordinary)
L2       Request table full with snoops to owned lines    ``test_table_full_snoops``
                                                          (review_limits)
L3       ``FENCE`` under continuous writes or flushes of  ``test_fence_under_writes``,
         its scope                                        ``test_fence_under_flushes``
                                                          (review_limits)
L4       Core reset alone, L2 credits after it            ``test_core_reset`` (reset_core)
L5       Resets during register access                    ``test_core_reset``,
                                                          ``test_fabric_reset`` (reset_fabric)
B1       Three snoops to one bank                         ``test_snoop`` (snoop)
B2       Round trip of ``TABLE_DEPTH`` at the table       ``test_workload`` (workload)
B2a      Line round trip one cycle longer than a          ``test_workload`` (workload)
         sector's
R1       One ``l2_cmd`` command a cycle at full rate      ``test_workload`` (workload)
R2       Fill credits for the whole round trip            ``test_workload`` (workload),
                                                          ``test_held_channels_and_snoops``
                                                          (review_limits)
R3       Full rate up to a line round trip of             ``test_workload`` (workload)
         ``TABLE_DEPTH``
R4       ``RECALL`` overtakes the ``READ_OWN`` fill       ``file_recall_before_fill`` (cases)
R5       Owned write-back behind a ``FENCE`` that waits   ``file_fence_blocks_owned_write``,
         for its recall                                   ``case_write_back_meets_recall``
                                                          (cases), random runs
=======  ===============================================  ======================================

A second review of the plan worked six further cases through it. Each has a
directed test that would show the fault, with the outcome that the interface
document fixes. Cases 1 to 5 form the review_second run and case 6 is
checked in the workload run. The cases and their tests are given in the
following table.

============================  ==========================================  ==============================================
Case                          Test and set-up                             Expected outcome
============================  ==========================================  ==============================================
Second plan review, case 1    ``review_write_back_behind_recall``. The    A snoop of the written sector gets
                              L2 writes back a modified sector while      ``RSP_I_DATA`` with the write-back data and the
                              ``TABLE_DEPTH + 3`` ``READ`` commands,      other sector leaves by ``EVICT``. A snoop of
                              whose data the home holds, fill the         the other sector gets ``RSP_I`` and the written
                              request table. A snoop of either sector     sector leaves by ``WB``. The ``WRITE_BACK`` is
                              recalls the line, and after the recall a    then dropped with ``WRITE_DONE`` without error
                              CPU stores one byte at the home             (interface 7.2 row 7), no further ``WR``,
                                                                          ``WB`` or ``WR_DATA`` of the sector follows,
                                                                          and the CPU's byte stays in memory
Second plan review, case 2    ``review_inval_after_write_back``. The L2   ``WB`` of sector 0 with the stored data and
                              stores into sector 0 of a line of scope     ``EVICT`` of sector 1, ``INVAL_DONE`` after both
                              3, writes it back and sends ``INVAL`` 3,    ``CMP`` answers (held 40 cycles by the home),
                              once with the write beat after the          memory holding the stored data, and then
                              ``INVAL``                                   ``RSP_I`` without a ``RECALL`` within 6 cycles
                                                                          for both sectors
Second plan review, case 3    ``review_two_fences``. Write W of scope 3   Neither ``FENCE_DONE`` before W's ``WR_DATA``.
                              waits for a ``GO_WR`` that the home         The first within 8 cycles of it, also when W2
                              holds, then two ``FENCE`` commands of       is the command right after it. The second
                              scope 3 and a write of scope 3 in every     after the first, after W2's ``WR_DATA`` and
                              cycle. Again with a held write W2 sent      after every write accepted before it, and
                              right after the first ``FENCE``             within the bound given below (interface 5.5)
Second plan review, case 4    ``review_bank_burst``,                      Every owned target recalled once and answered
                              ``review_bank_burst_with_grants``. Four,    ``RSP_I_DATA`` or ``RSP_I`` as the L2 holds it,
                              then six snoops to owned lines in one map   every absent target ``RSP_I`` within 6 cycles
                              bank in consecutive cycles; six with        and one more for each cycle in which it found
                              three absent lines among them; six with     the snoop window full (interface 6.2 and 6.3),
                              three absent lines while ``DATA_E`` of      the first four taken in consecutive cycles.
                              three ``READ_OWN`` lines of the same sets   Then both sectors of every snooped line
                              lands in the same cycles                    ``RSP_I`` within 6 cycles without a second
                                                                          ``RECALL``, and the granted lines still owned
                                                                          and recalled by a later snoop
Second plan review, case 5    ``review_l2_reset``. The L2 resets while    As interface 10.3 states. ``l2_cpc_up`` falls
                              a ``RECALL`` of a line with a modified      in the cycle after ``l2_peer_up``. Every snoop
                              sector waits for its answer. A ``READ``     is answered ``RSP_I`` within the bound given
                              and a ``FENCE`` behind a held write are     below, with ``EVICT`` of the other sector and
                              outstanding. While it is down one owned     no ``RECALL``. Every other owned sector leaves
                              line and then nine more are snooped. Four   by ``EVICT`` after the request entries are
                              more owned lines and one line with a        free, and ``l2_cpc_up`` rises only after the
                              sector given up stay in the map. The L2     last ``CMP``. No fill or completion for an
                              returns after 300 cycles with a ``READ``    earlier command, the held write reaching
                              waiting for its first credit                memory, the ``READ`` taken at its first
                                                                          credit, a partial ``WRITE`` to a formerly
                                                                          owned sector served by ``RD_OWN`` and ``WB``
                                                                          without error, and ``RSP_I`` without
                                                                          ``RECALL`` for every formerly owned line
Second plan review, case 6    ``test_workload`` (workload). Reads and     Only ``READ`` and ``WRITE_LINE`` in both
                              writes at full rate in whole lines          windows, and a command on ``l2_cmd`` in every
                                                                          cycle of the window at a line round trip of
                                                                          ``TABLE_DEPTH`` (interface 4.3 and 11)
============================  ==========================================  ==============================================

The bounds of review_second are those of the interface, read at the pins
as follows. A ``FENCE`` that waits must complete within 8 cycles of the
completion of the last item it waits for (interface 5.5). The first
``FENCE`` of case 3 waits only for W, because W2 is the command right after
it, so its bound counts from W's ``WR_DATA``. The second ``FENCE`` is held
until the first completes and then also waits for the writes of its scope
accepted while it was held. The cycle in which a write is accepted is not
seen at the pins, so every write of the scope sent on ``l2_cmd`` before the
cycle of the first ``FENCE_DONE`` is taken as one it may wait for. The second
``FENCE_DONE`` must come within 8 cycles of the last completion among those
writes, or of the first ``FENCE_DONE`` when that is later.

A snoop answered from the converter's own state has 6 cycles only when the
snoop window has room for it in the cycle after its transfer, and one more
cycle for each cycle in which the window is full (interface 6.2 and 6.3).
The bench replays the window from the pins. The window takes the snoops in
order, one a cycle, each in the first cycle from the one after its transfer
in which fewer than seven places are filled. A snoop fills a place from the
cycle after it is taken until the cycle before its answer. A snoop of a
sector that the home lists as owned at the transfer keeps its place until
its recall entry is free, that is until the ``CMP`` of the last ``WB`` or
``EVICT`` with a recall ID that its line sends after it. Recall entries of
walks and replacements are not counted, so a snoop that waits for one of
them is reported as late. The check is made when the bench is next idle,
because a place may still be filled by a ``CMP`` that has not yet arrived.
A replay that has the window take a snoop less than 4 cycles before its
answer contradicts the fastest answer that the interface gives in section
6.2 and fails the run.
With this reading the last absent snoop of the bank bursts finds the window
full for one cycle, because six snoops of owned lines and the absent snoop
three cycles ahead of it fill seven places, so its bound is 7 cycles.

While the L2 is down, a snoop held at the fall of ``l2_peer_up`` must be
answered within 12 cycles of the fall. A snoop transferred later must be
answered within 12 cycles of the cycle before the window takes it. That is
its transfer cycle when the window has room, and otherwise the ``CMP`` that
freed a place (interface 10.3, step 3). One bound is the bench's own. In case
5 each of the nine snoops must be transferred within twice the home round
trip plus 40 cycles, because ``host_snp_ready`` may stay low only while
recall entries wait for the ``CMP`` of their ``EVICT``.

Each counterexample of the protocol models in ``tests/cases`` is replayed by
a directed test of the cases run, which builds the same sequence at the ports
with the bench's home and L2. Where a file has the home hold its ``CMP``
answers or the L2 return its fill credits late, the test sets the home or the
L2 model the same way. Where a file has the L2 write an owned sector with
``WRITE``, the L2 model sends ``WRITE_BACK``, and where the file then has it
answer the crossing ``RECALL`` with ``ACK``, the L2 model answers ``DATA``
with the same data, as rule 5 of the interface's section 4.4 requires. The
map files count cycles inside the map pipeline, so their tests build the
same pattern of snoops around the grants from the ports and hold every snoop
answered without a recall to 6 cycles. The files and
their tests are given in the following table.

================================  =====================================================  =================================
File                              Failing case                                           Test
================================  =====================================================  =================================
``msg_snoop_not_held``            Snoop meets a flush recall in flight                   ``file_snoop_not_held``
``msg_snoop_meets_sent_wb``       Snoop after a ``WB`` left, before its ``CMP``          ``file_snoop_meets_sent_wb``
``msg_rcd_before_write``          Recall answer overtakes a ``WRITE_BACK``               ``file_rcd_before_write``
``msg_recall_before_fill``        ``RECALL`` overtakes the ``READ_OWN`` fill             ``file_recall_before_fill``
``msg_recall_held_by_l2``         L2 answers at once, ``WRITE_BACK`` and ``READ_OWN``    ``file_recall_held_by_l2``
                                  follow
``msg_fence_blocks_owned_write``  Two ``FENCE`` commands ahead of a ``WRITE_BACK``       ``file_fence_blocks_owned_write``
``msg_walk_ends_early``           Walk ends at its last ``RECALL``                       ``file_walk_ends_early``
``msg_walk_skips_recall``         Walk meets a snoop recall                              ``file_walk_skips_recall``
``msg_write_outside_walk``        L2 writes its dirty sector after ``FLUSH``             ``file_write_outside_walk``
``msg_write_races_fill``          ``WRITE`` races its own ``READ_OWN`` fill              ``file_write_races_fill``
``msg_l2_keeps_permission``       ``WRITE`` after the ``WB`` of a ``WRITE_BACK``         ``file_l2_keeps_permission``
``map_bound_six``                 Worst snoop response around grants                     ``file_map_snoops_around_grants``
``map_buffer_full``               Snoops with the write queue full                       ``file_map_snoops_around_grants``
``map_grant_not_joined``          Snoop 0 to 3 cycles after ``DATA_E``                   ``file_map_snoops_around_grants``
``map_drained_write``             Snoop after the grant's map write                      ``file_map_drained_write``
================================  =====================================================  =================================

The file ``msg_recall_before_fill`` shows the converter holding the
``RECALL`` until the fill credits of the line return. The converter cannot
do that, because one credit wire carries both the advertisement and the
returns, so the test checks the case under rule 6 of the interface's section
4.4 and its section 6.1 instead. The home delays the ``DATA_E`` of sector 1
by 0 to 9 cycles after a snoop of sector 0 at its grant, so that ``DATA_E``
is captured before, with and after the ``RECALL``, and both outcomes must
occur. A grant captured before the cycle of the ``RECALL`` must have its fill
sent no later than the ``RECALL`` and must leave with ``EVICT``. A later one
must stay owned on both sides, with no ``EVICT``. Every sector that either
side still holds afterwards is snooped, and the ownership check fails on a
second owner. The bench takes a ``DATA_E`` as captured in the cycle after its
transfer, as a snoop is. Section 6.1 of the interface lets a grant captured
in the cycle of the ``RECALL`` leave with the line, but its fill follows one
cycle later (section 5.1), so the bench expects such a grant to stay owned.

The cases run also holds one directed test for each further finding of the
message model that has no file: a ``WRITE_BACK`` that gives up ownership, a
``RECALL`` that crosses a ``WRITE_BACK``, a ``READ_OWN`` after an ``INVAL`` of
its scope, two ``FENCE`` commands of one scope, and an ``INVAL`` that meets a
recall. One more test withholds the write beat of a ``WRITE_BACK`` that a
``RECALL`` crosses. With the recall answer first, the ``WRITE_BACK`` must be
dropped with a ``WRITE_DONE`` without error. With the beat first, its data
becomes the recall data. In both orders the data reaches the host exactly
once. Rules of the L2 that the models fixed are kept by the L2 model, so the
ownership check covers them in every run.

The limits run hands full writes to recalls that cannot yet be sent
(interface 7.2, rows 5 and 6). The L2 withholds its recall credits, eight
snoops of owned lines spend the credits that the converter holds, and snoops
of one sector of each of four more owned lines then take recall entries whose
``RECALL`` waits. The L2 writes back the other sector of each line. Its
``WRITE_DONE`` reaches the L2 before the ``RECALL``, so the L2 answers that
sector with ``ACK``, and the handed data must still reach the host. A snoop
of each handed sector is held, and a further write to three of the four
sectors releases the handed data to that snoop as ``RSP_I_DATA``. The fourth
keeps its data until the L2 answers. Each snoop is sent so that its lookup
falls in the cycle in which the next line's write is handed over, and a fifth
clean line under recall gives a snoop for the first write. Writes whose
``GO_WR`` the home holds keep a different number of drain slots in each
round, so the handed data never lands in the slot that an earlier answer of
the same recall entry used. The rounds alternate the handed sector. The
credit-spending lines have a modified second sector that leaves as ``WB``,
with its ``CMP`` delayed by 60 cycles, and that sector is snooped while the
``WB`` waits, at an offset that meets the next line's recall answers.

The resets of the bench follow the register map. The first register access
after a fabric reset has its address phase at the fourth rising edge of
``fabric_clk`` after ``fabric_rst_n`` rises, because the slave leaves reset at
the third. A core register access there must end with OKAY within 16 wait
states. The first core register access after a core reset starts in the
fabric cycle after ``core_rst_n`` rises and may end in ERROR while the crossing
still sees the core in reset. It must be served within four attempts. While
``core_rst_n`` is released for fewer cycles than the three that its
synchronizer takes, the core domain stays in reset, so a core register access
ends with ERROR at once, with no wait state before it.

The minimum-width tests, ``test_core_reset_minimum`` in reset_core and
``test_fabric_reset_minimum`` in reset_fabric, hold a reset pin low for
exactly two periods of its own clock. That is 2.24 ns for ``core_rst_n`` at
the period that ``+period_ns`` gives and 5 ns for ``fabric_rst_n``, the
shortest pulses that sections 10.1 and 10.4 of the interface allow. Each pulse
falls while ``READ`` and ``WRITE`` commands of a scope of their own are in
flight and their lines are snooped, and each is followed by a register access
in the first cycle after it ends. This covers the requirement that each reset
be tested alone, in mid-traffic, with an access in the first cycle after the
reset ends. A pulse is placed by the time from the last rising edge of each
clock to its fall. The bench searches the next 64 edges of ``fabric_clk`` for
the one that gives both, and at the bench's periods it comes within 10 ps of
the time after the core edge that it asks for. The pulses are given in the
following table.

=================================  ======  ==========================  ==========================  ==========================================
Test                               Pulses  Fall after ``fabric_clk``   Fall after ``core_clk``     Register access
=================================  ======  ==========================  ==========================  ==========================================
``test_core_reset_minimum``        12      (k + 0.5) x 2.5 / 12 ns,    0.56 ns                     ``ID`` read in flight at the fall.
                                           k = 0 to 11                                             ``CONTROL`` read at the first fabric edge
                                                                                                   after the rise
``test_core_reset_minimum``        5       0.25 to 2.25 ns in steps    0.013, 0.273, 0.553,        As above
                                           of 0.5 ns                   0.833 and 1.093 ns
``test_core_reset_minimum``        6       (4m + 3) x 2.5 / 24 ns in   0.56 ns                     ``CONTROL`` write in flight at the fall.
                                           fabric cycle m mod 4 + 1                                ``CONTROL`` read as soon as it ends
                                           of the write, m = 0 to 5
``test_fabric_reset_minimum``      8       1.25 ns, for even k in      (k + 0.5) x 1.12 / 8 ns,    ``CONTROL`` write in flight for even k.
                                           fabric cycle k / 2 + 1 of   k = 0 to 7                  At the fourth fabric edge after the rise a
                                           the write                                               ``CONTROL`` read, with an ``IRQ_ENABLE``
                                                                                                   read before it for k mod 4 of 1 or 2
=================================  ======  ==========================  ==========================  ==========================================

The first twelve core pulses move the start of the synchronized core reset
across the ``fabric_clk`` period in steps of 0.21 ns, so some of them start
it just after a fabric edge, where a core reset of only two cycles would lie
between two fabric edges. The checks after each pulse are given in the
following table.

=======================================================  ===================================  ===================
Check                                                    Bound                                Source
=======================================================  ===================================  ===================
Core register access in flight at a core reset ends      d + 9 fabric cycles from its         Register map 9.4
with OKAY or ERROR                                       address phase, and no less than 11,
                                                         d being the whole cycles before
                                                         the fall
First core access after a core reset ends with ERROR,    33 fabric cycles                     Register map 9.4
or with OKAY and ``CONTROL`` at 0
``IRQ_STATUS.CORE_READY`` reads high                     22 fabric cycles from the first      Register map 9.4
                                                         fabric edge after the rise
``CONTROL``, ``ERROR_INFO`` and ``TO_L2_SECTORS`` read   OKAY within 11 fabric cycles each    Register map 9.4
zero after a core reset, and ``IRQ_ENABLE`` is kept
Snoop and L2 ``READ`` waiting through a core reset       Taken when ``host_snp_ready`` rises  Interface 10.1,
                                                         and in the cycle after the first     10.2
                                                         command credit
Core register access in flight at a fabric reset ends    Before the slave leaves reset        Register map 9.4
``IRQ_ENABLE`` read first after a fabric reset           0, with no wait state                Register map 9.4
``CONTROL`` after a fabric reset reads 0, so the write   16 wait states                       Register map 9.4
in flight was never applied, and ``CORE_READY`` is
then high
L2 link stays up, fills reach the L2, and at the end     Whole fabric sweep                   Interface 10.4,
every counter equals the bench's count                                                        register map 9.4
=======================================================  ===================================  ===================

The register map gives the bound of 22 fabric cycles for ``CORE_READY``
after a core reset, derived as follows. The synchronized core reset rises
three core cycles after the pin, which is under two fabric cycles. The fabric
side may still see the core in reset for four fabric cycles after that, and
the 16 cycles of a waiting access after a fabric reset are allowed on top,
which gives 22. The first
core access may wait that long and then take the 11 cycles of an ordinary
access. An access in flight sees the reset reach the crossing one core edge
after the fall, and from then on it has the six fabric cycles of the register
map. The ports must open within 264 cycles of the rise, as after every core
reset.

The first-cycle core access after the second fabric reset of ``reset_fabric``
found a fault in the RTL of commit ``2dd59e0``: the access ended with ERROR
at once, because the slave took the core to be in reset until the fabric
half of the register crossing had rejoined, one cycle after the slave left
reset. Commit ``bfe7a55`` mends it, and the access now takes 8 or 9 wait
states. Layout record 11 gives the layout of the mended RTL.

Five directed tests check rules of the interface and the register map in
the cases where the RTL of commit ``b9b2efb`` breaks them. Two of these rules
hold in all traffic, so every run also checks them (section 2). The tests are
given in the following table.

=====================================  ===============  ==========================================================
Test                                   Run              Check
=====================================  ===============  ==========================================================
``case_walk_meets_pending_grant``      cases            ``FLUSH`` of scope 7 with a ``READ_OWN`` of line
                                                        0x000438772 right behind it. The home holds the
                                                        ``DATA_E`` of sector 0 until the walk's ``RECALL``, which
                                                        the L2 answers ``ACK`` for both sectors, and in seven
                                                        more rounds places it from 6 cycles before to 1 cycle
                                                        after the ``RECALL``. A grant captured before the
                                                        ``RECALL``'s cycle leaves with the line by ``EVICT``. A
                                                        later one stays owned without ``EVICT``, and a snoop of
                                                        it after an L2 store recalls the line again and is
                                                        answered ``RSP_I_DATA`` with the stored data (interface
                                                        6.1, specification 3.1 and 4.2)
``test_write_back_meets_recall_data``  limits           A snoop of modified sector 0 of line 0x0001f54a5, and of
                                                        eleven more lines, with a full ``WRITE_BACK`` of that
                                                        sector 1 to 6 cycles after the snoop, which the L2
                                                        repeats as its recall ``DATA``, in both orders of the
                                                        L2's two answers. ``RSP_I_DATA`` with the written data,
                                                        and ``DRAIN_FREE`` 64 at idle after each round
                                                        (interface 7.2 row 5, specification 7)
``test_snoop_data_behind_answer``      review_limits    Snoops of modified sector 0 of line 0x000507885 and of a
                                                        second line, one cycle apart, with ``host_srsp_ready``
                                                        low, so that one answer waits behind the other in the
                                                        host port. No ``SNP_DATA`` is transferred before its
                                                        ``RSP_I_DATA`` (interface 6.1)
``test_errors_in_one_cycle``           errors           An unknown snoop op (0x08) and a ``CMP`` with ID 0x7E
                                                        for no request (0x06), then the same snoop and an
                                                        ``l2_rcd`` beat for no recall (0x04), 0 to 6 cycles
                                                        apart. ``ERRORS`` rises by two, one error is captured
                                                        and ``OVERFLOW`` is set. With ``CONTROL`` masking 0x06
                                                        or 0x08, only the other error is captured and counted
                                                        (register map 9.2, interface 8)
``test_undefined_read_data``           errors           ``host_rxd`` op 2 with the ID of the ``RD_SHR`` of sector
                                                        1 of line 0x0008980a0 while its data is due, and op 3
                                                        with the ID of the ``RD_OWN`` of a partial ``WRITE``.
                                                        Each is logged as 0x07 and dropped, and the fill and the
                                                        merged ``WB`` carry the data of the real ``DATA_S`` and
                                                        ``DATA_E`` (interface 3.1 and 8)
Home agent                             every run        No ``SNP_DATA`` is transferred on ``host_txd`` before
                                                        its ``RSP_I_DATA`` on ``host_srsp``
End of run                             every run        ``DRAIN_FREE`` 64, ``TABLE_COUNT`` and ``RECALL_COUNT``
                                                        zero once the bench is idle
=====================================  ===============  ==========================================================

Two expectations of the home agent followed the RTL rather than the
interface and have been corrected. The home took a ``SNP_DATA`` that arrived
ahead of its ``RSP_I_DATA`` without a failure. It also took a ``host_rxd``
message of any op that carried the ID of a waiting read as that read's
answer, and as a grant for a ``RD_OWN``, where it now drops a message of an
undefined op as the converter must. The random runs hold ``host_srsp_ready``
low for 12 cycles in every 200, and ``host_txd_ready`` for as long half a
period later, so that snoop answers and their data meet back-pressure in
mixed traffic too.

A snoop answer and its ``SNP_DATA`` can still wait in the host port after
the converter has taken the L2's recall answer, or the data of a parked
``WB`` (interface 6.1, row 1). The home answers a read of a sector that it
lists as owned by the converter from memory (interface 3.4, rule 6), so a
request of that sector must not reach the home before the answer and its
data have been transferred. A ``READ`` or ``READ_OWN`` of the line waits for
the recall (interface 7.2, row 10). The RTL of commit ``1128291`` sends the
request as soon as the answer is in the port. The test and the check for
this rule are given in the following table.

=======================================  ===============  ========================================================
Test                                     Run              Check
=======================================  ===============  ========================================================
``test_request_behind_snoop_answer``     review_limits    A snoop of modified sector 0 of an owned line, taken
                                                          from a ``RECALL`` that the L2 answers with ``DATA``,
                                                          with ``host_srsp_ready`` and then ``host_txd_ready``
                                                          held low, and taken from a parked ``WB`` (behind six
                                                          others) with ``host_txd_ready`` low. Four cycles after
                                                          the last recall beat, or one after the answer to the
                                                          parked ``WB``, the L2 sends ``READ``, ``READ_OWN`` or a
                                                          full ``WRITE`` of the sector, and the ready is released
                                                          120 cycles later. The request reaches the home only
                                                          after the answer and its ``SNP_DATA``, the fill carries
                                                          the snooped data, and memory ends with the snooped or
                                                          written data (interface 6.1 and 7.2, row 10)
Home agent                               every run        No ``RD_SHR``, ``RD_OWN`` or ``WR`` of a sector after a
                                                          snoop of it, transferred while the home listed the
                                                          sector as owned, that is answered ``RSP_I_DATA``, until
                                                          its ``SNP_DATA`` has been transferred. A request sent
                                                          before the answer is judged when the answer arrives.
                                                          An answer or ``SNP_DATA`` transferred in the same cycle
                                                          as the request counts.
=======================================  ===============  ========================================================

A request that crosses a snoop answered ``RSP_I`` is harmless, because
memory is current (interface 7.2, row 1), so the home accepts it. This
occurs in random seeds 9, 10, 11 and 20, where the home still listed a
sector as owned that the converter no longer held. The same check fails
on the RTL of commit ``bba2f6e`` in every round of
``test_request_behind_snoop_answer``.

A ``WB`` that has left the drain buffer before a snoop of its sector is
looked up makes the snoop answer ``RSP_I_DATA`` with the same data, and the
``WB`` still completes (interface 6.1, row 2). The answer can reach the pins
ahead of that ``WB`` while earlier ``host_txd`` messages occupy the port, as
in random seed 23. The ``WB`` is always transferred ahead of the snoop's
``SNP_DATA``, and the home checks this order.

A write completes for a ``FENCE`` when its ``WR_DATA`` leaves the drain
buffer, and the host port can hold two ``host_txd`` messages (interface 5.5).
The model therefore accepts an awaited ``WR_DATA`` among the next two
``host_txd`` transfers after ``FENCE_DONE``, and fails a later one or one that
arrives as a ``WB`` or ``SNP_DATA``. Random seeds 3, 4, 6, 12, 16, 17, 18 and
20 reach ``FENCE_DONE`` with a ``WR_DATA`` in the port, which is transferred
first or second. A bench copy that adds one ``host_txd`` transfer after
every ``FENCE_DONE`` fails seeds 3 and 17.

Commands that wait are replayed and read their map bank again, and in the
RTL of commit ``c2cf797`` these reads went ahead of the bank walker, so a
pass took about 1,040 cycles instead of 260 (specification 6 and 8). The
same RTL also asserted that the home never snoops an open recall sector
again, which interface 3.4 rule 3 allows. The tests of both faults are
given in the following table. Each fails on that RTL in the simulator.

======================================  ===============  ========================================================
Test                                    Run              Check
======================================  ===============  ========================================================
``test_inval_with_reads_behind``        limits           ``INVAL`` of empty scope 21 with ``READ`` commands of
                                                         three lines of bank 1 in the next three cycles.
                                                         ``INVAL_DONE`` at most 65 cycles later than for the
                                                         same ``INVAL`` alone, which must itself end within
                                                         two passes of 260 cycles, and the ``READ`` commands
                                                         then complete (interface 5.4)
``test_flush_with_flush_waiting``       review_limits    ``FLUSH`` of empty scope 10, a ``READ`` 30 cycles later
                                                         that the home answers after 700 cycles, a ``FLUSH`` of
                                                         scope 11 at cycle 40 whose unused address selects bank
                                                         1 and which waits for that ``READ``, and three
                                                         ``READ`` commands of bank 1 behind it. ``FLUSH_DONE``
                                                         of scope 10 at most 65 cycles later than alone, and
                                                         every command completes (interface 5.4)
``test_snoop_again_while_data_waits``   snoop            Modified sector 1 of an owned line snooped, the L2
                                                         answering the ``RECALL`` with ``ACK`` for sector 0 and
                                                         ``DATA`` for sector 1, ``host_txd_ready`` low and each
                                                         ``EVICT`` answered after 80 cycles. Sector 0 is snooped
                                                         at cycles 15 and 22. Both are answered ``RSP_I``, and
                                                         the snoop of sector 1 is answered ``RSP_I_DATA`` with
                                                         data that reaches memory once ``host_txd`` opens
                                                         (interface 3.4 rule 3, 6.1 rows 3 and 6)
======================================  ===============  ========================================================

The allowance of 65 cycles is a quarter of a pass, because the bank
walkers set the pass time and waiting commands should not lengthen it. On
the RTL of commit ``c2cf797`` the two walks take 1,037 and 796 cycles in the
simulator, and the snoop run stops on the assertion. On the mended RTL
(commit ``a996108``) the walks take 285 and 286 cycles, against 270 for
either walk alone.

The simulator of the sign-off command gives other times for the same walks
on the RTL of commit ``c2cf797``: 526 and 492 cycles, with the same traffic
up to the case. Both fail the bound, but the second would pass a bound of
two passes alone. The cause of the difference between the two simulators
has not been found, and it is listed as open.

Snoops whose answers cannot leave are replayed as well, and in the RTL of
commit ``a996108`` their lookups still went ahead of the bank walker. The
same RTL asserted that every answer tie names a recall entry in use by its
registered valid bits, which do not yet count an entry that a walk took in
the previous cycle. The tests of both faults are given in the following
table. Each fails on that RTL in the simulator.

======================================  ===============  ========================================================
Test                                    Run              Check
======================================  ===============  ========================================================
``test_flush_with_snoops_waiting``      limits           ``FLUSH`` of empty scope 31 at cycle 39, with
                                                         ``host_srsp_ready`` low from cycle 0 and eight snoops
                                                         of bank 1 sectors that the converter does not hold at
                                                         cycles 0 to 7, ``SNP_INV`` and ``SNP_SHR`` in turn, and
                                                         again with three snoops. ``FLUSH_DONE`` at most 65
                                                         cycles later than for the same ``FLUSH`` alone, then
                                                         every snoop answered ``RSP_I`` once the ready rises,
                                                         and ``STATUS`` idle (interface 5.4, 6.1 row 6, 6.2)
``test_snoop_meets_inval_release``      snoop            An owned, unmodified line of scope 9 in bank 2 set 77,
                                                         ``INVAL`` of scope 9 and a ``SNP_SHR`` of sector 1 81
                                                         to 85 cycles later. Each snoop is answered ``RSP_I``,
                                                         sector 0 leaves by ``EVICT``, ``INVAL_DONE`` follows
                                                         and neither sector stays owned. The snoops at 83 to 85
                                                         find the walk's entry with the ``EVICT`` of sector 1
                                                         unsent, the earlier ones recall the line, and the
                                                         sweep must meet the change. The line read again is
                                                         recalled by its next snoop (interface 3.4, 6.1 rows 3
                                                         and 5)
======================================  ===============  ========================================================

On the RTL of commit ``a996108`` the ``FLUSH`` takes 1,035 cycles with
eight snoops waiting and 355 with three, against 270 alone. The snoop at
cycle 83, the first whose lookup finds the entry, one cycle after the walk
took it, fails the snoop run on the assertion "answer tied to recall 5,
which is not in use". The simulator reports it and runs on, and the later
checks pass. On the mended RTL (commit ``90ea9f5``) the ``FLUSH`` takes 285
and 284 cycles, and no assertion fires.

The random test sends ``FLUSH`` and ``FENCE`` but never ``INVAL``, so random
traffic takes no release entry, and only ``test_snoop_meets_inval_release``
reaches the second case. On the RTL of commit ``a996108`` random seeds 1 to
22 at 20,000 cycles did not fire the assertion. This gap is open.

4. Figures
==========

The bench prints five figures. Their measurement is given in the following
table.

===========================================  ================================
Figure                                       Measurement
===========================================  ================================
``to_host_lines_per_kcycle``                 Sectors accepted on
                                             ``host_txd`` in the 1,000-cycle
                                             window of the workload run
``to_l2_lines_per_kcycle``                   Sectors sent on ``l2_fill`` in
                                             the same window
``over_depth_to_host_lines_per_kcycle``      Sectors accepted on
                                             ``host_txd`` per 1,000 cycles of
                                             the workload's 35,000-cycle
                                             window
``over_depth_to_l2_lines_per_kcycle``        Sectors sent on ``l2_fill`` per
                                             1,000 cycles of the same window
``snoop_response_cycles``                    Worst count, over the timed
                                             snoops of the snoop run, from
                                             the snoop's transfer cycle to
                                             the cycle in which
                                             ``host_srsp_valid`` is seen with
                                             its answer
===========================================  ================================

Only snoops on clean or absent lines are timed. A timed snoop answered after
more than 6 cycles, plus one for each cycle in which it found the snoop
window full (section 3), fails the run, and the figure counts it from the
cycle before the window took it.

In the workload's first window the home answers every request
``TABLE_DEPTH - 3`` cycles after it is on the pins, which is a line round trip
of exactly ``TABLE_DEPTH`` cycles counted at the table. Either figure below
1,000 sectors per kcycle fails the run. The second window runs one cycle
longer, and either of its figures outside the bounds that the specification
derives for that round trip fails the run. The bounds hold for the long-run
rate, and the window lasts 1,000 replay periods of ``TABLE_DEPTH + 3`` cycles,
so the lines in flight at its ends move its figures by less than one sector per
kcycle. ``+host_latency=N`` changes the round trip of the first window for a
trial, and no listed run uses it.

5. Limits of the bench
======================

The home answers every request a fixed number of cycles after it is sent and
delays a snoop only to keep one snoop per sector in flight. It orders a snoop
before every grant of the same sector that it delivers later. For a directed
test the home can delay the answer to one sector's read, hold every read
answer, delay its ``CMP`` answers, hold the ``GO_WR`` of chosen sectors, send
a snoop of a sector a chosen number of cycles ahead of the ``DATA_E`` of its
``RD_OWN``, and store into a byte of a sector that the converter does not
own, as a CPU at the home would.

The L2 model follows the L2 rules of the interface. It takes the fills and
completions of a cycle before that cycle's ``RECALL`` and answers every
``RECALL`` from the state it holds when it takes it. A write of a sector
that it holds with permission when the command leaves is sent as
``WRITE_BACK``. Some tests hold back the delivery of a recall answer, or of
one sector's answer alone, which the converter cannot tell from a slow
``l2_rcd`` channel, and some withhold credits or write beats. The L2 model
breaks a rule only where a test injects a protocol error, and the tests keep
rule 8 (no write while a fill of the line is due) by what they send. The L2
model can also reset alone. It then lowers ``l2_peer_up`` and loses its
lines, its unsent messages and recall answers, and its credits. The
converter registers ``l2_peer_up``, so a message or credit pulse that reaches
the L2 in the cycle in which ``l2_peer_up`` falls, or in the next, is dropped
without a failure. The RTL simulation has no setup or hold times, so a
reset pin that changes near a clock edge is always taken at one edge or the
next. The minimum-width tests keep every reset edge at least 10 ps from a
clock edge, and the uncertain capture that the two-cycle minimum allows for
is not simulated. Scan shift, gate-level runs and power are checked by other
scripts.

6. Results
==========

A run that fails is listed in ``tb/pending`` under its key
(``jota_cpc:bench:test=NAME``) with the reason until it passes, and the file
is absent while every run passes. On the RTL of commit ``90ea9f5``, the
present one, the twelve runs pass in the four-state simulator, and so do
random seeds 1 to 24 at 20,000 cycles and seeds 25 to 120 at 40,000 cycles,
except seeds 104 and 110, which stop at the ``FENCE`` check described
below. The Verilator results are those
of the sign-off command's bench check in the run that the README names.

The reference model's ``FENCE`` check lets an awaited write still in the
host port at ``FENCE_DONE`` arrive as ``WR_DATA`` among the next two
``host_txd`` transfers, and fails it if it arrives as ``SNP_DATA``. Interface
5.5 also allows the ``SNP_DATA`` of a snoop that took a parked ``WB`` to wait
there, so the check is stricter than the interface in that case. A probe
outside the bench reached it, and so do random seeds at 40,000 cycles: seed
94 on the RTL of commit ``a996108``, and seeds 104 and 110 on the present
RTL, each with the write's ``SNP_DATA`` in the first ``host_txd`` transfer
after ``FENCE_DONE``. No committed run reaches it.

The fault tests of section 3 were each seen to fail on the RTL before its
mend. On the RTL of commit ``b9b2efb`` the
workload, snoop, review_ordinary, reset_core, reset_fabric and review_second
runs pass in both simulators. The other six stop at the fault tests of
section 3 or at the home's check of ``SNP_DATA``, at the first failure given
in the following table. The two simulators report the same lines, except in
the random runs, which draw different traffic in each (seed 1 fails at cycle
1679 and seed 2 at cycle 1276 in the Verilator build).

=========================================  ==============================================================
Run                                        First failure on commit ``b9b2efb``
=========================================  ==============================================================
cases                                      Cycle 5712: two owners of sector 021c3b900 after snoop
                                           response. The snoop of the sector that the walk left out is
                                           answered ``RSP_I`` without a ``RECALL``.
limits                                     Cycle 14301: ``WRITE_BACK`` 4 cycles after the snoop, recall
                                           answered sector 1 first: ``STATUS.DRAIN_FREE`` reads 63 at
                                           idle, 64 expected
review_limits                              Cycle 11338: ``SNP_DATA`` of snoop 92 (sector 0283c4280)
                                           transferred on ``host_txd`` before its ``RSP_I_DATA`` on
                                           ``host_srsp``
errors                                     Cycle 2149: snoop op 2 and a ``CMP`` for no request 3 cycles
                                           apart: ``ERRORS`` rose by 1, expected 2, and ``OVERFLOW`` is 0
random, seed 1 and seed 2                  Cycles 9273 and 2482: ``SNP_DATA`` transferred before its
                                           ``RSP_I_DATA``, in a window of ``host_srsp_ready`` low
=========================================  ==============================================================

The errors run stops in ``test_errors_in_one_cycle``, so
``test_undefined_read_data`` was seen to fail with ``+keep_going``. Its first
failure is at cycle 4427, where the fill of sector 044c05040 carries the
data of the ``host_rxd`` message of op 2, and at cycle 4612 the merged ``WB``
of the partial ``WRITE`` leaves before its ``DATA_E``. With ``+keep_going``
the later rounds also fail. In ``case_walk_meets_pending_grant`` the grants
placed 6 to 2 cycles before the ``RECALL`` leave no ``EVICT``, and those
placed 1 cycle before it to 1 cycle after it give two owners. In
``test_write_back_meets_recall_data`` a further slot is lost at 5 cycles
with sector 1 answered first. ``test_errors_in_one_cycle`` fails at 3 cycles
for both pairs, and with 0x06 masked nothing is captured at 3 cycles.

A copy of the RTL with simulation-only changes that keep the five rules
passes every run in the four-state simulator. On it the fault tests make the
cases run 8,142 cycles long instead of 5,538, limits 15,180 instead of
13,901, errors 4,832 instead of 1,805 and review_limits 11,538 instead of
11,241. Those four runs took 0.55, 0.84, 0.26 and 0.75 s, and all twelve
about 11 s. In the Verilator build of ``make bench-verilator`` the twelve
runs took 8.6 s on the RTL of commit ``b9b2efb``, where six of them stop
early.

On the RTL of commit ``1128291`` the workload, snoop, review_ordinary,
errors, reset_core, reset_fabric and review_second runs pass in the
four-state simulator. The other five stop at the first failure given in the
following table. Every one but the cases run stops at the home's check of
section 3 on a request that overtakes a snoop answer.

=========================================  ==============================================================
Run                                        First failure on commit ``1128291``
=========================================  ==============================================================
review_limits                              Cycle 11477: ``RD_SHR`` of sector 0056c8000 transferred on
                                           ``host_req`` before the answer to snoop 94, in the first round
                                           of ``test_request_behind_snoop_answer``. With ``+keep_going``
                                           all nine rounds fail there, and the six read rounds also
                                           return memory's stale data to the L2.
limits                                     Cycle 3347: ``WR`` of sector 000dc8c00 before the ``SNP_DATA``
                                           of snoop 29. In ``test_write_into_waiting_recall`` the write
                                           that releases the handed data to the held snoop leaves 2
                                           cycles after the ``RSP_I_DATA``. With ``+keep_going`` all 24
                                           such writes fail, followed by the ``DRAIN_FREE`` failures of
                                           ``test_write_back_meets_recall_data`` from cycle 14301.
cases                                      Cycle 5712, as on commit ``b9b2efb``
random, seed 1                             Cycle 11774: ``WR`` of sector 00120c3c0 before the
                                           ``SNP_DATA`` of snoop e7. The snoop took the merged ``WB`` of
                                           a partial ``WRITE``, and the next full ``WRITE`` of the
                                           sector left one cycle after the answer. Without the
                                           ``host_txd_ready`` holds this seed passes.
random, seed 2                             Cycle 771: ``WR`` of sector 00120c380 before the
                                           ``SNP_DATA`` of snoop 34. The snoop recalled the line while
                                           a ``WRITE_BACK`` of the sector was in the converter, and the
                                           next full ``WRITE`` left 2 cycles after the ``RSP_I_DATA``.
=========================================  ==============================================================

The new test makes the review_limits run 13,410 cycles long instead of
11,404. That length was taken from a copy of the bench that sends each
request only after releasing the ready, because on the RTL of commit
``1128291`` the run stops in the first round. In the four-state simulator the
median of five runs of that copy was 0.71 s, within the spread of the run
without the test. Bench copies that release the ready before the request is
sent, or that queue only four ``WB`` commands ahead of the parked one, fail
the test's own guards, because the answer has then left or the ``WB`` is
transferred.

The checks of review_second that come closest to their bounds are given in
the following table, with the cycles at which the bench samples each event.
The two simulators report the same cycles.

============================================  ============================================  =========  =========
Check                                         Seen                                          Bound      Interface
============================================  ============================================  =========  =========
Case 3, first ``FENCE``                       3 cycles after W's ``WR_DATA``, with and      8 cycles   5.5
                                              without W2
Case 3, second ``FENCE`` without W2           4 cycles before the last completion among     8 cycles   5.5
                                              the writes it may wait for
Case 3, second ``FENCE`` with W2              3 cycles after W2's ``WR_DATA``               8 cycles   5.5
Case 4, bank 3 burst, last absent snoop       Transferred at 3255, window full in 3256,     7 cycles   6.2, 6.3
                                              answered after 7 cycles
Case 4, burst with grants, last absent snoop  Transferred at 3420, window full in 3421,     7 cycles   6.2, 6.3
                                              answered after 7 cycles
Case 5, snoop held at the fall (3959)         Answered at 3962                              12 cycles  10.3
Case 5, first seven snoops while down         7 cycles after the transfer                   12 cycles  10.3
Case 5, last three snoops while down          8 cycles after the ``CMP`` that freed a       12 cycles  10.3
                                              place (4018, 4027, 4028)
============================================  ============================================  =========  =========

Each of these checks has been seen to fail on a bad input. With an RTL copy
in which a write right after a ``FENCE`` counts against that ``FENCE``, the
first ``FENCE`` of case 3 with W2 completes 204 cycles after W's ``WR_DATA``
(cycle 2628) and the run fails. With the home holding ``host_srsp_ready`` low
over an answer, the first absent snoop of the bank 3 burst is answered after
7 cycles with room (limit 6), the last one after 8 cycles with one cycle
full (limit 7), and the first snoop of case 5 that waited for a place is
answered at 4031, one cycle past its bound. Each of these runs fails.

The minimum-width tests pass in both simulators, with the same offsets and
outcomes. Their results on the present RTL are given in the following table.

=========================================  ============================================  =====================
Pulses                                     First core access after the rise              ``CORE_READY`` high
=========================================  ============================================  =====================
Core, first access in the first fabric     ERROR after 3 or 4 wait states, taken         8 to 10 fabric cycles
cycle (17)                                 before the reset has crossed to the fabric    after the rise
                                           side
Core, ``CONTROL`` write in flight (6)      OKAY after 6 to 9 wait states. The write      15 to 17 fabric
                                           ended with ERROR after 5 to 7 wait states,    cycles after the rise
                                           and once with OKAY after 6
Fabric (8)                                 ``CONTROL`` reads 0 after 6 to 9 wait states  High after that read
=========================================  ============================================  =====================

These checks have been seen to fail on a bad input. In an RTL copy whose
``cpc_reset_sync`` takes its output from the first stage, a core reset lasts
only as long as the pin is low, and the fabric side misses it whenever it
starts less than 0.26 ns after a fabric edge. The reset_core run then stops in
``test_core_reset_short_release``, which catches the same change. With that
test taken out of a copy of the bench, core pulses 0 to 8 pass and pulse 9
(fall 1.979 ns after the fabric edge) hangs the crossing, as follows.

::

    BENCH FAIL reset_core cycle 3814: AHB read of 010 not finished after 34 fabric cycles

A copy whose sweep starts at pulse 10 fails there in the same way. A copy
with pulses 12 to 22 alone passes pulses 12 to 20 and fails at pulse 21,
whose ``CONTROL`` write in flight never ends (``AHB write of 010 not finished
after 12 fabric cycles``), so pulse 22 was not run. Pulses 9, 10 and 21 are
the three whose synchronized reset starts within 0.26 ns after a fabric edge.
The fabric sweep was not run on a bad design.

The minimum-width tests make the reset_core run 11,012 cycles long instead of
1,664 and the reset_fabric run 3,267 instead of 1,500. In the Verilator build
of ``make bench-verilator`` the two runs took 0.43 to 0.58 s and 0.15 to
0.24 s, against 0.07 to 0.10 s and 0.10 to 0.13 s before, and the whole list
of runs took 12.3 s. In the four-state simulator, with its build cached, the
medians of six runs were 0.37 s and 0.55 s, against 0.18 s and 0.28 s.

7. Mutants
==========

The mutant check of the sign-off command draws 30 mutants over all modules
and 20 more in control logic. In run 20 every run passed on the RTL as the
command's front end reads it, and the benches caught 26 of 30 and 16 of 20,
against bars of 26 and 14. The directed tests that were added for the
survivors of an earlier draw are given in the following table, with the
mutants of run 20's draw that each of them catches.

==================================  =============  ==========================================  ===========================
Test                                Run            Check                                       Mutants caught
==================================  =============  ==========================================  ===========================
``test_read_split_answers``         review_limits  A ``READ`` keeps its entry, and both of     17 (entry 24 freed at its
                                                   its host IDs, until its second sector       sector 1 data)
                                                   arrives, with the request table full
                                                   (interface 7.2, row 17). The home fails
                                                   the run on an ID reused while in use.
``test_write_into_waiting_recall``  limits         Full writes handed to recalls whose         18 (answer slot of recall
                                                   ``RECALL`` waits for a credit, answered     entry 6), 28 (hand-over to
                                                   ``ACK`` by the L2, and released to a held   recall entry 2), 92
                                                   snoop by a further write (interface 7.2,    (hand-over and answer
                                                   rows 5 and 6, and 6.1, row 4). The          slots), 100 (handed data
                                                   ``WB`` data of the credit-spending          of recall entry 5 to its
                                                   recalls, whose snoops meet the next         held snoop)
                                                   recall's answers.
``test_snoop_burst_kept_ways``      snoop          Owned lines kept in sets whose map          98 (one bit of the bank 3
                                                   updates waited behind a burst of snoop      write queue)
                                                   reads are still recalled by a later snoop
==================================  =============  ==========================================  ===========================

Several of these mutants change one recall or request entry only, and a test
reaches that entry through the order in which the converter allocates
entries. A change of that order can move a test off the entry, so the
figures above hold for the present RTL and are checked again by every run
of the command.

Tests were then added for the survivors of run 20's draw. They are given in
the following table, with the mutants of that draw that each of them
catches. Each kill was seen in runs of a copy of the RTL with that one mutant
applied, in the simulator in four states and in a two-state build made with
Verilator's options, and the same runs pass on the RTL as it stands. The
command's mutant check on this bench (CI of commit ``e80b0eb``, the same
draw) caught 28 of 30 and 18 of 20, with survivors 11, 19, 94 and 101.

=================================  ===============  ==========================================  ===========================
Test                               Run              Check                                       Mutants caught
=================================  ===============  ==========================================  ===========================
``test_snoop_ahead_of_merge``      review_ordinary  A snoop 1 or 2 cycles ahead of the          2 (answered ``RSP_I``, and
                                                    ``DATA_E`` of a partial write is decided    the ``WB`` follows)
                                                    after that ``DATA_E`` is captured, so it
                                                    is answered ``RSP_I_DATA`` with the
                                                    merged data and no ``WB`` follows
                                                    (interface 6.1, row 1). 4 cycles ahead it
                                                    is answered ``RSP_I`` and the ``WB``
                                                    follows (row 6), and 3 ahead either.
``test_snoop_meets_evict``         snoop            With the L2's ``ACK`` of sector 1 of a      107 (``EVICT`` of recall
                                                    recalled clean line from 1 cycle before     entry 4 on the pins in
                                                    to 2 cycles after a snoop of that sector,   cycle 3 or 4, with the
                                                    no ``EVICT`` of it reaches the pins after   ``ACK`` 0 or 1 cycle after
                                                    cycle 2 of the snoop's budget. None is      the snoop)
                                                    started in stage 2 or 3 of the lookup
                                                    (interface 6.1, specification 5), and an
                                                    unsent one is dropped at the decision
``test_core_reset_short_release``  reset_core       ``core_rst_n`` released for one or two      16 (the crossing sees the
                                                    cycles at a time keeps the core domain in   core leave reset for one
                                                    reset, so every core register read ends     cycle, and a read takes 3
                                                    with ERROR at once (register map 9.4)       or 4 wait states before
                                                                                                its ERROR)
``test_fill_counter_carry``        workload         ``TO_L2_SECTORS`` equals the fills seen     90 (reads 0x0003_0428 for
                                                    after 132,136 fills, past the second        0x0002_0428)
                                                    carry into bit 16 (register map 9.2)
``test_snoop_write_back_entries``  review_limits    A full ``WRITE_BACK`` of an owned sector    19 (lock of an entry taken
                                                    on each request entry in turn, with a       in the cycle before lost,
                                                    snoop of that sector 1 to 4 cycles after    so its ``WB`` starts in the
                                                    the command. Every snoop is answered        decision cycle and reaches
                                                    ``RSP_I_DATA``, and no ``WB`` of the        the pins 2 cycles after the
                                                    sector reaches the pins after the answer    answer)
                                                    (interface 6.1)
=================================  ===============  ==========================================  ===========================

``test_snoop_meets_evict`` prints the recall entries that each offset met.
On the present RTL entry 4 meets offsets 0 and 1, the two at which mutant 107
shows. The fill counter test makes the workload run 135,725 cycles long
instead of 36,959. In the Verilator build of ``make bench-verilator`` that run
took 8.7 seconds and the whole list of runs 11.5 seconds.

Mutant 19 was first taken to invert the term of request entry 24 in the OR
that makes the stage 3 lock valid, since the command names bit 24 of that
OR's input. A copy of the RTL with that change fails
``test_snoop_against_write_back``, whose write-backs all take entry 24, both
with the term inverted only while the entry was taken in the cycle before
and with it inverted in every cycle. Copies with the same change on each of
the other 31 entries passed every run of the bench before the new test,
except the form for every cycle on entries 1, 3 and 8, which the random run
with seed 1 caught. The bit that the command inverts is therefore taken to be
the term of another entry, and ``test_snoop_write_back_entries`` meets the
race on every entry. A snoop 2 cycles after its ``WRITE_BACK`` is compared in
stage 1 of the lookup in the cycle in which the write takes its entry, so
only the stage 3 lock holds the ``WB`` back in the snoop's decision cycle.
Between rounds one more ``READ``, whose data the home holds back until the
last round, keeps the entry of the round taken. The test prints the entries
that the ``WB`` commands sent in it came from, and on the present RTL these
are all 32.

The 64 copies, one for each entry in each form, fail the new test in the
simulator, at 2 cycles and in the form for every cycle also at 3 cycles, and
the copies for entry 24 (taken in the cycle before) and entry 5 (every
cycle) also fail it in the two-state build. The command's own mutant check
on the bench of commit ``f8766e9`` (CI, the same draw as run 25) caught
mutant 19 with this test, 29 of 30 and 18 of 20 in all, with survivors 11,
94 and 101. The new test makes the review_limits run 11,241 cycles long
instead of 3,817, and in the Verilator build of ``make bench-verilator`` that
run took 0.4 seconds.

The survivors of run 20's draw that no test catches, and the reason, are
given in the following table.

========  ==============================================  =============================================
Mutant    Change                                          Reason
========  ==============================================  =============================================
11, 94    One more wait state on every core register      The ports show only the wait-state count, 7
          access that ends with OKAY                      or 8 instead of 6 or 7, and one more on the
                                                          first access after a fabric reset. The
                                                          register map leaves the count open within
                                                          5 to 9 wait states with both domains out
                                                          of reset (section 9.3) and up to 16 for the
                                                          first access after a fabric reset (section
                                                          9.4). A read's value, the effect of a
                                                          ``CONTROL`` write and every ERROR response
                                                          are unchanged.
101       The all-ones flag of bits 19:16 of ``FENCES``   ``FENCES`` is first wrong at the 983,040th
          updated without a carry                         ``FENCE_DONE`` (0x001F_0000 for
                                                          0x000F_0000). At most one ``FENCE_DONE``
                                                          leaves a cycle, so a run needs more than
                                                          1.1 ms of simulated time, 36 to 48 seconds
                                                          at the 23 to 31 us per second of run 20's
                                                          bench runs, against 40 seconds for all runs
                                                          together. The register map gives no way to
                                                          preset a counter (section 9.2), and the RTL
                                                          has no scan chain.
========  ==============================================  =============================================

Tests were added for two survivors of run 38's draw. They are given in the
following table, with the line on which each fails on a copy of the RTL with
that one mutant applied. The same runs pass on the RTL as it stands.

===========================  =============  ==========================================  ===============================
Test                         Run            Check                                       Mutant caught
===========================  =============  ==========================================  ===============================
``test_errors_in_groups``    errors         Three to five errors of different           6 (bit 1 of the running error
                                            channels: an unknown snoop op (0x08),       count lost at the ``host_rsp``
                                            ``DATA_S`` for no request (0x07), a         add). Cycle 4584: snoop op 2,
                                            ``CMP`` for no request (0x06), an           a ``DATA_S``, a ``CMP``, 3
                                            ``l2_rcd`` beat for no recall (0x04) and    cycles apart: ``ERRORS`` rose
                                            a partial ``WRITE`` to an owned sector      by 1, expected 3
                                            (0x01), the last three sent 2 to 4 cycles
                                            after the first two. At 3 cycles all are
                                            detected in one core cycle. ``ERRORS``
                                            rises by the number of errors, one of
                                            them is captured and ``OVERFLOW`` is set
                                            (register map 9.2, interface 8)
``test_fence_before_flush``  review_limits  ``FENCE`` of scope 29 held by the recall    28 (scope bit 4 of way 2 in
                                            of a snooped line of the scope, then a      bank 3 read as 0 for the
                                            ``FLUSH`` of the scope that recalls ways    epoch). Cycle 11708: ``FENCE``
                                            0 to 2 of a full set of bank 3. The L2      of scope 29 before a
                                            answers only the snoop's recall, and the    ``FLUSH``, round 0: ``FENCE``
                                            ``FENCE`` completes within 100 cycles       waits for the recalls of a
                                            while the ``FLUSH`` recalls are held,       later ``FLUSH``
                                            because they carry the new epoch. Two
                                            rounds, so that in one of them the
                                            epochs of scopes 29 and 13 differ
                                            (specification 8)
===========================  =============  ==========================================  ===============================

A walk recall of a scope's old epoch cannot outlive the walk, and the
``FENCE`` also waits for the walk, so only a walk accepted after the
``FENCE`` shows a wrong recall epoch at the ports. The command names an add
with a 2-bit count input, which the adds of the ``host_rsp`` and ``l2_rcd``
errors have. The same change on the ``l2_rcd`` add already fails
``test_errors_in_one_cycle``, so the copy for mutant 6 applies it to the
``host_rsp`` add. That copy fails at the groups that hold both the snoop and
the ``DATA_S``, with four errors counted as 2 and five as 3. The mutant
copies were run in the four-state simulator. The new tests make the errors
run 6,120 cycles long instead of 4,832 and review_limits 14,901 instead of
13,750. The twelve runs took 12 to 14 s together in the four-state
simulator.

The command's mutant check on the bench of commit ``66d5c37`` (run 39, the
same draw as run 38) caught both, 29 of 30 and 18 of 20 in all. Its
survivors 12 and 94 are run 20's 11 and 94 in the table above. Survivor 97
is of the same kind as run 20's 101, an all-ones flag of the ``FENCES``
counter updated without a carry (rtl/cpc_reg_cdc.sv, line 325). The command
does not name its nibble, and which ``FENCE_DONE`` it first spoils was not
worked out.

A one-line change outside the command's draws passed every run before a test
was added for it: the core reset no longer clears the register that carries
an answered snoop to ``SNOOPS`` (rtl/cpc_reg_cdc.sv, line 251, the
assignment ``event_snoop <= 1'b0`` left out). A snoop answer that the host
port takes at the edge at which the synchronized core reset falls is then
held through the reset and counted at the first edge after it, so ``SNOOPS``
reads 1 after a core reset with no snoop since. The test is given in the
following table. A copy of the RTL with that one change fails it in the
four-state simulator and in the simulator's two-state form of the register
block (``--two-state=0`` and ``--two-state=random:7`` on ``cpc_reg_cdc``, a
trial feature of the simulator), and the twelve runs pass on the RTL as it
stands in the four-state simulator. The Verilator result is that of the
command's bench check in CI. The reset_core run is now 14,201 cycles long
instead of 11,029.

===================================  ==========  ==========================================  ===============================
Test                                 Run         Check                                       Change caught
===================================  ==========  ==========================================  ===============================
``test_core_reset_on_snoop_answer``  reset_core  A snoop of an absent line, answered 5       Register of ``SNOOPS`` kept
                                                 cycles after its transfer without a         through a core reset. Cycle
                                                 reset. Eight core resets then reach the     12538, the reset that reaches
                                                 core domain 1 to 8 cycles after a           the core 5 cycles after the
                                                 snoop's transfer, so that one meets the     transfer: ``SNOOPS`` reads
                                                 edge at which the host port takes the       0x0000_0001, 0 expected
                                                 answer. After each, with no message
                                                 since, all six counters read zero
                                                 (register map 9.4)
===================================  ==========  ==========================================  ===============================

The same change on each of the other five event registers of that block
(lines 249, 250, 252, 253 and 254) was run as a probe on copies of the RTL,
all twelve runs each, in the simulator's two-state form of the register
block with zero start values, as a two-state build starts. The change on the
register of ``TO_L2_SECTORS`` (line 250) fails ``test_core_reset_minimum``.
The changes on the registers of ``TO_HOST_SECTORS`` (249), ``RECALLS``
(252), ``FENCES`` (253) and ``ERRORS`` (254) pass every run, because no test
resets the core at the edge at which a sector leaves for the host, a recall
answer is taken, a ``FENCE_DONE`` leaves or an error is detected. They are
misses of the bench and are listed in the README. In four states the
changes on lines 249, 250, 253 and 254 fail every run that reads their
counter, with an unknown value from the register's unknown start. The
change on line 252 passed all twelve runs in four states as well: a probe
print in a scratch copy showed that register at 0, not unknown, from time 0
in the four-state simulator, and why the simulator starts it so was not
worked out.
