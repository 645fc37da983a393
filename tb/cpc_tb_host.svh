// =============================================================================
// cpc_tb_host.svh
// Host home agent with memory and snoop source
// =============================================================================

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  int           host_latency;
  bit           host_exclusive_reads;
  bit [1:0]     host_req_hold;
  bit           host_txd_hold;
  bit           host_srsp_hold;
  bit           host_rxd_hold;

  host_message  host_rsp_queue[$];
  host_message  host_rxd_queue[$];
  host_message  host_rsp_current;
  host_message  host_rxd_current;
  host_request  host_ids[int];
  host_request  host_wr_waiting[int][$];
  bit           host_go_hold[sector_t];
  host_message  host_go_parked[sector_t];

  host_snoop    host_snoop_queue[$];
  host_snoop    host_snoop_current;
  host_snoop    host_snoops[int];
  int           host_next_snoop_id;
  host_snoop    host_given_up[sector_t];
  longint       host_grant_cycle[sector_t];
  int           host_snoop_on_grant[sector_t];
  int           host_snoop_before_grant[sector_t];
  int           host_rd_own_entry[sector_t];
  host_snoop    host_grant_snoops[$];

  // Snoop window as seen from the pins
  localparam int SNOOP_FASTEST_CYCLES = 5;
  localparam int SNOOP_RESPONSE_CYCLES = 6;
  localparam int SNOOP_WINDOW = 7;
  localparam longint NEVER = 64'h7fff_ffff_ffff_ffff;
  host_snoop    host_snoop_log[$];
  host_snoop    host_line_snoop[line_t];
  host_snoop    host_recall_snoop[int];
  host_snoop    host_snoop_late[$];

  int           host_op_count[4];
  int           host_cmp_delay;
  int           host_read_delay[sector_t];
  longint       host_event_cycle[string];
  int           host_event_count[string];
  int           host_writebacks[sector_t];
  int           host_writeback_entry[sector_t];
  bit           host_shared_for_own;
  longint       host_snp_ready_low;
  longint       host_snp_ready_rise;
  int           host_snoops_answered;
  int           snoop_worst_cycles;
  int           snoop_timed_count;
  longint       host_sectors_out;
  longint       host_stale_writebacks;

  task automatic host_reset_agent();
    host_latency = HOST_ROUND_TRIP;
    host_exclusive_reads = 0;
    host_shared_for_own = 0;
    host_cmp_delay = 0;
    host_snp_ready_low = 0;
    host_snp_ready_rise = 0;
    host_op_count = '{default: 0};
    host_req_hold = 2'b00;
    host_txd_hold = 0;
    host_srsp_hold = 0;
    host_rxd_hold = 0;
    host_next_snoop_id = 0;
    snoop_worst_cycles = 0;
    host_snoops_answered = 0;
    snoop_timed_count = 0;
    host_sectors_out = 0;
    host_stale_writebacks = 0;
    host_req_ready = 2'b11;
    host_rsp_valid = 0;
    host_rsp_op = '0;
    host_rsp_id = '0;
    host_rxd_valid = 0;
    host_rxd_op = '0;
    host_rxd_id = '0;
    host_rxd_data = '0;
    host_txd_ready = 1;
    host_snp_valid = 0;
    host_snp_op = '0;
    host_snp_id = '0;
    host_snp_addr = '0;
    host_srsp_ready = 1;
  endtask

  // A core reset is a link reset, so the home forgets every transaction of
  // this link and the converter's directory entries. Memory stays.
  function automatic void host_link_reset();
    host_snoop_judge();
    host_rsp_queue.delete();
    host_rxd_queue.delete();
    host_rsp_current = null;
    host_rxd_current = null;
    host_ids.delete();
    host_wr_waiting.delete();
    host_go_hold.delete();
    host_go_parked.delete();
    host_snoop_queue.delete();
    host_snoop_current = null;
    host_snoops.delete();
    host_given_up.delete();
    host_grant_cycle.delete();
    host_snoop_log.delete();
    host_line_snoop.delete();
    host_recall_snoop.delete();
    host_snoop_late.delete();
  endfunction

  // Every message at the host ports is logged by kind and sector, for the
  // checks of the directed cases.
  function automatic void host_log(string kind, sector_t sector);
    string key;
    key = {kind, " ", sector_text(sector)};
    host_event_cycle[key] = cycle;
    host_event_count[key] = host_event_count.exists(key) ? host_event_count[key] + 1 : 1;
  endfunction

  function automatic int host_seen(string kind, sector_t sector);
    string key;
    key = {kind, " ", sector_text(sector)};
    return host_event_count.exists(key) ? host_event_count[key] : 0;
  endfunction

  function automatic longint host_seen_at(string kind, sector_t sector);
    string key;
    key = {kind, " ", sector_text(sector)};
    return host_event_cycle.exists(key) ? host_event_cycle[key] : -1;
  endfunction

  function automatic void fail(string reason);
    ref_model.fail(reason);
  endfunction

  function automatic string sector_text(sector_t sector);
    return ref_model.hex_sector(sector);
  endfunction

  // ---------------------------------------------------------------------------
  // Requests from the converter
  // ---------------------------------------------------------------------------

  function automatic void host_schedule(ref host_message queue[$], host_message message);
    int index;
    index = queue.size();
    while (index > 0 && queue[index - 1].due > message.due) begin
      index--;
    end
    queue.insert(index, message);
  endfunction

  function automatic void host_request_in(int slot, logic [1:0] op, logic [7:0] id, sector_t sector);
    host_request request;
    host_message answer;
    if (trace) begin
      $display("%0d host_req slot %0d op %0d id %02h sector %s", cycle, slot, op, id, sector_text(sector));
    end
    if ($isunknown({op, id, sector})) begin
      fail($sformatf("host_req slot %0d carries unknown bits", slot));
      return;
    end
    host_op_count[op]++;
    host_log(op == cpc_pkg::REQ_RD_SHR ? "RD_SHR" : op == cpc_pkg::REQ_RD_OWN ? "RD_OWN"
             : op == cpc_pkg::REQ_WR ? "WR" : "EVICT", sector);
    if (slot == 1 && op != cpc_pkg::REQ_WR) begin
      fail($sformatf("host_req slot 1 carries op %0d, only WR is allowed there", op));
      return;
    end
    if (slot == 0 && op == cpc_pkg::REQ_WR) begin
      fail("host_req slot 0 carries WR");
      return;
    end
    if (host_ids.exists(id)) begin
      fail($sformatf("host ID %02h reused while in use (sector %s, in use for sector %s since cycle %0d)", id,
                     sector_text(sector), sector_text(host_ids[id].sector), host_ids[id].accepted));
    end
    if (id[0] != sector[0]) begin
      fail($sformatf("host ID %02h does not name sector %0d of its address", id, sector[0]));
    end
    if (op == cpc_pkg::REQ_EVICT && id[7:4] != 4'b1000) begin
      fail($sformatf("EVICT with ID %02h, which is not a recall entry ID", id));
    end
    if (op != cpc_pkg::REQ_EVICT && id[7] != 1'b0) begin
      fail($sformatf("request op %0d with ID %02h, which is not a request entry ID", op, id));
    end
    if (op != cpc_pkg::REQ_EVICT) begin
      host_snoop_cross(op == cpc_pkg::REQ_RD_SHR ? "RD_SHR" : op == cpc_pkg::REQ_RD_OWN ? "RD_OWN" : "WR", sector);
    end
    request = new();
    request.op = op;
    request.id = id;
    request.sector = sector;
    request.accepted = cycle;
    host_ids[id] = request;
    answer = new();
    answer.id = id;
    answer.sector = sector;
    answer.due = cycle + host_latency;
    if (host_read_delay.exists(sector) && op != cpc_pkg::REQ_WR && op != cpc_pkg::REQ_EVICT) begin
      answer.due += host_read_delay[sector];
      host_read_delay.delete(sector);
    end
    case (op)
      cpc_pkg::REQ_RD_SHR: begin
        answer.op = host_exclusive_reads ? cpc_pkg::RXD_DATA_E : cpc_pkg::RXD_DATA_S;
        answer.from_memory = 1;
        host_schedule(host_rxd_queue, answer);
      end
      cpc_pkg::REQ_RD_OWN: begin
        answer.op = host_shared_for_own ? cpc_pkg::RXD_DATA_S : cpc_pkg::RXD_DATA_E;
        answer.probe = host_shared_for_own;
        host_shared_for_own = 0;
        answer.from_memory = 1;
        host_schedule(host_rxd_queue, answer);
        host_rd_own_entry[sector] = id[6:1];

        // A snoop sent ahead of the grant, for a directed test. The snoop and
        // the DATA_E are due the given number of cycles apart.
        if (host_snoop_before_grant.exists(sector)) begin
          host_snoop snoop;
          snoop = host_snoop_send(cpc_pkg::SNP_INV, sector, int'(answer.due - cycle) - host_snoop_before_grant[sector]);
          host_grant_snoops.push_back(snoop);
          host_snoop_before_grant.delete(sector);
        end
      end
      cpc_pkg::REQ_WR: begin
        answer.op = cpc_pkg::RSP_GO_WR;
        if (host_go_hold.exists(sector)) begin
          host_go_parked[sector] = answer;
        end else begin
          host_schedule(host_rsp_queue, answer);
        end
      end
      default: begin
        if (ref_model.home_view(sector) != GRANT_OWNED) begin
          fail($sformatf("EVICT of sector %s, which the converter does not own", sector_text(sector)));
        end
        ref_model.set_home_grant(sector, GRANT_NONE, "EVICT");
        host_recall_message(id, sector);
        answer.due = cycle + host_latency + host_cmp_delay;
        answer.op = cpc_pkg::RSP_CMP;
        host_schedule(host_rsp_queue, answer);
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Data from the converter
  // ---------------------------------------------------------------------------

  function automatic void host_data_in(logic [1:0] op, logic [7:0] id, sector_t sector, data_t data);
    host_message answer;
    if (trace) begin
      $display("%0d host_txd op %0d id %02h sector %s data %h", cycle, op, id, sector_text(sector), data[511:480]);
    end
    host_sectors_out++;
    if ($isunknown({op, id, sector})) begin
      fail("host_txd carries unknown bits");
      return;
    end
    host_log(op == cpc_pkg::TXD_WR_DATA ? "WR_DATA" : op == cpc_pkg::TXD_WB ? "WB" : "SNP_DATA", sector);
    case (op)
      cpc_pkg::TXD_WR_DATA: begin
        host_request request;
        if (!host_wr_waiting.exists(id) || host_wr_waiting[id].size() == 0) begin
          fail($sformatf("WR_DATA with ID %02h, which no WR with GO_WR is waiting for", id));
          ref_model.host_data(HOST_WR_DATA, sector, data);
          return;
        end
        request = host_wr_waiting[id].pop_front();
        if (host_wr_waiting[id].size() == 0) begin
          host_wr_waiting.delete(id);
        end
        if (request.sector != sector) begin
          fail($sformatf("WR_DATA for sector %s, its WR was for %s", sector_text(sector), sector_text(request.sector)));
        end
        ref_model.host_data(HOST_WR_DATA, sector, data);
      end
      cpc_pkg::TXD_WB: begin
        if (host_ids.exists(id)) begin
          fail($sformatf("WB with ID %02h reused while in use", id));
        end
        if (id[0] != sector[0]) begin
          fail($sformatf("WB ID %02h does not name sector %0d of its address", id, sector[0]));
        end
        begin
          host_request request;
          request = new();
          request.op = -1;
          request.id = id;
          request.sector = sector;
          request.accepted = cycle;
          host_ids[id] = request;
        end
        host_writebacks[sector] = host_writebacks.exists(sector) ? host_writebacks[sector] + 1 : 1;
        host_writeback_entry[sector] = id[6:1];
        if (id[7]) begin
          host_recall_message(id, sector);
        end
        if (ref_model.home_view(sector) == GRANT_OWNED) begin
          ref_model.host_data(HOST_WB, sector, data, id);
          ref_model.set_home_grant(sector, GRANT_NONE, "WB");
        end else begin
          // A WB read out of the drain buffer before the snoop's lookup may
          // reach the pins after the answer, but always ahead of the snoop's
          // own SNP_DATA. A WB that the lookup found unsent is dropped.
          host_stale_writebacks++;
          if (host_given_up.exists(sector) && host_given_up[sector].answered < cycle
              && (host_given_up[sector].answer != cpc_pkg::SRSP_I_DATA || host_given_up[sector].data_seen)) begin
            fail($sformatf("WB of sector %s sent after its snoop was answered at cycle %0d%s",
                           sector_text(sector), host_given_up[sector].answered,
                           host_given_up[sector].data_seen ? " and after the snoop's SNP_DATA" : " without data"));
          end else if (!host_given_up.exists(sector)) begin
            fail($sformatf("WB of sector %s, which the converter does not own", sector_text(sector)));
          end
          ref_model.host_data_dropped();
        end
        answer = new();
        answer.op = cpc_pkg::RSP_CMP;
        answer.id = id;
        answer.sector = sector;
        answer.due = cycle + host_latency + host_cmp_delay;
        host_schedule(host_rsp_queue, answer);
      end
      cpc_pkg::TXD_SNP_DATA: begin
        if (!host_snoops.exists(id)) begin
          fail($sformatf("SNP_DATA with ID %02h, which no snoop is waiting for", id));
          return;
        end
        if (host_snoops[id].sector != sector) begin
          fail($sformatf("SNP_DATA for sector %s, its snoop was for %s", sector_text(sector),
                         sector_text(host_snoops[id].sector)));
        end
        if (host_snoops[id].data_seen) begin
          fail($sformatf("second SNP_DATA for snoop %02h", id));
          return;
        end
        if (host_snoops[id].answer_seen && host_snoops[id].answer != cpc_pkg::SRSP_I_DATA) begin
          fail($sformatf("SNP_DATA for snoop %02h, which was answered without data", id));
        end

        // The answer is logged later in this step, so an answer transferred
        // in this cycle is read from the pins.
        if (!host_snoops[id].answer_seen
            && !(host_srsp_valid === 1'b1 && host_srsp_ready && host_srsp_id === id)) begin
          fail($sformatf("SNP_DATA of snoop %02h (sector %s) transferred on host_txd before its RSP_I_DATA on host_srsp",
                         id, sector_text(sector)));
        end
        host_snoops[id].data_seen = 1;
        ref_model.host_data(HOST_SNP_DATA, sector, data);
        host_snoop_retire(id);
      end
      default: begin
        fail($sformatf("host_txd op %0d is not defined", op));
      end
    endcase
  endfunction

  // ---------------------------------------------------------------------------
  // Snoops
  // ---------------------------------------------------------------------------

  function automatic host_snoop host_snoop_send(logic [1:0] op, sector_t sector, int delay, bit timed = 0);
    host_snoop snoop;
    snoop = new();
    snoop.op = op;
    snoop.sector = sector;
    snoop.due = cycle + delay;
    snoop.timed = timed;
    snoop.id = -1;
    host_snoop_queue.push_back(snoop);
    return snoop;
  endfunction

  function automatic bit host_snoop_busy(sector_t sector);
    foreach (host_snoops[id]) begin
      if (host_snoops[id].sector == sector) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // A snoop of a sector that the home lists as owned by the converter leaves
  // memory stale from its transfer until, for an RSP_I_DATA answer, its
  // SNP_DATA has been transferred. A request of the sector in that time would
  // be answered from memory. A request that crosses a snoop answered RSP_I
  // is harmless, so one sent ahead of the answer is judged when the answer
  // arrives. Messages transferred in this cycle are read from the pins,
  // because they are logged later in the step.
  function automatic void host_snoop_cross(string request, sector_t sector);
    foreach (host_snoops[id]) begin
      host_snoop snoop;
      bit answered;
      bit with_data;
      bit data_sent;
      snoop = host_snoops[id];
      if (snoop.sector != sector || !snoop.owned) begin
        continue;
      end
      answered = snoop.answer_seen || host_srsp_valid === 1'b1 && host_srsp_ready && host_srsp_id === 8'(id);
      with_data = snoop.answer_seen ? snoop.answer == cpc_pkg::SRSP_I_DATA : host_srsp_op === cpc_pkg::SRSP_I_DATA;
      data_sent = snoop.data_seen || host_txd_valid === 1'b1 && host_txd_ready && host_txd_op === cpc_pkg::TXD_SNP_DATA
                  && host_txd_id === 8'(id);
      if (!answered) begin
        snoop.crossed.push_back($sformatf("%s of sector %s transferred on host_req at cycle %0d", request,
                                          sector_text(sector), cycle));
      end else if (with_data && !data_sent) begin
        fail($sformatf("%s of sector %s transferred on host_req before the SNP_DATA of snoop %02h, transferred at cycle %0d while the home listed the sector as owned",
                       request, sector_text(sector), id, snoop.delivered));
      end
    end
  endfunction

  function automatic int host_snoop_id();
    for (int i = 0; i < 256; i++) begin
      int id;
      id = (host_next_snoop_id + i) % 256;
      if (!host_snoops.exists(id)) begin
        host_next_snoop_id = (id + 1) % 256;
        return id;
      end
    end
    return -1;
  endfunction

  function automatic void host_snoop_retire(int id);
    host_snoop snoop;
    snoop = host_snoops[id];
    if (!snoop.answer_seen) begin
      return;
    end
    if (snoop.answer == cpc_pkg::SRSP_I_DATA && !snoop.data_seen) begin
      return;
    end
    host_snoops.delete(id);
  endfunction

  function automatic void host_snoop_answer(logic [1:0] op, logic [7:0] id);
    host_snoop snoop;
    int cycles;
    bit limited;
    if (trace) begin
      $display("%0d host_srsp op %0d id %02h", cycle, op, id);
    end
    if ($isunknown({op, id})) begin
      fail("host_srsp carries unknown bits");
      return;
    end
    if (!host_snoops.exists(id) || host_snoops[id].answer_seen) begin
      fail($sformatf("snoop response with ID %02h, which no snoop is waiting for", id));
      return;
    end
    snoop = host_snoops[id];
    host_snoops_answered++;
    if (op != cpc_pkg::SRSP_I && op != cpc_pkg::SRSP_I_DATA) begin
      fail($sformatf("snoop %02h of sector %s answered with op %0d", id, sector_text(snoop.sector), op));
      return;
    end
    snoop.answer = op;
    snoop.answer_seen = 1;
    snoop.answered = cycle;
    if (op == cpc_pkg::SRSP_I_DATA) begin
      foreach (snoop.crossed[i]) begin
        fail($sformatf("%s, after snoop %02h of that sector (transferred at cycle %0d while the home listed it as owned) and before its RSP_I_DATA",
                       snoop.crossed[i], id, snoop.delivered));
      end
    end
    snoop.crossed.delete();
    cycles = int'(cycle - snoop.delivered);

    // A snoop that a RECALL of its line served was held, so only the others
    // are held to the response limit. A later answer is judged once the
    // window is known, at the next idle point.
    limited = snoop.timed || (snoop.timed_plain && op == cpc_pkg::SRSP_I
              && !(l2_recall_seen.exists(snoop.sector[33:1]) && l2_recall_seen[snoop.sector[33:1]] >= snoop.delivered));
    if (snoop.timed) begin
      snoop_timed_count++;
    end
    if (limited && cycles > SNOOP_RESPONSE_CYCLES) begin
      host_snoop_late.push_back(snoop);
    end else if (snoop.timed && cycles > snoop_worst_cycles) begin
      snoop_worst_cycles = cycles;
    end
    // The home ordered this snoop before any grant of the sector that it
    // delivered later, so such a grant stands.
    if (!host_grant_cycle.exists(snoop.sector) || host_grant_cycle[snoop.sector] <= snoop.delivered) begin
      host_given_up[snoop.sector] = snoop;
      ref_model.set_home_grant(snoop.sector, GRANT_NONE, "snoop response");
    end
    host_snoop_retire(id);
  endfunction

  function automatic void host_snoop_delivered();
    host_snoop snoop;
    snoop = host_snoop_current;
    host_snoop_current = null;
    snoop.delivered = cycle;
    if (trace) begin
      $display("%0d host_snp op %0d id %02h sector %s", cycle, snoop.op, snoop.id, sector_text(snoop.sector));
    end
    host_snoops[snoop.id] = snoop;
    snoop.owned = ref_model.home_view(snoop.sector) == GRANT_OWNED;
    snoop.recall_open = 0;
    snoop.recall_end = -1;
    snoop.taken = -1;
    host_snoop_log.push_back(snoop);
    if (snoop.owned) begin
      host_line_snoop[snoop.sector[33:1]] = snoop;
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Snoop window
  // ---------------------------------------------------------------------------

  // A WB or EVICT with a recall ID belongs to the recall entry of the last
  // snoop that found its line owned, and keeps that entry in use until its
  // CMP. A recall that no snoop started is not counted.
  function automatic void host_recall_message(logic [7:0] id, sector_t sector);
    host_snoop snoop;
    if (!host_line_snoop.exists(sector[33:1])) begin
      return;
    end
    snoop = host_line_snoop[sector[33:1]];
    snoop.recall_open++;
    host_recall_snoop[id] = snoop;
  endfunction

  function automatic void host_recall_complete(logic [7:0] id);
    if (host_recall_snoop.exists(id)) begin
      host_recall_snoop[id].recall_open--;
      host_recall_snoop[id].recall_end = cycle;
      host_recall_snoop.delete(id);
    end
  endfunction

  // Last cycle in which a snoop fills a place of the window: the cycle before
  // its answer, or for a snoop that found its line owned the CMP of the last
  // WB or EVICT of its recall entry, whichever is later.
  function automatic longint host_window_end(host_snoop snoop);
    longint last;
    if (!snoop.answer_seen || snoop.recall_open != 0) begin
      return NEVER;
    end
    last = snoop.answered - 1;
    if (snoop.recall_end > last) begin
      last = snoop.recall_end;
    end
    return last;
  endfunction

  // Replays the window over the logged snoops. Each is taken from the host
  // port, in order and one a cycle, in the first cycle from the one after
  // its transfer in which fewer than SNOOP_WINDOW earlier snoops fill a
  // place, and fills one from the next cycle on.
  function automatic void host_window_replay();
    longint previous;
    previous = -1;
    for (int i = 0; i < host_snoop_log.size(); i++) begin
      host_snoop snoop;
      longint candidate;
      longint latest;
      snoop = host_snoop_log[i];
      candidate = snoop.delivered + 1 > previous + 1 ? snoop.delivered + 1 : previous + 1;
      latest = snoop.answer_seen ? snoop.answered : cycle;
      while (candidate < latest && host_window_filled(i, candidate) >= SNOOP_WINDOW) begin
        candidate++;
      end
      snoop.taken = candidate;
      previous = candidate;
    end
  endfunction

  function automatic int host_window_filled(int index, longint at);
    int filled;
    filled = 0;
    for (int j = 0; j < index; j++) begin
      if (host_snoop_log[j].taken + 1 <= at && at <= host_window_end(host_snoop_log[j])) begin
        filled++;
      end
    end
    return filled;
  endfunction

  // Cycle in which the window took a logged snoop
  function automatic longint host_snoop_taken(host_snoop snoop);
    host_window_replay();
    return snoop.taken;
  endfunction

  // A snoop answered after SNOOP_RESPONSE_CYCLES is allowed one more cycle
  // for each cycle in which it found the window full (interface 6.2). Called
  // when the bench is idle, so every recall entry it counts is settled.
  function automatic void host_snoop_judge();
    if (host_snoop_late.size() != 0) begin
      host_window_replay();
    end
    foreach (host_snoop_late[i]) begin
      host_snoop snoop;
      int cycles;
      int full;
      snoop = host_snoop_late[i];
      cycles = int'(snoop.answered - snoop.delivered);
      full = int'(snoop.taken - snoop.delivered - 1);
      if (snoop.answered < snoop.taken - 1 + SNOOP_FASTEST_CYCLES) begin
        fail($sformatf("bench: window replay takes snoop %02h at cycle %0d, too late for its answer at %0d",
                       snoop.id, snoop.taken, snoop.answered));
      end else if (cycles > SNOOP_RESPONSE_CYCLES + full) begin
        fail($sformatf("snoop %02h of sector %s transferred at cycle %0d answered after %0d cycles, the limit is %0d (window full in %0d cycles)",
                       snoop.id, sector_text(snoop.sector), snoop.delivered, cycles, SNOOP_RESPONSE_CYCLES + full, full));
      end else begin
        $display("snoop %02h of sector %s answered after %0d cycles, window full in %0d", snoop.id,
                 sector_text(snoop.sector), cycles, full);
        if (snoop.timed && cycles - full > snoop_worst_cycles) begin
          snoop_worst_cycles = cycles - full;
        end
      end
    end
    host_snoop_late.delete();
    if (host_snoops.size() == 0 && host_recall_snoop.size() == 0) begin
      host_snoop_log.delete();
      host_line_snoop.delete();
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Responses to the converter
  // ---------------------------------------------------------------------------

  function automatic void host_rsp_delivered();
    host_message message;
    message = host_rsp_current;
    host_rsp_current = null;
    if (trace) begin
      $display("%0d host_rsp op %0d id %02h", cycle, message.op, message.id);
    end
    if (message.probe) begin
      return;
    end
    host_log(message.op == cpc_pkg::RSP_GO_WR ? "GO_WR" : "CMP", message.sector);
    if (message.op == cpc_pkg::RSP_GO_WR) begin
      if (host_ids.exists(message.id)) begin
        host_ids[message.id].go_sent = 1;
        host_wr_waiting[message.id].push_back(host_ids[message.id]);
        host_ids.delete(message.id);
      end
    end else begin
      host_ids.delete(message.id);
      ref_model.host_complete(message.id);
      host_recall_complete(message.id);
    end
  endfunction

  function automatic void host_rxd_delivered();
    host_message message;
    message = host_rxd_current;
    host_rxd_current = null;
    if (trace) begin
      $display("%0d host_rxd op %0d id %02h data %h", cycle, message.op, message.id, message.data[511:480]);
    end
    if (message.probe && (!host_ids.exists(message.id)
                          || message.op != cpc_pkg::RXD_DATA_S && message.op != cpc_pkg::RXD_DATA_E)) begin
      return;
    end
    host_ids.delete(message.id);
    if (message.op == cpc_pkg::RXD_DATA_E || message.probe) begin
      if (host_line_snoop.exists(message.sector[33:1]) && host_line_snoop[message.sector[33:1]].answer_seen
          && host_line_snoop[message.sector[33:1]].recall_open == 0) begin
        host_line_snoop.delete(message.sector[33:1]);
      end
      host_grant_cycle[message.sector] = cycle;
      ref_model.set_home_grant(message.sector, GRANT_OWNED, "DATA_E");
      if (host_given_up.exists(message.sector)) begin
        host_given_up.delete(message.sector);
      end
    end else if (ref_model.home_view(message.sector) != GRANT_OWNED) begin
      ref_model.set_home_grant(message.sector, GRANT_SHARED, "DATA_S");
    end
  endfunction

  // The home orders a read after a WR that has had GO_WR but whose data has
  // not arrived yet.
  function automatic bit host_write_open(sector_t sector);
    foreach (host_wr_waiting[id]) begin
      host_request waiting[$];
      waiting = host_wr_waiting[id];
      foreach (waiting[i]) begin
        if (waiting[i].sector == sector) begin
          return 1;
        end
      end
    end
    return 0;
  endfunction

  // Messages that the converter must log as unexpected and drop
  function automatic void host_probe(bit read_data, logic [1:0] op, logic [7:0] id);
    host_message message;
    message = new();
    message.op = op;
    message.id = id;
    message.due = cycle + 1;
    message.probe = 1;
    message.data = '1;
    if (read_data) begin
      host_schedule(host_rxd_queue, message);
    end else begin
      host_schedule(host_rsp_queue, message);
    end
  endfunction

  // A host_rxd message with an op that the interface does not define, sent
  // in the next cycle with the ID of a read that may still be waiting. The
  // home keeps the read's own answer.
  function automatic void host_undefined_data(logic [1:0] op, logic [7:0] id, data_t data);
    host_message message;
    message = new();
    message.op = op;
    message.id = id;
    message.due = cycle + 1;
    message.probe = 1;
    message.data = data;
    host_schedule(host_rxd_queue, message);
  endfunction

  // Moves the answer to the read of one sector, which a directed test holds
  // back, to the given transfer cycle, or to the first cycle it can take.
  function automatic void host_read_due(sector_t sector, longint due);
    foreach (host_rxd_queue[i]) begin
      if (!host_rxd_queue[i].probe && host_rxd_queue[i].sector == sector) begin
        host_message answer;
        answer = host_rxd_queue[i];
        host_rxd_queue.delete(i);
        answer.due = due;
        host_schedule(host_rxd_queue, answer);
        return;
      end
    end
    fail($sformatf("bench: no read answer of sector %s waits at the home", sector_text(sector)));
  endfunction

  // The ID of the request of one sector that the home holds, or -1
  function automatic int host_request_id(sector_t sector, int op);
    foreach (host_ids[id]) begin
      if (host_ids[id].sector == sector && host_ids[id].op == op) begin
        return id;
      end
    end
    return -1;
  endfunction

  // A GO_WR held for a directed test is sent in the next cycle
  function automatic void host_go_release(sector_t sector);
    host_message answer;
    host_go_hold.delete(sector);
    if (host_go_parked.exists(sector)) begin
      answer = host_go_parked[sector];
      answer.due = cycle + 1;
      host_schedule(host_rsp_queue, answer);
      host_go_parked.delete(sector);
    end
  endfunction

  // A CPU store at the home into one byte of a sector that the converter does
  // not own. Returns the new memory value.
  function automatic data_t host_cpu_store(sector_t sector, int byte_index);
    data_t data;
    if (ref_model.home_view(sector) == GRANT_OWNED) begin
      fail($sformatf("bench: CPU store to sector %s, which the converter owns", sector_text(sector)));
    end
    data = ref_model.host_value(sector);
    data[8*byte_index +: 8] = ~data[8*byte_index +: 8];
    ref_model.host_store(sector, data);
    return data;
  endfunction

  // ---------------------------------------------------------------------------
  // Step
  // ---------------------------------------------------------------------------

  task automatic host_step();
    if (core_in_reset) begin
      host_rsp_valid <= 0;
      host_rxd_valid <= 0;
      host_snp_valid <= 0;
      return;
    end
    for (int slot = 0; slot < 2; slot++) begin
      if (host_req_valid[slot] === 1'b1 && host_req_ready[slot]) begin
        host_request_in(slot, host_req_op[2*slot +: 2], host_req_id[8*slot +: 8], host_req_addr[34*slot +: 34]);
      end
    end
    if (host_txd_valid === 1'b1 && host_txd_ready) begin
      ref_model.host_transfer();
      host_data_in(host_txd_op, host_txd_id, host_txd_addr, host_txd_data);
      ref_model.fence_port_check();
    end
    if (host_srsp_valid === 1'b1 && host_srsp_ready) begin
      host_snoop_answer(host_srsp_op, host_srsp_id);
    end
    if (host_rsp_valid && host_rsp_ready === 1'b1) begin
      host_rsp_delivered();
    end
    if (host_rxd_valid && host_rxd_ready === 1'b1) begin
      host_rxd_delivered();
    end
    if (host_snp_valid && host_snp_ready === 1'b1) begin
      host_snoop_delivered();
    end
    if (host_snp_ready !== 1'b1) begin
      host_snp_ready_low = cycle;
    end else if (host_snp_ready_low == cycle - 1) begin
      host_snp_ready_rise = cycle;
    end

    if (host_rsp_current == null && host_rsp_queue.size() != 0 && host_rsp_queue[0].due <= cycle + 1) begin
      host_rsp_current = host_rsp_queue.pop_front();
    end
    if (host_rxd_current == null && host_rxd_queue.size() != 0 && host_rxd_queue[0].due <= cycle + 1
        && !host_rxd_hold && !host_write_open(host_rxd_queue[0].sector)) begin
      host_rxd_current = host_rxd_queue.pop_front();
      if (host_rxd_current.from_memory) begin
        host_rxd_current.data = ref_model.host_value(host_rxd_current.sector);
      end
      if (host_rxd_current.op == cpc_pkg::RXD_DATA_E && host_snoop_on_grant.exists(host_rxd_current.sector)) begin
        host_snoop snoop;
        snoop = host_snoop_send(cpc_pkg::SNP_INV, host_rxd_current.sector, 1 + host_snoop_on_grant[host_rxd_current.sector]);
        host_grant_snoops.push_back(snoop);
        host_snoop_on_grant.delete(host_rxd_current.sector);
      end
    end
    if (host_snoop_current == null && host_snoop_queue.size() != 0 && host_snoop_queue[0].due <= cycle + 1
        && !host_snoop_busy(host_snoop_queue[0].sector)) begin
      host_snoop_current = host_snoop_queue.pop_front();
      if (host_snoop_current.id < 0) begin
        host_snoop_current.id = host_snoop_id();
      end
    end

    // Written as branches, because coverage instrumentation evaluates both
    // arms of a conditional expression and would dereference a null handle
    host_rsp_valid <= host_rsp_current != null;
    host_rsp_op <= 2'd0;
    host_rsp_id <= 8'd0;
    if (host_rsp_current != null) begin
      host_rsp_op <= 2'(host_rsp_current.op);
      host_rsp_id <= 8'(host_rsp_current.id);
    end
    host_rxd_valid <= host_rxd_current != null;
    host_rxd_op <= 2'd0;
    host_rxd_id <= 8'd0;
    host_rxd_data <= '0;
    if (host_rxd_current != null) begin
      host_rxd_op <= 2'(host_rxd_current.op);
      host_rxd_id <= 8'(host_rxd_current.id);
      host_rxd_data <= host_rxd_current.data;
    end
    host_snp_valid <= host_snoop_current != null;
    host_snp_op <= 2'd0;
    host_snp_id <= 8'd0;
    host_snp_addr <= '0;
    if (host_snoop_current != null) begin
      host_snp_op <= 2'(host_snoop_current.op);
      host_snp_id <= 8'(host_snoop_current.id);
      host_snp_addr <= host_snoop_current.sector;
    end
    host_req_ready <= ~host_req_hold;
    host_txd_ready <= !host_txd_hold;
    host_srsp_ready <= !host_srsp_hold;
  endtask
