// =============================================================================
// cpc_txn_table.sv
// Request and recall entries with address match
// =============================================================================

module cpc_txn_table
  import cpc_pkg::*;
#(
  parameter int DEPTH = 48
) (
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   link_down,

  // ---------------------------------------------------------------------------
  // Match ports, line in stage 1, result in stage 3
  // ---------------------------------------------------------------------------
  input  logic [1:0][LINE_ADDR_W-1:0]            match_line,
  output logic [1:0]                             match_req_hit,
  output logic [1:0][ENTRY_INDEX_W-1:0]          match_req_index,
  output logic [1:0]                             match_recall_hit,
  output logic [1:0][RECALL_ID_W-1:0]            match_recall_index,
  output logic                                   lock_req_valid,
  output logic [ENTRY_INDEX_W-1:0]               lock_req_index,
  output logic                                   lock_recall_valid,
  output logic [RECALL_ID_W-1:0]                 lock_recall_index,
  output logic [ENTRY_SPACE-1:0]                 lock_req_early,
  output logic [RECALLS-1:0]                     lock_recall_early,

  // ---------------------------------------------------------------------------
  // Request entries
  // ---------------------------------------------------------------------------
  output logic [ENTRY_SPACE-1:0]                       req_valid,
  output logic [ENTRY_SPACE-1:0][LINE_ADDR_W-1:0]      req_line,
  output logic [ENTRY_SPACE-1:0][1:0]                  req_kind,
  output logic [ENTRY_SPACE-1:0]                       req_orphan,
  output logic [ENTRY_SPACE-1:0][1:0][3:0]             req_phase,
  output logic [ENTRY_SPACE-1:0][1:0]                  req_partial,
  output logic [ENTRY_SPACE-1:0][1:0][L2_TAG_W-1:0]    req_tag,
  output logic [ENTRY_SPACE-1:0][1:0][SCOPE_W-1:0]     req_scope,
  output logic [ENTRY_SPACE-1:0][1:0]                  req_epoch,
  output logic [ENTRY_SPACE-1:0][1:0]                  req_bound,
  output logic [ENTRY_SPACE-1:0][1:0][SLOT_W-1:0]      req_slot,

  output logic                                   req_free_valid,
  output logic [ENTRY_INDEX_W-1:0]               req_free_index,
  output logic                                   reuse_valid,
  output logic [ENTRY_INDEX_W-1:0]               reuse_index,
  output logic [6:0]                             req_count,
  output logic                                   txd_candidate_valid,
  output logic [ENTRY_INDEX_W-1:0]               txd_candidate_index,
  output logic                                   grant_candidate_valid,
  output logic [ENTRY_INDEX_W-1:0]               grant_candidate_index,

  input  logic                                   cmd_try,
  input  logic                                   cmd_try_alloc,
  input  logic [1:0]                             cmd_try_mask,
  input  logic                                   cmd_valid,
  input  logic                                   cmd_alloc,
  input  logic [ENTRY_INDEX_W-1:0]               cmd_index,
  input  logic [LINE_ADDR_W-1:0]                 cmd_line,
  input  logic [1:0]                             cmd_kind,
  input  logic [1:0]                             cmd_mask,
  input  logic [1:0][3:0]                        cmd_phase,
  input  logic [1:0]                             cmd_partial,
  input  logic [L2_TAG_W-1:0]                    cmd_tag,
  input  logic [SCOPE_W-1:0]                     cmd_scope,
  input  logic                                   cmd_epoch,
  input  logic                                   cmd_bound,
  input  logic [1:0][SLOT_W-1:0]                 cmd_slot,

  input  logic [1:0]                             issue_valid,
  input  logic [1:0][ENTRY_INDEX_W-1:0]          issue_index,
  input  logic [1:0]                             issue_sector,
  input  logic                                   rxd_valid,
  input  logic [ENTRY_INDEX_W-1:0]               rxd_index,
  input  logic                                   rxd_sector,
  input  logic                                   go_valid,
  input  logic [ENTRY_INDEX_W-1:0]               go_index,
  input  logic                                   go_sector,
  input  logic                                   cmp_valid,
  input  logic [ENTRY_INDEX_W-1:0]               cmp_index,
  input  logic                                   cmp_sector,
  input  logic                                   grant_issue_valid,
  input  logic [ENTRY_INDEX_W-1:0]               grant_issue_index,
  input  logic                                   grant_done_valid,
  input  logic [ENTRY_INDEX_W-1:0]               grant_done_index,
  input  logic [1:0]                             grant_done_mask,
  input  logic                                   merge_done_valid,
  input  logic [ENTRY_INDEX_W-1:0]               merge_done_index,
  input  logic                                   merge_done_sector,
  input  logic                                   txd_pick_valid,
  input  logic [ENTRY_INDEX_W-1:0]               txd_pick_index,
  input  logic                                   txd_pick_sector,
  input  logic                                   snoop_take_valid,
  input  logic [ENTRY_INDEX_W-1:0]               snoop_take_index,
  input  logic                                   snoop_take_sector,

  // ---------------------------------------------------------------------------
  // Recall entries
  // ---------------------------------------------------------------------------
  output logic [RECALLS-1:0]                     recall_valid,
  output logic [RECALLS-1:0][LINE_ADDR_W-1:0]    recall_line,
  output logic [RECALLS-1:0][SCOPE_W-1:0]        recall_scope,
  output logic [RECALLS-1:0]                     recall_epoch,
  output logic [RECALLS-1:0]                     recall_send,
  output logic [RECALLS-1:0][1:0][2:0]           recall_state,
  output logic [RECALLS-1:0][1:0][SLOT_W-1:0]    recall_slot,
  output logic [RECALLS-1:0][1:0]                recall_wait,
  output logic [RECALLS-1:0][1:0]                recall_asked,
  output logic [RECALLS-1:0][1:0][HOST_ID_W-1:0] recall_snoop_id,
  output logic [RECALLS-1:0][1:0]                recall_answer_pending,
  output logic [RECALLS-1:0][1:0]                recall_answer_data,

  output logic [2:0]                             recall_free_valid,
  output logic [3:0]                             recall_count,

  input  logic [2:0]                             alloc_try,
  input  logic [2:0]                             alloc_valid,
  input  logic [2:0][LINE_ADDR_W-1:0]            alloc_line,
  input  logic [2:0][1:0]                        alloc_kind,
  input  logic [2:0][SCOPE_W-1:0]                alloc_scope,
  input  logic [2:0]                             alloc_epoch,
  input  logic [2:0][1:0]                        alloc_owned,
  input  logic [2:0]                             alloc_hold,
  input  logic [2:0]                             alloc_hold_sector,
  input  logic [2:0][HOST_ID_W-1:0]              alloc_hold_id,

  input  logic                                   recall_sent_valid,
  input  logic [RECALL_ID_W-1:0]                 recall_sent_index,
  input  logic                                   rcd_valid,
  input  logic [RECALL_ID_W-1:0]                 rcd_index,
  input  logic                                   rcd_sector,
  input  logic                                   rcd_data,
  input  logic [SLOT_W-1:0]                      rcd_slot,
  input  logic [1:0]                             handover_valid,
  input  logic [RECALL_ID_W-1:0]                 handover_index,
  input  logic [1:0][SLOT_W-1:0]                 handover_slot,
  input  logic [1:0]                             handed_release,
  input  logic                                   snoop_recall_try,
  input  logic                                   snoop_recall_valid,
  input  logic [RECALL_ID_W-1:0]                 snoop_recall_index,
  input  logic                                   snoop_recall_sector,
  input  logic [HOST_ID_W-1:0]                   snoop_recall_id,
  input  logic                                   answer_taken_valid,
  input  logic [RECALL_ID_W-1:0]                 answer_taken_index,
  input  logic                                   answer_taken_sector,
  input  logic                                   recall_pick_valid,
  input  logic [RECALL_ID_W-1:0]                 recall_pick_index,
  input  logic                                   recall_pick_sector,
  input  logic                                   evict_sent_valid,
  input  logic [RECALL_ID_W-1:0]                 evict_sent_index,
  input  logic                                   evict_sent_sector,
  input  logic                                   recall_cmp_valid,
  input  logic [RECALL_ID_W-1:0]                 recall_cmp_index,
  input  logic                                   recall_cmp_sector,

  output logic                                   drop_valid,
  output logic [SCOPE_W-1:0]                     drop_scope,
  output logic                                   drop_epoch,
  output logic                                   drop_bound
);

  // ---------------------------------------------------------------------------
  // Request entry state
  // ---------------------------------------------------------------------------
  logic [DEPTH-1:0]                     valid_q;
  logic [DEPTH-1:0][LINE_ADDR_W-1:0]    line_q;
  logic [DEPTH-1:0][1:0]                kind_q;
  logic [DEPTH-1:0]                     orphan_q;
  logic [DEPTH-1:0][1:0][3:0]           phase_q;
  logic [DEPTH-1:0][1:0]                partial_q;
  logic [DEPTH-1:0][1:0][L2_TAG_W-1:0]  tag_q;
  logic [DEPTH-1:0][1:0][SCOPE_W-1:0]   scope_q;
  logic [DEPTH-1:0][1:0]                epoch_q;
  logic [DEPTH-1:0][1:0]                bound_q;
  logic [DEPTH-1:0][1:0][SLOT_W-1:0]    slot_q;
  logic [DEPTH-1:0]                     grant_busy_q;

  logic [DEPTH-1:0]                     valid_d;
  logic [DEPTH-1:0][1:0][3:0]           phase_event;
  logic [DEPTH-1:0][1:0][3:0]           phase_d;
  logic [DEPTH-1:0]                     grant_busy_d;

  function automatic logic hit_entry(input logic event_valid, input logic [ENTRY_INDEX_W-1:0] index, input int entry);
    return event_valid && (index == ENTRY_INDEX_W'(entry));
  endfunction

  // ---------------------------------------------------------------------------
  // Request entry next state
  // ---------------------------------------------------------------------------
  // Events of the current occupant apply first, then the command pipeline's
  // write, then request issue, so an entry freed in this cycle can be taken
  // again and its first request sent in the same cycle.
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      phase_event[e] = phase_q[e];

      for (int s = 0; s < 2; s++) begin
        if (hit_entry(rxd_valid, rxd_index, e) && rxd_sector == s[0] && phase_q[e][s] == PHASE_SENT) begin
          if (kind_q[e] == KIND_READ) begin
            phase_event[e][s] = PHASE_IDLE;
          end else if (kind_q[e] == KIND_READ_OWN) begin
            phase_event[e][s] = PHASE_GRANT;
          end else begin
            phase_event[e][s] = PHASE_MERGE;
          end
        end

        if (hit_entry(go_valid, go_index, e) && go_sector == s[0] && phase_q[e][s] == PHASE_SENT) begin
          phase_event[e][s] = PHASE_IDLE;
        end

        if (hit_entry(cmp_valid, cmp_index, e) && cmp_sector == s[0]
            && (phase_q[e][s] == PHASE_WB_SENT || phase_q[e][s] == PHASE_CMP_WAIT)) begin
          phase_event[e][s] = PHASE_IDLE;
        end

        if (hit_entry(grant_done_valid, grant_done_index, e) && grant_done_mask[s] && phase_q[e][s] == PHASE_GRANT) begin
          phase_event[e][s] = PHASE_IDLE;
        end

        if (hit_entry(merge_done_valid, merge_done_index, e) && merge_done_sector == s[0] && phase_q[e][s] == PHASE_MERGE) begin
          phase_event[e][s] = PHASE_WB_READY;
        end

        // A snoop that takes a write-back in the cycle it is picked leaves it
        // to complete by CMP, and its data goes to the snoop as well
        if (hit_entry(txd_pick_valid, txd_pick_index, e) && txd_pick_sector == s[0] && phase_q[e][s] == PHASE_WB_READY) begin
          phase_event[e][s] = PHASE_WB_SENT;
        end

        if (hit_entry(snoop_take_valid, snoop_take_index, e) && snoop_take_sector == s[0]) begin
          if (phase_event[e][s] == PHASE_WB_READY) begin
            phase_event[e][s] = PHASE_IDLE;
          end else if (phase_event[e][s] == PHASE_WB_SENT) begin
            phase_event[e][s] = PHASE_CMP_WAIT;
          end
        end
      end
    end
  end

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      phase_d[e]      = phase_event[e];
      grant_busy_d[e] = grant_busy_q[e];

      for (int s = 0; s < 2; s++) begin
        if (hit_entry(cmd_valid, cmd_index, e) && cmd_mask[s]) begin
          phase_d[e][s] = cmd_phase[s];
        end
        for (int p = 0; p < 2; p++) begin
          if (hit_entry(issue_valid[p], issue_index[p], e) && issue_sector[p] == s[0] && phase_d[e][s] == PHASE_REQ) begin
            phase_d[e][s] = PHASE_SENT;
          end
        end
      end

      if (hit_entry(grant_issue_valid, grant_issue_index, e)) begin
        grant_busy_d[e] = 1'b1;
      end
      if (hit_entry(grant_done_valid, grant_done_index, e)) begin
        grant_busy_d[e] = 1'b0;
      end

      valid_d[e] = (valid_q[e] || hit_entry(cmd_valid && cmd_alloc, cmd_index, e))
                   && (phase_d[e][0] != PHASE_IDLE || phase_d[e][1] != PHASE_IDLE);
    end
  end

  // A write-back dropped for a snoop completes with the snoop's data
  assign drop_valid = snoop_take_valid && req_phase[snoop_take_index][snoop_take_sector] == PHASE_WB_READY
                      && !(txd_pick_valid && txd_pick_index == snoop_take_index && txd_pick_sector == snoop_take_sector);
  assign drop_scope = req_scope[snoop_take_index][snoop_take_sector];
  assign drop_epoch = req_epoch[snoop_take_index][snoop_take_sector];
  assign drop_bound = req_bound[snoop_take_index][snoop_take_sector];

  // An entry that its last read data or GO_WR frees can be taken at once.
  // Only those two events and the registered phases decide it, to keep the
  // other engines' decisions off this path.
  logic rxd_frees;
  logic go_frees;

  assign rxd_frees = rxd_valid && req_valid[rxd_index] && req_kind[rxd_index] == KIND_READ
                     && req_phase[rxd_index][rxd_sector] == PHASE_SENT && req_phase[rxd_index][!rxd_sector] == PHASE_IDLE;
  assign go_frees  = go_valid && req_valid[go_index]
                     && req_phase[go_index][go_sector] == PHASE_SENT && req_phase[go_index][!go_sector] == PHASE_IDLE;

  always_comb begin
    reuse_valid = rxd_frees || go_frees;
    reuse_index = rxd_frees ? rxd_index : go_index;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q      <= '0;
      orphan_q     <= '0;
      grant_busy_q <= '0;
      for (int e = 0; e < DEPTH; e++) begin
        phase_q[e] <= {PHASE_IDLE, PHASE_IDLE};
      end
    end else begin
      valid_q      <= valid_d;
      phase_q      <= phase_d;
      grant_busy_q <= grant_busy_d & valid_d;
      for (int e = 0; e < DEPTH; e++) begin
        if (hit_entry(cmd_valid && cmd_alloc, cmd_index, e)) begin
          orphan_q[e] <= 1'b0;
        end else if (link_down) begin
          orphan_q[e] <= valid_q[e];
        end
      end
    end
  end

  // Data fields are written whenever the command pipeline may take the entry
  // or an idle sector of it, so only valid and phase bits wait for its
  // decision. The entry or sector written is free, so a write that the
  // decision does not keep changes nothing.
  always_ff @(posedge clk) begin
    for (int e = 0; e < DEPTH; e++) begin
      if (hit_entry(cmd_try_alloc, cmd_index, e)) begin
        line_q[e] <= cmd_line;
        kind_q[e] <= cmd_kind;
      end
      for (int s = 0; s < 2; s++) begin
        if (hit_entry(cmd_try, cmd_index, e) && cmd_try_mask[s] && (cmd_try_alloc || phase_q[e][s] == PHASE_IDLE)) begin
          partial_q[e][s] <= cmd_partial[s];
          tag_q[e][s]     <= cmd_tag;
          scope_q[e][s]   <= cmd_scope;
          epoch_q[e][s]   <= cmd_epoch;
          bound_q[e][s]   <= cmd_bound;
          slot_q[e][s]    <= cmd_slot[s];
        end
      end
    end
  end

  // Entries past DEPTH read as idle, so every 6-bit index selects a defined value
  always_comb begin
    req_valid   = '0;
    req_line    = '0;
    req_kind    = '0;
    req_orphan  = '0;
    req_phase   = '0;
    req_partial = '0;
    req_tag     = '0;
    req_scope   = '0;
    req_epoch   = '0;
    req_bound   = '0;
    req_slot    = '0;
    for (int e = 0; e < DEPTH; e++) begin
      req_valid[e]   = valid_q[e];
      req_line[e]    = line_q[e];
      req_kind[e]    = kind_q[e];
      req_orphan[e]  = orphan_q[e];
      req_phase[e]   = phase_q[e];
      req_partial[e] = partial_q[e];
      req_tag[e]     = tag_q[e];
      req_scope[e]   = scope_q[e];
      req_epoch[e]   = epoch_q[e];
      req_bound[e]   = bound_q[e];
      req_slot[e]    = slot_q[e];
    end
  end

  // ---------------------------------------------------------------------------
  // Registered picks over the request entries
  // ---------------------------------------------------------------------------
  // Each pick searches the registered state twice, once with and once
  // without the entry offered this cycle. Whether the offer was taken only
  // selects between the two, so the deep decisions of the engines never reach
  // a priority search.
  function automatic logic [ENTRY_INDEX_W:0] first_set(input logic [DEPTH-1:0] vector);
    logic [ENTRY_INDEX_W:0] result;
    result = '0;
    for (int e = DEPTH - 1; e >= 0; e--) begin
      if (vector[e]) begin
        result = {1'b1, ENTRY_INDEX_W'(e)};
      end
    end
    return result;
  endfunction

  logic [DEPTH-1:0] free_vector;
  logic [DEPTH-1:0] txd_vector;
  logic [DEPTH-1:0] grant_vector;
  logic [DEPTH-1:0] free_offer_mask;
  logic [DEPTH-1:0] txd_offer_mask;
  logic [DEPTH-1:0] grant_offer_mask;
  logic             free_taken;
  logic             txd_taken;
  logic             grant_taken;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      free_vector[e]      = !valid_q[e];
      txd_vector[e]       = valid_q[e] && (phase_q[e][0] == PHASE_WB_READY || phase_q[e][1] == PHASE_WB_READY);
      grant_vector[e]     = valid_q[e] && !grant_busy_q[e] && (phase_q[e][0] == PHASE_GRANT || phase_q[e][1] == PHASE_GRANT);
      free_offer_mask[e]  = !(req_free_valid && req_free_index == ENTRY_INDEX_W'(e));
      txd_offer_mask[e]   = !(txd_candidate_valid && txd_candidate_index == ENTRY_INDEX_W'(e));
      grant_offer_mask[e] = !(grant_candidate_valid && grant_candidate_index == ENTRY_INDEX_W'(e));
    end
  end

  assign free_taken  = cmd_valid && cmd_alloc && req_free_valid && cmd_index == req_free_index;
  assign txd_taken   = txd_pick_valid && txd_candidate_valid && txd_pick_index == txd_candidate_index;
  assign grant_taken = grant_issue_valid;

  logic [ENTRY_INDEX_W:0] free_all;
  logic [ENTRY_INDEX_W:0] free_other;
  logic [ENTRY_INDEX_W:0] txd_all;
  logic [ENTRY_INDEX_W:0] txd_other;
  logic [ENTRY_INDEX_W:0] grant_all;
  logic [ENTRY_INDEX_W:0] grant_other;
  logic [6:0]             count_now;

  assign free_all    = first_set(free_vector);
  assign free_other  = first_set(free_vector & free_offer_mask);
  assign txd_all     = first_set(txd_vector);
  assign txd_other   = first_set(txd_vector & txd_offer_mask);
  assign grant_all   = first_set(grant_vector);
  assign grant_other = first_set(grant_vector & grant_offer_mask);

  always_comb begin
    count_now = '0;
    for (int e = 0; e < DEPTH; e++) begin
      count_now = count_now + 7'(valid_q[e]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      req_free_valid        <= 1'b0;
      req_free_index        <= '0;
      txd_candidate_valid   <= 1'b0;
      txd_candidate_index   <= '0;
      grant_candidate_valid <= 1'b0;
      grant_candidate_index <= '0;
      req_count             <= '0;
    end else begin
      {req_free_valid, req_free_index}               <= free_taken ? free_other : free_all;
      {txd_candidate_valid, txd_candidate_index}     <= txd_taken ? txd_other : txd_all;
      {grant_candidate_valid, grant_candidate_index} <= grant_taken ? grant_other : grant_all;
      req_count                                      <= count_now;
    end
  end

  // ---------------------------------------------------------------------------
  // Recall entry state
  // ---------------------------------------------------------------------------
  logic [RECALLS-1:0]                      rvalid_q;
  logic [RECALLS-1:0][LINE_ADDR_W-1:0]     rline_q;
  logic [RECALLS-1:0][SCOPE_W-1:0]         rscope_q;
  logic [RECALLS-1:0]                      repoch_q;
  logic [RECALLS-1:0]                      rsend_q;
  logic [RECALLS-1:0][1:0][2:0]            rstate_q;
  logic [RECALLS-1:0][1:0][SLOT_W-1:0]     rslot_q;
  logic [RECALLS-1:0][1:0]                 rwait_q;
  logic [RECALLS-1:0][1:0]                 rasked_q;
  logic [RECALLS-1:0][1:0]                 rsnoop_q;
  logic [RECALLS-1:0][1:0][HOST_ID_W-1:0]  rsnoop_id_q;
  logic [RECALLS-1:0][1:0]                 ranswer_q;
  logic [RECALLS-1:0][1:0]                 ranswer_data_q;

  logic [RECALLS-1:0]                      rvalid_d;
  logic [RECALLS-1:0]                      rsend_d;
  logic [RECALLS-1:0][1:0][2:0]            rstate_d;
  logic [RECALLS-1:0][1:0][SLOT_W-1:0]     rslot_d;
  logic [RECALLS-1:0][1:0]                 rwait_d;
  logic [RECALLS-1:0][1:0]                 rsnoop_d;
  logic [RECALLS-1:0][1:0][HOST_ID_W-1:0]  rsnoop_id_d;
  logic [RECALLS-1:0][1:0]                 ranswer_d;
  logic [RECALLS-1:0][1:0]                 ranswer_data_d;
  logic [RECALLS-1:0]                      rdone;
  logic [RECALLS-1:0]                      rrelease;
  logic [2:0][RECALL_ID_W-1:0]             recall_free_index;

  function automatic logic hit_recall(input logic event_valid, input logic [RECALL_ID_W-1:0] index, input int entry);
    return event_valid && (index == RECALL_ID_W'(entry));
  endfunction

  // ---------------------------------------------------------------------------
  // Recall entry next state
  // ---------------------------------------------------------------------------
  // Data handed over by a write, before this cycle or in it
  logic [RECALLS-1:0][1:0] handed_now;

  always_comb begin
    for (int r = 0; r < RECALLS; r++) begin
      for (int s = 0; s < 2; s++) begin
        handed_now[r][s] = rstate_q[r][s] == RSTATE_HANDED
                           || (hit_recall(handover_valid[s], handover_index, r) && rstate_q[r][s] == RSTATE_WAIT);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < RECALLS; r++) begin
      rsend_d[r]        = rsend_q[r];
      rstate_d[r]       = rstate_q[r];
      rslot_d[r]        = rslot_q[r];
      rwait_d[r]        = rwait_q[r];
      rsnoop_d[r]       = rsnoop_q[r];
      rsnoop_id_d[r]    = rsnoop_id_q[r];
      ranswer_d[r]      = ranswer_q[r];
      ranswer_data_d[r] = ranswer_data_q[r];

      if (hit_recall(recall_sent_valid, recall_sent_index, r)) begin
        rsend_d[r] = 1'b0;
      end

      for (int s = 0; s < 2; s++) begin
        // Snoop first, so a recall answer in the same cycle finds it held
        if (hit_recall(snoop_recall_try, snoop_recall_index, r) && snoop_recall_sector == s[0] && !rsnoop_q[r][s]) begin
          rsnoop_id_d[r][s] = snoop_recall_id;
        end
        if (hit_recall(snoop_recall_valid, snoop_recall_index, r) && snoop_recall_sector == s[0]) begin
          case (rstate_q[r][s])
            RSTATE_WAIT, RSTATE_HANDED: begin
              rsnoop_d[r][s] = 1'b1;
            end
            RSTATE_WB_READY, RSTATE_EVICT_READY: begin
              rstate_d[r][s] = RSTATE_NONE;
            end
            RSTATE_WB_SENT: begin
              rstate_d[r][s] = RSTATE_CMP_WAIT;
            end
            default: begin
            end
          endcase
        end

        if (hit_recall(handover_valid[s], handover_index, r) && rstate_q[r][s] == RSTATE_WAIT) begin
          rstate_d[r][s] = RSTATE_HANDED;
          rslot_d[r][s]  = handover_slot[s];
        end

        // A handed-over sector released early leaves as if the L2 had answered
        if (hit_recall(handed_release[s], handover_index, r) && rstate_q[r][s] == RSTATE_HANDED) begin
          if (rsnoop_d[r][s]) begin
            rstate_d[r][s]       = RSTATE_NONE;
            ranswer_d[r][s]      = 1'b1;
            ranswer_data_d[r][s] = 1'b1;
          end else begin
            rstate_d[r][s] = RSTATE_WB_READY;
          end
        end

        // An answer in the cycle of a hand-over finds the handed data
        if ((hit_recall(rcd_valid, rcd_index, r) && rcd_sector == s[0]) || (link_down && rwait_q[r][s])) begin
          rwait_d[r][s] = 1'b0;
          if (rstate_q[r][s] == RSTATE_WAIT || rstate_q[r][s] == RSTATE_HANDED) begin
            if (!handed_now[r][s] && rcd_data && !link_down) begin
              rslot_d[r][s] = rcd_slot;
            end
            if (rsnoop_d[r][s]) begin
              rstate_d[r][s]       = RSTATE_NONE;
              ranswer_d[r][s]      = 1'b1;
              ranswer_data_d[r][s] = handed_now[r][s] || (rcd_data && !link_down);
            end else if (handed_now[r][s] || (rcd_data && !link_down)) begin
              rstate_d[r][s] = RSTATE_WB_READY;
            end else begin
              rstate_d[r][s] = RSTATE_EVICT_READY;
            end
          end
        end

        if (hit_recall(answer_taken_valid, answer_taken_index, r) && answer_taken_sector == s[0]) begin
          ranswer_d[r][s] = 1'b0;
          rsnoop_d[r][s]  = 1'b0;
        end

        // A snoop that takes a write-back in the cycle it is picked leaves it
        // to complete by CMP
        if (hit_recall(recall_pick_valid, recall_pick_index, r) && recall_pick_sector == s[0] && rstate_q[r][s] == RSTATE_WB_READY) begin
          rstate_d[r][s] = rstate_d[r][s] == RSTATE_NONE ? RSTATE_CMP_WAIT : RSTATE_WB_SENT;
        end

        if (hit_recall(evict_sent_valid, evict_sent_index, r) && evict_sent_sector == s[0] && rstate_q[r][s] == RSTATE_EVICT_READY) begin
          rstate_d[r][s] = RSTATE_EVICT_SENT;
        end

        if (hit_recall(recall_cmp_valid, recall_cmp_index, r) && recall_cmp_sector == s[0]
            && (rstate_q[r][s] == RSTATE_WB_SENT || rstate_q[r][s] == RSTATE_CMP_WAIT || rstate_q[r][s] == RSTATE_EVICT_SENT)) begin
          rstate_d[r][s] = RSTATE_NONE;
        end
      end

      if (link_down) begin
        rsend_d[r] = 1'b0;
      end

      rdone[r] = rvalid_q[r] && !rsend_d[r] && rwait_d[r] == 2'b00 && ranswer_d[r] == 2'b00
                 && rstate_d[r][0] == RSTATE_NONE && rstate_d[r][1] == RSTATE_NONE;
    end
  end

  // One entry is released a cycle
  always_comb begin
    rrelease = '0;
    for (int r = RECALLS - 1; r >= 0; r--) begin
      if (rdone[r]) begin
        rrelease    = '0;
        rrelease[r] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Recall allocation
  // ---------------------------------------------------------------------------
  logic [RECALLS-1:0][2:0] alloc_hit;

  always_comb begin
    for (int r = 0; r < RECALLS; r++) begin
      for (int k = 0; k < 3; k++) begin
        alloc_hit[r][k] = alloc_valid[k] && recall_free_valid[k] && recall_free_index[k] == RECALL_ID_W'(r);
      end
      rvalid_d[r] = (rvalid_q[r] && !rrelease[r]) || (|alloc_hit[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q  <= '0;
      rsend_q   <= '0;
      rwait_q   <= '0;
      rasked_q  <= '0;
      rsnoop_q  <= '0;
      ranswer_q <= '0;
      for (int r = 0; r < RECALLS; r++) begin
        rstate_q[r] <= {RSTATE_NONE, RSTATE_NONE};
      end
    end else begin
      rvalid_q  <= rvalid_d;
      rsend_q   <= rsend_d;
      rstate_q  <= rstate_d;
      rwait_q   <= rwait_d;
      rsnoop_q  <= rsnoop_d;
      ranswer_q <= ranswer_d;
      for (int r = 0; r < RECALLS; r++) begin
        for (int k = 0; k < 3; k++) begin
          if (alloc_hit[r][k]) begin
            rsend_q[r]   <= alloc_kind[k] != RECALL_INVAL && !link_down;
            rwait_q[r]   <= (alloc_kind[k] != RECALL_INVAL && !link_down) ? 2'b11 : 2'b00;
            rasked_q[r]  <= (alloc_kind[k] != RECALL_INVAL && !link_down) ? alloc_owned[k] : 2'b00;
            rsnoop_q[r]  <= alloc_hold[k] ? (alloc_hold_sector[k] ? 2'b10 : 2'b01) : 2'b00;
            ranswer_q[r] <= '0;
            for (int s = 0; s < 2; s++) begin
              if (!alloc_owned[k][s]) begin
                rstate_q[r][s] <= RSTATE_NONE;
              end else if (alloc_kind[k] == RECALL_INVAL || link_down) begin
                rstate_q[r][s] <= RSTATE_EVICT_READY;
              end else begin
                rstate_q[r][s] <= RSTATE_WAIT;
              end
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    rslot_q        <= rslot_d;
    rsnoop_id_q    <= rsnoop_id_d;
    ranswer_data_q <= ranswer_data_d;
    for (int r = 0; r < RECALLS; r++) begin
      for (int k = 0; k < 3; k++) begin
        if (alloc_try[k] && recall_free_valid[k] && recall_free_index[k] == RECALL_ID_W'(r)) begin
          rline_q[r]  <= alloc_line[k];
          rscope_q[r] <= alloc_scope[k];
          repoch_q[r] <= alloc_epoch[k];
          for (int s = 0; s < 2; s++) begin
            rsnoop_id_q[r][s] <= alloc_hold_id[k];
          end
        end
      end
    end
  end

  assign recall_valid          = rvalid_q;
  assign recall_line           = rline_q;
  assign recall_scope          = rscope_q;
  assign recall_epoch          = repoch_q;
  assign recall_send           = rsend_q;
  assign recall_state          = rstate_q;
  assign recall_slot           = rslot_q;
  assign recall_wait           = rwait_q;
  assign recall_asked          = rasked_q;
  assign recall_snoop_id       = rsnoop_id_q;
  assign recall_answer_pending = ranswer_q;
  assign recall_answer_data    = ranswer_data_q;

  // ---------------------------------------------------------------------------
  // Recall free picks
  // ---------------------------------------------------------------------------
  // Three allocators take the first, second and third free entry, so no
  // allocator waits on another's decision in the same cycle.
  logic [2:0]                  rfree_found;
  logic [2:0][RECALL_ID_W-1:0] rfree_index;

  // The picks search the registered state and skip the entries offered in
  // this cycle, so no allocation decision reaches them. An entry that was
  // offered and not taken is offered again a cycle later.
  logic [RECALLS-1:0] offered;

  always_comb begin
    for (int r = 0; r < RECALLS; r++) begin
      offered[r] = 1'b0;
      for (int k = 0; k < 3; k++) begin
        if (recall_free_valid[k] && recall_free_index[k] == RECALL_ID_W'(r)) begin
          offered[r] = 1'b1;
        end
      end
    end
  end

  always_comb begin
    logic [1:0] taken;
    rfree_found = '0;
    rfree_index = '0;
    taken       = '0;
    for (int r = 0; r < RECALLS; r++) begin
      if (!rvalid_q[r] && !offered[r] && taken < 2'd3) begin
        rfree_found[taken] = 1'b1;
        rfree_index[taken] = RECALL_ID_W'(r);
        taken              = taken + 1'b1;
      end
    end
  end

  always_comb begin
    recall_count = '0;
    for (int r = 0; r < RECALLS; r++) begin
      recall_count = recall_count + 4'(rvalid_q[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      recall_free_valid <= '0;
    end else begin
      recall_free_valid <= rfree_found;
    end
  end

  always_ff @(posedge clk) begin
    recall_free_index <= rfree_index;
  end

  // ---------------------------------------------------------------------------
  // Address match
  // ---------------------------------------------------------------------------
  // Stage 1 compares the line with the live entries and registers the hit
  // vectors. Stage 2 removes an entry that was taken again in stage 1, adds
  // an allocation of that cycle for the same line, and encodes. Stage 3 does
  // the same for the allocation of the stage 2 cycle and drops an entry freed
  // since stage 1. At most one entry of each kind holds a line.
  logic [1:0][DEPTH-1:0]         hit1_req;
  logic [1:0][RECALLS-1:0]       hit1_recall;
  logic [1:0][LINE_ADDR_W-1:0]   line1;
  logic [1:0]                    hit2_req;
  logic [1:0][ENTRY_INDEX_W-1:0] index2_req;
  logic [1:0]                    hit2_recall;
  logic [1:0][RECALL_ID_W-1:0]   index2_recall;
  logic [1:0][LINE_ADDR_W-1:0]   line2;

  // Allocations of the previous cycle
  logic                          last_req_valid;
  logic [ENTRY_INDEX_W-1:0]      last_req_index;
  logic [LINE_ADDR_W-1:0]        last_req_line;
  logic [2:0]                    last_recall_valid;
  logic [2:0][RECALL_ID_W-1:0]   last_recall_index;
  logic [2:0][LINE_ADDR_W-1:0]   last_recall_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_req_valid    <= 1'b0;
      last_recall_valid <= '0;
    end else begin
      last_req_valid <= cmd_valid && cmd_alloc;
      for (int k = 0; k < 3; k++) begin
        last_recall_valid[k] <= alloc_valid[k] && recall_free_valid[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    last_req_index    <= cmd_index;
    last_req_line     <= cmd_line;
    last_recall_index <= recall_free_index;
    last_recall_line  <= alloc_line;
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      line1[m] <= match_line[m];
      line2[m] <= line1[m];
      for (int e = 0; e < DEPTH; e++) begin
        hit1_req[m][e] <= valid_q[e] && line_q[e] == match_line[m];
      end
      for (int r = 0; r < RECALLS; r++) begin
        hit1_recall[m][r] <= rvalid_q[r] && rline_q[r] == match_line[m];
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      logic [DEPTH-1:0]         req_vector;
      logic [RECALLS-1:0]       recall_vector;
      logic [ENTRY_INDEX_W-1:0] index_or;
      logic [RECALL_ID_W-1:0]   rindex_or;
      req_vector    = hit1_req[m];
      recall_vector = hit1_recall[m];
      for (int e = 0; e < DEPTH; e++) begin
        if (last_req_valid && last_req_index == ENTRY_INDEX_W'(e)) begin
          req_vector[e] = last_req_line == line1[m];
        end
      end
      for (int k = 0; k < 3; k++) begin
        for (int r = 0; r < RECALLS; r++) begin
          if (last_recall_valid[k] && last_recall_index[k] == RECALL_ID_W'(r)) begin
            recall_vector[r] = last_recall_line[k] == line1[m];
          end
        end
      end
      index_or  = '0;
      rindex_or = '0;
      for (int e = 0; e < DEPTH; e++) begin
        if (req_vector[e]) begin
          index_or = index_or | ENTRY_INDEX_W'(e);
        end
      end
      for (int r = 0; r < RECALLS; r++) begin
        if (recall_vector[r]) begin
          rindex_or = rindex_or | RECALL_ID_W'(r);
        end
      end
      hit2_req[m]      <= |req_vector;
      index2_req[m]    <= index_or;
      hit2_recall[m]   <= |recall_vector;
      index2_recall[m] <= rindex_or;
    end
  end

  // The stage 2 result of port 0 names the entries that the snoop in stage 3
  // may take. Only an entry taken in the last cycle can be added in stage 3,
  // and such an entry cannot be offered for a pick yet.
  assign lock_req_valid    = hit2_req[0];
  assign lock_req_index    = index2_req[0];
  assign lock_recall_valid = hit2_recall[0];
  assign lock_recall_index = index2_recall[0];

  // The stage 1 hits of port 0, for the snoop in stage 2
  always_comb begin
    lock_req_early = '0;
    for (int e = 0; e < DEPTH; e++) begin
      lock_req_early[e] = hit1_req[0][e];
    end
  end

  assign lock_recall_early = hit1_recall[0];

  always_comb begin
    for (int m = 0; m < 2; m++) begin
      match_req_hit[m]      = hit2_req[m] && req_valid[index2_req[m]]
                              && !(last_req_valid && last_req_index == index2_req[m]);
      match_req_index[m]    = index2_req[m];
      match_recall_hit[m]   = hit2_recall[m] && rvalid_q[index2_recall[m]];
      match_recall_index[m] = index2_recall[m];
      for (int k = 0; k < 3; k++) begin
        if (last_recall_valid[k] && last_recall_index[k] == index2_recall[m]) begin
          match_recall_hit[m] = 1'b0;
        end
      end
      if (last_req_valid && last_req_line == line2[m]) begin
        match_req_hit[m]   = 1'b1;
        match_req_index[m] = last_req_index;
      end
      for (int k = 0; k < 3; k++) begin
        if (last_recall_valid[k] && last_recall_line[k] == line2[m]) begin
          match_recall_hit[m]   = 1'b1;
          match_recall_index[m] = last_recall_index[k];
        end
      end
    end
  end

endmodule
