// =============================================================================
// mover.sv
// Data mover and memory port
// =============================================================================

module mover
  import copy_seq_pkg::*;
  import mov_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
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

  // read requests and poll returns
  input  logic                    ar_valid,
  input  logic [ADDR_W-1:0]       ar_addr,
  input  logic [AXI_ID_W-1:0]     ar_id,
  input  logic [2:0]              ar_size,
  output logic                    ar_credit,
  output logic                    poll_valid,
  output logic [STREAM_W-1:0]     poll_stream,
  output logic [63:0]             poll_data,
  output logic                    poll_err,

  // records
  output logic [N_STREAMS-1:0]    rec_avail,
  output logic [REC_W-1:0]        rec_free_idx,
  input  logic                    rec_alloc_valid,
  input  logic [STREAM_W-1:0]     rec_alloc_stream,
  input  desc_t                   rec_alloc_desc,
  output logic                    rec_retire_valid,
  output logic [STREAM_W-1:0]     rec_retire_stream,

  // slots
  output logic [N_SLOTS-1:0]      slot_wr_room,
  input  logic                    slot_load_valid,
  input  logic [SLOT_W-1:0]       slot_load_slot,
  input  logic [REC_W-1:0]        slot_load_rec,
  input  desc_t                   slot_load_desc,
  output logic                    slot_done_valid,
  output logic [SLOT_W-1:0]       slot_done_slot,

  // buffer lines
  output logic [1:0]              bank_free,
  output logic [1:0][6:0]         bank_free_line,
  output logic [1:0]              bank_second,
  output logic [1:0][6:0]         bank_second_line,
  input  logic                    line_alloc_valid,
  input  logic                    line_alloc_bank,
  input  logic [SLOT_W-1:0]       line_alloc_slot,

  // completions
  output logic                    cpl_valid,
  input  logic                    cpl_ready,
  output logic [STREAM_W-1:0]     cpl_stream,
  output logic [TAG_W-1:0]        cpl_tag,
  output logic [2:0]              cpl_status,

  // status and events
  input  logic [N_STREAMS-1:0]    stream_stop,
  output logic [N_STREAMS-1:0]    err_data_set,
  output logic [N_STREAMS-1:0]    err_rel_set,
  output logic                    ev_copy_done,
  output logic                    ev_line_rd,
  output logic                    ev_line_wr,
  output logic                    ev_fault,
  output logic                    ev_replay
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  // Port valid and ready flops take rst_n directly; all else resets
  // synchronously from this copy.
  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Interconnect
  // ---------------------------------------------------------------------------

  // data returns
  logic                   return_valid;
  logic [LINE_W-1:0]      return_line;
  logic [511:0]           return_data_n;
  logic                   return_error;

  // line completions, registered once after the port register
  logic                   done_valid;
  logic [LINE_W-1:0]      done_line;
  logic                   done_error;

  // writes to the port
  logic                   write_valid;
  logic                   write_ready;
  logic                   write_ready_next;
  logic [ADDR_W-1:0]      write_address;
  logic [AXI_ID_W-1:0]    write_id;
  logic [2:0]             write_size;
  logic [511:0]           write_data_n;
  logic [63:0]            write_strobe;

  // write responses
  logic                   response_valid;
  logic                   response_ready;
  logic                   response_take;
  logic [AXI_ID_W-1:0]    response_id;
  logic [AXI_ID_W-1:0]    response_id_next;
  logic [1:0]             response_code;

  // error answers at the port
  logic                   port_data_error;
  logic                   port_release_error;
  logic [AXI_ID_W-1:0]    port_error_id;
  logic                   data_error_valid;
  logic [STREAM_W-1:0]    data_error_stream;

  // fault records and replay commands
  logic                   record_valid;
  logic                   record_ready;
  logic [63:0]            record_data;
  logic                   command_valid;
  logic [63:0]            command_data;

  // line lists and reads
  logic [N_SLOTS-1:0]     list_ready;
  logic [N_SLOTS-1:0]     list_more;
  logic [N_SLOTS-1:0]     fetch_grant;
  logic [N_SLOTS-1:0]     fetch_flight;
  logic                   fetch_valid;
  logic [SLOT_W-1:0]      fetch_slot;
  logic [LINE_W-1:0]      fetch_line;
  logic                   fetch_done;
  logic                   fetch_error;
  logic [1:0]             read_enable;
  logic [1:0][6:0]        read_address;
  logic [1:0]             read_capture;
  logic [1:0][511:0]      read_data;

  // line use counts
  logic                   use_valid;
  logic [LINE_W-1:0]      use_line_a;
  logic [LINE_W-1:0]      use_line_b;
  logic                   use_two;
  logic                   use_pass_a;
  logic                   use_pass_b;
  logic                   ack_valid;
  logic                   ack_decode_error;
  logic                   ack_okay;
  logic [LINE_W-1:0]      ack_line_a;
  logic [LINE_W-1:0]      ack_line_b;
  logic                   ack_two;
  logic [REC_W-1:0]       ack_rec;

  // write table
  logic                   entry_available;
  logic [WTAB_W-1:0]      entry_index;
  logic                   entry_take;
  logic                   entry_write;
  logic [WTAB_W-1:0]      entry_write_index;
  write_entry_t           entry_write_data;
  logic                   read_request;
  logic                   read_request_next;
  logic [WTAB_W-1:0]      read_index_next;
  write_entry_t           read_entry;
  write_entry_t           replay_entry;
  write_shape_t           replay_shape;
  logic                   shape_request;
  logic [REC_W-1:0]       shape_rec;
  logic                   shape_grant;
  copy_shape_t            record_shape;
  logic                   copy_request;
  logic [REC_W-1:0]       copy_rec;
  logic                   copy_grant;
  logic [N_WTAB-1:0][STREAM_W-1:0] entry_stream_n;
  logic                   fault_valid;
  logic [WTAB_W-1:0]      fault_index;
  logic                   fault_room;

  // replays
  logic                   replay_pending;
  logic [WTAB_W-1:0]      replay_index;
  logic                   replay_take;

  // records
  logic                   issue_valid;
  logic [REC_W-1:0]       issue_rec;
  logic                   issue_copy_last;
  logic                   issue_error;
  logic [STREAM_W-1:0]    issue_stream;

  // releases
  logic                   release_valid;
  logic [SEM_ADDR_W-1:0]  release_address;
  logic [63:0]            release_payload;
  logic [STREAM_W-1:0]    release_stream;
  logic                   release_take;

  // ---------------------------------------------------------------------------
  // Memory and MMU ports
  // ---------------------------------------------------------------------------

  axi_if u_axi_if (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (reset_n),
    .scan_mode      (scan_mode),
    .m_axi_arvalid  (m_axi_arvalid),
    .m_axi_arready  (m_axi_arready),
    .m_axi_araddr   (m_axi_araddr),
    .m_axi_arid     (m_axi_arid),
    .m_axi_arlen    (m_axi_arlen),
    .m_axi_arsize   (m_axi_arsize),
    .m_axi_arburst  (m_axi_arburst),
    .m_axi_rvalid   (m_axi_rvalid),
    .m_axi_rready   (m_axi_rready),
    .m_axi_rdata    (m_axi_rdata),
    .m_axi_rid      (m_axi_rid),
    .m_axi_rresp    (m_axi_rresp),
    .m_axi_rlast    (m_axi_rlast),
    .m_axi_awvalid  (m_axi_awvalid),
    .m_axi_awready  (m_axi_awready),
    .m_axi_awaddr   (m_axi_awaddr),
    .m_axi_awid     (m_axi_awid),
    .m_axi_awlen    (m_axi_awlen),
    .m_axi_awsize   (m_axi_awsize),
    .m_axi_awburst  (m_axi_awburst),
    .m_axi_wvalid   (m_axi_wvalid),
    .m_axi_wready   (m_axi_wready),
    .m_axi_wdata    (m_axi_wdata),
    .m_axi_wstrb    (m_axi_wstrb),
    .m_axi_wlast    (m_axi_wlast),
    .m_axi_bvalid   (m_axi_bvalid),
    .m_axi_bready   (m_axi_bready),
    .m_axi_bid      (m_axi_bid),
    .m_axi_bresp    (m_axi_bresp),
    .mmu_flt_valid  (mmu_flt_valid),
    .mmu_flt_ready  (mmu_flt_ready),
    .mmu_flt_data   (mmu_flt_data),
    .mmu_rpl_valid  (mmu_rpl_valid),
    .mmu_rpl_ready  (mmu_rpl_ready),
    .mmu_rpl_data   (mmu_rpl_data),
    .ar_valid       (ar_valid),
    .ar_addr        (ar_addr),
    .ar_id          (ar_id),
    .ar_size        (ar_size),
    .ar_credit      (ar_credit),
    .poll_valid     (poll_valid),
    .poll_stream    (poll_stream),
    .poll_data      (poll_data),
    .poll_err       (poll_err),
    .return_valid   (return_valid),
    .return_line    (return_line),
    .return_data_n  (return_data_n),
    .return_error   (return_error),
    .ev_line_rd     (ev_line_rd),
    .write_valid    (write_valid),
    .write_ready    (write_ready),
    .write_ready_next (write_ready_next),
    .write_address  (write_address),
    .write_id       (write_id),
    .write_size     (write_size),
    .write_data_n   (write_data_n),
    .write_strobe   (write_strobe),
    .response_valid (response_valid),
    .response_ready (response_ready),
    .response_id    (response_id),
    .response_id_next (response_id_next),
    .response_code  (response_code),
    .data_error_valid (port_data_error),
    .release_error_valid (port_release_error),
    .error_id       (port_error_id),
    .fault_valid    (record_valid),
    .fault_ready    (record_ready),
    .fault_data     (record_data),
    .replay_valid   (command_valid),
    .replay_data    (command_data)
  );

  // ---------------------------------------------------------------------------
  // Read-return buffer
  // ---------------------------------------------------------------------------

  // A return is written into the buffer from the port register. Its
  // completion reaches the line table and the slots a cycle later, from a
  // register placed beside them, because the port lies at the far edge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      done_valid <= 1'b0;
    end else begin
      done_valid <= return_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (return_valid) begin
      done_line  <= return_line;
      done_error <= return_error;
    end
  end

  rrb u_rrb (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_mode        (scan_mode),
    .line_alloc_valid (line_alloc_valid),
    .line_alloc_bank  (line_alloc_bank),
    .line_alloc_slot  (line_alloc_slot),
    .bank_free        (bank_free),
    .bank_free_line   (bank_free_line),
    .bank_second      (bank_second),
    .bank_second_line (bank_second_line),
    .return_valid     (return_valid),
    .return_line      (return_line),
    .return_data_n    (return_data_n),
    .done_valid       (done_valid),
    .done_line        (done_line),
    .done_error       (done_error),
    .list_ready       (list_ready),
    .list_more        (list_more),
    .fetch_grant      (fetch_grant),
    .fetch_flight     (fetch_flight),
    .fetch_valid      (fetch_valid),
    .fetch_slot       (fetch_slot),
    .fetch_line       (fetch_line),
    .fetch_done       (fetch_done),
    .fetch_error      (fetch_error),
    .read_enable      (read_enable),
    .read_address     (read_address),
    .read_capture     (read_capture),
    .read_data        (read_data),
    .use_valid        (use_valid),
    .use_line_a       (use_line_a),
    .use_line_b       (use_line_b),
    .use_two          (use_two),
    .use_pass_a       (use_pass_a),
    .use_pass_b       (use_pass_b),
    .ack_valid        (ack_valid),
    .ack_line_a       (ack_line_a),
    .ack_line_b       (ack_line_b),
    .ack_two          (ack_two)
  );

  // ---------------------------------------------------------------------------
  // Write side and aligner
  // ---------------------------------------------------------------------------

  wr_align u_wr_align (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_mode         (scan_mode),
    .slot_wr_room      (slot_wr_room),
    .slot_load_valid   (slot_load_valid),
    .slot_load_slot    (slot_load_slot),
    .slot_load_rec     (slot_load_rec),
    .slot_load_desc    (slot_load_desc),
    .slot_done_valid   (slot_done_valid),
    .slot_done_slot    (slot_done_slot),
    .copy_request      (copy_request),
    .copy_rec          (copy_rec),
    .copy_grant        (copy_grant),
    .record_shape      (record_shape),
    .list_ready        (list_ready),
    .list_more         (list_more),
    .fetch_grant       (fetch_grant),
    .fetch_flight      (fetch_flight),
    .fetch_valid       (fetch_valid),
    .fetch_slot        (fetch_slot),
    .fetch_line        (fetch_line),
    .fetch_done        (fetch_done),
    .fetch_error       (fetch_error),
    .return_valid      (done_valid),
    .return_line       (done_line),
    .return_error      (done_error),
    .read_enable       (read_enable),
    .read_address      (read_address),
    .read_capture      (read_capture),
    .read_data         (read_data),
    .use_valid         (use_valid),
    .use_line_a        (use_line_a),
    .use_line_b        (use_line_b),
    .use_two           (use_two),
    .use_pass_a        (use_pass_a),
    .use_pass_b        (use_pass_b),
    .entry_available   (entry_available),
    .entry_index       (entry_index),
    .entry_take        (entry_take),
    .entry_write       (entry_write),
    .entry_write_index (entry_write_index),
    .entry_write_data  (entry_write_data),
    .replay_pending    (replay_pending),
    .replay_index      (replay_index),
    .replay_entry      (replay_entry),
    .replay_shape      (replay_shape),
    .replay_take       (replay_take),
    .issue_valid       (issue_valid),
    .issue_rec         (issue_rec),
    .issue_copy_last   (issue_copy_last),
    .issue_error       (issue_error),
    .issue_stream      (issue_stream),
    .release_valid     (release_valid),
    .release_address   (release_address),
    .release_payload   (release_payload),
    .release_stream    (release_stream),
    .release_take      (release_take),
    .write_valid       (write_valid),
    .write_ready       (write_ready),
    .write_ready_next  (write_ready_next),
    .write_address     (write_address),
    .write_id          (write_id),
    .write_size        (write_size),
    .write_data_n      (write_data_n),
    .write_strobe      (write_strobe),
    .ev_replay         (ev_replay)
  );

  // ---------------------------------------------------------------------------
  // Write table
  // ---------------------------------------------------------------------------

  wtable u_wtable (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_mode         (scan_mode),
    .entry_available   (entry_available),
    .entry_index       (entry_index),
    .entry_take        (entry_take),
    .entry_write       (entry_write),
    .entry_write_index (entry_write_index),
    .entry_write_data  (entry_write_data),
    .response_valid    (response_valid),
    .response_ready    (response_ready),
    .response_id       (response_id),
    .response_id_next  (response_id_next[WTAB_W-1:0]),
    .response_code     (response_code),
    .ack_valid         (ack_valid),
    .ack_decode_error  (ack_decode_error),
    .ack_okay          (ack_okay),
    .ack_line_a        (ack_line_a),
    .ack_line_b        (ack_line_b),
    .ack_two           (ack_two),
    .ack_rec           (ack_rec),
    .fault_valid       (fault_valid),
    .fault_index       (fault_index),
    .fault_room        (fault_room),
    .port_error_valid  (port_data_error),
    .port_error_index  (port_error_id[WTAB_W-1:0]),
    .data_error_valid  (data_error_valid),
    .data_error_stream (data_error_stream),
    .read_request      (read_request),
    .read_request_next (read_request_next),
    .read_index_next   (read_index_next),
    .read_entry        (read_entry),
    .entry_stream_n    (entry_stream_n)
  );

  assign response_take = response_valid & response_ready;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ev_line_wr <= 1'b0;
    end else begin
      ev_line_wr <= ack_okay;
    end
  end

  // ---------------------------------------------------------------------------
  // Faults and replays
  // ---------------------------------------------------------------------------

  fault_rpl u_fault_rpl (
    .clk            (clk),
    .rst_n          (rst_n),
    .reset_n        (reset_n),
    .fault_valid    (fault_valid),
    .fault_index    (fault_index),
    .fault_room     (fault_room),
    .entry_stream_n (entry_stream_n),
    .read_request   (read_request),
    .read_request_next (read_request_next),
    .read_index_next (read_index_next),
    .read_entry     (read_entry),
    .replay_entry   (replay_entry),
    .replay_shape   (replay_shape),
    .shape_request  (shape_request),
    .shape_rec      (shape_rec),
    .shape_grant    (shape_grant),
    .record_shape   (record_shape),
    .record_valid   (record_valid),
    .record_ready   (record_ready),
    .record_data    (record_data),
    .command_valid  (command_valid),
    .command_data   (command_data),
    .replay_pending (replay_pending),
    .replay_index   (replay_index),
    .replay_take    (replay_take),
    .ev_fault       (ev_fault)
  );

  // ---------------------------------------------------------------------------
  // Pending releases and completions
  // ---------------------------------------------------------------------------

  rel_list u_rel_list (
    .clk               (clk),
    .reset_n           (reset_n),
    .scan_mode         (scan_mode),
    .rec_avail         (rec_avail),
    .rec_free_idx      (rec_free_idx),
    .rec_alloc_valid   (rec_alloc_valid),
    .rec_alloc_stream  (rec_alloc_stream),
    .rec_alloc_desc    (rec_alloc_desc),
    .rec_retire_valid  (rec_retire_valid),
    .rec_retire_stream (rec_retire_stream),
    .issue_valid       (issue_valid),
    .issue_rec         (issue_rec),
    .issue_copy_last   (issue_copy_last),
    .issue_error       (issue_error),
    .issue_stream      (issue_stream),
    .ack_valid         (ack_valid),
    .ack_rec           (ack_rec),
    .ack_decode_error  (ack_decode_error),
    .data_error_valid  (data_error_valid),
    .data_error_stream (data_error_stream),
    .release_error_valid (port_release_error),
    .release_error_stream (port_error_id[STREAM_W-1:0]),
    .copy_request      (copy_request),
    .copy_rec          (copy_rec),
    .copy_grant        (copy_grant),
    .shape_request     (shape_request),
    .shape_rec         (shape_rec),
    .shape_grant       (shape_grant),
    .record_shape      (record_shape),
    .response_valid    (response_take),
    .response_id       (response_id),
    .response_code     (response_code),
    .release_valid     (release_valid),
    .release_address   (release_address),
    .release_payload   (release_payload),
    .release_stream    (release_stream),
    .release_take      (release_take),
    .cpl_valid         (cpl_valid),
    .cpl_ready         (cpl_ready),
    .cpl_stream        (cpl_stream),
    .cpl_tag           (cpl_tag),
    .cpl_status        (cpl_status),
    .stream_stop       (stream_stop),
    .err_data_set      (err_data_set),
    .err_rel_set       (err_rel_set),
    .ev_copy_done      (ev_copy_done)
  );

endmodule
