-- =============================================================================
-- messages.m
-- Message model of copies, releases and replays
-- =============================================================================

-- Leaves out: credits and the command link, read-ahead, misaligned and
-- pitched copies (write k takes source line k only), failing polls and the
-- poll interval, the notify FIFO, and both resets. The mover takes each
-- memory answer in the step that gives it, so R and B never queue. A run
-- has at most two SLVERR answers and one answer that is not replayed.
-- Addresses are three regions of two lines, and drain bounds are exact
-- ranges, since the pipeline model covers their bounding and epochs. Only
-- the six cases below are explored, with every placement of a copy against
-- the older copies of its stream, except case 4, which keeps one.

-- -----------------------------------------------------------------------------
-- Sizes
-- -----------------------------------------------------------------------------

const
  NCOPY       : 3;
  NSTREAM     : 2;
  NSLOT       : 2;
  NLINE       : 3;
  NENTRY      : 2;
  NREC        : 3;
  NSEM        : 2;
  NREGION     : 3;
  NBEAT       : 2;
  NKIND       : 12;
  NPLACE      : 6;
  NCASE       : 6;

  -- SLVERR answers on data writes in one run
  MAX_FAULT   : 2;
  -- answers that are not replayed (read error, DECERR, poll or release error)
  MAX_ERROR   : 1;

-- -----------------------------------------------------------------------------
-- Rules under test
-- -----------------------------------------------------------------------------

  -- Each rule is the one that the specification adopts. Setting one to
  -- false replays the counterexample that it fixes.
  CHECK_SEMAPHORES        : true;
  ACQUIRE_WAITS_RELEASES  : true;
  WITHHOLD_OWN_ERROR      : true;
  FREE_ENTRY_ON_DECERR    : true;
  RESERVE_RECORDS         : true;

-- -----------------------------------------------------------------------------
-- Types
-- -----------------------------------------------------------------------------

type
  copy_t    : 0..NCOPY-1;
  stream_t  : 0..NSTREAM-1;
  slot_t    : 0..NSLOT-1;
  line_t    : 0..NLINE-1;
  entry_t   : 0..NENTRY-1;
  rec_t     : 0..NREC-1;
  sem_t     : 0..NSEM-1;
  region_t  : 0..NREGION-1;
  beat_t    : 0..NBEAT-1;
  payload_t : 0..NCOPY;
  kind_t    : 0..NKIND-1;
  place_t   : 0..NPLACE-1;
  case_t    : 0..NCASE-1;
  fault_t   : 0..MAX_FAULT;
  error_t   : 0..MAX_ERROR;

  acquire_t : enum { NO_ACQUIRE, ENV_ACQUIRE, ON_RELEASE };
  phase_t   : enum { QUEUED, POLL_WAIT, POLL_SENT, ACQUIRED, IN_SLOT,
                     DRAINING, RELEASING, COMPLETE };
  read_t    : enum { RD_NONE, RD_FLIGHT, RD_DONE };
  write_t   : enum { WR_NONE, WR_FLIGHT, WR_FAULT, WR_OK, WR_DEAD };
  resp_t    : enum { OKAY, SLVERR, DECERR };

  desc_t : record
    stream   : stream_t;
    acquire  : acquire_t;
    acq_sem  : sem_t;
    acq_on   : copy_t;
    release  : boolean;
    rel_sem  : sem_t;
    src      : region_t;
    dst      : region_t;
  end;

  copy_state_t : record
    phase    : phase_t;
    rec      : rec_t;
    slot     : slot_t;
    rd       : array [beat_t] of read_t;
    line     : array [beat_t] of line_t;
    wr       : array [beat_t] of write_t;
    entry    : array [beat_t] of entry_t;
    err      : boolean;
    err_seen : boolean;
  end;

  owner_t : record
    valid : boolean;
    copy  : copy_t;
    beat  : beat_t;
  end;

  replay_t : record
    valid  : boolean;
    all    : boolean;
    stream : stream_t;
  end;

