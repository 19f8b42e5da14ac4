// =============================================================================
// fault_rpl.sv
// Fault records and replay of faulted writes
// =============================================================================

module fault_rpl
  import copy_seq_pkg::*;
  import mov_pkg::*;
(
  input  logic                            clk,
  input  logic                            rst_n,
  input  logic                            reset_n,

  // SLVERR on a data write
  input  logic                            fault_valid,
  input  logic [WTAB_W-1:0]               fault_index,
  output logic                            fault_room,
  input  logic [N_WTAB-1:0][STREAM_W-1:0] entry_stream_n,

  // entry read, one cycle after the request
  output logic                            read_request,
  output logic                            read_request_next,
  output logic [WTAB_W-1:0]               read_index_next,
  input  write_entry_t                    read_entry,
  output write_entry_t                    replay_entry,
  output write_shape_t                    replay_shape,

  // record read that gives the rest of a faulted write
  output logic                            shape_request,
  output logic [REC_W-1:0]                shape_rec,
  input  logic                            shape_grant,
  input  copy_shape_t                     record_shape,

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

  typedef enum logic [3:0] {
    READ_IDLE,
    READ_REQUEST,
    READ_CAPTURE,
    READ_RECORD,
    READ_LOAD,
    READ_MULTIPLY,
    READ_PLACE,
    READ_OFFER,
    READ_SETTLE
  } read_state_t;

  read_state_t       read_state;
  logic              read_replay;

  // ---------------------------------------------------------------------------
  // Entry states
  // ---------------------------------------------------------------------------

  // An entry's state runs from its SLVERR through three stages: its fault
  // record waits (report), the record has left and a command may take the
  // entry (waiting), and a command has taken it for a replay (replay).
  // Only a waiting entry can be taken. The two state bits are coded so
  // that report is 01, waiting 11 and replay 10.
  logic [N_WTAB-1:0]    state_low;
  logic [N_WTAB-1:0]    state_high;
  logic [N_WTAB-1:0]    replay;
  logic [N_WTAB-1:0]    fault_onehot;
  logic [N_WTAB-1:0]    read_onehot;
  logic                 report_found;
  logic [WTAB_W-1:0]    report_index;
  logic [WTAB_W-1:0]    read_index;
  logic                 record_sent;
  logic                 command_all;
  logic [N_STREAMS-1:0] command_mask;

  assign record_sent  = record_valid & record_ready;
  assign command_all  = command_data[0];
  assign command_mask = command_data[15:8];
  assign fault_onehot = {N_WTAB{fault_valid}} & (N_WTAB'(1) << fault_index);
  assign read_onehot  = N_WTAB'(1) << read_index;
  assign replay       = state_high & ~state_low;

  always_ff @(posedge clk) begin
    for (int index = 0; index < N_WTAB; index++) begin
      logic selected;
      logic sent;
      logic taken;
      selected = command_valid & state_high[index] & state_low[index]
               & (command_all | command_mask[~entry_stream_n[index]]);
      sent     = record_sent & read_onehot[index];
      taken    = replay_take & read_onehot[index];
      if (!reset_n) begin
        state_low[index]  <= 1'b0;
        state_high[index] <= 1'b0;
      end else begin
        state_low[index]  <= fault_onehot[index] | (state_low[index] & ~selected);
        state_high[index] <= ~fault_onehot[index]
                           & ((state_high[index] & ~taken) | (state_low[index] & sent));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Candidates
  // ---------------------------------------------------------------------------

  logic              replay_found;
  logic [WTAB_W-1:0] replay_candidate;
  logic              replay_first_found;
  logic [WTAB_W-1:0] replay_first_index;

  mov_first #(.N(N_WTAB), .W(WTAB_W)) u_replay_first (
    .request (replay),
    .found   (replay_first_found),
    .index   (replay_first_index)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      replay_found <= 1'b0;
    end else begin
      replay_found <= replay_first_found;
    end
  end

  always_ff @(posedge clk) begin
    replay_candidate <= replay_first_index;
  end

  // ---------------------------------------------------------------------------
  // Fault order
  // ---------------------------------------------------------------------------

  // Records leave in the order of their SLVERR answers. The queue is short,
  // so write responses are held while it has less than two free places:
  // one for the answer in the response stage and one for the next.
  localparam int ORDER_DEPTH = 4;
  localparam int ORDER_W     = $clog2(ORDER_DEPTH);

  logic [ORDER_DEPTH-1:0][WTAB_W-1:0] order_entry;
  logic [ORDER_W-1:0]                 order_write_pointer;
  logic [ORDER_W-1:0]                 order_read_pointer;
  logic [ORDER_W:0]                   order_count;
  logic [ORDER_W:0]                   order_count_next;
  logic                               order_pop;

  assign order_pop        = (read_state == READ_IDLE) & ~replay_found & report_found;
  assign order_count_next = order_count + (ORDER_W+1)'(fault_valid) - (ORDER_W+1)'(order_pop);
  assign report_found     = order_count != '0;
  assign report_index     = order_entry[order_read_pointer];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      order_write_pointer <= '0;
      order_read_pointer  <= '0;
      order_count         <= '0;
      fault_room          <= 1'b0;
    end else begin
      if (fault_valid) begin
        order_write_pointer <= order_write_pointer + 1'b1;
      end
      if (order_pop) begin
        order_read_pointer <= order_read_pointer + 1'b1;
      end
      order_count <= order_count_next;
      fault_room  <= order_count_next <= (ORDER_W+1)'(ORDER_DEPTH - 2);
    end
  end

  always_ff @(posedge clk) begin
    if (fault_valid) begin
      order_entry[order_write_pointer] <= fault_index;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) fault_valid |-> (order_count != (ORDER_W+1)'(ORDER_DEPTH)) | order_pop);

  // ---------------------------------------------------------------------------
  // Entry read
  // ---------------------------------------------------------------------------

  // One entry at a time is read, a pending replay first. The read takes
  // the shared table port for one cycle and the entry is kept here. The
  // write's line and byte range are then rebuilt from its copy's record:
  // the row start is the destination address plus the row times the pitch,
  // summed one row bit per cycle, and the line within the row is added
  // last. A record or replay takes 9 cycles plus one per row bit.

  // The record valid flop drives mmu_flt_valid, so reset clears it at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      record_valid <= 1'b0;
    end else if (!reset_n) begin
      record_valid <= 1'b0;
    end else if (read_state == READ_PLACE) begin
      record_valid <= ~read_replay;
    end else if (record_sent) begin
      record_valid <= 1'b0;
    end
  end

  logic [ROW_COUNT_W-1:0] row_bits;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      read_state     <= READ_IDLE;
      read_request   <= 1'b0;
      replay_pending <= 1'b0;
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
          read_state <= READ_RECORD;
        end
        READ_RECORD: begin
          if (shape_grant) begin
            read_state <= READ_LOAD;
          end
        end
        READ_LOAD: begin
          read_state <= READ_MULTIPLY;
        end
        READ_MULTIPLY: begin
          if (row_bits == '0) begin
            read_state <= READ_PLACE;
          end
        end
        READ_PLACE: begin
          read_state     <= READ_OFFER;
          replay_pending <= read_replay;
        end
        READ_OFFER: begin
          if (replay_take | record_sent) begin
            read_state     <= READ_SETTLE;
            replay_pending <= 1'b0;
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

  // The row index is shifted out of the held entry, one bit per cycle.
  always_ff @(posedge clk) begin
    if (read_state == READ_CAPTURE) begin
      replay_entry <= read_entry;
    end else if ((read_state == READ_MULTIPLY) & (row_bits != '0)) begin
      replay_entry.row <= row_bits >> 1;
    end
  end

  assign replay_index  = read_index;
  assign shape_request = read_state == READ_RECORD;
  assign shape_rec     = replay_entry.rec;

  // ---------------------------------------------------------------------------
  // Rebuild
  // ---------------------------------------------------------------------------

  // The record leaves the memory straight into these registers. The sum
  // starts at the destination address and ends as the write's address;
  // its low six bits are the row's offset in its first line throughout.
  logic [ADDR_W-1:0]              place_sum;
  logic [ADDR_W-1:0]              place_addend;
  logic [PITCH_W+ROW_COUNT_W-1:0] pitch_shifted;
  logic [5:0]                     source_sum;
  logic [5:0]                     source_pitch;
  logic [5:0]                     row_len_low;

  assign row_bits     = replay_entry.row;
  assign place_addend = (read_state == READ_PLACE) ? {(ADDR_W-6)'(replay_entry.line), 6'b000000}
                                                   : ADDR_W'(pitch_shifted);

  always_ff @(posedge clk) begin
    if (read_state == READ_LOAD) begin
      place_sum     <= record_shape.dst_addr;
      pitch_shifted <= (PITCH_W+ROW_COUNT_W)'(record_shape.dst_pitch);
      source_sum    <= record_shape.src_low;
      source_pitch  <= record_shape.src_pitch_low;
      row_len_low   <= record_shape.row_len[5:0];
    end else if ((read_state == READ_MULTIPLY) & (row_bits != '0)) begin
      if (row_bits[0]) begin
        place_sum  <= place_sum + place_addend;
        source_sum <= source_sum + source_pitch;
      end
      pitch_shifted <= pitch_shifted << 1;
      source_pitch  <= source_pitch << 1;
    end else if (read_state == READ_PLACE) begin
      place_sum <= place_sum + place_addend;
    end
  end

  // Byte range as the slot formed it: the first line starts at the row's
  // offset, and the row's last line ends at the offset plus the length.
  logic [5:0] end_byte;

  assign end_byte = place_sum[5:0] + row_len_low - 6'd1;

  always_comb begin
    replay_shape.line_address = place_sum[ADDR_W-1:6];
    replay_shape.rotation     = source_sum - place_sum[5:0];
    replay_shape.first_byte   = (replay_entry.line == '0) ? place_sum[5:0] : 6'd0;
    replay_shape.last_byte    = replay_entry.row_last ? end_byte : 6'd63;
  end

  // ---------------------------------------------------------------------------
  // Fault records
  // ---------------------------------------------------------------------------

  always_comb begin
    record_data        = '0;
    record_data[42:0]  = place_sum[ADDR_W-1:6];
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
