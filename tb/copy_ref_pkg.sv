// =============================================================================
// copy_ref_pkg.sv
// Reference model of copies, memory image and completions
// =============================================================================

package copy_ref_pkg;

  import copy_seq_pkg::*;

  // ---------------------------------------------------------------------------
  // Types
  // ---------------------------------------------------------------------------

  typedef bit [511:0] line_t;
  typedef bit [63:0]  strobe_t;

  typedef struct {
    int         stream;
    int         tag;
    longint     src;
    longint     dst;
    int         row_len;
    int         rows;
    int         src_pitch;
    int         dst_pitch;
    bit         acq_en;
    int         acq_op;
    longint     acq_addr;
    bit [63:0]  acq_value;
    bit         rel_en;
    longint     rel_addr;
    bit [63:0]  rel_payload;
  } copy_t;

  // Outcome of a copy as the specification gives it
  typedef struct {
    bit         data_err;
    bit         rel_err;
    bit         stopped;
  } fate_t;

  localparam int MAX_COPIES = 4096;

  // Completion status and error bit of a malformed descriptor
  localparam logic [2:0] STATUS_BAD_DESC  = 3'd4;
  localparam int         ERR_BIT_BAD_DESC = 25;

  // ---------------------------------------------------------------------------
  // Copy list
  // ---------------------------------------------------------------------------

  copy_t      copies[$];
  int         stream_list[N_STREAMS][$];
  int         stream_tag[N_STREAMS];

  // ---------------------------------------------------------------------------
  // Expected image
  // ---------------------------------------------------------------------------

  // Every line that some copy or semaphore touches is kept here. Bytes in
  // free_mask are not compared at the end (destinations of copies with a
  // data error, and semaphore words, which the release checks cover).
  line_t      image[longint];
  strobe_t    dst_mask[longint];
  strobe_t    free_mask[longint];
  int         owner[longint];

  // Destination bytes of each copy right after it, in stream order
  longint     result_line[$];
  strobe_t    result_strobe[$];
  line_t      result_data[$];
  int         result_first[MAX_COPIES];
  int         result_count[MAX_COPIES];

  // Lines in the ranges of malformed descriptors, which must never be
  // requested for them
  int         malformed_src[longint];
  int         malformed_dst[longint];

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  // The functions live in a class so that each has one body in the
  // simulation, however many places call it.
  class ref_model;

    // ---------------------------------------------------------------------------
    // Initial memory
    // ---------------------------------------------------------------------------

    // Every byte starts from a pattern of its address, so that a byte written
    // to the wrong place differs from what was there.
    static function automatic byte unsigned init_byte(longint addr);
      bit [63:0] a;
      bit [7:0]  b;
      a = addr;
      b = a[7:0] * 8'd37;
      b = b ^ a[15:8];
      b = b ^ (a[23:16] * 8'd3);
      b = b ^ (a[31:24] * 8'd5);
      b = b ^ (a[39:32] * 8'd7);
      b = b ^ (a[48:40] * 8'd11);
      b = b + 8'h5a;
      return b;
    endfunction

    static function automatic line_t init_line(longint line);
      line_t l;
      for (int i = 0; i < 64; i++) begin
        l[8*i +: 8] = init_byte(line * 64 + i);
      end
      return l;
    endfunction

    // ---------------------------------------------------------------------------
    // Reset of the model
    // ---------------------------------------------------------------------------

    static function automatic void ref_clear();
      copies.delete();
      for (int s = 0; s < N_STREAMS; s++) begin
        stream_list[s].delete();
        stream_tag[s] = 0;
      end
      image.delete();
      dst_mask.delete();
      free_mask.delete();
      owner.delete();
      result_line.delete();
      result_strobe.delete();
      result_data.delete();
      malformed_src.delete();
      malformed_dst.delete();
    endfunction

    // ---------------------------------------------------------------------------
    // Byte access to the expected image
    // ---------------------------------------------------------------------------

    static function automatic line_t image_line(longint line);
      if (image.exists(line)) begin
        return image[line];
      end
      return init_line(line);
    endfunction

    static function automatic byte unsigned image_byte(longint addr);
      longint line;
      line_t  l;
      line = addr >>> 6;
      if (!image.exists(line)) begin
        return init_byte(addr);
      end
      l = image[line];
      return l[8 * (addr & 63) +: 8];
    endfunction

    static function automatic void image_put(longint addr, byte unsigned value);
      longint line;
      line_t  l;
      line = addr >>> 6;
      l = image_line(line);
      l[8 * (addr & 63) +: 8] = value;
      image[line] = l;
    endfunction

    static function automatic void mark_dst(longint addr);
      strobe_t m;
      m = dst_mask.exists(addr >>> 6) ? dst_mask[addr >>> 6] : '0;
      m[addr & 63] = 1'b1;
      dst_mask[addr >>> 6] = m;
    endfunction

    static function automatic void mark_free(longint addr);
      strobe_t m;
      m = free_mask.exists(addr >>> 6) ? free_mask[addr >>> 6] : '0;
      m[addr & 63] = 1'b1;
      free_mask[addr >>> 6] = m;
    endfunction

    static function automatic bit is_dst(longint addr);
      strobe_t m;
      m = dst_mask.exists(addr >>> 6) ? dst_mask[addr >>> 6] : '0;
      return m[addr & 63];
    endfunction

    static function automatic bit is_free(longint addr);
      strobe_t m;
      m = free_mask.exists(addr >>> 6) ? free_mask[addr >>> 6] : '0;
      return m[addr & 63];
    endfunction

    static function automatic void word_put(longint addr, bit [63:0] value);
      for (int i = 0; i < 8; i++) begin
        image_put(addr + i, value[8*i +: 8]);
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Descriptor fields
    // ---------------------------------------------------------------------------

    static function automatic bit is_empty(copy_t c);
      return (c.row_len == 0) || (c.rows == 0);
    endfunction

    // An acquire with a reserved compare makes the descriptor malformed. It
    // completes in order and moves no data, polls nothing and releases
    // nothing.
    static function automatic bit is_malformed(copy_t c);
      return c.acq_en && c.acq_op > int'(ACQ_LT);
    endfunction

    static function automatic longint src_span(copy_t c);
      return longint'(c.rows - 1) * c.src_pitch + c.row_len - 1;
    endfunction

    static function automatic longint dst_span(copy_t c);
      return longint'(c.rows - 1) * c.dst_pitch + c.row_len - 1;
    endfunction

    static function automatic longint src_byte(copy_t c, int row, int offset);
      return c.src + longint'(row) * c.src_pitch + offset;
    endfunction

    static function automatic longint dst_byte(copy_t c, int row, int offset);
      return c.dst + longint'(row) * c.dst_pitch + offset;
    endfunction

    // Lines of a copy's source as the engine reads them, row by row
    static function automatic int src_line_count(copy_t c);
      int n;
      n = 0;
      if (is_empty(c)) begin
        return 0;
      end
      for (int r = 0; r < c.rows; r++) begin
        n += int'((src_byte(c, r, c.row_len - 1) >>> 6) - (src_byte(c, r, 0) >>> 6)) + 1;
      end
      return n;
    endfunction

    static function automatic int dst_line_count(copy_t c);
      int n;
      n = 0;
      if (is_empty(c)) begin
        return 0;
      end
      for (int r = 0; r < c.rows; r++) begin
        n += int'((dst_byte(c, r, c.row_len - 1) >>> 6) - (dst_byte(c, r, 0) >>> 6)) + 1;
      end
      return n;
    endfunction

    static function automatic bit ranges_meet(longint a, longint a_span, longint b, longint b_span);
      return (a <= b + b_span) && (b <= a + a_span);
    endfunction

    // Byte in the source of a copy, by exact row membership
    static function automatic bit in_src(copy_t c, longint addr);
      longint off;
      if (is_empty(c) || addr < c.src || addr > c.src + src_span(c)) begin
        return 0;
      end
      off = addr - c.src;
      if (c.src_pitch == 0) begin
        return off < c.row_len;
      end
      if (off / c.src_pitch >= c.rows) begin
        return (off - longint'(c.rows - 1) * c.src_pitch) < c.row_len;
      end
      return (off % c.src_pitch) < c.row_len;
    endfunction

    static function automatic bit line_in_src(copy_t c, longint line);
      if (is_empty(c)) begin
        return 0;
      end
      for (int r = 0; r < c.rows; r++) begin
        if (line >= (src_byte(c, r, 0) >>> 6) && line <= (src_byte(c, r, c.row_len - 1) >>> 6)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    static function automatic bit line_in_dst(copy_t c, longint line);
      if (is_empty(c)) begin
        return 0;
      end
      for (int r = 0; r < c.rows; r++) begin
        if (line >= (dst_byte(c, r, 0) >>> 6) && line <= (dst_byte(c, r, c.row_len - 1) >>> 6)) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // ---------------------------------------------------------------------------
    // Link packing
    // ---------------------------------------------------------------------------

    static function automatic link_desc_t to_link(copy_t c);
      link_desc_t d;
      d = '0;
      d.kind        = PKT_DESC;
      d.stream      = c.stream[STREAM_W-1:0];
      d.acq_en      = c.acq_en;
      d.rel_en      = c.rel_en;
      d.acq_op      = c.acq_op[2:0];
      d.tag         = c.tag[TAG_W-1:0];
      d.row_len     = c.row_len[ROW_LEN_W-1:0];
      d.src_addr    = c.src[ADDR_W-1:0];
      d.dst_addr    = c.dst[ADDR_W-1:0];
      d.row_count   = c.rows[ROW_COUNT_W-1:0];
      d.src_pitch   = c.src_pitch[PITCH_W-1:0];
      d.dst_pitch   = c.dst_pitch[PITCH_W-1:0];
      d.acq_addr    = c.acq_en ? 64'(c.acq_addr) : 64'd0;
      d.acq_value   = c.acq_en ? c.acq_value : 64'd0;
      d.rel_addr    = c.rel_en ? 64'(c.rel_addr) : 64'd0;
      d.rel_payload = c.rel_en ? c.rel_payload : 64'd0;
      return d;
    endfunction

    static function automatic bit [127:0] cfg_beat(logic [1:0] kind, logic [7:0] index, logic [31:0] data);
      link_cfg_t p;
      p = '0;
      p.kind  = kind;
      p.index = index;
      p.data  = data;
      return p;
    endfunction

    // ---------------------------------------------------------------------------
    // Acquire compare: memory value OP compare value, unsigned
    // ---------------------------------------------------------------------------

    static function automatic bit acq_pass(int op, bit [63:0] value, bit [63:0] compare);
      case (op)
        ACQ_EQ: return value == compare;
        ACQ_NE: return value != compare;
        ACQ_GE: return value >= compare;
        ACQ_GT: return value > compare;
        ACQ_LE: return value <= compare;
        ACQ_LT: return value < compare;
        default: return 0;
      endcase
    endfunction

    // ---------------------------------------------------------------------------
    // Adding copies
    // ---------------------------------------------------------------------------

    // Copies are applied in the order they are added, which is stream order
    // within a stream. Copies of different streams must touch disjoint bytes
    // unless a semaphore orders them, since their order is free. A copy that
    // the engine is expected to drop, and a malformed one, are listed but not
    // applied.
    static function automatic int add_copy(copy_t c, bit dropped);
      int            k;
      int            first;
      byte unsigned  row_bytes[$];
      longint        line;
      longint        addr;
      int            slot_of[longint];
      k = copies.size();
      stream_tag[c.stream] = stream_tag[c.stream] + 1;
      c.tag = stream_tag[c.stream];
      copies.push_back(c);
      stream_list[c.stream].push_back(k);

      // the lines of a malformed descriptor are noted, and nothing else
      if (is_malformed(c)) begin
        for (int r = 0; r < c.rows && !is_empty(c); r++) begin
          for (longint l = src_byte(c, r, 0) >>> 6; l <= src_byte(c, r, c.row_len - 1) >>> 6; l++) begin
            malformed_src[l] = k;
          end
          for (longint l = dst_byte(c, r, 0) >>> 6; l <= dst_byte(c, r, c.row_len - 1) >>> 6; l++) begin
            malformed_dst[l] = k;
          end
        end
        result_first[k] = result_line.size();
        result_count[k] = 0;
        return k;
      end

      // rows are read before any is written, as one copy
      if (!is_empty(c) && !dropped) begin
        for (int r = 0; r < c.rows; r++) begin
          for (int b = 0; b < c.row_len; b++) begin
            row_bytes.push_back(image_byte(src_byte(c, r, b)));
          end
        end
        for (int r = 0; r < c.rows; r++) begin
          for (int b = 0; b < c.row_len; b++) begin
            addr = dst_byte(c, r, b);
            image_put(addr, row_bytes.pop_front());
            mark_dst(addr);
            owner[addr] = k;
          end
        end
      end

      // destination result after this copy
      first = result_line.size();
      result_first[k] = first;
      if (!is_empty(c) && !dropped) begin
        for (int r = 0; r < c.rows; r++) begin
          for (longint l = dst_byte(c, r, 0) >>> 6; l <= dst_byte(c, r, c.row_len - 1) >>> 6; l++) begin
            int slot;
            if (slot_of.exists(l)) begin
              slot = slot_of[l];
            end
            else begin
              slot = result_line.size();
              slot_of[l] = slot;
              result_line.push_back(l);
              result_strobe.push_back('0);
              result_data.push_back('0);
            end
            for (int i = 0; i < 64; i++) begin
              addr = l * 64 + i;
              if (addr >= dst_byte(c, r, 0) && addr <= dst_byte(c, r, c.row_len - 1)) begin
                result_strobe[slot][i] = 1'b1;
              end
            end
          end
        end
        for (int i = first; i < result_line.size(); i++) begin
          result_data[i] = image_line(result_line[i]);
        end
      end
      result_count[k] = result_line.size() - first;

      if (c.rel_en) begin
        for (int i = 0; i < 8; i++) begin
          mark_free(c.rel_addr + i);
        end
      end
      if (c.acq_en) begin
        for (int i = 0; i < 8; i++) begin
          mark_free(c.acq_addr + i);
        end
      end
      return k;
    endfunction

    // A copy whose data is not checked at the end (data error)
    static function automatic void free_destination(int k);
      copy_t c;
      c = copies[k];
      if (is_empty(c)) begin
        return;
      end
      for (int r = 0; r < c.rows; r++) begin
        for (int b = 0; b < c.row_len; b++) begin
          mark_free(dst_byte(c, r, b));
        end
      end
    endfunction

    // A semaphore or other word that the bench itself sets
    static function automatic void set_word(longint addr, bit [63:0] value);
      word_put(addr, value);
      for (int i = 0; i < 8; i++) begin
        mark_free(addr + i);
      end
    endfunction

    // ---------------------------------------------------------------------------
    // Completion status
    // ---------------------------------------------------------------------------

    // A malformed descriptor always completes as such. A copy with a data
    // error writes no release and completes with a data error. A release that gets an error response completes with a release
    // error. Any other copy that retires while its stream is stopped reports
    // its release withheld, whether or not it has one. Otherwise the copy
    // completes without error.
    static function automatic logic [2:0] expected_status(int k, fate_t f);
      if (is_malformed(copies[k])) begin
        return STATUS_BAD_DESC;
      end
      if (f.data_err) begin
        return CPL_DATA_ERR;
      end
      if (f.rel_err) begin
        return CPL_REL_ERR;
      end
      if (f.stopped) begin
        return CPL_WITHHELD;
      end
      return CPL_OK;
    endfunction

    static function automatic bit release_expected(int k, fate_t f);
      return copies[k].rel_en && !is_malformed(copies[k]) && !f.data_err && !f.stopped;
    endfunction

  endclass

  // ---------------------------------------------------------------------------
  // Calls
  // ---------------------------------------------------------------------------

  function automatic byte unsigned init_byte(longint addr);
    return ref_model::init_byte(addr);
  endfunction

  function automatic byte unsigned image_byte(longint addr);
    return ref_model::image_byte(addr);
  endfunction

  function automatic line_t init_line(longint line);
    return ref_model::init_line(line);
  endfunction

  function automatic void ref_clear();
    ref_model::ref_clear();
  endfunction

  function automatic line_t image_line(longint line);
    return ref_model::image_line(line);
  endfunction

  function automatic void image_put(longint addr, byte unsigned value);
    ref_model::image_put(addr, value);
  endfunction

  function automatic void mark_dst(longint addr);
    ref_model::mark_dst(addr);
  endfunction

  function automatic void mark_free(longint addr);
    ref_model::mark_free(addr);
  endfunction

  function automatic bit is_dst(longint addr);
    return ref_model::is_dst(addr);
  endfunction

  function automatic bit is_free(longint addr);
    return ref_model::is_free(addr);
  endfunction

  function automatic void word_put(longint addr, bit [63:0] value);
    ref_model::word_put(addr, value);
  endfunction

  function automatic bit is_empty(copy_t c);
    return ref_model::is_empty(c);
  endfunction

  function automatic bit is_malformed(copy_t c);
    return ref_model::is_malformed(c);
  endfunction

  function automatic longint src_span(copy_t c);
    return ref_model::src_span(c);
  endfunction

  function automatic longint dst_span(copy_t c);
    return ref_model::dst_span(c);
  endfunction

  function automatic longint src_byte(copy_t c, int row, int offset);
    return ref_model::src_byte(c, row, offset);
  endfunction

  function automatic longint dst_byte(copy_t c, int row, int offset);
    return ref_model::dst_byte(c, row, offset);
  endfunction

  function automatic int src_line_count(copy_t c);
    return ref_model::src_line_count(c);
  endfunction

  function automatic int dst_line_count(copy_t c);
    return ref_model::dst_line_count(c);
  endfunction

  function automatic bit ranges_meet(longint a, longint a_span, longint b, longint b_span);
    return ref_model::ranges_meet(a, a_span, b, b_span);
  endfunction

  function automatic bit in_src(copy_t c, longint addr);
    return ref_model::in_src(c, addr);
  endfunction

  function automatic bit line_in_src(copy_t c, longint line);
    return ref_model::line_in_src(c, line);
  endfunction

  function automatic bit line_in_dst(copy_t c, longint line);
    return ref_model::line_in_dst(c, line);
  endfunction

  function automatic link_desc_t to_link(copy_t c);
    return ref_model::to_link(c);
  endfunction

  function automatic bit [127:0] cfg_beat(logic [1:0] kind, logic [7:0] index, logic [31:0] data);
    return ref_model::cfg_beat(kind, index, data);
  endfunction

  function automatic bit acq_pass(int op, bit [63:0] value, bit [63:0] compare);
    return ref_model::acq_pass(op, value, compare);
  endfunction

  function automatic int add_copy(copy_t c, bit dropped = 0);
    return ref_model::add_copy(c, dropped);
  endfunction

  function automatic void free_destination(int k);
    ref_model::free_destination(k);
  endfunction

  function automatic void set_word(longint addr, bit [63:0] value);
    ref_model::set_word(addr, value);
  endfunction

  function automatic logic [2:0] expected_status(int k, fate_t f);
    return ref_model::expected_status(k, f);
  endfunction

  function automatic bit release_expected(int k, fate_t f);
    return ref_model::release_expected(k, f);
  endfunction

endpackage