-- -----------------------------------------------------------------------------
-- State
-- -----------------------------------------------------------------------------

var
  -- descriptors, fixed at start
  desc        : array [copy_t] of desc_t;

  -- engine
  cp          : array [copy_t] of copy_state_t;
  line_owner  : array [line_t] of owner_t;
  entry_owner : array [entry_t] of owner_t;
  rec_owner   : array [rec_t] of owner_t;
  slot_owner  : array [slot_t] of owner_t;
  data_err    : array [stream_t] of boolean;
  sem_err     : array [stream_t] of boolean;

  -- AXI requests, one place per ID
  ar_data     : array [line_t] of owner_t;
  aw_data     : array [entry_t] of owner_t;
  ar_poll     : array [stream_t] of owner_t;
  aw_rel      : array [stream_t] of owner_t;

  -- MMU channels and state
  flt         : array [stream_t] of fault_t;
  mmu_pending : array [stream_t] of boolean;
  rpl         : replay_t;

  -- memory and environment
  sem_val     : array [sem_t] of payload_t;
  sem_forced  : array [sem_t] of boolean;
  faults_used : fault_t;
  errors_used : error_t;
  valid       : boolean;
  pool        : 1..NREC;

-- -----------------------------------------------------------------------------
-- Descriptor helpers
-- -----------------------------------------------------------------------------

function older(o: copy_t; c: copy_t): boolean;
begin
  return desc[o].stream = desc[c].stream & o < c;
end;

function uses_sem(c: copy_t; s: sem_t): boolean;
begin
  return (desc[c].acquire != NO_ACQUIRE & desc[c].acq_sem = s)
       | (desc[c].release & desc[c].rel_sem = s);
end;

function overlaps(c: copy_t; o: copy_t): boolean;
begin
  if desc[c].dst = desc[o].src | desc[c].dst = desc[o].dst | desc[c].src = desc[o].dst then
    return true;
  end;
  if CHECK_SEMAPHORES then
    return exists s: sem_t do uses_sem(c, s) & uses_sem(o, s) end;
  end;
  return false;
end;

-- -----------------------------------------------------------------------------
-- Engine helpers
-- -----------------------------------------------------------------------------

-- A poll that fails changes nothing but time, so the poller polls an
-- acquire on a release only once the value is there, and every other
-- acquire passes. Without failing polls the state graph has no cycles, and
-- a state with no rule enabled is a deadlock.
function value_there(c: copy_t): boolean;
begin
  if desc[c].acquire = ON_RELEASE then
    return sem_forced[desc[c].acq_sem] | sem_val[desc[c].acq_sem] > desc[c].acq_on;
  end;
  return true;
end;

function stopped(s: stream_t): boolean;
begin
  return data_err[s] | sem_err[s];
end;

function in_poller(c: copy_t): boolean;
begin
  return cp[c].phase = POLL_WAIT | cp[c].phase = POLL_SENT | cp[c].phase = ACQUIRED;
end;

function unretired(c: copy_t): boolean;
begin
  return cp[c].phase != QUEUED & cp[c].phase != COMPLETE;
end;

function poller_busy(s: stream_t): boolean;
begin
  return exists c: copy_t do desc[c].stream = s & in_poller(c) end;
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
    if rec_owner[r].valid then
      if desc[rec_owner[r].copy].stream = s then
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
    if r < pool & !rec_owner[r].valid then
      free := free + 1;
    end;
  end;
  kept := 0;
  if RESERVE_RECORDS then
    for t: stream_t do
      if t != s & records_in_use(t) = 0 then
        kept := kept + 1;
      end;
    end;
  end;
  return free > kept;
end;

function slot_free(): boolean;
begin
  return exists i: slot_t do !slot_owner[i].valid end;
end;

function line_free(): boolean;
begin
  return exists l: line_t do !line_owner[l].valid end;
end;

function entry_free(): boolean;
begin
  return exists e: entry_t do !entry_owner[e].valid end;
end;

