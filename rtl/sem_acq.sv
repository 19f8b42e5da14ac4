// =============================================================================
// sem_acq.sv
// Acquire poller of one stream
// =============================================================================

module sem_acq
  import copy_seq_pkg::*;
  import seq_pkg::*;
(
  input  logic                    clk,
  input  logic                    reset_n,

  // copy taken from the queue head
  input  logic                    start,
  input  logic                    start_exited,
  input  logic                    start_entry,
  input  logic [SEQ_W-1:0]        start_seq,
  input  logic [REC_W-1:0]        start_rec,
  input  logic                    start_wait_valid,
  input  logic [SEQ_W-1:0]        start_wait_seq,
  input  logic [SEQ_W-1:0]        retire_count,

  // polls
  input  logic                    stop,
  input  logic [15:0]             poll_gap,
  output logic                    poll_request,
  input  logic                    poll_grant,
  input  logic                    return_valid,
  input  logic                    return_pass,
  input  logic                    return_error,

  // copy held
  input  logic                    leave,
  output logic                    busy,
  output logic                    exited,
  output logic                    passed,
  output logic                    entry,
  output logic [SEQ_W-1:0]        seq,
  output logic [REC_W-1:0]        rec,
  output logic                    error_pulse
);

  typedef enum logic [2:0] {
    POLL_IDLE,
    POLL_WAIT_RELEASE,
    POLL_REQUEST,
    POLL_OUTSTANDING,
    POLL_GAP,
    POLL_PASSED
  } poll_state_t;

  poll_state_t  state;
  logic         wait_valid;
  logic [SEQ_W-1:0] wait_seq;
  logic [15:0]  gap_left;

  // ---------------------------------------------------------------------------
  // Poll sequence
  // ---------------------------------------------------------------------------

  // An error answer is retried like a failed compare. The stream stops on
  // the error, and requests wait while it is stopped, so the copy stays here
  // and polls again once the host has cleared the error.
  logic release_clear;

  assign release_clear = ~wait_valid | seq_retired(wait_seq, retire_count);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state       <= POLL_IDLE;
      error_pulse <= 1'b0;
    end else begin
      error_pulse <= 1'b0;
      case (state)
        POLL_IDLE: begin
          if (start) begin
            state <= POLL_WAIT_RELEASE;
          end
        end
        POLL_WAIT_RELEASE: begin
          if (release_clear) begin
            state <= POLL_REQUEST;
          end
        end
        POLL_REQUEST: begin
          if (poll_grant) begin
            state <= POLL_OUTSTANDING;
          end
        end
        POLL_OUTSTANDING: begin
          if (return_valid & return_error) begin
            error_pulse <= 1'b1;
          end
          if (return_valid & return_pass & ~return_error) begin
            state <= POLL_PASSED;
          end else if (return_valid & (poll_gap == '0)) begin
            state <= POLL_REQUEST;
          end else if (return_valid) begin
            state <= POLL_GAP;
          end
        end
        POLL_GAP: begin
          if (gap_left <= 16'd1) begin
            state <= POLL_REQUEST;
          end
        end
        POLL_PASSED: begin
          if (leave) begin
            state <= POLL_IDLE;
          end
        end
        default: begin
          state <= POLL_IDLE;
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == POLL_OUTSTANDING) begin
      gap_left <= poll_gap;
    end else if (state == POLL_GAP) begin
      gap_left <= gap_left - 1'b1;
    end
  end

  // ---------------------------------------------------------------------------
  // Copy held
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exited     <= 1'b0;
      wait_valid <= 1'b0;
    end else if (start) begin
      exited     <= start_exited;
      wait_valid <= start_wait_valid;
    end else begin
      if (leave) begin
        exited <= 1'b0;
      end
      if (release_clear) begin
        wait_valid <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      entry    <= start_entry;
      seq      <= start_seq;
      rec      <= start_rec;
      wait_seq <= start_wait_seq;
    end
  end

  assign busy         = (state != POLL_IDLE);
  assign passed       = (state == POLL_PASSED);
  assign poll_request = (state == POLL_REQUEST) & ~stop;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n) !start || (state == POLL_IDLE));
  assert property (@(posedge clk) disable iff (!reset_n) !leave || passed);
  assert property (@(posedge clk) disable iff (!reset_n) !return_valid || (state == POLL_OUTSTANDING));

endmodule
