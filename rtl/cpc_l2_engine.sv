// =============================================================================
// cpc_l2_engine.sv
// L2 command pipeline, recall answers and completions
// =============================================================================

module cpc_l2_engine
  import cpc_pkg::*;
(
  input  logic                                   clk,
  input  logic                                   rst_n,
  input  logic                                   link_up,
  input  logic                                   link_lost,
  output logic                                   release_done,

  // ---------------------------------------------------------------------------
  // L2 port, core side
  // ---------------------------------------------------------------------------
  input  logic                                   cmd_valid,
  output logic                                   cmd_ready,
  input  logic [2:0]                             cmd_op,
  input  logic [L2_TAG_W-1:0]                    cmd_tag,
  input  logic [SECTOR_ADDR_W-1:0]               cmd_addr,
  input  logic [SCOPE_W-1:0]                     cmd_scope,

  input  logic                                   wd_valid,
  output logic                                   wd_ready,
  input  logic [DATA_W-1:0]                      wd_data,
  input  logic [BE_W-1:0]                        wd_be,
  input  logic                                   wd_be_full,

  output logic                                   rcl_valid,
  input  logic                                   rcl_ready,
  output logic [RECALL_ID_W-1:0]                 rcl_id,
  output logic [LINE_ADDR_W-1:0]                 rcl_addr,

  input  logic                                   rcd_valid,
  output logic                                   rcd_ready,
  input  logic [1:0]                             rcd_op,
  input  logic [RECALL_ID_W-1:0]                 rcd_id,
  input  logic                                   rcd_sector,
  input  logic [DATA_W-1:0]                      rcd_data,
  input  logic [BE_W-1:0]                        rcd_be,
  input  logic                                   rcd_be_full,

  output logic                                   cpl_valid,
  input  logic                                   cpl_ready,
  output logic [1:0]                             cpl_op,
  output logic [L2_TAG_W-1:0]                    cpl_tag,
  output logic                                   cpl_error,

  // ---------------------------------------------------------------------------
  // Map, requester 1
  // ---------------------------------------------------------------------------
  output logic                                   map_read_valid,
  output logic [LINE_ADDR_W-1:0]                 map_read_line,
  output logic                                   map_read_yield,
  input  logic                                   map_read_grant,
  input  logic                                   map_result_valid,
  input  logic [SET_DATA_W-1:0]                  map_result_data,
  output logic                                   map_update_valid,
  output logic [SET_DATA_W-1:0]                  map_update_data,

  // ---------------------------------------------------------------------------
  // Table
  // ---------------------------------------------------------------------------
  output logic [LINE_ADDR_W-1:0]                 match_line,
  input  logic                                   match_claim,
  input  logic                                   match_req_hit,
  input  logic [ENTRY_INDEX_W-1:0]               match_req_index,
  input  logic                                   match_recall_hit,
  input  logic [RECALL_ID_W-1:0]                 match_recall_index,

  input  logic [ENTRY_SPACE-1:0][1:0]                  req_kind,
  input  logic [ENTRY_SPACE-1:0][1:0][3:0]             req_phase,
  input  logic                                   req_free_valid,
  input  logic [ENTRY_INDEX_W-1:0]               req_free_index,
  input  logic                                   reuse_valid,
  input  logic [ENTRY_INDEX_W-1:0]               reuse_index,
  input  logic [6:0]                             req_count,

  output logic                                   tbl_cmd_try,
  output logic                                   tbl_cmd_try_alloc,
  output logic [1:0]                             tbl_cmd_try_mask,
  output logic                                   tbl_cmd_valid,
  output logic                                   tbl_cmd_alloc,
  output logic [ENTRY_INDEX_W-1:0]               tbl_cmd_index,
  output logic [LINE_ADDR_W-1:0]                 tbl_cmd_line,
  output logic [1:0]                             tbl_cmd_kind,
  output logic [1:0]                             tbl_cmd_mask,
  output logic [1:0][3:0]                        tbl_cmd_phase,
  output logic [1:0]                             tbl_cmd_partial,
  output logic [L2_TAG_W-1:0]                    tbl_cmd_tag,
  output logic [SCOPE_W-1:0]                     tbl_cmd_scope,
  output logic                                   tbl_cmd_epoch,
  output logic                                   tbl_cmd_bound,
  output logic [1:0][SLOT_W-1:0]                 tbl_cmd_slot,

  input  logic [RECALLS-1:0]                     recall_valid,
  input  logic [RECALLS-1:0][LINE_ADDR_W-1:0]    recall_line,
  input  logic [RECALLS-1:0]                     recall_send,
  input  logic [RECALLS-1:0][1:0][2:0]           recall_state,
  input  logic [RECALLS-1:0][1:0]                recall_wait,
  input  logic [RECALLS-1:0][1:0]                recall_asked,
  input  logic [RECALLS-1:0][1:0]                recall_answer_open,
  input  logic                                   recall_free,

  output logic                                   alloc_try,
  output logic                                   alloc_valid,
  output logic [LINE_ADDR_W-1:0]                 alloc_line,
  output logic [SCOPE_W-1:0]                     alloc_scope,
  output logic                                   alloc_epoch,
  output logic [1:0]                             alloc_owned,

  output logic                                   recall_sent_valid,
  output logic [RECALL_ID_W-1:0]                 recall_sent_index,
  output logic                                   tbl_rcd_valid,
  output logic [RECALL_ID_W-1:0]                 tbl_rcd_index,
  output logic                                   tbl_rcd_sector,
  output logic                                   tbl_rcd_data,
  output logic [SLOT_W-1:0]                      tbl_rcd_slot,
  output logic [1:0]                             handover_valid,
  output logic [RECALL_ID_W-1:0]                 handover_index,
  output logic [1:0][SLOT_W-1:0]                 handover_slot,
  output logic [1:0]                             handed_release,

  // ---------------------------------------------------------------------------
  // Host engine issue queues
  // ---------------------------------------------------------------------------
  input  logic                                   read_queue_room,
  output logic                                   read_queue_push,
  output logic [ENTRY_INDEX_W-1:0]               read_queue_index,
  output logic [1:0]                             read_queue_mask,
  output logic                                   read_queue_fill,
  output logic [1:0]                             read_queue_kind,
  output logic [LINE_ADDR_W-1:0]                 queue_line,
  input  logic                                   write_queue_room,
  output logic                                   write_queue_push,
  output logic [ENTRY_INDEX_W-1:0]               write_queue_index,
  output logic [1:0]                             write_queue_mask,

  // ---------------------------------------------------------------------------
  // Drain buffer write side
  // ---------------------------------------------------------------------------
  input  logic                                   drain_alloc_valid,
  input  logic [SLOT_W-1:0]                      drain_alloc_slot,
  input  logic [6:0]                             drain_free_count,
  output logic                                   drain_alloc_take,
  output logic                                   drain_write_valid,
  output logic [SLOT_W-1:0]                      drain_write_slot,
  output logic [DATA_W-1:0]                      drain_write_data,
  output logic [BE_W-1:0]                        drain_write_be,
  output logic                                   drop_free_valid,
  output logic [SLOT_W-1:0]                      drop_free_slot,
  input  logic                                   drop_free_taken,
  input  logic                                   merge_write_valid,
  input  logic [SLOT_W-1:0]                      merge_write_slot,
  input  logic [DATA_W-1:0]                      merge_write_data,

  // ---------------------------------------------------------------------------
  // Scope walker
  // ---------------------------------------------------------------------------
  input  logic [SCOPES-1:0]                      epoch,
  input  logic [SCOPES-1:0]                      walk_active,
  input  logic                                   park_full,
  input  logic                                   walk_block,
  output logic                                   fence_valid,
  output logic                                   walk_valid,
  output logic                                   walk_inval,
  output logic [SCOPE_W-1:0]                     walk_scope,
  output logic [L2_TAG_W-1:0]                    walk_tag,
  input  logic                                   walk_idle,
  output logic                                   release_valid,
  output logic [1:0]                             inc_valid,
  output logic [1:0][SCOPE_W-1:0]                inc_scope,
  output logic [1:0]                             inc_epoch,
  output logic [1:0]                             inc_bound,
  input  logic                                   walker_cpl_valid,
  input  logic [1:0]                             walker_cpl_op,
  input  logic [L2_TAG_W-1:0]                    walker_cpl_tag,
  output logic                                   walker_cpl_taken,

  // ---------------------------------------------------------------------------
  // Events
  // ---------------------------------------------------------------------------
  output logic                                   evt_recall,
  output logic                                   evt_fence,
  output logic [1:0]                             error_valid,
  output logic [1:0][7:0]                        error_code,
  output logic [1:0][SECTOR_ADDR_W-1:0]          error_addr
);

  // ---------------------------------------------------------------------------
  // Command window
  // ---------------------------------------------------------------------------
  // Commands stay in the window until stage 3 retires them, so a replay can
  // issue them again in order.
  localparam int WINDOW = 4;

  typedef struct packed {
    logic [2:0]               op;
    logic [L2_TAG_W-1:0]      tag;
    logic [SECTOR_ADDR_W-1:0] addr;
    logic [SCOPE_W-1:0]       scope;
  } command_t;

  command_t [WINDOW-1:0] window_q;
  logic [1:0]            head_q;
  logic [2:0]            count_q;
  logic [2:0]            issued_q;

  logic     issue;
  logic     retire;
  logic     replay;
  command_t issue_command;
  logic     beats_ready;
  logic [3:0] beat_count;

  assign cmd_ready     = count_q < 3'(WINDOW);
  assign issue_command = window_q[head_q + issued_q[1:0]];
  assign issue         = map_read_valid && map_read_grant && !replay;

  // A read granted in a replay cycle is dropped, so the request does not wait
  // for the replay decision. After a second replay without an accept the
  // pipeline skips a request cycle, which leaves the bank to the grant writer
  // while a command waits.
  logic accept;
  logic replay_q;
  logic stuck_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_q <= 1'b0;
      stuck_q  <= 1'b0;
    end else begin
      if (replay) begin
        replay_q <= 1'b1;
      end else if (accept) begin
        replay_q <= 1'b0;
      end
      stuck_q <= replay && replay_q;
    end
  end

  // No command issues while the table's lookup holds the match port
  assign map_read_valid = (issued_q < count_q) && beats_ready && !stuck_q && !match_claim;
  assign map_read_line  = issue_command.addr[SECTOR_ADDR_W-1:1];
  assign match_line     = issue_command.addr[SECTOR_ADDR_W-1:1];

  // Counts for each outcome of the grant and of stage 3, so the late
  // decisions only select
  logic [2:0] count_entered;
  logic [2:0] count_retired;
  logic       sent;
  logic [2:0] issued_sent;
  logic [2:0] issued_retired;

  assign count_entered  = count_q + 3'(cmd_valid && cmd_ready);
  assign count_retired  = count_entered - 3'd1;
  assign sent           = map_read_valid && map_read_grant;
  assign issued_sent    = sent ? issued_q + 3'd1 : issued_q;
  assign issued_retired = sent ? issued_q : issued_q - 3'd1;

  // Reads of replayed commands yield the bank to the walkers, so commands that
  // wait cannot stretch a pass. After 15 refused cycles the read takes its
  // normal place, so a short wait costs at most that much during a pass and
  // no wait can starve.
  logic [3:0] refused_q;

  always_ff @(posedge clk) begin
    if (!rst_n || !replay_q || sent) begin
      refused_q <= '0;
    end else if (map_read_valid && refused_q != 4'hF) begin
      refused_q <= refused_q + 4'd1;
    end
  end

  assign map_read_yield = replay_q && refused_q != 4'hF;

  // Commands not yet accepted when the link goes down are dropped with the
  // receive buffers, because the L2 that sent them has reset
  always_ff @(posedge clk) begin
    if (!rst_n || !link_up) begin
      head_q   <= '0;
      count_q  <= '0;
      issued_q <= '0;
    end else begin
      if (retire) begin
        head_q  <= head_q + 2'd1;
        count_q <= count_retired;
      end else begin
        count_q <= count_entered;
      end
      if (replay) begin
        issued_q <= '0;
      end else if (retire) begin
        issued_q <= issued_retired;
      end else begin
        issued_q <= issued_sent;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cmd_valid && cmd_ready) begin
      window_q[head_q + count_q[1:0]] <= '{op: cmd_op, tag: cmd_tag, addr: cmd_addr, scope: cmd_scope};
    end
  end

  // ---------------------------------------------------------------------------
  // Pipeline
  // ---------------------------------------------------------------------------
  logic     stage2_valid;
  command_t stage2_command;
  logic     stage3_valid;
  command_t stage3_command;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage2_valid <= 1'b0;
      stage3_valid <= 1'b0;
    end else begin
      stage2_valid <= issue;
      stage3_valid <= stage2_valid && !replay;
    end
  end

  always_ff @(posedge clk) begin
    stage2_command <= issue_command;
    stage3_command <= stage2_command;
  end

  // A write issues only when its beats and those of the writes ahead of it
  // in the pipeline are in the beat queue, because a replay costs three cycles
  function automatic logic [3:0] beats_needed(input logic [2:0] op);
    case (op)
      CMD_WRITE:      return 4'd1;
      CMD_WRITE_BACK: return 4'd1;
      CMD_WRITE_LINE: return 4'd2;
      default:        return 4'd0;
    endcase
  endfunction

  // Compared for each size of the issued command, which only selects
  logic [3:0] beats_pending;
  logic [2:0] beats_ready_for;

  assign beats_pending = (stage2_valid ? beats_needed(stage2_command.op) : 4'd0)
                         + (stage3_valid ? beats_needed(stage3_command.op) : 4'd0);

  always_comb begin
    for (int k = 0; k < 3; k++) begin
      beats_ready_for[k] = beat_count >= beats_pending + 4'(k);
    end
  end

  assign beats_ready = beats_ready_for[2'(beats_needed(issue_command.op))];

  // ---------------------------------------------------------------------------
  // Write data intake
  // ---------------------------------------------------------------------------
  // Write beats go into drain slots as they arrive, in order, and the command
  // pipeline takes their slots. The last SLOT_RESERVE slots are kept for
  // recall data.
  localparam int BEATS = 8;

  logic [BEATS-1:0][SLOT_W-1:0] beat_slot;
  logic [BEATS-1:0]             beat_full;
  logic [2:0]                   beat_head;
  logic                         beat_take;
  logic [1:0]                   beat_use;
  logic [1:0]                   beat_pop;
  logic                         beat_purge;
  logic                         beat_release;
  logic                         rcd_take_data;
  logic                         drop_busy;

  assign beat_take = wd_valid && link_up && beat_count < 4'(BEATS) && drain_alloc_valid
                     && drain_free_count > 7'(SLOT_RESERVE) && !merge_write_valid && !rcd_take_data;
  assign wd_ready  = beat_take;

  // Both outcomes of the decision are counted ahead, so accept only selects
  logic [3:0] beat_count_taken;
  logic [3:0] beat_count_used;
  logic [2:0] beat_head_used;

  assign beat_count_taken = beat_count + 4'(beat_take);
  assign beat_count_used  = beat_count_taken - 4'(beat_pop);
  assign beat_head_used   = beat_head + 3'(beat_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      beat_head  <= '0;
      beat_count <= '0;
    end else if (beat_release) begin
      beat_head  <= beat_head_used;
      beat_count <= beat_count_used;
    end else begin
      beat_count <= beat_count_taken;
    end
  end

  // The free place after the last beat is written every cycle, so the take
  // only moves the count and stays off the slot registers' enables
  always_ff @(posedge clk) begin
    if (!beat_count[3]) begin
      beat_slot[beat_head + beat_count[2:0]] <= drain_alloc_slot;
      beat_full[beat_head + beat_count[2:0]] <= wd_be_full;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3 lookup
  // ---------------------------------------------------------------------------
  logic [LINE_ADDR_W-1:0] line;
  logic                   sector;
  logic [TAG_W-1:0]       line_tag_bits;
  map_entry_t [WAYS-1:0]  ways;
  logic [WAYS-1:0]        way_valid;
  logic [WAYS-1:0]        way_hit;
  logic [WAYS-1:0]        way_replaceable;
  logic [1:0][WAYS-1:0]   way_owned;
  logic                   hit_found;
  logic [1:0]             hit_way;
  logic                   free_found;
  logic [1:0]             free_way;
  logic                   victim_found;
  logic [1:0]             victim_way;
  logic [1:0]             random_q;

  assign line          = stage3_command.addr[SECTOR_ADDR_W-1:1];
  assign sector        = stage3_command.addr[0];
  assign line_tag_bits = line_tag(line);
  assign ways          = map_result_data;

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      way_valid[w]       = ways[w].state0 != SECTOR_INV || ways[w].state1 != SECTOR_INV;
      way_hit[w]         = way_valid[w] && ways[w].tag == line_tag_bits;
      way_replaceable[w] = way_valid[w] && ways[w].state0 != SECTOR_PND && ways[w].state1 != SECTOR_PND;
      way_owned[0][w]    = ways[w].state0 == SECTOR_OWN;
      way_owned[1][w]    = ways[w].state1 == SECTOR_OWN;
    end
  end

  always_comb begin
    hit_found    = 1'b0;
    hit_way      = '0;
    free_found   = 1'b0;
    free_way     = '0;
    victim_found = 1'b0;
    victim_way   = '0;
    for (int w = WAYS - 1; w >= 0; w--) begin
      if (way_hit[w]) begin
        hit_found = 1'b1;
        hit_way   = 2'(w);
      end
      if (!way_valid[w]) begin
        free_found = 1'b1;
        free_way   = 2'(w);
      end
    end
    // Random owned way: the first replaceable way at or after the random start
    for (int k = WAYS - 1; k >= 0; k--) begin
      if (way_replaceable[random_q + 2'(k)]) begin
        victim_way = random_q + 2'(k);
      end
    end
    victim_found = |way_replaceable;
  end

  // Free-running 2-bit sequence from a 5-bit linear feedback register
  logic [4:0] lfsr_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      lfsr_q <= 5'h1f;
    end else begin
      lfsr_q <= {lfsr_q[3:0], lfsr_q[4] ^ lfsr_q[2]};
    end
  end

  assign random_q = lfsr_q[1:0];

  // ---------------------------------------------------------------------------
  // Stage 3 decision
  // ---------------------------------------------------------------------------
  logic                     allocated_q;
  logic                     cpl_free;
  logic                     entry_available;
  logic [ENTRY_INDEX_W-1:0] entry_index;
  logic                     write_op;
  logic                     write_back;
  logic [1:0]               write_mask;
  logic [1:0][SLOT_W-1:0]   write_slot;
  logic [1:0]               write_full;
  logic [1:0]               write_owned;
  logic [1:0]               recall_carries;
  logic [1:0]               recall_done;

  assign cpl_free        = cpl_ready || !link_up;
  assign entry_available = req_free_valid || reuse_valid;
  assign entry_index     = req_free_valid ? req_free_index : reuse_index;
  assign write_op        = stage3_command.op == CMD_WRITE || stage3_command.op == CMD_WRITE_LINE
                           || stage3_command.op == CMD_WRITE_BACK;
  assign write_back      = stage3_command.op == CMD_WRITE_BACK;
  assign write_mask      = stage3_command.op == CMD_WRITE_LINE ? 2'b11 : (sector ? 2'b10 : 2'b01);

  // The table state is decoded per entry ahead of the match, so the late
  // match index only selects single bits
  logic [RECALLS-1:0][1:0]  recall_entry_carries;
  logic [RECALLS-1:0][1:0]  recall_entry_done;
  logic [RECALLS-1:0][1:0]  recall_entry_handed;
  logic [ENTRY_SPACE-1:0]   req_entry_busy;
  logic [1:0]               recall_handed;
  logic                     req_busy;

  always_comb begin
    for (int r = 0; r < RECALLS; r++) begin
      for (int s = 0; s < 2; s++) begin
        recall_entry_carries[r][s] = recall_state[r][s] == RSTATE_WAIT || recall_state[r][s] == RSTATE_HANDED;
        recall_entry_done[r][s]    = (recall_state[r][s] != RSTATE_NONE && !recall_entry_carries[r][s])
                                     || recall_answer_open[r][s];
        recall_entry_handed[r][s]  = recall_state[r][s] == RSTATE_HANDED;
      end
    end
    for (int e = 0; e < ENTRY_SPACE; e++) begin
      req_entry_busy[e] = req_kind[e] != KIND_WRITE || req_phase[e][sector] != PHASE_IDLE;
    end
  end

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      recall_carries[s] = match_recall_hit && recall_entry_carries[match_recall_index][s];
      recall_done[s]    = match_recall_hit && recall_entry_done[match_recall_index][s];
      recall_handed[s]  = match_recall_hit && recall_entry_handed[match_recall_index][s];
    end
    req_busy = req_entry_busy[match_req_index];
  end

  // A single WRITE takes the first beat, a line write sector 0 then sector 1
  always_comb begin
    for (int s = 0; s < 2; s++) begin
      logic [2:0] beat;
      beat                 = (stage3_command.op == CMD_WRITE_LINE && s == 1) ? beat_head + 3'd1 : beat_head;
      write_slot[s]        = beat_slot[beat];
      write_full[s]        = beat_full[beat];
      write_owned[s]       = |(way_hit & way_owned[s]);
    end
  end

  logic        wait_needed;
  logic        send_write_done;
  logic        write_done_error;
  logic        alloc_entry;
  logic        start_recall;
  logic [1:0]  chosen_way;
  logic [1:0]  replace_owned;
  logic        map_write;
  map_entry_t  new_entry;
  logic [7:0]  cmd_error;
  logic [1:0]  drop_mask;
  logic        drop_quiet;
  logic [1:0]  count_mask;

  always_comb begin
    wait_needed      = 1'b0;
    send_write_done  = 1'b0;
    write_done_error = 1'b0;
    alloc_entry      = 1'b0;
    start_recall     = 1'b0;
    chosen_way       = hit_way;
    replace_owned    = '0;
    map_write        = 1'b0;
    new_entry        = ways[hit_way];
    cmd_error        = ERR_NONE;
    drop_mask        = '0;
    drop_quiet       = 1'b0;
    handed_release   = '0;
    count_mask       = '0;

    tbl_cmd_valid    = 1'b0;
    tbl_cmd_alloc    = 1'b0;
    tbl_cmd_index    = entry_index;
    tbl_cmd_kind     = KIND_READ;
    tbl_cmd_mask     = 2'b11;
    tbl_cmd_phase    = {PHASE_REQ, PHASE_REQ};
    tbl_cmd_partial  = '0;
    tbl_cmd_slot     = write_slot;

    read_queue_push  = 1'b0;
    read_queue_mask  = 2'b11;
    read_queue_fill  = 1'b1;
    write_queue_push = 1'b0;
    write_queue_mask = '0;
    handover_valid   = '0;
    fence_valid      = 1'b0;
    walk_valid       = 1'b0;

    case (stage3_command.op)
      CMD_READ: begin
        wait_needed     = match_req_hit || match_recall_hit || !entry_available || !read_queue_room;
        alloc_entry     = 1'b1;
        tbl_cmd_kind    = KIND_READ;
        read_queue_push = 1'b1;
      end

      CMD_READ_OWN: begin
        wait_needed     = match_req_hit || match_recall_hit || !entry_available || !read_queue_room;
        alloc_entry     = 1'b1;
        tbl_cmd_kind    = KIND_READ_OWN;
        read_queue_push = 1'b1;
        map_write       = 1'b1;
        if (hit_found) begin
          chosen_way = hit_way;
        end else if (free_found) begin
          chosen_way = free_way;
        end else if (victim_found && recall_free) begin
          chosen_way    = victim_way;
          start_recall  = 1'b1;
          replace_owned = {ways[victim_way].state1 == SECTOR_OWN, ways[victim_way].state0 == SECTOR_OWN};
        end else begin
          wait_needed = 1'b1;
        end
        new_entry = '{tag: line_tag_bits, state1: SECTOR_PND, state0: SECTOR_PND, scope: stage3_command.scope};
      end

      CMD_WRITE, CMD_WRITE_LINE, CMD_WRITE_BACK: begin
        tbl_cmd_kind    = KIND_WRITE;
        tbl_cmd_mask    = '0;
        read_queue_fill = 1'b0;
        read_queue_mask = '0;
        send_write_done = 1'b1;
        new_entry       = ways[hit_way];

        if (beat_count < 4'(beat_use)) begin
          wait_needed = 1'b1;
        end else if (match_recall_hit && (write_mask & recall_carries) != 2'b00) begin
          // A write to a sector that the recall still waits for becomes its
          // data. A later write to a sector handed over this way releases the
          // handed data as a write-back and waits for it, so every write
          // reaches the host in order.
          for (int s = 0; s < 2; s++) begin
            if (write_mask[s] && !recall_carries[s]) begin
              wait_needed = 1'b1;
            end else if (write_mask[s] && recall_handed[s]) begin
              wait_needed    = 1'b1;
              handed_release[s] = 1'b1;
            end else if (write_mask[s] && write_full[s]) begin
              handover_valid[s] = 1'b1;
            end else if (write_mask[s]) begin
              drop_mask[s] = 1'b1;
              cmd_error    = ERR_PARTIAL_WRITE;
            end
          end
        end else if (match_recall_hit && (write_mask & recall_done) != 2'b00 && write_back) begin
          // The L2 sent this write-back before it answered the recall, whose
          // answer carried the same data
          drop_mask  = write_mask;
          drop_quiet = 1'b1;
        end else if (match_recall_hit && (write_mask & recall_done) != 2'b00) begin
          // The recall's own write-back of the sector goes first
          wait_needed = 1'b1;
        end else if (match_req_hit && (stage3_command.op == CMD_WRITE_LINE || req_busy)) begin
          wait_needed = 1'b1;
        end else begin
          for (int s = 0; s < 2; s++) begin
            if (write_mask[s]) begin
              if (write_owned[s] && !write_full[s]) begin
                drop_mask[s] = 1'b1;
              end else if (!write_owned[s] && write_back) begin
                // Its data reached the host with a recall that is already
                // released
                drop_mask[s] = 1'b1;
                drop_quiet   = 1'b1;
              end else if (write_owned[s]) begin
                tbl_cmd_mask[s]  = 1'b1;
                tbl_cmd_phase[s] = PHASE_WB_READY;
                count_mask[s]    = 1'b1;
                map_write        = 1'b1;
                if (s == 0) begin
                  new_entry.state0 = SECTOR_INV;
                end else begin
                  new_entry.state1 = SECTOR_INV;
                end
              end else if (write_full[s]) begin
                tbl_cmd_mask[s]     = 1'b1;
                count_mask[s]       = 1'b1;
                write_queue_push    = 1'b1;
                write_queue_mask[s] = 1'b1;
              end else begin
                tbl_cmd_mask[s]    = 1'b1;
                tbl_cmd_partial[s] = 1'b1;
                count_mask[s]      = 1'b1;
                read_queue_push    = 1'b1;
                read_queue_mask[s] = 1'b1;
              end
            end
          end
          alloc_entry = !match_req_hit && tbl_cmd_mask != 2'b00;
          if (alloc_entry && !entry_available) begin
            wait_needed = 1'b1;
          end
          if ((read_queue_push && !read_queue_room) || (write_queue_push && !write_queue_room)) begin
            wait_needed = 1'b1;
          end
          if (match_req_hit) begin
            tbl_cmd_index = match_req_index;
          end
        end

        if (drop_mask != 2'b00 && !drop_quiet) begin
          write_done_error = 1'b1;
          cmd_error        = ERR_PARTIAL_WRITE;
        end
        if (drop_mask != 2'b00 && drop_busy) begin
          wait_needed = 1'b1;
        end
        // Flush, invalidate and fence completions go first, so a stream of
        // writes cannot hold them off
        if (!cpl_free || (walker_cpl_valid && link_up)) begin
          wait_needed = 1'b1;
        end
      end

      CMD_FLUSH, CMD_INVAL: begin
        wait_needed = req_count != 7'd0 || allocated_q || park_full;
        walk_valid  = 1'b1;
      end

      CMD_FENCE: begin
        wait_needed = park_full;
        fence_valid = 1'b1;
      end

      default: begin
        cmd_error = ERR_CMD_OP;
      end
    endcase

    if (walk_block || !link_up) begin
      wait_needed = 1'b1;
    end

    accept = stage3_valid && !wait_needed;
    replay = stage3_valid && wait_needed;
    handed_release = stage3_valid ? handed_release : 2'b00;

    if (alloc_entry) begin
      tbl_cmd_alloc = 1'b1;
      tbl_cmd_valid = 1'b1;
    end
    if (write_op && tbl_cmd_mask != 2'b00) begin
      tbl_cmd_valid = 1'b1;
    end
    if (!accept) begin
      tbl_cmd_valid    = 1'b0;
      tbl_cmd_alloc    = 1'b0;
      read_queue_push  = 1'b0;
      write_queue_push = 1'b0;
      handover_valid   = '0;
      fence_valid      = 1'b0;
      walk_valid       = 1'b0;
      start_recall     = 1'b0;
      map_write        = 1'b0;
      send_write_done  = 1'b0;
      count_mask       = '0;
    end
  end

  assign retire       = accept;
  assign beat_use     = stage3_command.op == CMD_WRITE_LINE ? 2'd2 : 2'd1;
  assign beat_release = (accept && write_op) || beat_purge;
  assign beat_pop     = beat_purge ? 2'd1 : beat_use;

  // Beats whose commands were dropped with the link give their slots back
  // through the refused-write path, one at a time
  assign beat_purge = !link_up && beat_count != 4'd0 && !drop_busy;

  // Early forms of the table writes, decided by the op alone
  assign tbl_cmd_try       = stage3_valid && (stage3_command.op == CMD_READ || stage3_command.op == CMD_READ_OWN || write_op);
  assign tbl_cmd_try_alloc = tbl_cmd_try && entry_available && !(write_op && match_req_hit);
  assign tbl_cmd_try_mask  = write_op ? write_mask : 2'b11;
  assign alloc_try         = stage3_valid && stage3_command.op == CMD_READ_OWN;

  // The table's count of entries in use lags one cycle behind an allocation

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      allocated_q <= 1'b0;
    end else begin
      allocated_q <= tbl_cmd_alloc;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!stage3_valid || map_result_valid)
        else $error("command lookup without map data");
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 3 outputs
  // ---------------------------------------------------------------------------
  assign tbl_cmd_line  = line;
  assign tbl_cmd_tag   = stage3_command.tag;
  assign tbl_cmd_scope = stage3_command.scope;
  assign tbl_cmd_epoch = epoch[stage3_command.scope];
  assign tbl_cmd_bound = walk_active[stage3_command.scope];

  assign read_queue_index  = tbl_cmd_index;
  assign read_queue_kind   = tbl_cmd_kind;
  assign queue_line        = line;
  assign write_queue_index = tbl_cmd_index;

  assign handover_index = match_recall_index;
  assign handover_slot  = write_slot;

  assign map_update_valid = map_write;

  // Select each way with a constant slice. A write at a variable offset is
  // read back from the synthesized netlist as an out-of-range select, which
  // the simulator takes as zero, so the new entry would be lost.
  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      map_update_data[ENTRY_W*w +: ENTRY_W] = chosen_way == 2'(w) ? new_entry : map_result_data[ENTRY_W*w +: ENTRY_W];
    end
  end

  assign alloc_valid = start_recall;
  assign alloc_line  = {ways[victim_way].tag, line[9:0]};
  assign alloc_scope = ways[victim_way].scope;
  assign alloc_epoch = epoch[ways[victim_way].scope];
  assign alloc_owned = replace_owned;

  always_comb begin
    for (int s = 0; s < 2; s++) begin
      inc_valid[s] = count_mask[s];
      inc_scope[s] = stage3_command.scope;
      inc_epoch[s] = epoch[stage3_command.scope];
      inc_bound[s] = walk_active[stage3_command.scope];
    end
  end

  assign walk_inval = stage3_command.op == CMD_INVAL;
  assign walk_scope = stage3_command.scope;
  assign walk_tag   = stage3_command.tag;

  // ---------------------------------------------------------------------------
  // Refused write data
  // ---------------------------------------------------------------------------
  logic              rcd_drop_q;
  logic [SLOT_W-1:0] rcd_drop_slot_q;
  logic [1:0]             drop_q;
  logic [1:0][SLOT_W-1:0] drop_slot_q;

  assign drop_busy       = drop_q != 2'b00;
  assign drop_free_valid = drop_busy || rcd_drop_q;
  assign drop_free_slot  = !drop_busy ? rcd_drop_slot_q : (drop_q[0] ? drop_slot_q[0] : drop_slot_q[1]);

  // The drop decided in stage 3 is taken only by the final accept select
  logic [1:0] drop_kept;
  logic [1:0] drop_accepted;

  assign drop_kept     = drop_free_taken ? (drop_q[0] ? {drop_q[1], 1'b0} : 2'b00) : drop_q;
  assign drop_accepted = drop_mask != 2'b00 ? drop_mask : drop_kept;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      drop_q <= '0;
    end else if (accept) begin
      drop_q <= drop_accepted;
    end else if (beat_purge) begin
      drop_q <= 2'b01;
    end else begin
      drop_q <= drop_kept;
    end
  end

  // A drop is never decided while one is pending, so the slots are loaded
  // whenever none is pending and the decision stays off their enables
  always_ff @(posedge clk) begin
    if (!drop_busy) begin
      drop_slot_q <= write_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Recall answers
  // ---------------------------------------------------------------------------
  logic [2:0] answer_state;
  logic       answer_expected;
  logic       answer_full;
  logic       answer_data_ok;

  assign answer_state    = recall_state[rcd_id][rcd_sector];
  assign answer_expected = recall_valid[rcd_id] && recall_wait[rcd_id][rcd_sector];
  assign answer_full     = rcd_be_full;
  assign answer_data_ok  = rcd_op == RCD_DATA && answer_state == RSTATE_WAIT;

  // Data needs a slot and the drain write port, which a merge write-back owns.
  // The slot is taken before the byte enables are checked, and a partial beat
  // gives it back, so the 64-bit check stays off the drain's path. A write
  // handed over to the same sector in this cycle supplies the recall data, so
  // that beat gives its slot back as well.
  logic answer_handed;

  assign answer_handed = handover_valid[rcd_sector] && handover_index == rcd_id;
  assign rcd_take_data = rcd_valid && link_up && answer_expected && answer_data_ok && !merge_write_valid && drain_alloc_valid
                         && !rcd_drop_q;
  assign rcd_ready     = rcd_valid && (!link_up || !answer_expected || !answer_data_ok || rcd_take_data);

  // An answer still buffered when the link goes down is dropped. The table
  // takes every recall that waits for the L2 as answered while it is down.
  assign tbl_rcd_valid  = rcd_valid && link_up && rcd_ready && answer_expected && rcd_op <= RCD_ACK;
  assign tbl_rcd_index  = rcd_id;
  assign tbl_rcd_sector = rcd_sector;
  assign tbl_rcd_data   = rcd_take_data && answer_full;
  assign tbl_rcd_slot   = drain_alloc_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rcd_drop_q <= 1'b0;
    end else if (rcd_take_data && (!answer_full || answer_handed)) begin
      rcd_drop_q <= 1'b1;
    end else if (drop_free_taken && !drop_busy) begin
      rcd_drop_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rcd_take_data) begin
      rcd_drop_slot_q <= drain_alloc_slot;
    end
  end

  logic [7:0] rcd_error;

  always_comb begin
    rcd_error = ERR_NONE;
    if (rcd_valid && link_up && rcd_ready) begin
      if (!answer_expected || rcd_op > RCD_ACK) begin
        rcd_error = ERR_RCD_UNEXPECTED;
      end else if (rcd_op == RCD_DATA && !recall_asked[rcd_id][rcd_sector]) begin
        rcd_error = ERR_RCD_NOT_OWNED;
      end else if (rcd_op == RCD_DATA && !answer_full) begin
        rcd_error = ERR_PARTIAL_RECALL;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Drain write port
  // ---------------------------------------------------------------------------
  assign drain_alloc_take  = rcd_take_data || beat_take;
  assign drain_write_valid = merge_write_valid || rcd_take_data || beat_take;
  assign drain_write_slot  = merge_write_valid ? merge_write_slot : drain_alloc_slot;
  assign drain_write_data  = merge_write_valid ? merge_write_data : (rcd_take_data ? rcd_data : wd_data);
  assign drain_write_be    = (merge_write_valid || rcd_take_data) ? '1 : wd_be;

  // ---------------------------------------------------------------------------
  // Recall requests
  // ---------------------------------------------------------------------------
  logic                   send_found;
  logic [RECALL_ID_W-1:0] send_index;

  always_comb begin
    send_found = 1'b0;
    send_index = '0;
    for (int r = RECALLS - 1; r >= 0; r--) begin
      if (recall_valid[r] && recall_send[r]) begin
        send_found = 1'b1;
        send_index = RECALL_ID_W'(r);
      end
    end
  end

  assign rcl_valid         = send_found && link_up;
  assign rcl_id            = send_index;
  assign rcl_addr          = recall_line[send_index];
  assign recall_sent_valid = send_found && link_up && rcl_ready;
  assign recall_sent_index = send_index;
  assign evt_recall        = recall_sent_valid;

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------
  assign cpl_valid        = link_up && (send_write_done || walker_cpl_valid);
  assign cpl_op           = walker_cpl_valid ? walker_cpl_op : CPL_WRITE_DONE;
  assign cpl_tag          = walker_cpl_valid ? walker_cpl_tag : stage3_command.tag;
  assign cpl_error        = !walker_cpl_valid && write_done_error;
  assign walker_cpl_taken = walker_cpl_valid && cpl_free;
  assign evt_fence        = walker_cpl_taken && link_up && walker_cpl_op == CPL_FENCE_DONE;

  // ---------------------------------------------------------------------------
  // Release after a link loss
  // ---------------------------------------------------------------------------
  // Once every request entry is free and no walk is left, every scope is
  // walked as by INVAL, so each owned sector is given up with EVICT. The
  // release ends when those walks have completed, and l2_cpc_up then rises.
  logic release_walk_q;
  logic release_quiet;

  assign release_quiet = req_count == 7'd0 && !allocated_q && count_q == 3'd0 && !stage2_valid && !stage3_valid
                         && walk_idle;
  assign release_valid = link_lost && !release_walk_q && !release_done && release_quiet;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_walk_q <= 1'b0;
      release_done   <= 1'b0;
    end else begin
      release_walk_q <= (release_walk_q || release_valid) && !(release_walk_q && walk_idle);
      release_done   <= release_walk_q && walk_idle;
    end
  end

  // ---------------------------------------------------------------------------
  // Errors
  // ---------------------------------------------------------------------------
  // Commands and recall answers report apart, so both count in one cycle.
  // Each address is read only with its valid bit, so the late answer checks
  // reach only the valid bit and the code.

  // l2_cmd
  assign error_valid[0] = accept && cmd_error != ERR_NONE;
  assign error_code[0]  = cmd_error;
  assign error_addr[0]  = stage3_command.addr;

  // l2_rcd
  assign error_valid[1] = rcd_error != ERR_NONE;
  assign error_code[1]  = rcd_error;
  assign error_addr[1]  = recall_valid[rcd_id] ? {recall_line[rcd_id], rcd_sector} : '0;

endmodule