function blocked_by_older(c: copy_t): boolean;
begin
  return exists o: copy_t do older(o, c) & unretired(o) & overlaps(c, o) end;
end;

function withheld(c: copy_t): boolean;
begin
  return (WITHHOLD_OWN_ERROR & cp[c].err) | stopped(desc[c].stream);
end;

function writes_settled(c: copy_t): boolean;
begin
  return forall j: beat_t do cp[c].wr[j] = WR_OK | cp[c].wr[j] = WR_DEAD end;
end;

function oldest_record(c: copy_t): boolean;
begin
  return unretired(c)
       & forall o: copy_t do older(o, c) -> cp[o].phase = COMPLETE end;
end;

procedure take_record(c: copy_t);
var done: boolean;
begin
  done := false;
  for r: rec_t do
    if !done & r < pool & !rec_owner[r].valid then
      rec_owner[r].valid := true;
      rec_owner[r].copy := c;
      rec_owner[r].beat := 0;
      cp[c].rec := r;
      done := true;
    end;
  end;
end;

procedure release_owner(var o: owner_t);
begin
  o.valid := false;
  undefine o.copy;
  undefine o.beat;
end;

procedure complete(c: copy_t);
begin
  assert forall o: copy_t do older(o, c) -> cp[o].phase = COMPLETE end
    "completion out of stream order";
  release_owner(rec_owner[cp[c].rec]);
  cp[c].phase := COMPLETE;
  undefine cp[c].rec;
  undefine cp[c].slot;
  undefine cp[c].line;
  if FREE_ENTRY_ON_DECERR then
    undefine cp[c].entry;
  end;
end;

-- -----------------------------------------------------------------------------
-- Memory view, for the data checks
-- -----------------------------------------------------------------------------

-- The mover takes each answer in the step in which the memory gives it, so
-- a write is performed exactly when its state leaves WR_FLIGHT.
function settled(c: copy_t; j: beat_t): boolean;
begin
  return cp[c].wr[j] = WR_OK | cp[c].wr[j] = WR_DEAD;
end;

procedure check_read(c: copy_t; j: beat_t);
begin
  for o: copy_t do
    if older(o, c) & desc[o].dst = desc[c].src then
      assert settled(o, j) "read before an older write of its stream";
    end;
  end;
end;

procedure check_write(c: copy_t; j: beat_t);
begin
  for o: copy_t do
    if older(o, c) & desc[o].dst = desc[c].dst then
      assert settled(o, j) "write before an older write of its stream";
    end;
    if older(o, c) & desc[o].src = desc[c].dst then
      assert cp[o].rd[j] = RD_DONE "write before an older read of its stream";
    end;
  end;
end;

procedure check_release(c: copy_t);
begin
  assert !cp[c].err "release written for a copy with a data error";
  assert forall j: beat_t do cp[c].wr[j] = WR_OK end "release before the copy's data";
  for o: copy_t do
    if older(o, c) then
      assert cp[o].phase = COMPLETE "release out of stream order";
      assert !cp[o].err | cp[o].err_seen "release covers an older copy's unreported error";
    end;
  end;
end;

procedure check_poll(c: copy_t);
begin
  for o: copy_t do
    if older(o, c) & desc[o].release & desc[o].rel_sem = desc[c].acq_sem then
      assert cp[o].phase = COMPLETE "poll before an older release of its stream";
    end;
  end;
end;

-- -----------------------------------------------------------------------------
-- Scenario decoding
-- -----------------------------------------------------------------------------

-- A kind is an acquire (none, on S0, on S1, on the latest older release)
-- times a release (none, S0, S1).
function latest_release(c: copy_t): payload_t;
var t: payload_t;
begin
  t := NCOPY;
  for o: copy_t do
    if o < c & desc[o].release then
      t := o;
    end;
  end;
  return t;
end;

