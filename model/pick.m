-- Scheduler pick pipeline

const
  -- Sizes and timers are scaled down from the design (tRRD 4, tFAW 5
  -- commands in 32, bank 24, write-to-read 18, port data 8, drain 8, command
  -- credits 4, return credits 16, completion queue 8), keeping their order
  -- and the two-cycle minimum of every timer.
  LANES: 2;
  CHANNELS: 2;
  GROUPS: 2;
  CANDIDATES: 4;
  COMMAND_CREDITS: 2;
  RETURN_CREDITS: 1;
  COMPLETION_DEPTH: 1;
  CREDIT_DELAY: 3;

  T_RRD: 2;
  FAW_COMMANDS: 3;
  T_FAW: 5;
  T_BANK: 5;
  T_WTR: 4;
  T_DATA: 3;
  T_DRAIN: 3;

  MAX_WAIT: 28;
  OWNER_WAIT: 12;
  PASS_LIMIT: 1;

  -- The safety run checks the rules with the monitors. The liveness run sets
  -- WATCH, clears MONITORS, sets T_FAW to 2, which no command sequence can
  -- break, and sets CREDIT_DELAY to 2, at which credits never hold a
  -- candidate, to stay within its time.
  WATCH: 0;
  MONITORS: 1;

  -- Set a switch to 0 to bring back the fault that the model found.
  GRANT_MASK: 1;
  PREFER_OPPOSITE: 1;
  TURNAROUND_BLOCK: 1;
  COMPLETION_MASK: 1;
  LANE_MASK: 1;
  CHANNEL_PICK: 1;
  URGENCY: 1;
  OWNER: 1;

  -- With CLAIM set, a free channel is claimed in the cycle after its owner's
  -- release for the urgent read whose turn it is, which gives way once to an
  -- urgent read of an open bank, and an urgent write claims first while the
  -- preference is write. With it clear, the first urgent candidate claims in
  -- the cycle of the release, which starves a third lane.
  CLAIM: 1;

  -- With CLAIM set, a channel is closed to every candidate in the cycle of
  -- its claim, and the write's claim reads the preference's next value.
  CLAIM_CLOSE: 1;
  CLAIM_NEXT: 1;

  READ_REQUESTS: LANES * CHANNELS * GROUPS;
  REQUESTS: READ_REQUESTS + CHANNELS * GROUPS;
  TOGGLES: 1;
  EVENTS: REQUESTS + TOGGLES + 1 + LANES;

type
  Lane: 0..LANES-1;
  Channel: 0..CHANNELS-1;
  Group: 0..GROUPS-1;
  Candidate: 0..CANDIDATES-1;
  Kind: enum { READ, WRITE };

  Head: record
    valid: boolean;
    channel: Channel;
    group: Group;
    lane: Lane;
  end;

  Grant: record
    valid: boolean;
    kind: Kind;
    channel: Channel;
    lane: Lane;
  end;

  FawHistory: record
    count: 0..FAW_COMMANDS-1;
    age: array [0..FAW_COMMANDS-2] of 1..T_FAW;
  end;

  Watch: record
    active: boolean;
    candidate: Candidate;
    wait: 0..MAX_WAIT;
  end;

  Event: 0..EVENTS-1;
  Votes: array [Candidate] of boolean;

var
  -- A timer holds the cycles left until its eligibility term may rise. It is
  -- loaded with T - 2 at a grant, because the eligibility flop adds one cycle
  -- and the grant mask covers the next.
  -- design tables
  head: array [Candidate] of Head;
  eligible: Votes;
  last: Grant;
  prefer: array [Channel] of Kind;
  pointer: Candidate;
  read_pointer: array [Channel] of Lane;
  passes: array [Candidate] of 0..PASS_LIMIT;
  owner: array [Channel] of 0..CANDIDATES;
  turn: array [Channel] of Lane;
  skipped: array [Channel] of boolean;
  rrd_timer: array [Channel] of 0..T_RRD-2;
  faw_timer: array [Channel] of array [0..FAW_COMMANDS-2] of 0..T_FAW-2;
  bank_timer: array [Channel] of array [Group] of 0..T_BANK-2;
  wtr_timer: array [Channel] of 0..T_WTR-2;
  data_timer: array [Channel] of 0..T_DATA-2;
  drain_timer: array [Lane] of 0..T_DRAIN-2;
  command_credit: array [Channel] of 0..COMMAND_CREDITS;
  return_credit: array [Lane] of 0..RETURN_CREDITS;
  completion: 0..COMPLETION_DEPTH;

  -- queue manager and controller
  completion_ready: boolean;
  credit_pipe: array [Channel] of array [0..CREDIT_DELAY-1] of boolean;

  -- monitors
  command_age: array [Channel] of 1..T_RRD;
  faw_history: array [Channel] of FawHistory;
  bank_age: array [Channel] of array [Group] of 1..T_BANK;
  write_age: array [Channel] of 1..T_WTR;
  drain_age: array [Lane] of 1..T_DRAIN;
  granted_kind: array [Channel] of Kind;
  owner_age: array [Channel] of 0..OWNER_WAIT;
  watch: Watch;

