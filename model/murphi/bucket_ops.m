-- operations of one bucket macro without cycle timing

const
  WORDS : 2;
  MEMBERS : 2;
  WINDOW : 3;
  WALK_STEPS : WORDS;

  -- fault switches: no first-pass rule, or an unrestricted bucket write
  -- while lookups still drain, must fail
  FIRST_PASS_RULE : true;
  SOFTWARE_DRAIN : true;

type
  word_index : 0..WORDS-1;
  member_value : 0..MEMBERS-1;
  slot_index : 0..WINDOW-1;
  slot_count : 0..WINDOW;
  step_count : 0..WALK_STEPS;

  word : record
    member : member_value;
    activity : boolean;
    pending : member_value;
    pending_valid : boolean;
  end;

  operation_kind : enum { lookup, sweep, axi_write, axi_read };
  phase : enum { free, read, imaged };

  -- mask_low covers member and activity, mask_high the pending byte
  operation : record
    kind : operation_kind;
    address : word_index;
    first_pass : boolean;
    data : word;
    mask_low : boolean;
    mask_high : boolean;
  end;

  slot : record
    phase : phase;
    operation : operation;
    image : word;
  end;

  control_state : enum { idle, requested, issued };

var
  memory : array [word_index] of word;
  truth : array [word_index] of word;

  window : array [slot_index] of slot;
  count : slot_count;

  lookup_enable : boolean;
  admitted : boolean;
  admitted_address : word_index;

  sweep_enable : boolean;
  walker_pointer : word_index;
  walker_first_pass : boolean;

  control : control_state;
  orphaned : boolean;
  request : operation;

  steps_since : array [word_index] of step_count;

procedure clear_slot(var s : slot);
begin
  s.phase := free;
  undefine s.operation;
  undefine s.image;
end;

function position(i : slot_count) : slot_index;
begin
  return i;
end;

-- the window is kept oldest first
procedure retire();
begin
  for i : slot_index do
    if i < WINDOW - 1 then
      window[i] := window[i + 1];
    endif;
  endfor;
  clear_slot(window[WINDOW - 1]);
  count := count - 1;
end;

function writes(op : operation) : boolean;
begin
  return op.kind != axi_read;
end;

function apply(op : operation; w : word) : word;
var result : word;
begin
  result := w;
  switch op.kind
  case lookup:
    result.activity := true;
  case sweep:
    if result.pending_valid & !result.activity & (!op.first_pass | !FIRST_PASS_RULE) then
      result.member := result.pending;
      result.pending_valid := false;
    endif;
    result.activity := false;
  case axi_write:
    if op.mask_low then
      result.member := op.data.member;
      result.activity := op.data.activity;
    endif;
    if op.mask_high then
      result.pending := op.data.pending;
      result.pending_valid := op.data.pending_valid;
    endif;
  else
  endswitch;
  return result;
end;

function lookups_outstanding() : boolean;
begin
  if admitted then
    return true;
  endif;
  for i : slot_index do
    if window[i].phase != free then
      if window[i].operation.kind = lookup then
        return true;
      endif;
    endif;
  endfor;
  return false;
end;

-- control side of an AXI bucket access
procedure respond(failed : boolean);
begin
  assert control != idle "table access completion without a request";
  -- after a slave reset the completion gets no response
  orphaned := false;
  control := idle;
  orphaned := false;
  undefine request;
end;

-- the macro read slot: at most WINDOW operations between read and write
procedure issue(op : operation);
var s : slot_index;
begin
  assert count < WINDOW "macro slot already owned";
  s := position(count);
  assert window[s].phase = free "write slot owned by another operation";
  window[s].phase := read;
  window[s].operation := op;
  count := count + 1;
end;

ruleset w : word_index do
  rule "lookup admitted"
    lookup_enable & !admitted
  ==>
  begin
    admitted := true;
    admitted_address := w;
  end;
endruleset;

rule "lookup reads its bucket"
  admitted & count < WINDOW
==>
var op : operation;
begin
  undefine op;
  op.kind := lookup;
  op.address := admitted_address;
  admitted := false;
  undefine admitted_address;
  issue(op);
end;

rule "sweep step reads"
  sweep_enable & count < WINDOW
==>
var op : operation;
begin
  undefine op;
  op.kind := sweep;
  op.address := walker_pointer;
  op.first_pass := walker_first_pass;
  if walker_pointer = WORDS - 1 then
    walker_pointer := 0;
    walker_first_pass := false;
  else
    walker_pointer := walker_pointer + 1;
  endif;
  issue(op);
end;

-- software writes member 0 and schedules a move to member 1
ruleset w : word_index do
  rule "AXI bucket write requested"
    control = idle & (lookup_enable | !SOFTWARE_DRAIN | !lookups_outstanding())
  ==>
  begin
    undefine request;
    request.kind := axi_write;
    request.address := w;
    request.data.member := 0;
    request.data.activity := false;
    request.data.pending := MEMBERS - 1;
    request.data.pending_valid := true;
    request.mask_high := true;
    request.mask_low := !lookup_enable;
    control := requested;
  end;
endruleset;

ruleset w : word_index do
  rule "AXI bucket read requested"
    control = idle
  ==>
  begin
    undefine request;
    request.kind := axi_read;
    request.address := w;
    control := requested;
  end;
