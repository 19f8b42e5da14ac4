// =============================================================================
// axi_if.sv
// AXI4 and MMU port registers and demultiplexers
// =============================================================================

module axi_if
  import copy_seq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    reset_n,
  input  logic                    scan_mode,

  // AXI4 memory port
  output logic                    m_axi_arvalid,
  input  logic                    m_axi_arready,
  output logic [ADDR_W-1:0]       m_axi_araddr,
  output logic [AXI_ID_W-1:0]     m_axi_arid,
  output logic [7:0]              m_axi_arlen,
  output logic [2:0]              m_axi_arsize,
  output logic [1:0]              m_axi_arburst,
  input  logic                    m_axi_rvalid,
  output logic                    m_axi_rready,
  input  logic [511:0]            m_axi_rdata,
  input  logic [AXI_ID_W-1:0]     m_axi_rid,
  input  logic [1:0]              m_axi_rresp,
  input  logic                    m_axi_rlast,
  output logic                    m_axi_awvalid,
  input  logic                    m_axi_awready,
  output logic [ADDR_W-1:0]       m_axi_awaddr,
  output logic [AXI_ID_W-1:0]     m_axi_awid,
  output logic [7:0]              m_axi_awlen,
  output logic [2:0]              m_axi_awsize,
  output logic [1:0]              m_axi_awburst,
  output logic                    m_axi_wvalid,
  input  logic                    m_axi_wready,
  output logic [511:0]            m_axi_wdata,
  output logic [63:0]             m_axi_wstrb,
  output logic                    m_axi_wlast,
  input  logic                    m_axi_bvalid,
  output logic                    m_axi_bready,
  input  logic [AXI_ID_W-1:0]     m_axi_bid,
  input  logic [1:0]              m_axi_bresp,

  // MMU fault and replay
  output logic                    mmu_flt_valid,
  input  logic                    mmu_flt_ready,
  output logic [63:0]             mmu_flt_data,
  input  logic                    mmu_rpl_valid,
  output logic                    mmu_rpl_ready,
  input  logic [63:0]             mmu_rpl_data,

  // read requests from the issue loop
  input  logic                    ar_valid,
  input  logic [ADDR_W-1:0]       ar_addr,
  input  logic [AXI_ID_W-1:0]     ar_id,
  input  logic [2:0]              ar_size,
  output logic                    ar_credit,

  // poll returns
  output logic                    poll_valid,
  output logic [STREAM_W-1:0]     poll_stream,
  output logic [63:0]             poll_data,
  output logic                    poll_err,

  // data returns
  output logic                    return_valid,
  output logic [LINE_W-1:0]       return_line,
  output logic [511:0]            return_data_n,
  output logic                    return_error,
  output logic                    ev_line_rd,

  // writes
  input  logic                    write_valid,
  output logic                    write_ready,
  output logic                    write_ready_next,
  input  logic [ADDR_W-1:0]       write_address,
  input  logic [AXI_ID_W-1:0]     write_id,
  input  logic [2:0]              write_size,
  input  logic [511:0]            write_data_n,
  input  logic [63:0]             write_strobe,

  // write responses
  output logic                    response_valid,
  input  logic                    response_ready,
  output logic [AXI_ID_W-1:0]     response_id,
  output logic [AXI_ID_W-1:0]     response_id_next,
  output logic [1:0]              response_code,

  // error answers, a cycle after their port handshake
  output logic                    data_error_valid,
  output logic                    release_error_valid,
  output logic [AXI_ID_W-1:0]     error_id,

  // fault records and replay commands
  input  logic                    fault_valid,
  output logic                    fault_ready,
  input  logic [63:0]             fault_data,
  output logic                    replay_valid,
  output logic [63:0]             replay_data
);

  // Request addresses are 8-byte aligned, so bits 2:0 are not kept.
  localparam int AR_W = SEM_ADDR_W + AXI_ID_W + 3;
  localparam int R_W  = 512 + AXI_ID_W + 3;
  localparam int AW_W = SEM_ADDR_W + AXI_ID_W + 3;
  localparam int W_W  = 512 + 64;
  localparam int B_W  = AXI_ID_W + 2;

  // ---------------------------------------------------------------------------
  // Fixed burst fields
  // ---------------------------------------------------------------------------

  assign m_axi_arlen   = 8'd0;
  assign m_axi_arburst = 2'b01;
  assign m_axi_awlen   = 8'd0;
  assign m_axi_awburst = 2'b01;
  assign m_axi_wlast   = 1'b1;

  // ---------------------------------------------------------------------------
  // AR buffer
  // ---------------------------------------------------------------------------

  // The issue loop holds AR_CREDITS credits. A request waits here only while
  // the port's skid buffer is full, so two places fewer suffice.
  localparam int AR_DEPTH = AR_CREDITS - 2;
  localparam int AR_PTR_W = $clog2(AR_DEPTH);

  logic [AR_DEPTH-1:0][AR_W-4:0]   ar_entry;
  logic [AR_PTR_W-1:0]             ar_write_pointer;
  logic [AR_PTR_W-1:0]             ar_read_pointer;
  logic [AR_PTR_W:0]               ar_count;
  logic                            ar_pop;
  logic                            ar_skid_ready;
  logic [AR_W-1:0]                 ar_port_data;

  assign ar_pop = (ar_count != '0) & ar_skid_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_write_pointer <= '0;
      ar_read_pointer  <= '0;
      ar_count         <= '0;
    end else begin
      if (ar_valid) begin
        ar_write_pointer <= (ar_write_pointer == AR_PTR_W'(AR_DEPTH - 1)) ? '0 : ar_write_pointer + 1'b1;
      end
      if (ar_pop) begin
        ar_read_pointer <= (ar_read_pointer == AR_PTR_W'(AR_DEPTH - 1)) ? '0 : ar_read_pointer + 1'b1;
      end
      ar_count <= ar_count + (AR_PTR_W+1)'(ar_valid) - (AR_PTR_W+1)'(ar_pop);
    end
  end

  for (genvar entry = 0; entry < AR_DEPTH; entry++) begin : g_ar_entry
    logic entry_clock;

    clk_gate u_entry_gate (
      .clk     (clk),
      .en      (ar_valid & (ar_write_pointer == AR_PTR_W'(entry))),
      .test_en (scan_mode),
      .gclk    (entry_clock)
    );

    logic [AR_W-4:0] stored;

    always_ff @(posedge entry_clock) begin
      stored <= {ar_addr[ADDR_W-1:3], ar_id};
    end

    assign ar_entry[entry] = stored;
  end

  assert property (@(posedge clk) disable iff (!reset_n) ar_valid |-> (ar_count != (AR_PTR_W+1)'(AR_DEPTH)) | ar_pop);
  assert property (@(posedge clk) disable iff (!reset_n) ar_valid |-> (ar_size == (ar_id[8] ? 3'd3 : 3'd6)));

  logic [AR_W-4:0] ar_head;
  logic [2:0]      ar_head_size;

  // The pointer has more codes than the buffer has entries, so the head is
  // selected by compare and an unused code reads 0.
  always_comb begin
    ar_head = '0;
    for (int entry = 0; entry < AR_DEPTH; entry++) begin
      if (ar_read_pointer == AR_PTR_W'(entry)) begin
        ar_head = ar_entry[entry];
      end
    end
  end

  // A read's size follows from its ID: polls use the IDs from 256 on.
  assign ar_head_size = ar_head[8] ? 3'd3 : 3'd6;

  mov_skid #(.WIDTH(AR_W)) u_ar_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .in_valid  (ar_pop),
    .in_ready  (ar_skid_ready),
    .in_ready_next (),
    .in_data   ({ar_head, ar_head_size}),
    .out_valid (m_axi_arvalid),
    .out_ready (m_axi_arready),
    .out_data  (ar_port_data),
    .out_data_next ()
  );

  assign m_axi_araddr = {ar_port_data[AR_W-1 -: SEM_ADDR_W], 3'b000};
  assign m_axi_arid   = ar_port_data[3 +: AXI_ID_W];
  assign m_axi_arsize = ar_port_data[2:0];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_credit <= 1'b0;
    end else begin
      ar_credit <= m_axi_arvalid & m_axi_arready;
    end
  end

  // Word of each stream's poll within its line
  logic [N_STREAMS-1:0][2:0] poll_word;

  always_ff @(posedge clk) begin
    if (ar_valid & ar_id[8]) begin
      poll_word[ar_id[STREAM_W-1:0]] <= ar_addr[5:3];
    end
  end

  // ---------------------------------------------------------------------------
  // R channel
  // ---------------------------------------------------------------------------

  logic           r_valid;
  logic [R_W-1:0] r_data;
  logic [AXI_ID_W-1:0] r_id;
  logic [1:0]     r_resp;
  logic           r_last;
  logic           r_error;

  // The buffer takes a beat in every cycle, so the port needs no skid place
  // and m_axi_rready stays high once reset has ended.
  logic r_take;
  logic r_clock;

  assign r_take = m_axi_rvalid & m_axi_rready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      m_axi_rready <= 1'b0;
      r_valid      <= 1'b0;
    end else begin
      m_axi_rready <= 1'b1;
      r_valid      <= r_take;
    end
  end

  clk_gate u_r_gate (
    .clk     (clk),
    .en      (r_take),
    .test_en (scan_mode),
    .gclk    (r_clock)
  );

  always_ff @(posedge r_clock) begin
    r_data <= {m_axi_rdata, m_axi_rid, m_axi_rresp, m_axi_rlast};
  end

  assign r_id    = r_data[3 +: AXI_ID_W];
  assign r_resp  = r_data[2:1];
  assign r_last  = r_data[0];
  assign r_error = (r_resp != RESP_OKAY) | ~r_last;

  // data returns, id below 256
  assign return_valid = r_valid & ~r_id[8];
  assign return_line  = r_id[LINE_W-1:0];
  assign return_data_n = ~r_data[R_W-1 -: 512];
  assign return_error = r_error;

  // poll returns, id 256 and up
  logic [2:0] r_word;

  assign r_word = poll_word[r_id[STREAM_W-1:0]];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      poll_valid <= 1'b0;
      ev_line_rd <= 1'b0;
    end else begin
      poll_valid <= r_valid & r_id[8];
      ev_line_rd <= r_valid & ~r_id[8];
    end
  end

  always_ff @(posedge clk) begin
    if (r_valid & r_id[8]) begin
      poll_stream <= r_id[STREAM_W-1:0];
      poll_data   <= r_data[R_W-512+64*r_word +: 64];
      poll_err    <= r_error;
    end
  end

  // ---------------------------------------------------------------------------
  // AW and W channels
  // ---------------------------------------------------------------------------

  logic [AW_W-1:0] aw_port_data;
  logic [W_W-1:0]  w_port_data;

  mov_wskid #(.AW_WIDTH(AW_W), .W_WIDTH(W_W)) u_write_skid (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_mode     (scan_mode),
    .in_valid      (write_valid),
    .in_ready      (write_ready),
    .in_ready_next (write_ready_next),
    .in_aw_data    ({write_address[ADDR_W-1:3], write_id, write_size}),
    .in_w_data_n   ({write_data_n, ~write_strobe}),
    .aw_valid      (m_axi_awvalid),
    .aw_ready      (m_axi_awready),
    .aw_data       (aw_port_data),
    .w_valid       (m_axi_wvalid),
    .w_ready       (m_axi_wready),
    .w_data        (w_port_data)
  );

  assign m_axi_awaddr = {aw_port_data[AW_W-1 -: SEM_ADDR_W], 3'b000};
  assign m_axi_awid   = aw_port_data[3 +: AXI_ID_W];
  assign m_axi_awsize = aw_port_data[2:0];

  assign m_axi_wdata = w_port_data[W_W-1 -: 512];
  assign m_axi_wstrb = w_port_data[63:0];

  // ---------------------------------------------------------------------------
  // B channel
  // ---------------------------------------------------------------------------

  logic [B_W-1:0] b_data;
  logic [B_W-1:0] b_data_next;

  mov_skid #(.WIDTH(B_W)) u_b_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .in_valid  (m_axi_bvalid),
    .in_ready  (m_axi_bready),
    .in_ready_next (),
    .in_data   ({m_axi_bid, m_axi_bresp}),
    .out_valid (response_valid),
    .out_ready (response_ready),
    .out_data  (b_data),
    .out_data_next (b_data_next)
  );

  assign response_id_next = b_data_next[B_W-1 -: AXI_ID_W];

  assign response_id   = b_data[B_W-1 -: AXI_ID_W];
  assign response_code = b_data[1:0];

  // Error answers are captured at the port beside the skid buffer, which
  // holds its beats while fault records wait for the MMU. The port inputs
  // go straight into flops, and the handshake and class are decoded after
  // them.
  logic                b_seen_valid;
  logic                b_seen_ready;
  logic [AXI_ID_W-1:0] b_seen_id;
  logic [1:0]          b_seen_code;
  logic                b_take;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      b_seen_ready <= 1'b0;
    end else begin
      b_seen_ready <= m_axi_bready;
    end
  end

  always_ff @(posedge clk) begin
    b_seen_valid <= m_axi_bvalid;
    b_seen_id    <= m_axi_bid;
    b_seen_code  <= m_axi_bresp;
  end

  assign b_take = b_seen_valid & b_seen_ready;

  // EXOKAY on a data write is taken as DECERR, and SLVERR is a fault.
  assign data_error_valid    = b_take & ~b_seen_id[8] & b_seen_code[0];
  assign release_error_valid = b_take & b_seen_id[8] & (b_seen_code != RESP_OKAY);
  assign error_id            = b_seen_id;

  // ---------------------------------------------------------------------------
  // MMU channels
  // ---------------------------------------------------------------------------

  // The fault record register drives the port, so a record counts as
  // reported only at its port handshake, which is what a replay command
  // covers.
  assign mmu_flt_valid = fault_valid;
  assign mmu_flt_data  = fault_data;
  assign fault_ready   = mmu_flt_ready;

  mov_skid #(.WIDTH(64)) u_replay_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_mode (scan_mode),
    .in_valid  (mmu_rpl_valid),
    .in_ready  (mmu_rpl_ready),
    .in_ready_next (),
    .in_data   (mmu_rpl_data),
    .out_valid (replay_valid),
    .out_ready (1'b1),
    .out_data  (replay_data),
    .out_data_next ()
  );

endmodule