procedure set_kind(c: copy_t; k: kind_t);
var a: 0..3;
var r: 0..2;
begin
  a := k / 3;
  r := k % 3;
  desc[c].release := r != 0;
  if r != 0 then
    desc[c].rel_sem := r - 1;
  end;
  if a = 0 then
    desc[c].acquire := NO_ACQUIRE;
  elsif a < 3 then
    desc[c].acquire := ENV_ACQUIRE;
    desc[c].acq_sem := a - 1;
  else
    desc[c].acquire := ON_RELEASE;
    if latest_release(c) < NCOPY then
      desc[c].acq_on := latest_release(c);
      desc[c].acq_sem := desc[latest_release(c)].rel_sem;
    end;
  end;
end;

-- A place is an ordered pair of distinct regions.
procedure set_place(c: copy_t; p: place_t);
begin
  desc[c].src := p / 2;
  desc[c].dst := (p / 2 + 1 + p % 2) % NREGION;
end;

procedure set_copies(st1: stream_t; st2: stream_t; k0: kind_t; k1: kind_t; k2: kind_t);
begin
  pool := NREC;
  desc[0].stream := 0;
  desc[1].stream := st1;
  desc[2].stream := st2;
  set_kind(0, k0);
  set_kind(1, k1);
  set_kind(2, k2);
end;

-- Kinds used: 0 plain, 1 release S0, 2 release S1, 3 acquire S0, 4 acquire
-- and release S0, 5 acquire S0 and release S1, 9 acquire on the latest
-- older release.
procedure set_case(n: case_t);
begin
  switch n
  -- bypass past the poller's copy, consumer in the other stream
  case 0: set_copies(0, 1, 3, 2, 9);
  -- release then acquire on one semaphore in one stream
  case 1: set_copies(0, 1, 1, 5, 9);
  -- three copies in one stream behind the poller
  case 2: set_copies(0, 0, 3, 2, 2);
  -- acquire on the other stream's release, with two records
  case 3: set_copies(1, 1, 1, 9, 0);
          pool := 2;
  -- releases in both streams, acquire behind a release
  case 4: set_copies(1, 0, 1, 2, 4);
  -- two releases in one stream, consumer of the later one
  case 5: set_copies(0, 1, 1, 1, 9);
  end;
end;

-- A copy's place matters only against older copies of its stream. Case 4
-- keeps the one place in which all three copies run at once, to bound time.
function valid_scenario(n: case_t; p1: place_t; p2: place_t): boolean;
begin
  return (forall c: copy_t do
            desc[c].acquire = ON_RELEASE -> !isundefined(desc[c].acq_on)
          end)
       & (desc[1].stream = desc[0].stream | p1 = 0)
       & (desc[2].stream = desc[0].stream | desc[2].stream = desc[1].stream | p2 = 0)
       & (n != 4 | p2 = 1);
end;

-- -----------------------------------------------------------------------------
-- Start
-- -----------------------------------------------------------------------------

ruleset n: case_t; p1: place_t; p2: place_t do
  startstate "scenario"
  begin
    undefine desc;
    set_case(n);
    set_place(0, 0);
    set_place(1, p1);
    set_place(2, p2);
    valid := valid_scenario(n, p1, p2);

    undefine cp;
    for c: copy_t do
      cp[c].phase := QUEUED;
      cp[c].err := false;
      cp[c].err_seen := false;
      for j: beat_t do
        cp[c].rd[j] := RD_NONE;
        cp[c].wr[j] := WR_NONE;
      end;
    end;
    for l: line_t do
      release_owner(line_owner[l]);
      release_owner(ar_data[l]);
    end;
    for e: entry_t do
      release_owner(entry_owner[e]);
      release_owner(aw_data[e]);
    end;
    for r: rec_t do
      release_owner(rec_owner[r]);
    end;
    for i: slot_t do
      release_owner(slot_owner[i]);
    end;
    for s: stream_t do
      data_err[s] := false;
      sem_err[s] := false;
      release_owner(ar_poll[s]);
      release_owner(aw_rel[s]);
      flt[s] := 0;
      mmu_pending[s] := false;
    end;
    rpl.valid := false;
    undefine rpl.all;
    undefine rpl.stream;
    for s: sem_t do
      sem_val[s] := 0;
      sem_forced[s] := false;
    end;
    faults_used := 0;
    errors_used := 0;
  end;
