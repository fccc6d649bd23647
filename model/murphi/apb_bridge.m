-- APB bridge handshake

const
  -- core_clk edges between two apb_clk edges (10 ns against 888.9 ps)
  RATIO_MIN: 11;
  RATIO_MAX: 12;

  -- core_clk edges in the 40 ns minimum of either reset
  RESET_HOLD: 45;

  -- apb_clk edges after rst_n release from which accesses complete normally
  RELEASE_SETTLE: 4;

  -- apb_clk edges from the setup phase to the last PREADY low
  WAIT_LIMIT: 9;

  TAG_COUNT: 4;

  -- new access only once the last acknowledge is seen low, false only to show
  -- the failure of the handshake without it
  WAIT_FOR_ACK_LOW: true;

type
  Tag: scalarset(TAG_COUNT);
  CoreCount: 0..RATIO_MAX;
  Hold: 0..RESET_HOLD;
  Settle: 0..RELEASE_SETTLE;
  Wait: 0..WAIT_LIMIT;
  MasterPhase: enum { MASTER_IDLE, MASTER_SETUP, MASTER_ACCESS };
  SlaveState: enum { SLAVE_IDLE, SLAVE_WAIT, SLAVE_DONE };
  AccessStatus: enum { ACCESS_LIVE, ACCESS_DROPPED, ACCESS_CLOSED };
  Access: record
    status: AccessStatus;
    executed: boolean;
    effect: boolean;
  end;

var
  -- clock ratio
  core_edges: CoreCount;

  -- reset pins, true while asserted
  core_pin: boolean;
  core_hold: Hold;
  apb_pin: boolean;
  apb_hold: Hold;
  core_released: Settle;

  -- core reset synchronizer
  core_reset_meta: boolean;
  core_reset_stage: boolean;
  core_reset: boolean;

  -- request synchronizer into the core
  request_meta: boolean;
  request_stage: boolean;
  request_stage_tag: Tag;
  request_seen: boolean;
  request_seen_tag: Tag;

  -- core side
  seen_low: boolean;
  acknowledge: boolean;
  acknowledge_tag: Tag;
  read_data: Tag;

  -- APB reset synchronizer
  apb_reset_meta: boolean;
  apb_reset_stage: boolean;
  apb_reset: boolean;

  -- acknowledge and core-in-reset synchronizers into the APB domain
  acknowledge_meta: boolean;
  acknowledge_stage: boolean;
  acknowledge_stage_tag: Tag;
  acknowledge_seen: boolean;
  acknowledge_seen_tag: Tag;
  flag_meta: boolean;
  flag_stage: boolean;
  flag_seen: boolean;

  -- APB side
  slave: SlaveState;
  request: boolean;
  request_tag: Tag;
  access_data: Tag;
  pready: boolean;
  pslverr: boolean;
  prdata: Tag;

  -- APB master
  phase: MasterPhase;
  current: Tag;
  waited: Wait;
  in_core_reset: boolean;
  expect_okay: boolean;

  -- access records
  accesses: array [Tag] of Access;

function referenced(t: Tag): boolean;
begin
  return (!isundefined(current) & current = t)
       | (!isundefined(access_data) & access_data = t)
       | (!isundefined(request_tag) & request_tag = t)
       | (!isundefined(request_stage_tag) & request_stage_tag = t)
       | (!isundefined(request_seen_tag) & request_seen_tag = t)
       | (!isundefined(acknowledge_tag) & acknowledge_tag = t)
       | (!isundefined(acknowledge_stage_tag) & acknowledge_stage_tag = t)
       | (!isundefined(acknowledge_seen_tag) & acknowledge_seen_tag = t)
       | (!isundefined(read_data) & read_data = t)
       | (!isundefined(prdata) & prdata = t);
end;

procedure release_unused();
begin
  for t: Tag do
    if !referenced(t) then
      undefine accesses[t];
    endif;
  endfor;
end;

-- Take one synchronizer edge. A stage that sees its input change may hold
-- the old value for one edge, which stands for a metastable first flop.
procedure synchronize(source: boolean; hold: boolean;
                      var meta: boolean; var stage: boolean; var seen: boolean);
begin
  seen := stage;
  if hold then
    meta := true;
  else
    stage := source;
    meta := false;
  endif;
end;

function may_hold(source: boolean; meta: boolean; stage: boolean): boolean;
begin
  return source != stage & !meta;
end;

-- Start in reset with every synchronizer flop at any value
ruleset request_stage_start: boolean; request_seen_start: boolean;
        acknowledge_stage_start: boolean; acknowledge_seen_start: boolean;
        flag_stage_start: boolean; flag_seen_start: boolean do
