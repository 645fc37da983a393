// =============================================================================
// cpc_host_engine.sv
// Host requests, responses, snoops and outgoing data
// =============================================================================

module cpc_host_engine
  import cpc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   link_up,
  input  logic                                   fill_credit_pulse,

  // ---------------------------------------------------------------------------
  // Host port, core side
  // ---------------------------------------------------------------------------
  output logic [1:0]                             req_valid,
  input  logic [1:0]                             req_ready,
  output logic [3:0]                             req_op,
  output logic [15:0]                            req_id,
  output logic [67:0]                            req_addr,

  input  logic                                   rsp_valid,
  output logic                                   rsp_ready,
  input  logic [1:0]                             rsp_op,
  input  logic [HOST_ID_W-1:0]                   rsp_id,

  input  logic                                   rxd_valid,
  output logic                                   rxd_ready,
  input  logic [1:0]                             rxd_op,
  input  logic [HOST_ID_W-1:0]                   rxd_id,
  input  logic [DATA_W-1:0]                      rxd_data,

  output logic                                   txd_valid,
  input  logic                                   txd_ready,
  output logic [1:0]                             txd_op,
  output logic [HOST_ID_W-1:0]                   txd_id,
  output logic [SECTOR_ADDR_W-1:0]               txd_addr,
  output logic [DATA_W-1:0]                      txd_data,
  input  logic                                   txd_sent,
  input  logic [1:0]                             txd_sent_op,

  input  logic                                   snp_valid,
  output logic                                   snp_ready,
  input  logic [1:0]                             snp_op,
  input  logic [HOST_ID_W-1:0]                   snp_id,
  input  logic [SECTOR_ADDR_W-1:0]               snp_addr,

  output logic                                   srsp_valid,
  input  logic                                   srsp_ready,
  output logic [1:0]                             srsp_op,
  output logic [HOST_ID_W-1:0]                   srsp_id,
  input  logic                                   srsp_sent,
  input  logic [1:0]                             srsp_sent_op,

  // ---------------------------------------------------------------------------
  // L2 fill, core side
  // ---------------------------------------------------------------------------
  output logic                                   fill_valid,
  input  logic                                   fill_ready,
  output logic [L2_TAG_W-1:0]                    fill_tag,
  output logic                                   fill_sector,
  output logic [DATA_W-1:0]                      fill_data,

  // ---------------------------------------------------------------------------
  // Map, requesters 0 (snoop) and 2 (grant)
  // ---------------------------------------------------------------------------
  output logic [1:0]                             map_read_valid,
  output logic [1:0][LINE_ADDR_W-1:0]            map_read_line,
  output logic                                   map_read_yield,
  input  logic [1:0]                             map_read_grant,
  input  logic [1:0]                             map_result_valid,
  input  logic [1:0][SET_DATA_W-1:0]             map_result_data,
  output logic [1:0]                             map_update_valid,
  output logic [1:0][SET_DATA_W-1:0]             map_update_data,

  // ---------------------------------------------------------------------------
  // Table
  // ---------------------------------------------------------------------------
  output logic [LINE_ADDR_W-1:0]                 match_line,
  input  logic                                   match_req_hit,
  input  logic [ENTRY_INDEX_W-1:0]               match_req_index,
  input  logic                                   match_recall_hit,
  input  logic [RECALL_ID_W-1:0]                 match_recall_index,
  input  logic                                   lock_req_valid,
  input  logic [ENTRY_INDEX_W-1:0]               lock_req_index,
  input  logic                                   lock_recall_valid,
  input  logic [RECALL_ID_W-1:0]                 lock_recall_index,
  input  logic [ENTRY_SPACE-1:0]                 lock_req_early,
  input  logic [RECALLS-1:0]                     lock_recall_early,

  input  logic [ENTRY_SPACE-1:0]                       req_valid_entry,
  input  logic [ENTRY_SPACE-1:0][LINE_ADDR_W-1:0]      req_line,
  input  logic [ENTRY_SPACE-1:0][1:0]                  req_kind,
  input  logic [ENTRY_SPACE-1:0]                       req_orphan,
  input  logic [ENTRY_SPACE-1:0][1:0][3:0]             req_phase,
  input  logic [ENTRY_SPACE-1:0][1:0]                  req_partial,
  input  logic [ENTRY_SPACE-1:0][1:0][L2_TAG_W-1:0]    req_tag,
  input  logic [ENTRY_SPACE-1:0][1:0][SCOPE_W-1:0]     req_scope,
  input  logic [ENTRY_SPACE-1:0][1:0]                  req_epoch,
  input  logic [ENTRY_SPACE-1:0][1:0]                  req_bound,
  input  logic [ENTRY_SPACE-1:0][1:0][SLOT_W-1:0]      req_slot,
  input  logic [ENTRY_SPACE-1:0][1:0]                  req_held,
  input  logic [ENTRY_SPACE-1:0][1:0]                  req_recalled,
  input  logic                                   txd_candidate_valid,
  input  logic [ENTRY_INDEX_W-1:0]               txd_candidate_index,
  input  logic                                   grant_candidate_valid,
  input  logic [ENTRY_INDEX_W-1:0]               grant_candidate_index,

  output logic [1:0]                             issue_valid,
  output logic [1:0][ENTRY_INDEX_W-1:0]          issue_index,
  output logic [1:0]                             issue_sector,
  output logic                                   tbl_rxd_valid,
  output logic [ENTRY_INDEX_W-1:0]               tbl_rxd_index,
  output logic                                   tbl_rxd_sector,
  output logic                                   go_valid,
  output logic [ENTRY_INDEX_W-1:0]               go_index,
  output logic                                   go_sector,
  output logic                                   cmp_valid,
  output logic [ENTRY_INDEX_W-1:0]               cmp_index,
  output logic                                   cmp_sector,
  output logic                                   grant_issue_valid,
  output logic [ENTRY_INDEX_W-1:0]               grant_issue_index,
  output logic                                   grant_done_valid,
  output logic [ENTRY_INDEX_W-1:0]               grant_done_index,
  output logic [1:0]                             grant_done_mask,
  output logic                                   merge_done_valid,
  output logic [ENTRY_INDEX_W-1:0]               merge_done_index,
  output logic                                   merge_done_sector,
  output logic                                   txd_pick_valid,
  output logic [ENTRY_INDEX_W-1:0]               txd_pick_index,
  output logic                                   txd_pick_sector,
  output logic                                   snoop_take_valid,
  output logic [ENTRY_INDEX_W-1:0]               snoop_take_index,
  output logic                                   snoop_take_sector,
  output logic                                   answers_settled,

  input  logic [RECALLS-1:0]                     recall_valid,
  input  logic [RECALLS-1:0][1:0]                recall_pending,
  input  logic [RECALLS-1:0][LINE_ADDR_W-1:0]    recall_line,
  input  logic [RECALLS-1:0][1:0][2:0]           recall_state,
  input  logic [RECALLS-1:0][1:0][SLOT_W-1:0]    recall_slot,
  input  logic [RECALLS-1:0][1:0][HOST_ID_W-1:0] recall_snoop_id,
  input  logic [RECALLS-1:0][1:0]                recall_answer_pending,
  input  logic [RECALLS-1:0][1:0]                recall_answer_data,
  input  logic                                   recall_free,
  input  logic [3:0]                             recall_count,

  output logic                                   alloc_try,
  output logic                                   alloc_valid,
  output logic [LINE_ADDR_W-1:0]                 alloc_line,
  output logic [SCOPE_W-1:0]                     alloc_scope,
  output logic                                   alloc_epoch,
  output logic [1:0]                             alloc_owned,
  output logic                                   alloc_hold_sector,
  output logic [HOST_ID_W-1:0]                   alloc_hold_id,
  output logic [1:0]                             alloc_pending,
  output logic [ENTRY_INDEX_W-1:0]               alloc_entry,

  output logic                                   snoop_recall_try,
  output logic                                   snoop_recall_valid,
  output logic [RECALL_ID_W-1:0]                 snoop_recall_index,
  output logic                                   snoop_recall_sector,
  output logic [HOST_ID_W-1:0]                   snoop_recall_id,
  output logic                                   answer_taken_valid,
  output logic [RECALL_ID_W-1:0]                 answer_taken_index,
  output logic                                   answer_taken_sector,
  output logic                                   answer_tie_valid,
  output logic [RECALL_ID_W-1:0]                 answer_tie_index,
  output logic                                   answer_tie_sector,
  output logic                                   recall_pick_valid,
  output logic [RECALL_ID_W-1:0]                 recall_pick_index,
  output logic                                   recall_pick_sector,
  output logic                                   evict_sent_valid,
  output logic [RECALL_ID_W-1:0]                 evict_sent_index,
  output logic                                   evict_sent_sector,
  output logic                                   recall_cmp_valid,
  output logic [RECALL_ID_W-1:0]                 recall_cmp_index,
  output logic                                   recall_cmp_sector,

  // ---------------------------------------------------------------------------
  // Issue queues from the L2 engine
  // ---------------------------------------------------------------------------
  output logic                                   read_queue_room,
  input  logic                                   read_queue_push,
  input  logic [ENTRY_INDEX_W-1:0]               read_queue_index,
  input  logic [1:0]                             read_queue_mask,
  input  logic                                   read_queue_fill,
  input  logic [LINE_ADDR_W-1:0]                 queue_line,
  input  logic [1:0]                             read_queue_kind,
  output logic                                   write_queue_room,
  input  logic                                   write_queue_push,
  input  logic [ENTRY_INDEX_W-1:0]               write_queue_index,
  input  logic [1:0]                             write_queue_mask,

  // ---------------------------------------------------------------------------
  // Drain buffer read side
  // ---------------------------------------------------------------------------
  output logic                                   drain_read_valid,
  output logic [SLOT_W-1:0]                      drain_read_slot,
  output logic                                   drain_read_merge,
  output logic [DATA_W-1:0]                      drain_read_merge_data,
  input  logic                                   drain_out_valid,
  input  logic [DATA_W-1:0]                      drain_out_data,
  output logic                                   drain_free_valid,
  output logic [SLOT_W-1:0]                      drain_free_slot,
  input  logic                                   drop_free_valid,
  input  logic [SLOT_W-1:0]                      drop_free_slot,
  output logic                                   drop_free_taken,
  output logic                                   merge_write_valid,
  output logic [SLOT_W-1:0]                      merge_write_slot,
  output logic [DATA_W-1:0]                      merge_write_data,

  // ---------------------------------------------------------------------------
  // Fences and events
  // ---------------------------------------------------------------------------
  input  logic [SCOPES-1:0]                      epoch,
  output logic [1:0]                             dec_valid,
  output logic [1:0][SCOPE_W-1:0]                dec_scope,
  output logic [1:0]                             dec_epoch,
  output logic [1:0]                             dec_bound,

  output logic                                   snoop_data_pending,
  output logic                                   evt_to_host_sector,
  output logic                                   evt_to_l2_sector,
  output logic                                   evt_snoop,
  output logic [2:0]                             error_valid,
  output logic [2:0][7:0]                        error_code,
  output logic [SECTOR_ADDR_W-1:0]               error_addr
);

  localparam int QUEUE = 4;

  // ---------------------------------------------------------------------------
  // Snoop lock
  // ---------------------------------------------------------------------------
  // A write-back or EVICT that a snoop in stage 2 or 3 may take is not sent,
  // so the snoop's answer never reaches the pins ahead of its own
  // write-back. The locks are the registered match results of those stages,
  // so a pick does not wait for the snoop's decision.
  logic       snoop_lock;
  logic       snoop_lock_sector;
  logic       snoop_early;
  logic       snoop_early_sector;

  function automatic logic recall_locked(input int entry, input int sector);
    return (snoop_lock && lock_recall_valid && lock_recall_index == RECALL_ID_W'(entry)
            && snoop_lock_sector == sector[0])
           || (snoop_early && lock_recall_early[entry] && snoop_early_sector == sector[0]);
  endfunction

  // ===========================================================================
  // Request issue
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Fill credits
  // ---------------------------------------------------------------------------
  // Every read that fills the L2 takes a credit when it is sent, so read data
  // is never held on host_rxd.
  logic [FILL_CREDIT_W-1:0] fill_credits;
  logic [FILL_CREDIT_W-1:0] fill_credits_kept;
  logic                     fill_credit_ok;
  logic                     fill_reserve;

  assign fill_credits_kept = fill_credits + FILL_CREDIT_W'(fill_credit_pulse);
  assign fill_credit_ok    = fill_credits != '0;

  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      fill_credits <= '0;
    end else if (fill_reserve) begin
      fill_credits <= fill_credits_kept - FILL_CREDIT_W'(1);
    end else begin
      fill_credits <= fill_credits_kept;
    end
  end

  // ---------------------------------------------------------------------------
  // Read queue (slot 0)
  // ---------------------------------------------------------------------------
  // An empty queue passes a new item straight to the port, so an entry's
  // first request leaves in the cycle the entry is taken.
  logic [QUEUE-1:0][ENTRY_INDEX_W-1:0] rq_index;
  logic [QUEUE-1:0][LINE_ADDR_W-1:0]   rq_line;
  logic [QUEUE-1:0][1:0]               rq_kind;
  logic [QUEUE-1:0][1:0]               rq_mask;
  logic [QUEUE-1:0]                    rq_fill;
  logic [1:0]                          rq_head;
  logic [2:0]                          rq_count;
  logic                                rq_bypass;
  logic [ENTRY_INDEX_W-1:0]            rq_entry;
  logic [1:0]                          rq_head_mask;
  logic                                rq_sector;
  logic [1:0]                          rq_tail;
  logic                                rq_queued_credit;

  assign read_queue_room  = rq_count < 3'(QUEUE);
  assign rq_bypass        = rq_count == 3'd0;
  assign rq_tail          = rq_head + rq_count[1:0];
  assign rq_entry         = rq_bypass ? read_queue_index : rq_index[rq_head];
  assign rq_head_mask     = rq_bypass ? read_queue_mask : rq_mask[rq_head];
  assign rq_sector        = !rq_head_mask[0];
  assign rq_queued_credit = rq_fill[rq_head] && !req_orphan[rq_index[rq_head]];

  // ---------------------------------------------------------------------------
  // Slot 0 selection
  // ---------------------------------------------------------------------------
  // An EVICT counts as sent once it is shown, so a snoop never has to pull a
  // header back. A shown header stays until it is accepted.
  logic                   evict_found;
  logic [RECALL_ID_W-1:0] evict_index;
  logic                   evict_sector;

  always_comb begin
    evict_found  = 1'b0;
    evict_index  = '0;
    evict_sector = 1'b0;
    for (int r = RECALLS - 1; r >= 0; r--) begin
      for (int s = 1; s >= 0; s--) begin
        if (recall_valid[r] && recall_state[r][s] == RSTATE_EVICT_READY && !recall_locked(r, s)) begin
          evict_found  = 1'b1;
          evict_index  = RECALL_ID_W'(r);
          evict_sector = s[0];
        end
      end
    end
  end

  logic                   slot0_lock_q;
  logic                   slot0_evict_q;
  logic [RECALL_ID_W-1:0] slot0_evict_index_q;
  logic                   slot0_evict_sector_q;
  logic                   slot0_use_evict;
  logic [RECALL_ID_W-1:0] slot0_evict_index;
  logic                   slot0_evict_sector;
  logic                   slot0_read_ok;

  // The late push from the L2 engine enters only in the bypass terms
  assign slot0_read_ok = rq_bypass ? read_queue_push && (!read_queue_fill || fill_credit_ok)
                                   : !rq_queued_credit || fill_credit_ok;

  always_comb begin
    if (slot0_lock_q) begin
      slot0_use_evict    = slot0_evict_q;
      slot0_evict_index  = slot0_evict_index_q;
      slot0_evict_sector = slot0_evict_sector_q;
    end else begin
      slot0_use_evict    = evict_found;
      slot0_evict_index  = evict_index;
      slot0_evict_sector = evict_sector;
    end
  end

  logic [1:0] rq_head_kind;

  assign rq_head_kind   = rq_bypass ? read_queue_kind : rq_kind[rq_head];
  assign req_valid[0]   = slot0_use_evict || (slot0_lock_q ? 1'b1 : slot0_read_ok);
  assign req_op[1:0]    = slot0_use_evict ? REQ_EVICT : (rq_head_kind == KIND_READ ? REQ_RD_SHR : REQ_RD_OWN);
  assign req_id[7:0]    = slot0_use_evict ? recall_host_id(slot0_evict_index, slot0_evict_sector)
                         : request_id(rq_entry, rq_sector);
  assign req_addr[33:0] = slot0_use_evict ? {recall_line[slot0_evict_index], slot0_evict_sector}
                         : {rq_bypass ? queue_line : rq_line[rq_head], rq_sector};

  assign evict_sent_valid  = slot0_use_evict && !slot0_lock_q;
  assign evict_sent_index  = slot0_evict_index;
  assign evict_sent_sector = slot0_evict_sector;

  logic rq_done;
  logic rq_split;
  logic rq_enqueue;
  logic rq_pop;

  assign rq_done      = req_valid[0] && req_ready[0] && !slot0_use_evict;
  assign rq_split     = rq_done && rq_head_mask == 2'b11;
  assign rq_pop       = rq_done && !rq_split && !rq_bypass;
  assign rq_enqueue   = read_queue_push && !(rq_bypass && rq_done && !rq_split);
  assign fill_reserve = !slot0_use_evict && req_ready[0]
                        && (rq_bypass ? read_queue_push && read_queue_fill && fill_credit_ok
                                      : rq_queued_credit && (slot0_lock_q || fill_credit_ok));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      slot0_lock_q <= 1'b0;
    end else begin
      slot0_lock_q <= req_valid[0] && !req_ready[0];
    end
  end

  always_ff @(posedge clk) begin
    slot0_evict_q        <= slot0_use_evict;
    slot0_evict_index_q  <= slot0_evict_index;
    slot0_evict_sector_q <= slot0_evict_sector;
  end

  // A read line leaves as two headers, sector 0 first
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rq_head  <= '0;
      rq_count <= '0;
    end else begin
      rq_head  <= rq_head + 2'(rq_pop);
      rq_count <= rq_count + 3'(rq_enqueue) - 3'(rq_pop);
    end
  end

  // The tail place is never live below a full queue, so it is written
  // every cycle and only the count waits for the push
  always_ff @(posedge clk) begin
    if (rq_split && !rq_bypass) begin
      rq_mask[rq_head] <= 2'b10;
    end
    if (read_queue_room) begin
      rq_index[rq_tail] <= read_queue_index;
      rq_line[rq_tail]  <= queue_line;
      rq_kind[rq_tail]  <= read_queue_kind;
      rq_mask[rq_tail]  <= (rq_bypass && rq_split) ? 2'b10 : read_queue_mask;
      rq_fill[rq_tail]  <= read_queue_fill;
    end
  end

  assign issue_valid[0]  = rq_done;
  assign issue_index[0]  = rq_entry;
  assign issue_sector[0] = rq_sector;

  // ---------------------------------------------------------------------------
  // Write queue (slot 1)
  // ---------------------------------------------------------------------------
  logic [QUEUE-1:0][ENTRY_INDEX_W-1:0] wq_index;
  logic [QUEUE-1:0][LINE_ADDR_W-1:0]   wq_line;
  logic [QUEUE-1:0][1:0]               wq_mask;
  logic [1:0]                          wq_head;
  logic [2:0]                          wq_count;
  logic                                wq_bypass;
  logic [ENTRY_INDEX_W-1:0]            wq_entry;
  logic [1:0]                          wq_head_mask;
  logic                                wq_sector;
  logic                                wq_done;
  logic                                wq_split;
  logic                                wq_pop;
  logic                                wq_enqueue;
  logic [1:0]                          wq_tail;

  assign write_queue_room = wq_count < 3'(QUEUE);
  assign wq_tail          = wq_head + wq_count[1:0];
  assign wq_bypass        = wq_count == 3'd0;
  assign wq_entry         = wq_bypass ? write_queue_index : wq_index[wq_head];
  assign wq_head_mask     = wq_bypass ? write_queue_mask : wq_mask[wq_head];
  assign wq_sector        = !wq_head_mask[0];

  assign req_valid[1]     = wq_bypass ? write_queue_push : 1'b1;
  assign req_op[3:2]      = REQ_WR;
  assign req_id[15:8]     = request_id(wq_entry, wq_sector);
  assign req_addr[67:34]  = {wq_bypass ? queue_line : wq_line[wq_head], wq_sector};

  assign wq_done    = req_valid[1] && req_ready[1];
  assign wq_split   = wq_done && wq_head_mask == 2'b11;
  assign wq_pop     = wq_done && !wq_split && !wq_bypass;
  assign wq_enqueue = write_queue_push && !(wq_bypass && wq_done && !wq_split);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wq_head  <= '0;
      wq_count <= '0;
    end else begin
      wq_head  <= wq_head + 2'(wq_pop);
      wq_count <= wq_count + 3'(wq_enqueue) - 3'(wq_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (wq_split && !wq_bypass) begin
      wq_mask[wq_head] <= 2'b10;
    end
    if (write_queue_room) begin
      wq_index[wq_tail] <= write_queue_index;
      wq_line[wq_tail]  <= queue_line;
      wq_mask[wq_tail]  <= (wq_bypass && wq_split) ? 2'b10 : write_queue_mask;
    end
  end

  assign issue_valid[1]  = wq_done;
  assign issue_index[1]  = wq_entry;
  assign issue_sector[1] = wq_sector;


  // ===========================================================================
  // Responses
  // ===========================================================================
  assign rsp_ready = 1'b1;
  assign rxd_ready = 1'b1;

  logic                     rsp_recall;
  logic [ENTRY_INDEX_W-1:0] rsp_entry;
  logic [RECALL_ID_W-1:0]   rsp_recall_index;
  logic                     rsp_sector;
  logic [2:0]               rsp_recall_state;
  logic                     rsp_error;
  logic [2*ENTRY_SPACE-1:0] go_expected;
  logic [2*ENTRY_SPACE-1:0] cmp_expected;
  logic [2*ENTRY_SPACE-1:0] cmp_frees;
  logic                     cmp_free;
  logic [SLOT_W-1:0]        cmp_free_slot;

  assign rsp_recall       = rsp_id[7];
  assign rsp_entry        = rsp_id[6:1];
  assign rsp_recall_index = rsp_id[3:1];
  assign rsp_sector       = rsp_id[0];
  assign rsp_recall_state = recall_valid[rsp_recall_index] ? recall_state[rsp_recall_index][rsp_sector] : RSTATE_NONE;

  // The answer each sector expects is decoded from the table's registers,
  // so the response ID selects one bit
  always_comb begin
    for (int e = 0; e < ENTRY_SPACE; e++) begin
      for (int s = 0; s < 2; s++) begin
        go_expected[2*e+s]  = req_valid_entry[e] && req_phase[e][s] == PHASE_SENT
                              && req_kind[e] == KIND_WRITE && !req_partial[e][s];
        cmp_expected[2*e+s] = req_valid_entry[e] && (req_phase[e][s] == PHASE_WB_SENT || req_phase[e][s] == PHASE_CMP_WAIT);
        cmp_frees[2*e+s]    = req_phase[e][s] == PHASE_WB_SENT;
      end
    end
  end

  always_comb begin
    go_valid         = 1'b0;
    cmp_valid        = 1'b0;
    recall_cmp_valid = 1'b0;
    rsp_error        = 1'b0;
    cmp_free         = 1'b0;
    if (rsp_valid) begin
      if (rsp_op == RSP_GO_WR && !rsp_recall && go_expected[rsp_id[6:0]]) begin
        go_valid = 1'b1;
      end else if (rsp_op == RSP_CMP && !rsp_recall && cmp_expected[rsp_id[6:0]]) begin
        cmp_valid = 1'b1;
        cmp_free  = cmp_frees[rsp_id[6:0]];
      end else if (rsp_op == RSP_CMP && rsp_recall && rsp_id[6:4] == 3'd0
                   && (rsp_recall_state == RSTATE_WB_SENT || rsp_recall_state == RSTATE_CMP_WAIT
                       || rsp_recall_state == RSTATE_EVICT_SENT)) begin
        recall_cmp_valid = 1'b1;
        cmp_free         = rsp_recall_state == RSTATE_WB_SENT;
      end else begin
        rsp_error = 1'b1;
      end
    end
  end

  assign cmp_free_slot = rsp_recall ? recall_slot[rsp_recall_index][rsp_sector] : req_slot[rsp_entry][rsp_sector];

  // ---------------------------------------------------------------------------
  // WR_DATA queue
  // ---------------------------------------------------------------------------
  // GO_WR frees its sector at once, so the read-out carries the ID, address
  // and fence scope. Every queued item holds its own drain slot, so the queue
  // never holds more items than there are slots. The ID is rebuilt from the
  // entry and the sector bit of the address.
  typedef struct packed {
    logic [SLOT_W-1:0]        slot;
    logic [ENTRY_INDEX_W-1:0] entry;
    logic [SECTOR_ADDR_W-1:0] addr;
    logic [SCOPE_W-1:0]       scope;
    logic                     epoch;
    logic                     bound;
  } go_item_t;

  go_item_t [SLOTS-1:0] go_q;
  logic [SLOT_W-1:0]    go_head;
  logic [SLOT_W:0]      go_count;
  logic                 go_pop;
  go_item_t             go_first;

  assign go_first = go_q[go_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      go_head  <= '0;
      go_count <= '0;
    end else begin
      go_head  <= go_head + SLOT_W'(go_pop);
      go_count <= go_count + (SLOT_W+1)'(go_valid) - (SLOT_W+1)'(go_pop);
    end
  end

  // The tail place is never live below a full queue, so only the count
  // waits for the response decode
  always_ff @(posedge clk) begin
    if (!go_count[SLOT_W]) begin
      go_q[go_head + go_count[SLOT_W-1:0]] <= '{slot: req_slot[rsp_entry][rsp_sector], entry: rsp_entry,
                                               addr: {req_line[rsp_entry], rsp_sector},
                                               scope: req_scope[rsp_entry][rsp_sector],
                                               epoch: req_epoch[rsp_entry][rsp_sector],
                                               bound: req_bound[rsp_entry][rsp_sector]};
    end
  end

  assign go_index          = rsp_entry;
  assign go_sector         = rsp_sector;
  assign cmp_index         = rsp_entry;
  assign cmp_sector        = rsp_sector;
  assign recall_cmp_index  = rsp_recall_index;
  assign recall_cmp_sector = rsp_sector;

  // ---------------------------------------------------------------------------
  // Read data
  // ---------------------------------------------------------------------------
  logic                     rxd_recall;
  logic [ENTRY_INDEX_W-1:0] rxd_entry;
  logic                     rxd_sector;
  logic                     rxd_data_op;
  logic [2*ENTRY_SPACE-1:0] rxd_fill_expected;
  logic [2*ENTRY_SPACE-1:0] rxd_merge_expected;
  logic [2*ENTRY_SPACE-1:0] rxd_own_expected;
  logic                     rxd_expected;
  logic                     rxd_fill;
  logic                     rxd_merge;
  logic                     rxd_error;
  logic                     rxd_shared_own;

  assign rxd_recall     = rxd_id[7];
  assign rxd_entry      = rxd_id[6:1];
  assign rxd_sector     = rxd_id[0];
  assign rxd_data_op    = rxd_op == RXD_DATA_S || rxd_op == RXD_DATA_E;

  // Sectors waiting for data are decoded from the table's registers, so
  // the data's ID selects one bit
  always_comb begin
    for (int e = 0; e < ENTRY_SPACE; e++) begin
      for (int s = 0; s < 2; s++) begin
        logic sent;

        sent                       = req_valid_entry[e] && req_phase[e][s] == PHASE_SENT;
        rxd_fill_expected[2*e+s]   = sent && req_kind[e] != KIND_WRITE;
        rxd_merge_expected[2*e+s]  = sent && req_kind[e] == KIND_WRITE && req_partial[e][s];
        rxd_own_expected[2*e+s]    = sent && req_kind[e] != KIND_READ
                                     && (req_kind[e] != KIND_WRITE || req_partial[e][s]);
      end
    end
  end

  // A message with an undefined op is dropped whatever its ID names
  assign rxd_fill       = rxd_valid && rxd_data_op && !rxd_recall && rxd_fill_expected[rxd_id[6:0]];
  assign rxd_merge      = rxd_valid && rxd_data_op && !rxd_recall && rxd_merge_expected[rxd_id[6:0]];
  assign rxd_expected   = rxd_fill || rxd_merge;
  assign rxd_error      = rxd_valid && !rxd_expected;
  assign rxd_shared_own = rxd_valid && !rxd_recall && rxd_own_expected[rxd_id[6:0]] && rxd_op == RXD_DATA_S;

  assign tbl_rxd_valid  = rxd_expected;
  assign tbl_rxd_index  = rxd_entry;
  assign tbl_rxd_sector = rxd_sector;

  // The fill credit was taken when the read was sent
  assign fill_valid  = rxd_fill && link_up && !req_orphan[rxd_entry];
  assign fill_tag    = req_tag[rxd_entry][rxd_sector];
  assign fill_sector = rxd_sector;
  assign fill_data   = rxd_data;

  assign evt_to_l2_sector = fill_valid && fill_ready;

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!fill_valid || fill_ready)
        else $error("fill without a reserved credit");
    end
  end

  // ===========================================================================
  // Grant writer
  // ===========================================================================
  logic                     grant1_valid;
  logic [ENTRY_INDEX_W-1:0] grant1_index;
  logic [TAG_W-1:0]         grant1_tag;
  logic                     grant2_valid;
  logic [ENTRY_INDEX_W-1:0] grant2_index;
  logic [TAG_W-1:0]         grant2_tag;
  logic                     grant_issue;

  assign map_read_valid[1] = grant_candidate_valid;
  assign map_read_line[1]  = req_line[grant_candidate_index];
  assign grant_issue       = grant_candidate_valid && map_read_grant[1];

  assign grant_issue_valid = grant_issue;
  assign grant_issue_index = grant_candidate_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant1_valid <= 1'b0;
      grant2_valid <= 1'b0;
    end else begin
      grant1_valid <= grant_issue;
      grant2_valid <= grant1_valid;
    end
  end

  always_ff @(posedge clk) begin
    grant1_index <= grant_candidate_index;
    grant1_tag   <= line_tag(map_read_line[1]);
    grant2_index <= grant1_index;
    grant2_tag   <= grant1_tag;
  end

  map_entry_t [WAYS-1:0] grant_ways;
  logic [TAG_W-1:0]      grant_tag;
  logic [1:0]            grant_mask;
  logic [1:0]            grant_state [2];

  assign grant_ways = map_result_data[1];
  assign grant_tag  = grant2_tag;

  // A grant that joined a recall is written invalid, and a held one waits
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      grant_mask[s]  = req_phase[grant2_index][s] == PHASE_GRANT && !req_held[grant2_index][s];
      grant_state[s] = req_recalled[grant2_index][s] ? SECTOR_INV : SECTOR_OWN;
    end
  end

  // A line recalled since its request has no way left to update
  always_comb begin
    map_update_data[1] = map_result_data[1];
    map_update_valid[1] = 1'b0;
    for (int w = 0; w < WAYS; w++) begin
      if (grant_ways[w].tag == grant_tag && (grant_ways[w].state0 == SECTOR_PND || grant_ways[w].state1 == SECTOR_PND)) begin
        map_update_valid[1] = grant2_valid;
        if (grant_mask[0] && grant_ways[w].state0 == SECTOR_PND) begin
          map_update_data[1][ENTRY_W*w + 5 +: 2] = grant_state[0];
        end
        if (grant_mask[1] && grant_ways[w].state1 == SECTOR_PND) begin
          map_update_data[1][ENTRY_W*w + 7 +: 2] = grant_state[1];
        end
      end
    end
  end

  assign grant_done_valid = grant2_valid;
  assign grant_done_index = grant2_index;
  assign grant_done_mask  = grant_mask;

  // ===========================================================================
  // Snoop lookup
  // ===========================================================================

  // ---------------------------------------------------------------------------
  // Snoop window
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [1:0]               op;
    logic [HOST_ID_W-1:0]     id;
    logic [SECTOR_ADDR_W-1:0] addr;
  } snoop_t;

  snoop_t [QUEUE-1:0] snoop_q;
  logic [1:0]         sn_head;
  logic [2:0]         sn_count;
  logic [2:0]         sn_issued;
  logic               sn_issue;
  logic               sn_retire;
  logic               sn_replay;
  snoop_t             sn_next;

  // Every snoop taken, including the two that the port can hold, can still
  // find a recall entry
  assign snp_ready = sn_count < 3'(QUEUE) && 5'(recall_count) + 5'(sn_count) < 5'(RECALLS - 1);
  assign sn_next   = snoop_q[sn_head + sn_issued[1:0]];

  // A read granted in a replay cycle is dropped, so the request does not wait
  // for the replay decision. After a second replay without an accept the
  // lookup skips a request cycle, which leaves the bank to queued writes and
  // the other requesters.
  logic sn_accept;
  logic sn_replay_q;
  logic sn_stuck_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sn_replay_q <= 1'b0;
      sn_stuck_q  <= 1'b0;
    end else begin
      if (sn_replay) begin
        sn_replay_q <= 1'b1;
      end else if (sn_accept) begin
        sn_replay_q <= 1'b0;
      end
      sn_stuck_q <= sn_replay && sn_replay_q;
    end
  end

  assign map_read_valid[0] = sn_issued < sn_count && !sn_stuck_q;
  assign map_read_line[0]  = sn_next.addr[SECTOR_ADDR_W-1:1];
  assign match_line        = sn_next.addr[SECTOR_ADDR_W-1:1];
  assign sn_issue          = map_read_valid[0] && map_read_grant[0] && !sn_replay;

  // A snoop's first lookup keeps its place ahead of every other requester, for
  // the response bound. Its later lookups, after a replay for any reason,
  // yield the bank to the grant writer and the walker, so snoops that wait
  // cannot stretch a pass. A yielding read that has been refused for 15
  // cycles takes its normal place, so no wait can starve.
  logic [2:0] sn_looked;
  logic [3:0] sn_refused;
  logic       sn_read_sent;
  logic       sn_relookup;

  assign sn_read_sent = map_read_valid[0] && map_read_grant[0];
  assign sn_relookup  = sn_issued < sn_looked;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sn_looked <= '0;
    end else begin
      sn_looked <= (sn_read_sent && !sn_relookup ? sn_issued + 3'd1 : sn_looked) - 3'(sn_retire);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !sn_relookup || sn_read_sent) begin
      sn_refused <= '0;
    end else if (map_read_valid[0] && sn_refused != 4'hF) begin
      sn_refused <= sn_refused + 4'd1;
    end
  end

  assign map_read_yield = sn_relookup && sn_refused != 4'hF;

  // Counts are formed without the decision, which only selects
  logic [2:0] sn_count_kept;
  logic [2:0] sn_issued_kept;

  assign sn_count_kept  = sn_count + 3'(snp_valid && snp_ready);
  assign sn_issued_kept = sn_issued + 3'(map_read_valid[0] && map_read_grant[0]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sn_head   <= '0;
      sn_count  <= '0;
      sn_issued <= '0;
    end else if (sn_replay) begin
      sn_count  <= sn_count_kept;
      sn_issued <= '0;
    end else if (sn_retire) begin
      sn_head   <= sn_head + 2'd1;
      sn_count  <= sn_count_kept - 3'd1;
      sn_issued <= sn_issued_kept - 3'd1;
    end else begin
      sn_count  <= sn_count_kept;
      sn_issued <= sn_issued_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (snp_valid && snp_ready) begin
      snoop_q[sn_head + sn_count[1:0]] <= '{op: snp_op, id: snp_id, addr: snp_addr};
    end
  end

  logic   sn2_valid;
  snoop_t sn2;
  logic   sn3_valid;
  snoop_t sn3;

  assign snoop_lock         = sn3_valid;
  assign snoop_lock_sector  = sn3.addr[0];
  assign snoop_early        = sn2_valid;
  assign snoop_early_sector = sn2.addr[0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sn2_valid <= 1'b0;
      sn3_valid <= 1'b0;
    end else begin
      sn2_valid <= sn_issue;
      sn3_valid <= sn2_valid && !sn_replay;
    end
  end

  always_ff @(posedge clk) begin
    sn2 <= sn_next;
    sn3 <= sn2;
  end

  // ---------------------------------------------------------------------------
  // Snoop decision
  // ---------------------------------------------------------------------------
  logic [LINE_ADDR_W-1:0]   sn_line;
  logic                     sn_sector;
  map_entry_t [WAYS-1:0]    sn_ways;
  logic [1:0]               sn_way;
  logic [1:0]               sn_other_state;
  logic [3:0]               sn_phase;
  logic [3:0]               sn_other_phase;
  logic [2:0]               sn_recall_state;
  logic [ENTRY_INDEX_W-1:0] sn_entry;
  logic [RECALL_ID_W-1:0]   sn_recall;
  logic                     sn_recall_pending;

  assign sn_line   = sn3.addr[SECTOR_ADDR_W-1:1];
  assign sn_sector = sn3.addr[0];
  assign sn_ways   = map_result_data[0];
  assign sn_entry  = match_req_index;
  assign sn_recall = match_recall_index;

  // Way hits are kept one-hot, so the owned test is an AND-OR after the
  // tag compare
  logic [WAYS-1:0] sn_way_hit;
  logic [WAYS-1:0] sn_way_first;
  logic [WAYS-1:0] sn_way_owned;
  logic [WAYS-1:0] sn_way_epoch;
  logic            sn_grant_seen;

  assign sn_grant_seen = match_req_hit && sn_phase == PHASE_GRANT;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      logic [1:0] state;

      state           = sn_sector ? sn_ways[w].state1 : sn_ways[w].state0;
      sn_way_hit[w]   = (sn_ways[w].state0 != SECTOR_INV || sn_ways[w].state1 != SECTOR_INV)
                        && sn_ways[w].tag == line_tag(sn_line);
      sn_way_owned[w] = state == SECTOR_OWN || (state == SECTOR_PND && sn_grant_seen);
      sn_way_epoch[w] = epoch[sn_ways[w].scope];
    end
  end

  assign sn_way_first[0] = sn_way_hit[0];
  assign sn_way_first[1] = sn_way_hit[1] && !sn_way_hit[0];
  assign sn_way_first[2] = sn_way_hit[2] && sn_way_hit[1:0] == 2'b00;
  assign sn_way_first[3] = sn_way_hit[3] && sn_way_hit[2:0] == 3'b000;

  always_comb begin
    sn_way = '0;
    for (int w = 0; w < WAYS; w++) begin
      sn_way = sn_way | (sn_way_first[w] ? 2'(w) : 2'd0);
    end
  end

  assign sn_other_state  = sn_sector ? sn_ways[sn_way].state0 : sn_ways[sn_way].state1;
  assign sn_phase        = match_req_hit ? req_phase[sn_entry][sn_sector] : PHASE_IDLE;
  assign sn_other_phase  = match_req_hit ? req_phase[sn_entry][!sn_sector] : PHASE_IDLE;
  assign sn_recall_state = match_recall_hit ? recall_state[sn_recall][sn_sector] : RSTATE_NONE;
  assign sn_recall_pending = recall_pending[sn_recall][sn_sector];

  // The other sector leaves with the line only if its grant is recorded. One
  // whose RD_OWN is still out stays PND in the map, because its fill may reach
  // the L2 after the RECALL.
  function automatic logic sector_owned(input logic [1:0] state, input logic [3:0] phase, input logic entry_hit);
    return state == SECTOR_OWN || (state == SECTOR_PND && entry_hit && phase == PHASE_GRANT);
  endfunction

  function automatic logic sector_pending(input logic [1:0] state, input logic [3:0] phase, input logic entry_hit);
    return state == SECTOR_PND && entry_hit && (phase == PHASE_REQ || phase == PHASE_SENT);
  endfunction

  logic       sn_owned;
  logic [1:0] sn_owned_mask;
  logic       sn_other_pending;

  assign sn_owned = |(sn_way_first & sn_way_owned);

  assign sn_owned_mask[0] = !sn_sector || sector_owned(sn_other_state, sn_other_phase, match_req_hit);
  assign sn_owned_mask[1] = sn_sector || sector_owned(sn_other_state, sn_other_phase, match_req_hit);
  assign sn_other_pending = sector_pending(sn_other_state, sn_other_phase, match_req_hit);

  typedef enum logic [2:0] {
    ACT_RSP_I,
    ACT_DATA_REQ,
    ACT_DATA_RECALL,
    ACT_HOLD,
    ACT_WAIT
  } snoop_action_t;

  // ---------------------------------------------------------------------------
  // Decision without the map
  // ---------------------------------------------------------------------------
  // Every case but a line found only in the map is decided from the table.
  // The map's owned bit enters last.
  snoop_action_t sn_early_action;
  logic          sn_early;
  logic          sn_req_tie;
  logic          sn_recall_owned;
  logic          sn_early_answer;
  logic          sn_early_accept;
  logic          sn_req_data;
  logic          sn_recall_data;
  logic          sn_data_source;
  logic          sn_answer;
  logic          sn_push_data;
  logic          snp_queue_room;
  logic          settle_data_room;

  // A snoop of a sector that the home may still list as owned is tied to its
  // entry, which keeps the sector until the answer has left the pins
  always_comb begin
    sn_early        = 1'b1;
    sn_early_action = ACT_RSP_I;
    sn_req_tie      = 1'b0;
    sn_recall_owned = 1'b0;
    if (sn3.op > SNP_SHR) begin
      sn_early_action = ACT_RSP_I;
    end else if (match_req_hit && sn_phase == PHASE_WB_SENT && cmp_valid && cmp_index == sn_entry && cmp_sector == sn_sector) begin
      // The CMP of this write-back arrives now, so the home has the data
      sn_early_action = ACT_RSP_I;
      sn_req_tie      = 1'b1;
    end else if (match_req_hit && (sn_phase == PHASE_WB_READY || sn_phase == PHASE_WB_SENT)) begin
      sn_early_action = ACT_DATA_REQ;
      sn_req_tie      = 1'b1;
    end else if (match_req_hit && sn_phase == PHASE_MERGE) begin
      sn_early_action = ACT_WAIT;
    end else if (match_req_hit && (sn_phase == PHASE_REQ || sn_phase == PHASE_SENT || sn_phase == PHASE_CMP_WAIT
                                   || sn_phase == PHASE_SNOOP_WAIT)) begin
      sn_early_action = ACT_RSP_I;
    end else if (match_recall_hit) begin
      sn_recall_owned = sn_recall_state != RSTATE_NONE && sn_recall_state != RSTATE_CMP_WAIT;

      // A sector granted after the RECALL left stays with the L2, so its snoop
      // waits for the recall entry to be freed and then recalls the line again
      case (sn_recall_state)
        RSTATE_WAIT, RSTATE_HANDED:        sn_early_action = ACT_HOLD;
        RSTATE_WB_READY:                   sn_early_action = ACT_DATA_RECALL;
        RSTATE_WB_SENT:                    sn_early_action = (recall_cmp_valid && recall_cmp_index == sn_recall
                                                              && recall_cmp_sector == sn_sector) ? ACT_RSP_I : ACT_DATA_RECALL;
        RSTATE_NONE:                       sn_early_action = sn_recall_pending ? ACT_WAIT : ACT_RSP_I;
        default:                           sn_early_action = ACT_RSP_I;
      endcase
    end else begin
      sn_early = 1'b0;
    end
  end

  assign sn_push_data    = sn_early && (sn_early_action == ACT_DATA_REQ || sn_early_action == ACT_DATA_RECALL);
  assign sn_early_answer = sn_early_action == ACT_RSP_I || sn_push_data;
  assign sn_early_accept = sn_early_action != ACT_WAIT && (!sn_early_answer || srsp_ready)
                           && (!sn_push_data || snp_queue_room);
  assign sn_answer       = sn_early ? sn_early_answer : !sn_owned;

  // Snoop data may come from the snoop only where these hold, and then the
  // snoop always answers, so the queue's source is chosen without the map
  assign sn_req_data    = match_req_hit && (sn_phase == PHASE_WB_READY || sn_phase == PHASE_WB_SENT);
  assign sn_recall_data = match_recall_hit && (sn_recall_state == RSTATE_WB_READY || sn_recall_state == RSTATE_WB_SENT)
                          && !(match_req_hit && sn_phase == PHASE_MERGE);
  assign sn_data_source = sn3_valid && (sn_req_data || sn_recall_data);

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!sn3_valid || map_result_valid[0])
        else $error("snoop lookup without map data");
      assert (!grant2_valid || map_result_valid[1])
        else $error("grant write without map data");
    end
  end

  assign sn_accept    = sn3_valid && (sn_early ? sn_early_accept : (sn_owned ? recall_free : srsp_ready));
  assign sn_replay    = sn3_valid && !sn_accept;
  assign sn_retire    = sn_accept;

  assign snoop_take_valid  = sn3_valid && sn_early && sn_early_accept && sn_req_tie;
  assign snoop_take_index  = sn_entry;
  assign snoop_take_sector = sn_sector;

  assign snoop_recall_valid  = sn3_valid && sn_early && sn_early_accept
                               && (sn_recall_owned || (match_recall_hit && sn_recall_state == RSTATE_EVICT_READY));
  assign snoop_recall_index  = sn_recall;
  assign snoop_recall_sector = sn_sector;
  assign snoop_recall_id     = sn3.id;

  assign alloc_try         = sn3_valid;
  assign snoop_recall_try  = sn3_valid;
  assign alloc_valid       = sn3_valid && !sn_early && sn_owned && recall_free;
  assign alloc_line        = sn_line;
  assign alloc_scope       = sn_ways[sn_way].scope;
  assign alloc_epoch       = |(sn_way_first & sn_way_epoch);
  assign alloc_owned       = sn_owned_mask;
  assign alloc_hold_sector = sn_sector;
  assign alloc_hold_id     = sn3.id;
  assign alloc_pending     = sn_sector ? {1'b0, sn_other_pending} : {sn_other_pending, 1'b0};
  assign alloc_entry       = sn_entry;

  // The recalled way is written invalid but for a sector still pending
  map_entry_t [WAYS-1:0] sn_kept;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      sn_kept[w] = '0;
      if (sector_pending(sn_sector ? sn_ways[w].state0 : sn_ways[w].state1, sn_other_phase, match_req_hit)) begin
        sn_kept[w]        = sn_ways[w];
        sn_kept[w].state0 = sn_sector ? SECTOR_PND : SECTOR_INV;
        sn_kept[w].state1 = sn_sector ? SECTOR_INV : SECTOR_PND;
      end
    end
  end

  always_comb begin
    map_update_valid[0] = alloc_valid;
    for (int w = 0; w < WAYS; w++) begin
      map_update_data[0][ENTRY_W*w +: ENTRY_W] = sn_way == 2'(w) ? sn_kept[w] : map_result_data[0][ENTRY_W*w +: ENTRY_W];
    end
  end

  // ===========================================================================
  // Snoop responses
  // ===========================================================================
  logic                   answer_found;
  logic [RECALL_ID_W-1:0] answer_index;
  logic                   answer_sector;
  logic                   answer_take;

  always_comb begin
    answer_found  = 1'b0;
    answer_index  = '0;
    answer_sector = 1'b0;
    for (int r = RECALLS - 1; r >= 0; r--) begin
      for (int s = 1; s >= 0; s--) begin
        if (recall_valid[r] && recall_answer_pending[r][s]) begin
          answer_found  = 1'b1;
          answer_index  = RECALL_ID_W'(r);
          answer_sector = s[0];
        end
      end
    end
  end

  logic sn_wants_srsp;

  assign sn_wants_srsp = sn3_valid && sn_answer;
  assign answer_take   = answer_found && !sn_wants_srsp && srsp_ready
                         && (!recall_answer_data[answer_index][answer_sector] || snp_queue_room);

  assign answer_taken_valid  = answer_take;
  assign answer_taken_index  = answer_index;
  assign answer_taken_sector = answer_sector;

  assign srsp_valid = (sn3_valid && sn_answer && sn_accept) || answer_take;
  assign srsp_op    = (sn3_valid && sn_answer) ? (sn_push_data ? SRSP_I_DATA : SRSP_I)
                     : (recall_answer_data[answer_index][answer_sector] ? SRSP_I_DATA : SRSP_I);
  assign srsp_id    = (sn3_valid && sn_answer) ? sn3.id : recall_snoop_id[answer_index][answer_sector];
  assign evt_snoop  = srsp_valid && srsp_ready;

  // ---------------------------------------------------------------------------
  // Snoop data queue
  // ---------------------------------------------------------------------------
  typedef struct packed {
    logic [SLOT_W-1:0]        slot;
    logic [HOST_ID_W-1:0]     id;
    logic [SECTOR_ADDR_W-1:0] addr;
  } snoop_data_t;

  snoop_data_t [QUEUE-1:0] sd_q;
  logic [1:0]              sd_head;
  logic [2:0]              sd_count;
  logic                    sd_push;
  snoop_data_t             sd_new;
  logic                    sd_pop;

  assign snp_queue_room = sd_count < 3'(QUEUE) && settle_data_room;
  assign sd_push        = (sn_accept && sn_push_data) || (answer_take && recall_answer_data[answer_index][answer_sector]);

  always_comb begin
    if (sn_data_source) begin
      sd_new.slot  = sn_req_data ? req_slot[sn_entry][sn_sector] : recall_slot[sn_recall][sn_sector];
      sd_new.id    = sn3.id;
      sd_new.addr  = sn3.addr;
    end else begin
      sd_new.slot  = recall_slot[answer_index][answer_sector];
      sd_new.id    = recall_snoop_id[answer_index][answer_sector];
      sd_new.addr  = {recall_line[answer_index], answer_sector};
    end
  end

  logic [2:0] sd_count_kept;

  assign sd_count_kept = sd_count - 3'(sd_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_head  <= '0;
      sd_count <= '0;
    end else begin
      sd_head  <= sd_head + 2'(sd_pop);
      sd_count <= sd_push ? sd_count_kept + 3'd1 : sd_count_kept;
    end
  end

  // The tail place is never live while there is room, so it is written
  // every cycle and only the count waits for the decision. The slot comes
  // last from the table lookup, so it is written a cycle later, and a pick
  // in that cycle takes it from its register.
  logic              sd_slot_pending_q;
  logic [1:0]        sd_slot_place_q;
  logic [SLOT_W-1:0] sd_slot_q;
  logic [SLOT_W-1:0] sd_head_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sd_slot_pending_q <= 1'b0;
    end else begin
      sd_slot_pending_q <= sd_push;
    end
  end

  always_ff @(posedge clk) begin
    sd_slot_place_q <= sd_head + sd_count[1:0];
    sd_slot_q       <= sd_new.slot;
  end

  always_ff @(posedge clk) begin
    if (snp_queue_room) begin
      sd_q[sd_head + sd_count[1:0]].id   <= sd_new.id;
      sd_q[sd_head + sd_count[1:0]].addr <= sd_new.addr;
    end
    if (sd_slot_pending_q) begin
      sd_q[sd_slot_place_q].slot <= sd_slot_q;
    end
  end

  assign sd_head_slot = (sd_slot_pending_q && sd_slot_place_q == sd_head) ? sd_slot_q : sd_q[sd_head].slot;

  // ---------------------------------------------------------------------------
  // Answers and data at the port
  // ---------------------------------------------------------------------------
  // A sector whose snoop was answered stays open until the answer, and for
  // RSP_I_DATA its SNP_DATA, has left the pins, because the home takes a
  // later request of the sector from memory. The table marks the sector at
  // hand-over and clears every mark at once when no tied answer and no
  // SNP_DATA is left between hand-over and its report, which comes a cycle
  // after the pins. A tie needs an entry sector that is not yet open, and the
  // home takes answers and data without waiting, so the marks clear at the
  // latest when every entry is held.
  localparam int ANSWERS      = 4;
  localparam int DATA_ANSWERS = 8;

  logic answer_recall;
  logic answer_push;
  logic answer_done;
  logic data_sent;

  assign answer_recall     = snoop_recall_valid && sn_early_action != ACT_HOLD && !snoop_take_valid;
  assign answer_tie_valid  = answer_recall || answer_take;
  assign answer_tie_index  = answer_take ? answer_index : sn_recall;
  assign answer_tie_sector = answer_take ? answer_sector : sn_sector;
  assign answer_push       = srsp_valid && srsp_ready;
  assign data_sent         = txd_sent && txd_sent_op == TXD_SNP_DATA;

  // Answers in hand-over order, each flagged when it ties a sector without
  // data. At most three are in flight: two in the port and one being
  // reported.
  logic [ANSWERS-1:0] answer_tied;
  logic [1:0]         answer_head;
  logic [2:0]         answer_count;
  logic [2:0]         tied_count;
  logic               tie_new;

  assign tie_new     = (snoop_take_valid || answer_tie_valid) && srsp_op != SRSP_I_DATA;
  assign answer_done = srsp_sent && answer_tied[answer_head];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_head  <= '0;
      answer_count <= '0;
      tied_count   <= '0;
    end else begin
      answer_head  <= answer_head + 2'(srsp_sent);
      answer_count <= answer_count + 3'(answer_push) - 3'(srsp_sent);
      tied_count   <= tied_count + 3'(answer_push && tie_new) - 3'(answer_done);
    end
  end

  always_ff @(posedge clk) begin
    if (answer_count < 3'(ANSWERS)) begin
      answer_tied[answer_head + answer_count[1:0]] <= tie_new;
    end
  end

  // SNP_DATA from hand-over to report, about six cycles with host_txd_ready
  // high. An answer with data waits while eight are in flight, which only a
  // held host_txd brings about.
  logic [3:0] data_count;

  assign settle_data_room = data_count < 4'(DATA_ANSWERS);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_count <= '0;
    end else begin
      data_count <= data_count + 4'(sd_push) - 4'(data_sent);
    end
  end

  // A report in this cycle counts as done, and a tie in this cycle sets its
  // mark ahead of the clear
  assign answers_settled = (tied_count == 3'd0 || (tied_count == 3'd1 && answer_done))
                           && (data_count == 4'd0 || (data_count == 4'd1 && data_sent));

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!srsp_sent || answer_count != '0)
        else $error("snoop answer sent with no answer handed over");
      assert (!answer_push || answer_count < 3'(ANSWERS))
        else $error("answer queue overflow");
      assert (!(snoop_take_valid || answer_tie_valid) || answer_push)
        else $error("snoop answer tied to a sector without a hand-over");
      assert (!data_sent || data_count != '0)
        else $error("SNP_DATA sent with none handed over");
      assert (!sd_push || settle_data_room)
        else $error("snoop data count overflow");
    end
  end

  // ===========================================================================
  // Outgoing data
  // ===========================================================================
  // Drain reads take two cycles and cannot stall, so a read is started only
  // when the skid buffer has room for every read in flight.
  localparam int SKID = 3;

  typedef struct packed {
    logic [1:0]               op;
    logic [HOST_ID_W-1:0]     id;
    logic [SECTOR_ADDR_W-1:0] addr;
  } txd_head_t;

  logic                       merge_read;
  logic [SLOT_W-1:0]          merge_slot;

  assign merge_read = rxd_merge;
  assign merge_slot = req_slot[rxd_entry][rxd_sector];

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------
  logic                   rwb_found;
  logic [RECALL_ID_W-1:0] rwb_index;
  logic                   rwb_sector;

  always_comb begin
    rwb_found  = 1'b0;
    rwb_index  = '0;
    rwb_sector = 1'b0;
    for (int r = RECALLS - 1; r >= 0; r--) begin
      for (int s = 1; s >= 0; s--) begin
        if (recall_valid[r] && recall_state[r][s] == RSTATE_WB_READY && !recall_locked(r, s)) begin
          rwb_found  = 1'b1;
          rwb_index  = RECALL_ID_W'(r);
          rwb_sector = s[0];
        end
      end
    end
  end

  // Each entry's sector and readiness are decoded from the table's
  // registers, so the candidate index selects them
  logic [ENTRY_INDEX_W-1:0] cand_entry;
  logic                     cand_sector;
  logic                     cand_found;
  logic [ENTRY_SPACE-1:0]   wb_sector;
  logic [ENTRY_SPACE-1:0]   wb_ready;

  always_comb begin
    for (int e = 0; e < ENTRY_SPACE; e++) begin
      logic sector;

      sector       = req_phase[e][0] != PHASE_WB_READY;
      wb_sector[e] = sector;
      wb_ready[e]  = req_valid_entry[e] && req_phase[e][sector] == PHASE_WB_READY
                     && !(snoop_lock && lock_req_valid && lock_req_index == ENTRY_INDEX_W'(e) && snoop_lock_sector == sector)
                     && !(snoop_early && lock_req_early[e] && snoop_early_sector == sector);
    end
  end

  assign cand_entry  = txd_candidate_index;
  assign cand_sector = wb_sector[cand_entry];
  assign cand_found  = txd_candidate_valid && wb_ready[cand_entry];

  // ---------------------------------------------------------------------------
  // Pick
  // ---------------------------------------------------------------------------
  // Snoop data first, then recall write-backs, WR_DATA and write-backs of
  // writes. A CMP or refused write takes the slot free port before a pick
  // that frees one.
  logic [1:0] skid_count;
  logic [1:0] inflight;
  logic       room;
  logic       free_busy;
  logic       select_sd;
  logic       select_rwb;
  logic       select_go;
  logic       pick_sd;
  logic       pick_rwb;
  logic       pick_go;
  logic       pick_req;
  logic       pick_frees;

  // Slot frees are registered before they reach the drain buffer, a CMP's
  // first, so no pick decision waits for the response decode. A pick that
  // frees its slot waits while its register cannot empty.
  logic              free_pending_q;
  logic [SLOT_W-1:0] free_pending_slot_q;
  logic              cmp_pending_q;
  logic [SLOT_W-1:0] cmp_pending_slot_q;

  // The head and slot are chosen without the merge test, which only cancels
  assign free_busy  = free_pending_q && cmp_pending_q;
  assign room       = 3'(skid_count) + 3'(inflight) < 3'(SKID);
  assign select_sd  = sd_count != 3'd0 && !free_busy;
  assign select_rwb = !select_sd && rwb_found;
  assign select_go  = !select_sd && !select_rwb && go_count != '0 && !free_busy;
  assign pick_sd    = room && !merge_read && select_sd;
  assign pick_rwb   = room && !merge_read && select_rwb;
  assign pick_go    = room && !merge_read && select_go;
  assign pick_req   = room && !merge_read && !select_sd && !select_rwb && !select_go && cand_found;
  assign sd_pop     = pick_sd;
  assign go_pop     = pick_go;

  assign pick_frees      = pick_sd || pick_go;
  assign drop_free_taken = drop_free_valid && !cmp_pending_q && !free_pending_q;

  assign txd_pick_valid     = pick_req;
  assign txd_pick_index     = cand_entry;
  assign txd_pick_sector    = cand_sector;
  assign recall_pick_valid  = pick_rwb;
  assign recall_pick_index  = rwb_index;
  assign recall_pick_sector = rwb_sector;

  txd_head_t         pick_head;
  logic [SLOT_W-1:0] pick_slot;

  always_comb begin
    if (select_sd) begin
      pick_head = '{op: TXD_SNP_DATA, id: sd_q[sd_head].id, addr: sd_q[sd_head].addr};
      pick_slot = sd_head_slot;
    end else if (select_rwb) begin
      pick_head = '{op: TXD_WB, id: recall_host_id(rwb_index, rwb_sector), addr: {recall_line[rwb_index], rwb_sector}};
      pick_slot = recall_slot[rwb_index][rwb_sector];
    end else if (select_go) begin
      pick_head = '{op: TXD_WR_DATA, id: request_id(go_first.entry, go_first.addr[0]), addr: go_first.addr};
      pick_slot = go_first.slot;
    end else begin
      pick_head = '{op: TXD_WB, id: request_id(cand_entry, cand_sector), addr: {req_line[cand_entry], cand_sector}};
      pick_slot = req_slot[cand_entry][cand_sector];
    end
  end

  assign drain_read_valid      = merge_read || pick_sd || pick_rwb || pick_go || pick_req;
  assign drain_read_slot       = merge_read ? merge_slot : pick_slot;
  assign drain_read_merge      = merge_read;
  assign drain_read_merge_data = rxd_data;

  assign drain_free_valid = cmp_pending_q || free_pending_q || drop_free_taken;
  assign drain_free_slot  = cmp_pending_q ? cmp_pending_slot_q : (free_pending_q ? free_pending_slot_q : drop_free_slot);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmp_pending_q  <= 1'b0;
      free_pending_q <= 1'b0;
    end else begin
      cmp_pending_q <= cmp_free;
      if (pick_frees) begin
        free_pending_q <= 1'b1;
      end else if (!cmp_pending_q) begin
        free_pending_q <= 1'b0;
      end
    end
  end

  // Without a busy free port the pending register is empty or empties now,
  // so it loads the pick's slot whether or not the pick frees it
  always_ff @(posedge clk) begin
    cmp_pending_slot_q <= cmp_free_slot;
    if (!free_busy) begin
      free_pending_slot_q <= pick_slot;
    end
  end

  // Fence decrements: WR_DATA read out, WB answered
  assign dec_valid[0] = pick_go;
  assign dec_scope[0] = go_first.scope;
  assign dec_epoch[0] = go_first.epoch;
  assign dec_bound[0] = go_first.bound;
  assign dec_valid[1] = cmp_valid;
  assign dec_scope[1] = req_scope[rsp_entry][rsp_sector];
  assign dec_epoch[1] = req_epoch[rsp_entry][rsp_sector];
  assign dec_bound[1] = req_bound[rsp_entry][rsp_sector];

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  logic                     read1_valid;
  logic                     read1_merge;
  txd_head_t                read1_head;
  logic [SLOT_W-1:0]        read1_slot;
  logic [ENTRY_INDEX_W-1:0] read1_entry;
  logic                     read1_sector;
  logic                     read2_valid;
  logic                     read2_merge;
  txd_head_t                read2_head;
  logic [SLOT_W-1:0]        read2_slot;
  logic [ENTRY_INDEX_W-1:0] read2_entry;
  logic                     read2_sector;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= drain_read_valid;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_merge  <= merge_read;
    read1_head   <= pick_head;
    read1_slot   <= drain_read_slot;
    read1_entry  <= rxd_entry;
    read1_sector <= rxd_sector;
    read2_merge  <= read1_merge;
    read2_head   <= read1_head;
    read2_slot   <= read1_slot;
    read2_entry  <= read1_entry;
    read2_sector <= read1_sector;
  end

  assign inflight = 2'(read1_valid && !read1_merge) + 2'(read2_valid && !read2_merge);

  // Merged sectors go back into their slot with every byte enable set
  assign merge_write_valid = read2_valid && read2_merge && drain_out_valid;
  assign merge_write_slot  = read2_slot;
  assign merge_write_data  = drain_out_data;
  assign merge_done_valid  = merge_write_valid;
  assign merge_done_index  = read2_entry;
  assign merge_done_sector = read2_sector;

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------
  txd_head_t [SKID-1:0]         skid_head;
  logic [SKID-1:0][DATA_W-1:0]  skid_data;
  logic [1:0]                   skid_rd;
  logic                         skid_push;
  logic                         skid_pop;

  // Read data goes straight to the port when the skid buffer is empty, so a
  // sector waits in it only while host_txd is stalled or while snoop data
  // waits for its answer
  logic read_out;
  logic bypass;
  logic txd_held;
  logic txd_taken;

  assign read_out  = read2_valid && !read2_merge;
  assign bypass    = skid_count == 2'd0;
  assign txd_valid = (bypass ? read_out : 1'b1) && !txd_held;
  assign txd_taken = txd_valid && txd_ready;
  assign skid_push = read_out && !(bypass && txd_taken);
  assign skid_pop  = !bypass && txd_taken;

  txd_head_t         skid_first;
  logic [DATA_W-1:0] skid_first_data;

  always_comb begin
    case (skid_rd)
      2'd1: begin
        skid_first      = skid_head[1];
        skid_first_data = skid_data[1];
      end
      2'd2: begin
        skid_first      = skid_head[2];
        skid_first_data = skid_data[2];
      end
      default: begin
        skid_first      = skid_head[0];
        skid_first_data = skid_data[0];
      end
    endcase
  end

  assign txd_op   = bypass ? read2_head.op : skid_first.op;
  assign txd_id   = bypass ? read2_head.id : skid_first.id;
  assign txd_addr = bypass ? read2_head.addr : skid_first.addr;
  assign txd_data = bypass ? drain_out_data : skid_first_data;

  assign evt_to_host_sector = txd_taken;

  // ---------------------------------------------------------------------------
  // Snoop data order
  // ---------------------------------------------------------------------------
  // An answer can still wait in the host port after it is handed over, so
  // SNP_DATA enters the port only after the port reports its RSP_I_DATA sent.
  // Answers and their data keep snoop order, so a count of answers sent ahead
  // of their data is enough. It stays below eight, because the queue, the
  // read pipeline and the skid buffer hold at most seven SNP_DATA.
  logic       answer_data_sent;
  logic       snoop_data_out;
  logic       snoop_data_cleared;
  logic [2:0] answers_ahead;

  assign answer_data_sent   = srsp_sent && srsp_sent_op == SRSP_I_DATA;
  assign snoop_data_out     = txd_taken && txd_op == TXD_SNP_DATA;
  assign snoop_data_cleared = answers_ahead != 3'd0 || answer_data_sent;
  assign txd_held           = txd_op == TXD_SNP_DATA && !snoop_data_cleared;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answers_ahead <= '0;
    end else begin
      answers_ahead <= answers_ahead + 3'(answer_data_sent) - 3'(snoop_data_out);
    end
  end

  // A completion to the L2 waits until no snoop data is left to send
  assign snoop_data_pending = sd_count != 3'd0 || answer_found
                              || (read1_valid && read1_head.op == TXD_SNP_DATA && !read1_merge)
                              || (read2_valid && read2_head.op == TXD_SNP_DATA && !read2_merge)
                              || skid_count != 2'd0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_count <= '0;
      skid_rd    <= '0;
    end else begin
      skid_count <= skid_count + 2'(skid_push) - 2'(skid_pop);
      if (skid_pop) begin
        skid_rd <= skid_rd == 2'(SKID - 1) ? 2'd0 : skid_rd + 1'b1;
      end
    end
  end

  logic [1:0] skid_wr;

  always_comb begin
    logic [2:0] position;
    position = 3'(skid_rd) + 3'(skid_count);
    skid_wr  = position >= 3'(SKID) ? 2'(position - 3'(SKID)) : 2'(position);
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < SKID; k++) begin
      if (skid_push && skid_wr == 2'(k)) begin
        skid_head[k] <= read2_head;
        skid_data[k] <= drain_out_data;
      end
    end
  end

  // ===========================================================================
  // Errors
  // ===========================================================================
  // Each input channel reports apart, so errors of one cycle all count. Only
  // a snoop carries a sector address.

  // host_rsp
  assign error_valid[0] = rsp_error;
  assign error_code[0]  = ERR_RSP_UNEXPECTED;

  // host_rxd
  assign error_valid[1] = rxd_error || rxd_shared_own;
  assign error_code[1]  = rxd_error ? ERR_RXD_UNEXPECTED : ERR_RXD_SHARED_OWN;

  // host_snp
  assign error_valid[2] = sn3_valid && sn_early_accept && sn3.op > SNP_SHR;
  assign error_code[2]  = ERR_SNP_OP;
  assign error_addr     = sn3.addr;

endmodule
