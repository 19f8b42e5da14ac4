// =============================================================================
// cmd_decode.sv
// Command packet assembly and descriptor conversion
// =============================================================================

module cmd_decode
  import copy_seq_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                scan_mode,

  // command FIFO
  input  logic                beat_valid,
  output logic                beat_ready,
  input  logic [128:0]        beat_data,
  input  logic                link_open,
  input  logic                hold,

  // descriptor to the store
  output logic                desc_valid,
  output logic                desc_valid_next,
  output logic [STREAM_W-1:0] desc_stream,
  output desc_t               desc,

  // configuration
  output logic                cfg_write_valid,
  output logic                cfg_read_valid,
  output logic [7:0]          cfg_index,
  output logic [31:0]         cfg_data,
  input  logic                readback_busy,
  output logic                bad_packet
);

  logic unit_rst_n;

  always_ff @(posedge clk) begin
    unit_rst_n <= rst_n;
  end

  // ---------------------------------------------------------------------------
  // Beat views
  // ---------------------------------------------------------------------------

  // The beat is repeated over all four beat positions of the descriptor, so
  // each field of the current beat is read from its own place in the struct.
  logic         first;
  logic [127:0] beat;
  logic [1:0]   kind;
  /* verilator lint_off UNUSEDSIGNAL */
  link_desc_t   packet;
  link_cfg_t    config_packet;
  /* verilator lint_on UNUSEDSIGNAL */

  assign first = beat_data[128];
  assign beat = beat_data[127:0];
  assign kind = beat[1:0];
  assign packet = {DESC_BEATS{beat}};
  assign config_packet = beat;

  // ---------------------------------------------------------------------------
  // Packet position
  // ---------------------------------------------------------------------------

  logic       accept;
  logic [1:0] beat_index;
  logic [3:0] load;

  assign beat_ready = !hold && !(first && kind == PKT_READ && readback_busy);
  assign accept = beat_valid && beat_ready;

  assign load[0] = accept && first && kind == PKT_DESC;
  assign load[1] = accept && !first && beat_index == 2'd1;
  assign load[2] = accept && !first && beat_index == 2'd2;
  assign load[3] = accept && !first && beat_index == 2'd3;

  // A flush drops a packet half assembled
  always_ff @(posedge clk) begin
    if (!unit_rst_n || !link_open) begin
      beat_index <= 2'd0;
    end else if (accept) begin
      if (first) begin
        beat_index <= kind == PKT_DESC ? 2'd1 : 2'd0;
      end else if (beat_index != 2'd0) begin
        beat_index <= beat_index + 2'd1;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor fields, one gated group per beat
  // ---------------------------------------------------------------------------

  logic [4:0] group_clk;
  logic       span_load;

  for (genvar group = 0; group < 4; group++) begin : g_beat_gate
    clk_gate u_gate (
      .clk     (clk),
      .en      (load[group]),
      .test_en (scan_mode),
      .gclk    (group_clk[group])
    );
  end

  clk_gate u_span_gate (
    .clk     (clk),
    .en      (span_load),
    .test_en (scan_mode),
    .gclk    (group_clk[4])
  );

  // beat 0
  logic [TAG_W-1:0]       tag;
  logic                   acq_en;
  logic                   rel_en;
  logic [2:0]             acq_op;
  logic [ROW_LEN_W-1:0]   row_len;
  logic [ADDR_W-1:0]      src_addr;

  always_ff @(posedge group_clk[0]) begin
    tag         <= packet.tag;
    acq_en      <= packet.acq_en;
    rel_en      <= packet.rel_en;
    acq_op      <= packet.acq_op;
    row_len     <= packet.row_len;
    src_addr    <= packet.src_addr;
    desc_stream <= packet.stream;
  end

  // beat 1
  logic [ADDR_W-1:0]      dst_addr;
  logic [ROW_COUNT_W-1:0] row_count;
  logic [PITCH_W-1:0]     src_pitch;
  logic [PITCH_W-1:0]     dst_pitch;
  logic                   empty;
  logic                   malformed;

  // An acquire with a reserved compare code makes the descriptor malformed
  always_ff @(posedge group_clk[1]) begin
    dst_addr  <= packet.dst_addr;
    row_count <= packet.row_count;
    src_pitch <= packet.src_pitch;
    dst_pitch <= packet.dst_pitch;
    empty     <= row_len == '0 || packet.row_count == '0;
    malformed <= acq_en && acq_op > ACQ_LT;
  end

  // beat 2
  logic [SEM_ADDR_W-1:0]  acq_addr;
  logic [63:0]            acq_value;

  always_ff @(posedge group_clk[2]) begin
    acq_addr  <= packet.acq_addr[ADDR_W-1:3];
    acq_value <= packet.acq_value;
  end

  // beat 3
  logic [SEM_ADDR_W-1:0]  rel_addr;
  logic [63:0]            rel_payload;

  always_ff @(posedge group_clk[3]) begin
    rel_addr    <= packet.rel_addr[ADDR_W-1:3];
    rel_payload <= packet.rel_payload;
  end

  // ---------------------------------------------------------------------------
  // Spans
  // ---------------------------------------------------------------------------

  // (row_count - 1) * pitch + row_len - 1 is formed as row_count * pitch plus
  // row_len - pitch - 1, so that beat 1 needs no decrement. The second stage
  // forms four 4 x 20 partial products per side and the third adds them with
  // the offset, so the spans are ready in the cycle after beat 3.
  localparam int PART_W = PITCH_W + 4;
  localparam int OFFSET_W = ROW_LEN_W + 2;

  logic [OFFSET_W-1:0]      src_offset;
  logic [OFFSET_W-1:0]      dst_offset;
  logic                     operand_valid;
  logic [3:0][PART_W-1:0]   src_part;
  logic [3:0][PART_W-1:0]   dst_part;
  logic [OFFSET_W-1:0]      src_part_offset;
  logic [OFFSET_W-1:0]      dst_part_offset;
  logic                     product_empty;
  logic                     product_valid;
  logic [SPAN_W-1:0]        src_span;
  logic [SPAN_W-1:0]        dst_span;

  // offsets, beat 1
  always_ff @(posedge group_clk[1]) begin
    src_offset <= OFFSET_W'(row_len) + {2'b11, ~packet.src_pitch};
    dst_offset <= OFFSET_W'(row_len) + {2'b11, ~packet.dst_pitch};
  end

  // partial products
  always_ff @(posedge clk) begin
    for (int part = 0; part < 4; part++) begin
      src_part[part] <= row_count[4*part +: 4] * src_pitch;
      dst_part[part] <= row_count[4*part +: 4] * dst_pitch;
    end
    src_part_offset <= src_offset;
    dst_part_offset <= dst_offset;
    product_empty   <= empty;
  end

  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      operand_valid <= 1'b0;
      product_valid <= 1'b0;
    end else begin
      operand_valid <= load[1];
      product_valid <= operand_valid;
    end
  end

  assign span_load = product_valid;

  // sum
  always_ff @(posedge group_clk[4]) begin
    if (product_empty) begin
      src_span <= '0;
      dst_span <= '0;
    end else begin
      src_span <= SPAN_W'(src_part[0]) + (SPAN_W'(src_part[1]) << 4) + (SPAN_W'(src_part[2]) << 8)
                  + (SPAN_W'(src_part[3]) << 12)
                  + {{(SPAN_W - OFFSET_W){src_part_offset[OFFSET_W-1]}}, src_part_offset};
      dst_span <= SPAN_W'(dst_part[0]) + (SPAN_W'(dst_part[1]) << 4) + (SPAN_W'(dst_part[2]) << 8)
                  + (SPAN_W'(dst_part[3]) << 12)
                  + {{(SPAN_W - OFFSET_W){dst_part_offset[OFFSET_W-1]}}, dst_part_offset};
    end
  end

  // ---------------------------------------------------------------------------
  // Descriptor out
  // ---------------------------------------------------------------------------

  // The store takes the descriptor in the cycle after beat 3, before the next
  // descriptor's beat 0 can overwrite its fields.
  assign desc_valid_next = unit_rst_n && load[3];

  always_ff @(posedge clk) begin
    desc_valid <= desc_valid_next;
  end

  // A malformed descriptor is stored as an empty copy without acquire or
  // release, so that it only takes its place in the stream's order.
  always_comb begin
    desc.tag         = tag;
    desc.acq_en      = acq_en && !malformed;
    desc.rel_en      = rel_en && !malformed;
    desc.acq_op      = acq_op;
    desc.empty       = empty || malformed;
    desc.malformed   = malformed;
    desc.src_addr    = src_addr;
    desc.dst_addr    = dst_addr;
    desc.row_len     = row_len;
    desc.row_count   = row_count;
    desc.src_pitch   = src_pitch;
    desc.dst_pitch   = dst_pitch;
    desc.src_span    = src_span;
    desc.dst_span    = dst_span;
    desc.acq_addr    = acq_addr;
    desc.acq_value   = acq_value;
    desc.rel_addr    = rel_addr;
    desc.rel_payload = rel_payload;
  end

  // ---------------------------------------------------------------------------
  // Configuration packets
  // ---------------------------------------------------------------------------

  // A beat of kind 3 is a packet of one beat that only raises BAD_PACKET
  always_ff @(posedge clk) begin
    if (!unit_rst_n) begin
      cfg_write_valid <= 1'b0;
      cfg_read_valid  <= 1'b0;
      bad_packet      <= 1'b0;
    end else begin
      cfg_write_valid <= accept && first && kind == PKT_WRITE;
      cfg_read_valid  <= accept && first && kind == PKT_READ;
      bad_packet      <= accept && first && kind == 2'd3;
    end
  end

  always_ff @(posedge clk) begin
    if (accept && first) begin
      cfg_index <= config_packet.index;
      cfg_data  <= config_packet.data;
    end
  end

  // ---------------------------------------------------------------------------
  // Assertions
  // ---------------------------------------------------------------------------

  // cmd_rx forwards whole packets only
  first_beat_expected : assert property (@(posedge clk) disable iff (!rst_n || !unit_rst_n)
    !accept || first == (beat_index == 2'd0));

  spans_in_time : assert property (@(posedge clk) disable iff (!rst_n || !unit_rst_n)
    !desc_valid || (!operand_valid && !product_valid));

endmodule
