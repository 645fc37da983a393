// =============================================================================
// cpc_scope_walker.sv
// Flush and invalidate walks, fence counters
// =============================================================================

module cpc_scope_walker
  import cpc_pkg::*;
#(
  parameter int INCS = 4,
  parameter int DECS = 4
) (
  input  logic                                 clk,
  input  logic                                 rst_n,

  // ---------------------------------------------------------------------------
  // Fence counting
  // ---------------------------------------------------------------------------
  output logic [SCOPES-1:0]                    epoch,
  input  logic [INCS-1:0]                      inc_valid,
  input  logic [INCS-1:0][SCOPE_W-1:0]         inc_scope,
  input  logic [INCS-1:0]                      inc_epoch,
  input  logic [DECS-1:0]                      dec_valid,
  input  logic [DECS-1:0][SCOPE_W-1:0]         dec_scope,
  input  logic [DECS-1:0]                      dec_epoch,

  input  logic [INCS-1:0]                      inc_bound,
  input  logic [DECS-1:0]                      dec_bound,
  output logic [SCOPES-1:0]                    walk_active,
  output logic                                 park_full,

  // ---------------------------------------------------------------------------
  // Commands and walks
  // ---------------------------------------------------------------------------
  input  logic                                 walk_valid,
  input  logic                                 fence_valid,
  input  logic                                 walk_inval,
  input  logic [SCOPE_W-1:0]                   walk_scope,
  input  logic [L2_TAG_W-1:0]                  walk_tag,
  output logic                                 walk_block,
  input  logic                                 release_valid,
  output logic                                 walk_idle,

  output logic [BANKS-1:0]                     map_read_valid,
  output logic [BANKS-1:0][LINE_ADDR_W-1:0]    map_read_line,
  input  logic [BANKS-1:0]                     map_read_grant,
  input  logic [BANKS-1:0]                     map_result_valid,
  input  logic [BANKS-1:0][SET_DATA_W-1:0]     map_result_data,
  output logic [BANKS-1:0]                     map_update_valid,
  output logic [BANKS-1:0][SET_DATA_W-1:0]     map_update_data,

  input  logic                                 recall_free,
  output logic                                 alloc_try,
  output logic                                 alloc_valid,
  output logic [LINE_ADDR_W-1:0]               alloc_line,
  output logic [1:0]                           alloc_kind,
  output logic [SCOPE_W-1:0]                   alloc_scope,
  output logic                                 alloc_epoch,
  output logic [1:0]                           alloc_owned,
  output logic [1:0]                           alloc_pending,

  input  logic                                 snoop_data_pending,
  input  logic [RECALLS-1:0]                   recall_valid,
  input  logic [RECALLS-1:0][SCOPE_W-1:0]      recall_scope,
  input  logic [RECALLS-1:0]                   recall_epoch,

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------
  output logic                                 cpl_valid,
  output logic [1:0]                           cpl_op,
  output logic [L2_TAG_W-1:0]                  cpl_tag,
  input  logic                                 cpl_taken
);

  // ---------------------------------------------------------------------------
  // Command register
  // ---------------------------------------------------------------------------
  // Flush, invalidate and fence commands are taken one cycle after their
  // accept, so the command pipeline's accept decision stops at this register.
  // Until then walk_block, walk_active, park_full and epoch count the
  // registered command as started.
  logic                cmd_walk;
  logic                cmd_fence;
  logic                cmd_inval;
  logic [SCOPE_W-1:0]  cmd_scope;
  logic [L2_TAG_W-1:0] cmd_tag;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd_walk  <= 1'b0;
      cmd_fence <= 1'b0;
    end else begin
      cmd_walk  <= walk_valid;
      cmd_fence <= fence_valid;
    end
  end

  always_ff @(posedge clk) begin
    cmd_inval <= walk_inval;
    cmd_scope <= walk_scope;
    cmd_tag   <= walk_tag;
  end

  // ---------------------------------------------------------------------------
  // Fence counters
  // ---------------------------------------------------------------------------
  // Events are registered before they reach the counters, so the deep
  // decisions that raise them stay out of the counter adders. A fence checks
  // the registered events as well, and it checks the recall entries directly,
  // because a recall counts from its allocation to its release.
  logic [SCOPES-1:0][1:0][7:0]     count_q;
  logic [SCOPES-1:0]               epoch_q;
  logic [SCOPES-1:0]               fence_q;
  logic [SCOPES-1:0][L2_TAG_W-1:0] fence_tag_q;

  logic [INCS-1:0]                 inc_valid_q;
  logic [INCS-1:0][SCOPE_W-1:0]    inc_scope_q;
  logic [INCS-1:0]                 inc_epoch_q;
  logic [DECS-1:0]                 dec_valid_q;
  logic [DECS-1:0][SCOPE_W-1:0]    dec_scope_q;
  logic [DECS-1:0]                 dec_epoch_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      inc_valid_q <= '0;
      dec_valid_q <= '0;
    end else begin
      inc_valid_q <= inc_valid;
      dec_valid_q <= dec_valid;
    end
  end

  always_ff @(posedge clk) begin
    inc_scope_q <= inc_scope;
    inc_epoch_q <= inc_epoch;
    dec_scope_q <= dec_scope;
    dec_epoch_q <= dec_epoch;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= '0;
    end else begin
      for (int c = 0; c < SCOPES; c++) begin
        for (int h = 0; h < 2; h++) begin
          logic [7:0] up;
          logic [7:0] down;
          up   = '0;
          down = '0;
          for (int i = 0; i < INCS; i++) begin
            up = up + 8'(inc_valid_q[i] && inc_scope_q[i] == SCOPE_W'(c) && inc_epoch_q[i] == h[0]);
          end
          for (int i = 0; i < DECS; i++) begin
            down = down + 8'(dec_valid_q[i] && dec_scope_q[i] == SCOPE_W'(c) && dec_epoch_q[i] == h[0]);
          end
          count_q[c][h] <= count_q[c][h] + up - down;
        end
      end
    end
  end

  // Scope and epoch pairs that still have an increment on its way or a recall
  logic [SCOPES-1:0][1:0] in_flight;

  always_comb begin
    in_flight = '0;
    for (int i = 0; i < INCS; i++) begin
      if (inc_valid_q[i]) begin
        in_flight[inc_scope_q[i]][inc_epoch_q[i]] = 1'b1;
      end
    end
    for (int r = 0; r < RECALLS; r++) begin
      if (recall_valid[r]) begin
        in_flight[recall_scope[r]][recall_epoch[r]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Walk scopes
  // ---------------------------------------------------------------------------
  // A scope waits for the next pass, is walked by it, then waits for its own
  // recalls to be released. One pass serves every scope that waits at its
  // start.
  localparam int PARK = 16;

  logic [PARK-1:0]               park_valid;
  logic [PARK-1:0]               park_fence;
  logic [PARK-1:0]               park_inval;
  logic [PARK-1:0][SCOPE_W-1:0]  park_scope;
  logic [PARK-1:0][L2_TAG_W-1:0] park_tag;
  logic [PARK-1:0][PARK-1:0]     park_before;
  logic [PARK-1:0]               park_epoch;
  logic [SCOPES-1:0]             walk_epoch_q;
  logic [SCOPES-1:0][6:0]        bound_q;
  logic [INCS-1:0]               inc_bound_q;
  logic [DECS-1:0]               dec_bound_q;
  logic [SCOPES-1:0]             walk_busy;
  logic [SCOPES-1:0]             walk_promote_bit;
  logic [PARK-1:0]               park_ride;
  logic [PARK-1:0]               park_go;
  logic                          parked_inval;
  logic                          parked_walk_cmd;
  logic                          parked_fence_cmd;
  logic                          walk_block_q;
  logic            walk_taken;
  logic            fence_taken;
  logic [PARK-1:0] go_vector;
  logic            rider_valid;
  logic            rider_taken;
  logic [SCOPES-1:0]               waiting_q;
  logic [SCOPES-1:0]               walking_q;
  logic [SCOPES-1:0]               draining_q;
  logic [SCOPES-1:0]               inval_q;
  logic [SCOPES-1:0][L2_TAG_W-1:0] walk_tag_q;
  logic                            pass_active_q;
  logic                            pass_start;
  logic                            pass_end;

  // The command pipeline sees the block from a register, so it ends one cycle
  // late. A new invalidate is added from the command register at once.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_block_q <= 1'b0;
    end else begin
      walk_block_q <= |((waiting_q | walking_q) & inval_q) || parked_inval || (cmd_walk && cmd_inval);
    end
  end

  assign walk_block   = walk_block_q || (cmd_walk && cmd_inval);
  assign pass_start   = !pass_active_q && (waiting_q | walk_promote_bit) != '0;

  // Recalls of each scope not yet released, whoever started them, because a
  // snoop or a replacement may have taken a line before the walk reached it
  logic [SCOPES-1:0] recalls_live;

  always_comb begin
    recalls_live = '0;
    for (int r = 0; r < RECALLS; r++) begin
      if (recall_valid[r]) begin
        recalls_live[recall_scope[r]] = 1'b1;
      end
    end
  end

  // Walks by scope and by the epoch in which their command was accepted, so a
  // fence waits only for walks accepted before it
  logic [SCOPES-1:0][1:0] walk_before;

  always_comb begin
    walk_before = '0;
    for (int c = 0; c < SCOPES; c++) begin
      if (waiting_q[c] || walking_q[c] || draining_q[c]) begin
        walk_before[c][walk_epoch_q[c]] = 1'b1;
      end
    end
    for (int k = 0; k < PARK; k++) begin
      if (park_valid[k] && !park_fence[k]) begin
        walk_before[park_scope[k]][park_epoch[k]] = 1'b1;
      end
    end
  end

  // Writes accepted while a walk of their scope waits for or is in its pass
  // are bound to that walk, because the line they evict may be one that the
  // pass would have recalled. The walk completes only after their write-backs.
  // Binding stops at the end of the pass, so a steady write stream cannot hold
  // the walk.
  logic [SCOPES-1:0] bound_live;

  assign walk_active = waiting_q | walking_q | walk_promote_bit | (cmd_walk ? SCOPES'(1) << cmd_scope : '0);

  always_ff @(posedge clk) begin
    inc_bound_q <= inc_bound;
    dec_bound_q <= dec_bound;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bound_q <= '0;
    end else begin
      for (int c = 0; c < SCOPES; c++) begin
        logic [6:0] up;
        logic [6:0] down;
        up   = '0;
        down = '0;
        for (int i = 0; i < INCS; i++) begin
          up = up + 7'(inc_valid_q[i] && inc_bound_q[i] && inc_scope_q[i] == SCOPE_W'(c));
        end
        for (int i = 0; i < DECS; i++) begin
          down = down + 7'(dec_valid_q[i] && dec_bound_q[i] && dec_scope_q[i] == SCOPE_W'(c));
        end
        bound_q[c] <= bound_q[c] + up - down;
      end
    end
  end

  always_comb begin
    bound_live = '0;
    for (int c = 0; c < SCOPES; c++) begin
      bound_live[c] = bound_q[c] != 7'd0;
    end
    for (int i = 0; i < INCS; i++) begin
      if (inc_valid_q[i] && inc_bound_q[i]) begin
        bound_live[inc_scope_q[i]] = 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completion pick
  // ---------------------------------------------------------------------------
  logic [SCOPES-1:0]  walk_done_q;
  logic               fence_handoff_q;
  logic [PARK-1:0]    fence_handoff_entry;
  logic [SCOPES-1:0]  fence_handoff_bit;
  logic [SCOPE_W-1:0] fence_handoff_scope;
  logic [SCOPES-1:0]  fence_ready_q;
  logic               walk_pick_valid;
  logic [SCOPE_W-1:0] walk_pick;
  logic [SCOPES-1:0]  walk_pick_bit;
  logic               fence_pick_valid;
  logic [SCOPE_W-1:0] fence_pick;
  logic [SCOPES-1:0]  fence_pick_bit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done_q   <= '0;
      fence_ready_q <= '0;
    end else begin
      walk_done_q <= snoop_data_pending ? '0 : draining_q & ~recalls_live & ~bound_live;
      for (int c = 0; c < SCOPES; c++) begin
        fence_ready_q[c] <= fence_q[c] && count_q[c][!epoch_q[c]] == 8'd0 && !in_flight[c][!epoch_q[c]]
                            && !walk_before[c][!epoch_q[c]] && !(fence_taken && fence_pick_bit[c])
                            && !(fence_handoff_q && fence_handoff_bit[c])
                            && !snoop_data_pending;
      end
    end
  end

  // The picks are registered, in one-hot form for the per-scope updates and
  // encoded for the compares. Each search leaves out the item taken in this
  // cycle, and a registered pick is used only while its item is still ready.
  // Both searches run and the take selects between them at the end.
  logic [SCOPES-1:0]  walk_vector;
  logic [SCOPES-1:0]  fence_vector;
  logic [SCOPE_W-1:0] walk_pick_q;
  logic [SCOPE_W-1:0] fence_pick_q;
  logic [PARK-1:0]    rider_pick_bit;

  assign walk_vector  = walk_done_q & draining_q;
  assign fence_vector = fence_ready_q & fence_q;

  function automatic logic [SCOPES-1:0] first_bit(input logic [SCOPES-1:0] vector);
    logic [SCOPES-1:0] result;
    for (int c = 0; c < SCOPES; c++) begin
      result[c] = vector[c] && (vector & ((SCOPES'(1) << c) - SCOPES'(1))) == '0;
    end
    return result;
  endfunction

  function automatic logic [SCOPE_W-1:0] encode(input logic [SCOPES-1:0] vector);
    logic [SCOPE_W-1:0] result;
    result = '0;
    for (int c = 0; c < SCOPES; c++) begin
      result = result | (vector[c] ? SCOPE_W'(c) : '0);
    end
    return result;
  endfunction

  // The candidate that no other candidate arrived before
  function automatic logic [PARK-1:0] oldest(input logic [PARK-1:0] candidates, input logic [PARK-1:0][PARK-1:0] order);
    logic [PARK-1:0] result;
    for (int k = 0; k < PARK; k++) begin
      result[k] = candidates[k] && (candidates & order[k]) == '0;
    end
    return result;
  endfunction

  logic [SCOPES-1:0] walk_next_bit;
  logic [SCOPES-1:0] fence_next_bit;
  logic [PARK-1:0]   rider_next_bit;

  assign walk_next_bit  = walk_taken ? first_bit(walk_vector & ~walk_pick_bit) : first_bit(walk_vector);
  assign fence_next_bit = fence_taken ? first_bit(fence_vector & ~fence_pick_bit) : first_bit(fence_vector);
  assign rider_next_bit = rider_taken ? oldest(go_vector & ~rider_pick_bit, park_before) : oldest(go_vector, park_before);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_pick_bit  <= '0;
      fence_pick_bit <= '0;
      rider_pick_bit <= '0;
      walk_pick_q    <= '0;
      fence_pick_q   <= '0;
    end else begin
      walk_pick_bit  <= walk_next_bit;
      fence_pick_bit <= fence_next_bit;
      rider_pick_bit <= rider_next_bit;
      walk_pick_q    <= encode(walk_next_bit);
      fence_pick_q   <= encode(fence_next_bit);
    end
  end

  assign walk_pick_valid  = (walk_pick_bit & walk_vector) != '0;
  assign walk_pick        = walk_pick_q;
  assign fence_pick_valid = (fence_pick_bit & fence_vector) != '0;
  assign fence_pick       = fence_pick_q;

  logic                offer_valid;
  logic                offer_taken;
  logic [1:0]          offer_op;
  logic [L2_TAG_W-1:0] offer_tag;

  assign offer_valid = walk_pick_valid || rider_valid || fence_pick_valid;

  function automatic logic [L2_TAG_W-1:0] pick_tag(input logic [SCOPES-1:0] pick, input logic [SCOPES-1:0][L2_TAG_W-1:0] tags);
    logic [L2_TAG_W-1:0] result;
    result = '0;
    for (int c = 0; c < SCOPES; c++) begin
      result = result | (pick[c] ? tags[c] : '0);
    end
    return result;
  endfunction

  function automatic logic [L2_TAG_W-1:0] park_pick_tag(input logic [PARK-1:0] pick, input logic [PARK-1:0][L2_TAG_W-1:0] tags);
    logic [L2_TAG_W-1:0] result;
    result = '0;
    for (int k = 0; k < PARK; k++) begin
      result = result | (pick[k] ? tags[k] : '0);
    end
    return result;
  endfunction

  always_comb begin
    if (walk_pick_valid) begin
      offer_op  = (walk_pick_bit & inval_q) != '0 ? CPL_INVAL_DONE : CPL_FLUSH_DONE;
      offer_tag = pick_tag(walk_pick_bit, walk_tag_q);
    end else if (rider_valid) begin
      offer_op  = (rider_pick_bit & park_fence) != '0 ? CPL_FENCE_DONE
                  : (rider_pick_bit & park_inval) != '0 ? CPL_INVAL_DONE : CPL_FLUSH_DONE;
      offer_tag = park_pick_tag(rider_pick_bit, park_tag);
    end else begin
      offer_op  = CPL_FENCE_DONE;
      offer_tag = pick_tag(fence_pick_bit, fence_tag_q);
    end
  end

  // ---------------------------------------------------------------------------
  // Completion queue
  // ---------------------------------------------------------------------------
  // Two places, so the scope state is updated from the registered room alone
  // and never from cpl_taken, and one completion a cycle still leaves.
  logic [1:0]               out_valid;
  logic [1:0][1:0]          out_op;
  logic [1:0][L2_TAG_W-1:0] out_tag;
  logic                     out_pop;

  assign offer_taken = offer_valid && !out_valid[1];
  assign out_pop     = out_valid[0] && cpl_taken;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= '0;
    end else begin
      if (!out_valid[0] || out_pop) begin
        out_valid[0] <= out_valid[1] || offer_taken;
        out_valid[1] <= 1'b0;
      end else begin
        out_valid[1] <= out_valid[1] || offer_taken;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!out_valid[0] || out_pop) begin
      out_op[0]  <= out_valid[1] ? out_op[1] : offer_op;
      out_tag[0] <= out_valid[1] ? out_tag[1] : offer_tag;
    end
    if (!out_valid[1]) begin
      out_op[1]  <= offer_op;
      out_tag[1] <= offer_tag;
    end
  end

  assign cpl_valid = out_valid[0];
  assign cpl_op    = out_op[0];
  assign cpl_tag   = out_tag[0];

  // ---------------------------------------------------------------------------
  // Parked commands
  // ---------------------------------------------------------------------------
  // A fence or walk of a scope whose earlier one has not completed waits here,
  // and later commands go on. Nothing in the command pipeline may wait on a
  // recall, because the L2 holds a recall for its own earlier writes, which may
  // be behind in the pipeline. When a scope's fence or walk completes, its
  // oldest parked one of the same sort starts.
  assign walk_taken  = offer_taken && walk_pick_valid;
  assign fence_taken = offer_taken && !walk_pick_valid && !rider_valid && fence_pick_valid;

  // Parked walks and fences of the command's scope that wait for a start, as
  // opposed to riders
  always_comb begin
    parked_walk_cmd  = 1'b0;
    parked_fence_cmd = 1'b0;
    parked_inval     = 1'b0;
    for (int k = 0; k < PARK; k++) begin
      if (park_valid[k] && !park_fence[k]) begin
        parked_inval = parked_inval || park_inval[k];
      end
      if (park_valid[k] && !park_ride[k] && park_scope[k] == cmd_scope) begin
        parked_walk_cmd  = parked_walk_cmd || !park_fence[k];
        parked_fence_cmd = parked_fence_cmd || park_fence[k];
      end
    end
  end

  logic [PARK-1:0] walk_next_vector;
  logic [PARK-1:0] fence_next_vector;
  logic [PARK-1:0] walk_next;
  logic [PARK-1:0] fence_next;
  logic            walk_promote;
  logic            fence_promote;

  always_comb begin
    for (int k = 0; k < PARK; k++) begin
      walk_next_vector[k]  = park_valid[k] && !park_ride[k] && !park_fence[k] && park_scope[k] == walk_pick;
      fence_next_vector[k] = park_valid[k] && !park_ride[k] && park_fence[k] && park_scope[k] == fence_pick;
    end
  end

  assign walk_next     = oldest(walk_next_vector, park_before);
  assign fence_next    = oldest(fence_next_vector, park_before);
  assign walk_promote  = walk_taken && walk_next_vector != '0;
  assign fence_promote = fence_taken && fence_next_vector != '0;

  // A parked walk or fence that follows a completed one starts a cycle after
  // the completion, from registered picks. Meanwhile it stays parked, so its
  // scope stays busy. A fence's scope also stays out of the ready check in
  // that cycle, because the epoch flips only as it starts.
  logic               walk_handoff_q;
  logic [PARK-1:0]    walk_handoff_entry;
  logic [SCOPES-1:0]  walk_handoff_bit;
  logic [SCOPE_W-1:0] walk_handoff_scope;
  logic               walk_handoff_inval;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_handoff_q  <= 1'b0;
      fence_handoff_q <= 1'b0;
    end else begin
      walk_handoff_q  <= walk_promote;
      fence_handoff_q <= fence_promote;
    end
  end

  always_ff @(posedge clk) begin
    walk_handoff_entry  <= walk_next;
    walk_handoff_bit    <= walk_pick_bit;
    walk_handoff_scope  <= walk_pick;
    fence_handoff_entry <= fence_next;
    fence_handoff_bit   <= fence_pick_bit;
    fence_handoff_scope <= fence_pick;
  end

  assign walk_handoff_inval = (walk_handoff_entry & park_inval) != '0;

  // Riders: parked commands of the same scope and sort that arrived before
  // the active one started. They complete with it, one a cycle after it.
  assign go_vector = park_valid & park_go;

  assign rider_valid = (rider_pick_bit & go_vector) != '0;
  assign rider_taken = offer_taken && !walk_pick_valid && rider_valid;

  // A new command parks when its scope is still busy after this cycle
  logic            walk_stays;
  logic            fence_stays;
  logic            park_new;
  logic [PARK-1:0] park_leave;
  logic [PARK-1:0] park_slot_vector;

  assign walk_busy   = waiting_q | walking_q | draining_q;
  // A parked command of the scope keeps the scope busy whatever completes in
  // this cycle, so the promotions need not be known here
  assign walk_stays  = parked_walk_cmd || (walk_busy[cmd_scope] && !(walk_taken && walk_pick == cmd_scope));
  assign fence_stays = parked_fence_cmd || (fence_q[cmd_scope] && !(fence_taken && fence_pick == cmd_scope));
  assign park_new    = (cmd_walk && walk_stays) || (cmd_fence && fence_stays);

  // Full also with one place left while a command waits in its register
  logic park_last;

  always_comb begin
    park_last = 1'b0;
    for (int k = 0; k < PARK; k++) begin
      park_last = park_last || (park_valid | PARK'(1) << k) == '1;
    end
  end

  assign park_full = park_valid == '1 || ((cmd_walk || cmd_fence) && park_last);

  always_comb begin
    for (int k = 0; k < PARK; k++) begin
      park_leave[k] = (walk_handoff_q && walk_handoff_entry[k]) || (fence_handoff_q && fence_handoff_entry[k]) || (rider_taken && rider_pick_bit[k]);
    end
  end

  // First free place
  always_comb begin
    for (int k = 0; k < PARK; k++) begin
      park_slot_vector[k] = park_new && !park_valid[k] && (~park_valid & ((PARK'(1) << k) - PARK'(1))) == '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      park_valid  <= '0;
      park_before <= '0;
    end else begin
      // A freed place leaves every order row, so its next occupant is not
      // taken as older than the entries already waiting
      for (int k = 0; k < PARK; k++) begin
        if (park_slot_vector[k]) begin
          park_valid[k]  <= 1'b1;
          park_before[k] <= park_valid & ~park_leave;
          park_ride[k]   <= cmd_walk && ((waiting_q[cmd_scope] && inval_q[cmd_scope] == cmd_inval)
                                         || (walk_promote_bit[cmd_scope] && walk_handoff_inval == cmd_inval));
          park_go[k]     <= 1'b0;
        end else begin
          if (park_leave[k]) begin
            park_valid[k] <= 1'b0;
          end
          park_before[k] <= park_before[k] & ~park_leave;
          // Entries parked before a start ride on it
          if (park_valid[k] && !park_fence[k] && walk_handoff_q && park_scope[k] == walk_handoff_scope
              && park_inval[k] == walk_handoff_inval) begin
            park_ride[k] <= 1'b1;
          end
          if (park_valid[k] && park_fence[k] && fence_handoff_q && park_scope[k] == fence_handoff_scope) begin
            park_ride[k] <= 1'b1;
          end
          // Riders go when the one they ride on completes
          if (park_valid[k] && park_ride[k] && !park_fence[k] && walk_taken && park_scope[k] == walk_pick) begin
            park_go[k] <= 1'b1;
          end
          if (park_valid[k] && park_ride[k] && park_fence[k] && fence_taken && park_scope[k] == fence_pick) begin
            park_go[k] <= 1'b1;
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < PARK; k++) begin
      if (park_slot_vector[k]) begin
        park_fence[k] <= cmd_fence && fence_stays;
        park_inval[k] <= cmd_inval;
        park_scope[k] <= cmd_scope;
        park_tag[k]   <= cmd_tag;
        park_epoch[k] <= epoch_q[cmd_scope];
      end
    end
  end

  logic [SCOPES-1:0] cmd_bit;
  logic [SCOPES-1:0] walk_take_bit;
  logic [SCOPES-1:0] walk_start_bit;
  logic [SCOPES-1:0] fence_clear_bit;
  logic [SCOPES-1:0] fence_promote_bit;
  logic [SCOPES-1:0] fence_start_bit;
  logic [L2_TAG_W-1:0] walk_handoff_tag;
  logic [L2_TAG_W-1:0] fence_handoff_tag;

  assign cmd_bit           = SCOPES'(1) << cmd_scope;
  assign walk_take_bit     = walk_taken ? walk_pick_bit : '0;
  assign walk_promote_bit  = walk_handoff_q ? walk_handoff_bit : '0;
  assign walk_start_bit    = (cmd_walk && !walk_stays) ? cmd_bit : '0;
  assign fence_clear_bit   = (fence_taken && !fence_promote) ? fence_pick_bit : '0;
  assign fence_promote_bit = fence_handoff_q ? fence_handoff_bit : '0;
  assign fence_start_bit   = (cmd_fence && !fence_stays) ? cmd_bit : '0;
  assign walk_handoff_tag  = park_pick_tag(walk_handoff_entry, park_tag);
  assign fence_handoff_tag = park_pick_tag(fence_handoff_entry, park_tag);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      epoch_q       <= '0;
      fence_q       <= '0;
      waiting_q     <= '0;
      walking_q     <= '0;
      draining_q    <= '0;
      pass_active_q <= 1'b0;
    end else begin
      if (pass_start) begin
        walking_q     <= waiting_q | walk_promote_bit;
        pass_active_q <= 1'b1;
      end
      if (pass_end) begin
        walking_q     <= '0;
        pass_active_q <= 1'b0;
      end
      waiting_q  <= (pass_start ? '0 : waiting_q | walk_promote_bit) | walk_start_bit | {SCOPES{release_valid}};
      draining_q <= (draining_q | (pass_end ? walking_q : '0)) & ~walk_take_bit;
      epoch_q    <= epoch_q ^ fence_promote_bit ^ fence_start_bit;
      fence_q    <= (fence_q & ~fence_clear_bit) | fence_start_bit;
    end
  end

  // The release after a link loss walks every scope as an invalidate. It
  // starts only with no walk, parked walk or command in progress.
  always_ff @(posedge clk) begin
    for (int c = 0; c < SCOPES; c++) begin
      if (release_valid) begin
        inval_q[c]      <= 1'b1;
        walk_epoch_q[c] <= epoch_q[c];
      end
      if (walk_start_bit[c]) begin
        inval_q[c]      <= cmd_inval;
        walk_tag_q[c]   <= cmd_tag;
        walk_epoch_q[c] <= epoch_q[c];
      end
      if (walk_promote_bit[c]) begin
        inval_q[c]      <= walk_handoff_inval;
        walk_tag_q[c]   <= walk_handoff_tag;
        walk_epoch_q[c] <= (walk_handoff_entry & park_epoch) != '0;
      end
      if (fence_start_bit[c]) begin
        fence_tag_q[c] <= cmd_tag;
      end
      if (fence_promote_bit[c]) begin
        fence_tag_q[c] <= fence_handoff_tag;
      end
    end
  end

  // A command accepted in the cycle after a FENCE, while the FENCE is still
  // in the command register, already takes the epoch that the FENCE starts
  assign epoch = epoch_q ^ fence_start_bit;

  assign walk_idle = walk_busy == '0 && (park_valid & ~park_fence) == '0 && out_valid == '0 && !cmd_walk
                     && !pass_active_q;

  // ---------------------------------------------------------------------------
  // Bank walkers
  // ---------------------------------------------------------------------------
  // Each bank reads its sets in order, one a cycle. A set with a way of a
  // walked scope that still has an owned sector takes a recall entry for that
  // way, and the bank then reads the same set again, dropping the two reads
  // behind it. Only one bank takes a recall entry in a cycle. A PND sector of
  // the way stays PND in the map and is named pending to the recall entry.
  // The table finds its request entry and recalls it with the line if the
  // grant is recorded, or holds it as after a snoop if its RD_OWN is still out.
  //
  // Every way is checked on its own and the lowest matching bank and way are
  // picked in one-hot form, so the allocation fields are a single AND-OR of
  // the map data. The pick leaves recall_free out, because the table takes
  // the fields only when it offers a free entry.
  logic [BANKS-1:0]            bank_done;
  logic [BANKS-1:0]            bank_match;
  logic [BANKS-1:0]            bank_first;
  logic [BANKS-1:0]            bank_take;
  logic [BANKS-1:0][WAYS-1:0]  way_hit;
  logic [BANKS-1:0][WAYS-1:0]  way_first;
  logic [BANKS-1:0][WAYS-1:0]  way_inval;
  logic [BANKS-1:0][WAYS-1:0]  way_epoch;
  logic [BANKS-1:0][SET_W-1:0] bank_set;

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_first[b] = bank_match[b] && (bank_match & ((BANKS'(1) << b) - BANKS'(1))) == '0;
    end
  end

  assign bank_take = recall_free ? bank_first : '0;

  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    logic [SET_W:0]     position_q;
    logic               read2_valid;
    logic [SET_W-1:0]   read2_set;
    logic               read3_valid;
    logic [SET_W-1:0]   read3_set;
    logic               rewind;
    logic               issue;
    map_entry_t [WAYS-1:0] ways;

    assign ways = map_result_data[b];

    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        way_hit[b][w]   = walking_q[ways[w].scope] && (ways[w].state0 == SECTOR_OWN || ways[w].state1 == SECTOR_OWN);
        way_inval[b][w] = inval_q[ways[w].scope];
        way_epoch[b][w] = epoch_q[ways[w].scope];
      end
      for (int w = 0; w < WAYS; w++) begin
        way_first[b][w] = way_hit[b][w] && (way_hit[b] & ((WAYS'(1) << w) - WAYS'(1))) == '0;
      end
    end

    assign bank_match[b] = read3_valid && way_hit[b] != '0;

    assign rewind   = bank_match[b];
    assign issue    = map_read_valid[b] && map_read_grant[b] && !rewind;
    assign bank_set[b] = read3_set;

    assign map_read_valid[b] = pass_active_q && !position_q[SET_W];
    assign map_read_line[b]  = {{TAG_W{1'b0}}, position_q[SET_W-1:0], 2'(b)};

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        position_q  <= '0;
        read2_valid <= 1'b0;
        read3_valid <= 1'b0;
      end else begin
        read2_valid <= issue;
        read3_valid <= read2_valid && !rewind;
        if (rewind) begin
          position_q <= {1'b0, read3_set};
        end else if (pass_start) begin
          position_q <= '0;
        end else if (map_read_valid[b] && map_read_grant[b]) begin
          position_q <= position_q + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      read2_set <= position_q[SET_W-1:0];
      read3_set <= read2_set;
    end

    assign bank_done[b] = position_q[SET_W] && !read2_valid && !read3_valid;

    // The taken way is written invalid but for its PND sectors
    always_comb begin
      for (int w = 0; w < WAYS; w++) begin
        map_entry_t kept;
        kept        = ways[w];
        kept.state0 = ways[w].state0 == SECTOR_PND ? SECTOR_PND : SECTOR_INV;
        kept.state1 = ways[w].state1 == SECTOR_PND ? SECTOR_PND : SECTOR_INV;
        if (ways[w].state0 != SECTOR_PND && ways[w].state1 != SECTOR_PND) begin
          kept = '0;
        end
        map_update_data[b][ENTRY_W*w +: ENTRY_W] = way_first[b][w] ? kept : map_result_data[b][ENTRY_W*w +: ENTRY_W];
      end
    end

    assign map_update_valid[b] = bank_take[b];

    always_ff @(posedge clk) begin
      if (rst_n) begin
        assert (!read3_valid || map_result_valid[b])
          else $error("walker decision without map data");
      end
    end
  end

  assign pass_end = pass_active_q && &bank_done;

  // ---------------------------------------------------------------------------
  // Recall allocation
  // ---------------------------------------------------------------------------
  logic [TAG_W-1:0]   take_tag;
  logic [SET_W-1:0]   take_set;
  logic [1:0]         take_bank;
  logic [SCOPE_W-1:0] take_scope;
  logic [1:0]         take_owned;
  logic [1:0]         take_pending;
  logic               take_inval;
  logic               take_epoch;

  always_comb begin
    take_tag     = '0;
    take_set     = '0;
    take_bank    = '0;
    take_scope   = '0;
    take_owned   = '0;
    take_pending = '0;
    take_inval   = 1'b0;
    take_epoch   = 1'b0;
    for (int b = 0; b < BANKS; b++) begin
      map_entry_t [WAYS-1:0] ways;
      ways = map_result_data[b];
      take_set  = take_set | (bank_first[b] ? bank_set[b] : '0);
      take_bank = take_bank | (bank_first[b] ? 2'(b) : 2'd0);
      for (int w = 0; w < WAYS; w++) begin
        if (bank_first[b] && way_first[b][w]) begin
          take_tag     = take_tag | ways[w].tag;
          take_scope   = take_scope | ways[w].scope;
          take_owned   = take_owned | {ways[w].state1 == SECTOR_OWN, ways[w].state0 == SECTOR_OWN};
          take_pending = take_pending | {ways[w].state1 == SECTOR_PND, ways[w].state0 == SECTOR_PND};
          take_inval   = take_inval | way_inval[b][w];
          take_epoch   = take_epoch | way_epoch[b][w];
        end
      end
    end
  end

  assign alloc_valid   = |bank_take;
  assign alloc_try     = |bank_match;
  assign alloc_line    = {take_tag, take_set, take_bank};
  assign alloc_scope   = take_scope;
  assign alloc_kind    = take_inval ? RECALL_INVAL : RECALL_FLUSH;
  assign alloc_epoch   = take_epoch;
  assign alloc_owned   = take_owned;
  assign alloc_pending = take_pending;

endmodule
