// =============================================================================
// cpc_map_bank.sv
// Dirty-line map bank with read-modify-write
// =============================================================================

module cpc_map_bank
  import cpc_pkg::*;
#(
  parameter int REQUESTERS = 4
) (
  input  logic                          clk,
  input  logic                          rst_n,
  input  logic                          test_mode,
  input  logic                          scan_en,

  output logic                          ready,

  input  logic [REQUESTERS-1:0]         read_valid,
  input  logic [REQUESTERS-1:0][SET_W-1:0] read_set,
  input  logic [REQUESTERS-1:0]         read_yield,
  output logic [REQUESTERS-1:0]         read_grant,

  output logic [REQUESTERS-1:0]         result_owner,
  output logic [SET_DATA_W-1:0]         result_data,

  input  logic                          update_valid,
  input  logic [SET_DATA_W-1:0]         update_data
);

  // ---------------------------------------------------------------------------
  // Initialization walker
  // ---------------------------------------------------------------------------
  logic             init_active;
  logic [SET_W-1:0] init_set;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      init_active <= 1'b1;
      init_set    <= '0;
    end else if (init_active) begin
      init_set <= init_set + 1'b1;
      if (init_set == SET_W'(SETS - 1)) begin
        init_active <= 1'b0;
      end
    end
  end

  assign ready = !init_active;

  // ---------------------------------------------------------------------------
  // Write queue
  // ---------------------------------------------------------------------------
  // Three places in a ring. Only the head, the oldest, is written to the
  // macros. Three map-changing snoops in a row fill it without delaying a
  // later snoop by more than one cycle. Places never shift, so the late
  // arbitration result moves only the head and the valid bits.
  localparam int QUEUE = 3;

  logic [QUEUE-1:0]                  queue_valid;
  logic [QUEUE-1:0][SET_W-1:0]       queue_set;
  logic [QUEUE-1:0][SET_DATA_W-1:0]  queue_data;
  logic [1:0]                        queue_head;
  logic [1:0]                        queue_tail;

  logic                        incoming_valid;
  logic [SET_W-1:0]            incoming_set;
  logic [SET_DATA_W-1:0]       incoming_data;
  logic                        write_now;
  logic                        read_now;
  logic [REQUESTERS-1:0]       grant;

  function automatic logic [1:0] next_place(input logic [1:0] place);
    return place == 2'(QUEUE - 1) ? 2'd0 : place + 2'd1;
  endfunction

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------
  // A full queue with a write waiting to enter forces its oldest write ahead
  // of every read, so the queue never overflows. Otherwise requester 0 (snoop lookup) reads first, then a
  // queued write drains, then the other requesters in index order, except
  // that a yielding requester goes after all others.
  always_comb begin
    grant     = '0;
    write_now = 1'b0;
    if (init_active) begin
      write_now = 1'b0;
    end else if (&queue_valid && incoming_valid) begin
      write_now = 1'b1;
    end else if (read_valid[0] && !read_yield[0]) begin
      grant[0] = 1'b1;
    end else if (|queue_valid) begin
      write_now = 1'b1;
    end else begin
      for (int r = REQUESTERS - 1; r >= 0; r--) begin
        if (read_valid[r] && read_yield[r]) begin
          grant = '0;
          grant[r] = 1'b1;
        end
      end
      for (int r = REQUESTERS - 1; r >= 1; r--) begin
        if (read_valid[r] && !read_yield[r]) begin
          grant = '0;
          grant[r] = 1'b1;
        end
      end
    end
  end

  assign read_now   = |grant;
  assign read_grant = grant;

  logic [SET_W-1:0] grant_set;

  always_comb begin
    grant_set = '0;
    for (int r = 0; r < REQUESTERS; r++) begin
      if (grant[r]) begin
        grant_set = read_set[r];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------
  logic                  ram_enable;
  logic                  ram_write;
  logic [SET_W-1:0]      ram_addr;
  logic [SET_DATA_W-1:0] ram_wdata;
  logic [SET_DATA_W-1:0] ram_rdata;

  assign ram_enable = init_active || write_now || read_now;
  assign ram_write  = init_active || write_now;
  assign ram_addr   = init_active ? init_set : (write_now ? queue_set[queue_head] : grant_set);
  assign ram_wdata  = init_active ? '0 : queue_data[queue_head];

  for (genvar m = 0; m < 2; m++) begin : g_ram
    cpc_map_ram u_ram (
      .clk         (clk),
      .test_mode   (test_mode),
      .scan_en     (scan_en),
      .enable      (ram_enable),
      .write       (ram_write),
      .addr        (ram_addr),
      .wdata       (ram_wdata[64*m +: 64]),
      .rdata       (ram_rdata[64*m +: 64])
    );
  end

  // ---------------------------------------------------------------------------
  // Read pipeline
  // ---------------------------------------------------------------------------
  // The owner vectors are zero without a read, so they also serve as valid
  logic [REQUESTERS-1:0] read1_owner;
  logic [SET_W-1:0]      read1_set;
  logic [REQUESTERS-1:0] read2_owner;
  logic                  read2_valid;
  logic [SET_W-1:0]      read2_set;
  logic [SET_DATA_W-1:0] read2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_owner <= '0;
      read2_owner <= '0;
    end else begin
      read1_owner <= grant;
      read2_owner <= read1_owner;
    end
  end

  always_ff @(posedge clk) begin
    read1_set <= grant_set;
    read2_set <= read1_set;
  end

  assign read2_valid = |read2_owner;

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------
  // The macro read in stage 1 misses exactly the writes that are held or
  // queued in stage 2 and the write decided in stage 2. The first are merged
  // into the read data as it is registered, newest first, and the last is
  // selected in stage 3 by a register of its own.
  logic                  hit_incoming;
  logic [QUEUE-1:0]      hit_queue;
  logic                  pick_incoming;
  logic [QUEUE-1:0]      pick_queue;
  logic                  pick_ram;
  logic [SET_DATA_W-1:0] read1_data;
  logic [WAYS-1:0]       forward_incoming_q;

  // The set compares are made in stage 1 against the sets those places will
  // hold in stage 2, and only the valid bits are joined in stage 2. Every
  // requester's set is compared, so the late grant only selects a result.
  logic [QUEUE-1:0][SET_W-1:0] candidate_set;
  logic [SET_W-1:0]            candidate_incoming;
  logic [QUEUE-1:0]            same_set_queue_d;
  logic                        same_set_incoming_d;
  logic [QUEUE-1:0]            same_set_queue_q;
  logic                        same_set_incoming_q;

  always_comb begin
    for (int q = 0; q < QUEUE; q++) begin
      candidate_set[q] = (incoming_valid && queue_tail == 2'(q)) ? incoming_set : queue_set[q];
    end
    candidate_incoming = read2_valid ? read2_set : incoming_set;
  end

  always_comb begin
    same_set_queue_d    = '0;
    same_set_incoming_d = 1'b0;
    for (int r = 0; r < REQUESTERS; r++) begin
      for (int q = 0; q < QUEUE; q++) begin
        same_set_queue_d[q] = same_set_queue_d[q] | (grant[r] && read_set[r] == candidate_set[q]);
      end
      same_set_incoming_d = same_set_incoming_d | (grant[r] && read_set[r] == candidate_incoming);
    end
  end

  always_ff @(posedge clk) begin
    same_set_queue_q    <= same_set_queue_d;
    same_set_incoming_q <= same_set_incoming_d;
  end

  always_comb begin
    hit_incoming = incoming_valid && same_set_incoming_q;
    for (int q = 0; q < QUEUE; q++) begin
      hit_queue[q] = queue_valid[q] && same_set_queue_q[q];
    end
  end

  // Newest first: the held write, then the queue from its tail back
  always_comb begin
    logic [1:0] place;
    pick_incoming = hit_incoming;
    pick_queue    = '0;
    place         = queue_head;
    for (int k = 0; k < QUEUE; k++) begin
      if (hit_queue[place]) begin
        pick_queue        = '0;
        pick_queue[place] = !hit_incoming;
      end
      place = next_place(place);
    end
    pick_ram = !hit_incoming && hit_queue == '0;
  end

  always_comb begin
    read1_data = {SET_DATA_W{pick_ram}} & ram_rdata;
    read1_data = read1_data | ({SET_DATA_W{pick_incoming}} & incoming_data);
    for (int q = 0; q < QUEUE; q++) begin
      read1_data = read1_data | ({SET_DATA_W{pick_queue[q]}} & queue_data[q]);
    end
  end

  // One copy of the held-write select per way keeps its load low
  always_ff @(posedge clk) begin
    read2_data <= read1_data;
    for (int w = 0; w < WAYS; w++) begin
      forward_incoming_q[w] <= update_valid && read2_valid && read2_set == read1_set;
    end
  end

  always_comb begin
    for (int w = 0; w < WAYS; w++) begin
      result_data[ENTRY_W*w +: ENTRY_W] = forward_incoming_q[w] ? incoming_data[ENTRY_W*w +: ENTRY_W]
                                                                : read2_data[ENTRY_W*w +: ENTRY_W];
    end
  end

  assign result_owner = read2_owner;

  // ---------------------------------------------------------------------------
  // Queue update
  // ---------------------------------------------------------------------------
  // A write from stage 3 is first held in its own register, loaded whenever
  // stage 3 holds a read, so the late write decision only sets a valid bit.
  // The next cycle it enters the queue at the tail.

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      incoming_valid <= 1'b0;
    end else begin
      incoming_valid <= update_valid && read2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (read2_valid) begin
      incoming_set  <= read2_set;
      incoming_data <= update_data;
    end
  end

  // In a forced write the head and the tail are the same place. The macro
  // takes the old contents in this cycle and the held write replaces them.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
      queue_head  <= '0;
      queue_tail  <= '0;
    end else begin
      if (write_now) begin
        queue_valid[queue_head] <= 1'b0;
        queue_head              <= next_place(queue_head);
      end
      if (incoming_valid) begin
        queue_valid[queue_tail] <= 1'b1;
        queue_tail              <= next_place(queue_tail);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (incoming_valid) begin
      queue_set[queue_tail]  <= incoming_set;
      queue_data[queue_tail] <= incoming_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(update_valid && !read2_valid))
        else $error("map bank update without a read in stage 3");
    end
  end

endmodule
