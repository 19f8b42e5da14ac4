// =============================================================================
// axi_mem.sv
// AXI4 memory model with latency and error injection
// =============================================================================

module axi_mem
  import copy_seq_pkg::*;
  import copy_ref_pkg::*;
  import copy_tb_pkg::*;
(
  input  logic                 clk,
  input  logic                 rst_n,

  input  logic                 arvalid,
  output logic                 arready,
  input  logic [ADDR_W-1:0]    araddr,
  input  logic [AXI_ID_W-1:0]  arid,
  input  logic [7:0]           arlen,
  input  logic [2:0]           arsize,
  input  logic [1:0]           arburst,
  output logic                 rvalid,
  input  logic                 rready,
  output logic [511:0]         rdata,
  output logic [AXI_ID_W-1:0]  rid,
  output logic [1:0]           rresp,
  output logic                 rlast,
  input  logic                 awvalid,
  output logic                 awready,
  input  logic [ADDR_W-1:0]    awaddr,
  input  logic [AXI_ID_W-1:0]  awid,
  input  logic [7:0]           awlen,
  input  logic [2:0]           awsize,
  input  logic [1:0]           awburst,
  input  logic                 wvalid,
  output logic                 wready,
  input  logic [511:0]         wdata,
  input  logic [63:0]          wstrb,
  input  logic                 wlast,
  output logic                 bvalid,
  input  logic                 bready,
  output logic [AXI_ID_W-1:0]  bid,
  output logic [1:0]           bresp
);

  // ---------------------------------------------------------------------------
  // Pending responses
  // ---------------------------------------------------------------------------

  typedef struct {
    longint     due;
    int         id;
    line_t      data;
    logic [1:0] resp;
    bit         last;
    int         copy;
    longint     line;
  } rsp_t;

  typedef struct {
    longint     addr;
    int         id;
    int         size;
  } aw_t;

  typedef struct {
    line_t      data;
    strobe_t    strobe;
  } w_t;

  typedef struct {
    longint     due;
    int         id;
    longint     line;
    line_t      data;
    strobe_t    strobe;
    logic [1:0] resp;
    int         copy;
  } wr_t;

  rsp_t       reads[$];
  rsp_t       r_cur;
  aw_t        aw_q[$];
  w_t         w_q[$];
  wr_t        writes[$];
  wr_t        b_cur;
  bit         rd_busy[N_LINES];
  bit         wr_busy[N_WTAB];
  bit         poll_busy[N_STREAMS];
  bit         rel_busy[N_STREAMS];
  int         aw_for_w[$];
  longint     w_before_aw[$];
  longint     aw_count;
  longint     w_count;
  longint     id_due_r[512];
  longint     id_due_b[512];

  // ---------------------------------------------------------------------------
  // Channel stability
  // ---------------------------------------------------------------------------

  logic                 ar_wait;
  logic [ADDR_W-1:0]    ar_addr_q;
  logic [AXI_ID_W-1:0]  ar_id_q;
  logic                 aw_wait;
  logic [ADDR_W-1:0]    aw_addr_q;
  logic [AXI_ID_W-1:0]  aw_id_q;
  logic                 w_wait;
  logic [511:0]         w_data_q;
  logic [63:0]          w_strb_q;

  function automatic bit chance(int pct);
    if (pct <= 0) begin
      return 0;
    end
    return ($urandom % 100) < pct;
  endfunction

  function automatic bit poll_stop_open();
    for (int s = 0; s < N_STREAMS; s++) begin
      if (poll_err_cycle[s] >= 0) begin
        return 1;
      end
    end
    return 0;
  endfunction

  function automatic int first_one(strobe_t s);
    for (int i = 0; i < 64; i++) begin
      if (s[i]) begin
        return i;
      end
    end
    return 0;
  endfunction

  function automatic bit same_bytes(line_t a, line_t b, strobe_t s);
    for (int i = 0; i < 64; i++) begin
      if (s[i] && a[8*i +: 8] != b[8*i +: 8]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  function automatic longint pick_due(longint base, int jitter, ref longint last_due[512], input int id);
    longint due;
    due = base;
    if (jitter > 0) begin
      due = due + ($urandom % (jitter + 1));
    end
    // one ID keeps its order
    if (due < last_due[id]) begin
      due = last_due[id];
    end
    last_due[id] = due;
    return due;
  endfunction

  // ---------------------------------------------------------------------------
  // Model
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      reads.delete();
      aw_q.delete();
      w_q.delete();
      writes.delete();
      for (int i = 0; i < N_LINES; i++) begin
        rd_busy[i] = 0;
      end
      for (int i = 0; i < N_WTAB; i++) begin
        wr_busy[i] = 0;
      end
      for (int i = 0; i < N_STREAMS; i++) begin
        poll_busy[i] = 0;
        rel_busy[i]  = 0;
      end
      aw_for_w.delete();
      w_before_aw.delete();
      aw_count = 0;
      w_count  = 0;
      for (int i = 0; i < 512; i++) begin
        id_due_r[i] = 0;
        id_due_b[i] = 0;
      end
      arready <= 1'b0;
      awready <= 1'b0;
      wready  <= 1'b0;
      rvalid  <= 1'b0;
      rdata   <= '0;
      rid     <= '0;
      rresp   <= '0;
      rlast   <= 1'b0;
      bvalid  <= 1'b0;
      bid     <= '0;
      bresp   <= '0;
      ar_wait <= 1'b0;
      aw_wait <= 1'b0;
      w_wait  <= 1'b0;
    end
    else begin
      // stability of the request channels
      if (ar_wait && (!arvalid || araddr !== ar_addr_q || arid !== ar_id_q)) begin
        bench_fail($sformatf("AR changed before its handshake (valid %0b addr %h id %0d)", arvalid, araddr, arid));
      end
      if (aw_wait && (!awvalid || awaddr !== aw_addr_q || awid !== aw_id_q)) begin
        bench_fail($sformatf("AW changed before its handshake (valid %0b addr %h id %0d)", awvalid, awaddr, awid));
      end
      if (w_wait && (!wvalid || wdata !== w_data_q || wstrb !== w_strb_q)) begin
        bench_fail("W changed before its handshake");
      end
      ar_wait   <= arvalid && !arready;
      ar_addr_q <= araddr;
      ar_id_q   <= arid;
      aw_wait   <= awvalid && !awready;
      aw_addr_q <= awaddr;
      aw_id_q   <= awid;
      w_wait    <= wvalid && !wready;
      w_data_q  <= wdata;
      w_strb_q  <= wstrb;
      if (wvalid && aw_count + (awvalid ? 1 : 0) <= w_count) begin
        bench_fail($sformatf("W offered ahead of its AW request (%0d AW and %0d W handshakes, awvalid %0b)", aw_count, w_count, awvalid));
      end

      // A read error takes effect in the first cycle that offers the AW
      // request of a write that uses the failed line.
      if (awvalid && int'(awid) < N_WTAB) begin
        for (int i = failed_line.size() - 1; i >= 0; i--) begin
          if (write_uses(failed_copy[i], longint'(awaddr) >>> 6, failed_line[i])) begin
            error_cycle(failed_copy[i]);
            failed_line.delete(i);
            failed_copy.delete(i);
          end
        end
      end

      // read requests
      if (arvalid && arready) begin
        rsp_t   r;
        longint line;
        int     id;
        line = longint'(araddr) >>> 6;
        id   = int'(arid);
        r.id   = id;
        r.data = mem_line(line);
        r.resp = RESP_OKAY;
        r.last = 1;
        r.copy = -1;
        r.line = line;
        r.due  = pick_due(core_cycle + lat_r - 1, jitter_r, id_due_r, id);
        if (arlen != 8'd0 || arburst != 2'd1) begin
          bench_fail($sformatf("AR with arlen %0d and arburst %0d", arlen, arburst));
        end
        if (id < N_LINES) begin
          if (arsize != 3'd6 || araddr[5:0] != 6'd0) begin
            bench_fail($sformatf("data AR with size %0d at %h", arsize, araddr));
          end
          if (rd_busy[id]) begin
            bench_fail($sformatf("data AR reuses line %0d while its read is outstanding", id));
          end
          rd_busy[id] = 1;
          if (rderr_line.exists(line)) begin
            r.resp = RESP_SLVERR;
            r.data = {8{64'hdead_beef_dead_beef}};
            r.copy = rderr_line[line];
          end
          else if (rlast_low_line.exists(line)) begin
            r.last = 0;
            r.copy = rlast_low_line[line];
          end
          if (log_on) begin
            ar_log.push_back(core_cycle);
          end
        end
        else if (id >= int'(ID_SEM_BASE) && id < int'(ID_SEM_BASE) + N_STREAMS) begin
          if (arsize != 3'd3 || araddr[2:0] != 3'd0) begin
            bench_fail($sformatf("poll AR with size %0d at %h", arsize, araddr));
          end
          if (poll_busy[id - int'(ID_SEM_BASE)]) begin
            bench_fail($sformatf("second poll of stream %0d outstanding", id - int'(ID_SEM_BASE)));
          end
          poll_busy[id - int'(ID_SEM_BASE)] = 1;
          if (pollerr_addr.exists(longint'(araddr))) begin
            r.resp = RESP_SLVERR;
            r.copy = pollerr_addr[longint'(araddr)];
          end
        end
        else begin
          bench_fail($sformatf("AR with ID %0d", id));
        end
        reads.push_back(r);
      end

      // write requests
      if (awvalid && awready) begin
        aw_t a;
        a.addr = longint'(awaddr);
        a.id   = int'(awid);
        a.size = int'(awsize);
        if (awlen != 8'd0 || awburst != 2'd1) begin
          bench_fail($sformatf("AW with awlen %0d and awburst %0d", awlen, awburst));
        end
        aw_q.push_back(a);
        if (a.id < N_WTAB && aw_watch.exists(a.addr >>> 6)) begin
          cp_aw_seen[aw_watch[a.addr >>> 6]]++;
        end
        if (w_before_aw.size() > 0) begin
          longint w_cycle;
          w_cycle = w_before_aw.pop_front();
          if (a.id < N_WTAB && log_on) begin
            aw_log.push_back(w_cycle);
          end
        end
        else begin
          aw_for_w.push_back(a.id);
        end
        aw_count = aw_count + 1;
      end
      if (wvalid && wready) begin
        w_t w;
        w.data   = wdata;
        w.strobe = wstrb;
        if (!wlast) begin
          bench_fail("W without wlast");
        end
        w_q.push_back(w);
        w_count = w_count + 1;
        if (aw_for_w.size() > 0) begin
          if (aw_for_w.pop_front() < N_WTAB && log_on) begin
            aw_log.push_back(core_cycle);
          end
        end
        else begin
          w_before_aw.push_back(core_cycle);
        end
      end

      // pair address and data, one write a cycle
      if (aw_q.size() > 0 && w_q.size() > 0) begin
        aw_t    a;
        w_t     w;
        wr_t    e;
        a = aw_q.pop_front();
        w = w_q.pop_front();
        e.id     = a.id;
        e.line   = a.addr >>> 6;
        e.data   = w.data;
        e.strobe = w.strobe;
        e.resp   = RESP_OKAY;
        e.copy   = -1;
        e.due    = pick_due(core_cycle + lat_b - 1, jitter_b, id_due_b, a.id);
        if (a.id < N_WTAB) begin
          if (a.size != 6 || a.addr[5:0] != 0) begin
            bench_fail($sformatf("data AW with size %0d at %h", a.size, a.addr));
          end
          if (w.strobe == '0) begin
            bench_fail($sformatf("data write to %h with no strobe", a.addr));
          end
          else if (((w.strobe >> first_one(w.strobe)) & ((w.strobe >> first_one(w.strobe)) + 64'd1)) != '0) begin
            bench_fail($sformatf("data write to %h with strobes %h, not one run of bytes", a.addr, w.strobe));
          end
          if (wr_busy[a.id]) begin
            bench_fail($sformatf("data AW reuses write ID %0d while it is outstanding", a.id));
          end
          wr_busy[a.id] = 1;

          // a write ID held by a fault may only carry that write's replay
          if (hold_state[a.id] != HOLD_NONE) begin
            if (hold_line[a.id] != e.line || hold_strobe[a.id] != e.strobe) begin
              bench_fail($sformatf("write ID %0d reused at %h while its fault at line %h is held", a.id, a.addr, hold_line[a.id]));
            end
            else if (hold_state[a.id] != HOLD_ORDERED) begin
              bench_fail($sformatf("write ID %0d replayed at %h before a replay command covered it", a.id, a.addr));
            end
            else if (!same_bytes(hold_data[a.id], e.data, e.strobe)) begin
              bench_fail($sformatf("replay of write ID %0d at %h carries other data than the original", a.id, a.addr));
            end
            n_replays = n_replays + 1;
          end
          if (decerr_line.exists(e.line)) begin
            e.resp = RESP_DECERR;
            e.copy = decerr_line[e.line];
          end
          else if (exokay_line.exists(e.line)) begin
            e.resp = RESP_EXOKAY;
            e.copy = exokay_line[e.line];
          end
          else if (slverr_left.exists(e.line) && slverr_left[e.line] > 0) begin
            e.resp = RESP_SLVERR;
            slverr_left[e.line] = slverr_left[e.line] - 1;
          end
          else if (hold_state[a.id] == HOLD_NONE && slverr_id_left.exists(a.id) && slverr_id_left[a.id] > 0) begin
            e.resp = RESP_SLVERR;
            e.copy = copy_of_dst_line(e.line);
            slverr_id_left[a.id] = slverr_id_left[a.id] - 1;
          end
        end
        else if (a.id >= int'(ID_SEM_BASE) && a.id < int'(ID_SEM_BASE) + N_STREAMS) begin
          strobe_t expected;
          expected = '0;
          expected[8 * a.addr[5:3] +: 8] = 8'hff;
          if (a.size != 3 || a.addr[2:0] != 0) begin
            bench_fail($sformatf("release AW with size %0d at %h", a.size, a.addr));
          end
          if (w.strobe != expected) begin
            bench_fail($sformatf("release at %h with strobe %h", a.addr, w.strobe));
          end
          if (!same_bytes(w.data, '0, ~expected)) begin
            bench_fail($sformatf("release at %h drives data outside its lanes: wdata %h", a.addr, w.data));
          end
          if (rel_busy[a.id - int'(ID_SEM_BASE)]) begin
            bench_fail($sformatf("second release of stream %0d outstanding", a.id - int'(ID_SEM_BASE)));
          end
          rel_busy[a.id - int'(ID_SEM_BASE)] = 1;
          if (relerr_addr.exists(a.addr)) begin
            e.resp = RESP_SLVERR;
            e.copy = relerr_addr[a.addr];
          end
        end
        else begin
          bench_fail($sformatf("AW with ID %0d", a.id));
        end
        writes.push_back(e);
      end

      // read data, one beat a cycle, the earliest due first
      if (rvalid && rready) begin
        if (int'(rid) < N_LINES) begin
          rd_busy[int'(rid)] = 0;
          n_read_lines = n_read_lines + 1;
        end
        else if (int'(rid) >= int'(ID_SEM_BASE) && int'(rid) < int'(ID_SEM_BASE) + N_STREAMS) begin
          poll_busy[int'(rid) - int'(ID_SEM_BASE)] = 0;
        end
        if ((r_cur.resp != RESP_OKAY || !r_cur.last) && r_cur.copy >= 0) begin
          stream_error(r_cur.copy);
          if (int'(rid) < N_LINES) begin
            cp_data_err[r_cur.copy] = 1;
            failed_line.push_back(r_cur.line);
            failed_copy.push_back(r_cur.copy);
          end
          else begin
            error_cycle(r_cur.copy);
            poll_err_cycle[copies[r_cur.copy].stream] = core_cycle;
          end
        end
      end
      if (!rvalid || rready) begin
        int pick;
        pick = -1;
        if (!chance(r_gap_pct)) begin
          for (int i = 0; i < reads.size(); i++) begin
            if (reads[i].due <= core_cycle && (pick < 0 || reads[i].due < reads[pick].due)) begin
              pick = i;
            end
          end
        end
        if (pick >= 0) begin
          r_cur = reads[pick];
          rvalid <= 1'b1;
          rdata  <= reads[pick].data;
          rid    <= reads[pick].id[AXI_ID_W-1:0];
          rresp  <= reads[pick].resp;
          rlast  <= reads[pick].last;
          reads.delete(pick);
        end
        else begin
          rvalid <= 1'b0;
          rlast  <= 1'b0;
        end
      end

      // write responses, a write taking effect at its OKAY handshake
      if (bvalid && bready) begin
        if (b_cur.resp == RESP_OKAY) begin
          mem_write(b_cur.line, b_cur.data, b_cur.strobe);
        end
        if (b_cur.id < N_WTAB) begin
          wr_busy[b_cur.id] = 0;
          last_data_b = core_cycle;
          if (poll_stop_open()) begin
            int k;
            k = copy_of_dst_line(b_cur.line);
            if (k >= 0) begin
              cp_last_b[k] = core_cycle;
            end
          end
          if (b_cur.resp == RESP_OKAY) begin
            n_write_ok = n_write_ok + 1;
            hold_state[b_cur.id] = HOLD_NONE;
          end
          else if (b_cur.resp == RESP_SLVERR) begin
            n_faults = n_faults + 1;
            hold_state[b_cur.id]    = HOLD_FAULTED;
            hold_line[b_cur.id]     = b_cur.line;
            hold_strobe[b_cur.id]   = b_cur.strobe;
            hold_data[b_cur.id]     = b_cur.data;
            fault_order.push_back(b_cur.id);
            hold_reported[b_cur.id] = 0;
            hold_copy[b_cur.id]     = slverr_copy.exists(b_cur.line) ? slverr_copy[b_cur.line] : b_cur.copy;
          end
          else begin
            hold_state[b_cur.id] = HOLD_NONE;
            if (b_cur.copy >= 0) begin
              cp_data_err[b_cur.copy] = 1;
              stream_error(b_cur.copy);
              error_cycle(b_cur.copy);
            end
          end
        end
        else begin
          n_releases = n_releases + 1;
          rel_busy[b_cur.id - int'(ID_SEM_BASE)] = 0;
          if (b_cur.resp != RESP_OKAY && b_cur.copy >= 0) begin
            cp_rel_err[b_cur.copy] = 1;
            stream_error(b_cur.copy);
            error_cycle(b_cur.copy);
          end
        end
      end
      if (!bvalid || bready) begin
        int pick;
        pick = -1;
        if (!chance(b_gap_pct)) begin
          for (int i = 0; i < writes.size(); i++) begin
            if (b_hold_line.exists(writes[i].line)) begin
              continue;
            end
            if (writes[i].due <= core_cycle && (pick < 0 || writes[i].due < writes[pick].due)) begin
              pick = i;
            end
          end
        end
        if (pick >= 0) begin
          b_cur = writes[pick];
          bvalid <= 1'b1;
          bid    <= writes[pick].id[AXI_ID_W-1:0];
          bresp  <= writes[pick].resp;
          writes.delete(pick);
        end
        else begin
          bvalid <= 1'b0;
        end
      end

      arready <= !chance(ar_stall_pct);
      awready <= !chance(aw_stall_pct);
      wready  <= !chance(w_stall_pct);
    end
  end

endmodule
