// =============================================================================
// cpc_tb_checks.svh
// Port rules around resets, and the watchdog
// =============================================================================

  // ---------------------------------------------------------------------------
  // Reset state
  // ---------------------------------------------------------------------------

  localparam int RESET_IDLE_CYCLES = 2;
  localparam int RESET_CLOSED_CYCLES = 259;
  localparam int RESET_OPEN_CYCLES = 264;

  // Outputs of the core domain that must be idle while it is in reset
  function automatic bit core_outputs_idle();
    return host_req_valid === 2'b00 && host_txd_valid === 1'b0 && host_srsp_valid === 1'b0
        && host_rsp_ready === 1'b0 && host_rxd_ready === 1'b0 && host_snp_ready === 1'b0
        && l2_cpc_up === 1'b0 && l2_cmd_credit === 1'b0 && l2_wd_credit === 1'b0 && l2_rcd_credit === 1'b0
        && l2_rcl_valid === 1'b0 && l2_fill_valid === 1'b0 && l2_cpl_valid === 1'b0;
  endfunction

  function automatic bit host_readies_open();
    return host_rsp_ready === 1'b1 && host_rxd_ready === 1'b1 && host_snp_ready === 1'b1;
  endfunction

  function automatic bit core_controls_known();
    return !$isunknown({host_req_valid, host_txd_valid, host_srsp_valid, host_rsp_ready, host_rxd_ready,
                        host_snp_ready, l2_cpc_up, l2_cmd_credit, l2_wd_credit, l2_rcd_credit,
                        l2_rcl_valid, l2_fill_valid, l2_cpl_valid});
  endfunction

  task automatic port_rules_step();
    longint since_fall;
    longint since_rise;
    since_fall = cycle - core_reset_fall;
    since_rise = cycle - core_reset_rise;
    if (core_in_reset && since_fall > RESET_IDLE_CYCLES && !core_outputs_idle()) begin
      fail($sformatf("core-domain outputs not idle %0d cycles into a core reset", since_fall));
    end
    if (!core_in_reset && since_rise <= RESET_CLOSED_CYCLES && core_reset_rise > 0
        && (host_rsp_ready === 1'b1 || host_rxd_ready === 1'b1 || host_snp_ready === 1'b1
            || l2_cpc_up === 1'b1)) begin
      fail($sformatf("a port opened %0d cycles after the core reset rose, during map initialization", since_rise));
    end
    if (!core_in_reset && !core_ready_seen && core_reset_rise > 0) begin
      if (l2_cpc_up === 1'b1 && host_readies_open()) begin
        core_ready_seen = 1;
      end else if (since_rise > RESET_OPEN_CYCLES) begin
        fail($sformatf("l2_cpc_up and the host readies not open %0d cycles after the core reset rose", since_rise));
        core_ready_seen = 1;
      end
    end
    if (!core_in_reset && core_ready_seen && !core_controls_known()) begin
      fail("a core-domain control output is unknown after reset");
    end
    if (l2_link_was_up && l2_first_credit_cycle < 0 && cycle > l2_link_up_cycle + 4) begin
      fail("no credit pulse within 4 cycles of the L2 link coming up");
      l2_first_credit_cycle = cycle;
    end
    if (!core_in_reset && core_ready_seen && (host_rsp_ready !== 1'b1 || host_rxd_ready !== 1'b1)) begin
      fail("host_rsp_ready and host_rxd_ready low outside reset");
    end
  endtask

  // ---------------------------------------------------------------------------
  // Reset sequences
  // ---------------------------------------------------------------------------

  task automatic core_reset_assert();
    @(negedge core_clk);
    core_reset_begin();
  endtask

  // The home, the L2 and the model forget this link's transactions at once,
  // because the link controller resets with the converter.
  function automatic void core_reset_begin();
    core_rst_n = 0;
    core_in_reset = 1;
    core_reset_fall = cycle;
    core_ready_seen = 0;
    host_link_reset();
    l2_link_lost();
    ref_model.link_reset();
    host_sectors_out = 0;
    host_snoops_answered = 0;
    l2_fills_in = 0;
    l2_recalls_in = 0;
    l2_fences_seen = 0;
    errors_logged = 0;
  endfunction

  task automatic core_reset_release();
    @(negedge core_clk);
    core_reset_end();
  endtask

  function automatic void core_reset_end();
    core_rst_n = 1;
    core_in_reset = 0;
    core_reset_rise = cycle;
  endfunction

  task automatic wait_link_up(int limit = 400);
    longint start;
    start = cycle;
    while (!(l2_link_was_up && l2_cmd_credits > 0 && l2_wd_credits > 0 && host_readies_open())) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("link not up %0d cycles after reset", limit));
        finish_on_failure();
      end
    end
  endtask

  task automatic start_up();
    core_rst_n = 0;
    fabric_rst_n = 0;
    core_in_reset = 1;
    core_reset_fall = 0;
    core_reset_rise = 0;
    core_ready_seen = 0;
    repeat (8) @(negedge core_clk);
    fabric_rst_n = 1;
    core_reset_release();
    wait_link_up();
    repeat (8) @(negedge core_clk);
  endtask

  task automatic fabric_reset(int cycles);
    @(negedge fabric_clk);
    fabric_rst_n = 0;
    repeat (cycles) @(negedge fabric_clk);
    fabric_rst_n = 1;
  endtask

  // ---------------------------------------------------------------------------
  // Watchdog
  // ---------------------------------------------------------------------------

  function automatic void finish_on_failure();
    if (ref_model.failures != 0 && !keep_going && !finishing) begin
      $display("BENCH FAIL %s: stopped at the first failure", test_name);
      $finish;
    end
  endfunction

  task automatic watchdog_step();
    finish_on_failure();
    if (cycle > cycle_limit) begin
      fail($sformatf("watchdog: run exceeded %0d cycles", cycle_limit));
      $display("BENCH FAIL %s: watchdog", test_name);
      $finish;
    end
  endtask

  function automatic bit bench_idle();
    return l2_cmd_queue.size() == 0 && l2_wd_queue.size() == 0 && l2_outstanding.size() == 0
        && l2_rcd_queue.size() == 0 && l2_rcd_held.size() == 0 && l2_recalls.size() == 0
        && host_ids.size() == 0 && host_wr_waiting.size() == 0 && host_snoops.size() == 0 && host_snoop_queue.size() == 0
        && host_rsp_queue.size() == 0 && host_rxd_queue.size() == 0
        && host_rsp_current == null && host_rxd_current == null && host_snoop_current == null
        && !ref_model.writes_open();
  endfunction

  function automatic string bench_busy_text();
    return $sformatf("L2 queued %0d, outstanding %0d, recalls %0d; host IDs %0d, snoops %0d",
                     l2_cmd_queue.size(), l2_outstanding.size(), l2_recalls.size(),
                     host_ids.size(), host_snoops.size() + host_snoop_queue.size());
  endfunction

  // What is still open, for a failure report under +trace
  function automatic void bench_busy_dump();
    foreach (l2_outstanding[tag]) begin
      $display("  open L2 command tag %0d op %0d sector %s sent at %0d", tag, l2_outstanding[tag].op,
               sector_text(l2_outstanding[tag].sector), l2_outstanding[tag].record.issued);
    end
    foreach (l2_cmd_queue[i]) begin
      $display("  queued L2 command op %0d sector %s", l2_cmd_queue[i].op, sector_text(l2_cmd_queue[i].sector));
    end
    foreach (l2_recalls[id]) begin
      $display("  unanswered RECALL id %0d line %s", id, sector_text({l2_recalls[id], 1'b0}));
    end
    foreach (host_snoops[id]) begin
      $display("  open snoop id %02h sector %s delivered at %0d", id, sector_text(host_snoops[id].sector),
               host_snoops[id].delivered);
    end
    foreach (host_snoop_queue[i]) begin
      $display("  queued snoop sector %s", sector_text(host_snoop_queue[i].sector));
    end
    $display("  L2 credits cmd %0d wd %0d rcd %0d, beats queued wd %0d rcd %0d", l2_cmd_credits, l2_wd_credits,
             l2_rcd_credits, l2_wd_queue.size(), l2_rcd_queue.size());
  endfunction

  task automatic wait_idle(int limit, string what);
    longint start;
    start = cycle;
    while (!bench_idle()) begin
      @(negedge core_clk);
      if (cycle - start > limit) begin
        if (trace) begin
          bench_busy_dump();
        end
        fail($sformatf("watchdog: %s not finished after %0d cycles (%s)", what, limit, bench_busy_text()));
        finish_on_failure();
        return;
      end
    end
    host_snoop_judge();
    finish_on_failure();
  endtask

  task automatic step(int cycles);
    repeat (cycles) @(negedge core_clk);
  endtask
