// =============================================================================
// host_if.sv
// Host interface with command intake, store and notify
// =============================================================================

module host_if
  import copy_seq_pkg::*;
(
  input  logic                  clk_core,
  input  logic                  clk_fe,
  input  logic                  core_rst_n,
  // Clears the link port flops directly and each fe unit's reset register
  /* verilator lint_off SYNCASYNCNET */
  input  logic                  fe_rst_n,
  /* verilator lint_on SYNCASYNCNET */
  input  logic                  core_rst_in_fe_n,
  input  logic                  fe_rst_in_core_n,
  input  logic                  scan_mode,

  // command link and completion notify, clk_fe
  input  logic                  cmd_valid,
  output logic                  cmd_ready,
  input  logic [127:0]          cmd_data,
  output logic                  ntf_valid,
  input  logic                  ntf_ready,
  output logic [63:0]           ntf_data,

  // queues
  output logic [N_STREAMS-1:0]  q_ready,
  input  logic                  q_fetch_valid,
  output logic                  q_fetch_ready,
  input  logic [STREAM_W-1:0]   q_fetch_stream,
  output logic                  q_data_valid,
  output logic [STREAM_W-1:0]   q_data_stream,
  output desc_t                 q_data,
  input  logic                  q_exit_valid,
  input  logic [STREAM_W-1:0]   q_exit_stream,

  // completions
  input  logic                  cpl_valid,
  output logic                  cpl_ready,
  input  logic [STREAM_W-1:0]   cpl_stream,
  input  logic [TAG_W-1:0]      cpl_tag,
  input  logic [2:0]            cpl_status,

  // configuration, status and events
  output logic [N_STREAMS-1:0]  stream_en,
  output logic [15:0]           poll_gap,
  output logic [N_STREAMS-1:0]  stream_stop,
  input  logic [N_STREAMS-1:0]  err_data_set,
  input  logic [N_STREAMS-1:0]  err_sem_set,
  input  logic                  ev_copy_done,
  input  logic                  ev_line_rd,
  input  logic                  ev_line_wr,
  input  logic                  ev_fault,
  input  logic                  ev_replay
);

  // ---------------------------------------------------------------------------
  // Command path
  // ---------------------------------------------------------------------------

  logic         fe_beat_valid;
  logic         fe_beat_ready;
  logic [128:0] fe_beat_data;
  logic         cmd_write_open;
  logic         cmd_write_open_next;
  logic         core_beat_valid;
  logic         core_beat_ready;
  logic [128:0] core_beat_data;
  logic         cmd_read_open;
  logic         restart_sent;

  cmd_rx u_cmd_rx (
    .clk              (clk_fe),
    .rst_n            (fe_rst_n),
    .core_rst_in_fe_n (core_rst_in_fe_n),
    .cmd_valid        (cmd_valid),
    .cmd_ready        (cmd_ready),
    .cmd_data         (cmd_data),
    .beat_valid       (fe_beat_valid),
    .beat_ready       (fe_beat_ready),
    .beat_data        (fe_beat_data),
    .link_open        (cmd_write_open),
    .link_open_next   (cmd_write_open_next),
    .restart_sent     (restart_sent)
  );

  cdc_fifo #(
    .WIDTH (129),
    .DEPTH (8)
  ) u_cmd_fifo (
    .write_clk       (clk_fe),
    .write_rst_n     (fe_rst_n),
    .write_valid     (fe_beat_valid),
    .write_ready     (fe_beat_ready),
    .write_data      (fe_beat_data),
    .write_open      (cmd_write_open),
    .write_open_next (cmd_write_open_next),
    .read_clk        (clk_core),
    .read_rst_n      (core_rst_n),
    .read_valid      (core_beat_valid),
    .read_ready      (core_beat_ready),
    .read_data       (core_beat_data),
    .read_open       (cmd_read_open)
  );

  // ---------------------------------------------------------------------------
  // Decode
  // ---------------------------------------------------------------------------

  logic                link_open;
  logic                restart_pending;
  logic                desc_valid;
  logic                desc_valid_next;
  logic [STREAM_W-1:0] desc_stream;
  desc_t               desc;
  logic                cfg_write_valid;
  logic                cfg_read_valid;
  logic [7:0]          cfg_index;
  logic [31:0]         cfg_data;
  logic                readback_busy;
  logic                bad_packet;

  cmd_decode u_cmd_decode (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .scan_mode       (scan_mode),
    .beat_valid      (core_beat_valid),
    .beat_ready      (core_beat_ready),
    .beat_data       (core_beat_data),
    .link_open       (cmd_read_open),
    .hold            (restart_pending || !link_open),
    .desc_valid      (desc_valid),
    .desc_valid_next (desc_valid_next),
    .desc_stream     (desc_stream),
    .desc            (desc),
    .cfg_write_valid (cfg_write_valid),
    .cfg_read_valid  (cfg_read_valid),
    .cfg_index       (cfg_index),
    .cfg_data        (cfg_data),
    .readback_busy   (readback_busy),
    .bad_packet      (bad_packet)
  );

  // ---------------------------------------------------------------------------
  // Descriptor store
  // ---------------------------------------------------------------------------

  logic                      drop;
  logic                      malformed_stored;
  logic                      stored_valid;
  logic [STREAM_W-1:0]       stored_stream;
  logic [TAG_W-1:0]          stored_tag;
  logic [N_STREAMS-1:0][3:0] occupancy;

  desc_store u_desc_store (
    .clk              (clk_core),
    .rst_n            (core_rst_n),
    .scan_mode        (scan_mode),
    .write_valid      (desc_valid),
    .write_valid_next (desc_valid_next),
    .write_stream     (desc_stream),
    .write_desc       (desc),
    .drop             (drop),
    .malformed_stored (malformed_stored),
    .stored_valid     (stored_valid),
    .stored_stream    (stored_stream),
    .stored_tag       (stored_tag),
    .occupancy        (occupancy),
    .q_ready          (q_ready),
    .q_fetch_valid    (q_fetch_valid),
    .q_fetch_ready    (q_fetch_ready),
    .q_fetch_stream   (q_fetch_stream),
    .q_data_valid     (q_data_valid),
    .q_data_stream    (q_data_stream),
    .q_data           (q_data),
    .q_exit_valid     (q_exit_valid),
    .q_exit_stream    (q_exit_stream)
  );

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  logic        readback_valid;
  logic        readback_ready;
  logic [7:0]  readback_index;
  logic [31:0] readback_data;

  csr u_csr (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .cfg_write_valid (cfg_write_valid),
    .cfg_read_valid  (cfg_read_valid),
    .cfg_index       (cfg_index),
    .cfg_data        (cfg_data),
    .readback_valid  (readback_valid),
    .readback_ready  (readback_ready),
    .readback_index  (readback_index),
    .readback_data   (readback_data),
    .readback_busy   (readback_busy),
    .err_data_set    (err_data_set),
    .err_sem_set     (err_sem_set),
    .drop            (drop),
    .drop_stream     (desc_stream),
    .bad_packet      (bad_packet),
    .bad_desc        (malformed_stored),
    .ev_copy_done    (ev_copy_done),
    .ev_line_rd      (ev_line_rd),
    .ev_line_wr      (ev_line_wr),
    .ev_fault        (ev_fault),
    .ev_replay       (ev_replay),
    .stream_en       (stream_en),
    .poll_gap        (poll_gap),
    .stream_stop     (stream_stop)
  );

  // ---------------------------------------------------------------------------
  // Notify path
  // ---------------------------------------------------------------------------

  logic        core_record_valid;
  logic        core_record_ready;
  logic [63:0] core_record_data;
  logic        ntf_write_open;
  logic        fe_record_valid;
  logic        fe_record_ready;
  logic [63:0] fe_record_data;
  logic        ntf_read_open;

  // The link is up for the core once both FIFOs run and clk_fe is out of reset
  assign link_open = cmd_read_open && ntf_write_open && fe_rst_in_core_n;

  ntf_mux u_ntf_mux (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .link_open       (link_open),
    .store_idle      (!desc_valid && !stored_valid),
    .restart_pending (restart_pending),
    .q_exit_valid    (q_exit_valid),
    .q_exit_stream   (q_exit_stream),
    .occupancy       (occupancy),
    .stored_valid    (stored_valid),
    .stored_stream   (stored_stream),
    .stored_tag      (stored_tag),
    .cpl_valid       (cpl_valid),
    .cpl_ready       (cpl_ready),
    .cpl_stream      (cpl_stream),
    .cpl_tag         (cpl_tag),
    .cpl_status      (cpl_status),
    .readback_valid  (readback_valid),
    .readback_ready  (readback_ready),
    .readback_index  (readback_index),
    .readback_data   (readback_data),
    .record_valid    (core_record_valid),
    .record_ready    (core_record_ready),
    .record_data     (core_record_data)
  );

  cdc_fifo #(
    .WIDTH (64),
    .DEPTH (8)
  ) u_ntf_fifo (
    .write_clk       (clk_core),
    .write_rst_n     (core_rst_n),
    .write_valid     (core_record_valid),
    .write_ready     (core_record_ready),
    .write_data      (core_record_data),
    .write_open      (ntf_write_open),
    /* verilator lint_off PINCONNECTEMPTY */
    .write_open_next (),
    /* verilator lint_on PINCONNECTEMPTY */
    .read_clk        (clk_fe),
    .read_rst_n      (fe_rst_n),
    .read_valid      (fe_record_valid),
    .read_ready      (fe_record_ready),
    .read_data       (fe_record_data),
    .read_open       (ntf_read_open)
  );

  ntf_tx u_ntf_tx (
    .clk              (clk_fe),
    .rst_n            (fe_rst_n),
    .core_rst_in_fe_n (core_rst_in_fe_n),
    .record_valid     (fe_record_valid),
    .record_ready     (fe_record_ready),
    .record_data      (fe_record_data),
    .link_open        (ntf_read_open),
    .ntf_valid        (ntf_valid),
    .ntf_ready        (ntf_ready),
    .ntf_data         (ntf_data),
    .restart_sent     (restart_sent)
  );

endmodule