-- Candidate kinds

function IsRead(c: Candidate): boolean;
begin
  return c < LANES;
end;

function KindOf(c: Candidate): Kind;
begin
  if IsRead(c) then
    return READ;
  end;
  return WRITE;
end;

function Opposite(k: Kind): Kind;
begin
  if k = READ then
    return WRITE;
  end;
  return READ;
end;

-- Preference load from the registered grant

function PreferNext(p: Channel): Kind;
begin
  if !last.valid then
    return prefer[p];
  end;
  if last.channel != p then
    return prefer[p];
  end;
  if PREFER_OPPOSITE = 1 then
    return Opposite(last.kind);
  end;
  return Opposite(prefer[p]);
end;

-- Urgent requests

-- A request that has seen PASS_LIMIT grants on its channel while it waited
-- with its return buffer or completion entry available is urgent. One urgent
-- candidate of a channel, chosen as CLAIM says, owns it until it is granted or
-- loses its buffer or entry. With URGENCY and OWNER set, every other
-- candidate of an owned channel is ineligible. With OWNER clear, every
-- candidate that is not urgent itself is ineligible, which fails once all
-- contenders are urgent.
-- The passes and owners are kept in every configuration, so the monitor on
-- the owner's wait judges each one.

function Resourced(c: Candidate): boolean;
begin
  if IsRead(c) then
    return return_credit[c] > 0;
  end;
  return completion < COMPLETION_DEPTH;
end;

function Urgent(c: Candidate): boolean;
begin
  return passes[c] = PASS_LIMIT & Resourced(c);
end;


procedure CountPasses(grant: Votes; granted: boolean; winner_channel: Channel);
begin
  for c: Candidate do
    if !head[c].valid | grant[c] then
      passes[c] := 0;
    elsif granted & passes[c] < PASS_LIMIT then
      if winner_channel = head[c].channel & Resourced(c) then
        passes[c] := passes[c] + 1;
      end;
    end;
  end;
end;

-- Claim a free channel for the urgent read whose turn it is, from the state
-- before the cycle's update. It gives way once to the first urgent read of an
-- open bank while its own bank is closed, and an urgent write claims first
-- while the preference's next value is write or when no read is urgent.
procedure TurnClaim(p: Channel; urgent: Votes; var claim: 0..CANDIDATES; var skip: boolean);
var
  first: 0..CANDIDATES;
  free: 0..CANDIDATES;
  l: Lane;
begin
  first := CANDIDATES;
  free := CANDIDATES;
  for k: 0..LANES-1 do
    l := (turn[p] + k) % LANES;
    if urgent[l] then
      if head[l].channel = p then
        if first = CANDIDATES then
          first := l;
        end;
        if free = CANDIDATES & bank_timer[p][head[l].group] = 0 then
          free := l;
        end;
      end;
    end;
  end;
  claim := first;
  skip := false;
  if first != CANDIDATES & free != CANDIDATES & !skipped[p] then
    if bank_timer[p][head[first].group] != 0 then
      claim := free;
      skip := true;
    end;
  end;
  if urgent[LANES + p] then
    if (CLAIM_NEXT = 1 & PreferNext(p) = WRITE) | (CLAIM_NEXT = 0 & prefer[p] = WRITE) | first = CANDIDATES then
      claim := LANES + p;
      skip := false;
    end;
  end;
end;

