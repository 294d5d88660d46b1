-- SIZES

const
  BLOCKS: 2;
  BANKS: 2;
  VALUES: 2;
  JOBS: 2;                    -- blk_gather job queue
  ENC_DEPTH: 2;               -- blk_enc stages
  QUEUE_DEPTH: 2;             -- bank_arb write queue
  IN_FLIGHT: ENC_DEPTH + QUEUE_DEPTH;

type
  block_t: 0..BLOCKS-1;
  bank_t: 0..BANKS-1;
  value_t: 0..VALUES-1;
  slot_t: 0..QUEUE_DEPTH-1;
  older_t: 0..IN_FLIGHT-1;    -- writes of the same block still ahead
  phase_t: enum { FULL, WAIT, SENT, READY };

  job_t: record
    addr: block_t;
    phase: phase_t;
  end;

  write_t: record
    valid: boolean;
    addr: block_t;
    value: value_t;
    older: older_t;
  end;

  request_t: record
    valid: boolean;
    addr: block_t;
  end;

  -- read between grant and the read bus register
  read_t: record
    valid: boolean;
    addr: block_t;
    hit: boolean;
    slot: slot_t;               -- on a hit
    expect: value_t;
  end;

  data_t: record
    valid: boolean;
    addr: block_t;
    value: value_t;
    expect: value_t;
  end;

  pipe_t: record
    -- blk_gather
    jobs: array[0..JOBS-1] of job_t;
    job_count: 0..JOBS;
    merge_request: request_t;           -- mr_valid, mr_addr

    -- blk_enc
    encoder: array[0..ENC_DEPTH-1] of write_t;

    -- bank_arb
    slots: array[slot_t] of write_t;
    queue_head: slot_t;
    queue_count: 0..QUEUE_DEPTH;
    refresh_read: array[1..2] of read_t;
    refresh_data: data_t;               -- rr_rvalid, rr_rdata
    merge_read: array[1..2] of read_t;
    merge_data: data_t;                 -- mr_rvalid, mr_rdata

    -- merge blk_dec
    decode: array[1..2] of data_t;

    -- refresh
    refresh_request: request_t;         -- rr_valid, rr_addr
    refresh_due: 0..4;                  -- cycles until rr_rvalid, counted in refresh

    -- banks
    memory: array[block_t] of value_t;
    dout: array[bank_t] of value_t;     -- SRAM output, held after a read
    bank_register: array[bank_t] of value_t;

    -- checks only
    emitted: array[block_t] of value_t; -- last value sent to blk_enc
    written: array[block_t] of value_t; -- last value taken by the write queue
  end;

var
  pipe: pipe_t;

-- TABLE LOOKUPS

function bank(b: block_t): bank_t;
begin
  return b % BANKS;
end;

function age(p: pipe_t; s: slot_t): 0..QUEUE_DEPTH-1;
begin
  return (s + QUEUE_DEPTH - p.queue_head) % QUEUE_DEPTH;
end;

function in_flight(p: pipe_t; b: block_t): 0..IN_FLIGHT;
var n: 0..IN_FLIGHT;
begin
  n := 0;
  for i: 0..ENC_DEPTH-1 do
    if p.encoder[i].valid & p.encoder[i].addr = b then n := n + 1; end;
  end;
  for s: slot_t do
    if p.slots[s].valid & p.slots[s].addr = b then n := n + 1; end;
  end;
  return n;
end;

function oldest_job(p: pipe_t; phase: phase_t): 0..JOBS;
begin
  for i: 0..JOBS-1 do
    if i < p.job_count & p.jobs[i].phase = phase then return i; end;
  end;
  return JOBS;
end;

function count_jobs(p: pipe_t; phase: phase_t): 0..JOBS;
var n: 0..JOBS;
begin
  n := 0;
  for i: 0..JOBS-1 do
    if i < p.job_count & p.jobs[i].phase = phase then n := n + 1; end;
  end;
  return n;
end;

function merges_in_flight(p: pipe_t): 0..5;
var n: 0..5;
begin
  n := 0;
  if p.merge_request.valid then n := n + 1; end;
  if p.merge_data.valid then n := n + 1; end;
  for i: 1..2 do
    if p.merge_read[i].valid then n := n + 1; end;
    if p.decode[i].valid then n := n + 1; end;
  end;
  return n;
end;

function head_ready(p: pipe_t): boolean;
begin
  return p.job_count > 0 & (p.jobs[0].phase = FULL | p.jobs[0].phase = READY);
end;

function refresh_idle(p: pipe_t): boolean;
begin
  return p.refresh_due = 0;
end;

