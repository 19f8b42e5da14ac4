// =============================================================================
// seq_drain.sv
// Drain bounds per stream, two epochs and bypass
// =============================================================================

module seq_drain
  import copy_seq_pkg::*;
  import seq_pkg::*;
(
  input  logic                             clk,
  input  logic                             reset_n,
  input  logic                             scan_mode,

  // one drained entry per cycle, from the drain stage of the slot table
  input  logic                             drain_valid,
  input  logic [SLOT_W-1:0]                drain_slot,
  input  logic [STREAM_W-1:0]              drain_stream,
  input  logic                             drain_bypass,
  input  logic [SEQ_W-1:0]                 drain_mark,
  input  seq_ranges_t                      drain_ranges,
  output logic                             drain_accept,
  output logic                             drained_valid,
  output logic [SLOT_W-1:0]                drained_slot,

  // the stream's poller copy has taken its slot or was dropped
  input  logic [N_STREAMS-1:0]             merge_request,
  input  logic [N_STREAMS-1:0][SEQ_W-1:0]  retire_count,

  output seq_bound_t [N_STREAMS-1:0]       old_bound,
  output seq_bound_t [N_STREAMS-1:0]       new_bound,
  output seq_bound_t [N_STREAMS-1:0]       bypass_bound,
  output logic [N_STREAMS-1:0]             bypass_busy
);

  // ---------------------------------------------------------------------------
  // Merges of bypass bounds
  // ---------------------------------------------------------------------------

  // A bypass bound joins the new epoch of its stream after the poller copy
  // has left. The next merge is picked into a register, and it goes ahead of
  // drains, which wait in their slots. Merges happen once per acquire.
  logic [N_STREAMS-1:0] merge_pending;
  logic [N_STREAMS-1:0] merge_pick;
  logic                 merge_seen;
  logic                 merge_next;
  logic [STREAM_W-1:0]  merge_stream;
  logic [N_STREAMS-1:0] merge_onehot;
  logic                 merge_taken;

  always_comb begin
    merge_seen = 1'b0;
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      merge_pick[stream] = merge_pending[stream] & ~merge_seen & (~merge_next | merge_taken);
      merge_seen         = merge_seen | merge_pending[stream];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      merge_pending <= '0;
      merge_next    <= 1'b0;
      merge_stream  <= '0;
      merge_onehot  <= '0;
    end else begin
      merge_pending <= merge_request | (merge_pending & ~merge_pick);
      if (~merge_next | merge_taken) begin
        merge_next   <= (merge_pick != '0);
        merge_onehot <= merge_pick;
      end
      for (int stream = 0; stream < N_STREAMS; stream++) begin
        if (merge_pick[stream]) begin
          merge_stream <= STREAM_W'(stream);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Epoch ages
  // ---------------------------------------------------------------------------

  // Whether an epoch's youngest copy has retired is registered, so an epoch
  // clears a cycle late but never early. A join clears it, and a rotation
  // takes the mark that moves.
  logic [N_STREAMS-1:0] old_retired;
  logic [N_STREAMS-1:0] new_retired;
  logic [N_STREAMS-1:0] old_keep;
  logic [N_STREAMS-1:0] new_keep;
  logic [N_STREAMS-1:0] rotate;

  always_comb begin
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      old_keep[stream] = old_bound[stream].valid & ~old_retired[stream];
      new_keep[stream] = new_bound[stream].valid & ~new_retired[stream];
      rotate[stream]   = ~old_keep[stream] & new_keep[stream];
    end
  end

  // ---------------------------------------------------------------------------
  // Operation select, compare and write
  // ---------------------------------------------------------------------------

  // An operation reads its bound when it is taken, is compared with it in
  // the next cycle and written in the one after. The bound must not be
  // written in between, so an operation on the stream of one still in
  // flight waits.
  logic                sel_valid;
  logic                sel_merge;
  logic [SLOT_W-1:0]   sel_slot;
  logic [STREAM_W-1:0] sel_stream;
  logic                sel_to_bypass;
  logic                sel_addition_valid;
  logic [SEQ_W-1:0]    sel_mark;
  seq_ranges_t         sel_ranges;
  logic                sel_base_valid;
  logic [SEQ_W-1:0]    sel_base_mark;
  seq_ranges_t         sel_base_ranges;

  logic                op_valid;
  logic                op_merge;
  logic [SLOT_W-1:0]   op_slot;
  logic [STREAM_W-1:0] op_stream;
  logic                op_to_bypass;
  logic                op_addition_valid;
  logic [SEQ_W-1:0]    op_mark;
  seq_ranges_t         op_ranges;
  logic                op_base_valid;
  logic [SEQ_W-1:0]    op_base_mark;
  seq_ranges_t         op_base_ranges;
  logic                op_younger;
  logic [3:0]          op_upper_beyond;
  logic [3:0]          op_upper_equal;
  logic [3:0]          op_lower_beyond;

  localparam int HALF = ADDR_W / 2;

  logic [STREAM_W-1:0] take_stream;
  logic                take_conflict;
  logic                take;

  assign take_stream   = merge_next ? merge_stream : drain_stream;
  assign take_conflict = (sel_valid & (sel_stream == take_stream)) | (op_valid & (op_stream == take_stream));
  assign merge_taken   = merge_next & ~take_conflict;
  assign drain_accept  = ~merge_next & drain_valid & ~take_conflict;
  assign take          = merge_taken | drain_accept;

  // The bounds are selected one-hot, from registered streams only
  logic [N_STREAMS-1:0] take_onehot;
  seq_bound_t           take_new;
  seq_bound_t           take_bypass;
  logic                 take_to_bypass;

  always_comb begin
    take_new    = '0;
    take_bypass = '0;
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      take_onehot[stream] = merge_next ? merge_onehot[stream] : (drain_stream == STREAM_W'(stream));
      take_new            = take_new | (take_onehot[stream] ? new_bound[stream] : '0);
      take_bypass         = take_bypass | (take_onehot[stream] ? bypass_bound[stream] : '0);
    end
    take_new.valid = ((take_onehot & new_keep & ~rotate) != '0);
    take_to_bypass = ~merge_next & drain_bypass;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      sel_valid <= 1'b0;
      op_valid  <= 1'b0;
    end else begin
      sel_valid <= take;
      op_valid  <= sel_valid;
    end
  end

  // Both stages are loaded in every cycle and qualified by their valid bits
  always_ff @(posedge clk) begin
    sel_merge          <= merge_next;
    sel_slot           <= drain_slot;
    sel_stream         <= take_stream;
    sel_to_bypass      <= take_to_bypass;
    sel_addition_valid <= merge_next ? take_bypass.valid : 1'b1;
    sel_mark           <= merge_next ? take_bypass.mark : drain_mark;
    sel_ranges         <= merge_next ? take_bypass.ranges : drain_ranges;
    sel_base_valid     <= take_to_bypass ? take_bypass.valid : take_new.valid;
    sel_base_mark      <= take_to_bypass ? take_bypass.mark : take_new.mark;
    sel_base_ranges    <= take_to_bypass ? take_bypass.ranges : take_new.ranges;
  end

  always_ff @(posedge clk) begin
    op_merge           <= sel_merge;
    op_slot            <= sel_slot;
    op_stream          <= sel_stream;
    op_to_bypass       <= sel_to_bypass;
    op_addition_valid  <= sel_addition_valid;
    op_mark            <= sel_mark;
    op_ranges          <= sel_ranges;
    op_base_valid      <= sel_base_valid;
    op_base_mark       <= sel_base_mark;
    op_base_ranges     <= sel_base_ranges;
    op_younger         <= (sel_base_mark - sel_mark) >= SEQ_W'(1 << (SEQ_W - 1));
    op_upper_beyond[0] <= sel_ranges.src_lo[ADDR_W-1:HALF] < sel_base_ranges.src_lo[ADDR_W-1:HALF];
    op_upper_beyond[1] <= sel_ranges.src_hi[ADDR_W-1:HALF] > sel_base_ranges.src_hi[ADDR_W-1:HALF];
    op_upper_beyond[2] <= sel_ranges.dst_lo[ADDR_W-1:HALF] < sel_base_ranges.dst_lo[ADDR_W-1:HALF];
    op_upper_beyond[3] <= sel_ranges.dst_hi[ADDR_W-1:HALF] > sel_base_ranges.dst_hi[ADDR_W-1:HALF];
    op_upper_equal[0]  <= sel_ranges.src_lo[ADDR_W-1:HALF] == sel_base_ranges.src_lo[ADDR_W-1:HALF];
    op_upper_equal[1]  <= sel_ranges.src_hi[ADDR_W-1:HALF] == sel_base_ranges.src_hi[ADDR_W-1:HALF];
    op_upper_equal[2]  <= sel_ranges.dst_lo[ADDR_W-1:HALF] == sel_base_ranges.dst_lo[ADDR_W-1:HALF];
    op_upper_equal[3]  <= sel_ranges.dst_hi[ADDR_W-1:HALF] == sel_base_ranges.dst_hi[ADDR_W-1:HALF];
    op_lower_beyond[0] <= sel_ranges.src_lo[HALF-1:0] < sel_base_ranges.src_lo[HALF-1:0];
    op_lower_beyond[1] <= sel_ranges.src_hi[HALF-1:0] > sel_base_ranges.src_hi[HALF-1:0];
    op_lower_beyond[2] <= sel_ranges.dst_lo[HALF-1:0] < sel_base_ranges.dst_lo[HALF-1:0];
    op_lower_beyond[3] <= sel_ranges.dst_hi[HALF-1:0] > sel_base_ranges.dst_hi[HALF-1:0];
  end

  // Each compare is taken in two halves, joined after the register
  logic [4:0] op_take_addition;

  assign op_take_addition[0]   = op_younger;
  assign op_take_addition[4:1] = op_upper_beyond | (op_upper_equal & op_lower_beyond);

  assign drained_valid = op_valid & ~op_merge;
  assign drained_slot  = op_slot;

  // ---------------------------------------------------------------------------
  // Merge
  // ---------------------------------------------------------------------------

  // A base that has rotated into the old epoch or retired since the compare
  // is still merged, which only widens the new epoch. One that was empty at
  // the compare stays empty, because an operation on the stream waits.
  logic             base_valid;
  logic [SEQ_W-1:0] merged_mark;
  seq_ranges_t      merged_ranges;

  assign base_valid = op_base_valid;

  always_comb begin
    merged_mark          = op_base_mark;
    merged_ranges        = op_base_ranges;
    if (op_take_addition[0] | ~base_valid) begin
      merged_mark = op_mark;
    end
    if (op_take_addition[1] | ~base_valid) begin
      merged_ranges.src_lo = op_ranges.src_lo;
    end
    if (op_take_addition[2] | ~base_valid) begin
      merged_ranges.src_hi = op_ranges.src_hi;
    end
    if (op_take_addition[3] | ~base_valid) begin
      merged_ranges.dst_lo = op_ranges.dst_lo;
    end
    if (op_take_addition[4] | ~base_valid) begin
      merged_ranges.dst_hi = op_ranges.dst_hi;
    end
  end

  // ---------------------------------------------------------------------------
  // Bounds
  // ---------------------------------------------------------------------------

  // Joins go to the new epoch. When the old epoch has retired, the new one
  // takes its place and stops growing, so the bounds of a busy stream clear.
  // The bound values sit behind clock gates and take one source each.
  for (genvar stream = 0; stream < N_STREAMS; stream++) begin : g_stream
    logic             op_here;
    logic             merging;
    logic             join_main;
    logic             join_bypass;
    logic             old_clk;
    logic             new_clk;
    logic             bypass_clk;
    logic             old_valid;
    logic             new_valid;
    logic             bypass_valid;
    logic [SEQ_W-1:0] old_mark;
    logic [SEQ_W-1:0] new_mark;
    logic [SEQ_W-1:0] bypass_mark;
    seq_ranges_t      old_ranges;
    seq_ranges_t      new_ranges;
    seq_ranges_t      bypass_ranges;

    assign op_here     = op_valid & (op_stream == STREAM_W'(stream));
    assign merging     = op_here & op_merge;
    assign join_main   = op_here & ~op_to_bypass & op_addition_valid;
    assign join_bypass = op_here & op_to_bypass;

    clk_gate u_old_gate (
      .clk     (clk),
      .en      (rotate[stream]),
      .test_en (scan_mode),
      .gclk    (old_clk)
    );

    clk_gate u_new_gate (
      .clk     (clk),
      .en      (join_main),
      .test_en (scan_mode),
      .gclk    (new_clk)
    );

    clk_gate u_bypass_gate (
      .clk     (clk),
      .en      (join_bypass),
      .test_en (scan_mode),
      .gclk    (bypass_clk)
    );

    always_ff @(posedge old_clk) begin
      old_mark   <= new_mark;
      old_ranges <= new_ranges;
    end

    always_ff @(posedge new_clk) begin
      new_mark   <= merged_mark;
      new_ranges <= merged_ranges;
    end

    always_ff @(posedge bypass_clk) begin
      bypass_mark   <= merged_mark;
      bypass_ranges <= merged_ranges;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        old_retired[stream] <= 1'b0;
        new_retired[stream] <= 1'b0;
      end else begin
        old_retired[stream] <= rotate[stream] ? seq_retired(new_mark, retire_count[stream])
                                              : seq_retired(old_mark, retire_count[stream]);
        new_retired[stream] <= ~join_main & seq_retired(new_mark, retire_count[stream]);
      end
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        old_valid    <= 1'b0;
        new_valid    <= 1'b0;
        bypass_valid <= 1'b0;
      end else begin
        old_valid    <= old_keep[stream] | rotate[stream];
        new_valid    <= join_main | (new_keep[stream] & ~rotate[stream]);
        bypass_valid <= join_bypass | (bypass_valid & ~merging);
      end
    end

    assign old_bound[stream]    = '{valid: old_valid, mark: old_mark, ranges: old_ranges};
    assign new_bound[stream]    = '{valid: new_valid, mark: new_mark, ranges: new_ranges};
    assign bypass_bound[stream] = '{valid: bypass_valid, mark: bypass_mark, ranges: bypass_ranges};

    // A new acquire copy waits until the bypass bound of the last one has
    // joined the new epoch
    assign bypass_busy[stream] = bypass_valid
                               | merge_pending[stream]
                               | (merge_next & (merge_stream == STREAM_W'(stream)))
                               | (sel_valid & (sel_stream == STREAM_W'(stream)))
                               | op_here;
  end

endmodule
