// =============================================================================
// dep_check.sv
// Slot dependency entries and the three-stage check
// =============================================================================

module dep_check
  import copy_seq_pkg::*;
  import seq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,
  input  logic                              scan_mode,

  // dependency entry of a slot, written when the slot is claimed
  input  logic                              load_valid,
  input  logic [SLOT_W-1:0]                 load_slot,
  input  logic [STREAM_W-1:0]               load_stream,
  input  logic [SEQ_W-1:0]                  load_seq,
  input  seq_ranges_t                       load_ranges,

  // entry of the slot picked for the drain, registered
  input  logic                              drain_load,
  input  logic [N_SLOTS-1:0]                drain_select,
  output logic [SEQ_W-1:0]                  drain_mark,
  output seq_ranges_t                       drain_ranges,

  // candidate and the copy in its stream's poller
  input  logic                              select_valid,
  input  logic                              select_poller,
  input  logic [STREAM_W-1:0]               select_stream,
  input  seq_view_t                         select_view,
  input  seq_view_t                         select_poller_view,

  // older copies
  input  logic [N_SLOTS-1:0]                entry_valid,
  input  logic [N_SLOTS-1:0]                entry_bypass,
  input  logic [N_STREAMS-1:0]              poller_present,

  // drain bounds of the candidate's stream, registered with the broadcast
  input  logic [2:0]                        bound_valid,
  input  seq_ranges_t [2:0]                 bound_ranges,

  // result
  output logic                              verdict_valid,
  output logic                              verdict_poller,
  output logic [STREAM_W-1:0]               verdict_stream,
  output logic                              verdict_pass
);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // The slot's own valid and bypass bits tell whether its entry counts
  logic [N_SLOTS-1:0][STREAM_W-1:0]  entry_stream;
  logic [N_SLOTS-1:0][SEQ_W-1:0]     entry_seq;
  seq_ranges_t [N_SLOTS-1:0]         entry_ranges;

  for (genvar slot = 0; slot < N_SLOTS; slot++) begin : g_entry
    logic                entry_clk;
    logic [STREAM_W-1:0] stream;
    logic [SEQ_W-1:0]    seq;
    seq_ranges_t         ranges;

    clk_gate u_clk_gate (
      .clk     (clk),
      .en      (load_valid & (load_slot == SLOT_W'(slot))),
      .test_en (scan_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stream <= load_stream;
      seq    <= load_seq;
      ranges <= load_ranges;
    end

    assign entry_stream[slot] = stream;
    assign entry_seq[slot]    = seq;
    assign entry_ranges[slot] = ranges;
  end

  // The drain register holds the complement of the picked entry, so that
  // the flops' inverted outputs drive the drain unit without inverters.
  logic [SEQ_W-1:0] picked_mark;
  seq_ranges_t      picked_ranges;
  logic             drain_clk;
  logic [SEQ_W-1:0] drain_mark_inverted;
  seq_ranges_t      drain_ranges_inverted;

  always_comb begin
    picked_mark   = '0;
    picked_ranges = '0;
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      picked_mark   = picked_mark | (drain_select[slot] ? entry_seq[slot] : '0);
      picked_ranges = picked_ranges | (drain_select[slot] ? entry_ranges[slot] : '0);
    end
  end

  clk_gate u_drain_gate (
    .clk     (clk),
    .en      (drain_load),
    .test_en (scan_mode),
    .gclk    (drain_clk)
  );

  always_ff @(posedge drain_clk) begin
    drain_mark_inverted   <= ~picked_mark;
    drain_ranges_inverted <= ~picked_ranges;
  end

  assign drain_mark   = ~drain_mark_inverted;
  assign drain_ranges = ~drain_ranges_inverted;

  // ---------------------------------------------------------------------------
  // Broadcast
  // ---------------------------------------------------------------------------

  // One copy of the candidate's ranges per group of four slots keeps the
  // fan-out of each register within the transition limit. These copies must
  // survive synthesis as separate registers.
  logic                                  cast_valid;
  logic                                  cast_poller;
  logic [STREAM_W-1:0]                   cast_stream;
  seq_view_t                             cast_view;
  seq_view_t                             cast_poller_view;
  logic [SLOT_GROUPS-1:0]                group_poller;
  logic [SLOT_GROUPS-1:0][STREAM_W-1:0]  group_stream;
  seq_ranges_t [SLOT_GROUPS-1:0]         group_ranges;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cast_valid <= 1'b0;
    end else begin
      cast_valid <= select_valid;
    end
  end

  always_ff @(posedge clk) begin
    cast_poller          <= select_poller;
    cast_stream          <= select_stream;
    cast_view            <= select_view;
    cast_poller_view     <= select_poller_view;
    for (int group = 0; group < SLOT_GROUPS; group++) begin
      group_poller[group] <= select_poller;
      group_stream[group] <= select_stream;
      group_ranges[group] <= select_view.ranges;
    end
  end

  // ---------------------------------------------------------------------------
  // Compare
  // ---------------------------------------------------------------------------

  // A poller copy is not checked against the copies that bypassed it. A
  // queue head is checked against the poller copy of its stream, semaphores
  // included.
  logic [N_SLOTS-1:0]   slot_hit;
  logic                 poller_hit;
  logic [2:0]           bound_hit;

  always_comb begin
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      slot_hit[slot] = entry_valid[slot]
                     & (entry_stream[slot] == group_stream[slot / 4])
                     & ~(group_poller[slot / 4] & entry_bypass[slot])
                     & seq_data_conflict(group_ranges[slot / 4], entry_ranges[slot]);
    end
    for (int bound = 0; bound < 3; bound++) begin
      bound_hit[bound] = bound_valid[bound] & seq_data_conflict(cast_view.ranges, bound_ranges[bound]);
    end
  end

  assign poller_hit = ~cast_poller & poller_present[cast_stream] & seq_copy_conflict(cast_view, cast_poller_view);

  logic                 hit_valid;
  logic                 hit_poller;
  logic [STREAM_W-1:0]  hit_stream;
  logic [N_SLOTS-1:0]   hit_slot;
  logic [3:0]           hit_other;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      hit_valid <= 1'b0;
    end else begin
      hit_valid <= cast_valid;
    end
  end

  always_ff @(posedge clk) begin
    hit_poller <= cast_poller;
    hit_stream <= cast_stream;
    hit_slot   <= slot_hit;
    hit_other  <= {poller_hit, bound_hit};
  end

  // ---------------------------------------------------------------------------
  // Reduce
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      verdict_valid <= 1'b0;
    end else begin
      verdict_valid <= hit_valid;
    end
  end

  always_ff @(posedge clk) begin
    verdict_poller <= hit_poller;
    verdict_stream <= hit_stream;
    verdict_pass   <= (hit_slot == '0) & (hit_other == '0);
  end

endmodule
