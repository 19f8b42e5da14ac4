// =============================================================================
// wtable.sv
// Write table of outstanding data writes
// =============================================================================

module wtable
  import copy_seq_pkg::*;
  import mov_pkg::*;
(
  input  logic                            clk,
  input  logic                            reset_n,
  input  logic                            scan_mode,

  // entry offer
  output logic                            entry_available,
  output logic [WTAB_W-1:0]               entry_index,
  input  logic                            entry_take,

  // entry write from the aligner
  input  logic                            entry_write,
  input  logic [WTAB_W-1:0]               entry_write_index,
  input  write_entry_t                    entry_write_data,

  // write responses, held while a fault or replay read has the port or
  // the fault queue is nearly full
  input  logic                            response_valid,
  output logic                            response_ready,
  input  logic [AXI_ID_W-1:0]             response_id,
  input  logic [WTAB_W-1:0]               response_id_next,
  input  logic [1:0]                      response_code,
  output logic                            ack_valid,
  output logic                            ack_decode_error,
  output logic                            ack_okay,
  output logic [LINE_W-1:0]               ack_line_a,
  output logic [LINE_W-1:0]               ack_line_b,
  output logic                            ack_two,
  output logic [REC_W-1:0]                ack_rec,
  output logic                            fault_valid,
  output logic [WTAB_W-1:0]               fault_index,
  input  logic                            fault_room,

  // DECERR or EXOKAY at the port, and the stream of its write
  input  logic                            port_error_valid,
  input  logic [WTAB_W-1:0]               port_error_index,
  output logic                            data_error_valid,
  output logic [STREAM_W-1:0]             data_error_stream,

  // entry read for fault records and replays, one cycle after the request
  input  logic                            read_request,
  input  logic                            read_request_next,
  input  logic [WTAB_W-1:0]               read_index_next,
  output write_entry_t                    read_entry,
  output logic [N_WTAB-1:0][STREAM_W-1:0] entry_stream_n
);

  // ---------------------------------------------------------------------------
  // Entries
  // ---------------------------------------------------------------------------

  write_entry_t [N_WTAB-1:0] entry;

  for (genvar index = 0; index < N_WTAB; index++) begin : g_entry
    logic         entry_clock;
    write_entry_t stored;

    clk_gate u_gate (
      .clk     (clk),
      .en      (entry_write & (entry_write_index == WTAB_W'(index))),
      .test_en (scan_mode),
      .gclk    (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      stored <= entry_write_data;
    end

    assign entry[index]          = stored;
    assign entry_stream_n[index] = ~stored.stream;
  end

  // One read port serves the responses and, for a cycle at a time, the
  // fault records and replays. Its index is registered beside the response
  // buffer's output, so the wide read starts from a register.
  logic [WTAB_W-1:0] port_index;

  assign response_ready = ~read_request & fault_room;

  always_ff @(posedge clk) begin
    port_index <= read_request_next ? read_index_next : response_id_next;
  end

  always_ff @(posedge clk) begin
    read_entry <= entry[port_index];
  end

  // ---------------------------------------------------------------------------
  // Responses
  // ---------------------------------------------------------------------------

  // Data writes use IDs below N_WTAB; releases are taken by the record list.
  logic              data_response;
  logic              response_stage;
  logic [1:0]        response_stage_code;
  logic [WTAB_W-1:0] response_stage_index;

  assign data_response = response_valid & response_ready & (response_id < AXI_ID_W'(N_WTAB));

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      response_stage <= 1'b0;
    end else begin
      response_stage <= data_response;
    end
  end

  always_ff @(posedge clk) begin
    if (data_response) begin
      response_stage_code  <= response_code;
      response_stage_index <= response_id[WTAB_W-1:0];
    end
  end

  assign ack_line_a = read_entry.line_a;
  assign ack_line_b = read_entry.line_b;
  assign ack_two    = read_entry.two;
  assign ack_rec    = read_entry.rec;

  // SLVERR keeps the entry and its lines for a replay. EXOKAY is never
  // expected, because no access is exclusive, and is taken as DECERR.
  assign ack_valid        = response_stage & (response_stage_code != RESP_SLVERR);
  assign ack_decode_error = response_stage_code[0];
  assign ack_okay         = ack_valid & (response_stage_code == RESP_OKAY);
  assign fault_valid      = response_stage & (response_stage_code == RESP_SLVERR);
  assign fault_index      = response_stage_index;

  // ---------------------------------------------------------------------------
  // Errors at the port
  // ---------------------------------------------------------------------------

  // The entry of an answered write is kept until its response is taken from
  // the skid buffer, so its stream is read here from the port's ID.
  always_ff @(posedge clk) begin
    if (!reset_n) begin
      data_error_valid <= 1'b0;
    end else begin
      data_error_valid <= port_error_valid;
    end
  end

  always_ff @(posedge clk) begin
    data_error_stream <= entry[port_error_index].stream;
  end

  // ---------------------------------------------------------------------------
  // Entry offer
  // ---------------------------------------------------------------------------

  logic [N_WTAB-1:0] busy;
  logic [N_WTAB-1:0] current_offer;
  logic [N_WTAB-1:0] ack_onehot;
  logic              search_found;
  logic [WTAB_W-1:0] search_index;

  assign current_offer = N_WTAB'(1) << entry_index;
  assign ack_onehot    = N_WTAB'(1) << response_stage_index;

  assert property (@(posedge clk) disable iff (!reset_n) data_response |-> busy[response_id[WTAB_W-1:0]]);

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      busy <= '0;
    end else begin
      busy <= (busy & ~({N_WTAB{ack_valid}} & ack_onehot)) | ({N_WTAB{entry_take}} & current_offer);
    end
  end

  // An offer holds until it is taken. One search leaves out the entry on
  // offer, so it gives the next offer whether or not this one is taken.
  mov_first #(.N(N_WTAB), .W(WTAB_W)) u_search (
    .request (~busy & ~(current_offer & {N_WTAB{entry_available}})),
    .found   (search_found),
    .index   (search_index)
  );

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      entry_available <= 1'b0;
      entry_index     <= '0;
    end else if (entry_take | ~entry_available) begin
      entry_available <= search_found;
      entry_index     <= search_index;
    end
  end

endmodule
