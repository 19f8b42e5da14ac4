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

  // bounds of the stream of the copy being checked, registered
  input  logic [STREAM_W-1:0]              check_stream,
  input  logic                             check_poller,
  output logic [2:0]                       check_valid,
  output seq_ranges_t [2:0]                check_ranges,

  // bypass bounds, claimed by the first copy that passes a poller's copy
  input  logic [N_STREAMS-1:0]             bypass_claim,
  output logic [N_STREAMS-1:0]             bypass_ready,
  output logic [N_STREAMS-1:0]             bypass_busy
);

  logic [N_STREAMS-1:0]                    bypass_owned;
  seq_bound_t [BYPASS_BOUNDS-1:0]          shared_bound;
  logic [BYPASS_BOUNDS-1:0]                in_use;
  logic [BYPASS_BOUNDS-1:0][STREAM_W-1:0]  owner;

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

  // Each stream has two epochs, one open to joins and one draining, and a
  // bit that tells which is open. Whether an epoch's youngest copy has
  // retired is registered, so an epoch clears a cycle late but never early.
  // When the draining epoch has cleared and the open one holds copies, the
  // two swap roles, and the cleared one opens empty.
  logic [N_STREAMS-1:0]      open;
  logic [N_STREAMS-1:0][1:0] epoch_valid;
  logic [N_STREAMS-1:0][1:0] epoch_retired;
  logic [N_STREAMS-1:0]      old_keep;
  logic [N_STREAMS-1:0]      new_keep;
  logic [N_STREAMS-1:0]      rotate;

  always_comb begin
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      old_keep[stream] = epoch_valid[stream][~open[stream]] & ~epoch_retired[stream][~open[stream]];
      new_keep[stream] = epoch_valid[stream][open[stream]] & ~epoch_retired[stream][open[stream]];
      rotate[stream]   = ~old_keep[stream] & new_keep[stream];
    end
  end

  // ---------------------------------------------------------------------------
  // Operation select, compare and write
  // ---------------------------------------------------------------------------

  // An operation reads its bound and compares with it when it is taken, and
  // writes it in the next cycle. The bound must not be written in between,
  // so an operation on the stream of the one in flight waits.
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

  localparam int HALF = LINE_ADDR_W / 2;

  logic [STREAM_W-1:0] take_stream;
  logic                take_conflict;
  logic                take;

  assign take_stream   = merge_next ? merge_stream : drain_stream;
  assign take_conflict = op_valid & (op_stream == take_stream);
  assign merge_taken   = merge_next & ~take_conflict;
  assign drain_accept  = ~merge_next & drain_valid & ~take_conflict;
  assign take          = merge_taken | drain_accept;

  // The bounds are selected one-hot, from registered streams only
  seq_bound_t [N_STREAMS-1:0][1:0] epoch_bound;
  logic [N_STREAMS-1:0] take_onehot;
  seq_bound_t           take_new;
  seq_bound_t           take_bypass;
  logic                 take_to_bypass;
  logic                 take_addition_valid;
  logic [SEQ_W-1:0]     take_mark;
  seq_ranges_t          take_ranges;
  logic                 take_base_valid;
  logic [SEQ_W-1:0]     take_base_mark;
  seq_ranges_t          take_base_ranges;

  always_comb begin
    take_new    = '0;
    take_bypass = '0;
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      take_onehot[stream] = merge_next ? merge_onehot[stream] : (drain_stream == STREAM_W'(stream));
      take_new            = take_new | ((take_onehot[stream] & ~open[stream]) ? epoch_bound[stream][0] : '0)
                                     | ((take_onehot[stream] & open[stream]) ? epoch_bound[stream][1] : '0);
    end
    for (int bound = 0; bound < BYPASS_BOUNDS; bound++) begin
      take_bypass = take_bypass | ((in_use[bound] & (owner[bound] == take_stream)) ? shared_bound[bound] : '0);
    end
    take_new.valid = ((take_onehot & new_keep & ~rotate) != '0);
    take_to_bypass = ~merge_next & drain_bypass;
  end

  assign take_addition_valid = merge_next ? take_bypass.valid : 1'b1;
  assign take_mark           = merge_next ? take_bypass.mark : drain_mark;
  assign take_ranges         = merge_next ? take_bypass.ranges : drain_ranges;
  assign take_base_valid     = take_to_bypass ? take_bypass.valid : take_new.valid;
  assign take_base_mark      = take_to_bypass ? take_bypass.mark : take_new.mark;
  assign take_base_ranges    = take_to_bypass ? take_bypass.ranges : take_new.ranges;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= take;
    end
  end

  // The stage is loaded in every cycle and qualified by its valid bit
  always_ff @(posedge clk) begin
    op_merge           <= merge_next;
    op_slot            <= drain_slot;
    op_stream          <= take_stream;
    op_to_bypass       <= take_to_bypass;
    op_addition_valid  <= take_addition_valid;
    op_mark            <= take_mark;
    op_ranges          <= take_ranges;
    op_base_valid      <= take_base_valid;
    op_base_mark       <= take_base_mark;
    op_base_ranges     <= take_base_ranges;
    op_younger         <= (take_base_mark - take_mark) >= SEQ_W'(1 << (SEQ_W - 1));
    op_upper_beyond[0] <= take_ranges.src_lo[LINE_ADDR_W-1:HALF] < take_base_ranges.src_lo[LINE_ADDR_W-1:HALF];
    op_upper_beyond[1] <= take_ranges.src_hi[LINE_ADDR_W-1:HALF] > take_base_ranges.src_hi[LINE_ADDR_W-1:HALF];
    op_upper_beyond[2] <= take_ranges.dst_lo[LINE_ADDR_W-1:HALF] < take_base_ranges.dst_lo[LINE_ADDR_W-1:HALF];
    op_upper_beyond[3] <= take_ranges.dst_hi[LINE_ADDR_W-1:HALF] > take_base_ranges.dst_hi[LINE_ADDR_W-1:HALF];
    op_upper_equal[0]  <= take_ranges.src_lo[LINE_ADDR_W-1:HALF] == take_base_ranges.src_lo[LINE_ADDR_W-1:HALF];
    op_upper_equal[1]  <= take_ranges.src_hi[LINE_ADDR_W-1:HALF] == take_base_ranges.src_hi[LINE_ADDR_W-1:HALF];
    op_upper_equal[2]  <= take_ranges.dst_lo[LINE_ADDR_W-1:HALF] == take_base_ranges.dst_lo[LINE_ADDR_W-1:HALF];
    op_upper_equal[3]  <= take_ranges.dst_hi[LINE_ADDR_W-1:HALF] == take_base_ranges.dst_hi[LINE_ADDR_W-1:HALF];
    op_lower_beyond[0] <= take_ranges.src_lo[HALF-1:0] < take_base_ranges.src_lo[HALF-1:0];
    op_lower_beyond[1] <= take_ranges.src_hi[HALF-1:0] > take_base_ranges.src_hi[HALF-1:0];
    op_lower_beyond[2] <= take_ranges.dst_lo[HALF-1:0] < take_base_ranges.dst_lo[HALF-1:0];
    op_lower_beyond[3] <= take_ranges.dst_hi[HALF-1:0] > take_base_ranges.dst_hi[HALF-1:0];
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

  // Joins go to the open epoch. The bound values sit behind clock gates and
  // take one source each.
  for (genvar stream = 0; stream < N_STREAMS; stream++) begin : g_stream
    logic             op_here;
    logic             join_main;
    logic             join_target;

    assign op_here         = op_valid & (op_stream == STREAM_W'(stream));
    assign join_main       = op_here & ~op_to_bypass & op_addition_valid;
    assign join_target     = open[stream] ^ rotate[stream];

    for (genvar epoch = 0; epoch < 2; epoch++) begin : g_epoch
      logic             join_here;
      logic             epoch_clk;
      logic [SEQ_W-1:0] mark;
      seq_ranges_t      ranges;

      assign join_here = join_main & (join_target == 1'(epoch));

      clk_gate u_gate (
        .clk     (clk),
        .en      (join_here),
        .test_en (scan_mode),
        .gclk    (epoch_clk)
      );

      always_ff @(posedge epoch_clk) begin
        mark   <= merged_mark;
        ranges <= merged_ranges;
      end

      // The epoch that opens in a swap is empty unless a copy joins it
      always_ff @(posedge clk) begin
        if (!reset_n) begin
          epoch_valid[stream][epoch]   <= 1'b0;
          epoch_retired[stream][epoch] <= 1'b0;
        end else begin
          epoch_retired[stream][epoch] <= ~join_here & seq_retired(mark, retire_count[stream]);
          if (join_here) begin
            epoch_valid[stream][epoch] <= 1'b1;
          end else if (open[stream] == 1'(epoch)) begin
            epoch_valid[stream][epoch] <= new_keep[stream] | rotate[stream];
          end else begin
            epoch_valid[stream][epoch] <= old_keep[stream] & ~rotate[stream];
          end
        end
      end

      assign epoch_bound[stream][epoch] = '{valid: epoch_valid[stream][epoch], mark: mark, ranges: ranges};
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        open[stream] <= 1'b0;
      end else if (rotate[stream]) begin
        open[stream] <= ~open[stream];
      end
    end

    // A new acquire copy waits until the bypass bound of the last one has
    // joined the new epoch
    assign bypass_busy[stream] = bypass_owned[stream]
                               | merge_pending[stream]
                               | (merge_next & (merge_stream == STREAM_W'(stream)))
                               | op_here;
  end

  // ---------------------------------------------------------------------------
  // Bypass bounds
  // ---------------------------------------------------------------------------

  // A stream claims a bound when its first copy passes the poller's copy,
  // and frees it when the bound has joined the open epoch. Joins of copies
  // that passed go to the stream's bound.
  logic [BYPASS_BOUNDS-1:0]                free_first;
  logic                                    free_seen;
  logic [STREAM_W-1:0]                     claim_stream;

  always_comb begin
    free_seen    = 1'b0;
    claim_stream = '0;
    for (int bound = 0; bound < BYPASS_BOUNDS; bound++) begin
      free_first[bound] = ~in_use[bound] & ~free_seen;
      free_seen         = free_seen | ~in_use[bound];
    end
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      claim_stream = claim_stream | (bypass_claim[stream] ? STREAM_W'(stream) : '0);
      bypass_owned[stream] = 1'b0;
      for (int bound = 0; bound < BYPASS_BOUNDS; bound++) begin
        bypass_owned[stream] = bypass_owned[stream] | (in_use[bound] & (owner[bound] == STREAM_W'(stream)));
      end
    end
    bypass_ready = bypass_owned | {N_STREAMS{free_seen}};
  end

  for (genvar bound = 0; bound < BYPASS_BOUNDS; bound++) begin : g_bypass
    logic             claim_here;
    logic             owned_by_op;
    logic             join_here;
    logic             merge_here;
    logic             bound_clk;
    logic             bound_valid;
    logic [SEQ_W-1:0] mark;
    seq_ranges_t      ranges;

    assign claim_here  = (bypass_claim != '0) & ~bypass_owned[claim_stream] & free_first[bound];
    assign owned_by_op = in_use[bound] & (owner[bound] == op_stream);
    assign join_here   = op_valid & op_to_bypass & owned_by_op;
    assign merge_here  = op_valid & op_merge & owned_by_op;

    clk_gate u_gate (
      .clk     (clk),
      .en      (join_here),
      .test_en (scan_mode),
      .gclk    (bound_clk)
    );

    always_ff @(posedge bound_clk) begin
      mark   <= merged_mark;
      ranges <= merged_ranges;
    end

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        in_use[bound] <= 1'b0;
        owner[bound]  <= '0;
        bound_valid   <= 1'b0;
      end else if (claim_here) begin
        in_use[bound] <= 1'b1;
        owner[bound]  <= claim_stream;
        bound_valid   <= 1'b0;
      end else if (merge_here) begin
        in_use[bound] <= 1'b0;
        bound_valid   <= 1'b0;
      end else if (join_here) begin
        bound_valid   <= 1'b1;
      end
    end

    assign shared_bound[bound] = '{valid: bound_valid, mark: mark, ranges: ranges};
  end

  // ---------------------------------------------------------------------------
  // Check port
  // ---------------------------------------------------------------------------

  // The bounds are taken one cycle before the slot entries are compared. A
  // drained entry therefore stays valid for one cycle after it joins the
  // bounds, so that no copy is missed. A poller copy is not checked against
  // the copies that bypassed it.
  //
  // The ranges are held as their complement, so that the flops' inverted
  // outputs drive the check without an inverter on each bit.
  seq_bound_t        check_bypass;
  seq_ranges_t [2:0] check_inverted;

  always_comb begin
    check_bypass = '0;
    for (int bound = 0; bound < BYPASS_BOUNDS; bound++) begin
      check_bypass = check_bypass | ((in_use[bound] & (owner[bound] == check_stream)) ? shared_bound[bound] : '0);
    end
  end

  always_ff @(posedge clk) begin
    check_valid[0]    <= epoch_bound[check_stream][0].valid;
    check_valid[1]    <= epoch_bound[check_stream][1].valid;
    check_valid[2]    <= check_bypass.valid & ~check_poller;
    check_inverted[0] <= ~epoch_bound[check_stream][0].ranges;
    check_inverted[1] <= ~epoch_bound[check_stream][1].ranges;
    check_inverted[2] <= ~check_bypass.ranges;
  end

  assign check_ranges = ~check_inverted;

endmodule
