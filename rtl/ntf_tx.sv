// =============================================================================
// ntf_tx.sv
// Notify link transmitter
// =============================================================================

module ntf_tx
  import copy_seq_pkg::*;
(
  input  logic        clk,
  // Clears ntf_valid directly and feeds the unit reset register
  /* verilator lint_off SYNCASYNCNET */
  input  logic        rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic        core_rst_in_fe_n,

  // notify FIFO
  input  logic        record_valid,
  output logic        record_ready,
  input  logic [63:0] record_data,
  input  logic        link_open,

  // notify link
  output logic        ntf_valid,
  input  logic        ntf_ready,
  output logic [63:0] ntf_data,
  output logic        restart_sent
);

  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  // The port register and one spare entry. The FIFO sees a registered ready,
  // so ntf_ready only loads registers.
  logic        spare_valid;
  logic [63:0] spare_data;
  logic        stop;
  logic        take;
  logic        port_free;
  logic        valid_next;

  // A core reset or a flush stops the link, and the records still waiting
  // are covered by the restart records that follow. Once a core reset is
  // seen, older records still in the FIFO are dropped until its flush begins,
  // so the restart records are the next records offered.
  logic flush_due;

  always_ff @(posedge clk) begin
    if (!unit_rst_n || !core_rst_in_fe_n) begin
      flush_due <= 1'b1;
    end else if (!link_open) begin
      flush_due <= 1'b0;
    end
  end

  assign stop = !unit_rst_n || !core_rst_in_fe_n || flush_due || !link_open;
  assign take = record_valid && record_ready;
  assign port_free = !ntf_valid || ntf_ready;
  assign record_ready = !spare_valid;

  // A record already offered stays on the port until the host takes it,
  // because only the link's own reset may withdraw it.
  always_comb begin
    valid_next = ntf_valid;
    if (!unit_rst_n) begin
      valid_next = 1'b0;
    end else if (stop) begin
      valid_next = ntf_valid && !ntf_ready;
    end else if (port_free) begin
      valid_next = spare_valid || take;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ntf_valid <= 1'b0;
    end else begin
      ntf_valid <= valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (stop) begin
      spare_valid <= 1'b0;
    end else if (port_free) begin
      spare_valid <= 1'b0;
    end else if (take) begin
      spare_valid <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (port_free) begin
      if (spare_valid) begin
        ntf_data <= spare_data;
      end else if (take) begin
        ntf_data <= record_data;
      end
    end
    if (take && !port_free) begin
      spare_data <= record_data;
    end
  end

  // ---------------------------------------------------------------------------
  // Restart seen by the host
  // ---------------------------------------------------------------------------

  // A record held on the port through a stop belongs to the link before it
  logic port_stale;

  always_ff @(posedge clk) begin
    if (stop) begin
      port_stale <= 1'b1;
    end else if (port_free) begin
      port_stale <= 1'b0;
    end
  end

  // The command link reopens once the last restart record has been taken
  always_ff @(posedge clk) begin
    restart_sent <= !stop && !port_stale && ntf_valid && ntf_ready
                    && ntf_data[6:0] == {STREAM_W'(N_STREAMS - 1), NTF_RESTART};
  end

endmodule
