// =============================================================================
// slot_table.sv
// Read sides of the slots, free slot and drain pick
// =============================================================================

module slot_table
  import copy_seq_pkg::*;
  import seq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,
  input  logic                                 scan_mode,

  // slot chosen by the exit decision, then loaded from the exit registers
  input  logic                                 reserve_valid,
  input  logic [SLOT_W-1:0]                    reserve_slot,
  input  logic                                 load_valid,
  input  logic [SLOT_W-1:0]                    load_slot,
  input  logic                                 load_from_poller,
  input  logic [ADDR_W-1:0]                    load_src_addr,
  input  logic [ROW_LEN_W-1:0]                 load_row_len,
  input  logic [ROW_COUNT_W-1:0]               load_row_count,
  input  logic [PITCH_W-1:0]                   load_src_pitch,
  input  logic [STREAM_W-1:0]                  load_stream,
  input  logic                                 load_bypass,

  // copy of a poller in the load stage
  output logic                                 stage_from_poller,
  output logic [STREAM_W-1:0]                  stage_stream,

  // issue loop
  input  logic [N_SLOTS-1:0]                   slot_grant,
  output logic [N_SLOTS-1:0]                   slot_want,
  output logic [N_SLOTS-1:0]                   slot_last,
  output logic [N_SLOTS-1:0]                   slot_tail,
  output logic [N_SLOTS-1:0]                   slot_bank,
  output logic [N_SLOTS-1:0][LINE_ADDR_W-1:0]  slot_line,

  // write side
  input  logic                                 slot_done_valid,
  input  logic [SLOT_W-1:0]                    slot_done_slot,
  input  logic [N_SLOTS-1:0]                   slot_wr_room,
  output logic                                 free_valid,
  output logic [SLOT_W-1:0]                    free_slot,

  // dependency entries
  input  logic                                 bypass_clear,
  input  logic [STREAM_W-1:0]                  bypass_clear_stream,
  output logic [N_SLOTS-1:0]                   entry_valid,
  output logic [N_SLOTS-1:0]                   entry_bypass,

  // drain of one entry per cycle
  input  logic                                 drain_accept,
  input  logic                                 drained_valid,
  input  logic [SLOT_W-1:0]                    drained_slot,
  output logic                                 drain_valid,
  output logic [SLOT_W-1:0]                    drain_slot,
  output logic [STREAM_W-1:0]                  drain_stream,
  output logic                                 drain_bypass,

  // the check registers the dependency entry of the slot picked here
  output logic                                 drain_load,
  output logic [N_SLOTS-1:0]                   drain_first
);

  // ---------------------------------------------------------------------------
  // Load stage
  // ---------------------------------------------------------------------------

  // The first values of the address generator are computed once here and
  // registered, so the slots only take registered values.
  logic [ROW_LEN_W-1:0]     len_minus_one;
  logic [ADDR_W-1:0]        second_start;
  logic [5:0]               second_offset;

  assign len_minus_one = load_row_len - 1'b1;
  assign second_start  = load_src_addr + ADDR_W'(load_src_pitch);
  assign second_offset = load_src_addr[5:0] + load_src_pitch[5:0];

  logic                     stage_valid;
  logic [SLOT_W-1:0]        stage_slot;
  logic                     stage_bypass;
  logic [LINE_ADDR_W-1:0]   stage_line;
  logic [ROW_LINES_W-1:0]   stage_row_lines;
  logic [ROW_COUNT_W-1:0]   stage_rows_left;
  logic [ADDR_W-1:0]        stage_next_start;
  logic [ROW_LINES_W-1:0]   stage_next_lines;
  logic [PITCH_W-1:0]       stage_src_pitch;
  logic [ROW_LEN_W-1:0]     stage_len_minus_one;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      stage_valid       <= 1'b0;
      stage_from_poller <= 1'b0;
    end else begin
      stage_valid       <= load_valid;
      stage_from_poller <= load_valid & load_from_poller;
    end
  end

  logic stage_clk;

  clk_gate u_stage_gate (
    .clk     (clk),
    .en      (load_valid),
    .test_en (scan_mode),
    .gclk    (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_slot          <= load_slot;
    stage_stream        <= load_stream;
    stage_bypass        <= load_bypass;
    stage_line          <= load_src_addr[ADDR_W-1:6];
    stage_row_lines     <= seq_row_lines(load_src_addr[5:0], len_minus_one);
    stage_rows_left     <= load_row_count - 1'b1;
    stage_next_start    <= second_start;
    stage_next_lines    <= seq_row_lines(second_offset, len_minus_one);
    stage_src_pitch     <= load_src_pitch;
    stage_len_minus_one <= len_minus_one;
  end

  // ---------------------------------------------------------------------------
  // Slots
  // ---------------------------------------------------------------------------

  logic [N_SLOTS-1:0][STREAM_W-1:0]   entry_stream;
  logic [N_SLOTS-1:0]                 free_idle;
  logic [N_SLOTS-1:0]                 free_ahead;
  logic [N_SLOTS-1:0]                 drain_request;
  logic [N_SLOTS-1:0]                 drain_pick;

  for (genvar slot = 0; slot < N_SLOTS; slot++) begin : g_slot
    logic reserved;
    logic claim_here;
    logic load_here;
    logic done_here;

    assign claim_here = load_valid & (load_slot == SLOT_W'(slot));
    assign reserved   = reserve_valid & (reserve_slot == SLOT_W'(slot));
    assign load_here  = stage_valid & (stage_slot == SLOT_W'(slot));
    assign done_here  = slot_done_valid & (slot_done_slot == SLOT_W'(slot));

    seq_slot u_slot (
      .clk                    (clk),
      .reset_n                (reset_n),
      .scan_mode              (scan_mode),
      .reserved               (reserved),
      .claim                  (claim_here),
      .load                   (load_here),
      .load_stream            (stage_stream),
      .load_bypass            (stage_bypass),
      .load_line              (stage_line),
      .load_row_lines         (stage_row_lines),
      .load_rows_left         (stage_rows_left),
      .load_next_start        (stage_next_start),
      .load_next_lines        (stage_next_lines),
      .load_src_pitch         (stage_src_pitch),
      .load_row_len_minus_one (stage_len_minus_one),
      .grant                  (slot_grant[slot]),
      .want                   (slot_want[slot]),
      .last                   (slot_last[slot]),
      .tail                   (slot_tail[slot]),
      .bank                   (slot_bank[slot]),
      .line                   (slot_line[slot]),
      .done                   (done_here),
      .wr_room                (slot_wr_room[slot]),
      .free_idle              (free_idle[slot]),
      .free_ahead             (free_ahead[slot]),
      .bypass_clear           (bypass_clear),
      .bypass_clear_stream    (bypass_clear_stream),
      .drain_pick             (drain_pick[slot]),
      .drain_done             (drained_valid & (drained_slot == SLOT_W'(slot))),
      .entry_valid            (entry_valid[slot]),
      .entry_stream           (entry_stream[slot]),
      .entry_bypass           (entry_bypass[slot]),
      .drain_request          (drain_request[slot])
    );
  end

  // ---------------------------------------------------------------------------
  // Free slot
  // ---------------------------------------------------------------------------

  // A slot with no copy on its write side is taken before one that would
  // read ahead. The pick is registered. Slots on their way to a load are
  // left out here, and the caller leaves out the slot it picked last.
  logic              idle_found;
  logic [SLOT_W-1:0] idle_index;
  logic              ahead_found;
  logic [SLOT_W-1:0] ahead_index;

  always_comb begin
    idle_found  = 1'b0;
    idle_index  = '0;
    ahead_found = 1'b0;
    ahead_index = '0;
    for (int slot = N_SLOTS - 1; slot >= 0; slot--) begin
      if (free_idle[slot]) begin
        idle_found = 1'b1;
        idle_index = SLOT_W'(slot);
      end
      if (free_ahead[slot]) begin
        ahead_found = 1'b1;
        ahead_index = SLOT_W'(slot);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_valid <= 1'b0;
      free_slot  <= '0;
    end else begin
      free_valid <= idle_found | ahead_found;
      free_slot  <= idle_found ? idle_index : ahead_index;
    end
  end

  // ---------------------------------------------------------------------------
  // Drain stage
  // ---------------------------------------------------------------------------

  // One entry is picked into a register before it is merged into the bounds.
  // The check keeps the entry ranges and registers those of the pick.
  logic              drain_free;
  logic              drain_seen;

  assign drain_free = ~drain_valid | drain_accept;
  assign drain_load = drain_free;

  // The pick does not wait for the stage to be free; only its load does

  always_comb begin
    drain_seen = 1'b0;
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      drain_first[slot] = drain_request[slot] & ~drain_seen;
      drain_pick[slot]  = drain_first[slot] & drain_free;
      drain_seen        = drain_seen | drain_request[slot];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      drain_valid <= 1'b0;
    end else if (drain_free) begin
      drain_valid <= (drain_request != '0);
    end
  end

  // A poller copy that leaves clears the bypass mark here as in the entries
  always_ff @(posedge clk) begin
    if (drain_free) begin
      for (int slot = 0; slot < N_SLOTS; slot++) begin
        if (drain_first[slot]) begin
          drain_slot       <= SLOT_W'(slot);
          drain_stream     <= entry_stream[slot];
          drain_bypass     <= entry_bypass[slot] & ~(bypass_clear & (entry_stream[slot] == bypass_clear_stream));
        end
      end
    end else if (bypass_clear & (drain_stream == bypass_clear_stream)) begin
      drain_bypass <= 1'b0;
    end
  end

endmodule
