// =============================================================================
// mov_rr_arb.sv
// Round-robin arbiter with one-hot grant
// =============================================================================

module mov_rr_arb #(
  parameter int N = 16,
  parameter int W = $clog2(N)
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic [N-1:0] request,
  input  logic         advance,
  output logic         found,
  output logic [W-1:0] index,
  output logic [N-1:0] grant
);

  // Requesters above the last grant go first. The lowest request of both
  // the masked and the plain vector is isolated by a prefix OR, so the
  // one-hot grant needs no encode and decode.
  logic [N-1:0] above_last;
  logic [N-1:0] masked_request;
  logic [N-1:0] masked_below;
  logic [N-1:0] plain_below;

  assign masked_request = request & above_last;

  mov_below #(.N(N)) u_masked_below (
    .request (masked_request[N-2:0]),
    .below   (masked_below)
  );

  mov_below #(.N(N)) u_plain_below (
    .request (request[N-2:0]),
    .below   (plain_below)
  );

  assign found = request != '0;
  assign grant = (masked_request != '0) ? (masked_request & ~masked_below) : (request & ~plain_below);

  always_comb begin
    index = '0;
    for (int position = 0; position < N; position++) begin
      index = index | (grant[position] ? W'(position) : W'(0));
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      above_last <= '1;
    end else if (advance & found) begin
      above_last <= ~((N'(2) << index) - N'(1));
    end
  end

endmodule
