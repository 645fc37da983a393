// =============================================================================
// cpc_regs.sv
// AHB-Lite register slave on the fabric clock
// =============================================================================

module cpc_regs (
    input  logic        clk,
    input  logic        rst_n,

    // AHB-Lite
    input  logic        ahb_hsel,
    input  logic [11:0] ahb_haddr,
    input  logic [1:0]  ahb_htrans,
    input  logic        ahb_hwrite,
    input  logic [2:0]  ahb_hsize,
    input  logic [31:0] ahb_hwdata,
    input  logic        ahb_hready,
    output logic        ahb_hreadyout,
    output logic        ahb_hresp,
    output logic [31:0] ahb_hrdata,
    output logic        ahb_irq,

    // Core registers through the crossing
    output logic        access_valid,
    output logic        access_write,
    output logic [4:0]  access_index,
    output logic [31:0] access_wdata,
    input  logic        access_done,
    input  logic        access_error,
    input  logic [31:0] access_rdata,
    input  logic        core_available,
    input  logic        core_in_reset,
    input  logic        error_pending
);

    localparam logic [31:0] DEVICE_ID = 32'h4350_4301;

    // Register indexes (byte offset / 4)
    localparam logic [4:0] INDEX_ID         = 5'h00;
    localparam logic [4:0] INDEX_IRQ_ENABLE = 5'h01;
    localparam logic [4:0] INDEX_IRQ_STATUS = 5'h02;

    localparam logic [2:0] SIZE_WORD = 3'b010;

    typedef enum logic [2:0] {
        PHASE_IDLE,
        PHASE_FABRIC_WRITE,
        PHASE_CORE_START,
        PHASE_CORE_WAIT,
        PHASE_ERROR
    } phase_t;

    phase_t      phase;
    logic [4:0]  index;
    logic        write;
    logic        irq_enable;

    // -------------------------------------------------------------------------
    // Address decode
    // -------------------------------------------------------------------------
    logic       accept;
    logic [4:0] decode_index;
    logic       decode_fabric;
    logic       decode_core;
    logic       decode_legal;

    assign accept       = ahb_hsel & ahb_htrans[1] & ahb_hready;
    assign decode_index = ahb_haddr[6:2];

    // NONSEQ and SEQ are served alike, as are IDLE and BUSY
    logic unused_htrans_sequential;

    assign unused_htrans_sequential = ahb_htrans[0];

    always_comb begin
        case (decode_index)
            5'h00, 5'h01, 5'h02:                      decode_fabric = 1'b1;
            default:                                  decode_fabric = 1'b0;
        endcase
        case (decode_index)
            5'h04, 5'h05, 5'h06, 5'h07, 5'h08,
            5'h0C, 5'h0D, 5'h0E, 5'h0F, 5'h10, 5'h11: decode_core = 1'b1;
            default:                                  decode_core = 1'b0;
        endcase
    end

    assign decode_legal = (ahb_hsize == SIZE_WORD) & (ahb_haddr[1:0] == 2'b00) & (ahb_haddr[11:7] == 5'h00);

    // -------------------------------------------------------------------------
    // Fabric register read
    // -------------------------------------------------------------------------
    logic [31:0] fabric_read_value;

    always_comb begin
        case (decode_index)
            INDEX_ID:         fabric_read_value = DEVICE_ID;
            INDEX_IRQ_ENABLE: fabric_read_value = {31'h0, irq_enable};
            INDEX_IRQ_STATUS: fabric_read_value = {30'h0, core_available, error_pending};
            default:          fabric_read_value = '0;
        endcase
    end

    // -------------------------------------------------------------------------
    // Transfer sequence
    // -------------------------------------------------------------------------
    // An ERROR response takes two cycles: HRESP high with HREADYOUT low, then
    // both high. A new address phase is taken whenever HREADYOUT is high.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            phase         <= PHASE_IDLE;
            ahb_hreadyout <= 1'b1;
            ahb_hresp     <= 1'b0;
        end else if (ahb_hreadyout) begin
            if (accept && !(decode_legal && (decode_fabric || (decode_core && !core_in_reset)))) begin
                phase         <= PHASE_ERROR;
                ahb_hreadyout <= 1'b0;
                ahb_hresp     <= 1'b1;
            end else if (accept && decode_core) begin
                phase         <= PHASE_CORE_START;
                ahb_hreadyout <= 1'b0;
                ahb_hresp     <= 1'b0;
            end else if (accept && ahb_hwrite) begin
                phase         <= PHASE_FABRIC_WRITE;
                ahb_hresp     <= 1'b0;
            end else begin
                phase         <= PHASE_IDLE;
                ahb_hresp     <= 1'b0;
            end
        end else begin
            case (phase)
                PHASE_CORE_START: begin
                    phase <= PHASE_CORE_WAIT;
                end
                PHASE_CORE_WAIT: begin
                    if (access_done && access_error) begin
                        phase     <= PHASE_ERROR;
                        ahb_hresp <= 1'b1;
                    end else if (access_done) begin
                        phase         <= PHASE_IDLE;
                        ahb_hreadyout <= 1'b1;
                    end
                end
                default: begin
                    phase         <= PHASE_IDLE;
                    ahb_hreadyout <= 1'b1;
                end
            endcase
        end
    end

    always_ff @(posedge clk) begin
        if (ahb_hreadyout && accept) begin
            index <= decode_index;
            write <= ahb_hwrite;
        end
    end

    // -------------------------------------------------------------------------
    // Read data
    // -------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ahb_hrdata <= '0;
        end else if (ahb_hreadyout && accept && !ahb_hwrite) begin
            ahb_hrdata <= fabric_read_value;
        end else if (phase == PHASE_CORE_WAIT && access_done && !write) begin
            ahb_hrdata <= access_rdata;
        end
    end

    // -------------------------------------------------------------------------
    // Fabric registers and interrupt
    // -------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            irq_enable <= 1'b0;
            ahb_irq    <= 1'b0;
        end else begin
            if (phase == PHASE_FABRIC_WRITE && index == INDEX_IRQ_ENABLE) begin
                irq_enable <= ahb_hwdata[0];
            end
            ahb_irq <= irq_enable & error_pending;
        end
    end

    // -------------------------------------------------------------------------
    // Core register access
    // -------------------------------------------------------------------------
    // Write data is valid in the first data-phase cycle, which starts the access
    assign access_valid = (phase == PHASE_CORE_START);
    assign access_write = write;
    assign access_index = index;
    assign access_wdata = ahb_hwdata;

endmodule
