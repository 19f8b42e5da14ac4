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
  input  logic                    load_entry,
  input  seq_ranges_t             load_ranges,
  input  logic [STREAM_W-1:0]     load_stream,
  input  logic [SEQ_W-1:0]        load_seq,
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
  output logic [SEQ_W-1:0]        entry_seq,
  output logic                    entry_bypass,
  output seq_ranges_t             entry_ranges,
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
  logic [ROW_LINES_W-1:0]     following_lines;
  logic                       row_change;

  assign following_start = next_start + ADDR_W'(src_pitch);
  assign following_lines = seq_row_lines(following_start[5:0], row_len_minus_one);
  assign row_change      = grant & row_end & ~last_row;

  assign last = row_end & last_row;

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
      next_single <= (following_lines == '0);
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
  // in the cycle of the claim, and can report an empty copy done in the
  // next, so the copy is counted from its claim.
  // The read request itself is registered, from the next state of the
  // slot, so that the issue loop starts at a register.
  logic       active;
  logic [1:0] pending;
  logic       ahead;
  logic [3:0] ahead_reads;
  logic       active_next;
  logic [1:0] pending_next;
  logic       ahead_next;
  logic [3:0] ahead_reads_next;
  logic [1:0] pending_after_done;

  assign pending_after_done = pending - {1'b0, done};

  always_comb begin
    active_next      = active;
    pending_next     = pending_after_done;
    ahead_next       = ahead & ~done;
    ahead_reads_next = ahead_reads;
    if (load) begin
      active_next = load_entry;
    end else if (grant & last) begin
      active_next = 1'b0;
    end
    if (claim) begin
      pending_next     = pending_after_done + 1'b1;
      ahead_next       = (pending_after_done != 2'd0);
      ahead_reads_next = '0;
    end else if (grant & ahead) begin
      ahead_reads_next = ahead_reads + 1'b1;
    end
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
      row_pending <= ~load & row_change;
      active      <= active_next;
      pending     <= pending_next;
      ahead       <= ahead_next;
      ahead_reads <= ahead_reads_next;
      want        <= active_next & ~(ahead_next & (ahead_reads_next == 4'(AHEAD_LINES))) & ~(row_change & next_single);
      if (grant) begin
        bank <= ~bank;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dependency entry
  // ---------------------------------------------------------------------------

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
      entry_valid   <= load_entry;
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
    entry_seq    <= load_seq;
    entry_ranges <= load_ranges;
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
