-- Accept loop and bank merge

const
  BANKS: 4;
  QUEUE_DEPTH: 1;
  SEQUENCES: 4;
  PIPE_DEPTH: 2;
  POINTS: 2;

  -- Block a head on an older point anywhere in the other camera's part of the block
  ORDER_WHOLE_BLOCK: true;

  -- Alternate the winner of contested banks
  TIE_ALTERNATES: true;

type
  camera_t: 0..1;
  bank_t: 0..BANKS-1;
  sequence_t: 0..SEQUENCES-1;
  slot_t: 0..PIPE_DEPTH-1;
  count_t: 0..QUEUE_DEPTH;
  remaining_t: 0..POINTS;

  point_t: record
    valid: boolean;
    sequence: sequence_t;
    dropped: boolean;
    first_bank: bank_t;
    late: array[bank_t] of boolean;
  end;

var
  pipe: array[camera_t] of array[slot_t] of point_t;
  pipe_count: array[camera_t] of 0..PIPE_DEPTH;
  head: array[camera_t] of point_t;
  last_sequence: array[camera_t] of sequence_t;
  remaining: array[camera_t] of remaining_t;
  tie_owner: camera_t;
  credit: array[bank_t] of count_t;
  transport: array[bank_t] of count_t;
  queue: array[bank_t] of count_t;
  popped: array[bank_t] of count_t;
  bypassed: array[camera_t] of 0..1;

-- Points and sequences

function older(a: sequence_t; b: sequence_t): boolean;
var
  difference: sequence_t;
begin
  difference := (b - a + SEQUENCES) % SEQUENCES;
  return difference >= 1 & difference < SEQUENCES / 2;
end;

function near(a: sequence_t; b: sequence_t): boolean;
begin
  return a = b | older(a, b) | older(b, a);
end;

procedure empty_point(var point: point_t);
begin
  point.valid := false;
  undefine point.sequence;
  undefine point.dropped;
  undefine point.first_bank;
  undefine point.late;
end;

function targets(point: point_t; bank: bank_t): boolean;
begin
  return point.valid & !point.dropped
       & (point.first_bank = bank | (point.first_bank + 1) % BANKS = bank);
end;

function shares(a: point_t; b: point_t): boolean;
begin
  return exists bank: bank_t do
    targets(a, bank) & targets(b, bank)
  endexists;
end;

-- Check that a new sequence keeps every point in the block near every other
function fits(sequence: sequence_t): boolean;
begin
  for camera: camera_t do
    if head[camera].valid & !near(head[camera].sequence, sequence) then
      return false;
    end;
    for slot: slot_t do
      if pipe[camera][slot].valid & !near(pipe[camera][slot].sequence, sequence) then
        return false;
      end;
    end;
  end;
  return true;
end;

-- Router decision from the registers

function blocked(camera: camera_t): boolean;
var
  other: camera_t;
begin
  other := 1 - camera;
  if !head[camera].valid then
    return false;
  end;
  if ORDER_WHOLE_BLOCK then
    for slot: slot_t do
      if pipe[other][slot].valid & older(pipe[other][slot].sequence, head[camera].sequence) then
        return true;
      end;
    end;
    return head[other].valid & older(head[other].sequence, head[camera].sequence);
  end;
  return head[other].valid & older(head[other].sequence, head[camera].sequence)
       & shares(head[camera], head[other]);
end;

function contested(bank: bank_t): boolean;
begin
  return targets(head[0], bank) & targets(head[1], bank) & !blocked(0) & !blocked(1);
end;

function any_contested(): boolean;
begin
  return exists bank: bank_t do
    contested(bank)
  endexists;
end;

function winner(): camera_t;
begin
  if TIE_ALTERNATES then
    return tie_owner;
  end;
  return 0;
end;

function advances(camera: camera_t): boolean;
begin
  if !head[camera].valid | blocked(camera) then
    return false;
  end;
  return forall bank: bank_t do
    targets(head[camera], bank)
      -> (credit[bank] < QUEUE_DEPTH & (!contested(bank) | winner() = camera))
  endforall;
end;

-- Hub offers a point

ruleset camera: camera_t; step: 0..1; target: 0..BANKS do
  rule "point accepted"
    remaining[camera] > 0 & pipe_count[camera] < PIPE_DEPTH
    & fits((last_sequence[camera] + step) % SEQUENCES)
  ==>
  var
    point: point_t;
  begin
    point.valid := true;
    point.sequence := (last_sequence[camera] + step) % SEQUENCES;
    if target = BANKS then
      point.dropped := true;
      undefine point.first_bank;
    else
      point.dropped := false;
      point.first_bank := target;
    end;
    for bank: bank_t do
      point.late[bank] := false;
    end;
    pipe[camera][pipe_count[camera]] := point;
    pipe_count[camera] := pipe_count[camera] + 1;
    last_sequence[camera] := point.sequence;
    remaining[camera] := remaining[camera] - 1;
  end;
end;

-- Voxelizer hands its oldest point to the head, or drops it

ruleset camera: camera_t do
  rule "point reaches head"
    pipe_count[camera] > 0 & (pipe[camera][0].dropped | !head[camera].valid)
  ==>
  begin
    if !pipe[camera][0].dropped then
      head[camera] := pipe[camera][0];
    end;
    for slot: slot_t do
      if slot < PIPE_DEPTH - 1 then
        pipe[camera][slot] := pipe[camera][slot + 1];
      end;
    end;
    empty_point(pipe[camera][PIPE_DEPTH - 1]);
    pipe_count[camera] := pipe_count[camera] - 1;
  end;
