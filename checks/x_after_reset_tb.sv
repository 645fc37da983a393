// =============================================================================
// x_after_reset_tb.sv
// Control outputs known through and after reset
// =============================================================================

`timescale 1ns/1ps

module x_after_reset_tb;

    localparam real CORE_PERIOD_NS   = 1.12;
    localparam real FABRIC_PERIOD_NS = 2.5;
    localparam int  RESET_CYCLES     = 32;
    localparam int  CHECK_FROM_CYCLE = 24;
    localparam int  RUN_CYCLES       = 1000;

    // -------------------------------------------------------------------------
    // Clocks and resets
    // -------------------------------------------------------------------------
    logic core_clk     = 1'b0;
    logic fabric_clk   = 1'b0;
    logic core_rst_n   = 1'b0;
    logic fabric_rst_n = 1'b0;

    always #(CORE_PERIOD_NS / 2.0) core_clk = ~core_clk;
    always #(FABRIC_PERIOD_NS / 2.0) fabric_clk = ~fabric_clk;

    // -------------------------------------------------------------------------
    // Ports, inputs held low
    // -------------------------------------------------------------------------
    logic           test_mode       = '0;
    logic           scan_en         = '0;
    logic [15:0]    scan_in         = '0;
    wire  [15:0]    scan_out;

    wire  [1:0]     host_req_valid;
    logic [1:0]     host_req_ready  = '0;
    wire  [3:0]     host_req_op;
    wire  [15:0]    host_req_id;
    wire  [67:0]    host_req_addr;
    logic           host_rsp_valid  = '0;
    wire            host_rsp_ready;
    logic [1:0]     host_rsp_op     = '0;
    logic [7:0]     host_rsp_id     = '0;
    logic           host_rxd_valid  = '0;
    wire            host_rxd_ready;
    logic [1:0]     host_rxd_op     = '0;
    logic [7:0]     host_rxd_id     = '0;
    logic [511:0]   host_rxd_data   = '0;
    wire            host_txd_valid;
    logic           host_txd_ready  = '0;
    wire  [1:0]     host_txd_op;
    wire  [7:0]     host_txd_id;
    wire  [33:0]    host_txd_addr;
    wire  [511:0]   host_txd_data;
    logic           host_snp_valid  = '0;
    wire            host_snp_ready;
    logic [1:0]     host_snp_op     = '0;
    logic [7:0]     host_snp_id     = '0;
    logic [33:0]    host_snp_addr   = '0;
    wire            host_srsp_valid;
    logic           host_srsp_ready = '0;
    wire  [1:0]     host_srsp_op;
    wire  [7:0]     host_srsp_id;

    wire            l2_cpc_up;
    logic           l2_peer_up      = '0;
    logic           l2_cmd_valid    = '0;
    logic [2:0]     l2_cmd_op       = '0;
    logic [7:0]     l2_cmd_tag      = '0;
    logic [33:0]    l2_cmd_addr     = '0;
    logic [4:0]     l2_cmd_scope    = '0;
    wire            l2_cmd_credit;
    logic           l2_wd_valid     = '0;
    logic [511:0]   l2_wd_data      = '0;
    logic [63:0]    l2_wd_be        = '0;
    wire            l2_wd_credit;
    wire            l2_rcl_valid;
    wire  [2:0]     l2_rcl_id;
    wire  [32:0]    l2_rcl_addr;
    logic           l2_rcl_credit   = '0;
    logic           l2_rcd_valid    = '0;
    logic [1:0]     l2_rcd_op       = '0;
    logic [2:0]     l2_rcd_id       = '0;
    logic           l2_rcd_sector   = '0;
    logic [511:0]   l2_rcd_data     = '0;
    logic [63:0]    l2_rcd_be       = '0;
    wire            l2_rcd_credit;
    wire            l2_fill_valid;
    wire  [7:0]     l2_fill_tag;
    wire            l2_fill_sector;
    wire  [511:0]   l2_fill_data;
    logic           l2_fill_credit  = '0;
    wire            l2_cpl_valid;
    wire  [1:0]     l2_cpl_op;
    wire  [7:0]     l2_cpl_tag;
    wire            l2_cpl_error;
    logic           l2_cpl_credit   = '0;

    logic           ahb_hsel        = '0;
    logic [11:0]    ahb_haddr       = '0;
    logic [1:0]     ahb_htrans      = '0;
    logic           ahb_hwrite      = '0;
    logic [2:0]     ahb_hsize       = '0;
    logic [31:0]    ahb_hwdata      = '0;
    logic           ahb_hready      = '0;
    wire            ahb_hreadyout;
    wire            ahb_hresp;
    wire  [31:0]    ahb_hrdata;
    wire            ahb_irq;

    jota_cpc dut (.*);

    // -------------------------------------------------------------------------
    // Control outputs
    // -------------------------------------------------------------------------
    localparam int CONTROLS = 18;

    wire [CONTROLS-1:0] control = {
        host_req_valid, host_rsp_ready, host_rxd_ready, host_txd_valid,
        host_snp_ready, host_srsp_valid,
        l2_cpc_up, l2_cmd_credit, l2_wd_credit, l2_rcl_valid, l2_rcd_credit,
        l2_fill_valid, l2_cpl_valid,
        ahb_hreadyout, ahb_hresp, ahb_irq,
        |scan_out === 1'bx || |scan_out === 1'bz ? 1'bx : 1'b0
    };

    string control_name [CONTROLS] = '{
        "host_req_valid[1]", "host_req_valid[0]", "host_rsp_ready", "host_rxd_ready",
        "host_txd_valid", "host_snp_ready", "host_srsp_valid",
        "l2_cpc_up", "l2_cmd_credit", "l2_wd_credit", "l2_rcl_valid", "l2_rcd_credit",
        "l2_fill_valid", "l2_cpl_valid",
        "ahb_hreadyout", "ahb_hresp", "ahb_irq",
        "scan_out"
    };

    // -------------------------------------------------------------------------
    // Checking
    // -------------------------------------------------------------------------
    // Every output is sampled at the falling edge of both clocks, so a fabric
    // output is also seen between core edges.
    bit                checking = 1'b0;
    int unsigned       samples  = 0;
    int unsigned       unknown [CONTROLS];
    realtime           first_unknown [CONTROLS];

    task automatic sample;
        if (!checking) return;
        samples++;
        for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
            if ($isunknown(control[CONTROLS - 1 - bit_index])) begin
                if (unknown[bit_index] == 0) first_unknown[bit_index] = $realtime;
                unknown[bit_index]++;
            end
        end
    endtask

    always @(negedge core_clk) sample();
    always @(negedge fabric_clk) sample();

    // The window must reach past map initialization, when the ports open
    realtime link_open = 0.0;

    always @(posedge l2_cpc_up) begin
        if (core_rst_n && link_open == 0.0) link_open = $realtime;
    end

    // -------------------------------------------------------------------------
    // Sequence
    // -------------------------------------------------------------------------
    int unsigned failures = 0;

    initial begin
        repeat (CHECK_FROM_CYCLE) @(negedge core_clk);
        checking = 1'b1;
        repeat (RESET_CYCLES - CHECK_FROM_CYCLE) @(negedge core_clk);
        core_rst_n   = 1'b1;
        fabric_rst_n = 1'b1;
        repeat (RUN_CYCLES) @(negedge core_clk);
        checking = 1'b0;

        for (int bit_index = 0; bit_index < CONTROLS; bit_index++) begin
            if (unknown[bit_index] != 0) begin
                $display("x after reset: %s unknown in %0d of %0d samples, first at %.2f ns",
                         control_name[bit_index], unknown[bit_index], samples, first_unknown[bit_index]);
                failures++;
            end
        end
        if (samples < RUN_CYCLES)
            $error("X AFTER RESET FAIL: only %0d samples", samples);
        else if (link_open == 0.0)
            $error("X AFTER RESET FAIL: l2_cpc_up never rose, so the ports never opened");
        else if (failures != 0)
            $error("X AFTER RESET FAIL: %0d of %0d control outputs unknown", failures, CONTROLS);
        else
            $display("X AFTER RESET PASS: %0d control outputs known in %0d samples, ports open at %.2f ns",
                     CONTROLS, samples, link_open);
        $finish;
    end

endmodule