startstate "power-up"
begin
  core_edges := 0;
  core_pin := true;
  core_hold := 0;
  apb_pin := true;
  apb_hold := 0;
  undefine core_released;
  core_reset_meta := false;
  core_reset_stage := true;
  core_reset := true;
  apb_reset_meta := false;
  apb_reset_stage := true;
  apb_reset := true;
  request_meta := false;
  request_stage := request_stage_start;
  undefine request_stage_tag;
  request_seen := request_seen_start;
  undefine request_seen_tag;
  seen_low := false;
  acknowledge := false;
  undefine acknowledge_tag;
  undefine read_data;
  acknowledge_meta := false;
  acknowledge_stage := acknowledge_stage_start;
  undefine acknowledge_stage_tag;
  acknowledge_seen := acknowledge_seen_start;
  undefine acknowledge_seen_tag;
  flag_meta := false;
  flag_stage := flag_stage_start;
  flag_seen := flag_seen_start;
  slave := SLAVE_IDLE;
  request := false;
  undefine request_tag;
  undefine access_data;
  pready := false;
  pslverr := false;
  undefine prdata;
  phase := MASTER_IDLE;
  undefine current;
  undefine waited;
  undefine in_core_reset;
  undefine expect_okay;
  undefine accesses;
end;
end;

-- Core clock edge
ruleset hold_reset: boolean; hold_request: boolean do
rule "core edge"
  core_edges < RATIO_MAX
  & (!hold_reset | may_hold(core_pin, core_reset_meta, core_reset_stage))
  & (!hold_request | may_hold(request, request_meta, request_stage))
==>
var
  was_reset: boolean;
  was_request: boolean;
  was_tag: Tag;
begin
  core_edges := core_edges + 1;

  -- count the reset lengths
  if core_pin & core_hold < RESET_HOLD then
    core_hold := core_hold + 1;
  endif;
  if apb_pin & apb_hold < RESET_HOLD then
    apb_hold := apb_hold + 1;
  endif;

  was_reset := core_reset;
  was_request := request_seen;
  if request_seen & !isundefined(request_seen_tag) then
    was_tag := request_seen_tag;
  endif;

  -- shift the synchronizers
  synchronize(core_pin, hold_reset, core_reset_meta, core_reset_stage, core_reset);
  if request_stage & !isundefined(request_stage_tag) then
    request_seen_tag := request_stage_tag;
  else
    undefine request_seen_tag;
  endif;
  synchronize(request, hold_request, request_meta, request_stage, request_seen);
  if !hold_request then
    if request then
      request_stage_tag := request_tag;
    else
      undefine request_stage_tag;
    endif;
  endif;
  if !request_seen then
    undefine request_seen_tag;
  endif;

  -- clear the core on its reset
  if was_reset then
    acknowledge := false;
    undefine acknowledge_tag;
    seen_low := false;
    for t: Tag do
      if !isundefined(accesses[t].status) then
        accesses[t].effect := false;
      endif;
    endfor;

  -- drop the acknowledge and arm on a low request
  elsif !was_request then
    seen_low := true;
    acknowledge := false;
    undefine acknowledge_tag;

  -- execute a request seen rising
  elsif seen_low & !acknowledge then
    assert !isundefined(access_data) & !isundefined(was_tag) & was_tag = access_data
           "access data changed under a request";
    assert !accesses[access_data].executed "access executed twice";
    assert accesses[access_data].status != ACCESS_CLOSED "stale access executed";
    accesses[access_data].executed := true;
    accesses[access_data].effect := true;
    read_data := access_data;
    acknowledge := true;
    acknowledge_tag := access_data;
  endif;

  release_unused();
end;
end;

-- APB clock edge
ruleset hold_reset: boolean; hold_acknowledge: boolean; hold_flag: boolean; start: boolean do
rule "apb edge"
  core_edges >= RATIO_MIN
  & (!hold_reset | may_hold(apb_pin, apb_reset_meta, apb_reset_stage))
  & (!hold_acknowledge | may_hold(acknowledge, acknowledge_meta, acknowledge_stage))
  & (!hold_flag | may_hold(core_reset, flag_meta, flag_stage))
  & (!start | (!apb_pin & (phase = MASTER_IDLE | (phase = MASTER_ACCESS & pready))))
==>
var
  was_reset: boolean;
  was_acknowledge: boolean;
  was_acknowledge_tag: Tag;
  was_flag: boolean;
  was_phase: MasterPhase;
  was_ready: boolean;
  fresh: Tag;
