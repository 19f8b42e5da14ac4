// =============================================================================
// copy_seq_pkg.sv
// Sizes, packet formats and record types
// =============================================================================

package copy_seq_pkg;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  localparam int N_SLOTS       = 6;
  localparam int N_STREAMS     = 8;
  localparam int QUEUE_DEPTH   = 8;
  localparam int N_LINES       = 256;
  localparam int BANK_LINES    = 128;
  localparam int N_WTAB        = 128;
  localparam int N_RECORDS     = 64;
  localparam int SCAN_CHAINS   = 80;
  localparam int AR_CREDITS    = 8;
  localparam int AHEAD_LINES   = 8;

  localparam int ADDR_W        = 49;
  localparam int LINE_ADDR_W   = ADDR_W - 6;
  localparam int SEM_ADDR_W    = ADDR_W - 3;
  localparam int AXI_ID_W      = 9;
  localparam int LINE_W        = 8;
  localparam int WTAB_W        = 7;
  localparam int REC_W         = 6;
  localparam int SLOT_W        = 5;
  localparam int STREAM_W      = 3;
  localparam int TAG_W         = 16;
  localparam int ROW_LEN_W     = 20;
  localparam int ROW_COUNT_W   = 16;
  localparam int PITCH_W       = 20;
  localparam int SPAN_W        = 36;

  // ---------------------------------------------------------------------------
  // AXI IDs
  // ---------------------------------------------------------------------------

  // Data reads use the line index, data writes the write-table index.
  // Polls and releases use ID_SEM_BASE plus the stream.
  localparam logic [AXI_ID_W-1:0] ID_SEM_BASE = 9'd256;

  localparam logic [1:0] RESP_OKAY   = 2'b00;
  localparam logic [1:0] RESP_EXOKAY = 2'b01;
  localparam logic [1:0] RESP_SLVERR = 2'b10;
  localparam logic [1:0] RESP_DECERR = 2'b11;

  // ---------------------------------------------------------------------------
  // Command link packets
  // ---------------------------------------------------------------------------

  localparam logic [1:0] PKT_DESC  = 2'd0;
  localparam logic [1:0] PKT_WRITE = 2'd1;
  localparam logic [1:0] PKT_READ  = 2'd2;

  localparam int DESC_BEATS = 4;

  // Acquire compare: memory value OP compare value, unsigned
  localparam logic [2:0] ACQ_EQ = 3'd0;
  localparam logic [2:0] ACQ_NE = 3'd1;
  localparam logic [2:0] ACQ_GE = 3'd2;
  localparam logic [2:0] ACQ_GT = 3'd3;
  localparam logic [2:0] ACQ_LE = 3'd4;
  localparam logic [2:0] ACQ_LT = 3'd5;

  // Descriptor as sent on the link: eight 64-bit words, two per beat,
  // word 0 in the low half of the first beat
  typedef struct packed {
    logic [63:0]           rel_payload;  // word 7
    logic [63:0]           rel_addr;     // word 6, bits 2:0 zero
    logic [63:0]           acq_value;    // word 5
    logic [63:0]           acq_addr;     // word 4, bits 2:0 zero
    logic [7:0]            w3_zero;      // word 3
    logic [PITCH_W-1:0]    dst_pitch;
    logic [PITCH_W-1:0]    src_pitch;
    logic [ROW_COUNT_W-1:0] row_count;
    logic [14:0]           w2_zero;      // word 2
    logic [ADDR_W-1:0]     dst_addr;
    logic [14:0]           w1_zero;      // word 1
    logic [ADDR_W-1:0]     src_addr;
    logic [11:0]           w0_zero;      // word 0
    logic [ROW_LEN_W-1:0]  row_len;
    logic [TAG_W-1:0]      tag;
    logic [5:0]            w0_rsvd;
    logic [2:0]            acq_op;
    logic                  rel_en;
    logic                  acq_en;
    logic [STREAM_W-1:0]   stream;
    logic [1:0]            kind;
  } link_desc_t;

  // Configuration packet, one beat
  typedef struct packed {
    logic [63:0]           w1_zero;
    logic [31:0]           data;
    logic [15:0]           w0_zero;
    logic [7:0]            index;
    logic [5:0]            w0_rsvd;
    logic [1:0]            kind;
  } link_cfg_t;

  // Descriptor as stored, with the extents that intake adds.
  // A span is the offset of the last byte of the range from its first byte.
  // An empty copy (row length or row count zero) moves no data. A malformed
  // descriptor is stored as an empty copy without acquire or release.
  typedef struct packed {
    logic [TAG_W-1:0]       tag;
    logic                   acq_en;
    logic                   rel_en;
    logic [2:0]             acq_op;
    logic                   empty;
    logic                   malformed;
    logic [ADDR_W-1:0]      src_addr;
    logic [ADDR_W-1:0]      dst_addr;
    logic [ROW_LEN_W-1:0]   row_len;
    logic [ROW_COUNT_W-1:0] row_count;
    logic [PITCH_W-1:0]     src_pitch;
    logic [PITCH_W-1:0]     dst_pitch;
    logic [SPAN_W-1:0]      src_span;
    logic [SPAN_W-1:0]      dst_span;
    logic [SEM_ADDR_W-1:0]  acq_addr;
    logic [63:0]            acq_value;
    logic [SEM_ADDR_W-1:0]  rel_addr;
    logic [63:0]            rel_payload;
  } desc_t;

  localparam int DESC_W = $bits(desc_t);

  // ---------------------------------------------------------------------------
  // Notify records
  // ---------------------------------------------------------------------------

  localparam logic [3:0] NTF_COMPLETE = 4'd1;
  localparam logic [3:0] NTF_CREDIT   = 4'd2;
  localparam logic [3:0] NTF_READBACK = 4'd3;
  localparam logic [3:0] NTF_RESTART  = 4'd4;

  // Completion status
  localparam logic [2:0] CPL_OK       = 3'd0;
  localparam logic [2:0] CPL_DATA_ERR = 3'd1;
  localparam logic [2:0] CPL_REL_ERR  = 3'd2;
  localparam logic [2:0] CPL_WITHHELD = 3'd3;
  localparam logic [2:0] CPL_BAD_DESC = 3'd4;

  // ---------------------------------------------------------------------------
  // Configuration registers, 32 bits, by index
  // ---------------------------------------------------------------------------

  localparam logic [7:0] REG_ID          = 8'h00;
  localparam logic [7:0] REG_STREAM_EN   = 8'h01;
  localparam logic [7:0] REG_POLL_GAP    = 8'h02;
  localparam logic [7:0] REG_ERR_STATUS  = 8'h03;
  localparam logic [7:0] REG_SLOTS       = 8'h04;
  localparam logic [7:0] REG_COPIES      = 8'h05;
  localparam logic [7:0] REG_LINES_RD    = 8'h06;
  localparam logic [7:0] REG_LINES_WR    = 8'h07;
  localparam logic [7:0] REG_FAULTS      = 8'h08;
  localparam logic [7:0] REG_REPLAYS     = 8'h09;

  localparam logic [31:0] BLOCK_ID          = 32'h4353_0001;
  localparam logic [7:0]  STREAM_EN_RESET   = 8'hff;
  localparam logic [15:0] POLL_GAP_RESET    = 16'd64;

endpackage
