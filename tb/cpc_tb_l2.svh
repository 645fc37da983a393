// =============================================================================
// cpc_tb_l2.svh
// Accelerator L2 model on the credit channels
// =============================================================================

  // ---------------------------------------------------------------------------
  // State
  // ---------------------------------------------------------------------------

  typedef enum int {L2_INVALID, L2_SHARED, L2_OWNED, L2_MODIFIED} l2_state_e;

  localparam int CONVERTER_CREDITS = 8;

  bit           l2_up;
  bit           l2_link_was_up;
  bit           l2_peer_was_up;
  bit           l2_cpc_was_up;
  longint       l2_reset_cycle;
  longint       l2_peer_fall_cycle;
  longint       l2_cpc_fall_cycle;
  longint       l2_cpc_rise_cycle;
  longint       l2_link_up_cycle;
  longint       l2_link_down_cycle;
  longint       l2_first_credit_cycle;
  longint       l2_first_cmd_credit_cycle;
  longint       l2_first_command_cycle;

  int           l2_cmd_credits;
  int           l2_wd_credits;
  int           l2_rcd_credits;

  int           l2_rcl_depth;
  int           l2_fill_depth;
  int           l2_cpl_depth;
  int           l2_rcl_held;
  int           l2_fill_held;
  int           l2_cpl_held;
  int           l2_rcl_return;
  int           l2_fill_return;
  int           l2_cpl_return;
  bit           l2_rcl_withhold;
  bit           l2_fill_withhold;
  bit           l2_cpl_withhold;
  bit           l2_wd_withhold;
  bit           l2_recall_hold;
  bit           l2_recall_high_first;
  int           l2_fill_credit_delay;
  longint       l2_fill_return_due[$];
  line_t        l2_partial_recall[$];
  line_t        l2_data_for_clean[$];

  l2_command    l2_cmd_queue[$];
  l2_write_beat l2_wd_queue[$];
  l2_command    l2_outstanding[int];
  int           l2_write_order[$];
  int           l2_next_tag;

  l2_state_e    l2_state[sector_t];
  data_t        l2_data[sector_t];
  longint       l2_line_read_at[line_t];
  longint       l2_fill_seen_at[sector_t];

  l2_recall_beat l2_rcd_queue[$];
  l2_recall_beat l2_rcd_held[$];
  line_t        l2_recalls[int];
  int           l2_fence_order[int][$];

  longint       l2_fills_in;
  int           l2_writes_done;
  int           l2_fences_seen;
  longint       l2_commands_out;
  longint       l2_recalls_in;
  int           l2_completions_seen[int];
  int           l2_recall_data_again;
  longint       l2_cmd_op_count[8];
  longint       l2_cmd_idle_cycles;
  longint       l2_cmd_idle_last;
  longint       l2_rcd_last_sent;

  task automatic l2_reset_agent();
    l2_up = 1;
    l2_link_was_up = 0;
    l2_peer_was_up = 0;
    l2_cpc_was_up = 0;
    l2_reset_cycle = -10;
    l2_peer_fall_cycle = -10;
    l2_cpc_fall_cycle = -10;
    l2_cpc_rise_cycle = -10;
    l2_cmd_op_count = '{default: 0};
    l2_cmd_idle_cycles = 0;
    l2_cmd_idle_last = -1;
    l2_rcd_last_sent = -1;
    l2_link_up_cycle = 0;
    l2_link_down_cycle = 0;
    l2_first_credit_cycle = -1;
    l2_rcl_depth = 8;
    l2_fill_depth = TABLE_DEPTH + 16;
    l2_cpl_depth = 8;
    l2_rcl_withhold = 0;
    l2_fill_withhold = 0;
    l2_cpl_withhold = 0;
    l2_wd_withhold = 0;
    l2_recall_hold = 0;
    l2_recall_high_first = 0;
    l2_fill_credit_delay = 0;
    l2_next_tag = 0;
    l2_fills_in = 0;
    l2_writes_done = 0;
    l2_fences_seen = 0;
    l2_commands_out = 0;
    l2_recalls_in = 0;
    l2_recall_data_again = 0;
    l2_clear_link();
    l2_peer_up = 1;
    l2_cmd_valid = 0;
    l2_cmd_op = '0;
    l2_cmd_tag = '0;
    l2_cmd_addr = '0;
    l2_cmd_scope = '0;
    l2_wd_valid = 0;
    l2_wd_data = '0;
    l2_wd_be = '0;
    l2_rcl_credit = 0;
    l2_rcd_valid = 0;
    l2_rcd_op = '0;
    l2_rcd_id = '0;
    l2_rcd_sector = 0;
    l2_rcd_data = '0;
    l2_rcd_be = '0;
    l2_fill_credit = 0;
    l2_cpl_credit = 0;
  endtask

  function automatic void l2_clear_link();
    l2_cmd_credits = 0;
    l2_wd_credits = 0;
    l2_rcd_credits = 0;
    l2_rcl_held = 0;
    l2_fill_held = 0;
    l2_cpl_held = 0;
    l2_rcl_return = 0;
    l2_fill_return = 0;
    l2_cpl_return = 0;
    l2_fill_return_due.delete();
  endfunction

  // The converter's reset fails every command of this link, and the L2 gives
  // up every line that it holds through it.
  function automatic void l2_link_lost();
    l2_cmd_queue.delete();
    l2_wd_queue.delete();
    l2_outstanding.delete();
    l2_write_order.delete();
    l2_state.delete();
    l2_data.delete();
    l2_line_read_at.delete();
    l2_fill_seen_at.delete();
    l2_rcd_queue.delete();
    l2_rcd_held.delete();
    l2_recalls.delete();
    l2_fence_order.delete();
  endfunction

  // The L2 resets alone. It loses every line, every recall answer it has
  // not sent, every message it has not sent and its credits, and forgets the
  // commands it had sent.
  function automatic void l2_reset_begin();
    l2_up = 0;
    l2_reset_cycle = cycle;
    l2_link_lost();
    l2_recall_hold = 0;
    l2_wd_withhold = 0;
    l2_rcl_withhold = 0;
    l2_fill_withhold = 0;
    l2_cpl_withhold = 0;
    ref_model.l2_reset();
  endfunction

  function automatic void l2_reset_end();
    l2_up = 1;
  endfunction

  // A message that the converter sent before it could see l2_peer_up fall
  // reaches an L2 in reset, which drops it. The converter registers
  // l2_peer_up, so that covers the cycle of the fall and the next one.
  function automatic bit l2_lost_in_reset();
    return !l2_up && (l2_peer_fall_cycle < l2_reset_cycle || cycle <= l2_peer_fall_cycle + 1);
  endfunction

  function automatic l2_state_e l2_state_of(sector_t sector);
    if (l2_state.exists(sector)) begin
      return l2_state[sector];
    end
    return L2_INVALID;
  endfunction

  function automatic bit l2_owns(sector_t sector);
    l2_state_e state;
    state = l2_state_of(sector);
    return state == L2_OWNED || state == L2_MODIFIED;
  endfunction

  function automatic void l2_set_state(sector_t sector, l2_state_e state, string event_name);
    l2_state[sector] = state;
    ref_model.set_l2_grant(sector, (state == L2_OWNED || state == L2_MODIFIED) ? GRANT_OWNED
                                   : (state == L2_SHARED ? GRANT_SHARED : GRANT_NONE), event_name);
  endfunction

  // ---------------------------------------------------------------------------
  // Commands
  // ---------------------------------------------------------------------------

  // A line with a command queued or outstanding
  function automatic bit l2_line_busy(line_t line);
    foreach (l2_cmd_queue[i]) begin
      if (l2_cmd_queue[i].sector[33:1] == line
          && (l2_cmd_queue[i].op <= cpc_pkg::CMD_WRITE || l2_cmd_queue[i].op >= cpc_pkg::CMD_WRITE_LINE)) begin
        return 1;
      end
    end
    foreach (l2_outstanding[tag]) begin
      if (l2_outstanding[tag].sector[33:1] == line
          && (l2_outstanding[tag].op <= cpc_pkg::CMD_WRITE || l2_outstanding[tag].op >= cpc_pkg::CMD_WRITE_LINE)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic l2_command l2_command_new(int op, sector_t sector, int scope);
    l2_command command;
    command = new();
    command.op = op;
    command.sector = sector;
    command.scope = scope;
    command.tag = -1;
    command.due = cycle;
    return command;
  endfunction

  function automatic l2_command l2_read(line_t line, bit own, int scope = 0);
    l2_command command;
    command = l2_command_new(own ? cpc_pkg::CMD_READ_OWN : cpc_pkg::CMD_READ, {line, 1'b0}, scope);
    l2_cmd_queue.push_back(command);
    return command;
  endfunction

  // A write of a sector that the L2 still holds with permission when the
  // command leaves is sent as WRITE_BACK.
  function automatic l2_command l2_write(sector_t sector, data_t data, mask_t mask, int scope = 0);
    l2_command command;
    command = l2_command_new(cpc_pkg::CMD_WRITE, sector, scope);
    command.data = data;
    command.mask = mask;
    l2_cmd_queue.push_back(command);
    l2_beat_queue(data, mask);
    return command;
  endfunction

  function automatic l2_command l2_write_line(line_t line, data_t data_low, mask_t mask_low, data_t data_high,
                                              mask_t mask_high, int scope = 0);
    l2_command command;
    command = l2_command_new(cpc_pkg::CMD_WRITE_LINE, {line, 1'b0}, scope);
    command.data = data_low;
    command.mask = mask_low;
    command.data_high = data_high;
    command.mask_high = mask_high;
    l2_cmd_queue.push_back(command);
    l2_beat_queue(data_low, mask_low);
    l2_beat_queue(data_high, mask_high);
    return command;
  endfunction

  function automatic void l2_beat_queue(data_t data, mask_t mask);
    l2_write_beat beat;
    beat = new();
    beat.data = data;
    beat.mask = mask;
    l2_wd_queue.push_back(beat);
  endfunction

  function automatic l2_command l2_scoped(int op, int scope);
    l2_command command;
    command = l2_command_new(op, '0, scope);
    l2_cmd_queue.push_back(command);
    return command;
  endfunction

  // A store by the L2 into a sector that it holds with permission
  function automatic void l2_store(sector_t sector, data_t data);
    if (!l2_owns(sector)) begin
      fail($sformatf("bench: L2 store to sector %s without permission", sector_text(sector)));
      return;
    end
    l2_data[sector] = data;
    l2_set_state(sector, L2_MODIFIED, "L2 store");
    ref_model.local_store(sector, data);
  endfunction

  function automatic int l2_free_tag();
    for (int i = 0; i < 256; i++) begin
      int tag;
      tag = (l2_next_tag + i) % 256;
      if (!l2_outstanding.exists(tag)) begin
        l2_next_tag = (tag + 1) % 256;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic command_e l2_command_kind(int op);
    case (op)
      cpc_pkg::CMD_READ:     return OP_READ;
      cpc_pkg::CMD_READ_OWN: return OP_READ_OWN;
      cpc_pkg::CMD_WRITE:      return OP_WRITE;
      cpc_pkg::CMD_WRITE_LINE: return OP_WRITE;
      cpc_pkg::CMD_WRITE_BACK: return OP_WRITE_BACK;
      cpc_pkg::CMD_FLUSH:      return OP_FLUSH;
      cpc_pkg::CMD_INVAL:      return OP_INVAL;
      default:                 return OP_FENCE;
    endcase
  endfunction

  // Record a command that goes out in this cycle in the L2 and the model
  function automatic void l2_command_sent(l2_command command);
    line_t line;
    l2_commands_out++;
    if (trace) begin
      $display("%0d l2_cmd op %0d tag %0d sector %s scope %0d mask %h", cycle + 1, command.op, command.tag,
               sector_text(command.sector), command.scope, command.mask);
    end
    line = command.sector[33:1];
    command.record = ref_model.command_issued(l2_command_kind(command.op), command.tag, command.sector, command.scope);
    l2_outstanding[command.tag] = command;
    case (command.op)
      cpc_pkg::CMD_READ_OWN: begin
        if (l2_owns({line, 1'b0}) || l2_owns({line, 1'b1})) begin
          fail($sformatf("bench: READ_OWN of line %s, which the L2 holds with permission", sector_text({line, 1'b0})));
        end
        l2_line_read_at[line] = cycle;
      end
      cpc_pkg::CMD_WRITE: begin
        ref_model.write_issued(command.record, command.data, command.mask, 0);
        l2_write_order.push_back(command.tag);
      end
      cpc_pkg::CMD_WRITE_BACK: begin
        ref_model.write_issued(command.record, command.data, command.mask, 1);
        l2_write_order.push_back(command.tag);
        l2_write_gives_up(command.sector, command.data, command.mask);
      end
      cpc_pkg::CMD_WRITE_LINE: begin
        ref_model.line_write_issued(command.record, command.data, command.mask, 0,
                                    command.data_high, command.mask_high, 0);
        l2_write_order.push_back(command.tag);
      end
      cpc_pkg::CMD_FENCE: begin
        l2_fence_order[command.scope].push_back(command.tag);
      end
      cpc_pkg::CMD_INVAL: begin
        foreach (l2_state[sector]) begin
          if ((l2_state[sector] == L2_OWNED || l2_state[sector] == L2_MODIFIED)
              && ref_model.line_scope.exists(sector[33:1]) && ref_model.line_scope[sector[33:1]] == command.scope) begin
            if (l2_state[sector] == L2_MODIFIED) begin
              fail($sformatf("bench: INVAL of scope %0d while sector %s is modified", command.scope, sector_text(sector)));
            end
            l2_set_state(sector, L2_INVALID, "INVAL");
          end
        end
      end
      default: begin
      end
    endcase
  endfunction

  // A full WRITE_BACK gives the permission up, and the L2 keeps the data as
  // a plain copy. A partial one is refused, so the sector stays as it was.
  function automatic void l2_write_gives_up(sector_t sector, data_t data, mask_t mask);
    if (mask != '1) begin
      return;
    end
    l2_data[sector] = data;
    l2_set_state(sector, L2_SHARED, "WRITE_BACK");
  endfunction

  // The newest full WRITE_BACK of a sector that has no WRITE_DONE yet
  function automatic l2_command l2_open_write_back(sector_t sector);
    l2_command newest;
    newest = null;
    foreach (l2_outstanding[tag]) begin
      if (l2_outstanding[tag].op == cpc_pkg::CMD_WRITE_BACK && l2_outstanding[tag].sector == sector
          && l2_outstanding[tag].mask == '1
          && (newest == null || l2_outstanding[tag].record.issued > newest.record.issued)) begin
        newest = l2_outstanding[tag];
      end
    end
    return newest;
  endfunction

  // ---------------------------------------------------------------------------
  // Recalls
  // ---------------------------------------------------------------------------

  // The answer is fixed when the RECALL is taken. A sector whose
  // WRITE_BACK has no WRITE_DONE yet is answered with that data again, so the
  // converter gets it whichever of the two it takes first. Sector 0 is
  // answered first unless a test asks for the other order.
  function automatic void l2_recall_answer(int id, line_t line);
    for (int i = 0; i < 2; i++) begin
      l2_recall_beat beat;
      l2_command write_back;
      sector_t sector;
      int sector_bit;
      sector_bit = l2_recall_high_first ? 1 - i : i;
      sector = {line, 1'(sector_bit)};
      write_back = l2_open_write_back(sector);
      beat = new();
      beat.id = id;
      beat.sector_bit = 1'(sector_bit);
      beat.last = i == 1;
      if (l2_state_of(sector) == L2_MODIFIED) begin
        beat.op = cpc_pkg::RCD_DATA;
        beat.data = l2_data[sector];
        beat.mask = '1;
        foreach (l2_partial_recall[i]) begin
          if (l2_partial_recall[i] == line) begin
            beat.mask = mask_t'({32{2'b01}});
          end
        end
      end else if (write_back != null && !l2_owns(sector)) begin
        beat.op = cpc_pkg::RCD_DATA;
        beat.data = write_back.data;
        beat.mask = '1;
        l2_recall_data_again++;
      end else if (l2_listed(l2_data_for_clean, line) && l2_state_of(sector) != L2_OWNED) begin
        beat.op = cpc_pkg::RCD_DATA;
        beat.data = ~ref_model.value(sector);
        beat.mask = '1;
      end else begin
        beat.op = cpc_pkg::RCD_ACK;
        beat.data = '0;
        beat.mask = '0;
      end
      if (l2_state.exists(sector)) begin
        l2_set_state(sector, L2_INVALID, "RECALL");
      end
      if (l2_recall_hold) begin
        l2_rcd_held.push_back(beat);
      end else begin
        l2_rcd_queue.push_back(beat);
      end
    end
  endfunction

  function automatic bit l2_listed(line_t lines[$], line_t line);
    foreach (lines[i]) begin
      if (lines[i] == line) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic void l2_recall_in(int id, line_t line);
    l2_recalls_in++;
    if (trace) begin
      $display("%0d l2_rcl id %0d line %s", cycle, id, sector_text({line, 1'b0}));
    end
    if (l2_recalls.exists(id)) begin
      fail($sformatf("RECALL with ID %0d while that recall is still unanswered", id));
      return;
    end
    l2_recalls[id] = line;
    l2_recall_seen[line] = cycle;
    l2_recall_answer(id, line);
  endfunction

  // ---------------------------------------------------------------------------
  // Fills and completions
  // ---------------------------------------------------------------------------

  function automatic void l2_fill_in(int tag, bit sector_bit, data_t data);
    l2_command command;
    sector_t sector;
    l2_fills_in++;
    l2_fill_return_due.push_back(cycle + l2_fill_credit_delay);
    if (trace) begin
      $display("%0d l2_fill tag %0d sector %0d data %h", cycle, tag, sector_bit, data[511:480]);
    end
    if ($isunknown({tag, sector_bit})) begin
      fail("l2_fill carries unknown bits");
      return;
    end
    ref_model.fill(tag, sector_bit, data);
    if (!l2_outstanding.exists(tag)) begin
      return;
    end
    command = l2_outstanding[tag];
    sector = {command.sector[33:1], sector_bit};
    l2_fill_seen_at[sector] = cycle;
    l2_data[sector] = data;
    if (command.op == cpc_pkg::CMD_READ_OWN) begin
      l2_set_state(sector, L2_OWNED, "READ_OWN fill");
    end else if (l2_state_of(sector) == L2_INVALID) begin
      l2_set_state(sector, L2_SHARED, "READ fill");
    end
    if (ref_model.fills_complete(tag)) begin
      ref_model.read_retired(tag);
      l2_outstanding.delete(tag);
    end
  endfunction

  function automatic void l2_completion_in(int op, int tag, bit error);
    done_e kind;
    l2_command command;
    cpc_command record;
    if (trace) begin
      $display("%0d l2_cpl op %0d tag %0d error %0d", cycle, op, tag, error);
    end
    if ($isunknown({op, tag, error})) begin
      fail("l2_cpl carries unknown bits");
      return;
    end
    kind = op == cpc_pkg::CPL_WRITE_DONE ? OP_WRITE_DONE : op == cpc_pkg::CPL_FLUSH_DONE ? OP_FLUSH_DONE
         : op == cpc_pkg::CPL_INVAL_DONE ? OP_INVAL_DONE : OP_FENCE_DONE;
    if (kind == OP_FENCE_DONE) begin
      l2_fences_seen++;
      l2_fence_done_order(tag);
    end
    if (kind == OP_WRITE_DONE) begin
      l2_writes_done++;
      if (l2_write_order.size() == 0 || l2_write_order[0] != tag) begin
        fail($sformatf("WRITE_DONE for tag %0d out of WRITE order (oldest WRITE has tag %0d)", tag,
                       l2_write_order.size() != 0 ? l2_write_order[0] : -1));
      end else begin
        void'(l2_write_order.pop_front());
      end
    end
    record = ref_model.completion(kind, tag, error);
    if (record == null || !l2_outstanding.exists(tag)) begin
      return;
    end
    command = l2_outstanding[tag];
    l2_outstanding.delete(tag);
    if (kind == OP_FLUSH_DONE) begin
      l2_flush_check(command);
    end
    if (kind == OP_INVAL_DONE) begin
      l2_inval_check(command);
    end
  endfunction

  // FENCE_DONE messages of one scope leave in FENCE order
  function automatic void l2_fence_done_order(int tag);
    foreach (l2_fence_order[scope]) begin
      foreach (l2_fence_order[scope][i]) begin
        if (l2_fence_order[scope][i] == tag) begin
          if (i != 0) begin
            fail($sformatf("FENCE_DONE for tag %0d of scope %0d ahead of the earlier FENCE tag %0d", tag, scope,
                           l2_fence_order[scope][0]));
          end
          l2_fence_order[scope].delete(i);
          return;
        end
      end
    end
  endfunction

  // Every line of the scope read with ownership before the FLUSH must have
  // been recalled by its FLUSH_DONE.
  function automatic void l2_flush_check(l2_command command);
    foreach (l2_line_read_at[line]) begin
      if (l2_line_read_at[line] < command.record.issued && ref_model.line_scope.exists(line)
          && ref_model.line_scope[line] == command.scope) begin
        for (int sector_bit = 0; sector_bit < 2; sector_bit++) begin
          if (l2_owns({line, 1'(sector_bit)})) begin
            fail($sformatf("FLUSH_DONE of scope %0d while the L2 still holds sector %s", command.scope,
                           sector_text({line, 1'(sector_bit)})));
          end
        end
      end
    end
    foreach (command.record.fence_waits[i]) begin
      if (!command.record.fence_waits[i].completed) begin
        fail($sformatf("FLUSH_DONE of scope %0d before the recall data of sector %s reached the host",
                       command.scope, sector_text(command.record.fence_waits[i].sector)));
      end
    end
  endfunction

  function automatic void l2_inval_check(l2_command command);
    foreach (l2_line_read_at[line]) begin
      if (l2_line_read_at[line] < command.record.issued && ref_model.line_scope.exists(line)
          && ref_model.line_scope[line] == command.scope) begin
        for (int sector_bit = 0; sector_bit < 2; sector_bit++) begin
          if (ref_model.home_view({line, 1'(sector_bit)}) == GRANT_OWNED) begin
            fail($sformatf("INVAL_DONE of scope %0d while the converter still owns sector %s", command.scope,
                           sector_text({line, 1'(sector_bit)})));
          end
        end
      end
    end
  endfunction

  // Fills and completions of a cycle are taken before its RECALL, so a
  // RECALL finds everything sent with it or earlier.
  function automatic void l2_receive(bit link_up);
    if (l2_fill_valid === 1'b1) begin
      if (!link_up) begin
        if (!l2_lost_in_reset()) begin
          fail("fill sent while the L2 link is down");
        end
      end else if (l2_fill_held == 0) begin
        fail("fill sent without a fill credit");
      end else begin
        l2_fill_held--;
        l2_fill_in(l2_fill_tag, l2_fill_sector, l2_fill_data);
      end
    end
    if (l2_cpl_valid === 1'b1) begin
      if (!link_up) begin
        if (!l2_lost_in_reset()) begin
          fail("completion sent while the L2 link is down");
        end
      end else if (l2_cpl_held == 0) begin
        fail("completion sent without a completion credit");
      end else begin
        l2_cpl_held--;
        l2_cpl_return++;
        l2_completion_in(l2_cpl_op, l2_cpl_tag, l2_cpl_error);
      end
    end
    if (l2_rcl_valid === 1'b1) begin
      if (!link_up) begin
        if (!l2_lost_in_reset()) begin
          fail("RECALL sent while the L2 link is down");
        end
      end else if (l2_rcl_held == 0) begin
        fail("RECALL sent without a recall credit");
      end else begin
        l2_rcl_held--;
        l2_rcl_return++;
        l2_recall_in(l2_rcl_id, l2_rcl_addr);
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Step
  // ---------------------------------------------------------------------------

  // The op of a write is chosen as it leaves, from the permission the L2
  // holds then.
  function automatic void l2_choose_write_op(l2_command command);
    line_t line;
    line = command.sector[33:1];
    if (command.op == cpc_pkg::CMD_WRITE && l2_owns(command.sector)) begin
      command.op = cpc_pkg::CMD_WRITE_BACK;
    end
    if (command.op == cpc_pkg::CMD_WRITE_LINE && (l2_owns({line, 1'b0}) || l2_owns({line, 1'b1}))) begin
      fail($sformatf("bench: WRITE_LINE of line %s, which the L2 holds with permission", sector_text({line, 1'b0})));
    end
  endfunction

  task automatic l2_step();
    bit link_up;
    link_up = (l2_cpc_up === 1'b1) && l2_peer_up && l2_up && !core_in_reset;

    // Level changes, for the checks of an L2 reset
    if (l2_peer_up !== 1'b1 && l2_peer_was_up) begin
      l2_peer_fall_cycle = cycle;
    end
    l2_peer_was_up = l2_peer_up === 1'b1;
    if (l2_cpc_up !== 1'b1 && l2_cpc_was_up) begin
      l2_cpc_fall_cycle = cycle;
    end
    if (l2_cpc_up === 1'b1 && !l2_cpc_was_up) begin
      l2_cpc_rise_cycle = cycle;
    end
    l2_cpc_was_up = l2_cpc_up === 1'b1;

    // Command use of l2_cmd, for the workload
    if (link_up && l2_cmd_valid === 1'b1) begin
      l2_cmd_op_count[l2_cmd_op]++;
    end else if (link_up) begin
      l2_cmd_idle_cycles++;
      l2_cmd_idle_last = cycle;
    end

    if (link_up && !l2_link_was_up) begin
      l2_clear_link();
      l2_link_up_cycle = cycle;
      l2_first_credit_cycle = -1;
      l2_first_cmd_credit_cycle = -1;
      l2_first_command_cycle = -1;
      l2_rcl_return = l2_rcl_depth;
      l2_fill_return = l2_fill_depth;
      l2_cpl_return = l2_cpl_depth;
    end
    if (!link_up && l2_link_was_up) begin
      l2_clear_link();
      l2_link_down_cycle = cycle;
    end
    l2_link_was_up = link_up;

    // Credits from the converter
    if (link_up) begin
      if (l2_cmd_credit === 1'b1) begin
        l2_cmd_credits++;
        if (l2_first_cmd_credit_cycle < 0) begin
          l2_first_cmd_credit_cycle = cycle;
        end
      end
      if (l2_wd_credit === 1'b1) begin
        l2_wd_credits++;
      end
      if (l2_rcd_credit === 1'b1) begin
        l2_rcd_credits++;
      end
      if ((l2_cmd_credit === 1'b1 || l2_wd_credit === 1'b1 || l2_rcd_credit === 1'b1) && l2_first_credit_cycle < 0) begin
        l2_first_credit_cycle = cycle;
      end
      if (l2_cmd_credits > CONVERTER_CREDITS || l2_wd_credits > CONVERTER_CREDITS || l2_rcd_credits > CONVERTER_CREDITS) begin
        fail($sformatf("converter returned more credits than it advertises (cmd %0d, wd %0d, rcd %0d)",
                       l2_cmd_credits, l2_wd_credits, l2_rcd_credits));
      end
    end else if (!core_in_reset && !l2_lost_in_reset()
                 && (l2_cmd_credit === 1'b1 || l2_wd_credit === 1'b1 || l2_rcd_credit === 1'b1)) begin
      fail("credit pulse from the converter while the L2 link is down");
    end

    // Messages from the converter
    if (!core_in_reset) begin
      l2_receive(link_up);
    end

    // Credits to the converter
    l2_rcl_credit <= 0;
    l2_fill_credit <= 0;
    l2_cpl_credit <= 0;
    if (link_up && l2_rcl_return > 0 && !l2_rcl_withhold) begin
      l2_rcl_credit <= 1;
      l2_rcl_return--;
      l2_rcl_held++;
    end
    if (link_up && l2_fill_return > 0 && !l2_fill_withhold) begin
      l2_fill_credit <= 1;
      l2_fill_return--;
      l2_fill_held++;
    end else if (link_up && l2_fill_return_due.size() != 0 && l2_fill_return_due[0] <= cycle && !l2_fill_withhold) begin
      l2_fill_credit <= 1;
      l2_fill_held++;
      void'(l2_fill_return_due.pop_front());
    end
    if (link_up && l2_cpl_return > 0 && !l2_cpl_withhold) begin
      l2_cpl_credit <= 1;
      l2_cpl_return--;
      l2_cpl_held++;
    end

    // Messages to the converter
    if (trace && link_up && l2_cmd_queue.size() != 0 && l2_cmd_credits == 0) begin
      $display("%0d l2 waits for a command credit", cycle);
    end

    if (trace && link_up && l2_wd_queue.size() != 0 && l2_wd_credits == 0) begin
      $display("%0d l2 waits for a write data credit", cycle);
    end
    l2_cmd_valid <= 0;
    l2_wd_valid <= 0;
    l2_rcd_valid <= 0;
    if (link_up && l2_cmd_credits > 0 && l2_cmd_queue.size() != 0 && l2_cmd_queue[0].due <= cycle + 1) begin
      l2_command command;
      int tag;
      command = l2_cmd_queue[0];
      tag = l2_free_tag();
      if (tag < 0 && trace) begin
        $display("%0d l2 has no free tag (%0d outstanding)", cycle, l2_outstanding.size());
      end
      if (tag >= 0) begin
        void'(l2_cmd_queue.pop_front());
        l2_choose_write_op(command);
        command.tag = tag;
        l2_cmd_credits--;
        if (l2_first_command_cycle < 0) begin
          l2_first_command_cycle = cycle + 1;
        end
        l2_cmd_valid <= 1;
        l2_cmd_op <= 3'(command.op);
        l2_cmd_tag <= 8'(tag);
        l2_cmd_addr <= command.sector;
        l2_cmd_scope <= 5'(command.scope);
        l2_command_sent(command);
      end
    end
    if (link_up && l2_wd_credits > 0 && l2_wd_queue.size() != 0 && !l2_wd_withhold) begin
      l2_write_beat beat;
      beat = l2_wd_queue.pop_front();
      l2_wd_credits--;
      l2_wd_valid <= 1;
      l2_wd_data <= beat.data;
      l2_wd_be <= beat.mask;
    end
    if (!l2_recall_hold) begin
      while (l2_rcd_held.size() != 0) begin
        l2_rcd_queue.push_back(l2_rcd_held.pop_front());
      end
    end
    if (link_up && l2_rcd_credits > 0 && l2_rcd_queue.size() != 0) begin
      l2_recall_beat beat;
      beat = l2_rcd_queue.pop_front();
      l2_rcd_credits--;
      if (trace) begin
        $display("%0d l2_rcd op %0d id %0d sector %0d", cycle + 1, beat.op, beat.id, beat.sector_bit);
      end
      l2_rcd_last_sent = cycle + 1;
      l2_rcd_valid <= 1;
      l2_rcd_op <= 2'(beat.op);
      l2_rcd_id <= 3'(beat.id);
      l2_rcd_sector <= beat.sector_bit;
      l2_rcd_data <= beat.data;
      l2_rcd_be <= beat.mask;
      if (l2_recalls.exists(beat.id) && beat.last) begin
        l2_recalls.delete(beat.id);
      end
    end
    l2_peer_up <= l2_up;
  endtask