end;

-- Router edge

rule "router edge"
  advances(0) | advances(1)
==>
var
  go: array[camera_t] of boolean;
  contest: boolean;
  other: camera_t;
  loser: camera_t;
begin
  go[0] := advances(0);
  go[1] := advances(1);
  contest := any_contested();
  assert !(go[0] & go[1] & shares(head[0], head[1])) "both heads granted one bank";
  assert !contest | head[0].sequence = head[1].sequence "contested heads differ in sequence";
  cover "both heads advance at one edge" go[0] & go[1];
  cover "contested grant" contest & go[winner()];
  cover "contested grant with tie_owner 1" contest & go[winner()] & winner() = 1;

  -- Write the transport registers
  for camera: camera_t do
    if go[camera] then
      other := 1 - camera;
      for bank: bank_t do
        if targets(head[camera], bank) then
          assert !head[camera].late[bank] "bank entered after a younger point of the other camera";
          transport[bank] := transport[bank] + 1;
          credit[bank] := credit[bank] + 1;

          -- Mark older points of the other camera that will enter this bank late
          for slot: slot_t do
            if pipe[other][slot].valid
               & older(pipe[other][slot].sequence, head[camera].sequence) then
              pipe[other][slot].late[bank] := true;
            end;
          end;
          if head[other].valid & !go[other] & older(head[other].sequence, head[camera].sequence) then
            head[other].late[bank] := true;
          end;
        end;
      end;
    end;
  end;

  -- Count how often the loser of a contest is passed
  if contest then
    loser := 1 - winner();
    if go[winner()] then
      assert !go[loser] "loser of a contest advanced";
      assert bypassed[loser] = 0 "camera passed twice while it contested";
      bypassed[loser] := 1;
      if TIE_ALTERNATES then
        tie_owner := 1 - tie_owner;
      end;
    end;
  end;

  -- Empty the heads that advanced
  for camera: camera_t do
    if go[camera] then
      bypassed[camera] := 0;
      empty_point(head[camera]);
    end;
  end;
end;

-- Messages between router, queues and lanes

ruleset bank: bank_t do
  rule "transport enters queue"
    transport[bank] > 0
  ==>
  begin
    assert queue[bank] < QUEUE_DEPTH "update arrives at a full queue";
    transport[bank] := transport[bank] - 1;
    queue[bank] := queue[bank] + 1;
  end;

  rule "lane pops"
    queue[bank] > 0
  ==>
  begin
    queue[bank] := queue[bank] - 1;
    popped[bank] := popped[bank] + 1;
  end;

  rule "router sees pop"
    popped[bank] > 0
  ==>
  begin
    assert credit[bank] > 0 "pop without a credit";
    popped[bank] := popped[bank] - 1;
    credit[bank] := credit[bank] - 1;
  end;
end;

-- Stay in the drained state once every point has left

function drained(): boolean;
begin
  return remaining[0] = 0 & remaining[1] = 0
       & pipe_count[0] = 0 & pipe_count[1] = 0
       & !head[0].valid & !head[1].valid
       & forall bank: bank_t do
           transport[bank] = 0 & queue[bank] = 0 & popped[bank] = 0
         endforall;
end;

rule "drained"
  drained()
==>
begin
end;

-- Start both cameras near sequence 3 so that the sequences wrap

ruleset first_sequence: 2..4; owner: camera_t do
  startstate
  begin
    for camera: camera_t do
      for slot: slot_t do
        empty_point(pipe[camera][slot]);
      end;
      pipe_count[camera] := 0;
      empty_point(head[camera]);
      remaining[camera] := POINTS;
      bypassed[camera] := 0;
    end;
    last_sequence[0] := 3;
    last_sequence[1] := first_sequence % SEQUENCES;
    tie_owner := owner;
    for bank: bank_t do
      credit[bank] := 0;
      transport[bank] := 0;
      queue[bank] := 0;
      popped[bank] := 0;
    end;
  end;
end;

cover "head blocked by an older point behind the other head"
  exists camera: camera_t do
    blocked(camera)
    & !(head[1 - camera].valid & older(head[1 - camera].sequence, head[camera].sequence))
  endexists;

cover "head blocked by an older dropped point"
  exists camera: camera_t do
    head[camera].valid & pipe[1 - camera][0].valid & pipe[1 - camera][0].dropped
    & older(pipe[1 - camera][0].sequence, head[camera].sequence)
  endexists;

cover "head blocked across the sequence wrap"
  exists camera: camera_t do
    blocked(camera) & head[camera].sequence = 0
  endexists;

cover "every queue full"
  forall bank: bank_t do
    credit[bank] = QUEUE_DEPTH
  endforall;

invariant "credit counts every entry not yet seen popped"
  forall bank: bank_t do
    credit[bank] = transport[bank] + queue[bank] + popped[bank]
  endforall;

invariant "bypass only while the head waits"
  forall camera: camera_t do
    bypassed[camera] = 1 -> head[camera].valid
  endforall;

liveness "everything drains"
  drained();
