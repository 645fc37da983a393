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
  output logic [REQUESTERS-1:0]         read_grant,

  output logic                          result_valid,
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
  // Three places, oldest at 0, and only place 0 is written to the macros.
  // Three map-changing snoops in a row fill it without delaying a later snoop
  // by more than one cycle.
  localparam int QUEUE = 3;

  logic [QUEUE-1:0]                  queue_valid;
  logic [QUEUE-1:0][SET_W-1:0]       queue_set;
  logic [QUEUE-1:0][SET_DATA_W-1:0]  queue_data;

  logic                              push;
  logic [QUEUE-1:0]                  shifted_valid;
  logic [QUEUE-1:0][SET_W-1:0]       shifted_set;
  logic [QUEUE-1:0][SET_DATA_W-1:0]  shifted_data;
  logic [QUEUE-1:0]                  push_here;
  logic                        incoming_valid;
  logic [SET_W-1:0]            incoming_set;
  logic [SET_DATA_W-1:0]       incoming_data;
  logic                        write_now;
  logic                        read_now;
  logic [REQUESTERS-1:0]       grant;

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------
  // A full queue with a write waiting to enter forces its oldest write ahead
  // of every read, so the queue never overflows. Otherwise requester 0 (snoop lookup) reads first, then a
  // queued write drains, then the other requesters in index order.
  always_comb begin
    grant     = '0;
    write_now = 1'b0;
    if (init_active) begin
      write_now = 1'b0;
    end else if (queue_valid[QUEUE-1] && incoming_valid) begin
      write_now = 1'b1;
    end else if (read_valid[0]) begin
      grant[0] = 1'b1;
    end else if (queue_valid[0]) begin
      write_now = 1'b1;
    end else begin
      for (int r = REQUESTERS - 1; r >= 1; r--) begin
        if (read_valid[r]) begin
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
  assign ram_addr   = init_active ? init_set : (write_now ? queue_set[0] : grant_set);
  assign ram_wdata  = init_active ? '0 : queue_data[0];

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
  logic                  read1_valid;
  logic [REQUESTERS-1:0] read1_owner;
  logic [SET_W-1:0]      read1_set;
  logic                  read2_valid;
  logic [REQUESTERS-1:0] read2_owner;
  logic [SET_W-1:0]      read2_set;
  logic [SET_DATA_W-1:0] read2_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read1_valid <= 1'b0;
      read2_valid <= 1'b0;
    end else begin
      read1_valid <= read_now;
      read2_valid <= read1_valid;
    end
  end

  always_ff @(posedge clk) begin
    read1_owner <= grant;
    read1_set   <= grant_set;
    read2_owner <= read1_owner;
    read2_set   <= read1_set;
    read2_data  <= ram_rdata;
  end

  // ---------------------------------------------------------------------------
  // Forwarding
  // ---------------------------------------------------------------------------
  // The macro read in stage 1 misses exactly the held write, the queued writes
  // and the write done in stage 2. Their set compares are made in stage 2,
  // against the places those writes will hold in stage 3, and registered, so
  // stage 3 only selects data.
  logic                  last_valid;
  logic [SET_DATA_W-1:0] last_data;
  logic                  hit_incoming_q;
  logic [QUEUE-1:0]      hit_queue_q;
  logic                  hit_last_q;
  logic [QUEUE-1:0]      hit_queue_d;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      last_valid <= 1'b0;
    end else begin
      last_valid <= write_now;
    end
  end

  always_ff @(posedge clk) begin
    last_data <= queue_data[0];
  end

  always_comb begin
    for (int q = 0; q < QUEUE; q++) begin
      hit_queue_d[q] = push_here[q] ? incoming_set == read1_set : shifted_set[q] == read1_set;
    end
  end

  always_ff @(posedge clk) begin
    hit_incoming_q <= read2_set == read1_set;
    hit_queue_q    <= hit_queue_d;
    hit_last_q     <= queue_set[0] == read1_set;
  end

  always_comb begin
    result_data = read2_data;
    if (last_valid && hit_last_q) begin
      result_data = last_data;
    end
    for (int q = 0; q < QUEUE; q++) begin
      if (queue_valid[q] && hit_queue_q[q]) begin
        result_data = queue_data[q];
      end
    end
    if (incoming_valid && hit_incoming_q) begin
      result_data = incoming_data;
    end
  end

  assign result_valid = read2_valid;
  assign result_owner = read2_owner;

  // ---------------------------------------------------------------------------
  // Queue update
  // ---------------------------------------------------------------------------
  // A write from stage 3 is first held in its own register, loaded whenever
  // stage 3 holds a read, so the late write decision only sets a valid bit.
  // The next cycle it enters the first free place after the write done then.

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

  assign push = incoming_valid;

  always_comb begin
    for (int q = 0; q < QUEUE; q++) begin
      if (write_now) begin
        shifted_valid[q] = q < QUEUE - 1 ? queue_valid[(q + 1) % QUEUE] : 1'b0;
        shifted_set[q]   = queue_set[(q + 1) % QUEUE];
        shifted_data[q]  = queue_data[(q + 1) % QUEUE];
      end else begin
        shifted_valid[q] = queue_valid[q];
        shifted_set[q]   = queue_set[q];
        shifted_data[q]  = queue_data[q];
      end
    end
    for (int q = 0; q < QUEUE; q++) begin
      push_here[q] = push && !shifted_valid[q] && (q == 0 || shifted_valid[(q + QUEUE - 1) % QUEUE]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      queue_valid <= shifted_valid | push_here;
    end
  end

  always_ff @(posedge clk) begin
    for (int q = 0; q < QUEUE; q++) begin
      if (push_here[q]) begin
        queue_set[q]  <= incoming_set;
        queue_data[q] <= incoming_data;
      end else begin
        queue_set[q]  <= shifted_set[q];
        queue_data[q] <= shifted_data[q];
      end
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
