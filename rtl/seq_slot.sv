// =============================================================================
// seq_slot.sv
// Read side of one slot and its dependency entry
// =============================================================================

module seq_slot
  import copy_seq_pkg::*;
  import seq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_mode,

  // reserved by the exit decision, claimed by the exit registers, then
  // loaded from the load stage with the first values computed there
  input  logic                    reserved,
  input  logic                    claim,
  input  logic                    load,
  input  logic [STREAM_W-1:0]     load_stream,
  input  logic                    load_bypass,
  input  logic [LINE_ADDR_W-1:0]  load_line,
  input  logic [ROW_LINES_W-1:0]  load_row_lines,
  input  logic [ROW_COUNT_W-1:0]  load_rows_left,
  input  logic [ADDR_W-1:0]       load_next_start,
  input  logic [ROW_LINES_W-1:0]  load_next_lines,
  input  logic [PITCH_W-1:0]      load_src_pitch,
  input  logic [ROW_LEN_W-1:0]    load_row_len_minus_one,

  // issue loop
  input  logic                    grant,
  output logic                    want,
  output logic                    last,
  output logic                    tail,
  output logic                    bank,
  output logic [LINE_ADDR_W-1:0]  line,

  // write side
  input  logic                    done,
  input  logic                    wr_room,
  output logic                    free_idle,
  output logic                    free_ahead,

  // dependency entry
  input  logic                    bypass_clear,
  input  logic [STREAM_W-1:0]     bypass_clear_stream,
  input  logic                    drain_pick,
  input  logic                    drain_done,
  output logic                    entry_valid,
  output logic [STREAM_W-1:0]     entry_stream,
  output logic                    entry_bypass,
  output logic                    drain_request
);

  // ---------------------------------------------------------------------------
  // Clock gates
  // ---------------------------------------------------------------------------

  logic entry_clk;
  logic line_clk;
  logic row_clk;
  logic row_pending;

  clk_gate u_entry_gate (
    .clk     (clk),
    .en      (load),
    .test_en (scan_mode),
    .gclk    (entry_clk)
  );

  // The line registers' gate opens for every cycle in which the slot asks
  // for a read, because the grant comes too late for the gate's enable.
  clk_gate u_line_gate (
    .clk     (clk),
    .en      (load | want),
    .test_en (scan_mode),
    .gclk    (line_clk)
  );

  clk_gate u_row_gate (
    .clk     (clk),
    .en      (load | row_pending),
    .test_en (scan_mode),
    .gclk    (row_clk)
  );

  // ---------------------------------------------------------------------------
  // Source address generator
  // ---------------------------------------------------------------------------

  // A grant loads the line registers only. At the end of a row they take
  // the next row, whose values are ready, and the row registers move on to
  // the row after it in the following cycle. A slot whose next row is a
  // single line therefore skips one cycle after each row.
  logic [ROW_LINES_W-1:0]     row_lines_left;
  logic                       row_end;
  logic [ROW_COUNT_W-1:0]     rows_left;
  logic                       last_row;
  logic [ADDR_W-1:0]          next_start;
  logic [ROW_LINES_W-1:0]     next_lines;
  logic                       next_single;
  logic [PITCH_W-1:0]         src_pitch;
  logic [ROW_LEN_W-1:0]       row_len_minus_one;
  logic [ADDR_W-1:0]          following_start;
  logic [5:0]                 following_offset;
  logic [ROW_LINES_W-1:0]     following_lines;

  // The row's offset in its first line is summed on its own, so that the
  // line count does not wait for the carry of the whole address.
  assign following_start  = next_start + ADDR_W'(src_pitch);
  assign following_offset = next_start[5:0] + src_pitch[5:0];
  assign following_lines  = seq_row_lines(following_offset, row_len_minus_one);

  assign last = row_end & last_row;

  // The issue loop keeps the grant to the end of the copy once no more than
  // one run of 32 reads is left after the current line.
  assign tail = last_row & (row_lines_left <= ROW_LINES_W'(32));

  // The values after a grant are selected by registers only, and the grant
  // picks them or the held values with the last multiplexer.
  logic [LINE_ADDR_W-1:0] line_held;
  logic [ROW_LINES_W-1:0] lines_held;
  logic                   end_held;
  logic [LINE_ADDR_W-1:0] line_granted;
  logic [ROW_LINES_W-1:0] lines_granted;
  logic                   end_granted;

  always_comb begin
    if (load) begin
      line_held  = load_line;
      lines_held = load_row_lines;
      end_held   = (load_row_lines == '0);
    end else begin
      line_held  = line;
      lines_held = row_lines_left;
      end_held   = row_end;
    end
    if (row_end) begin
      line_granted  = next_start[ADDR_W-1:6];
      lines_granted = next_lines;
      end_granted   = next_single;
    end else begin
      line_granted  = line + 1'b1;
      lines_granted = row_lines_left - 1'b1;
      end_granted   = (row_lines_left == ROW_LINES_W'(1));
    end
  end

  always_ff @(posedge line_clk) begin
    line           <= grant ? line_granted : line_held;
    row_lines_left <= grant ? lines_granted : lines_held;
    row_end        <= grant ? end_granted : end_held;
  end

  always_ff @(posedge row_clk) begin
    if (load) begin
      rows_left   <= load_rows_left;
      last_row    <= (load_rows_left == '0);
      next_start  <= load_next_start;
      next_lines  <= load_next_lines;
      next_single <= (load_next_lines == '0);
    end else begin
      rows_left   <= rows_left - 1'b1;
      last_row    <= (rows_left == ROW_COUNT_W'(1));
      next_start  <= following_start;
      next_lines  <= following_lines;
      next_single <= seq_row_single(following_offset, row_len_minus_one);
    end
  end

  always_ff @(posedge entry_clk) begin
    src_pitch         <= load_src_pitch;
    row_len_minus_one <= load_row_len_minus_one;
  end

  // ---------------------------------------------------------------------------
  // Read progress, banks and read-ahead
  // ---------------------------------------------------------------------------

  // Consecutive reads of a slot alternate banks, across copies. A copy loaded
  // while an older copy of the slot is still writing reads ahead, and stops
  // at AHEAD_LINES until the older copy is done. The write side sees a copy
  // in the cycle of the claim, and can report it done soon after, so the
  // copy is counted from its claim.
  //
  // The read request is registered, so that the issue loop starts at a
  // register. Every value that a grant changes is formed for both outcomes
  // from registers, and the grant only selects between them.
  logic       active;
  logic [1:0] pending;
  logic       ahead;
  logic [3:0] ahead_reads;
  logic       active_held;
  logic       active_granted;
  logic [1:0] pending_next;
  logic       ahead_next;
  logic [3:0] reads_held;
  logic [3:0] reads_granted;
  logic       want_held;
  logic       want_granted;
  logic [1:0] pending_after_done;

  assign pending_after_done = pending - {1'b0, done};

  always_comb begin
    active_held    = load | active;
    active_granted = active & ~last;
    pending_next   = pending_after_done;
    ahead_next     = ahead & ~done;
    reads_held     = ahead_reads;
    reads_granted  = ahead ? (ahead_reads + 1'b1) : ahead_reads;
    if (claim) begin
      pending_next  = pending_after_done + 1'b1;
      ahead_next    = (pending_after_done != 2'd0);
      reads_held    = '0;
      reads_granted = '0;
    end
    want_held    = active_held & ~(ahead_next & (reads_held == 4'(AHEAD_LINES)));
    want_granted = active_granted & ~(ahead_next & (reads_granted == 4'(AHEAD_LINES)))
                 & ~(row_end & ~last_row & next_single);
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      active      <= 1'b0;
      bank        <= 1'b0;
      pending     <= 2'd0;
      ahead       <= 1'b0;
      ahead_reads <= '0;
      want        <= 1'b0;
      row_pending <= 1'b0;
    end else begin
      row_pending <= grant & row_end & ~last_row;
      active      <= grant ? active_granted : active_held;
      pending     <= pending_next;
      ahead       <= ahead_next;
      ahead_reads <= grant ? reads_granted : reads_held;
      want        <= grant ? want_granted : want_held;
      if (grant) begin
        bank <= ~bank;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dependency entry
  // ---------------------------------------------------------------------------

  // The entry's ranges are kept by the dependency check, and its state here.
  // The entry drains into its stream's bounds once the last read is issued,
  // which is always before the write side reports the copy done. It is
  // picked into the drain stage, joins the bounds a cycle or more later, and
  // stays valid for one cycle after that, because the check reads the bounds
  // one cycle before the entries.
  logic draining;
  logic bypass_hit;
  logic load_bypass_kept;

  assign bypass_hit       = bypass_clear & (entry_stream == bypass_clear_stream);
  assign load_bypass_kept = load_bypass & ~(bypass_clear & (load_stream == bypass_clear_stream));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_valid   <= 1'b0;
      entry_bypass  <= 1'b0;
      drain_request <= 1'b0;
      draining      <= 1'b0;
    end else if (load) begin
      entry_valid   <= 1'b1;
      entry_bypass  <= load_bypass_kept;
      drain_request <= 1'b0;
      draining      <= 1'b0;
    end else begin
      if (draining) begin
        entry_valid <= 1'b0;
        draining    <= 1'b0;
      end
      if (drain_done) begin
        draining <= 1'b1;
      end
      if (drain_pick) begin
        drain_request <= 1'b0;
      end else if (grant & last) begin
        drain_request <= 1'b1;
      end
      if (bypass_hit) begin
        entry_bypass <= 1'b0;
      end
    end
  end

  always_ff @(posedge entry_clk) begin
    entry_stream <= load_stream;
  end

  // ---------------------------------------------------------------------------
  // Free slot
  // ---------------------------------------------------------------------------

  logic free_base;

  assign free_base  = ~active & ~entry_valid & ~reserved & ~claim & ~load & wr_room & (pending != 2'd2);
  assign free_idle  = free_base & (pending == 2'd0);
  assign free_ahead = free_base & (pending == 2'd1);

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n) !done || (pending != 2'd0));
  assert property (@(posedge clk) disable iff (!reset_n) !grant || want);
  assert property (@(posedge clk) disable iff (!reset_n) !claim || (~active & ~entry_valid & (pending_after_done != 2'd2)));
  assert property (@(posedge clk) disable iff (!reset_n) !load || (~active & ~entry_valid));
  assert property (@(posedge clk) disable iff (!reset_n) ahead_reads <= 4'(AHEAD_LINES));
  assert property (@(posedge clk) disable iff (!reset_n) !ahead || (pending == 2'd2));

endmodule
