// =============================================================================
// wr_align.sv
// Slot write sides, aligner pipeline and write issue
// =============================================================================

module wr_align
  import copy_seq_pkg::*;
  import mov_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_mode,

  // slot loads and completions
  output logic [N_SLOTS-1:0]     slot_wr_room,
  input  logic                   slot_load_valid,
  input  logic [SLOT_W-1:0]      slot_load_slot,
  input  logic [REC_W-1:0]       slot_load_rec,
  input  desc_t                  slot_load_desc,
  output logic                   slot_done_valid,
  output logic [SLOT_W-1:0]      slot_done_slot,

  // copy fields read from the release records
  output logic                   copy_request,
  output logic [REC_W-1:0]       copy_rec,
  input  logic                   copy_grant,
  input  copy_shape_t            record_shape,

  // slot line lists
  input  logic [N_SLOTS-1:0]     list_ready,
  input  logic [N_SLOTS-1:0]     list_more,
  output logic [N_SLOTS-1:0]     fetch_grant,
  output logic [N_SLOTS-1:0]     fetch_flight,
  output logic                   fetch_valid,
  output logic [SLOT_W-1:0]      fetch_slot,
  input  logic [LINE_W-1:0]      fetch_line,
  input  logic                   fetch_done,
  input  logic                   fetch_error,
  input  logic                   return_valid,
  input  logic [LINE_W-1:0]      return_line,
  input  logic                   return_error,

  // buffer reads
  output logic [1:0]             read_enable,
  output logic [1:0][6:0]        read_address,
  output logic [1:0]             read_capture,
  input  logic [1:0][511:0]      read_data,

  // line use counts
  output logic                   use_valid,
  output logic [LINE_W-1:0]      use_line_a,
  output logic [LINE_W-1:0]      use_line_b,
  output logic                   use_two,
  output logic                   use_pass_a,
  output logic                   use_pass_b,

  // write table
  input  logic                   entry_available,
  input  logic [WTAB_W-1:0]      entry_index,
  output logic                   entry_take,
  output logic                   entry_write,
  output logic [WTAB_W-1:0]      entry_write_index,
  output write_entry_t           entry_write_data,

  // replays
  input  logic                   replay_pending,
  input  logic [WTAB_W-1:0]      replay_index,
  input  write_entry_t           replay_entry,
  input  write_shape_t           replay_shape,
  output logic                   replay_take,

  // records
  output logic                   issue_valid,
  output logic [REC_W-1:0]       issue_rec,
  output logic                   issue_copy_last,
  output logic                   issue_error,
  output logic [STREAM_W-1:0]    issue_stream,

  // releases
  input  logic                   release_valid,
  input  logic [SEM_ADDR_W-1:0]  release_address,
  input  logic [63:0]            release_payload,
  input  logic [STREAM_W-1:0]    release_stream,
  output logic                   release_take,

  // writes to the port
  output logic                   write_valid,
  input  logic                   write_ready,
  input  logic                   write_ready_next,
  output logic [ADDR_W-1:0]      write_address,
  output logic [AXI_ID_W-1:0]    write_id,
  output logic [2:0]             write_size,
  output logic [511:0]           write_data_n,
  output logic [63:0]            write_strobe,

  output logic                   ev_replay
);

  // ---------------------------------------------------------------------------
  // Slot write sides
  // ---------------------------------------------------------------------------

  logic [N_SLOTS-1:0]                  slot_ready;
  logic [N_SLOTS-1:0]                  slot_grant;
  logic [N_SLOTS-1:0]                  slot_fetch_room;
  logic [N_SLOTS-1:0]                  slot_fetch_room_two;
  logic [N_SLOTS-1:0]                  slot_fetch_front;
  logic [N_SLOTS-1:0]                  slot_fetch_starting;
  logic [N_SLOTS-1:0]                  slot_fetch;
  write_entry_t [N_SLOTS-1:0]          slot_entry_n;
  write_shape_t [N_SLOTS-1:0]          slot_shape_n;
  logic [N_SLOTS-1:0]                  slot_pass_a;
  logic [N_SLOTS-1:0]                  slot_pass_b;
  logic [N_SLOTS-1:0]                  slot_error;
  logic [N_SLOTS-1:0]                  slot_copy_last;
  logic [N_SLOTS-1:0]                  slot_copy_request;
  logic [N_SLOTS-1:0]                  slot_copy_pick;

  for (genvar slot = 0; slot < N_SLOTS; slot++) begin : g_slot
    mov_wslot u_wslot (
      .clk                (clk),
      .reset_n            (reset_n),
      .scan_mode          (scan_mode),
      .load_valid         (slot_load_valid & (slot_load_slot == SLOT_W'(slot))),
      .load_rec           (slot_load_rec),
      .load_desc          (slot_load_desc),
      .room               (slot_wr_room[slot]),
      .copy_request       (slot_copy_request[slot]),
      .copy_grant         (copy_grant & slot_copy_pick[slot]),
      .record_shape       (record_shape),
      .fetch_room         (slot_fetch_room[slot]),
      .fetch_room_two     (slot_fetch_room_two[slot]),
      .fetch_front        (slot_fetch_front[slot]),
      .fetch_starting     (slot_fetch_starting[slot]),
      .fetch_valid        (slot_fetch[slot]),
      .fetch_line         (fetch_line),
      .fetch_done         (fetch_done),
      .fetch_error        (fetch_error),
      .return_valid       (return_valid),
      .return_line        (return_line),
      .return_error       (return_error),
      .ready              (slot_ready[slot]),
      .grant              (slot_grant[slot]),
      .write_entry_n      (slot_entry_n[slot]),
      .write_shape_n      (slot_shape_n[slot]),
      .write_pass_a       (slot_pass_a[slot]),
      .write_pass_b       (slot_pass_b[slot]),
      .write_error        (slot_error[slot]),
      .write_copy_last    (slot_copy_last[slot])
    );
  end

  // The lowest slot waiting for its copy's fields reads its record.
  always_comb begin
    slot_copy_pick = '0;
    copy_rec       = '0;
    for (int slot = N_SLOTS - 1; slot >= 0; slot--) begin
      if (slot_copy_request[slot]) begin
        slot_copy_pick       = '0;
        slot_copy_pick[slot] = 1'b1;
        copy_rec             = ~slot_entry_n[slot].rec;
      end
    end
  end

  assign copy_request = slot_copy_request != '0;

  // ---------------------------------------------------------------------------
  // Window fill
  // ---------------------------------------------------------------------------

  // The fill grant is registered and the line is read from the list in
  // the next cycle, so a slot with a fill in flight counts it as taken.
  // A slot whose window starts with a complete line writes at the rate of
  // the fills and runs dry on one missed fill, so it is filled before a
  // slot that waits on its returns. Each group has its own round robin,
  // and both arbiters run side by side, so the priority only selects
  // between their grants.
  //
  // A slot whose window front completes in this cycle can write in the
  // next, and its second line must be granted now to follow without a gap,
  // so it goes ahead of both groups. At most one window front completes
  // per cycle, so this grant needs no arbiter.
  logic [N_SLOTS-1:0]         fetch_request;
  logic [N_SLOTS-1:0]         fetch_first;
  logic [N_SLOTS-1:0]         fetch_pick;
  logic                       fetch_found;
  logic [$clog2(N_SLOTS)-1:0] fetch_index;
  logic [N_SLOTS-1:0]         start_pick;
  logic                       start_found;
  logic [$clog2(N_SLOTS)-1:0] start_index;
  logic [N_SLOTS-1:0]         first_pick;
  logic                       first_found;
  logic [$clog2(N_SLOTS)-1:0] first_index;
  logic [N_SLOTS-1:0]         other_pick;
  logic [$clog2(N_SLOTS)-1:0] other_index;

  always_comb begin
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      if (fetch_flight[slot]) begin
        fetch_request[slot] = list_more[slot] & slot_fetch_room_two[slot];
      end else begin
        fetch_request[slot] = list_ready[slot] & slot_fetch_room[slot];
      end
      fetch_first[slot] = fetch_request[slot] & slot_fetch_front[slot];
      start_pick[slot]  = fetch_request[slot] & slot_fetch_starting[slot];
    end
  end

  always_comb begin
    start_index = '0;
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      start_index = start_index | (start_pick[slot] ? $clog2(N_SLOTS)'(slot) : '0);
    end
  end

  assign start_found = start_pick != '0;

  mov_rr_arb #(.N(N_SLOTS)) u_first_arb (
    .clk     (clk),
    .reset_n (reset_n),
    .request (fetch_first),
    .advance (~start_found),
    .found   (first_found),
    .index   (first_index),
    .grant   (first_pick)
  );

  mov_rr_arb #(.N(N_SLOTS)) u_fetch_arb (
    .clk     (clk),
    .reset_n (reset_n),
    .request (fetch_request),
    .advance (~start_found & ~first_found),
    .found   (fetch_found),
    .index   (other_index),
    .grant   (other_pick)
  );

  always_comb begin
    if (start_found) begin
      fetch_pick  = start_pick;
      fetch_index = start_index;
    end else if (first_found) begin
      fetch_pick  = first_pick;
      fetch_index = first_index;
    end else begin
      fetch_pick  = other_pick;
      fetch_index = other_index;
    end
  end

  assert property (@(posedge clk) disable iff (!reset_n) $onehot0(start_pick));

  assign fetch_grant = fetch_pick;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      fetch_flight <= '0;
    end else begin
      fetch_flight <= fetch_pick;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_found) begin
      fetch_slot <= SLOT_W'(fetch_index);
    end
  end

  assign fetch_valid = fetch_flight != '0;
  assign slot_fetch  = fetch_flight;

  // ---------------------------------------------------------------------------
  // Pick
  // ---------------------------------------------------------------------------

  // The whole pipeline advances together, when the last stage is empty or
  // the port buffers take its write. The condition is registered a cycle
  // ahead from the next state of those buffers, because it enables every
  // stage. A release goes out when the last stage is empty; while one
  // waits, a single pick is skipped to make that gap.
  logic                       go;
  logic                       s3_valid;
  logic                       s4_valid;
  logic                       s4_valid_next;
  logic                       release_gap;
  logic                       pick_enable;
  logic                       pick_found;
  logic [$clog2(N_SLOTS)-1:0] pick_index;

  assign s4_valid_next = go ? s3_valid : s4_valid;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      go          <= 1'b1;
      release_gap <= 1'b0;
    end else begin
      go <= ~s4_valid_next | write_ready_next;
      if (release_take | (release_valid & ~s4_valid)) begin
        release_gap <= 1'b0;
      end else if (release_valid & go) begin
        release_gap <= 1'b1;
      end
    end
  end

  // A gap that reaches the last stage while the port buffers are full is
  // lost, so another one is made.
  logic hold_for_release;

  assign hold_for_release = release_valid & ~release_gap;
  assign replay_take      = go & replay_pending & ~hold_for_release;
  assign pick_enable      = go & ~replay_pending & entry_available & ~hold_for_release;

  mov_rr_arb #(.N(N_SLOTS)) u_pick_arb (
    .clk     (clk),
    .reset_n (reset_n),
    .request (slot_ready & {N_SLOTS{pick_enable}}),
    .advance (1'b1),
    .found   (pick_found),
    .index   (pick_index),
    .grant   (slot_grant)
  );

  // Every pick takes the offered entry, so the take does not wait for the
  // grant.
  assign entry_take = pick_found;

  // The granted slot's write is selected by the one-hot grant.
  write_entry_t pick_entry;
  write_entry_t pick_entry_n;
  write_shape_t pick_shape;
  write_shape_t pick_shape_n;
  logic         pick_pass_a;
  logic         pick_pass_b;
  logic         pick_error;
  logic         pick_copy_last;

  always_comb begin
    pick_entry_n   = '1;
    pick_shape_n   = '1;
    pick_pass_a    = 1'b0;
    pick_pass_b    = 1'b0;
    pick_error     = 1'b0;
    pick_copy_last = 1'b0;
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      if (slot_grant[slot]) begin
        pick_entry_n   = pick_entry_n & slot_entry_n[slot];
        pick_shape_n   = pick_shape_n & slot_shape_n[slot];
        pick_pass_a    = pick_pass_a | slot_pass_a[slot];
        pick_pass_b    = pick_pass_b | slot_pass_b[slot];
        pick_error     = pick_error | slot_error[slot];
        pick_copy_last = pick_copy_last | slot_copy_last[slot];
      end
    end
  end

  assign pick_entry = ~pick_entry_n;
  assign pick_shape = ~pick_shape_n;

  // ---------------------------------------------------------------------------
  // Stage 1: buffer read, table and count updates
  // ---------------------------------------------------------------------------

  // A new write carries its row's first line and its place in the row; a
  // replay carries its whole line address and place 0. The table entry is
  // not written again for a replay.
  logic              s1_valid;
  logic              s1_replay;
  logic [WTAB_W-1:0] s1_id;
  write_entry_t      s1_entry;
  write_shape_t      s1_shape;
  logic              s1_pass_a;
  logic              s1_pass_b;
  logic              s1_error;
  logic              s1_copy_last;
  logic [SLOT_W-1:0] s1_slot;
  logic              s1_fire;
  write_entry_t      replay_start;

  always_comb begin
    replay_start      = replay_entry;
    replay_start.line = '0;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s1_valid <= 1'b0;
    end else if (go) begin
      s1_valid <= replay_take | pick_found;
    end
  end

  always_ff @(posedge clk) begin
    if (replay_take) begin
      s1_replay    <= 1'b1;
      s1_id        <= replay_index;
      s1_entry     <= replay_start;
      s1_shape     <= replay_shape;
      s1_pass_a    <= 1'b0;
      s1_pass_b    <= 1'b0;
      s1_error     <= 1'b0;
      s1_copy_last <= 1'b0;
    end else if (pick_found) begin
      s1_replay    <= 1'b0;
      s1_id        <= entry_index;
      s1_entry     <= pick_entry;
      s1_shape     <= pick_shape;
      s1_pass_a    <= pick_pass_a;
      s1_pass_b    <= pick_pass_b;
      s1_error     <= pick_error;
      s1_copy_last <= pick_copy_last;
      s1_slot      <= SLOT_W'(pick_index);
    end
  end

  assign s1_fire = s1_valid & go;

  logic [LINE_ADDR_W-1:0] s1_line_address;

  assign s1_line_address = s1_shape.line_address + LINE_ADDR_W'(s1_entry.line);

  // bank use and address
  logic [1:0]      s1_used;
  logic [1:0][6:0] s1_address;

  for (genvar bank = 0; bank < 2; bank++) begin : g_s1_bank
    logic a_here;
    assign a_here           = s1_entry.line_a[7] == 1'(bank);
    assign s1_used[bank]    = a_here | (s1_entry.two & (s1_entry.line_b[7] == 1'(bank)));
    assign s1_address[bank] = a_here ? s1_entry.line_a[6:0] : s1_entry.line_b[6:0];
  end

  assign use_valid  = s1_fire & ~s1_replay;
  assign use_line_a = s1_entry.line_a;
  assign use_line_b = s1_entry.line_b;
  assign use_two    = s1_entry.two;
  assign use_pass_a = s1_pass_a;
  assign use_pass_b = s1_pass_b;

  assign issue_valid     = s1_fire & ~s1_replay;
  assign issue_rec       = s1_entry.rec;
  assign issue_copy_last = s1_copy_last;
  assign issue_error     = s1_error;

  assign issue_stream     = s1_entry.stream;
  assign entry_write_data = s1_entry;

  assign entry_write       = s1_fire & ~s1_replay;
  assign entry_write_index = s1_id;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      slot_done_valid <= 1'b0;
      ev_replay       <= 1'b0;
    end else begin
      slot_done_valid <= s1_fire & ~s1_replay & s1_copy_last;
      ev_replay       <= s1_fire & s1_replay;
    end
  end

  always_ff @(posedge clk) begin
    if (s1_fire) begin
      slot_done_slot <= s1_slot;
    end
  end

  // ---------------------------------------------------------------------------
  // Stage 2: macro access
  // ---------------------------------------------------------------------------

  // The write's byte range and bank choice travel as their few fields, and
  // the byte selects and strobes are formed where they are used. The stage
  // registers are clock-gated by the advance.
  logic                   s2_valid;
  logic [WTAB_W-1:0]      s2_id;
  logic [LINE_ADDR_W-1:0] s2_line_address;
  logic [5:0]             s2_first_byte;
  logic [5:0]             s2_last_byte;
  logic [5:0]             s2_rotation;
  logic                   s2_two;
  logic                   s2_bank_a;
  logic                   s2_bank_b;
  logic [1:0]             s2_used;
  logic [1:0][6:0]        s2_address;
  logic                   stage_clock;

  clk_gate u_stage_gate (
    .clk     (clk),
    .en      (go),
    .test_en (scan_mode),
    .gclk    (stage_clock)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s2_valid <= 1'b0;
    end else if (go) begin
      s2_valid <= s1_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    s2_id           <= s1_id;
    s2_line_address <= s1_line_address;
    s2_first_byte   <= s1_shape.first_byte;
    s2_last_byte    <= s1_shape.last_byte;
    s2_rotation     <= s1_shape.rotation;
    s2_two          <= s1_entry.two;
    s2_bank_a       <= s1_entry.line_a[7];
    s2_bank_b       <= s1_entry.line_b[7];
    s2_used         <= s1_used;
    s2_address      <= s1_address;
  end

  // While the pipeline holds, the macro reads the held line again, so its
  // output is valid whether or not it keeps data without a read.
  for (genvar bank = 0; bank < 2; bank++) begin : g_read
    assign read_enable[bank]  = go ? (s1_valid & s1_used[bank]) : (s2_valid & s2_used[bank]);
    assign read_address[bank] = go ? s1_address[bank] : s2_address[bank];
    assign read_capture[bank] = go & s2_valid & s2_used[bank];
  end

  // ---------------------------------------------------------------------------
  // Stage 3: buffer output registers
  // ---------------------------------------------------------------------------

  logic [WTAB_W-1:0]      s3_id;
  logic [LINE_ADDR_W-1:0] s3_line_address;
  logic [5:0]             s3_first_byte;
  logic [5:0]             s3_last_byte;
  logic [5:0]             s3_rotation;
  logic                   s3_two;
  logic                   s3_bank_a;
  logic                   s3_bank_b;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s3_valid <= 1'b0;
    end else if (go) begin
      s3_valid <= s2_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    s3_id           <= s2_id;
    s3_line_address <= s2_line_address;
    s3_first_byte   <= s2_first_byte;
    s3_last_byte    <= s2_last_byte;
    s3_rotation     <= s2_rotation;
    s3_two          <= s2_two;
    s3_bank_a       <= s2_bank_a;
    s3_bank_b       <= s2_bank_b;
  end

  // ---------------------------------------------------------------------------
  // Stage 4: merge
  // ---------------------------------------------------------------------------

  // A merged byte below the rotation comes from the second source line.
  logic [WTAB_W-1:0]      s4_id;
  logic [LINE_ADDR_W-1:0] s4_line_address;
  logic [5:0]             s4_first_byte;
  logic [5:0]             s4_last_byte;
  logic [5:0]             s4_rotation;
  logic [511:0]           s4_data;
  logic [511:0]           merged;
  logic                   merge_clock;

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      logic select;
      select = (s3_two & (6'(byte_index) < s3_rotation)) ? s3_bank_b : s3_bank_a;
      merged[8*byte_index +: 8] = select ? read_data[1][8*byte_index +: 8]
                                         : read_data[0][8*byte_index +: 8];
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      s4_valid <= 1'b0;
    end else if (go) begin
      s4_valid <= s3_valid;
    end
  end

  always_ff @(posedge stage_clock) begin
    s4_id           <= s3_id;
    s4_line_address <= s3_line_address;
    s4_first_byte   <= s3_first_byte;
    s4_last_byte    <= s3_last_byte;
    s4_rotation     <= s3_rotation;
  end

  // The merged line is cleared when the stage empties, so that a release
  // can pass through the rotator with zeros beside its payload.
  clk_gate u_merge_gate (
    .clk     (clk),
    .en      (go),
    .test_en (scan_mode),
    .gclk    (merge_clock)
  );

  always_ff @(posedge merge_clock) begin
    s4_data <= merged & {512{s3_valid}};
  end

  logic [63:0] s4_strobe;

  always_comb begin
    for (int byte_index = 0; byte_index < 64; byte_index++) begin
      s4_strobe[byte_index] = (6'(byte_index) >= s4_first_byte) & (6'(byte_index) <= s4_last_byte);
    end
  end

  // ---------------------------------------------------------------------------
  // Rotate and issue
  // ---------------------------------------------------------------------------

  // Destination byte b takes merged byte (b + rotation) mod 64. The line
  // is rotated and passed on inverted, as the flops' inverted outputs give
  // it, and the port's skid buffer takes it so. A release enters the empty
  // stage in its first lane and is rotated into its own lane.
  logic [511:0]  rotate_input;
  logic [5:0]    rotate_amount;
  logic [1023:0] doubled_n;
  logic [511:0]  rotated_n;
  logic [63:0]   release_strobe;

  assign rotate_input   = {s4_data[511:64], s4_valid ? s4_data[63:0] : release_payload};
  assign rotate_amount  = s4_valid ? s4_rotation : {3'd0 - release_address[2:0], 3'b000};
  assign doubled_n      = ~{rotate_input, rotate_input};
  assign rotated_n      = doubled_n[8*rotate_amount +: 512];
  assign release_strobe = 64'hff << {release_address[2:0], 3'b000};

  assign release_take = release_valid & ~s4_valid & write_ready;
  assign write_valid  = s4_valid | release_valid;
  assign write_data_n = rotated_n;

  always_comb begin
    if (~s4_valid) begin
      write_address = {release_address, 3'b000};
      write_id      = ID_SEM_BASE | AXI_ID_W'(release_stream);
      write_size    = 3'd3;
      write_strobe  = release_strobe;
    end else begin
      write_address = {s4_line_address, 6'b000000};
      write_id      = AXI_ID_W'(s4_id);
      write_size    = 3'd6;
      write_strobe  = s4_strobe;
    end
  end

endmodule
