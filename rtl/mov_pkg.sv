// =============================================================================
// mov_pkg.sv
// Write-table entry of the data mover
// =============================================================================

package mov_pkg;

  import copy_seq_pkg::*;

  // What a data write needs for its response and for a replay. Line a is
  // the first source line used, line b the second when two are used.
  typedef struct packed {
    logic [LINE_ADDR_W-1:0] line_address;
    logic [REC_W-1:0]       rec;
    logic [STREAM_W-1:0]    stream;
    logic [LINE_W-1:0]      line_a;
    logic [LINE_W-1:0]      line_b;
    logic                   two;
    logic [5:0]             rotation;
    logic [5:0]             first_byte;
    logic [5:0]             last_byte;
  } write_entry_t;

endpackage
