-- bucket loop of one bucket macro, one state per core edge

const
  WORDS : 2;
  BUCKETS : 1;
  MEMBERS : 2;
  INTERVAL : 1;
  AXI_WAIT : 2;
  WALK : WORDS * INTERVAL;

  -- fault switches: a window of 2 or no first-pass rule must fail
  WINDOW : 3;
  FIRST_PASS_RULE : true;

type
  word_index : 0..WORDS-1;
  bucket_index : 0..BUCKETS-1;
  member_value : 0..MEMBERS-1;
  age_value : 0..WALK+1;
  count_value : 0..INTERVAL-1;
  wait_value : 0..AXI_WAIT;

  bucket : record
    member : member_value;
    activity : boolean;
    pending : member_value;
    pending_valid : boolean;
  end;

  word : array [bucket_index] of bucket;

  operation_kind : enum { none, lookup, sweep, axi_write, axi_read };

  operation : record
    kind : operation_kind;
    address : word_index;
    slot : bucket_index;
    first_pass : boolean;
    pending : member_value;
    attached_read : boolean;
  end;

  -- the read data of a word that no write has touched since the read equals
  -- the memory word, so the read stages carry only a flag for a touched word
  stage : record
    operation : operation;
    overwritten : boolean;
  end;

  -- image register and history entries carry only what forwarding needs
  image_stage : record
    operation : operation;
    image : word;
  end;

var
  memory : array [word_index] of word;
  truth : array [word_index] of word;

  read_stage : stage;
  word_stage : stage;
  write_stage : image_stage;
  history1 : image_stage;
  history2 : image_stage;

  reset_q : boolean;

  sweep_enable : boolean;
  walker_pointer : word_index;
  walker_count : count_value;
  walker_first_pass : boolean;

  axi_pending : boolean;
  axi_request : operation;
  axi_wait : wait_value;
  axi_busy : boolean;

  watched_word : word_index;
  watched_slot : bucket_index;
  watched_age : age_value;

  sweep_blocked : 0..2;

procedure clear_operation(var op : operation);
begin
  op.kind := none;
  undefine op.address;
  undefine op.slot;
  undefine op.first_pass;
  undefine op.pending;
  undefine op.attached_read;
end;

procedure clear_stage(var s : stage);
begin
  clear_operation(s.operation);
  s.overwritten := false;
end;

procedure clear_image_stage(var s : image_stage);
begin
  clear_operation(s.operation);
  undefine s.image;
end;

function writes(op : operation) : boolean;
begin
  return op.kind = lookup | op.kind = sweep | op.kind = axi_write;
end;

-- operation applied to a word
function apply(op : operation; w : word) : word;
var result : word;
begin
  result := w;
  switch op.kind
  case lookup:
    result[op.slot].activity := true;
  case sweep:
    for k : bucket_index do
      if result[k].pending_valid & !result[k].activity & (!op.first_pass | !FIRST_PASS_RULE) then
        result[k].member := result[k].pending;
        result[k].pending_valid := false;
      endif;
      result[k].activity := false;
    endfor;
  case axi_write:
    -- lookups are enabled, so only the pending byte of one bucket is written
    result[op.slot].pending := op.pending;
    result[op.slot].pending_valid := true;
  else
  endswitch;
  return result;
end;

-- write port: the mask covers only the fields the operation owns
procedure macro_write(s : image_stage);
begin
  switch s.operation.kind
  case lookup:
    memory[s.operation.address][s.operation.slot].activity := s.image[s.operation.slot].activity;
  case sweep:
    memory[s.operation.address] := s.image;
  case axi_write:
    memory[s.operation.address][s.operation.slot].pending := s.image[s.operation.slot].pending;
    memory[s.operation.address][s.operation.slot].pending_valid := s.image[s.operation.slot].pending_valid;
  else
  endswitch;
end;

function forward_match(s : image_stage; address : word_index) : boolean;
begin
  return writes(s.operation) & s.operation.address = address;
