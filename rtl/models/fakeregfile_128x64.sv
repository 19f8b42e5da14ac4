// =============================================================================
// fakeregfile_128x64.sv
// Behavioural model of the 128x64 1R1W register file
// =============================================================================

// Read data is registered on rclk, as the macro's clock-to-output arc gives.
// It holds while ren_in is low, but the design never relies on that.
module fakeregfile_128x64 (
  input  logic        wclk,
  input  logic        rclk,
  input  logic [6:0]  waddr_in,
  input  logic [6:0]  raddr_in,
  input  logic        wen_in,
  input  logic        ren_in,
  input  logic [63:0] wmask_in,
  input  logic [63:0] wdata_in,
  output logic [63:0] rdata_out
);

  logic [63:0] memory [128];

  always_ff @(posedge wclk) begin
    if (wen_in) begin
      memory[waddr_in] <= (memory[waddr_in] & ~wmask_in) | (wdata_in & wmask_in);
    end
  end

  always_ff @(posedge rclk) begin
    if (ren_in) begin
      rdata_out <= memory[raddr_in];
    end
  end

endmodule
