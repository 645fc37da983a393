// =============================================================================
// cpc_map.sv
// Four-bank dirty-line map with requester routing
// =============================================================================

module cpc_map
  import cpc_pkg::*;
#(
  parameter int REQUESTERS   = 7,
  parameter int BANK_WALKERS = BANKS
) (
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                scan_en,

  output logic                                ready,

  input  logic [REQUESTERS-1:0]               read_valid,
  input  logic [REQUESTERS-1:0][LINE_ADDR_W-1:0] read_line,
  input  logic [REQUESTERS-1:0]               read_yield,
  output logic [REQUESTERS-1:0]               read_grant,

  output logic [REQUESTERS-1:0]               result_valid,
  output logic [REQUESTERS-1:0][SET_DATA_W-1:0] result_data,

  input  logic [REQUESTERS-1:0]               update_valid,
  input  logic [REQUESTERS-1:0][SET_DATA_W-1:0] update_data
);

  logic [BANKS-1:0]                              bank_ready;
  logic [BANKS-1:0][REQUESTERS-1:0]              bank_read_valid;
  logic [BANKS-1:0][REQUESTERS-1:0][SET_W-1:0]   bank_read_set;
  logic [BANKS-1:0][REQUESTERS-1:0]              bank_grant;
  logic [BANKS-1:0][REQUESTERS-1:0]              bank_result_owner;
  logic [BANKS-1:0][SET_DATA_W-1:0]              bank_result_data;
  logic [BANKS-1:0]                              bank_update_valid;
  logic [BANKS-1:0][SET_DATA_W-1:0]              bank_update_data;

  assign ready = &bank_ready;

  // The last BANK_WALKERS requesters are the scope walker's bank walkers, and
  // each reads only its own bank. Their routes to other banks are left out,
  // so no false path runs from one bank through a walker into another.
  function automatic logic routed(input int r, input int b);
    return r < REQUESTERS - BANK_WALKERS || r - (REQUESTERS - BANK_WALKERS) == b;
  endfunction

  // ---------------------------------------------------------------------------
  // Read routing
  // ---------------------------------------------------------------------------
  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        bank_read_valid[b][r] = routed(r, b) && read_valid[r] && (line_bank(read_line[r]) == BANK_W'(b));
        bank_read_set[b][r]   = line_set(read_line[r]);
      end
    end
  end

  always_comb begin
    read_grant = '0;
    for (int b = 0; b < BANKS; b++) begin
      read_grant = read_grant | bank_grant[b];
    end
  end

  // ---------------------------------------------------------------------------
  // Results and updates
  // ---------------------------------------------------------------------------
  // A bank's owner vector is zero without a read in stage 3, so it selects
  // results and updates alone. The late update_valid reaches only the banks'
  // incoming valid bits and never a data select.
  always_comb begin
    result_valid = '0;
    result_data  = '0;
    for (int b = 0; b < BANKS; b++) begin
      for (int r = 0; r < REQUESTERS; r++) begin
        if (routed(r, b)) begin
          result_valid[r] = result_valid[r] | bank_result_owner[b][r];
          result_data[r]  = result_data[r] | ({SET_DATA_W{bank_result_owner[b][r]}} & bank_result_data[b]);
        end
      end
    end
  end

  always_comb begin
    for (int b = 0; b < BANKS; b++) begin
      bank_update_valid[b] = 1'b0;
      bank_update_data[b]  = '0;
      for (int r = 0; r < REQUESTERS; r++) begin
        if (routed(r, b)) begin
          bank_update_valid[b] = bank_update_valid[b] | (bank_result_owner[b][r] && update_valid[r]);
          bank_update_data[b]  = bank_update_data[b] | ({SET_DATA_W{bank_result_owner[b][r]}} & update_data[r]);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------
  for (genvar b = 0; b < BANKS; b++) begin : g_bank
    cpc_map_bank #(
      .REQUESTERS (REQUESTERS)
    ) u_bank (
      .clk          (clk),
      .rst_n        (rst_n),
      .test_mode    (test_mode),
      .scan_en      (scan_en),
      .ready        (bank_ready[b]),
      .read_valid   (bank_read_valid[b]),
      .read_set     (bank_read_set[b]),
      .read_yield   (read_yield),
      .read_grant   (bank_grant[b]),
      .result_owner (bank_result_owner[b]),
      .result_data  (bank_result_data[b]),
      .update_valid (bank_update_valid[b]),
      .update_data  (bank_update_data[b])
    );
  end

endmodule
