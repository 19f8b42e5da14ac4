// =============================================================================
// rrb.sv
// Read-return buffer, line table and free lists
// =============================================================================

module rrb
  import copy_seq_pkg::*;
(
  input  logic                          clk,
  input  logic                          reset_n,
  input  logic                          scan_mode,

  // line allocation by the issue loop
  input  logic                          line_alloc_valid,
  input  logic                          line_alloc_bank,
  input  logic [SLOT_W-1:0]             line_alloc_slot,
  output logic [1:0]                    bank_free,
  output logic [1:0][6:0]               bank_free_line,
  output logic [1:0]                    bank_second,
  output logic [1:0][6:0]               bank_second_line,

  // data returns
  input  logic                          return_valid,
  input  logic [LINE_W-1:0]             return_line,
  input  logic [511:0]                  return_data_n,
  input  logic                          done_valid,
  input  logic [LINE_W-1:0]             done_line,
  input  logic                          done_error,

  // slot line lists
  output logic [N_SLOTS-1:0]            list_ready,
  output logic [N_SLOTS-1:0]            list_more,
  input  logic [N_SLOTS-1:0]            fetch_grant,
  input  logic [N_SLOTS-1:0]            fetch_flight,
  input  logic                          fetch_valid,
  input  logic [SLOT_W-1:0]             fetch_slot,
  output logic [LINE_W-1:0]             fetch_line,
  output logic                          fetch_done,
  output logic                          fetch_error,

  // line reads for the aligner
  input  logic [1:0]                    read_enable,
  input  logic [1:0][6:0]               read_address,
  input  logic [1:0]                    read_capture,
  output logic [1:0][511:0]             read_data,

  // use counts
  input  logic                          use_valid,
  input  logic [LINE_W-1:0]             use_line_a,
  input  logic [LINE_W-1:0]             use_line_b,
  input  logic                          use_two,
  input  logic                          use_pass_a,
  input  logic                          use_pass_b,
  input  logic                          ack_valid,
  input  logic [LINE_W-1:0]             ack_line_a,
  input  logic [LINE_W-1:0]             ack_line_b,
  input  logic                          ack_two
);

  // ---------------------------------------------------------------------------
  // Line table
  // ---------------------------------------------------------------------------

  logic [N_LINES-1:0]              line_used;
  logic [N_LINES-1:0][1:0]         line_count;
  logic [N_LINES-1:0]              line_complete;
  logic [N_LINES-1:0]              line_error;
  logic [N_LINES-1:0][LINE_W-1:0]  line_next;

  logic [LINE_W-1:0]               alloc_line;
  logic [N_LINES-1:0]              alloc_hit;
  logic [1:0][BANK_LINES-1:0]      offer_onehot;

  assign alloc_line = {line_alloc_bank, bank_free_line[line_alloc_bank]};

  // The hit of each line is decoded from its bank's registered offer, so
  // the allocation inputs only qualify it.
  for (genvar bank = 0; bank < 2; bank++) begin : g_hit
    assign offer_onehot[bank] = BANK_LINES'(1) << bank_free_line[bank];
    assign alloc_hit[bank*BANK_LINES +: BANK_LINES] = {BANK_LINES{line_alloc_valid & (line_alloc_bank == 1'(bank))}}
                                                    & offer_onehot[bank];
  end

  // A line's count holds the writes that used it and are not yet answered,
  // plus one until the write side has passed it, so a line is free exactly
  // when its count is zero. The use that passes a line adds nothing.
  always_ff @(posedge clk) begin
    for (int line = 0; line < N_LINES; line++) begin
      logic increment;
      logic decrement;
      increment = use_valid & (((use_line_a == LINE_W'(line)) & ~use_pass_a)
                             | (use_two & (use_line_b == LINE_W'(line)) & ~use_pass_b));
      decrement = ack_valid & ((ack_line_a == LINE_W'(line)) | (ack_two & (ack_line_b == LINE_W'(line))));
      if (!reset_n) begin
        line_count[line] <= 2'd0;
      end else if (alloc_hit[line]) begin
        line_count[line] <= 2'd1;
      end else begin
        line_count[line] <= line_count[line] + 2'(increment) - 2'(decrement);
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int line = 0; line < N_LINES; line++) begin
      if (alloc_hit[line]) begin
        line_complete[line] <= 1'b0;
        line_error[line]    <= 1'b0;
      end else if (done_valid & (done_line == LINE_W'(line))) begin
        line_complete[line] <= 1'b1;
        line_error[line]    <= done_error;
      end
    end
  end

  for (genvar line = 0; line < N_LINES; line++) begin : g_used
    assign line_used[line] = line_count[line] != 2'd0;
  end

  // ---------------------------------------------------------------------------
  // Free offers
  // ---------------------------------------------------------------------------

  // Each bank offers two free lines. An offer holds until it is taken,
  // because the issue loop registers it a cycle before the allocation. The
  // allocation always takes the first offer and the second moves up, so a
  // grant in the cycle of an allocation to the same bank uses the second.
  // One search leaves out both offers, so it gives the next offer whether
  // or not one is taken.
  for (genvar bank = 0; bank < 2; bank++) begin : g_offer
    logic [BANK_LINES-1:0] free_vector;
    logic [BANK_LINES-1:0] second_onehot;
    logic [BANK_LINES-1:0] search_vector;
    logic                  search_found;
    logic [6:0]            search_index;
    logic                  taken;

    assign second_onehot = BANK_LINES'(1) << bank_second_line[bank];
    assign free_vector   = ~line_used[bank*BANK_LINES +: BANK_LINES];
    assign search_vector = free_vector
                         & ~(offer_onehot[bank] & {BANK_LINES{bank_free[bank]}})
                         & ~(second_onehot & {BANK_LINES{bank_second[bank]}});
    assign taken         = line_alloc_valid & (line_alloc_bank == 1'(bank));

    mov_first #(.N(BANK_LINES), .W(7)) u_search (
      .request (search_vector),
      .found   (search_found),
      .index   (search_index)
    );

    always_ff @(posedge clk) begin
      if (!reset_n) begin
        bank_free[bank]        <= 1'b0;
        bank_free_line[bank]   <= '0;
        bank_second[bank]      <= 1'b0;
        bank_second_line[bank] <= '0;
      end else if (taken & bank_second[bank]) begin
        bank_free_line[bank]   <= bank_second_line[bank];
        bank_second[bank]      <= search_found;
        bank_second_line[bank] <= search_index;
      end else if (taken | ~bank_free[bank]) begin
        bank_free[bank]        <= search_found;
        bank_free_line[bank]   <= search_index;
      end else if (~bank_second[bank]) begin
        bank_second[bank]      <= search_found;
        bank_second_line[bank] <= search_index;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Slot line lists
  // ---------------------------------------------------------------------------

  // Each list holds the lines of a slot not yet taken into its write window.
  localparam int SLOT_INDEX_W = $clog2(N_SLOTS);

  logic [N_SLOTS-1:0][LINE_W-1:0] list_head;
  logic [N_SLOTS-1:0][LINE_W-1:0] list_tail;
  logic [SLOT_INDEX_W-1:0]        alloc_slot;
  logic [SLOT_INDEX_W-1:0]        take_slot;
  logic [LINE_W-1:0]              alloc_tail;
  logic                           alloc_ready;

  assign alloc_slot = line_alloc_slot[SLOT_INDEX_W-1:0];
  assign take_slot  = fetch_slot[SLOT_INDEX_W-1:0];

  // The slot index has more codes than there are slots, so the allocating
  // slot's list is selected by compare and an unused code reads 0.
  always_comb begin
    alloc_tail  = '0;
    alloc_ready = 1'b0;
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      if (alloc_slot == SLOT_INDEX_W'(slot)) begin
        alloc_tail  = list_tail[slot];
        alloc_ready = list_ready[slot];
      end
    end
  end

  // A list with a fetch in flight can give another line only if it has two.
  for (genvar slot = 0; slot < N_SLOTS; slot++) begin : g_more
    assign list_more[slot] = list_ready[slot] & (list_head[slot] != list_tail[slot]);
  end

  // Each successor field is clock-gated by its own write.
  logic [N_LINES-1:0] next_write;

  assign next_write = {N_LINES{line_alloc_valid & alloc_ready}} & (N_LINES'(1) << alloc_tail);

  for (genvar line = 0; line < N_LINES; line++) begin : g_next
    logic next_clock;

    clk_gate u_next_gate (
      .clk     (clk),
      .en      (next_write[line]),
      .test_en (scan_mode),
      .gclk    (next_clock)
    );

    logic [LINE_W-1:0] stored;

    always_ff @(posedge next_clock) begin
      stored <= alloc_line;
    end

    assign line_next[line] = stored;
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      list_ready <= '0;
    end else begin
      for (int slot = 0; slot < N_SLOTS; slot++) begin
        logic append;
        logic take;
        logic single;
        append = line_alloc_valid & (line_alloc_slot == SLOT_W'(slot));
        take   = fetch_valid & (fetch_slot == SLOT_W'(slot));
        single = list_head[slot] == list_tail[slot];
        if (append) begin
          list_ready[slot] <= 1'b1;
        end else if (take & single) begin
          list_ready[slot] <= 1'b0;
        end
      end
    end
  end

  // Only the fetched list advances, so one table read serves every slot.
  logic [LINE_W-1:0] fetch_next;

  assign fetch_next = line_next[fetch_line];

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      logic append;
      logic take;
      logic single;
      append = line_alloc_valid & (line_alloc_slot == SLOT_W'(slot));
      take   = fetch_valid & (fetch_slot == SLOT_W'(slot));
      single = list_head[slot] == list_tail[slot];
      if (append & (~list_ready[slot] | (take & single))) begin
        list_head[slot] <= alloc_line;
      end else if (take & ~single) begin
        list_head[slot] <= fetch_next;
      end
      if (append) begin
        list_tail[slot] <= alloc_line;
      end
    end
  end

  // The line of a granted fill is registered with the one-hot grant. A
  // slot filled again at once takes the successor of the line in flight.
  logic [LINE_W-1:0] granted_head;

  always_comb begin
    granted_head = '0;
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      granted_head = granted_head | (fetch_grant[slot] ? list_head[slot] : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (fetch_grant != '0) begin
      if ((fetch_grant & fetch_flight) != '0) begin
        fetch_line <= fetch_next;
      end else begin
        fetch_line <= granted_head;
      end
    end
  end

  // Completion in the same cycle is passed straight to the window.
  logic fetch_returning;

  assign fetch_returning = done_valid & (done_line == fetch_line);
  assign fetch_done      = line_complete[fetch_line] | fetch_returning;
  assign fetch_error     = fetch_returning ? done_error : line_error[fetch_line];

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n) line_alloc_valid |-> bank_free[line_alloc_bank]);
  assert property (@(posedge clk) disable iff (!reset_n) (bank_second & ~bank_free) == 2'b00);
  assert property (@(posedge clk) disable iff (!reset_n) fetch_valid |-> ((take_slot < SLOT_INDEX_W'(N_SLOTS)) && list_ready[take_slot]));
  assert property (@(posedge clk) disable iff (!reset_n) (use_valid & use_two) |-> (use_line_a[7] != use_line_b[7]));
  assert property (@(posedge clk) disable iff (!reset_n) return_valid |-> line_used[return_line]);

  // ---------------------------------------------------------------------------
  // Macros
  // ---------------------------------------------------------------------------

  // Bank b holds lines 128b to 128b+127, and slice i holds bytes 8i to 8i+7.
  // A return is written straight from the port register. Lines are stored
  // inverted, because the kit's flops have only an inverted output: the
  // port register then writes the macros, and the macros load the output
  // registers, without an inverter between them.
  logic [1:0][511:0] macro_data;
  logic [1:0]        capture_clock;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    for (genvar slice = 0; slice < 8; slice++) begin : g_slice
      rf_128x64 u_rf (
        .clk           (clk),
        .write_enable  (return_valid & (return_line[7] == 1'(bank))),
        .write_address (return_line[6:0]),
        .write_data    (return_data_n[64*slice +: 64]),
        .read_enable   (read_enable[bank]),
        .read_address  (read_address[bank]),
        .read_data     (macro_data[bank][64*slice +: 64])
      );
    end

    logic [511:0] captured;

    clk_gate u_capture_gate (
      .clk     (clk),
      .en      (read_capture[bank]),
      .test_en (scan_mode),
      .gclk    (capture_clock[bank])
    );

    always_ff @(posedge capture_clock[bank]) begin
      captured <= macro_data[bank];
    end

    assign read_data[bank] = ~captured;
  end

endmodule