end;

procedure form_image(var s : image_stage);
var source : word;
var expected : word;
var truth_before : word;
var address : word_index;
begin
  clear_image_stage(s);
  if word_stage.operation.kind != none then
    address := word_stage.operation.address;

    -- youngest match first
    if forward_match(write_stage, address) then
      source := write_stage.image;
    elsif forward_match(history1, address) then
      source := history1.image;
    elsif WINDOW >= 3 & forward_match(history2, address) then
      source := history2.image;
    else
      assert !word_stage.overwritten "undefined or stale read data used";
      source := memory[address];
    endif;

    if writes(word_stage.operation) then
      s.operation.kind := word_stage.operation.kind;
      s.operation.address := address;
    endif;
    if word_stage.operation.kind = lookup then
      s.operation.slot := word_stage.operation.slot;
    endif;
    if word_stage.operation.kind = axi_write then
      s.operation.slot := word_stage.operation.slot;
    endif;
    if writes(word_stage.operation) then
      s.image := apply(word_stage.operation, source);
    endif;

    truth_before := truth[address];
    expected := apply(word_stage.operation, truth[address]);
    assert apply(word_stage.operation, source) = expected "image differs from the true word";
    truth[address] := expected;

    switch word_stage.operation.kind
    case lookup:
      if address = watched_word & word_stage.operation.slot = watched_slot then
        watched_age := 0;
      endif;
      if word_stage.operation.attached_read then
        axi_busy := false;
      endif;
    case sweep:
      if address = watched_word & truth_before[watched_slot].member != expected[watched_slot].member then
        assert watched_age = WALK + 1 "member changed within the idle walk";
      endif;
    case axi_write, axi_read:
      axi_busy := false;
    else
    endswitch;
  endif;
end;

procedure cancel_in_flight();
begin
  if axi_busy then
    -- control completes the transfer with SLVERR
    axi_busy := false;
  endif;
  axi_pending := false;
  clear_operation(axi_request);
  axi_wait := 0;
end;

procedure restart_walker();
begin
  walker_pointer := 0;
  walker_count := 0;
  walker_first_pass := true;
end;

procedure edge(rst_low : boolean; lookup_valid : boolean; lookup_address : word_index; lookup_slot : bucket_index);
var issued : operation;
var new_image : image_stage;
var write_address : word_index;
var write_valid : boolean;
var due : boolean;
var stepped : boolean;
begin
  stepped := false;
  clear_operation(issued);

  -- aging of the watched bucket
  if watched_age < WALK + 1 then
    watched_age := watched_age + 1;
  endif;

  -- the write port register always writes, also under reset
  write_valid := writes(write_stage.operation);
  if write_valid then
    write_address := write_stage.operation.address;
  else
    undefine write_address;
  endif;

  if reset_q then
    macro_write(write_stage);
    clear_stage(read_stage);
    clear_stage(word_stage);
    clear_image_stage(write_stage);
    clear_image_stage(history1);
    clear_image_stage(history2);
    cancel_in_flight();
    restart_walker();
    sweep_blocked := 0;
  else
    form_image(new_image);

    -- arbitration: lookup, then AXI, then sweep
    due := sweep_enable & walker_count + 1 >= INTERVAL;
    if lookup_valid then
      issued.kind := lookup;
      issued.address := lookup_address;
      issued.slot := lookup_slot;
      issued.attached_read := axi_pending & axi_request.kind = axi_read & axi_request.address = lookup_address;
      if issued.attached_read then
        axi_pending := false;
        clear_operation(axi_request);
        axi_wait := 0;
      endif;
    elsif axi_pending then
      issued := axi_request;
      axi_pending := false;
      clear_operation(axi_request);
      axi_wait := 0;
    elsif due then
      issued.kind := sweep;
      issued.address := walker_pointer;
      issued.first_pass := walker_first_pass;
      stepped := true;
      if walker_pointer = WORDS - 1 then
        walker_pointer := 0;
        walker_first_pass := false;
      else
        walker_pointer := walker_pointer + 1;
      endif;
    endif;

    if due & !lookup_valid & !stepped then
      if sweep_blocked < 2 then
        sweep_blocked := sweep_blocked + 1;
      endif;
    else
      sweep_blocked := 0;
    endif;

    -- walker interval counts from the issued step
    if sweep_enable then
      if stepped then
        walker_count := 0;
      elsif walker_count < INTERVAL - 1 then
        walker_count := walker_count + 1;
      endif;
    endif;

    -- AXI wait limit
    if axi_pending then
      if axi_wait = AXI_WAIT then
        axi_pending := false;
        clear_operation(axi_request);
        axi_wait := 0;
        axi_busy := false;
      else
        axi_wait := axi_wait + 1;
      endif;
    endif;

    -- macro: write, then read of the new operation
    macro_write(write_stage);
    history2 := history1;
    history1 := write_stage;
    write_stage := new_image;
    if write_valid & read_stage.operation.kind != none then
      if write_address = read_stage.operation.address then
        read_stage.overwritten := true;
      endif;
    endif;
    word_stage := read_stage;
    clear_stage(read_stage);
    if issued.kind != none then
      read_stage.operation := issued;
      read_stage.overwritten := write_valid & write_address = issued.address;
    endif;
  endif;

  reset_q := rst_low;
