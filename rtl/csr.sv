// =============================================================================
// csr.sv
// Configuration, error status and event counters
// =============================================================================

module csr
  import copy_seq_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  // configuration packets
  input  logic                 cfg_write_valid,
  input  logic                 cfg_read_valid,
  input  logic [7:0]           cfg_index,
  // Bits 31:26 reach no register, because the counters are read-only
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0]          cfg_data,
  /* verilator lint_on UNUSEDSIGNAL */

  // read-back
  output logic                 readback_valid,
  input  logic                 readback_ready,
  output logic [7:0]           readback_index,
  output logic [31:0]          readback_data,
  output logic                 readback_busy,

  // status and events
  input  logic [N_STREAMS-1:0] err_data_set,
  input  logic [N_STREAMS-1:0] err_sem_set,
  input  logic                 drop,
  input  logic [STREAM_W-1:0]  drop_stream,
  input  logic                 bad_packet,
  input  logic                 bad_desc,
  input  logic                 ev_copy_done,
  input  logic                 ev_line_rd,
  input  logic                 ev_line_wr,
  input  logic                 ev_fault,
  input  logic                 ev_replay,

  // configuration out
  output logic [N_STREAMS-1:0] stream_en,
  output logic [15:0]          poll_gap,
  output logic [N_STREAMS-1:0] stream_stop
);

  localparam int N_COUNTERS = 5;

  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      stream_en <= STREAM_EN_RESET;
      poll_gap  <= POLL_GAP_RESET;
    end else if (cfg_write_valid) begin
      if (cfg_index == REG_STREAM_EN) begin
        stream_en <= cfg_data[N_STREAMS-1:0];
      end
      if (cfg_index == REG_POLL_GAP) begin
        poll_gap <= cfg_data[15:0];
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Error status
  // ---------------------------------------------------------------------------

  // Write 1 to clear. An error raised in the cycle of the clear stays set.
  logic [N_STREAMS-1:0] err_data;
  logic [N_STREAMS-1:0] err_sem;
  logic [N_STREAMS-1:0] err_drop;
  logic [N_STREAMS-1:0] err_data_next;
  logic [N_STREAMS-1:0] err_sem_next;
  logic [N_STREAMS-1:0] err_drop_next;
  logic                 err_bad;
  logic                 err_bad_next;
  logic                 err_bad_desc;
  logic                 err_bad_desc_next;
  logic [25:0]          clear;
  logic [N_STREAMS-1:0] drop_set;

  assign clear = cfg_write_valid && cfg_index == REG_ERR_STATUS ? cfg_data[25:0] : '0;
  assign drop_set = drop ? N_STREAMS'(1) << drop_stream : '0;

  assign err_data_next = (err_data & ~clear[7:0]) | err_data_set;
  assign err_sem_next = (err_sem & ~clear[15:8]) | err_sem_set;
  assign err_drop_next = (err_drop & ~clear[23:16]) | drop_set;
  assign err_bad_next = (err_bad && !clear[24]) || bad_packet;
  assign err_bad_desc_next = (err_bad_desc && !clear[25]) || bad_desc;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      err_data     <= '0;
      err_sem      <= '0;
      err_drop     <= '0;
      err_bad      <= 1'b0;
      err_bad_desc <= 1'b0;
      stream_stop  <= '0;
    end else begin
      err_data     <= err_data_next;
      err_sem      <= err_sem_next;
      err_drop     <= err_drop_next;
      err_bad      <= err_bad_next;
      err_bad_desc <= err_bad_desc_next;
      stream_stop  <= err_data_next | err_sem_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Event counters
  // ---------------------------------------------------------------------------

  logic [N_COUNTERS-1:0][31:0] counter;
  logic [N_COUNTERS-1:0]       event_pulse;

  assign event_pulse = {ev_replay, ev_fault, ev_line_wr, ev_line_rd, ev_copy_done};

  always_ff @(posedge clk) begin
    for (int index = 0; index < N_COUNTERS; index++) begin
      if (!unit_rst_n) begin
        counter[index] <= '0;
      end else if (event_pulse[index]) begin
        counter[index] <= counter[index] + 32'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Read-back
  // ---------------------------------------------------------------------------

  logic [31:0] read_value;

  always_comb begin
    case (cfg_index)
      REG_ID:         read_value = BLOCK_ID;
      REG_STREAM_EN:  read_value = 32'(stream_en);
      REG_POLL_GAP:   read_value = 32'(poll_gap);
      REG_ERR_STATUS: read_value = {6'd0, err_bad_desc, err_bad, err_drop, err_sem, err_data};
      REG_SLOTS:      read_value = 32'(N_SLOTS);
      REG_COPIES:     read_value = counter[0];
      REG_LINES_RD:   read_value = counter[1];
      REG_LINES_WR:   read_value = counter[2];
      REG_FAULTS:     read_value = counter[3];
      REG_REPLAYS:    read_value = counter[4];
      default:        read_value = '0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      readback_valid <= 1'b0;
    end else if (cfg_read_valid) begin
      readback_valid <= 1'b1;
    end else if (readback_ready) begin
      readback_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (cfg_read_valid) begin
      readback_index <= cfg_index;
      readback_data  <= read_value;
    end
  end

  // Decode holds the next read until this one has left
  assign readback_busy = cfg_read_valid || readback_valid;

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  one_read : assert property (@(posedge clk) disable iff (!rst_n || !unit_rst_n)
    !cfg_read_valid || !readback_valid);

endmodule
