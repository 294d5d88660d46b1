-- SIZES

const
  BLOCKS: 2;
  BANKS: 1;
  VALUES: 2;
  JOBS: 2;                    -- blk_gather job queue
  ENC_DEPTH: 2;               -- blocks inside blk_enc
  QUEUE_DEPTH: 2;             -- bank_arb write queue
  IN_FLIGHT: ENC_DEPTH + QUEUE_DEPTH;

type
  block_t: 0..BLOCKS-1;
  bank_t: 0..BANKS-1;
  value_t: 0..VALUES-1;
  older_t: 0..IN_FLIGHT-1;    -- writes of the same block still ahead
  phase_t: enum { FULL, WAIT, SENT, READY };

  job_t: record
    addr: block_t;
    phase: phase_t;
  end;

  write_t: record
    addr: block_t;
    value: value_t;
    older: older_t;
  end;

  response_t: record
    addr: block_t;
    value: value_t;
  end;

-- STATE

var
  jobs: array[0..JOBS-1] of job_t;
  job_count: 0..JOBS;

  merge_request_valid: boolean;
  merge_request_addr: block_t;
  responses: array[0..JOBS-1] of response_t;
  response_count: 0..JOBS;

  encoder: array[0..ENC_DEPTH-1] of write_t;
  encoder_count: 0..ENC_DEPTH;

  queue: array[0..QUEUE_DEPTH-1] of write_t;
  queue_count: 0..QUEUE_DEPTH;
  memory: array[block_t] of value_t;

  refresh_waiting: boolean;
  refresh_addr: block_t;
  refresh_request_valid: boolean;
  refresh_response_valid: boolean;
  refresh_response: response_t;

  emitted: array[block_t] of value_t;   -- last value sent to blk_enc
  written: array[block_t] of value_t;   -- last value taken by the write queue

-- FUNCTIONS

function bank(b: block_t): bank_t;
begin
  return b % BANKS;
end;

function in_flight(b: block_t): 0..IN_FLIGHT;
var n: 0..IN_FLIGHT;
begin
  n := 0;
  for i: 0..ENC_DEPTH-1 do
    if i < encoder_count & encoder[i].addr = b then n := n + 1; end;
  end;
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].addr = b then n := n + 1; end;
  end;
  return n;
end;

-- The youngest queued write of the block wins over the bank word.
function read_word(b: block_t): value_t;
var word: value_t;
begin
  word := memory[b];
  for i: 0..QUEUE_DEPTH-1 do
    if i < queue_count & queue[i].addr = b then word := queue[i].value; end;
  end;
  return word;
end;

function refresh_on(k: bank_t): boolean;
begin
  return refresh_request_valid & bank(refresh_addr) = k;
end;

function merge_on(k: bank_t): boolean;
begin
  return merge_request_valid & bank(merge_request_addr) = k;
end;

function count_jobs(p: phase_t): 0..JOBS;
var n: 0..JOBS;
begin
  n := 0;
  for i: 0..JOBS-1 do
    if i < job_count & jobs[i].phase = p then n := n + 1; end;
  end;
  return n;
end;

function oldest_job(p: phase_t): 0..JOBS;
begin
  for i: 0..JOBS-1 do
    if i < job_count & jobs[i].phase = p then return i; end;
  end;
  return JOBS;
end;

-- START

startstate
begin
  undefine jobs;
  job_count := 0;
  merge_request_valid := false;
  undefine merge_request_addr;
  undefine responses;
  response_count := 0;
  undefine encoder;
  encoder_count := 0;
  undefine queue;
  queue_count := 0;
  for b: block_t do
    memory[b] := 0;
    emitted[b] := 0;
    written[b] := 0;
  end;
  refresh_waiting := false;
  undefine refresh_addr;
  refresh_request_valid := false;
  refresh_response_valid := false;
  undefine refresh_response;
end;

-- BLK_GATHER

-- Jobs are opened in emission order, a merge job as soon as its read may be issued ahead.
ruleset b: block_t; merge: boolean do
  rule "open job"
    job_count < JOBS
  ==>
  begin
    jobs[job_count].addr := b;
    jobs[job_count].phase := merge ? WAIT : FULL;
    job_count := job_count + 1;
  end;
end;

-- A merge read of job j waits while an earlier emission of its block is not yet queued.
function hazard(j: 0..JOBS-1): boolean;
var b: block_t;
begin
  b := jobs[j].addr;
  return exists i: 0..JOBS-1 do i < j & jobs[i].addr = b end
         | exists i: 0..ENC_DEPTH-1 do i < encoder_count & encoder[i].addr = b end;
