// =============================================================================
// copy_seq.sv
// Copy sequencer top level
// =============================================================================

module copy_seq
  import copy_seq_pkg::*;
(
  input  logic                    clk_core,
  input  logic                    clk_fe,
  input  logic                    rst_core_n,
  input  logic                    rst_fe_n,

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

  // Command link and completion notify, clk_fe
  input  logic                    cmd_valid,
  output logic                    cmd_ready,
  input  logic [127:0]            cmd_data,
  output logic                    ntf_valid,
  input  logic                    ntf_ready,
  output logic [63:0]             ntf_data,

  // Scan
  input  logic                    scan_en,
  input  logic                    scan_mode,
  input  logic [SCAN_CHAINS-1:0]  scan_in,
  output logic [SCAN_CHAINS-1:0]  scan_out
);

  // ---------------------------------------------------------------------------
  // Resets
  // ---------------------------------------------------------------------------

  logic core_rst_n;
  logic fe_rst_n;
  logic core_rst_in_fe_n;
  logic fe_rst_in_core_n;

  rst_sync u_rst_core (
    .clk       (clk_core),
    .rst_in_n  (rst_core_n),
    .scan_mode (scan_mode),
    .rst_out_n (core_rst_n)
  );

  rst_sync u_rst_fe (
    .clk       (clk_fe),
    .rst_in_n  (rst_fe_n),
    .scan_mode (scan_mode),
    .rst_out_n (fe_rst_n)
  );

  // The other domain's reset is synchronised on both edges, so that it
  // only ever stops link transfers on a clock edge.
  logic core_rst_in_fe_sync;
  logic fe_rst_in_core_sync;

  sync_cell u_sync_core_to_fe (
    .clk (clk_fe),
    .d   (rst_core_n),
    .q   (core_rst_in_fe_sync)
  );

  sync_cell u_sync_fe_to_core (
    .clk (clk_core),
    .d   (rst_fe_n),
    .q   (fe_rst_in_core_sync)
  );

  assign core_rst_in_fe_n = scan_mode | core_rst_in_fe_sync;
  assign fe_rst_in_core_n = scan_mode | fe_rst_in_core_sync;

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  // queues
  logic [N_STREAMS-1:0]  q_ready;
  logic                  q_fetch_valid;
  logic                  q_fetch_ready;
  logic [STREAM_W-1:0]   q_fetch_stream;
  logic                  q_data_valid;
  logic [STREAM_W-1:0]   q_data_stream;
  desc_t                 q_data;
  logic                  q_exit_valid;
  logic [STREAM_W-1:0]   q_exit_stream;

  // configuration and status
  logic [N_STREAMS-1:0]  stream_en;
  logic [15:0]           poll_gap;
  logic [N_STREAMS-1:0]  stream_stop;
  logic [N_STREAMS-1:0]  err_data_set;
  logic [N_STREAMS-1:0]  err_poll_set;
  logic [N_STREAMS-1:0]  err_rel_set;
  logic                  ev_copy_done;
  logic                  ev_line_rd;
  logic                  ev_line_wr;
  logic                  ev_fault;
  logic                  ev_replay;

  // completions
  logic                  cpl_valid;
  logic                  cpl_ready;
  logic [STREAM_W-1:0]   cpl_stream;
  logic [TAG_W-1:0]      cpl_tag;
  logic [2:0]            cpl_status;

  // records
  logic [N_STREAMS-1:0]  rec_avail;
  logic [REC_W-1:0]      rec_free_idx;
  logic                  rec_alloc_valid;
  logic [STREAM_W-1:0]   rec_alloc_stream;
  desc_t                 rec_alloc_desc;
  logic                  rec_retire_valid;
  logic [STREAM_W-1:0]   rec_retire_stream;

  // slots
  logic [N_SLOTS-1:0]    slot_wr_room;
  logic                  slot_load_valid;
  logic [SLOT_W-1:0]     slot_load_slot;
  logic [REC_W-1:0]      slot_load_rec;
  desc_t                 slot_load_desc;
  logic                  slot_done_valid;
  logic [SLOT_W-1:0]     slot_done_slot;

  // buffer lines
  logic [1:0]            bank_free;
  logic [1:0][6:0]       bank_free_line;
  logic [1:0]            bank_second;
  logic [1:0][6:0]       bank_second_line;
  logic                  line_alloc_valid;
  logic                  line_alloc_bank;
  logic [SLOT_W-1:0]     line_alloc_slot;

  // read requests and poll returns
  logic                  ar_valid;
  logic [ADDR_W-1:0]     ar_addr;
  logic [AXI_ID_W-1:0]   ar_id;
  logic [2:0]            ar_size;
  logic                  ar_credit;
  logic                  poll_valid;
  logic [STREAM_W-1:0]   poll_stream;
  logic [63:0]           poll_data;
  logic                  poll_err;

  // ---------------------------------------------------------------------------
  // Host interface
  // ---------------------------------------------------------------------------

  host_if u_host_if (
    .clk_core          (clk_core),
    .clk_fe            (clk_fe),
    .core_rst_n        (core_rst_n),
    .fe_rst_n          (fe_rst_n),
    .core_rst_in_fe_n  (core_rst_in_fe_n),
    .fe_rst_in_core_n  (fe_rst_in_core_n),
    .scan_mode         (scan_mode),
    .cmd_valid         (cmd_valid),
    .cmd_ready         (cmd_ready),
    .cmd_data          (cmd_data),
    .ntf_valid         (ntf_valid),
    .ntf_ready         (ntf_ready),
    .ntf_data          (ntf_data),
    .q_ready           (q_ready),
    .q_fetch_valid     (q_fetch_valid),
    .q_fetch_ready     (q_fetch_ready),
    .q_fetch_stream    (q_fetch_stream),
    .q_data_valid      (q_data_valid),
    .q_data_stream     (q_data_stream),
    .q_data            (q_data),
    .q_exit_valid      (q_exit_valid),
    .q_exit_stream     (q_exit_stream),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_stream        (cpl_stream),
    .cpl_tag           (cpl_tag),
    .cpl_status        (cpl_status),
    .stream_en         (stream_en),
    .poll_gap          (poll_gap),
    .stream_stop       (stream_stop),
    .err_data_set      (err_data_set),
    .err_sem_set       (err_poll_set | err_rel_set),
    .ev_copy_done      (ev_copy_done),
    .ev_line_rd        (ev_line_rd),
    .ev_line_wr        (ev_line_wr),
    .ev_fault          (ev_fault),
    .ev_replay         (ev_replay)
  );

  // ---------------------------------------------------------------------------
  // Sequencer
  // ---------------------------------------------------------------------------

  sequencer u_sequencer (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .q_ready           (q_ready),
    .q_fetch_valid     (q_fetch_valid),
    .q_fetch_ready     (q_fetch_ready),
    .q_fetch_stream    (q_fetch_stream),
    .q_data_valid      (q_data_valid),
    .q_data_stream     (q_data_stream),
    .q_data            (q_data),
    .q_exit_valid      (q_exit_valid),
    .q_exit_stream     (q_exit_stream),
    .stream_en         (stream_en),
    .poll_gap          (poll_gap),
    .stream_stop       (stream_stop),
    .err_poll_set      (err_poll_set),
    .rec_avail         (rec_avail),
    .rec_free_idx      (rec_free_idx),
    .rec_alloc_valid   (rec_alloc_valid),
    .rec_alloc_stream  (rec_alloc_stream),
    .rec_alloc_desc    (rec_alloc_desc),
    .rec_retire_valid  (rec_retire_valid),
    .rec_retire_stream (rec_retire_stream),
    .slot_wr_room      (slot_wr_room),
    .slot_load_valid   (slot_load_valid),
    .slot_load_slot    (slot_load_slot),
    .slot_load_rec     (slot_load_rec),
    .slot_load_desc    (slot_load_desc),
    .slot_done_valid   (slot_done_valid),
    .slot_done_slot    (slot_done_slot),
    .bank_free         (bank_free),
    .bank_free_line    (bank_free_line),
    .bank_second       (bank_second),
    .bank_second_line  (bank_second_line),
    .line_alloc_valid  (line_alloc_valid),
    .line_alloc_bank   (line_alloc_bank),
    .line_alloc_slot   (line_alloc_slot),
    .ar_valid          (ar_valid),
    .ar_addr           (ar_addr),
    .ar_id             (ar_id),
    .ar_size           (ar_size),
    .ar_credit         (ar_credit),
    .poll_valid        (poll_valid),
    .poll_stream       (poll_stream),
    .poll_data         (poll_data),
    .poll_err          (poll_err)
  );

  // ---------------------------------------------------------------------------
  // Data mover and memory port
  // ---------------------------------------------------------------------------

  mover u_mover (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_mode         (scan_mode),
    .m_axi_arvalid     (m_axi_arvalid),
    .m_axi_arready     (m_axi_arready),
    .m_axi_araddr      (m_axi_araddr),
    .m_axi_arid        (m_axi_arid),
    .m_axi_arlen       (m_axi_arlen),
    .m_axi_arsize      (m_axi_arsize),
    .m_axi_arburst     (m_axi_arburst),
    .m_axi_rvalid      (m_axi_rvalid),
    .m_axi_rready      (m_axi_rready),
    .m_axi_rdata       (m_axi_rdata),
    .m_axi_rid         (m_axi_rid),
    .m_axi_rresp       (m_axi_rresp),
    .m_axi_rlast       (m_axi_rlast),
    .m_axi_awvalid     (m_axi_awvalid),
    .m_axi_awready     (m_axi_awready),
    .m_axi_awaddr      (m_axi_awaddr),
    .m_axi_awid        (m_axi_awid),
    .m_axi_awlen       (m_axi_awlen),
    .m_axi_awsize      (m_axi_awsize),
    .m_axi_awburst     (m_axi_awburst),
    .m_axi_wvalid      (m_axi_wvalid),
    .m_axi_wready      (m_axi_wready),
    .m_axi_wdata       (m_axi_wdata),
    .m_axi_wstrb       (m_axi_wstrb),
    .m_axi_wlast       (m_axi_wlast),
    .m_axi_bvalid      (m_axi_bvalid),
    .m_axi_bready      (m_axi_bready),
    .m_axi_bid         (m_axi_bid),
    .m_axi_bresp       (m_axi_bresp),
    .mmu_flt_valid     (mmu_flt_valid),
    .mmu_flt_ready     (mmu_flt_ready),
    .mmu_flt_data      (mmu_flt_data),
    .mmu_rpl_valid     (mmu_rpl_valid),
    .mmu_rpl_ready     (mmu_rpl_ready),
    .mmu_rpl_data      (mmu_rpl_data),
    .ar_valid          (ar_valid),
    .ar_addr           (ar_addr),
    .ar_id             (ar_id),
    .ar_size           (ar_size),
    .ar_credit         (ar_credit),
    .poll_valid        (poll_valid),
    .poll_stream       (poll_stream),
    .poll_data         (poll_data),
    .poll_err          (poll_err),
    .rec_avail         (rec_avail),
    .rec_free_idx      (rec_free_idx),
    .rec_alloc_valid   (rec_alloc_valid),
    .rec_alloc_stream  (rec_alloc_stream),
    .rec_alloc_desc    (rec_alloc_desc),
    .rec_retire_valid  (rec_retire_valid),
    .rec_retire_stream (rec_retire_stream),
    .slot_wr_room      (slot_wr_room),
    .slot_load_valid   (slot_load_valid),
    .slot_load_slot    (slot_load_slot),
    .slot_load_rec     (slot_load_rec),
    .slot_load_desc    (slot_load_desc),
    .slot_done_valid   (slot_done_valid),
    .slot_done_slot    (slot_done_slot),
    .bank_free         (bank_free),
    .bank_free_line    (bank_free_line),
    .bank_second       (bank_second),
    .bank_second_line  (bank_second_line),
    .line_alloc_valid  (line_alloc_valid),
    .line_alloc_bank   (line_alloc_bank),
    .line_alloc_slot   (line_alloc_slot),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_stream        (cpl_stream),
    .cpl_tag           (cpl_tag),
    .cpl_status        (cpl_status),
    .stream_stop       (stream_stop),
    .err_data_set      (err_data_set),
    .err_rel_set       (err_rel_set),
    .ev_copy_done      (ev_copy_done),
    .ev_line_rd        (ev_line_rd),
    .ev_line_wr        (ev_line_wr),
    .ev_fault          (ev_fault),
    .ev_replay         (ev_replay)
  );

  // ---------------------------------------------------------------------------
  // Scan
  // ---------------------------------------------------------------------------

  // Chains are stitched in the layout; until then the outputs are held low.
  assign scan_out = '0;

endmodule
