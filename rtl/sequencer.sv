// =============================================================================
// sequencer.sv
// Queue heads, acquires, dependency check and read issue
// =============================================================================

module sequencer
  import copy_seq_pkg::*;
  import seq_pkg::*;
(
  input  logic                    clk,
  input  logic                    rst_n,
  input  logic                    scan_mode,

  // queues
  input  logic [N_STREAMS-1:0]    q_ready,
  output logic                    q_fetch_valid,
  input  logic                    q_fetch_ready,
  output logic [STREAM_W-1:0]     q_fetch_stream,
  input  logic                    q_data_valid,
  input  logic [STREAM_W-1:0]     q_data_stream,
  input  desc_t                   q_data,
  output logic                    q_exit_valid,
  output logic [STREAM_W-1:0]     q_exit_stream,

  // configuration and status
  input  logic [N_STREAMS-1:0]    stream_en,
  input  logic [15:0]             poll_gap,
  input  logic [N_STREAMS-1:0]    stream_stop,
  output logic [N_STREAMS-1:0]    err_poll_set,

  // records
  input  logic [N_STREAMS-1:0]    rec_avail,
  input  logic [REC_W-1:0]        rec_free_idx,
  output logic                    rec_alloc_valid,
  output logic [STREAM_W-1:0]     rec_alloc_stream,
  output desc_t                   rec_alloc_desc,
  input  logic                    rec_retire_valid,
  input  logic [STREAM_W-1:0]     rec_retire_stream,

  // slots
  input  logic [N_SLOTS-1:0]      slot_wr_room,
  output logic                    slot_load_valid,
  output logic [SLOT_W-1:0]       slot_load_slot,
  output logic [REC_W-1:0]        slot_load_rec,
  output desc_t                   slot_load_desc,
  input  logic                    slot_done_valid,
  input  logic [SLOT_W-1:0]       slot_done_slot,

  // buffer lines
  input  logic [1:0]              bank_free,
  input  logic [1:0][6:0]         bank_free_line,
  input  logic [1:0]              bank_second,
  input  logic [1:0][6:0]         bank_second_line,
  output logic                    line_alloc_valid,
  output logic                    line_alloc_bank,
  output logic [SLOT_W-1:0]       line_alloc_slot,

  // read requests and poll returns
  output logic                    ar_valid,
  output logic [ADDR_W-1:0]       ar_addr,
  output logic [AXI_ID_W-1:0]     ar_id,
  output logic [2:0]              ar_size,
  input  logic                    ar_credit,
  input  logic                    poll_valid,
  input  logic [STREAM_W-1:0]     poll_stream,
  input  logic [63:0]             poll_data,
  input  logic                    poll_err
);

  // ---------------------------------------------------------------------------
  // Reset
  // ---------------------------------------------------------------------------

  logic reset_n;

  always_ff @(posedge clk) begin
    reset_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Queue heads
  // ---------------------------------------------------------------------------

  logic  [N_STREAMS-1:0]                   can_fetch;
  logic  [N_STREAMS-1:0]                   fetch_claim;
  logic  [N_STREAMS-1:0]                   head_valid;
  logic  [N_STREAMS-1:0]                   head_index;
  logic  [N_STREAMS-1:0]                   head_acq;
  logic  [N_STREAMS-1:0]                   head_empty;
  logic  [N_STREAMS-1:0]                   exit_head;
  logic  [N_STREAMS-1:0]                   exit_poller;
  logic  [N_STREAMS-1:0]                   kind_slot;
  logic  [N_STREAMS-1:0]                   kind_empty;
  logic  [N_STREAMS-1:0]                   kind_poll;
  logic  [N_STREAMS-1:0]                   kind_empty_acq;
  logic  [2*N_STREAMS-1:0]                 pick_entry;
  logic                                    pick_valid;
  seq_stored_t                             exit_stored_q;
  logic  [2*N_STREAMS-1:0]                 select_entry;
  logic  [2*N_STREAMS-1:0]                 select_other;
  seq_stored_t                             read_stored;
  logic  [STREAM_W-1:0]                    select_stream;
  seq_view_t                               select_view;
  seq_view_t                               select_poller_view;
  logic  [N_STREAMS-1:0]                   poller_entry;
  logic  [N_STREAMS-1:0]                   poll_stage;
  logic  [2*N_STREAMS-1:0]                 poll_select;
  logic  [SEM_ADDR_W-1:0]                  poll_addr;
  logic  [2*N_STREAMS-1:0]                 compare_select;
  logic  [63:0]                            compare_value;
  logic  [2:0]                             compare_op;

  seq_queue u_queue (
    .clk              (clk),
    .reset_n          (reset_n),
    .scan_mode        (scan_mode),
    .can_fetch        (can_fetch),
    .fetch_claim      (fetch_claim),
    .capture_valid    (q_data_valid),
    .capture_stream   (q_data_stream),
    .capture_desc     (q_data),
    .exit             (exit_head),
    .exit_lock        (kind_poll),
    .unlock           (exit_poller),
    .head_valid       (head_valid),
    .head_index       (head_index),
    .head_acq         (head_acq),
    .head_empty       (head_empty),
    .read_select      (pick_entry | select_entry),
    .read_stored      (read_stored),
    .exit_load        (pick_valid),
    .exit_stored      (exit_stored_q),
    .other_select     (select_other),
    .other_view       (select_poller_view),
    .poll_select      (poll_select),
    .poll_addr        (poll_addr),
    .compare_load     (poll_valid),
    .compare_select   (compare_select),
    .compare_value    (compare_value),
    .compare_op       (compare_op)
  );

  assign kind_slot      = ~head_acq & ~head_empty;
  assign kind_empty     = ~head_acq & head_empty;
  assign kind_poll      = head_acq & ~head_empty;
  assign kind_empty_acq = head_acq & head_empty;
  assign select_view    = seq_view_of(read_stored);

  always_comb begin
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      poll_select[2*stream]   = poll_stage[stream] & ~poller_entry[stream];
      poll_select[2*stream+1] = poll_stage[stream] & poller_entry[stream];
    end
  end

  // ---------------------------------------------------------------------------
  // Fetch requests
  // ---------------------------------------------------------------------------

  // A way of the stream and an entry are claimed when the fetch is picked,
  // not at its handshake, so that the pool's count holds every fetch.
  logic [N_STREAMS-1:0] fetch_request;
  logic [N_STREAMS-1:0] fetch_pick;
  logic                 fetch_load;
  logic [STREAM_W-1:0]  fetch_pick_stream;

  assign fetch_load = ~q_fetch_valid | q_fetch_ready;

  always_comb begin
    fetch_pick_stream = '0;
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      fetch_request[stream] = can_fetch[stream] & q_ready[stream];
      fetch_claim[stream]   = fetch_load & fetch_pick[stream];
      fetch_pick_stream     = fetch_pick_stream | (fetch_pick[stream] ? STREAM_W'(stream) : '0);
    end
  end

  seq_rr_arb #(.WIDTH(N_STREAMS)) u_fetch_arb (
    .clk     (clk),
    .reset_n (reset_n),
    .request (fetch_request),
    .advance (fetch_load & (fetch_request != '0)),
    .hold    (1'b0),
    .grant   (fetch_pick)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      q_fetch_valid  <= 1'b0;
      q_fetch_stream <= '0;
    end else if (fetch_load) begin
      q_fetch_valid  <= (fetch_request != '0);
      q_fetch_stream <= fetch_pick_stream;
    end
  end

  // ---------------------------------------------------------------------------
  // Stream order
  // ---------------------------------------------------------------------------

  // Every queue exit takes a record and every record retires, in stream
  // order, so two counters give each copy's age and tell when it retired.
  logic [N_STREAMS-1:0][SEQ_W-1:0] exit_count;
  logic [N_STREAMS-1:0][SEQ_W-1:0] retire_count;
  logic [N_STREAMS-1:0][SEQ_W-1:0] release_seq;
  logic [N_STREAMS-1:0]            release_valid;
  logic [N_STREAMS-1:0]            retire_pulse;
  logic [N_STREAMS-1:0]            local_stop;
  logic [N_STREAMS-1:0]            halt;
  logic [N_STREAMS-1:0]            go;
  logic                            exit_release;

  for (genvar stream = 0; stream < N_STREAMS; stream++) begin : g_order
    logic retire_here;
    logic enabled;
    logic stopped;

    assign retire_here = rec_retire_valid & (rec_retire_stream == STREAM_W'(stream));

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        exit_count[stream]    <= '0;
        retire_count[stream]  <= '0;
        release_valid[stream] <= 1'b0;
        retire_pulse[stream]  <= 1'b0;
      end else begin
        retire_pulse[stream] <= retire_here;
        if (exit_head[stream]) begin
          exit_count[stream] <= exit_count[stream] + 1'b1;
        end
        if (retire_here) begin
          retire_count[stream] <= retire_count[stream] + 1'b1;
        end
        if (exit_head[stream] & exit_release) begin
          release_valid[stream] <= 1'b1;
        end else if (seq_retired(release_seq[stream], retire_count[stream])) begin
          release_valid[stream] <= 1'b0;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (exit_head[stream] & exit_release) begin
        release_seq[stream] <= exit_count[stream];
      end
    end

    // A poll error stops the stream here at once, until the error bit in the
    // configuration registers is seen. Enable and stop are registered once
    // on the way in.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        enabled            <= 1'b0;
        stopped            <= 1'b0;
        local_stop[stream] <= 1'b0;
      end else begin
        enabled <= stream_en[stream];
        stopped <= stream_stop[stream];
        if (err_poll_set[stream]) begin
          local_stop[stream] <= 1'b1;
        end else if (stopped) begin
          local_stop[stream] <= 1'b0;
        end
      end
    end

    assign halt[stream] = stopped | local_stop[stream] | err_poll_set[stream];
    assign go[stream]   = enabled & ~stopped & ~local_stop[stream];
  end

  // ---------------------------------------------------------------------------
  // Acquire pollers
  // ---------------------------------------------------------------------------

  // Poll returns are compared by one comparator for all streams, since at
  // most one returns per cycle. The return is registered with a one-hot
  // select of its compare value, so that the second cycle reads the value
  // and compares it in four parts without decoding the stream.
  logic                            poll_return_valid;
  logic [STREAM_W-1:0]             poll_return_stream;
  logic [63:0]                     poll_return_data;
  logic                            poll_return_error;
  logic [3:0]                      part_equal;
  logic [3:0]                      part_greater;
  logic                            value_equal;
  logic                            value_greater;
  logic                            compare_true;
  logic                            poll_result_valid;
  logic [STREAM_W-1:0]             poll_result_stream;
  logic                            poll_result_pass;
  logic                            poll_result_error;

  always_comb begin
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      compare_select[2*stream]   = (poll_stream == STREAM_W'(stream)) & ~poller_entry[stream];
      compare_select[2*stream+1] = (poll_stream == STREAM_W'(stream)) & poller_entry[stream];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      poll_return_valid <= 1'b0;
      poll_result_valid <= 1'b0;
    end else begin
      poll_return_valid <= poll_valid;
      poll_result_valid <= poll_return_valid;
    end
  end

  logic poll_clk;

  clk_gate u_poll_gate (
    .clk     (clk),
    .en      (poll_valid),
    .test_en (scan_mode),
    .gclk    (poll_clk)
  );

  always_ff @(posedge poll_clk) begin
    poll_return_stream <= poll_stream;
    poll_return_data   <= poll_data;
    poll_return_error  <= poll_err;
  end

  always_comb begin
    for (int part = 0; part < 4; part++) begin
      part_equal[part]   = (poll_return_data[16*part +: 16] == compare_value[16*part +: 16]);
      part_greater[part] = (poll_return_data[16*part +: 16] >  compare_value[16*part +: 16]);
    end
    value_equal   = (part_equal == '1);
    value_greater = part_greater[0];
    for (int part = 1; part < 4; part++) begin
      value_greater = part_greater[part] | (part_equal[part] & value_greater);
    end
  end

  // Unsigned compare. Decode turns a descriptor with a reserved operation
  // into an empty copy without an acquire, so none reaches a poller.
  always_comb begin
    case (compare_op)
      ACQ_EQ:  compare_true = value_equal;
      ACQ_NE:  compare_true = ~value_equal;
      ACQ_GE:  compare_true = value_greater | value_equal;
      ACQ_GT:  compare_true = value_greater;
      ACQ_LE:  compare_true = ~value_greater;
      ACQ_LT:  compare_true = ~value_greater & ~value_equal;
      default: compare_true = 1'b0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (poll_return_valid) begin
      poll_result_stream <= poll_return_stream;
      poll_result_pass   <= compare_true;
      poll_result_error  <= poll_return_error;
    end
  end

  logic [N_STREAMS-1:0]                  poller_start;
  logic [N_STREAMS-1:0]                  poller_start_exited;
  logic [N_STREAMS-1:0]                  poller_leave;
  logic [N_STREAMS-1:0]                  poller_busy;
  logic [N_STREAMS-1:0]                  poller_exited;
  logic [N_STREAMS-1:0]                  poller_passed;
  logic [N_STREAMS-1:0][SEQ_W-1:0]       poller_seq;
  logic [N_STREAMS-1:0][REC_W-1:0]       poller_rec;
  logic [N_STREAMS-1:0]                  poll_request;
  logic [N_STREAMS-1:0]                  poll_grant;
  logic [N_STREAMS-1:0]                  poller_present;
  logic                                  exit_from_poller_q;
  logic                                  exit_load_q;
  logic [STREAM_W-1:0]                   exit_stream_q;
  logic                                  exit_alloc_q;
  logic [SLOT_W-1:0]                     exit_slot_q;
  logic [REC_W-1:0]                      exit_rec_q;
  logic [SEQ_W-1:0]                      exit_seq_q;
  logic                                  exit_bypass_q;
  logic                                  stage_from_poller;
  logic [STREAM_W-1:0]                   stage_stream;
  logic [REC_W-1:0]                      pick_rec;

  for (genvar stream = 0; stream < N_STREAMS; stream++) begin : g_poller
    // An empty copy with an acquire polls from its queue head and leaves
    // the queue only when its poll passes, because its record would
    // otherwise retire, and release, at once.
    assign poller_start_exited[stream] = exit_head[stream] & kind_poll[stream];
    assign poller_start[stream]        = poller_start_exited[stream]
                                       | (head_valid[stream] & kind_empty_acq[stream] & go[stream] & ~poller_busy[stream]);
    assign poller_leave[stream]        = exit_poller[stream] | (exit_head[stream] & kind_empty_acq[stream]);

    sem_acq u_sem_acq (
      .clk              (clk),
      .reset_n          (reset_n),
      .start            (poller_start[stream]),
      .start_exited     (poller_start_exited[stream]),
      .start_entry      (head_index[stream]),
      .start_seq        (exit_count[stream]),
      .start_rec        (pick_rec),
      .start_wait_valid (release_valid[stream]),
      .start_wait_seq   (release_seq[stream]),
      .retire_count     (retire_count[stream]),
      .stop             (halt[stream]),
      .poll_gap         (poll_gap),
      .poll_request     (poll_request[stream]),
      .poll_grant       (poll_grant[stream]),
      .return_valid     (poll_result_valid & (poll_result_stream == STREAM_W'(stream))),
      .return_pass      (poll_result_pass),
      .return_error     (poll_result_error),
      .leave            (poller_leave[stream]),
      .busy             (poller_busy[stream]),
      .exited           (poller_exited[stream]),
      .passed           (poller_passed[stream]),
      .entry            (poller_entry[stream]),
      .seq              (poller_seq[stream]),
      .rec              (poller_rec[stream]),
      .error_pulse      (err_poll_set[stream])
    );

    // The poller copy stays visible to the check until its slot entry is
    // written, two cycles after it leaves.
    assign poller_present[stream] = poller_exited[stream]
                                  | (exit_from_poller_q & (exit_stream_q == STREAM_W'(stream)))
                                  | (stage_from_poller & (stage_stream == STREAM_W'(stream)));
  end

  // ---------------------------------------------------------------------------
  // Dependency candidates
  // ---------------------------------------------------------------------------

  // Candidates 0 to 7 are the queue heads, 8 to 15 the poller copies. A
  // check that passes stays valid, because the older copies of a stream only
  // move from poller to slot to drain bounds. A check that fails waits for a
  // retire of its stream before it runs again. A retire seen in the cycle of
  // the selection still wakes the candidate, because the bounds that the
  // check reads may not show it yet. Every waiting candidate is also woken
  // once in 64 cycles, so that no overlap that clears without a retire can
  // hold a stream.
  localparam int CANDIDATES = 2 * N_STREAMS;

  logic [5:0] retry_timer;
  logic       retry_all;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      retry_timer <= '0;
    end else begin
      retry_timer <= retry_timer + 1'b1;
    end
  end

  assign retry_all = (retry_timer == '1);

  logic [CANDIDATES-1:0] candidate_cleared;
  logic [CANDIDATES-1:0] candidate_checking;
  logic [CANDIDATES-1:0] candidate_waiting;
  logic [CANDIDATES-1:0] candidate_wake;
  logic [CANDIDATES-1:0] candidate_reset;
  logic [CANDIDATES-1:0] candidate_verdict;
  logic [CANDIDATES-1:0] candidate_ready;
  logic [CANDIDATES-1:0] check_request;
  logic [CANDIDATES-1:0] check_pick;
  logic [CANDIDATES-1:0] check_grant;
  logic                  verdict_valid;
  logic                  verdict_poller;
  logic [STREAM_W-1:0]   verdict_stream;
  logic                  verdict_pass;

  for (genvar candidate = 0; candidate < CANDIDATES; candidate++) begin : g_candidate
    localparam int  STREAM = candidate % N_STREAMS;
    localparam bit  POLLER = (candidate >= N_STREAMS);

    logic eligible;

    if (POLLER) begin : g_poller_copy
      assign eligible                   = poller_exited[STREAM] & poller_passed[STREAM];
      assign candidate_reset[candidate] = poller_start[STREAM] | poller_leave[STREAM];
    end else begin : g_head_copy
      assign eligible                   = head_valid[STREAM] & kind_slot[STREAM] & go[STREAM];
      assign candidate_reset[candidate] = exit_head[STREAM];
    end

    assign check_request[candidate] = eligible
                                    & ~candidate_cleared[candidate]
                                    & ~candidate_checking[candidate]
                                    & (~candidate_waiting[candidate] | candidate_wake[candidate]);

    assign candidate_verdict[candidate] = verdict_valid
                                        & (verdict_poller == POLLER)
                                        & (verdict_stream == STREAM_W'(STREAM));

    assign candidate_ready[candidate] = candidate_cleared[candidate] | (candidate_verdict[candidate] & verdict_pass);

    always_ff @(posedge clk) begin
      if (!reset_n || candidate_reset[candidate]) begin
        candidate_cleared[candidate]  <= 1'b0;
        candidate_checking[candidate] <= 1'b0;
        candidate_waiting[candidate]  <= 1'b0;
        candidate_wake[candidate]     <= 1'b0;
      end else if (check_grant[candidate]) begin
        candidate_checking[candidate] <= 1'b1;
        candidate_waiting[candidate]  <= 1'b0;
        candidate_wake[candidate]     <= retire_pulse[STREAM];
      end else begin
        if (candidate_verdict[candidate]) begin
          candidate_checking[candidate] <= 1'b0;
          candidate_cleared[candidate]  <= verdict_pass;
          candidate_waiting[candidate]  <= ~verdict_pass;
        end
        if (retire_pulse[STREAM] | retry_all) begin
          candidate_wake[candidate] <= 1'b1;
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Dependency check
  // ---------------------------------------------------------------------------

  logic                check_any;
  logic                exit_any;
  logic                check_poller;
  logic [STREAM_W-1:0] check_stream;
  logic                select_valid;
  logic                select_poller;

  seq_rr_arb #(.WIDTH(CANDIDATES)) u_check_arb (
    .clk     (clk),
    .reset_n (reset_n),
    .request (check_request),
    .advance (check_any),
    .hold    (1'b0),
    .grant   (check_pick)
  );

  // Checks start and exits are decided in alternate cycles, because the
  // candidate and the exit share a read port of the queue heads.
  logic exit_phase;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exit_phase <= 1'b0;
    end else begin
      exit_phase <= ~exit_phase;
    end
  end

  always_comb begin
    check_any    = (check_request != '0) & ~exit_phase;
    check_grant  = check_any ? check_pick : '0;
    check_poller = (check_pick[CANDIDATES-1:N_STREAMS] != '0);
    check_stream = '0;
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      if (check_pick[stream] | check_pick[N_STREAMS+stream]) begin
        check_stream = STREAM_W'(stream);
      end
    end
  end

  // The pick is registered before the candidate is read out of its entry,
  // which holds still while the candidate is being checked.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      select_valid <= 1'b0;
      select_entry <= '0;
      select_other <= '0;
    end else begin
      select_valid <= check_any;
      for (int stream = 0; stream < N_STREAMS; stream++) begin
        for (int index = 0; index < 2; index++) begin
          select_entry[2*stream+index] <= (check_grant[stream] & (head_index[stream] == 1'(index)))
                                        | (check_grant[N_STREAMS+stream] & (poller_entry[stream] == 1'(index)));
          select_other[2*stream+index] <= check_grant[stream] & (head_index[stream] != 1'(index));
        end
      end
    end
  end

  // The poller copy of a stream always sits in the way beside its head
  always_ff @(posedge clk) begin
    if (check_any) begin
      select_poller <= check_poller;
      select_stream <= check_stream;
    end
  end

  logic [N_SLOTS-1:0]                entry_valid;
  logic                              drain_load;
  logic [N_SLOTS-1:0]                drain_first;
  logic [SEQ_W-1:0]                  drain_mark;
  seq_ranges_t                       drain_ranges;
  logic [N_SLOTS-1:0]                entry_bypass;
  logic [2:0]                        bound_valid;
  seq_ranges_t [2:0]                 bound_ranges;
  logic [N_STREAMS-1:0]              bypass_busy;
  logic [N_STREAMS-1:0]              bypass_ready;
  logic [N_STREAMS-1:0]              bypass_claim;
  logic [N_STREAMS-1:0]              bypass_busy_q;

  dep_check u_dep_check (
    .clk                (clk),
    .reset_n            (reset_n),
    .scan_mode          (scan_mode),
    .load_valid         (exit_load_q),
    .load_slot          (exit_slot_q),
    .load_stream        (exit_stream_q),
    .load_seq           (exit_seq_q),
    .load_ranges        (seq_view_of(exit_stored_q).ranges),
    .drain_load         (drain_load),
    .drain_select       (drain_first),
    .drain_mark         (drain_mark),
    .drain_ranges       (drain_ranges),
    .select_valid       (select_valid),
    .select_poller      (select_poller),
    .select_stream      (select_stream),
    .select_view        (select_view),
    .select_poller_view (select_poller_view),
    .entry_valid        (entry_valid),
    .entry_bypass       (entry_bypass),
    .poller_present     (poller_present),
    .bound_valid        (bound_valid),
    .bound_ranges       (bound_ranges),
    .verdict_valid      (verdict_valid),
    .verdict_poller     (verdict_poller),
    .verdict_stream     (verdict_stream),
    .verdict_pass       (verdict_pass)
  );

  // ---------------------------------------------------------------------------
  // Queue exit and slot load
  // ---------------------------------------------------------------------------

  // One winner per decision, and decisions are two cycles apart. The
  // decision registers only the winner, which acts in the next cycle: it
  // leaves its queue or poller, and its descriptor is read out of its entry
  // into the exit register. The winner takes the record offered in the cycle
  // of the decision, which the record pool replaces only in the cycle after
  // the allocation leaves here, so the next decision takes no record.
  logic                   pick_from_poller;
  logic [STREAM_W-1:0]    pick_stream;
  logic [CANDIDATES-1:0]  pick_onehot;
  logic [SLOT_W-1:0]      pick_slot;

  logic                  free_valid;
  logic [SLOT_W-1:0]     free_slot;
  logic                  record_ok;
  logic                  slot_ok;
  logic [CANDIDATES-1:0] exit_request;
  logic [CANDIDATES-1:0] exit_pick;
  logic                  exit_from_poller;
  logic [STREAM_W-1:0]   exit_stream;

  assign record_ok = ~exit_alloc_q;
  assign slot_ok   = free_valid;

  always_comb begin
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      exit_request[stream] = exit_phase & head_valid[stream] & record_ok & rec_avail[stream] & go[stream]
                           & (kind_empty[stream]
                            | (kind_poll[stream] & ~poller_busy[stream] & ~bypass_busy_q[stream])
                            | (kind_slot[stream] & candidate_ready[stream] & slot_ok
                               & (~poller_exited[stream] | bypass_ready[stream]))
                            | (kind_empty_acq[stream] & ~poller_exited[stream] & poller_passed[stream]));
      exit_request[N_STREAMS+stream] = exit_phase & poller_exited[stream] & poller_passed[stream] & slot_ok
                                     & candidate_ready[N_STREAMS+stream];
    end
  end

  seq_rr_arb #(.WIDTH(CANDIDATES)) u_exit_arb (
    .clk     (clk),
    .reset_n (reset_n),
    .request (exit_request),
    .advance (exit_any),
    .hold    (1'b0),
    .grant   (exit_pick)
  );

  // The first copy that passes a poller's copy claims a bypass bound as it
  // leaves. The next exit decision comes two cycles later and sees it.
  always_comb begin
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      bypass_claim[stream] = pick_onehot[stream] & kind_slot[stream] & poller_exited[stream];
    end
  end

  always_comb begin
    exit_any         = (exit_request != '0);
    exit_from_poller = (exit_pick[CANDIDATES-1:N_STREAMS] != '0);
    exit_stream      = '0;
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      if (exit_pick[stream] | exit_pick[N_STREAMS+stream]) begin
        exit_stream = STREAM_W'(stream);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_valid <= 1'b0;
    end else begin
      pick_valid <= exit_any;
    end
  end

  // The winner is also kept one-hot, by candidate and by entry, so that the
  // exit does not decode it
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      pick_onehot <= '0;
      pick_entry  <= '0;
    end else begin
      pick_onehot <= exit_pick;
      for (int stream = 0; stream < N_STREAMS; stream++) begin
        for (int index = 0; index < 2; index++) begin
          pick_entry[2*stream+index] <= (exit_pick[stream] & (head_index[stream] == 1'(index)))
                                      | (exit_pick[N_STREAMS+stream] & (poller_entry[stream] == 1'(index)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (exit_any) begin
      pick_from_poller <= exit_from_poller;
      pick_stream      <= exit_stream;
      pick_slot        <= free_slot;
      pick_rec         <= rec_free_idx;
    end
  end

  // ---------------------------------------------------------------------------
  // Exit of the winner
  // ---------------------------------------------------------------------------

  // The entry of a copy that left keeps its descriptor for at least three
  // cycles, because a new fetch into it takes that long.
  logic        exit_load;

  always_comb begin
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      exit_head[stream]   = pick_onehot[stream];
      exit_poller[stream] = pick_onehot[N_STREAMS+stream];
    end
  end

  assign exit_load    = pick_from_poller | kind_slot[pick_stream];
  assign exit_release = read_stored.rel_en;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exit_alloc_q       <= 1'b0;
      exit_load_q        <= 1'b0;
      exit_from_poller_q <= 1'b0;
    end else begin
      exit_alloc_q       <= pick_valid & ~pick_from_poller;
      exit_load_q        <= pick_valid & exit_load;
      exit_from_poller_q <= pick_valid & pick_from_poller;
    end
  end

  // Stream, slot and record are reset so that no output is unknown
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      exit_stream_q <= '0;
      exit_slot_q   <= '0;
      exit_rec_q    <= '0;
    end else if (pick_valid) begin
      exit_stream_q <= pick_stream;
      exit_slot_q   <= pick_slot;
      exit_rec_q    <= pick_from_poller ? poller_rec[pick_stream] : pick_rec;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_valid) begin
      exit_seq_q    <= pick_from_poller ? poller_seq[pick_stream] : exit_count[pick_stream];
      exit_bypass_q <= ~pick_from_poller & poller_exited[pick_stream];
    end
  end

  assign q_exit_valid     = exit_alloc_q;
  assign q_exit_stream    = exit_stream_q;
  assign rec_alloc_valid  = exit_alloc_q;
  assign rec_alloc_stream = exit_stream_q;
  assign rec_alloc_desc   = seq_desc_of(exit_stored_q);
  assign slot_load_valid  = exit_load_q;
  assign slot_load_slot   = exit_slot_q;
  assign slot_load_rec    = exit_rec_q;
  assign slot_load_desc   = seq_desc_of(exit_stored_q);

  // ---------------------------------------------------------------------------
  // Slot table and drain bounds
  // ---------------------------------------------------------------------------

  logic [N_SLOTS-1:0]                  slot_grant;
  logic [N_SLOTS-1:0]                  slot_want;
  logic [N_SLOTS-1:0]                  slot_last;
  logic [N_SLOTS-1:0]                  slot_tail;
  logic [N_SLOTS-1:0]                  slot_bank;
  logic [N_SLOTS-1:0][LINE_ADDR_W-1:0] slot_line;
  logic                                drain_accept;
  logic                                drained_valid;
  logic [SLOT_W-1:0]                   drained_slot;
  logic                                drain_valid;
  logic [SLOT_W-1:0]                   drain_slot;
  logic [STREAM_W-1:0]                 drain_stream;
  logic                                drain_bypass;
  logic [N_STREAMS-1:0]                merge_request;

  slot_table u_slot_table (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_mode           (scan_mode),
    .reserve_valid       (pick_valid),
    .reserve_slot        (pick_slot),
    .load_valid          (exit_load_q),
    .load_slot           (exit_slot_q),
    .load_from_poller    (exit_from_poller_q),
    .load_src_addr       (exit_stored_q.src_addr),
    .load_row_len        (exit_stored_q.row_len),
    .load_row_count      (exit_stored_q.row_count),
    .load_src_pitch      (exit_stored_q.src_pitch),
    .load_stream         (exit_stream_q),
    .load_bypass         (exit_bypass_q),
    .stage_from_poller   (stage_from_poller),
    .stage_stream        (stage_stream),
    .slot_grant          (slot_grant),
    .slot_want           (slot_want),
    .slot_last           (slot_last),
    .slot_tail           (slot_tail),
    .slot_bank           (slot_bank),
    .slot_line           (slot_line),
    .slot_done_valid     (slot_done_valid),
    .slot_done_slot      (slot_done_slot),
    .slot_wr_room        (slot_wr_room),
    .free_valid          (free_valid),
    .free_slot           (free_slot),
    .bypass_clear        (exit_from_poller_q),
    .bypass_clear_stream (exit_stream_q),
    .entry_valid         (entry_valid),
    .entry_bypass        (entry_bypass),
    .drain_accept        (drain_accept),
    .drained_valid       (drained_valid),
    .drained_slot        (drained_slot),
    .drain_valid         (drain_valid),
    .drain_slot          (drain_slot),
    .drain_stream        (drain_stream),
    .drain_bypass        (drain_bypass),
    .drain_load          (drain_load),
    .drain_first         (drain_first)
  );

  always_comb begin
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      merge_request[stream] = exit_from_poller_q & (exit_stream_q == STREAM_W'(stream));
    end
  end

  seq_drain u_drain (
    .clk                 (clk),
    .reset_n             (reset_n),
    .scan_mode           (scan_mode),
    .drain_valid         (drain_valid),
    .drain_slot          (drain_slot),
    .drain_stream        (drain_stream),
    .drain_bypass        (drain_bypass),
    .drain_mark          (drain_mark),
    .drain_ranges        (drain_ranges),
    .drain_accept        (drain_accept),
    .drained_valid       (drained_valid),
    .drained_slot        (drained_slot),
    .merge_request       (merge_request),
    .retire_count        (retire_count),
    .check_stream        (select_stream),
    .check_poller        (select_poller),
    .check_valid         (bound_valid),
    .check_ranges        (bound_ranges),
    .bypass_claim        (bypass_claim),
    .bypass_ready        (bypass_ready),
    .bypass_busy         (bypass_busy)
  );

  // A new acquire copy may enter its poller a cycle after the bypass bound of
  // the last one went busy, because its own bypassing copies drain many
  // cycles later than the merge.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      bypass_busy_q <= '0;
    end else begin
      bypass_busy_q <= bypass_busy;
    end
  end

  // ---------------------------------------------------------------------------
  // Issue loop
  // ---------------------------------------------------------------------------

  issue u_issue (
    .clk              (clk),
    .reset_n          (reset_n),
    .slot_want        (slot_want),
    .slot_last        (slot_last),
    .slot_tail        (slot_tail),
    .slot_bank        (slot_bank),
    .slot_line        (slot_line),
    .slot_grant       (slot_grant),
    .poll_request     (poll_request),
    .poll_grant       (poll_grant),
    .poll_stage       (poll_stage),
    .poll_stage_addr  (poll_addr),
    .bank_free        (bank_free),
    .bank_free_line   (bank_free_line),
    .bank_second      (bank_second),
    .bank_second_line (bank_second_line),
    .line_alloc_valid (line_alloc_valid),
    .line_alloc_bank  (line_alloc_bank),
    .line_alloc_slot  (line_alloc_slot),
    .ar_valid         (ar_valid),
    .ar_addr          (ar_addr),
    .ar_id            (ar_id),
    .ar_size          (ar_size),
    .ar_credit        (ar_credit)
  );

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n) !exit_alloc_q || ~(exit_any & ~exit_from_poller));
  assert property (@(posedge clk) disable iff (!reset_n) !exit_phase || !pick_valid);
  assert property (@(posedge clk) disable iff (!reset_n) !poll_return_valid || (compare_op <= ACQ_LT));

endmodule
