// =============================================================================
// notify_monitor.sv
// Notify link receiver and record checks
// =============================================================================

module notify_monitor
  import copy_seq_pkg::*;
  import copy_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ntf_valid,
  output logic         ntf_ready,
  input  logic [63:0]  ntf_data,
  output logic         rec_fire,
  output logic [63:0]  rec_data,
  output longint       rec_stamp
);

  logic         ntf_wait;
  logic [63:0]  ntf_data_q;

  function automatic bit chance(int pct);
    if (pct <= 0) begin
      return 0;
    end
    return ($urandom % 100) < pct;
  endfunction

  // Unused bits of each record kind must be zero
  function automatic logic [63:0] used_bits(logic [3:0] kind);
    case (kind)
      NTF_COMPLETE: return 64'h0000_0000_ffff_077f;
      NTF_CREDIT:   return 64'h0000_0000_0000_0f7f;
      NTF_READBACK: return 64'hffff_ffff_0000_ff0f;
      NTF_RESTART:  return 64'h0003_ffff_ffff_0f7f;
      default:      return 64'h0;
    endcase
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ntf_ready  <= 1'b0;
      rec_fire   <= 1'b0;
      rec_data   <= '0;
      rec_stamp  <= 0;
      ntf_wait   <= 1'b0;
    end
    else begin
      // an offered record is held until its handshake, also through a core
      // reset, and only the link reset clears it
      if (ntf_wait && (!ntf_valid || ntf_data !== ntf_data_q)) begin
        bench_fail("notify record changed before its handshake");
      end
      ntf_wait   <= ntf_valid && !ntf_ready;
      ntf_data_q <= ntf_data;

      rec_fire <= 1'b0;
      if (ntf_valid && ntf_ready) begin
        rec_fire  <= 1'b1;
        rec_data  <= ntf_data;
        rec_stamp <= fe_cycle;
        if (used_bits(ntf_data[3:0]) == 64'h0) begin
          bench_fail($sformatf("notify record %h of kind %0d, which the link does not define", ntf_data, ntf_data[3:0]));
        end
        else if ((ntf_data & ~used_bits(ntf_data[3:0])) != 64'h0) begin
          bench_fail($sformatf("notify record %h has unused bits set", ntf_data));
        end
      end
      ntf_ready <= !chance(ntf_stall_pct);
    end
  end

endmodule
