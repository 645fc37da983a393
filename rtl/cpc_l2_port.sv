// =============================================================================
// cpc_l2_port.sv
// L2 port registers, receive buffers and credits
// =============================================================================

module cpc_l2_port #(
    parameter int CMD_DEPTH = 8,
    parameter int WD_DEPTH  = 8,
    parameter int RCD_DEPTH = 8
) (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,
    input  logic         port_enable,
    input  logic         release_done,
    output logic         link_up,
    output logic         link_lost,

    // L2 pins
    output logic         l2_cpc_up,
    input  logic         l2_peer_up,

    input  logic         l2_cmd_valid,
    input  logic [2:0]   l2_cmd_op,
    input  logic [7:0]   l2_cmd_tag,
    input  logic [33:0]  l2_cmd_addr,
    input  logic [4:0]   l2_cmd_scope,
    output logic         l2_cmd_credit,

    input  logic         l2_wd_valid,
    input  logic [511:0] l2_wd_data,
    input  logic [63:0]  l2_wd_be,
    output logic         l2_wd_credit,

    output logic         l2_rcl_valid,
    output logic [2:0]   l2_rcl_id,
    output logic [32:0]  l2_rcl_addr,
    input  logic         l2_rcl_credit,

    input  logic         l2_rcd_valid,
    input  logic [1:0]   l2_rcd_op,
    input  logic [2:0]   l2_rcd_id,
    input  logic         l2_rcd_sector,
    input  logic [511:0] l2_rcd_data,
    input  logic [63:0]  l2_rcd_be,
    output logic         l2_rcd_credit,

    output logic         l2_fill_valid,
    output logic [7:0]   l2_fill_tag,
    output logic         l2_fill_sector,
    output logic [511:0] l2_fill_data,
    input  logic         l2_fill_credit,

    output logic         l2_cpl_valid,
    output logic [1:0]   l2_cpl_op,
    output logic [7:0]   l2_cpl_tag,
    output logic         l2_cpl_error,
    input  logic         l2_cpl_credit,

    // Core side
    output logic         cmd_valid,
    input  logic         cmd_ready,
    output logic [2:0]   cmd_op,
    output logic [7:0]   cmd_tag,
    output logic [33:0]  cmd_addr,
    output logic [4:0]   cmd_scope,

    output logic         wd_valid,
    input  logic         wd_ready,
    output logic [511:0] wd_data,
    output logic [63:0]  wd_be,
    output logic         wd_be_full,

    input  logic         rcl_valid,
    output logic         rcl_ready,
    input  logic [2:0]   rcl_id,
    input  logic [32:0]  rcl_addr,

    output logic         rcd_valid,
    input  logic         rcd_ready,
    output logic [1:0]   rcd_op,
    output logic [2:0]   rcd_id,
    output logic         rcd_sector,
    output logic [511:0] rcd_data,
    output logic [63:0]  rcd_be,
    output logic         rcd_be_full,

    input  logic         fill_valid,
    output logic         fill_ready,
    input  logic [7:0]   fill_tag,
    input  logic         fill_sector,
    input  logic [511:0] fill_data,
    output logic         fill_credit_return,

    input  logic         cpl_valid,
    output logic         cpl_ready,
    input  logic [1:0]   cpl_op,
    input  logic [7:0]   cpl_tag,
    input  logic         cpl_error
);

    localparam int CMD_POINTER = $clog2(CMD_DEPTH);
    localparam int WD_POINTER  = $clog2(WD_DEPTH);
    localparam int RCD_POINTER = $clog2(RCD_DEPTH);

    logic test_enable;

    assign test_enable = test_mode | scan_en;

    // -------------------------------------------------------------------------
    // Link state
    // -------------------------------------------------------------------------
    // link_up equals the registered l2_cpc_up and the registered l2_peer_up.
    // Credit pulses from the L2 are registered alike, so one that arrives with
    // or after the rising l2_peer_up is counted.
    //
    // A loss of the link while the converter is up holds l2_cpc_up low until
    // the core has released every line that the L2 held, because the L2 lost
    // them with its reset and the map must not list them when it returns.
    logic lost_next;
    logic link_up_next;

    assign lost_next    = (link_lost || (link_up && !l2_peer_up)) && !release_done;
    assign link_up_next = port_enable & l2_peer_up & !lost_next;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            l2_cpc_up <= 1'b0;
            link_up   <= 1'b0;
            link_lost <= 1'b0;
        end else begin
            l2_cpc_up <= port_enable & !lost_next;
            link_up   <= link_up_next;
            link_lost <= lost_next;
        end
    end

    // -------------------------------------------------------------------------
    // Command receive buffer
    // -------------------------------------------------------------------------
    logic [49:0]            cmd_entry [CMD_DEPTH];
    logic [CMD_POINTER-1:0] cmd_write_pointer;
    logic [CMD_POINTER-1:0] cmd_read_pointer;
    logic [3:0]             cmd_count;
    logic [3:0]             cmd_count_next;
    logic [3:0]             cmd_owed;
    logic                   cmd_push;
    logic                   cmd_pop;
    logic [49:0]            cmd_head;

    assign cmd_push       = l2_cmd_valid & link_up;
    assign cmd_pop        = cmd_valid & cmd_ready;
    assign cmd_count_next = cmd_count + 4'(cmd_push) - 4'(cmd_pop);

    always_ff @(posedge clk) begin
        if (cmd_push) begin
            cmd_entry[cmd_write_pointer] <= {l2_cmd_op, l2_cmd_tag, l2_cmd_addr, l2_cmd_scope};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !link_up) begin
            cmd_write_pointer <= '0;
            cmd_read_pointer  <= '0;
            cmd_count         <= '0;
            cmd_valid         <= 1'b0;
        end else begin
            if (cmd_push) begin
                cmd_write_pointer <= (32'(cmd_write_pointer) == CMD_DEPTH - 1) ? '0 : cmd_write_pointer + 1'b1;
            end
            if (cmd_pop) begin
                cmd_read_pointer <= (32'(cmd_read_pointer) == CMD_DEPTH - 1) ? '0 : cmd_read_pointer + 1'b1;
            end
            cmd_count <= cmd_count_next;
            cmd_valid <= cmd_count_next != 0;
        end
    end

    // Free entries are owed to the L2 as credits. The buffer is emptied while
    // the link is down, so every entry is owed when it comes up.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cmd_owed      <= '0;
            l2_cmd_credit <= 1'b0;
        end else if (!link_up) begin
            cmd_owed      <= 4'(CMD_DEPTH);
            l2_cmd_credit <= 1'b0;
        end else if (cmd_pop) begin
            cmd_owed      <= cmd_owed;
            l2_cmd_credit <= 1'b1;
        end else begin
            cmd_owed      <= cmd_owed - 4'(cmd_owed != 0);
            l2_cmd_credit <= cmd_owed != 0;
        end
    end

    assign cmd_head  = cmd_entry[cmd_read_pointer];
    assign cmd_op    = cmd_head[49:47];
    assign cmd_tag   = cmd_head[46:39];
    assign cmd_addr  = cmd_head[38:5];
    assign cmd_scope = cmd_head[4:0];

    assert property (@(posedge clk) disable iff (!rst_n) cmd_push |-> 32'(cmd_count) < CMD_DEPTH);

    // -------------------------------------------------------------------------
    // Write data receive buffer
    // -------------------------------------------------------------------------
    logic [575:0]          wd_entry [WD_DEPTH];
    logic [WD_POINTER-1:0] wd_write_pointer;
    logic [WD_POINTER-1:0] wd_read_pointer;
    logic [3:0]            wd_count;
    logic [3:0]            wd_count_next;
    logic [3:0]            wd_owed;
    logic                  wd_push;
    logic                  wd_pop;
    logic [575:0]          wd_head;
    logic [WD_DEPTH-1:0]   wd_full;
    logic [WD_POINTER-1:0] wd_read_next;

    assign wd_push       = l2_wd_valid & link_up;
    assign wd_pop        = wd_valid & wd_ready;
    assign wd_count_next = wd_count + 4'(wd_push) - 4'(wd_pop);

    for (genvar entry = 0; entry < WD_DEPTH; entry++) begin : g_wd_entry
        logic         entry_clk;
        logic [575:0] entry_data;
        logic         entry_full;

        cpc_clock_gate u_gate (
            .clk         (clk),
            .enable      (wd_push && 32'(wd_write_pointer) == entry),
            .test_enable (test_enable),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data <= {l2_wd_be, l2_wd_data};
            entry_full <= &l2_wd_be;
        end

        assign wd_entry[entry] = entry_data;
        assign wd_full[entry]  = entry_full;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !link_up) begin
            wd_write_pointer <= '0;
            wd_read_pointer  <= '0;
            wd_count         <= '0;
            wd_valid         <= 1'b0;
        end else begin
            if (wd_push) begin
                wd_write_pointer <= (32'(wd_write_pointer) == WD_DEPTH - 1) ? '0 : wd_write_pointer + 1'b1;
            end
            if (wd_pop) begin
                wd_read_pointer <= wd_read_next;
            end
            wd_count <= wd_count_next;
            wd_valid <= wd_count_next != 0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            wd_owed      <= '0;
            l2_wd_credit <= 1'b0;
        end else if (!link_up) begin
            wd_owed      <= 4'(WD_DEPTH);
            l2_wd_credit <= 1'b0;
        end else if (wd_pop) begin
            wd_owed      <= wd_owed;
            l2_wd_credit <= 1'b1;
        end else begin
            wd_owed      <= wd_owed - 4'(wd_owed != 0);
            l2_wd_credit <= wd_owed != 0;
        end
    end

    assign wd_read_next = (32'(wd_read_pointer) == WD_DEPTH - 1) ? '0 : wd_read_pointer + 1'b1;

    // Head flag kept in a register, so the beat decision reads no pointer
    always_ff @(posedge clk) begin
        if (wd_pop) begin
            wd_be_full <= (wd_push && wd_write_pointer == wd_read_next) ? &l2_wd_be : wd_full[wd_read_next];
        end else if (wd_push && wd_write_pointer == wd_read_pointer) begin
            wd_be_full <= &l2_wd_be;
        end
    end

    assign wd_head = wd_entry[wd_read_pointer];
    assign wd_be   = wd_head[575:512];
    assign wd_data = wd_head[511:0];

    assert property (@(posedge clk) disable iff (!rst_n) wd_push |-> 32'(wd_count) < WD_DEPTH);

    // -------------------------------------------------------------------------
    // Recall data receive buffer
    // -------------------------------------------------------------------------
    logic [575:0]           rcd_entry [RCD_DEPTH];
    logic [RCD_POINTER-1:0] rcd_write_pointer;
    logic [RCD_POINTER-1:0] rcd_read_pointer;
    logic [3:0]             rcd_count;
    logic [3:0]             rcd_count_next;
    logic [3:0]             rcd_owed;
    logic                   rcd_push;
    logic                   rcd_pop;
    logic [575:0]           rcd_head;
    logic [6:0]             rcd_control [RCD_DEPTH];
    logic [6:0]             rcd_pin_control;
    logic [6:0]             rcd_head_control;
    logic [RCD_POINTER-1:0] rcd_read_next;

    assign rcd_pin_control = {l2_rcd_op, l2_rcd_id, l2_rcd_sector, &l2_rcd_be};

    assign rcd_push       = l2_rcd_valid & link_up;
    assign rcd_pop        = rcd_valid & rcd_ready;
    assign rcd_count_next = rcd_count + 4'(rcd_push) - 4'(rcd_pop);

    for (genvar entry = 0; entry < RCD_DEPTH; entry++) begin : g_rcd_entry
        logic         entry_clk;
        logic [575:0] entry_data;
        logic [6:0]   entry_control;

        cpc_clock_gate u_gate (
            .clk         (clk),
            .enable      (rcd_push && 32'(rcd_write_pointer) == entry),
            .test_enable (test_enable),
            .gclk        (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_data    <= {l2_rcd_be, l2_rcd_data};
            entry_control <= rcd_pin_control;
        end

        assign rcd_entry[entry]   = entry_data;
        assign rcd_control[entry] = entry_control;
    end

    always_ff @(posedge clk) begin
        if (!rst_n || !link_up) begin
            rcd_write_pointer <= '0;
            rcd_read_pointer  <= '0;
            rcd_count         <= '0;
            rcd_valid         <= 1'b0;
        end else begin
            if (rcd_push) begin
                rcd_write_pointer <= (32'(rcd_write_pointer) == RCD_DEPTH - 1) ? '0 : rcd_write_pointer + 1'b1;
            end
            if (rcd_pop) begin
                rcd_read_pointer <= rcd_read_next;
            end
            rcd_count <= rcd_count_next;
            rcd_valid <= rcd_count_next != 0;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rcd_owed      <= '0;
            l2_rcd_credit <= 1'b0;
        end else if (!link_up) begin
            rcd_owed      <= 4'(RCD_DEPTH);
            l2_rcd_credit <= 1'b0;
        end else if (rcd_pop) begin
            rcd_owed      <= rcd_owed;
            l2_rcd_credit <= 1'b1;
        end else begin
            rcd_owed      <= rcd_owed - 4'(rcd_owed != 0);
            l2_rcd_credit <= rcd_owed != 0;
        end
    end

    assign rcd_read_next = (32'(rcd_read_pointer) == RCD_DEPTH - 1) ? '0 : rcd_read_pointer + 1'b1;

    // Head op, ID, sector and full flag kept in a register, so the answer
    // decision reads no pointer
    always_ff @(posedge clk) begin
        if (rcd_pop) begin
            rcd_head_control <= (rcd_push && rcd_write_pointer == rcd_read_next) ? rcd_pin_control
                                                                                 : rcd_control[rcd_read_next];
        end else if (rcd_push && rcd_write_pointer == rcd_read_pointer) begin
            rcd_head_control <= rcd_pin_control;
        end
    end

    assign rcd_head    = rcd_entry[rcd_read_pointer];
    assign rcd_op      = rcd_head_control[6:5];
    assign rcd_id      = rcd_head_control[4:2];
    assign rcd_sector  = rcd_head_control[1];
    assign rcd_be_full = rcd_head_control[0];
    assign rcd_be      = rcd_head[575:512];
    assign rcd_data    = rcd_head[511:0];

    assert property (@(posedge clk) disable iff (!rst_n) rcd_push |-> 32'(rcd_count) < RCD_DEPTH);

    // -------------------------------------------------------------------------
    // Recall request output
    // -------------------------------------------------------------------------
    // Output credits are cleared while the link is down. Ready is computed from
    // the next link state, so no beat is sent in the first cycle it is down.
    logic       rcl_credit_in;
    logic [3:0] rcl_credits;
    logic [3:0] rcl_credits_next;
    logic       rcl_push;

    assign rcl_push         = rcl_valid & rcl_ready;
    assign rcl_credits_next = link_up ? rcl_credits + 4'(rcl_credit_in) - 4'(rcl_push) : '0;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rcl_credit_in <= 1'b0;
            rcl_credits   <= '0;
            rcl_ready     <= 1'b0;
            l2_rcl_valid  <= 1'b0;
        end else begin
            rcl_credit_in <= l2_rcl_credit;
            rcl_credits   <= rcl_credits_next;
            rcl_ready     <= link_up_next & (rcl_credits_next != 0);
            l2_rcl_valid  <= rcl_push;
        end
    end

    always_ff @(posedge clk) begin
        if (rcl_push) begin
            l2_rcl_id   <= rcl_id;
            l2_rcl_addr <= rcl_addr;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) link_up && rcl_credit_in |-> rcl_credits != 4'hf);

    // -------------------------------------------------------------------------
    // Fill output
    // -------------------------------------------------------------------------
    // The core reserves a fill credit for every read it sends to the host, so
    // it counts the credits itself and a fill is never held here.
    logic fill_push;
    logic fill_clk;

    assign fill_push = fill_valid & fill_ready;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            fill_credit_return <= 1'b0;
            fill_ready         <= 1'b0;
            l2_fill_valid      <= 1'b0;
        end else begin
            fill_credit_return <= l2_fill_credit & link_up_next;
            fill_ready         <= link_up_next;
            l2_fill_valid      <= fill_push;
        end
    end

    always_ff @(posedge clk) begin
        if (fill_push) begin
            l2_fill_tag    <= fill_tag;
            l2_fill_sector <= fill_sector;
        end
    end

    cpc_clock_gate u_fill_gate (
        .clk         (clk),
        .enable      (fill_push),
        .test_enable (test_enable),
        .gclk        (fill_clk)
    );

    always_ff @(posedge fill_clk) begin
        l2_fill_data <= fill_data;
    end

    // -------------------------------------------------------------------------
    // Completion output
    // -------------------------------------------------------------------------
    logic       cpl_credit_in;
    logic [3:0] cpl_credits;
    logic [3:0] cpl_credits_next;
    logic       cpl_push;

    // The counts with and without a send are formed ahead of the late valid
    logic [3:0] cpl_credits_kept;

    assign cpl_push         = cpl_valid & cpl_ready;
    assign cpl_credits_kept = link_up ? cpl_credits + 4'(cpl_credit_in) : '0;
    assign cpl_credits_next = cpl_push ? cpl_credits_kept - 4'd1 : cpl_credits_kept;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            cpl_credit_in <= 1'b0;
            cpl_credits   <= '0;
            cpl_ready     <= 1'b0;
            l2_cpl_valid  <= 1'b0;
        end else begin
            cpl_credit_in <= l2_cpl_credit;
            cpl_credits   <= cpl_credits_next;
            cpl_ready     <= link_up_next & (cpl_push ? cpl_credits_kept > 4'd1 : cpl_credits_kept != 4'd0);
            l2_cpl_valid  <= cpl_push;
        end
    end

    // The payload loads whenever a send is possible and is shown only with
    // l2_cpl_valid
    always_ff @(posedge clk) begin
        if (cpl_ready) begin
            l2_cpl_op    <= cpl_op;
            l2_cpl_tag   <= cpl_tag;
            l2_cpl_error <= cpl_error;
        end
    end

    assert property (@(posedge clk) disable iff (!rst_n) link_up && cpl_credit_in |-> cpl_credits != 4'hf);

endmodule