-- Take ownership of a channel for an urgent candidate. With CLAIM clear, the
-- first urgent candidate in candidate order claims at once; with it set, the
-- owner is released by its grant or loss of urgency and the turn claim follows
-- in the next cycle. urgent holds each candidate's urgency before the cycle's
-- update.
procedure UpdateOwners(grant: Votes; urgent: Votes);
var
  c: 0..CANDIDATES;
  before: array [Channel] of 0..CANDIDATES;
  claim: 0..CANDIDATES;
  skip: boolean;
begin
  for p: Channel do
    before[p] := owner[p];
    c := owner[p];
    if CLAIM = 1 then
      if c = CANDIDATES then
        TurnClaim(p, urgent, claim, skip);
        if MONITORS = 1 & urgent[LANES + p] & last.valid & last.channel = p & last.kind = READ then
          assert claim = LANES + p "an urgent write does not claim after a read grant";
        end;
        owner[p] := claim;
        if claim != CANDIDATES then
          if IsRead(claim) then
            skipped[p] := skip;
          end;
        end;
      else
        if grant[c] & IsRead(c) & !skipped[p] then
          turn[p] := (c + 1) % LANES;
        end;
        if grant[c] | !urgent[c] then
          owner[p] := CANDIDATES;
        end;
      end;
    elsif c != CANDIDATES then
      if grant[c] | !head[c].valid | !Resourced(c) then
        owner[p] := CANDIDATES;
      end;
    end;
  end;
  if CLAIM = 0 then
    for i: Candidate do
      if head[i].valid & !grant[i] then
        if owner[head[i].channel] = CANDIDATES & Urgent(i) then
          owner[head[i].channel] := i;
        end;
      end;
    end;
  end;

  -- age each owner while it waits with its buffer or entry
  if MONITORS = 1 then
    for p: Channel do
      c := owner[p];
      if c = CANDIDATES | c != before[p] then
        owner_age[p] := 0;
      elsif owner_age[p] < OWNER_WAIT then
        assert owner_age[p] < OWNER_WAIT - 1 "an owner is not granted";
        owner_age[p] := owner_age[p] + 1;
      end;
    end;
  end;
end;

-- Eligibility terms for the next cycle

function FawOpen(p: Channel): boolean;
begin
  for i: 0..FAW_COMMANDS-2 do
    if faw_timer[p][i] = 0 then
      return true;
    end;
  end;
  return false;
end;

function CommonOpen(c: Candidate): boolean;
var
  p: Channel;
begin
  p := head[c].channel;
  return command_credit[p] > 0
       & rrd_timer[p] = 0
       & bank_timer[p][head[c].group] = 0
       & FawOpen(p);
end;

procedure NextEligible(var result: Votes);
var
  open_but_turnaround: array [Lane] of boolean;
  hold: array [Channel] of boolean;
  urgent: Votes;
  urgent_on: array [Channel] of boolean;
  claiming: array [Channel] of boolean;
  p: Channel;
  c: Candidate;
begin
  for p2: Channel do
    hold[p2] := false;
    urgent_on[p2] := false;
    claiming[p2] := false;
  end;

  -- find the channels that take a claim in this cycle
  if CLAIM = 1 & CLAIM_CLOSE = 1 then
    for i: Candidate do
      if head[i].valid & Urgent(i) & owner[head[i].channel] = CANDIDATES then
        claiming[head[i].channel] := true;
      end;
    end;
  end;
  for i: Candidate do
    urgent[i] := false;
    if head[i].valid & URGENCY = 1 then
      urgent[i] := Urgent(i);
      if urgent[i] then
        urgent_on[head[i].channel] := true;
      end;
    end;
  end;
  if URGENCY = 1 & OWNER = 1 then
    for i: Candidate do
      if head[i].valid then
        p := head[i].channel;
        urgent[i] := owner[p] = i;
        urgent_on[p] := owner[p] != CANDIDATES;
      end;
    end;
  end;

  -- reads, and those held only by the turnaround
  for l: Lane do
    open_but_turnaround[l] := false;
    if head[l].valid then
      open_but_turnaround[l] := return_credit[l] > 0 & CommonOpen(l) & !claiming[head[l].channel];
    end;
    result[l] := false;
    if open_but_turnaround[l] & urgent_on[head[l].channel] & !urgent[l] then
      open_but_turnaround[l] := false;
    end;
    if open_but_turnaround[l] then
      p := head[l].channel;
      if wtr_timer[p] = 0 then
        result[l] := true;
      else
        hold[p] := true;
      end;
    end;
  end;

  -- writes
  for p2: Channel do
    c := LANES + p2;
    result[c] := false;
    if head[c].valid & completion < COMPLETION_DEPTH then
      if data_timer[p2] = 0 & drain_timer[head[c].lane] = 0 & CommonOpen(c) & (urgent[c] | !urgent_on[p2]) &
         !claiming[p2] then
        result[c] := true;
        if TURNAROUND_BLOCK = 1 & hold[p2] & PreferNext(p2) = READ then
          result[c] := false;
        end;
      end;
    end;
  end;
