// =============================================================================
// seq_pkg.sv
// Sequencer compare views, bounds and age helpers
// =============================================================================

package seq_pkg;

  import copy_seq_pkg::*;

  // ---------------------------------------------------------------------------
  // Sizes
  // ---------------------------------------------------------------------------

  // Exit order number of a copy within its stream. A stream never has more
  // than N_RECORDS copies between queue exit and retire, so one bit above the
  // record index tells retired from waiting without ambiguity.
  localparam int SEQ_W        = REC_W + 1;
  localparam int ROW_LINES_W  = ROW_LEN_W - 5;
  localparam int SLOT_GROUPS  = (N_SLOTS + 3) / 4;

  // Queue head entries are shared by the streams. Each stream holds at most
  // two, and can always take one when it holds none.
  localparam int HEAD_ENTRIES = N_STREAMS + 1;
  localparam int HEAD_W       = $clog2(HEAD_ENTRIES);

  // Bypass bounds are shared by the streams as well. A copy may pass the
  // poller's copy only when its stream holds one or one is free.
  localparam int BYPASS_BOUNDS = 2;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  // First and last line of both ranges of a copy. Ranges that share a line
  // are taken as overlapping, which only makes a copy wait longer.
  typedef struct packed {
    logic [LINE_ADDR_W-1:0] src_lo;
    logic [LINE_ADDR_W-1:0] src_hi;
    logic [LINE_ADDR_W-1:0] dst_lo;
    logic [LINE_ADDR_W-1:0] dst_hi;
  } seq_ranges_t;

  typedef struct packed {
    logic                  acq_en;
    logic [SEM_ADDR_W-1:0] acq_addr;
    logic                  rel_en;
    logic [SEM_ADDR_W-1:0] rel_addr;
  } seq_sems_t;

  // A copy as the dependency check sees it
  typedef struct packed {
    seq_ranges_t           ranges;
    seq_sems_t             sems;
  } seq_view_t;

  // Bounding ranges of drained copies, with the youngest copy's exit number
  typedef struct packed {
    logic                  valid;
    logic [SEQ_W-1:0]      mark;
    seq_ranges_t           ranges;
  } seq_bound_t;

  // Descriptor as the queue heads keep it, with the last byte of each range
  // in place of its span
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
    logic [ADDR_W-1:0]      src_hi;
    logic [ADDR_W-1:0]      dst_hi;
    logic [SEM_ADDR_W-1:0]  acq_addr;
    logic [63:0]            acq_value;
    logic [SEM_ADDR_W-1:0]  rel_addr;
    logic [63:0]            rel_payload;
  } seq_stored_t;

  // ---------------------------------------------------------------------------
  // Helpers
  // ---------------------------------------------------------------------------

  function automatic seq_stored_t seq_stored_of(desc_t desc);
    seq_stored_t stored;
    stored.tag         = desc.tag;
    stored.acq_en      = desc.acq_en;
    stored.rel_en      = desc.rel_en;
    stored.acq_op      = desc.acq_op;
    stored.empty       = desc.empty;
    stored.malformed   = desc.malformed;
    stored.src_addr    = desc.src_addr;
    stored.dst_addr    = desc.dst_addr;
    stored.row_len     = desc.row_len;
    stored.row_count   = desc.row_count;
    stored.src_pitch   = desc.src_pitch;
    stored.dst_pitch   = desc.dst_pitch;
    stored.src_hi      = desc.src_addr + ADDR_W'(desc.src_span);
    stored.dst_hi      = desc.dst_addr + ADDR_W'(desc.dst_span);
    stored.acq_addr    = desc.acq_addr;
    stored.acq_value   = desc.acq_value;
    stored.rel_addr    = desc.rel_addr;
    stored.rel_payload = desc.rel_payload;
    return stored;
  endfunction

  function automatic desc_t seq_desc_of(seq_stored_t stored);
    desc_t desc;
    desc.tag         = stored.tag;
    desc.acq_en      = stored.acq_en;
    desc.rel_en      = stored.rel_en;
    desc.acq_op      = stored.acq_op;
    desc.empty       = stored.empty;
    desc.malformed   = stored.malformed;
    desc.src_addr    = stored.src_addr;
    desc.dst_addr    = stored.dst_addr;
    desc.row_len     = stored.row_len;
    desc.row_count   = stored.row_count;
    desc.src_pitch   = stored.src_pitch;
    desc.dst_pitch   = stored.dst_pitch;
    desc.src_span    = SPAN_W'(stored.src_hi - stored.src_addr);
    desc.dst_span    = SPAN_W'(stored.dst_hi - stored.dst_addr);
    desc.acq_addr    = stored.acq_addr;
    desc.acq_value   = stored.acq_value;
    desc.rel_addr    = stored.rel_addr;
    desc.rel_payload = stored.rel_payload;
    return desc;
  endfunction

  function automatic seq_view_t seq_view_of(seq_stored_t stored);
    seq_view_t view;
    view.ranges.src_lo = stored.src_addr[ADDR_W-1:6];
    view.ranges.src_hi = stored.src_hi[ADDR_W-1:6];
    view.ranges.dst_lo = stored.dst_addr[ADDR_W-1:6];
    view.ranges.dst_hi = stored.dst_hi[ADDR_W-1:6];
    view.sems.acq_en   = stored.acq_en;
    view.sems.acq_addr = stored.acq_addr;
    view.sems.rel_en   = stored.rel_en;
    view.sems.rel_addr = stored.rel_addr;
    return view;
  endfunction

  function automatic logic seq_overlap(
    logic [LINE_ADDR_W-1:0] lo_a,
    logic [LINE_ADDR_W-1:0] hi_a,
    logic [LINE_ADDR_W-1:0] lo_b,
    logic [LINE_ADDR_W-1:0] hi_b
  );
    return (lo_a <= hi_b) && (lo_b <= hi_a);
  endfunction

  // Destination against both ranges of the older copy, source against its
  // destination. Two sources never conflict.
  function automatic logic seq_data_conflict(
    seq_ranges_t candidate,
    seq_ranges_t older
  );
    logic write_read;
    logic write_write;
    logic read_write;
    write_read  = seq_overlap(candidate.dst_lo, candidate.dst_hi, older.src_lo, older.src_hi);
    write_write = seq_overlap(candidate.dst_lo, candidate.dst_hi, older.dst_lo, older.dst_hi);
    read_write  = seq_overlap(candidate.src_lo, candidate.src_hi, older.dst_lo, older.dst_hi);
    return write_read || write_write || read_write;
  endfunction

  function automatic logic seq_sem_conflict(
    seq_sems_t candidate,
    seq_sems_t older
  );
    logic acq_acq;
    logic acq_rel;
    logic rel_acq;
    logic rel_rel;
    acq_acq = candidate.acq_en && older.acq_en && (candidate.acq_addr == older.acq_addr);
    acq_rel = candidate.acq_en && older.rel_en && (candidate.acq_addr == older.rel_addr);
    rel_acq = candidate.rel_en && older.acq_en && (candidate.rel_addr == older.acq_addr);
    rel_rel = candidate.rel_en && older.rel_en && (candidate.rel_addr == older.rel_addr);
    return acq_acq || acq_rel || rel_acq || rel_rel;
  endfunction

  function automatic logic seq_copy_conflict(
    seq_view_t candidate,
    seq_view_t older
  );
    logic data;
    logic sems;
    data = seq_data_conflict(candidate.ranges, older.ranges);
    sems = seq_sem_conflict(candidate.sems, older.sems);
    return data || sems;
  endfunction

  // A copy has retired once the stream's retire count has passed its number
  function automatic logic seq_retired(
    logic [SEQ_W-1:0] mark,
    logic [SEQ_W-1:0] retire_count
  );
    logic [SEQ_W-1:0] distance;
    distance = retire_count - mark - 1'b1;
    return !distance[SEQ_W-1];
  endfunction

  // A row that lies within one line, from the start offset and row length
  function automatic logic seq_row_single(
    logic [5:0]           offset,
    logic [ROW_LEN_W-1:0] row_len_minus_one
  );
    logic [6:0] last_byte;
    last_byte = {1'b0, offset} + {1'b0, row_len_minus_one[5:0]};
    return (row_len_minus_one[ROW_LEN_W-1:6] == '0) & ~last_byte[6];
  endfunction

  // Lines of a row after its first, from the start offset and row length
  function automatic logic [ROW_LINES_W-1:0] seq_row_lines(
    logic [5:0]           offset,
    logic [ROW_LEN_W-1:0] row_len_minus_one
  );
    logic [ROW_LEN_W:0] last_byte;
    last_byte = {1'b0, row_len_minus_one} + {{(ROW_LEN_W-5){1'b0}}, offset};
    return ROW_LINES_W'(last_byte >> 6);
  endfunction

endpackage
