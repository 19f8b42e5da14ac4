// =============================================================================
// mov_below.sv
// Prefix OR of the bits below each position
// =============================================================================

module mov_below #(
  parameter int N = 16
) (
  input  logic [N-2:0] request,
  output logic [N-1:0] below
);

  localparam int LEVELS = $clog2(N);

  // Parallel prefix of depth log2 N
  logic [LEVELS:0][N-1:0] level;

  assign level[0] = {request, 1'b0};

  for (genvar step = 0; step < LEVELS; step++) begin : g_step
    for (genvar position = 0; position < N; position++) begin : g_position
      if (position >= (1 << step)) begin : g_join
        assign level[step+1][position] = level[step][position] | level[step][position-(1<<step)];
      end else begin : g_keep
        assign level[step+1][position] = level[step][position];
      end
    end
  end

  assign below = level[LEVELS];

endmodule
