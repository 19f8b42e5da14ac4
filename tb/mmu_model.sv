// =============================================================================
// mmu_model.sv
// MMU model taking fault records and sending replays
// =============================================================================

module mmu_model
  import copy_seq_pkg::*;
  import copy_ref_pkg::*;
  import copy_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,
  input  logic         flt_valid,
  output logic         flt_ready,
  input  logic [63:0]  flt_data,
  output logic         rpl_valid,
  input  logic         rpl_ready,
  output logic [63:0]  rpl_data
);

  logic         flt_wait;
  logic [63:0]  flt_data_q;
  longint       last_record;
  bit [N_STREAMS-1:0] reported;

  function automatic bit chance(int pct);
    if (pct <= 0) begin
      return 0;
    end
    return ($urandom % 100) < pct;
  endfunction

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      flt_ready   <= 1'b0;
      rpl_valid   <= 1'b0;
      rpl_data    <= '0;
      flt_wait    <= 1'b0;
      last_record = 0;
      reported    = '0;
      fault_order.delete();
    end
    else begin
      if (flt_wait && (!flt_valid || flt_data !== flt_data_q)) begin
        bench_fail("fault record changed before its handshake");
      end
      flt_wait   <= flt_valid && !flt_ready;
      flt_data_q <= flt_data;

      // fault records
      if (flt_valid && flt_ready) begin
        longint line;
        int     id;
        int     stream;
        line   = longint'(flt_data[42:0]);
        id     = int'(flt_data[49:43]);
        stream = int'(flt_data[52:50]);
        n_fault_records = n_fault_records + 1;
        if (flt_data[63:53] != '0) begin
          bench_fail($sformatf("fault record %h has unused bits set", flt_data));
        end
        if (fault_order.size() == 0) begin
          bench_fail($sformatf("fault record for line %h ID %0d with no faulted write", line, id));
        end
        else if (fault_order[0] != id) begin
          bench_fail($sformatf("fault record for ID %0d, the next faulted write is ID %0d", id, fault_order[0]));
          void'(fault_order.pop_front());
        end
        else begin
          void'(fault_order.pop_front());
        end
        if (hold_state[id] == HOLD_NONE || hold_line[id] != line) begin
          bench_fail($sformatf("fault record for line %h ID %0d matches no faulted write", line, id));
        end
        else if (hold_reported[id]) begin
          bench_fail($sformatf("second fault record for line %h ID %0d", line, id));
        end
        else begin
          hold_reported[id] = 1;
          if (hold_copy[id] >= 0 && copies[hold_copy[id]].stream != stream) begin
            bench_fail($sformatf("fault record for line %h gives stream %0d, copy is on stream %0d", line, stream, copies[hold_copy[id]].stream));
          end
        end
        reported[stream] = 1'b1;
        last_record = core_cycle;
      end

      // replay command once the records have settled
      if (rpl_valid && rpl_ready) begin
        n_replay_cmds = n_replay_cmds + 1;
        for (int i = 0; i < N_WTAB; i++) begin
          if (hold_state[i] == HOLD_FAULTED && hold_reported[i]) begin
            if (rpl_data[0] || (hold_copy[i] >= 0 && rpl_data[8 + copies[hold_copy[i]].stream])) begin
              hold_state[i] = HOLD_ORDERED;
            end
          end
        end
        rpl_valid <= 1'b0;
      end
      else if (!rpl_valid && rpl_spurious) begin
        rpl_valid    <= 1'b1;
        rpl_data     <= 64'h0000_0000_0000_ff01;
        rpl_spurious = 0;
      end
      else if (!rpl_valid && reported != '0 && core_cycle - last_record >= rpl_delay) begin
        rpl_valid <= 1'b1;
        if (rpl_mode == 0) begin
          rpl_data <= 64'd1;
        end
        else begin
          rpl_data <= {48'd0, reported, 8'd0};
        end
        reported = '0;
      end

      flt_ready <= !chance(flt_stall_pct);
    end
  end

endmodule
