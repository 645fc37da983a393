// =============================================================================
// cpc_tb_regs.svh
// Register map checks through the AHB-Lite master
// =============================================================================

  localparam logic [11:0] REG_ID              = 12'h000;
  localparam logic [11:0] REG_IRQ_ENABLE      = 12'h004;
  localparam logic [11:0] REG_IRQ_STATUS      = 12'h008;
  localparam logic [11:0] REG_CONTROL         = 12'h010;
  localparam logic [11:0] REG_COMMAND         = 12'h014;
  localparam logic [11:0] REG_STATUS          = 12'h018;
  localparam logic [11:0] REG_ERROR_INFO      = 12'h01C;
  localparam logic [11:0] REG_ERROR_ADDR      = 12'h020;
  localparam logic [11:0] REG_TO_HOST_SECTORS = 12'h030;
  localparam logic [11:0] REG_TO_L2_SECTORS   = 12'h034;
  localparam logic [11:0] REG_SNOOPS          = 12'h038;
  localparam logic [11:0] REG_RECALLS         = 12'h03C;
  localparam logic [11:0] REG_FENCES          = 12'h040;
  localparam logic [11:0] REG_ERRORS          = 12'h044;

  localparam logic [31:0] ID_VALUE            = 32'h4350_4301;

  // CONTROL has no field that the specification defines, so the bench
  // writes a value with only the top bit set and checks only its read-back.
  localparam logic [31:0] CONTROL_PATTERN     = 32'h8000_0000;

  // With both domains out of reset a core register access takes 5 to 9 wait
  // states, so it ends within 11 fabric cycles of its address phase.
  localparam int          CORE_ACCESS_CYCLES  = 11;

  localparam int          DRAIN_SLOTS         = 64;

  bit           irq_enabled;
  int           errors_logged;

  task automatic regs_reset_agent();
    irq_enabled = 0;
    errors_logged = 0;
  endtask

  // ---------------------------------------------------------------------------
  // Core register access
  // ---------------------------------------------------------------------------

  task automatic core_expect_read(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                  input string what);
    logic [31:0] data;
    bit error;
    ahb_transfer(0, address, '0, data, error, CORE_ACCESS_CYCLES + 1);
    if (error) begin
      fail($sformatf("core register read of %s (%03h) ended in ERROR", what, address));
    end else if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("core register %s (%03h) reads %08h, expected %08h under mask %08h", what, address, data,
                     expected, mask));
    end
  endtask

  task automatic core_write(input logic [11:0] address, input logic [31:0] data, input string what);
    logic [31:0] unused;
    bit error;
    ahb_transfer(1, address, data, unused, error, CORE_ACCESS_CYCLES + 1);
    if (error) begin
      fail($sformatf("core register write of %s (%03h) ended in ERROR", what, address));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Error capture
  // ---------------------------------------------------------------------------

  // The first error after a clear is captured with its code and sector
  // address. Messages without an address may log zero or the sector that
  // they concern, so only_exact selects whether zero is accepted.
  task automatic expect_error_logged(logic [7:0] code, sector_t sector, string what, bit exact = 0);
    logic [31:0] info;
    logic [31:0] address;
    bit error;
    int tries;
    errors_logged++;
    tries = 0;
    do begin
      ahb_read(REG_ERROR_INFO, info, error);
      tries++;
    end while (!error && !info[31] && tries < 8);
    if (error || !info[31]) begin
      fail($sformatf("%s: no protocol error captured (ERROR_INFO %08h)", what, info));
      return;
    end
    if (info[7:0] != code) begin
      fail($sformatf("%s: error code %02h captured, expected %02h", what, info[7:0], code));
    end
    if (info[30]) begin
      fail($sformatf("%s: more than one error logged", what));
    end
    ahb_read(REG_ERROR_ADDR, address, error);
    if ({info[17:16], address} != sector && (exact || {info[17:16], address} != '0)) begin
      fail($sformatf("%s: error address %s captured, expected %s", what, sector_text({info[17:16], address}),
                     sector_text(sector)));
    end
    if (irq_enabled) begin
      repeat (8) @(posedge fabric_clk);
      if (ahb_irq !== 1'b1) begin
        fail($sformatf("%s: ahb_irq low with an enabled error captured", what));
      end
    end
    ahb_write(REG_COMMAND, 32'h1, error);
    ahb_expect_read(REG_ERROR_INFO, 32'h0, 32'hffff_ffff, "ERROR_INFO after ERROR_CLEAR");
    repeat (8) @(posedge fabric_clk);
    if (ahb_irq !== 1'b0) begin
      fail($sformatf("%s: ahb_irq still high after ERROR_CLEAR", what));
    end
  endtask

  task automatic expect_no_error(string what);
    ahb_expect_read(REG_ERROR_INFO, 32'h0, 32'h8000_0000, what);
  endtask

  // ---------------------------------------------------------------------------
  // Counters
  // ---------------------------------------------------------------------------

  // Every traffic counter against what the agents saw. Call only when the
  // bench is idle, so that no count moves during the reads.
  task automatic expect_counters(longint to_host, longint to_l2, longint snoops, longint recalls,
                                 longint fences, longint errors);
    ahb_expect_read(REG_TO_HOST_SECTORS, 32'(to_host), '1, "TO_HOST_SECTORS");
    ahb_expect_read(REG_TO_L2_SECTORS, 32'(to_l2), '1, "TO_L2_SECTORS");
    ahb_expect_read(REG_SNOOPS, 32'(snoops), '1, "SNOOPS");
    ahb_expect_read(REG_RECALLS, 32'(recalls), '1, "RECALLS");
    ahb_expect_read(REG_FENCES, 32'(fences), '1, "FENCES");
    ahb_expect_read(REG_ERRORS, 32'(errors), '1, "ERRORS");
  endtask

  task automatic expect_bench_counters();
    expect_counters(host_sectors_out, l2_fills_in, host_snoops_answered, l2_recalls_in, l2_fences_seen, errors_logged);
  endtask

  // ---------------------------------------------------------------------------
  // Idle state
  // ---------------------------------------------------------------------------

  // With the bench idle every request and recall entry is free and every
  // drain slot is back on the free list.
  task automatic expect_idle_status(string what);
    logic [31:0] status;
    bit error;
    ahb_transfer(0, REG_STATUS, '0, status, error, CORE_ACCESS_CYCLES + 1);
    if (error) begin
      fail($sformatf("%s: STATUS read ended in ERROR", what));
      return;
    end
    if (status[30:24] != DRAIN_SLOTS) begin
      fail($sformatf("%s: STATUS.DRAIN_FREE reads %0d at idle, %0d expected", what, status[30:24], DRAIN_SLOTS));
    end
    if (status[19:16] != 0) begin
      fail($sformatf("%s: STATUS.RECALL_COUNT reads %0d at idle, 0 expected", what, status[19:16]));
    end
    if (status[14:8] != 0) begin
      fail($sformatf("%s: STATUS.TABLE_COUNT reads %0d at idle, 0 expected", what, status[14:8]));
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  // A core register access ends in ERROR at once while the core is in reset,
  // and the fabric registers are served normally.
  task automatic core_reset_register_access();
    logic [31:0] data;
    bit error;
    int waited;
    waited = 0;
    repeat (6) @(posedge fabric_clk);
    ahb_transfer(0, REG_STATUS, '0, data, error, 6);
    if (!error) begin
      fail("core register read during a core reset did not end in ERROR");
    end
    ahb_expect_read(REG_ID, ID_VALUE, '1, "ID during a core reset");
    ahb_expect_read(REG_IRQ_STATUS, 32'h0, 32'h2, "IRQ_STATUS.CORE_READY during a core reset");
  endtask

  // The first core register access after a core reset may end in ERROR for
  // a few fabric cycles. Later ones are served, and the core registers hold
  // their reset values. The first access starts in the fabric cycle after
  // the core reset is released.
  task automatic core_first_register_access();
    logic [31:0] data;
    bit error;
    int tries;
    tries = 0;
    do begin
      ahb_transfer(0, REG_CONTROL, '0, data, error, 40);
      tries++;
    end while (error && tries < 4);
    if (error) begin
      fail("core register access still ends in ERROR after the core reset");
    end else if (data !== 32'h0) begin
      fail($sformatf("CONTROL reads %08h after a core reset, its reset value is 0", data));
    end
    ahb_expect_read(REG_ERROR_INFO, 32'h0, '1, "ERROR_INFO after a core reset");
  endtask

  // A fabric reset in the middle of a CONTROL write abandons the write. The
  // core keeps running, and the first access after the reset is served.
  task automatic fabric_reset_during_write();
    logic [31:0] data;
    bit error;
    ahb_write(REG_CONTROL, CONTROL_PATTERN, error);
    ahb_expect_read(REG_CONTROL, CONTROL_PATTERN, '1, "CONTROL before a fabric reset");
    fork
      begin
        logic [31:0] ignored;
        bit ignored_error;
        ahb_transfer(1, REG_CONTROL, CONTROL_PATTERN | 32'h4000_0000, ignored, ignored_error, 60);
      end
      begin
        repeat (2) @(negedge fabric_clk);
        fabric_rst_n = 0;
      end
    join
    repeat (8) @(negedge fabric_clk);
    fabric_rst_n = 1;

    // The slave leaves reset at the third rising edge after the release, so
    // the first transfer it can take has its address phase at the fourth.
    repeat (3) @(posedge fabric_clk);
    ahb_transfer(0, REG_ID, '0, data, error, 40);
    if (error || data !== ID_VALUE) begin
      fail($sformatf("first register read after a fabric reset: ID %08h, error %0d", data, error));
    end
    ahb_transfer(0, REG_CONTROL, '0, data, error, 40);
    if (error || data !== 32'h0) begin
      fail($sformatf("CONTROL after a fabric reset reads %08h (error %0d), its reset value is 0", data, error));
    end
    ahb_expect_read(REG_IRQ_ENABLE, 32'h0, '1, "IRQ_ENABLE after a fabric reset");
  endtask
