// =============================================================================
// mov_wskid.sv
// Joint AW and W skid buffer
// =============================================================================

module mov_wskid #(
  parameter int AW_WIDTH = 61,
  parameter int W_WIDTH  = 576
) (
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,
  input  logic                in_valid,
  output logic                in_ready,
  output logic                in_ready_next,
  input  logic [AW_WIDTH-1:0] in_aw_data,
  input  logic [W_WIDTH-1:0]  in_w_data_n,
  output logic                aw_valid,
  input  logic                aw_ready,
  output logic [AW_WIDTH-1:0] aw_data,
  output logic                w_valid,
  input  logic                w_ready,
  output logic [W_WIDTH-1:0]  w_data
);

  // A write's AW and W beats share one place, which is freed only when both
  // have left. The W of a write is therefore never offered ahead of its AW.
  logic                skid_valid;
  logic [AW_WIDTH-1:0] skid_aw_data;
  logic [W_WIDTH-1:0]  skid_w_data_n;
  logic                take;
  logic                free;
  logic                fill;
  logic                skid_valid_next;
  logic                load_main;

  assign take = in_valid & in_ready;
  assign free = (~aw_valid | aw_ready) & (~w_valid | w_ready);
  assign fill = skid_valid | take;

  assign skid_valid_next = ~free & fill;
  assign load_main       = free & fill;
  assign in_ready_next   = ~skid_valid_next;

  // ---------------------------------------------------------------------------
  // Valid and ready flops
  // ---------------------------------------------------------------------------

  // These drive or qualify a port, so reset clears them at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_valid   <= 1'b0;
      w_valid    <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (free) begin
        aw_valid <= fill;
        w_valid  <= fill;
      end else begin
        aw_valid <= aw_valid & ~aw_ready;
        w_valid  <= w_valid & ~w_ready;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Data
  // ---------------------------------------------------------------------------

  // The skid place takes every accepted write. It is only read while
  // skid_valid is set, so a write that goes straight on leaves it unused.
  logic skid_clock;
  logic main_clock;

  clk_gate u_skid_gate (
    .clk     (clk),
    .en      (take),
    .test_en (scan_mode),
    .gclk    (skid_clock)
  );

  clk_gate u_main_gate (
    .clk     (clk),
    .en      (load_main),
    .test_en (scan_mode),
    .gclk    (main_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_aw_data <= in_aw_data;
    skid_w_data_n <= in_w_data_n;
  end

  // The port registers hold their beats inverted, so the ports are driven
  // straight from the flops' inverted outputs. The W beat arrives inverted.
  logic [AW_WIDTH-1:0] aw_data_n;
  logic [W_WIDTH-1:0]  w_data_n;

  always_ff @(posedge main_clock) begin
    aw_data_n <= ~(skid_valid ? skid_aw_data : in_aw_data);
    w_data_n  <= skid_valid ? skid_w_data_n : in_w_data_n;
  end

  assign aw_data = ~aw_data_n;
  assign w_data  = ~w_data_n;

endmodule
