-- Slice message model

const
  -- Smallest sizes at which requests collide
  LANES: 2;
  PORTS: 2;
  SLOTS: 2;
  RETURN_BUFFERS: 2;
  NOTICE_CREDITS: 1;
  COMMAND_CREDITS: 2;
  ADDRESSES: 2;
  READ_DEPTH: 1;
  WRITE_DEPTH: 1;
  BEATS: 2;

  -- Return port skid entries, and register stages from port state to rready
  SKID: 1;
  READY_STAGES: 1;

  -- Design rules, each with a recorded counterexample when false
  RELEASE_ORDERED: true;
  REUSE_AFTER_EGRESS: true;
  PORT_DATA_WAIT: true;
  UNPACK_IN_ORDER: true;

  -- All addresses on port 0, so that writes of both lanes meet on one port
  SHARED_PORT: false;

type
  lane_t: scalarset(LANES);
  port_t: 0..PORTS-1;
  slot_t: 0..SLOTS-1;
  buffer_t: 0..RETURN_BUFFERS-1;
  address_t: 0..ADDRESSES-1;
  beat_t: 0..BEATS-1;

  slot_state_t: enum {SLOT_FREE, SLOT_PACKER, SLOT_SCHEDULER};
  buffer_state_t: enum {BUFFER_FREE, BUFFER_RESERVED, BUFFER_FILLING, BUFFER_FULL};
  address_state_t: enum {ADDRESS_CACHED, ADDRESS_WRITING, ADDRESS_STORED, ADDRESS_READING};

  -- A bundle's data is the lane and slot that packed it
  bundle_t: record
    lane: lane_t;
    slot: slot_t;
  end;

  write_t: record
    bundle: bundle_t;
    address: address_t;
  end;

  command_t: record
    write: boolean;
    address: address_t;
    bundle: bundle_t;
    lane: lane_t;
    buffer: buffer_t;
  end;

  return_t: record
    lane: lane_t;
    buffer: buffer_t;
    address: address_t;
    data: bundle_t;
  end;

  beat_record_t: record
    lane: lane_t;
    buffer: buffer_t;
    beat: beat_t;
    address: address_t;
    data: bundle_t;
  end;

  expected_t: record
    address: address_t;
    data: bundle_t;
  end;

  drain_t: record
    granted: boolean;
    slot: slot_t;
    port: port_t;
    address: address_t;
  end;

  selection_t: record
    valid: boolean;
    port: port_t;
  end;

var
  -- Lanes
  slot_state: array [lane_t] of array [slot_t] of slot_state_t;
  notice_credits: array [lane_t] of 0..NOTICE_CREDITS;
  drain: array [lane_t] of drain_t;
  buffer_state: array [lane_t] of array [buffer_t] of buffer_state_t;
  buffer_address: array [lane_t] of array [buffer_t] of address_t;
  buffer_data: array [lane_t] of array [buffer_t] of bundle_t;
  buffer_beats: array [lane_t] of array [buffer_t] of beat_t;
  next_buffer: array [lane_t] of buffer_t;
  unpack_buffer: array [lane_t] of buffer_t;

  -- Scheduler
  notice_count: array [lane_t] of 0..NOTICE_CREDITS;
  notices: array [lane_t] of array [0..NOTICE_CREDITS-1] of slot_t;
  write_count: array [port_t] of 0..WRITE_DEPTH;
  writes: array [port_t] of array [0..WRITE_DEPTH-1] of write_t;
  read_count: array [lane_t] of 0..READ_DEPTH;
  reads: array [lane_t] of array [0..READ_DEPTH-1] of address_t;
  command_credits: array [port_t] of 0..COMMAND_CREDITS;
  return_credits: array [lane_t] of 0..RETURN_BUFFERS;
  releases_in_flight: array [lane_t] of 0..RETURN_BUFFERS;

  -- Controllers
  command_count: array [port_t] of 0..COMMAND_CREDITS;
  commands: array [port_t] of array [0..COMMAND_CREDITS-1] of command_t;
  write_data_count: array [port_t] of 0..COMMAND_CREDITS;
  write_data: array [port_t] of array [0..COMMAND_CREDITS-1] of bundle_t;
  memory: array [address_t] of bundle_t;
  return_count: array [port_t] of 0..COMMAND_CREDITS;
  returns: array [port_t] of array [0..COMMAND_CREDITS-1] of return_t;
  return_beat: array [port_t] of beat_t;

  -- Crossbar
  port_count: array [port_t] of 0..SKID+1;
  port_beats: array [port_t] of array [0..SKID] of beat_record_t;
  rready: array [port_t] of boolean;
  rready_early: array [port_t] of boolean;
  selection: array [lane_t] of selection_t;
  crossbar_credits: array [lane_t] of 0..RETURN_BUFFERS;

  -- Queue manager
  address_state: array [address_t] of address_state_t;
  address_data: array [address_t] of bundle_t;
  expected_count: array [lane_t] of 0..READ_DEPTH+RETURN_BUFFERS;
  expected: array [lane_t] of array [0..READ_DEPTH+RETURN_BUFFERS-1] of expected_t;

