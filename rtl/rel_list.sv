// =============================================================================
// rel_list.sv
// Pending-release records, release writes and completions
// =============================================================================

module rel_list
  import copy_seq_pkg::*;
  import mov_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_mode,

  // record allocation at queue exit
  output logic [N_STREAMS-1:0]   rec_avail,
  output logic [REC_W-1:0]       rec_free_idx,
  input  logic                   rec_alloc_valid,
  input  logic [STREAM_W-1:0]    rec_alloc_stream,
  input  desc_t                  rec_alloc_desc,
  output logic                   rec_retire_valid,
  output logic [STREAM_W-1:0]    rec_retire_stream,

  // data writes issued by the aligner
  input  logic                   issue_valid,
  input  logic [REC_W-1:0]       issue_rec,
  input  logic                   issue_copy_last,
  input  logic                   issue_error,
  input  logic [STREAM_W-1:0]    issue_stream,

  // data write answers, OKAY or DECERR
  input  logic                   ack_valid,
  input  logic [REC_W-1:0]       ack_rec,
  input  logic                   ack_decode_error,

  // data write and release errors at the port
  input  logic                   data_error_valid,
  input  logic [STREAM_W-1:0]    data_error_stream,
  input  logic                   release_error_valid,
  input  logic [STREAM_W-1:0]    release_error_stream,

  // record reads for a slot's copy and for rebuilding a faulted write
  input  logic                   copy_request,
  input  logic [REC_W-1:0]       copy_rec,
  output logic                   copy_grant,
  input  logic                   shape_request,
  input  logic [REC_W-1:0]       shape_rec,
  output logic                   shape_grant,
  output copy_shape_t            record_shape,

  // release answers
  input  logic                   response_valid,
  input  logic [AXI_ID_W-1:0]    response_id,
  input  logic [1:0]             response_code,

  // release writes
  output logic                   release_valid,
  output logic [SEM_ADDR_W-1:0]  release_address,
  output logic [63:0]            release_payload,
  output logic [STREAM_W-1:0]    release_stream,
  input  logic                   release_take,

  // completions
  output logic                   cpl_valid,
  input  logic                   cpl_ready,
  output logic [STREAM_W-1:0]    cpl_stream,
  output logic [TAG_W-1:0]       cpl_tag,
  output logic [2:0]             cpl_status,

  input  logic [N_STREAMS-1:0]   stream_stop,
  output logic [N_STREAMS-1:0]   err_data_set,
  output logic [N_STREAMS-1:0]   err_rel_set,
  output logic                   ev_copy_done
);

  localparam int COUNT_W = WTAB_W + 1;

  // record memory row
  localparam int PAYLOAD_LSB = 0;
  localparam int ADDRESS_LSB = 64;
  localparam int RELEASE_BIT = ADDRESS_LSB + SEM_ADDR_W;
  localparam int TAG_LSB     = RELEASE_BIT + 1;
  localparam int SHAPE_LSB   = TAG_LSB + TAG_W;
  localparam int SHAPE_W     = $bits(copy_shape_t);
  localparam int BAD_BIT     = SHAPE_LSB + SHAPE_W;

  // ---------------------------------------------------------------------------
  // Actions of this cycle
  // ---------------------------------------------------------------------------

  logic                 act_found;
  logic [STREAM_W-1:0]  act_stream;
  logic [N_STREAMS-1:0] act_grant;
  logic                 act_release;
  logic                 act_complete;
  logic                 pop_valid;
  logic [N_STREAMS-1:0] pop_grant;
  logic [STREAM_W-1:0]  pop_stream;
  logic [REC_W-1:0]     pop_rec;

  logic [N_STREAMS-1:0]                 head_valid;
  logic [N_STREAMS-1:0][REC_W-1:0]      head;
  logic [N_STREAMS-1:0][REC_W-1:0]      tail;
  logic [N_STREAMS-1:0]                 head_loaded;
  logic [N_STREAMS-1:0]                 head_fetching;
  logic [N_STREAMS-1:0][TAG_W-1:0]      head_tag;
  logic [N_STREAMS-1:0]                 head_release;
  logic [N_STREAMS-1:0]                 head_malformed;
  logic [N_STREAMS-1:0][SEM_ADDR_W-1:0] head_address;
  logic [N_STREAMS-1:0][63:0]           head_payload;
  logic [REC_W-1:0]                     pop_next;

  // A completed head leaves its list in the next cycle, so the list update
  // does not wait for the arbitration.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pop_valid <= 1'b0;
    end else begin
      pop_valid <= act_complete;
    end
  end

  always_ff @(posedge clk) begin
    pop_grant  <= act_grant;
    pop_stream <= act_stream;
  end

  assign pop_rec = head[pop_stream];

  // ---------------------------------------------------------------------------
  // Allocation register
  // ---------------------------------------------------------------------------

  // The record offer, the free bits and the memory take the allocation at
  // once; the lists and the record state take it from this register.
  logic                  alloc_valid;
  logic [STREAM_W-1:0]   alloc_stream;
  logic [REC_W-1:0]      alloc_rec;
  logic                  alloc_empty_copy;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      alloc_valid <= 1'b0;
    end else begin
      alloc_valid <= rec_alloc_valid;
    end
  end

  logic alloc_clock;

  clk_gate u_alloc_gate (
    .clk     (clk),
    .en      (rec_alloc_valid),
    .test_en (scan_mode),
    .gclk    (alloc_clock)
  );

  always_ff @(posedge alloc_clock) begin
    alloc_stream     <= rec_alloc_stream;
    alloc_rec        <= rec_free_idx;
    alloc_empty_copy <= rec_alloc_desc.empty;
  end

  // ---------------------------------------------------------------------------
  // Records
  // ---------------------------------------------------------------------------

  logic [N_RECORDS-1:0]                record_free;
  logic [N_RECORDS-1:0]                current_offer;
  logic [N_RECORDS-1:0][COUNT_W-1:0]   record_count;
  logic [N_RECORDS-1:0]                record_zero;
  logic [N_RECORDS-1:0]                record_issued;
  logic [N_RECORDS-1:0]                record_error;
  logic [N_RECORDS-1:0][REC_W-1:0]     record_next;

  assign pop_next     = record_next[pop_rec];

  // record selects, decoded once
  logic [N_RECORDS-1:0] issue_onehot;
  logic [N_RECORDS-1:0] ack_onehot;
  logic [N_RECORDS-1:0] alloc_onehot;
  logic [N_RECORDS-1:0] pop_onehot;

  assign issue_onehot = {N_RECORDS{issue_valid}} & (N_RECORDS'(1) << issue_rec);
  assign ack_onehot   = {N_RECORDS{ack_valid}} & (N_RECORDS'(1) << ack_rec);
  assign alloc_onehot = {N_RECORDS{alloc_valid}} & (N_RECORDS'(1) << alloc_rec);
  assign pop_onehot   = {N_RECORDS{pop_valid}} & (N_RECORDS'(1) << pop_rec);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      record_free <= '1;
    end else begin
      record_free <= (record_free & ~({N_RECORDS{rec_alloc_valid}} & current_offer)) | pop_onehot;
    end
  end

  // The count holds the data writes not yet answered, replays included. It
  // is updated through two shared ports, one for issues and one for
  // answers; when both name one record in a cycle, its count is unchanged.
  logic [COUNT_W-1:0] issue_count_next;
  logic [COUNT_W-1:0] ack_count;
  logic [COUNT_W-1:0] ack_count_next;

  assign issue_count_next = record_count[issue_rec] + 1'b1;
  assign ack_count        = record_count[ack_rec];
  assign ack_count_next   = ack_count - 1'b1;

  for (genvar index = 0; index < N_RECORDS; index++) begin : g_count
    logic increment;
    logic decrement;
    logic count_clock;

    assign increment = issue_onehot[index];
    assign decrement = ack_onehot[index];

    clk_gate u_count_gate (
      .clk     (clk),
      .en      (alloc_onehot[index] | (increment ^ decrement)),
      .test_en (scan_mode),
      .gclk    (count_clock)
    );

    logic [COUNT_W-1:0] count;
    logic               zero;

    always_ff @(posedge count_clock) begin
      if (alloc_onehot[index]) begin
        count <= '0;
        zero  <= 1'b1;
      end else if (increment) begin
        count <= issue_count_next;
        zero  <= 1'b0;
      end else begin
        count <= ack_count_next;
        zero  <= ack_count == COUNT_W'(1);
      end
    end

    assign record_count[index] = count;
    assign record_zero[index]  = zero;
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < N_RECORDS; index++) begin
      logic increment;
      logic decrement;
      increment = issue_onehot[index];
      decrement = ack_onehot[index];
      if (alloc_onehot[index]) begin
        record_issued[index] <= alloc_empty_copy;
        record_error[index]  <= 1'b0;
      end else begin
        if (issue_onehot[index] & issue_copy_last) begin
          record_issued[index] <= 1'b1;
        end
        if ((increment & issue_error) | (decrement & ack_decode_error)) begin
          record_error[index] <= 1'b1;
        end
      end
    end
  end

  // A DECERR sets the stream's bit from the port, because its answer can
  // wait in the skid buffer. The record's flag is set when it is taken.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      err_data_set <= '0;
    end else begin
      err_data_set <= ({N_STREAMS{issue_valid & issue_error}} & (N_STREAMS'(1) << issue_stream))
                    | ({N_STREAMS{data_error_valid}} & (N_STREAMS'(1) << data_error_stream));
    end
  end

  // ---------------------------------------------------------------------------
  // Stream lists
  // ---------------------------------------------------------------------------

  // A list refilled in the cycle its last record retires takes the new
  // record as its head.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_valid <= '0;
    end else begin
      for (int stream = 0; stream < N_STREAMS; stream++) begin
        logic popped;
        logic allocated;
        popped    = pop_valid & pop_grant[stream];
        allocated = alloc_valid & (alloc_stream == STREAM_W'(stream));
        head_valid[stream] <= allocated | (head_valid[stream] & ~(popped & (head[stream] == tail[stream])));
      end
    end
  end

  // Each link field is clock-gated by its own write.
  logic [N_RECORDS-1:0] link_write;

  assign link_write = {N_RECORDS{alloc_valid & head_valid[alloc_stream]}} & (N_RECORDS'(1) << tail[alloc_stream]);

  for (genvar index = 0; index < N_RECORDS; index++) begin : g_link
    logic link_clock;

    clk_gate u_link_gate (
      .clk     (clk),
      .en      (link_write[index]),
      .test_en (scan_mode),
      .gclk    (link_clock)
    );

    logic [REC_W-1:0] stored;

    always_ff @(posedge link_clock) begin
      stored <= alloc_rec;
    end

    assign record_next[index] = stored;
  end

  // memory fetch of a new head
  logic                 fetch_found;
  logic [STREAM_W-1:0]  fetch_stream;
  logic                 fetch_issue;
  logic                 fetch_stage;
  logic [STREAM_W-1:0]  fetch_stage_stream;
  logic [255:0]         memory_read_data;

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      logic popped;
      logic allocated;
      popped    = pop_valid & pop_grant[stream];
      allocated = alloc_valid & (alloc_stream == STREAM_W'(stream));
      if (allocated & (~head_valid[stream] | (popped & (head[stream] == tail[stream])))) begin
        head[stream] <= alloc_rec;
      end else if (popped) begin
        head[stream] <= pop_next;
      end
      if (allocated) begin
        tail[stream] <= alloc_rec;
      end
    end
  end

  // Every new head is read from the memory, in a cycle after its record
  // was written there.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      head_loaded   <= '0;
      head_fetching <= '0;
    end else begin
      for (int stream = 0; stream < N_STREAMS; stream++) begin
        logic popped;
        logic captured;
        popped   = pop_valid & pop_grant[stream];
        captured = fetch_stage & (fetch_stage_stream == STREAM_W'(stream));
        if (popped) begin
          head_loaded[stream] <= 1'b0;
        end else if (captured) begin
          head_loaded[stream] <= 1'b1;
        end
        if (fetch_issue & (fetch_stream == STREAM_W'(stream))) begin
          head_fetching[stream] <= 1'b1;
        end else if (captured) begin
          head_fetching[stream] <= 1'b0;
        end
      end
    end
  end

  // The head record sits in registers, so a retire needs no memory access.
  // The macro output goes straight into them.
  for (genvar stream = 0; stream < N_STREAMS; stream++) begin : g_head
    logic head_clock;

    clk_gate u_head_gate (
      .clk     (clk),
      .en      (fetch_stage & (fetch_stage_stream == STREAM_W'(stream))),
      .test_en (scan_mode),
      .gclk    (head_clock)
    );

    logic [TAG_W-1:0]      tag;
    logic                  release_flag;
    logic                  malformed;
    logic [SEM_ADDR_W-1:0] address;
    logic [63:0]           payload;

    always_ff @(posedge head_clock) begin
      tag          <= memory_read_data[TAG_LSB +: TAG_W];
      release_flag <= memory_read_data[RELEASE_BIT];
      malformed    <= memory_read_data[BAD_BIT];
      address      <= memory_read_data[ADDRESS_LSB +: SEM_ADDR_W];
      payload      <= memory_read_data[PAYLOAD_LSB +: 64];
    end

    assign head_tag[stream]       = tag;
    assign head_release[stream]   = release_flag;
    assign head_malformed[stream] = malformed;
    assign head_address[stream] = address;
    assign head_payload[stream] = payload;
  end

  // ---------------------------------------------------------------------------
  // Record memory
  // ---------------------------------------------------------------------------

  // An allocation writes the memory in its own cycle and has the port. A
  // head fetch takes a free cycle, then a slot's copy read, then a record
  // read for a replay. A new head or copy is read at least a cycle after
  // its record is written.
  logic                 memory_enable;
  logic                 memory_write;
  logic [REC_W-1:0]     memory_address;
  logic [255:0]         memory_write_data;

  mov_first #(.N(N_STREAMS), .W(STREAM_W)) u_fetch_first (
    .request (head_valid & ~head_loaded & ~head_fetching),
    .found   (fetch_found),
    .index   (fetch_stream)
  );

  assign fetch_issue    = fetch_found & ~rec_alloc_valid;
  assign copy_grant     = copy_request & ~rec_alloc_valid & ~fetch_found;
  assign shape_grant    = shape_request & ~rec_alloc_valid & ~fetch_found & ~copy_request;
  assign memory_enable  = rec_alloc_valid | fetch_issue | copy_request | shape_request;
  assign memory_write   = rec_alloc_valid;
  assign record_shape   = memory_read_data[SHAPE_LSB +: SHAPE_W];

  always_comb begin
    if (rec_alloc_valid) begin
      memory_address = rec_free_idx;
    end else if (fetch_found) begin
      memory_address = head[fetch_stream];
    end else if (copy_request) begin
      memory_address = copy_rec;
    end else begin
      memory_address = shape_rec;
    end
  end

  copy_shape_t alloc_shape;

  always_comb begin
    alloc_shape.dst_addr      = rec_alloc_desc.dst_addr;
    alloc_shape.dst_pitch     = rec_alloc_desc.dst_pitch;
    alloc_shape.src_low       = rec_alloc_desc.src_addr[5:0];
    alloc_shape.src_pitch_low = rec_alloc_desc.src_pitch[5:0];
    alloc_shape.row_len       = rec_alloc_desc.row_len;
    alloc_shape.row_count     = rec_alloc_desc.row_count;
    alloc_shape.stream        = rec_alloc_stream;
  end

  always_comb begin
    memory_write_data                            = '0;
    memory_write_data[PAYLOAD_LSB +: 64]         = rec_alloc_desc.rel_payload;
    memory_write_data[ADDRESS_LSB +: SEM_ADDR_W] = rec_alloc_desc.rel_addr;
    memory_write_data[RELEASE_BIT]               = rec_alloc_desc.rel_en;
    memory_write_data[TAG_LSB +: TAG_W]          = rec_alloc_desc.tag;
    memory_write_data[SHAPE_LSB +: SHAPE_W]      = alloc_shape;
    memory_write_data[BAD_BIT]                   = rec_alloc_desc.malformed;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_stage <= 1'b0;
    end else begin
      fetch_stage <= fetch_issue;
    end
  end

  always_ff @(posedge clk) begin
    fetch_stage_stream <= fetch_stream;
  end

  sram_64x256 u_memory (
    .clk   (clk),
    .ce    (memory_enable),
    .we    (memory_write),
    .addr  (memory_address),
    .wdata (memory_write_data),
    .rdata (memory_read_data)
  );

  // ---------------------------------------------------------------------------
  // Record offer
  // ---------------------------------------------------------------------------

  // One free record is kept for every stream with none in use. A record
  // freed in this cycle, and the stream it leaves empty, count from the
  // next cycle, which only delays an allocation. The compares are made
  // from registers for both outcomes, so an allocation only selects. The
  // offer holds until it is taken, because the sequencer registers it a
  // cycle before allocating.
  logic [REC_W:0]       free_count;
  logic [3:0]           reserved;
  logic [N_STREAMS-1:0] unused_stream;
  logic                 above_reserved;
  logic                 above_reserved_one;
  logic                 any_free;
  logic                 two_free;
  logic                 allocating_unused;
  logic                 other_found;
  logic [REC_W-1:0]     other_index;

  assign current_offer = N_RECORDS'(1) << rec_free_idx;

  always_comb begin
    reserved = '0;
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      unused_stream[stream] = ~head_valid[stream] & ~(alloc_valid & (alloc_stream == STREAM_W'(stream)));
      reserved = reserved + 4'(unused_stream[stream]);
    end
  end

  assign above_reserved     = free_count > (REC_W+1)'(reserved);
  assign above_reserved_one = free_count > (REC_W+1)'(reserved + 4'd1);
  assign any_free           = free_count != '0;
  assign two_free           = free_count > (REC_W+1)'(1);
  assign allocating_unused  = unused_stream[rec_alloc_stream];

  mov_first #(.N(N_RECORDS), .W(REC_W)) u_other (
    .request (record_free & ~current_offer),
    .found   (other_found),
    .index   (other_index)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      free_count   <= (REC_W+1)'(N_RECORDS);
      rec_free_idx <= '0;
      rec_avail    <= '0;
    end else begin
      free_count <= free_count - (REC_W+1)'(rec_alloc_valid) + (REC_W+1)'(pop_valid);
      if (rec_alloc_valid) begin
        if (other_found) begin
          rec_free_idx <= other_index;
        end
      end else if (~record_free[rec_free_idx] & other_found) begin
        rec_free_idx <= other_index;
      end
      for (int stream = 0; stream < N_STREAMS; stream++) begin
        if (unused_stream[stream] & ~(rec_alloc_valid & (rec_alloc_stream == STREAM_W'(stream)))) begin
          rec_avail[stream] <= rec_alloc_valid ? two_free : any_free;
        end else if (rec_alloc_valid & ~allocating_unused) begin
          rec_avail[stream] <= above_reserved_one;
        end else begin
          rec_avail[stream] <= above_reserved;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Retire check
  // ---------------------------------------------------------------------------

  // A head retires once its copy has issued every write and none is
  // outstanding. The check is a cycle old and a completed head leaves a
  // cycle late, so a stream that acts is masked for the next two checks.
  logic [N_STREAMS-1:0]      ready;
  logic [N_STREAMS-1:0]      ready_release;
  logic [N_STREAMS-1:0][2:0] ready_status;
  logic [N_STREAMS-1:0]      release_wait;
  logic [N_STREAMS-1:0]      release_done;
  logic [N_STREAMS-1:0][2:0] release_status;

  logic [N_RECORDS-1:0] record_finished;

  assign record_finished = record_issued & record_zero;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= '0;
    end else begin
      for (int stream = 0; stream < N_STREAMS; stream++) begin
        ready[stream] <= head_valid[stream] & head_loaded[stream]
                       & ~release_wait[stream] & ~release_done[stream]
                       & record_finished[head[stream]]
                       & ~(act_found & act_grant[stream])
                       & ~(pop_valid & pop_grant[stream]);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      logic data_error;
      logic withhold;
      data_error = record_error[head[stream]];
      withhold   = stream_stop[stream];
      ready_release[stream] <= ~data_error & ~withhold & head_release[stream];
      if (head_malformed[stream]) begin
        ready_status[stream] <= CPL_BAD_DESC;
      end else if (data_error) begin
        ready_status[stream] <= CPL_DATA_ERR;
      end else if (withhold) begin
        ready_status[stream] <= CPL_WITHHELD;
      end else begin
        ready_status[stream] <= CPL_OK;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Retire arbitration
  // ---------------------------------------------------------------------------

  logic [N_STREAMS-1:0] eligible;

  always_comb begin
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      eligible[stream] = (release_done[stream] & ~cpl_valid)
                       | (ready[stream] & (ready_release[stream] ? ~release_valid : ~cpl_valid));
    end
  end

  mov_rr_arb #(.N(N_STREAMS)) u_act_arb (
    .clk     (clk),
    .reset_n (reset_n),
    .request (eligible),
    .advance (1'b1),
    .found   (act_found),
    .index   (act_stream),
    .grant   (act_grant)
  );

  assign act_release  = act_found & ((act_grant & ~release_done & ready_release) != '0);
  assign act_complete = act_found & ~act_release;

  // ---------------------------------------------------------------------------
  // Release writes and answers
  // ---------------------------------------------------------------------------

  logic                release_answer;
  logic [STREAM_W-1:0] release_answer_stream;
  logic                release_answer_error;

  assign release_answer        = response_valid & response_id[8];
  assign release_answer_stream = response_id[STREAM_W-1:0];
  assign release_answer_error  = response_code != RESP_OKAY;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      release_valid <= 1'b0;
      release_wait  <= '0;
      release_done  <= '0;
      err_rel_set   <= '0;
    end else begin
      if (act_release) begin
        release_valid <= 1'b1;
      end else if (release_take) begin
        release_valid <= 1'b0;
      end
      for (int stream = 0; stream < N_STREAMS; stream++) begin
        if (act_release & act_grant[stream]) begin
          release_wait[stream] <= 1'b1;
        end else if (act_complete & act_grant[stream]) begin
          release_wait[stream] <= 1'b0;
        end
        if (release_answer & (release_answer_stream == STREAM_W'(stream))) begin
          release_done[stream] <= 1'b1;
        end else if (act_complete & act_grant[stream]) begin
          release_done[stream] <= 1'b0;
        end
      end
      err_rel_set <= {N_STREAMS{release_error_valid}} & (N_STREAMS'(1) << release_error_stream);
    end
  end

  // The head registers of a stream hold while its release is outstanding,
  // so the release is read from them.
  assign release_address = head_address[release_stream];
  assign release_payload = head_payload[release_stream];

  always_ff @(posedge clk) begin
    if (act_release) begin
      release_stream <= act_stream;
    end
    if (release_answer) begin
      release_status[release_answer_stream] <= release_answer_error ? CPL_REL_ERR : CPL_OK;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n) rec_alloc_valid |-> (rec_avail[rec_alloc_stream] & record_free[rec_free_idx]));
  assert property (@(posedge clk) disable iff (!reset_n) issue_valid |-> ~record_free[issue_rec]);
  assert property (@(posedge clk) disable iff (!reset_n) ack_valid |-> (record_count[ack_rec] != '0));
  assert property (@(posedge clk) disable iff (!reset_n) free_count >= (REC_W+1)'(reserved));
  assert property (@(posedge clk) disable iff (!reset_n) rec_avail[rec_alloc_stream] |-> record_free[rec_free_idx]);

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      cpl_valid        <= 1'b0;
      rec_retire_valid <= 1'b0;
      ev_copy_done     <= 1'b0;
    end else begin
      if (act_complete) begin
        cpl_valid <= 1'b1;
      end else if (cpl_ready) begin
        cpl_valid <= 1'b0;
      end
      rec_retire_valid <= act_complete;
      ev_copy_done     <= cpl_valid & cpl_ready;
    end
  end

  always_ff @(posedge clk) begin
    if (act_complete) begin
      cpl_stream        <= act_stream;
      cpl_tag           <= head_tag[act_stream];
      cpl_status        <= release_done[act_stream] ? release_status[act_stream] : ready_status[act_stream];
      rec_retire_stream <= act_stream;
    end
  end

endmodule
