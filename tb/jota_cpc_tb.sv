// =============================================================================
// jota_cpc_tb.sv
// Self-checking top-level testbench of the converter
// =============================================================================

`timescale 1ns/1ps

`include "cpc_ref_model.sv"
`include "cpc_tb_pkg.sv"

module jota_cpc_tb;

  import cpc_ref_pkg::*;
  import cpc_tb_pkg::*;

  // The bench keeps its own table depth, because it may not read the design's
  // parameter. Unless a test sets its own latency, the home answers a request
  // HOST_ROUND_TRIP cycles after it is on the pins.
  //
  // The workload's home answers LINE_TRIP_AT_PINS cycles after the request,
  // so a line's last answer reaches the table exactly TABLE_DEPTH cycles after
  // its first request left it (a port register each way, and the second
  // sector one cycle behind the first on the data channel). One cycle longer,
  // the rate lies between OVER_DEPTH_LOW and OVER_DEPTH_HIGH sectors per
  // kcycle at a depth of 32, as the specification derives it.
  localparam int TABLE_DEPTH = 32;
  localparam int HOST_ROUND_TRIP = TABLE_DEPTH - 2;
  localparam int LINE_TRIP_AT_PINS = TABLE_DEPTH - 3;
  localparam int OVER_DEPTH_LOW = 914;
  localparam int OVER_DEPTH_HIGH = 970;

  // ---------------------------------------------------------------------------
  // Design ports
  // ---------------------------------------------------------------------------

  logic         core_clk;
  logic         core_rst_n;
  logic         fabric_clk;
  logic         fabric_rst_n;
  logic         test_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  logic [1:0]   host_req_valid;
  logic [1:0]   host_req_ready;
  logic [3:0]   host_req_op;
  logic [15:0]  host_req_id;
  logic [67:0]  host_req_addr;
  logic         host_rsp_valid;
  logic         host_rsp_ready;
  logic [1:0]   host_rsp_op;
  logic [7:0]   host_rsp_id;
  logic         host_rxd_valid;
  logic         host_rxd_ready;
  logic [1:0]   host_rxd_op;
  logic [7:0]   host_rxd_id;
  logic [511:0] host_rxd_data;
  logic         host_txd_valid;
  logic         host_txd_ready;
  logic [1:0]   host_txd_op;
  logic [7:0]   host_txd_id;
  logic [33:0]  host_txd_addr;
  logic [511:0] host_txd_data;
  logic         host_snp_valid;
  logic         host_snp_ready;
  logic [1:0]   host_snp_op;
  logic [7:0]   host_snp_id;
  logic [33:0]  host_snp_addr;
  logic         host_srsp_valid;
  logic         host_srsp_ready;
  logic [1:0]   host_srsp_op;
  logic [7:0]   host_srsp_id;

  logic         l2_cpc_up;
  logic         l2_peer_up;
  logic         l2_cmd_valid;
  logic [2:0]   l2_cmd_op;
  logic [7:0]   l2_cmd_tag;
  logic [33:0]  l2_cmd_addr;
  logic [4:0]   l2_cmd_scope;
  logic         l2_cmd_credit;
  logic         l2_wd_valid;
  logic [511:0] l2_wd_data;
  logic [63:0]  l2_wd_be;
  logic         l2_wd_credit;
  logic         l2_rcl_valid;
  logic [2:0]   l2_rcl_id;
  logic [32:0]  l2_rcl_addr;
  logic         l2_rcl_credit;
  logic         l2_rcd_valid;
  logic [1:0]   l2_rcd_op;
  logic [2:0]   l2_rcd_id;
  logic         l2_rcd_sector;
  logic [511:0] l2_rcd_data;
  logic [63:0]  l2_rcd_be;
  logic         l2_rcd_credit;
  logic         l2_fill_valid;
  logic [7:0]   l2_fill_tag;
  logic         l2_fill_sector;
  logic [511:0] l2_fill_data;
  logic         l2_fill_credit;
  logic         l2_cpl_valid;
  logic [1:0]   l2_cpl_op;
  logic [7:0]   l2_cpl_tag;
  logic         l2_cpl_error;
  logic         l2_cpl_credit;

  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic [31:0]  ahb_hrdata;
  logic         ahb_irq;

  jota_cpc dut (
    .core_clk        (core_clk),
    .core_rst_n      (core_rst_n),
    .fabric_clk      (fabric_clk),
    .fabric_rst_n    (fabric_rst_n),
    .test_mode       (test_mode),
    .scan_en         (scan_en),
    .scan_in         (scan_in),
    .scan_out        (scan_out),
    .host_req_valid  (host_req_valid),
    .host_req_ready  (host_req_ready),
    .host_req_op     (host_req_op),
    .host_req_id     (host_req_id),
    .host_req_addr   (host_req_addr),
    .host_rsp_valid  (host_rsp_valid),
    .host_rsp_ready  (host_rsp_ready),
    .host_rsp_op     (host_rsp_op),
    .host_rsp_id     (host_rsp_id),
    .host_rxd_valid  (host_rxd_valid),
    .host_rxd_ready  (host_rxd_ready),
    .host_rxd_op     (host_rxd_op),
    .host_rxd_id     (host_rxd_id),
    .host_rxd_data   (host_rxd_data),
    .host_txd_valid  (host_txd_valid),
    .host_txd_ready  (host_txd_ready),
    .host_txd_op     (host_txd_op),
    .host_txd_id     (host_txd_id),
    .host_txd_addr   (host_txd_addr),
    .host_txd_data   (host_txd_data),
    .host_snp_valid  (host_snp_valid),
    .host_snp_ready  (host_snp_ready),
    .host_snp_op     (host_snp_op),
    .host_snp_id     (host_snp_id),
    .host_snp_addr   (host_snp_addr),
    .host_srsp_valid (host_srsp_valid),
    .host_srsp_ready (host_srsp_ready),
    .host_srsp_op    (host_srsp_op),
    .host_srsp_id    (host_srsp_id),
    .l2_cpc_up       (l2_cpc_up),
    .l2_peer_up      (l2_peer_up),
    .l2_cmd_valid    (l2_cmd_valid),
    .l2_cmd_op       (l2_cmd_op),
    .l2_cmd_tag      (l2_cmd_tag),
    .l2_cmd_addr     (l2_cmd_addr),
    .l2_cmd_scope    (l2_cmd_scope),
    .l2_cmd_credit   (l2_cmd_credit),
    .l2_wd_valid     (l2_wd_valid),
    .l2_wd_data      (l2_wd_data),
    .l2_wd_be        (l2_wd_be),
    .l2_wd_credit    (l2_wd_credit),
    .l2_rcl_valid    (l2_rcl_valid),
    .l2_rcl_id       (l2_rcl_id),
    .l2_rcl_addr     (l2_rcl_addr),
    .l2_rcl_credit   (l2_rcl_credit),
    .l2_rcd_valid    (l2_rcd_valid),
    .l2_rcd_op       (l2_rcd_op),
    .l2_rcd_id       (l2_rcd_id),
    .l2_rcd_sector   (l2_rcd_sector),
    .l2_rcd_data     (l2_rcd_data),
    .l2_rcd_be       (l2_rcd_be),
    .l2_rcd_credit   (l2_rcd_credit),
    .l2_fill_valid   (l2_fill_valid),
    .l2_fill_tag     (l2_fill_tag),
    .l2_fill_sector  (l2_fill_sector),
    .l2_fill_data    (l2_fill_data),
    .l2_fill_credit  (l2_fill_credit),
    .l2_cpl_valid    (l2_cpl_valid),
    .l2_cpl_op       (l2_cpl_op),
    .l2_cpl_tag      (l2_cpl_tag),
    .l2_cpl_error    (l2_cpl_error),
    .l2_cpl_credit   (l2_cpl_credit),
    .ahb_hsel        (ahb_hsel),
    .ahb_haddr       (ahb_haddr),
    .ahb_htrans      (ahb_htrans),
    .ahb_hwrite      (ahb_hwrite),
    .ahb_hsize       (ahb_hsize),
    .ahb_hwdata      (ahb_hwdata),
    .ahb_hready      (ahb_hready),
    .ahb_hreadyout   (ahb_hreadyout),
    .ahb_hresp       (ahb_hresp),
    .ahb_hrdata      (ahb_hrdata),
    .ahb_irq         (ahb_irq)
  );

  // ---------------------------------------------------------------------------
  // Clocks and run control
  // ---------------------------------------------------------------------------

  real          core_period_ns = 1.12;
  real          fabric_period_ns = 2.5;
  longint       cycle = 0;
  longint       cycle_limit = 60000;
  string        test_name = "";
  bit           core_in_reset;
  longint       core_reset_fall;
  longint       core_reset_rise;
  bit           core_ready_seen;
  longint       l2_recall_seen[line_t];
  bit           keep_going = 0;
  bit           trace = 0;
  bit           finishing = 0;
  cpc_ref_model ref_model;

  initial begin
    core_clk = 0;
    fabric_clk = 0;
    if ($value$plusargs("period_ns=%f", core_period_ns)) begin
      if (core_period_ns <= 0.0) begin
        core_period_ns = 1.12;
      end
    end
    keep_going = $test$plusargs("keep_going");
    trace = $test$plusargs("trace");
    void'($value$plusargs("cycle_limit=%d", cycle_limit));
  end

  always begin
    #(core_period_ns / 2.0);
    core_clk = ~core_clk;
  end

  // The fabric clock starts a third of its period late, so the two clocks do
  // not start with aligned edges.
  initial begin
    #(fabric_period_ns / 3.0);
    forever begin
      #(fabric_period_ns / 2.0);
      fabric_clk = ~fabric_clk;
    end
  end

  // Agents and checks run in one process at each core edge, in a fixed order,
  // so that no bench state depends on the scheduler.
  `include "cpc_tb_host.svh"
  `include "cpc_tb_l2.svh"
  `include "cpc_tb_ahb.svh"
  `include "cpc_tb_regs.svh"
  `include "cpc_tb_checks.svh"

  always @(posedge core_clk) begin
    cycle = cycle + 1;
    ref_model.now = cycle;
    port_rules_step();
    host_step();
    l2_step();
    watchdog_step();
  end

  `include "cpc_tb_tests.svh"
  `include "cpc_tb_review.svh"

  // ---------------------------------------------------------------------------
  // Test selection
  // ---------------------------------------------------------------------------

  // Traffic still in flight at the end of a run is let drain first, so that
  // STATUS is read at idle.
  task automatic finish_run();
    if (ref_model.failures == 0 && !core_in_reset) begin
      wait_idle(3000, "end of run");
      expect_idle_status("end of run");
    end
    finishing = 1;
    host_snoop_judge();
    ref_model.final_check();
    if (ref_model.failures == 0) begin
      $display("checks %0d, cycles %0d", ref_model.checks, cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  initial begin
    ref_model = new();
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    ref_model.test_name = test_name;
    host_reset_agent();
    l2_reset_agent();
    ahb_reset_agent();
    regs_reset_agent();
    run_test(test_name);
    finish_run();
  end

endmodule
