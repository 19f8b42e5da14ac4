// =============================================================================
// scoreboard.sv
// Checks of releases, acquires and completions
// =============================================================================

module scoreboard
  import copy_seq_pkg::*;
  import copy_ref_pkg::*;
  import copy_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic [15:0]          poll_gap,

  input  logic                 arvalid,
  input  logic                 arready,
  input  logic [ADDR_W-1:0]    araddr,
  input  logic [AXI_ID_W-1:0]  arid,
  input  logic                 rvalid,
  input  logic                 rready,
  input  logic [511:0]         rdata,
  input  logic [AXI_ID_W-1:0]  rid,
  input  logic [1:0]           rresp,
  input  logic                 awvalid,
  input  logic                 awready,
  input  logic [ADDR_W-1:0]    awaddr,
  input  logic [AXI_ID_W-1:0]  awid,
  input  logic                 wvalid,
  input  logic                 wready,
  input  logic [511:0]         wdata,
  input  logic [63:0]          wstrb,
  input  logic                 bvalid,
  input  logic                 bready,
  input  logic [AXI_ID_W-1:0]  bid,
  input  logic [1:0]           bresp,

  input  logic                 fe_clk,
  input  logic                 rec_fire,
  input  logic [63:0]          rec_data
);

  // ---------------------------------------------------------------------------
  // Port state
  // ---------------------------------------------------------------------------

  longint     aw_addr_q[$];
  int         aw_id_q[$];
  line_t      w_data_q[$];
  strobe_t    w_strb_q[$];
  int         rel_open[N_STREAMS][$];
  longint     poll_open[N_STREAMS][$];
  int         poll_copy_open[N_STREAMS][$];
  longint     last_poll[N_STREAMS];
  int         last_poll_copy[N_STREAMS];

  // First cycle in which the current AR request was offered
  logic       ar_wait_q;
  longint     ar_offer_cycle;

  // Acquire copies whose source reads must wait for the acquire, by line
  int         gated_line[longint];

  // The source lines of copy k may be read only after the acquire of copy j
  // has passed
  function automatic void gate_reads(int k, int j);
    copy_t c;
    c = copies[k];
    if (is_empty(c)) begin
      return;
    end
    for (int r = 0; r < c.rows; r++) begin
      for (longint l = src_byte(c, r, 0) >>> 6; l <= src_byte(c, r, c.row_len - 1) >>> 6; l++) begin
        gated_line[l] = j;
      end
    end
  endfunction

  function automatic void clear_gates();
    gated_line.delete();
  endfunction

  // ---------------------------------------------------------------------------
  // Stream order
  // ---------------------------------------------------------------------------

  // An earlier copy is excused from retiring first when its stream stopped
  // at or before it, since its release is then withheld.
  function automatic bit excused(int j);
    int s;
    s = copies[j].stream;
    return err_active[s] && err_from[s] <= cp_pos[j];
  endfunction

  // The stop is certain for a copy that retires after the copy with a data
  // error or a failed release, or more than 8 cycles after the R handshake
  // of a failed poll, until the clearing write. The last data write's
  // response bounds the retire from below.
  function automatic bit stop_certain(int k);
    int s;
    s = copies[k].stream;
    if (!err_active[s]) begin
      return 0;
    end
    if (err_from[s] < cp_pos[k]) begin
      return 1;
    end
    return poll_err_cycle[s] >= 0 && cp_last_b[k] > poll_err_cycle[s] + 8;
  endfunction

  function automatic int first_open(int s);
    for (int i = 0; i < stream_list[s].size(); i++) begin
      int k;
      k = stream_list[s][i];
      if (!cp_done[k] && !cp_dropped[k]) begin
        return k;
      end
    end
    return -1;
  endfunction

  // Every earlier copy of the stream that releases (to the semaphore given,
  // or to any when it is negative) has had its release acknowledged, or is
  // excused
  function automatic int earlier_unreleased(int k, longint sem);
    int s;
    s = copies[k].stream;
    for (int i = 0; i < cp_pos[k]; i++) begin
      int j;
      j = stream_list[s][i];
      if (cp_done[j] || cp_dropped[j] || !copies[j].rel_en || is_malformed(copies[j])) begin
        continue;
      end
      if (sem >= 0 && copies[j].rel_addr != sem) begin
        continue;
      end
      if (cp_rel_resp[j] == 0 && !excused(j)) begin
        return j;
      end
    end
    return -1;
  endfunction

  // The open malformed descriptor of the stream whose acquire names the
  // semaphore, if any
  function automatic int malformed_acquire(int s, longint addr);
    for (int i = 0; i < stream_list[s].size(); i++) begin
      int k;
      k = stream_list[s][i];
      if (!cp_done[k] && !cp_dropped[k] && is_malformed(copies[k]) && copies[k].acq_addr == addr) begin
        return k;
      end
    end
    return -1;
  endfunction

  function automatic bit good_source(longint line);
    for (int k = 0; k < copies.size(); k++) begin
      if (!cp_dropped[k] && !is_malformed(copies[k]) && line_in_src(copies[k], line)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int mismatch_count(int k, bit owned_only, output longint first_bad);
    int n;
    n = 0;
    first_bad = -1;
    for (int e = result_first[k]; e < result_first[k] + result_count[k]; e++) begin
      line_t l;
      l = mem_line(result_line[e]);
      for (int i = 0; i < 64; i++) begin
        longint a;
        if (!result_strobe[e][i]) begin
          continue;
        end
        a = result_line[e] * 64 + i;
        if (owned_only) begin
          if (!owner.exists(a) || owner[a] != k || is_free(a)) begin
            continue;
          end
          if (l[8*i +: 8] != image_byte(a)) begin
            n++;
            if (first_bad < 0) begin
              first_bad = a;
            end
          end
        end
        else if (l[8*i +: 8] != result_data[e][8*i +: 8]) begin
          n++;
          if (first_bad < 0) begin
            first_bad = a;
          end
        end
      end
    end
    return n;
  endfunction

  // ---------------------------------------------------------------------------
  // Releases
  // ---------------------------------------------------------------------------

  function automatic void check_release(int s, longint addr, bit [63:0] payload);
    int     k;
    int     j;
    int     bad;
    longint first_bad;
    k = -1;
    for (int i = 0; i < stream_list[s].size(); i++) begin
      int c;
      c = stream_list[s][i];
      if (k < 0 && !cp_done[c] && copies[c].rel_en && copies[c].rel_addr == addr && copies[c].rel_payload == payload) begin
        k = c;
      end
    end
    if (k < 0) begin
      bench_fail($sformatf("release on stream %0d to %h with payload %h matches no open copy", s, addr, payload));
      return;
    end
    cp_rel_aw[k] = cp_rel_aw[k] + 1;
    rel_open[s].push_back(k);
    if (is_malformed(copies[k])) begin
      bench_fail($sformatf("release on stream %0d to %h written for the malformed descriptor tag %0d", s, addr, copies[k].tag));
      return;
    end
    if (cp_data_err[k]) begin
      bench_fail($sformatf("release of stream %0d tag %0d written, but the copy has a data error", s, copies[k].tag));
      return;
    end
    if (stop_certain(k)) begin
      bench_fail($sformatf("release of stream %0d tag %0d written after its stream's stop became certain", s, copies[k].tag));
      return;
    end
    if (err_active[s] && err_from[s] <= cp_pos[k]) begin
      bench_fail($sformatf("release of stream %0d tag %0d written while the stream is stopped by tag %0d", s, copies[k].tag, copies[stream_list[s][err_from[s]]].tag));
      return;
    end
    j = earlier_unreleased(k, -1);
    if (j >= 0) begin
      bench_fail($sformatf("release of stream %0d tag %0d before the release of tag %0d", s, copies[k].tag, copies[j].tag));
    end
    bad = mismatch_count(k, 0, first_bad);
    if (bad > 0) begin
      bench_fail($sformatf("release of stream %0d tag %0d with %0d destination bytes not yet written (first %h)", s, copies[k].tag, bad, first_bad));
    end

    // Every older copy of the stream has retired, so its writes are done.
    // Only bytes that no younger copy writes are compared, because a copy
    // that depends on it may run once it has retired.
    for (int i = 0; i < cp_pos[k]; i++) begin
      j = stream_list[s][i];
      if (cp_done[j] || cp_dropped[j] || cp_data_err[j] || is_malformed(copies[j])) begin
        continue;
      end
      bad = mismatch_count(j, 1, first_bad);
      if (bad > 0) begin
        bench_fail($sformatf("release of stream %0d tag %0d before the writes of the older tag %0d were answered (%0d bytes, first %h)",
                             s, copies[k].tag, copies[j].tag, bad, first_bad));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Polls
  // ---------------------------------------------------------------------------

  function automatic void check_poll(int s, longint addr);
    int k;
    int j;
    k = -1;
    for (int i = 0; i < stream_list[s].size(); i++) begin
      int c;
      c = stream_list[s][i];
      if (k < 0 && !cp_done[c] && !cp_dropped[c] && copies[c].acq_en && !is_malformed(copies[c]) && !cp_acq_passed[c] && cp_sends[c] > 0) begin
        k = c;
      end
    end
    if (k < 0 || copies[k].acq_addr != addr) begin
      j = malformed_acquire(s, addr);
      if (j >= 0) begin
        bench_fail($sformatf("poll on stream %0d at %h for the malformed descriptor tag %0d", s, addr, copies[j].tag));
        poll_copy_open[s].push_back(-1);
        return;
      end
    end
    if (k < 0) begin
      bench_fail($sformatf("poll on stream %0d at %h with no acquire waiting", s, addr));
      poll_copy_open[s].push_back(-1);
      return;
    end
    poll_copy_open[s].push_back(k);
    if (copies[k].acq_addr != addr) begin
      bench_fail($sformatf("poll on stream %0d at %h, acquire of tag %0d is at %h", s, addr, copies[k].tag, copies[k].acq_addr));
    end
    j = earlier_unreleased(k, copies[k].acq_addr);
    if (j >= 0) begin
      bench_fail($sformatf("poll for stream %0d tag %0d before the release of tag %0d to the same semaphore", s, copies[k].tag, copies[j].tag));
    end
    if (last_poll[s] >= 0 && last_poll_copy[s] == k && core_cycle - last_poll[s] < poll_gap) begin
      bench_fail($sformatf("poll on stream %0d only %0d cycles after the last poll's return, poll gap %0d", s, core_cycle - last_poll[s], poll_gap));
    end
    if (err_timed[s] && ar_offer_cycle > err_cycle[s] + 16) begin
      bench_fail($sformatf("poll on stream %0d issued %0d cycles after the error cycle %0d, before the clearing write", s, ar_offer_cycle - err_cycle[s], err_cycle[s]));
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Memory port
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_addr_q.delete();
      aw_id_q.delete();
      w_data_q.delete();
      w_strb_q.delete();
      for (int s = 0; s < N_STREAMS; s++) begin
        rel_open[s].delete();
        poll_open[s].delete();
        poll_copy_open[s].delete();
        last_poll[s] = -1;
        last_poll_copy[s] = -1;
      end
      ar_wait_q <= 1'b0;
    end
    else begin
      if (arvalid && !ar_wait_q) begin
        ar_offer_cycle = core_cycle;
      end
      ar_wait_q <= arvalid && !arready;

      if (arvalid && arready) begin
        longint line;
        line = longint'(araddr) >>> 6;
        if (int'(arid) < N_LINES) begin
          if (gated_line.exists(line) && !cp_acq_passed[gated_line[line]] && !cp_done[gated_line[line]]) begin
            bench_fail($sformatf("line %h of tag %0d read before its acquire passed", line, copies[gated_line[line]].tag));
          end
          if (malformed_src.exists(line) && !good_source(line)) begin
            bench_fail($sformatf("line %h read, which only the malformed descriptor of stream %0d tag %0d has as its source",
                                 line, copies[malformed_src[line]].stream, copies[malformed_src[line]].tag));
          end
        end
        else if (int'(arid) >= int'(ID_SEM_BASE) && int'(arid) < int'(ID_SEM_BASE) + N_STREAMS) begin
          int s;
          s = int'(arid) - int'(ID_SEM_BASE);
          check_poll(s, longint'(araddr));
          poll_open[s].push_back(longint'(araddr));
        end
      end

      if (rvalid && rready && int'(rid) >= int'(ID_SEM_BASE) && int'(rid) < int'(ID_SEM_BASE) + N_STREAMS) begin
        int        s;
        int        k;
        longint    addr;
        bit [63:0] value;
        s = int'(rid) - int'(ID_SEM_BASE);
        if (poll_open[s].size() == 0) begin
          bench_fail($sformatf("poll return on stream %0d with no poll open", s));
        end
        else begin
          addr  = poll_open[s].pop_front();
          k     = poll_copy_open[s].pop_front();
          last_poll[s] = core_cycle;
          last_poll_copy[s] = k;
          value = rdata[64 * addr[5:3] +: 64];
          if (k >= 0 && rresp == RESP_OKAY && acq_pass(copies[k].acq_op, value, copies[k].acq_value)) begin
            cp_acq_passed[k] = 1;
            cp_acq_cycle[k]  = core_cycle;
          end
        end
      end

      if (awvalid && awready) begin
        aw_addr_q.push_back(longint'(awaddr));
        aw_id_q.push_back(int'(awid));
        if (int'(awid) >= int'(ID_SEM_BASE)) begin
          release_latency.push_back(core_cycle - last_data_b);
        end
      end
      if (wvalid && wready) begin
        w_data_q.push_back(wdata);
        w_strb_q.push_back(wstrb);
      end
      if (aw_addr_q.size() > 0 && w_data_q.size() > 0) begin
        longint  addr;
        int      id;
        line_t   data;
        strobe_t strobe;
        addr   = aw_addr_q.pop_front();
        id     = aw_id_q.pop_front();
        data   = w_data_q.pop_front();
        strobe = w_strb_q.pop_front();
        if (id < N_WTAB) begin
          strobe_t allowed;
          allowed = dst_mask.exists(addr >>> 6) ? dst_mask[addr >>> 6] : '0;
          if ((strobe & ~allowed) != '0 && malformed_dst.exists(addr >>> 6)) begin
            bench_fail($sformatf("data write to line %h has strobes %h outside every destination (%h), in the range of the malformed descriptor of stream %0d tag %0d",
                                 addr >>> 6, strobe, allowed, copies[malformed_dst[addr >>> 6]].stream, copies[malformed_dst[addr >>> 6]].tag));
          end
          else if ((strobe & ~allowed) != '0) begin
            bench_fail($sformatf("data write to line %h has strobes %h outside every destination (%h)", addr >>> 6, strobe, allowed));
          end
        end
        else if (id >= int'(ID_SEM_BASE) && id < int'(ID_SEM_BASE) + N_STREAMS) begin
          check_release(id - int'(ID_SEM_BASE), addr, data[64 * addr[5:3] +: 64]);
        end
      end

      if (bvalid && bready && int'(bid) >= int'(ID_SEM_BASE) && int'(bid) < int'(ID_SEM_BASE) + N_STREAMS) begin
        int s;
        int k;
        s = int'(bid) - int'(ID_SEM_BASE);
        if (rel_open[s].size() == 0) begin
          bench_fail($sformatf("release response on stream %0d with no release open", s));
        end
        else begin
          k = rel_open[s].pop_front();
          cp_rel_resp[k] = cp_rel_resp[k] + 1;
          if (bresp == RESP_OKAY) begin
            cp_rel_ok[k] = cp_rel_ok[k] + 1;
          end
        end
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Completions
  // ---------------------------------------------------------------------------

  function automatic void check_completion(int s, int tag, logic [2:0] status);
    int          k;
    fate_t       f;
    logic [2:0]  expected;
    int          bad;
    longint      first_bad;
    k = first_open(s);
    n_cpl = n_cpl + 1;
    for (int i = 0; i < stream_list[s].size(); i++) begin
      int c;
      c = stream_list[s][i];
      if (copies[c].tag == tag && (cp_done[c] || cp_dropped[c])) begin
        bench_fail($sformatf("second completion of stream %0d tag %0d", s, tag));
        return;
      end
    end
    if (k < 0 || copies[k].tag != tag) begin
      bench_fail($sformatf("completion of stream %0d tag %0d, expected tag %0d", s, tag, (k < 0) ? -1 : copies[k].tag));
      return;
    end
    if (cp_sends[k] == 0) begin
      bench_fail($sformatf("completion of stream %0d tag %0d, which was never sent", s, tag));
    end
    cp_done[k]       = 1;
    cp_done_cycle[k] = core_cycle;
    cp_status[k]     = status;

    // Between the error response and the point where the stop is certain,
    // a copy may be withheld or not.
    f.data_err = cp_data_err[k];
    f.rel_err  = cp_rel_err[k];
    f.stopped  = stop_certain(k);
    n_certain_stops += f.stopped;
    expected   = expected_status(k, f);
    if (is_malformed(copies[k])) begin
      if (status != expected) begin
        bench_fail($sformatf("completion of the malformed descriptor of stream %0d tag %0d with status %0d, expected %0d", s, tag, status, expected));
      end
    end
    else if (!f.data_err && !f.rel_err && !f.stopped && err_active[s]) begin
      if (status != CPL_OK && status != CPL_WITHHELD) begin
        bench_fail($sformatf("completion of stream %0d tag %0d with status %0d, expected %0d or %0d", s, tag, status, CPL_OK, CPL_WITHHELD));
      end
      expected = status;
    end
    else if (status != expected) begin
      bench_fail($sformatf("completion of stream %0d tag %0d with status %0d, expected %0d", s, tag, status, expected));
    end
    if (copies[k].rel_en && expected == CPL_OK && cp_rel_ok[k] == 0) begin
      bench_fail($sformatf("completion of stream %0d tag %0d before its release was acknowledged", s, tag));
    end
    if (copies[k].rel_en && (expected == CPL_WITHHELD || expected == CPL_DATA_ERR) && cp_rel_aw[k] != 0) begin
      bench_fail($sformatf("stream %0d tag %0d wrote its release, but its status must be %0d", s, tag, expected));
    end
    if (copies[k].rel_en && expected == CPL_REL_ERR && (cp_rel_resp[k] == 0 || cp_rel_ok[k] != 0)) begin
      bench_fail($sformatf("stream %0d tag %0d reports a release error without an error response", s, tag));
    end
    if (!f.data_err) begin
      bad = mismatch_count(k, 1, first_bad);
      if (bad > 0) begin
        bench_fail($sformatf("completion of stream %0d tag %0d with %0d destination bytes wrong (first %h)", s, tag, bad, first_bad));
      end
    end
  endfunction

  always @(posedge fe_clk) begin
    if (rec_fire && rec_data[3:0] == NTF_COMPLETE) begin
      check_completion(int'(rec_data[6:4]), int'(rec_data[31:16]), rec_data[10:8]);
    end
  end

endmodule
