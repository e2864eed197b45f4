-- Update lane pipeline

const
  WORDS: 2;
  DISTANCE_LOW: -1;
  DISTANCE_HIGH: 1;
  WEIGHT_IN_HIGH: 2;
  WEIGHT_CAP: 2;
  FACTOR_ONE: 32768;
  REVISION_B: false;

  -- Issue at any gap of two or more cycles instead of on phase 0 only
  ANY_GAP: false;

  -- Take a same-word predecessor's result from the forwarding register
  FORWARDING: true;

  -- Forward the whole word rather than the updated voxel alone
  FORWARD_WHOLE_WORD: true;

type
  address_t: 0..WORDS-1;
  half_t: 0..1;
  distance_t: DISTANCE_LOW..DISTANCE_HIGH;
  difference_t: (DISTANCE_LOW-DISTANCE_HIGH)..(DISTANCE_HIGH-DISTANCE_LOW);
  weight_t: 0..WEIGHT_CAP;
  weight_in_t: 1..WEIGHT_IN_HIGH;
  factor_t: 0..FACTOR_ONE;
  age_t: 0..2;

  voxel_t: record
    distance: distance_t;
    weight: weight_t;
  end;

  word_t: array[half_t] of voxel_t;

  update_t: record
    address: address_t;
    half: half_t;
    distance: distance_t;
    weight: weight_in_t;
  end;

var
  phase: 0..1;
  issue_age: age_t;
  memory: array[address_t] of word_t;
  shadow: array[address_t] of word_t;
  sram_out: word_t;

  issued_valid: boolean;
  issued: update_t;

  r_valid: boolean;
  r_update: update_t;
  r_data: word_t;

  a_valid: boolean;
  a_update: update_t;
  a_word: word_t;
  a_difference: difference_t;
  a_factor: factor_t;

  forward_valid: boolean;
  forward_address: address_t;
  forward_word: word_t;

-- Arithmetic

function factor(weight_old: weight_t; weight_in: weight_in_t): factor_t;
begin
  return (weight_in * FACTOR_ONE) / (weight_old + weight_in);
end;

function scaled_distance(total: -1000000..1000000): distance_t;
begin
  if REVISION_B then
    if total >= 0 then
      return (total + FACTOR_ONE / 2) / FACTOR_ONE;
    else
      return -((-total + FACTOR_ONE / 2) / FACTOR_ONE);
    end;
  else
    if total >= 0 then
      return total / FACTOR_ONE;
    else
      return -((-total + FACTOR_ONE - 1) / FACTOR_ONE);
    end;
  end;
end;

function new_weight(weight_old: weight_t; weight_in: weight_in_t): weight_t;
begin
  if weight_old + weight_in > WEIGHT_CAP then
    return WEIGHT_CAP;
  end;
  return weight_old + weight_in;
end;

-- Apply one update to a word as the definition says
function fold(word: word_t; update: update_t): word_t;
var
  result: word_t;
  old: voxel_t;
begin
  result := word;
  old := word[update.half];
  result[update.half].distance := scaled_distance(old.distance * FACTOR_ONE
      + (update.distance - old.distance) * factor(old.weight, update.weight));
  result[update.half].weight := new_weight(old.weight, update.weight);
  return result;
end;

function may_issue(): boolean;
begin
  if ANY_GAP then
    return issue_age = 2;
  end;
  return phase = 0;
end;

-- One rising edge of the clock

procedure clock_edge(issue: boolean; address: address_t; half: half_t; distance: distance_t;
                     weight: weight_in_t);
var
  write: boolean;
  written: word_t;
  selected: word_t;
  old: voxel_t;
begin
  write := a_valid;
  assert !(issue & write) "read and write at one edge";

  -- Build the word of stage B
  if write then
    old := a_word[a_update.half];
    cover "weight saturates" old.weight + a_update.weight > WEIGHT_CAP;
    written := a_word;
    written[a_update.half].distance := scaled_distance(old.distance * FACTOR_ONE
        + a_difference * a_factor);
    written[a_update.half].weight := new_weight(old.weight, a_update.weight);
  end;

  -- Select the word of stage A
  if r_valid then
    selected := r_data;
    if FORWARDING & forward_valid & forward_address = r_update.address then
      cover "forwarded word replaces a stale read" r_data != forward_word;
      cover "forwarded word carries the other voxel"
        r_data[1 - r_update.half] != forward_word[1 - r_update.half];
      if FORWARD_WHOLE_WORD then
        selected := forward_word;
      else
        selected[r_update.half] := forward_word[r_update.half];
      end;
    end;
    assert selected = shadow[r_update.address] "stage A misses an earlier update";
  end;

  -- Write the SRAM and the forwarding register
  if write then
    memory[a_update.address] := written;
    shadow[a_update.address] := fold(shadow[a_update.address], a_update);
    assert memory = shadow "memory differs from the shadow";
    forward_valid := true;
    forward_address := a_update.address;
    forward_word := written;
  else
    forward_valid := false;
    undefine forward_address;
    undefine forward_word;
  end;

  -- Register stage A
  if r_valid then
    a_valid := true;
    a_update := r_update;
    a_word := selected;
    a_difference := r_update.distance - selected[r_update.half].distance;
    a_factor := factor(selected[r_update.half].weight, r_update.weight);
  else
    a_valid := false;
    undefine a_update;
    undefine a_word;
    undefine a_difference;
    undefine a_factor;
  end;

  -- Register stage R from the macro output
  if issued_valid then
    r_valid := true;
    r_update := issued;
    r_data := sram_out;
  else
    r_valid := false;
    undefine r_update;
    undefine r_data;
  end;
  undefine sram_out;

  -- Read the SRAM at the issue edge
  if issue then
    sram_out := memory[address];
    issued_valid := true;
    issued.address := address;
    issued.half := half;
    issued.distance := distance;
    issued.weight := weight;
  else
    issued_valid := false;
    undefine issued;
  end;

  -- Count edges since the last issue
  if ANY_GAP then
    if issue then
      issue_age := 1;
    elsif issue_age < 2 then
      issue_age := issue_age + 1;
    end;
  end;

  phase := 1 - phase;
end;

-- Queue has no entry, or the lane may not issue

rule "edge without issue"
  true
==>
begin
  clock_edge(false, 0, 0, 0, 1);
end;

-- Queue offers an entry and the lane issues it

ruleset address: address_t; half: half_t; distance: distance_t; weight: weight_in_t do
  rule "edge with issue"
    may_issue()
  ==>
  begin
    clock_edge(true, address, half, distance, weight);
  end;
end;

startstate
begin
  phase := 0;
  issue_age := 2;
  for address: address_t do
    for half: half_t do
      memory[address][half].distance := 0;
      memory[address][half].weight := 0;
    end;
  end;
  shadow := memory;
  undefine sram_out;
  issued_valid := false;
  undefine issued;
  r_valid := false;
  undefine r_update;
  undefine r_data;
  a_valid := false;
  undefine a_update;
  undefine a_word;
  undefine a_difference;
  undefine a_factor;
  forward_valid := false;
  undefine forward_address;
  undefine forward_word;
end;

invariant "forwarding register holds the last write"
  forward_valid -> memory[forward_address] = forward_word;

invariant "at most one update every two cycles"
  !(issued_valid & r_valid) & !(r_valid & a_valid);

liveness "lane drains"
  !issued_valid & !r_valid & !a_valid;
