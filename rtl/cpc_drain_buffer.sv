// =============================================================================
// cpc_drain_buffer.sv
// Write-data drain buffer, 64 sector slots
// =============================================================================

module cpc_drain_buffer (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         test_mode,
    input  logic         scan_en,

    output logic         alloc_valid,
    input  logic         alloc_take,
    output logic [5:0]   alloc_slot,
    output logic [6:0]   free_count,

    input  logic         write_valid,
    input  logic [5:0]   write_slot,
    input  logic [511:0] write_data,
    input  logic [63:0]  write_be,

    input  logic         read_valid,
    input  logic [5:0]   read_slot,
    input  logic         read_merge,
    input  logic [511:0] read_merge_data,
    input  logic [7:0]   read_tag,

    output logic         out_valid,
    output logic [511:0] out_data,
    output logic         out_be_full,
    output logic [7:0]   out_tag,

    input  logic         free_valid,
    input  logic [5:0]   free_slot
);

    localparam int SLOTS = 64;
    localparam int BANKS = 8;

    // -------------------------------------------------------------------------
    // Free list
    // -------------------------------------------------------------------------
    // The free slots other than the one offered are kept in a map of their own.
    // After a take the next offer is searched in that map, and without a
    // take it is the current offer or the returned slot, whichever is lower.
    // The two results differ in form, so synthesis cannot merge them into
    // one search behind the late take.
    logic [SLOTS-1:0] rest_map;
    logic [SLOTS-1:0] alloc_onehot;
    logic [SLOTS-1:0] return_onehot;
    logic [SLOTS-1:0] free_map;
    logic [SLOTS-1:0] take_map;
    logic             return_first;
    logic [SLOTS-1:0] keep_rest;
    logic [SLOTS-1:0] take_first;
    logic [5:0]       keep_slot;
    logic [5:0]       take_slot;
    logic [6:0]       keep_count;

    function automatic logic [SLOTS-1:0] lowest_one(input logic [SLOTS-1:0] bits);
        logic [7:0]       group_any;
        logic [7:0]       group_first;
        logic [SLOTS-1:0] first;

        for (int group = 0; group < 8; group++) begin
            group_any[group] = |bits[group*8 +: 8];
        end
        group_first = group_any & ~(group_any - 8'd1);
        for (int group = 0; group < 8; group++) begin
            first[group*8 +: 8] = group_first[group]
                                  ? bits[group*8 +: 8] & ~(bits[group*8 +: 8] - 8'd1)
                                  : 8'd0;
        end
        return first;
    endfunction

    function automatic logic [5:0] one_index(input logic [SLOTS-1:0] onehot);
        logic [5:0] index;

        index = '0;
        for (int slot = 0; slot < SLOTS; slot++) begin
            index = index | (onehot[slot] ? 6'(slot) : 6'd0);
        end
        return index;
    endfunction

    // Only the rest map and the offered slot wait for the late take
    assign alloc_onehot  = alloc_valid ? (SLOTS'(1) << alloc_slot) : '0;
    assign return_onehot = free_valid ? (SLOTS'(1) << free_slot) : '0;
    assign free_map      = rest_map | alloc_onehot;
    assign take_map      = rest_map | return_onehot;
    assign keep_count    = free_count + 7'(free_valid);

    // Without a take
    assign return_first = free_valid && (!alloc_valid || free_slot < alloc_slot);
    assign keep_rest    = return_first ? rest_map | alloc_onehot : rest_map | return_onehot;
    assign keep_slot    = return_first ? free_slot : alloc_slot;

    // With a take
    assign take_first = lowest_one(take_map);
    assign take_slot  = one_index(take_first);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rest_map     <= ~SLOTS'(1);
            alloc_slot   <= '0;
            alloc_valid  <= 1'b1;
            free_count   <= 7'(SLOTS);
        end else if (alloc_take) begin
            rest_map     <= take_map & ~take_first;
            alloc_slot   <= take_slot;
            alloc_valid  <= keep_count != 7'd1;
            free_count   <= keep_count - 7'd1;
        end else begin
            rest_map     <= keep_rest;
            alloc_slot   <= keep_slot;
            alloc_valid  <= keep_count != 7'd0;
            free_count   <= keep_count;
        end
    end

    // -------------------------------------------------------------------------
    // Sector store, eight macros side by side
    // -------------------------------------------------------------------------
    logic [511:0] ram_rdata;

    for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
        cpc_drain_ram u_ram (
            .clk       (clk),
            .test_mode (test_mode),
            .scan_en   (scan_en),
            .write     (write_valid),
            .waddr     (write_slot),
            .wdata     (write_data[bank*64 +: 64]),
            .read      (read_valid),
            .raddr     (read_slot),
            .rdata     (ram_rdata[bank*64 +: 64])
        );
    end

    // -------------------------------------------------------------------------
    // Byte-enable store
    // -------------------------------------------------------------------------
    // The store is written one cycle after the macro and read one cycle after
    // the read request, so neither port decodes a late slot. A slot is never
    // read and written in one cycle, so the shifted ports still agree.
    logic [63:0] be_store [SLOTS];
    logic        be_write_valid;
    logic [5:0]  be_write_slot;
    logic [63:0] be_write_data;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            be_write_valid <= 1'b0;
        end else begin
            be_write_valid <= write_valid;
        end
    end

    always_ff @(posedge clk) begin
        be_write_slot <= write_slot;
        be_write_data <= write_be;
    end

    always_ff @(posedge clk) begin
        if (be_write_valid) begin
            be_store[be_write_slot] <= be_write_data;
        end
    end

    // -------------------------------------------------------------------------
    // Read stage, macro access
    // -------------------------------------------------------------------------
    logic         read_pending;
    logic         read_merge_q;
    logic [7:0]   read_tag_q;
    logic [5:0]   read_slot_q;
    logic [63:0]  read_be_q;
    logic [511:0] merge_data_q;
    logic         merge_clk;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            read_pending <= 1'b0;
        end else begin
            read_pending <= read_valid;
        end
    end

    // Loaded every cycle and used only behind read_pending
    always_ff @(posedge clk) begin
        read_merge_q <= read_merge;
        read_tag_q   <= read_tag;
        read_slot_q  <= read_slot;
    end

    assign read_be_q = be_store[read_slot_q];

    cpc_clock_gate u_merge_gate (
        .clk         (clk),
        .enable      (read_valid & read_merge),
        .test_enable (test_mode | scan_en),
        .gclk        (merge_clk)
    );

    always_ff @(posedge merge_clk) begin
        merge_data_q <= read_merge_data;
    end

    // -------------------------------------------------------------------------
    // Merge and output register
    // -------------------------------------------------------------------------
    logic [511:0] merged_data;
    logic         out_clk;

    for (genvar byte_index = 0; byte_index < 64; byte_index++) begin : g_merge
        assign merged_data[byte_index*8 +: 8] = (read_merge_q && !read_be_q[byte_index])
                                              ? merge_data_q[byte_index*8 +: 8]
                                              : ram_rdata[byte_index*8 +: 8];
    end

    cpc_clock_gate u_out_gate (
        .clk         (clk),
        .enable      (read_pending),
        .test_enable (test_mode | scan_en),
        .gclk        (out_clk)
    );

    always_ff @(posedge out_clk) begin
        out_data <= merged_data;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            out_valid <= 1'b0;
        end else begin
            out_valid <= read_pending;
        end
    end

    always_ff @(posedge clk) begin
        if (read_pending) begin
            out_tag     <= read_tag_q;
            out_be_full <= &read_be_q;
        end
    end

    // -------------------------------------------------------------------------
    // Usage checks
    // -------------------------------------------------------------------------
    assert property (@(posedge clk) disable iff (!rst_n) alloc_take |-> alloc_valid);
    assert property (@(posedge clk) disable iff (!rst_n) free_valid |-> !free_map[free_slot]);
    assert property (@(posedge clk) disable iff (!rst_n) write_valid && read_valid |-> write_slot != read_slot);

endmodule
