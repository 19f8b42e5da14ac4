// =============================================================================
// host_link.sv
// Host front end driving the command link with credits
// =============================================================================

module host_link
  import copy_seq_pkg::*;
  import copy_ref_pkg::*;
  import copy_tb_pkg::*;
(
  input  logic          clk,
  input  logic          rst_n,
  output logic          cmd_valid,
  input  logic          cmd_ready,
  output logic [127:0]  cmd_data,
  input  logic          rec_fire,
  input  logic [63:0]   rec_data,
  input  longint        rec_stamp
);

  // ---------------------------------------------------------------------------
  // Packets waiting to be sent
  // ---------------------------------------------------------------------------

  typedef enum int {
    PACKET_DESC,
    PACKET_WRITE,
    PACKET_READ
  } packet_e;

  typedef struct {
    packet_e       kind;
    int            copy;
    bit            no_credit;
    int            beats;
    bit [127:0]    beat[4];
  } packet_t;

  packet_t   waiting[$];
  packet_t   current;
  bit        busy;
  int        beat_index;
  int        pause_at;
  int        sent_packets;
  longint    last_accept;
  longint    packet_start;

  initial begin
    busy         = 0;
    beat_index   = 0;
    pause_at     = -1;
    sent_packets = 0;
    last_accept  = 0;
    packet_start = 0;
  end

  function automatic packet_t desc_packet(int k, bit no_credit);
    packet_t    p;
    link_desc_t d;
    bit [511:0] flat;
    d    = to_link(copies[k]);
    flat = d;
    p.kind      = PACKET_DESC;
    p.copy      = k;
    p.no_credit = no_credit;
    p.beats     = DESC_BEATS;
    for (int b = 0; b < DESC_BEATS; b++) begin
      p.beat[b] = flat[128*b +: 128];
    end
    return p;
  endfunction

  // A descriptor's beats are built when it starts on the link
  function automatic packet_t copy_packet(int k, bit no_credit);
    packet_t p;
    p.kind      = PACKET_DESC;
    p.copy      = k;
    p.no_credit = no_credit;
    p.beats     = DESC_BEATS;
    return p;
  endfunction

  function automatic void push_copy(int k, bit no_credit = 0);
    waiting.push_back(copy_packet(k, no_credit));
  endfunction

  function automatic void push_write(logic [7:0] index, logic [31:0] data);
    packet_t p;
    p.kind      = PACKET_WRITE;
    p.copy      = -1;
    p.no_credit = 0;
    p.beats     = 1;
    p.beat[0]   = cfg_beat(PKT_WRITE, index, data);
    p.beat[1]   = '0;
    p.beat[2]   = '0;
    p.beat[3]   = '0;
    waiting.push_back(p);
  endfunction

  function automatic void push_read(logic [7:0] index);
    packet_t p;
    p.kind      = PACKET_READ;
    p.copy      = -1;
    p.no_credit = 0;
    p.beats     = 1;
    p.beat[0]   = cfg_beat(PKT_READ, index, 32'd0);
    p.beat[1]   = '0;
    p.beat[2]   = '0;
    p.beat[3]   = '0;
    waiting.push_back(p);
  endfunction

  function automatic void push_raw(bit [127:0] beat);
    packet_t p;
    p.kind      = PACKET_READ;
    p.copy      = -1;
    p.no_credit = 0;
    p.beats     = 1;
    p.beat[0]   = beat;
    p.beat[1]   = '0;
    p.beat[2]   = '0;
    p.beat[3]   = '0;
    waiting.push_back(p);
  endfunction

  function automatic void push_read_first(logic [7:0] index);
    packet_t p;
    p.kind      = PACKET_READ;
    p.copy      = -1;
    p.no_credit = 0;
    p.beats     = 1;
    p.beat[0]   = cfg_beat(PKT_READ, index, 32'd0);
    p.beat[1]   = '0;
    p.beat[2]   = '0;
    p.beat[3]   = '0;
    waiting.push_front(p);
  endfunction

  function automatic bit idle();
    return !busy && waiting.size() == 0;
  endfunction

  // ---------------------------------------------------------------------------
  // Choice of the next packet
  // ---------------------------------------------------------------------------

  // A configuration packet goes only when it is first in line. A descriptor
  // may pass descriptors of other streams that lack a credit, never a packet
  // of its own stream or a configuration packet.
  function automatic int next_packet();
    bit [N_STREAMS-1:0] blocked;
    blocked = '0;
    for (int i = 0; i < waiting.size(); i++) begin
      int s;
      if (waiting[i].kind != PACKET_DESC) begin
        return (i == 0) ? 0 : -1;
      end
      s = copies[waiting[i].copy].stream;
      if (!blocked[s] && !restart_due[s] && (credits[s] > 0 || waiting[i].no_credit)) begin
        return i;
      end
      blocked[s] = 1'b1;
    end
    return -1;
  endfunction

  // ---------------------------------------------------------------------------
  // Link
  // ---------------------------------------------------------------------------

  always @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      // The host side of the link is reset too. The interrupted packet is
      // sent again after the restart record.
      cmd_valid  <= 1'b0;
      cmd_data   <= '0;
      busy       = 0;
      beat_index = 0;
    end
    else begin
      if (cmd_valid && cmd_ready) begin
        if (beat_index == 0 && restarts_since_reset < N_STREAMS) begin
          bench_fail($sformatf("the first beat of a packet was taken after %0d of the restart records", restarts_since_reset));
        end
        if (beat_index == 0) begin
          packet_start = fe_cycle;
        end
        beat_index  = beat_index + 1;
        last_accept = fe_cycle;
        if (beat_index == current.beats) begin
          busy = 0;
          sent_packets = sent_packets + 1;
          packet_taken(current);
        end
      end

      if (!busy && !($urandom % 100 < cmd_gap_pct)) begin
        int i;
        i = next_packet();
        if (i >= 0) begin
          current = waiting[i];
          waiting.delete(i);
          busy       = 1;
          beat_index = 0;
          if (current.kind == PACKET_DESC) begin
            int s;
            current = desc_packet(current.copy, current.no_credit);
            s = copies[current.copy].stream;
            cp_sends[current.copy] = cp_sends[current.copy] + 1;
            if (!current.no_credit) begin
              credits[s] = credits[s] - 1;
            end
          end
        end
      end

      if (busy && beat_index != pause_at) begin
        cmd_valid <= 1'b1;
        cmd_data  <= current.beat[beat_index];
      end
      else if (!(cmd_valid && !cmd_ready)) begin
        cmd_valid <= 1'b0;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // Packets taken
  // ---------------------------------------------------------------------------

  // A clearing write ends its streams' stop at its handshake. A descriptor
  // waits in its queue until its credit returns. The rest of a packet that
  // a reset interrupted is dropped.
  function automatic void packet_taken(packet_t p);
    if (packet_start < reset_stamp) begin
      return;
    end
    if (p.kind == PACKET_WRITE && p.beat[0][15:8] == REG_ERR_STATUS) begin
      for (int s = 0; s < N_STREAMS; s++) begin
        if (p.beat[0][32 + s] || p.beat[0][40 + s]) begin
          stream_clear(s);
        end
      end
    end
    if (p.kind == PACKET_DESC && !p.no_credit) begin
      int s;
      s = copies[p.copy].stream;
      if (err_timed[s] && core_cycle > err_cycle[s] + 16) begin
        n_stopped_writes++;
      end
      cp_sent_cycle[p.copy] = core_cycle;
      exit_wait[copies[p.copy].stream].push_back(p.copy);
    end
  endfunction

  // No copy leaves its queue from 16 cycles after its stream's error cycle
  // until the clearing write. Credits return in queue order, so a credit
  // taken before the clear for a descriptor written after that point is a
  // queue exit of a stopped stream.
  function automatic void credits_returned(int s, int n);
    for (int i = 0; i < n && exit_wait[s].size() > 0; i++) begin
      int k;
      k = exit_wait[s].pop_front();
      if (exit_known[s] && err_timed[s] && cp_sent_cycle[k] > err_cycle[s] + 16) begin
        bench_fail($sformatf("stream %0d tag %0d left its queue while the stream was stopped (error cycle %0d, descriptor written at %0d)",
                             s, copies[k].tag, err_cycle[s], cp_sent_cycle[k]));
      end
    end
  endfunction

  // ---------------------------------------------------------------------------
  // Credits, read-backs and restart records
  // ---------------------------------------------------------------------------

  // Copies of a stream that a restart record shows lost are sent again, in
  // stream order, ahead of everything that waits.
  function automatic void restart(int s, int free, bit retired_valid, int retired, bit written_valid, int written);
    packet_t again[$];
    int      in_engine;
    if (!restart_due[s]) begin
      bench_fail($sformatf("restart record for stream %0d without a reset", s));
    end
    if (s != restarts_since_reset) begin
      bench_fail($sformatf("restart record for stream %0d after %0d restart records", s, restarts_since_reset));
    end
    restarts_since_reset = restarts_since_reset + 1;
    if ((!retired_valid && retired != 0) || (!written_valid && written != 0)) begin
      bench_fail($sformatf("restart record for stream %0d has a tag without its valid bit: retired %0d (valid %0b), written %0d (valid %0b)",
                           s, retired, retired_valid, written, written_valid));
    end
    exit_wait[s].delete();
    exit_known[s] = restart_kind == 1;
    if (restart_kind == 1 && (free != QUEUE_DEPTH || retired_valid || written_valid)) begin
      bench_fail($sformatf("restart record after a core reset for stream %0d gives %0d credits, tags valid %0b %0b", s, free, retired_valid, written_valid));
    end
    restart_due[s]   = 0;
    restarts_seen[s] = restarts_seen[s] + 1;
    if (free > QUEUE_DEPTH) begin
      bench_fail($sformatf("restart record for stream %0d gives %0d credits", s, free));
    end
    in_engine = 0;
    for (int i = 0; i < stream_list[s].size(); i++) begin
      int k;
      k = stream_list[s][i];
      if (cp_dropped[k]) begin
        continue;
      end
      if (retired_valid && copies[k].tag <= retired) begin
        if (cp_sends[k] == 0) begin
          bench_fail($sformatf("restart record for stream %0d retires tag %0d, which was never sent", s, copies[k].tag));
        end
        if (!cp_done[k]) begin
          cp_done[k]      = 1;
          cp_done_cycle[k] = core_cycle;
        end
      end
      else if (cp_done[k]) begin
        if (restart_kind == 2) begin
          bench_fail($sformatf("restart record for stream %0d gives last retired tag %0d (valid %0b), but tag %0d has completed", s, retired, retired_valid, copies[k].tag));
        end
      end
      else if (written_valid && copies[k].tag <= written) begin
        if (cp_sends[k] == 0) begin
          bench_fail($sformatf("restart record for stream %0d gives last written tag %0d, which was never sent", s, written));
        end
        in_engine = in_engine + 1;
      end
      else if (cp_sends[k] > 0) begin
        again.push_back(copy_packet(k, 0));
      end
    end
    if (free < QUEUE_DEPTH - in_engine) begin
      bench_fail($sformatf("restart record for stream %0d gives %0d credits with %0d copies in the engine", s, free, in_engine));
    end
    $display("restart record of stream %0d: %0d credits, retired tag %0d (valid %0b), written tag %0d (valid %0b), %0d copies sent again",
             s, free, retired, retired_valid, written, written_valid, again.size());

    // packets of this stream that wait behind were never sent
    for (int i = again.size() - 1; i >= 0; i--) begin
      waiting.push_front(again[i]);
    end
    credits[s] = free;
  endfunction

  always @(posedge clk) begin
    if (rec_fire) begin
      logic [3:0] kind;
      int         s;
      kind = rec_data[3:0];
      s    = int'(rec_data[6:4]);
      if (kind != NTF_RESTART && restarts_since_reset < N_STREAMS && rec_stamp >= reset_stamp) begin
        if (early_records.size() > 0 && early_records[0] == rec_data) begin
          void'(early_records.pop_front());
        end
        else begin
          bench_fail($sformatf("notify record %h ahead of the restart records", rec_data));
        end
      end
      if (kind == NTF_CREDIT) begin
        int n;
        n = int'(rec_data[11:8]);
        if (n < 1 || n > QUEUE_DEPTH) begin
          bench_fail($sformatf("credit record for stream %0d returns %0d credits", s, n));
        end
        credits[s] = credits[s] + n;
        credits_returned(s, n);
        if (credits[s] > QUEUE_DEPTH) begin
          bench_fail($sformatf("stream %0d holds %0d credits after a credit record", s, credits[s]));
        end
      end
      else if (kind == NTF_READBACK) begin
        rb_index.push_back(int'(rec_data[15:8]));
        rb_data.push_back(rec_data[63:32]);
      end
      else if (kind == NTF_RESTART) begin
        restart(s, int'(rec_data[11:8]), rec_data[48], int'(rec_data[31:16]), rec_data[49], int'(rec_data[47:32]));
      end
    end
  end

endmodule
