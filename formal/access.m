-- each rule is one clock edge of one domain or one change of a reset pin;
-- a synchronizer is two flops of its receiving domain, and its first flop
-- may miss a change at one edge, which stands for metastability

const
  MIN_CLK: 4;
  MAX_CLK: 9;
  AGE: 3;
  QUIET: 3;
  RESETS: 3;

type
  kind_t: enum { access, commit };
  slave_state: enum { idle, waiting };
  port_state: enum { ready, taken, issued, delivering, acknowledged };

  sync_t: record
    meta: boolean;
    late: boolean;
    out: boolean;
  end;

  -- what became of the transfer whose registers the slave presents
  status_t: enum { nothing, raised, answered_okay, answered_error };
  performed_t: enum { not_performed, performed, performed_before_reset };

  transfer_t: record
    status: status_t;
    performed: performed_t;
    generation: boolean;
  end;

var
  -- hclk domain
  hreset_low: boolean;
  slave: slave_state;
  slave_kind: kind_t;
  quiet: 0..QUIET;
  age: 0..AGE;
  req: array [kind_t] of boolean;
  ack_sync: array [kind_t] of sync_t;
  flag_sync: sync_t;

  -- clk domain
  reset_low: boolean;
  req_sync: array [kind_t] of sync_t;
  port: array [kind_t] of port_state;
  flag: boolean;
  tail: boolean;

  -- ghost and environment
  transfer: array [kind_t] of transfer_t;
  taken_generation: boolean;
  ack_tail: array [kind_t] of boolean;
  clk_count: 0..MAX_CLK;
  resets_left: 0..RESETS;

procedure sample(var s: sync_t; source: boolean; miss: boolean);
begin
  s.out := s.meta;
  if source != s.meta & miss & !s.late then
    s.late := true;
  else
    s.meta := source;
    s.late := false;
  endif;
end;

-- clk side

procedure perform(k: kind_t);
begin
  switch transfer[k].status
  case raised:
    assert transfer[k].performed = not_performed "request acted on twice";
    assert k = commit | taken_generation = transfer[k].generation "write of a transfer that the slave no longer presents";
    transfer[k].performed := performed;
  case nothing:
    error "phantom request: its registers were reset";
  case answered_okay:
    error "request acted on after its OKAY";
  case answered_error:
    error "request acted on after its ERROR";
  endswitch;
end;

ruleset miss_access: boolean; miss_commit: boolean do
  rule "clk edge"
    clk_count < MAX_CLK
  ==>
  var
    seen: array [kind_t] of boolean;
  begin
    for k: kind_t do
      seen[k] := req_sync[k].out;
    endfor;
    sample(req_sync[access], req[access], miss_access);
    sample(req_sync[commit], req[commit], miss_commit);
    clk_count := clk_count + 1;

    if reset_low then
      cover "clk reset while the slave waits" slave = waiting;

      -- the macro enable is registered, so an issued write still takes place
      if port[access] = issued then
        perform(access);
      endif;

      for k: kind_t do
        port[k] := ready;
        if transfer[k].status != nothing & transfer[k].performed = performed then
          transfer[k].performed := performed_before_reset;
        endif;
      endfor;
      undefine taken_generation;
      flag := true;
      tail := true;
      return;
    endif;

    -- commit: shadows loaded and acknowledged at one edge
    switch port[commit]
    case ready:
      if seen[commit] & !flag then
        perform(commit);
        port[commit] := acknowledged;
      endif;
    case acknowledged:
      if !seen[commit] then
        port[commit] := ready;
      endif;
    else
      error "commit handshake in an access state";
    endswitch;

    -- table access: capture, issue, macro write, read data, acknowledge
    switch port[access]
    case ready:
      if seen[access] & !flag then
        port[access] := taken;
        taken_generation := transfer[access].generation;
      endif;
    case taken:
      if seen[access] then
        port[access] := issued;
      else
        port[access] := ready;
        undefine taken_generation;
      endif;
    case issued:
      perform(access);
      port[access] := delivering;
    case delivering:
      if seen[access] then
        port[access] := acknowledged;
      else
        port[access] := ready;
        undefine taken_generation;
      endif;
    case acknowledged:
      if !seen[access] then
        port[access] := ready;
        undefine taken_generation;
      endif;
    endswitch;

    -- reset flag, held one edge past the reset
    if tail then
      tail := false;
    elsif flag & !seen[access] & !seen[commit] then
      flag := false;
    endif;
  end;
endruleset;

-- hclk side

procedure raise(k: kind_t);
begin
  req[k] := true;
  slave := waiting;
  slave_kind := k;
  transfer[k].status := raised;
  transfer[k].performed := not_performed;
  transfer[k].generation := !transfer[k].generation;
  age := 0;
end;

