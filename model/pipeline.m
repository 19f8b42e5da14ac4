-- =============================================================================
-- pipeline.m
-- Cycle model of slots, buffer lines and records
-- =============================================================================

-- Leaves out: fault records and the MMU (a replay command takes every
-- faulted write), unreplayed errors, releases and the acquire rules on
-- them, which the message model covers, AR and AW credits and skid
-- buffers, the three stages of the dependency check (it compares in the
-- cycle of the load), the order of each bank's free list (the lowest free
-- line is taken), and the per-row strobes of pitched copies. A run has at
-- most two SLVERR answers. Memory gives at most one R and one B per cycle, in
-- any order. Addresses are blocks of four lines, a range is one block, and
-- only the five cases below are explored.

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  NCOPY      : 4;
  NSTREAM    : 2;
  NSLOT      : 2;
  NBANK      : 2;
  BANK_LINES : 2;
  NLINE      : 4;
  NENTRY     : 2;
  NREC       : 5;
  NBLOCK     : 6;
  MAXW       : 3;
  MAXR       : 4;
  AHEAD      : 1;
  MAX_FAULT  : 2;
  NCASE      : 5;

  -- Drain bounds of copies that bypassed the poller's copy stay apart until
  -- it has a slot. Setting this to false replays the hang it fixes.
  SPLIT_BYPASS_BOUNDS : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  copy_t    : 0..NCOPY-1;
  stream_t  : 0..NSTREAM-1;
  slot_t    : 0..NSLOT-1;
  bank_t    : 0..NBANK-1;
  line_t    : 0..NLINE-1;
  entry_t   : 0..NENTRY-1;
  rec_t     : 0..NREC-1;
  block_t   : 0..NBLOCK-1;
  widx_t    : 0..MAXW-1;
  ridx_t    : 0..MAXR-1;
  wcount_t  : 0..MAXW;
  rcount_t  : 0..MAXR;
  epoch_t   : 0..2;
  case_t    : 0..NCASE-1;

  phase_t   : enum { QUEUED, POLLING, ACQUIRED, IN_SLOT, DRAINED, RETIRED };
  read_t    : enum { RD_NONE, RD_PENDING, RD_COMPLETE, RD_FREED };
  write_t   : enum { WR_NONE, WR_FLIGHT, WR_FAULT, WR_REPLAY, WR_OK };
  lstate_t  : enum { L_FREE, L_PENDING, L_COMPLETE };

  desc_t : record
    present : boolean;
    stream  : stream_t;
    acquire : boolean;
    src     : block_t;
    dst     : block_t;
    writes  : wcount_t;
    shifted : boolean;
  end;

  copy_state_t : record
    phase   : phase_t;
    slot    : slot_t;
    rec     : rec_t;
    rd_next : rcount_t;
    wr_next : wcount_t;
    rd      : array [ridx_t] of read_t;
    line    : array [ridx_t] of line_t;
    wr      : array [widx_t] of write_t;
    entry   : array [widx_t] of entry_t;
    epoch   : epoch_t;
  end;

  ref_t : record
    valid : boolean;
    copy  : copy_t;
    index : ridx_t;
  end;

  bounds_t : record
    count   : 0..NCOPY;
    src_lo  : block_t;
    src_hi  : block_t;
    dst_lo  : block_t;
    dst_hi  : block_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  desc       : array [copy_t] of desc_t;
  cp         : array [copy_t] of copy_state_t;

  -- line table
  lstate     : array [line_t] of lstate_t;
  use_count  : array [line_t] of 0..2;
  lowner     : array [line_t] of ref_t;

  -- write table
  eowner     : array [entry_t] of ref_t;

  -- record pool
  rowner     : array [rec_t] of ref_t;
  rcount     : array [rec_t] of 0..NENTRY;
  rissued    : array [rec_t] of boolean;
  pool       : 1..NREC;

  -- slot table
  writer     : array [slot_t] of ref_t;
  ahead      : array [slot_t] of ref_t;
  next_bank  : array [slot_t] of bank_t;
  rr         : slot_t;

  -- drain bounds: epochs 0 and 1, and 2 for copies that bypassed the poller
  bounds     : array [stream_t] of array [epoch_t] of bounds_t;
  open_epoch : array [stream_t] of 0..1;

  faults     : 0..MAX_FAULT;
  finished   : boolean;