end;

assume "scenario is well formed" valid;

-- -----------------------------------------------------------------------------
-- Sequencer
-- -----------------------------------------------------------------------------

ruleset c: copy_t do

  rule "copy with an acquire leaves its queue for the poller"
    queue_head(c) & desc[c].acquire != NO_ACQUIRE & !stopped(desc[c].stream)
    & !poller_busy(desc[c].stream) & rec_avail(desc[c].stream)
  ==>
  begin
    take_record(c);
    cp[c].phase := POLL_WAIT;
  end;

  rule "poller sends a poll"
    cp[c].phase = POLL_WAIT & !ar_poll[desc[c].stream].valid & value_there(c)
    & (!ACQUIRE_WAITS_RELEASES
       | forall o: copy_t do older(o, c) & desc[o].release -> cp[o].phase = COMPLETE end)
  ==>
  begin
    ar_poll[desc[c].stream].valid := true;
    ar_poll[desc[c].stream].copy := c;
    ar_poll[desc[c].stream].beat := 0;
    cp[c].phase := POLL_SENT;
  end;

  rule "copy takes a slot"
    ((cp[c].phase = ACQUIRED)
     | (queue_head(c) & desc[c].acquire = NO_ACQUIRE & !stopped(desc[c].stream)
        & rec_avail(desc[c].stream)))
    & slot_free() & !blocked_by_older(c)
  ==>
  var done: boolean;
  begin
    if cp[c].phase = QUEUED then
      take_record(c);
    end;
    done := false;
    for i: slot_t do
      if !done & !slot_owner[i].valid then
        slot_owner[i].valid := true;
        slot_owner[i].copy := c;
        slot_owner[i].beat := 0;
        cp[c].slot := i;
        done := true;
      end;
    end;
    cp[c].phase := IN_SLOT;
  end;

  rule "slot issues a data read"
    cp[c].phase = IN_SLOT
    & exists j: beat_t do cp[c].rd[j] = RD_NONE end
    & line_free()
  ==>
  var j: beat_t;
  var l: line_t;
  var found: boolean;
  begin
    found := false;
    for b: beat_t do
      if !found & cp[c].rd[b] = RD_NONE then
        j := b;
        found := true;
      end;
    end;
    found := false;
    for x: line_t do
      if !found & !line_owner[x].valid then
        l := x;
        found := true;
      end;
    end;
    assert !ar_data[l].valid "free line has a read in flight";
    line_owner[l].valid := true;
    line_owner[l].copy := c;
    line_owner[l].beat := j;
    cp[c].line[j] := l;
    cp[c].rd[j] := RD_FLIGHT;
    ar_data[l].valid := true;
    ar_data[l].copy := c;
    ar_data[l].beat := j;
  end;

  rule "slot issues a data write"
    cp[c].phase = IN_SLOT
    & exists j: beat_t do
        cp[c].wr[j] = WR_NONE & cp[c].rd[j] = RD_DONE
        & forall b: beat_t do b < j -> cp[c].wr[b] != WR_NONE end
      end
    & entry_free()
  ==>
  var j: beat_t;
  var e: entry_t;
  var found: boolean;
  begin
    found := false;
    for b: beat_t do
      if !found & cp[c].wr[b] = WR_NONE then
        j := b;
        found := true;
      end;
    end;
    found := false;
    for x: entry_t do
      if !found & !entry_owner[x].valid then
        e := x;
        found := true;
      end;
    end;
    assert !aw_data[e].valid "free entry has a write in flight";
    entry_owner[e].valid := true;
    entry_owner[e].copy := c;
    entry_owner[e].beat := j;
    cp[c].entry[j] := e;
    cp[c].wr[j] := WR_FLIGHT;
    aw_data[e].valid := true;
    aw_data[e].copy := c;
    aw_data[e].beat := j;
    if j = NBEAT - 1 then
      release_owner(slot_owner[cp[c].slot]);
      undefine cp[c].slot;
      cp[c].phase := DRAINING;
    end;
  end;

  rule "oldest record retires"
    oldest_record(c) & cp[c].phase = DRAINING & writes_settled(c)
    & !aw_rel[desc[c].stream].valid
  ==>
  begin
    if desc[c].release & !withheld(c) then
      aw_rel[desc[c].stream].valid := true;
      aw_rel[desc[c].stream].copy := c;
      aw_rel[desc[c].stream].beat := 0;
      cp[c].phase := RELEASING;
    else
      complete(c);
    end;
  end;