function port_of(address: address_t): port_t;
begin
  return SHARED_PORT ? 0 : address % PORTS;
end;

function port_draining(port: port_t): boolean;
begin
  return exists l: lane_t do drain[l].granted & drain[l].port = port end;
end;

function buffers_in_use(lane: lane_t): 0..RETURN_BUFFERS;
var
  count: 0..RETURN_BUFFERS;
begin
  count := 0;
  for b: buffer_t do
    if buffer_state[lane][b] != BUFFER_FREE then
      count := count + 1;
    end;
  end;
  return count;
end;

function buffers_started(lane: lane_t): 0..RETURN_BUFFERS;
var
  count: 0..RETURN_BUFFERS;
begin
  count := 0;
  for b: buffer_t do
    if buffer_state[lane][b] = BUFFER_FILLING | buffer_state[lane][b] = BUFFER_FULL then
      count := count + 1;
    end;
  end;
  return count;
end;

-- Lane takes one return beat
procedure receive_beat(lane: lane_t; beat: beat_record_t);
begin
  if beat.lane != lane then
    error "return beat steered to another lane";
  end;
  if beat.beat = 0 then
    if crossbar_credits[lane] = 0 then
      error "return dropped: lane has no return credit";
    end;
    crossbar_credits[lane] := crossbar_credits[lane] - 1;
    if buffer_state[lane][beat.buffer] != BUFFER_RESERVED then
      error "first return beat for a buffer that no read reserved";
    end;
    buffer_state[lane][beat.buffer] := BUFFER_FILLING;
    buffer_address[lane][beat.buffer] := beat.address;
    buffer_data[lane][beat.buffer] := beat.data;
    buffer_beats[lane][beat.buffer] := 0;
  else
    if buffer_state[lane][beat.buffer] != BUFFER_FILLING then
      error "return beat for a buffer that is not filling";
    end;
    if buffer_beats[lane][beat.buffer] + 1 != beat.beat then
      error "return beats out of order";
    end;
    if buffer_address[lane][beat.buffer] != beat.address | buffer_data[lane][beat.buffer] != beat.data then
      error "beats of two bundles mixed in one buffer";
    end;
    buffer_beats[lane][beat.buffer] := beat.beat;
  end;
  if beat.beat = BEATS - 1 then
    buffer_state[lane][beat.buffer] := BUFFER_FULL;
    undefine buffer_beats[lane][beat.buffer];
  end;
end;

