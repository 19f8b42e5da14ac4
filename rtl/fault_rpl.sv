// =============================================================================
// fault_rpl.sv
// Fault records and replay of faulted writes
// =============================================================================

module fault_rpl
  import copy_seq_pkg::*;
  import mov_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,

  // SLVERR on a data write
  input  logic                            fault_valid,
  input  logic [WTAB_W-1:0]               fault_index,
  input  logic [N_WTAB-1:0][STREAM_W-1:0] entry_stream,

  // entry read, one cycle after the request
  output logic                            read_request,
  output logic                            read_request_next,
  output logic [WTAB_W-1:0]               read_index_next,
  input  write_entry_t                    read_entry,
  output write_entry_t                    replay_entry,

  // fault records to the MMU
  output logic                            record_valid,
  input  logic                            record_ready,
  output logic [63:0]                     record_data,

  // replay commands from the MMU
  input  logic                            command_valid,
  input  logic [63:0]                     command_data,

  // replays to the aligner
  output logic                            replay_pending,
  output logic [WTAB_W-1:0]               replay_index,
  input  logic                            replay_take,

  output logic                            ev_fault
);

  // ---------------------------------------------------------------------------
  // Entry states
  // ---------------------------------------------------------------------------

  // An entry is faulted from its SLVERR until a replay command takes it.
  // Only entries whose fault record has left can be taken.
  logic [N_WTAB-1:0]    faulted;
  logic [N_WTAB-1:0]    report;
  logic [N_WTAB-1:0]    replay;
  logic [N_WTAB-1:0]    faulted_next;
  logic [N_WTAB-1:0]    report_next;
  logic [N_WTAB-1:0]    replay_next;
  logic                 report_found;
  logic [WTAB_W-1:0]    report_index;
  logic [WTAB_W-1:0]    read_index;
  logic                 record_sent;
  logic                 command_all;
  logic [N_STREAMS-1:0] command_mask;

  assign record_sent  = record_valid & record_ready;
  assign command_all  = command_data[0];
  assign command_mask = command_data[15:8];

  always_comb begin
    for (int index = 0; index < N_WTAB; index++) begin
      logic selected;
      selected = command_valid & faulted[index] & ~report[index]
               & (command_all | command_mask[entry_stream[index]]);
      faulted_next[index] = (faulted[index] & ~selected) | (fault_valid & (fault_index == WTAB_W'(index)));
      report_next[index]  = (report[index] & ~(record_sent & (read_index == WTAB_W'(index))))
                          | (fault_valid & (fault_index == WTAB_W'(index)));
      replay_next[index]  = (replay[index] & ~(replay_take & (read_index == WTAB_W'(index)))) | selected;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      faulted <= '0;
      report  <= '0;
      replay  <= '0;
    end else begin
      faulted <= faulted_next;
      report  <= report_next;
      replay  <= replay_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------

  logic              replay_found;
  logic [WTAB_W-1:0] replay_candidate;
  logic              report_first_found;
  logic [WTAB_W-1:0] report_first_index;
  logic              replay_first_found;
  logic [WTAB_W-1:0] replay_first_index;

  mov_first #(.N(N_WTAB), .W(WTAB_W)) u_report_first (
    .request (report),
    .found   (report_first_found),
    .index   (report_first_index)
  );

  mov_first #(.N(N_WTAB), .W(WTAB_W)) u_replay_first (
    .request (replay),
    .found   (replay_first_found),
    .index   (replay_first_index)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      report_found <= 1'b0;
      replay_found <= 1'b0;
    end else begin
      report_found <= report_first_found;
      replay_found <= replay_first_found;
    end
  end

  always_ff @(posedge clk) begin
    report_index     <= report_first_index;
    replay_candidate <= replay_first_index;
  end

  // ---------------------------------------------------------------------------
  // Entry read
  // ---------------------------------------------------------------------------

  // One entry at a time is read, a pending replay first. The read takes
  // the shared table port for one cycle and the entry is kept here; the
  // candidates need a cycle to follow a cleared bit, so each record or
  // replay takes about five cycles.
  typedef enum logic [2:0] {
    READ_IDLE,
    READ_REQUEST,
    READ_CAPTURE,
    READ_OFFER,
    READ_SETTLE
  } read_state_t;

  read_state_t       read_state;
  logic              read_replay;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_state     <= READ_IDLE;
      read_request   <= 1'b0;
      replay_pending <= 1'b0;
      record_valid   <= 1'b0;
    end else begin
      case (read_state)
        READ_IDLE: begin
          if (replay_found | report_found) begin
            read_state   <= READ_REQUEST;
            read_request <= 1'b1;
          end
        end
        READ_REQUEST: begin
          read_state   <= READ_CAPTURE;
          read_request <= 1'b0;
        end
        READ_CAPTURE: begin
          read_state     <= READ_OFFER;
          replay_pending <= read_replay;
          record_valid   <= ~read_replay;
        end
        READ_OFFER: begin
          if (replay_take | record_sent) begin
            read_state     <= READ_SETTLE;
            replay_pending <= 1'b0;
            record_valid   <= 1'b0;
          end
        end
        default: begin
          read_state <= READ_IDLE;
        end
      endcase
    end
  end

  assign read_request_next = (read_state == READ_IDLE) & (replay_found | report_found);
  assign read_index_next   = (read_state == READ_IDLE) ? (replay_found ? replay_candidate : report_index) : read_index;

  always_ff @(posedge clk) begin
    read_index <= read_index_next;
    if (read_state == READ_IDLE) begin
      read_replay <= replay_found;
    end
  end

  always_ff @(posedge clk) begin
    if (read_state == READ_CAPTURE) begin
      replay_entry <= read_entry;
    end
  end

  assign replay_index = read_index;

  // ---------------------------------------------------------------------------
  // Fault records
  // ---------------------------------------------------------------------------

  always_comb begin
    record_data        = '0;
    record_data[42:0]  = replay_entry.line_address;
    record_data[49:43] = read_index;
    record_data[52:50] = replay_entry.stream;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_fault <= 1'b0;
    end else begin
      ev_fault <= fault_valid;
    end
  end

endmodule
