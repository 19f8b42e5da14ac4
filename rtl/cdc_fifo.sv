// =============================================================================
// cdc_fifo.sv
// Gray-pointer crossing FIFO with flush handshake
// =============================================================================

module cdc_fifo #(
  parameter int WIDTH = 64,
  parameter int DEPTH = 8
) (
  // write side
  input  logic             write_clk,
  input  logic             write_rst_n,
  input  logic             write_valid,
  output logic             write_ready,
  input  logic [WIDTH-1:0] write_data,
  output logic             write_open,
  output logic             write_open_next,

  // read side
  input  logic             read_clk,
  input  logic             read_rst_n,
  output logic             read_valid,
  input  logic             read_ready,
  output logic [WIDTH-1:0] read_data,
  output logic             read_open
);

  localparam int INDEX_W = $clog2(DEPTH);
  localparam int POINTER_W = INDEX_W + 1;

  // ---------------------------------------------------------------------------
  // Storage, written in the write clock
  // ---------------------------------------------------------------------------

  logic [WIDTH-1:0] storage [DEPTH];

  // ---------------------------------------------------------------------------
  // Write side
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    W_RUN,
    W_REQUEST,
    W_ZERO,
    W_RELEASE
  } write_state_t;

  logic                 write_unit_rst_n;
  write_state_t         write_state;
  write_state_t         write_state_next;
  logic [POINTER_W-1:0] write_binary;
  logic [POINTER_W-1:0] write_binary_next;
  logic [POINTER_W-1:0] write_gray;
  logic                 write_request;
  logic [POINTER_W-1:0] read_gray_in_write;
  logic                 read_need_in_write;
  logic                 read_ack_in_write;
  logic                 full;
  logic                 push;

  always_ff @(posedge write_clk) begin
    write_unit_rst_n <= write_rst_n;
  end

  assign full = write_gray == {~read_gray_in_write[POINTER_W-1:POINTER_W-2],
                               read_gray_in_write[POINTER_W-3:0]};
  assign write_ready = write_state == W_RUN && !full;
  assign push = write_valid && write_ready;

  // A flush stops writes, waits for the reader to stop and clear its pointer,
  // then clears the write pointer, which the reader ignores until it reads zero.
  always_comb begin
    write_state_next = write_state;
    case (write_state)
      W_RUN: begin
        if (read_need_in_write) begin
          write_state_next = W_REQUEST;
        end
      end
      W_REQUEST: begin
        if (read_ack_in_write) begin
          write_state_next = W_ZERO;
        end
      end
      W_ZERO: begin
        if (read_gray_in_write == '0) begin
          write_state_next = W_RELEASE;
        end
      end
      default: begin
        if (!read_ack_in_write) begin
          write_state_next = read_need_in_write ? W_REQUEST : W_RUN;
        end
      end
    endcase
    if (!write_unit_rst_n) begin
      write_state_next = W_REQUEST;
    end
  end

  always_comb begin
    write_binary_next = write_binary;
    if (write_state_next == W_ZERO) begin
      write_binary_next = '0;
    end else if (push) begin
      write_binary_next = write_binary + 1'b1;
    end
  end

  always_ff @(posedge write_clk) begin
    write_state   <= write_state_next;
    write_request <= write_state_next == W_REQUEST || write_state_next == W_ZERO;
    write_binary  <= write_binary_next;
    write_gray    <= write_binary_next ^ (write_binary_next >> 1);
  end

  always_ff @(posedge write_clk) begin
    if (push) begin
      storage[write_binary[INDEX_W-1:0]] <= write_data;
    end
  end

  assign write_open = write_state == W_RUN;
  assign write_open_next = write_state_next == W_RUN;

  // ---------------------------------------------------------------------------
  // Read side
  // ---------------------------------------------------------------------------

  typedef enum logic [1:0] {
    R_RUN,
    R_NEED,
    R_ACK
  } read_state_t;

  logic                 read_unit_rst_n;
  read_state_t          read_state;
  read_state_t          read_state_next;
  logic [POINTER_W-1:0] read_binary;
  logic [POINTER_W-1:0] read_binary_next;
  logic [POINTER_W-1:0] read_gray;
  logic                 read_need;
  logic                 read_ack;
  logic [POINTER_W-1:0] write_gray_in_read;
  logic                 write_request_in_read;
  logic                 empty;
  logic                 pop;

  always_ff @(posedge read_clk) begin
    read_unit_rst_n <= read_rst_n;
  end

  assign empty = read_gray == write_gray_in_read;
  assign pop = read_state == R_RUN && !empty && (!read_valid || read_ready);

  // The reader stops and clears its pointer as soon as it sees the request,
  // because the writer has stopped using the read pointer by then.
  always_comb begin
    read_state_next = read_state;
    case (read_state)
      R_RUN, R_NEED: begin
        if (write_request_in_read) begin
          read_state_next = R_ACK;
        end
      end
      default: begin
        if (!write_request_in_read && write_gray_in_read == '0) begin
          read_state_next = R_RUN;
        end
      end
    endcase
    if (!read_unit_rst_n) begin
      read_state_next = R_NEED;
    end
  end

  always_comb begin
    read_binary_next = read_binary;
    if (read_state_next == R_ACK) begin
      read_binary_next = '0;
    end else if (pop) begin
      read_binary_next = read_binary + 1'b1;
    end
  end

  always_ff @(posedge read_clk) begin
    read_state  <= read_state_next;
    read_need   <= read_state_next == R_NEED;
    read_ack    <= read_state_next == R_ACK;
    read_binary <= read_binary_next;
    read_gray   <= read_binary_next ^ (read_binary_next >> 1);
  end

  // Output register, loaded after the synchronized write pointer shows the entry
  always_ff @(posedge read_clk) begin
    if (read_state_next != R_RUN) begin
      read_valid <= 1'b0;
    end else if (pop) begin
      read_valid <= 1'b1;
    end else if (read_ready) begin
      read_valid <= 1'b0;
    end
  end

  always_ff @(posedge read_clk) begin
    if (pop) begin
      read_data <= storage[read_binary[INDEX_W-1:0]];
    end
  end

  assign read_open = read_state == R_RUN;

  // ---------------------------------------------------------------------------
  // Synchronizers
  // ---------------------------------------------------------------------------

  for (genvar bit_index = 0; bit_index < POINTER_W; bit_index++) begin : g_pointer_sync
    sync_cell u_write_gray (
      .clk (read_clk),
      .d   (write_gray[bit_index]),
      .q   (write_gray_in_read[bit_index])
    );

    sync_cell u_read_gray (
      .clk (write_clk),
      .d   (read_gray[bit_index]),
      .q   (read_gray_in_write[bit_index])
    );
  end

  sync_cell u_request (
    .clk (read_clk),
    .d   (write_request),
    .q   (write_request_in_read)
  );

  sync_cell u_need (
    .clk (write_clk),
    .d   (read_need),
    .q   (read_need_in_write)
  );

  sync_cell u_ack (
    .clk (write_clk),
    .d   (read_ack),
    .q   (read_ack_in_write)
  );

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // While a side runs, its own pointer and the other side's pointer as seen
  // here are never more than DEPTH entries apart, so a jump is never taken
  // as entries
  function automatic logic [POINTER_W-1:0] gray_to_binary(logic [POINTER_W-1:0] gray);
    logic [POINTER_W-1:0] binary;
    binary[POINTER_W-1] = gray[POINTER_W-1];
    for (int bit_index = POINTER_W - 2; bit_index >= 0; bit_index--) begin
      binary[bit_index] = binary[bit_index+1] ^ gray[bit_index];
    end
    return binary;
  endfunction

  write_sees_reader : assert property (@(posedge write_clk) disable iff (!write_rst_n || !write_unit_rst_n)
    write_state != W_RUN || POINTER_W'(write_binary - gray_to_binary(read_gray_in_write)) <= POINTER_W'(DEPTH));

  read_sees_writer : assert property (@(posedge read_clk) disable iff (!read_rst_n || !read_unit_rst_n)
    read_state != R_RUN || POINTER_W'(gray_to_binary(write_gray_in_read) - read_binary) <= POINTER_W'(DEPTH));

endmodule
