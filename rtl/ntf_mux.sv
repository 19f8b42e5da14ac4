// =============================================================================
// ntf_mux.sv
// Notify record sources, restart records and credits
// =============================================================================

module ntf_mux
  import copy_seq_pkg::*;
(
  input  logic                       clk,
  input  logic                       rst_n,

  // link state
  input  logic                       link_open,
  input  logic                       store_idle,
  output logic                       restart_pending,

  // credits and tags
  input  logic                       q_exit_valid,
  input  logic [STREAM_W-1:0]        q_exit_stream,
  input  logic [N_STREAMS-1:0][3:0]  occupancy,
  input  logic                       stored_valid,
  input  logic [STREAM_W-1:0]        stored_stream,
  input  logic [TAG_W-1:0]           stored_tag,

  // completions
  input  logic                       cpl_valid,
  output logic                       cpl_ready,
  input  logic [STREAM_W-1:0]        cpl_stream,
  input  logic [TAG_W-1:0]           cpl_tag,
  input  logic [2:0]                 cpl_status,

  // read-backs
  input  logic                       readback_valid,
  output logic                       readback_ready,
  input  logic [7:0]                 readback_index,
  input  logic [31:0]                readback_data,

  // notify FIFO
  output logic                       record_valid,
  input  logic                       record_ready,
  output logic [63:0]                record_data
);

  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Selection
  // ---------------------------------------------------------------------------

  // The records follow the link state one cycle late, so that cpl_ready can
  // be registered from the state that the next cycle will see.
  logic link_up;

  always_ff @(posedge clk) begin
    link_up <= unit_rst_n && link_open;
  end

  logic                restart_next;
  logic [STREAM_W-1:0] restart_stream;
  logic                out_free;
  logic                take_restart;
  logic                take_readback;
  logic                take_complete;
  logic                take_credit;
  logic                complete_held;
  logic                credit_any;
  logic                credit_turn;
  logic [STREAM_W-1:0] credit_stream;

  assign out_free = !record_valid || record_ready;

  // Restart records go out first, one per stream, once both FIFOs have been
  // flushed and the last descriptor taken before the flush is stored.
  assign take_restart = out_free && link_up && restart_pending && store_idle;
  assign take_readback = out_free && link_up && !restart_pending && readback_valid;
  assign take_complete = out_free && link_up && !restart_pending && !readback_valid
                         && complete_held && !(credit_any && credit_turn);
  assign take_credit = out_free && link_up && !restart_pending && !readback_valid
                       && credit_any && !(complete_held && !credit_turn);

  // A read-back still held when the link went down belongs to the old link
  assign readback_ready = take_readback || (readback_valid && restart_pending);

  always_comb begin
    restart_next = restart_pending;
    if (!link_up) begin
      restart_next = 1'b1;
    end else if (take_restart && restart_stream == STREAM_W'(N_STREAMS - 1)) begin
      restart_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      restart_pending <= 1'b1;
      restart_stream  <= '0;
      credit_turn     <= 1'b0;
    end else begin
      restart_pending <= restart_next;
      if (!link_up) begin
        restart_stream <= '0;
      end else if (take_restart) begin
        restart_stream <= restart_stream + 1'b1;
      end
      if (take_complete || take_credit) begin
        credit_turn <= !take_credit;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------

  logic [STREAM_W-1:0]               held_stream;
  logic [TAG_W-1:0]                  held_tag;
  logic [2:0]                        held_status;
  logic                              complete_held_next;
  logic                              cpl_take;
  logic [N_STREAMS-1:0][TAG_W-1:0]   retired_tag;
  logic [N_STREAMS-1:0]              retired_valid;

  assign cpl_take = cpl_valid && cpl_ready;

  // While the link is down after a reset of clk_fe, copies go on retiring.
  // Their completions are taken and dropped, and the restart record covers
  // them by its retired tag. After a core reset no copy is retired ahead of
  // the first restart records, so that their retired tags stay invalid.
  logic first_link;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      first_link <= 1'b1;
    end else if (take_restart && restart_stream == STREAM_W'(N_STREAMS - 1)) begin
      first_link <= 1'b0;
    end
  end

  always_comb begin
    complete_held_next = complete_held;
    if (!link_up) begin
      complete_held_next = 1'b0;
    end else if (cpl_take) begin
      complete_held_next = 1'b1;
    end else if (take_complete) begin
      complete_held_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      complete_held <= 1'b0;
      cpl_ready     <= 1'b0;
      retired_valid <= '0;
    end else begin
      complete_held <= complete_held_next;
      cpl_ready     <= (!link_open && !first_link) || (!restart_next && !complete_held_next);
      if (cpl_take) begin
        retired_valid[cpl_stream] <= 1'b1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (cpl_take) begin
      held_stream              <= cpl_stream;
      held_tag                 <= cpl_tag;
      held_status              <= cpl_status;
      retired_tag[cpl_stream]  <= cpl_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Written tags
  // ---------------------------------------------------------------------------

  logic [N_STREAMS-1:0][TAG_W-1:0] written_tag;
  logic [N_STREAMS-1:0]            written_valid;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      written_valid <= '0;
    end else if (stored_valid) begin
      written_valid[stored_stream] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (stored_valid) begin
      written_tag[stored_stream] <= stored_tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  // One record returns every credit pending on its stream. A restart record
  // carries the free credits, so it also clears the stream's pending count.
  logic [N_STREAMS-1:0][3:0] pending;
  logic [N_STREAMS-1:0]      pending_any;
  logic [STREAM_W-1:0]       credit_pointer;

  always_comb begin
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      pending_any[stream] = pending[stream] != 4'd0;
    end
  end

  assign credit_any = pending_any != '0;

  // Round robin from the stream after the last one served
  always_comb begin
    credit_stream = credit_pointer;
    for (int offset = N_STREAMS - 1; offset >= 0; offset--) begin
      if (pending_any[credit_pointer + STREAM_W'(offset)]) begin
        credit_stream = credit_pointer + STREAM_W'(offset);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      pending        <= '0;
      credit_pointer <= '0;
    end else begin
      for (int stream = 0; stream < N_STREAMS; stream++) begin
        if ((take_restart && restart_stream == STREAM_W'(stream))
            || (take_credit && credit_stream == STREAM_W'(stream))) begin
          pending[stream] <= 4'(q_exit_valid && q_exit_stream == STREAM_W'(stream));
        end else if (q_exit_valid && q_exit_stream == STREAM_W'(stream)) begin
          pending[stream] <= pending[stream] + 4'd1;
        end
      end
      if (take_credit) begin
        credit_pointer <= credit_stream + 1'b1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Record out
  // ---------------------------------------------------------------------------

  logic [63:0] restart_record;
  logic [63:0] readback_record;
  logic [63:0] complete_record;
  logic [63:0] credit_record;

  always_comb begin
    restart_record        = '0;
    restart_record[3:0]   = NTF_RESTART;
    restart_record[6:4]   = restart_stream;
    restart_record[11:8]  = 4'd8 - occupancy[restart_stream];
    restart_record[31:16] = retired_valid[restart_stream] ? retired_tag[restart_stream] : '0;
    restart_record[47:32] = written_valid[restart_stream] ? written_tag[restart_stream] : '0;
    restart_record[48]    = retired_valid[restart_stream];
    restart_record[49]    = written_valid[restart_stream];
  end

  always_comb begin
    readback_record        = '0;
    readback_record[3:0]   = NTF_READBACK;
    readback_record[15:8]  = readback_index;
    readback_record[63:32] = readback_data;
  end

  always_comb begin
    complete_record        = '0;
    complete_record[3:0]   = NTF_COMPLETE;
    complete_record[6:4]   = held_stream;
    complete_record[10:8]  = held_status;
    complete_record[31:16] = held_tag;
  end

  always_comb begin
    credit_record        = '0;
    credit_record[3:0]   = NTF_CREDIT;
    credit_record[6:4]   = credit_stream;
    credit_record[11:8]  = pending[credit_stream];
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n || !link_up) begin
      record_valid <= 1'b0;
    end else if (out_free) begin
      record_valid <= take_restart || take_readback || take_complete || take_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (take_restart) begin
      record_data <= restart_record;
    end else if (take_readback) begin
      record_data <= readback_record;
    end else if (take_complete) begin
      record_data <= complete_record;
    end else if (take_credit) begin
      record_data <= credit_record;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // A host that keeps to its credits never has more than eight pending
  for (genvar stream = 0; stream < N_STREAMS; stream++) begin : g_credit_bound
    credit_bound : assert property (@(posedge clk) disable iff (!rst_n || !unit_rst_n)
      pending[stream] <= 4'd8);
  end

endmodule