function drained(p: pipe_t): boolean;
begin
  return p.job_count = 0 & p.queue_count = 0 & merges_in_flight(p) = 0 & refresh_idle(p)
         & !exists i: 0..ENC_DEPTH-1 do p.encoder[i].valid end;
end;

-- A merge read of block b for job j waits while an earlier emission of b is not yet queued.
function hazard(p: pipe_t; b: block_t; j: 0..JOBS): boolean;
begin
  return exists i: 0..JOBS-1 do i < j & i < p.job_count & p.jobs[i].addr = b end
         | exists i: 0..ENC_DEPTH-1 do p.encoder[i].valid & p.encoder[i].addr = b end;
end;

function referenced(p: pipe_t; s: slot_t): boolean;
begin
  return exists i: 1..2 do
           (p.refresh_read[i].valid & p.refresh_read[i].hit & p.refresh_read[i].slot = s)
           | (p.merge_read[i].valid & p.merge_read[i].hit & p.merge_read[i].slot = s)
         end;
end;

-- ENTRY FUNCTIONS

procedure clear_read(var r: read_t);
begin
  r.valid := false;
  undefine r.addr;
  undefine r.hit;
  undefine r.slot;
  undefine r.expect;
end;

procedure clear_data(var d: data_t);
begin
  d.valid := false;
  undefine d.addr;
  undefine d.value;
  undefine d.expect;
end;

procedure clear_write(var w: write_t);
begin
  w.valid := false;
  undefine w.addr;
  undefine w.value;
  undefine w.older;
end;

procedure clear_request(var q: request_t);
begin
  q.valid := false;
  undefine q.addr;
end;

-- Queue check at grant: keep the youngest queued write of the block.
procedure check_queue(p: pipe_t; b: block_t; var r: read_t);
begin
  r.valid := true;
  r.addr := b;
  r.hit := false;
  r.expect := p.written[b];
  for s: slot_t do
    if p.slots[s].valid & p.slots[s].addr = b & (!r.hit | age(p, s) > age(p, r.slot)) then
      r.hit := true;
      r.slot := s;
    end;
  end;
end;

-- Only the slot number travels with a read, and the word is taken from the slot for the read
-- bus register. By then the write may have left for the bank, so the slot must still hold it.
function bus_word(p: pipe_t; r: read_t): value_t;
begin
  if r.hit then
    assert p.slots[r.slot].addr = r.addr "forwarded slot refilled before the read bus took it";
    return p.slots[r.slot].value;
  end;
  return p.bank_register[bank(r.addr)];
end;

-- CYCLE

-- Inputs of the cycle: a job opened by blk_gather (0 for none, else block and merge flag),
-- the head job's pixels complete (0 for not yet, else the emitted value plus one), the
-- refresh read requested for the next cycle (0 for none, else block plus one) and a refresh
-- read of a block outside the model that takes a bank in this cycle (0 for none, else bank
-- plus one). The last one lets the write queue fill up.
procedure step(var p: pipe_t; open: 0..2*BLOCKS; pixels: 0..VALUES; refresh: 0..BLOCKS;
               other: 0..BANKS);
var
  now: pipe_t;
  refresh_grant, merge_grant, write_grant: boolean;
  refresh_bank, merge_bank, write_bank: bank_t;
  wq_ready, leave, in_ready, emit, issue, early: boolean;
  moves: array[0..ENC_DEPTH-1] of boolean;
  loaded: array[bank_t] of boolean;
  j: 0..JOBS;
  b: block_t;
  issue_addr: block_t;
  tail: slot_t;