procedure finish(status: status_t);
begin
  transfer[slave_kind].status := status;
  req[slave_kind] := false;
  ack_tail[slave_kind] := true;
  slave := idle;
  undefine slave_kind;
  undefine age;
end;

procedure hclk_edge(present: boolean; k: kind_t; miss_access: boolean; miss_commit: boolean; miss_flag: boolean);
var
  acked: array [kind_t] of boolean;
  clk_in_reset: boolean;
  was_waiting: boolean;
begin
  for j: kind_t do
    acked[j] := ack_sync[j].out;
  endfor;
  clk_in_reset := flag_sync.out;
  sample(ack_sync[access], port[access] = acknowledged, miss_access);
  sample(ack_sync[commit], port[commit] = acknowledged, miss_commit);
  sample(flag_sync, flag, miss_flag);
  clk_count := 0;

  -- hresetn clears the configuration registers that a commit copies, but
  -- not the address and data registers of a table access
  if hreset_low then
    cover "hclk reset while the slave waits" slave = waiting;
    if slave = waiting then
      ack_tail[slave_kind] := true;
    endif;
    for j: kind_t do
      req[j] := false;
      if j = commit & transfer[j].status = raised then
        transfer[j].status := nothing;
        undefine transfer[j].performed;
      endif;
    endfor;
    slave := idle;
    undefine slave_kind;
    quiet := 0;
    undefine age;
    return;
  endif;

  -- an acknowledge outside its own wait is only the tail of the last one,
  -- which ends once the whole path from the table port is low
  for j: kind_t do
    if !(slave = waiting & slave_kind = j) then
      if acked[j] then
        assert ack_tail[j] "acknowledge with no request";
      elsif !ack_sync[j].out & !ack_sync[j].meta & port[j] != acknowledged then
        ack_tail[j] := false;
      endif;
    endif;
  endfor;

  was_waiting := slave = waiting;
  switch slave
  case idle:
    if present then
      if clk_in_reset then
        cover "transfer refused at its start" true;
      elsif quiet = QUIET & !acked[access] & !acked[commit] then
        raise(k);
      endif;
    endif;

  case waiting:
    if acked[slave_kind] then
      assert transfer[slave_kind].performed != not_performed "OKAY for a request that was not performed";
      finish(answered_okay);
    elsif clk_in_reset & age = AGE then
      assert transfer[slave_kind].performed != performed "ERROR for a request performed after the clk reset";
      cover "request withdrawn" true;
      finish(answered_error);
    endif;
  endswitch;

  if slave = waiting then
    quiet := 0;
  elsif quiet < QUIET then
    quiet := quiet + 1;
  endif;
  if was_waiting & slave = waiting & age < AGE then
    age := age + 1;
  endif;
end;

ruleset miss_access: boolean; miss_commit: boolean; miss_flag: boolean do
  rule "hclk edge"
    clk_count >= MIN_CLK
  ==>
  begin
    hclk_edge(false, access, miss_access, miss_commit, miss_flag);
  end;

  ruleset k: kind_t do
    rule "hclk edge with a transfer"
      clk_count >= MIN_CLK & slave = idle & !hreset_low
    ==>
    begin
      hclk_edge(true, k, miss_access, miss_commit, miss_flag);
    end;
  endruleset;
endruleset;

-- reset pins

rule "rst_n falls"
  !reset_low & resets_left > 0
==>
begin
  reset_low := true;
  resets_left := resets_left - 1;
end;

rule "rst_n rises"
  reset_low
==>
begin
  reset_low := false;
end;

rule "hresetn falls"
  !hreset_low & resets_left > 0
==>
begin
  hreset_low := true;
  resets_left := resets_left - 1;
end;

rule "hresetn rises"
  hreset_low
==>
begin
  hreset_low := false;
end;

-- power-on, with both resets already released

ruleset budget: 0..RESETS do
  startstate "power on"
  begin
    hreset_low := false;
    slave := idle;
    undefine slave_kind;
    quiet := QUIET;
    undefine age;
    reset_low := false;
    flag := true;
    tail := false;
    flag_sync.meta := true;
    flag_sync.late := false;
    flag_sync.out := true;
    undefine taken_generation;
    for k: kind_t do
      req[k] := false;
      clear ack_sync[k];
      clear req_sync[k];
      port[k] := ready;
      undefine transfer[k];
      transfer[k].status := nothing;
      transfer[k].generation := false;
      ack_tail[k] := false;
    endfor;
    clk_count := MIN_CLK;
    resets_left := budget;
  end;
endruleset;

-- properties

invariant "one handshake at a time"
  !(req[access] & req[commit]);

liveness "the bus wait ends"
  slave = idle;

liveness "a table access completes"
  transfer[access].status = answered_okay;

liveness "a commit completes"
  transfer[commit].status = answered_okay;
