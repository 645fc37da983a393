// =============================================================================
// cpc_tb_tests.svh
// Test sequences and run selection
// =============================================================================

  // ---------------------------------------------------------------------------
  // Common tasks
  // ---------------------------------------------------------------------------

  int unsigned pattern_seq = 0;

  function automatic line_t line_at(int bank, int set, int tag);
    return {23'(tag), 8'(set), 2'(bank)};
  endfunction

  function automatic sector_t sector_of(line_t line, int sector_bit);
    return {line, 1'(sector_bit)};
  endfunction

  // Fresh data for every write, so that every value in host memory names
  // the write that made it.
  function automatic data_t next_pattern();
    data_t value;
    logic [31:0] word;
    pattern_seq++;
    word = pattern_seq * 32'h9e37_79b9;
    for (int i = 0; i < 16; i++) begin
      word = word ^ (word << 13);
      word = word ^ (word >> 17);
      word = word ^ (word << 5);
      value[32*i +: 32] = word;
    end
    value[31:0] = pattern_seq;
    return value;
  endfunction

  function automatic mask_t mask_bytes(int first, int count);
    mask_t mask;
    mask = '0;
    for (int i = first; i < first + count && i < 64; i++) begin
      mask[i] = 1;
    end
    return mask;
  endfunction

  task automatic wait_command(l2_command command, int limit, string what);
    longint start;
    start = cycle;
    while (command.tag < 0 || l2_outstanding.exists(command.tag) && l2_outstanding[command.tag] == command) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: %s not complete after %0d cycles", what, limit));
        finish_on_failure();
        return;
      end
    end
  endtask

  task automatic wait_snoop(host_snoop snoop, int limit, string what);
    longint start;
    start = cycle;
    while (snoop.id < 0 || host_snoops.exists(snoop.id) || !snoop.answer_seen) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: snoop of %s not answered after %0d cycles", what, limit));
        finish_on_failure();
        return;
      end
    end
  endtask

  // Owned line of a scope, read with READ_OWN and completed
  task automatic own_line(line_t line, int scope);
    l2_command command;
    command = l2_read(line, 1, scope);
    wait_command(command, 400, "READ_OWN");
  endtask

  task automatic fence_scope(int scope, int limit = 600);
    l2_command command;
    command = l2_scoped(cpc_pkg::CMD_FENCE, scope);
    wait_command(command, limit, $sformatf("FENCE of scope %0d", scope));
  endtask

  task automatic flush_scope(int scope, int limit = 1500);
    l2_command command;
    command = l2_scoped(cpc_pkg::CMD_FLUSH, scope);
    wait_command(command, limit, $sformatf("FLUSH of scope %0d", scope));
  endtask

  // ---------------------------------------------------------------------------
  // Sustained workload
  // ---------------------------------------------------------------------------

  // Both directions at once in whole lines, a READ and a full WRITE_LINE in
  // turn, as fast as l2_cmd takes them.
  int workload_reads = 0;
  int workload_writes = 0;

  // The window also counts the cycles in which l2_cmd carried no command and
  // the commands of any op other than READ and WRITE_LINE.
  task automatic workload_window(int latency, int window, output longint host_count, output longint fill_count,
                                 output longint command_idle, output longint other_commands);
    int warm_up;
    int issued;
    longint host_before;
    longint fills_before;
    longint idle_before;
    longint commands_before[8];
    warm_up = 4 * latency + 100;
    host_latency = latency;
    issued = 0;
    for (int i = 0; i < warm_up + window; i++) begin
      while (l2_cmd_queue.size() < 3) begin
        if (issued % 2 == 1) begin
          void'(l2_read(line_at(workload_reads % 4, workload_reads / 4 % 256, 'h200 + workload_reads / 1024), 0));
          workload_reads++;
        end else begin
          void'(l2_write_line(line_at(workload_writes % 4, workload_writes / 4 % 256, 'h100 + workload_writes / 1024),
                              next_pattern(), '1, next_pattern(), '1, 0));
          workload_writes++;
        end
        issued++;
      end
      if (i == warm_up) begin
        host_before = host_sectors_out;
        fills_before = l2_fills_in;
        idle_before = l2_cmd_idle_cycles;
        commands_before = l2_cmd_op_count;
      end
      step(1);
    end
    host_count = host_sectors_out - host_before;
    fill_count = l2_fills_in - fills_before;
    command_idle = l2_cmd_idle_cycles - idle_before;
    if (command_idle != 0) begin
      $display("workload: round trip %0d, l2_cmd idle in %0d cycles of the window, last at cycle %0d", latency,
               command_idle, l2_cmd_idle_last);
    end
    other_commands = 0;
    for (int op = 0; op < 8; op++) begin
      if (op != cpc_pkg::CMD_READ && op != cpc_pkg::CMD_WRITE_LINE) begin
        other_commands += l2_cmd_op_count[op] - commands_before[op];
      end
    end
    wait_idle(2000, "workload drain");
    $display("workload: host round trip %0d cycles at the pins, %0d sectors to the host and %0d to the L2 in %0d cycles",
             latency, host_count, fill_count, window);
  endtask

  // The figures are taken at a line round trip of exactly TABLE_DEPTH at the
  // table, where anything below full rate fails. The window one cycle longer
  // is held to the specification's bounds on the long-run rate. It lasts
  // 1,000 replay periods of TABLE_DEPTH + 3 cycles, so that its ends move its
  // figures by less than one sector per kcycle.
  localparam int FULL_RATE_WINDOW = 1000;
  localparam int OVER_DEPTH_WINDOW = 1000 * (TABLE_DEPTH + 3);

  task automatic test_workload();
    int latency;
    longint host_full;
    longint fill_full;
    longint host_over;
    longint fill_over;
    longint idle_full;
    longint idle_over;
    longint others_full;
    longint others_over;
    longint host_rate_over;
    longint fill_rate_over;
    int over_latency;
    latency = LINE_TRIP_AT_PINS;
    over_latency = LINE_TRIP_AT_PINS + 1;
    void'($value$plusargs("host_latency=%d", latency));
    start_up();
    workload_window(latency, FULL_RATE_WINDOW, host_full, fill_full, idle_full, others_full);
    workload_window(over_latency, OVER_DEPTH_WINDOW, host_over, fill_over, idle_over, others_over);
    fence_scope(0);
    expect_bench_counters();
    expect_no_error("ERROR_INFO after the workload");

    // Full rate at the depth
    if (host_full < FULL_RATE_WINDOW || fill_full < FULL_RATE_WINDOW) begin
      fail($sformatf("workload at a line round trip of %0d: %0d and %0d sectors per kcycle, 1000 required",
                     latency + 3, host_full, fill_full));
    end

    // One cycle past the depth
    host_rate_over = host_over * 1000 / OVER_DEPTH_WINDOW;
    fill_rate_over = fill_over * 1000 / OVER_DEPTH_WINDOW;
    if (host_rate_over < OVER_DEPTH_LOW || host_rate_over > OVER_DEPTH_HIGH
        || fill_rate_over < OVER_DEPTH_LOW || fill_rate_over > OVER_DEPTH_HIGH) begin
      fail($sformatf("workload at a line round trip of %0d: %0d and %0d sectors per kcycle, %0d to %0d derived",
                     over_latency + 3, host_rate_over, fill_rate_over, OVER_DEPTH_LOW, OVER_DEPTH_HIGH));
    end

    // Full rate both ways takes one l2_cmd command in every cycle, so line
    // traffic must use READ and WRITE_LINE and no cycle may go empty.
    if (others_full != 0 || others_over != 0) begin
      fail($sformatf("workload sent %0d commands other than READ and WRITE_LINE", others_full + others_over));
    end
    if (idle_full != 0) begin
      fail($sformatf("l2_cmd idle in %0d cycles of the full-rate window", idle_full));
    end
    $display("workload: l2_cmd idle in %0d and %0d cycles of the two windows", idle_full, idle_over);
    $display("FIGURE to_host_lines_per_kcycle %0d", host_full * 1000 / FULL_RATE_WINDOW);
    $display("FIGURE to_l2_lines_per_kcycle %0d", fill_full * 1000 / FULL_RATE_WINDOW);
    $display("FIGURE over_depth_to_host_lines_per_kcycle %0d", host_rate_over);
    $display("FIGURE over_depth_to_l2_lines_per_kcycle %0d", fill_rate_over);
  endtask

  // TO_L2_SECTORS carried twice into bit 16 (register map 9.2). READ traffic
  // alone at full rate fills one sector a cycle until 0x20000 sectors and a
  // margin have been filled since reset, about 96,000 cycles after the
  // workload, so the watchdog limit is raised for this test only.
  localparam longint FILL_COUNT_TARGET = 64'h2_0000 + 1000;

  task automatic test_fill_counter_carry();
    logic [31:0] count;
    bit error;
    host_latency = LINE_TRIP_AT_PINS;
    cycle_limit = cycle + 2 * (FILL_COUNT_TARGET - l2_fills_in) + 10000;
    while (l2_fills_in < FILL_COUNT_TARGET) begin
      while (l2_cmd_queue.size() < 3) begin
        void'(l2_read(line_at(workload_reads % 4, workload_reads / 4 % 256, 'h200 + workload_reads / 1024), 0));
        workload_reads++;
      end
      step(1);
    end
    wait_idle(2000, "READ traffic past the second carry into bit 16");
    ahb_read(REG_TO_L2_SECTORS, count, error);
    if (error || count !== 32'(l2_fills_in)) begin
      fail($sformatf("register map 9.2: TO_L2_SECTORS reads %08h (error %0d) after %0d fills, one count per fill expected",
                     count, error, l2_fills_in));
    end
    $display("fill counter: %0d fills, TO_L2_SECTORS %08h", l2_fills_in, count);
  endtask

  // ---------------------------------------------------------------------------
  // Directed snoops on clean and absent lines
  // ---------------------------------------------------------------------------

  task automatic test_snoop();
    host_snoop snoops[$];
    line_t line;
    start_up();

    // Absent sectors, one at a time
    for (int i = 0; i < 4; i++) begin
      host_snoop snoop;
      snoop = host_snoop_send(i % 2 ? cpc_pkg::SNP_SHR : cpc_pkg::SNP_INV, sector_of(line_at(i, 3, 7), i % 2), 0, 1);
      wait_snoop(snoop, 40, "an absent sector");
    end

    // Lines read shared, the second answered DATA_E by the home, then snooped
    for (int exclusive = 0; exclusive < 2; exclusive++) begin
      l2_command command;
      line = line_at(1, 9 + exclusive, 12);
      host_exclusive_reads = exclusive;
      command = l2_read(line, 0);
      wait_command(command, 300, "READ");
      for (int i = 0; i < 2; i++) begin
        host_snoop snoop;
        snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, i), 0, 1);
        wait_snoop(snoop, 40, "a sector read shared");
        expect_answer(snoop, cpc_pkg::SRSP_I, "a sector read shared");
      end
    end
    host_exclusive_reads = 0;

    // Clean sector of a mapped line, given up by a full WRITE_BACK
    line = line_at(2, 17, 3);
    own_line(line, 1);
    begin
      l2_command command;
      command = l2_write(sector_of(line, 1), next_pattern(), '1, 1);
      wait_command(command, 300, "WRITE_BACK of an owned sector");
      wait_idle(400, "write-back");
    end
    begin
      host_snoop snoop;
      snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 1), 0, 1);
      wait_snoop(snoop, 40, "a clean sector of a mapped line");
    end

    // Three snoops to one bank in three consecutive cycles, absent lines
    for (int i = 0; i < 3; i++) begin
      snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(3, 40 + i, 5), 0), 1, 1));
    end
    foreach (snoops[i]) begin
      wait_snoop(snoops[i], 40, "three snoops to one bank");
    end
    snoops.delete();

    // Three snoops to one bank in three consecutive cycles, each changing the
    // map by recalling an owned line, then a clean snoop to the same bank in
    // the fourth cycle and two more behind it.
    for (int i = 0; i < 3; i++) begin
      own_line(line_at(0, 60 + i, 9), 2);
    end
    l2_store(sector_of(line_at(0, 61, 9), 0), next_pattern());
    for (int i = 0; i < 3; i++) begin
      snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(0, 60 + i, 9), 0), 1));
    end
    for (int i = 0; i < 3; i++) begin
      snoops.push_back(host_snoop_send(cpc_pkg::SNP_SHR, sector_of(line_at(0, 70 + i, 9), 1), 1, 1));
    end
    foreach (snoops[i]) begin
      wait_snoop(snoops[i], 200, "snoops behind map-changing snoops");
    end
    snoops.delete();

    // Two owned and one absent line, all in one bank, in consecutive cycles
    for (int i = 0; i < 2; i++) begin
      own_line(line_at(1, 80 + i, 9), 2);
    end
    snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(1, 80, 9), 1), 1));
    snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(1, 81, 9), 0), 1));
    snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(1, 82, 9), 0), 1, 1));
    foreach (snoops[i]) begin
      wait_snoop(snoops[i], 200, "owned and absent snoops in one bank");
    end
    snoops.delete();

    test_snoop_full_sets();

    wait_idle(400, "snoop run");
    if (snoop_timed_count == 0) begin
      fail("no timed snoop was answered");
    end
    expect_bench_counters();
    $display("snoop: %0d timed snoops, worst %0d cycles", snoop_timed_count, snoop_worst_cycles);
    $display("FIGURE snoop_response_cycles %0d", snoop_worst_cycles);
  endtask

  // Every way of one set in each bank holds an owned line, and a snoop of
  // each must recall it.
  task automatic test_snoop_full_sets();
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 4; way++) begin
        own_line(line_at(bank, 200, 'h20 + way), 3);
        if (way == bank) begin
          l2_store(sector_of(line_at(bank, 200, 'h20 + way), way % 2), next_pattern());
        end
      end
    end
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 4; way++) begin
        line_t line;
        host_snoop snoop;
        longint start;
        line = line_at(bank, 200, 'h20 + way);
        start = cycle;
        snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, way % 2), 0);
        wait_snoop(snoop, 200, "an owned line in a full set");
        if (!(l2_recall_seen.exists(line) && l2_recall_seen[line] >= start)) begin
          fail($sformatf("snoop of owned sector %s in a full set answered without a RECALL",
                         sector_text(sector_of(line, way % 2))));
        end
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Plan review, ordinary operation
  // ---------------------------------------------------------------------------

  task automatic expect_answer(host_snoop snoop, int answer, string what);
    if (snoop.answer_seen && snoop.answer != answer) begin
      fail($sformatf("%s: snoop of %s answered %0d, expected %0d", what, sector_text(snoop.sector),
                     snoop.answer, answer));
    end
  endtask

  task automatic expect_host_unchanged(sector_t sector, data_t original, string what);
    if (ref_model.host_value(sector) !== original) begin
      fail($sformatf("%s: host memory of sector %s changed", what, sector_text(sector)));
    end
  endtask

  // A partial mask on an owned sector is refused and host memory keeps
  // its value, for a WRITE_BACK and for recall data.
  task automatic test_partial_on_owned();
    line_t line;
    data_t original;
    l2_command command;
    host_snoop snoop;
    line = line_at(1, 20, 'h31);
    own_line(line, 3);
    original = ref_model.host_value(sector_of(line, 0));
    command = l2_write(sector_of(line, 0), next_pattern(), mask_bytes(8, 8), 3);
    wait_command(command, 300, "partial WRITE_BACK of an owned sector");
    expect_error_logged(cpc_pkg::ERR_PARTIAL_WRITE, sector_of(line, 0), "partial WRITE_BACK of an owned sector");
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 0), 0);
    wait_snoop(snoop, 200, "a sector after a refused WRITE_BACK");
    expect_answer(snoop, cpc_pkg::SRSP_I, "refused WRITE_BACK");
    wait_idle(400, "refused WRITE_BACK");
    expect_host_unchanged(sector_of(line, 0), original, "refused WRITE_BACK");

    line = line_at(2, 21, 'h31);
    own_line(line, 3);
    l2_store(sector_of(line, 0), next_pattern());
    original = ref_model.host_value(sector_of(line, 0));
    l2_partial_recall.push_back(line);
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 0), 0);
    wait_snoop(snoop, 200, "a sector whose recall data is partial");
    expect_answer(snoop, cpc_pkg::SRSP_I, "partial recall DATA");
    l2_partial_recall.delete();
    ref_model.drop_local(sector_of(line, 0));
    wait_idle(400, "partial recall DATA");
    expect_host_unchanged(sector_of(line, 0), original, "partial recall DATA");
    expect_error_logged(cpc_pkg::ERR_PARTIAL_RECALL, sector_of(line, 0), "partial recall DATA");
  endtask

  // A snoop that meets a flush recall in flight waits for the recall
  // data and is answered with it. No WB of that sector follows.
  task automatic test_snoop_during_recall();
    line_t line;
    l2_command flush;
    host_snoop snoop;
    longint recalls;
    longint start;
    line = line_at(2, 30, 'h33);
    own_line(line, 4);
    l2_store(sector_of(line, 0), next_pattern());
    l2_store(sector_of(line, 1), next_pattern());
    l2_recall_hold = 1;
    recalls = l2_recalls_in;
    flush = l2_scoped(cpc_pkg::CMD_FLUSH, 4);
    start = cycle;
    while (l2_recalls_in == recalls && cycle - start < 600) begin
      step(1);
    end
    if (l2_recalls_in == recalls) begin
      fail("FLUSH sent no RECALL for an owned line of its scope");
    end
    snoop = host_snoop_send(cpc_pkg::SNP_SHR, sector_of(line, 0), 0);
    step(20);
    if (snoop.answer_seen) begin
      fail("snoop of a line under recall answered original the L2 answered the recall");
    end
    l2_recall_hold = 0;
    wait_snoop(snoop, 100, "a sector under recall");
    expect_answer(snoop, cpc_pkg::SRSP_I_DATA, "snoop during recall");
    wait_command(flush, 600, "FLUSH");
    wait_idle(400, "snoop during recall");
    if (host_writebacks.exists(sector_of(line, 0))) begin
      fail($sformatf("WB of sector %s, whose snoop took the recall data", sector_text(sector_of(line, 0))));
    end
    if (!host_writebacks.exists(sector_of(line, 1))) begin
      fail($sformatf("no WB of the other modified sector %s of the recalled line", sector_text(sector_of(line, 1))));
    end
  endtask

  // A snoop 0 to 3 cycles after the DATA_E of the same sector finds it
  // owned. The ownership check of the model catches a second owner.
  task automatic test_grant_then_snoop();
    for (int gap = 0; gap < 4; gap++) begin
      for (int sector_bit = 0; sector_bit < 2; sector_bit++) begin
        line_t line;
        l2_command command;
        host_snoop snoop;
        longint start;
        line = line_at(gap, 100 + 2 * gap + sector_bit, 'h34);
        host_grant_snoops.delete();
        host_snoop_on_grant[sector_of(line, sector_bit)] = gap;
        command = l2_read(line, 1, 7);
        start = cycle;
        while (host_grant_snoops.size() == 0 && cycle - start < 300) begin
          step(1);
        end
        if (host_grant_snoops.size() == 0) begin
          fail("no DATA_E for a READ_OWN");
          return;
        end
        snoop = host_grant_snoops.pop_front();
        wait_snoop(snoop, 300, $sformatf("a sector snooped %0d cycles after its grant", gap));
        wait_command(command, 300, "READ_OWN");
        wait_idle(300, "grant then snoop");
        if (l2_owns(sector_of(line, sector_bit))) begin
          fail($sformatf("L2 still holds sector %s after its snoop was answered", sector_text(sector_of(line, sector_bit))));
        end
      end
    end
  endtask

  // A snoop 0 to 3 cycles after the DATA_E of a partial WRITE meets the
  // merged sector while full line writes keep host_txd busy, so its WB still
  // waits to be sent. It is answered with the merged data, and no WB follows
  // the answer.
  task automatic test_snoop_meets_writeback();
    int lines;
    lines = 0;
    for (int gap = 0; gap < 6; gap++) begin
      sector_t sector;
      l2_command command;
      host_snoop snoop;
      longint start;
      sector = sector_of(line_at(gap % 4, 120 + gap / 4, 'h34), gap % 2);
      host_grant_snoops.delete();
      host_snoop_on_grant[sector] = gap;
      for (int i = 0; i < 60; i++) begin
        void'(l2_write_line(line_at(lines % 4, 130 + lines / 4, 'h34), next_pattern(), '1, next_pattern(), '1, 7));
        lines++;
        step(2);
      end
      command = l2_write(sector, next_pattern(), mask_bytes(4 * gap, 12), 7);
      start = cycle;
      while (host_grant_snoops.size() == 0 && cycle - start < 300) begin
        if (l2_cmd_queue.size() < 2) begin
          void'(l2_write_line(line_at(lines % 4, 130 + lines / 4, 'h34), next_pattern(), '1, next_pattern(), '1, 7));
          lines++;
        end
        step(1);
      end
      if (host_grant_snoops.size() == 0) begin
        fail("no DATA_E for a partial WRITE");
        return;
      end
      snoop = host_grant_snoops.pop_front();
      wait_snoop(snoop, 100, $sformatf("a merged sector snooped %0d cycles after its DATA_E", gap));
      expect_answer(snoop, cpc_pkg::SRSP_I_DATA, "snoop meeting a write-back");
      wait_command(command, 300, "partial WRITE");
      wait_idle(600, "snoop meeting a write-back");
    end
  endtask

  // A snoop transferred 1 to 4 cycles ahead of the DATA_E of a partial
  // WRITE, with 24 request entries held by slow READs, so that the write
  // takes an entry beyond them. The snoop is decided in cycle 3 of its
  // lookup. With the DATA_E captured before that cycle the merged sector's
  // WB waits to be sent, so the answer is RSP_I_DATA with the merged data
  // and no WB follows. With the DATA_E captured after it the RD_OWN is
  // still outstanding, so the answer is RSP_I and the WB follows. A DATA_E
  // captured in the decision cycle itself may give either.
  task automatic test_snoop_ahead_of_merge();
    l2_command reads[$];
    for (int i = 0; i < 24; i++) begin
      line_t line;
      line = line_at(i % 4, 60 + i / 4, 'h2e);
      host_read_delay[sector_of(line, 0)] = 1500;
      host_read_delay[sector_of(line, 1)] = 1500;
      reads.push_back(l2_read(line, 0));
    end
    step(60);

    for (int lead = 1; lead <= 4; lead++) begin
      for (int sector_bit = 0; sector_bit < 2; sector_bit++) begin
        sector_t sector;
        l2_command command;
        host_snoop snoop;
        longint start;
        int writebacks;
        bit with_data;
        sector = sector_of(line_at(lead - 1, 70 + sector_bit, 'h2e), sector_bit);
        host_grant_snoops.delete();
        host_snoop_before_grant[sector] = lead;
        command = l2_write(sector, next_pattern(), mask_bytes(8 * lead, 12), 7);
        start = cycle;
        while (host_grant_snoops.size() == 0 && cycle - start < 300) begin
          step(1);
        end
        if (host_grant_snoops.size() == 0) begin
          fail("no RD_OWN for a partial WRITE");
          return;
        end
        snoop = host_grant_snoops.pop_front();
        wait_snoop(snoop, 200, $sformatf("a sector snooped %0d cycles ahead of its DATA_E", lead));
        wait_command(command, 300, "partial WRITE met by a snoop ahead of its DATA_E");
        step(40);
        if (snoop.delivered != host_grant_cycle[sector] - lead) begin
          fail($sformatf("bench: snoop of %s transferred at %0d, its DATA_E at %0d, %0d cycles apart were planned",
                         sector_text(sector), snoop.delivered, host_grant_cycle[sector], lead));
        end
        $display("snoop ahead of merge: sector %s on request entry %0d, snoop %0d cycles ahead, answer %0d",
                 sector_text(sector), host_rd_own_entry[sector], lead, snoop.answer);
        writebacks = host_writebacks.exists(sector) ? host_writebacks[sector] : 0;
        with_data = snoop.answer == cpc_pkg::SRSP_I_DATA;
        if (lead <= 2 && !with_data) begin
          fail($sformatf("interface 6.1, row 1: snoop of %s %0d cycles ahead of its DATA_E answered %0d, RSP_I_DATA expected",
                         sector_text(sector), lead, snoop.answer));
        end
        if (lead >= 4 && with_data) begin
          fail($sformatf("interface 6.1, row 6: snoop of %s %0d cycles ahead of its DATA_E answered RSP_I_DATA, RSP_I expected",
                         sector_text(sector), lead));
        end
        if (with_data && writebacks != 0) begin
          fail($sformatf("interface 6.1, row 1: WB of %s after its snoop took the merged data as RSP_I_DATA",
                         sector_text(sector)));
        end
        if (!with_data && writebacks != 1) begin
          fail($sformatf("interface 5.2: %0d WB of the merged sector %s after its snoop was answered RSP_I, 1 expected",
                         writebacks, sector_text(sector)));
        end
      end
    end

    foreach (reads[i]) begin
      wait_command(reads[i], 2000, "slow READ");
    end
    wait_idle(600, "snoops ahead of a merge");
  endtask

  // FLUSH then FENCE of one scope. FENCE_DONE only after the recall's
  // write-back has its CMP. The model checks it at FENCE_DONE.
  task automatic test_flush_then_fence();
    line_t line;
    l2_command flush;
    l2_command fence;
    host_latency = 90;
    line = line_at(3, 40, 'h35);
    own_line(line, 5);
    l2_store(sector_of(line, 0), next_pattern());
    flush = l2_scoped(cpc_pkg::CMD_FLUSH, 5);
    fence = l2_scoped(cpc_pkg::CMD_FENCE, 5);
    for (int i = 0; i < 4; i++) begin
      void'(l2_write(sector_of(line_at(i, 41, 'h35), 0), next_pattern(), '1, 5));
    end
    wait_command(fence, 1500, "FENCE after FLUSH");
    wait_command(flush, 1500, "FLUSH");
    wait_idle(1000, "flush then fence");
    host_latency = HOST_ROUND_TRIP;
  endtask

  // A FLUSH recalls every line of its scope of which one sector is still
  // owned, the other having been given up by WRITE_BACK. The lines fill
  // every way of one set in each bank, and the kept sector alternates.
  task automatic test_flush_half_owned();
    l2_command flush;
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 4; way++) begin
        line_t line;
        int kept;
        line = line_at(bank, 42, 'h40 + way);
        kept = (bank + way) % 2;
        own_line(line, 8);
        void'(l2_write(sector_of(line, 1 - kept), next_pattern(), '1, 8));
        l2_store(sector_of(line, kept), next_pattern());
      end
    end
    wait_idle(400, "write-backs before a flush");
    flush = l2_scoped(cpc_pkg::CMD_FLUSH, 8);
    wait_command(flush, 1500, "FLUSH of half-owned lines");
    wait_idle(600, "flush of half-owned lines");
    for (int bank = 0; bank < 4; bank++) begin
      for (int way = 0; way < 4; way++) begin
        expect_seen("WB", sector_of(line_at(bank, 42, 'h40 + way), (bank + way) % 2), "FLUSH of a half-owned line");
      end
    end
  endtask

  // Six sets of bank 3 each hold three owned lines, and the tag of the third
  // line has bit 4 set in every other set. A snoop a cycle recalls the first
  // line of each set, so the set updates wait behind the snoop reads. The
  // lines left in those sets must still be found owned afterwards, so a
  // snoop of each recalls it.
  task automatic test_snoop_burst_kept_ways();
    sector_t sectors[$];
    int kinds[$];
    host_snoop snoops[$];
    line_t kept[$];
    longint start;
    for (int set = 0; set < 6; set++) begin
      own_line(line_at(3, 150 + set, 'h5a), 3);
      own_line(line_at(3, 150 + set, 'h5b), 3);
      own_line(line_at(3, 150 + set, set % 2 == 1 ? 'h5c : 'h4c), 3);
      kept.push_back(line_at(3, 150 + set, 'h5b));
      kept.push_back(line_at(3, 150 + set, set % 2 == 1 ? 'h5c : 'h4c));
      sectors.push_back(sector_of(line_at(3, 150 + set, 'h5a), 0));
      kinds.push_back(TARGET_CLEAN);
    end
    snoop_burst(sectors, kinds, "map updates behind a snoop burst", snoops);
    wait_idle(400, "map updates behind a snoop burst");
    start = cycle;
    foreach (kept[i]) begin
      host_snoop snoop;
      snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(kept[i], 1), 0);
      wait_snoop(snoop, 200, "a line kept in a set behind a snoop burst");
      if (!recalled_since(kept[i], start)) begin
        fail($sformatf("snoop of owned sector %s answered without a RECALL after a snoop burst in its bank",
                       sector_text(sector_of(kept[i], 1))));
      end
    end
    wait_idle(400, "lines kept behind a snoop burst");
  endtask

  // Clean owned lines are recalled by snoops of sector 0, and the L2's ACK
  // for sector 1 of each line is kept back. A snoop of sector 1 then meets
  // that ACK, transferred from 1 cycle before to 2 cycles after the snoop.
  // No EVICT is started while a snoop of its sector is in stage 2 or 3 of
  // the lookup, and after the decision an unsent EVICT is dropped, so with
  // host_req ready an EVICT of the sector may reach the pins only up to
  // cycle 2 of the snoop's budget. The lock is per recall entry, so the
  // rounds use four to six lines, and the entries that each offset met are
  // printed.
  localparam int EVICT_LATEST_AFTER_SNOOP = 3;
  localparam int EVICT_ROUNDS = 6;

  task automatic test_snoop_meets_evict();
    bit met[4][8];
    for (int round = 0; round < EVICT_ROUNDS; round++) begin
      line_t lines[$];
      host_snoop snoops[$];
      l2_recall_beat kept[line_t];
      int entry[line_t];
      l2_recall_beat waiting[$];
      for (int k = 0; k < 4 + round % 3; k++) begin
        lines.push_back(line_at(k % 4, 210 + round, 'h74 + k / 4));
        own_line(lines[k], 9);
      end
      wait_idle(300, "lines owned for a snoop against an EVICT");
      step(20);

      // Recall each line, and keep the ACK of sector 1
      l2_recall_hold = 1;
      foreach (lines[k]) begin
        snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(lines[k], 0), 0));
      end
      for (int i = 0; i < 100 && l2_rcd_held.size() < 2 * lines.size(); i++) begin
        step(1);
      end
      if (l2_rcd_held.size() < 2 * lines.size()) begin
        fail($sformatf("%0d snoops of owned lines sent fewer RECALLs", lines.size()));
        return;
      end
      while (l2_rcd_held.size() != 0) begin
        l2_recall_beat beat;
        beat = l2_rcd_held.pop_front();
        if (beat.sector_bit == 1'b1) begin
          kept[l2_recalls[beat.id]] = beat;
          entry[l2_recalls[beat.id]] = beat.id;
        end else begin
          waiting.push_back(beat);
        end
      end
      l2_rcd_held = waiting;
      l2_recall_hold = 0;
      foreach (snoops[k]) begin
        wait_snoop(snoops[k], 200, "a sector 0 recalled with its sector 1 answer kept back");
      end
      step(10);

      // Snoop sector 1 against its ACK
      foreach (lines[k]) begin
        host_snoop snoop;
        sector_t sector;
        longint evict_at;
        int offset;
        offset = (k + round) % 4 - 1;
        sector = sector_of(lines[k], 1);
        if (offset < 0) begin
          l2_rcd_queue.push_back(kept[lines[k]]);
          step(-offset);
          snoop = host_snoop_send(cpc_pkg::SNP_INV, sector, 0);
        end else begin
          snoop = host_snoop_send(cpc_pkg::SNP_INV, sector, 0);
          step(offset);
          l2_rcd_queue.push_back(kept[lines[k]]);
        end
        wait_snoop(snoop, 100, "a sector whose ACK meets its snoop");
        step(10);
        if (l2_rcd_last_sent - snoop.delivered != offset) begin
          fail($sformatf("bench: ACK of %s transferred at %0d, its snoop at %0d, %0d cycles apart were planned",
                         sector_text(sector), l2_rcd_last_sent, snoop.delivered, offset));
        end
        expect_answer(snoop, cpc_pkg::SRSP_I, "snoop against an EVICT");
        evict_at = host_seen_at("EVICT", sector);
        if (evict_at > snoop.delivered + EVICT_LATEST_AFTER_SNOOP) begin
          fail($sformatf("interface 6.1: EVICT of %s on the pins %0d cycles after its snoop, started in its lookup",
                         sector_text(sector), evict_at - snoop.delivered));
        end
        met[offset + 1][entry[lines[k]]] = 1;
      end
      wait_idle(400, "snoops against EVICTs");
    end
    for (int offset = -1; offset <= 2; offset++) begin
      string entries;
      entries = "";
      for (int e = 0; e < 8; e++) begin
        if (met[offset + 1][e]) begin
          entries = {entries, $sformatf(" %0d", e)};
        end
      end
      $display("snoop meets EVICT: ACK %0d cycles after the snoop met recall entries%s", offset, entries);
    end
  endtask

  // A sector of a recall entry is snooped again while the SNP_DATA of the
  // other sector waits at a not-ready host_txd. The snoop of modified sector
  // 1 recalls the line, the L2's ACK sends sector 0 out by EVICT, and sector
  // 0 is then snooped twice, the second time once the first has its answer
  // (interface 3.4, rule 3). The home answers the EVICT 80 cycles after it,
  // so both snoops of sector 0 are answered RSP_I (interface 6.1, row 3).
  localparam int EVICT_CMP_CYCLES = 80;

  task automatic test_snoop_again_while_data_waits();
    string what;
    line_t line;
    data_t stored;
    host_snoop first;
    host_snoop again[2];
    longint start;
    what = "second snoop of a recalled sector while SNP_DATA waits";
    line = line_at(0, 'h8c, 'h1db0);
    own_line(line, 4);
    stored = next_pattern();
    l2_store(sector_of(line, 1), stored);
    wait_idle(300, what);
    host_cmp_delay = EVICT_CMP_CYCLES - host_latency;
    host_txd_hold = 1;
    step(2);

    // Snoops at cycles 0, 15 and 22. A snoop sent now is on host_snp two
    // cycles later. The L2's answers are let go once the RECALL is in, which
    // puts them at cycles 8 and 9.
    l2_recall_hold = 1;
    start = cycle;
    first = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 1), 0);
    again[0] = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 0), 2 + 15);
    again[1] = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 0), 2 + 22);
    wait_recall(line, start, 100, what);
    l2_recall_hold = 0;
    foreach (again[k]) begin
      wait_snoop(again[k], 200, what);
      expect_answer(again[k], cpc_pkg::SRSP_I, what);
    end
    expect_seen("EVICT", sector_of(line, 0), what);
    if (host_seen_at("CMP", sector_of(line, 0)) >= 0) begin
      fail($sformatf("%s: bench: the EVICT had its CMP before the second snoop", what));
    end
    step(10);
    host_txd_hold = 0;

    wait_snoop(first, 200, what);
    expect_answer(first, cpc_pkg::SRSP_I_DATA, what);
    wait_idle(400, what);
    host_cmp_delay = 0;
    expect_host_value(sector_of(line, 1), stored, what);
  endtask

  // An INVAL walk takes an owned, unmodified line with a release entry, and
  // a snoop of sector 1 is looked up in the next cycle. The lookup finds the
  // entry through the bypass of an entry taken in the previous cycle, so the
  // snoop is answered RSP_I and the unsent EVICT of sector 1 is dropped,
  // while sector 0 leaves by EVICT (interface 6.1, row 3). With nothing else
  // in flight the walk takes bank 2 set 77 so that a snoop transferred 83
  // cycles after the INVAL meets that cycle.
  //
  // The ports show the same outcome for a lookup that finds the entry later,
  // so the snoop is swept over two cycles either side. An earlier snoop
  // recalls the line and a later one finds the EVICT of sector 1 sent. The
  // first offset that finds the entry is the cycle after the walk took it,
  // and the sweep must contain it.
  localparam int INVAL_RELEASE_SNOOP_AT = 83;
  localparam int INVAL_RELEASE_SWEEP = 2;

  typedef enum int {RELEASE_RECALLED, RELEASE_FOUND, RELEASE_SENT} release_meet_e;

  task automatic inval_release_round(line_t line, int offset, output release_meet_e met);
    string what;
    l2_command inval;
    host_snoop snoop;
    longint start;
    what = $sformatf("snoop of a line %0d cycles after the INVAL of its scope", offset);
    own_line(line, 9);
    wait_idle(300, what);
    if (owned_lines_of_scope(9) != 1) begin
      fail($sformatf("%s: bench: scope 9 holds %0d owned lines", what, owned_lines_of_scope(9)));
    end

    start = cycle + 2;
    inval = l2_scoped(cpc_pkg::CMD_INVAL, 9);
    snoop = host_snoop_send(cpc_pkg::SNP_SHR, sector_of(line, 1), 2 + offset);
    wait_snoop(snoop, offset + 100, what);
    if (inval.record == null || inval.record.issued + 1 != start || snoop.delivered != start + offset) begin
      fail($sformatf("%s: bench: INVAL and snoop not transferred %0d cycles apart", what, offset));
    end
    expect_answer(snoop, cpc_pkg::SRSP_I, what);
    wait_command(inval, 1500, what);
    expect_seen("EVICT", sector_of(line, 0), what);
    if (l2_recall_seen.exists(line) && l2_recall_seen[line] >= start) begin
      met = RELEASE_RECALLED;
    end else if (host_seen_at("EVICT", sector_of(line, 1)) >= start) begin
      met = RELEASE_SENT;
    end else begin
      met = RELEASE_FOUND;
    end
    wait_idle(400, what);
    for (int s = 0; s < 2; s++) begin
      if (ref_model.home_view(sector_of(line, s)) != GRANT_NONE || l2_owns(sector_of(line, s))) begin
        fail($sformatf("%s: sector %s still owned after INVAL_DONE", what, sector_text(sector_of(line, s))));
      end
    end
    $display("%s: answer at %0d, EVICT of sector 0 at %0d, INVAL_DONE at %0d, %s", what, snoop.answered - start,
             host_seen_at("EVICT", sector_of(line, 0)) - start, inval.record.completed - start, met.name());
  endtask

  task automatic test_snoop_meets_inval_release();
    string what;
    line_t line;
    host_snoop snoop;
    longint start;
    release_meet_e met[$];
    bit first_found;
    what = "snoop of a line that an INVAL walk has just taken";
    line = line_at(2, 77, 'h258d);
    wait_idle(600, what);
    for (int offset = -INVAL_RELEASE_SWEEP; offset <= INVAL_RELEASE_SWEEP; offset++) begin
      release_meet_e round_met;
      inval_release_round(line, INVAL_RELEASE_SNOOP_AT + offset, round_met);
      met.push_back(round_met);
    end
    first_found = 0;
    for (int k = 1; k < met.size(); k++) begin
      first_found |= met[k - 1] == RELEASE_RECALLED && met[k] == RELEASE_FOUND;
    end
    if (!first_found) begin
      fail($sformatf("%s: bench: the sweep did not meet the cycle after the walk took the line", what));
    end

    // The map must take the line again and recall it for a snoop
    expect_idle_status(what);
    own_line(line, 9);
    start = cycle;
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 1), 0);
    wait_snoop(snoop, 200, what);
    expect_answer(snoop, cpc_pkg::SRSP_I, what);
    if (!(l2_recall_seen.exists(line) && l2_recall_seen[line] >= start)) begin
      fail($sformatf("%s: snoop of the line owned again answered without a RECALL", what));
    end
    wait_idle(400, what);
  endtask

  // ---------------------------------------------------------------------------
  // Plan review, limits
  // ---------------------------------------------------------------------------

  // Snoops while L2 fill credits are withheld, and while host_req and
  // host_txd are held not-ready.
  task automatic test_held_channels_and_snoops();
    line_t line;
    line_t waiting;
    l2_command command;
    host_snoop snoop;
    data_t data;
    l2_fill_withhold = 1;
    for (int i = 0; i < l2_fill_held / 2 - 1; i++) begin
      void'(l2_read(line_at(i % 4, 150 + i / 4, 'h36), 0));
    end
    line = line_at(0, 200, 'h36);
    own_line(line, 6);
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 0), 0);
    wait_snoop(snoop, 200, "an owned sector with fill credits withheld");
    waiting = line_at(1, 200, 'h36);
    command = l2_read(waiting, 1, 6);
    step(host_latency + 20);
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(waiting, 1), 0);
    wait_snoop(snoop, 100, "a sector whose READ_OWN waits for a fill credit");
    expect_answer(snoop, cpc_pkg::SRSP_I, "READ_OWN waiting for a fill credit");
    l2_fill_withhold = 0;
    wait_command(command, 600, "READ_OWN after fill credits returned");
    wait_idle(600, "fill credits withheld");

    line = line_at(2, 201, 'h36);
    own_line(line, 6);
    host_req_hold = 2'b11;
    host_txd_hold = 1;
    data = next_pattern();
    void'(l2_write(sector_of(line, 0), data, '1, 6));
    void'(l2_write(sector_of(line_at(3, 201, 'h36), 1), next_pattern(), '1, 6));
    step(30);
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 0), 0);
    begin
      host_snoop second;
      second = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(3, 201, 'h36), 1), 0);
      step(20);
      if (!snoop.answer_seen || !second.answer_seen) begin
        fail("snoops not answered while host_req and host_txd are held");
      end
      expect_answer(snoop, cpc_pkg::SRSP_I_DATA, "unsent WB");
      expect_answer(second, cpc_pkg::SRSP_I, "unsent WR");
      host_req_hold = 2'b00;
      host_txd_hold = 0;
      wait_snoop(snoop, 100, "a sector whose WB waited on host_txd");
      wait_snoop(second, 100, "a sector whose WR waited on host_req");
    end
    wait_idle(600, "host channels held");
  endtask

  // With the request table full of reads that wait on a slow home,
  // snoops to owned lines still complete through the recall entries.
  task automatic test_table_full_snoops();
    host_snoop snoops[$];
    for (int i = 0; i < 4; i++) begin
      own_line(line_at(i, 210, 'h37), 8);
      l2_store(sector_of(line_at(i, 210, 'h37), i % 2), next_pattern());
    end
    host_latency = 400;
    for (int i = 0; i < TABLE_DEPTH + 12; i++) begin
      void'(l2_read(line_at(i % 4, 211 + i / 4, 'h37), 0));
    end
    step(120);
    for (int i = 0; i < 4; i++) begin
      snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(i, 210, 'h37), i % 2), 0));
    end
    foreach (snoops[i]) begin
      wait_snoop(snoops[i], 150, "an owned sector with the request table full");
      expect_answer(snoops[i], cpc_pkg::SRSP_I_DATA, "table full");
    end
    host_latency = HOST_ROUND_TRIP;
    wait_idle(3000, "table full");
  endtask

  // A FENCE completes within a bound while writes of its scope keep
  // arriving behind it.
  task automatic test_fence_under_writes();
    l2_command fence;
    longint issued;
    int bound;
    bound = 2 * host_latency + 100;
    for (int i = 0; i < 400; i++) begin
      if (l2_cmd_queue.size() < 2) begin
        void'(l2_write(sector_of(line_at(i % 4, 220 + (i / 8) % 30, 'h38), (i / 4) % 2), next_pattern(), '1, 6));
      end
      if (i == 100) begin
        fence = l2_scoped(cpc_pkg::CMD_FENCE, 6);
        issued = cycle;
      end
      if (i > 100 && fence.record != null && fence.record.done && issued >= 0) begin
        if (cycle - issued > bound) begin
          fail($sformatf("FENCE under continuous writes took %0d cycles, the bound is %0d", cycle - issued, bound));
        end
        issued = -1;
      end
      step(1);
    end
    if (issued >= 0) begin
      fail("FENCE under continuous writes of its scope never completed");
    end
    wait_idle(1000, "fence under writes");
  endtask

  // A FENCE is not held off by FLUSH commands of its scope
  // that arrive after it. One owned line keeps every walk busy with a
  // recall.
  task automatic test_fence_under_flushes();
    l2_command fence;
    l2_command flush;
    longint issued;
    int bound;
    bound = 1200;
    own_line(line_at(0, 228, 'h38), 26);
    void'(l2_scoped(cpc_pkg::CMD_FLUSH, 26));
    fence = l2_scoped(cpc_pkg::CMD_FENCE, 26);
    issued = cycle;
    for (int i = 0; i < 16 && !(fence.record != null && fence.record.done); i++) begin
      own_line(line_at(i % 4, 229 + i, 'h38), 26);
      flush = l2_scoped(cpc_pkg::CMD_FLUSH, 26);
      step(60);
    end
    if (fence.record == null || !fence.record.done) begin
      wait_command(fence, bound, "FENCE behind later FLUSH commands of its scope");
    end
    if (fence.record != null && fence.record.done && fence.record.completed - issued > bound) begin
      fail($sformatf("FENCE took %0d cycles behind later FLUSH commands of its scope, the bound is %0d",
                     fence.record.completed - issued, bound));
    end
    wait_idle(3000, "fence under flushes");
  endtask

  // A FLUSH accepted after a FENCE of its scope recalls lines with the new
  // epoch, so the FENCE must not wait for those recalls. The recall of a
  // snooped line of the scope keeps the FENCE waiting until the FLUSH has
  // recalled three lines of a full set of bank 3, which are ways 0 to 2
  // because the walk takes the lowest owned way first. The L2 then answers
  // only the snoop's recall, and the FENCE must complete while the others are
  // held. The scope is one of 16 to 31, and the two rounds make sure that in
  // one of them the epochs of scopes s and s - 16 differ when the recalls are
  // taken (specification 8).
  localparam int FENCE_FLUSH_SCOPE = 29;

  task automatic test_fence_before_flush();
    for (int round = 0; round < 2; round++) begin
      string what;
      line_t lines [4];
      line_t snooped;
      l2_recall_beat snooped_beats [$];
      host_snoop snoop;
      l2_command fence;
      l2_command flush;
      longint start;
      int recalled;
      what = $sformatf("FENCE of scope %0d before a FLUSH, round %0d", FENCE_FLUSH_SCOPE, round);

      // Full set of owned lines in bank 3, and one more line of the scope
      foreach (lines[w]) begin
        lines[w] = line_at(3, 'h5c + round, 'h6c0 + w);
        own_line(lines[w], FENCE_FLUSH_SCOPE);
      end
      snooped = line_at(0, 'h5c + round, 'h6c8);
      own_line(snooped, FENCE_FLUSH_SCOPE);
      wait_idle(400, what);

      // Snoop recall held at the L2, then FENCE
      l2_recall_hold = 1;
      start = cycle;
      snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(snooped, 0), 0);
      wait_recall(snooped, start, 200, what);
      step(10);
      snooped_beats = l2_rcd_held;
      l2_rcd_held.delete();
      fence = l2_scoped(cpc_pkg::CMD_FENCE, FENCE_FLUSH_SCOPE);
      step(20);
      if (completed(fence)) begin
        fail($sformatf("%s: FENCE complete before the recall of a snooped line of its scope", what));
      end

      // FLUSH recalls held, snoop recall answered
      start = cycle;
      flush = l2_scoped(cpc_pkg::CMD_FLUSH, FENCE_FLUSH_SCOPE);
      recalled = 0;
      while (recalled < 3 && cycle - start < 700) begin
        step(1);
        recalled = 0;
        foreach (lines[w]) begin
          recalled += recalled_since(lines[w], start);
        end
      end
      if (recalled < 3) begin
        fail($sformatf("%s: %0d lines of the set recalled by the FLUSH, 3 expected", what, recalled));
      end
      step(10);
      foreach (snooped_beats[i]) begin
        l2_rcd_queue.push_back(snooped_beats[i]);
      end
      wait_snoop(snoop, 200, what);

      // FENCE completes with the FLUSH recalls still held
      start = cycle;
      while (!completed(fence) && cycle - start < 100) begin
        step(1);
      end
      if (!completed(fence)) begin
        fail($sformatf("%s: FENCE waits for the recalls of a later FLUSH", what));
      end
      l2_recall_hold = 0;
      wait_command(flush, 600, what);
      wait_command(fence, 600, what);
      wait_idle(600, what);
    end
  endtask

  // ---------------------------------------------------------------------------
  // Limits
  // ---------------------------------------------------------------------------

  // Ten snoops to owned lines with the L2 holding its recall answers: eight
  // take recall entries, the lookup holds one, and host_snp_ready falls.
  task automatic test_recall_entries_full();
    host_snoop snoops[$];
    int delivered;
    for (int i = 0; i < 10; i++) begin
      own_line(line_at(i % 4, 230 + i, 'h39), 9);
    end
    l2_recall_hold = 1;
    for (int i = 0; i < 10; i++) begin
      snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(i % 4, 230 + i, 'h39), 0), 0));
    end
    step(80);
    delivered = 0;
    foreach (snoops[i]) begin
      if (snoops[i].delivered > 0) begin
        delivered++;
      end
      if (snoops[i].answer_seen) begin
        fail("snoop of a held recall answered original the L2 answered");
      end
    end
    if (delivered > 9) begin
      fail($sformatf("%0d snoops taken with every recall entry busy, at most 9 may be", delivered));
    end
    if (host_snp_ready_low < cycle - 2) begin
      fail("host_snp_ready stayed high with every recall entry in use");
    end
    l2_recall_hold = 0;
    foreach (snoops[i]) begin
      wait_snoop(snoops[i], 400, "snoops after recall entries freed");
    end
    wait_idle(600, "recall entries full");
  endtask

  // The drain buffer keeps its last two slots for recall data, so a snoop
  // to a modified line is answered while writes fill the buffer.
  task automatic test_drain_full();
    line_t line;
    host_snoop snoop;
    int done_before;
    line = line_at(0, 240, 'h3a);
    own_line(line, 10);
    l2_store(sector_of(line, 1), next_pattern());
    host_latency = 300;
    done_before = l2_writes_done;
    for (int i = 0; i < 80; i++) begin
      void'(l2_write(sector_of(line_at(i % 4, 241 + (i / 8), 'h3a), (i / 4) % 2), next_pattern(), '1, 10));
    end
    step(150);
    if (ref_model.host_value(sector_of(line_at(0, 241, 'h3a), 0)) != initial_value(sector_of(line_at(0, 241, 'h3a), 0))) begin
      fail("bench: host latency too short to fill the drain buffer");
    end
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 1), 0);
    wait_snoop(snoop, 100, "a modified sector with the drain buffer full");
    expect_answer(snoop, cpc_pkg::SRSP_I_DATA, "drain buffer full");
    if (l2_writes_done - done_before > 62) begin
      fail($sformatf("%0d WRITEs completed while 62 drain slots are open to writes", l2_writes_done - done_before));
    end
    host_latency = HOST_ROUND_TRIP;
    wait_idle(2000, "drain buffer full");
  endtask

  // Mixed traffic with L2 credits withheld in each direction in turn. Each
  // hold lasts until the converter has spent every credit it held.
  task automatic test_credits_withheld();
    host_snoop snoop;
    for (int i = 0; i < 9; i++) begin
      own_line(line_at(i % 4, 250 + i, 'h3b), 11);
    end
    for (int i = 0; i < 700; i++) begin
      if (l2_cmd_queue.size() < 2 && i < 620) begin
        if (i % 3 == 0) begin
          void'(l2_read(line_at(i % 4, (i / 4) % 256, 'h3c), 0));
        end else begin
          void'(l2_write(sector_of(line_at(i % 4, (i / 4) % 256, 'h3d), i % 2), next_pattern(), '1, 11));
        end
      end
      case (i)
        20:  l2_fill_withhold = 1;
        250: begin
          if (l2_fill_held != 0) begin
            fail($sformatf("converter holds %0d fill credits after 230 cycles of withheld returns", l2_fill_held));
          end
          l2_fill_withhold = 0;
        end
        260: l2_cpl_withhold = 1;
        340: l2_cpl_withhold = 0;
        360: l2_wd_withhold = 1;
        430: l2_wd_withhold = 0;
        default: begin
        end
      endcase
      step(1);
    end
    wait_idle(1000, "credits withheld");

    // Eight recalls spend every recall credit, so the ninth snoop to an owned
    // line must wait for a credit.
    l2_rcl_withhold = 1;
    for (int i = 0; i < 8; i++) begin
      snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(i % 4, 250 + i, 'h3b), 0), 0);
      wait_snoop(snoop, 200, "an owned sector while recall credits are withheld");
    end
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(0, 258, 'h3b), 0), 0);
    step(60);
    if (snoop.answer_seen) begin
      fail("snoop of an owned line answered although its RECALL had no credit");
    end
    l2_rcl_withhold = 0;
    wait_snoop(snoop, 200, "an owned sector after recall credits returned");
    wait_idle(600, "recall credits withheld");
  endtask

  // Full writes handed to recalls that wait for a recall credit (section 7.2,
  // rows 5 and 6). Each WRITE_DONE reaches the L2 before its RECALL, so the
  // L2 answers ACK for the handed sector. A snoop of each handed sector is
  // held. A further write to three of them releases the handed data to that
  // snoop, and the fourth snoop takes the handed data when the L2 answers.
  // Each round hands the other sector, on lines of its own.
  task automatic write_into_waiting_recall(int round, int snoop_offset);
    line_t lines[4];
    line_t leader;
    host_snoop held[4];
    host_snoop leader_snoops[2];
    host_snoop handed_snoops[4];
    l2_command command;
    data_t handed[4];
    data_t later[4];
    l2_command releases[$];
    int unreleased;
    sector_t parked[$];
    int kept;
    int tag;
    kept = round % 2;
    unreleased = kept == 0 ? 3 : 0;
    tag = 'h6e + round;
    for (int i = 0; i < 8; i++) begin
      own_line(line_at(i % 4, 60 + i, tag), 12);
    end
    foreach (lines[k]) begin
      lines[k] = line_at(k % 4, 70 + k, tag);
      own_line(lines[k], 12);
    end
    leader = line_at(0, 74, tag);
    own_line(leader, 12);

    // Eight recalls spend the recall credits. The second sector of each line
    // is modified, so it leaves as WB, and it is snooped while that WB waits
    // for its CMP. That snoop is timed to meet the next line's recall
    // answers, at an offset that changes from line to line.
    l2_rcl_withhold = 1;
    host_cmp_delay = 60;
    for (int i = 0; i < 8; i++) begin
      host_snoop second;
      l2_store(sector_of(line_at(i % 4, 60 + i, tag), 1), next_pattern());
      held[0] = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(i % 4, 60 + i, tag), 0), 0);
      if (i > 0) begin
        second = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at((i - 1) % 4, 59 + i, tag), 1),
                                 6 + (i + round) % 3);
      end
      wait_snoop(held[0], 200, "an owned sector while recall credits run out");
      if (i > 0) begin
        wait_snoop(second, 200, "a modified sector of a recalled line");
      end
    end
    host_cmp_delay = 0;
    step(host_latency);

    foreach (lines[k]) begin
      held[k] = host_snoop_send(cpc_pkg::SNP_INV, sector_of(lines[k], 1 - kept), 0);
    end
    leader_snoops[0] = host_snoop_send(cpc_pkg::SNP_INV, sector_of(leader, 1 - kept), 0);

    // Writes whose GO_WR is held keep the lowest drain slots, a different
    // number in each round, so the handed data lands in a slot that no
    // earlier recall answer of the same entry used.
    for (int i = 0; i < 1 + 3 * round; i++) begin
      parked.push_back(sector_of(line_at(i % 4, 75 + i / 4, tag), i % 2));
      host_go_hold[parked[i]] = 1;
      void'(l2_write(parked[i], next_pattern(), '1, 12));
    end
    step(40);

    // The snoop of each handed sector is timed so that its lookup decides
    // in the cycle in which the next line's write is handed over. A clean
    // line of its own takes that place for the first write.
    foreach (lines[k]) begin
      handed[k] = next_pattern();
      command = l2_write(sector_of(lines[k], kept), handed[k], '1, 12);
      if (k > 0) begin
        handed_snoops[k - 1] = host_snoop_send(cpc_pkg::SNP_INV, sector_of(lines[k - 1], kept), snoop_offset);
      end else begin
        leader_snoops[1] = host_snoop_send(cpc_pkg::SNP_INV, sector_of(leader, kept), snoop_offset);
      end
      wait_command(command, 200, "WRITE_BACK into a recall that waits for its credit");
    end
    handed_snoops[3] = host_snoop_send(cpc_pkg::SNP_INV, sector_of(lines[3], kept), 0);
    if (l2_recall_seen.exists(leader)) begin
      fail("RECALL sent without a recall credit");
    end
    foreach (lines[k]) begin
      if (l2_recall_seen.exists(lines[k])) begin
        fail("RECALL sent without a recall credit");
      end
    end
    step(20);
    foreach (handed_snoops[k]) begin
      if (handed_snoops[k].answer_seen) begin
        fail("snoop of a sector handed to a waiting recall answered before the recall");
      end
    end

    // A further write to a handed sector releases the handed data to its
    // held snoop. One line in each round keeps its data until the L2 answers.
    foreach (later[k]) begin
      if (k == unreleased) begin
        continue;
      end
      later[k] = next_pattern();
      releases.push_back(l2_write(sector_of(lines[k], kept), later[k], '1, 12));
      wait_snoop(handed_snoops[k], 200, "a handed sector released by a further write");
      expect_answer(handed_snoops[k], cpc_pkg::SRSP_I_DATA, "handed sector released under a held snoop");
    end

    l2_rcl_withhold = 0;
    foreach (parked[i]) begin
      host_go_release(parked[i]);
    end
    foreach (lines[k]) begin
      wait_snoop(held[k], 200, "the other sector of a line with handed data");
      expect_answer(held[k], cpc_pkg::SRSP_I, "clean sector of a recall answered ACK");
    end
    foreach (leader_snoops[i]) begin
      wait_snoop(leader_snoops[i], 200, "a clean line under a recall");
      expect_answer(leader_snoops[i], cpc_pkg::SRSP_I, "clean line of a recall answered ACK");
    end
    wait_snoop(handed_snoops[unreleased], 200, "a handed sector under a recall answered ACK");
    expect_answer(handed_snoops[unreleased], cpc_pkg::SRSP_I_DATA, "handed sector under a recall answered ACK");
    foreach (releases[i]) begin
      wait_command(releases[i], 300, "write after a hand-over");
    end
    wait_idle(600, "writes handed to waiting recalls");
    foreach (lines[k]) begin
      if (ref_model.host_value(sector_of(lines[k], kept)) !== (k == unreleased ? handed[k] : later[k])) begin
        fail($sformatf("data written to sector %s did not reach the host",
                       sector_text(sector_of(lines[k], kept))));
      end
    end
  endtask

  // A snoop sent one cycle after a write is looked up in the cycle in which
  // that write is handed over.
  task automatic test_write_into_waiting_recall();
    for (int round = 0; round < 8; round++) begin
      write_into_waiting_recall(round, 1);
    end
  endtask

  // READs whose sector 1 is answered 40 cycles before sector 0, with the
  // request table full and further READs waiting for an entry (section 7.2,
  // row 17). A line keeps its entry, and so both host IDs of that entry,
  // until its second sector has arrived. The home's ID check catches an
  // entry given to a new command early.
  task automatic test_read_split_answers();
    l2_command reads[$];
    host_latency = 150;
    for (int i = 0; i < TABLE_DEPTH + 16; i++) begin
      line_t line;
      line = line_at(i % 4, 90 + i / 4, 'h7e);
      host_read_delay[sector_of(line, 0)] = 40;
      reads.push_back(l2_read(line, 0));
    end
    foreach (reads[i]) begin
      wait_command(reads[i], 1500, "READ answered sector 1 first");
    end
    host_latency = HOST_ROUND_TRIP;
    wait_idle(600, "READs answered sector 1 first");
  endtask

  // A full WRITE_BACK of an owned sector and a snoop of that sector, with
  // the snoop transferred 1 to 8 cycles after the command and 24 entries
  // held by slow READs (section 6.1). A WB is not started while a snoop of
  // its sector is in the lookup, so the answer never reaches the pins ahead
  // of a WB that the snoop found unsent. The home checks that order.
  task automatic test_snoop_against_write_back();
    l2_command reads[$];
    line_t lines[10];
    foreach (lines[d]) begin
      lines[d] = line_at(d % 4, 110 + d / 4, 'h7f);
      own_line(lines[d], 13);
    end
    for (int i = 0; i < 24; i++) begin
      line_t line;
      line = line_at(i % 4, 113 + i / 4, 'h7f);
      host_read_delay[sector_of(line, 0)] = 600;
      host_read_delay[sector_of(line, 1)] = 600;
      reads.push_back(l2_read(line, 0));
    end
    step(60);
    foreach (lines[d]) begin
      l2_command command;
      host_snoop snoop;
      command = l2_write(sector_of(lines[d], 0), next_pattern(), '1, 13);
      wait_sent(command, 50, "WRITE_BACK met by a snoop");
      snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(lines[d], 0), d);
      wait_snoop(snoop, 200, "a sector whose WRITE_BACK is in progress");
      wait_command(command, 200, "WRITE_BACK met by a snoop");
      step(host_latency + 10);
    end
    foreach (reads[i]) begin
      wait_command(reads[i], 1000, "slow READ");
    end
    wait_idle(600, "snoops against write-backs");
  endtask

  // The same race on every request entry. Each round a full WRITE_BACK of
  // an owned sector takes the lowest free entry, and a snoop of that sector
  // is transferred 1 to 4 cycles after the command. Between rounds one more
  // READ, whose data the home holds back, keeps the entry of the round
  // taken. At 2 cycles the snoop is compared in stage 1 of the lookup in the
  // cycle that the entry is taken, so only the stage 3 lock keeps the WB
  // from being started in the decision cycle. Every snoop is answered
  // RSP_I_DATA, and a WB of its sector may reach the pins no later than
  // the answer. The entries named by the WBs that were sent are printed.
  localparam int ENTRY_SNOOP_OFFSETS = 4;

  task automatic test_snoop_write_back_entries();
    l2_command reads[$];
    line_t lines[$];
    sector_t sectors[$];
    bit met[TABLE_DEPTH];
    string entries;
    int next;
    for (int i = 0; i < TABLE_DEPTH * ENTRY_SNOOP_OFFSETS / 2; i++) begin
      lines.push_back(line_at(i % 4, 20 + i / 4, 'h6c));
      sectors.push_back(sector_of(lines[i], 0));
      sectors.push_back(sector_of(lines[i], 1));
    end
    own_lines(lines, 14);
    wait_idle(600, "lines owned for snoops against each entry");
    host_rxd_hold = 1;

    next = 0;
    for (int entry = 0; entry < TABLE_DEPTH; entry++) begin
      line_t line;
      sector_t read_sector;
      int read_entry;
      longint start;
      for (int offset = 1; offset <= ENTRY_SNOOP_OFFSETS; offset++) begin
        sector_t sector;
        l2_command command;
        host_snoop snoop;
        longint wb_at;
        sector = sectors[next++];
        command = l2_write(sector, next_pattern(), '1, 14);
        command.due = cycle + 4;
        snoop = host_snoop_send(cpc_pkg::SNP_INV, sector, 4 + offset);
        wait_snoop(snoop, 100, "a sector whose WRITE_BACK takes a new entry");
        wait_command(command, 200, "WRITE_BACK met by a snoop");
        step(host_latency + 10);
        if (command.op != cpc_pkg::CMD_WRITE_BACK) begin
          fail($sformatf("bench: write of owned sector %s left as op %0d", sector_text(sector), command.op));
        end
        if (snoop.delivered - command.record.issued - 1 != offset) begin
          fail($sformatf("bench: snoop of %s transferred at %0d, its WRITE_BACK at %0d, %0d cycles apart were planned",
                         sector_text(sector), snoop.delivered, command.record.issued + 1, offset));
        end
        if (snoop.answer != cpc_pkg::SRSP_I_DATA) begin
          fail($sformatf("interface 6.1, rows 1 and 2: snoop of %s %0d cycles after its WRITE_BACK answered %0d, %s",
                         sector_text(sector), offset, snoop.answer, "RSP_I_DATA expected"));
        end
        wb_at = host_seen_at("WB", sector);
        if (wb_at > snoop.answered) begin
          fail({$sformatf("interface 6.1: WB of %s on the pins %0d cycles after its snoop was answered, ",
                          sector_text(sector), wb_at - snoop.answered),
                $sformatf("started in the lookup of a snoop %0d cycles after its WRITE_BACK on request entry %0d",
                          offset, entry)});
        end
        if (wb_at >= 0) begin
          if (host_writeback_entry[sector] != entry) begin
            fail($sformatf("bench: WB of %s from request entry %0d, entry %0d was planned", sector_text(sector),
                           host_writeback_entry[sector], entry));
          end
          met[entry] = 1;
        end
      end
      if (entry == TABLE_DEPTH - 1) begin
        break;
      end

      // The next READ holds this entry
      line = line_at(entry % 4, 60 + entry / 4, 'h6c);
      read_sector = sector_of(line, 0);
      reads.push_back(l2_read(line, 0));
      start = cycle;
      while (host_seen("RD_SHR", read_sector) == 0 && cycle - start < 100) begin
        step(1);
      end
      read_entry = -1;
      foreach (host_ids[id]) begin
        if (host_ids[id].sector == read_sector) begin
          read_entry = id[6:1];
        end
      end
      if (read_entry != entry) begin
        fail($sformatf("bench: held READ of %s on request entry %0d, entry %0d was planned", sector_text(read_sector),
                       read_entry, entry));
        return;
      end
    end
    entries = "";
    foreach (met[entry]) begin
      if (met[entry]) begin
        entries = {entries, $sformatf(" %0d", entry)};
      end
    end
    $display("snoop against write-back: WB sent from request entries%s", entries);

    host_rxd_hold = 0;
    foreach (reads[i]) begin
      wait_command(reads[i], 1000, "READ held behind the write-backs");
    end
    wait_idle(600, "snoops against write-backs on each entry");
  endtask

  // Snoops of the second sectors of four recalled lines, one lookup a cycle,
  // while the L2's DATA answers of those recalls arrive (section 6.1, rows 2
  // and 4). Each round shifts the snoops by one cycle against the answers.
  // Every snoop is answered RSP_I_DATA with the data that the L2 holds.
  task automatic snoop_during_answers(int round);
    line_t lines[4];
    host_snoop snoops[8];
    data_t stored[8];
    foreach (lines[k]) begin
      lines[k] = line_at(k, 80 + round, 'h7d);
      own_line(lines[k], 12);
      for (int sector_bit = 0; sector_bit < 2; sector_bit++) begin
        stored[2 * k + sector_bit] = next_pattern();
        l2_store(sector_of(lines[k], sector_bit), stored[2 * k + sector_bit]);
      end
    end
    l2_recall_hold = 1;
    foreach (lines[k]) begin
      snoops[2 * k] = host_snoop_send(cpc_pkg::SNP_INV, sector_of(lines[k], 0), 0);
    end
    for (int i = 0; i < 100 && l2_rcd_held.size() < 8; i++) begin
      step(1);
    end
    if (l2_rcd_held.size() < 8) begin
      fail("four snoops of owned lines sent fewer than four RECALLs");
    end
    l2_recall_hold = 0;
    step(round);
    foreach (lines[k]) begin
      snoops[2 * k + 1] = host_snoop_send(cpc_pkg::SNP_INV, sector_of(lines[k], 1), k);
    end
    foreach (snoops[i]) begin
      wait_snoop(snoops[i], 200, "a sector whose recall answer is in flight");
      expect_answer(snoops[i], cpc_pkg::SRSP_I_DATA, "snoop during recall answers");
    end
    wait_idle(400, "snoops during recall answers");
    foreach (stored[i]) begin
      if (ref_model.host_value(sector_of(lines[i / 2], i % 2)) !== stored[i]) begin
        fail($sformatf("recall data of sector %s did not reach the host",
                       sector_text(sector_of(lines[i / 2], i % 2))));
      end
    end
  endtask

  task automatic test_snoop_during_answers();
    for (int round = 0; round < 10; round++) begin
      snoop_during_answers(round);
    end
  endtask

  // Traffic with host_req, host_txd and host_srsp held not-ready in turn
  task automatic test_host_not_ready();
    host_snoop snoops[$];
    for (int i = 0; i < 500; i++) begin
      if (l2_cmd_queue.size() < 2 && i < 420) begin
        if (i % 3 == 0) begin
          void'(l2_read(line_at(i % 4, (i / 4) % 256, 'h3e), 0));
        end else begin
          void'(l2_write(sector_of(line_at(i % 4, (i / 4) % 256, 'h3f), i % 2), next_pattern(), '1, 12));
        end
      end
      case (i)
        40:  host_req_hold = 2'b01;
        100: host_req_hold = 2'b10;
        160: host_req_hold = 2'b00;
        180: host_txd_hold = 1;
        260: host_txd_hold = 0;
        280: begin
          host_srsp_hold = 1;
          for (int j = 0; j < 3; j++) begin
            snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(j, 60, 'h40), 0), j));
          end
        end
        340: host_srsp_hold = 0;
        default: begin
        end
      endcase
      step(1);
    end
    foreach (snoops[i]) begin
      wait_snoop(snoops[i], 100, "snoops behind host_srsp not-ready");
    end
    wait_idle(1000, "host not ready");
  endtask

  // A second FLUSH of a scope waits for the first without holding later
  // commands. A WRITE_BACK of the line that the first one recalls, sent
  // behind it, meets the recall and must still complete.
  task automatic test_flush_behind_flush();
    line_t line;
    l2_command first;
    l2_command second;
    l2_command write;
    line = line_at(2, 245, 'h3e);
    own_line(line, 17);
    l2_store(sector_of(line, 1), next_pattern());
    first = l2_scoped(cpc_pkg::CMD_FLUSH, 17);
    second = l2_scoped(cpc_pkg::CMD_FLUSH, 17);
    write = l2_write(sector_of(line, 0), next_pattern(), '1, 17);
    wait_command(first, 1500, "FLUSH with a WRITE_BACK of its line behind a second FLUSH");
    wait_command(second, 1500, "second FLUSH of one scope");
    wait_command(write, 300, "WRITE_BACK behind a second FLUSH");
    wait_idle(600, "FLUSH behind FLUSH");
  endtask

  // More than 16 FENCE and FLUSH commands of one scope wait behind a walk
  // whose recall answer the L2 holds back. The converter holds 16 of them and
  // the rest hold every later command, so a READ sent behind them gets no
  // fill until the answer comes. Then everything completes, each scope's
  // FENCE_DONE in order.
  task automatic test_many_held_commands();
    line_t line;
    line_t other;
    l2_command read;
    l2_command commands[$];
    longint start;
    line = line_at(1, 246, 'h3e);
    other = line_at(2, 246, 'h3e);
    own_line(line, 3);
    l2_store(sector_of(line, 0), next_pattern());
    l2_recall_hold = 1;
    start = cycle;
    commands.push_back(l2_scoped(cpc_pkg::CMD_FLUSH, 3));
    for (int i = 0; i < 20; i++) begin
      commands.push_back(l2_scoped(i % 5 == 4 ? cpc_pkg::CMD_FLUSH : cpc_pkg::CMD_FENCE, 3));
    end
    read = l2_read(other, 0);
    wait_recall(line, start, 800, "FLUSH ahead of 20 held commands");
    step(40);
    if (l2_fill_seen_at.exists(sector_of(other, 0)) || l2_fill_seen_at.exists(sector_of(other, 1))) begin
      fail("a READ behind more than 16 held FLUSH and FENCE commands was served while they wait");
    end
    l2_recall_hold = 0;
    foreach (commands[i]) begin
      wait_command(commands[i], 2000, "FLUSH and FENCE commands beyond the 16 held");
    end
    wait_command(read, 400, "READ behind the held commands");
    wait_idle(600, "many held commands");
  endtask

  // ---------------------------------------------------------------------------
  // Walk time with commands waiting behind it
  // ---------------------------------------------------------------------------

  // A walk alone keeps to two passes of about 260 cycles (interface 5.4,
  // specification 8). The pass time is set by the bank walkers, so commands
  // waiting behind a walk may lengthen it by a quarter pass at most.
  localparam int WALK_PASS_CYCLES = 260;
  localparam int WALK_ALONE_LIMIT = 2 * WALK_PASS_CYCLES;
  localparam int WALK_WAITING_ALLOWANCE = WALK_PASS_CYCLES / 4;
  localparam int SLOW_READ_CYCLES = 700;

  function automatic int owned_lines_of_scope(int scope);
    int count;
    count = 0;
    foreach (ref_model.line_scope[line]) begin
      if (ref_model.line_scope[line] == scope && (ref_model.home_view({line, 1'b0}) == GRANT_OWNED
                                                  || ref_model.home_view({line, 1'b1}) == GRANT_OWNED)) begin
        count++;
      end
    end
    return count;
  endfunction

  // Cycles from the transfer on l2_cmd to the completion on l2_cpl, or -1
  function automatic longint walk_cycles(l2_command command);
    if (command.record == null || !command.record.done) begin
      return -1;
    end
    return command.record.completed - command.record.issued - 1;
  endfunction

  task automatic walk_alone(int op, int scope, string what, output longint cycles);
    l2_command command;
    command = l2_scoped(op, scope);
    wait_command(command, 1500, what);
    cycles = walk_cycles(command);
    if (cycles > WALK_ALONE_LIMIT) begin
      fail($sformatf("%s: completion %0d cycles after the command, the limit is %0d", what, cycles,
                     WALK_ALONE_LIMIT));
    end
    wait_idle(400, what);
  endtask

  task automatic expect_walk_time(l2_command command, longint alone, string what);
    longint cycles;
    cycles = walk_cycles(command);
    if (cycles < 0) begin
      fail($sformatf("%s: the walk has not completed", what));
    end else if (cycles > alone + WALK_WAITING_ALLOWANCE) begin
      fail($sformatf("%s: completion %0d cycles after the command, %0d alone, the limit is %0d", what, cycles,
                     alone, alone + WALK_WAITING_ALLOWANCE));
    end else begin
      $display("%s: completion %0d cycles after the command, %0d alone", what, cycles, alone);
    end
  endtask

  // INVAL of an empty scope, and READs of three lines of bank 1 in the next
  // three cycles. The READs wait until the walk has read every set, and
  // their replays must not keep the bank from its walker, so the walk may
  // take at most a quarter pass longer than the same INVAL alone.
  task automatic test_inval_with_reads_behind();
    string what;
    line_t lines[3];
    l2_command inval;
    l2_command reads[3];
    longint alone;
    what = "INVAL of empty scope 21 with three READs of bank 1 behind it";
    lines = '{line_at(1, 'h67, 'h238f), line_at(1, 'h68, 'h2390), line_at(1, 'h69, 'h2391)};
    wait_idle(600, what);
    if (owned_lines_of_scope(21) != 0) begin
      fail($sformatf("%s: bench: scope 21 holds %0d owned lines", what, owned_lines_of_scope(21)));
    end
    walk_alone(cpc_pkg::CMD_INVAL, 21, "INVAL of empty scope 21 alone", alone);

    inval = l2_scoped(cpc_pkg::CMD_INVAL, 21);
    foreach (lines[k]) begin
      reads[k] = l2_read(lines[k], 0);
    end
    wait_command(inval, 1500, what);
    expect_walk_time(inval, alone, what);

    foreach (reads[k]) begin
      wait_command(reads[k], 200, what);
    end
    wait_idle(400, what);
  endtask

  // FLUSH of empty scope 10, then a READ that the home answers 700 cycles
  // later and a FLUSH of empty scope 11 that waits for that READ's request
  // entry (interface 5.4). Its address field is unused and selects bank 1,
  // as do the three READs right behind it. The walk of scope 10 may take at
  // most a quarter pass longer than the same FLUSH alone, and everything
  // must complete.
  task automatic test_flush_with_flush_waiting();
    string what;
    line_t slow;
    line_t lines[3];
    l2_command first;
    l2_command second;
    l2_command slow_read;
    l2_command reads[3];
    longint start;
    longint alone;
    what = "FLUSH of empty scope 10 with a FLUSH of scope 11 waiting behind a slow READ";
    slow = line_at(2, 'h1f, 'h26ad);
    lines = '{line_at(1, 'h3f, 'h26e1), line_at(1, 'h40, 'h26e2), line_at(1, 'h41, 'h26e3)};
    wait_idle(600, what);
    if (owned_lines_of_scope(10) != 0 || owned_lines_of_scope(11) != 0) begin
      fail($sformatf("%s: bench: scopes 10 and 11 hold %0d and %0d owned lines", what, owned_lines_of_scope(10),
                     owned_lines_of_scope(11)));
    end
    walk_alone(cpc_pkg::CMD_FLUSH, 10, "FLUSH of empty scope 10 alone", alone);

    // Commands at cycles 0, 30, 40 and 41 to 43. A command due at cycle d
    // is on l2_cmd at d, and the first can leave two cycles from now.
    host_read_delay[sector_of(slow, 0)] = SLOW_READ_CYCLES - host_latency;
    host_read_delay[sector_of(slow, 1)] = SLOW_READ_CYCLES - host_latency;
    start = cycle + 2;
    first = l2_scoped(cpc_pkg::CMD_FLUSH, 10);
    slow_read = l2_read(slow, 0);
    slow_read.due = start + 30;
    second = l2_command_new(cpc_pkg::CMD_FLUSH, sector_of(line_at(1, 'hef, 'hb1c05), 1), 11);
    second.due = start + 40;
    l2_cmd_queue.push_back(second);
    foreach (lines[k]) begin
      reads[k] = l2_read(lines[k], 0);
      reads[k].due = start + 41 + k;
    end
    wait_command(first, 1500, what);
    expect_walk_time(first, alone, what);

    wait_command(slow_read, SLOW_READ_CYCLES + 200, what);
    wait_command(second, 1500, what);
    foreach (reads[k]) begin
      wait_command(reads[k], 200, what);
    end
    wait_idle(400, what);
  endtask

  // FLUSH of empty scope 31 at cycle 39 while snoops of bank 1 sectors that
  // the converter does not hold wait for host_srsp_ready, which is low from
  // cycle 0. The snoops are transferred at cycles 0 to 7, SNP_INV and
  // SNP_SHR in turn, and each is answered RSP_I (interface 6.1, row 6).
  // Answers that cannot leave must not keep bank 1 from its walker.
  localparam int SNOOP_WAIT_FLUSH_AT = 39;

  task automatic flush_with_snoops_waiting(int count, longint alone);
    string what;
    sector_t sectors[8];
    host_snoop snoops[$];
    l2_command flush;
    longint start;
    what = $sformatf("FLUSH of empty scope 31 with %0d snoops of bank 1 waiting for host_srsp_ready", count);
    sectors = '{34'h0012320e2, 34'h0012328eb, 34'h0012330f2, 34'h0012338fb,
                34'h001234102, 34'h00123490b, 34'h001235112, 34'h00123591b};
    wait_idle(600, what);
    for (int k = 0; k < count; k++) begin
      if (ref_model.home_view(sectors[k]) == GRANT_OWNED) begin
        fail($sformatf("%s: bench: sector %s is owned", what, sector_text(sectors[k])));
      end
    end
    host_srsp_hold = 1;
    step(2);

    start = cycle + 2;
    for (int k = 0; k < count; k++) begin
      snoops.push_back(host_snoop_send(k % 2 ? cpc_pkg::SNP_SHR : cpc_pkg::SNP_INV, sectors[k], 2 + k));
    end
    flush = l2_scoped(cpc_pkg::CMD_FLUSH, 31);
    flush.due = start + SNOOP_WAIT_FLUSH_AT;
    wait_command(flush, 1500, what);
    expect_walk_time(flush, alone, what);
    if (snoops[0].delivered != start || flush.record.issued + 1 != start + SNOOP_WAIT_FLUSH_AT) begin
      fail($sformatf("%s: bench: first snoop at %0d and FLUSH at %0d, planned at 0 and %0d", what,
                     snoops[0].delivered - start, flush.record.issued + 1 - start, SNOOP_WAIT_FLUSH_AT));
    end

    host_srsp_hold = 0;
    foreach (snoops[k]) begin
      wait_snoop(snoops[k], 200, what);
      expect_answer(snoops[k], cpc_pkg::SRSP_I, what);
    end
    wait_idle(400, what);
    expect_idle_status(what);
  endtask

  task automatic test_flush_with_snoops_waiting();
    longint alone;
    wait_idle(600, "FLUSH of empty scope 31");
    if (owned_lines_of_scope(31) != 0) begin
      fail($sformatf("FLUSH of empty scope 31: bench: scope 31 holds %0d owned lines", owned_lines_of_scope(31)));
    end
    walk_alone(cpc_pkg::CMD_FLUSH, 31, "FLUSH of empty scope 31 alone", alone);
    flush_with_snoops_waiting(8, alone);
    flush_with_snoops_waiting(3, alone);
  endtask

  // Snoops of modified sectors with host_srsp_ready held low. The home
  // fails the run on a SNP_DATA transferred before its RSP_I_DATA
  // (interface 6.1). The second snoop follows the first by one cycle, so
  // that its answer waits behind the first in the host port.
  task automatic test_snoop_data_behind_answer();
    line_t lines[2];
    host_snoop snoops[2];
    data_t stored[2];
    string what;
    what = "snoop data with host_srsp_ready low";
    lines[0] = line_at(1, 'h21, 'h141e);
    lines[1] = line_at(2, 'h21, 'h141e);
    foreach (lines[k]) begin
      own_line(lines[k], 12);
      stored[k] = next_pattern();
      l2_store(sector_of(lines[k], 0), stored[k]);
    end
    wait_idle(300, what);
    host_srsp_hold = 1;
    step(2);
    snoops[0] = host_snoop_send(cpc_pkg::SNP_INV, sector_of(lines[0], 0), 0);
    snoops[1] = host_snoop_send(cpc_pkg::SNP_INV, sector_of(lines[1], 0), 1);
    step(60);
    if (snoops[0].answer_seen || snoops[1].answer_seen) begin
      fail($sformatf("%s: bench: a snoop answered while host_srsp_ready is low", what));
    end
    host_srsp_hold = 0;
    foreach (snoops[k]) begin
      wait_snoop(snoops[k], 200, what);
      expect_answer(snoops[k], cpc_pkg::SRSP_I_DATA, what);
    end
    wait_idle(400, what);
    foreach (lines[k]) begin
      expect_host_value(sector_of(lines[k], 0), stored[k], what);
    end
  endtask

  // A READ, READ_OWN or full WRITE of a modified sector right after a snoop
  // has taken its data, while host_srsp_ready or host_txd_ready holds the
  // answer or its SNP_DATA in the host port. The snoop takes the data from a
  // RECALL answered with DATA, or with host_txd_ready low from a parked WB
  // (interface 6.1, row 1). The request waits until the answer and its
  // SNP_DATA have been transferred (interface 7.2, row 10), which the home
  // checks at every request, and the fill carries the snooped data.
  localparam int ANSWER_IN_PORT_CYCLES = 4;
  localparam int ANSWER_HOLD_CYCLES = 120;

  task automatic request_behind_snoop_answer(int round, bit parked, bit data_held, int op);
    line_t line;
    sector_t sector;
    data_t stored;
    data_t written;
    host_snoop snoop;
    l2_command write;
    l2_command request;
    longint start;
    string what;
    what = $sformatf("%s after a snoop %s with %s low", op == cpc_pkg::CMD_READ ? "READ"
                     : op == cpc_pkg::CMD_READ_OWN ? "READ_OWN" : "WRITE", parked ? "of a parked WB" : "recall",
                     data_held ? "host_txd_ready" : "host_srsp_ready");
    line = line_at(round % 4, 'h40 + round, 'h2b6);
    sector = sector_of(line, 0);
    own_line(line, 12);

    // Modified sector, recalled or parked. The WB commands of three more
    // lines fill host_txd and the converter's queue ahead of it, so that the
    // WB of the sector waits to be sent.
    stored = next_pattern();
    if (parked) begin
      line_t others[3];
      void'(l2_write(sector_of(line, 1), next_pattern(), '1, 12));
      foreach (others[k]) begin
        others[k] = line_at(k, 'h48 + round, 'h2b7);
        own_line(others[k], 12);
      end
      wait_idle(300, what);
      host_txd_hold = 1;
      foreach (others[k]) begin
        void'(l2_write(sector_of(others[k], 0), next_pattern(), '1, 12));
        void'(l2_write(sector_of(others[k], 1), next_pattern(), '1, 12));
      end
      write = l2_write(sector, stored, '1, 12);
      wait_command(write, 200, what);
    end else begin
      l2_store(sector, stored);
      wait_idle(300, what);
      host_txd_hold = data_held;
      host_srsp_hold = !data_held;
    end
    step(2);

    // Snoop, and the answer handed to the host port
    start = cycle;
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector, 0);
    if (parked) begin
      while (!snoop.answer_seen && cycle - start < 100) begin
        step(1);
      end
      step(1);
    end else begin
      wait_recall(line, start, 100, what);
      while (l2_rcd_queue.size() != 0 && cycle - start < 100) begin
        step(1);
      end
      step(ANSWER_IN_PORT_CYCLES);
    end

    // Request of the same line while the port holds the answer or its data
    if (op == cpc_pkg::CMD_WRITE) begin
      written = next_pattern();
      request = l2_write(sector, written, '1, 12);
    end else begin
      request = l2_read(line, op == cpc_pkg::CMD_READ_OWN, 12);
    end
    step(ANSWER_HOLD_CYCLES);
    if (data_held ? snoop.data_seen : snoop.answer_seen) begin
      fail($sformatf("%s: bench: the snoop was answered with its data while the port was held", what));
    end
    host_srsp_hold = 0;
    host_txd_hold = 0;

    wait_snoop(snoop, 200, what);
    expect_answer(snoop, cpc_pkg::SRSP_I_DATA, what);
    wait_command(request, 400, what);
    wait_idle(400, what);
    if (parked && host_seen("WB", sector) != 0) begin
      fail($sformatf("%s: bench: WB of sector %s transferred, so the snoop did not find it waiting", what,
                     sector_text(sector)));
    end
    expect_host_value(sector, op == cpc_pkg::CMD_WRITE ? written : stored, what);
  endtask

  task automatic test_request_behind_snoop_answer();
    int ops[3];
    int round;
    ops = '{cpc_pkg::CMD_READ, cpc_pkg::CMD_READ_OWN, cpc_pkg::CMD_WRITE};
    round = 0;
    for (int kind = 0; kind < 3; kind++) begin
      foreach (ops[k]) begin
        request_behind_snoop_answer(round, kind == 2, kind != 0, ops[k]);
        round++;
      end
    end
  endtask

  // A WRITE_BACK of a modified sector crosses the RECALL that a snoop of
  // that sector starts, and the L2 answers the RECALL with the same data
  // (interface 4.4, rule 5). The write's data becomes the recall data and
  // the L2's DATA is ignored (interface 7.2, row 5). Each round moves the
  // WRITE_BACK one cycle against the snoop, in both orders of the L2's two
  // answers, so that in some round the L2's DATA arrives in the cycle in
  // which the write's slot is handed over. Every drain slot must be free
  // at idle after each round.
  localparam int HANDOVER_EARLIEST = 1;
  localparam int HANDOVER_LATEST = 6;

  task automatic test_write_back_meets_recall_data();
    int round;
    round = 0;
    for (int high_first = 1; high_first >= 0; high_first--) begin
      for (int offset = HANDOVER_EARLIEST; offset <= HANDOVER_LATEST; offset++) begin
        line_t line;
        sector_t sector;
        data_t data;
        host_snoop snoop;
        l2_command write;
        string what;
        what = $sformatf("WRITE_BACK %0d cycles after the snoop, recall answered sector %0d first", offset,
                         high_first);
        line = high_first && offset == 4 ? line_at(1, 'h29, 'h7d5) : line_at(round % 4, 'h29 + round, 'h7d6);
        sector = sector_of(line, 0);
        own_line(line, 12);
        data = next_pattern();
        l2_store(sector, data);
        wait_idle(300, what);
        l2_recall_high_first = high_first;
        snoop = host_snoop_send(cpc_pkg::SNP_INV, sector, 0);
        step(offset);
        write = l2_write(sector, data, '1, 12);
        wait_snoop(snoop, 200, what);
        expect_answer(snoop, cpc_pkg::SRSP_I_DATA, what);
        wait_command(write, 300, what);
        wait_idle(400, what);
        l2_recall_high_first = 0;
        expect_host_value(sector, data, what);
        expect_idle_status(what);
        round++;
      end
    end
  endtask

  // Messages that the converter must log and drop or answer plainly
  task automatic test_unexpected_messages();
    line_t line;
    host_snoop snoop;
    l2_recall_beat beat;
    bit error;
    ahb_write(REG_IRQ_ENABLE, 32'h1, error);
    irq_enabled = 1;
    ahb_expect_read(REG_IRQ_ENABLE, 32'h1, '1, "IRQ_ENABLE");

    beat = new();
    beat.op = cpc_pkg::RCD_ACK;
    beat.id = 5;
    beat.sector_bit = 0;
    l2_rcd_queue.push_back(beat);
    step(40);
    expect_error_logged(cpc_pkg::ERR_RCD_UNEXPECTED, '0, "l2_rcd for no recall");

    line = line_at(1, 70, 'h41);
    own_line(line, 13);
    void'(l2_write(sector_of(line, 1), next_pattern(), '1, 13));
    wait_idle(300, "WRITE_BACK of an owned sector");
    l2_data_for_clean.push_back(line);
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 0), 0);
    wait_snoop(snoop, 200, "a line whose recall answer carries data not asked for");
    expect_answer(snoop, cpc_pkg::SRSP_I, "DATA not asked for");
    l2_data_for_clean.delete();
    wait_idle(300, "DATA not asked for");
    expect_error_logged(cpc_pkg::ERR_RCD_NOT_OWNED, sector_of(line, 1), "DATA not asked for");

    host_probe(0, cpc_pkg::RSP_CMP, 8'hfe);
    step(40);
    expect_error_logged(cpc_pkg::ERR_RSP_UNEXPECTED, '0, "CMP for no request");
    host_probe(0, 2'd2, 8'hfd);
    step(40);
    expect_error_logged(cpc_pkg::ERR_RSP_UNEXPECTED, '0, "unknown host_rsp op");
    host_probe(1, cpc_pkg::RXD_DATA_S, 8'hfc);
    step(40);
    expect_error_logged(cpc_pkg::ERR_RXD_UNEXPECTED, '0, "DATA_S for no request");

    snoop = host_snoop_send(2'd3, sector_of(line_at(2, 71, 'h41), 0), 0);
    wait_snoop(snoop, 40, "a snoop with an unknown op");
    expect_answer(snoop, cpc_pkg::SRSP_I, "unknown snoop op");
    expect_error_logged(cpc_pkg::ERR_SNP_OP, sector_of(line_at(2, 71, 'h41), 0), "unknown snoop op");

    host_shared_for_own = 1;
    own_line(line_at(3, 72, 'h41), 13);
    expect_error_logged(cpc_pkg::ERR_RXD_SHARED_OWN, sector_of(line_at(3, 72, 'h41), 0), "DATA_S for RD_OWN");
    wait_idle(300, "unexpected messages");
    expect_bench_counters();
  endtask

  // A host_rxd with an op that the interface does not define, carrying the
  // ID of a read whose own answer is still due, is logged as 0x07 and
  // dropped (interface 3.1 and 8). The READ is filled, and the partial WRITE
  // merged, with the real DATA_S or DATA_E that follows, which the model
  // checks in the fill and in the WB.
  task automatic test_undefined_read_data();
    line_t line;
    sector_t sector;
    l2_command command;
    int id;
    string what;

    // READ whose sector 1 is answered late
    what = "host_rxd op 2 with the ID of a RD_SHR";
    line = line_at(0, 'h28, 'h2260);
    sector = sector_of(line, 1);
    host_read_delay[sector] = 30;
    command = l2_read(line, 0);
    expect_seen("RD_SHR", sector, what);
    id = host_request_id(sector, cpc_pkg::REQ_RD_SHR);
    step(2);
    host_undefined_data(2'd2, 8'(id), next_pattern());
    wait_command(command, 300, what);
    wait_idle(300, what);
    expect_error_logged(cpc_pkg::ERR_RXD_UNEXPECTED, sector, what);

    // Partial WRITE whose DATA_E is late
    what = "host_rxd op 3 with the ID of the RD_OWN of a partial WRITE";
    sector = sector_of(line_at(1, 'h28, 'h2260), 0);
    host_read_delay[sector] = 30;
    command = l2_write(sector, next_pattern(), mask_bytes(8, 8), 13);
    expect_seen("RD_OWN", sector, what);
    id = host_request_id(sector, cpc_pkg::REQ_RD_OWN);
    step(2);
    host_undefined_data(2'd3, 8'(id), next_pattern());
    wait_command(command, 300, what);
    wait_idle(300, what);
    expect_error_logged(cpc_pkg::ERR_RXD_UNEXPECTED, sector, what);
  endtask

  // Two protocol errors, the second sent 0 to 6 cycles after the first, so
  // that some offset has both detected in one core cycle. Both must be
  // counted, one captured and OVERFLOW set (register map 9.2). The pairs are
  // an unknown snoop op (0x08) with a CMP for no request (0x06), both of the
  // host side, and the same snoop with an l2_rcd beat for no recall (0x04).
  // With CONTROL masking one code of the first pair, only the other is
  // captured and counted (interface 8).
  localparam int ERROR_PAIR_EARLIEST = 0;
  localparam int ERROR_PAIR_LATEST = 6;

  task automatic error_pair(bit from_l2, int offset, int masked, string what);
    host_snoop snoop;
    logic [7:0] other;
    logic [31:0] info;
    logic [31:0] count;
    int events;
    bit error;
    other = from_l2 ? cpc_pkg::ERR_RCD_UNEXPECTED : cpc_pkg::ERR_RSP_UNEXPECTED;
    ahb_write(REG_COMMAND, 32'h1, error);
    for (int i = ERROR_PAIR_EARLIEST; i <= ERROR_PAIR_LATEST; i++) begin
      if (i == 0) begin
        snoop = host_snoop_send(2'd2, sector_of(line_at(2, 'h70, 'h7e0), 0), 0);
      end
      if (i == offset && from_l2) begin
        l2_recall_beat beat;
        beat = new();
        beat.op = cpc_pkg::RCD_ACK;
        beat.id = 6;
        beat.sector_bit = 1;
        l2_rcd_queue.push_back(beat);
      end else if (i == offset) begin
        host_probe(0, cpc_pkg::RSP_CMP, 8'h7e);
      end
      step(1);
    end
    wait_snoop(snoop, 40, what);
    step(20);
    events = masked >= 0 ? 1 : 2;
    errors_logged += events;
    ahb_read(REG_ERROR_INFO, info, error);
    ahb_read(REG_ERRORS, count, error);
    if (count != 32'(errors_logged)) begin
      fail($sformatf("%s: ERRORS rose by %0d, expected %0d", what, count - (errors_logged - events), events));
      errors_logged = count;
    end
    if (!info[31]) begin
      fail($sformatf("%s: no error captured (ERROR_INFO %08h)", what, info));
    end else if (masked >= 0 && info[7:0] == masked) begin
      fail($sformatf("%s: masked error %02h captured", what, info[7:0]));
    end else if (info[7:0] != cpc_pkg::ERR_SNP_OP && info[7:0] != other) begin
      fail($sformatf("%s: error code %02h captured, expected %02h or %02h", what, info[7:0], cpc_pkg::ERR_SNP_OP,
                     other));
    end
    if (info[30] != (events == 2)) begin
      fail($sformatf("%s: ERROR_INFO.OVERFLOW is %0d after %0d counted errors", what, info[30], events));
    end
  endtask

  task automatic test_errors_in_one_cycle();
    bit error;
    for (int offset = ERROR_PAIR_EARLIEST; offset <= ERROR_PAIR_LATEST; offset++) begin
      error_pair(0, offset, -1, $sformatf("snoop op 2 and a CMP for no request %0d cycles apart", offset));
    end
    for (int offset = ERROR_PAIR_EARLIEST; offset <= ERROR_PAIR_LATEST; offset++) begin
      error_pair(1, offset, -1, $sformatf("snoop op 2 and an l2_rcd beat for no recall %0d cycles apart", offset));
    end
    for (int k = 0; k < 2; k++) begin
      logic [7:0] masked;
      masked = k == 0 ? cpc_pkg::ERR_RSP_UNEXPECTED : cpc_pkg::ERR_SNP_OP;
      core_write(REG_CONTROL, 32'h1 << masked, "CONTROL");
      for (int offset = ERROR_PAIR_EARLIEST; offset <= ERROR_PAIR_LATEST; offset++) begin
        error_pair(0, offset, masked, $sformatf("snoop op 2 and a CMP for no request %0d cycles apart, code %02h masked",
                                                offset, masked));
      end
    end
    core_write(REG_CONTROL, 32'h0, "CONTROL");
    ahb_write(REG_COMMAND, 32'h1, error);
    expect_bench_counters();
  endtask

  // Three to five protocol errors, one on each channel of a group, sent so
  // that all are detected in one core cycle. The unknown snoop op and the
  // partial WRITE to an owned sector take three cycles longer to detect than
  // the host_rxd DATA_S for no request (0x07), the CMP for no request and the
  // l2_rcd beat for no recall, so those three follow them by 2 to 4 cycles.
  // ERRORS must rise by the size of the group, one of its errors be
  // captured and OVERFLOW be set (register map 9.2).
  localparam int ERROR_GROUP_EARLIEST = 2;
  localparam int ERROR_GROUP_LATEST = 4;

  task automatic error_group(logic [4:0] group, int offset, int round, string what);
    logic [7:0] codes [5];
    bit known;
    host_snoop snoop;
    l2_command write;
    line_t line;
    logic [31:0] info;
    logic [31:0] count;
    int events;
    bit error;
    codes = '{cpc_pkg::ERR_PARTIAL_WRITE, cpc_pkg::ERR_RCD_UNEXPECTED, cpc_pkg::ERR_RSP_UNEXPECTED,
              cpc_pkg::ERR_RXD_UNEXPECTED, cpc_pkg::ERR_SNP_OP};
    events = $countones(group);

    // Owned line for the partial WRITE
    line = line_at(1, 'h34 + round, 'h5b1);
    if (group[0]) begin
      own_line(line, 13);
      wait_idle(300, what);
    end

    // Errors
    ahb_write(REG_COMMAND, 32'h1, error);
    // Wait two cycles after the clear, because in the first cycle after a
    // register access the snoop and the write can be taken a cycle late.
    step(2);
    for (int i = 0; i <= offset; i++) begin
      if (i == 0 && group[4]) begin
        snoop = host_snoop_send(2'd2, sector_of(line_at(2, 'h70, 'h7e0), 0), 0);
      end
      if (i == 0 && group[0]) begin
        write = l2_write(sector_of(line, 0), next_pattern(), mask_bytes(8, 8), 13);
      end
      if (i == offset && group[3]) begin
        host_probe(1, cpc_pkg::RXD_DATA_S, 8'h7d);
      end
      if (i == offset && group[2]) begin
        host_probe(0, cpc_pkg::RSP_CMP, 8'h7e);
      end
      if (i == offset && group[1]) begin
        l2_recall_beat beat;
        beat = new();
        beat.op = cpc_pkg::RCD_ACK;
        beat.id = 6;
        beat.sector_bit = 1;
        l2_rcd_queue.push_back(beat);
      end
      step(1);
    end
    if (group[4]) begin
      wait_snoop(snoop, 40, what);
    end
    if (group[0]) begin
      wait_command(write, 300, what);
    end
    step(20);

    // Count and capture
    errors_logged += events;
    ahb_read(REG_ERROR_INFO, info, error);
    ahb_read(REG_ERRORS, count, error);
    if (count != 32'(errors_logged)) begin
      fail($sformatf("%s: ERRORS rose by %0d, expected %0d", what, count - (errors_logged - events), events));
      errors_logged = count;
    end
    if (!info[31]) begin
      fail($sformatf("%s: no error captured (ERROR_INFO %08h)", what, info));
    end else begin
      known = 0;
      for (int source = 0; source < 5; source++) begin
        known |= group[source] && info[7:0] == codes[source];
      end
      if (!known) begin
        fail($sformatf("%s: error code %02h captured, not one of the group", what, info[7:0]));
      end
    end
    if (!info[30]) begin
      fail($sformatf("%s: ERROR_INFO.OVERFLOW is 0 after %0d errors", what, events));
    end
  endtask

  task automatic test_errors_in_groups();
    logic [4:0] groups [4];
    string names [5];
    int round;
    bit error;
    groups = '{5'b11100, 5'b10110, 5'b11110, 5'b11111};
    names = '{"a partial WRITE", "an l2_rcd beat", "a CMP", "a DATA_S", "snoop op 2"};
    round = 0;
    foreach (groups[g]) begin
      for (int offset = ERROR_GROUP_EARLIEST; offset <= ERROR_GROUP_LATEST; offset++) begin
        string what;
        what = "";
        for (int source = 4; source >= 0; source--) begin
          if (groups[g][source]) begin
            what = {what, what == "" ? "" : ", ", names[source]};
          end
        end
        error_group(groups[g], offset, round, $sformatf("%s, %0d cycles apart", what, offset));
        round++;
      end
    end
    ahb_write(REG_COMMAND, 32'h1, error);
    expect_bench_counters();
  endtask

  // Every core register with a known value, read with both domains long out
  // of reset and the bench idle. Each access must end with OKAY within the
  // slave's wait-state bound.
  task automatic test_core_registers();
    wait_idle(300, "core register reads");
    step(20);
    core_expect_read(REG_STATUS, {1'b0, 7'(DRAIN_SLOTS), 4'h0, 4'h0, 1'b0, 7'h0, 6'h0, 2'b11}, 32'h7f0f_7f03,
                     "STATUS when idle");
    core_expect_read(REG_ERROR_INFO, 32'h0, '1, "ERROR_INFO after ERROR_CLEAR");
    core_expect_read(REG_ERROR_ADDR, 32'h0, '1, "ERROR_ADDR after ERROR_CLEAR");
    core_expect_read(REG_COMMAND, 32'h0, '1, "COMMAND");
    core_expect_read(REG_TO_HOST_SECTORS, 32'(host_sectors_out), '1, "TO_HOST_SECTORS");
    core_expect_read(REG_TO_L2_SECTORS, 32'(l2_fills_in), '1, "TO_L2_SECTORS");
    core_expect_read(REG_SNOOPS, 32'(host_snoops_answered), '1, "SNOOPS");
    core_expect_read(REG_RECALLS, 32'(l2_recalls_in), '1, "RECALLS");
    core_expect_read(REG_FENCES, 32'(l2_fences_seen), '1, "FENCES");
    core_expect_read(REG_ERRORS, 32'(errors_logged), '1, "ERRORS");
    core_expect_read(REG_CONTROL, 32'h0, '1, "CONTROL at its reset value");
    core_write(REG_CONTROL, CONTROL_PATTERN, "CONTROL");
    core_expect_read(REG_CONTROL, CONTROL_PATTERN, '1, "CONTROL after a write");
    core_write(REG_CONTROL, 32'h0, "CONTROL");
    core_expect_read(REG_CONTROL, 32'h0, '1, "CONTROL after a write of zero");
  endtask

  // ---------------------------------------------------------------------------
  // Protocol model counterexamples
  // ---------------------------------------------------------------------------

  // A full WRITE_BACK gives the sector up, and a snoop after it finds the
  // written data at the host or in the answer.
  task automatic case_write_gives_up_ownership();
    line_t line;
    data_t data;
    host_snoop snoop;
    line = line_at(0, 140, 'h51);
    own_line(line, 20);
    data = next_pattern();
    void'(l2_write(sector_of(line, 0), data, '1, 20));
    step(12);
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 0), 0);
    wait_snoop(snoop, 200, "a sector given up by a WRITE_BACK");
    wait_idle(400, "WRITE_BACK gives up ownership");
    if (ref_model.host_value(sector_of(line, 0)) !== data) begin
      fail("host memory lost the WRITE_BACK of an owned sector");
    end
  endtask

  // The L2 writes back an owned dirty sector and a RECALL of the line
  // crosses the WRITE_BACK. The L2 answers the RECALL with the same data,
  // and that data must reach the host once.
  task automatic case_recall_crosses_write();
    line_t line;
    data_t data;
    host_snoop snoop;
    line = line_at(1, 141, 'h51);
    own_line(line, 20);
    l2_store(sector_of(line, 0), next_pattern());
    data = next_pattern();
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 1), 0);
    void'(l2_write(sector_of(line, 0), data, '1, 20));
    wait_snoop(snoop, 300, "a line whose RECALL crosses a WRITE_BACK");
    wait_idle(400, "RECALL crossing a WRITE_BACK");
    if (ref_model.host_value(sector_of(line, 0)) !== data) begin
      fail("host memory lost a WRITE_BACK that crossed the RECALL of its line");
    end
  endtask

  // A WRITE_BACK crosses a RECALL of its line, and its write beat is
  // withheld so that the converter takes the RECALL first. When the recall
  // answer arrives before the beat, the WRITE_BACK must be dropped with a
  // WRITE_DONE without error. When the beat arrives first, its data becomes
  // the recall data and the L2's DATA is ignored. Either way the data
  // reaches the host exactly once.
  task automatic case_write_back_meets_recall();
    for (int order = 0; order < 2; order++) begin
      line_t line;
      data_t data;
      host_snoop snoop;
      l2_command write;
      longint start;
      line = line_at(2 + order, 141, 'h51);
      own_line(line, 20);
      l2_store(sector_of(line, 0), next_pattern());
      data = next_pattern();
      l2_wd_withhold = 1;
      l2_recall_hold = order == 1;
      write = l2_write(sector_of(line, 0), data, '1, 20);
      step(4);
      start = cycle;
      snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 1), 0);
      if (order == 0) begin
        wait_snoop(snoop, 300, "a line whose recall answer passes a WRITE_BACK");
        expect_seen("WB", sector_of(line, 0), "recall answer before WRITE_BACK");
        l2_wd_withhold = 0;
      end else begin
        wait_recall(line, start, 300, "WRITE_BACK beat before the recall answer");
        step(10);
        l2_wd_withhold = 0;
        step(30);
        if (snoop.answer_seen) begin
          fail("WRITE_BACK beat before the recall answer: snoop answered before the L2 answered the recall");
        end
        l2_recall_hold = 0;
        wait_snoop(snoop, 300, "a line whose WRITE_BACK passes the recall answer");
      end
      expect_answer(snoop, cpc_pkg::SRSP_I, "WRITE_BACK meeting a recall");
      wait_command(write, 300, "WRITE_BACK meeting a recall");
      wait_idle(400, "WRITE_BACK meeting a recall");
      if (write.op != cpc_pkg::CMD_WRITE_BACK) begin
        fail("bench: the write of an owned sector did not leave as WRITE_BACK");
      end
      expect_host_value(sector_of(line, 0), data, "WRITE_BACK meeting a recall");
      if (host_seen("WB", sector_of(line, 0)) != 1 || host_seen("WR", sector_of(line, 0)) != 0) begin
        fail($sformatf("WRITE_BACK meeting a recall (order %0d): sector %s written %0d times by WB and %0d by WR",
                       order, sector_text(sector_of(line, 0)), host_seen("WB", sector_of(line, 0)),
                       host_seen("WR", sector_of(line, 0))));
      end
    end
  endtask

  // A snoop after the WB of a sector has left but before its CMP is
  // answered with the same data.
  task automatic case_snoop_after_writeback_sent();
    line_t line;
    host_snoop snoop;
    longint start;
    host_latency = 80;
    line = line_at(2, 142, 'h51);
    own_line(line, 20);
    void'(l2_write(sector_of(line, 0), next_pattern(), '1, 20));
    start = cycle;
    while (!host_writebacks.exists(sector_of(line, 0)) && cycle - start < 200) begin
      step(1);
    end
    step(4);
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 0), 0);
    wait_snoop(snoop, 100, "a sector whose WB waits for CMP");
    expect_answer(snoop, cpc_pkg::SRSP_I_DATA, "snoop after the WB left");
    host_latency = HOST_ROUND_TRIP;
    wait_idle(400, "snoop after a sent WB");
  endtask

  // A READ_OWN after an INVAL of its scope waits for the walk, so the walk
  // never gives up a line that the L2 has just been granted. The ownership
  // check fails on an EVICT of a sector that the L2 holds.
  task automatic case_read_own_after_inval();
    line_t line;
    l2_command inval;
    l2_command read;
    own_line(line_at(3, 143, 'h51), 21);
    inval = l2_scoped(cpc_pkg::CMD_INVAL, 21);
    line = line_at(0, 144, 'h51);
    read = l2_read(line, 1, 21);
    wait_command(inval, 1500, "INVAL");
    wait_command(read, 1500, "READ_OWN after INVAL");
    if (!l2_owns(sector_of(line, 0)) || ref_model.home_view(sector_of(line, 0)) != GRANT_OWNED) begin
      fail("a line read with ownership after an INVAL of its scope was given up by the walk");
    end
    wait_idle(400, "READ_OWN after INVAL");
  endtask

  // Two FENCEs of one scope with writes between them both complete, in
  // order, each after its own earlier writes.
  task automatic case_two_fences();
    l2_command first;
    l2_command second;
    host_latency = 80;
    for (int i = 0; i < 4; i++) begin
      void'(l2_write(sector_of(line_at(i, 145, 'h51), 0), next_pattern(), '1, 22));
    end
    first = l2_scoped(cpc_pkg::CMD_FENCE, 22);
    for (int i = 0; i < 4; i++) begin
      void'(l2_write(sector_of(line_at(i, 145, 'h51), 1), next_pattern(), '1, 22));
    end
    second = l2_scoped(cpc_pkg::CMD_FENCE, 22);
    wait_command(first, 800, "first FENCE of a scope");
    if (second.record != null && second.record.done) begin
      fail("second FENCE of a scope completed before the first");
    end
    wait_command(second, 800, "second FENCE of a scope");
    host_latency = HOST_ROUND_TRIP;
    wait_idle(400, "two fences");
  endtask

  // FLUSH and FENCE of a scope, then the L2 writes the dirty sector itself
  // before the walk reaches it. The FENCE waits for that write-back.
  task automatic case_flush_fence_then_write();
    line_t line;
    l2_command fence;
    line = line_at(1, 146, 'h51);
    own_line(line, 23);
    l2_store(sector_of(line, 0), next_pattern());
    void'(l2_scoped(cpc_pkg::CMD_FLUSH, 23));
    fence = l2_scoped(cpc_pkg::CMD_FENCE, 23);
    void'(l2_write(sector_of(line, 0), next_pattern(), '1, 23));
    wait_command(fence, 1500, "FENCE after FLUSH and WRITE");
    wait_idle(800, "flush, fence and write");
  endtask

  // FLUSH and FENCE of a scope, then a snoop recalls a dirty line of it. The
  // walk joins the recall, and the FENCE waits for the recall data.
  task automatic case_flush_fence_then_snoop();
    line_t line;
    l2_command fence;
    host_snoop snoop;
    line = line_at(2, 147, 'h51);
    own_line(line, 24);
    l2_store(sector_of(line, 0), next_pattern());
    void'(l2_scoped(cpc_pkg::CMD_FLUSH, 24));
    fence = l2_scoped(cpc_pkg::CMD_FENCE, 24);
    step(4);
    snoop = host_snoop_send(cpc_pkg::SNP_SHR, sector_of(line, 0), 0);
    wait_snoop(snoop, 400, "a dirty line of a scope being flushed");
    wait_command(fence, 1500, "FENCE after FLUSH and snoop");
    wait_idle(800, "flush, fence and snoop");
  endtask

  // A snoop recall is in flight when the L2 drops its lines with INVAL and
  // then writes the line through. Nothing may wait on anything else.
  task automatic case_inval_meets_recall();
    line_t line;
    data_t data;
    host_snoop snoop;
    l2_command inval;
    l2_command write;
    line = line_at(3, 148, 'h51);
    own_line(line, 25);
    l2_recall_hold = 1;
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 0), 0);
    step(20);
    inval = l2_scoped(cpc_pkg::CMD_INVAL, 25);
    data = next_pattern();
    write = l2_write(sector_of(line, 1), data, '1, 25);
    step(10);
    l2_recall_hold = 0;
    wait_snoop(snoop, 400, "a sector recalled across an INVAL");
    wait_command(inval, 1500, "INVAL during a recall");
    wait_command(write, 600, "WRITE after INVAL during a recall");
    wait_idle(600, "INVAL meeting a recall");
    if (ref_model.host_value(sector_of(line, 1)) !== data) begin
      fail("host memory lost a WRITE sent after an INVAL during a recall");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Counterexample files of the protocol models (tests/cases)
  // ---------------------------------------------------------------------------

  // Each task below replays one file of tests/cases with the bench's own
  // home and L2, which answer in the order the file gives. Lines A, B, X and
  // Y of a file get lines of their own here, and D0, D1 and D2 fresh data.
  // Where a file writes an owned sector with WRITE, the L2 sends WRITE_BACK,
  // and it answers a RECALL of such a sector with the same data until the
  // WRITE_DONE arrives.

  task automatic expect_seen(string kind, sector_t sector, string what, int limit = 200);
    longint start;
    start = cycle;
    while (host_seen(kind, sector) == 0 && cycle - start < limit) begin
      step(1);
    end
    if (host_seen(kind, sector) == 0) begin
      fail($sformatf("%s: no %s of sector %s", what, kind, sector_text(sector)));
    end
  endtask

  task automatic expect_not_seen(string kind, sector_t sector, string what);
    if (host_seen(kind, sector) != 0) begin
      fail($sformatf("%s: %s of sector %s at cycle %0d", what, kind, sector_text(sector),
                     host_seen_at(kind, sector)));
    end
  endtask

  task automatic expect_host_value(sector_t sector, data_t data, string what);
    if (ref_model.host_value(sector) !== data) begin
      fail($sformatf("%s: host memory of sector %s does not hold the expected data", what, sector_text(sector)));
    end
  endtask

  task automatic wait_recall(line_t line, longint since, int limit, string what);
    longint start;
    start = cycle;
    while (!(l2_recall_seen.exists(line) && l2_recall_seen[line] >= since)) begin
      step(1);
      if (cycle - start > limit) begin
        fail($sformatf("%s: no RECALL of line %s", what, sector_text({line, 1'b0})));
        finish_on_failure();
        return;
      end
    end
  endtask

  // The command must have completed, and not before the event at cycle
  // earliest. An event that has not happened yet gives -1.
  function automatic void expect_done_after(l2_command command, longint earliest, string what);
    if (command.record == null || !command.record.done) begin
      fail($sformatf("%s: the command has not completed", what));
    end else if (earliest < 0 || command.record.completed < earliest) begin
      fail($sformatf("%s at cycle %0d (event at %0d)", what, command.record.completed, earliest));
    end
  endfunction

  // Case msg_snoop_not_held
  task automatic file_snoop_not_held();
    line_t line;
    l2_command flush;
    host_snoop snoop;
    data_t data;
    line = line_at(0, 160, 'h52);
    own_line(line, 5);
    data = next_pattern();
    l2_store(sector_of(line, 0), data);
    l2_recall_hold = 1;
    flush = l2_scoped(cpc_pkg::CMD_FLUSH, 5);
    wait_recall(line, cycle, 800, "msg_snoop_not_held");
    snoop = host_snoop_send(cpc_pkg::SNP_SHR, sector_of(line, 0), 0);
    step(20);
    if (snoop.answer_seen) begin
      fail("msg_snoop_not_held: snoop answered before the recall answer");
    end
    l2_recall_hold = 0;
    wait_snoop(snoop, 200, "msg_snoop_not_held");
    expect_answer(snoop, cpc_pkg::SRSP_I_DATA, "msg_snoop_not_held");
    wait_command(flush, 1000, "msg_snoop_not_held FLUSH");
    wait_idle(400, "msg_snoop_not_held");
    expect_not_seen("WB", sector_of(line, 0), "msg_snoop_not_held");
    expect_seen("EVICT", sector_of(line, 1), "msg_snoop_not_held");
    expect_done_after(flush, host_seen_at("CMP", sector_of(line, 1)), "msg_snoop_not_held: FLUSH_DONE before the EVICT's CMP");
    expect_host_value(sector_of(line, 0), data, "msg_snoop_not_held");
  endtask

  // Case msg_snoop_meets_sent_wb
  task automatic file_snoop_meets_sent_wb();
    line_t line;
    host_snoop snoop;
    data_t data;
    longint start;
    line = line_at(1, 160, 'h52);
    own_line(line, 5);
    data = next_pattern();
    void'(l2_write(sector_of(line, 0), data, '1, 5));
    start = cycle;
    while (host_seen("WB", sector_of(line, 0)) == 0 && cycle - start < 200) begin
      step(1);
    end
    expect_seen("WB", sector_of(line, 0), "msg_snoop_meets_sent_wb");
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 0), 0);
    wait_snoop(snoop, 100, "msg_snoop_meets_sent_wb");
    expect_answer(snoop, cpc_pkg::SRSP_I_DATA, "msg_snoop_meets_sent_wb");
    if (host_seen_at("CMP", sector_of(line, 0)) >= 0 && host_seen_at("CMP", sector_of(line, 0)) < snoop.delivered) begin
      fail("msg_snoop_meets_sent_wb: bench: the WB's CMP came before the snoop");
    end
    wait_idle(400, "msg_snoop_meets_sent_wb");
    expect_host_value(sector_of(line, 0), data, "msg_snoop_meets_sent_wb");
  endtask

  // Case msg_rcd_before_write
  task automatic file_rcd_before_write();
    line_t line;
    host_snoop snoop;
    data_t data;
    l2_command write;
    line = line_at(2, 160, 'h52);
    own_line(line, 5);
    data = next_pattern();
    write = l2_write(sector_of(line, 0), data, '1, 5);
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 0), 1);
    wait_snoop(snoop, 300, "msg_rcd_before_write");
    expect_answer(snoop, cpc_pkg::SRSP_I_DATA, "msg_rcd_before_write");
    wait_command(write, 300, "msg_rcd_before_write WRITE");
    wait_idle(400, "msg_rcd_before_write");
    expect_seen("EVICT", sector_of(line, 1), "msg_rcd_before_write");
    expect_host_value(sector_of(line, 0), data, "msg_rcd_before_write");
  endtask

  // Case msg_recall_before_fill. A snoop at the grant of sector 0 recalls
  // the line while the DATA_E of sector 1 is still due. The home delays that
  // DATA_E by 0 to 9 cycles, so it is captured before, with or after the
  // RECALL, and the L2 returns each fill credit 20 cycles late. A DATA_E is
  // captured in the cycle after its transfer and filled in the cycle after
  // that, so only a grant captured before the RECALL's cycle can have its
  // fill sent no later than the RECALL. Such a grant leaves with the line by
  // EVICT. A later one stays owned, with no EVICT, and the L2 installs it.
  // Afterwards every sector that either side still holds is snooped, and
  // the model's ownership check fails on a second owner.
  task automatic file_recall_before_fill();
    int joined;
    int kept;
    joined = 0;
    kept = 0;
    l2_fill_credit_delay = 20;
    for (int delay = 0; delay < 10; delay++) begin
      line_t line;
      sector_t other;
      l2_command read;
      host_snoop snoop;
      longint start;
      longint recall_at;
      longint fill_at;
      longint grant_at;
      line = line_at(3, 170 + delay, 'h52);
      other = sector_of(line, 1);
      host_grant_snoops.delete();
      host_snoop_on_grant[sector_of(line, 0)] = 0;
      host_read_delay[other] = delay;
      read = l2_read(line, 1, 5);
      start = cycle;
      while (host_grant_snoops.size() == 0 && cycle - start < 300) begin
        step(1);
      end
      if (host_grant_snoops.size() == 0) begin
        fail("msg_recall_before_fill: no DATA_E");
        return;
      end
      snoop = host_grant_snoops.pop_front();
      wait_snoop(snoop, 300, "msg_recall_before_fill");
      expect_answer(snoop, cpc_pkg::SRSP_I, "msg_recall_before_fill");
      wait_command(read, 300, "msg_recall_before_fill READ_OWN");
      wait_idle(400, "msg_recall_before_fill");
      recall_at = l2_recall_seen.exists(line) && l2_recall_seen[line] >= start ? l2_recall_seen[line] : -1;
      fill_at = l2_fill_seen_at.exists(other) ? l2_fill_seen_at[other] : -1;
      grant_at = host_grant_cycle.exists(other) ? host_grant_cycle[other] : -1;
      if (recall_at < 0 || fill_at < 0 || grant_at < 0) begin
        fail($sformatf("msg_recall_before_fill: RECALL at %0d, DATA_E of sector 1 at %0d, its fill at %0d",
                       recall_at, grant_at, fill_at));
      end else if (grant_at + 1 < recall_at) begin
        joined++;
        if (fill_at > recall_at) begin
          fail($sformatf("msg_recall_before_fill: fill of sector %s at %0d, after the RECALL at %0d that covers it",
                         sector_text(other), fill_at, recall_at));
        end
        expect_seen("EVICT", other, "msg_recall_before_fill, sector granted by the RECALL");
        if (l2_owns(other)) begin
          fail($sformatf("msg_recall_before_fill: the L2 keeps sector %s, granted by the RECALL of its line",
                         sector_text(other)));
        end
      end else begin
        kept++;
        expect_not_seen("EVICT", other, "msg_recall_before_fill, sector granted after the RECALL");
        if (!l2_owns(other) || ref_model.home_view(other) != GRANT_OWNED) begin
          fail($sformatf("msg_recall_before_fill: sector %s, granted after the RECALL, is not owned on both sides",
                         sector_text(other)));
        end
      end
      for (int sector_bit = 0; sector_bit < 2; sector_bit++) begin
        if (l2_owns(sector_of(line, sector_bit)) || ref_model.home_view(sector_of(line, sector_bit)) == GRANT_OWNED) begin
          snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, sector_bit), 0);
          wait_snoop(snoop, 300, "msg_recall_before_fill, final snoop");
        end
      end
      wait_idle(400, "msg_recall_before_fill, final snoops");
    end
    l2_fill_credit_delay = 0;
    $display("msg_recall_before_fill: sector 1 granted by the RECALL in %0d runs, after it in %0d", joined, kept);
    if (joined == 0 || kept == 0) begin
      fail("msg_recall_before_fill: the delays did not place the grant on both sides of the RECALL");
    end
  endtask

  // Case msg_recall_held_by_l2
  task automatic file_recall_held_by_l2();
    line_t line;
    host_snoop snoop;
    data_t data;
    l2_command writes[2];
    l2_command read;
    line = line_at(0, 161, 'h52);
    own_line(line, 5);
    data = next_pattern();
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line, 0), 1);
    writes[0] = l2_write(sector_of(line, 0), data, '1, 5);
    writes[1] = l2_write(sector_of(line, 1), next_pattern(), '1, 5);
    read = l2_read(line, 1, 5);
    wait_snoop(snoop, 2000, "msg_recall_held_by_l2");
    expect_answer(snoop, cpc_pkg::SRSP_I_DATA, "msg_recall_held_by_l2");
    wait_command(writes[0], 2000, "msg_recall_held_by_l2 WRITE_BACK");
    wait_command(writes[1], 2000, "msg_recall_held_by_l2 WRITE_BACK");
    wait_command(read, 2000, "msg_recall_held_by_l2 READ_OWN");
    wait_idle(600, "msg_recall_held_by_l2");
    expect_host_value(sector_of(line, 0), data, "msg_recall_held_by_l2");
  endtask

  // Case msg_fence_blocks_owned_write. A WRITE_BACK follows two FENCE
  // commands while a snoop recalls its line.
  task automatic file_fence_blocks_owned_write();
    line_t line;
    host_snoop snoop;
    data_t data;
    l2_command fences[2];
    l2_command write;
    line = line_at(1, 161, 'h52);
    own_line(line, 5);
    data = next_pattern();
    snoop = host_snoop_send(cpc_pkg::SNP_SHR, sector_of(line, 1), 0);
    fences[0] = l2_scoped(cpc_pkg::CMD_FENCE, 5);
    fences[1] = l2_scoped(cpc_pkg::CMD_FENCE, 5);
    write = l2_write(sector_of(line, 0), data, '1, 5);
    wait_snoop(snoop, 1000, "msg_fence_blocks_owned_write");
    expect_answer(snoop, cpc_pkg::SRSP_I, "msg_fence_blocks_owned_write");
    wait_command(fences[0], 1000, "msg_fence_blocks_owned_write FENCE");
    wait_command(fences[1], 1000, "msg_fence_blocks_owned_write FENCE");
    wait_command(write, 1000, "msg_fence_blocks_owned_write WRITE_BACK");
    wait_idle(600, "msg_fence_blocks_owned_write");
    expect_host_value(sector_of(line, 0), data, "msg_fence_blocks_owned_write");
  endtask

  // Case msg_walk_ends_early, with the home holding each CMP 40 cycles
  task automatic file_walk_ends_early();
    line_t line;
    l2_command flush;
    l2_command fence;
    line = line_at(2, 161, 'h52);
    own_line(line, 5);
    l2_store(sector_of(line, 0), next_pattern());
    host_cmp_delay = 40;
    flush = l2_scoped(cpc_pkg::CMD_FLUSH, 5);
    fence = l2_scoped(cpc_pkg::CMD_FENCE, 5);
    wait_command(flush, 1500, "msg_walk_ends_early FLUSH");
    wait_command(fence, 1500, "msg_walk_ends_early FENCE");
    expect_seen("WB", sector_of(line, 0), "msg_walk_ends_early");
    expect_seen("EVICT", sector_of(line, 1), "msg_walk_ends_early");
    expect_done_after(flush, host_seen_at("CMP", sector_of(line, 0)), "msg_walk_ends_early: FLUSH_DONE before the WB's CMP");
    expect_done_after(flush, host_seen_at("CMP", sector_of(line, 1)), "msg_walk_ends_early: FLUSH_DONE before the EVICT's CMP");
    host_cmp_delay = 0;
    wait_idle(400, "msg_walk_ends_early");
  endtask

  // Case msg_walk_skips_recall, a snoop recall before the walk reaches the line
  task automatic file_walk_skips_recall();
    line_t line;
    l2_command flush;
    l2_command fence;
    host_snoop snoop;
    line = line_at(3, 161, 'h52);
    own_line(line, 5);
    l2_store(sector_of(line, 1), next_pattern());
    host_cmp_delay = 40;
    flush = l2_scoped(cpc_pkg::CMD_FLUSH, 5);
    fence = l2_scoped(cpc_pkg::CMD_FENCE, 5);
    snoop = host_snoop_send(cpc_pkg::SNP_SHR, sector_of(line, 0), 2);
    wait_snoop(snoop, 400, "msg_walk_skips_recall");
    expect_answer(snoop, cpc_pkg::SRSP_I, "msg_walk_skips_recall");
    wait_command(flush, 1500, "msg_walk_skips_recall FLUSH");
    wait_command(fence, 1500, "msg_walk_skips_recall FENCE");
    expect_seen("WB", sector_of(line, 1), "msg_walk_skips_recall");
    expect_done_after(fence, host_seen_at("CMP", sector_of(line, 1)), "msg_walk_skips_recall: FENCE_DONE before the WB's CMP");
    expect_done_after(flush, host_seen_at("CMP", sector_of(line, 1)), "msg_walk_skips_recall: FLUSH_DONE before the WB's CMP");
    host_cmp_delay = 0;
    wait_idle(400, "msg_walk_skips_recall");
  endtask

  // Case msg_write_outside_walk. The L2 writes its dirty sector itself after
  // FLUSH and FENCE.
  task automatic file_write_outside_walk();
    line_t line;
    l2_command fence;
    data_t data;
    line = line_at(0, 162, 'h52);
    own_line(line, 5);
    data = next_pattern();
    l2_store(sector_of(line, 0), data);
    host_cmp_delay = 40;
    void'(l2_scoped(cpc_pkg::CMD_FLUSH, 5));
    fence = l2_scoped(cpc_pkg::CMD_FENCE, 5);
    void'(l2_write(sector_of(line, 0), data, '1, 5));
    wait_command(fence, 1500, "msg_write_outside_walk FENCE");
    expect_seen("WB", sector_of(line, 0), "msg_write_outside_walk");
    expect_done_after(fence, host_seen_at("CMP", sector_of(line, 0)), "msg_write_outside_walk: FENCE_DONE before the WB's CMP");
    expect_host_value(sector_of(line, 0), data, "msg_write_outside_walk");
    host_cmp_delay = 0;
    wait_idle(1500, "msg_write_outside_walk");
  endtask

  // Case msg_write_races_fill. The L2 writes only after its fills have arrived.
  task automatic file_write_races_fill();
    line_t line;
    data_t data;
    line = line_at(1, 162, 'h52);
    own_line(line, 5);
    data = next_pattern();
    void'(l2_write(sector_of(line, 0), data, '1, 5));
    wait_idle(400, "msg_write_races_fill");
    expect_seen("WB", sector_of(line, 0), "msg_write_races_fill");
    expect_not_seen("WR", sector_of(line, 0), "msg_write_races_fill");
    expect_no_error("msg_write_races_fill: ERROR_INFO");
  endtask

  // Case msg_l2_keeps_permission. A second WRITE after the WB is a through write.
  task automatic file_l2_keeps_permission();
    line_t line;
    data_t data;
    line = line_at(2, 162, 'h52);
    own_line(line, 5);
    void'(l2_write(sector_of(line, 0), next_pattern(), '1, 5));
    wait_idle(400, "msg_l2_keeps_permission first WRITE");
    expect_seen("WB", sector_of(line, 0), "msg_l2_keeps_permission");
    data = next_pattern();
    void'(l2_write(sector_of(line, 0), data, '1, 5));
    wait_idle(400, "msg_l2_keeps_permission second WRITE");
    expect_seen("WR", sector_of(line, 0), "msg_l2_keeps_permission");
    if (host_seen("WB", sector_of(line, 0)) != 1) begin
      fail("msg_l2_keeps_permission: the second WRITE was written back as WB");
    end
    expect_host_value(sector_of(line, 0), data, "msg_l2_keeps_permission");
  endtask

  // Cases map_bound_six, map_buffer_full and map_grant_not_joined. Snoops to one bank
  // around the grants of two READ_OWN lines in one bank. Every snoop answered
  // RSP_I must be answered within 6 cycles, the others are held for the
  // recall.
  task automatic file_map_snoops_around_grants(int first_gap);
    line_t x;
    line_t y;
    l2_command reads[2];
    host_snoop snoops[$];
    longint start;
    x = line_at(0, 0, 'h53 + first_gap);
    y = line_at(0, 1, 'h53 + first_gap);
    snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(x, 0), 0));
    reads[0] = l2_read(x, 1, 5);
    host_grant_snoops.delete();
    host_snoop_on_grant[sector_of(x, 1)] = first_gap;
    start = cycle;
    while (host_grant_snoops.size() == 0 && cycle - start < 300) begin
      step(1);
    end
    reads[1] = l2_read(y, 1, 5);
    snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(y, 1), 1));
    step(3);
    snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(x, 0), 0));
    snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(y, 0), 2));
    snoops = {snoops, host_grant_snoops};
    foreach (snoops[i]) begin
      snoops[i].timed_plain = 1;
    end
    foreach (snoops[i]) begin
      wait_snoop(snoops[i], 600, "map snoops around grants");
    end
    wait_command(reads[0], 600, "map snoops READ_OWN");
    wait_command(reads[1], 600, "map snoops READ_OWN");
    wait_idle(600, "map snoops around grants");
  endtask

  // Case map_drained_write. Snoops before the grants answer RSP_I, and a snoop
  // after the grants have been written to the map is held for the recall.
  task automatic file_map_drained_write();
    line_t x;
    line_t y;
    l2_command read;
    host_snoop snoops[2];
    host_snoop late;
    x = line_at(1, 0, 'h57);
    y = line_at(1, 1, 'h57);
    read = l2_read(x, 1, 5);
    snoops[0] = host_snoop_send(cpc_pkg::SNP_INV, sector_of(y, 0), 2);
    snoops[1] = host_snoop_send(cpc_pkg::SNP_INV, sector_of(x, 0), 3);
    foreach (snoops[i]) begin
      snoops[i].timed_plain = 1;
      wait_snoop(snoops[i], 100, "map_drained_write");
      expect_answer(snoops[i], cpc_pkg::SRSP_I, "map_drained_write");
    end
    wait_command(read, 400, "map_drained_write READ_OWN");
    step(10);
    l2_recall_hold = 1;
    late = host_snoop_send(cpc_pkg::SNP_INV, sector_of(x, 0), 0);
    step(30);
    if (late.answer_seen) begin
      fail("map_drained_write: snoop of a granted sector answered before its recall");
    end
    l2_recall_hold = 0;
    wait_snoop(late, 200, "map_drained_write");
    wait_idle(400, "map_drained_write");
  endtask

  // A FLUSH walk that meets a READ_OWN of its scope with one grant still
  // due. FLUSH of scope 7, and READ_OWN of a line in a late set of the pass
  // right behind it. The home answers sector 1 at once and holds the DATA_E
  // of sector 0. In the first round it is released by the walk's RECALL of
  // the line, which the L2 answers ACK for both sectors. Later rounds place
  // it from 6 cycles before to 1 cycle after the RECALL, timed from the
  // first round. A grant captured before the RECALL's cycle joins the
  // recall, so its fill leaves no later than the RECALL and the sector
  // leaves by EVICT. A later one stays owned with no EVICT and the L2
  // installs it (interface 6.1). The L2 then stores into it, and a snoop of
  // it must recall the line again and take the stored data.
  localparam int WALK_GRANT_EARLIEST = -6;
  localparam int WALK_GRANT_LATEST = 1;

  task automatic walk_meets_pending_grant(int round, inout longint recall_after_flush, inout int joined, inout int kept);
    line_t line;
    sector_t pending;
    l2_command flush;
    l2_command read;
    host_snoop snoop;
    data_t stored;
    longint start;
    longint recall_at;
    longint grant_at;
    longint fill_at;
    int offset;
    string what;
    offset = WALK_GRANT_EARLIEST + round - 1;
    what = round == 0 ? "walk meets a pending grant, DATA_E after the RECALL"
                      : $sformatf("walk meets a pending grant, DATA_E %0d cycles from the RECALL", offset);
    line = line_at(2, 'hdc, 'h10e1 + round);
    pending = sector_of(line, 0);
    host_read_delay[pending] = 2000;
    flush = l2_scoped(cpc_pkg::CMD_FLUSH, 7);
    read = l2_read(line, 1, 7);
    start = cycle;
    if (round == 0) begin
      wait_recall(line, start, 800, what);
      host_read_due(pending, cycle + 1);
    end else begin
      expect_seen("RD_OWN", pending, what);
      host_read_due(pending, flush.record.issued + 1 + recall_after_flush + offset);
    end
    wait_command(read, 800, what);
    wait_command(flush, 1500, what);
    wait_idle(400, what);

    recall_at = recalled_since(line, start) ? l2_recall_seen[line] : -1;
    grant_at = host_grant_cycle.exists(pending) ? host_grant_cycle[pending] : -1;
    fill_at = l2_fill_seen_at.exists(pending) ? l2_fill_seen_at[pending] : -1;
    if (recall_at < 0 || grant_at < 0 || fill_at < 0) begin
      fail($sformatf("%s: RECALL at %0d, DATA_E of sector 0 at %0d, its fill at %0d", what, recall_at, grant_at,
                     fill_at));
      return;
    end
    if (round == 0) begin
      recall_after_flush = recall_at - flush.record.issued - 1;
    end
    $display("%s: FLUSH at %0d, RECALL at %0d, DATA_E of sector 0 at %0d, its fill at %0d", what,
             flush.record.issued + 1, recall_at, grant_at, fill_at);
    expect_seen("EVICT", sector_of(line, 1), what);

    // Grant joined to the recall
    if (grant_at + 1 < recall_at) begin
      joined++;
      if (fill_at > recall_at) begin
        fail($sformatf("%s: fill of sector %s at %0d, after the RECALL at %0d that covers it", what,
                       sector_text(pending), fill_at, recall_at));
      end
      expect_seen("EVICT", pending, what);
      if (l2_owns(pending)) begin
        fail($sformatf("%s: the L2 keeps sector %s, granted before the RECALL of its line", what,
                       sector_text(pending)));
      end
      return;
    end

    // Grant kept by the L2
    kept++;
    expect_not_seen("EVICT", pending, what);
    if (!l2_owns(pending) || ref_model.home_view(pending) != GRANT_OWNED) begin
      fail($sformatf("%s: sector %s, granted after the RECALL, is not owned on both sides", what,
                     sector_text(pending)));
    end
    stored = next_pattern();
    l2_store(pending, stored);
    start = cycle;
    snoop = host_snoop_send(cpc_pkg::SNP_INV, pending, 0);
    wait_snoop(snoop, 300, what);
    expect_answer(snoop, cpc_pkg::SRSP_I_DATA, what);
    if (!recalled_since(line, start)) begin
      fail($sformatf("%s: snoop of owned sector %s answered without a RECALL", what, sector_text(pending)));
    end
    wait_idle(400, what);
    expect_host_value(pending, stored, what);
  endtask

  task automatic case_walk_meets_pending_grant();
    longint recall_after_flush;
    int joined;
    int kept;
    recall_after_flush = 0;
    joined = 0;
    kept = 0;
    for (int round = 0; round <= WALK_GRANT_LATEST - WALK_GRANT_EARLIEST + 1; round++) begin
      walk_meets_pending_grant(round, recall_after_flush, joined, kept);
    end
    $display("walk meets a pending grant: sector 0 granted before the RECALL in %0d rounds, after it in %0d",
             joined, kept);
    if (joined == 0 || kept == 0) begin
      fail("walk meets a pending grant: the rounds did not place the grant on both sides of the RECALL");
    end
  endtask

  task automatic run_case_files();
    file_snoop_not_held();
    file_snoop_meets_sent_wb();
    file_rcd_before_write();
    file_recall_held_by_l2();
    file_fence_blocks_owned_write();
    file_walk_ends_early();
    file_walk_skips_recall();
    file_write_outside_walk();
    file_write_races_fill();
    file_l2_keeps_permission();
    for (int gap = 0; gap < 4; gap++) begin
      file_map_snoops_around_grants(gap);
    end
    file_map_drained_write();
  endtask

  task automatic run_model_cases();
    case_write_gives_up_ownership();
    case_recall_crosses_write();
    case_write_back_meets_recall();
    case_snoop_after_writeback_sent();
    case_read_own_after_inval();
    case_two_fences();
    case_flush_fence_then_write();
    case_flush_fence_then_snoop();
    case_inval_meets_recall();
  endtask

  // ---------------------------------------------------------------------------
  // Mixed traffic
  // ---------------------------------------------------------------------------

  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_next(int unsigned range);
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return range == 0 ? random_state : random_state % range;
  endfunction

  // One cycle of background traffic on lines of its own
  task automatic background_traffic(int index, int scope);
    if (l2_cmd_queue.size() >= 2) begin
      return;
    end
    if (index % 3 == 0) begin
      void'(l2_read(line_at(index % 4, (index / 4) % 256, 'h60 + scope), 0));
    end else begin
      void'(l2_write(sector_of(line_at(index % 4, (index / 4) % 256, 'h70 + scope), index % 2), next_pattern(), '1, scope));
    end
  endtask

  // Random commands, stores and snoops on a few lines, six of which share
  // one map set so that replacements recall owned lines. The home holds
  // host_srsp_ready low for a few cycles in every period, and host_txd_ready
  // half a period later, so that snoop answers and their data meet
  // back-pressure.
  localparam int PORT_HOLD_PERIOD = 200;
  localparam int PORT_HOLD_CYCLES = 12;

  task automatic test_random(int cycles);
    line_t lines[16];
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h1234_5678 ^ (seed * 32'h9e37_79b9);
    for (int i = 0; i < 16; i++) begin
      lines[i] = i < 6 ? line_at(1, 5, 'h80 + i) : line_at(i % 4, 90 + i, 'h90);
    end
    for (int i = 0; i < cycles; i++) begin
      line_t line;
      sector_t sector;
      int choice;
      line = lines[random_next(16)];
      sector = sector_of(line, random_next(2));
      if (l2_cmd_queue.size() < 2 && random_next(3) == 0) begin
        choice = random_next(100);
        if (choice < 20) begin
          if (!l2_line_busy(line) && !l2_owns(sector_of(line, 0)) && !l2_owns(sector_of(line, 1))) begin
            void'(l2_read(line, 0));
          end
        end else if (choice < 45) begin
          if (!l2_line_busy(line) && !l2_owns(sector_of(line, 0)) && !l2_owns(sector_of(line, 1))) begin
            void'(l2_read(line, 1, random_next(4)));
          end
        end else if (choice < 90) begin
          bit read_pending;
          read_pending = 0;
          foreach (l2_outstanding[tag]) begin
            if (l2_outstanding[tag].sector[33:1] == line && l2_outstanding[tag].op != cpc_pkg::CMD_WRITE
                && l2_outstanding[tag].op != cpc_pkg::CMD_WRITE_BACK) begin
              read_pending = 1;
            end
          end
          foreach (l2_cmd_queue[j]) begin
            if (l2_cmd_queue[j].sector[33:1] == line && l2_cmd_queue[j].op != cpc_pkg::CMD_WRITE) begin
              read_pending = 1;
            end
          end
          if (!read_pending) begin
            if (l2_owns(sector)) begin
              void'(l2_write(sector, next_pattern(), '1, ref_model.line_scope[line]));
            end else begin
              void'(l2_write(sector, next_pattern(), random_next(2) ? '1 : mask_bytes(random_next(64), 1 + random_next(16)),
                             random_next(4)));
            end
          end
        end else if (choice < 96) begin
          void'(l2_scoped(cpc_pkg::CMD_FENCE, random_next(4)));
        end else begin
          void'(l2_scoped(cpc_pkg::CMD_FLUSH, random_next(4)));
        end
      end
      if (random_next(6) == 0 && l2_owns(sector)) begin
        l2_store(sector, next_pattern());
      end
      if (random_next(12) == 0 && !host_snoop_busy(sector)) begin
        void'(host_snoop_send(random_next(2) ? cpc_pkg::SNP_SHR : cpc_pkg::SNP_INV, sector, 0));
      end
      host_srsp_hold = i % PORT_HOLD_PERIOD >= PORT_HOLD_PERIOD - PORT_HOLD_CYCLES;
      host_txd_hold = (i + PORT_HOLD_PERIOD / 2) % PORT_HOLD_PERIOD >= PORT_HOLD_PERIOD - PORT_HOLD_CYCLES;
      step(1);
    end
    host_srsp_hold = 0;
    host_txd_hold = 0;
    wait_idle(3000, "random traffic");
    for (int scope = 0; scope < 4; scope++) begin
      void'(l2_scoped(cpc_pkg::CMD_FLUSH, scope));
      void'(l2_scoped(cpc_pkg::CMD_FENCE, scope));
    end
    wait_idle(3000, "final flush");
    $display("random: %0d recall answers repeated the data of a WRITE_BACK", l2_recall_data_again);
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // L4: a core reset alone in mid-traffic. The home and the L2 lose this
  // link's transactions. A command and a snoop wait at the ports and must be
  // taken in the first cycle that the credits and readies allow.
  task automatic test_core_reset();
    l2_command command;
    host_snoop snoop;
    bit error;
    ahb_write(REG_CONTROL, CONTROL_PATTERN, error);
    for (int i = 0; i < 4; i++) begin
      own_line(line_at(i, 180, 'h50), 14);
      l2_store(sector_of(line_at(i, 180, 'h50), 0), next_pattern());
    end
    for (int i = 0; i < 120; i++) begin
      background_traffic(i, 14);
      if (i == 60) begin
        void'(host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(1, 180, 'h50), 0), 0));
      end
      step(1);
    end
    // The core reset lands during a core register read, which must end
    // within the slave's limit, with ERROR or with its data.
    fork
      begin
        logic [31:0] data;
        bit error;
        ahb_transfer(0, REG_STATUS, '0, data, error, 30);
      end
      begin
        repeat (3) @(posedge fabric_clk);
        core_reset_assert();
      end
    join
    core_reset_register_access();
    test_core_reset_short_release();
    step(20);
    command = l2_read(line_at(0, 181, 'h50), 0);
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(2, 181, 'h50), 1), 0);
    core_reset_release();
    fork
      core_first_register_access();
      wait_link_up();
    join
    wait_snoop(snoop, 100, "a snoop waiting through a core reset");
    wait_command(command, 300, "a READ waiting through a core reset");
    if (l2_first_command_cycle != l2_first_cmd_credit_cycle + 1) begin
      fail($sformatf("first L2 command after the core reset at cycle %0d, its credit came at cycle %0d",
                     l2_first_command_cycle, l2_first_cmd_credit_cycle));
    end
    if (snoop.delivered != host_snp_ready_rise) begin
      fail($sformatf("snoop waiting through the core reset taken at cycle %0d, host_snp_ready rose at %0d",
                     snoop.delivered, host_snp_ready_rise));
    end
    for (int i = 0; i < 200; i++) begin
      background_traffic(i + 1000, 15);
      step(1);
    end
    own_line(line_at(3, 182, 'h50), 15);
    l2_store(sector_of(line_at(3, 182, 'h50), 1), next_pattern());
    flush_scope(15);
    wait_idle(1000, "traffic after the core reset");
    fence_scope(15);
  endtask

  // core_rst_n released for one or two cycles at a time while the core is
  // in reset. Its synchronizer needs three, so the core domain stays in
  // reset throughout, every core register read ends with ERROR at once
  // (register map 9.4), and the core-domain outputs stay idle.
  task automatic test_core_reset_short_release();
    bit releasing;
    int reads;
    releasing = 1;
    reads = 0;
    fork
      begin
        for (int i = 0; i < 40; i++) begin
          @(negedge core_clk);
          core_rst_n = 1;
          repeat (1 + i % 2) @(negedge core_clk);
          core_rst_n = 0;
          repeat (1 + i % 3) @(negedge core_clk);
        end
        releasing = 0;
      end
      begin
        while (releasing) begin
          logic [31:0] data;
          bit error;
          int waits;
          ahb_counted_transfer(0, REG_STATUS, '0, data, error, waits, 20);
          reads++;
          if (!error || waits != 0) begin
            fail($sformatf("register map 9.4: core read in a short core_rst_n release ended with hresp %0d after %0d wait states",
                           error, waits));
          end
        end
      end
    join
    if (reads < 10) begin
      fail($sformatf("bench: only %0d core register reads during the short core reset releases", reads));
    end
  endtask

  // A second fabric reset in mid-traffic, with a core register read whose
  // address phase is in the first cycle after the slave leaves reset. It is
  // served with OKAY within 16 wait states (register map 9.4) and reads
  // CONTROL at its reset value.
  localparam int FABRIC_FIRST_ACCESS_WAITS = 16;

  task automatic test_fabric_reset_core_access();
    fork
      begin
        for (int i = 0; i < 400; i++) begin
          background_traffic(i + 2000, 16);
          step(1);
        end
      end
      begin
        logic [31:0] data;
        bit error;
        int waits;
        step(100);
        core_write(REG_CONTROL, CONTROL_PATTERN, "CONTROL before a fabric reset");
        fabric_reset(8);
        repeat (3) @(posedge fabric_clk);
        ahb_counted_transfer(0, REG_CONTROL, '0, data, error, waits, 40);
        if (error || waits > FABRIC_FIRST_ACCESS_WAITS) begin
          fail($sformatf("register map 9.4: first core read after a fabric reset ended with hresp %0d after %0d wait states",
                         error, waits));
        end else if (data !== 32'h0) begin
          fail($sformatf("register map 9.4: CONTROL reads %08h in the first access after a fabric reset, 0 expected",
                         data));
        end
      end
    join
    wait_idle(1000, "traffic across the second fabric reset");
    fence_scope(16);
  endtask

  // L5: a fabric reset alone in the middle of core traffic and of a register
  // write. The core keeps working, and a register access in the first cycle
  // after the reset is served.
  task automatic test_fabric_reset();
    longint fills;
    fills = 0;
    fork
      begin
        for (int i = 0; i < 700; i++) begin
          background_traffic(i, 16);
          if (i == 150) begin
            fills = l2_fills_in;
          end
          if (i == 400) begin
            fills = l2_fills_in - fills;
          end
          step(1);
        end
      end
      begin
        step(150);
        fabric_reset_during_write();
      end
    join
    if (fills == 0) begin
      fail("no fill reached the L2 while the fabric domain was in reset");
    end
    wait_idle(1000, "traffic across the fabric reset");
    fence_scope(16);
  endtask

  // ---------------------------------------------------------------------------
  // Minimum reset width
  // ---------------------------------------------------------------------------

  // Each reset pin is held low for exactly two periods of its own clock, the
  // shortest that interface 10.1 and 10.4 allow, with the pulse placed against
  // both clocks.
  localparam int RESET_PHASE_SEARCH = 64;

  // A core reset ends a core register access in flight within six fabric
  // cycles of reaching the crossing (register map 9.4).
  localparam int CORE_RESET_ABORT_CYCLES = 6;

  // The register map gives no bound of its own for CORE_READY after a core
  // reset. The bench adds the synchronizer (three core cycles, under two
  // fabric cycles), the four fabric cycles in which the fabric side may still
  // see the core in reset, and the 16 wait states that the register map
  // allows an access that waits for the crossing to resume.
  localparam int CORE_READY_CYCLES = 2 + 4 + FABRIC_FIRST_ACCESS_WAITS;

  realtime      core_edge_at;
  realtime      core_edge_before;
  realtime      fabric_edge_at;
  bit           reset_sweep_running;

  always @(posedge core_clk) begin
    core_edge_before = core_edge_at;
    core_edge_at = $realtime;
  end

  always @(posedge fabric_clk) begin
    fabric_edge_at = $realtime;
  end

  function automatic longint to_ps(realtime value);
    return longint'(value * 1000.0);
  endfunction

  function automatic string response_name(bit error);
    if (error) begin
      return "ERROR";
    end
    return "OKAY";
  endfunction

  // Returns one fabric cycle before the edge from which the pulse is timed,
  // so that an address phase driven now is sampled at that edge. Of the next
  // RESET_PHASE_SEARCH edges, the one is taken that puts the start of the
  // pulse closest to core_offset after a core edge.
  task automatic wait_reset_phase(int fabric_cycles, real fabric_offset, real core_offset);
    longint fabric_edge;
    longint fabric_period;
    longint core_period;
    longint best_error;
    int best;
    @(posedge fabric_clk);
    fabric_edge = to_ps($realtime);
    @(posedge fabric_clk);
    fabric_period = to_ps($realtime) - fabric_edge;
    fabric_edge = to_ps($realtime);
    core_period = to_ps(core_edge_at) - to_ps(core_edge_before);
    best = 1;
    best_error = core_period;
    for (int n = 1; n <= RESET_PHASE_SEARCH; n++) begin
      longint start;
      longint error;
      start = fabric_edge + (n + fabric_cycles) * fabric_period + to_ps(fabric_offset);
      error = (start - to_ps(core_edge_at)) % core_period - to_ps(core_offset);
      if (error < 0) begin
        error = -error;
      end
      if (core_period - error < error) begin
        error = core_period - error;
      end
      if (error < best_error) begin
        best = n;
        best_error = error;
      end
    end
    repeat (best - 1) @(posedge fabric_clk);
  endtask

  // Background traffic of one scope, with snoops while the host readies are
  // open, until the sweep ends
  task automatic reset_sweep_traffic(int scope);
    int i;
    i = 0;
    while (reset_sweep_running) begin
      background_traffic(5000 + i, scope);
      if (i % 37 == 0 && host_readies_open() && !core_in_reset) begin
        sector_t sector;
        sector = sector_of(line_at(i % 4, ((5000 + i) / 4) % 256, 'h60 + scope), i % 2);
        if (!host_snoop_busy(sector)) begin
          void'(host_snoop_send(i % 2 ? cpc_pkg::SNP_SHR : cpc_pkg::SNP_INV, sector, 0));
        end
      end
      i++;
      step(1);
    end
  endtask

  // One core reset of exactly two core periods. A fabric register read, or a
  // CONTROL write when write_in_flight is set, has its address phase at the
  // edge from which the pulse is timed. The first core register access
  // follows at once: at the first fabric edge after core_rst_n rises, or
  // after the write in flight has ended. A snoop and an L2 READ wait through
  // the reset for the first cycle that the readies and credits allow.
  task automatic core_reset_minimum_pulse(int index, real fabric_offset, real core_offset, bit write_in_flight,
                                          int fabric_cycles);
    l2_command   command;
    host_snoop   snoop;
    realtime     fall;
    realtime     rise;
    realtime     deadline;
    real         fall_fabric;
    real         fall_core;
    bit          risen;
    bit          first_cycle;
    bit          first_error;
    int          first_waits;
    logic [31:0] first_data;
    string       in_flight;
    logic [31:0] status;
    bit          error;
    int          ready_cycles;

    core_write(REG_CONTROL, CONTROL_PATTERN, "CONTROL before a minimum-width core reset");
    wait_reset_phase(fabric_cycles, fabric_offset, core_offset);
    risen = 0;
    first_cycle = 1;
    fork
      begin
        logic [31:0] data;
        bit          flight_error;
        int          waits;
        if (write_in_flight) begin
          int limit;
          // The address phase, the fall within fabric_cycles + 1 cycles, and
          // one core edge before the reset reaches the crossing
          limit = fabric_cycles + 3 + CORE_RESET_ABORT_CYCLES;
          if (limit < CORE_ACCESS_CYCLES) begin
            limit = CORE_ACCESS_CYCLES;
          end
          ahb_counted_transfer(1, REG_CONTROL, CONTROL_PATTERN | 32'h4000_0000, data, flight_error, waits, limit + 1);
          in_flight = $sformatf("CONTROL write in flight %s after %0d wait states", response_name(flight_error),
                                waits);
          wait (risen);
          ahb_counted_transfer(0, REG_CONTROL, '0, first_data, first_error, first_waits,
                               CORE_READY_CYCLES + CORE_ACCESS_CYCLES + 1);
        end else begin
          ahb_counted_transfer(0, REG_ID, '0, data, flight_error, waits, 3);
          in_flight = "ID read in flight";
          if (flight_error || waits != 0 || data !== ID_VALUE) begin
            fail($sformatf("register map 9.4: ID read during a core reset: %08h, hresp %0d, %0d wait states", data,
                           flight_error, waits));
          end
        end
      end
      begin
        @(posedge fabric_clk);
        #(fabric_cycles * fabric_period_ns + fabric_offset);
        fall = $realtime;
        fall_fabric = fall - fabric_edge_at;
        fall_core = fall - core_edge_at;
        core_reset_begin();
        snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(line_at(index % 4, 100 + index, 'h54), index % 2), 0);
        command = l2_read(line_at((index + 1) % 4, 140 + index, 'h54), 0);
        #(2.0 * core_period_ns);
        core_reset_end();
        rise = $realtime;
        risen = 1;
        if (!write_in_flight) begin
          fork
            ahb_counted_transfer(0, REG_CONTROL, '0, first_data, first_error, first_waits,
                                 CORE_READY_CYCLES + CORE_ACCESS_CYCLES + 1);
            begin
              @(posedge fabric_clk);
              first_cycle = ahb_hready === 1'b1;
            end
          join
        end
      end
    join
    if (!first_cycle) begin
      fail("bench: the first core register access was not taken in the first fabric cycle after the core reset");
    end
    if (!first_error && first_data !== 32'h0) begin
      fail($sformatf("register map 9.4: CONTROL reads %08h in the first access after a core reset, 0 expected",
                     first_data));
    end

    // CORE_READY, then the reset values
    deadline = rise + (CORE_READY_CYCLES + 1) * fabric_period_ns;
    do begin
      ahb_read(REG_IRQ_STATUS, status, error);
    end while (!error && status[1] !== 1'b1 && $realtime < deadline);
    ready_cycles = int'(($realtime - rise) / fabric_period_ns);
    if (error || status[1] !== 1'b1) begin
      fail($sformatf("register map 9.4: IRQ_STATUS.CORE_READY still low %0d fabric cycles after a minimum-width core reset",
                     ready_cycles));
    end
    core_expect_read(REG_CONTROL, 32'h0, '1, "CONTROL after a minimum-width core reset");
    core_expect_read(REG_ERROR_INFO, 32'h0, '1, "ERROR_INFO after a minimum-width core reset");
    core_expect_read(REG_TO_L2_SECTORS, 32'h0, '1, "TO_L2_SECTORS after a minimum-width core reset");
    ahb_expect_read(REG_IRQ_ENABLE, 32'h1, '1, "IRQ_ENABLE across a core reset");

    // Ports open, and the first transfers are taken. The sweep's traffic
    // spends every command credit as it arrives, so only the levels count.
    while (!(l2_link_was_up && host_readies_open())) begin
      step(1);
      if (cycle - core_reset_rise > RESET_OPEN_CYCLES + 1) begin
        fail($sformatf("ports not open %0d cycles after a minimum-width core reset", RESET_OPEN_CYCLES + 1));
        break;
      end
    end
    wait_snoop(snoop, 100, "a snoop waiting through a minimum-width core reset");
    wait_command(command, 300, "a READ waiting through a minimum-width core reset");
    if (l2_first_command_cycle != l2_first_cmd_credit_cycle + 1) begin
      fail($sformatf("first L2 command after a minimum-width core reset at cycle %0d, its credit came at cycle %0d",
                     l2_first_command_cycle, l2_first_cmd_credit_cycle));
    end
    if (snoop.delivered != host_snp_ready_rise) begin
      fail($sformatf("snoop waiting through a minimum-width core reset taken at cycle %0d, host_snp_ready rose at %0d",
                     snoop.delivered, host_snp_ready_rise));
    end
    $display("core reset %0d: fall %0.3f ns after fabric_clk, %0.3f ns after core_clk, %s; first access %s after %0d wait states; CORE_READY by %0d fabric cycles",
             index, fall_fabric, fall_core, in_flight, response_name(first_error), first_waits, ready_cycles);
  endtask

  // Phases of the core reset. Twelve starts spread over one fabric period,
  // midway between core edges, put the synchronized reset at every part of
  // the fabric period. Five starts from just after one core edge to just
  // before the next follow, then six that fall in the first to fourth fabric
  // cycle of a CONTROL write.
  task automatic test_core_reset_minimum();
    real core_fraction [5] = '{0.02 / 1.12, 0.25, 0.5, 0.75, 1.10 / 1.12};
    bit  error;
    ahb_write(REG_IRQ_ENABLE, 32'h1, error);
    reset_sweep_running = 1;
    fork
      reset_sweep_traffic(18);
      begin
        for (int k = 0; k < 12; k++) begin
          core_reset_minimum_pulse(k, (k + 0.5) * fabric_period_ns / 12.0, core_period_ns / 2.0, 0, 0);
        end
        for (int j = 0; j < 5; j++) begin
          core_reset_minimum_pulse(12 + j, (2 * j + 1) * fabric_period_ns / 10.0, core_fraction[j] * core_period_ns, 0, 0);
        end
        for (int m = 0; m < 6; m++) begin
          core_reset_minimum_pulse(17 + m, (4 * m + 3) * fabric_period_ns / 24.0, core_period_ns / 2.0, 1, m % 4);
        end
        reset_sweep_running = 0;
      end
    join
    ahb_write(REG_IRQ_ENABLE, 32'h0, error);
    wait_idle(1000, "traffic after the minimum-width core resets");
    flush_scope(18);
    fence_scope(18);
  endtask

  // Core resets that meet the host port taking a snoop answer. The port takes
  // the answer of a snoop at one of the core edges from the one after the
  // snoop's transfer to the one at which the answer is transferred on the
  // pins, which interface 6.2 bounds to 6 cycles. One reset is started in
  // each of those cycles in turn, so one of them falls in the core domain at
  // the very edge at which the port takes the answer. A core reset returns
  // every counter to its reset value (register map 9.4) and no message is
  // exchanged after it, so all six counters must read zero once the core is
  // out of reset: an event taken before the reset is not counted after it.
  localparam int SNOOP_ANSWER_RESETS = 8;

  task automatic test_core_reset_on_snoop_answer();
    host_snoop snoop;
    sector_t   sector;
    longint    start;
    int        latency;
    string     what;
    what = "core reset as the host port takes a snoop answer";
    // A sector that no test has read, so that each snoop is answered RSP_I
    // from an absent line at the same pace
    sector = sector_of(line_at(1, 183, 'h51), 0);
    wait_idle(1000, what);
    snoop = host_snoop_send(cpc_pkg::SNP_INV, sector, 0);
    wait_snoop(snoop, 100, what);
    latency = int'(snoop.answered - snoop.delivered);
    if (latency < 1 || latency > SNOOP_ANSWER_RESETS - 1) begin
      fail($sformatf("bench: %s: answer %0d cycles after the snoop's transfer, the resets cover 1 to %0d",
                     what, latency, SNOOP_ANSWER_RESETS - 1));
    end
    for (int k = 0; k < SNOOP_ANSWER_RESETS; k++) begin
      wait_idle(1000, what);
      snoop = host_snoop_send(cpc_pkg::SNP_INV, sector, 0);
      start = cycle;
      while (snoop.delivered == 0) begin
        step(1);
        if (cycle - start > 100) begin
          fail($sformatf("%s: snoop not transferred in 100 cycles", what));
          finish_on_failure();
        end
      end
      if (cycle != snoop.delivered) begin
        fail($sformatf("bench: %s: snoop transferred at cycle %0d, seen at %0d", what, snoop.delivered, cycle));
      end
      // The synchronizer's output falls k + 1 core edges after the transfer
      step(k);
      core_reset_begin();
      step(8);
      core_reset_release();
      fork
        core_first_register_access();
        wait_link_up();
      join
      $display("%s: reset %0d falls in the core domain %0d cycles after the snoop's transfer, answer at %0d without a reset",
               what, k, k + 1, latency);
      expect_bench_counters();
    end
  endtask

  // One fabric reset of exactly two fabric periods, with a CONTROL write in
  // flight when write_in_flight is set. The first register access has its
  // address phase at the fourth fabric edge after fabric_rst_n rises, because
  // the slave leaves reset at the third. With fabric_first set it reads
  // IRQ_ENABLE before CONTROL.
  task automatic fabric_reset_minimum_pulse(int index, real core_offset, bit write_in_flight, int fabric_cycles,
                                            bit fabric_first);
    realtime     fall;
    real         fall_core;
    bit          write_done;
    logic [31:0] data;
    bit          error;
    int          waits;
    bit          first_cycle;
    string       first_name;

    first_name = "CONTROL";
    if (fabric_first) begin
      first_name = "IRQ_ENABLE";
    end
    core_write(REG_CONTROL, CONTROL_PATTERN, "CONTROL before a minimum-width fabric reset");
    ahb_write(REG_IRQ_ENABLE, 32'h1, error);
    wait_reset_phase(fabric_cycles, fabric_period_ns / 2.0, core_offset);
    write_done = !write_in_flight;
    fork
      begin
        if (write_in_flight) begin
          logic [31:0] ignored;
          bit          ignored_error;
          ahb_transfer(1, REG_CONTROL, CONTROL_PATTERN | 32'h4000_0000, ignored, ignored_error, 20);
          write_done = 1;
        end
      end
      begin
        @(posedge fabric_clk);
        #(fabric_cycles * fabric_period_ns + fabric_period_ns / 2.0);
        fall = $realtime;
        fall_core = fall - core_edge_at;
        fabric_rst_n = 0;
        #(2.0 * fabric_period_ns);
        fabric_rst_n = 1;
        repeat (3) @(posedge fabric_clk);
        if (!write_done) begin
          fail("register map 9.4: a CONTROL write in flight did not end during a minimum-width fabric reset");
        end
      end
    join

    // First access, then CONTROL at its reset value from the core
    first_cycle = 1;
    fork
      if (fabric_first) begin
        int first_waits;
        ahb_counted_transfer(0, REG_IRQ_ENABLE, '0, data, error, first_waits, 3);
        if (error || first_waits != 0 || data !== 32'h0) begin
          fail($sformatf("register map 9.4: IRQ_ENABLE reads %08h (hresp %0d, %0d wait states) first after a fabric reset",
                         data, error, first_waits));
        end
        ahb_counted_transfer(0, REG_CONTROL, '0, data, error, waits, FABRIC_FIRST_ACCESS_WAITS + 4);
      end else begin
        ahb_counted_transfer(0, REG_CONTROL, '0, data, error, waits, FABRIC_FIRST_ACCESS_WAITS + 4);
      end
      begin
        @(posedge fabric_clk);
        first_cycle = ahb_hready === 1'b1;
      end
    join
    if (!first_cycle) begin
      fail("bench: the first register access was not taken in the first fabric cycle after the fabric reset");
    end
    if (error || waits > FABRIC_FIRST_ACCESS_WAITS) begin
      fail($sformatf("register map 9.4: core read after a minimum-width fabric reset ended with hresp %0d after %0d wait states",
                     error, waits));
    end else if (data !== 32'h0) begin
      fail($sformatf("register map 9.4: CONTROL reads %08h after a minimum-width fabric reset, 0 expected", data));
    end
    ahb_expect_read(REG_IRQ_STATUS, 32'h2, 32'h2, "IRQ_STATUS.CORE_READY after a minimum-width fabric reset");
    if (!fabric_first) begin
      ahb_expect_read(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after a minimum-width fabric reset");
    end
    if (write_in_flight) begin
      $display("fabric reset %0d: fall %0.3f ns after core_clk in fabric cycle %0d of a CONTROL write; %s first, CONTROL after %0d wait states",
               index, fall_core, fabric_cycles + 1, first_name, waits);
    end else begin
      $display("fabric reset %0d: fall %0.3f ns after core_clk; %s first, CONTROL after %0d wait states", index, fall_core,
               first_name, waits);
    end
    step(40);
  endtask

  // Phases of the fabric reset: eight starts spread over one core period,
  // midway between fabric edges. Every other pulse falls in the first to
  // fourth fabric cycle of a CONTROL write. Fills must reach the L2, the link
  // must stay up throughout, and the counters must be kept.
  task automatic test_fabric_reset_minimum();
    longint fills;
    longint link_down;
    fills = l2_fills_in;
    link_down = l2_link_down_cycle;
    reset_sweep_running = 1;
    fork
      reset_sweep_traffic(19);
      begin
        for (int k = 0; k < 8; k++) begin
          fabric_reset_minimum_pulse(k, (k + 0.5) * core_period_ns / 8.0, k % 2 == 0, (k / 2) % 4, k % 4 == 1 || k % 4 == 2);
        end
        reset_sweep_running = 0;
      end
    join
    if (l2_fills_in == fills) begin
      fail("no fill reached the L2 across the minimum-width fabric resets");
    end
    if (l2_link_down_cycle != link_down) begin
      fail($sformatf("the L2 link went down at cycle %0d during the minimum-width fabric resets", l2_link_down_cycle));
    end
    wait_idle(1000, "traffic across the minimum-width fabric resets");
    fence_scope(19);
    expect_bench_counters();
  endtask

  // ---------------------------------------------------------------------------
  // Run selection
  // ---------------------------------------------------------------------------

  task automatic run_test(string name);
    case (name)
      "workload": begin
        test_workload();
        test_fill_counter_carry();
      end
      "snoop": begin
        test_snoop();
        test_snoop_burst_kept_ways();
        test_snoop_meets_evict();
        test_snoop_again_while_data_waits();
        test_snoop_meets_inval_release();
      end
      "review_ordinary": begin
        start_up();
        test_partial_on_owned();
        test_snoop_during_recall();
        test_grant_then_snoop();
        test_snoop_meets_writeback();
        test_snoop_ahead_of_merge();
        test_flush_then_fence();
        test_flush_half_owned();
        expect_bench_counters();
      end
      "review_limits": begin
        l2_fill_depth = 200;
        start_up();
        test_held_channels_and_snoops();
        test_table_full_snoops();
        test_read_split_answers();
        test_snoop_against_write_back();
        test_snoop_write_back_entries();
        test_fence_under_writes();
        test_fence_under_flushes();
        test_fence_before_flush();
        test_snoop_data_behind_answer();
        test_request_behind_snoop_answer();
        test_flush_with_flush_waiting();
      end
      "limits": begin
        start_up();
        test_recall_entries_full();
        test_drain_full();
        test_credits_withheld();
        test_write_into_waiting_recall();
        test_snoop_during_answers();
        test_host_not_ready();
        test_flush_behind_flush();
        test_many_held_commands();
        test_write_back_meets_recall_data();
        test_inval_with_reads_behind();
        test_flush_with_snoops_waiting();
      end
      "errors": begin
        start_up();
        test_unexpected_messages();
        test_core_registers();
        test_errors_in_one_cycle();
        test_errors_in_groups();
        test_undefined_read_data();
      end
      "cases": begin
        start_up();
        run_case_files();
        run_model_cases();
        file_recall_before_fill();
        case_walk_meets_pending_grant();
        expect_bench_counters();
      end
      "reset_core": begin
        start_up();
        test_core_reset();
        test_core_reset_minimum();
        test_core_reset_on_snoop_answer();
      end
      "reset_fabric": begin
        start_up();
        test_fabric_reset();
        test_fabric_reset_core_access();
        test_fabric_reset_minimum();
      end
      "review_second": run_review_second();
      "random": begin
        int cycles;
        cycles = 4000;
        void'($value$plusargs("cycles=%d", cycles));
        start_up();
        test_random(cycles);
        expect_bench_counters();
      end
      default: begin
        fail($sformatf("no test named %s", name));
      end
    endcase
  endtask