end;

-- Grant mask of the previous grant

-- The mask covers the channel of the previous grant, and its lane only for a
-- candidate of the same kind, since a write holds the lane's drain and a read
-- its return buffers. With LANE_MASK clear, the lane is masked for both kinds.

function Masked(c: Candidate): boolean;
begin
  if COMPLETION_MASK = 1 & !IsRead(c) & completion >= COMPLETION_DEPTH then
    return true;
  end;
  if !last.valid | GRANT_MASK = 0 then
    return false;
  end;
  if head[c].channel = last.channel then
    return true;
  end;
  if head[c].lane != last.lane then
    return false;
  end;
  return LANE_MASK = 0 | KindOf(c) = last.kind;
end;

-- Eight-way pick, four-way here

-- With CHANNEL_PICK set, reads of one channel are ordered by a rotating lane
-- pointer of that channel, the alternation picks a read or the write, and a
-- rotating pointer orders the channels. With it clear, one rotating pointer
-- orders all candidates after the alternation.

procedure Pick(var grant: Votes; var contended: array [Channel] of boolean);
var
  live: Votes;
  read_live: array [Channel] of boolean;
  choice: array [Channel] of Candidate;
  offered: array [Channel] of boolean;
  c: Candidate;
  p: Channel;
  l: Lane;
  found: boolean;
begin
  for p2: Channel do
    read_live[p2] := false;
  end;
  for i: Candidate do
    live[i] := false;
    if eligible[i] & head[i].valid then
      live[i] := !Masked(i);
    end;
    if live[i] & IsRead(i) then
      read_live[head[i].channel] := true;
    end;
    grant[i] := false;
  end;

  -- apply the read and write alternation
  for p2: Channel do
    contended[p2] := read_live[p2] & live[LANES + p2];
  end;
  for i: Candidate do
    if live[i] then
      p := head[i].channel;
      if IsRead(i) then
        if prefer[p] = WRITE & live[LANES + p] then
          live[i] := false;
        end;
      else
        if prefer[p] = READ & read_live[p] then
          live[i] := false;
        end;
      end;
    end;
  end;

  if CHANNEL_PICK = 0 then
    found := false;
    for k: 0..CANDIDATES-1 do
      c := (pointer + k) % CANDIDATES;
      if !found & live[c] then
        grant[c] := true;
        found := true;
      end;
    end;
    return;
  end;

  -- choose one candidate for each channel
  for p2: Channel do
    offered[p2] := live[LANES + p2];
    choice[p2] := LANES + p2;
    for k: 0..LANES-1 do
      l := (read_pointer[p2] + k) % LANES;
      if !offered[p2] & live[l] then
        if head[l].channel = p2 then
          offered[p2] := true;
          choice[p2] := l;
        end;
      end;
    end;
  end;

  -- rotate over the channels
  found := false;
  for k: 0..CHANNELS-1 do
    p := (pointer + k) % CHANNELS;
    if !found & offered[p] then
      grant[choice[p]] := true;
      found := true;
    end;
  end;
end;

-- Rule checks at a grant

procedure CheckGrant(c: Candidate; contended: boolean);
var
  p: Channel;
  l: Lane;
begin
  p := head[c].channel;
  l := head[c].lane;

  if contended & !isundefined(granted_kind[p]) then
    assert KindOf(c) != granted_kind[p] "reads and writes do not alternate";
  end;
  if URGENCY = 1 & OWNER = 1 & owner[p] != CANDIDATES & (owner_age[p] >= 2 | CLAIM = 1) then
    assert owner[p] = c "a channel is granted to a candidate other than its owner";
  end;

  assert command_credit[p] > 0 "command credit taken below zero";
  assert command_age[p] >= T_RRD "tRRD broken";
  assert faw_history[p].count < FAW_COMMANDS - 1 "tFAW broken";
  assert bank_age[p][head[c].group] >= T_BANK "same bank too soon";

  if IsRead(c) then
    assert write_age[p] >= T_WTR "write-to-read broken";
    assert return_credit[l] > 0 "return credit taken below zero";
  else
    assert write_age[p] >= T_DATA "write bursts overlap on the port";
    assert drain_age[l] >= T_DRAIN "two drains of one lane overlap";
    assert completion < COMPLETION_DEPTH "completion queue overflow";
  end;
