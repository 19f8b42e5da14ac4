// =============================================================================
// copy_seq_tb.sv
// Self-checking top-level testbench of the copy sequencer
// =============================================================================

`timescale 1ns/1ps

module copy_seq_tb;

  import copy_seq_pkg::*;
  import copy_ref_pkg::*;
  import copy_tb_pkg::*;

  // ---------------------------------------------------------------------------
  // Clocks and resets
  // ---------------------------------------------------------------------------

  logic  clk_core   = 1'b0;
  logic  clk_fe     = 1'b0;
  logic  rst_core_n;
  logic  rst_fe_n;
  real   core_period_ns;
  real   fe_period_ns;

  // Both resets fall just after time 0, so that the asynchronous clears see
  // an edge whatever value the simulator starts them with
  initial begin
    rst_core_n = 1'b1;
    rst_fe_n   = 1'b1;
    #0.1;
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
  end

  initial begin
    core_period_ns = 0.86956;
    fe_period_ns   = 1.25;
    void'($value$plusargs("period_ns=%f", core_period_ns));
    fork
      forever #(core_period_ns / 2.0) clk_core = ~clk_core;
      forever #(fe_period_ns / 2.0) clk_fe = ~clk_fe;
    join_none
  end

  always @(posedge clk_core) begin
    core_cycle <= core_cycle + 1;
  end

  always @(posedge clk_fe) begin
    fe_cycle <= fe_cycle + 1;
  end

  // ---------------------------------------------------------------------------
  // Ports
  // ---------------------------------------------------------------------------

  logic                    m_axi_arvalid;
  logic                    m_axi_arready;
  logic [ADDR_W-1:0]       m_axi_araddr;
  logic [AXI_ID_W-1:0]     m_axi_arid;
  logic [7:0]              m_axi_arlen;
  logic [2:0]              m_axi_arsize;
  logic [1:0]              m_axi_arburst;
  logic                    m_axi_rvalid;
  logic                    m_axi_rready;
  logic [511:0]            m_axi_rdata;
  logic [AXI_ID_W-1:0]     m_axi_rid;
  logic [1:0]              m_axi_rresp;
  logic                    m_axi_rlast;
  logic                    m_axi_awvalid;
  logic                    m_axi_awready;
  logic [ADDR_W-1:0]       m_axi_awaddr;
  logic [AXI_ID_W-1:0]     m_axi_awid;
  logic [7:0]              m_axi_awlen;
  logic [2:0]              m_axi_awsize;
  logic [1:0]              m_axi_awburst;
  logic                    m_axi_wvalid;
  logic                    m_axi_wready;
  logic [511:0]            m_axi_wdata;
  logic [63:0]             m_axi_wstrb;
  logic                    m_axi_wlast;
  logic                    m_axi_bvalid;
  logic                    m_axi_bready;
  logic [AXI_ID_W-1:0]     m_axi_bid;
  logic [1:0]              m_axi_bresp;
  logic                    mmu_flt_valid;
  logic                    mmu_flt_ready;
  logic [63:0]             mmu_flt_data;
  logic                    mmu_rpl_valid;
  logic                    mmu_rpl_ready;
  logic [63:0]             mmu_rpl_data;
  logic                    cmd_valid;
  logic                    cmd_ready;
  logic [127:0]            cmd_data;
  logic                    ntf_valid;
  logic                    ntf_ready;
  logic [63:0]             ntf_data;
  logic                    scan_en   = 1'b0;
  logic                    scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0]  scan_in   = '0;
  logic [SCAN_CHAINS-1:0]  scan_out;

  logic                    rec_fire;
  logic [63:0]             rec_data;
  longint                  rec_stamp;
  logic [15:0]             poll_gap_now = POLL_GAP_RESET;

  // ---------------------------------------------------------------------------
  // Design and models
  // ---------------------------------------------------------------------------

  copy_seq dut (
    .clk_core      (clk_core),
    .clk_fe        (clk_fe),
    .rst_core_n    (rst_core_n),
    .rst_fe_n      (rst_fe_n),
    .m_axi_arvalid (m_axi_arvalid),
    .m_axi_arready (m_axi_arready),
    .m_axi_araddr  (m_axi_araddr),
    .m_axi_arid    (m_axi_arid),
    .m_axi_arlen   (m_axi_arlen),
    .m_axi_arsize  (m_axi_arsize),
    .m_axi_arburst (m_axi_arburst),
    .m_axi_rvalid  (m_axi_rvalid),
    .m_axi_rready  (m_axi_rready),
    .m_axi_rdata   (m_axi_rdata),
    .m_axi_rid     (m_axi_rid),
    .m_axi_rresp   (m_axi_rresp),
    .m_axi_rlast   (m_axi_rlast),
    .m_axi_awvalid (m_axi_awvalid),
    .m_axi_awready (m_axi_awready),
    .m_axi_awaddr  (m_axi_awaddr),
    .m_axi_awid    (m_axi_awid),
    .m_axi_awlen   (m_axi_awlen),
    .m_axi_awsize  (m_axi_awsize),
    .m_axi_awburst (m_axi_awburst),
    .m_axi_wvalid  (m_axi_wvalid),
    .m_axi_wready  (m_axi_wready),
    .m_axi_wdata   (m_axi_wdata),
    .m_axi_wstrb   (m_axi_wstrb),
    .m_axi_wlast   (m_axi_wlast),
    .m_axi_bvalid  (m_axi_bvalid),
    .m_axi_bready  (m_axi_bready),
    .m_axi_bid     (m_axi_bid),
    .m_axi_bresp   (m_axi_bresp),
    .mmu_flt_valid (mmu_flt_valid),
    .mmu_flt_ready (mmu_flt_ready),
    .mmu_flt_data  (mmu_flt_data),
    .mmu_rpl_valid (mmu_rpl_valid),
    .mmu_rpl_ready (mmu_rpl_ready),
    .mmu_rpl_data  (mmu_rpl_data),
    .cmd_valid     (cmd_valid),
    .cmd_ready     (cmd_ready),
    .cmd_data      (cmd_data),
    .ntf_valid     (ntf_valid),
    .ntf_ready     (ntf_ready),
    .ntf_data      (ntf_data),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  axi_mem u_mem (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .arvalid  (m_axi_arvalid),
    .arready  (m_axi_arready),
    .araddr   (m_axi_araddr),
    .arid     (m_axi_arid),
    .arlen    (m_axi_arlen),
    .arsize   (m_axi_arsize),
    .arburst  (m_axi_arburst),
    .rvalid   (m_axi_rvalid),
    .rready   (m_axi_rready),
    .rdata    (m_axi_rdata),
    .rid      (m_axi_rid),
    .rresp    (m_axi_rresp),
    .rlast    (m_axi_rlast),
    .awvalid  (m_axi_awvalid),
    .awready  (m_axi_awready),
    .awaddr   (m_axi_awaddr),
    .awid     (m_axi_awid),
    .awlen    (m_axi_awlen),
    .awsize   (m_axi_awsize),
    .awburst  (m_axi_awburst),
    .wvalid   (m_axi_wvalid),
    .wready   (m_axi_wready),
    .wdata    (m_axi_wdata),
    .wstrb    (m_axi_wstrb),
    .wlast    (m_axi_wlast),
    .bvalid   (m_axi_bvalid),
    .bready   (m_axi_bready),
    .bid      (m_axi_bid),
    .bresp    (m_axi_bresp)
  );

  mmu_model u_mmu (
    .clk       (clk_core),
    .rst_n     (rst_core_n),
    .flt_valid (mmu_flt_valid),
    .flt_ready (mmu_flt_ready),
    .flt_data  (mmu_flt_data),
    .rpl_valid (mmu_rpl_valid),
    .rpl_ready (mmu_rpl_ready),
    .rpl_data  (mmu_rpl_data)
  );

  notify_monitor u_ntf (
    .clk       (clk_fe),
    .rst_n     (rst_fe_n),
    .ntf_valid (ntf_valid),
    .ntf_ready (ntf_ready),
    .ntf_data  (ntf_data),
    .rec_fire  (rec_fire),
    .rec_data  (rec_data),
    .rec_stamp (rec_stamp)
  );

  host_link u_host (
    .clk       (clk_fe),
    .rst_n     (rst_fe_n),
    .cmd_valid (cmd_valid),
    .cmd_ready (cmd_ready),
    .cmd_data  (cmd_data),
    .rec_fire  (rec_fire),
    .rec_data  (rec_data),
    .rec_stamp (rec_stamp)
  );

  scoreboard u_sb (
    .clk      (clk_core),
    .rst_n    (rst_core_n),
    .poll_gap (poll_gap_now),
    .arvalid  (m_axi_arvalid),
    .arready  (m_axi_arready),
    .araddr   (m_axi_araddr),
    .arid     (m_axi_arid),
    .rvalid   (m_axi_rvalid),
    .rready   (m_axi_rready),
    .rdata    (m_axi_rdata),
    .rid      (m_axi_rid),
    .rresp    (m_axi_rresp),
    .awvalid  (m_axi_awvalid),
    .awready  (m_axi_awready),
    .awaddr   (m_axi_awaddr),
    .awid     (m_axi_awid),
    .wvalid   (m_axi_wvalid),
    .wready   (m_axi_wready),
    .wdata    (m_axi_wdata),
    .wstrb    (m_axi_wstrb),
    .bvalid   (m_axi_bvalid),
    .bready   (m_axi_bready),
    .bid      (m_axi_bid),
    .bresp    (m_axi_bresp),
    .fe_clk   (clk_fe),
    .rec_fire (rec_fire),
    .rec_data (rec_data)
  );

  // ---------------------------------------------------------------------------
  // Ports in reset
  // ---------------------------------------------------------------------------

  // No valid or ready of the memory and MMU ports is high while rst_core_n
  // is low, from the falling edge on, and their ready outputs rise between
  // the third and the 16th clock edge after it rises. cmd_ready and
  // ntf_valid follow rst_fe_n at once. cmd_ready follows rst_core_n within
  // three clk_fe edges, and during a core reset ntf_valid may only hold a
  // record that was already offered.
  logic core_ports_live;
  logic core_readys;
  logic fe_ports_live;
  int   core_low_fe_edges;
  int   core_high_cycles;
  int   core_up_edges;
  int   fe_high_cycles;
  logic ntf_valid_q;
  logic ntf_taken_q;

  assign core_ports_live = m_axi_arvalid | m_axi_awvalid | m_axi_wvalid | m_axi_rready | m_axi_bready
                         | mmu_flt_valid | mmu_rpl_ready;
  assign core_readys     = m_axi_rready & m_axi_bready & mmu_rpl_ready;
  assign fe_ports_live   = cmd_ready | ntf_valid;

  // The checks start after the first clock edges, because the reset nets
  // inside may start low and see no falling edge at power-on.
  int core_edges_seen = 0;
  int fe_edges_seen   = 0;

  always @(posedge clk_core) begin
    if (core_edges_seen < 3) begin
      core_edges_seen <= core_edges_seen + 1;
    end
  end

  always @(posedge clk_fe) begin
    if (fe_edges_seen < 3) begin
      fe_edges_seen <= fe_edges_seen + 1;
    end
  end

  always @(negedge rst_core_n) begin
    #0.001;
    if (core_edges_seen >= 3 && core_ports_live !== 1'b0) begin
      bench_fail("a memory or MMU port valid or ready is high after rst_core_n falls");
    end
  end

  always @(negedge rst_fe_n) begin
    #0.001;
    if (fe_edges_seen >= 3 && fe_ports_live !== 1'b0) begin
      bench_fail("cmd_ready or ntf_valid is high after rst_fe_n falls");
    end
  end

  // The ports are sampled just after each edge in reset, because a reset
  // that falls at the edge itself clears them later in that time step.
  always @(posedge clk_core) begin
    #0.001;
    if (core_edges_seen >= 3 && rst_core_n === 1'b0 && core_ports_live !== 1'b0) begin
      bench_fail("a memory or MMU port valid or ready is high while rst_core_n is low");
    end
  end

  always @(posedge clk_fe) begin
    #0.001;
    if (fe_edges_seen >= 3 && rst_fe_n === 1'b0 && fe_ports_live !== 1'b0) begin
      bench_fail("cmd_ready or ntf_valid is high while rst_fe_n is low");
    end
  end

  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_up_edges <= 0;
    end
    else begin
      if (core_up_edges < 100) begin
        core_up_edges <= core_up_edges + 1;
      end
      if (core_up_edges < 3 && (m_axi_rready | m_axi_bready | mmu_rpl_ready) !== 1'b0) begin
        bench_fail($sformatf("a memory or MMU ready is high at clock edge %0d after rst_core_n rises", core_up_edges + 1));
      end
      if (core_up_edges == 16 && core_readys !== 1'b1) begin
        bench_fail("the memory and MMU readys have not risen 16 clock edges after rst_core_n rises");
      end
    end
  end

  always @(posedge clk_fe) begin
    if (!rst_core_n) begin
      core_low_fe_edges <= core_low_fe_edges + 1;
    end
    else begin
      core_low_fe_edges <= 0;
    end
    ntf_valid_q <= ntf_valid;
    if (core_low_fe_edges >= 3 && cmd_ready !== 1'b0) begin
      bench_fail("cmd_ready is high three clk_fe edges into a core reset");
    end
    // a record offered up to the third edge of a core reset may still go
    // ahead of the restart records
    ntf_taken_q <= ntf_valid && ntf_ready;
    if (!rst_core_n && rst_fe_n && ntf_valid && (!ntf_valid_q || ntf_taken_q)) begin
      if (core_low_fe_edges < 3) begin
        early_records.push_back(ntf_data);
      end
      else begin
        bench_fail($sformatf("notify record %h offered during a core reset", ntf_data));
      end
    end
  end

  initial begin
    core_low_fe_edges = 0;
    core_high_cycles  = 0;
    core_up_edges     = 100;
    fe_high_cycles    = 0;
    ntf_valid_q       = 0;
    ntf_taken_q       = 0;
  end

  // ---------------------------------------------------------------------------
  // Unknown control outputs
  // ---------------------------------------------------------------------------

  // Only the four-state simulator can see X or Z here.
  always @(posedge clk_core) begin
    if (!rst_core_n) begin
      core_high_cycles <= 0;
    end
    else if (core_high_cycles < 1000) begin
      core_high_cycles <= core_high_cycles + 1;
    end
    if (core_high_cycles >= 4) begin
      if ($isunknown({m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready,
                      mmu_flt_valid, mmu_rpl_ready})) begin
        bench_fail($sformatf("unknown control output on the memory or MMU port: arvalid %b rready %b awvalid %b wvalid %b bready %b flt_valid %b rpl_ready %b",
                             m_axi_arvalid, m_axi_rready, m_axi_awvalid, m_axi_wvalid, m_axi_bready, mmu_flt_valid, mmu_rpl_ready));
      end
      if ($isunknown(scan_out)) begin
        bench_fail($sformatf("unknown scan_out %b", scan_out));
      end
    end
  end

  always @(posedge clk_fe) begin
    if (!rst_fe_n) begin
      fe_high_cycles <= 0;
    end
    else if (fe_high_cycles < 1000) begin
      fe_high_cycles <= fe_high_cycles + 1;
    end
    if (fe_high_cycles >= 4) begin
      if ($isunknown({cmd_ready, ntf_valid})) begin
        bench_fail($sformatf("unknown control output on the link: cmd_ready %b ntf_valid %b", cmd_ready, ntf_valid));
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Data reads of one source range
  // ---------------------------------------------------------------------------

  longint fill_low   = 0;
  longint fill_high  = 0;
  longint fill_reads = 0;
  bit     fill_seen[int];

  always @(posedge clk_core) begin
    if (m_axi_arvalid && m_axi_arready && longint'(m_axi_araddr) >= fill_low && longint'(m_axi_araddr) < fill_high) begin
      fill_seen[int'(m_axi_arid)] = 1;
      fill_reads <= fill_reads + 1;
    end
  end

  // ---------------------------------------------------------------------------
  // Data reads of two watched copies
  // ---------------------------------------------------------------------------

  longint burst_low[2]  = '{0, 0};
  longint burst_high[2] = '{0, 0};
  int     burst_order[$];

  always @(posedge clk_core) begin
    if (m_axi_arvalid && m_axi_arready && m_axi_arsize == 3'd6) begin
      for (int i = 0; i < 2; i++) begin
        if (longint'(m_axi_araddr) >= burst_low[i] && longint'(m_axi_araddr) < burst_high[i]) begin
          burst_order.push_back(i);
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Credit order and reads of one range
  // ---------------------------------------------------------------------------

  bit      credit_watch = 0;
  int      credit_order[$];
  longint  turn_low  = 0;
  longint  turn_high = 0;
  longint  turn_reads[$];
  realtime core_rise = 0;

  always @(posedge clk_fe) begin
    if (credit_watch && rec_fire && rec_data[3:0] == NTF_CREDIT) begin
      for (int i = 0; i < int'(rec_data[11:8]); i++) begin
        credit_order.push_back(int'(rec_data[6:4]));
      end
    end
  end

  always @(posedge clk_core) begin
    core_rise = $realtime;
    if (m_axi_arvalid && m_axi_arready && longint'(m_axi_araddr) >= turn_low && longint'(m_axi_araddr) < turn_high) begin
      turn_reads.push_back(core_cycle);
    end
  end

  // ---------------------------------------------------------------------------
  // Watchdog and end of run
  // ---------------------------------------------------------------------------

  longint watchdog_cycles = 200000;

  task automatic finish_run();
    if (errors == 0) begin
      $display("BENCH PASS");
    end
    else begin
      $display("BENCH FAIL: %0d errors", errors);
    end
    $finish;
  endtask

  always @(posedge clk_core) begin
    if (core_cycle > watchdog_cycles) begin
      bench_fail($sformatf("watchdog: the run exceeded %0d cycles", watchdog_cycles));
      finish_run();
    end
    if (errors >= max_errors) begin
      finish_run();
    end
  end

  // ---------------------------------------------------------------------------
  // Building copies
  // ---------------------------------------------------------------------------

  longint payload_seq = 0;

  function automatic longint source_base(int s);
    return 64'h0000_1000_0000 + longint'(s) * 64'h0000_0100_0000;
  endfunction

  function automatic longint dest_base(int s);
    return 64'h0000_4000_0000 + longint'(s) * 64'h0000_0100_0000;
  endfunction

  function automatic longint sem_addr(int s, int n);
    return 64'h0000_7000_0000 + longint'(s) * 64'h1000 + longint'(n) * 64'h40;
  endfunction

  function automatic copy_t plain(int s, longint src, longint dst, int len);
    copy_t c;
    c.stream      = s;
    c.tag         = 0;
    c.src         = src;
    c.dst         = dst;
    c.row_len     = len;
    c.rows        = 1;
    c.src_pitch   = len;
    c.dst_pitch   = len;
    c.acq_en      = 0;
    c.acq_op      = 0;
    c.acq_addr    = 0;
    c.acq_value   = 0;
    c.rel_en      = 0;
    c.rel_addr    = 0;
    c.rel_payload = 0;
    return c;
  endfunction

  function automatic copy_t pitched(int s, longint src, longint dst, int len, int rows, int sp, int dp);
    copy_t c;
    c = plain(s, src, dst, len);
    c.rows      = rows;
    c.src_pitch = sp;
    c.dst_pitch = dp;
    return c;
  endfunction

  function automatic copy_t released(copy_t c, longint addr);
    payload_seq = payload_seq + 1;
    c.rel_en      = 1;
    c.rel_addr    = addr;
    c.rel_payload = 64'hc0de_0000_0000_0000 | (longint'(c.stream) << 40) | payload_seq;
    return c;
  endfunction

  function automatic copy_t acquired(copy_t c, longint addr, int op, bit [63:0] value);
    c.acq_en    = 1;
    c.acq_addr  = addr;
    c.acq_op    = op;
    c.acq_value = value;
    return c;
  endfunction

  function automatic int add(copy_t c);
    int k;

    // The per-copy arrays of the bench hold MAX_COPIES entries. A copy past
    // them would be read back from another copy's entries by the simulator.
    if (copies.size() >= MAX_COPIES) begin
      bench_fail($sformatf("copy %0d is past the %0d copies that the bench can follow", copies.size(), MAX_COPIES));
    end

    k = add_copy(c);
    cp_pos[k] = stream_list[c.stream].size() - 1;
    return k;
  endfunction

  function automatic int send(copy_t c);
    int k;
    k = add(c);
    u_host.push_copy(k);
    return k;
  endfunction

  // Data write requests to the copy's destination lines are counted
  function automatic void watch_writes(int k);
    copy_t c;
    c = copies[k];
    for (int r = 0; r < c.rows && !is_empty(c); r++) begin
      for (longint l = dst_byte(c, r, 0) >>> 6; l <= dst_byte(c, r, c.row_len - 1) >>> 6; l++) begin
        aw_watch[l] = k;
      end
    end
  endfunction

  // The responses to the copy's data writes are held, or let go
  function automatic void hold_responses(int k, bit hold);
    copy_t c;
    c = copies[k];
    for (int r = 0; r < c.rows && !is_empty(c); r++) begin
      for (longint l = dst_byte(c, r, 0) >>> 6; l <= dst_byte(c, r, c.row_len - 1) >>> 6; l++) begin
        if (hold) begin
          b_hold_line[l] = 1;
        end
        else begin
          b_hold_line.delete(l);
        end
      end
    end
  endfunction

  // A semaphore set by the bench, in memory and in the reference image
  function automatic void set_sem(longint addr, bit [63:0] value);
    mem_set_word(addr, value);
    set_word(addr, value);
  endfunction

  // ---------------------------------------------------------------------------
  // Waiting
  // ---------------------------------------------------------------------------

  function automatic bit all_done();
    for (int k = 0; k < copies.size(); k++) begin
      if (!cp_done[k] && !cp_dropped[k]) begin
        return 0;
      end
    end
    return u_host.idle();
  endfunction

  function automatic string open_copies();
    string text;
    int    n;
    text = "";
    n = 0;
    for (int k = 0; k < copies.size() && n < 6; k++) begin
      if (!cp_done[k] && !cp_dropped[k]) begin
        text = {text, $sformatf(" [stream %0d tag %0d sent %0d acquire %0d]", copies[k].stream, copies[k].tag, cp_sends[k], cp_acq_passed[k])};
        n++;
      end
    end
    return text;
  endfunction

  task automatic wait_done(int limit, string what);
    longint start;
    start = core_cycle;
    while (!all_done()) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        bench_fail($sformatf("%s: copies open after %0d cycles (%0d lines read, %0d written, %0d releases):%s",
                             what, limit, n_read_lines, n_write_ok, n_releases, open_copies()));
        finish_run();
      end
    end
  endtask

  task automatic wait_copy(int k, int limit);
    longint start;
    start = core_cycle;
    while (!cp_done[k]) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        bench_fail($sformatf("stream %0d tag %0d open after %0d cycles (%0d lines read, %0d written, %0d releases):%s",
                             copies[k].stream, copies[k].tag, limit, n_read_lines, n_write_ok, n_releases, open_copies()));
        finish_run();
      end
    end
  endtask

  task automatic wait_cycles(int n);
    repeat (n) @(posedge clk_core);
  endtask

  // Waits until every data write of the copy has been requested
  task automatic wait_writes(int k, int limit, string what);
    longint start;
    start = core_cycle;
    while (cp_aw_seen[k] < dst_line_count(copies[k])) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        bench_fail($sformatf("%s: stream %0d tag %0d issued %0d of %0d writes in %0d cycles",
                             what, copies[k].stream, copies[k].tag, cp_aw_seen[k], dst_line_count(copies[k]), limit));
        finish_run();
      end
    end
  endtask

  task automatic wait_host(int limit);
    longint start;
    start = core_cycle;
    while (!u_host.idle()) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        bench_fail("the link took no packet for too long");
        finish_run();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Configuration
  // ---------------------------------------------------------------------------

  task automatic read_reg(logic [7:0] index, output bit [31:0] data);
    longint start;
    u_host.push_read(index);
    start = core_cycle;
    while (rb_index.size() == 0) begin
      @(posedge clk_core);
      if (core_cycle - start > 4000) begin
        bench_fail($sformatf("no read-back of register %0d", index));
        finish_run();
      end
    end
    if (rb_index[0] != int'(index)) begin
      bench_fail($sformatf("read-back of register %0d, register %0d was read", rb_index[0], index));
    end
    data = rb_data[0];
    void'(rb_index.pop_front());
    void'(rb_data.pop_front());
  endtask

  task automatic expect_reg(logic [7:0] index, bit [31:0] value, string what);
    bit [31:0] data;
    read_reg(index, data);
    if (data != value) begin
      bench_fail($sformatf("%s: register %0d reads %h, expected %h", what, index, data, value));
    end
  endtask

  task automatic write_reg(logic [7:0] index, bit [31:0] data);
    u_host.push_write(index, data);
  endtask

  // Clears the stream's error once every copy that left its queue has
  // completed, so that no copy retires around the clear.
  task automatic clear_error_when_drained(int s, int limit);
    longint start;
    bit     drained;
    start = core_cycle;
    drained = 0;
    while (!drained) begin
      int exited;
      int completed;
      int sent;
      sent = 0;
      completed = 0;
      for (int i = 0; i < stream_list[s].size(); i++) begin
        int k;
        k = stream_list[s][i];
        if (cp_sends[k] > 0 && !cp_dropped[k]) begin
          sent++;
        end
        if (cp_done[k]) begin
          completed++;
        end
      end
      exited = sent - (QUEUE_DEPTH - credits[s]);
      drained = err_active[s] && completed >= exited;
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        bench_fail($sformatf("stream %0d did not stop or drain after its error", s));
        finish_run();
      end
    end
    write_reg(REG_ERR_STATUS, (32'd1 << s) | (32'd1 << (8 + s)));
  endtask

  // Waits until the stream's error bits read as set
  task automatic wait_error_bit(int s, int limit);
    longint    start;
    bit [31:0] status;
    start = core_cycle;
    status = 0;
    while ((status & ((32'd1 << s) | (32'd1 << (8 + s)))) == 0) begin
      read_reg(REG_ERR_STATUS, status);
      if (core_cycle - start > limit) begin
        bench_fail($sformatf("the error bits of stream %0d were not set", s));
        finish_run();
      end
    end
  endtask

  // ---------------------------------------------------------------------------
  // Resets in mid-traffic
  // ---------------------------------------------------------------------------

  longint axi_handshakes;

  always @(posedge clk_core) begin
    if ((m_axi_arvalid && m_axi_arready) || (m_axi_awvalid && m_axi_awready) || (m_axi_rvalid && m_axi_rready) || (m_axi_bvalid && m_axi_bready)) begin
      axi_handshakes <= axi_handshakes + 1;
    end
  end

  initial begin
    axi_handshakes = 0;
  end

  // Restart records are due from every stream after a reset. A core reset
  // abandons every transfer on the memory and MMU ports, and every copy that
  // has not retired runs again.
  task automatic begin_reset(int kind);
    for (int s = 0; s < N_STREAMS; s++) begin
      restart_due[s] = 1;
    end
    restart_kind         = kind;
    restarts_since_reset = 0;
    early_records.delete();
    reset_stamp          = fe_cycle;
    $display("reset of %s at cycle %0d", (kind == 1) ? "clk_core" : "clk_fe", core_cycle);
    if (kind == 1) begin
      for (int i = 0; i < N_WTAB; i++) begin
        hold_state[i] = HOLD_NONE;
      end
      for (int k = 0; k < copies.size(); k++) begin
        if (!cp_done[k]) begin
          cp_acq_passed[k] = 0;
          cp_data_err[k]   = 0;
          cp_rel_err[k]    = 0;
        end
      end
      for (int s = 0; s < N_STREAMS; s++) begin
        stream_clear(s);
      end
    end
  endtask

  task automatic core_reset(int cycles, real skew_ns);
    #(skew_ns);
    begin_reset(1);
    rst_core_n = 1'b0;
    if (ntf_valid) begin
      early_records.push_back(ntf_data);
    end
    wait_cycles(cycles);
    #(skew_ns);

    // the host and the MMU each offer a transfer in the first cycle after
    u_host.push_read_first(REG_ID);
    rpl_spurious = 1;
    rst_core_n = 1'b1;
    $display("end of the clk_core reset at cycle %0d", core_cycle);
  endtask

  task automatic fe_reset(int cycles, real skew_ns, output longint handshakes_during);
    longint count_before;
    #(skew_ns);
    begin_reset(2);
    rst_fe_n = 1'b0;
    count_before = axi_handshakes;
    repeat (cycles) @(posedge clk_fe);
    u_host.push_read_first(REG_ID);
    #(skew_ns);
    handshakes_during = axi_handshakes - count_before;
    rst_fe_n = 1'b1;
  endtask

  task automatic wait_restarts(int limit);
    longint start;
    bit     due;
    start = core_cycle;
    due = 1;
    while (due) begin
      due = 0;
      for (int s = 0; s < N_STREAMS; s++) begin
        due = due | restart_due[s];
      end
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        bench_fail("restart records missing after a reset");
        finish_run();
      end
    end
  endtask

  task automatic expect_readback_id(int limit, string what);
    longint start;
    start = core_cycle;
    while (rb_index.size() == 0) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        bench_fail($sformatf("%s: the access right after the reset got no read-back", what));
        finish_run();
      end
    end
    if (rb_index[0] != int'(REG_ID) || rb_data[0] != BLOCK_ID) begin
      bench_fail($sformatf("%s: read-back of register %0d gives %h, expected the block ID", what, rb_index[0], rb_data[0]));
    end
    void'(rb_index.pop_front());
    void'(rb_data.pop_front());
  endtask

  // ---------------------------------------------------------------------------
  // End-of-run checks
  // ---------------------------------------------------------------------------

  task automatic check_image();
    int     bad;
    int     lines;
    longint line;
    bad = 0;
    lines = 0;
    if (mem.first(line)) begin
      do begin
        line_t   got;
        line_t   want;
        strobe_t skip;
        got  = mem[line];
        want = image_line(line);
        skip = free_mask.exists(line) ? free_mask[line] : '0;
        lines++;
        for (int i = 0; i < 64; i++) begin
          if (!skip[i] && got[8*i +: 8] != want[8*i +: 8]) begin
            if (bad < 4) begin
              bench_fail($sformatf("memory byte %h is %h, expected %h%s", line * 64 + i, got[8*i +: 8], want[8*i +: 8],
                                   is_dst(line * 64 + i) ? "" : " (outside every destination)"));
            end
            bad++;
          end
        end
      end while (mem.next(line));
    end
    if (image.first(line)) begin
      do begin
        if (!mem.exists(line)) begin
          line_t   want;
          line_t   got;
          strobe_t skip;
          want = image[line];
          got  = init_line(line);
          skip = free_mask.exists(line) ? free_mask[line] : '0;
          for (int i = 0; i < 64; i++) begin
            if (!skip[i] && got[8*i +: 8] != want[8*i +: 8]) begin
              if (bad < 4) begin
                bench_fail($sformatf("memory byte %h was never written, expected %h", line * 64 + i, want[8*i +: 8]));
              end
              bad++;
            end
          end
        end
      end while (image.next(line));
    end
    if (bad > 0) begin
      bench_fail($sformatf("%0d bytes of the memory image differ from the reference", bad));
    end
    $display("image: %0d lines written, %0d bytes differ", lines, bad);
  endtask

  task automatic final_checks();
    longint start;
    bit     settled;
    wait_done(20000, "end of run");
    // credits come back after the last completion
    start = core_cycle;
    settled = 0;
    while (!settled && core_cycle - start < 3000) begin
      settled = 1;
      for (int s = 0; s < N_STREAMS; s++) begin
        settled = settled && credits[s] == QUEUE_DEPTH;
      end
      @(posedge clk_core);
    end
    for (int s = 0; s < N_STREAMS; s++) begin
      if (credits[s] != QUEUE_DEPTH) begin
        bench_fail($sformatf("stream %0d ends with %0d credits", s, credits[s]));
      end
      if (restart_due[s]) begin
        bench_fail($sformatf("no restart record for stream %0d", s));
      end
    end
    for (int i = 0; i < N_WTAB; i++) begin
      if (hold_state[i] != HOLD_NONE) begin
        bench_fail($sformatf("faulted write ID %0d to line %h never completed", i, hold_line[i]));
      end
    end
    if (n_fault_records != n_faults) begin
      bench_fail($sformatf("%0d faulted writes gave %0d fault records", n_faults, n_fault_records));
    end
    check_image();
  endtask

  task automatic check_counters(string what);
    expect_reg(REG_COPIES,   32'(n_cpl),        {what, ": copies counter"});
    expect_reg(REG_LINES_RD, 32'(n_read_lines), {what, ": lines read counter"});
    expect_reg(REG_LINES_WR, 32'(n_write_ok),   {what, ": lines written counter"});
    expect_reg(REG_FAULTS,   32'(n_faults),     {what, ": fault counter"});
    expect_reg(REG_REPLAYS,  32'(n_replays),    {what, ": replay counter"});
  endtask

  // ---------------------------------------------------------------------------
  // Rate over a window
  // ---------------------------------------------------------------------------

  // Rate between the a-th and b-th logged handshakes, counted from 1
  function automatic real rate_window(ref longint log_q[$], input int a, input int b);
    if (a < 1 || b > log_q.size() || b <= a) begin
      bench_fail($sformatf("a rate window from %0d to %0d over %0d handshakes", a, b, log_q.size()));
      return 0.0;
    end
    return real'(b - a) / real'(log_q[b - 1] - log_q[a - 1]);
  endfunction

  // ===========================================================================
  // Sustained workload
  // ===========================================================================

  // Cycles between successive handshakes of a window, as gap:count
  function automatic string gap_counts(ref longint log_q[$], input int a, input int b);
    int    count[int];
    string text;
    int    gap;
    text = "";
    for (int n = a; n < b && n < log_q.size(); n++) begin
      gap = int'(log_q[n] - log_q[n - 1]);
      if (gap > 9) begin
        gap = 9;
      end
      count[gap] = count.exists(gap) ? count[gap] + 1 : 1;
    end
    foreach (count[g]) begin
      text = {text, $sformatf(" %0d:%0d", g, count[g])};
    end
    return text;
  endfunction

  task automatic run_phase(string what, int limit, output real read_lpc, output real write_lpc, input int a, input int b_back);
    longint start;
    int     t;
    start = core_cycle;
    wait_done(limit, what);
    log_on = 0;
    t = ar_log.size();
    if (aw_log.size() != t) begin
      bench_fail($sformatf("%s: %0d data reads but %0d data writes", what, t, aw_log.size()));
    end
    read_lpc  = rate_window(ar_log, a, t - b_back);
    write_lpc = rate_window(aw_log, a, aw_log.size() - b_back);
    $display("%s: %0d lines, %0d cycles, window %0d to %0d, read rate %.5f, write rate %.5f",
             what, t, core_cycle - start, a, t - b_back, read_lpc, write_lpc);
    $display("%s: read gaps%s, write gaps%s", what, gap_counts(ar_log, a, t - b_back), gap_counts(aw_log, a, aw_log.size() - b_back));
    wait_cycles(20);
    ar_log.delete();
    aw_log.delete();
  endtask

  // Next byte offset of each stream's large copies
  longint large_offset[N_STREAMS];

  // One phase of large copies, given in lines, on stream 0 alone or on the
  // eight streams in turn. Every cycle of the window must carry a read and
  // a write handshake.
  task automatic large_phase(string what, int lines[$], bit spread, inout real read_low, inout real write_low);
    real read_lpc;
    real write_lpc;
    int  total;
    total = 0;
    ar_log.delete();
    aw_log.delete();
    log_on = 1;
    foreach (lines[i]) begin
      int s;
      s = spread ? i % N_STREAMS : 0;
      void'(send(plain(s, source_base(s) + large_offset[s], dest_base(s) + large_offset[s], lines[i] * 64)));
      large_offset[s] = large_offset[s] + longint'(lines[i]) * 64;
      total = total + lines[i];
    end
    if (total < 4096) begin
      bench_fail($sformatf("%s: a phase of %0d lines is shorter than 4096", what, total));
    end
    run_phase(what, 3 * total, read_lpc, write_lpc, 1024, 1024);
    if (read_lpc < 1.0 || write_lpc < 1.0) begin
      bench_fail($sformatf("%s: read rate %.5f and write rate %.5f, below one line per cycle", what, read_lpc, write_lpc));
    end
    read_low  = (read_lpc < read_low) ? read_lpc : read_low;
    write_low = (write_lpc < write_low) ? write_lpc : write_low;
  endtask

  task automatic test_workload();
    int          listed[$];
    int          mixed[$];
    int          single[$];
    int          total;
    bit [31:0]   draw;
    real         large_read;
    real         large_write;
    real         small_read;
    real         small_write;
    longint      offset;
    watchdog_cycles = 60000;
    lat_r = 128;
    lat_b = 64;

    // Sizes in lines from 4 KB to 64 KB, the ends of the range among them,
    // and sizes at which a writer's window once ran empty at its hand-over.
    // On one stream the rate window meets a copy of each size.
    listed = '{65, 96, 100, 333, 1000, 64, 1024, 269, 368, 557, 568, 575, 592, 656};

    // The mixed sizes come from a fixed xorshift draw, so that every
    // simulator and every gate-level start sees the same copies.
    draw  = 32'h2545_f491;
    total = 0;
    while (total < 4096) begin
      draw = draw ^ (draw << 13);
      draw = draw ^ (draw >> 17);
      draw = draw ^ (draw << 5);
      mixed.push_back(64 + int'(draw % 961));
      total = total + mixed[$];
    end

    // Seventeen copies of 269 lines on one stream, so that a hand-over
    // between two writers near the end of the queue falls inside the rate
    // window. A window fill that goes elsewhere there leaves the writer
    // that takes over without its next line.
    for (int i = 0; i < 17; i++) begin
      single.push_back(269);
    end

    // large copies, one stream and then eight
    large_read  = 1.0;
    large_write = 1.0;
    foreach (large_offset[s]) begin
      large_offset[s] = 0;
    end
    large_phase("listed sizes on one stream", listed, 0, large_read, large_write);
    large_phase("listed sizes on eight streams", listed, 1, large_read, large_write);
    large_phase("mixed sizes on one stream", mixed, 0, large_read, large_write);
    large_phase("mixed sizes on eight streams", mixed, 1, large_read, large_write);
    large_phase("269-line copies on one stream", single, 0, large_read, large_write);
    $display("FIGURE large_read_lpc %.5f", large_read);
    $display("FIGURE large_write_lpc %.5f", large_write);

    // 256-byte copies on eight streams
    log_on = 1;
    for (int i = 0; i < 64; i++) begin
      for (int s = 0; s < N_STREAMS; s++) begin
        offset = 64'hc0_0000 + longint'(i) * 256;
        void'(send(plain(s, source_base(s) + offset, dest_base(s) + offset, 256)));
      end
    end
    run_phase("256-byte copies on eight streams", 16000, small_read, small_write, 256, 256);
    $display("FIGURE small_lpc %.4f", (small_read < small_write) ? small_read : small_write);
    $display("FIGURE slots %0d", N_SLOTS);
  endtask

  // ===========================================================================
  // Release latency
  // ===========================================================================

  task automatic test_release();
    copy_t c[$];
    int    worst;
    watchdog_cycles = 30000;
    lat_r = 32;
    lat_b = 16;
    c.push_back(plain(0, source_base(0), dest_base(0), 64));
    c.push_back(plain(1, source_base(1), dest_base(1), 256));
    c.push_back(plain(2, source_base(2), dest_base(2), 4096));
    c.push_back(plain(3, source_base(3) + 5, dest_base(3) + 37, 100));
    c.push_back(pitched(4, source_base(4), dest_base(4), 100, 3, 128, 100));
    c.push_back(plain(5, source_base(5) + 64'h1000, dest_base(5) + 64'h1000, 1024));
    c.push_back(plain(0, source_base(0) + 64'h2000, dest_base(0) + 64'h2000 + 63, 1));
    c.push_back(plain(0, source_base(0) + 64'h3000, dest_base(0) + 64'h3000, 2048));
    set_sem(sem_addr(6, 1), 64'd5);
    c.push_back(acquired(plain(6, source_base(6), dest_base(6), 512), sem_addr(6, 1), ACQ_GE, 64'd5));
    worst = -1;
    foreach (c[i]) begin
      int k;
      int n;
      release_latency.delete();
      k = send(released(c[i], sem_addr(c[i].stream, 0)));
      wait_copy(k, 5000);
      wait_cycles(20);
      if (release_latency.size() != 1) begin
        bench_fail($sformatf("stream %0d tag %0d gave %0d releases", copies[k].stream, copies[k].tag, release_latency.size()));
        continue;
      end
      n = int'(release_latency[0]);
      $display("release latency of a %0d x %0d byte copy: %0d cycles", c[i].rows, c[i].row_len, n);
      if (n > worst) begin
        worst = n;
      end
    end
    $display("FIGURE release_latency %0d", worst);
  endtask

  // ===========================================================================
  // Large copies
  // ===========================================================================

  task automatic test_large();
    longint start;
    watchdog_cycles = 40000;
    lat_r = 128;
    lat_b = 64;

    // one 64 KB copy
    start = core_cycle;
    void'(send(released(plain(0, source_base(0), dest_base(0), 65536), sem_addr(0, 0))));
    wait_done(12000, "one 64 KB copy");
    $display("one 64 KB copy: %0d cycles", core_cycle - start);

    // 16 concurrent 4 KB copies, two a stream
    start = core_cycle;
    for (int i = 0; i < 16; i++) begin
      int s;
      s = i % N_STREAMS;
      void'(send(released(plain(s, source_base(s) + 64'h20_0000 + longint'(i) * 64'h1_0000,
                              dest_base(s) + 64'h20_0000 + longint'(i) * 64'h1_0000, 4096), sem_addr(s, 0))));
    end
    wait_done(12000, "16 concurrent 4 KB copies");
    $display("16 concurrent 4 KB copies: %0d cycles", core_cycle - start);

    // 4 KB and 256-byte copies on one stream, with releases
    ar_log.delete();
    aw_log.delete();
    log_on = 1;
    for (int i = 0; i < 24; i++) begin
      void'(send(released(plain(0, source_base(0) + 64'h40_0000 + longint'(i) * 64'h1_0000,
                              dest_base(0) + 64'h40_0000 + longint'(i) * 64'h1_0000, 4096), sem_addr(0, 0))));
    end
    wait_done(12000, "4 KB copies on one stream");
    log_on = 0;
    $display("4 KB copies on one stream with releases: read rate %.4f, write rate %.4f lines per cycle",
             rate_window(ar_log, 256, ar_log.size() - 256), rate_window(aw_log, 256, aw_log.size() - 256));
    ar_log.delete();
    aw_log.delete();
    log_on = 1;
    for (int i = 0; i < 160; i++) begin
      void'(send(plain(0, source_base(0) + 64'h80_0000 + longint'(i) * 256, dest_base(0) + 64'h80_0000 + longint'(i) * 256, 256)));
    end
    wait_done(12000, "256-byte copies on one stream");
    log_on = 0;
    $display("256-byte copies on one stream: read rate %.4f, write rate %.4f lines per cycle",
             rate_window(ar_log, 64, ar_log.size() - 64), rate_window(aw_log, 64, aw_log.size() - 64));

    // buffer filled with no write answered
    buffer_fill();
  endtask

  // With the responses of its writes held, a copy reads until every buffer
  // line holds one of its source lines, so it takes each read ID once and
  // then stops.
  task automatic buffer_fill();
    int     k;
    int     missing;
    longint last_count;
    longint quiet;
    k = add(plain(1, source_base(1) + 64'hc0_0000, dest_base(1) + 64'hc0_0000, 2 * N_LINES * 64));
    hold_responses(k, 1);
    fill_seen.delete();
    fill_reads = 0;
    fill_low   = copies[k].src;
    fill_high  = copies[k].src + 2 * N_LINES * 64;
    u_host.push_copy(k);

    last_count = -1;
    quiet = 0;
    while (quiet < 600) begin
      @(posedge clk_core);
      quiet = (fill_reads == last_count) ? quiet + 1 : 0;
      last_count = fill_reads;
    end
    missing = 0;
    for (int id = 0; id < N_LINES; id++) begin
      if (!fill_seen.exists(id)) begin
        missing++;
      end
    end
    if (fill_reads != N_LINES || missing != 0) begin
      bench_fail($sformatf("with no write answered a copy read %0d lines, and %0d of the %0d read IDs were not used",
                           fill_reads, missing, N_LINES));
    end

    fill_high = fill_low;
    hold_responses(k, 0);
    wait_done(8000, "copy through a full buffer");
  endtask

  // ===========================================================================
  // Bypass and overlap
  // ===========================================================================

  task automatic wait_copy_release(int k, int limit);
    longint start;
    start = core_cycle;
    while (cp_rel_ok[k] == 0) begin
      @(posedge clk_core);
      if (core_cycle - start > limit) begin
        bench_fail($sformatf("no release of stream %0d tag %0d", copies[k].stream, copies[k].tag));
        finish_run();
      end
    end
  endtask

  task automatic test_order();
    longint s1;
    longint s2;
    longint base;
    int     a;
    int     b;
    int     c3;
    int     p;
    int     l1;
    int     l2;
    int     fill;
    int     refill;
    watchdog_cycles = 60000;
    lat_r = 40;
    lat_b = 20;

    // two waiting acquires, and a copy behind them that reads what the
    // second one writes
    s1 = sem_addr(0, 1);
    s2 = sem_addr(0, 2);
    set_sem(s1, 64'd0);
    set_sem(s2, 64'd0);
    base = source_base(0);
    a  = send(acquired(plain(0, base + 64'h0000, base + 64'h1_0000, 1024), s1, ACQ_NE, 64'd0));
    b  = send(acquired(plain(0, base + 64'h2_0000, base + 64'h3_0000, 1024), s2, ACQ_EQ, 64'd7));
    c3 = send(plain(0, base + 64'h3_0000 + 128, base + 64'h4_0000, 512));
    u_sb.gate_reads(a, a);
    u_sb.gate_reads(b, b);
    u_sb.gate_reads(c3, a);

    // a copy passing a waiting acquire must not release ahead of it
    set_sem(sem_addr(1, 1), 64'd3);
    p = send(released(acquired(plain(1, source_base(1), dest_base(1), 512), sem_addr(1, 1), ACQ_LT, 64'd3), sem_addr(1, 0)));
    void'(send(released(plain(1, source_base(1) + 64'h1000, dest_base(1) + 64'h1000, 512), sem_addr(1, 0))));
    void'(send(released(plain(1, source_base(1) + 64'h2000, dest_base(1) + 64'h2000, 2048), sem_addr(1, 0))));
    u_sb.gate_reads(p, p);

    // copies passing the waiting one, whose bounds enclose its destination
    base = dest_base(2);
    set_sem(sem_addr(2, 1), 64'd0);
    p  = send(released(acquired(plain(2, source_base(2) + 64'h8_0000, base + 64'h5000, 4096), sem_addr(2, 1), ACQ_GT, 64'd0), sem_addr(2, 0)));
    l1 = send(released(plain(2, source_base(2) + 64'h9_0000, base + 64'h1000, 4096), sem_addr(2, 0)));
    l2 = send(released(plain(2, source_base(2) + 64'ha_0000, base + 64'h9000, 4096), sem_addr(2, 0)));
    u_sb.gate_reads(p, p);

    // release, then acquire on one semaphore, with a consumer between
    set_sem(sem_addr(3, 1), 64'd1);
    begin
      copy_t c;
      c = released(plain(3, source_base(3), dest_base(3), 2048), sem_addr(3, 1));
      c.rel_payload = 64'd0;
      fill = send(c);
      c = released(acquired(plain(3, source_base(3) + 64'h1_0000, dest_base(3), 2048), sem_addr(3, 1), ACQ_EQ, 64'd1), sem_addr(3, 1));
      c.rel_payload = 64'd0;
      refill = send(c);
      u_sb.gate_reads(refill, refill);
    end

    // chains in one stream: read after write, write after read, write after
    // write, partly overlapping and misaligned
    base = source_base(4);
    void'(send(plain(4, base + 64'h0000, base + 64'h1_0000 + 3, 3000)));
    void'(send(plain(4, base + 64'h1_0000 + 700, base + 64'h2_0000 + 61, 1000)));
    void'(send(plain(4, base + 64'h3_0000, base + 64'h0000 + 40, 500)));
    void'(send(plain(4, base + 64'h4_0000 + 9, base + 64'h2_0000 + 500, 1200)));
    void'(send(pitched(4, base + 64'h2_0000, base + 64'h5_0000, 200, 4, 300, 256)));
    void'(send(plain(4, base + 64'h5_0000 + 100, base + 64'h1_0000, 900)));

    // a copy writing the source of an older copy of its stream, both long
    base = source_base(5);
    void'(send(released(plain(5, base, base + 64'h10_0000, 16384), sem_addr(5, 0))));
    void'(send(released(plain(5, base + 64'h20_0000, base + 64'h1000, 8192), sem_addr(5, 0))));
    void'(send(released(plain(5, base + 64'h10_0000 + 64'h2000, base + 64'h30_0000, 4096), sem_addr(5, 0))));

    // the acquires pass in turn
    wait_cycles(400);
    set_sem(s1, 64'd1);
    wait_cycles(300);
    set_sem(s2, 64'd7);
    wait_cycles(500);
    set_sem(sem_addr(1, 1), 64'd2);
    wait_cycles(600);
    if (cp_done[l1] || cp_done[l2]) begin
      bench_fail("a copy behind a waiting acquire completed before it");
    end
    set_sem(sem_addr(2, 1), 64'd1);

    // the consumer empties the buffer after the first release
    wait_copy_release(fill, 10000);
    wait_cycles(150);
    begin
      longint first_bad;
      int     bad;
      bad = u_sb.mismatch_count(fill, 0, first_bad);
      if (bad > 0) begin
        bench_fail($sformatf("the buffer was overwritten before the consumer read it (%0d bytes, first %h)", bad, first_bad));
      end
    end
    set_sem(sem_addr(3, 1), 64'd1);
    wait_done(20000, "bypass and overlap");

    // every compare, unsigned, first failing and then passing
    begin
      bit [63:0] compare[6];
      bit [63:0] failing[6];
      bit [63:0] passing[6];
      int        waiting[6];
      compare = '{64'd5, 64'd7, 64'h8000_0000_0000_0000, 64'h10, 64'd3, 64'd1};
      failing = '{64'd4, 64'd7, 64'h7fff_ffff_ffff_ffff, 64'h10, 64'hffff_ffff_ffff_ffff, 64'h8000_0000_0000_0000};
      passing = '{64'd5, 64'd8, 64'h8000_0000_0000_0000, 64'h11, 64'd3, 64'd0};
      for (int op = 0; op < 6; op++) begin
        set_sem(sem_addr(op, 8), failing[op]);
        waiting[op] = send(acquired(plain(op, source_base(op) + 64'h60_0000, dest_base(op) + 64'h60_0000, 640), sem_addr(op, 8), op, compare[op]));
        u_sb.gate_reads(waiting[op], waiting[op]);
      end
      wait_cycles(600);
      for (int op = 0; op < 6; op++) begin
        if (cp_done[waiting[op]]) begin
          bench_fail($sformatf("the acquire with compare %0d passed on a failing value", op));
        end
        set_sem(sem_addr(op, 8), passing[op]);
      end
      wait_done(10000, "compares");
    end

    // a pipeline over three streams, each stage waiting on the release of
    // the stage before it
    set_sem(sem_addr(6, 2), 64'd0);
    set_sem(sem_addr(7, 2), 64'd0);
    for (int i = 0; i < 6; i++) begin
      copy_t  c;
      int     k;
      longint stage_a;
      longint stage_b;
      stage_a = dest_base(5) + 64'h40_0000 + longint'(i) * 64'h1_0000;
      stage_b = dest_base(6) + 64'h40_0000 + longint'(i) * 64'h1_0000 + 24;
      c = released(plain(5, source_base(5) + 64'h40_0000 + longint'(i) * 64'h1_0000 + 7, stage_a, 3000), sem_addr(6, 2));
      c.rel_payload = 64'(i + 1);
      void'(send(c));
      c = released(acquired(plain(6, stage_a + 100, stage_b, 2500), sem_addr(6, 2), ACQ_GE, 64'(i + 1)), sem_addr(7, 2));
      c.rel_payload = 64'(i + 1);
      k = send(c);
      u_sb.gate_reads(k, k);
      k = send(acquired(plain(7, stage_b, dest_base(7) + 64'h40_0000 + longint'(i) * 64'h1_0000, 2500), sem_addr(7, 2), ACQ_GE, 64'(i + 1)));
      u_sb.gate_reads(k, k);
    end
    wait_done(20000, "pipeline over three streams");

    // nothing leaves the queue past an empty copy that waits on its acquire
    begin
      int     wait_empty;
      longint sem;
      sem = sem_addr(3, 3);
      set_sem(sem, 64'd0);
      wait_empty = send(acquired(plain(3, source_base(3) + 64'h50_0000, dest_base(3) + 64'h50_0000, 0), sem, ACQ_NE, 64'd0));
      for (int i = 0; i < 3; i++) begin
        int k;
        k = send(plain(3, source_base(3) + 64'h51_0000 + longint'(i) * 64'h1000, dest_base(3) + 64'h51_0000 + longint'(i) * 64'h1000, 512));
        u_sb.gate_reads(k, wait_empty);
      end
      wait_cycles(500);
      set_sem(sem, 64'd4);
      wait_done(5000, "copies behind an empty copy with an acquire");
    end

    // The copy in the poller is not held up by the copies that passed it.
    // O fills the first drain epoch, so that L1 and L2 drain together
    // around P's destination while O waits for its write responses.
    begin
      int     o;
      longint sem;
      base = dest_base(2) + 64'h80_0000;
      sem  = sem_addr(2, 4);
      set_sem(sem, 64'd0);
      o = add(plain(2, base + 64'h4_0000, base + 64'h2_0000, 256));
      hold_responses(o, 1);
      watch_writes(o);
      u_host.push_copy(o);
      p = send(acquired(plain(2, base + 64'h5_0000, base + 64'h5000, 4096), sem, ACQ_EQ, 64'd1));
      u_sb.gate_reads(p, p);
      wait_writes(o, 3000, "older copy of the drain epoch case");
      l1 = send(plain(2, base + 64'h6_0000, base + 64'h1000, 4096));
      l2 = send(plain(2, base + 64'h7_0000, base + 64'h9000, 4096));
      watch_writes(l1);
      watch_writes(l2);
      wait_writes(l1, 4000, "a copy passing the copy in the poller");
      wait_writes(l2, 4000, "a copy passing the copy in the poller");
      if (cp_done[o] || cp_acq_passed[p]) begin
        bench_fail("the drain epoch case lost its order: O completed or P passed too early");
      end
      hold_responses(o, 0);
      wait_copy(o, 3000);
      wait_cycles(100);
      set_sem(sem, 64'd1);
      wait_done(10000, "copy in the poller after copies that passed it");
    end

    // Stream 1 fills the record pool with copies that pass its waiting
    // acquire and cannot retire, and stream 0 then sends the copy whose
    // release that acquire waits for.
    begin
      int     ahead;
      int     passed;
      int     seen;
      longint quiet;
      longint sem;
      int     run[$];
      sem  = sem_addr(0, 9);
      base = dest_base(1) + 64'h90_0000;
      set_sem(sem, 64'd0);
      ahead = send(acquired(plain(1, source_base(1) + 64'h90_0000, base, 4096), sem, ACQ_EQ, 64'd1));
      u_sb.gate_reads(ahead, ahead);
      for (int i = 0; i < 62; i++) begin
        int k;
        k = send(plain(1, base + 64'h20_0000 + longint'(i) * 64, base + 64'h10_0000 + longint'(i) * 64, 64));
        watch_writes(k);
        run.push_back(k);
      end
      seen = -1;
      quiet = core_cycle;
      while (core_cycle - quiet < 600) begin
        passed = 0;
        foreach (run[i]) begin
          passed += (cp_aw_seen[run[i]] > 0);
        end
        if (passed != seen) begin
          seen = passed;
          quiet = core_cycle;
        end
        @(posedge clk_core);
        if (core_cycle > watchdog_cycles - 2000) begin
          break;
        end
      end
      $display("record pool: %0d copies passed the waiting acquire before the releasing copy was sent", passed);
      if (cp_acq_passed[ahead]) begin
        bench_fail("the acquire on the other stream's release passed before that release");
      end
      begin
        copy_t c;
        c = released(plain(0, source_base(0) + 64'h90_0000, dest_base(0) + 64'h90_0000, 1024), sem);
        c.rel_payload = 64'd1;
        void'(send(c));
      end
      wait_done(20000, "record pool with an acquire on the other stream");
    end

    // The copies before and after the poller's copy finish their reads one
    // line later in each trial, so that in some trial their bounds move in
    // the cycle in which the poller's copy takes its slot. The last two
    // copies read what those write.
    set_sem(sem_addr(4, 5), 64'd1);
    for (int d = 0; d < 64; d++) begin
      longint area;
      area = dest_base(4) + 64'h80_0000 + longint'(d) * 64'h2_0000;
      void'(send(plain(4, area + 64'h1_4000, area + 64'hc000, 64 * (24 + d))));
      p  = send(acquired(plain(4, area + 64'h1_0000, area, 256), sem_addr(4, 5), ACQ_EQ, 64'd1));
      void'(send(plain(4, area + 64'h1_2000, area + 64'h4000, 64 * (16 + d))));
      void'(send(plain(4, area + 64'h4000 + 64 * (8 + d), area + 64'h8000, 512)));
      void'(send(plain(4, area + 64'hc000 + 64 * (8 + d), area + 64'h1_8000, 512)));
      u_sb.gate_reads(p, p);
      wait_done(5000, "copies around the poller's copy");
    end

    // Drain bounds whose ends differ only in their upper address bits. O
    // fills the first epoch, A ends above a 128 MB boundary and B below
    // it, so the bound of their epoch must keep A's end. C reads what A
    // writes, and waits for A to retire.
    begin
      int     o;
      int     c;
      longint above;
      above = 64'h4800_0000;
      o = add(plain(7, source_base(7) + 64'ha0_0000, dest_base(7) + 64'ha0_0000, 512));
      a = add(plain(7, source_base(7) + 64'ha1_0000, above, 1024));
      b = add(plain(7, source_base(7) + 64'ha2_0000, above - 64'h1000, 1024));
      for (int i = 0; i < 3; i++) begin
        int j;
        j = (i == 0) ? o : (i == 1) ? a : b;
        hold_responses(j, 1);
        watch_writes(j);
        u_host.push_copy(j);
        wait_writes(j, 3000, "copies held in the drain epochs");
      end
      c = send(plain(7, above, dest_base(7) + 64'ha3_0000, 1024));
      watch_writes(c);
      u_sb.gate_reads(c, a);
      wait_cycles(400);
      if (cp_aw_seen[c] != 0) begin
        bench_fail("a copy reading an older copy's destination wrote before that copy retired");
      end
      hold_responses(o, 0);
      hold_responses(a, 0);
      hold_responses(b, 0);
      wait_done(5000, "drain bounds across a 128 MB boundary");

      // once A and B have retired, an epoch that held them is empty, and a
      // copy reading A's destination runs at once
      c = send(plain(7, above, dest_base(7) + 64'ha4_0000, 1024));
      wait_done(3000, "a copy over the ranges of retired copies");
    end
  endtask

  // ===========================================================================
  // Pitched and misaligned copies
  // ===========================================================================

  // Each line of the case file is a copy: stream, source and destination
  // offsets in hex, row length, row count, source and destination pitch.
  // A slot keeps the read grant for 32 lines once it has it, so a 32-line
  // copy reads in one run even when the AR channel stalls and a copy in a
  // later slot waits for the other bank. The slots are set up from reset:
  // slot 2 has made an odd number of reads and slot 1 an even number, and a
  // copy whose writes are held keeps slot 0, so the two watched copies take
  // slots 1 and 2 and start on different banks.
  task automatic read_burst();
    int     held;
    int     watched[2];
    int     runs[2];
    longint offset;
    longint start;
    offset = 64'h60_0000;

    // slot read counts
    for (int s = 0; s < 3; s++) begin
      void'(send(plain(s, source_base(s) + offset, dest_base(s) + offset, 64)));
    end
    wait_done(3000, "slot set-up");
    for (int s = 0; s < 2; s++) begin
      void'(send(plain(s, source_base(s) + offset + 64'h1000, dest_base(s) + offset + 64'h1000, 64)));
    end
    wait_done(3000, "slot set-up");

    // slot 0 held, two 32-line copies behind it
    held = add(plain(3, source_base(3) + offset, dest_base(3) + offset, 64));
    hold_responses(held, 1);
    u_host.push_copy(held);
    for (int i = 0; i < 2; i++) begin
      watched[i]    = add(plain(4 + i, source_base(4 + i) + offset, dest_base(4 + i) + offset, 32 * 64));
      burst_low[i]  = copies[watched[i]].src;
      burst_high[i] = copies[watched[i]].src + 32 * 64;
      u_host.push_copy(watched[i]);
    end
    burst_order.delete();
    ar_stall_pct = 50;
    start = core_cycle;
    while (burst_order.size() < 64 && core_cycle - start < 4000) begin
      @(posedge clk_core);
    end
    ar_stall_pct = 0;
    hold_responses(held, 0);
    wait_done(4000, "read bursts");

    runs = '{0, 0};
    foreach (burst_order[n]) begin
      if (n == 0 || burst_order[n] != burst_order[n - 1]) begin
        runs[burst_order[n]]++;
      end
    end
    if (burst_order.size() != 64 || runs[0] != 1 || runs[1] != 1) begin
      bench_fail($sformatf("two 32-line copies read %0d lines in %0d and %0d runs, expected 64 lines in one run each",
                           burst_order.size(), runs[0], runs[1]));
    end
    burst_low  = '{0, 0};
    burst_high = '{0, 0};
  endtask

  task automatic test_pitch();
    int     fd;
    int     n;
    string  text;
    int     count;
    watchdog_cycles = 40000;
    lat_r = 30;
    lat_b = 12;
    read_burst();
    fd = $fopen("tests/cases/pitched_copies.txt", "r");
    if (fd == 0) begin
      bench_fail("cannot open tests/cases/pitched_copies.txt");
      return;
    end
    count = 0;
    while (!$feof(fd)) begin
      int     s;
      longint so;
      longint d_off;
      int     len;
      int     rows;
      int     sp;
      int     dp;
      copy_t  c;
      text = "";
      void'($fgets(text, fd));
      if (text.len() < 2 || text.getc(0) == "#") begin
        continue;
      end
      n = $sscanf(text, "%d %h %h %d %d %d %d", s, so, d_off, len, rows, sp, dp);
      if (n != 7) begin
        bench_fail($sformatf("bad line in the case file: %s", text));
        continue;
      end
      c = pitched(s, source_base(s) + so, dest_base(s) + d_off, len, rows, sp, dp);
      if (count % 3 == 0) begin
        c = released(c, sem_addr(s, 0));
      end
      void'(send(c));
      count++;
    end
    $fclose(fd);
    $display("pitched and misaligned copies: %0d", count);
    wait_done(30000, "pitched copies");
  endtask

  // ===========================================================================
  // Credits and configuration
  // ===========================================================================

  // Stream 4 holds records with a copy waiting in its poller, while empty
  // copies pass it and take one each. At 56 records in use, 8 are free and
  // stream 5, which holds none, must still get one. Stream 4 then takes
  // exactly one more, which leaves one for each of the other 7 streams.
  task automatic pool_reserve();
    int     waiting;
    int     other;
    longint sem;
    sem = sem_addr(4, 2);
    set_sem(sem, 64'd0);
    waiting = send(acquired(plain(4, source_base(4) + 64'h30_0000, dest_base(4) + 64'h30_0000, 256), sem, ACQ_EQ, 64'd1));
    for (int i = 0; i < N_RECORDS - N_STREAMS - 1; i++) begin
      void'(send(plain(4, 0, 0, 0)));
    end
    wait_host(5000);
    expect_credits(4, "empty copies past a waiting acquire");

    other = send(plain(5, source_base(5) + 64'h30_0000, dest_base(5) + 64'h30_0000, 256));
    wait_copy(other, 3000);

    for (int i = 0; i < 4; i++) begin
      void'(send(plain(4, 0, 0, 0)));
    end
    wait_host(5000);
    wait_cycles(300);
    if (credits[4] != QUEUE_DEPTH - 3) begin
      bench_fail($sformatf("stream 4 holds %0d credits once the pool is at its reserve, expected %0d",
                           credits[4], QUEUE_DEPTH - 3));
    end
    if (cp_done[waiting]) begin
      bench_fail("a copy completed before its acquire could pass");
    end

    set_sem(sem, 64'd1);
    wait_done(10000, "records behind a waiting acquire");
  endtask

  // Streams 0 and 7 each hold a copy in their poller, with six empty copies
  // behind it. The head pool has one spare entry, so only one stream at a
  // time holds the copy behind its poller's, and the round-robin fetch makes
  // the two streams take turns. A stream may leave its queue twice in a row
  // only when it fetched ahead before the streams were enabled.
  task automatic fetch_turns();
    int     streams[2];
    int     left[2];
    int     run;
    int     last;
    longint sem[2];
    longint start;
    string  order;
    streams = '{0, 7};
    write_reg(REG_STREAM_EN, 32'h7e);
    foreach (streams[i]) begin
      sem[i] = sem_addr(streams[i], 4);
      set_sem(sem[i], 64'd0);
      void'(send(acquired(plain(streams[i], source_base(streams[i]) + 64'h50_0000, dest_base(streams[i]) + 64'h50_0000, 256),
                          sem[i], ACQ_EQ, 64'd1)));
      for (int j = 0; j < 6; j++) begin
        void'(send(plain(streams[i], 0, 0, 0)));
      end
    end
    wait_host(5000);
    wait_cycles(50);

    credit_order.delete();
    credit_watch = 1;
    write_reg(REG_STREAM_EN, 32'hff);
    start = core_cycle;
    while ((credits[streams[0]] < QUEUE_DEPTH || credits[streams[1]] < QUEUE_DEPTH) && core_cycle - start < 3000) begin
      @(posedge clk_core);
    end
    wait_cycles(20);
    credit_watch = 0;

    // the first credit of each stream is its poller copy's
    left  = '{7, 7};
    run   = 0;
    last  = -1;
    order = "";
    foreach (credit_order[n]) begin
      int i;
      i = (credit_order[n] == streams[0]) ? 0 : 1;
      order = {order, $sformatf(" %0d", credit_order[n])};
      left[i]--;
      if (left[i] < 6) begin
        run  = (credit_order[n] == last) ? run + 1 : 1;
        last = credit_order[n];
        if (run == 3 && left[1 - i] > 0) begin
          bench_fail($sformatf("stream %0d left its queue %0d times in a row past its poller while stream %0d waited (credits%s)",
                               credit_order[n], run, streams[1 - i], order));
        end
      end
    end
    if (left[0] != 0 || left[1] != 0) begin
      bench_fail($sformatf("%0d and %0d credits of streams 0 and 7 missing past their pollers (credits%s)", left[0], left[1], order));
    end
    foreach (streams[i]) begin
      set_sem(sem[i], 64'd1);
    end
    wait_done(5000, "copies past two pollers");
  endtask

  // Waits for a clk_fe edge at a set offset after a clk_core edge, in an
  // even clk_core cycle, so that packets sent from it cross to the core the
  // same way each time
  task automatic link_phase(real low, real high);
    real offset;
    forever begin
      @(posedge clk_fe);
      #0.01;
      offset = $realtime - 0.01 - core_rise;
      if (core_cycle % 2 == 0 && offset >= low && offset < high) begin
        break;
      end
    end
  endtask

  // Stream 2 holds a copy in its poller that does not poll yet, because an
  // older copy with a release waits for its write responses. Two one-line
  // copies pass it through the one other head entry of the stream: the
  // second is fetched when the first leaves. A third descriptor is stored
  // while that happens, at a later link offset in each step. The store
  // delays the fetch only when it falls in the fetch's read cycle, and each
  // step moves the store by at least one clk_core cycle, so at most one step
  // may see a longer gap between the two reads.
  task automatic store_fetch(real low, real high);
    int     s;
    int     held;
    int     gaps[$];
    int     late;
    int     shortest;
    longint src;
    longint dst;
    string  text;
    s = 2;
    src = source_base(s) + 64'h58_0000;
    dst = dest_base(s) + 64'h58_0000;
    set_sem(sem_addr(s, 5), 64'd1);
    held = add(released(plain(s, src, dst, 64), sem_addr(s, 6)));
    hold_responses(held, 1);
    u_host.push_copy(held);
    void'(send(acquired(plain(s, src + 64'h1000, dst + 64'h1000, 64), sem_addr(s, 5), ACQ_EQ, 64'd1)));
    wait_host(5000);
    wait_cycles(60);

    for (int k = 0; k < 8; k++) begin
      longint base;
      longint start;
      base = 64'h2000 + longint'(k) * 64'h1000;
      write_reg(REG_STREAM_EN, 32'hff & ~(32'd1 << s));
      void'(send(plain(s, src + base, dst + base, 64)));
      void'(send(plain(s, src + base + 64'h400, dst + base + 64'h400, 64)));
      wait_host(5000);
      wait_cycles(40);
      turn_reads.delete();
      turn_low  = src + base;
      turn_high = src + base + 64'h800;

      link_phase(low, high);
      write_reg(REG_STREAM_EN, 32'hff);
      for (int j = 0; j < k; j++) begin
        write_reg(REG_ID, 32'd0);
      end
      void'(send(plain(s, src + base + 64'h800, dst + base + 64'h800, 64)));
      start = core_cycle;
      while (turn_reads.size() < 2 && core_cycle - start < 2000) begin
        @(posedge clk_core);
      end
      wait_host(5000);
      wait_cycles(40);
      gaps.push_back(turn_reads.size() == 2 ? int'(turn_reads[1] - turn_reads[0]) : 9999);
    end
    turn_low  = 0;
    turn_high = 0;

    shortest = gaps[0];
    foreach (gaps[k]) begin
      shortest = (gaps[k] < shortest) ? gaps[k] : shortest;
    end
    late = 0;
    text = "";
    foreach (gaps[k]) begin
      late += (gaps[k] > shortest);
      text = {text, $sformatf(" %0d", gaps[k])};
    end
    if (late > 1) begin
      bench_fail($sformatf("a descriptor store delayed the fetch behind a queue exit at %0d of %0d link offsets, expected at most one (read gaps%s)",
                           late, gaps.size(), text));
    end
    hold_responses(held, 0);
    wait_done(5000, "copies past a poller with stores between");
  endtask

  task automatic test_credit();
    int        dropped;
    int        k;
    bit [31:0] status;
    longint    sem;
    watchdog_cycles = 40000;
    lat_r = 40;
    lat_b = 20;

    expect_reg(REG_ID, BLOCK_ID, "reset value");
    expect_reg(REG_SLOTS, 32'(N_SLOTS), "reset value");
    expect_reg(REG_STREAM_EN, 32'(STREAM_EN_RESET), "reset value");
    expect_reg(REG_POLL_GAP, 32'(POLL_GAP_RESET), "reset value");
    expect_reg(REG_ERR_STATUS, 32'd0, "reset value");
    expect_reg(8'h3c, 32'd0, "unused index");
    write_reg(REG_ID, 32'h1234_5678);
    write_reg(REG_SLOTS, 32'd3);
    expect_reg(REG_ID, BLOCK_ID, "after a write to a read-only register");
    expect_reg(REG_SLOTS, 32'(N_SLOTS), "after a write to a read-only register");

    // a beat of kind 3 is dropped and flagged
    u_host.push_raw(128'h3);
    expect_reg(REG_ERR_STATUS, 32'h0100_0000, "read right after a beat of kind 3");
    wait_cycles(200);
    expect_reg(REG_ERR_STATUS, 32'h0100_0000, "200 cycles after a beat of kind 3");
    write_reg(REG_ERR_STATUS, 32'h0100_0000);
    expect_reg(REG_ERR_STATUS, 32'd0, "after clearing BAD_PACKET");
    write_reg(REG_ERR_STATUS, 32'hfe00_0000);
    expect_reg(REG_ERR_STATUS, 32'd0, "after writing its unused bits");

    // a disabled stream fills its queue, and a ninth descriptor without a
    // credit is dropped and flagged while other streams go on
    write_reg(REG_STREAM_EN, 32'hffff_fffe);
    expect_reg(REG_STREAM_EN, 32'hfe, "after a write");
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      void'(send(released(plain(0, source_base(0) + longint'(i) * 64'h1000, dest_base(0) + longint'(i) * 64'h1000, 512), sem_addr(0, 0))));
    end
    wait_host(5000);
    wait_cycles(300);
    if (n_read_lines != 0) begin
      bench_fail("a disabled stream read its copies");
    end
    dropped = add_copy(plain(0, source_base(0) + 64'h9000, dest_base(0) + 64'h9000, 256), 1);
    cp_pos[dropped] = stream_list[0].size() - 1;
    cp_dropped[dropped] = 1;
    u_host.push_copy(dropped, 1);
    for (int i = 0; i < 20; i++) begin
      void'(send(plain(1, source_base(1) + longint'(i) * 64'h400, dest_base(1) + longint'(i) * 64'h400, 1024)));
    end
    wait_host(5000);
    expect_reg(REG_ERR_STATUS, 32'h0001_0000, "after a descriptor without a credit");
    write_reg(REG_ERR_STATUS, 32'h0001_0000);
    expect_reg(REG_ERR_STATUS, 32'd0, "after clearing OVERFLOW");
    for (int i = 0; i < stream_list[1].size(); i++) begin
      wait_copy(stream_list[1][i], 20000);
    end
    if (credits[0] != 0) begin
      bench_fail($sformatf("stream 0 has %0d credits with its queue full", credits[0]));
    end
    write_reg(REG_STREAM_EN, 32'hff);
    wait_done(20000, "after enabling stream 0");

    // a configuration write between two descriptors
    sem = sem_addr(2, 1);
    set_sem(sem, 64'd0);
    k = send(acquired(plain(2, source_base(2), dest_base(2), 256), sem, ACQ_EQ, 64'd1));
    write_reg(REG_POLL_GAP, 32'hffff_012c);
    void'(send(acquired(plain(2, source_base(2) + 64'h1000, dest_base(2) + 64'h1000, 256), sem, ACQ_EQ, 64'd2)));
    expect_reg(REG_POLL_GAP, 32'h012c, "after a write");
    poll_gap_now = 16'h012c;
    wait_cycles(1200);
    set_sem(sem, 64'd1);
    wait_copy(k, 5000);
    wait_cycles(1500);
    set_sem(sem, 64'd2);
    wait_done(10000, "poll gap");
    write_reg(REG_POLL_GAP, 32'd0);
    expect_reg(REG_POLL_GAP, 32'd0, "after a write");
    poll_gap_now = 16'd0;
    k = send(acquired(plain(2, source_base(2) + 64'h2000, dest_base(2) + 64'h2000, 256), sem, ACQ_EQ, 64'd3));
    wait_cycles(300);
    set_sem(sem, 64'd3);
    wait_done(10000, "poll gap of zero");
    write_reg(REG_POLL_GAP, 32'(POLL_GAP_RESET));
    expect_reg(REG_POLL_GAP, 32'(POLL_GAP_RESET), "after a write");
    poll_gap_now = POLL_GAP_RESET;

    // read-backs wait for the stalled notify link, so the command path
    // fills up behind them. The notify path holds about ten records, so 24
    // reads are needed before the command link stalls.
    ntf_stall_pct = 100;
    for (int i = 0; i < 24; i++) begin
      u_host.push_read(REG_SLOTS);
    end
    for (int i = 0; i < 24; i++) begin
      write_reg(REG_POLL_GAP, 32'(POLL_GAP_RESET + i % 2));
    end
    write_reg(REG_POLL_GAP, 32'(POLL_GAP_RESET));
    wait_cycles(400);
    ntf_stall_pct = 0;
    wait_host(5000);
    wait_cycles(200);
    if (rb_index.size() != 24) begin
      bench_fail($sformatf("%0d read-backs for 24 reads behind a stalled notify link", rb_index.size()));
    end
    while (rb_index.size() > 0) begin
      if (rb_index[0] != int'(REG_SLOTS) || rb_data[0] != 32'(N_SLOTS)) begin
        bench_fail($sformatf("read-back behind a stalled notify link: register %0d reads %0d", rb_index[0], rb_data[0]));
      end
      void'(rb_index.pop_front());
      void'(rb_data.pop_front());
    end
    expect_reg(REG_POLL_GAP, 32'(POLL_GAP_RESET), "after writes behind a stalled notify link");

    // credits return at queue exit, so one stream runs many copies
    for (int i = 0; i < 48; i++) begin
      void'(send(plain(3, source_base(3) + longint'(i) * 64'h200, dest_base(3) + longint'(i) * 64'h200, 128)));
    end
    wait_done(20000, "credit loop");

    // record pool at its reserve
    pool_reserve();

    // fetch order and fetch timing at the head pool
    fetch_turns();
    store_fetch(0.10, 0.13);

    for (int i = 0; i < 5; i++) begin
      write_reg(REG_COPIES + i, 32'ha5a5_0000 + i);
    end
    check_counters("after writes to the counters");
  endtask

  // ===========================================================================
  // Faults and replays
  // ===========================================================================

  task automatic fault_line(int k, int line_index, int count);
    longint line;
    line = (copies[k].dst >>> 6) + line_index;
    slverr_left[line] = count;
    slverr_copy[line] = k;
  endtask

  task automatic test_fault();
    int k;
    watchdog_cycles = 40000;
    lat_r = 48;
    lat_b = 24;

    // SLVERR and replay of all faulted writes, with other copies writing
    rpl_mode  = 0;
    rpl_delay = 60;
    k = add(released(plain(0, source_base(0), dest_base(0), 2048), sem_addr(0, 0)));
    fault_line(k, 5, 1);
    fault_line(k, 17, 1);
    u_host.push_copy(k);
    for (int i = 1; i < 4; i++) begin
      void'(send(released(plain(0, source_base(0) + longint'(i) * 64'h1000, dest_base(0) + longint'(i) * 64'h1000, 1024), sem_addr(0, 0))));
      void'(send(released(plain(1, source_base(1) + longint'(i) * 64'h1000, dest_base(1) + longint'(i) * 64'h1000, 1024), sem_addr(1, 0))));
    end
    wait_done(20000, "single faults");

    // repeated faults: the command comes before the fault is resolved
    rpl_delay = 5;
    k = add(released(plain(1, source_base(1) + 64'h10000 + 9, dest_base(1) + 64'h10000 + 3, 1500), sem_addr(1, 0)));
    fault_line(k, 0, 3);
    fault_line(k, 23, 2);
    u_host.push_copy(k);
    void'(send(released(plain(1, source_base(1) + 64'h20000, dest_base(1) + 64'h20000, 512), sem_addr(1, 0))));
    wait_done(20000, "repeated faults");

    // replays by stream mask, faults on two streams at once
    rpl_mode  = 1;
    rpl_delay = 80;
    k = add(released(plain(2, source_base(2), dest_base(2), 4096), sem_addr(2, 0)));
    fault_line(k, 30, 1);
    u_host.push_copy(k);
    k = add(released(plain(3, source_base(3), dest_base(3), 4096), sem_addr(3, 0)));
    fault_line(k, 2, 1);
    fault_line(k, 63, 2);
    u_host.push_copy(k);
    void'(send(released(plain(3, source_base(3) + 64'h8000, dest_base(3) + 64'h8000, 256), sem_addr(3, 0))));
    wait_done(30000, "replays by stream");

    // a younger copy writing the bytes of a faulted write, and a command
    // that covers nothing
    rpl_mode  = 0;
    rpl_delay = 300;
    k = add(released(plain(4, source_base(4), dest_base(4), 1024), sem_addr(4, 0)));
    fault_line(k, 4, 1);
    u_host.push_copy(k);
    void'(send(released(plain(4, source_base(4) + 64'h4000, dest_base(4) + 4 * 64 + 10, 100), sem_addr(4, 0))));
    void'(send(plain(5, source_base(5), dest_base(5), 4096)));
    wait_done(20000, "replay against a younger write");
    begin
      longint commands;
      commands = n_replay_cmds;
      rpl_spurious = 1;
      wait_cycles(200);
      if (n_replay_cmds != commands + 1) begin
        bench_fail("the replay command with nothing to replay was not taken");
      end
    end
    rpl_delay = 40;

    // faults in the later rows of pitched copies
    k = add(released(pitched(7, source_base(7) + 64'h1_0000 + 5, dest_base(7) + 64'h1_0000 + 17, 300, 6, 512, 4096), sem_addr(7, 0)));
    for (int r = 1; r < 6; r++) begin
      fault_line(k, 64 * r + (r % 3), 1);
    end
    u_host.push_copy(k);
    k = add(pitched(7, source_base(7) + 64'h3_0000, dest_base(7) + 64'h3_0000, 128, 9, 192, 256));
    for (int r = 2; r < 9; r += 3) begin
      fault_line(k, 4 * r + 1, 2);
    end
    u_host.push_copy(k);
    wait_done(20000, "faults in pitched copies");

    // every write ID faulted once, on a stream with all stream bits set and
    // on one with none: the responses come late, so one copy fills the table
    lat_b = 300;
    for (int phase = 0; phase < 2; phase++) begin
      int s;
      int unused;
      s = (phase == 0) ? 7 : 0;
      rpl_mode = 1 - phase;
      for (int id = 0; id < N_WTAB; id++) begin
        slverr_id_left[id] = 1;
      end
      void'(send(plain(s, source_base(s) + 64'h20_0000, dest_base(s) + 64'h20_0000, 64 * N_WTAB)));
      wait_done(20000, $sformatf("a fault on every write ID of stream %0d", s));
      unused = 0;
      foreach (slverr_id_left[id]) begin
        unused += slverr_id_left[id];
      end
      $display("faults by write ID on stream %0d: %0d of %0d IDs faulted", s, N_WTAB - unused, N_WTAB);
      slverr_id_left.delete();
    end
    lat_b = 24;
    rpl_mode = 0;

    // many faults at once, with the MMU slow to take records
    flt_stall_pct = 70;
    for (int i = 0; i < 4; i++) begin
      k = add(plain(6, source_base(6) + longint'(i) * 64'h4000, dest_base(6) + longint'(i) * 64'h4000, 8192));
      for (int l = 0; l < 128; l += 9) begin
        fault_line(k, l, 1 + (l % 2));
      end
      u_host.push_copy(k);
    end
    wait_done(30000, "many faults");
    flt_stall_pct = 0;
    check_counters("after the replays");
  endtask

  // ===========================================================================
  // Errors and stream stop
  // ===========================================================================

  // An error on one line of a copy: 0 DECERR on a write, 1 SLVERR on a read,
  // 2 a read beat with rlast low, 3 EXOKAY on a write
  task automatic data_error_case(int s, int kind);
    int     e;
    longint base;
    base = 64'h10_0000 * (kind + 1);
    e = add(released(plain(s, source_base(s) + base + 64'h100, dest_base(s) + base + 64'h100, 2048), sem_addr(s, 0)));
    case (kind)
      0: decerr_line[(copies[e].dst >>> 6) + 3] = e;
      1: rderr_line[(copies[e].src >>> 6) + 7] = e;
      2: rlast_low_line[(copies[e].src >>> 6) + 30] = e;
      default: exokay_line[(copies[e].dst >>> 6) + 12] = e;
    endcase
    free_destination(e);
    u_host.push_copy(e);
    for (int i = 1; i < 12; i++) begin
      copy_t c;
      c = plain(s, source_base(s) + base + longint'(i) * 64'h1000, dest_base(s) + base + longint'(i) * 64'h1000, 256 + 64 * i);
      if (i % 4 != 3) begin
        c = released(c, sem_addr(s, 0));
      end
      void'(send(c));

      // the last copies are written to the queue after the stop, and must
      // stay there until the clear
      if (i == 5) begin
        wait_copy(e, 10000);
      end
    end
    expect_reg(REG_ERR_STATUS, 32'd1 << s, $sformatf("after data error %0d on stream %0d", kind, s));
    clear_error_when_drained(s, 20000);
    wait_done(20000, $sformatf("after data error %0d on stream %0d", kind, s));
  endtask

  // An error response taken while fault records wait for mmu_flt_ready
  // (0 DECERR on a data write, 1 SLVERR on a release), so that m_axi_bready
  // may be low behind it. Copy A polls a semaphore that fails its compare,
  // and copy C reaches the queue after the stop, so a late stop shows as a
  // poll, a queue exit or an error bit read as 0.
  task automatic late_error_case(int kind);
    int        a;
    int        b;
    int        c;
    int        d;
    int        r;
    int        faults_before;
    longint    base;
    int        held;
    int        misses;
    longint    start;
    bit [31:0] status;
    bit [31:0] error_bit;
    base = 64'h60_0000 + longint'(kind) * 64'h1_0000;
    error_bit = (kind == 0) ? 32'h0000_0002 : 32'h0000_0200;
    lat_r = 20;
    lat_b = 30;
    flt_stall_pct = 100;
    write_reg(REG_POLL_GAP, 32'd4);
    poll_gap_now = 16'd4;
    set_sem(sem_addr(1, 4), 64'd0);

    // the release of copy R is written and its response held
    r = -1;
    if (kind == 1) begin
      r = add(released(plain(1, source_base(1) + base + 64'h4000, dest_base(1) + base + 64'h4000, 256), sem_addr(1, 5)));
      relerr_addr[sem_addr(1, 5)] = r;
      b_hold_line[sem_addr(1, 5) >>> 6] = 1;
      u_host.push_copy(r);
      start = core_cycle;
      while (cp_rel_aw[r] == 0) begin
        @(posedge clk_core);
        if (core_cycle - start > 2000) begin
          bench_fail("late release error: the release of the first copy was not written");
          finish_run();
        end
      end
    end

    // copy A polls, and copy B passes it and faults on its first four lines
    a = send(acquired(plain(1, source_base(1) + base, dest_base(1) + base, 64), sem_addr(1, 4), ACQ_EQ, 64'd7));
    b = add(plain(1, source_base(1) + base + 64'h1000, dest_base(1) + base + 64'h1000, 768));
    for (int i = 0; i < 4; i++) begin
      fault_line(b, i, 1);
    end
    if (kind == 0) begin
      decerr_line[(copies[b].dst >>> 6) + 5] = b;
      free_destination(b);
    end
    else begin
      // the release response comes first once the fault records wait
      for (int i = 4; i < 12; i++) begin
        b_hold_line[(copies[b].dst >>> 6) + i] = 1;
      end
    end
    faults_before = int'(n_faults);
    u_host.push_copy(b);

    // error response at the port
    start = core_cycle;
    while (!err_timed[1]) begin
      @(posedge clk_core);
      if (kind == 1 && int'(n_faults) == faults_before + 4 && b_hold_line.exists(sem_addr(1, 5) >>> 6)) begin
        wait_cycles(2);
        for (int i = 4; i < 12; i++) begin
          b_hold_line.delete((copies[b].dst >>> 6) + i);
        end
        b_hold_line.delete(sem_addr(1, 5) >>> 6);
      end
      if (core_cycle - start > 4000) begin
        bench_fail($sformatf("late error %0d: no error response on stream 1", kind));
        finish_run();
      end
    end
    $display("late error %0d: error response in cycle %0d with %0d faulted writes waiting for their records",
             kind, err_cycle[1], int'(n_faults) - faults_before);

    // stopped from 16 cycles on: the scoreboard fails a poll, the host
    // link a queue exit of copy C, and the bit must read 1
    while (core_cycle <= err_cycle[1] + 16) begin
      @(posedge clk_core);
    end
    c = send(plain(1, source_base(1) + base + 64'h2000, dest_base(1) + base + 64'h2000, 256));
    misses = 0;
    while (core_cycle < err_cycle[1] + 400) begin
      read_reg(REG_ERR_STATUS, status);
      if ((status & error_bit) == 0) begin
        if (misses == 0) begin
          bench_fail($sformatf("late error %0d: REG_ERR_STATUS reads %h %0d cycles after the error cycle, with fault records waiting",
                               kind, status, core_cycle - err_cycle[1]));
        end
        misses++;
      end
    end

    // the fault records go, the faulted writes are replayed, and the stream
    // stays stopped until the clear
    flt_stall_pct = 0;
    start = core_cycle;
    held = 1;
    while (held > 0) begin
      held = 0;
      for (int i = 0; i < N_WTAB; i++) begin
        held = held + ((hold_state[i] != HOLD_NONE) ? 1 : 0);
      end
      @(posedge clk_core);
      if (core_cycle - start > 4000) begin
        bench_fail($sformatf("late error %0d: the faulted writes were not replayed", kind));
        finish_run();
      end
    end
    wait_cycles(100);
    expect_reg(REG_ERR_STATUS, error_bit, $sformatf("late error %0d after the replays", kind));
    if (cp_done[a] || cp_done[c]) begin
      bench_fail($sformatf("late error %0d: a copy of the stopped stream went on", kind));
    end

    // clear: A polls again and passes, and a later release is written
    set_sem(sem_addr(1, 4), 64'd7);
    write_reg(REG_ERR_STATUS, error_bit);
    expect_reg(REG_ERR_STATUS, 32'd0, $sformatf("late error %0d after the clear", kind));
    d = send(released(plain(1, source_base(1) + base + 64'h3000, dest_base(1) + base + 64'h3000, 512), sem_addr(1, 6)));
    wait_copy(d, 5000);
    if (cp_rel_ok[d] == 0) begin
      bench_fail($sformatf("late error %0d: the release of the copy after the clear was not written", kind));
    end
    if (cp_status[b] != ((kind == 0) ? CPL_DATA_ERR : CPL_OK)) begin
      bench_fail($sformatf("late error %0d: copy B completed with status %0d", kind, cp_status[b]));
    end
    if (kind == 1 && cp_status[r] != CPL_REL_ERR) begin
      bench_fail($sformatf("late error %0d: the copy whose release failed completed with status %0d", kind, cp_status[r]));
    end
    relerr_addr.delete(sem_addr(1, 5));
    write_reg(REG_POLL_GAP, 32'(POLL_GAP_RESET));
    expect_reg(REG_POLL_GAP, 32'(POLL_GAP_RESET), "after the late errors");
    poll_gap_now = POLL_GAP_RESET;
    lat_r = 48;
    lat_b = 24;
  endtask

  task automatic test_error();
    int        e;
    int        k;
    bit [31:0] status;
    watchdog_cycles = 60000;
    lat_r = 48;
    lat_b = 24;

    // errors taken while fault records wait
    late_error_case(0);
    late_error_case(1);

    // data errors of each kind: no release for the copy, and the younger
    // copies' releases withheld until the host clears the error
    data_error_case(4, 0);
    data_error_case(5, 1);
    data_error_case(2, 2);
    data_error_case(1, 3);

    // release answered with SLVERR: semaphore error, stream stops
    e = add(released(plain(6, source_base(6), dest_base(6), 512), sem_addr(6, 3)));
    relerr_addr[sem_addr(6, 3)] = e;
    u_host.push_copy(e);
    for (int i = 1; i < 5; i++) begin
      void'(send(released(plain(6, source_base(6) + longint'(i) * 64'h1000, dest_base(6) + longint'(i) * 64'h1000, 256), sem_addr(6, 0))));
    end
    wait_copy(e, 10000);
    if (cp_status[e] != CPL_REL_ERR) begin
      bench_fail("the copy whose release failed did not complete with a release error");
    end
    expect_reg(REG_ERR_STATUS, 32'h0000_4000, "after a release error on stream 6");
    clear_error_when_drained(6, 20000);
    wait_done(20000, "after the release error");

    // poll answered with an error on every stream: each copy stays in its
    // poller and polls again after the clear
    begin
      int     waiting[N_STREAMS];
      longint start;
      bit     all_stopped;
      for (int s = 0; s < N_STREAMS; s++) begin
        set_sem(sem_addr(s, 2), 64'd9);
        waiting[s] = add(acquired(plain(s, source_base(s) + 64'h70_0000, dest_base(s) + 64'h70_0000, 512), sem_addr(s, 2), ACQ_EQ, 64'd9));
        pollerr_addr[sem_addr(s, 2)] = waiting[s];
        u_host.push_copy(waiting[s]);
        void'(send(plain(s, source_base(s) + 64'h71_0000, dest_base(s) + 64'h71_0000, 256)));
      end
      start = core_cycle;
      all_stopped = 0;
      while (!all_stopped) begin
        all_stopped = 1;
        for (int s = 0; s < N_STREAMS; s++) begin
          all_stopped = all_stopped && err_active[s];
        end
        @(posedge clk_core);
        if (core_cycle - start > 5000) begin
          bench_fail("a stream did not poll its failing semaphore");
          finish_run();
        end
      end
      wait_cycles(400);
      for (int s = 0; s < N_STREAMS; s++) begin
        if (cp_done[waiting[s]]) begin
          bench_fail($sformatf("the copy whose poll failed completed while stream %0d was stopped", s));
        end
      end
      expect_reg(REG_ERR_STATUS, 32'h0000_ff00, "after a poll error on every stream");
      pollerr_addr.delete();
      write_reg(REG_ERR_STATUS, 32'h0000_ff00);
      wait_done(10000, "after the poll errors");
    end

    // the host clears the error before the copy with the data error
    // retires, and the copy must still not write its release
    for (int kind = 0; kind < 2; kind++) begin
      longint base;
      base = 64'h20_0000 + longint'(kind) * 64'h10_0000;
      e = add(released(plain(0, source_base(0) + base, dest_base(0) + base, 1024), sem_addr(0, 0)));
      if (kind == 0) begin
        rderr_line[(copies[e].src >>> 6) + 2] = e;
        hold_responses(e, 1);
      end
      else begin
        decerr_line[(copies[e].dst >>> 6) + 3] = e;
        hold_responses(e, 1);
        b_hold_line.delete((copies[e].dst >>> 6) + 3);
      end
      free_destination(e);
      u_host.push_copy(e);
      wait_error_bit(0, 5000);
      write_reg(REG_ERR_STATUS, 32'h0000_0101);
      expect_reg(REG_ERR_STATUS, 32'd0, "after clearing the error before the copy retires");
      if (cp_done[e]) begin
        bench_fail("the copy with the data error retired before the clear");
      end
      hold_responses(e, 0);
      wait_copy(e, 5000);
      k = send(released(plain(0, source_base(0) + base + 64'h8000, dest_base(0) + base + 64'h8000, 512), sem_addr(0, 0)));
      wait_copy(k, 5000);
      if (cp_rel_ok[k] == 0) begin
        bench_fail("the release of the copy after the clear was not written");
      end
    end

    // more DECERR writes than the write table has entries
    e = add(released(plain(7, source_base(7), dest_base(7), 160 * 64), sem_addr(7, 0)));
    for (int i = 0; i < 160; i++) begin
      decerr_line[(copies[e].dst >>> 6) + i] = e;
    end
    free_destination(e);
    u_host.push_copy(e);
    wait_copy(e, 20000);
    clear_error_when_drained(7, 20000);
    void'(send(released(plain(7, source_base(7) + 64'h10_0000, dest_base(7) + 64'h10_0000, 8192), sem_addr(7, 0))));
    wait_done(20000, "after 160 DECERR writes");

    // every read of one copy fails while a copy of another stream streams
    // through the same buffer lines, and must see none of the errors. The
    // AW channel stalls, so that lines wait in the buffer after their data
    // has returned.
    lat_r = 120;
    lat_b = 120;
    aw_stall_pct = 60;
    e = add(plain(2, source_base(2) + 64'h80_0000, dest_base(2) + 64'h80_0000, 32768));
    for (int i = 0; i < 512; i++) begin
      rderr_line[(copies[e].src >>> 6) + i] = e;
    end
    free_destination(e);
    k = add(plain(3, source_base(3) + 64'h80_0000, dest_base(3) + 64'h80_0000, 32768));
    u_host.push_copy(e);
    u_host.push_copy(k);
    wait_copy(e, 20000);
    wait_copy(k, 20000);
    clear_error_when_drained(2, 20000);
    wait_done(20000, "after a copy whose reads all failed");
    aw_stall_pct = 0;
    lat_r = 48;
    lat_b = 24;

    // malformed descriptors complete at once and stop nothing
    malformed_descriptors();
    expect_reg(REG_ERR_STATUS, 32'd0, "end of run");
    check_counters("end of run");
    $display("stopped streams: %0d descriptors written during a stop, %0d completions while the stop was certain",
             n_stopped_writes, n_certain_stops);
  endtask

  // ===========================================================================
  // Malformed descriptors
  // ===========================================================================

  // Waits until every watched copy has requested all its data writes, and
  // reports the first that has not
  task automatic expect_writes(int watched[$], int limit, string what);
    longint start;
    bit     all_issued;
    start = core_cycle;
    all_issued = 0;
    while (!all_issued && core_cycle - start <= limit) begin
      @(posedge clk_core);
      all_issued = 1;
      foreach (watched[i]) begin
        all_issued = all_issued && cp_aw_seen[watched[i]] >= dst_line_count(copies[watched[i]]);
      end
    end
    foreach (watched[i]) begin
      int k;
      k = watched[i];
      if (cp_aw_seen[k] < dst_line_count(copies[k])) begin
        bench_fail($sformatf("%s: stream %0d tag %0d issued %0d of %0d writes in %0d cycles",
                             what, copies[k].stream, copies[k].tag, cp_aw_seen[k], dst_line_count(copies[k]), limit));
        return;
      end
    end
  endtask

  task automatic expect_credits(int s, string what);
    wait_cycles(100);
    if (credits[s] != QUEUE_DEPTH) begin
      bench_fail($sformatf("%s: stream %0d holds %0d credits, expected %0d", what, s, credits[s], QUEUE_DEPTH));
    end
  endtask

  task automatic malformed_descriptors();
    int        malformed_copies[$];
    int        younger[$];
    int        older;
    int        waiting;
    int        k;
    int        count;
    longint    area;
    longint    sem;
    bit [31:0] bad_bit;
    longint    region;
    bad_bit = 32'd1 << ERR_BIT_BAD_DESC;

    // above the lines that the error cases of this run leave set
    region = 64'ha0_0000;

    // Both reserved codes, with and without a release, between good copies
    // of streams 0 to 3 while streams 4 to 7 run beside them. Each malformed
    // descriptor reads what the copy before it writes and writes what the
    // copy after it reads, so that any data it moved would show.
    for (int i = 0; i < 6; i++) begin
      for (int s = 0; s < N_STREAMS; s++) begin
        longint offset;
        copy_t  c;
        offset = longint'(i) * 64'h1000;
        if (s < 4 && (i == 2 || i == 4)) begin
          c = plain(s, region + dest_base(s) + offset - 64'h1000 + 100, region + source_base(s) + offset + 64'h1000 + 200, 700);
          c = acquired(c, sem_addr(s, 10 + i), (i == 2) ? 6 : 7, 64'd0);
          if (s % 2 == 1) begin
            c = released(c, (i == 2) ? sem_addr(s, 0) : sem_addr(s, 20 + i));
          end
          malformed_copies.push_back(send(c));
        end
        else begin
          c = plain(s, region + source_base(s) + offset, region + dest_base(s) + offset + 8 * s, 1024 + 64 * i);
          if (i % 2 == 1) begin
            c = released(c, sem_addr(s, 0));
          end
          void'(send(c));
        end
      end
    end
    expect_reg(REG_ERR_STATUS, bad_bit, "read right after malformed descriptors on the link");
    wait_done(20000, "malformed descriptors in mid-traffic");

    // BAD_DESC stays set, ignores writes of 0 and of the other bits, and
    // clears on a write of 1
    expect_reg(REG_ERR_STATUS, bad_bit, "after malformed descriptors");
    wait_cycles(200);
    expect_reg(REG_ERR_STATUS, bad_bit, "200 cycles after malformed descriptors");
    write_reg(REG_ERR_STATUS, 32'h01ff_ffff);
    expect_reg(REG_ERR_STATUS, bad_bit, "after a write of 1 to every other used bit");
    write_reg(REG_ERR_STATUS, 32'hfc00_0000);
    expect_reg(REG_ERR_STATUS, bad_bit, "after a write to the unused bits");
    write_reg(REG_ERR_STATUS, bad_bit);
    expect_reg(REG_ERR_STATUS, 32'd0, "after clearing BAD_DESC");

    // The older copy is held by its write responses. The malformed
    // descriptor reads what the older copy writes, and each younger copy
    // meets only the malformed descriptor's ranges (write after write,
    // write after read, read after write), so it must not wait for the
    // older copy.
    area  = region + dest_base(5) + 64'h20_0000;
    older = add(plain(5, region + source_base(5) + 64'h20_0000, area, 1024));
    hold_responses(older, 1);
    watch_writes(older);
    u_host.push_copy(older);
    wait_writes(older, 3000, "older copy held by its write responses");
    k = send(released(acquired(plain(5, area + 512, area + 64'h1_0000, 2048), sem_addr(5, 11), 7, 64'd0), sem_addr(5, 0)));
    malformed_copies.push_back(k);
    younger.push_back(send(plain(5, region + source_base(5) + 64'h21_0000, area + 64'h1_0000 + 256, 512)));
    younger.push_back(send(plain(5, region + source_base(5) + 64'h22_0000, area + 1536, 256)));
    younger.push_back(send(plain(5, area + 64'h1_0000 + 1024, region + dest_base(5) + 64'h30_0000, 512)));
    foreach (younger[i]) begin
      watch_writes(younger[i]);
    end
    expect_writes(younger, 3000, "copy meeting only a malformed descriptor's ranges");
    if (cp_done[k]) begin
      bench_fail("the malformed descriptor completed before the older copy of its stream");
    end
    expect_credits(5, "malformed descriptor behind a held copy");
    hold_responses(older, 0);
    wait_done(10000, "malformed descriptor behind a held copy");

    // A malformed descriptor with the same semaphore as the copy waiting in
    // the poller leaves the queue as an empty copy, and the copy behind it
    // passes the poller.
    sem = sem_addr(6, 1);
    set_sem(sem, 64'd0);
    waiting = send(acquired(plain(6, region + source_base(6) + 64'h20_0000, region + dest_base(6) + 64'h20_0000, 1024), sem, ACQ_EQ, 64'd1));
    u_sb.gate_reads(waiting, waiting);
    k = send(released(acquired(plain(6, region + source_base(6) + 64'h21_0000, region + dest_base(6) + 64'h20_0000 + 256, 512), sem, 6, 64'd1), sem));
    malformed_copies.push_back(k);
    younger.delete();
    younger.push_back(send(plain(6, region + source_base(6) + 64'h22_0000, region + dest_base(6) + 64'h22_0000, 1024)));
    watch_writes(younger[0]);
    expect_writes(younger, 3000, "copy behind a malformed descriptor and a waiting acquire");
    if (cp_done[k] || cp_acq_passed[waiting]) begin
      bench_fail("the malformed descriptor completed before the copy waiting in the poller");
    end
    expect_credits(6, "malformed descriptor behind a waiting acquire");
    set_sem(sem, 64'd1);
    wait_done(10000, "malformed descriptor behind a waiting acquire");

    // More malformed descriptors in a row than the queue holds, one of them
    // empty, between good copies with releases
    void'(send(released(plain(7, region + source_base(7) + 64'h20_0000, region + dest_base(7) + 64'h20_0000, 2048), sem_addr(7, 0))));
    for (int i = 0; i < 12; i++) begin
      copy_t c;
      c = plain(7, region + source_base(7) + 64'h30_0000 + longint'(i) * 64'h100, region + dest_base(7) + 64'h30_0000 + longint'(i) * 64'h100, (i == 5) ? 0 : 192);
      c = acquired(c, sem_addr(7, 10 + i % 4), 6 + i % 2, 64'(i));
      if (i % 3 == 0) begin
        c = released(c, sem_addr(7, 0));
      end
      malformed_copies.push_back(send(c));
    end
    void'(send(released(plain(7, region + source_base(7) + 64'h21_0000, region + dest_base(7) + 64'h21_0000, 2048), sem_addr(7, 0))));
    wait_done(10000, "malformed descriptors in a row");
    expect_reg(REG_ERR_STATUS, bad_bit, "after the later malformed descriptors");
    write_reg(REG_ERR_STATUS, bad_bit);

    // A malformed descriptor that finds its queue full is dropped like any
    // other. It sets OVERFLOW but not BAD_DESC, and never completes.
    write_reg(REG_STREAM_EN, 32'hef);
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      void'(send(plain(4, region + source_base(4) + 64'h40_0000 + longint'(i) * 64'h1000, region + dest_base(4) + 64'h40_0000 + longint'(i) * 64'h1000, 256)));
    end
    wait_host(5000);
    k = add_copy(acquired(plain(4, region + source_base(4) + 64'h50_0000, region + dest_base(4) + 64'h50_0000, 256), sem_addr(4, 12), 7, 64'd0), 1);
    cp_pos[k] = stream_list[4].size() - 1;
    cp_dropped[k] = 1;
    u_host.push_copy(k, 1);
    wait_host(5000);
    expect_reg(REG_ERR_STATUS, 32'd1 << 20, "after a malformed descriptor without a credit");
    write_reg(REG_ERR_STATUS, 32'd1 << 20);
    write_reg(REG_STREAM_EN, 32'hff);
    wait_done(10000, "after a dropped malformed descriptor");

    count = 0;
    foreach (malformed_copies[i]) begin
      count += (cp_status[malformed_copies[i]] == int'(STATUS_BAD_DESC));
    end
    $display("malformed descriptors: %0d sent, %0d completed with status %0d", malformed_copies.size(), count, STATUS_BAD_DESC);
  endtask

  // ===========================================================================
  // Fenced copies
  // ===========================================================================

  task automatic test_fenced();
    longint start;
    watchdog_cycles = 40000;
    lat_r = 128;
    lat_b = 64;
    for (int s = 0; s < N_STREAMS; s++) begin
      set_sem(sem_addr(s, 5), 64'd1);
    end
    ar_log.delete();
    log_on = 1;
    start = core_cycle;
    for (int i = 0; i < 16; i++) begin
      for (int s = 0; s < N_STREAMS; s++) begin
        copy_t c;
        c = acquired(plain(s, source_base(s) + longint'(i) * 256, dest_base(s) + longint'(i) * 256, 256), sem_addr(s, 5), ACQ_EQ, 64'd1);
        if (i % 2 == 1) begin
          c = released(c, sem_addr(s, 6));
        end
        void'(send(c));
      end
    end
    wait_done(30000, "fenced copies");
    log_on = 0;
    $display("fenced 256-byte copies on eight streams: %0d lines in %0d cycles, %.4f lines per cycle",
             ar_log.size(), core_cycle - start, real'(ar_log.size()) / real'(core_cycle - start));
  endtask

  // ===========================================================================
  // Core reset alone
  // ===========================================================================

  task automatic reset_traffic(int n, int base, int streams);
    for (int i = 0; i < n; i++) begin
      for (int s = 0; s < streams; s++) begin
        void'(send(released(plain(s, source_base(s) + longint'(base + i) * 64'h1000, dest_base(s) + longint'(base + i) * 64'h1000 + 8, 1024), sem_addr(s, 0))));
      end
    end
  endtask

  task automatic test_reset_core();
    int k;
    watchdog_cycles = 60000;
    lat_r = 64;
    lat_b = 32;
    rpl_delay = 200;

    // mid-traffic, with faults waiting, notify records held by the host and
    // the link busy when the reset ends
    ntf_stall_pct = 50;
    reset_traffic(12, 0, 4);
    fault_line(stream_list[2][1], 3, 1);

    // an acquire whose every poll gets an error response stops its stream,
    // until the reset removes it
    for (int s = 6; s < 8; s++) begin
      set_sem(sem_addr(s, 1), 64'd0);
      k = add(acquired(plain(s, source_base(s), dest_base(s), 0), sem_addr(s, 1), ACQ_EQ, 64'd0));
      pollerr_addr[sem_addr(s, 1)] = k;
      u_host.push_copy(k);
    end
    wait_cycles(500);
    for (int s = 6; s < 8; s++) begin
      k = stream_list[s][stream_list[s].size() - 1];
      if (cp_done[k] || !err_active[s]) begin
        bench_fail($sformatf("the acquire whose polls fail did not stop stream %0d", s));
      end
      cp_dropped[k] = 1;
    end
    begin
      longint commands;
      commands = n_replay_cmds;
      core_reset(24, 0.21);
      pollerr_addr.delete();
      ntf_stall_pct = 0;
      expect_readback_id(3000, "core reset");
      wait_restarts(3000);
      if (n_replay_cmds != commands + 1) begin
        bench_fail("the replay command offered in the first cycle after the core reset was not taken");
      end
    end
    wait_done(30000, "after the core reset");
    expect_reg(REG_STREAM_EN, 32'(STREAM_EN_RESET), "after the core reset");

    // the host holds beat 3 of a descriptor through the reset
    k = add(released(plain(5, source_base(5), dest_base(5), 512), sem_addr(5, 0)));
    u_host.pause_at = 2;
    u_host.push_copy(k);
    while (u_host.beat_index != 2 || !u_host.busy) begin
      @(posedge clk_core);
    end
    wait_cycles(6);
    begin_reset(1);
    #0.13;
    rst_core_n = 1'b0;
    if (ntf_valid) begin
      early_records.push_back(ntf_data);
    end
    while (cmd_ready) begin
      @(posedge clk_fe);
    end
    u_host.pause_at = -1;
    wait_cycles(30);
    u_host.push_read(REG_ID);
    rst_core_n = 1'b1;
    expect_readback_id(3000, "core reset in a descriptor");
    wait_restarts(3000);
    wait_done(10000, "after the core reset in a descriptor");
    if (cp_sends[k] != 2) begin
      bench_fail($sformatf("the interrupted descriptor was sent %0d times, expected twice", cp_sends[k]));
    end
    expect_reg(REG_STREAM_EN, 32'(STREAM_EN_RESET), "after the core reset in a descriptor");
    expect_reg(REG_POLL_GAP, 32'(POLL_GAP_RESET), "after the core reset in a descriptor");
    expect_reg(REG_ERR_STATUS, 32'd0, "after the core reset in a descriptor");

    // both resets together, then traffic again
    reset_traffic(4, 40, 8);
    wait_cycles(300);
    begin_reset(1);
    #0.3;
    rst_core_n = 1'b0;
    rst_fe_n   = 1'b0;
    wait_cycles(20);
    u_host.push_read_first(REG_ID);
    rst_fe_n   = 1'b1;
    rst_core_n = 1'b1;
    expect_readback_id(3000, "both resets");
    wait_restarts(3000);
    reset_traffic(3, 60, 8);
    wait_done(20000, "after both resets");
  endtask

  // ===========================================================================
  // Front-end reset alone
  // ===========================================================================

  task automatic test_reset_fe();
    longint during;
    longint sem;
    int     first;
    watchdog_cycles = 60000;
    lat_r = 64;
    lat_b = 32;

    // the memory port stalls, so that transfers wait on it when the link
    // goes into reset
    ar_stall_pct = 40;
    aw_stall_pct = 40;
    w_stall_pct  = 40;
    r_gap_pct    = 20;
    b_gap_pct    = 20;

    // registers are reset by rst_core_n only
    write_reg(REG_POLL_GAP, 32'd80);
    expect_reg(REG_POLL_GAP, 32'd80, "after a write");
    poll_gap_now = 16'd80;

    // stream 0 as in the restart-record case: one copy retired, one waiting
    // on its acquire, others queued behind it on overlapping ranges
    sem = sem_addr(0, 2);
    set_sem(sem, 64'd0);
    first = send(released(plain(0, source_base(0), dest_base(0), 256), sem_addr(0, 0)));
    wait_copy(first, 5000);
    void'(send(released(acquired(plain(0, source_base(0) + 64'h1000, dest_base(0) + 64'h1000, 2048), sem, ACQ_EQ, 64'd1), sem_addr(0, 0))));
    for (int i = 0; i < 7; i++) begin
      void'(send(released(plain(0, source_base(0) + 64'h2000 + longint'(i) * 64'h100, dest_base(0) + 64'h1000 + longint'(i) * 64'h100, 256), sem_addr(0, 0))));
    end

    // other streams busy, and the reset in the middle of a descriptor
    for (int i = 0; i < 16; i++) begin
      for (int s = 1; s < 5; s++) begin
        void'(send(released(plain(s, source_base(s) + longint'(i) * 64'h1000, dest_base(s) + longint'(i) * 64'h1000 + 24, 2048), sem_addr(s, 0))));
      end
    end
    wait_cycles(300);
    while (!(u_host.busy && u_host.beat_index == 2)) begin
      @(posedge clk_fe);
    end
    fe_reset(16, 0.17, during);
    if (during == 0) begin
      bench_fail("no memory transfer while rst_fe_n was low: the core stopped");
    end
    expect_readback_id(3000, "front-end reset");
    wait_restarts(3000);
    wait_cycles(500);
    set_sem(sem, 64'd1);
    wait_done(40000, "after the front-end reset");

    // a second reset with the notify link stalled and records waiting
    for (int s = 0; s < N_STREAMS; s++) begin
      void'(send(released(plain(s, source_base(s) + 64'h40000, dest_base(s) + 64'h40000, 128), sem_addr(s, 0))));
    end
    ntf_stall_pct = 100;
    wait_cycles(600);
    fe_reset(10, 0.41, during);
    ntf_stall_pct = 0;
    expect_readback_id(3000, "front-end reset with records waiting");
    wait_restarts(3000);
    wait_done(20000, "after the second front-end reset");
    expect_reg(REG_POLL_GAP, 32'd80, "after the front-end resets");

    // a core reset during the flush that follows a link reset
    reset_traffic(3, 80, 8);
    wait_cycles(250);
    fe_reset(6, 0.29, during);
    repeat (2) @(posedge clk_fe);
    core_reset(20, 0.11);
    expect_readback_id(3000, "core reset during the link flush");
    expect_readback_id(3000, "core reset during the link flush");
    wait_restarts(3000);
    wait_done(20000, "after a core reset during the link flush");
    expect_reg(REG_POLL_GAP, 32'(POLL_GAP_RESET), "after a core reset during the link flush");
    late_write();
  endtask

  // A configuration write taken by the link just before rst_fe_n falls may or
  // may not be applied. Here the cut-off of the design is held: the write is
  // dropped when the reset falls just after the first clk_core edge that
  // follows its entry into the command FIFO, and applied when it falls three
  // edges later, because the core stops taking beats two edges after it sees
  // the reset.
  task automatic late_write();
    longint    during;
    bit [31:0] value;
    int        delays[4];
    delays = '{0, 0, 0, 3};
    foreach (delays[i]) begin
      int n;
      n = u_host.sent_packets;
      write_reg(REG_POLL_GAP, 32'(200 + i));
      while (u_host.sent_packets == n) begin
        @(posedge clk_fe);
        #0.05;
      end
      @(posedge clk_fe);
      repeat (delays[i] + 1) @(posedge clk_core);
      #0.05;
      fe_reset(6, 0.0, during);
      expect_readback_id(3000, "write just before a front-end reset");
      wait_restarts(3000);
      read_reg(REG_POLL_GAP, value);
      if ((value == 32'(200 + i)) != (delays[i] > 0)) begin
        bench_fail($sformatf("a write followed by rst_fe_n %0d clk_core edges after it entered the command FIFO was %s",
                             delays[i] + 1, (value == 32'(200 + i)) ? "applied" : "dropped"));
      end
    end
  endtask

  // ===========================================================================
  // Random traffic
  // ===========================================================================

  task automatic test_random();
    longint next_dst[N_STREAMS];
    int     last[N_STREAMS];
    int     n;
    watchdog_cycles = 80000;
    lat_r         = 20;
    lat_b         = 10;
    jitter_r      = 60;
    jitter_b      = 30;
    ar_stall_pct  = 20;
    aw_stall_pct  = 20;
    w_stall_pct   = 25;
    r_gap_pct     = 15;
    b_gap_pct     = 15;
    ntf_stall_pct = 30;
    flt_stall_pct = 30;
    cmd_gap_pct   = 20;
    rpl_delay     = 30;
    for (int s = 0; s < N_STREAMS; s++) begin
      next_dst[s] = dest_base(s);
      last[s]     = -1;
      set_sem(sem_addr(s, 1), 64'd0);
    end
    n = 0;
    for (int i = 0; i < 400; i++) begin
      int     s;
      int     len;
      int     rows;
      int     sp;
      int     dp;
      int     pick;
      copy_t  c;
      int     k;
      s    = $urandom % N_STREAMS;
      rows = ($urandom % 4 == 0) ? 1 + $urandom % 6 : 1;
      len  = ($urandom % 5 == 0) ? $urandom % 3000 : 1 + $urandom % 400;
      if ($urandom % 20 == 0) begin
        len = 0;
      end
      sp = len + $urandom % 200;
      dp = len + $urandom % 150;
      c = pitched(s, source_base(s) + 64'h10_0000 + $urandom % 64'h8_0000, next_dst[s] + $urandom % 64, len, rows, sp, dp);
      next_dst[s] = ((next_dst[s] + 64 + longint'(rows) * dp + len + 191) >>> 6) << 6;

      // some copies read or write what the stream's previous copy wrote
      pick = $urandom % 8;
      if (last[s] >= 0 && pick == 0) begin
        c.src = copies[last[s]].dst + $urandom % 32;
      end
      else if (last[s] >= 0 && pick == 1) begin
        c.dst = copies[last[s]].dst + $urandom % 96;
      end
      else if (last[s] >= 0 && pick == 2 && c.row_len > 0) begin
        c.dst = copies[last[s]].src + $urandom % 64;
        c.rows = 1;
      end
      if (!is_empty(c) && ranges_meet(c.src, src_span(c), c.dst, dst_span(c))) begin
        c.src = source_base(s) + 64'h40_0000 + $urandom % 64'h8_0000;
      end

      if ($urandom % 2 == 0) begin
        c = released(c, sem_addr(s, 0));
      end
      if ($urandom % 10 == 0) begin
        c = acquired(c, sem_addr(s, 1), ACQ_GE, 64'(n / 8));
      end
      k = add(c);
      last[s] = k;
      if (len > 0 && $urandom % 12 == 0) begin
        fault_line(k, 0, 1 + $urandom % 2);
      end
      u_host.push_copy(k);
      if (i % 16 == 15) begin
        n = n + 16;
        set_sem(sem_addr(s, 1), 64'(n / 8));
      end
    end
    for (int s = 0; s < N_STREAMS; s++) begin
      set_sem(sem_addr(s, 1), 64'd1000);
    end
    wait_done(70000, "random traffic");
  endtask

  // ---------------------------------------------------------------------------
  // Run
  // ---------------------------------------------------------------------------

  string test_name;
  int    seed;

  initial begin
    tb_clear();
    ref_clear();
    test_name = "workload";
    seed = 1;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("max_errors=%d", max_errors));
    void'($urandom(seed));

    // power-on reset, which sends restart records like a core reset
    begin_reset(1);
    repeat (8) @(posedge clk_core);
    #0.3;
    rst_fe_n = 1'b1;
    repeat (3) @(posedge clk_core);
    #0.2;
    rst_core_n = 1'b1;
    wait_restarts(2000);
    repeat (10) @(posedge clk_core);

    case (test_name)
      "workload":   test_workload();
      "release":    test_release();
      "large":      test_large();
      "order":      test_order();
      "pitch":      test_pitch();
      "credit":     test_credit();
      "fault":      test_fault();
      "error":      test_error();
      "fenced":     test_fenced();
      "reset_core": test_reset_core();
      "reset_fe":   test_reset_fe();
      "random":     test_random();
      default:      bench_fail($sformatf("no run is named %s", test_name));
    endcase
    final_checks();
    finish_run();
  end

endmodule