startstate
begin
  for l: lane_t do
    for s: slot_t do
      slot_state[l][s] := SLOT_FREE;
    end;
    notice_credits[l] := NOTICE_CREDITS;
    drain[l].granted := false;
    undefine drain[l].slot;
    undefine drain[l].port;
    undefine drain[l].address;
    for b: buffer_t do
      buffer_state[l][b] := BUFFER_FREE;
      undefine buffer_address[l][b];
      undefine buffer_data[l][b];
      undefine buffer_beats[l][b];
    end;
    next_buffer[l] := 0;
    unpack_buffer[l] := 0;
    notice_count[l] := 0;
    undefine notices[l];
    read_count[l] := 0;
    undefine reads[l];
    return_credits[l] := RETURN_BUFFERS;
    releases_in_flight[l] := 0;
    selection[l].valid := false;
    undefine selection[l].port;
    crossbar_credits[l] := RETURN_BUFFERS;
    expected_count[l] := 0;
    undefine expected[l];
  end;
  for p: port_t do
    write_count[p] := 0;
    undefine writes[p];
    command_credits[p] := COMMAND_CREDITS;
    command_count[p] := 0;
    undefine commands[p];
    write_data_count[p] := 0;
    undefine write_data[p];
    return_count[p] := 0;
    undefine returns[p];
    return_beat[p] := 0;
    port_count[p] := 0;
    undefine port_beats[p];
    rready[p] := true;
    rready_early[p] := true;
  end;
  for a: address_t do
    address_state[a] := ADDRESS_CACHED;
    undefine address_data[a];
    undefine memory[a];
  end;
end;

-- Lane sends a notice for a closed bundle
procedure send_notice(l: lane_t; s: slot_t);
begin
  notice_credits[l] := notice_credits[l] - 1;
  if notice_count[l] = NOTICE_CREDITS then
    error "notice arrives at a full notice queue";
  end;
  notices[l][notice_count[l]] := s;
  notice_count[l] := notice_count[l] + 1;
  slot_state[l][s] := SLOT_SCHEDULER;
end;

-- Lane rules
ruleset l: lane_t; s: slot_t do
  rule "packer closes a bundle"
    slot_state[l][s] = SLOT_FREE
  ==>
  begin
    slot_state[l][s] := SLOT_PACKER;
    if notice_credits[l] > 0 then
      send_notice(l, s);
    end;
  end;

  rule "notice credit lets a closed bundle go"
    slot_state[l][s] = SLOT_PACKER & notice_credits[l] > 0
  ==>
  begin
    send_notice(l, s);
  end;
end;

ruleset l: lane_t do
  rule "lane drains the granted slot to its port"
    drain[l].granted
  ==>
  var
    port: port_t;
  begin
    if slot_state[l][drain[l].slot] != SLOT_SCHEDULER then
      error "drain grant for a slot the scheduler does not own";
    end;
    port := drain[l].port;
    if write_data_count[port] = COMMAND_CREDITS then
      error "write data with no command slot";
    end;
    write_data[port][write_data_count[port]].lane := l;
    write_data[port][write_data_count[port]].slot := drain[l].slot;
    write_data_count[port] := write_data_count[port] + 1;

    -- Send the completion after the last beat has left the port
    if address_state[drain[l].address] != ADDRESS_WRITING then
      error "completion for an address that no write used";
    end;
    address_state[drain[l].address] := ADDRESS_STORED;
    address_data[drain[l].address].lane := l;
    address_data[drain[l].address].slot := drain[l].slot;

    -- Free the slot
    slot_state[l][drain[l].slot] := SLOT_FREE;
    drain[l].granted := false;
    undefine drain[l].slot;
    undefine drain[l].port;
    undefine drain[l].address;
  end;

  rule "release reaches the far end"
    releases_in_flight[l] > 0
  ==>
  begin
    releases_in_flight[l] := releases_in_flight[l] - 1;
    if RELEASE_ORDERED then
      return_credits[l] := return_credits[l] + 1;
    else
      crossbar_credits[l] := crossbar_credits[l] + 1;
    end;
  end;
end;

