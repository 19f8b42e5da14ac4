// =============================================================================
// mov_skid.sv
// Two-entry registered skid buffer
// =============================================================================

module mov_skid #(
  parameter int WIDTH = 8,
  parameter bit GATED = 1'b0
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_mode,
  input  logic             in_valid,
  output logic             in_ready,
  output logic             in_ready_next,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data,
  output logic [WIDTH-1:0] out_data_next
);

  logic             skid_valid;
  logic [WIDTH-1:0] skid_data;
  logic             take;
  logic             drain;
  logic             skid_valid_next;
  logic             load_main;
  logic             load_skid;

  assign take  = in_valid & in_ready;
  assign drain = ~out_valid | out_ready;

  assign skid_valid_next = ~drain & (skid_valid | take);
  assign load_main       = drain & (skid_valid | take);
  assign load_skid       = ~drain & take;
  assign in_ready_next   = ~skid_valid_next;

  // ---------------------------------------------------------------------------
  // Valid and ready flops
  // ---------------------------------------------------------------------------

  // These drive or qualify a port, so reset clears them at once.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      out_valid  <= 1'b0;
      skid_valid <= 1'b0;
      in_ready   <= 1'b0;
    end else begin
      if (drain) begin
        out_valid <= skid_valid | take;
      end
      skid_valid <= skid_valid_next;
      in_ready   <= ~skid_valid_next;
    end
  end

  // ---------------------------------------------------------------------------
  // Data
  // ---------------------------------------------------------------------------

  // What the output register will hold after this cycle
  assign out_data_next = load_main ? (skid_valid ? skid_data : in_data) : out_data;

  // A wide main register is clock-gated by its load.
  if (GATED) begin : g_gated
    logic main_clock;

    clk_gate u_main_gate (
      .clk     (clk),
      .en      (load_main),
      .test_en (scan_mode),
      .gclk    (main_clock)
    );

    always_ff @(posedge main_clock) begin
      out_data <= skid_valid ? skid_data : in_data;
    end
  end else begin : g_plain
    always_ff @(posedge clk) begin
      if (load_main) begin
        out_data <= skid_valid ? skid_data : in_data;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (load_skid) begin
      skid_data <= in_data;
    end
  end

endmodule
