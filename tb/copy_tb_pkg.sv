// =============================================================================
// copy_tb_pkg.sv
// Testbench state shared by the models and checkers
// =============================================================================

package copy_tb_pkg;

  import copy_seq_pkg::*;
  import copy_ref_pkg::*;

  // ---------------------------------------------------------------------------
  // Time and failures
  // ---------------------------------------------------------------------------

  longint     core_cycle = 0;
  longint     fe_cycle   = 0;
  int         errors     = 0;
  int         max_errors = 40;

  function automatic void bench_fail(string msg);
    errors = errors + 1;
    if (errors <= max_errors) begin
      $display("BENCH FAIL: cycle %0d: %s", core_cycle, msg);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Memory contents
  // ---------------------------------------------------------------------------

  line_t      mem[longint];

  // ---------------------------------------------------------------------------
  // Model settings
  // ---------------------------------------------------------------------------

  int         lat_r        = 128;
  int         lat_b        = 64;
  int         jitter_r     = 0;
  int         jitter_b     = 0;
  int         ar_stall_pct = 0;
  int         aw_stall_pct = 0;
  int         w_stall_pct  = 0;
  int         r_gap_pct    = 0;
  int         b_gap_pct    = 0;
  int         ntf_stall_pct = 0;
  int         flt_stall_pct = 0;
  int         cmd_gap_pct  = 0;

  // replay command: 0 all faulted writes, 1 mask of the streams reported
  int         rpl_mode     = 0;
  int         rpl_delay    = 40;
  bit         rpl_spurious = 0;

  // ---------------------------------------------------------------------------
  // Error injection, by line or word address, giving the copy concerned
  // ---------------------------------------------------------------------------

  int         rderr_line[longint];
  int         rlast_low_line[longint];
  int         exokay_line[longint];
  int         decerr_line[longint];
  int         slverr_left[longint];
  int         slverr_copy[longint];
  int         slverr_id_left[int];
  int         relerr_addr[longint];
  int         pollerr_addr[longint];

  // Writes to these lines, data or release, get no response while the
  // entry is set
  bit         b_hold_line[longint];

  // Data write requests counted for the copy that owns the line
  int         aw_watch[longint];
  int         cp_aw_seen[MAX_COPIES];

  // Failed source lines whose first write is still to come
  longint     failed_line[$];
  int         failed_copy[$];

  // ---------------------------------------------------------------------------
  // State of each copy
  // ---------------------------------------------------------------------------

  int         cp_sends[MAX_COPIES];
  bit         cp_done[MAX_COPIES];
  bit         cp_data_err[MAX_COPIES];
  bit         cp_rel_err[MAX_COPIES];
  bit         cp_stopped[MAX_COPIES];
  int         cp_rel_aw[MAX_COPIES];
  int         cp_rel_ok[MAX_COPIES];
  int         cp_rel_resp[MAX_COPIES];
  bit         cp_acq_passed[MAX_COPIES];
  longint     cp_acq_cycle[MAX_COPIES];
  longint     cp_done_cycle[MAX_COPIES];
  int         cp_status[MAX_COPIES];
  bit         cp_check_reads[MAX_COPIES];
  longint     cp_sent_cycle[MAX_COPIES];
  longint     cp_last_b[MAX_COPIES];

  // Position of each copy in its stream
  int         cp_pos[MAX_COPIES];

  // ---------------------------------------------------------------------------
  // State of each stream
  // ---------------------------------------------------------------------------

  // An error seen at the port stops the stream until the host's clearing
  // write. err_from is the stream position of the first copy concerned.
  // err_cycle is the error cycle, from which the stop takes 16 cycles at
  // most, and poll_err_cycle the R handshake of a failed poll.
  bit         err_active[N_STREAMS];
  int         err_from[N_STREAMS];
  bit         err_timed[N_STREAMS];
  longint     err_cycle[N_STREAMS];
  longint     poll_err_cycle[N_STREAMS];
  int         next_cpl[N_STREAMS];
  int         credits[N_STREAMS];
  int         restarts_seen[N_STREAMS];

  // Descriptors written to each queue and not yet seen to leave it, by
  // their credits. A reset of clk_fe hides which ones the flush lost.
  int         exit_wait[N_STREAMS][$];
  bit         exit_known[N_STREAMS];

  // Restart records are due once per stream after each reset
  bit         restart_due[N_STREAMS];
  bit         cp_dropped[MAX_COPIES];

  // Read-back records, in arrival order
  int         rb_index[$];
  bit [31:0]  rb_data[$];

  // ---------------------------------------------------------------------------
  // Faulted data writes, by write ID
  // ---------------------------------------------------------------------------

  typedef enum int {
    HOLD_NONE,
    HOLD_FAULTED,
    HOLD_ORDERED
  } hold_e;

  hold_e      hold_state[N_WTAB];
  longint     hold_line[N_WTAB];
  strobe_t    hold_strobe[N_WTAB];
  int         hold_copy[N_WTAB];
  bit         hold_reported[N_WTAB];
  line_t      hold_data[N_WTAB];

  // Faulted writes in the order of their responses, for the fault records
  int         fault_order[$];

  // 1 after a core reset, 2 after a front-end reset
  int         restart_kind;
  int         restarts_since_reset;
  logic [63:0] early_records[$];
  longint     reset_stamp = 0;

  // ---------------------------------------------------------------------------
  // Counts and logs
  // ---------------------------------------------------------------------------

  longint     n_read_lines;
  longint     n_write_ok;
  longint     n_faults;
  longint     n_replays;
  longint     n_cpl;
  longint     n_fault_records;
  longint     n_replay_cmds;
  longint     n_releases;
  longint     n_stopped_writes;
  longint     n_certain_stops;

  bit         log_on;
  longint     ar_log[$];
  longint     aw_log[$];
  longint     last_data_b;
  longint     release_latency[$];

  // ---------------------------------------------------------------------------
  // Model functions, one body each in the simulation
  // ---------------------------------------------------------------------------

  class tb_model;

    static function automatic line_t mem_line(longint line);
      if (mem.exists(line)) begin
        return mem[line];
      end
      return init_line(line);
    endfunction

    static function automatic void mem_write(longint line, line_t data, strobe_t strobe);
      line_t l;
      l = mem_line(line);
      for (int i = 0; i < 64; i++) begin
        if (strobe[i]) begin
          l[8*i +: 8] = data[8*i +: 8];
        end
      end
      mem[line] = l;
    endfunction

    static function automatic bit [63:0] mem_word(longint addr);
      line_t l;
      l = mem_line(addr >>> 6);
      return l[64 * ((addr >>> 3) & 7) +: 64];
    endfunction

    static function automatic void mem_set_word(longint addr, bit [63:0] value);
      line_t   l;
      strobe_t s;
      l = '0;
      l[64 * ((addr >>> 3) & 7) +: 64] = value;
      s = '0;
      s[8 * ((addr >>> 3) & 7) +: 8] = 8'hff;
      mem_write(addr >>> 6, l, s);
    endfunction

    static function automatic void tb_clear();
      mem.delete();
      rderr_line.delete();
      rlast_low_line.delete();
      exokay_line.delete();
      decerr_line.delete();
      slverr_left.delete();
      slverr_copy.delete();
      slverr_id_left.delete();
      relerr_addr.delete();
      pollerr_addr.delete();
      b_hold_line.delete();
      aw_watch.delete();
      failed_line.delete();
      failed_copy.delete();
      for (int k = 0; k < MAX_COPIES; k++) begin
        cp_sends[k]       = 0;
        cp_done[k]        = 0;
        cp_data_err[k]    = 0;
        cp_rel_err[k]     = 0;
        cp_stopped[k]     = 0;
        cp_rel_aw[k]      = 0;
        cp_rel_ok[k]      = 0;
        cp_rel_resp[k]    = 0;
        cp_acq_passed[k]  = 0;
        cp_acq_cycle[k]   = -1;
        cp_done_cycle[k]  = -1;
        cp_status[k]      = -1;
        cp_check_reads[k] = 1;
        cp_sent_cycle[k]  = -1;
        cp_last_b[k]      = -1;
        cp_aw_seen[k]     = 0;
        cp_pos[k]         = 0;
        cp_dropped[k]     = 0;
      end
      for (int s = 0; s < N_STREAMS; s++) begin
        err_active[s]    = 0;
        err_from[s]      = 0;
        err_timed[s]     = 0;
        err_cycle[s]     = 0;
        poll_err_cycle[s] = -1;
        exit_wait[s].delete();
        exit_known[s]    = 1;
        next_cpl[s]      = 0;
        credits[s]       = QUEUE_DEPTH;
        restarts_seen[s] = 0;
        restart_due[s]   = 0;
      end
      rb_index.delete();
      rb_data.delete();
      for (int i = 0; i < N_WTAB; i++) begin
        hold_state[i]    = HOLD_NONE;
        hold_line[i]     = 0;
        hold_strobe[i]   = 0;
        hold_copy[i]     = -1;
        hold_reported[i] = 0;
        hold_data[i]     = '0;
      end
      fault_order.delete();
      restart_kind         = 0;
      restarts_since_reset = 8;
      early_records.delete();
      reset_stamp          = 0;
      n_read_lines    = 0;
      n_write_ok      = 0;
      n_faults        = 0;
      n_replays       = 0;
      n_cpl           = 0;
      n_fault_records = 0;
      n_replay_cmds   = 0;
      n_releases      = 0;
      n_stopped_writes = 0;
      n_certain_stops = 0;
      log_on          = 0;
      ar_log.delete();
      aw_log.delete();
      last_data_b     = -1;
      release_latency.delete();
    endfunction

    static function automatic int copy_of_dst_line(longint line);
      for (int k = 0; k < copies.size(); k++) begin
        if (!cp_done[k] && !is_malformed(copies[k]) && line_in_dst(copies[k], line)) begin
          return k;
        end
      end
      return -1;
    endfunction

    static function automatic int copy_of_src_line(longint line);
      for (int k = 0; k < copies.size(); k++) begin
        if (!cp_done[k] && !is_malformed(copies[k]) && line_in_src(copies[k], line)) begin
          return k;
        end
      end
      return -1;
    endfunction

    // The error is known at once. Its error cycle, which starts the stop,
    // is given by error_cycle.
    static function automatic void stream_error(int k);
      int s;
      s = copies[k].stream;
      if (!err_active[s] || cp_pos[k] < err_from[s]) begin
        err_from[s] = cp_pos[k];
      end
      err_active[s] = 1;
    endfunction

    static function automatic void error_cycle(int k);
      int s;
      s = copies[k].stream;
      if (!err_timed[s]) begin
        err_cycle[s] = core_cycle;
        $display("error cycle of stream %0d: %0d", s, core_cycle);
      end
      err_timed[s] = 1;
    endfunction

    // The host's clearing write has been taken on the link
    static function automatic void stream_clear(int s);
      err_active[s]     = 0;
      err_timed[s]      = 0;
      poll_err_cycle[s] = -1;
    endfunction

    // A data write to a destination line uses a source line when every row
    // of the copy that meets the destination line takes bytes from it. A
    // line shared by rows that differ here is not counted, since its AW
    // request alone does not tell which row it carries.
    static function automatic bit write_uses(int k, longint dst_line, longint src_line);
      copy_t  c;
      int     meets;
      int     uses;
      c = copies[k];
      meets = 0;
      uses  = 0;
      if (is_empty(c)) begin
        return 0;
      end
      for (int r = 0; r < c.rows; r++) begin
        longint d0;
        longint d1;
        longint lo;
        longint hi;
        d0 = dst_byte(c, r, 0);
        d1 = dst_byte(c, r, c.row_len - 1);
        lo = (d0 > dst_line * 64) ? d0 : dst_line * 64;
        hi = (d1 < dst_line * 64 + 63) ? d1 : dst_line * 64 + 63;
        if (lo > hi) begin
          continue;
        end
        meets++;
        lo = lo - d0 + src_byte(c, r, 0);
        hi = hi - d0 + src_byte(c, r, 0);
        if ((lo >>> 6) <= src_line && (hi >>> 6) >= src_line) begin
          uses++;
        end
      end
      return meets > 0 && uses == meets;
    endfunction

  endclass

  function automatic line_t mem_line(longint line);
    return tb_model::mem_line(line);
  endfunction

  function automatic void mem_write(longint line, line_t data, strobe_t strobe);
    tb_model::mem_write(line, data, strobe);
  endfunction

  function automatic bit [63:0] mem_word(longint addr);
    return tb_model::mem_word(addr);
  endfunction

  function automatic void mem_set_word(longint addr, bit [63:0] value);
    tb_model::mem_set_word(addr, value);
  endfunction

  function automatic void tb_clear();
    tb_model::tb_clear();
  endfunction

  function automatic int copy_of_dst_line(longint line);
    return tb_model::copy_of_dst_line(line);
  endfunction

  function automatic int copy_of_src_line(longint line);
    return tb_model::copy_of_src_line(line);
  endfunction

  function automatic void stream_error(int k);
    tb_model::stream_error(k);
  endfunction

  function automatic void error_cycle(int k);
    tb_model::error_cycle(k);
  endfunction

  function automatic void stream_clear(int s);
    tb_model::stream_clear(s);
  endfunction

  function automatic bit write_uses(int k, longint dst_line, longint src_line);
    return tb_model::write_uses(k, dst_line, src_line);
  endfunction

endpackage