ruleset l: lane_t; b: buffer_t do
  rule "lane unpacks its head buffer to the queue manager"
    buffer_state[l][b] = BUFFER_FULL & (b = unpack_buffer[l] | !UNPACK_IN_ORDER)
  ==>
  var
    address: address_t;
  begin
    address := buffer_address[l][b];

    -- Check order and data at the queue manager
    if expected_count[l] = 0 then
      error "egress bundle that no request asked for";
    end;
    if expected[l][0].address != address then
      error "egress out of request order";
    end;
    if expected[l][0].data != buffer_data[l][b] then
      error "egress data is not the bundle whose completion preceded the read";
    end;
    for i: 0..READ_DEPTH+RETURN_BUFFERS-1 do
      if i < READ_DEPTH + RETURN_BUFFERS - 1 then
        expected[l][i] := expected[l][i + 1];
      end;
    end;
    undefine expected[l][READ_DEPTH+RETURN_BUFFERS-1];
    expected_count[l] := expected_count[l] - 1;

    -- Return the address to the free list
    if REUSE_AFTER_EGRESS then
      if address_state[address] != ADDRESS_READING then
        error "egress of an address that is not being read";
      end;
      address_state[address] := ADDRESS_CACHED;
      undefine address_data[address];
      undefine memory[address];
    end;

    -- Release the buffer
    buffer_state[l][b] := BUFFER_FREE;
    undefine buffer_address[l][b];
    undefine buffer_data[l][b];
    unpack_buffer[l] := (b + 1) % RETURN_BUFFERS;

    -- Count the release at the near end now and at the far end later
    if RELEASE_ORDERED then
      crossbar_credits[l] := crossbar_credits[l] + 1;
    else
      return_credits[l] := return_credits[l] + 1;
    end;
    releases_in_flight[l] := releases_in_flight[l] + 1;
  end;
end;

-- Scheduler rules
ruleset l: lane_t; a: address_t do
  rule "scheduler gives a notice an address"
    notice_count[l] > 0 & address_state[a] = ADDRESS_CACHED & write_count[port_of(a)] < WRITE_DEPTH
  ==>
  var
    port: port_t;
  begin
    port := port_of(a);
    writes[port][write_count[port]].bundle.lane := l;
    writes[port][write_count[port]].bundle.slot := notices[l][0];
    writes[port][write_count[port]].address := a;
    write_count[port] := write_count[port] + 1;
    address_state[a] := ADDRESS_WRITING;

    -- Pop the notice and return its credit
    for i: 0..NOTICE_CREDITS-1 do
      if i < NOTICE_CREDITS - 1 then
        notices[l][i] := notices[l][i + 1];
      end;
    end;
    undefine notices[l][NOTICE_CREDITS-1];
    notice_count[l] := notice_count[l] - 1;
    if notice_credits[l] = NOTICE_CREDITS then
      error "notice credit beyond the lane's count";
    end;
    notice_credits[l] := notice_credits[l] + 1;
  end;
end;

ruleset p: port_t do
  rule "scheduler grants a write"
    write_count[p] > 0
    & command_credits[p] > 0
    & !drain[writes[p][0].bundle.lane].granted
    & (!PORT_DATA_WAIT | !port_draining(p))
  ==>
  var
    entry: write_t;
  begin
    entry := writes[p][0];
    for i: 0..WRITE_DEPTH-1 do
      if i < WRITE_DEPTH - 1 then
        writes[p][i] := writes[p][i + 1];
      end;
    end;
    undefine writes[p][WRITE_DEPTH-1];
    write_count[p] := write_count[p] - 1;

    -- Send the command
    command_credits[p] := command_credits[p] - 1;
    if command_count[p] = COMMAND_CREDITS then
      error "command arrives at a full controller";
    end;
    commands[p][command_count[p]].write := true;
    commands[p][command_count[p]].address := entry.address;
    commands[p][command_count[p]].bundle := entry.bundle;
    undefine commands[p][command_count[p]].lane;
    undefine commands[p][command_count[p]].buffer;
    command_count[p] := command_count[p] + 1;

    -- Grant the drain
    drain[entry.bundle.lane].granted := true;
    drain[entry.bundle.lane].slot := entry.bundle.slot;
    drain[entry.bundle.lane].port := p;
    drain[entry.bundle.lane].address := entry.address;
  end;
end;