end;

-- -----------------------------------------------------------------------------
-- Memory answers, taken by the mover
-- -----------------------------------------------------------------------------

ruleset l: line_t; ok: boolean do
  rule "memory answers a data read"
    ar_data[l].valid & (ok | errors_used < MAX_ERROR)
  ==>
  var c: copy_t;
  var j: beat_t;
  begin
    check_read(ar_data[l].copy, ar_data[l].beat);
    release_owner(ar_data[l]);
    if !ok then
      errors_used := errors_used + 1;
    end;

    -- R, by line
    if !line_owner[l].valid then
      error "R for a free line";
    end;
    c := line_owner[l].copy;
    j := line_owner[l].beat;
    if cp[c].rd[j] != RD_FLIGHT then
      error "R for a line that is not being read";
    end;
    cp[c].rd[j] := RD_DONE;
    if !ok then
      cp[c].err := true;
      data_err[desc[c].stream] := true;
    end;
  end;
end;

ruleset e: entry_t; r: resp_t do
  rule "memory answers a data write"
    aw_data[e].valid
    & (r = OKAY | (r = SLVERR & faults_used < MAX_FAULT)
       | (r = DECERR & errors_used < MAX_ERROR))
  ==>
  var c: copy_t;
  var j: beat_t;
  begin
    if r = OKAY then
      check_write(aw_data[e].copy, aw_data[e].beat);
    end;
    if r = SLVERR then
      faults_used := faults_used + 1;
    end;
    if r = DECERR then
      errors_used := errors_used + 1;
    end;
    release_owner(aw_data[e]);

    -- B, by write entry
    if !entry_owner[e].valid then
      error "B for a free write entry";
    end;
    c := entry_owner[e].copy;
    j := entry_owner[e].beat;
    if cp[c].wr[j] != WR_FLIGHT then
      error "B for a write that is not in flight";
    end;
    switch r
    case OKAY:
      cp[c].wr[j] := WR_OK;
      release_owner(entry_owner[e]);
      undefine cp[c].entry[j];
      release_owner(line_owner[cp[c].line[j]]);
      undefine cp[c].line[j];
    case SLVERR:
      cp[c].wr[j] := WR_FAULT;
      flt[desc[c].stream] := flt[desc[c].stream] + 1;
    case DECERR:
      cp[c].wr[j] := WR_DEAD;
      cp[c].err := true;
      data_err[desc[c].stream] := true;
      if FREE_ENTRY_ON_DECERR then
        release_owner(entry_owner[e]);
        undefine cp[c].entry[j];
      end;
      release_owner(line_owner[cp[c].line[j]]);
      undefine cp[c].line[j];
    end;
  end;
end;

