// =============================================================================
// seq_rr_arb.sv
// Round-robin arbiter with one-hot grant
// =============================================================================

module seq_rr_arb #(
  parameter int WIDTH = 8
) (
  input  logic             clk,
  input  logic             reset_n,
  input  logic [WIDTH-1:0] request,
  input  logic             advance,
  input  logic             hold,
  output logic [WIDTH-1:0] grant
);

  logic [WIDTH-1:0] above_last;
  logic [WIDTH-1:0] masked;
  logic [WIDTH-1:0] pick;
  logic [WIDTH-1:0] above_grant;
  logic             pick_seen;
  logic             grant_seen;

  // Lowest request above the last grant, else the lowest request
  always_comb begin
    masked = request & above_last;
    if (masked != '0) begin
      pick = masked;
    end else begin
      pick = request;
    end
    pick_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      grant[i]  = pick[i] & ~pick_seen;
      pick_seen = pick_seen | pick[i];
    end
  end

  // Positions above the grant, and the grant itself while it holds
  always_comb begin
    grant_seen = 1'b0;
    for (int i = 0; i < WIDTH; i++) begin
      above_grant[i] = grant_seen;
      grant_seen     = grant_seen | grant[i];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above_last <= '0;
    end else if (advance & hold) begin
      above_last <= above_grant | grant;
    end else if (advance) begin
      above_last <= above_grant;
    end
  end

endmodule