ruleset l: lane_t do
  rule "scheduler grants a read"
    read_count[l] > 0 & return_credits[l] > 0 & command_credits[port_of(reads[l][0])] > 0
  ==>
  var
    address: address_t;
    port: port_t;
  begin
    address := reads[l][0];
    port := port_of(address);
    for i: 0..READ_DEPTH-1 do
      if i < READ_DEPTH - 1 then
        reads[l][i] := reads[l][i + 1];
      end;
    end;
    undefine reads[l][READ_DEPTH-1];
    read_count[l] := read_count[l] - 1;
    return_credits[l] := return_credits[l] - 1;

    -- Send the command
    command_credits[port] := command_credits[port] - 1;
    if command_count[port] = COMMAND_CREDITS then
      error "command arrives at a full controller";
    end;
    commands[port][command_count[port]].write := false;
    commands[port][command_count[port]].address := address;
    undefine commands[port][command_count[port]].bundle;
    commands[port][command_count[port]].lane := l;
    commands[port][command_count[port]].buffer := next_buffer[l];
    command_count[port] := command_count[port] + 1;

    -- Reserve the lane's next return buffer
    if buffer_state[l][next_buffer[l]] != BUFFER_FREE then
      error "read grant for a return buffer still in use";
    end;
    buffer_state[l][next_buffer[l]] := BUFFER_RESERVED;
    next_buffer[l] := (next_buffer[l] + 1) % RETURN_BUFFERS;
  end;
end;

-- Controller rules
ruleset p: port_t do
  rule "controller executes a write"
    command_count[p] > 0 & commands[p][0].write & write_data_count[p] > 0
  ==>
  begin
    if write_data[p][0] != commands[p][0].bundle then
      error "write data does not belong to the command at the head";
    end;
    memory[commands[p][0].address] := write_data[p][0];
    for i: 0..COMMAND_CREDITS-1 do
      if i < COMMAND_CREDITS - 1 then
        commands[p][i] := commands[p][i + 1];
        write_data[p][i] := write_data[p][i + 1];
      end;
    end;
    undefine commands[p][COMMAND_CREDITS-1];
    undefine write_data[p][COMMAND_CREDITS-1];
    command_count[p] := command_count[p] - 1;
    write_data_count[p] := write_data_count[p] - 1;
    command_credits[p] := command_credits[p] + 1;
  end;

  rule "controller executes a read"
    command_count[p] > 0 & !commands[p][0].write & return_count[p] < COMMAND_CREDITS
  ==>
  begin
    if isundefined(memory[commands[p][0].address].lane) then
      error "read of an address that holds no bundle";
    end;
    returns[p][return_count[p]].lane := commands[p][0].lane;
    returns[p][return_count[p]].buffer := commands[p][0].buffer;
    returns[p][return_count[p]].address := commands[p][0].address;
    returns[p][return_count[p]].data := memory[commands[p][0].address];
    return_count[p] := return_count[p] + 1;
    for i: 0..COMMAND_CREDITS-1 do
      if i < COMMAND_CREDITS - 1 then
        commands[p][i] := commands[p][i + 1];
      end;
    end;
    undefine commands[p][COMMAND_CREDITS-1];
    command_count[p] := command_count[p] - 1;
    command_credits[p] := command_credits[p] + 1;
  end;
end;

-- Return ports, one clock edge for every port at once
rule "clock edge on the return ports"
  exists p: port_t do return_count[p] > 0 | port_count[p] > 0 | !rready[p] | !rready_early[p] end
==>
var
  forward: array [port_t] of boolean;
  held: array [port_t] of 0..SKID+1;
  arriving: beat_record_t;
  candidate: selection_t;