end;

-- Monitor ageing

procedure AgeMonitors();
var
  kept: 0..FAW_COMMANDS-1;
begin
  for p: Channel do
    if command_age[p] < T_RRD then
      command_age[p] := command_age[p] + 1;
    end;
    if write_age[p] < T_WTR then
      write_age[p] := write_age[p] + 1;
    end;
    for b: Group do
      if bank_age[p][b] < T_BANK then
        bank_age[p][b] := bank_age[p][b] + 1;
      end;
    end;

    -- drop commands that left the window
    if faw_history[p].count > 0 then
      kept := 0;
      for i: 0..FAW_COMMANDS-2 do
        if i < faw_history[p].count then
          if faw_history[p].age[i] + 1 < T_FAW then
            faw_history[p].age[kept] := faw_history[p].age[i] + 1;
            kept := kept + 1;
          end;
        end;
      end;
      for i: 0..FAW_COMMANDS-2 do
        if i >= kept & i < faw_history[p].count then
          undefine faw_history[p].age[i];
        end;
      end;
      faw_history[p].count := kept;
    end;
  end;

  for l: Lane do
    if drain_age[l] < T_DRAIN then
      drain_age[l] := drain_age[l] + 1;
    end;
  end;
end;

procedure RecordGrant(c: Candidate);
var
  p: Channel;
  n: 0..FAW_COMMANDS-1;
begin
  p := head[c].channel;
  command_age[p] := 1;
  bank_age[p][head[c].group] := 1;
  n := faw_history[p].count;
  faw_history[p].age[n] := 1;
  faw_history[p].count := n + 1;
  granted_kind[p] := KindOf(c);
  if !IsRead(c) then
    write_age[p] := 1;
    drain_age[head[c].lane] := 1;
  end;
end;

-- Bounded wait of the watched request

-- The count rises in every cycle in which the watched request waits with its
-- return buffer or completion entry available, except in cycles that grant a
-- request it shares no resource with. Those grants are bounded by the rotation
-- over channels, so a bound on this count bounds the wait.

procedure CountWait(grant: Votes; granted: boolean; winner_kind: Kind; winner_channel: Channel; winner_lane: Lane);
var
  c: Candidate;
begin
  if !watch.active then
    return;
  end;
  c := watch.candidate;
  if grant[c] then
    undefine watch;
    watch.active := false;
    return;
  end;
  if !Resourced(c) then
    return;
  end;
  if granted then
    if winner_channel != head[c].channel & (winner_lane != head[c].lane | winner_kind != KindOf(c)) then
      return;
    end;
  end;
  assert watch.wait < MAX_WAIT - 1 "a waiting request is not granted";
  watch.wait := watch.wait + 1;
end;

-- Timer countdown

procedure CountDown();
begin
  for p: Channel do
    if rrd_timer[p] > 0 then
      rrd_timer[p] := rrd_timer[p] - 1;
    end;
    if wtr_timer[p] > 0 then
      wtr_timer[p] := wtr_timer[p] - 1;
    end;
    if data_timer[p] > 0 then
      data_timer[p] := data_timer[p] - 1;
    end;
    for i: 0..FAW_COMMANDS-2 do
      if faw_timer[p][i] > 0 then
        faw_timer[p][i] := faw_timer[p][i] - 1;
      end;
    end;
    for b: Group do
      if bank_timer[p][b] > 0 then
        bank_timer[p][b] := bank_timer[p][b] - 1;
      end;
    end;
  end;
  for l: Lane do
    if drain_timer[l] > 0 then
      drain_timer[l] := drain_timer[l] - 1;
    end;
  end;
end;

-- Keep the window timers in falling order. Which slot a command takes has no
-- effect on eligibility, so sorting only merges equal states.

procedure SortWindow(p: Channel);
var
  t: 0..T_FAW-2;