ruleset s: stream_t; ok: boolean do
  rule "memory answers a poll"
    ar_poll[s].valid & (ok | errors_used < MAX_ERROR)
  ==>
  var c: copy_t;
  begin
    check_poll(ar_poll[s].copy);
    release_owner(ar_poll[s]);
    if !ok then
      errors_used := errors_used + 1;
    end;

    -- R, by stream
    if !exists x: copy_t do desc[x].stream = s & cp[x].phase = POLL_SENT end then
      error "R for a poll that was not sent";
    end;
    for x: copy_t do
      if desc[x].stream = s & cp[x].phase = POLL_SENT then
        c := x;
      end;
    end;
    if ok then
      cp[c].phase := ACQUIRED;
    else
      -- the copy moves no data and its release is not written
      sem_err[s] := true;
      cp[c].err := true;
      for j: beat_t do
        cp[c].rd[j] := RD_DONE;
        cp[c].wr[j] := WR_DEAD;
      end;
      cp[c].phase := DRAINING;
    end;
  end;

  rule "memory answers a release"
    aw_rel[s].valid & (ok | errors_used < MAX_ERROR)
  ==>
  var c: copy_t;
  begin
    c := aw_rel[s].copy;
    if ok then
      check_release(c);
      sem_val[desc[c].rel_sem] := c + 1;
    else
      errors_used := errors_used + 1;
    end;
    release_owner(aw_rel[s]);

    -- B, by stream
    if !exists x: copy_t do desc[x].stream = s & cp[x].phase = RELEASING end then
      error "B for a release that was not sent";
    end;
    for x: copy_t do
      if desc[x].stream = s & cp[x].phase = RELEASING then
        c := x;
      end;
    end;
    if !ok then
      sem_err[s] := true;
    end;
    complete(c);
  end;
end;

-- -----------------------------------------------------------------------------
-- Replay commands, taken by the mover
-- -----------------------------------------------------------------------------

rule "replay command"
  rpl.valid
==>
begin
  -- a command may find nothing to replay, since an earlier "all" can have
  -- taken the writes that its fault records name
  for c: copy_t do
    for j: beat_t do
      if cp[c].wr[j] = WR_FAULT & (rpl.all | desc[c].stream = rpl.stream) then
        assert !aw_data[cp[c].entry[j]].valid
          "replay onto a write entry in flight";
        cp[c].wr[j] := WR_FLIGHT;
        aw_data[cp[c].entry[j]].valid := true;
        aw_data[cp[c].entry[j]].copy := c;
        aw_data[cp[c].entry[j]].beat := j;
      end;
    end;
  end;
  rpl.valid := false;
  undefine rpl.all;
  undefine rpl.stream;
end;

-- -----------------------------------------------------------------------------
-- MMU
-- -----------------------------------------------------------------------------

ruleset s: stream_t do
  rule "MMU takes a fault record"
    flt[s] > 0
  ==>
  begin
    flt[s] := flt[s] - 1;
    mmu_pending[s] := true;
  end;

  rule "MMU replays one stream"
    mmu_pending[s] & !rpl.valid
  ==>
  begin
    mmu_pending[s] := false;
    rpl.valid := true;
    rpl.all := false;
    rpl.stream := s;
  end;
end;

rule "MMU replays all"
  (exists s: stream_t do mmu_pending[s] end) & !rpl.valid
==>
begin
  for s: stream_t do
    mmu_pending[s] := false;
  end;
  rpl.valid := true;
  rpl.all := true;
  undefine rpl.stream;
end;

-- -----------------------------------------------------------------------------
-- Host
-- -----------------------------------------------------------------------------

ruleset s: stream_t do
  rule "host clears a stream's errors"
    data_err[s] | sem_err[s]
  ==>
  begin
    data_err[s] := false;
    sem_err[s] := false;
    for c: copy_t do
      if desc[c].stream = s & cp[c].err then
        cp[c].err_seen := true;
      end;
    end;
  end;
end;

-- After an error the host may set a semaphore itself, so that an acquire
-- whose release was withheld can still pass.
ruleset m: sem_t do
  rule "host sets a semaphore after an error"
    errors_used > 0 & !sem_forced[m]
    & exists c: copy_t do
        desc[c].acquire = ON_RELEASE & desc[c].acq_sem = m & cp[c].phase = POLL_WAIT
        & cp[desc[c].acq_on].phase = COMPLETE & !value_there(c)
      end
  ==>
  begin
    sem_forced[m] := true;
  end;
end;

-- -----------------------------------------------------------------------------
-- Properties
-- -----------------------------------------------------------------------------