begin
  core_edges := 0;
  was_reset := apb_reset;
  was_acknowledge := acknowledge_seen;
  if acknowledge_seen & !isundefined(acknowledge_seen_tag) then
    was_acknowledge_tag := acknowledge_seen_tag;
  endif;
  was_flag := flag_seen;
  was_phase := phase;
  was_ready := pready;

  -- count apb_clk edges since rst_n was released
  if !isundefined(core_released) then
    if core_released + 1 >= RELEASE_SETTLE then
      undefine core_released;
    else
      core_released := core_released + 1;
    endif;
  endif;

  -- shift the synchronizers
  synchronize(apb_pin, hold_reset, apb_reset_meta, apb_reset_stage, apb_reset);
  if acknowledge_stage & !isundefined(acknowledge_stage_tag) then
    acknowledge_seen_tag := acknowledge_stage_tag;
  else
    undefine acknowledge_seen_tag;
  endif;
  synchronize(acknowledge, hold_acknowledge, acknowledge_meta, acknowledge_stage, acknowledge_seen);
  if !hold_acknowledge then
    if acknowledge then
      acknowledge_stage_tag := acknowledge_tag;
    else
      undefine acknowledge_stage_tag;
    endif;
  endif;
  if !acknowledge_seen then
    undefine acknowledge_seen_tag;
  endif;
  synchronize(core_reset, hold_flag, flag_meta, flag_stage, flag_seen);

  -- close accesses dropped by a finished APB reset
  if was_reset & !apb_reset then
    for t: Tag do
      if !isundefined(accesses[t].status) then
        if accesses[t].status = ACCESS_DROPPED then
          accesses[t].status := ACCESS_CLOSED;
        endif;
      endif;
    endfor;
  endif;

  -- finish or advance the master's transfer
  if was_phase = MASTER_ACCESS & was_ready then
    if pslverr then
      assert !accesses[current].effect "access completed with PSLVERR took effect";
      assert !expect_okay "access after core reset settled got PSLVERR";
    else
      assert accesses[current].executed "access completed without executing";
      assert !isundefined(prdata) & prdata = current "read data of another access";
      assert !in_core_reset "access under rst_n completed without PSLVERR";
    endif;
    accesses[current].status := ACCESS_CLOSED;
    phase := MASTER_IDLE;
    undefine current;
    undefine waited;
    undefine in_core_reset;
    undefine expect_okay;
  elsif was_phase = MASTER_SETUP then
    phase := MASTER_ACCESS;
    waited := waited + 1;
  elsif was_phase = MASTER_ACCESS then
    assert waited < WAIT_LIMIT "APB access did not complete";
    waited := waited + 1;
  endif;

  -- start a new transfer
  if start then
    for t: Tag do
      if !referenced(t) then
        fresh := t;
      endif;
    endfor;
    assert !isundefined(fresh) "no free access tag";
    phase := MASTER_SETUP;
    current := fresh;
    waited := 0;
    in_core_reset := core_pin;
    expect_okay := !core_pin & isundefined(core_released);
    accesses[fresh].status := ACCESS_LIVE;
    accesses[fresh].executed := false;
    accesses[fresh].effect := false;
  endif;

  -- step the bridge
  if was_reset then
    slave := SLAVE_IDLE;
    request := false;
    undefine request_tag;
    pready := false;
    pslverr := false;
    undefine prdata;
  elsif slave = SLAVE_IDLE then
    if was_phase != MASTER_IDLE & !(was_phase = MASTER_ACCESS & was_ready) then
      if was_flag then
        slave := SLAVE_DONE;
        pready := true;
        pslverr := true;
      elsif !WAIT_FOR_ACK_LOW | !was_acknowledge then
        slave := SLAVE_WAIT;
        access_data := current;
        request := true;
        request_tag := current;
      endif;
    endif;
  elsif slave = SLAVE_WAIT then
    if was_acknowledge then
      assert !isundefined(was_acknowledge_tag) & was_acknowledge_tag = access_data
             "acknowledge of another access";
      slave := SLAVE_DONE;
      request := false;
      undefine request_tag;
      pready := true;
      pslverr := false;
      prdata := read_data;
    elsif was_flag then
      slave := SLAVE_DONE;
      request := false;
      undefine request_tag;
      pready := true;
      pslverr := true;
    endif;
  else
    slave := SLAVE_IDLE;
    pready := false;
    pslverr := false;
    undefine prdata;
  endif;

  release_unused();
end;
end;

-- Reset pins
rule "assert rst_n"
  !core_pin
==>
begin
  core_pin := true;
  core_hold := 0;
  undefine core_released;
  if phase != MASTER_IDLE then
    expect_okay := false;
  endif;
end;

rule "release rst_n"
  core_pin & core_hold >= RESET_HOLD
==>
begin
  core_pin := false;
  undefine core_hold;
  core_released := 0;
  if phase != MASTER_IDLE then
    in_core_reset := false;
  endif;
end;

rule "assert apb_rst_n"
  !apb_pin
==>
begin
  apb_pin := true;
  apb_hold := 0;
  if phase != MASTER_IDLE then
    if accesses[current].status = ACCESS_LIVE then
      accesses[current].status := ACCESS_DROPPED;
    endif;
    phase := MASTER_IDLE;
    undefine current;
    undefine waited;
    undefine in_core_reset;
    undefine expect_okay;
  endif;
  release_unused();
end;

rule "release apb_rst_n"
  apb_pin & apb_hold >= RESET_HOLD
==>
begin
  apb_pin := false;
  undefine apb_hold;
end;

cover "access completes with PSLVERR"
  phase = MASTER_ACCESS & pready & pslverr;

cover "access completes normally"
  phase = MASTER_ACCESS & pready & !pslverr;

cover "access waits for the last acknowledge to drop"
  slave = SLAVE_IDLE & phase != MASTER_IDLE & acknowledge_seen & !apb_reset & !flag_seen;

cover "rst_n asserted under a request"
  core_pin & request;

cover "access executed after apb_rst_n dropped it"
  exists t: Tag do
    !isundefined(accesses[t].status) & accesses[t].status = ACCESS_DROPPED & accesses[t].executed
  endexists;