begin
  for i: 0..FAW_COMMANDS-3 do
    for j: 0..FAW_COMMANDS-3 do
      if faw_timer[p][j] < faw_timer[p][j+1] then
        t := faw_timer[p][j];
        faw_timer[p][j] := faw_timer[p][j+1];
        faw_timer[p][j+1] := t;
      end;
    end;
  end;
end;

-- Grant state update

procedure Apply(c: Candidate);
var
  p: Channel;
  l: Lane;
begin
  p := head[c].channel;
  l := head[c].lane;

  rrd_timer[p] := T_RRD - 2;
  bank_timer[p][head[c].group] := T_BANK - 2;
  command_credit[p] := command_credit[p] - 1;
  credit_pipe[p][CREDIT_DELAY-1] := true;

  -- load the last window slot, which is open while the timers stay sorted
  assert faw_timer[p][FAW_COMMANDS-2] = 0 "no open window slot";
  faw_timer[p][FAW_COMMANDS-2] := T_FAW - 2;
  SortWindow(p);

  if IsRead(c) then
    return_credit[l] := return_credit[l] - 1;
  else
    wtr_timer[p] := T_WTR - 2;
    data_timer[p] := T_DATA - 2;
    drain_timer[l] := T_DRAIN - 2;
    completion := completion + 1;
  end;

  undefine head[c];
  head[c].valid := false;
end;

-- Events: none, a read (lane, channel, group), a write (channel, group,
-- lane), a change of the queue manager's completion ready, or a watch

-- Each read list and write queue is modelled by its head alone. A new request
-- may fill a head in the cycle that it is granted, so the model covers every
-- order of requests behind the head. While the ready is high, one completion
-- leaves in each cycle. A lane releases a used return buffer in the cycle
-- after its read grant, so return credits delay a lane's next read but never
-- stop it; a lane whose egress stops holds back only its own list.

function IsRequest(e: Event): boolean;
begin
  return e >= 1 & e <= REQUESTS;
end;

function RequestTarget(e: Event): Candidate;
var
  n: 0..EVENTS;
begin
  n := e - 1;
  if n < READ_REQUESTS then
    return n / (CHANNELS * GROUPS);
  end;
  return LANES + (n - READ_REQUESTS) / GROUPS;
end;

-- Tie the lane of a write to its bank group. Writes of one channel are
-- spaced by the port data timer, which equals the drain time, so lanes
-- collide only across channels, and group 0 of both channels comes from
-- lane 0.

procedure Arrive(e: Event);
var
  n: 0..EVENTS;
  c: Candidate;
begin
  c := RequestTarget(e);
  n := e - 1;
  head[c].valid := true;
  if n < READ_REQUESTS then
    head[c].lane := c;
    head[c].channel := (n / GROUPS) % CHANNELS;
    head[c].group := n % GROUPS;
  else
    head[c].channel := c - LANES;
    head[c].group := (n - READ_REQUESTS) % GROUPS;
    head[c].lane := (n - READ_REQUESTS) % GROUPS;
  end;
end;

function EventFits(e: Event): boolean;
var
  c: Candidate;
begin
  if e = 0 then
    return true;
  end;
  if IsRequest(e) then
    c := RequestTarget(e);
    if !head[c].valid then
      return true;
    end;
    return eligible[c] & !Masked(c);
  end;
  if e <= REQUESTS + TOGGLES then
    return true;
  end;
  c := e - REQUESTS - TOGGLES - 1;
  return WATCH = 1 & IsRead(c) & !watch.active & head[c].valid;
end;

-- One clock cycle

procedure Clock(e: Event);
var
  grant: Votes;
  contended: array [Channel] of boolean;
  next_eligible: Votes;
  next_prefer: array [Channel] of Kind;
  granted: boolean;
  winner: Candidate;
  grants: 0..CANDIDATES;
  winner_kind: Kind;
  winner_channel: Channel;
  winner_lane: Lane;
  urgent: Votes;
