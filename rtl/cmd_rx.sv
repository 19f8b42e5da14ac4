// =============================================================================
// cmd_rx.sv
// Command link receiver and packet position
// =============================================================================

module cmd_rx
  import copy_seq_pkg::*;
(
  input  logic         clk,
  // Clears cmd_ready directly and feeds the unit reset register
  /* verilator lint_off SYNCASYNCNET */
  input  logic         rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic         core_rst_in_fe_n,

  // command link
  input  logic         cmd_valid,
  output logic         cmd_ready,
  input  logic [127:0] cmd_data,

  // command FIFO, bit 128 marks the first beat of a packet
  output logic         beat_valid,
  input  logic         beat_ready,
  output logic [128:0] beat_data,
  input  logic         link_open,
  input  logic         link_open_next,
  input  logic         restart_sent
);

  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Skid buffer
  // ---------------------------------------------------------------------------

  logic         head_valid;
  logic [127:0] head_data;
  logic         spare_valid;
  logic [127:0] spare_data;
  logic         head_valid_next;
  logic         spare_valid_next;
  logic         push;
  logic         pop;
  logic         ready_next;

  assign push = cmd_valid && cmd_ready;

  // cmd_ready is high only while the spare entry is empty
  always_comb begin
    head_valid_next = head_valid;
    spare_valid_next = spare_valid;
    if (pop) begin
      head_valid_next = spare_valid || push;
      spare_valid_next = 1'b0;
    end else if (push) begin
      head_valid_next = 1'b1;
      spare_valid_next = head_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      head_valid  <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      head_valid  <= head_valid_next;
      spare_valid <= spare_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (pop && spare_valid) begin
      head_data <= spare_data;
    end else if (push && (pop || !head_valid)) begin
      head_data <= cmd_data;
    end
    if (push && head_valid && !pop) begin
      spare_data <= cmd_data;
    end
  end

  // Ready stays low while either domain is in reset, while the FIFO flushes
  // and until the host has taken the restart records that follow a flush.
  logic closed;
  logic closed_next;

  always_comb begin
    closed_next = closed;
    if (!unit_rst_n || !core_rst_in_fe_n || !link_open_next) begin
      closed_next = 1'b1;
    end else if (restart_sent && link_open) begin
      closed_next = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    closed <= closed_next;
  end

  assign ready_next = !closed_next && !spare_valid_next;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_ready <= 1'b0;
    end else begin
      cmd_ready <= ready_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Packet position
  // ---------------------------------------------------------------------------

  // The position is kept through a reset of clk_core. After a flush the tail
  // of an interrupted packet is accepted and dropped, so the core only ever
  // sees whole packets.
  logic [1:0] position;
  logic [1:0] position_next;
  logic       resync;
  logic       drop;

  assign drop = !link_open || (resync && position != 2'd0);
  assign pop = head_valid && (drop || beat_ready);

  always_comb begin
    position_next = position;
    if (pop) begin
      if (position == 2'd0) begin
        position_next = head_data[1:0] == PKT_DESC ? 2'd1 : 2'd0;
      end else begin
        position_next = position + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      position <= 2'd0;
      resync   <= 1'b0;
    end else begin
      position <= position_next;
      resync   <= !link_open || (resync && position != 2'd0 && position_next != 2'd0);
    end
  end

  assign beat_valid = head_valid && !drop;
  assign beat_data = {position == 2'd0, head_data};

endmodule
