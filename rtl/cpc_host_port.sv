// =============================================================================
// cpc_host_port.sv
// Host link port registers and skid buffers
// =============================================================================

module cpc_host_port (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic         port_enable,

    // Link pins
    output logic [1:0]   host_req_valid,
    input  logic [1:0]   host_req_ready,
    output logic [3:0]   host_req_op,
    output logic [15:0]  host_req_id,
    output logic [67:0]  host_req_addr,

    input  logic         host_rsp_valid,
    output logic         host_rsp_ready,
    input  logic [1:0]   host_rsp_op,
    input  logic [7:0]   host_rsp_id,

    input  logic         host_rxd_valid,
    output logic         host_rxd_ready,
    input  logic [1:0]   host_rxd_op,
    input  logic [7:0]   host_rxd_id,
    input  logic [511:0] host_rxd_data,

    output logic         host_txd_valid,
    input  logic         host_txd_ready,
    output logic [1:0]   host_txd_op,
    output logic [7:0]   host_txd_id,
    output logic [33:0]  host_txd_addr,
    output logic [511:0] host_txd_data,

    input  logic         host_snp_valid,
    output logic         host_snp_ready,
    input  logic [1:0]   host_snp_op,
    input  logic [7:0]   host_snp_id,
    input  logic [33:0]  host_snp_addr,

    output logic         host_srsp_valid,
    input  logic         host_srsp_ready,
    output logic [1:0]   host_srsp_op,
    output logic [7:0]   host_srsp_id,

    // Core side
    input  logic [1:0]   req_valid,
    output logic [1:0]   req_ready,
    input  logic [3:0]   req_op,
    input  logic [15:0]  req_id,
    input  logic [67:0]  req_addr,

    output logic         rsp_valid,
    input  logic         rsp_ready,
    output logic [1:0]   rsp_op,
    output logic [7:0]   rsp_id,

    output logic         rxd_valid,
    input  logic         rxd_ready,
    output logic [1:0]   rxd_op,
    output logic [7:0]   rxd_id,
    output logic [511:0] rxd_data,

    input  logic         txd_valid,
    output logic         txd_ready,
    input  logic [1:0]   txd_op,
    input  logic [7:0]   txd_id,
    input  logic [33:0]  txd_addr,
    input  logic [511:0] txd_data,
    output logic         txd_sent,
    output logic [1:0]   txd_sent_op,

    output logic         snp_valid,
    input  logic         snp_ready,
    output logic [1:0]   snp_op,
    output logic [7:0]   snp_id,
    output logic [33:0]  snp_addr,

    input  logic         srsp_valid,
    output logic         srsp_ready,
    input  logic [1:0]   srsp_op,
    input  logic [7:0]   srsp_id,
    output logic         srsp_sent,
    output logic [1:0]   srsp_sent_op
);

    logic test_enable;

    assign test_enable = test_mode | scan_en;

    // -------------------------------------------------------------------------
    // Request, two header slots
    // -------------------------------------------------------------------------
    for (genvar slot = 0; slot < 2; slot++) begin : g_req
        logic        out_valid;
        logic [43:0] out_payload;
        logic        skid_valid;
        logic [43:0] skid_payload;
        logic [43:0] core_payload;
        logic        push;
        logic        out_load;

        assign core_payload = {req_op[2*slot +: 2], req_id[8*slot +: 8], req_addr[34*slot +: 34]};
        assign push         = req_valid[slot] & !skid_valid;
        assign out_load     = !out_valid | host_req_ready[slot];

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                out_valid  <= 1'b0;
                skid_valid <= 1'b0;
            end else begin
                out_valid  <= !out_load | skid_valid | push;
                skid_valid <= (skid_valid | push) & !out_load;
            end
        end

        // Payloads load without the late request valid. A register that
        // loads a header it does not keep is left marked empty.
        always_ff @(posedge clk) begin
            if (out_load) begin
                out_payload <= skid_valid ? skid_payload : core_payload;
            end
        end

        always_ff @(posedge clk) begin
            if (!skid_valid && !out_load) begin
                skid_payload <= core_payload;
            end
        end

        assign req_ready[slot]              = !skid_valid;
        assign host_req_valid[slot]         = out_valid;
        assign host_req_op[2*slot +: 2]     = out_payload[43:42];
        assign host_req_id[8*slot +: 8]     = out_payload[41:34];
        assign host_req_addr[34*slot +: 34] = out_payload[33:0];
    end

    // -------------------------------------------------------------------------
    // Response and read data, never back-pressured
    // -------------------------------------------------------------------------
    logic rsp_pin_ready;
    logic rxd_pin_ready;
    logic rsp_capture;
    logic rxd_capture;
    logic rxd_clk;

    assign rsp_capture = host_rsp_valid & rsp_pin_ready;
    assign rxd_capture = host_rxd_valid & rxd_pin_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rsp_pin_ready <= 1'b0;
            rxd_pin_ready <= 1'b0;
            rsp_valid     <= 1'b0;
            rxd_valid     <= 1'b0;
        end else begin
            rsp_pin_ready <= port_enable;
            rxd_pin_ready <= port_enable;
            rsp_valid     <= rsp_capture;
            rxd_valid     <= rxd_capture;
        end
    end

    always_ff @(posedge clk) begin
        if (rsp_capture) begin
            rsp_op <= host_rsp_op;
            rsp_id <= host_rsp_id;
        end
    end

    always_ff @(posedge clk) begin
        if (rxd_capture) begin
            rxd_op <= host_rxd_op;
            rxd_id <= host_rxd_id;
        end
    end

    cpc_clock_gate u_rxd_gate (
        .clk         (clk),
        .enable      (rxd_capture),
        .test_enable (test_enable),
        .gclk        (rxd_clk)
    );

    always_ff @(posedge rxd_clk) begin
        rxd_data <= host_rxd_data;
    end

    assign host_rsp_ready = rsp_pin_ready;
    assign host_rxd_ready = rxd_pin_ready;

    // The core takes every beat in the cycle it is shown, so a beat is never held
    assert property (@(posedge clk) disable iff (!rst_n) rsp_valid |-> rsp_ready);
    assert property (@(posedge clk) disable iff (!rst_n) rxd_valid |-> rxd_ready);

    // -------------------------------------------------------------------------
    // Write data
    // -------------------------------------------------------------------------
    logic         txd_out_valid;
    logic [555:0] txd_out_payload;
    logic         txd_skid_valid;
    logic [555:0] txd_skid_payload;
    logic [555:0] txd_core_payload;
    logic         txd_push;
    logic         txd_out_load;
    logic         txd_out_clk;
    logic         txd_skid_clk;

    assign txd_core_payload = {txd_op, txd_id, txd_addr, txd_data};
    assign txd_push         = txd_valid & !txd_skid_valid;
    assign txd_out_load     = !txd_out_valid | host_txd_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            txd_out_valid  <= 1'b0;
            txd_skid_valid <= 1'b0;
        end else begin
            txd_out_valid  <= !txd_out_load | txd_skid_valid | txd_push;
            txd_skid_valid <= (txd_skid_valid | txd_push) & !txd_out_load;
        end
    end

    cpc_clock_gate u_txd_out_gate (
        .clk         (clk),
        .enable      (txd_out_load & (txd_skid_valid | txd_push)),
        .test_enable (test_enable),
        .gclk        (txd_out_clk)
    );

    always_ff @(posedge txd_out_clk) begin
        txd_out_payload <= txd_skid_valid ? txd_skid_payload : txd_core_payload;
    end

    cpc_clock_gate u_txd_skid_gate (
        .clk         (clk),
        .enable      (txd_push & !txd_out_load),
        .test_enable (test_enable),
        .gclk        (txd_skid_clk)
    );

    always_ff @(posedge txd_skid_clk) begin
        txd_skid_payload <= txd_core_payload;
    end

    assign txd_ready      = !txd_skid_valid;
    assign host_txd_valid = txd_out_valid;
    assign host_txd_op    = txd_out_payload[555:554];
    assign host_txd_id    = txd_out_payload[553:546];
    assign host_txd_addr  = txd_out_payload[545:512];
    assign host_txd_data  = txd_out_payload[511:0];

    // Data may wait here after the core has handed it over, so each transfer
    // on the pins is reported, one cycle later
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            txd_sent <= 1'b0;
        end else begin
            txd_sent <= txd_out_valid & host_txd_ready;
        end
    end

    always_ff @(posedge clk) begin
        txd_sent_op <= host_txd_op;
    end

    // -------------------------------------------------------------------------
    // Snoop
    // -------------------------------------------------------------------------
    logic        snp_pin_ready;
    logic        snp_skid_valid;
    logic [43:0] snp_skid_payload;
    logic [43:0] snp_pin_payload;
    logic [43:0] snp_payload;
    logic        snp_push;
    logic        snp_load;
    logic        snp_skid_valid_next;

    assign snp_pin_payload     = {host_snp_op, host_snp_id, host_snp_addr};
    assign snp_push            = host_snp_valid & snp_pin_ready;
    assign snp_load            = !snp_valid | snp_ready;
    assign snp_skid_valid_next = (snp_skid_valid | snp_push) & !snp_load;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            snp_pin_ready  <= 1'b0;
            snp_skid_valid <= 1'b0;
            snp_valid      <= 1'b0;
        end else begin
            snp_pin_ready  <= port_enable & !snp_skid_valid_next;
            snp_skid_valid <= snp_skid_valid_next;
            snp_valid      <= !snp_load | snp_skid_valid | snp_push;
        end
    end

    always_ff @(posedge clk) begin
        if (snp_load) begin
            snp_payload <= snp_skid_valid ? snp_skid_payload : snp_pin_payload;
        end
    end

    always_ff @(posedge clk) begin
        if (!snp_skid_valid) begin
            snp_skid_payload <= snp_pin_payload;
        end
    end

    assign host_snp_ready = snp_pin_ready;
    assign snp_op         = snp_payload[43:42];
    assign snp_id         = snp_payload[41:34];
    assign snp_addr       = snp_payload[33:0];

    // -------------------------------------------------------------------------
    // Snoop response
    // -------------------------------------------------------------------------
    logic       srsp_out_valid;
    logic [9:0] srsp_out_payload;
    logic       srsp_skid_valid;
    logic [9:0] srsp_skid_payload;
    logic [9:0] srsp_core_payload;
    logic       srsp_push;
    logic       srsp_out_load;

    assign srsp_core_payload = {srsp_op, srsp_id};
    assign srsp_push         = srsp_valid & !srsp_skid_valid;
    assign srsp_out_load     = !srsp_out_valid | host_srsp_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            srsp_out_valid  <= 1'b0;
            srsp_skid_valid <= 1'b0;
        end else begin
            srsp_out_valid  <= !srsp_out_load | srsp_skid_valid | srsp_push;
            srsp_skid_valid <= (srsp_skid_valid | srsp_push) & !srsp_out_load;
        end
    end

    always_ff @(posedge clk) begin
        if (srsp_out_load) begin
            srsp_out_payload <= srsp_skid_valid ? srsp_skid_payload : srsp_core_payload;
        end
    end

    always_ff @(posedge clk) begin
        if (!srsp_skid_valid && !srsp_out_load) begin
            srsp_skid_payload <= srsp_core_payload;
        end
    end

    assign srsp_ready      = !srsp_skid_valid;
    assign host_srsp_valid = srsp_out_valid;
    assign host_srsp_op    = srsp_out_payload[9:8];
    assign host_srsp_id    = srsp_out_payload[7:0];

    // A response may still wait here after the core has handed it over, so
    // the core is told of each transfer on the pins, one cycle later
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            srsp_sent <= 1'b0;
        end else begin
            srsp_sent <= srsp_out_valid & host_srsp_ready;
        end
    end

    always_ff @(posedge clk) begin
        srsp_sent_op <= host_srsp_op;
    end

endmodule