begin
  now := p;

  -- BANK GRANT
  refresh_grant := now.refresh_request.valid;
  if refresh_grant then
    refresh_bank := bank(now.refresh_request.addr);
  elsif other > 0 then
    refresh_bank := other - 1;
  end;

  merge_grant := now.merge_request.valid;
  if merge_grant then
    merge_bank := bank(now.merge_request.addr);
    merge_grant := !((refresh_grant | other > 0) & refresh_bank = merge_bank);
  end;

  write_grant := now.queue_count > 0;
  if write_grant then
    write_bank := bank(now.slots[now.queue_head].addr);
    write_grant := !((refresh_grant | other > 0) & refresh_bank = write_bank)
                   & !(merge_grant & merge_bank = write_bank);
  end;

  -- HANDSHAKES
  -- A slot freed by a write is not offered again in the same cycle.
  wq_ready := now.queue_count < QUEUE_DEPTH;
  leave := now.encoder[ENC_DEPTH-1].valid & wq_ready;
  in_ready := !now.encoder[ENC_DEPTH-1].valid | leave;
  for i := ENC_DEPTH-2 to 0 by -1 do
    moves[i] := now.encoder[i].valid & in_ready;
    in_ready := !now.encoder[i].valid | moves[i];
  end;
  emit := head_ready(now) & pixels > 0 & !now.encoder[0].valid;

  -- A merge job opened while no older job waits for its read is a candidate at once.
  j := oldest_job(now, WAIT);
  early := j = JOBS & open > 0 & (open - 1) % 2 = 1;
  if j < JOBS then
    issue_addr := now.jobs[j].addr;
  elsif early then
    issue_addr := (open - 1) / 2;
    j := now.job_count;
  end;
  issue := (j < JOBS | early) & !now.merge_request.valid;
  if issue then issue := !hazard(now, issue_addr, j); end;

  -- REFRESH READ PIPE
  assert now.refresh_data.valid = (now.refresh_due = 1) "rr_rvalid not 3 cycles after the request";
  if now.refresh_data.valid then
    assert now.refresh_data.value = now.refresh_data.expect "refresh read misses the newest queued write";
  end;
  clear_data(p.refresh_data);
  if now.refresh_read[2].valid then
    p.refresh_data.valid := true;
    p.refresh_data.addr := now.refresh_read[2].addr;
    p.refresh_data.value := bus_word(now, now.refresh_read[2]);
    p.refresh_data.expect := now.refresh_read[2].expect;
  end;
  p.refresh_read[2] := now.refresh_read[1];
  clear_read(p.refresh_read[1]);
  if refresh_grant then check_queue(now, now.refresh_request.addr, p.refresh_read[1]); end;

  clear_request(p.refresh_request);
  if refresh > 0 then
    p.refresh_request.valid := true;
    p.refresh_request.addr := refresh - 1;
    p.refresh_due := 4;
  elsif now.refresh_due > 0 then
    p.refresh_due := now.refresh_due - 1;
  end;

  -- MERGE READ PIPE
  if now.decode[2].valid then
    j := oldest_job(now, SENT);
    assert j < JOBS "merge data with no read outstanding";
    assert now.decode[2].addr = now.jobs[j].addr "merge data for another block";
    assert now.decode[2].value = now.emitted[now.decode[2].addr] "merge read older than the last emission";
    p.jobs[j].phase := READY;
  end;
  p.decode[2] := now.decode[1];
  p.decode[1] := now.merge_data;

  clear_data(p.merge_data);
  if now.merge_read[2].valid then
    p.merge_data.valid := true;
    p.merge_data.addr := now.merge_read[2].addr;
    p.merge_data.value := bus_word(now, now.merge_read[2]);
  end;
  p.merge_read[2] := now.merge_read[1];
  clear_read(p.merge_read[1]);
  if merge_grant then check_queue(now, now.merge_request.addr, p.merge_read[1]); end;

  if merge_grant then clear_request(p.merge_request); end;
  if issue then
    p.merge_request.valid := true;
    p.merge_request.addr := issue_addr;
    if !early then
      p.jobs[oldest_job(now, WAIT)].phase := SENT;
    end;
  end;

  -- BANKS
  -- The read register loads one cycle after its read. DOUT and the register are left
  -- undefined once used, and after a read of a block outside the model, so that nothing can
  -- depend on a stale or foreign word.
  for k: bank_t do
    loaded[k] := (now.refresh_read[1].valid & bank(now.refresh_read[1].addr) = k)
                 | (now.merge_read[1].valid & bank(now.merge_read[1].addr) = k);
    if loaded[k] then
      p.bank_register[k] := now.dout[k];
    else
      undefine p.bank_register[k];
    end;

    if refresh_grant & refresh_bank = k then
      p.dout[k] := now.memory[now.refresh_request.addr];
    elsif other > 0 & refresh_bank = k then
      undefine p.dout[k];
    elsif merge_grant & merge_bank = k then
      p.dout[k] := now.memory[now.merge_request.addr];
    elsif loaded[k] then
      undefine p.dout[k];
    end;
  end;

  if write_grant then
    b := now.slots[now.queue_head].addr;
    assert now.slots[now.queue_head].older = 0 "write overtakes an older write of its block";
    p.memory[b] := now.slots[now.queue_head].value;
    p.slots[now.queue_head].valid := false;
    undefine p.slots[now.queue_head].older;
    p.queue_head := (now.queue_head + 1) % QUEUE_DEPTH;
    p.queue_count := now.queue_count - 1;

    for i: 0..ENC_DEPTH-1 do
      if p.encoder[i].valid & p.encoder[i].addr = b then
        p.encoder[i].older := p.encoder[i].older - 1;
      end;
    end;
    for s: slot_t do
      if p.slots[s].valid & p.slots[s].addr = b then
        p.slots[s].older := p.slots[s].older - 1;
      end;
    end;
  end;

  -- WRITE QUEUE ENTRY
  if leave then
    tail := (p.queue_head + p.queue_count) % QUEUE_DEPTH;
    p.slots[tail] := p.encoder[ENC_DEPTH-1];
    p.queue_count := p.queue_count + 1;
    p.written[p.encoder[ENC_DEPTH-1].addr] := p.encoder[ENC_DEPTH-1].value;
    clear_write(p.encoder[ENC_DEPTH-1]);
  end;

  -- ENCODER
  for i := ENC_DEPTH-2 to 0 by -1 do
    if moves[i] then
      p.encoder[i+1] := p.encoder[i];
      clear_write(p.encoder[i]);
    end;
  end;

  if emit then
    b := now.jobs[0].addr;
    p.encoder[0].older := in_flight(p, b);
    p.encoder[0].valid := true;
    p.encoder[0].addr := b;
    p.encoder[0].value := pixels - 1;
    p.emitted[b] := pixels - 1;
  end;

  -- JOB QUEUE
  if emit then
    for i: 0..JOBS-2 do p.jobs[i] := p.jobs[i+1]; end;
    undefine p.jobs[JOBS-1];
    p.job_count := p.job_count - 1;
  end;
  if open > 0 then
    p.jobs[p.job_count].addr := (open - 1) / 2;
    p.jobs[p.job_count].phase := (open - 1) % 2 = 1 ? (issue & early ? SENT : WAIT) : FULL;
    p.job_count := p.job_count + 1;
  end;

  -- FREED SLOTS
  for s: slot_t do
    if !p.slots[s].valid & !referenced(p, s) then
      clear_write(p.slots[s]);
    end;
  end;