endruleset;

rule "AXI access issues"
  control = requested & count < WINDOW
==>
begin
  issue(request);
  control := issued;
end;

rule "AXI access expires"
  control = requested
==>
begin
  respond(true);
end;

-- image formation in read order, from the youngest older writer of the word
rule "operation forms its image"
  count > 0 & exists i : slot_index do window[i].phase = read endexists
==>
var n : slot_count;
var s : slot_index;
var source : word;
var expected : word;
var op : operation;
begin
  n := 0;
  while window[position(n)].phase = imaged do
    n := n + 1;
  endwhile;
  s := position(n);
  op := window[s].operation;

  source := memory[op.address];
  for j : slot_index do
    if j < n then
      if writes(window[position(j)].operation) & window[position(j)].operation.address = op.address then
        source := window[position(j)].image;
      endif;
    endif;
  endfor;

  expected := apply(op, truth[op.address]);
  assert apply(op, source) = expected "image differs from the true word";

  switch op.kind
  case lookup:
    steps_since[op.address] := 0;
  case sweep:
    if expected.member != truth[op.address].member then
      assert steps_since[op.address] = WALK_STEPS "member changed within the idle walk";
    endif;
    for w : word_index do
      if steps_since[w] < WALK_STEPS then
        steps_since[w] := steps_since[w] + 1;
      endif;
    endfor;
  case axi_write:
    -- with lookups disabled software owns member and activity
    if op.mask_low then
      assert !lookups_outstanding() "member written under a lookup in flight";
      steps_since[op.address] := WALK_STEPS;
    endif;
  case axi_read:
    respond(false);
  endswitch;

  truth[op.address] := expected;
  window[s].phase := imaged;
  window[s].image := apply(op, source);
end;

-- the write slot belongs to the oldest operation
rule "write port"
  count > 0
==>
var s : slot_index;
var op : operation;
begin
  s := 0;
  assert window[s].phase != free "write without an owner";
  if window[s].phase = imaged then
    op := window[s].operation;
    switch op.kind
    case lookup:
      memory[op.address].activity := window[s].image.activity;
    case sweep:
      memory[op.address] := window[s].image;
    case axi_write:
      if op.mask_low then
        memory[op.address].member := window[s].image.member;
        memory[op.address].activity := window[s].image.activity;
      endif;
      if op.mask_high then
        memory[op.address].pending := window[s].image.pending;
        memory[op.address].pending_valid := window[s].image.pending_valid;
      endif;
      respond(false);
    else
    endswitch;
    retire();
  endif;
end;

-- the slave takes one write at a time, so CTRL changes between table accesses
rule "lookup enable toggled"
  control = idle
==>
begin
  lookup_enable := !lookup_enable;
end;

rule "sweep enable toggled"
  control = idle
==>
begin
  sweep_enable := !sweep_enable;
  if sweep_enable then
    walker_pointer := 0;
    walker_first_pass := true;
  endif;
end;

-- core reset: imaged operations still write, the rest are dropped
rule "core reset"
  true
==>
var s : slot_index;
begin
  while count > 0 & window[0].phase = imaged do
    s := 0;
    if window[s].operation.kind = lookup then
      memory[window[s].operation.address].activity := window[s].image.activity;
    elsif window[s].operation.kind = axi_read then
    else
      memory[window[s].operation.address] := window[s].image;
    endif;
    if window[s].operation.kind = axi_write then
      respond(true);
    endif;
    retire();
  endwhile;
  for i : slot_index do
    if window[i].phase = read then
      if window[i].operation.kind = axi_write | window[i].operation.kind = axi_read then
        respond(true);
      endif;
    endif;
    clear_slot(window[i]);
  endfor;
  if control = requested then
    respond(true);
  endif;
  count := 0;
  admitted := false;
  undefine admitted_address;
  walker_pointer := 0;
  walker_first_pass := true;
  assert memory = truth "reset left a partial write";
end;

rule "AXI slave reset"
  control != idle & !orphaned
==>
begin
  orphaned := true;
  lookup_enable := false;
  sweep_enable := false;
end;

startstate "reset"
begin
  for w : word_index do
    memory[w].member := 0;
    memory[w].activity := false;
    memory[w].pending := MEMBERS - 1;
    memory[w].pending_valid := false;
    steps_since[w] := 0;
  endfor;
  truth := memory;
  for i : slot_index do
    clear_slot(window[i]);
  endfor;
  count := 0;
  lookup_enable := false;
  admitted := false;
  undefine admitted_address;
  sweep_enable := false;
  walker_pointer := 0;
  walker_first_pass := true;
  control := idle;
  orphaned := false;
  undefine request;
end;

invariant "memory equals the true word when nothing is in flight"
  count = 0 -> memory = truth;

function axi_in_flight(s : slot) : boolean;
begin
  if s.phase = read then
    return s.operation.kind = axi_write | s.operation.kind = axi_read;
  elsif s.phase = imaged then
    return s.operation.kind = axi_write;
  endif;
  return false;
end;

invariant "one AXI access outstanding"
  (exists i : slot_index do axi_in_flight(window[i]) endexists)
  -> (control = issued
      & !exists i : slot_index do exists j : slot_index do i != j & axi_in_flight(window[i]) & axi_in_flight(window[j]) endexists endexists);
