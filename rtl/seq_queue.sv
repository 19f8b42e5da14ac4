// =============================================================================
// seq_queue.sv
// Fetched queue head of one stream, two entries
// =============================================================================

module seq_queue
  import copy_seq_pkg::*;
  import seq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,
  input  logic                    scan_mode,

  // fetch and capture
  input  logic                    fetch_accept,
  input  logic                    capture,
  input  seq_stored_t             capture_stored,
  output logic                    can_fetch,

  // queue exit
  input  logic                    exit,
  input  logic                    exit_lock,
  input  logic                    unlock,
  output logic                    head_valid,
  output logic                    head_index,

  // storage
  output seq_stored_t [1:0]       entry
);

  // An entry holds a fetched descriptor from its capture until queue exit.
  // A copy that exits to the poller keeps its entry locked until it takes a
  // slot, so its descriptor is not copied, and the other entry goes on
  // taking the copies behind it.
  typedef enum logic [1:0] {
    ENTRY_FREE,
    ENTRY_FETCH,
    ENTRY_QUEUED,
    ENTRY_LOCKED
  } entry_state_t;

  entry_state_t [1:0] state;
  logic               fetch_target;
  logic               fetch_index;
  logic               fetching;

  assign fetching     = (state[0] == ENTRY_FETCH) | (state[1] == ENTRY_FETCH);
  assign can_fetch    = ((state[0] == ENTRY_FREE) | (state[1] == ENTRY_FREE)) & ~fetching;
  assign fetch_target = (state[0] != ENTRY_FREE);
  assign fetch_index  = (state[1] == ENTRY_FETCH);
  assign head_valid   = (state[head_index] == ENTRY_QUEUED);

  // ---------------------------------------------------------------------------
  // Entry states
  // ---------------------------------------------------------------------------

  // With one fetch outstanding, a capture lands behind the head if there is
  // one, or becomes the head.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state      <= {ENTRY_FREE, ENTRY_FREE};
      head_index <= 1'b0;
    end else begin
      for (int index = 0; index < 2; index++) begin
        if (fetch_accept & (fetch_target == 1'(index))) begin
          state[index] <= ENTRY_FETCH;
        end else if (capture & (fetch_index == 1'(index))) begin
          state[index] <= ENTRY_QUEUED;
        end else if (exit & (head_index == 1'(index))) begin
          state[index] <= exit_lock ? ENTRY_LOCKED : ENTRY_FREE;
        end else if (unlock & (state[index] == ENTRY_LOCKED)) begin
          state[index] <= ENTRY_FREE;
        end
      end
      if (exit) begin
        head_index <= ~head_index;
      end else if (capture & ~head_valid) begin
        head_index <= fetch_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  for (genvar index = 0; index < 2; index++) begin : g_entry
    logic        write;
    logic        entry_clk;
    seq_stored_t stored;

    assign write = capture & (fetch_index == 1'(index));

    clk_gate u_clk_gate (
      .clk     (clk),
      .en      (write),
      .test_en (scan_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= capture_stored;
    end

    assign entry[index] = stored;
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n) !capture || fetching);
  assert property (@(posedge clk) disable iff (!reset_n) !fetch_accept || can_fetch);
  assert property (@(posedge clk) disable iff (!reset_n) !exit || head_valid);

endmodule
