// =============================================================================
// seq_queue.sv
// Fetched queue heads of all streams and their read ports
// =============================================================================

module seq_queue
  import copy_seq_pkg::*;
  import seq_pkg::*;
(
  input  logic                                  clk,
  input  logic                                  reset_n,
  input  logic                                  scan_mode,

  // fetch and capture
  output logic [N_STREAMS-1:0]                  can_fetch,
  input  logic [N_STREAMS-1:0]                  fetch_claim,
  input  logic                                  capture_valid,
  input  logic [STREAM_W-1:0]                   capture_stream,
  input  desc_t                                 capture_desc,

  // queue exit
  input  logic [N_STREAMS-1:0]                  exit,
  input  logic [N_STREAMS-1:0]                  exit_lock,
  input  logic [N_STREAMS-1:0]                  unlock,
  output logic [N_STREAMS-1:0]                  head_valid,
  output logic [N_STREAMS-1:0]                  head_index,
  output logic [N_STREAMS-1:0]                  head_acq,
  output logic [N_STREAMS-1:0]                  head_empty,

  // reads of an exit or a check candidate, and of the way beside a check
  // candidate, one-hot by stream and way
  input  logic [2*N_STREAMS-1:0]                read_select,
  output seq_stored_t                           read_stored,
  input  logic                                  exit_load,
  output seq_stored_t                           exit_stored,
  input  logic [2*N_STREAMS-1:0]                other_select,
  output seq_view_t                             other_view,

  // poller reads, one-hot by stream and way
  input  logic [2*N_STREAMS-1:0]                poll_select,
  output logic [SEM_ADDR_W-1:0]                 poll_addr,
  input  logic                                  compare_load,
  input  logic [2*N_STREAMS-1:0]                compare_select,
  output logic [63:0]                           compare_value,
  output logic [2:0]                            compare_op
);

  // Each stream has two ways, which take entries from a shared pool. A way
  // holds a fetched descriptor from its fetch until queue exit. A copy that
  // exits to the poller keeps its way locked until it takes a slot, so its
  // descriptor is not copied, and the other way goes on taking the copies
  // behind it.
  typedef enum logic [1:0] {
    WAY_FREE,
    WAY_FETCH,
    WAY_QUEUED,
    WAY_LOCKED
  } way_state_t;

  way_state_t [N_STREAMS-1:0][1:0]              state;
  logic [N_STREAMS-1:0][1:0][HEAD_W-1:0]        way_entry;
  logic [N_STREAMS-1:0][1:0]                    way_acq;
  logic [N_STREAMS-1:0][1:0]                    way_empty;
  logic [N_STREAMS-1:0]                         fetch_index;
  logic [N_STREAMS-1:0][1:0]                    way_release;

  // ---------------------------------------------------------------------------
  // Entry pool
  // ---------------------------------------------------------------------------

  // A stream that holds one entry takes a second only while more entries
  // are free than there are streams holding none. That test is registered,
  // so claims are kept at least two cycles apart, and the registered test
  // always counts the last claim.
  logic [HEAD_ENTRIES-1:0]   used;
  logic [HEAD_W-1:0]         offer;
  logic [HEAD_W:0]           free_count;
  logic [STREAM_W:0]         idle_count;
  logic [N_STREAMS-1:0]      holds_none;
  logic                      spare;
  logic                      claimed;
  logic [HEAD_ENTRIES-1:0]   claim_entry;
  logic [HEAD_ENTRIES-1:0]   release_entry;

  always_comb begin
    offer      = '0;
    free_count = '0;
    for (int index = HEAD_ENTRIES - 1; index >= 0; index--) begin
      if (!used[index]) begin
        offer      = HEAD_W'(index);
        free_count = free_count + 1'b1;
      end
    end
    idle_count = '0;
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      holds_none[stream] = (state[stream][0] == WAY_FREE) & (state[stream][1] == WAY_FREE);
      idle_count         = idle_count + holds_none[stream];
    end
  end


  always_comb begin
    claim_entry   = '0;
    release_entry = '0;
    for (int index = 0; index < HEAD_ENTRIES; index++) begin
      claim_entry[index] = (fetch_claim != '0) & (offer == HEAD_W'(index));
      for (int stream = 0; stream < N_STREAMS; stream++) begin
        for (int way = 0; way < 2; way++) begin
          release_entry[index] = release_entry[index]
                               | (way_release[stream][way] & (way_entry[stream][way] == HEAD_W'(index)));
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      used    <= '0;
      spare   <= 1'b0;
      claimed <= 1'b0;
    end else begin
      used    <= (used | claim_entry) & ~release_entry;
      spare   <= (free_count > (HEAD_W+1)'(idle_count));
      claimed <= (fetch_claim != '0);
    end
  end

  // ---------------------------------------------------------------------------
  // Ways
  // ---------------------------------------------------------------------------

  for (genvar stream = 0; stream < N_STREAMS; stream++) begin : g_stream
    logic fetching;
    logic fetch_target;
    logic capture;

    assign capture      = capture_valid & (capture_stream == STREAM_W'(stream));
    assign fetching     = (state[stream][0] == WAY_FETCH) | (state[stream][1] == WAY_FETCH);
    assign fetch_target = (state[stream][0] != WAY_FREE);

    assign can_fetch[stream]   = ((state[stream][0] == WAY_FREE) | (state[stream][1] == WAY_FREE))
                               & ~fetching
                               & ~claimed
                               & (holds_none[stream] | spare);
    assign fetch_index[stream] = (state[stream][1] == WAY_FETCH);
    assign head_valid[stream]  = (state[stream][head_index[stream]] == WAY_QUEUED);
    assign head_acq[stream]    = way_acq[stream][head_index[stream]];
    assign head_empty[stream]  = way_empty[stream][head_index[stream]];

    for (genvar way = 0; way < 2; way++) begin : g_way
      assign way_release[stream][way] = (exit[stream] & (head_index[stream] == 1'(way)) & ~exit_lock[stream])
                                      | (unlock[stream] & (state[stream][way] == WAY_LOCKED));
    end

    // With one fetch outstanding, a capture lands behind the head if there
    // is one, or becomes the head.
    always_ff @(posedge clk) begin
      if (!reset_n) begin
        state[stream]      <= {WAY_FREE, WAY_FREE};
        head_index[stream] <= 1'b0;
      end else begin
        for (int way = 0; way < 2; way++) begin
          if (fetch_claim[stream] & (fetch_target == 1'(way))) begin
            state[stream][way] <= WAY_FETCH;
          end else if (capture & (fetch_index[stream] == 1'(way))) begin
            state[stream][way] <= WAY_QUEUED;
          end else if (exit[stream] & (head_index[stream] == 1'(way))) begin
            state[stream][way] <= exit_lock[stream] ? WAY_LOCKED : WAY_FREE;
          end else if (unlock[stream] & (state[stream][way] == WAY_LOCKED)) begin
            state[stream][way] <= WAY_FREE;
          end
        end
        if (exit[stream]) begin
          head_index[stream] <= ~head_index[stream];
        end else if (capture & ~head_valid[stream]) begin
          head_index[stream] <= fetch_index[stream];
        end
      end
    end

    always_ff @(posedge clk) begin
      for (int way = 0; way < 2; way++) begin
        if (fetch_claim[stream] & (fetch_target == 1'(way))) begin
          way_entry[stream][way] <= offer;
        end
        if (capture & (fetch_index[stream] == 1'(way))) begin
          way_acq[stream][way]   <= capture_desc.acq_en;
          way_empty[stream][way] <= capture_desc.empty;
        end
      end
    end

    assert property (@(posedge clk) disable iff (!reset_n) !capture || fetching);
    assert property (@(posedge clk) disable iff (!reset_n) !fetch_claim[stream] || can_fetch[stream]);
    assert property (@(posedge clk) disable iff (!reset_n) !exit[stream] || head_valid[stream]);
  end

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  // The returned descriptor is written straight into its entry, with the
  // last byte of each range added on the way.
  seq_stored_t                      capture_stored;
  logic [HEAD_W-1:0]                capture_entry;
  seq_stored_t [HEAD_ENTRIES-1:0]   entry;

  assign capture_stored = seq_stored_of(capture_desc);
  assign capture_entry  = way_entry[capture_stream][fetch_index[capture_stream]];

  for (genvar index = 0; index < HEAD_ENTRIES; index++) begin : g_entry
    logic        write;
    logic        entry_clk;
    seq_stored_t stored;

    assign write = capture_valid & (capture_entry == HEAD_W'(index));

    clk_gate u_clk_gate (
      .clk     (clk),
      .en      (write),
      .test_en (scan_mode),
      .gclk    (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= capture_stored;
    end

    assign entry[index] = stored;
  end

  // ---------------------------------------------------------------------------
  // Reads
  // ---------------------------------------------------------------------------

  // Selects by stream and way are turned into selects by entry
  function automatic logic [HEAD_ENTRIES-1:0] entry_select(logic [2*N_STREAMS-1:0] way_select);
    logic [HEAD_ENTRIES-1:0] result;
    result = '0;
    for (int index = 0; index < HEAD_ENTRIES; index++) begin
      for (int stream = 0; stream < N_STREAMS; stream++) begin
        for (int way = 0; way < 2; way++) begin
          result[index] = result[index]
                        | (way_select[2*stream+way] & (way_entry[stream][way] == HEAD_W'(index)));
        end
      end
    end
    return result;
  endfunction

  logic [HEAD_ENTRIES-1:0] read_onehot;
  logic [HEAD_ENTRIES-1:0] other_onehot;
  logic [HEAD_ENTRIES-1:0] poll_onehot;
  logic [HEAD_ENTRIES-1:0] compare_onehot;
  seq_stored_t             other_stored;

  // The compare select arrives with a poll return and is turned into an
  // entry select here, a cycle before the value is read.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      compare_onehot <= '0;
    end else if (compare_load) begin
      compare_onehot <= entry_select(compare_select);
    end
  end

  assign read_onehot    = entry_select(read_select);
  assign other_onehot   = entry_select(other_select);
  assign poll_onehot    = entry_select(poll_select);

  always_comb begin
    read_stored   = '0;
    other_stored  = '0;
    poll_addr     = '0;
    compare_value = '0;
    compare_op    = '0;
    for (int index = 0; index < HEAD_ENTRIES; index++) begin
      read_stored   = read_stored | (read_onehot[index] ? entry[index] : '0);
      other_stored  = other_stored | (other_onehot[index] ? entry[index] : '0);
      poll_addr     = poll_addr | (poll_onehot[index] ? entry[index].acq_addr : '0);
      compare_value = compare_value | (compare_onehot[index] ? entry[index].acq_value : '0);
      compare_op    = compare_op | (compare_onehot[index] ? entry[index].acq_op : '0);
    end
  end

  assign other_view = seq_view_of(other_stored);

  // ---------------------------------------------------------------------------
  // Exit register
  // ---------------------------------------------------------------------------

  // The exit register holds the complement of the descriptor. The library's
  // flops have only an inverted output, so this takes the read port and
  // drives the outputs without an inverter on each bit.
  logic        exit_clk;
  seq_stored_t exit_inverted;

  clk_gate u_exit_gate (
    .clk     (clk),
    .en      (exit_load),
    .test_en (scan_mode),
    .gclk    (exit_clk)
  );

  always_ff @(posedge exit_clk) begin
    exit_inverted <= ~read_stored;
  end

  assign exit_stored = ~exit_inverted;

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n) $onehot0(fetch_claim));
  assert property (@(posedge clk) disable iff (!reset_n) (fetch_claim == '0) || !used[offer]);
  assert property (@(posedge clk) disable iff (!reset_n) free_count >= (HEAD_W+1)'(idle_count));

endmodule