-- -----------------------------------------------------------------------------
-- Helpers
-- -----------------------------------------------------------------------------

function reads(c: copy_t): rcount_t;
begin
  if desc[c].shifted then
    return desc[c].writes + 1;
  end;
  return desc[c].writes;
end;

-- Write j takes source line j, and line j + 1 as well when shifted.
function uses(c: copy_t; j: widx_t; k: ridx_t): boolean;
begin
  return j < desc[c].writes & (k = j | (desc[c].shifted & k = j + 1));
end;

function users(c: copy_t; k: ridx_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for j: widx_t do
    if uses(c, j, k) then
      n := n + 1;
    end;
  end;
  return n;
end;

function older(o: copy_t; c: copy_t): boolean;
begin
  return desc[o].present & desc[c].present & desc[o].stream = desc[c].stream & o < c;
end;

function in_poller(c: copy_t): boolean;
begin
  return cp[c].phase = POLLING | cp[c].phase = ACQUIRED;
end;

function poller_copy_older(c: copy_t): boolean;
begin
  return exists o: copy_t do older(o, c) & in_poller(o) end;
end;

function queue_head(c: copy_t): boolean;
begin
  return cp[c].phase = QUEUED
       & forall o: copy_t do older(o, c) -> cp[o].phase != QUEUED end;
end;

function records_in_use(s: stream_t): 0..NREC;
var n: 0..NREC;
begin
  n := 0;
  for r: rec_t do
    if rowner[r].valid then
      if desc[rowner[r].copy].stream = s then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function rec_avail(s: stream_t): boolean;
var free: 0..NREC;
var kept: 0..NSTREAM;
begin
  free := 0;
  for r: rec_t do
    if r < pool & !rowner[r].valid then
      free := free + 1;
    end;
  end;
  kept := 0;
  for t: stream_t do
    if t != s & records_in_use(t) = 0 then
      kept := kept + 1;
    end;
  end;
  return free > kept;
end;

function within(b: block_t; lo: block_t; hi: block_t): boolean;
begin
  return lo <= b & b <= hi;
end;

function hits_bounds(c: copy_t; e: epoch_t): boolean;
var s: stream_t;
begin
  s := desc[c].stream;
  if bounds[s][e].count = 0 then
    return false;
  end;
  return within(desc[c].dst, bounds[s][e].src_lo, bounds[s][e].src_hi)
       | within(desc[c].dst, bounds[s][e].dst_lo, bounds[s][e].dst_hi)
       | within(desc[c].src, bounds[s][e].dst_lo, bounds[s][e].dst_hi);
end;

function overlaps(c: copy_t; o: copy_t): boolean;
begin
  return desc[c].dst = desc[o].src | desc[c].dst = desc[o].dst | desc[c].src = desc[o].dst;
end;

-- Dependency check before a load: older copies in a slot or the poller by
-- their ranges, and drained copies by their stream's bounds.
function blocked(c: copy_t): boolean;
begin
  if exists o: copy_t do
       older(o, c) & (in_poller(o) | cp[o].phase = IN_SLOT) & overlaps(c, o)
     end then
    return true;
  end;
  if hits_bounds(c, 0) | hits_bounds(c, 1) then
    return true;
  end;
  return !(SPLIT_BYPASS_BOUNDS & in_poller(c)) & hits_bounds(c, 2);
end;

function slot_room(i: slot_t): boolean;
begin
  if !writer[i].valid then
    return true;
  end;
  return !ahead[i].valid & cp[writer[i].copy].rd_next = reads(writer[i].copy);
end;

function reader(i: slot_t): copy_t;
begin
  if ahead[i].valid then
    return ahead[i].copy;
  end;
  return writer[i].copy;
end;

function read_ready(i: slot_t): boolean;
var c: copy_t;
begin
  if !writer[i].valid then
    return false;
  end;
  c := reader(i);
  if cp[c].rd_next = reads(c) then
    return false;
  end;
  if ahead[i].valid & cp[c].rd_next >= AHEAD then
    return false;
  end;
  return exists l: line_t do l / BANK_LINES = next_bank[i] & lstate[l] = L_FREE end;
end;

function write_ready(i: slot_t): boolean;
var c: copy_t;
var j: wcount_t;
begin
  if !writer[i].valid then
    return false;
  end;
  c := writer[i].copy;
  j := cp[c].wr_next;
  if j = desc[c].writes then
    return false;
  end;
  if !exists e: entry_t do !eowner[e].valid end then
    return false;
  end;
  return forall k: ridx_t do
    uses(c, j, k) -> cp[c].rd[k] = RD_COMPLETE
  end;
end;

procedure clear_ref(var r: ref_t);
begin
  r.valid := false;
  undefine r.copy;
  undefine r.index;
end;

procedure set_ref(var r: ref_t; c: copy_t; k: ridx_t);
begin
  r.valid := true;
  r.copy := c;
  r.index := k;
end;

procedure clear_bounds(var b: bounds_t);
begin
  b.count := 0;
  undefine b.src_lo;
  undefine b.src_hi;
  undefine b.dst_lo;
  undefine b.dst_hi;
end;

procedure widen(var b: bounds_t; src_lo: block_t; src_hi: block_t;
                dst_lo: block_t; dst_hi: block_t; n: 0..NCOPY);
begin
  if b.count = 0 then
    b.src_lo := src_lo;
    b.src_hi := src_hi;
    b.dst_lo := dst_lo;
    b.dst_hi := dst_hi;
  else
    if src_lo < b.src_lo then b.src_lo := src_lo; end;
    if src_hi > b.src_hi then b.src_hi := src_hi; end;
    if dst_lo < b.dst_lo then b.dst_lo := dst_lo; end;
    if dst_hi > b.dst_hi then b.dst_hi := dst_hi; end;
  end;
  b.count := b.count + n;
end;

-- -----------------------------------------------------------------------------
-- Data checks, at the memory
-- -----------------------------------------------------------------------------

procedure check_read(c: copy_t; k: ridx_t);
begin
  for o: copy_t do
    if older(o, c) & desc[o].dst = desc[c].src & k < desc[o].writes then
      assert cp[o].wr[k] = WR_OK "read before an older write of its stream";
    end;
  end;
end;

procedure check_write(c: copy_t; j: widx_t);
begin
  for o: copy_t do
    if older(o, c) & desc[o].dst = desc[c].dst & j < desc[o].writes then
      assert cp[o].wr[j] = WR_OK "write before an older write of its stream";
    end;
    if older(o, c) & desc[o].src = desc[c].dst & j < reads(o) then
      assert cp[o].rd[j] = RD_COMPLETE | cp[o].rd[j] = RD_FREED
        "write before an older read of its stream";
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Cycle steps
-- -----------------------------------------------------------------------------

procedure retire_one();
var done: boolean;
var s: stream_t;
var e: epoch_t;
begin
  done := false;
  for c: copy_t do
    if !done & desc[c].present & cp[c].phase = DRAINED
       & rcount[cp[c].rec] = 0 & rissued[cp[c].rec]
       & forall o: copy_t do older(o, c) -> cp[o].phase = RETIRED end then
      s := desc[c].stream;
      e := cp[c].epoch;
      bounds[s][e].count := bounds[s][e].count - 1;
      if bounds[s][e].count = 0 then
        clear_bounds(bounds[s][e]);
      end;
      clear_ref(rowner[cp[c].rec]);
      rcount[cp[c].rec] := 0;
      rissued[cp[c].rec] := false;
      cp[c].phase := RETIRED;
      undefine cp[c].rec;
      undefine cp[c].epoch;
      undefine cp[c].line;
      undefine cp[c].entry;
      done := true;
    end;
  end;
end;

procedure drain(c: copy_t);
var s: stream_t;
var e: epoch_t;
begin
  s := desc[c].stream;
  if SPLIT_BYPASS_BOUNDS & poller_copy_older(c) then
    e := 2;
  else
    -- the open epoch closes once the other one has emptied
    if bounds[s][open_epoch[s]].count > 0 & bounds[s][1 - open_epoch[s]].count = 0 then
      open_epoch[s] := 1 - open_epoch[s];
    end;
    e := open_epoch[s];
  end;
  widen(bounds[s][e], desc[c].src, desc[c].src, desc[c].dst, desc[c].dst, 1);
  cp[c].epoch := e;
  cp[c].phase := DRAINED;
  undefine cp[c].slot;
end;

-- A replay re-reads the write's source lines from the buffer.
function replay_one(): boolean;
var c: copy_t;
var j: widx_t;
begin
  for e: entry_t do
    if eowner[e].valid then
      c := eowner[e].copy;
      j := eowner[e].index;
      if cp[c].wr[j] = WR_REPLAY then
        for k: ridx_t do
          if uses(c, j, k) then
            assert cp[c].rd[k] = RD_COMPLETE & lowner[cp[c].line[k]].valid
                   & lowner[cp[c].line[k]].copy = c & lowner[cp[c].line[k]].index = k
              "replay without its source line";
          end;
        end;
        cp[c].wr[j] := WR_FLIGHT;
        return true;
      end;
    end;
  end;
  return false;
end;

procedure issue_write();
var done: boolean;
var c: copy_t;
var j: widx_t;
var e: entry_t;
var found: boolean;
begin
  -- replays take the aligner ahead of new writes
  done := replay_one();
  for i: slot_t do
    if !done & write_ready(i) then
      c := writer[i].copy;
      j := cp[c].wr_next;
      found := false;
      for x: entry_t do
        if !found & !eowner[x].valid then
          e := x;
          found := true;
        end;
      end;
      set_ref(eowner[e], c, j);
      cp[c].entry[j] := e;
      cp[c].wr[j] := WR_FLIGHT;
      cp[c].wr_next := j + 1;
      rcount[cp[c].rec] := rcount[cp[c].rec] + 1;
      if j + 1 = desc[c].writes then
        -- last write issued: the copy leaves its slot
        rissued[cp[c].rec] := true;
        drain(c);
        writer[i] := ahead[i];
        clear_ref(ahead[i]);
      end;
      done := true;
    end;
  end;
end;

procedure issue_read();
var done: boolean;
var i: slot_t;
var c: copy_t;
var k: ridx_t;
var l: line_t;
var found: boolean;
begin
  done := false;
  for n: slot_t do
    i := (rr + n) % NSLOT;
    if !done & read_ready(i) then
      c := reader(i);
      k := cp[c].rd_next;
      found := false;
      for x: line_t do
        if !found & x / BANK_LINES = next_bank[i] & lstate[x] = L_FREE then
          l := x;
          found := true;
        end;
      end;
      lstate[l] := L_PENDING;
      use_count[l] := users(c, k);
      set_ref(lowner[l], c, k);
      cp[c].line[k] := l;
      cp[c].rd[k] := RD_PENDING;
      cp[c].rd_next := k + 1;
      next_bank[i] := 1 - next_bank[i];
      rr := (i + 1) % NSLOT;
      done := true;
    end;
  end;
end;

procedure take_record(c: copy_t);
var done: boolean;
begin
  done := false;
  for r: rec_t do
    if !done & r < pool & !rowner[r].valid then
      set_ref(rowner[r], c, 0);
      rcount[r] := 0;
      rissued[r] := false;
      cp[c].rec := r;
      done := true;
    end;
  end;
end;

procedure load_slot(c: copy_t; i: slot_t);
var s: stream_t;
begin
  s := desc[c].stream;
  if cp[c].phase = QUEUED then
    take_record(c);
  end;
  if SPLIT_BYPASS_BOUNDS & in_poller(c) & bounds[s][2].count > 0 then
    -- the bypass bounds join the open epoch once the poller's copy loads
    widen(bounds[s][open_epoch[s]], bounds[s][2].src_lo, bounds[s][2].src_hi,
          bounds[s][2].dst_lo, bounds[s][2].dst_hi, bounds[s][2].count);
    for o: copy_t do
      if desc[o].present & desc[o].stream = s & cp[o].phase = DRAINED then
        if cp[o].epoch = 2 then
          cp[o].epoch := open_epoch[s];
        end;
      end;
    end;
    clear_bounds(bounds[s][2]);
  end;
  if writer[i].valid then
    set_ref(ahead[i], c, 0);
  else
    set_ref(writer[i], c, 0);
  end;
  cp[c].slot := i;
  cp[c].phase := IN_SLOT;
end;

procedure sequence();
var loaded: boolean;
var i: slot_t;
var found: boolean;
begin
  -- queue exit to the poller, one per stream
  for c: copy_t do
    if desc[c].present & queue_head(c) & desc[c].acquire
       & !exists o: copy_t do
            desc[o].present & desc[o].stream = desc[c].stream & in_poller(o)
          end
       & rec_avail(desc[c].stream) then
      take_record(c);
      cp[c].phase := POLLING;
    end;
  end;

  -- one load per cycle, an empty slot before read-ahead room
  loaded := false;
  for c: copy_t do
    if !loaded & desc[c].present
       & (cp[c].phase = ACQUIRED
          | (queue_head(c) & !desc[c].acquire & rec_avail(desc[c].stream)))
       & (exists x: slot_t do slot_room(x) end)
       & !blocked(c) then
      found := false;
      for x: slot_t do
        if !found & !writer[x].valid then
          i := x;
          found := true;
        end;
      end;
      for x: slot_t do
        if !found & slot_room(x) then
          i := x;
          found := true;
        end;
      end;
      load_slot(c, i);
      loaded := true;
    end;
  end;
end;

procedure read_return(l: line_t);
var c: copy_t;
var k: ridx_t;
begin
  c := lowner[l].copy;
  k := lowner[l].index;
  check_read(c, k);
  lstate[l] := L_COMPLETE;
  cp[c].rd[k] := RD_COMPLETE;
end;

procedure write_response(e: entry_t; ok: boolean);
var c: copy_t;
var j: widx_t;
var l: line_t;
begin
  c := eowner[e].copy;
  j := eowner[e].index;
  if !ok then
    -- SLVERR: the entry and the source lines stay for the replay
    faults := faults + 1;
    cp[c].wr[j] := WR_FAULT;
    return;
  end;
  check_write(c, j);
  cp[c].wr[j] := WR_OK;
  undefine cp[c].entry[j];
  clear_ref(eowner[e]);
  rcount[cp[c].rec] := rcount[cp[c].rec] - 1;
  for k: ridx_t do
    if uses(c, j, k) then
      l := cp[c].line[k];
      use_count[l] := use_count[l] - 1;
      if use_count[l] = 0 then
        lstate[l] := L_FREE;
        clear_ref(lowner[l]);
        cp[c].rd[k] := RD_FREED;
        undefine cp[c].line[k];
      end;
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Scenarios
-- -----------------------------------------------------------------------------

procedure set_copy(c: copy_t; s: stream_t; acquire: boolean; src: block_t;
                   dst: block_t; writes: wcount_t; shifted: boolean);
begin
  desc[c].present := true;
  desc[c].stream := s;
  desc[c].acquire := acquire;
  desc[c].src := src;
  desc[c].dst := dst;
  desc[c].writes := writes;
  desc[c].shifted := shifted;
end;

procedure set_case(n: case_t; m0: boolean; m1: boolean; m2: boolean);
begin
  pool := NREC;
  switch n
  case 0:
    -- two copies bypass the poller's copy and drain into one epoch whose
    -- bounds cover it
    set_copy(0, 0, false, 4, 5, 1, false);
    set_copy(1, 0, true,  4, 1, 1, false);
    set_copy(2, 0, false, 4, 0, 1, false);
    set_copy(3, 0, false, 4, 2, 1, false);
  case 1:
    -- long copies in both streams with read-ahead
    set_copy(0, 0, false, 0, 1, 3, m0);
    set_copy(1, 1, false, 2, 3, 3, m1);
    set_copy(2, 0, false, 4, 5, 2, m2);
    pool := 3;
  case 2:
    -- a copy that reads what the older copy of its stream writes
    set_copy(0, 0, false, 0, 1, 2, m0);
    set_copy(1, 0, false, 1, 2, 2, m1);
    set_copy(2, 1, true,  3, 4, 2, m2);
    pool := 3;
  case 3:
    -- a queue head that overlaps the poller's copy holds the copy behind it
    set_copy(0, 0, true,  0, 1, 2, m0);
    set_copy(1, 0, false, 1, 2, 2, m1);
    set_copy(2, 0, false, 3, 4, 1, m2);
    pool := 4;
  case 4:
    -- a poller and a bypass in each stream
    set_copy(0, 0, true,  0, 1, 2, m0);
    set_copy(1, 0, false, 2, 3, 1, m1);
    set_copy(2, 1, true,  4, 5, 2, m2);
    set_copy(3, 1, false, 2, 0, 1, false);
    pool := 4;
  end;
end;

ruleset n: case_t; m0: boolean; m1: boolean; m2: boolean do
  startstate "scenario"
  begin
    undefine desc;
    for c: copy_t do
      desc[c].present := false;
    end;
    set_case(n, m0, m1, m2);

    undefine cp;
    for c: copy_t do
      if desc[c].present then
        cp[c].phase := QUEUED;
        cp[c].rd_next := 0;
        cp[c].wr_next := 0;
        for k: ridx_t do
          cp[c].rd[k] := RD_NONE;
        end;
        for j: widx_t do
          cp[c].wr[j] := WR_NONE;
        end;
      else
        cp[c].phase := RETIRED;
      end;
    end;
    for l: line_t do
      lstate[l] := L_FREE;
      use_count[l] := 0;
      clear_ref(lowner[l]);
    end;
    for e: entry_t do
      clear_ref(eowner[e]);
    end;
    for r: rec_t do
      clear_ref(rowner[r]);
      rcount[r] := 0;
      rissued[r] := false;
    end;
    for i: slot_t do
      clear_ref(writer[i]);
      clear_ref(ahead[i]);
      next_bank[i] := 0;
    end;
    rr := 0;
    for s: stream_t do
      for e: epoch_t do
        clear_bounds(bounds[s][e]);
      end;
      open_epoch[s] := 0;
    end;
    faults := 0;
    finished := false;
  end;
end;

-- -----------------------------------------------------------------------------
-- Clock
-- -----------------------------------------------------------------------------

-- One rule is one cycle. The memory returns at most one read (rsel) and
-- answers at most one write (bsel, OKAY when bok), one poller may pass
-- (pass), and a replay command may arrive (replay).
-- The units act in the order retire, write, read, load, acquire, answers.
ruleset rsel: 0..NLINE; bsel: 0..NENTRY; bok: boolean; pass: 0..NCOPY;
        replay: boolean do
  rule "cycle"
    (rsel = NLINE | lstate[rsel] = L_PENDING)
    & (bsel = NENTRY
       | (eowner[bsel].valid
          & cp[eowner[bsel].copy].wr[eowner[bsel].index] = WR_FLIGHT
          & (bok | faults < MAX_FAULT)))
    & (bsel != NENTRY | bok)
    & (pass = NCOPY | cp[pass].phase = POLLING)
    & (!replay | exists c: copy_t do exists j: widx_t do
                   desc[c].present & cp[c].wr[j] = WR_FAULT end end)
  ==>
  begin
    retire_one();
    issue_write();
    issue_read();
    sequence();
    if pass != NCOPY then
      cp[pass].phase := ACQUIRED;
    end;
    if rsel != NLINE then
      read_return(rsel);
    end;
    if bsel != NENTRY then
      write_response(bsel, bok);
    end;
    if replay then
      -- a replay command takes every faulted write
      for c: copy_t do
        for j: widx_t do
          if desc[c].present & cp[c].wr[j] = WR_FAULT then
            cp[c].wr[j] := WR_REPLAY;
          end;
        end;
      end;
    end;
  end;
end;

-- A cycle that changes nothing is a deadlock, so the end of a run must not
-- be one.
rule "every copy has retired"
  forall c: copy_t do cp[c].phase = RETIRED end
==>
begin
  finished := !finished;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

invariant "a buffer line has one owner"
  forall l: line_t do
    (lstate[l] = L_FREE) = !lowner[l].valid
    & (lowner[l].valid ->
         (cp[lowner[l].copy].line[lowner[l].index] = l
          & (cp[lowner[l].copy].rd[lowner[l].index] = RD_PENDING
             | cp[lowner[l].copy].rd[lowner[l].index] = RD_COMPLETE)))
  end;

function holds_entry(c: copy_t; j: widx_t): boolean;
begin
  return cp[c].wr[j] = WR_FLIGHT | cp[c].wr[j] = WR_FAULT | cp[c].wr[j] = WR_REPLAY;
end;

function unacknowledged(c: copy_t; k: ridx_t): 0..2;
var n: 0..2;
begin
  n := 0;
  for j: widx_t do
    if uses(c, j, k) & cp[c].wr[j] != WR_OK then
      n := n + 1;
    end;
  end;
  return n;
end;

function in_flight(c: copy_t): 0..NENTRY;
var n: 0..NENTRY;
begin
  n := 0;
  for j: widx_t do
    if holds_entry(c, j) then
      n := n + 1;
    end;
  end;
  return n;
end;

invariant "a line's use count is its writes not yet acknowledged"
  forall l: line_t do
    lowner[l].valid -> use_count[l] = unacknowledged(lowner[l].copy, lowner[l].index)
  end;

invariant "a write entry has one owner"
  (forall e: entry_t do
     eowner[e].valid ->
       (holds_entry(eowner[e].copy, eowner[e].index)
        & cp[eowner[e].copy].entry[eowner[e].index] = e)
   end)
  & (forall c: copy_t do forall j: widx_t do
       (desc[c].present & holds_entry(c, j)) ->
         (eowner[cp[c].entry[j]].valid & eowner[cp[c].entry[j]].copy = c
          & eowner[cp[c].entry[j]].index = j)
     end end);

invariant "a record counts its copy's writes in flight"
  forall c: copy_t do
    (cp[c].phase != QUEUED & cp[c].phase != RETIRED) ->
      (rowner[cp[c].rec].valid & rowner[cp[c].rec].copy = c
       & rcount[cp[c].rec] = in_flight(c)
       & rissued[cp[c].rec] = (cp[c].wr_next = desc[c].writes))
  end;

invariant "a read-ahead copy holds at most its share of lines"
  forall i: slot_t do
    ahead[i].valid -> cp[ahead[i].copy].rd_next <= AHEAD
  end;

-- A bank may fill with read-ahead lines. That is harmless, because a slot
-- reads ahead only after its writing copy has issued its last read.
invariant "a full buffer holds a line that a write will free"
  (forall l: line_t do lstate[l] != L_FREE end)
  -> exists l: line_t do
       !exists i: slot_t do ahead[i].valid & ahead[i].copy = lowner[l].copy end
     end;

invariant "records retire in stream order"
  forall c: copy_t do forall o: copy_t do
    (older(o, c) & cp[c].phase = RETIRED) -> cp[o].phase = RETIRED
  end end;

-- -----------------------------------------------------------------------------
-- Coverage
-- -----------------------------------------------------------------------------

cover "a copy reads ahead in every slot"
  forall i: slot_t do ahead[i].valid end;

cover "a line has two writes to come"
  exists l: line_t do use_count[l] = 2 end;

cover "a bank is full"
  exists b: bank_t do
    forall l: line_t do l / BANK_LINES = b -> lstate[l] != L_FREE end
  end;

cover "a copy drains past the poller's copy"
  exists s: stream_t do bounds[s][2].count > 0 end;

cover "both epochs of a stream hold copies"
  exists s: stream_t do bounds[s][0].count > 0 & bounds[s][1].count > 0 end;

cover "a write waits for its replay while another is in flight"
  exists e: entry_t do exists f: entry_t do
    e != f & eowner[e].valid & eowner[f].valid
    & cp[eowner[e].copy].wr[eowner[e].index] = WR_REPLAY
  end end;

cover "every write entry is taken while a write waits for one"
  (forall e: entry_t do eowner[e].valid end)
  & exists i: slot_t do
      writer[i].valid & cp[writer[i].copy].wr_next < desc[writer[i].copy].writes
      & forall k: ridx_t do
          uses(writer[i].copy, cp[writer[i].copy].wr_next, k)
          -> cp[writer[i].copy].rd[k] = RD_COMPLETE
        end
    end;