end;

ruleset watch_word : word_index do
startstate "reset"
begin
  for w : word_index do
    for k : bucket_index do
      memory[w][k].member := 0;
      memory[w][k].activity := false;
      memory[w][k].pending := 0;
      memory[w][k].pending_valid := false;
    endfor;
  endfor;
  truth := memory;
  clear_stage(read_stage);
  clear_stage(word_stage);
  clear_image_stage(write_stage);
  clear_image_stage(history1);
  clear_image_stage(history2);
  reset_q := true;
  sweep_enable := true;
  restart_walker();
  axi_pending := false;
  clear_operation(axi_request);
  axi_wait := 0;
  axi_busy := false;
  watched_word := watch_word;
  watched_slot := 0;
  watched_age := 0;
  sweep_blocked := 0;
end;
endruleset;

ruleset rst_low : boolean do
  rule "edge, no lookup"
    true
  ==>
  begin
    edge(rst_low, false, 0, 0);
  end;

  ruleset address : word_index; slot : bucket_index do
    rule "edge, lookup"
      true
    ==>
    begin
      edge(rst_low, true, address, slot);
    end;
  endruleset;
endruleset;

rule "sweep enable toggled"
  !reset_q
==>
begin
  sweep_enable := !sweep_enable;
  if sweep_enable then
    restart_walker();
  endif;
end;

-- every AXI write schedules a move to member 1
ruleset address : word_index; slot : bucket_index do
  rule "AXI bucket write"
    !axi_busy & !reset_q
  ==>
  begin
    axi_request.kind := axi_write;
    axi_request.address := address;
    axi_request.slot := slot;
    axi_request.pending := MEMBERS - 1;
    axi_pending := true;
    axi_busy := true;
    axi_wait := 0;
  end;
endruleset;

ruleset address : word_index do
  rule "AXI bucket read"
    !axi_busy & !reset_q
  ==>
  begin
    axi_request.kind := axi_read;
    axi_request.address := address;
    axi_pending := true;
    axi_busy := true;
    axi_wait := 0;
  end;
endruleset;

invariant "memory equals the true word when nothing is in flight"
  (read_stage.operation.kind = none & word_stage.operation.kind = none & write_stage.operation.kind = none)
  ->
  (memory = truth);

invariant "AXI access waits at most AXI_WAIT"
  axi_pending -> axi_wait <= AXI_WAIT;

invariant "a due sweep step loses at most one free cycle"
  sweep_blocked <= 1;