end;

rule "issue merge read"
  oldest_job(WAIT) < JOBS & !merge_request_valid & !hazard(oldest_job(WAIT))
  ==>
  var j: 0..JOBS;
  begin
    j := oldest_job(WAIT);
    jobs[j].phase := SENT;
    merge_request_valid := true;
    merge_request_addr := jobs[j].addr;
  end;

rule "take merge response"
  response_count > 0
  ==>
  var j: 0..JOBS;
  begin
    j := oldest_job(SENT);
    assert j < JOBS "merge response with no read outstanding";
    assert responses[0].addr = jobs[j].addr "merge response for another block";
    assert responses[0].value = emitted[jobs[j].addr] "merge read older than the last emission";
    jobs[j].phase := READY;

    for i: 0..JOBS-2 do responses[i] := responses[i+1]; end;
    undefine responses[JOBS-1];
    response_count := response_count - 1;
  end;

ruleset v: value_t do
  rule "emit block"
    job_count > 0 & (jobs[0].phase = FULL | jobs[0].phase = READY)
    & encoder_count < ENC_DEPTH
  ==>
  var b: block_t;
  begin
    b := jobs[0].addr;
    encoder[encoder_count].addr := b;
    encoder[encoder_count].value := v;
    encoder[encoder_count].older := in_flight(b);
    encoder_count := encoder_count + 1;
    emitted[b] := v;

    for i: 0..JOBS-2 do jobs[i] := jobs[i+1]; end;
    undefine jobs[JOBS-1];
    job_count := job_count - 1;
  end;
end;

-- BLK_ENC

rule "queue write"
  encoder_count > 0 & queue_count < QUEUE_DEPTH
  ==>
  begin
    queue[queue_count] := encoder[0];
    queue_count := queue_count + 1;
    written[encoder[0].addr] := encoder[0].value;

    for i: 0..ENC_DEPTH-2 do encoder[i] := encoder[i+1]; end;
    undefine encoder[ENC_DEPTH-1];
    encoder_count := encoder_count - 1;
  end;

-- BANK_ARB

rule "grant refresh read"
  refresh_request_valid
  ==>
  var word: value_t;
  begin
    word := read_word(refresh_addr);
    assert word = written[refresh_addr] "refresh read misses the newest queued write";
    refresh_response.addr := refresh_addr;
    refresh_response.value := word;
    refresh_response_valid := true;
    refresh_request_valid := false;
  end;

rule "grant merge read"
  merge_request_valid & !refresh_on(bank(merge_request_addr))
  ==>
  begin
    responses[response_count].addr := merge_request_addr;
    responses[response_count].value := read_word(merge_request_addr);
    response_count := response_count + 1;
    merge_request_valid := false;
    undefine merge_request_addr;
  end;

rule "write bank"
  queue_count > 0 & !refresh_on(bank(queue[0].addr)) & !merge_on(bank(queue[0].addr))
  ==>
  var b: block_t;
  begin
    b := queue[0].addr;
    assert queue[0].older = 0 "write overtakes an older write of its block";
    memory[b] := queue[0].value;

    for i: 0..QUEUE_DEPTH-2 do queue[i] := queue[i+1]; end;
    undefine queue[QUEUE_DEPTH-1];
    queue_count := queue_count - 1;

    for i: 0..ENC_DEPTH-1 do
      if i < encoder_count & encoder[i].addr = b then
        encoder[i].older := encoder[i].older - 1;
      end;
    end;
    for i: 0..QUEUE_DEPTH-1 do
      if i < queue_count & queue[i].addr = b then
        queue[i].older := queue[i].older - 1;
      end;
    end;
  end;

-- REFRESH

ruleset b: block_t do
  rule "request refresh read"
    !refresh_waiting
  ==>
  begin
    refresh_waiting := true;
    refresh_addr := b;
    refresh_request_valid := true;
  end;
end;

rule "take refresh response"
  refresh_response_valid
  ==>
  begin
    assert refresh_waiting "refresh response with no read outstanding";
    assert refresh_response.addr = refresh_addr "refresh response for another block";
    refresh_waiting := false;
    undefine refresh_addr;
    refresh_response_valid := false;
    undefine refresh_response;
  end;

-- PROPERTIES

invariant "every merge read in flight has its job"
  count_jobs(SENT) = response_count + (merge_request_valid ? 1 : 0);

liveness "everything drains"
  job_count = 0 & encoder_count = 0 & queue_count = 0
  & !merge_request_valid & response_count = 0 & !refresh_waiting;
