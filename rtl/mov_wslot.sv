// =============================================================================
// mov_wslot.sv
// Write side of one slot
// =============================================================================

module mov_wslot
  import copy_seq_pkg::*;
  import mov_pkg::*;
(
  input  logic                   clk,
  input  logic                   reset_n,
  input  logic                   scan_mode,

  // copy load
  input  logic                   load_valid,
  input  logic [REC_W-1:0]       load_rec,
  input  desc_t                  load_desc,
  output logic                   room,

  // copy fields read from the release record
  output logic                   copy_request,
  input  logic                   copy_grant,
  input  copy_shape_t            record_shape,

  // window fill and line completion
  output logic                   fetch_room,
  output logic                   fetch_room_two,
  output logic                   fetch_front,
  output logic                   fetch_starting,
  input  logic                   fetch_valid,
  input  logic [LINE_W-1:0]      fetch_line,
  input  logic                   fetch_done,
  input  logic                   fetch_error,
  input  logic                   return_valid,
  input  logic [LINE_W-1:0]      return_line,
  input  logic                   return_error,

  // next write
  output logic                   ready,
  input  logic                   grant,
  output write_entry_t           write_entry_n,
  output write_shape_t           write_shape_n,
  output logic                   write_pass_a,
  output logic                   write_pass_b,
  output logic                   write_error,
  output logic                   write_copy_last
);

  localparam int LINES_W = ROW_LEN_W - 5;
  localparam int WINDOW  = 3;

  // ---------------------------------------------------------------------------
  // Queued copy
  // ---------------------------------------------------------------------------

  // A queued copy keeps only its record; its fields are read from the
  // record when it becomes the active copy.
  logic                   queue_valid;
  logic [REC_W-1:0]       queue_rec;
  logic                   promote;
  logic                   queue_valid_next;

  assign queue_valid_next = load_valid | (queue_valid & ~promote);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      queue_valid <= 1'b0;
      room        <= 1'b0;
    end else begin
      queue_valid <= queue_valid_next;
      room        <= ~queue_valid_next;
    end
  end

  // Registers loaded from one source are clock-gated by their load.
  logic queue_clock;

  clk_gate u_queue_gate (
    .clk     (clk),
    .en      (load_valid),
    .test_en (scan_mode),
    .gclk    (queue_clock)
  );

  always_ff @(posedge queue_clock) begin
    queue_rec <= load_rec;
  end

  // ---------------------------------------------------------------------------
  // Active copy and row
  // ---------------------------------------------------------------------------

  typedef enum logic [2:0] {
    SLOT_IDLE,
    SLOT_FETCH,
    SLOT_LOAD,
    SLOT_SUM,
    SLOT_SETUP,
    SLOT_RUN
  } slot_state_t;

  slot_state_t            state;
  logic [ADDR_W-1:0]      row_dst;
  logic [5:0]             src_offset;
  logic [ROW_LEN_W-1:0]   row_end;
  logic [ROW_COUNT_W-1:0] last_row;
  logic [5:0]             src_pitch;
  logic [PITCH_W-1:0]     dst_pitch;
  logic [REC_W-1:0]       rec;
  logic [STREAM_W-1:0]    stream;

  logic [5:0]             rotation;

  // next row's destination, added in the setup cycle
  logic [PITCH_W:0]          next_low;
  logic [ADDR_W-PITCH_W-1:0] next_high;
  logic [5:0]             end_byte;
  logic [LINES_W-1:0]     row_last_line;
  logic                   end_high;

  // next write of the active copy
  logic [LINES_W-1:0]     line_offset;
  logic [5:0]             first_byte;
  logic [5:0]             last_byte;
  logic                   two;
  logic                   pass_a;
  logic                   pass_b;
  logic                   row_last;
  logic                   copy_last;

  logic                   run_grant;
  logic                   next_row;
  logic                   finish;

  assign run_grant = grant & (state == SLOT_RUN);
  assign next_row  = run_grant & row_last & ~copy_last;
  assign finish    = run_grant & copy_last;
  assign promote   = queue_valid & ((state == SLOT_IDLE) | finish);

  // Row setup over two cycles: the sums, then the first write. A byte at
  // offset b of a destination line comes from byte (b + rotation) mod 64
  // of the merged line. The low source line of the pair is needed when the
  // first byte does not wrap, the high one when the last byte does.
  logic [5:0]             sum_rotation;
  logic [ROW_LEN_W:0]     sum_end;
  logic                   sum_low;
  logic [LINES_W-1:0]     setup_lines_left;
  logic [5:0]             setup_end_byte;
  logic                   setup_row_last;
  logic [5:0]             setup_last_byte;
  logic                   setup_high;
  logic                   setup_end_high;

  logic sum_clock;

  clk_gate u_sum_gate (
    .clk     (clk),
    .en      (state == SLOT_SUM),
    .test_en (scan_mode),
    .gclk    (sum_clock)
  );

  always_ff @(posedge sum_clock) begin
    sum_rotation <= src_offset - row_dst[5:0];
    sum_end      <= {{(ROW_LEN_W-5){1'b0}}, row_dst[5:0]} + {1'b0, row_end};
    sum_low      <= src_offset >= row_dst[5:0];
  end

  assign setup_lines_left = sum_end[ROW_LEN_W:6];
  assign setup_end_byte   = sum_end[5:0];
  assign setup_row_last   = setup_lines_left == '0;
  assign setup_last_byte  = setup_row_last ? setup_end_byte : 6'd63;
  assign setup_high       = ({1'b0, setup_last_byte} + {1'b0, sum_rotation}) > 7'd63;
  assign setup_end_high   = ({1'b0, setup_end_byte} + {1'b0, sum_rotation}) > 7'd63;

  // Following write within the row
  logic                   follow_row_last;
  logic                   follow_high;

  assign follow_row_last = line_offset == row_last_line;
  assign follow_high     = follow_row_last ? end_high : (rotation != 6'd0);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      state <= SLOT_IDLE;
    end else if (promote) begin
      state <= SLOT_FETCH;
    end else if ((state == SLOT_FETCH) & copy_grant) begin
      state <= SLOT_LOAD;
    end else if (state == SLOT_LOAD) begin
      state <= SLOT_SUM;
    end else if (state == SLOT_SUM) begin
      state <= SLOT_SETUP;
    end else if (state == SLOT_SETUP) begin
      state <= SLOT_RUN;
    end else if (next_row) begin
      state <= SLOT_SUM;
    end else if (finish) begin
      state <= SLOT_IDLE;
    end
  end

  // The record leaves the memory straight into the copy registers.
  logic copy_clock;

  assign copy_request = state == SLOT_FETCH;

  clk_gate u_copy_gate (
    .clk     (clk),
    .en      (state == SLOT_LOAD),
    .test_en (scan_mode),
    .gclk    (copy_clock)
  );

  always_ff @(posedge copy_clock) begin
    row_end   <= record_shape.row_len - 1'b1;
    src_pitch <= record_shape.src_pitch_low;
    dst_pitch <= record_shape.dst_pitch;
    stream    <= record_shape.stream;
    last_row  <= record_shape.row_count - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (promote) begin
      rec <= queue_rec;
    end
  end

  logic [ROW_COUNT_W-1:0] row_index;

  always_ff @(posedge clk) begin
    if (state == SLOT_LOAD) begin
      row_dst    <= record_shape.dst_addr;
      src_offset <= record_shape.src_low;
      row_index  <= '0;
    end else if (next_row) begin
      row_index  <= row_index + 1'b1;
      row_dst    <= {next_low[PITCH_W] ? next_high : row_dst[ADDR_W-1:PITCH_W], next_low[PITCH_W-1:0]};
      src_offset <= src_offset + src_pitch;
    end
  end

  logic setup_clock;

  clk_gate u_setup_gate (
    .clk     (clk),
    .en      (state == SLOT_SETUP),
    .test_en (scan_mode),
    .gclk    (setup_clock)
  );

  always_ff @(posedge setup_clock) begin
    next_low      <= {1'b0, row_dst[PITCH_W-1:0]} + {1'b0, dst_pitch};
    next_high     <= row_dst[ADDR_W-1:PITCH_W] + 1'b1;
    rotation      <= sum_rotation;
    end_byte      <= setup_end_byte;
    end_high      <= setup_end_high;
    row_last_line <= setup_lines_left - 1'b1;
  end

  always_ff @(posedge clk) begin
    if (state == SLOT_SETUP) begin
      line_offset  <= '0;
      first_byte   <= row_dst[5:0];
      last_byte    <= setup_last_byte;
      two          <= sum_low & setup_high;
      pass_a       <= setup_row_last | sum_low;
      pass_b       <= setup_row_last & sum_low & setup_high;
      row_last     <= setup_row_last;
      copy_last    <= setup_row_last & (row_index == last_row);
    end else if (run_grant & ~row_last) begin
      line_offset  <= line_offset + 1'b1;
      first_byte   <= 6'd0;
      last_byte    <= follow_row_last ? end_byte : 6'd63;
      two          <= follow_high;
      pass_a       <= 1'b1;
      pass_b       <= follow_row_last & follow_high;
      row_last     <= follow_row_last;
      copy_last    <= follow_row_last & (row_index == last_row);
    end
  end

  // ---------------------------------------------------------------------------
  // Line window
  // ---------------------------------------------------------------------------

  // The front of the slot's line list, in read order. Both next windows,
  // kept and advanced past the granted write's lines, are formed from
  // registers, so the grant only selects between them.
  logic [WINDOW-1:0][LINE_W-1:0] window_line;
  logic [WINDOW-1:0]             window_done;
  logic [WINDOW-1:0]             window_error;
  logic [2:0]                    window_count;
  logic [1:0]                    shift;
  logic [WINDOW-1:0]             updated_done;
  logic [WINDOW-1:0]             updated_error;
  logic [WINDOW-1:0][LINE_W-1:0] kept_line;
  logic [WINDOW-1:0]             kept_done;
  logic [WINDOW-1:0]             kept_error;
  logic [WINDOW-1:0][LINE_W-1:0] moved_line;
  logic [WINDOW-1:0]             moved_done;
  logic [WINDOW-1:0]             moved_error;
  logic [2:0]                    moved_position;
  logic                          front_returning;

  assign shift          = {pass_b, pass_a & ~pass_b};
  assign moved_position = window_count - {1'b0, shift};
  assign fetch_room     = window_count < 3'(WINDOW);
  assign fetch_room_two = window_count < 3'(WINDOW - 1);
  assign fetch_front    = (window_count != 3'd0) & window_done[0];
  assign fetch_starting = (window_count != 3'd0) & ~window_done[0] & front_returning;

  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      logic returning;
      returning            = return_valid & (return_line == window_line[entry]);
      updated_done[entry]  = window_done[entry] | returning;
      updated_error[entry] = returning ? return_error : window_error[entry];
    end
  end

  assign front_returning = return_valid & (return_line == window_line[0]);

  always_comb begin
    for (int entry = 0; entry < WINDOW; entry++) begin
      kept_line[entry]   = window_line[entry];
      kept_done[entry]   = updated_done[entry];
      kept_error[entry]  = updated_error[entry];
      moved_line[entry]  = window_line[entry];
      moved_done[entry]  = updated_done[entry];
      moved_error[entry] = updated_error[entry];
      for (int source = 1; source < WINDOW; source++) begin
        if ((entry + source < WINDOW) & (2'(source) == shift)) begin
          moved_line[entry]  = window_line[entry+source];
          moved_done[entry]  = updated_done[entry+source];
          moved_error[entry] = updated_error[entry+source];
        end
      end
      if (fetch_valid & (window_count == 3'(entry))) begin
        kept_line[entry]  = fetch_line;
        kept_done[entry]  = fetch_done;
        kept_error[entry] = fetch_error;
      end
      if (fetch_valid & (moved_position == 3'(entry))) begin
        moved_line[entry]  = fetch_line;
        moved_done[entry]  = fetch_done;
        moved_error[entry] = fetch_error;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      window_count <= '0;
    end else if (run_grant) begin
      window_count <= moved_position + 3'(fetch_valid);
    end else begin
      window_count <= window_count + 3'(fetch_valid);
    end
  end

  always_ff @(posedge clk) begin
    if (run_grant) begin
      window_line  <= moved_line;
      window_done  <= moved_done;
      window_error <= moved_error;
    end else begin
      window_line  <= kept_line;
      window_done  <= kept_done;
      window_error <= kept_error;
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n) load_valid |-> room);
  assert property (@(posedge clk) disable iff (!reset_n) load_valid |-> (~queue_valid | promote));
  assert property (@(posedge clk) disable iff (!reset_n) fetch_valid |-> (window_count < 3'(WINDOW)));

  // The sequencer loads only copies that move data, so an empty copy never
  // reaches a slot and the write side has no path for one.
  assert property (@(posedge clk) disable iff (!reset_n)
    load_valid |-> ~(load_desc.empty | (load_desc.row_len == '0) | (load_desc.row_count == '0)));

  // ---------------------------------------------------------------------------
  // Next write
  // ---------------------------------------------------------------------------

  // The slot is ready when its next write's lines are complete. The flag
  // is registered from both outcomes of this cycle's grant, so the pick
  // starts from a register.
  logic [2:0]  kept_count;
  logic [2:0]  moved_count;
  slot_state_t kept_state;
  logic        kept_two;
  logic        kept_ready;
  logic        moved_ready;

  assign kept_count  = window_count + 3'(fetch_valid);
  assign moved_count = moved_position + 3'(fetch_valid);

  always_comb begin
    if (state == SLOT_SUM) begin
      kept_state = SLOT_SETUP;
    end else if (state == SLOT_SETUP) begin
      kept_state = SLOT_RUN;
    end else begin
      kept_state = state;
    end
  end

  assign kept_two = (state == SLOT_SETUP) ? (sum_low & setup_high) : two;

  assign kept_ready = (kept_state == SLOT_RUN)
                    & (kept_count != 3'd0) & kept_done[0]
                    & (~kept_two | ((kept_count > 3'd1) & kept_done[1]));

  assign moved_ready = ~row_last & (moved_count != 3'd0) & moved_done[0]
                     & (~follow_high | ((moved_count > 3'd1) & moved_done[1]));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ready <= 1'b0;
    end else if (grant) begin
      ready <= moved_ready;
    end else begin
      ready <= kept_ready;
    end
  end

  // The write's fields leave inverted, straight from the flops' inverted
  // outputs; the pick inverts them once.
  always_comb begin
    write_entry_n.rec          = ~rec;
    write_entry_n.stream       = ~stream;
    write_entry_n.line_a       = ~window_line[0];
    write_entry_n.line_b       = ~window_line[1];
    write_entry_n.two          = ~two;
    write_entry_n.row          = ~row_index;
    write_entry_n.line         = ~line_offset;
    write_entry_n.row_last     = ~row_last;
    write_shape_n.line_address = ~row_dst[ADDR_W-1:6];
    write_shape_n.rotation     = ~rotation;
    write_shape_n.first_byte   = ~first_byte;
    write_shape_n.last_byte    = ~last_byte;
  end

  assign write_pass_a    = pass_a;
  assign write_pass_b    = pass_b;
  assign write_error     = window_error[0] | (two & window_error[1]);
  assign write_copy_last = copy_last;

endmodule
