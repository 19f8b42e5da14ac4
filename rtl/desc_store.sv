// =============================================================================
// desc_store.sv
// Descriptor store, eight queues of eight
// =============================================================================

module desc_store
  import copy_seq_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                scan_mode,

  // descriptors from decode
  input  logic                                write_valid,
  input  logic                                write_valid_next,
  input  logic [STREAM_W-1:0]                 write_stream,
  input  desc_t                               write_desc,

  // outcome of each write
  output logic                                drop,
  output logic                                malformed_stored,
  output logic                                stored_valid,
  output logic [STREAM_W-1:0]                 stored_stream,
  output logic [TAG_W-1:0]                    stored_tag,
  output logic [N_STREAMS-1:0][3:0]           occupancy,

  // queues
  output logic [N_STREAMS-1:0]                q_ready,
  input  logic                                q_fetch_valid,
  output logic                                q_fetch_ready,
  input  logic [STREAM_W-1:0]                 q_fetch_stream,
  output logic                                q_data_valid,
  output logic [STREAM_W-1:0]                 q_data_stream,
  output desc_t                               q_data,
  input  logic                                q_exit_valid,
  input  logic [STREAM_W-1:0]                 q_exit_stream
);

  localparam int ROW_W = 512;

  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Queue counters
  // ---------------------------------------------------------------------------

  logic [N_STREAMS-1:0][2:0] write_row;
  logic [N_STREAMS-1:0][2:0] fetch_row;
  logic [N_STREAMS-1:0][3:0] unfetched;
  logic [N_STREAMS-1:0][3:0] unfetched_next;
  logic [N_STREAMS-1:0][3:0] occupancy_next;
  logic                      store;
  logic                      fetch;

  // A descriptor without a credit finds its queue full and is dropped
  assign store = write_valid && occupancy[write_stream] != 4'd8;
  assign fetch = q_fetch_valid && q_fetch_ready;

  always_comb begin
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      unfetched_next[stream] = unfetched[stream];
      occupancy_next[stream] = occupancy[stream];
      if (store && write_stream == STREAM_W'(stream)) begin
        unfetched_next[stream] = unfetched_next[stream] + 4'd1;
        occupancy_next[stream] = occupancy_next[stream] + 4'd1;
      end
      if (fetch && q_fetch_stream == STREAM_W'(stream)) begin
        unfetched_next[stream] = unfetched_next[stream] - 4'd1;
      end
      if (q_exit_valid && q_exit_stream == STREAM_W'(stream)) begin
        occupancy_next[stream] = occupancy_next[stream] - 4'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      write_row <= '0;
      fetch_row <= '0;
      unfetched <= '0;
      occupancy <= '0;
      q_ready   <= '0;
    end else begin
      unfetched <= unfetched_next;
      occupancy <= occupancy_next;
      for (int stream = 0; stream < N_STREAMS; stream++) begin
        q_ready[stream] <= unfetched_next[stream] != 4'd0;
      end
      if (store) begin
        write_row[write_stream] <= write_row[write_stream] + 3'd1;
      end
      if (fetch) begin
        fetch_row[q_fetch_stream] <= fetch_row[q_fetch_stream] + 3'd1;
      end
    end
  end

  // Writes take the port, so fetches are refused in the cycle a write is due
  always_ff @(posedge clk) begin
    q_fetch_ready <= unit_rst_n && !write_valid_next;
  end

  // The drop reaches the error register in its own cycle, so that a read
  // packet right behind the descriptor sees it
  assign drop = write_valid && !store;
  assign malformed_stored = store && write_desc.malformed;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      stored_valid <= 1'b0;
    end else begin
      stored_valid <= store;
    end
  end

  always_ff @(posedge clk) begin
    if (store) begin
      stored_stream <= write_stream;
      stored_tag    <= write_desc.tag;
    end
  end

  // ---------------------------------------------------------------------------
  // Storage
  // ---------------------------------------------------------------------------

  logic             memory_enable;
  logic [5:0]       memory_addr;
  logic [ROW_W-1:0] memory_wdata;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [ROW_W-1:0] memory_rdata;
  /* verilator lint_on UNUSEDSIGNAL */

  assign memory_enable = store || fetch;
  assign memory_addr = write_valid ? {write_stream, write_row[write_stream]}
                                   : {q_fetch_stream, fetch_row[q_fetch_stream]};
  assign memory_wdata = ROW_W'(write_desc);

  for (genvar half = 0; half < 2; half++) begin : g_memory
    sram_64x256 u_sram (
      .clk   (clk),
      .ce    (memory_enable),
      .we    (store),
      .addr  (memory_addr),
      .wdata (memory_wdata[256*half +: 256]),
      .rdata (memory_rdata[256*half +: 256])
    );
  end

  // ---------------------------------------------------------------------------
  // Fetch return
  // ---------------------------------------------------------------------------

  logic                read_pending;
  logic [STREAM_W-1:0] read_stream;
  logic                data_clk;

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      read_pending <= 1'b0;
      q_data_valid <= 1'b0;
    end else begin
      read_pending <= fetch;
      q_data_valid <= read_pending;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      read_stream <= q_fetch_stream;
    end
    if (read_pending) begin
      q_data_stream <= read_stream;
    end
  end

  clk_gate u_data_gate (
    .clk     (clk),
    .en      (read_pending),
    .test_en (scan_mode),
    .gclk    (data_clk)
  );

  // The macro output goes straight into this register
  always_ff @(posedge data_clk) begin
    q_data <= memory_rdata[DESC_W-1:0];
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  one_access : assert property (@(posedge clk) disable iff (!rst_n || !unit_rst_n)
    !(write_valid && fetch));

  fetch_stored : assert property (@(posedge clk) disable iff (!rst_n || !unit_rst_n)
    !fetch || unfetched[q_fetch_stream] != 4'd0);

  exit_fetched : assert property (@(posedge clk) disable iff (!rst_n || !unit_rst_n)
    !q_exit_valid || occupancy[q_exit_stream] > unfetched[q_exit_stream]);

endmodule