begin
  -- pick from the registered eligibility
  Pick(grant, contended);
  grants := 0;
  granted := false;
  for i: Candidate do
    if grant[i] then
      grants := grants + 1;
      granted := true;
      winner := i;
    end;
  end;
  assert grants <= 1 "more than one grant in a cycle";

  -- drop a request whose head stays full
  if IsRequest(e) then
    if head[RequestTarget(e)].valid & !(granted & winner = RequestTarget(e)) then
      return;
    end;
  end;

  -- start a watch
  if e > REQUESTS + TOGGLES then
    watch.active := true;
    watch.candidate := e - REQUESTS - TOGGLES - 1;
    watch.wait := 0;
  end;

  -- check the grant against the monitors
  if granted then
    if MONITORS = 1 then
      CheckGrant(winner, contended[head[winner].channel]);
    end;
    winner_kind := KindOf(winner);
    winner_channel := head[winner].channel;
    winner_lane := head[winner].lane;
  end;

  -- compute eligibility from the state before the update
  NextEligible(next_eligible);
  for p: Channel do
    next_prefer[p] := PreferNext(p);
  end;

  for i: Candidate do
    urgent[i] := head[i].valid & Urgent(i);
  end;
  CountWait(grant, granted, winner_kind, winner_channel, winner_lane);
  CountPasses(grant, granted, winner_channel);
  UpdateOwners(grant, urgent);

  -- age monitors, then record the grant
  if MONITORS = 1 then
    AgeMonitors();
    if granted then
      RecordGrant(winner);
    end;
  end;

  -- return command credits from the controller
  for p: Channel do
    if credit_pipe[p][0] then
      command_credit[p] := command_credit[p] + 1;
    end;
    for i: 0..CREDIT_DELAY-2 do
      credit_pipe[p][i] := credit_pipe[p][i+1];
    end;
    credit_pipe[p][CREDIT_DELAY-1] := false;
  end;

  -- take back return buffers and a completion
  for l: Lane do
    if return_credit[l] < RETURN_CREDITS then
      return_credit[l] := return_credit[l] + 1;
    end;
  end;
  if completion_ready & completion > 0 then
    completion := completion - 1;
  end;

  -- change the queue manager's ready
  if e = REQUESTS + 1 then
    completion_ready := !completion_ready;
  end;

  -- count down, then load the granted resources
  CountDown();
  if granted then
    Apply(winner);
  end;

  -- take the new request
  if IsRequest(e) then
    Arrive(e);
  end;

  -- register the grant, the preference and the eligibility
  for p: Channel do
    prefer[p] := next_prefer[p];
  end;
  if granted then
    last.valid := true;
    last.kind := winner_kind;
    last.channel := winner_channel;
    last.lane := winner_lane;
    if CHANNEL_PICK = 1 then
      pointer := (winner_channel + 1) % CHANNELS;
      if IsRead(winner) then
        read_pointer[winner_channel] := (winner + 1) % LANES;
      end;
    else
      pointer := (winner + 1) % CANDIDATES;
    end;
  else
    undefine last;
    last.valid := false;
  end;
  eligible := next_eligible;
end;

startstate "reset"
begin
  for c: Candidate do
    undefine head[c];
    head[c].valid := false;
    eligible[c] := false;
  end;
  for l: Lane do
    return_credit[l] := RETURN_CREDITS;
    drain_timer[l] := 0;
    drain_age[l] := T_DRAIN;
  end;
  for p: Channel do
    prefer[p] := READ;
    rrd_timer[p] := 0;
    wtr_timer[p] := 0;
    data_timer[p] := 0;
    command_credit[p] := COMMAND_CREDITS;
    command_age[p] := T_RRD;
    write_age[p] := T_WTR;
    undefine granted_kind[p];
    faw_history[p].count := 0;
    undefine faw_history[p].age;
    for i: 0..FAW_COMMANDS-2 do
      faw_timer[p][i] := 0;
    end;
    for b: Group do
      bank_timer[p][b] := 0;
      bank_age[p][b] := T_BANK;
    end;
    for i: 0..CREDIT_DELAY-1 do
      credit_pipe[p][i] := false;
    end;
  end;
  undefine last;
  last.valid := false;
  undefine watch;
  watch.active := false;
  pointer := 0;
  completion := 0;
  completion_ready := true;
  for p: Channel do
    read_pointer[p] := 0;
  end;
  for c: Candidate do
    passes[c] := 0;
  end;
  for p: Channel do
    owner[p] := CANDIDATES;
    owner_age[p] := 0;
    turn[p] := 0;
    skipped[p] := false;
  end;
end;

ruleset e: Event do
  rule "clock"
    EventFits(e)
  ==>
    Clock(e);
  end;
end;

-- Credits stay within their range

invariant "command credits within range"
  forall p: Channel do
    command_credit[p] <= COMMAND_CREDITS
  end;
