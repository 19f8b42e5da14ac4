// =============================================================================
// sync_cell.sv
// Two-flop synchronizer for one bit
// =============================================================================

module sync_cell (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic stage_first;

  always_ff @(posedge clk) begin
    stage_first <= d;
    q           <= stage_first;
  end

endmodule
