// =============================================================================
// cpc_tb_review.svh
// Directed tests of the second plan review
// =============================================================================

  // Bounds of the interface
  localparam int FENCE_IDLE_CYCLES = 8;
  localparam int LINK_DOWN_SNOOP_CYCLES = 12;

  // Kinds of snoop target in a burst
  localparam int TARGET_ABSENT = 0;
  localparam int TARGET_CLEAN = 1;
  localparam int TARGET_MODIFIED = 2;

  // ---------------------------------------------------------------------------
  // Common tasks
  // ---------------------------------------------------------------------------

  task automatic own_lines(line_t lines[$], int scope);
    l2_command commands[$];
    foreach (lines[i]) begin
      commands.push_back(l2_read(lines[i], 1, scope));
    end
    foreach (commands[i]) begin
      wait_command(commands[i], 600, "READ_OWN");
    end
  endtask

  task automatic wait_sent(l2_command command, int limit, string what);
    longint start;
    start = cycle;
    while (command.record == null) begin
      step(1);
      if (cycle - start > limit) begin
        fail($sformatf("watchdog: %s not sent after %0d cycles", what, limit));
        finish_on_failure();
        return;
      end
    end
  endtask

  function automatic bit completed(l2_command command);
    return command.record != null && command.record.done;
  endfunction

  function automatic bit recalled_since(line_t line, longint since);
    return l2_recall_seen.exists(line) && l2_recall_seen[line] >= since;
  endfunction

  // Both sectors of every line, one snoop a cycle. Each must be answered
  // RSP_I within 6 cycles and without a RECALL.
  task automatic snoop_released(line_t lines[$], string what);
    host_snoop snoops[$];
    longint start;
    start = cycle;
    foreach (lines[i]) begin
      for (int sector_bit = 0; sector_bit < 2; sector_bit++) begin
        snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(lines[i], sector_bit), 1, 1));
      end
    end
    foreach (snoops[i]) begin
      wait_snoop(snoops[i], 100, what);
      expect_answer(snoops[i], cpc_pkg::SRSP_I, what);
      if (recalled_since(snoops[i].sector[33:1], start)) begin
        fail($sformatf("%s: snoop of sector %s recalled its line again", what, sector_text(snoops[i].sector)));
      end
    end
    wait_idle(400, what);
  endtask

  // ---------------------------------------------------------------------------
  // Case 1: recall answer ahead of the L2's own WRITE_BACK
  // ---------------------------------------------------------------------------

  // The L2 writes back a modified sector while the request table is full of
  // READs whose data the home holds, so the WRITE_BACK waits in the
  // converter. A snoop of the line, of that sector or of the other one,
  // recalls it, and the L2 answers with the data of its open WRITE_BACK.
  // After the home has the data a CPU stores into one byte of the sector.
  // The WRITE_BACK must then be dropped without error and without host
  // traffic, so the CPU's byte stays in memory.
  task automatic review_write_back_behind_recall(bit snoop_other);
    line_t line;
    sector_t written;
    sector_t other;
    data_t data;
    data_t stored;
    l2_command reads[$];
    l2_command write_back;
    host_snoop snoop;
    longint released;
    string what;
    what = snoop_other ? "recall answer ahead of a WRITE_BACK, other sector snooped"
                       : "recall answer ahead of a WRITE_BACK, its sector snooped";
    line = line_at(1 + snoop_other, 90, 'h61);
    written = sector_of(line, 0);
    other = sector_of(line, 1);
    own_line(line, 9);
    data = next_pattern();
    l2_store(written, data);

    // Request table full
    host_rxd_hold = 1;
    for (int i = 0; i < TABLE_DEPTH + 3; i++) begin
      reads.push_back(l2_read(line_at(i % 4, 91 + i / 4, 'h61 + snoop_other), 0));
    end
    write_back = l2_write(written, data, '1, 9);
    wait_sent(write_back, 300, what);
    step(20);
    if (write_back.op != cpc_pkg::CMD_WRITE_BACK || completed(write_back) || host_seen("WB", written) != 0) begin
      fail($sformatf("%s: bench: the WRITE_BACK is not waiting in the converter", what));
    end

    // Recall, answered with the data of the open WRITE_BACK
    snoop = host_snoop_send(cpc_pkg::SNP_INV, snoop_other ? other : written, 0);
    wait_snoop(snoop, 200, what);
    if (snoop_other) begin
      expect_answer(snoop, cpc_pkg::SRSP_I, what);
      expect_seen("CMP", written, what);
    end else begin
      expect_answer(snoop, cpc_pkg::SRSP_I_DATA, what);
      expect_seen("SNP_DATA", written, what);
      expect_seen("CMP", other, what);
      expect_seen("EVICT", other, what);
    end
    expect_host_value(written, data, what);
    if (completed(write_back)) begin
      fail($sformatf("%s: bench: the WRITE_BACK completed while the table was full", what));
    end

    // CPU store at the home, then the table drains
    stored = host_cpu_store(written, 5);
    released = cycle;
    host_rxd_hold = 0;
    foreach (reads[i]) begin
      wait_command(reads[i], 600, what);
    end
    wait_command(write_back, 300, what);
    wait_idle(600, what);
    if (write_back.record.completed < released) begin
      fail($sformatf("%s: WRITE_DONE at cycle %0d, before the READs ahead of it could complete", what,
                     write_back.record.completed));
    end
    if (host_seen("WB", written) != snoop_other || host_seen("WR", written) != 0
        || host_seen("WR_DATA", written) != 0) begin
      fail($sformatf("%s: sector %s written %0d times by WB and %0d by WR, expected %0d and 0", what,
                     sector_text(written), host_seen("WB", written), host_seen("WR", written), snoop_other));
    end
    expect_host_value(written, stored, what);
  endtask

  // ---------------------------------------------------------------------------
  // Case 2: INVAL after the write-back of a modified sector
  // ---------------------------------------------------------------------------

  // The L2 keeps its rule for INVAL: it writes the modified sector back and
  // then sends INVAL of the scope. The write-back and the EVICT of the clean
  // sector both complete at the host before INVAL_DONE, and the line is then
  // absent for a snoop. With late_beat the write beat arrives only after the
  // INVAL command.
  task automatic review_inval_after_write_back(bit late_beat);
    line_t line;
    data_t data;
    l2_command write_back;
    l2_command inval;
    string what;
    what = late_beat ? "INVAL after a WRITE_BACK with a late beat" : "INVAL after a WRITE_BACK";
    line = line_at(late_beat, 100, 'h63);
    own_line(line, 3);
    data = next_pattern();
    l2_store(sector_of(line, 0), data);
    host_cmp_delay = 40;
    l2_wd_withhold = late_beat;
    write_back = l2_write(sector_of(line, 0), data, '1, 3);
    inval = l2_scoped(cpc_pkg::CMD_INVAL, 3);
    if (late_beat) begin
      wait_sent(inval, 100, what);
      step(10);
      if (completed(write_back) || host_seen("WB", sector_of(line, 0)) != 0) begin
        fail($sformatf("%s: WRITE_BACK completed before its beat arrived", what));
      end
      l2_wd_withhold = 0;
    end
    wait_command(inval, 1500, what);
    wait_command(write_back, 300, what);
    if (write_back.op != cpc_pkg::CMD_WRITE_BACK) begin
      fail($sformatf("%s: bench: the write of an owned sector did not leave as WRITE_BACK", what));
    end
    expect_not_seen("EVICT", sector_of(line, 0), what);
    expect_done_after(inval, host_seen_at("CMP", sector_of(line, 0)), {what, ": INVAL_DONE before the WB's CMP"});
    expect_done_after(inval, host_seen_at("CMP", sector_of(line, 1)), {what, ": INVAL_DONE before the EVICT's CMP"});
    if (host_seen("WB", sector_of(line, 0)) != 1 || host_seen("EVICT", sector_of(line, 1)) != 1
        || host_seen("WB", sector_of(line, 1)) != 0) begin
      fail($sformatf("%s: %0d WB of sector 0, %0d EVICT and %0d WB of sector 1, expected 1, 1 and 0", what,
                     host_seen("WB", sector_of(line, 0)), host_seen("EVICT", sector_of(line, 1)),
                     host_seen("WB", sector_of(line, 1))));
    end
    host_cmp_delay = 0;
    wait_idle(400, what);
    expect_host_value(sector_of(line, 0), data, what);
    snoop_released('{line}, what);
  endtask

  // ---------------------------------------------------------------------------
  // Case 3: two fences of one scope under a stream of writes
  // ---------------------------------------------------------------------------

  // Write W of scope 3 waits for its GO_WR, which the home holds. FENCE F1
  // and FENCE F2 of scope 3 follow, and then full writes of scope 3 arrive
  // one a cycle. With held_between a second held write W2 is the command
  // right after F1. Neither fence may complete before W's WR_DATA, F1 must
  // complete within FENCE_IDLE_CYCLES of it while the stream goes on and W2
  // still waits, and F2 follows F1. F2 starts when F1 completes, so it may
  // wait for every write of the scope on l2_cmd before F1's FENCE_DONE, and
  // must complete within FENCE_IDLE_CYCLES of the last of them or of F1.
  // The model checks at each FENCE_DONE that every write of the scope ahead
  // of that FENCE has completed.
  task automatic review_two_fences(bit held_between);
    sector_t first;
    sector_t second;
    l2_command fences[2];
    l2_command held[$];
    longint first_data;
    longint second_data;
    longint first_waits;
    longint second_waits;
    string what;
    what = held_between ? "two FENCEs with a held write between them" : "two FENCEs of one scope";
    first = sector_of(line_at(0, 110 + held_between, 'h64), 0);
    second = sector_of(line_at(1, 110 + held_between, 'h64), 0);
    host_go_hold[first] = 1;
    held.push_back(l2_write(first, next_pattern(), '1, 3));
    expect_seen("WR", first, what);
    fences[0] = l2_scoped(cpc_pkg::CMD_FENCE, 3);
    if (held_between) begin
      host_go_hold[second] = 1;
      held.push_back(l2_write(second, next_pattern(), '1, 3));
    end
    fences[1] = l2_scoped(cpc_pkg::CMD_FENCE, 3);
    for (int i = 0; i < 700; i++) begin
      if (l2_cmd_queue.size() < 2 && i < 600) begin
        void'(l2_write(sector_of(line_at(i % 4, 120 + (i / 8) % 60, 'h6a + held_between), (i / 4) % 2),
                       next_pattern(), '1, 3));
      end
      if (i == 150) begin
        if (completed(fences[0]) || completed(fences[1])) begin
          fail($sformatf("%s: FENCE_DONE while the GO_WR of an earlier write is held", what));
        end
        host_go_release(first);
      end
      if (i == 350) begin
        if (held_between && completed(fences[1])) begin
          fail($sformatf("%s: second FENCE_DONE while the write between the fences waits for GO_WR", what));
        end
        if (held_between) begin
          host_go_release(second);
        end
      end
      step(1);
    end
    wait_command(fences[0], 200, what);
    wait_command(fences[1], 200, what);
    foreach (held[i]) begin
      wait_command(held[i], 200, what);
    end
    wait_idle(1000, what);

    // First FENCE
    first_data = host_seen_at("WR_DATA", first);
    if (first_data < 0) begin
      fail($sformatf("%s: no WR_DATA of the held write", what));
    end
    for (int i = 0; i < 2; i++) begin
      if (fences[i].record.completed < first_data) begin
        fail($sformatf("%s: FENCE_DONE at cycle %0d, before the held write's WR_DATA at %0d", what,
                       fences[i].record.completed, first_data));
      end
    end
    first_waits = ref_model.last_completion(3, fences[0].record.issued);
    if (first_waits != first_data) begin
      fail($sformatf("%s: bench: last write ahead of the first FENCE completed at %0d, W's WR_DATA at %0d", what,
                     first_waits, first_data));
    end
    if (held_between && held[1].record.issued != fences[0].record.issued + 1) begin
      fail($sformatf("%s: bench: W2 sent at %0d, not right after the first FENCE at %0d", what,
                     held[1].record.issued + 1, fences[0].record.issued + 1));
    end
    if (fences[0].record.completed > first_waits + FENCE_IDLE_CYCLES) begin
      fail($sformatf("%s: first FENCE_DONE at %0d, %0d cycles after its last write left at %0d, the bound is %0d",
                     what, fences[0].record.completed, fences[0].record.completed - first_waits, first_waits,
                     FENCE_IDLE_CYCLES));
    end

    // Second FENCE
    if (fences[1].record.completed <= fences[0].record.completed) begin
      fail($sformatf("%s: second FENCE_DONE at %0d, not after the first at %0d", what,
                     fences[1].record.completed, fences[0].record.completed));
    end
    if (held_between) begin
      second_data = host_seen_at("WR_DATA", second);
      if (second_data < 0 || fences[1].record.completed < second_data) begin
        fail($sformatf("%s: second FENCE_DONE at %0d, the write between the fences left at %0d", what,
                       fences[1].record.completed, second_data));
      end
    end
    second_waits = ref_model.last_completion(3, fences[0].record.completed - 1);
    if (second_waits < fences[0].record.completed) begin
      second_waits = fences[0].record.completed;
    end
    if (fences[1].record.completed > second_waits + FENCE_IDLE_CYCLES) begin
      fail($sformatf({"%s: second FENCE_DONE at %0d, %0d cycles after the last item it may wait for at %0d, ",
                      "the bound is %0d"}, what, fences[1].record.completed, fences[1].record.completed - second_waits,
                     second_waits, FENCE_IDLE_CYCLES));
    end
    $display("%s: FENCE_DONE %0d cycles after W's WR_DATA, and %0d after the last item the second may wait for",
             what, fences[0].record.completed - first_data, fences[1].record.completed - second_waits);
  endtask

  // ---------------------------------------------------------------------------
  // Case 4: bursts of map-changing snoops to one bank
  // ---------------------------------------------------------------------------

  // One snoop a cycle to the given sectors, all in one map bank. Owned
  // targets must be recalled and answered by what the L2 holds, absent ones
  // answered RSP_I within 6 cycles and one more for each cycle in which the
  // snoop window was full. The first four snoops must be taken in
  // consecutive cycles. Returns the snoops.
  task automatic snoop_burst(sector_t sectors[$], int kinds[$], string what, output host_snoop snoops[$]);
    longint start;
    start = cycle;
    snoops.delete();
    foreach (sectors[i]) begin
      snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sectors[i], 1, kinds[i] == TARGET_ABSENT));
    end
    foreach (snoops[i]) begin
      wait_snoop(snoops[i], 300, what);
      expect_answer(snoops[i], kinds[i] == TARGET_MODIFIED ? cpc_pkg::SRSP_I_DATA : cpc_pkg::SRSP_I, what);
      if (kinds[i] != TARGET_ABSENT && !recalled_since(sectors[i][33:1], start)) begin
        fail($sformatf("%s: snoop of owned sector %s answered without a RECALL", what, sector_text(sectors[i])));
      end
      if (kinds[i] == TARGET_ABSENT && recalled_since(sectors[i][33:1], start)) begin
        fail($sformatf("%s: snoop of absent sector %s sent a RECALL", what, sector_text(sectors[i])));
      end
      if (i > 0 && i < 4 && snoops[i].delivered != snoops[i - 1].delivered + 1) begin
        fail($sformatf("%s: snoop %0d of the burst taken at cycle %0d, the one before at %0d", what, i,
                       snoops[i].delivered, snoops[i - 1].delivered));
      end
    end
  endtask

  // Owned lines in sets first to first + count - 1 of one bank, every third
  // one modified in its snooped sector, snooped in consecutive cycles with
  // an absent line after every absent_every targets, then snooped again.
  task automatic review_bank_burst(int bank, int first, int count, int absent_every, string what);
    line_t lines[$];
    sector_t sectors[$];
    int kinds[$];
    host_snoop snoops[$];
    int absent;
    for (int i = 0; i < count; i++) begin
      lines.push_back(line_at(bank, first + i, 'h66));
    end
    own_lines(lines, 12);
    absent = 0;
    foreach (lines[i]) begin
      if (i % 3 == 0) begin
        l2_store(sector_of(lines[i], i % 2), next_pattern());
      end
      sectors.push_back(sector_of(lines[i], i % 2));
      kinds.push_back(i % 3 == 0 ? TARGET_MODIFIED : TARGET_CLEAN);
      if (absent_every != 0 && i % absent_every == absent_every - 1) begin
        sectors.push_back(sector_of(line_at(bank, 200 + absent, 'h66), absent % 2));
        kinds.push_back(TARGET_ABSENT);
        absent++;
      end
    end
    snoop_burst(sectors, kinds, what, snoops);
    $display("%s: %0d snoops taken from cycle %0d to %0d", what, snoops.size(), snoops[0].delivered,
             snoops[snoops.size() - 1].delivered);
    wait_idle(400, what);
    snoop_released(lines, {what, ", snooped again"});
  endtask

  // Grants of three READ_OWN lines land in the same cycles as a burst of
  // snoops to owned lines of the same sets, mixed with absent lines. The
  // grants' map writes and the snoops' must all survive, so the granted
  // lines are recalled by a later snoop and the snooped ones are not.
  task automatic review_bank_burst_with_grants(int bank);
    line_t granted[$];
    line_t owned[$];
    sector_t sectors[$];
    int kinds[$];
    host_snoop snoops[$];
    l2_command reads[$];
    longint start;
    int together;
    string what;
    what = "snoops and grants in one bank";
    for (int i = 0; i < 6; i++) begin
      owned.push_back(line_at(bank, 40 + i, 'h67));
    end
    own_lines(owned, 12);
    for (int i = 0; i < 3; i++) begin
      granted.push_back(line_at(bank, 40 + i, 'h68));
    end

    // Grants held at the home until the burst starts
    host_rxd_hold = 1;
    foreach (granted[i]) begin
      reads.push_back(l2_read(granted[i], 1, 12));
    end
    start = cycle;
    while (cycle - start < 200 && !(host_seen("RD_OWN", sector_of(granted[2], 1)) != 0)) begin
      step(1);
    end
    step(host_latency + 2);
    foreach (owned[i]) begin
      if (i % 2 == 0) begin
        l2_store(sector_of(owned[i], 0), next_pattern());
      end
      sectors.push_back(sector_of(owned[i], 0));
      kinds.push_back(i % 2 == 0 ? TARGET_MODIFIED : TARGET_CLEAN);
      if (i % 2 == 1) begin
        sectors.push_back(sector_of(line_at(bank, 50 + i, 'h67), 1));
        kinds.push_back(TARGET_ABSENT);
      end
    end
    host_rxd_hold = 0;
    snoop_burst(sectors, kinds, what, snoops);
    foreach (reads[i]) begin
      wait_command(reads[i], 300, what);
    end
    wait_idle(400, what);

    // The bench must have put grants and snoops in the same cycles
    together = 0;
    foreach (snoops[i]) begin
      foreach (granted[j]) begin
        for (int sector_bit = 0; sector_bit < 2; sector_bit++) begin
          if (host_grant_cycle.exists(sector_of(granted[j], sector_bit))
              && host_grant_cycle[sector_of(granted[j], sector_bit)] == snoops[i].delivered) begin
            together++;
          end
        end
      end
    end
    if (together < 4) begin
      fail($sformatf("%s: bench: only %0d grants in the cycle of a snoop", what, together));
    end
    $display("%s: %0d of 6 grants taken in the cycle of a snoop", what, together);

    foreach (granted[i]) begin
      for (int sector_bit = 0; sector_bit < 2; sector_bit++) begin
        if (!l2_owns(sector_of(granted[i], sector_bit))
            || ref_model.home_view(sector_of(granted[i], sector_bit)) != GRANT_OWNED) begin
          fail($sformatf("%s: granted sector %s is not owned on both sides", what,
                         sector_text(sector_of(granted[i], sector_bit))));
        end
      end
    end
    snoop_released(owned, {what, ", snooped again"});

    // The granted lines are still owned in the map
    start = cycle;
    foreach (granted[i]) begin
      host_snoop snoop;
      snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(granted[i], 1), 0);
      wait_snoop(snoop, 200, what);
      expect_answer(snoop, cpc_pkg::SRSP_I, what);
      if (!recalled_since(granted[i], start)) begin
        fail($sformatf("%s: snoop of granted sector %s answered without a RECALL", what,
                       sector_text(sector_of(granted[i], 1))));
      end
    end
    wait_idle(400, what);
  endtask

  // ---------------------------------------------------------------------------
  // Case 5: L2 reset during a recall
  // ---------------------------------------------------------------------------

  // The L2 resets alone while the RECALL of line X waits for its answer. X
  // has a modified sector, which the reset loses. While the L2 is down, owned
  // line Y and nine more owned lines are snooped. Four kept lines and a line
  // V with one sector given up stay owned in the map. A READ whose data the
  // home holds, and a FENCE behind a write whose GO_WR the home holds, are
  // outstanding at the reset.
  //
  // While the link is down every recall counts as answered ACK, so every
  // snoop is answered RSP_I within LINK_DOWN_SNOOP_CYCLES of the fall, of
  // its transfer, or of the CMP that gave it a place in the snoop window,
  // and the other sector of a recalled line leaves by EVICT. l2_cpc_up falls in the cycle
  // after l2_peer_up and rises only after the last owned sector has been
  // given up by EVICT with its CMP. Afterwards the converter owns nothing,
  // sends no fill or completion for the commands of before the reset, and
  // takes a command in the first cycle its credit allows. The write ahead of
  // the FENCE still reaches the host.
  task automatic review_l2_reset();
    line_t x;
    line_t y;
    line_t v;
    line_t others[$];
    line_t kept[$];
    line_t every[$];
    sector_t owned_sectors[$];
    line_t read_line;
    sector_t fenced;
    data_t fenced_data;
    l2_command read;
    l2_command fence;
    l2_command first_after;
    l2_command partial;
    host_snoop x_snoop;
    host_snoop y_snoop;
    host_snoop snoops[$];
    data_t data;
    longint start;
    longint down;
    longint data_released;
    longint offered;
    int lost_evicts;
    string what;
    what = "L2 reset during a recall";
    x = line_at(0, 140, 'h69);
    y = line_at(1, 140, 'h69);
    v = line_at(2, 140, 'h69);
    read_line = line_at(3, 140, 'h69);
    for (int i = 0; i < 9; i++) begin
      others.push_back(line_at(i % 4, 141 + i, 'h69));
    end
    for (int i = 0; i < 4; i++) begin
      kept.push_back(line_at(i, 150, 'h69));
    end
    own_lines('{x, y}, 14);
    own_lines(others, 15);
    own_lines(kept[0:1], 14);
    own_lines(kept[2:3], 15);
    own_line(v, 15);
    l2_store(sector_of(x, 0), next_pattern());
    l2_store(sector_of(kept[0], 0), next_pattern());
    void'(l2_write(sector_of(v, 0), next_pattern(), '1, 15));
    wait_idle(400, what);
    every = {x, y, others, kept, v};
    foreach (every[i]) begin
      for (int sector_bit = 0; sector_bit < 2; sector_bit++) begin
        if (ref_model.home_view(sector_of(every[i], sector_bit)) == GRANT_OWNED) begin
          owned_sectors.push_back(sector_of(every[i], sector_bit));
        end
      end
    end

    // A READ and a FENCE outstanding at the reset, and a RECALL of X without
    // an answer
    fenced = sector_of(line_at(0, 151, 'h69), 1);
    fenced_data = next_pattern();
    host_go_hold[fenced] = 1;
    wait_command(l2_write(fenced, fenced_data, '1, 15), 200, what);
    fence = l2_scoped(cpc_pkg::CMD_FENCE, 15);
    host_rxd_hold = 1;
    read = l2_read(read_line, 0);
    expect_seen("RD_SHR", sector_of(read_line, 1), what);
    if (completed(fence)) begin
      fail($sformatf("%s: bench: FENCE complete before the reset", what));
    end
    l2_recall_hold = 1;
    start = cycle;
    x_snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(x, 0), 0);
    wait_recall(x, start, 100, what);
    step(5);
    if (x_snoop.answer_seen) begin
      fail($sformatf("%s: bench: snoop of X answered before the L2 reset", what));
    end

    // L2 reset
    l2_reset_begin();
    start = cycle;
    while (l2_peer_fall_cycle < l2_reset_cycle && cycle - start < 10) begin
      step(1);
    end
    down = l2_peer_fall_cycle;
    step(20);
    if (l2_cpc_fall_cycle != down + 1) begin
      fail($sformatf("%s: l2_peer_up fell at cycle %0d, l2_cpc_up at %0d", what, down, l2_cpc_fall_cycle));
    end

    // Snoops while the L2 is down
    y_snoop = host_snoop_send(cpc_pkg::SNP_INV, sector_of(y, 1), 0);
    wait_snoop(y_snoop, 100, what);
    offered = cycle + 1;
    foreach (others[i]) begin
      snoops.push_back(host_snoop_send(cpc_pkg::SNP_INV, sector_of(others[i], 0), 1));
    end
    foreach (snoops[i]) begin
      wait_snoop(snoops[i], 400, what);
      if (snoops[i].delivered > offered + 2 * host_latency + 40) begin
        fail($sformatf("%s: snoop of %s offered at %0d taken only at %0d", what, sector_text(snoops[i].sector),
                       offered, snoops[i].delivered));
      end
    end
    wait_snoop(x_snoop, 100, what);
    snoops = {x_snoop, y_snoop, snoops};
    foreach (snoops[i]) begin
      expect_answer(snoops[i], cpc_pkg::SRSP_I, what);
      if (snoops[i] != x_snoop && recalled_since(snoops[i].sector[33:1], down)) begin
        fail($sformatf("%s: RECALL of line %s while the L2 is down", what, sector_text(snoops[i].sector)));
      end
    end
    expect_seen("EVICT", sector_of(x, 1), what, 40);
    expect_seen("EVICT", sector_of(y, 0), what, 40);

    // The home answers the READ and the held write while the L2 is down
    data_released = cycle;
    host_rxd_hold = 0;
    host_go_release(fenced);

    // The L2 comes back, with a READ to send at its first credit
    step(300 - int'(cycle - down));
    first_after = l2_read(line_at(3, 151, 'h69), 0);
    l2_reset_end();
    start = cycle;
    while (l2_cpc_up !== 1'b1 && cycle - start < 1500) begin
      step(1);
    end
    if (l2_cpc_up !== 1'b1) begin
      fail($sformatf("%s: l2_cpc_up still low 1,500 cycles after the L2 came back", what));
    end
    foreach (owned_sectors[i]) begin
      if (ref_model.home_view(owned_sectors[i]) == GRANT_OWNED) begin
        fail($sformatf("%s: l2_cpc_up rose at cycle %0d while the converter still owns sector %s", what,
                       l2_cpc_rise_cycle, sector_text(owned_sectors[i])));
      end else if (host_seen_at("EVICT", owned_sectors[i]) >= 0
                   && host_seen_at("CMP", owned_sectors[i]) < host_seen_at("EVICT", owned_sectors[i])) begin
        fail($sformatf("%s: l2_cpc_up rose at cycle %0d before the CMP of the EVICT of sector %s", what,
                       l2_cpc_rise_cycle, sector_text(owned_sectors[i])));
      end
    end
    lost_evicts = 0;
    foreach (kept[i]) begin
      for (int sector_bit = 0; sector_bit < 2; sector_bit++) begin
        if (host_seen_at("EVICT", sector_of(kept[i], sector_bit)) <= data_released) begin
          lost_evicts++;
        end
      end
    end
    if (host_seen_at("EVICT", sector_of(v, 1)) <= data_released) begin
      lost_evicts++;
    end
    if (lost_evicts != 0) begin
      fail($sformatf("%s: %0d owned sectors not given up, or given up before the request entries were free",
                     what, lost_evicts));
    end
    wait_link_up(400);
    wait_command(first_after, 300, what);
    if (l2_first_command_cycle != l2_first_cmd_credit_cycle + 1) begin
      fail($sformatf("%s: first L2 command after the L2 reset at cycle %0d, its credit came at cycle %0d", what,
                     l2_first_command_cycle, l2_first_cmd_credit_cycle));
    end

    // Answer times, now that every recall entry of the snoops has its CMP.
    // The snoop held at the fall counts from the fall. A later one counts
    // from the cycle before the window took it, which is its transfer when
    // the window had room, and otherwise the CMP that freed a place.
    foreach (snoops[i]) begin
      longint from;
      from = snoops[i] == x_snoop ? down : host_snoop_taken(snoops[i]) - 1;
      if (snoops[i] != x_snoop && snoops[i].answered < from + SNOOP_FASTEST_CYCLES) begin
        fail($sformatf("%s: bench: window replay takes the snoop of %s at %0d, too late for its answer at %0d",
                       what, sector_text(snoops[i].sector), from + 1, snoops[i].answered));
      end else if (snoops[i].answered > from + LINK_DOWN_SNOOP_CYCLES) begin
        fail($sformatf("%s: snoop of %s transferred at %0d answered at %0d, the bound is %0d (counted from %0d)",
                       what, sector_text(snoops[i].sector), snoops[i].delivered, snoops[i].answered,
                       from + LINK_DOWN_SNOOP_CYCLES, from));
      end
      $display("%s: snoop of %s transferred at %0d, answered at %0d, bound %0d", what,
               sector_text(snoops[i].sector), snoops[i].delivered, snoops[i].answered, from + LINK_DOWN_SNOOP_CYCLES);
    end
    wait_idle(600, what);

    // Every owned sector was given up exactly once
    foreach (owned_sectors[i]) begin
      int given_up;
      given_up = host_seen("EVICT", owned_sectors[i]) + host_seen("WB", owned_sectors[i]);
      if (owned_sectors[i] == sector_of(x, 0) || owned_sectors[i] == sector_of(y, 1)) begin
        given_up++;
      end
      foreach (others[j]) begin
        if (owned_sectors[i] == sector_of(others[j], 0)) begin
          given_up++;
        end
      end
      if (given_up != 1) begin
        fail($sformatf("%s: sector %s given up %0d times", what, sector_text(owned_sectors[i]), given_up));
      end
    end
    if (host_seen("WB", sector_of(x, 0)) != 0 || host_seen("SNP_DATA", sector_of(x, 0)) != 0) begin
      fail($sformatf("%s: data sent for sector %s, whose modified data the L2 reset lost", what,
                     sector_text(sector_of(x, 0))));
    end
    foreach (every[i]) begin
      if (recalled_since(every[i], down)) begin
        fail($sformatf("%s: RECALL of line %s, owned before the reset, at cycle %0d", what,
                       sector_text(sector_of(every[i], 0)), l2_recall_seen[every[i]]));
      end
    end

    expect_host_value(fenced, fenced_data, {what, ": write ahead of a FENCE accepted before the reset"});

    // A partial write to a sector owned before the reset is a write of a
    // sector the converter does not own
    data = next_pattern();
    partial = l2_write(sector_of(kept[1], 0), data, mask_bytes(8, 8), 14);
    wait_command(partial, 400, what);
    wait_idle(400, what);
    if (partial.op != cpc_pkg::CMD_WRITE || host_seen("RD_OWN", sector_of(kept[1], 0)) != 2
        || host_seen("WB", sector_of(kept[1], 0)) != 1) begin
      fail($sformatf("%s: partial WRITE after the reset: op %0d, %0d RD_OWN and %0d WB of sector %s", what,
                     partial.op, host_seen("RD_OWN", sector_of(kept[1], 0)), host_seen("WB", sector_of(kept[1], 0)),
                     sector_text(sector_of(kept[1], 0))));
    end
    expect_no_error({what, ": ERROR_INFO after a partial WRITE"});
    snoop_released(every, {what, ", lines owned before it"});
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  task automatic run_review_second();
    l2_fill_depth = 200;
    start_up();
    review_write_back_behind_recall(0);
    review_write_back_behind_recall(1);
    review_inval_after_write_back(0);
    review_inval_after_write_back(1);
    review_two_fences(0);
    review_two_fences(1);
    review_bank_burst(2, 20, 4, 0, "four map-changing snoops to one bank");
    review_bank_burst(2, 24, 6, 0, "six map-changing snoops to one bank");
    review_bank_burst(3, 20, 6, 2, "map-changing and absent snoops to one bank");
    review_bank_burst_with_grants(2);
    expect_bench_counters();
    review_l2_reset();
  endtask