begin
  -- Select a port for each idle lane, the lower port first
  for l: lane_t do
    if !selection[l].valid then
      candidate.valid := false;
      undefine candidate.port;
      for p: port_t do
        if !candidate.valid & port_count[p] > 0 & port_beats[p][0].lane = l & port_beats[p][0].beat = 0 then
          candidate.valid := true;
          candidate.port := p;
        end;
      end;
      selection[l] := candidate;
    end;
  end;

  -- Forward the head beat of each selected port
  for p: port_t do
    forward[p] := false;
    held[p] := port_count[p];
  end;
  for l: lane_t do
    if selection[l].valid then
      if port_count[selection[l].port] > 0 then
        forward[selection[l].port] := true;
        receive_beat(l, port_beats[selection[l].port][0]);
        if port_beats[selection[l].port][0].beat = BEATS - 1 then
          selection[l].valid := false;
          undefine selection[l].port;
        end;
      end;
    end;
  end;
  for p: port_t do
    if forward[p] then
      for i: 0..SKID do
        if i < SKID then
          port_beats[p][i] := port_beats[p][i + 1];
        end;
      end;
      undefine port_beats[p][SKID];
      port_count[p] := port_count[p] - 1;
    end;
  end;

  -- Take a beat where rvalid and rready were both high
  for p: port_t do
    if return_count[p] > 0 & rready[p] then
      arriving.lane := returns[p][0].lane;
      arriving.buffer := returns[p][0].buffer;
      arriving.beat := return_beat[p];
      arriving.address := returns[p][0].address;
      arriving.data := returns[p][0].data;
      if port_count[p] = SKID + 1 then
        error "return beat lost: port register and skid are full";
      end;
      port_beats[p][port_count[p]] := arriving;
      port_count[p] := port_count[p] + 1;
      if return_beat[p] = BEATS - 1 then
        for i: 0..COMMAND_CREDITS-1 do
          if i < COMMAND_CREDITS - 1 then
            returns[p][i] := returns[p][i + 1];
          end;
        end;
        undefine returns[p][COMMAND_CREDITS-1];
        return_count[p] := return_count[p] - 1;
        return_beat[p] := 0;
      else
        return_beat[p] := return_beat[p] + 1;
      end;
    end;
  end;

  -- Register rready: high when the port register empties in this cycle
  for p: port_t do
    if READY_STAGES = 2 then
      rready[p] := rready_early[p];
      rready_early[p] := forward[p] ? held[p] = 1 : held[p] = 0;
    else
      rready[p] := forward[p] ? held[p] = 1 : held[p] = 0;
    end;
  end;
end;

-- Queue manager rules
ruleset a: address_t; l: lane_t do
  rule "queue manager requests a read"
    address_state[a] = ADDRESS_STORED & read_count[l] < READ_DEPTH
  ==>
  begin
    reads[l][read_count[l]] := a;
    read_count[l] := read_count[l] + 1;
    expected[l][expected_count[l]].address := a;
    expected[l][expected_count[l]].data := address_data[a];
    expected_count[l] := expected_count[l] + 1;
    if REUSE_AFTER_EGRESS then
      address_state[a] := ADDRESS_READING;
    else
      address_state[a] := ADDRESS_CACHED;
      undefine address_data[a];
    end;
  end;
end;

-- Ownership and credit invariants
invariant "every slot the scheduler owns is queued once"
  forall l: lane_t do
    forall s: slot_t do
      slot_state[l][s] = SLOT_SCHEDULER
      ->
      (exists i: 0..NOTICE_CREDITS-1 do i < notice_count[l] & notices[l][i] = s end
       | exists p: port_t do exists i: 0..WRITE_DEPTH-1 do
           i < write_count[p] & writes[p][i].bundle.lane = l & writes[p][i].bundle.slot = s end end
       | (drain[l].granted & drain[l].slot = s))
    end
  end;

invariant "notice credits are conserved"
  forall l: lane_t do
    notice_credits[l] + notice_count[l] = NOTICE_CREDITS
  end;

invariant "command credits are conserved"
  forall p: port_t do
    command_credits[p] + command_count[p] = COMMAND_CREDITS
  end;

invariant "return credits of the scheduler are conserved"
  forall l: lane_t do
    return_credits[l] + buffers_in_use(l) + (RELEASE_ORDERED ? releases_in_flight[l] : 0) = RETURN_BUFFERS
  end;

invariant "return credits of the crossbar are conserved"
  forall l: lane_t do
    crossbar_credits[l] + buffers_started(l) + (RELEASE_ORDERED ? 0 : releases_in_flight[l]) = RETURN_BUFFERS
  end;

-- Every started transfer can finish and every credit can come home
liveness "the slice can return to rest"
  (forall l: lane_t do
     (forall s: slot_t do slot_state[l][s] = SLOT_FREE end)
     & expected_count[l] = 0
     & notice_credits[l] = NOTICE_CREDITS
     & return_credits[l] = RETURN_BUFFERS
     & crossbar_credits[l] = RETURN_BUFFERS
   end)
  & (forall p: port_t do command_credits[p] = COMMAND_CREDITS & rready[p] end)
  & (forall a: address_t do address_state[a] = ADDRESS_CACHED end);
