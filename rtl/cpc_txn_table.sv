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
  input  logic                                   l2_absent,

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
  output logic                                   match_claim,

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
  output logic [ENTRY_SPACE-1:0][1:0]                  req_held,
  output logic [ENTRY_SPACE-1:0][1:0]                  req_recalled,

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
  input  logic                                   answers_settled,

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
  output logic [RECALLS-1:0][1:0]                recall_pending,
  output logic [RECALLS-1:0][1:0]                recall_answer_open,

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
  input  logic [1:0]                             snoop_alloc_pending,
  input  logic [ENTRY_INDEX_W-1:0]               snoop_alloc_entry,
  input  logic [1:0]                             walk_alloc_pending,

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
  input  logic                                   answer_tie_valid,
  input  logic [RECALL_ID_W-1:0]                 answer_tie_index,
  input  logic                                   answer_tie_sector,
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
  logic [DEPTH-1:0][1:0]                held_q;
  logic [DEPTH-1:0][1:0]                recalled_q;

  logic [DEPTH-1:0]                     valid_d;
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
  // again and its first request sent in the same cycle. Each event acts on
  // one registered phase only, so the events are selected by that phase. The
  // snoop's take comes late, so the phase is formed with and without it.
  logic [DEPTH-1:0][1:0]      taken;
  logic [DEPTH-1:0][1:0][3:0] phase_kept;
  logic [DEPTH-1:0][1:0][3:0] phase_taken;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int s = 0; s < 2; s++) begin
        logic picked;
        picked      = hit_entry(txd_pick_valid, txd_pick_index, e) && txd_pick_sector == s[0];
        taken[e][s] = hit_entry(snoop_take_valid, snoop_take_index, e) && snoop_take_sector == s[0];

        phase_kept[e][s]  = phase_q[e][s];
        phase_taken[e][s] = phase_q[e][s];
        case (phase_q[e][s])
          PHASE_SENT: begin
            if (hit_entry(go_valid, go_index, e) && go_sector == s[0]) begin
              phase_kept[e][s] = PHASE_IDLE;
            end else if (hit_entry(rxd_valid, rxd_index, e) && rxd_sector == s[0]) begin
              if (kind_q[e] == KIND_READ) begin
                phase_kept[e][s] = PHASE_IDLE;
              end else if (kind_q[e] == KIND_READ_OWN) begin
                phase_kept[e][s] = PHASE_GRANT;
              end else begin
                phase_kept[e][s] = PHASE_MERGE;
              end
            end
            phase_taken[e][s] = phase_kept[e][s];
          end
          // A snoop that meets the CMP leaves the sector to wait for the
          // snoop's answer alone
          PHASE_WB_SENT: begin
            if (hit_entry(cmp_valid, cmp_index, e) && cmp_sector == s[0]) begin
              phase_kept[e][s]  = PHASE_IDLE;
              phase_taken[e][s] = PHASE_SNOOP_WAIT;
            end else begin
              phase_taken[e][s] = PHASE_CMP_WAIT;
            end
          end
          // The CMP ends the wait if no snoop answer or data is left to
          // reach the pins, and the sector otherwise waits in SNOOP_WAIT
          PHASE_CMP_WAIT: begin
            if (hit_entry(cmp_valid, cmp_index, e) && cmp_sector == s[0]) begin
              phase_kept[e][s] = answers_settled ? PHASE_IDLE : PHASE_SNOOP_WAIT;
            end
            phase_taken[e][s] = phase_kept[e][s];
          end
          PHASE_SNOOP_WAIT: begin
            if (answers_settled) begin
              phase_kept[e][s] = PHASE_IDLE;
            end
            phase_taken[e][s] = phase_kept[e][s];
          end
          PHASE_GRANT: begin
            if (hit_entry(grant_done_valid, grant_done_index, e) && grant_done_mask[s]) begin
              phase_kept[e][s] = PHASE_IDLE;
            end
            phase_taken[e][s] = phase_kept[e][s];
          end
          PHASE_MERGE: begin
            if (hit_entry(merge_done_valid, merge_done_index, e) && merge_done_sector == s[0]) begin
              phase_kept[e][s]  = PHASE_WB_READY;
              phase_taken[e][s] = PHASE_IDLE;
            end
          end
          // A snoop that takes a write-back in the cycle it is picked leaves
          // it to complete by CMP, and its data goes to the snoop as well
          PHASE_WB_READY: begin
            if (picked) begin
              phase_kept[e][s]  = PHASE_WB_SENT;
              phase_taken[e][s] = PHASE_CMP_WAIT;
            end else begin
              phase_taken[e][s] = PHASE_SNOOP_WAIT;
            end
          end
          default: begin
          end
        endcase
      end
    end
  end

  // The command pipeline's write and the issue arrive late, so each selects
  // between next states that are formed without them
  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      logic       command;
      logic [1:0] command_busy;
      logic [1:0] event_busy;
      command         = hit_entry(cmd_valid, cmd_index, e);

      // The busy bit of a freed entry is dropped while the entry is free,
      // not in the cycle it frees, to keep the late valid_d off this flop
      grant_busy_d[e] = grant_busy_q[e] && valid_q[e];

      for (int s = 0; s < 2; s++) begin
        logic       issued;
        logic [3:0] from_cmd;
        logic [3:0] from_kept;
        logic [3:0] from_taken;
        issued = 1'b0;
        for (int p = 0; p < 2; p++) begin
          if (hit_entry(issue_valid[p], issue_index[p], e) && issue_sector[p] == s[0]) begin
            issued = 1'b1;
          end
        end
        from_cmd        = (issued && cmd_phase[s] == PHASE_REQ) ? PHASE_SENT : cmd_phase[s];
        from_kept       = (issued && phase_q[e][s] == PHASE_REQ) ? PHASE_SENT : phase_kept[e][s];
        from_taken      = (issued && phase_q[e][s] == PHASE_REQ) ? PHASE_SENT : phase_taken[e][s];
        event_busy[s]   = taken[e][s] ? phase_taken[e][s] != PHASE_IDLE : phase_kept[e][s] != PHASE_IDLE;
        command_busy[s] = cmd_mask[s] ? cmd_phase[s] != PHASE_IDLE : event_busy[s];
        if (command && cmd_mask[s]) begin
          phase_d[e][s] = from_cmd;
        end else begin
          phase_d[e][s] = taken[e][s] ? from_taken : from_kept;
        end
      end

      if (hit_entry(grant_issue_valid, grant_issue_index, e)) begin
        grant_busy_d[e] = 1'b1;
      end
      if (hit_entry(grant_done_valid, grant_done_index, e)) begin
        grant_busy_d[e] = 1'b0;
      end

      // Issue never idles a sector, so the valid bit skips it
      if (command) begin
        valid_d[e] = (valid_q[e] || cmd_alloc) && command_busy != 2'b00;
      end else begin
        valid_d[e] = valid_q[e] && event_busy != 2'b00;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Response decodes
  // ---------------------------------------------------------------------------
  // One flag per sector is formed from the registered state, so a response
  // index selects a single bit instead of a whole entry.
  logic [ENTRY_SPACE-1:0][1:0] read_last;
  logic [ENTRY_SPACE-1:0][1:0] write_last;
  logic [ENTRY_SPACE-1:0][1:0] wb_ready;

  always_comb begin
    read_last  = '0;
    write_last = '0;
    wb_ready   = '0;
    for (int e = 0; e < DEPTH; e++) begin
      for (int s = 0; s < 2; s++) begin
        write_last[e][s] = valid_q[e] && phase_q[e][s] == PHASE_SENT && phase_q[e][1 - s] == PHASE_IDLE;
        read_last[e][s]  = write_last[e][s] && kind_q[e] == KIND_READ;
        wb_ready[e][s]   = phase_q[e][s] == PHASE_WB_READY;
      end
    end
  end

  // A write-back dropped for a snoop completes with the snoop's data
  assign drop_valid = snoop_take_valid && wb_ready[snoop_take_index][snoop_take_sector]
                      && !(txd_pick_valid && txd_pick_index == snoop_take_index && txd_pick_sector == snoop_take_sector);
  assign drop_scope = req_scope[snoop_take_index][snoop_take_sector];
  assign drop_epoch = req_epoch[snoop_take_index][snoop_take_sector];
  assign drop_bound = req_bound[snoop_take_index][snoop_take_sector];

  // An entry that its last read data or GO_WR frees can be taken at once.
  // Only those two events and the registered phases decide it, to keep the
  // other engines' decisions off this path.
  logic rxd_frees;
  logic go_frees;

  assign rxd_frees = rxd_valid && read_last[rxd_index][rxd_sector];
  assign go_frees  = go_valid && write_last[go_index][go_sector];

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
      grant_busy_q <= grant_busy_d;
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
      grant_vector[e]     = valid_q[e] && !grant_busy_q[e] && ((phase_q[e][0] == PHASE_GRANT && !held_q[e][0])
                                                            || (phase_q[e][1] == PHASE_GRANT && !held_q[e][1]));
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
  logic [RECALLS-1:0][1:0]                 rpend_q;
  logic [RECALLS-1:0][ENTRY_INDEX_W-1:0]   rentry_q;
  logic [RECALLS-1:0]                      rsend_last_q;
  logic [RECALLS-1:0][1:0]                 rgrant_q;
  logic [RECALLS-1:0][1:0]                 ropen_q;

  logic [RECALLS-1:0]                      rvalid_v;
  logic [RECALLS-1:0][LINE_ADDR_W-1:0]     rline_v;
  logic [RECALLS-1:0][SCOPE_W-1:0]         rscope_v;
  logic [RECALLS-1:0]                      repoch_v;
  logic [RECALLS-1:0]                      rsend_v;
  logic [RECALLS-1:0][1:0][2:0]            rstate_v;
  logic [RECALLS-1:0][1:0]                 rwait_v;
  logic [RECALLS-1:0][1:0]                 rasked_v;
  logic [RECALLS-1:0][1:0]                 rsnoop_v;
  logic [RECALLS-1:0][1:0][HOST_ID_W-1:0]  rsnoop_id_v;
  logic [RECALLS-1:0][1:0]                 ranswer_v;
  logic [RECALLS-1:0][1:0]                 rpend_v;
  logic [RECALLS-1:0][ENTRY_INDEX_W-1:0]   rentry_v;

  logic [RECALLS-1:0]                      rvalid_d;
  logic [RECALLS-1:0]                      rsend_d;
  logic [RECALLS-1:0][1:0][2:0]            rstate_d;
  logic [RECALLS-1:0][1:0][SLOT_W-1:0]     rslot_d;
  logic [RECALLS-1:0][1:0]                 rwait_d;
  logic [RECALLS-1:0][1:0]                 rsnoop_d;
  logic [RECALLS-1:0][1:0][HOST_ID_W-1:0]  rsnoop_id_d;
  logic [RECALLS-1:0][1:0]                 ranswer_d;
  logic [RECALLS-1:0][1:0]                 ranswer_data_d;
  logic [RECALLS-1:0]                      rrelease;
  logic [2:0][RECALL_ID_W-1:0]             recall_free_index;

  function automatic logic hit_recall(input logic event_valid, input logic [RECALL_ID_W-1:0] index, input int entry);
    return event_valid && (index == RECALL_ID_W'(entry));
  endfunction

  // ---------------------------------------------------------------------------
  // Recall allocation
  // ---------------------------------------------------------------------------
  // The allocators decide late in the cycle, so their requests are only
  // registered here and merged into the entry state one cycle later. The
  // merged view is what every output and every next-state term sees, so the
  // ports behave as if the entry had been written at once.
  logic [2:0][RECALLS-1:0]      offer_hot_q;
  logic [2:0][RECALLS-1:0]      take_hot_q;
  logic [2:0][RECALLS-1:0]      try_hot_q;
  logic [2:0]                   take_send_q;
  logic [2:0][1:0]              take_owned_q;
  logic [2:0][1:0]              take_snoop_q;
  logic [2:0][SCOPE_W-1:0]      take_scope_q;
  logic [2:0]                   take_epoch_q;
  logic [2:0][HOST_ID_W-1:0]    take_hold_id_q;
  logic [1:0]                   take_pending_q;
  logic [ENTRY_INDEX_W-1:0]     take_entry_q;
  logic [1:0]                   take_walk_pending_q;
  logic [2:0][LINE_ADDR_W-1:0]  last_recall_line;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      take_hot_q <= '0;
      try_hot_q  <= '0;
    end else begin
      for (int k = 0; k < 3; k++) begin
        take_hot_q[k] <= alloc_valid[k] ? offer_hot_q[k] : '0;
        try_hot_q[k]  <= alloc_try[k] ? offer_hot_q[k] : '0;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 3; k++) begin
      take_send_q[k]    <= alloc_kind[k] != RECALL_INVAL;
      take_owned_q[k]   <= alloc_owned[k];
      take_snoop_q[k]   <= alloc_hold[k] ? (alloc_hold_sector[k] ? 2'b10 : 2'b01) : 2'b00;
      take_scope_q[k]   <= alloc_scope[k];
      take_epoch_q[k]   <= alloc_epoch[k];
      take_hold_id_q[k] <= alloc_hold_id[k];
    end
    take_pending_q      <= snoop_alloc_pending;
    take_entry_q        <= snoop_alloc_entry;
    take_walk_pending_q <= walk_alloc_pending;
    last_recall_line    <= alloc_line;
  end

  // ---------------------------------------------------------------------------
  // Request entry of a walk's pending sectors
  // ---------------------------------------------------------------------------
  // The walker keeps a PND sector of the line it takes and names it pending.
  // The request entry of that line is found on match port 1 in the cycle the
  // recall entry is merged, and the command pipeline sends no request in that
  // cycle. The stage 1 hit names the entry a cycle later. Until then no grant
  // is written and no capture joins the recall. A sector whose grant is
  // recorded by then is owned, as in the snoop lookup, and joins the recall
  // at once. One whose RD_OWN is still out is held as after a snoop.
  logic                     walk_lookup;
  logic [DEPTH-1:0]         walk_found;
  logic [RECALLS-1:0]       walk_hot_q;
  logic [1:0]               walk_pending_q;
  logic                     walk_known;
  logic [ENTRY_INDEX_W-1:0] walk_entry;
  logic [1:0]               walk_granted;
  logic [1:0]               walk_joins;
  logic                     walk_sendable;

  assign walk_lookup = |take_hot_q[2] && take_walk_pending_q != 2'b00;
  assign match_claim = walk_lookup;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_hot_q <= '0;
    end else begin
      walk_hot_q <= walk_lookup ? take_hot_q[2] : '0;
    end
  end

  always_ff @(posedge clk) begin
    walk_pending_q <= take_walk_pending_q;
  end

  assign walk_known = walk_hot_q != '0;

  always_comb begin
    walk_entry   = '0;
    walk_granted = '0;
    for (int e = 0; e < DEPTH; e++) begin
      if (walk_found[e]) begin
        walk_entry = walk_entry | ENTRY_INDEX_W'(e);
        for (int s = 0; s < 2; s++) begin
          walk_granted[s] = walk_granted[s] | (phase_q[e][s] == PHASE_GRANT);
        end
      end
    end
    walk_sendable = (walk_hot_q & (rsend_v | rsend_last_q)) != '0;
    for (int s = 0; s < 2; s++) begin
      walk_joins[s] = walk_known && walk_pending_q[s] && walk_granted[s] && walk_sendable && !l2_absent;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!walk_known || walk_pending_q == 2'b00 || walk_found != '0)
        else $error("walk recall with a PND sector but no request entry for it");
    end
  end

  // Merged view
  always_comb begin
    for (int r = 0; r < RECALLS; r++) begin
      logic                   fresh;
      logic                   tried;
      logic                   send;
      logic [1:0]             owned;
      logic [1:0]             snoop;
      logic [LINE_ADDR_W-1:0] line;
      logic [SCOPE_W-1:0]     scope;
      logic                   epoch;
      logic [HOST_ID_W-1:0]   hold_id;

      fresh   = 1'b0;
      tried   = 1'b0;
      send    = 1'b0;
      owned   = '0;
      snoop   = '0;
      line    = '0;
      scope   = '0;
      epoch   = 1'b0;
      hold_id = '0;
      for (int k = 0; k < 3; k++) begin
        fresh   = fresh | take_hot_q[k][r];
        tried   = tried | try_hot_q[k][r];
        send    = send | (take_hot_q[k][r] & take_send_q[k]);
        owned   = owned | ({2{take_hot_q[k][r]}} & take_owned_q[k]);
        snoop   = snoop | ({2{take_hot_q[k][r]}} & take_snoop_q[k]);
        line    = line | ({LINE_ADDR_W{try_hot_q[k][r]}} & last_recall_line[k]);
        scope   = scope | ({SCOPE_W{try_hot_q[k][r]}} & take_scope_q[k]);
        epoch   = epoch | (try_hot_q[k][r] & take_epoch_q[k]);
        hold_id = hold_id | ({HOST_ID_W{try_hot_q[k][r]}} & take_hold_id_q[k]);
      end

      rvalid_v[r]  = rvalid_q[r] || fresh;
      rsend_v[r]   = fresh ? send : rsend_q[r];
      rwait_v[r]   = fresh ? {send, send} : rwait_q[r];
      rasked_v[r]  = fresh ? (send ? owned : 2'b00) : rasked_q[r];
      rsnoop_v[r]  = fresh ? snoop : rsnoop_q[r];
      ranswer_v[r] = fresh ? 2'b00 : ranswer_q[r];
      rpend_v[r]   = fresh ? ({2{take_hot_q[0][r]}} & take_pending_q) | ({2{take_hot_q[2][r]}} & take_walk_pending_q) : rpend_q[r];
      rentry_v[r]  = take_hot_q[0][r] ? take_entry_q : (walk_hot_q[r] ? walk_entry : rentry_q[r]);
      rline_v[r]   = tried ? line : rline_q[r];
      rscope_v[r]  = tried ? scope : rscope_q[r];
      repoch_v[r]  = tried ? epoch : repoch_q[r];
      for (int s = 0; s < 2; s++) begin
        if (!fresh) begin
          rstate_v[r][s] = rstate_q[r][s];
        end else if (!owned[s]) begin
          rstate_v[r][s] = RSTATE_NONE;
        end else if (send) begin
          rstate_v[r][s] = RSTATE_WAIT;
        end else begin
          rstate_v[r][s] = RSTATE_EVICT_READY;
        end
        rsnoop_id_v[r][s] = tried ? hold_id : rsnoop_id_q[r][s];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Grants of sectors left out of a recall
  // ---------------------------------------------------------------------------
  // A sector whose RD_OWN is out when the recall starts is left out of it. Its
  // DATA_E joins the recall only while the fill can still leave no later than
  // the RECALL, because the L2 takes the two in send order. A fill leaves in
  // the cycle its DATA_E is captured, so a capture in the cycle the RECALL
  // leaves still joins. A later grant stays with the L2, and its request
  // entry keeps it out of the map until the recall entry has been freed.
  logic                     capture_valid_q;
  logic [ENTRY_INDEX_W-1:0] capture_index_q;
  logic                     capture_sector_q;
  logic [RECALLS-1:0]       rvalid_last_q;
  logic [RECALLS-1:0][1:0]  capture_joins;
  logic [RECALLS-1:0][1:0]  joins;
  logic                     joins_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      capture_valid_q <= 1'b0;
      rvalid_last_q   <= '0;
      rsend_last_q    <= '0;
    end else begin
      capture_valid_q <= rxd_valid;
      rvalid_last_q   <= rvalid_v;
      rsend_last_q    <= rsend_v;
    end
  end

  always_ff @(posedge clk) begin
    capture_index_q  <= rxd_index;
    capture_sector_q <= rxd_sector;
  end

  always_comb begin
    for (int r = 0; r < RECALLS; r++) begin
      for (int s = 0; s < 2; s++) begin
        capture_joins[r][s] = capture_valid_q && capture_sector_q == s[0] && rvalid_v[r] && rpend_v[r][s]
                              && rentry_v[r] == capture_index_q && (rsend_v[r] || rsend_last_q[r]) && !l2_absent
                              && !take_hot_q[2][r];
        joins[r][s]         = capture_joins[r][s] || (walk_hot_q[r] && walk_joins[s]);
      end
    end
  end

  assign joins_seen = |capture_joins;

  // A joined grant is written invalid into the map before its recall entry
  // is freed, so a snoop never finds it granted without the recall
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rgrant_q <= '0;
    end else begin
      for (int r = 0; r < RECALLS; r++) begin
        for (int s = 0; s < 2; s++) begin
          rgrant_q[r][s] <= (rgrant_q[r][s] || joins[r][s])
                            && !(grant_done_valid && grant_done_index == rentry_v[r] && grant_done_mask[s]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Recall entry next state
  // ---------------------------------------------------------------------------
  // Data handed over by a write, before this cycle or in it
  logic [RECALLS-1:0][1:0] handed_now;

  always_comb begin
    for (int r = 0; r < RECALLS; r++) begin
      for (int s = 0; s < 2; s++) begin
        handed_now[r][s] = rstate_v[r][s] == RSTATE_HANDED
                           || (hit_recall(handover_valid[s], handover_index, r) && rstate_v[r][s] == RSTATE_WAIT);
      end
    end
  end

  always_comb begin
    for (int r = 0; r < RECALLS; r++) begin
      rsend_d[r] = rsend_v[r] && !hit_recall(recall_sent_valid, recall_sent_index, r) && !l2_absent;
    end
  end

  // The snoop decision comes last, so the next state is formed for both of
  // its values and it only selects
  logic [1:0][RECALLS-1:0][1:0][2:0]           state_case;
  logic [1:0][RECALLS-1:0][1:0][SLOT_W-1:0]    slot_case;
  logic [1:0][RECALLS-1:0][1:0]                wait_case;
  logic [1:0][RECALLS-1:0][1:0]                snoop_case;
  logic [1:0][RECALLS-1:0][1:0][HOST_ID_W-1:0] snoop_id_case;
  logic [1:0][RECALLS-1:0][1:0]                answer_case;
  logic [1:0][RECALLS-1:0][1:0]                answer_data_case;

  always_comb begin
    for (int v = 0; v < 2; v++) begin
      for (int r = 0; r < RECALLS; r++) begin
        state_case[v][r]       = rstate_v[r];
        slot_case[v][r]        = rslot_q[r];
        wait_case[v][r]        = rwait_v[r];
        snoop_case[v][r]       = rsnoop_v[r];
        snoop_id_case[v][r]    = rsnoop_id_v[r];
        answer_case[v][r]      = ranswer_v[r];
        answer_data_case[v][r] = ranswer_data_q[r];

        for (int s = 0; s < 2; s++) begin
          if (joins[r][s]) begin
            state_case[v][r][s] = RSTATE_WAIT;
          end

          // Snoop first, so a recall answer in the same cycle finds it held
          if (hit_recall(snoop_recall_try, snoop_recall_index, r) && snoop_recall_sector == s[0] && !rsnoop_v[r][s]) begin
            snoop_id_case[v][r][s] = snoop_recall_id;
          end
          if (hit_recall(v == 1, snoop_recall_index, r) && snoop_recall_sector == s[0]) begin
            case (rstate_v[r][s])
              RSTATE_WAIT, RSTATE_HANDED: begin
                snoop_case[v][r][s] = 1'b1;
              end
              RSTATE_WB_READY, RSTATE_EVICT_READY: begin
                state_case[v][r][s] = RSTATE_NONE;
              end
              RSTATE_WB_SENT: begin
                state_case[v][r][s] = RSTATE_CMP_WAIT;
              end
              default: begin
              end
            endcase
          end

          if (hit_recall(handover_valid[s], handover_index, r) && rstate_v[r][s] == RSTATE_WAIT) begin
            state_case[v][r][s] = RSTATE_HANDED;
            slot_case[v][r][s]  = handover_slot[s];
          end

          // A handed-over sector released early leaves as if the L2 had answered
          if (hit_recall(handed_release[s], handover_index, r) && rstate_v[r][s] == RSTATE_HANDED) begin
            if (snoop_case[v][r][s]) begin
              state_case[v][r][s]       = RSTATE_NONE;
              answer_case[v][r][s]      = 1'b1;
              answer_data_case[v][r][s] = 1'b1;
            end else begin
              state_case[v][r][s] = RSTATE_WB_READY;
            end
          end

          // An answer in the cycle of a hand-over finds the handed data
          if ((hit_recall(rcd_valid, rcd_index, r) && rcd_sector == s[0]) || (l2_absent && rwait_v[r][s])) begin
            wait_case[v][r][s] = 1'b0;
            if (rstate_v[r][s] == RSTATE_WAIT || rstate_v[r][s] == RSTATE_HANDED) begin
              if (!handed_now[r][s] && rcd_data && !l2_absent) begin
                slot_case[v][r][s] = rcd_slot;
              end
              if (snoop_case[v][r][s]) begin
                state_case[v][r][s]       = RSTATE_NONE;
                answer_case[v][r][s]      = 1'b1;
                answer_data_case[v][r][s] = handed_now[r][s] || (rcd_data && !l2_absent);
              end else if (handed_now[r][s] || (rcd_data && !l2_absent)) begin
                state_case[v][r][s] = RSTATE_WB_READY;
              end else begin
                state_case[v][r][s] = RSTATE_EVICT_READY;
              end
            end
          end

          if (hit_recall(answer_taken_valid, answer_taken_index, r) && answer_taken_sector == s[0]) begin
            answer_case[v][r][s] = 1'b0;
            snoop_case[v][r][s]  = 1'b0;
          end

          // A snoop that takes a write-back in the cycle it is picked leaves it
          // to complete by CMP
          if (hit_recall(recall_pick_valid, recall_pick_index, r) && recall_pick_sector == s[0] && rstate_v[r][s] == RSTATE_WB_READY) begin
            state_case[v][r][s] = state_case[v][r][s] == RSTATE_NONE ? RSTATE_CMP_WAIT : RSTATE_WB_SENT;
          end

          if (hit_recall(evict_sent_valid, evict_sent_index, r) && evict_sent_sector == s[0] && rstate_v[r][s] == RSTATE_EVICT_READY) begin
            state_case[v][r][s] = RSTATE_EVICT_SENT;
          end

          if (hit_recall(recall_cmp_valid, recall_cmp_index, r) && recall_cmp_sector == s[0]
              && (rstate_v[r][s] == RSTATE_WB_SENT || rstate_v[r][s] == RSTATE_CMP_WAIT || rstate_v[r][s] == RSTATE_EVICT_SENT)) begin
            state_case[v][r][s] = RSTATE_NONE;
          end
        end
      end
    end
  end

  assign rslot_d        = snoop_recall_valid ? slot_case[1] : slot_case[0];
  assign rwait_d        = snoop_recall_valid ? wait_case[1] : wait_case[0];
  assign rsnoop_id_d    = snoop_recall_valid ? snoop_id_case[1] : snoop_id_case[0];
  assign rstate_d       = snoop_recall_valid ? state_case[1] : state_case[0];
  assign rsnoop_d       = snoop_recall_valid ? snoop_case[1] : snoop_case[0];
  assign ranswer_d      = snoop_recall_valid ? answer_case[1] : answer_case[0];
  assign ranswer_data_d = snoop_recall_valid ? answer_data_case[1] : answer_data_case[0];

  // Completion is formed from the events directly, not from the next state,
  // and must stay equal to: valid, nothing to send, and per sector no wait,
  // no answer, state None after the events and no snoop answer or data
  // still to leave the pins. A snoop answered in this cycle has only been
  // handed to the host port, so it holds its sector. The snoop decision and
  // the recall answer come last, so the release is formed for each of their
  // four values and they only select.
  logic [3:0][RECALLS-1:0] rdone_case;
  logic [3:0][RECALLS-1:0] rrelease_case;

  always_comb begin
    for (int v = 0; v < 4; v++) begin
      for (int r = 0; r < RECALLS; r++) begin
        logic [1:0] sector_done;
        for (int s = 0; s < 2; s++) begin
          logic [2:0] state;
          logic       answer;
          logic       snoop;
          logic       none;
          state  = rstate_v[r][s];
          answer = (hit_recall(v[1], rcd_index, r) && rcd_sector == s[0]) || (l2_absent && rwait_v[r][s]);
          snoop  = hit_recall(v[0], snoop_recall_index, r) && snoop_recall_sector == s[0];

          case (state)
            RSTATE_NONE: begin
              none = 1'b1;
            end
            RSTATE_WB_SENT, RSTATE_CMP_WAIT, RSTATE_EVICT_SENT: begin
              none = hit_recall(recall_cmp_valid, recall_cmp_index, r) && recall_cmp_sector == s[0];
            end
            default: begin
              none = 1'b0;
            end
          endcase

          sector_done[s] = none && !(rwait_v[r][s] && !answer) && !ranswer_v[r][s] && !snoop && !ropen_q[r][s];
        end

        rdone_case[v][r] = rvalid_v[r] && !rsend_d[r] && sector_done == 2'b11 && rgrant_q[r] == 2'b00;
      end
    end
  end

  // One entry is released a cycle
  always_comb begin
    rrelease_case = '0;
    for (int v = 0; v < 4; v++) begin
      for (int r = RECALLS - 1; r >= 0; r--) begin
        if (rdone_case[v][r]) begin
          rrelease_case[v]    = '0;
          rrelease_case[v][r] = 1'b1;
        end
      end
    end
  end

  assign rrelease = rrelease_case[{rcd_valid, snoop_recall_valid}];

  always_comb begin
    for (int r = 0; r < RECALLS; r++) begin
      rvalid_d[r] = rvalid_v[r] && !rrelease[r];
    end
  end

  // ---------------------------------------------------------------------------
  // Snoop answers at the host port
  // ---------------------------------------------------------------------------
  // A sector whose snoop answer has been handed to the host port stays open
  // until no answer or SNP_DATA is left to reach the pins, so no request of
  // the line reaches the home ahead of them
  logic [RECALLS-1:0][1:0] ropen_d;

  always_comb begin
    for (int r = 0; r < RECALLS; r++) begin
      for (int s = 0; s < 2; s++) begin
        ropen_d[r][s] = (ropen_q[r][s] && !answers_settled)
                        || (hit_recall(answer_tie_valid, answer_tie_index, r) && answer_tie_sector == s[0]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ropen_q <= '0;
    end else begin
      ropen_q <= ropen_d;
    end
  end

  // Every tie names a recall entry in use in the merged view, which counts an
  // entry taken in the previous cycle, as the match port's stage 3 does. An
  // open sector may be tied again, because the home may snoop it again once
  // it has the earlier answer.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!answer_tie_valid || rvalid_v[answer_tie_index])
        else $error("answer tied to recall %0d, which is not in use", answer_tie_index);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q  <= '0;
      rsend_q   <= '0;
      rwait_q   <= '0;
      rasked_q  <= '0;
      rpend_q   <= '0;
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
      rasked_q  <= rasked_v | joins;
      rpend_q   <= rpend_v & ~joins;
      rsnoop_q  <= rsnoop_d;
      ranswer_q <= ranswer_d;
    end
  end

  always_ff @(posedge clk) begin
    rline_q        <= rline_v;
    rentry_q       <= rentry_v;
    rscope_q       <= rscope_v;
    repoch_q       <= repoch_v;
    rslot_q        <= rslot_d;
    rsnoop_id_q    <= rsnoop_id_d;
    ranswer_data_q <= ranswer_data_d;
  end

  assign recall_valid          = rvalid_v;
  assign recall_line           = rline_v;
  assign recall_scope          = rscope_v;
  assign recall_epoch          = repoch_v;
  assign recall_send           = rsend_v;
  assign recall_state          = rstate_v;
  assign recall_slot           = rslot_q;
  assign recall_wait           = rwait_v;
  assign recall_asked          = rasked_v;
  assign recall_snoop_id       = rsnoop_id_v;
  assign recall_answer_pending = ranswer_v;
  assign recall_answer_data    = ranswer_data_q;
  assign recall_pending        = rpend_v;
  assign recall_answer_open    = ranswer_v | ropen_q;

  // ---------------------------------------------------------------------------
  // Request entries held by a recall
  // ---------------------------------------------------------------------------
  // A held grant is neither written into the map nor answered by a snoop. The
  // hold is set from the registered allocation and ends when the sector joins
  // the recall, or a cycle after the recall entry is freed.
  logic [DEPTH-1:0][1:0] held_v;
  logic [DEPTH-1:0][1:0] held_d;
  logic [DEPTH-1:0][1:0] recalled_d;

  always_comb begin
    for (int e = 0; e < DEPTH; e++) begin
      for (int s = 0; s < 2; s++) begin
        logic freed;
        logic joined;
        freed = 1'b0;
        for (int r = 0; r < RECALLS; r++) begin
          freed = freed | (rvalid_last_q[r] && !rvalid_q[r] && rpend_q[r][s] && rentry_q[r] == ENTRY_INDEX_W'(e));
        end
        joined           = (joins_seen && capture_index_q == ENTRY_INDEX_W'(e) && capture_sector_q == s[0])
                           || (walk_found[e] && walk_joins[s]);
        held_v[e][s]     = held_q[e][s] || (|take_hot_q[0] && take_pending_q[s] && take_entry_q == ENTRY_INDEX_W'(e))
                           || (walk_known && walk_pending_q[s] && walk_found[e]);
        held_d[e][s]     = held_v[e][s] && !freed && !joined;
        recalled_d[e][s] = (recalled_q[e][s] || joined)
                           && !(hit_entry(grant_done_valid, grant_done_index, e) && grant_done_mask[s]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held_q     <= '0;
      recalled_q <= '0;
    end else begin
      held_q     <= held_d;
      recalled_q <= recalled_d;
    end
  end

  always_comb begin
    req_held     = '0;
    req_recalled = '0;
    for (int e = 0; e < DEPTH; e++) begin
      req_held[e]     = held_v[e] | {2{walk_lookup}};
      req_recalled[e] = recalled_q[e];
    end
  end

  // ---------------------------------------------------------------------------
  // Recall free picks
  // ---------------------------------------------------------------------------
  // Three allocators take the first, second and third free entry, so no
  // allocator waits on another's decision in the same cycle. The picks skip
  // the entries offered in this cycle, so no allocation decision reaches
  // them, and an entry offered and not taken is offered again a cycle later.
  logic [RECALLS-1:0]          offered;
  logic [RECALLS-1:0]          available;
  logic [2:0][RECALLS-1:0]     pick_hot;
  logic [2:0][RECALL_ID_W-1:0] pick_index;

  always_comb begin
    for (int r = 0; r < RECALLS; r++) begin
      offered[r]   = offer_hot_q[0][r] || offer_hot_q[1][r] || offer_hot_q[2][r];
      available[r] = !rvalid_v[r] && !offered[r];
    end
  end

  // Rank of each free entry among the free entries below it
  always_comb begin
    pick_hot   = '0;
    pick_index = '0;
    for (int r = 0; r < RECALLS; r++) begin
      logic [RECALL_ID_W-1:0] below;
      below = '0;
      for (int q = 0; q < r; q++) begin
        below = below + RECALL_ID_W'(available[q]);
      end
      for (int k = 0; k < 3; k++) begin
        pick_hot[k][r] = available[r] && below == RECALL_ID_W'(k);
        if (pick_hot[k][r]) begin
          pick_index[k] = pick_index[k] | RECALL_ID_W'(r);
        end
      end
    end
  end

  always_comb begin
    recall_count = '0;
    for (int r = 0; r < RECALLS; r++) begin
      recall_count = recall_count + 4'(rvalid_v[r]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      offer_hot_q       <= '0;
      recall_free_valid <= '0;
    end else begin
      offer_hot_q <= pick_hot;
      for (int k = 0; k < 3; k++) begin
        recall_free_valid[k] <= |pick_hot[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    recall_free_index <= pick_index;
  end

  // ---------------------------------------------------------------------------
  // Address match
  // ---------------------------------------------------------------------------
  // Stage 1 compares the line with the live entries and registers the hit
  // vectors. Stage 2 removes an entry that was taken again in stage 1, adds
  // an allocation of that cycle for the same line, and encodes. Stage 3 does
  // the same for the allocation of the stage 2 cycle and drops an entry freed
  // since stage 1. At most one entry of each kind holds a line.
  localparam int GROUPS = (LINE_ADDR_W + 1) / 2;

  logic [1:0][DEPTH-1:0]         hit1_req;
  logic [1:0][RECALLS-1:0]       hit1_recall;
  logic [1:0][LINE_ADDR_W-1:0]   line1;
  logic                          hit2_req;
  logic [1:0][DEPTH-1:0]         vector2_req;
  logic [1:0][RECALLS-1:0]       vector2_recall;
  logic [1:0][ENTRY_INDEX_W-1:0] index2_req;
  logic                          hit2_recall;
  logic [1:0][RECALL_ID_W-1:0]   index2_recall;

  // Allocations of the previous cycle
  logic                          last_req_valid;
  logic [DEPTH-1:0]              last_req_hot;
  logic [ENTRY_INDEX_W-1:0]      last_req_index;
  logic [LINE_ADDR_W-1:0]        last_req_line;
  logic [1:0]                    last_req_same;
  logic [2:0][1:0][GROUPS-1:0]   last_recall_same;
  logic [2:0]                    last_recall_valid;
  logic [2:0][RECALL_ID_W-1:0]   last_recall_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_req_valid    <= 1'b0;
      last_req_hot      <= '0;
      last_recall_valid <= '0;
    end else begin
      last_req_valid <= cmd_valid && cmd_alloc;
      for (int e = 0; e < DEPTH; e++) begin
        last_req_hot[e] <= hit_entry(cmd_valid && cmd_alloc, cmd_index, e);
      end
      for (int k = 0; k < 3; k++) begin
        last_recall_valid[k] <= alloc_valid[k] && recall_free_valid[k];
      end
    end
  end

  always_ff @(posedge clk) begin
    last_req_index    <= cmd_index;
    last_req_line     <= cmd_line;
    last_recall_index <= recall_free_index;
  end

  // The stage 3 compares with the allocations of the stage 2 cycle are made
  // in stage 2. The command line is known early and is compared whole. The
  // recall lines arrive late, so only pairs of bits are compared there.
  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      last_req_same[m] <= cmd_line == line1[m];
      for (int k = 0; k < 3; k++) begin
        for (int g = 0; g < GROUPS; g++) begin
          logic same;
          same = 1'b1;
          for (int b = 2 * g; b < 2 * g + 2 && b < LINE_ADDR_W; b++) begin
            same = same && alloc_line[k][b] == line1[m][b];
          end
          last_recall_same[k][m][g] <= same;
        end
      end
    end
  end

  // The walker's lookup takes port 1 for a cycle
  logic [1:0][LINE_ADDR_W-1:0] line0;

  assign line0[0]   = match_line[0];
  assign line0[1]   = walk_lookup ? last_recall_line[2] : match_line[1];
  assign walk_found = hit1_req[1];

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      line1[m] <= line0[m];
      for (int e = 0; e < DEPTH; e++) begin
        hit1_req[m][e] <= valid_q[e] && line_q[e] == line0[m];
      end
      for (int r = 0; r < RECALLS; r++) begin
        hit1_recall[m][r] <= rvalid_v[r] && rline_v[r] == line0[m];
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
        if (last_req_hot[e]) begin
          req_vector[e] = last_req_line == line1[m];
        end
      end
      for (int k = 0; k < 3; k++) begin
        for (int r = 0; r < RECALLS; r++) begin
          if (take_hot_q[k][r]) begin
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
      vector2_req[m]    <= req_vector;
      vector2_recall[m] <= recall_vector;
      if (m == 0) begin
        hit2_req    <= |req_vector;
        hit2_recall <= |recall_vector;
      end
      index2_req[m]     <= index_or;
      index2_recall[m]  <= rindex_or;
    end
  end

  // The stage 2 result of port 0 names the entries that the snoop in stage 3
  // may take. Only an entry taken in the last cycle can be added in stage 3,
  // and such an entry cannot be offered for a pick yet.
  assign lock_req_valid    = hit2_req;
  assign lock_req_index    = index2_req[0];
  assign lock_recall_valid = hit2_recall;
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
      match_req_hit[m]      = |(vector2_req[m] & valid_q & ~last_req_hot);
      match_req_index[m]    = index2_req[m];
      match_recall_hit[m]   = |(vector2_recall[m] & rvalid_q & ~take_hot_q[0] & ~take_hot_q[1] & ~take_hot_q[2]);
      match_recall_index[m] = index2_recall[m];
      if (last_req_valid && last_req_same[m]) begin
        match_req_hit[m]   = 1'b1;
        match_req_index[m] = last_req_index;
      end
      for (int k = 0; k < 3; k++) begin
        if (last_recall_valid[k] && &last_recall_same[k][m]) begin
          match_recall_hit[m]   = 1'b1;
          match_recall_index[m] = last_recall_index[k];
        end
      end
    end
  end

endmodule
