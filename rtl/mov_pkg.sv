// =============================================================================
// mov_pkg.sv
// Write-table entry and write shape of the data mover
// =============================================================================

package mov_pkg;

  import copy_seq_pkg::*;

  localparam int LINE_OFFSET_W = ROW_LEN_W - 5;

  // What a data write needs for its answer and for a replay. Line a is the
  // first source line used, line b the second when two are used. The row,
  // the line within the row and the row's last line give the rest of the
  // write from its copy's record.
  typedef struct packed {
    logic [REC_W-1:0]         rec;
    logic [STREAM_W-1:0]      stream;
    logic [LINE_W-1:0]        line_a;
    logic [LINE_W-1:0]        line_b;
    logic                     two;
    logic [ROW_COUNT_W-1:0]   row;
    logic [LINE_OFFSET_W-1:0] line;
    logic                     row_last;
  } write_entry_t;

  // Destination line, rotation and byte range of a write
  typedef struct packed {
    logic [LINE_ADDR_W-1:0] line_address;
    logic [5:0]             rotation;
    logic [5:0]             first_byte;
    logic [5:0]             last_byte;
  } write_shape_t;

  // Fields of a copy that its slot's write side and a replay take from the
  // copy's release record. Only the low six bits of the source address and
  // pitch are needed.
  typedef struct packed {
    logic [ADDR_W-1:0]      dst_addr;
    logic [PITCH_W-1:0]     dst_pitch;
    logic [5:0]             src_low;
    logic [5:0]             src_pitch_low;
    logic [ROW_LEN_W-1:0]   row_len;
    logic [ROW_COUNT_W-1:0] row_count;
    logic [STREAM_W-1:0]    stream;
  } copy_shape_t;

endpackage
