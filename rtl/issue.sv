// =============================================================================
// issue.sv
// Read issue loop, AR credits and poll share
// =============================================================================

module issue
  import copy_seq_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 reset_n,

  // slots
  input  logic [N_SLOTS-1:0]                   slot_want,
  input  logic [N_SLOTS-1:0]                   slot_last,
  input  logic [N_SLOTS-1:0]                   slot_tail,
  input  logic [N_SLOTS-1:0]                   slot_bank,
  input  logic [N_SLOTS-1:0][LINE_ADDR_W-1:0]  slot_line,
  output logic [N_SLOTS-1:0]                   slot_grant,

  // pollers
  input  logic [N_STREAMS-1:0]                 poll_request,
  output logic [N_STREAMS-1:0]                 poll_grant,
  output logic [N_STREAMS-1:0]                 poll_stage,
  input  logic [SEM_ADDR_W-1:0]                poll_stage_addr,

  // buffer lines
  input  logic [1:0]                           bank_free,
  input  logic [1:0][6:0]                      bank_free_line,
  input  logic [1:0]                           bank_second,
  input  logic [1:0][6:0]                      bank_second_line,
  output logic                                 line_alloc_valid,
  output logic                                 line_alloc_bank,
  output logic [SLOT_W-1:0]                    line_alloc_slot,

  // read requests
  output logic                                 ar_valid,
  output logic [ADDR_W-1:0]                    ar_addr,
  output logic [AXI_ID_W-1:0]                  ar_id,
  output logic [2:0]                           ar_size,
  input  logic                                 ar_credit
);

  localparam int CREDIT_W = $clog2(AR_CREDITS + 1);

  // A slot keeps the grant for BURST_LINES reads, and on to the end of its
  // copy when no more than BURST_LINES reads would be left. Spreading a
  // copy's reads over many slots would make every slot finish its reads at
  // the same time and wait on its write side together, which leaves the
  // loop idle when there are few slots. Runs of 32 lines, and a last run of
  // 33 to 64 lines, keep one line per cycle down to 6 slots.
  localparam int BURST_LINES = 32;

  // ---------------------------------------------------------------------------
  // Credits
  // ---------------------------------------------------------------------------

  logic [CREDIT_W-1:0] credits;
  logic [CREDIT_W-1:0] credits_held;
  logic [CREDIT_W-1:0] credits_taken;
  logic                credit_ok;
  logic                issue_now;

  assign credit_ok     = (credits != '0);
  assign credits_held  = credits + CREDIT_W'(ar_credit);
  assign credits_taken = credits - CREDIT_W'(!ar_credit);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      credits <= CREDIT_W'(AR_CREDITS);
    end else begin
      credits <= issue_now ? credits_taken : credits_held;
    end
  end

  // ---------------------------------------------------------------------------
  // Banks
  // ---------------------------------------------------------------------------

  // A bank that is allocated in this cycle has given its first offer to
  // the grant before, so a grant to it now takes the second offer. Both
  // choices are made from registers.
  logic [1:0]      bank_taken;
  logic [1:0]      bank_ok;
  logic [1:0][6:0] bank_offer_line;

  for (genvar bank = 0; bank < 2; bank++) begin : g_bank
    assign bank_taken[bank]      = line_alloc_valid & (line_alloc_bank == 1'(bank));
    assign bank_ok[bank]         = bank_taken[bank] ? bank_second[bank] : bank_free[bank];
    assign bank_offer_line[bank] = bank_taken[bank] ? bank_second_line[bank] : bank_free_line[bank];
  end

  // ---------------------------------------------------------------------------
  // Arbitration
  // ---------------------------------------------------------------------------

  // Polls go first. Each stream polls at most once per round trip, so they
  // take a small share of the read requests. A granted poll waits one cycle
  // in the stage register while its address is read out of the queue heads,
  // and no read is granted in that cycle.
  //
  // One round-robin pointer serves the slots that ask for bank 0 and those
  // that ask for bank 1, with one pick for each. The free lines of the
  // buffer only choose between the two picks at the end, so the buffer's
  // offer does not run through the arbiter.
  logic [N_STREAMS-1:0]            poll_pick;
  logic                            poll_win;
  logic                            poll_staged;
  logic                            data_win;
  logic [N_SLOTS-1:0]              above_last;
  logic [1:0][N_SLOTS-1:0]         bank_request;
  logic [1:0][N_SLOTS-1:0]         bank_pick;
  logic [N_SLOTS-1:0]              below_zero;
  logic                            zero_seen;
  logic [1:0]                      bank_wrapped;
  logic [1:0]                      bank_has;
  logic [1:0]                      bank_use;
  logic                            first_is_one;
  logic                            choose_one;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic [N_SLOTS-1:0] masked;
      logic [N_SLOTS-1:0] pool;
      logic               seen;
      for (int slot = 0; slot < N_SLOTS; slot++) begin
        bank_request[bank][slot] = slot_want[slot] & (slot_bank[slot] == 1'(bank));
      end
      masked             = bank_request[bank] & above_last;
      bank_wrapped[bank] = (masked == '0);
      pool               = bank_wrapped[bank] ? bank_request[bank] : masked;
      seen               = 1'b0;
      for (int slot = 0; slot < N_SLOTS; slot++) begin
        bank_pick[bank][slot] = pool[slot] & ~seen;
        seen                  = seen | pool[slot];
      end
      bank_has[bank] = (bank_request[bank] != '0);
    end
  end

  // Order of the two picks from the pointer
  always_comb begin
    zero_seen = 1'b0;
    for (int slot = 0; slot < N_SLOTS; slot++) begin
      below_zero[slot] = ~zero_seen & ~bank_pick[0][slot];
      zero_seen        = zero_seen | bank_pick[0][slot];
    end
  end

  assign first_is_one = (bank_wrapped[0] & ~bank_wrapped[1])
                      | ((bank_wrapped[0] == bank_wrapped[1]) & ((bank_pick[1] & below_zero) != '0));

  assign bank_use[0] = bank_has[0] & bank_ok[0];
  assign bank_use[1] = bank_has[1] & bank_ok[1];
  assign choose_one  = bank_use[1] & (~bank_use[0] | first_is_one);

  assign poll_win  = credit_ok & ~poll_staged & (poll_request != '0);
  assign data_win  = credit_ok & ~poll_staged & (poll_request == '0) & (bank_use != '0);
  assign issue_now = poll_win | data_win;

  seq_rr_arb #(.WIDTH(N_STREAMS)) u_poll_arb (
    .clk     (clk),
    .reset_n (reset_n),
    .request (poll_request),
    .advance (poll_win),
    .hold    (1'b0),
    .grant   (poll_pick)
  );

  assign slot_grant = data_win ? (choose_one ? bank_pick[1] : bank_pick[0]) : '0;
  assign poll_grant = poll_win ? poll_pick : '0;

  // ---------------------------------------------------------------------------
  // Pointer and burst
  // ---------------------------------------------------------------------------

  // The next pointer and burst count are formed for both picks before the
  // choice between them, so that the choice only selects registered values.
  // Whether each slot would keep the grant is known from registers before
  // the pick.
  logic [1:0][N_SLOTS-1:0] bank_above;
  logic [1:0]              bank_hold;
  logic [N_SLOTS-1:0]      slot_keep;
  logic [4:0]              burst;
  logic [4:0]              burst_next;

  assign slot_keep = ~slot_last & ({N_SLOTS{burst != 5'(BURST_LINES - 1)}} | slot_tail);

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      logic seen;
      seen = 1'b0;
      for (int slot = 0; slot < N_SLOTS; slot++) begin
        bank_above[bank][slot] = seen;
        seen                   = seen | bank_pick[bank][slot];
      end
      bank_hold[bank] = (bank_pick[bank] & slot_keep) != '0;
      if (bank_hold[bank]) begin
        bank_above[bank] = bank_above[bank] | bank_pick[bank];
      end
    end
  end

  assign burst_next = burst + 1'b1;

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      burst      <= '0;
      above_last <= '0;
    end else if (data_win) begin
      burst      <= bank_hold[choose_one] ? burst_next : '0;
      above_last <= choose_one ? bank_above[1] : bank_above[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Granted request
  // ---------------------------------------------------------------------------

  // The line of each bank's pick is selected before the bank is known
  logic [1:0][LINE_ADDR_W-1:0] bank_line;
  logic [1:0][SLOT_W-1:0]      bank_slot;
  logic [STREAM_W-1:0]         stage_stream;

  always_comb begin
    for (int bank = 0; bank < 2; bank++) begin
      bank_line[bank] = '0;
      bank_slot[bank] = '0;
      for (int slot = 0; slot < N_SLOTS; slot++) begin
        bank_line[bank] = bank_line[bank] | (bank_pick[bank][slot] ? slot_line[slot] : '0);
        bank_slot[bank] = bank_slot[bank] | (bank_pick[bank][slot] ? SLOT_W'(slot) : '0);
      end
    end
    stage_stream = '0;
    for (int stream = 0; stream < N_STREAMS; stream++) begin
      stage_stream = stage_stream | (poll_stage[stream] ? STREAM_W'(stream) : '0);
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      poll_staged <= 1'b0;
      poll_stage  <= '0;
    end else begin
      poll_staged <= poll_win;
      poll_stage  <= poll_grant;
    end
  end

  // The granted request is registered here, beside the arbiter, before it
  // travels to the AR buffer.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_valid         <= 1'b0;
      line_alloc_valid <= 1'b0;
    end else begin
      ar_valid         <= data_win | poll_staged;
      line_alloc_valid <= data_win;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      ar_addr         <= '0;
      ar_id           <= '0;
      ar_size         <= '0;
      line_alloc_bank <= 1'b0;
      line_alloc_slot <= '0;
    end else if (poll_staged) begin
      ar_addr <= {poll_stage_addr, 3'b000};
      ar_id   <= ID_SEM_BASE | AXI_ID_W'(stage_stream);
      ar_size <= 3'd3;
    end else if (data_win) begin
      ar_addr         <= {(choose_one ? bank_line[1] : bank_line[0]), 6'b000000};
      ar_id           <= {1'b0, choose_one, (choose_one ? bank_offer_line[1] : bank_offer_line[0])};
      ar_size         <= 3'd6;
      line_alloc_bank <= choose_one;
      line_alloc_slot <= choose_one ? bank_slot[1] : bank_slot[0];
    end
  end

  // ---------------------------------------------------------------------------
  // Checks
  // ---------------------------------------------------------------------------

  assert property (@(posedge clk) disable iff (!reset_n) credits <= CREDIT_W'(AR_CREDITS));
  assert property (@(posedge clk) disable iff (!reset_n) !(poll_win & data_win));
  assert property (@(posedge clk) disable iff (!reset_n) $onehot0(poll_stage));

endmodule
