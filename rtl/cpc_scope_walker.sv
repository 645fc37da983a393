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
  input  logic                                 fence_valid,
  input  logic [SCOPE_W-1:0]                   fence_scope,
  input  logic [L2_TAG_W-1:0]                  fence_tag,
  output logic                                 park_full,

  // ---------------------------------------------------------------------------
  // Walks
  // ---------------------------------------------------------------------------
  input  logic                                 walk_valid,
  input  logic                                 walk_inval,
  input  logic [SCOPE_W-1:0]                   walk_scope,
  input  logic [L2_TAG_W-1:0]                  walk_tag,
  output logic                                 walk_block,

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
  logic [SCOPES-1:0]             walk_started;
  logic [PARK-1:0]               park_ride;
  logic [PARK-1:0]               park_go;
  logic                          parked_inval;
  logic [SCOPES-1:0]             parked_fence;
  logic            walk_taken;
  logic            fence_taken;
  logic [PARK-1:0] go_vector;
  logic [4:0]      rider_pick;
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

  assign walk_block   = |((waiting_q | walking_q) & inval_q) || parked_inval;
  assign pass_start   = !pass_active_q && waiting_q != '0;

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

  assign walk_active = waiting_q | walking_q;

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
  logic [SCOPES-1:0]  fence_ready_q;
  logic               walk_pick_valid;
  logic [SCOPE_W-1:0] walk_pick;
  logic               fence_pick_valid;
  logic [SCOPE_W-1:0] fence_pick;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_done_q   <= '0;
      fence_ready_q <= '0;
    end else begin
      walk_done_q <= snoop_data_pending ? '0 : draining_q & ~recalls_live & ~bound_live;
      for (int c = 0; c < SCOPES; c++) begin
        fence_ready_q[c] <= fence_q[c] && count_q[c][!epoch_q[c]] == 8'd0 && !in_flight[c][!epoch_q[c]]
                            && !walk_before[c][!epoch_q[c]] && !(fence_taken && fence_pick == SCOPE_W'(c))
                            && !snoop_data_pending;
      end
    end
  end

  // The picks are registered. Each search leaves out the item taken in this
  // cycle, and a registered pick is used only while its item is still ready.
  logic [SCOPES-1:0]  walk_vector;
  logic [SCOPES-1:0]  fence_vector;
  logic               walk_pick_q_valid;
  logic [SCOPE_W-1:0] walk_pick_q;
  logic               fence_pick_q_valid;
  logic [SCOPE_W-1:0] fence_pick_q;
  logic               rider_pick_q_valid;
  logic [3:0]         rider_pick_q;

  assign walk_vector  = walk_done_q & draining_q;
  assign fence_vector = fence_ready_q & fence_q;

  function automatic logic [SCOPE_W:0] first_scope(input logic [SCOPES-1:0] vector);
    logic [SCOPE_W:0] result;
    result = '0;
    for (int c = SCOPES - 1; c >= 0; c--) begin
      if (vector[c]) begin
        result = {1'b1, SCOPE_W'(c)};
      end
    end
    return result;
  endfunction

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      walk_pick_q_valid  <= 1'b0;
      fence_pick_q_valid <= 1'b0;
      rider_pick_q_valid <= 1'b0;
      walk_pick_q        <= '0;
      fence_pick_q       <= '0;
      rider_pick_q       <= '0;
    end else begin
      {walk_pick_q_valid, walk_pick_q}   <= first_scope(walk_vector & ~(walk_taken ? SCOPES'(1) << walk_pick : '0));
      {fence_pick_q_valid, fence_pick_q} <= first_scope(fence_vector & ~(fence_taken ? SCOPES'(1) << fence_pick : '0));
      begin
        logic [4:0] next_rider;
        next_rider = oldest(go_vector & ~(rider_taken ? PARK'(1) << rider_pick[3:0] : '0), park_before);
        rider_pick_q_valid <= !next_rider[4];
        rider_pick_q       <= next_rider[3:0];
      end
    end
  end

  assign walk_pick_valid  = walk_pick_q_valid && walk_vector[walk_pick_q];
  assign walk_pick        = walk_pick_q;
  assign fence_pick_valid = fence_pick_q_valid && fence_vector[fence_pick_q];
  assign fence_pick       = fence_pick_q;

  assign cpl_valid = walk_pick_valid || rider_valid || fence_pick_valid;

  always_comb begin
    if (walk_pick_valid) begin
      cpl_op  = inval_q[walk_pick] ? CPL_INVAL_DONE : CPL_FLUSH_DONE;
      cpl_tag = walk_tag_q[walk_pick];
    end else if (rider_valid) begin
      cpl_op  = park_fence[rider_pick[3:0]] ? CPL_FENCE_DONE : (park_inval[rider_pick[3:0]] ? CPL_INVAL_DONE : CPL_FLUSH_DONE);
      cpl_tag = park_tag[rider_pick[3:0]];
    end else begin
      cpl_op  = CPL_FENCE_DONE;
      cpl_tag = fence_tag_q[fence_pick];
    end
  end

  // ---------------------------------------------------------------------------
  // Scope state
  // ---------------------------------------------------------------------------
  // ---------------------------------------------------------------------------
  // Parked commands
  // ---------------------------------------------------------------------------
  // A fence or walk of a scope whose earlier one has not completed waits here,
  // and later commands go on. Nothing in the command pipeline may wait on a
  // recall, because the L2 holds a recall for its own earlier writes, which may
  // be behind in the pipeline. When a scope's fence or walk completes, its
  // oldest parked one of the same sort starts.



  assign walk_taken  = cpl_taken && walk_pick_valid;
  assign fence_taken = cpl_taken && !walk_pick_valid && !rider_valid && fence_pick_valid;

  // Parked entries that wait for a start, as opposed to riders
  logic [SCOPES-1:0] waiting_walk;

  always_comb begin
    waiting_walk = '0;
    parked_fence = '0;
    parked_inval = 1'b0;
    for (int k = 0; k < PARK; k++) begin
      if (park_valid[k] && !park_fence[k]) begin
        parked_inval = parked_inval || park_inval[k];
        if (!park_ride[k]) begin
          waiting_walk[park_scope[k]] = 1'b1;
        end
      end
      if (park_valid[k] && park_fence[k] && !park_ride[k]) begin
        parked_fence[park_scope[k]] = 1'b1;
      end
    end
  end

  // The candidate that no other candidate arrived before
  function automatic logic [4:0] oldest(input logic [PARK-1:0] candidates, input logic [PARK-1:0][PARK-1:0] order);
    logic [4:0] result;
    result = 5'd16;
    for (int k = PARK - 1; k >= 0; k--) begin
      if (candidates[k] && (candidates & order[k]) == '0) begin
        result = 5'(k);
      end
    end
    return result;
  endfunction

  logic [PARK-1:0] walk_next_vector;
  logic [PARK-1:0] fence_next_vector;
  logic [4:0]      walk_next;
  logic [4:0]      fence_next;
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
  assign walk_promote  = walk_taken && !walk_next[4];
  assign fence_promote = fence_taken && !fence_next[4];

  // Riders: parked commands of the same scope and sort that arrived before
  // the active one started. They complete with it, one a cycle after it.
  assign go_vector = park_valid & park_go;

  assign rider_pick  = {1'b0, rider_pick_q};
  assign rider_valid = rider_pick_q_valid && go_vector[rider_pick_q];
  assign rider_taken = cpl_taken && !walk_pick_valid && rider_valid;

  // A new command parks when its scope is still busy after this cycle
  logic            walk_stays;
  logic            fence_stays;
  logic            park_new;
  logic [PARK-1:0] park_leave;
  logic [4:0]      park_slot;
  logic [PARK-1:0] park_slot_vector;

  assign walk_started = waiting_q | walking_q | draining_q | waiting_walk;
  assign walk_stays   = walk_started[walk_scope] && !(walk_taken && walk_pick == walk_scope && !walk_promote);
  assign fence_stays = parked_fence[fence_scope]
                       || (fence_q[fence_scope] && !(fence_taken && fence_pick == fence_scope && !fence_promote));
  assign park_new    = (walk_valid && walk_stays) || (fence_valid && fence_stays);
  assign park_full   = park_valid == '1;

  always_comb begin
    for (int k = 0; k < PARK; k++) begin
      park_leave[k] = (walk_promote && walk_next == 5'(k)) || (fence_promote && fence_next == 5'(k))
                      || (rider_taken && rider_pick == 5'(k));
    end
  end

  always_comb begin
    park_slot = 5'd16;
    for (int k = PARK - 1; k >= 0; k--) begin
      if (!park_valid[k]) begin
        park_slot = 5'(k);
      end
    end
    park_slot_vector = '0;
    for (int k = 0; k < PARK; k++) begin
      park_slot_vector[k] = park_new && park_slot == 5'(k);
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
          park_ride[k]   <= walk_valid && walk_stays && waiting_q[walk_scope] && inval_q[walk_scope] == walk_inval;
          park_go[k]     <= 1'b0;
        end else begin
          if (park_leave[k]) begin
            park_valid[k] <= 1'b0;
          end
          park_before[k] <= park_before[k] & ~park_leave;
          // Entries parked before a start ride on it
          if (park_valid[k] && !park_fence[k] && walk_promote && park_scope[k] == walk_pick
              && park_inval[k] == park_inval[walk_next[3:0]]) begin
            park_ride[k] <= 1'b1;
          end
          if (park_valid[k] && park_fence[k] && fence_promote && park_scope[k] == fence_pick) begin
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
        park_fence[k] <= fence_valid && fence_stays;
        park_inval[k] <= walk_inval;
        park_scope[k] <= (fence_valid && fence_stays) ? fence_scope : walk_scope;
        park_tag[k]   <= (fence_valid && fence_stays) ? fence_tag : walk_tag;
        park_epoch[k] <= epoch_q[walk_scope];
      end
    end
  end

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
        walking_q     <= waiting_q;
        waiting_q     <= '0;
        pass_active_q <= 1'b1;
      end
      if (pass_end) begin
        draining_q    <= draining_q | walking_q;
        walking_q     <= '0;
        pass_active_q <= 1'b0;
      end
      if (walk_taken) begin
        draining_q[walk_pick] <= 1'b0;
      end
      if (walk_promote) begin
        waiting_q[walk_pick] <= 1'b1;
      end
      if (walk_valid && !walk_stays) begin
        waiting_q[walk_scope] <= 1'b1;
      end

      if (fence_taken) begin
        if (fence_promote) begin
          epoch_q[fence_pick] <= !epoch_q[fence_pick];
        end else begin
          fence_q[fence_pick] <= 1'b0;
        end
      end
      if (fence_valid && !fence_stays) begin
        epoch_q[fence_scope] <= !epoch_q[fence_scope];
        fence_q[fence_scope] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (walk_valid && !walk_stays) begin
      inval_q[walk_scope]      <= walk_inval;
      walk_tag_q[walk_scope]   <= walk_tag;
      walk_epoch_q[walk_scope] <= epoch_q[walk_scope];
    end
    if (walk_promote) begin
      inval_q[walk_pick]      <= park_inval[walk_next[3:0]];
      walk_tag_q[walk_pick]   <= park_tag[walk_next[3:0]];
      walk_epoch_q[walk_pick] <= park_epoch[walk_next[3:0]];
    end
    if (fence_valid && !fence_stays) begin
      fence_tag_q[fence_scope] <= fence_tag;
    end
    if (fence_promote) begin
      fence_tag_q[fence_pick] <= park_tag[fence_next[3:0]];
    end
  end

  assign epoch = epoch_q;

  // ---------------------------------------------------------------------------
  // Bank walkers
  // ---------------------------------------------------------------------------
  // Each bank reads its sets in order, one a cycle. A set with a way of a
  // walked scope that still has an owned sector takes a recall entry for that
  // way, and the bank then reads the same set again, dropping the two reads
  // behind it. Only one bank takes a recall entry in a cycle.
  logic [BANKS-1:0]            bank_done;
  logic [BANKS-1:0]            bank_match;
  logic [BANKS-1:0]            bank_take;
  logic [BANKS-1:0][1:0]       bank_way;
  logic [BANKS-1:0][1:0]       bank_owned;
  logic [BANKS-1:0][SET_W-1:0] bank_set;

  always_comb begin
    bank_take = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_match[b] && recall_free) begin
        bank_take    = '0;
        bank_take[b] = 1'b1;
      end
    end
  end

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
      bank_match[b] = 1'b0;
      bank_way[b]   = '0;
      bank_owned[b] = '0;
      for (int w = WAYS - 1; w >= 0; w--) begin
        if (walking_q[ways[w].scope] && (ways[w].state0 == SECTOR_OWN || ways[w].state1 == SECTOR_OWN)) begin
          bank_match[b] = read3_valid;
          bank_way[b]   = 2'(w);
          bank_owned[b] = {ways[w].state1 == SECTOR_OWN, ways[w].state0 == SECTOR_OWN};
        end
      end
    end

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
        if (pass_start) begin
          position_q <= '0;
        end else if (rewind) begin
          position_q <= {1'b0, read3_set};
        end else if (issue) begin
          position_q <= position_q + 1'b1;
        end
      end
    end

    always_ff @(posedge clk) begin
      read2_set <= position_q[SET_W-1:0];
      read3_set <= read2_set;
    end

    assign bank_done[b] = position_q[SET_W] && !read2_valid && !read3_valid;

    always_comb begin
      map_update_data[b] = map_result_data[b];
      map_update_data[b][ENTRY_W*bank_way[b] +: ENTRY_W] = '0;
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
  map_entry_t [WAYS-1:0] take_ways;
  logic [1:0]            take_bank;
  logic [1:0]            take_way;

  always_comb begin
    take_bank = '0;
    for (int b = BANKS - 1; b >= 0; b--) begin
      if (bank_take[b]) begin
        take_bank = 2'(b);
      end
    end
  end

  assign take_ways   = map_result_data[take_bank];
  assign take_way    = bank_way[take_bank];
  assign alloc_valid = |bank_take;
  assign alloc_try   = |bank_match;
  assign alloc_line  = {take_ways[take_way].tag, bank_set[take_bank], take_bank};
  assign alloc_scope = take_ways[take_way].scope;
  assign alloc_kind  = inval_q[take_ways[take_way].scope] ? RECALL_INVAL : RECALL_FLUSH;
  assign alloc_epoch = epoch_q[take_ways[take_way].scope];
  assign alloc_owned = bank_owned[take_bank];

endmodule