function holds_line(c: copy_t; j: beat_t): boolean;
begin
  return cp[c].rd[j] = RD_FLIGHT
       | (cp[c].rd[j] = RD_DONE & cp[c].phase != COMPLETE
          & (cp[c].wr[j] = WR_NONE | cp[c].wr[j] = WR_FLIGHT | cp[c].wr[j] = WR_FAULT));
end;

function holds_entry(c: copy_t; j: beat_t): boolean;
begin
  return cp[c].wr[j] = WR_FLIGHT | cp[c].wr[j] = WR_FAULT;
end;

invariant "a buffer line has one owner"
  (forall l: line_t do
     line_owner[l].valid ->
       (holds_line(line_owner[l].copy, line_owner[l].beat)
        & cp[line_owner[l].copy].line[line_owner[l].beat] = l)
   end)
  & (forall c: copy_t do forall j: beat_t do
       holds_line(c, j) ->
         (line_owner[cp[c].line[j]].valid
          & line_owner[cp[c].line[j]].copy = c & line_owner[cp[c].line[j]].beat = j)
     end end);

invariant "a write entry has one owner"
  (forall e: entry_t do
     entry_owner[e].valid ->
       (holds_entry(entry_owner[e].copy, entry_owner[e].beat)
        & cp[entry_owner[e].copy].entry[entry_owner[e].beat] = e)
   end)
  & (forall c: copy_t do forall j: beat_t do
       holds_entry(c, j) ->
         (entry_owner[cp[c].entry[j]].valid
          & entry_owner[cp[c].entry[j]].copy = c & entry_owner[cp[c].entry[j]].beat = j)
     end end);

invariant "a record has one owner"
  (forall r: rec_t do
     rec_owner[r].valid -> (unretired(rec_owner[r].copy) & cp[rec_owner[r].copy].rec = r)
   end)
  & (forall c: copy_t do
       unretired(c) -> (rec_owner[cp[c].rec].valid & rec_owner[cp[c].rec].copy = c)
     end);

invariant "a slot has one owner"
  forall c: copy_t do
    cp[c].phase = IN_SLOT ->
      (slot_owner[cp[c].slot].valid & slot_owner[cp[c].slot].copy = c)
  end
  & forall i: slot_t do
    slot_owner[i].valid -> cp[slot_owner[i].copy].phase = IN_SLOT
  end;

invariant "one release in flight per stream, from its oldest record"
  forall c: copy_t do
    cp[c].phase = RELEASING -> oldest_record(c)
  end;

-- Deadlock is a state with no rule enabled, so the end of a run needs one.
rule "every copy has completed"
  forall c: copy_t do cp[c].phase = COMPLETE end
==>
begin
end;

-- -----------------------------------------------------------------------------
-- Coverage
-- -----------------------------------------------------------------------------

cover "a copy bypasses the poller's copy"
  exists c: copy_t do exists o: copy_t do
    older(o, c) & in_poller(o) & cp[c].phase = IN_SLOT
  end end;

cover "an acquire passes on the other stream's release"
  exists c: copy_t do
    desc[c].acquire = ON_RELEASE & cp[c].phase = ACQUIRED
    & desc[desc[c].acq_on].stream != desc[c].stream
  end;

cover "one replay command takes faulted writes of both streams"
  rpl.valid & rpl.all
  & forall s: stream_t do
      exists c: copy_t do exists j: beat_t do
        desc[c].stream = s & cp[c].wr[j] = WR_FAULT
      end end
    end;

cover "the host clears an error before its copy retires"
  exists c: copy_t do cp[c].err_seen & cp[c].phase != COMPLETE end;

cover "a copy with a data error completes behind a retired release"
  exists c: copy_t do exists o: copy_t do
    older(o, c) & cp[c].phase = COMPLETE & cp[c].err & desc[o].release
  end end;

cover "every line and write entry is taken"
  (forall l: line_t do line_owner[l].valid end)
  & (forall e: entry_t do entry_owner[e].valid end);
