// =============================================================================
// mov_first.sv
// Lowest set bit of a request vector
// =============================================================================

module mov_first #(
  parameter int N = 128,
  parameter int W = $clog2(N)
) (
  input  logic [N-1:0] request,
  output logic         found,
  output logic [W-1:0] index
);

  // Binary tree of depth W, so N must be a power of two.
  logic [W:0][N-1:0]        level_valid;
  logic [W:0][N-1:0][W-1:0] level_index;

  assign level_valid[0] = request;
  assign level_index[0] = '0;

  for (genvar level = 0; level < W; level++) begin : g_level
    for (genvar node = 0; node < N; node++) begin : g_node
      if (node < (N >> (level + 1))) begin : g_used
        assign level_valid[level+1][node] = level_valid[level][2*node] | level_valid[level][2*node+1];
        assign level_index[level+1][node] = level_valid[level][2*node] ? level_index[level][2*node]
                                                                       : level_index[level][2*node+1] | W'(1 << level);
      end else begin : g_spare
        assign level_valid[level+1][node] = 1'b0;
        assign level_index[level+1][node] = '0;
      end
    end
  end

  assign found = level_valid[W][0];
  assign index = level_index[W][0];

endmodule
