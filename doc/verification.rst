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
and every wait in a test has its own limit. ``+trace`` prints every message at
the ports with its cycle.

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
                                 earlier ``FLUSH``.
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
they are written again.

The home agent and the L2 model check the protocol rules of their side as
they go. The rules checked are given in the following table.

======================  =======================================================
Side                    Rules
======================  =======================================================
Host link               Slot use of ``host_req``, ID format and reuse, ``WR_DATA``
                        only after ``GO_WR``, ``SNP_DATA`` only for
                        ``RSP_I_DATA``, no ``RSP_S``, no ``WB`` or ``EVICT`` of a
                        sector the converter does not own, no ``WB`` after the
                        snoop of its sector was answered, ``host_rsp_ready``
                        and ``host_rxd_ready`` never low outside reset
L2 channels             No message without a credit, no more credits returned
                        than advertised, credit pulses within 4 cycles of the
                        link coming up, no message while the link is down, a
                        ``RECALL`` ID not reused before both answers
Resets                  Core-domain outputs idle within 2 cycles of a core
                        reset, every port closed for 259 cycles after its
                        release and open by 264, no unknown control output
                        after reset, ``scan_out`` low
======================  =======================================================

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
                                          in turn, as fast as ``l2_cmd`` takes them, home   R1, R2, R3
                                          round trip ``TABLE_DEPTH - 2`` cycles at the
                                          pins, a 1,000-cycle window after warm-up; then
                                          the same one cycle shorter
``+test=snoop``                           Snoops on absent lines, on lines read shared      B1
                                          and on clean sectors of mapped lines; three
                                          snoops to one bank in consecutive cycles; clean
                                          snoops behind three map-changing snoops to one
                                          bank; owned and absent snoops mixed in one
                                          bank; owned lines in every way of one set of
                                          each bank
``+test=review_ordinary``                 Partial ``WRITE_BACK`` and partial recall         O2, O3, O4,
                                          ``DATA`` on owned sectors; snoop during a flush   L1, O5
                                          recall; snoop 0 to 3 cycles after ``DATA_E``;
                                          snoop 0 to 5 cycles after the ``DATA_E`` of a
                                          partial write with ``host_txd`` busy; ``FLUSH``
                                          then ``FENCE``; ``FLUSH`` of lines with one
                                          sector given up, in every way of one set of
                                          each bank
``+test=review_limits``                   Snoops with fill credits withheld and with        L1, L2, L3
                                          ``host_req`` and ``host_txd`` held; request
                                          table full with snoops to owned lines;
                                          ``FENCE`` under continuous writes, and under
                                          continuous ``FLUSH`` commands, of its scope
``+test=limits``                          Recall entries full; drain buffer full with a     limits
                                          recall; fill, completion, write data and recall
                                          credits withheld; host channels held not-ready;
                                          a second ``FLUSH`` of a scope ahead of a
                                          ``WRITE_BACK`` of a line that the first one
                                          recalls; 21 ``FLUSH`` and ``FENCE`` commands of
                                          one scope waiting, with a ``READ`` behind them
``+test=errors``                          Protocol errors 0x04 to 0x09, among them an       limits
                                          unknown ``host_rsp`` op, with the capture
                                          register, the interrupt and the error counter;
                                          every core register read when idle, and a
                                          ``CONTROL`` write read back, each with OKAY
                                          within 9 wait states
``+test=reset_core``                      Core reset alone in mid-traffic; register         L4, L5
                                          access during it; L2 command, snoop and register
                                          access in the first cycle after it; register
                                          reset values
``+test=reset_fabric``                    Fabric reset alone in mid-traffic and during a    L5
                                          register write; register access in the first
                                          cycle after it
``+test=cases``                           The counterexamples of the protocol models,       models, R4,
                                          one directed test each, and a ``WRITE_BACK``      R5
                                          that crosses a ``RECALL`` in both orders
``+test=random +seed=1 +cycles=12000``    Random commands, stores and snoops on 16 lines,   all
                                          six in one map set, then a flush and a fence of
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
R1       One ``l2_cmd`` command a cycle at full rate      ``test_workload`` (workload)
R2       Fill credits for the whole round trip            ``test_workload`` (workload),
                                                          ``test_held_channels_and_snoops``
                                                          (review_limits)
R3       Full rate up to a round trip of                  ``test_workload`` (workload)
         ``TABLE_DEPTH - 1``
R4       ``RECALL`` overtakes the ``READ_OWN`` fill       ``file_recall_before_fill`` (cases)
R5       Owned write-back behind a ``FENCE`` that waits   ``file_fence_blocks_owned_write``,
         for its recall                                   ``case_write_back_meets_recall``
                                                          (cases), random runs
=======  ===============================================  ======================================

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

The resets of the bench follow the register map. The first register access
after a fabric reset has its address phase at the fourth rising edge of
``fabric_clk`` after ``fabric_rst_n`` rises, because the slave leaves reset at
the third. The first core register access after a core reset starts in the
fabric cycle after ``core_rst_n`` rises and may end in ERROR while the crossing
still sees the core in reset. It must be served within four attempts.

4. Figures
==========

The bench prints three figures. Their measurement is given in the following
table.

================================  ===========================================
Figure                            Measurement
================================  ===========================================
``to_host_lines_per_kcycle``      Sectors accepted on ``host_txd`` in the
                                  1,000-cycle window of the workload run
``to_l2_lines_per_kcycle``        Sectors sent on ``l2_fill`` in the same
                                  window
``snoop_response_cycles``         Worst count, over the timed snoops of the
                                  snoop run, from the snoop's transfer cycle
                                  to the cycle in which ``host_srsp_valid`` is
                                  seen with its answer
================================  ===========================================

Only snoops on clean or absent lines are timed. A timed snoop answered after
more than 6 cycles fails the run. The workload's home answers every request
``TABLE_DEPTH - 2`` cycles after it is on the pins, which is a round trip of
exactly ``TABLE_DEPTH`` cycles counted at the table. Either figure below the
rate that the interface states for that round trip fails the run. A second
window follows at a round trip one cycle shorter, where anything below 1,000
sectors per kcycle each way fails the run. ``+host_latency=N`` changes the
round trip of the first window for a trial, and no listed run uses it.

5. Limits of the bench
======================

The home answers every request a fixed number of cycles after it is sent and
delays a snoop only to keep one snoop per sector in flight. It orders a snoop
before every grant of the same sector that it delivers later. The home can
delay the answer to one sector's read for a directed test.

The L2 model follows the L2 rules of the interface. It takes the fills and
completions of a cycle before that cycle's ``RECALL`` and answers every
``RECALL`` from the state it holds when it takes it. A write of a sector
that it holds with permission when the command leaves is sent as
``WRITE_BACK``. Some tests hold back the delivery of a recall answer, which
the converter cannot tell from a slow ``l2_rcd`` channel, and some withhold
credits or write beats. The L2 model breaks a rule only where a test injects
a protocol error, and the tests keep rule 8 (no write while a fill of the
line is due) by what they send. Scan shift, gate-level runs and power are
checked by other scripts.

6. Open failures
================

Every run passes on the present RTL in both simulators. A run that fails is
listed in ``tb/pending`` under its key (``jota_cpc:bench:test=NAME``) with
the reason, until it passes.

The mutant check of the sign-off command needs every run to pass on the RTL
as the command's own front end reads it. On that reading the snoop,
review_ordinary and random runs fail, with two owners of a sector and
``WRITE_BACK`` data that never reaches the host, while the same sources pass
in both simulators. The difference follows ``cpc_l2_engine`` alone, so the
mutant figures stay open until the two readings agree.