end;

-- Cycles of work left if no input came any more. Every entry counts the stages it still has
-- to pass, and a job waiting to send its merge read also counts that read (6 stages).
function remaining(p: pipe_t): 0..255;
var n: 0..255;
begin
  n := 0;
  for i: 0..JOBS-1 do
    if i < p.job_count then
      switch p.jobs[i].phase
        case WAIT: n := n + ENC_DEPTH + 10;
        case SENT: n := n + ENC_DEPTH + 3;
        else n := n + ENC_DEPTH + 2;
      end;
    end;
  end;

  if p.merge_request.valid then n := n + 6; end;
  if p.merge_data.valid then n := n + 3; end;
  n := n + p.refresh_due;
  for i: 1..2 do
    if p.merge_read[i].valid then n := n + 6 - i; end;
    if p.decode[i].valid then n := n + 3 - i; end;
  end;

  for i: 0..ENC_DEPTH-1 do
    if p.encoder[i].valid then n := n + ENC_DEPTH + 1 - i; end;
  end;
  return n + p.queue_count;
end;

-- An idle cycle that moves nothing on would be a deadlock, and one that moves entries in a
-- circle would be a livelock. Either leaves the count of work where it was.
function progresses(p: pipe_t): boolean;
var idle: pipe_t;
begin
  if drained(p) then return true; end;
  idle := p;
  step(idle, 0, head_ready(p) ? 1 : 0, 0, 0);
  return remaining(idle) < remaining(p);
end;

-- START

startstate
begin
  undefine pipe;
  pipe.job_count := 0;
  clear_request(pipe.merge_request);
  for i: 0..ENC_DEPTH-1 do clear_write(pipe.encoder[i]); end;
  for s: slot_t do clear_write(pipe.slots[s]); end;
  pipe.queue_head := 0;
  pipe.queue_count := 0;
  for i: 1..2 do
    clear_read(pipe.refresh_read[i]);
    clear_read(pipe.merge_read[i]);
    clear_data(pipe.decode[i]);
  end;
  clear_data(pipe.refresh_data);
  clear_data(pipe.merge_data);
  clear_request(pipe.refresh_request);
  pipe.refresh_due := 0;
  for b: block_t do
    pipe.memory[b] := 0;
    pipe.emitted[b] := 0;
    pipe.written[b] := 0;
  end;
end;

-- CLOCK

-- A new job is taken only while the job queue has room at the start of the cycle, and a new
-- refresh read only once the previous one has returned (one read in 32 cycles in the chip).
ruleset open: 0..2*BLOCKS; pixels: 0..VALUES; refresh: 0..BLOCKS; other: 0..BANKS do
  rule "clock"
    (open = 0 | pipe.job_count < JOBS)
    & (pixels = 0 | head_ready(pipe))
    & (refresh = 0 | refresh_idle(pipe))
    & (other = 0 | !pipe.refresh_request.valid)
  ==>
  begin
    step(pipe, open, pixels, refresh, other);
  end;
end;

-- PROPERTIES

invariant "every merge read in flight has its job"
  merges_in_flight(pipe) = count_jobs(pipe, SENT);

invariant "every idle cycle moves the tables on"
  progresses(pipe);
