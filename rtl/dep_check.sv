// =============================================================================
// dep_check.sv
// Dependency check in three stages
// =============================================================================

module dep_check
  import copy_seq_pkg::*;
  import seq_pkg::*;
(
  input  logic                              clk,
  input  logic                              reset_n,

  // candidate and the copy in its stream's poller
  input  logic                              select_valid,
  input  logic                              select_poller,
  input  logic [STREAM_W-1:0]               select_stream,
  input  seq_view_t                         select_view,
  input  seq_view_t                         select_poller_view,

  // older copies
  input  logic [N_SLOTS-1:0]                entry_valid,
  input  logic [N_SLOTS-1:0][STREAM_W-1:0]  entry_stream,
  input  logic [N_SLOTS-1:0]                entry_bypass,
  input  seq_ranges_t [N_SLOTS-1:0]         entry_ranges,
  input  logic [N_STREAMS-1:0]              poller_present,
  input  seq_bound_t [N_STREAMS-1:0]        old_bound,
  input  seq_bound_t [N_STREAMS-1:0]        new_bound,
  input  seq_bound_t [N_STREAMS-1:0]        bypass_bound,

  // result
  output logic                              verdict_valid,
  output logic                              verdict_poller,
  output logic [STREAM_W-1:0]               verdict_stream,
  output logic                              verdict_pass
);

  // ---------------------------------------------------------------------------
  // Broadcast
  // ---------------------------------------------------------------------------

  // One copy of the candidate's ranges per group of four slots keeps the
  // fan-out of each register within the transition limit. These copies must
  // survive synthesis as separate registers.
  //
  // The stream's drain bounds are taken here, one cycle before the slot
  // entries are compared. A drained entry therefore stays valid for one
  // cycle after it joins the bounds, so that no copy is missed.
  logic                                  cast_valid;
  logic                                  cast_poller;
  logic [STREAM_W-1:0]                   cast_stream;
  seq_view_t                             cast_view;
  seq_view_t                             cast_poller_view;
  logic [2:0]                            cast_bound_valid;
  seq_ranges_t [2:0]                     cast_bound_ranges;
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
    cast_bound_valid[0]  <= old_bound[select_stream].valid;
    cast_bound_valid[1]  <= new_bound[select_stream].valid;
    cast_bound_valid[2]  <= bypass_bound[select_stream].valid & ~select_poller;
    cast_bound_ranges[0] <= old_bound[select_stream].ranges;
    cast_bound_ranges[1] <= new_bound[select_stream].ranges;
    cast_bound_ranges[2] <= bypass_bound[select_stream].ranges;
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
      bound_hit[bound] = cast_bound_valid[bound] & seq_data_conflict(cast_view.ranges, cast_bound_ranges[bound]);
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
