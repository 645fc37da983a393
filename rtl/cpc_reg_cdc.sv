// =============================================================================
// cpc_reg_cdc.sv
// Register crossings between fabric and core domains
// =============================================================================

module cpc_reg_cdc (
    // Fabric domain
    input  logic        fabric_clk,
    input  logic        fabric_rst_n,
    input  logic        access_valid,
    input  logic        access_write,
    input  logic [4:0]  access_index,
    input  logic [31:0] access_wdata,
    output logic        access_done,
    output logic        access_error,
    output logic [31:0] access_rdata,
    output logic        core_available,
    output logic        core_in_reset,
    output logic        error_pending,

    // Core domain
    input  logic        core_clk,
    input  logic        core_rst_n,
    output logic [31:0] cfg_control,
    output logic        cfg_error_clear,
    output logic        cfg_counter_clear,
    input  logic        evt_to_host_sector,
    input  logic        evt_to_l2_sector,
    input  logic        evt_snoop,
    input  logic        evt_recall,
    input  logic        evt_fence,
    input  logic [2:0]  evt_error_count,
    input  logic [7:0]  evt_error_code,
    input  logic [33:0] evt_error_addr,
    input  logic [6:0]  stat_table_count,
    input  logic [3:0]  stat_recall_count,
    input  logic [6:0]  stat_drain_free,
    input  logic        stat_map_ready,
    input  logic        stat_link_up
);

    // Core register indexes (byte offset / 4)
    localparam logic [4:0] INDEX_CONTROL         = 5'h04;
    localparam logic [4:0] INDEX_COMMAND         = 5'h05;
    localparam logic [4:0] INDEX_STATUS          = 5'h06;
    localparam logic [4:0] INDEX_ERROR_INFO      = 5'h07;
    localparam logic [4:0] INDEX_ERROR_ADDR      = 5'h08;
    localparam logic [4:0] INDEX_TO_HOST_SECTORS = 5'h0C;
    localparam logic [4:0] INDEX_TO_L2_SECTORS   = 5'h0D;
    localparam logic [4:0] INDEX_SNOOPS          = 5'h0E;
    localparam logic [4:0] INDEX_RECALLS         = 5'h0F;
    localparam logic [4:0] INDEX_FENCES          = 5'h10;
    localparam logic [4:0] INDEX_ERRORS          = 5'h11;

    // Signals that cross
    logic        request_toggle;
    logic        request_write;
    logic [4:0]  request_index;
    logic [31:0] request_wdata;
    logic        fabric_half_active;
    logic        acknowledge_toggle;
    logic [31:0] response_data;
    logic        core_half_active;
    logic        error_valid;

    // -------------------------------------------------------------------------
    // Synchronizers into the fabric domain
    // -------------------------------------------------------------------------
    logic core_reset_done_sync;
    logic core_half_active_sync;
    logic error_valid_sync;
    logic acknowledge_sync;

    cpc_sync #(
        .WIDTH (4)
    ) u_fabric_sync (
        .clk (fabric_clk),
        .d   ({core_rst_n, core_half_active, error_valid, acknowledge_toggle}),
        .q   ({core_reset_done_sync, core_half_active_sync, error_valid_sync, acknowledge_sync})
    );

    assign core_available = core_half_active_sync;
    assign error_pending  = error_valid_sync;

    // -------------------------------------------------------------------------
    // Fabric half of the handshake
    // -------------------------------------------------------------------------
    // The fabric half is held in reset while the core domain is in reset, so
    // both halves of the handshake start together with the toggles equal. An
    // access waits until the core half has rejoined, and a reset of either
    // half ends it with an error.
    logic pending;
    logic started;
    logic start;
    logic acknowledged;

    // The slave takes the core's reset from the synchronizer, one cycle ahead
    // of the fabric half, so that an access in the first cycle after a fabric
    // reset waits for the crossing instead of ending in ERROR.
    assign core_in_reset = !core_reset_done_sync;
    assign start         = pending & !started & fabric_half_active & core_half_active_sync;
    assign acknowledged  = pending & started & fabric_half_active & (acknowledge_sync == request_toggle);

    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            fabric_half_active <= 1'b0;
        end else begin
            fabric_half_active <= core_reset_done_sync;
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (!fabric_half_active) begin
            request_toggle <= 1'b0;
        end else if (start) begin
            request_toggle <= !request_toggle;
        end
    end

    // Held until the acknowledge returns
    always_ff @(posedge fabric_clk) begin
        if (access_valid && !pending) begin
            request_write <= access_write;
            request_index <= access_index;
            request_wdata <= access_wdata;
        end
    end

    always_ff @(posedge fabric_clk) begin
        if (!fabric_rst_n) begin
            pending      <= 1'b0;
            started      <= 1'b0;
            access_done  <= 1'b0;
            access_error <= 1'b0;
        end else if (pending && !fabric_half_active) begin
            pending      <= 1'b0;
            started      <= 1'b0;
            access_done  <= 1'b1;
            access_error <= 1'b1;
        end else if (acknowledged) begin
            pending      <= 1'b0;
            started      <= 1'b0;
            access_done  <= 1'b1;
            access_error <= 1'b0;
        end else begin
            pending      <= pending | access_valid;
            started      <= started | start;
            access_done  <= 1'b0;
            access_error <= 1'b0;
        end
    end

    // Response data is stable from the acknowledge on, so it is taken here
    always_ff @(posedge fabric_clk) begin
        if (acknowledged) begin
            access_rdata <= response_data;
        end
    end

    // -------------------------------------------------------------------------
    // Synchronizers into the core domain
    // -------------------------------------------------------------------------
    logic fabric_half_active_sync;
    logic request_sync;

    cpc_sync #(
        .WIDTH (2)
    ) u_core_sync (
        .clk (core_clk),
        .d   ({fabric_half_active, request_toggle}),
        .q   ({fabric_half_active_sync, request_sync})
    );

    // -------------------------------------------------------------------------
    // Core half of the handshake
    // -------------------------------------------------------------------------
    // After a core reset the core half waits until it has seen the fabric half
    // enter and leave reset. The acknowledge is cleared only while the fabric
    // half is in reset, so a pending access never sees a false acknowledge.
    logic fabric_reset_seen;
    logic request_new;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            core_half_active  <= 1'b0;
            fabric_reset_seen <= 1'b0;
        end else if (!fabric_half_active_sync) begin
            core_half_active  <= 1'b0;
            fabric_reset_seen <= 1'b1;
        end else if (fabric_reset_seen) begin
            core_half_active  <= 1'b1;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!fabric_half_active_sync) begin
            acknowledge_toggle <= 1'b0;
        end else if (request_new) begin
            acknowledge_toggle <= request_sync;
        end
    end

    assign request_new = core_half_active & (request_sync != acknowledge_toggle);

    // -------------------------------------------------------------------------
    // Control word and commands
    // -------------------------------------------------------------------------
    logic control_write;
    logic command_write;

    assign control_write = request_new & request_write & (request_index == INDEX_CONTROL);
    assign command_write = request_new & request_write & (request_index == INDEX_COMMAND);

    // A fabric reset returns the control word to its reset value as well
    always_ff @(posedge core_clk) begin
        if (!core_rst_n || !fabric_half_active_sync) begin
            cfg_control <= '0;
        end else if (control_write) begin
            cfg_control <= request_wdata;
        end
    end

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            cfg_error_clear   <= 1'b0;
            cfg_counter_clear <= 1'b0;
        end else begin
            cfg_error_clear   <= command_write & request_wdata[0];
            cfg_counter_clear <= command_write & request_wdata[1];
        end
    end

    // -------------------------------------------------------------------------
    // Event registers
    // -------------------------------------------------------------------------
    // The events leave the engines' deepest decisions, so they are registered
    // once more before the capture and the counters.
    logic        event_to_host_sector;
    logic        event_to_l2_sector;
    logic        event_snoop;
    logic        event_recall;
    logic        event_fence;
    logic [2:0]  event_error_count;
    logic [7:0]  event_error_code;
    logic [33:0] event_error_addr;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            event_to_host_sector <= 1'b0;
            event_to_l2_sector   <= 1'b0;
            event_snoop          <= 1'b0;
            event_recall         <= 1'b0;
            event_fence          <= 1'b0;
            event_error_count    <= '0;
        end else begin
            event_to_host_sector <= evt_to_host_sector;
            event_to_l2_sector   <= evt_to_l2_sector;
            event_snoop          <= evt_snoop;
            event_recall         <= evt_recall;
            event_fence          <= evt_fence;
            event_error_count    <= evt_error_count;
        end
    end

    always_ff @(posedge core_clk) begin
        event_error_code <= evt_error_code;
        event_error_addr <= evt_error_addr;
    end

    // -------------------------------------------------------------------------
    // First-error capture
    // -------------------------------------------------------------------------
    // Errors of one cycle come as a count with the code and address of the
    // first, so any beyond it set the overflow at once
    logic        event_error;
    logic        event_error_more;
    logic        error_overflow;
    logic [7:0]  error_code;
    logic [33:0] error_addr;

    assign event_error      = event_error_count != 3'd0;
    assign event_error_more = event_error_count > 3'd1;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n) begin
            error_valid    <= 1'b0;
            error_overflow <= 1'b0;
            error_code     <= '0;
            error_addr     <= '0;
        end else if (cfg_error_clear) begin
            error_valid    <= event_error;
            error_overflow <= event_error_more;
            error_code     <= event_error ? event_error_code : 8'h00;
            error_addr     <= event_error ? event_error_addr : 34'h0;
        end else if (event_error) begin
            if (error_valid) begin
                error_overflow <= 1'b1;
            end else begin
                error_valid    <= 1'b1;
                error_overflow <= event_error_more;
                error_code     <= event_error_code;
                error_addr     <= event_error_addr;
            end
        end
    end

    // -------------------------------------------------------------------------
    // Traffic counters
    // -------------------------------------------------------------------------
    // The low nibble adds the step, and each higher nibble keeps a flag that
    // is set while it is all ones, so a nibble's carry is the low nibble's
    // carry and the flags below it. A plain 32-bit increment is built as one
    // ripple chain that does not fit the core cycle. Only ERRORS steps by more
    // than one.
    function automatic logic [38:0] count_step(input logic [31:0] count, input logic [7:1] full, input logic [2:0] step);
        logic [31:0] count_next;
        logic [7:1]  full_next;
        logic [4:0]  low_sum;
        logic        carry;
        low_sum    = 5'(count[3:0]) + 5'(step);
        count_next = {count[31:4], low_sum[3:0]};
        full_next  = full;
        carry      = low_sum[4];
        for (int n = 1; n < 8; n++) begin
            if (carry) begin
                count_next[4*n +: 4] = count[4*n +: 4] + 4'd1;
                full_next[n]         = count[4*n +: 4] == 4'hE;
            end
            carry = carry && full[n];
        end
        return {full_next, count_next};
    endfunction

    logic [31:0] count_to_host_sectors;
    logic [31:0] count_to_l2_sectors;
    logic [31:0] count_snoops;
    logic [31:0] count_recalls;
    logic [31:0] count_fences;
    logic [31:0] count_errors;
    logic [7:1]  full_to_host_sectors;
    logic [7:1]  full_to_l2_sectors;
    logic [7:1]  full_snoops;
    logic [7:1]  full_recalls;
    logic [7:1]  full_fences;
    logic [7:1]  full_errors;

    always_ff @(posedge core_clk) begin
        if (!core_rst_n || cfg_counter_clear) begin
            {full_to_host_sectors, count_to_host_sectors} <= '0;
            {full_to_l2_sectors, count_to_l2_sectors}     <= '0;
            {full_snoops, count_snoops}                   <= '0;
            {full_recalls, count_recalls}                 <= '0;
            {full_fences, count_fences}                   <= '0;
            {full_errors, count_errors}                   <= '0;
        end else begin
            {full_to_host_sectors, count_to_host_sectors} <= count_step(count_to_host_sectors, full_to_host_sectors, 3'(event_to_host_sector));
            {full_to_l2_sectors, count_to_l2_sectors}     <= count_step(count_to_l2_sectors, full_to_l2_sectors, 3'(event_to_l2_sector));
            {full_snoops, count_snoops}                   <= count_step(count_snoops, full_snoops, 3'(event_snoop));
            {full_recalls, count_recalls}                 <= count_step(count_recalls, full_recalls, 3'(event_recall));
            {full_fences, count_fences}                   <= count_step(count_fences, full_fences, 3'(event_fence));
            {full_errors, count_errors}                   <= count_step(count_errors, full_errors, event_error_count);
        end
    end

    // -------------------------------------------------------------------------
    // Read snapshot
    // -------------------------------------------------------------------------
    logic [31:0] read_value;

    always_comb begin
        case (request_index)
            INDEX_CONTROL:         read_value = cfg_control;
            INDEX_STATUS:          read_value = {1'b0, stat_drain_free, 4'h0, stat_recall_count, 1'b0, stat_table_count,
                                                 6'h00, stat_link_up, stat_map_ready};
            INDEX_ERROR_INFO:      read_value = {error_valid, error_overflow, 12'h000, error_addr[33:32], 8'h00, error_code};
            INDEX_ERROR_ADDR:      read_value = error_addr[31:0];
            INDEX_TO_HOST_SECTORS: read_value = count_to_host_sectors;
            INDEX_TO_L2_SECTORS:   read_value = count_to_l2_sectors;
            INDEX_SNOOPS:          read_value = count_snoops;
            INDEX_RECALLS:         read_value = count_recalls;
            INDEX_FENCES:          read_value = count_fences;
            INDEX_ERRORS:          read_value = count_errors;
            default:               read_value = '0;
        endcase
    end

    always_ff @(posedge core_clk) begin
        if (request_new && !request_write) begin
            response_data <= read_value;
        end
    end

endmodule
