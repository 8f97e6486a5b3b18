-- Scheat-ILX commit and reset handshakes

-- The model is cut down to finish within the time limit, and it leaves out the following.
-- A run has at most CORE_RESETS core resets and RING_RESETS ring resets after power-up.
-- Two ports stand for the five targets, so the reload sequence has two steps. Port 0 takes the
-- place of the lane configuration as the first step, which the order rule treats alike.
-- A map either claims the one shared lane (value 1) or is disabled (value 0), and a user commit
-- always writes the value that is not committed. The core keeps one map per port, the latest
-- accepted one, and checks a commit against the other port's map, so a pending map that
-- releases the lane refuses nothing here.
-- Each domain watches the other's reset pin and synchronized reset through one synchronizer
-- of their OR, so the two flops never resolve one change in different cycles.
-- The core takes at least RATIO edges (real 8 or 9) between ring edges and CORE_STAGES edges
-- (real 3 for the lane configuration, 4 for a map) from request to acknowledge, and any
-- number more, so the real clocks and the map path lie inside the run.

const
  TARGETS: 2;
  RATIO: 4;
  CORE_STAGES: 3;
  ACK_QUIET: 4;
  CORE_RESETS: 2;
  RING_RESETS: 1;
  FAST_CORE: true;

  -- rules under test; set one false to see its counterexample
  RELOAD_IN_ORDER: true;
  REFUSE_WHILE_RELOADING: true;
  KEEP_REFUSED: true;

  -- rules that no run of this model needs, kept to match the design
  ABORT_WAIT: true;

  C_IDLE: 0;
  C_ACK: CORE_STAGES + 1;

  R_IDLE: 0;
  R_ARMED: 1;
  R_REQ: 2;

type
  Target: 0..TARGETS-1;
  Value: 0..1;
  Stage: 0..C_ACK;

  -- raised and current are checker fields: the request rose for this data, and the data
  -- belongs to the ring's latest launch
  Request: record
    target: Target;
    value: Value;
    reload: boolean;
    raised: boolean;
    current: boolean;
  end;

var
  -- ring domain
  ring_pin: boolean;
  ring_rst1: boolean;
  ring_rst2: boolean;
  ring_phase: 0..2;
  ring_req: boolean;
  ring_data: Request;
  ring_committed: array [Target] of Value;
  ring_reloading: boolean;
  ring_reload_target: Target;
  ring_quiet: 0..ACK_QUIET;
  ring_ack1: boolean;
  ring_ack2: boolean;
  ring_core_rst1: boolean;
  ring_core_rst2: boolean;
  ring_reload1: boolean;
  ring_reload2: boolean;
  ring_missed: array [0..2] of boolean;

  -- core domain
  core_pin: boolean;
  core_rst1: boolean;
  core_rst2: boolean;
  core_req1: boolean;
  core_req2: boolean;
  core_ring_rst1: boolean;
  core_ring_rst2: boolean;
  core_missed: array [0..1] of boolean;
  core_stage: Stage;
  core_command: Request;
  core_ack: boolean;
  core_refused: boolean;
  core_map: array [Target] of Value;
  core_reload: boolean;
  core_reload_next: Target;
  core_edges: 0..RATIO;

  -- checker state
  core_acked_current: boolean;
  current_applied: boolean;
  ring_reset_since_core: boolean;
  core_resets_left: 0..CORE_RESETS;
  ring_resets_left: 0..RING_RESETS;

-- retire the ring's held data

procedure Retire();
begin
  if core_stage != C_IDLE & core_stage != C_ACK then
    core_command.current := false;
  endif;
  core_acked_current := false;
  current_applied := false;
end;

-- drop fields that nothing reads any more

procedure Normalize();
begin
  if core_stage = C_IDLE | core_stage = C_ACK then
    undefine core_command;
  endif;
  if !core_reload then
    core_reload_next := 0;
  endif;
  if ring_phase = R_IDLE & !ring_req & !core_req1 & !core_req2 & (core_stage = C_IDLE | core_stage = C_ACK) then
    undefine ring_data;
    current_applied := false;
  endif;
  if !core_ack & !ring_ack1 & !ring_ack2 then
    core_acked_current := false;
    core_refused := false;
  endif;
end;

-- reset as the other domain sees it, pin or synchronized reset

function RingResetSeen(): boolean;
begin
  return ring_pin | ring_rst2;
end;

function CoreResetSeen(): boolean;
begin
  return core_pin | core_rst2;
end;

-- skip core edges that would change nothing
-- A core edge that changes no state only counts towards the ring's next edge, so the
-- count jumps to RATIO. This merges states and loses no interleaving of the reset pins.
function CoreStable(): boolean;
begin
  if core_rst2 then
    return core_pin & core_rst1 & !core_req1 & !core_req2 & !core_ring_rst1 & !core_ring_rst2
         & core_stage = C_IDLE & !core_ack & core_reload & core_reload_next = 0
         & !current_applied & !ring_reset_since_core
         & forall t: Target do core_map[t] = 0 endforall;
  else
    return !core_pin & !core_rst1
         & core_req1 = ring_req & core_req2 = core_req1
         & core_ring_rst1 = RingResetSeen() & core_ring_rst2 = core_ring_rst1
         & (core_stage = C_IDLE & (!core_req2 | core_ring_rst2)
            | core_stage = C_ACK & core_req2 & !core_ring_rst2);
  endif;
end;

procedure Settle();
begin
  Normalize();
  if FAST_CORE & CoreStable() then
    core_edges := RATIO;
  endif;
end;

-- core clock edge

procedure CoreReset();
begin
  core_req1 := false;
  core_req2 := false;
  core_ring_rst1 := false;
  core_ring_rst2 := false;
  for i: 0..1 do core_missed[i] := false; endfor;
  core_stage := C_IDLE;
  undefine core_command;
  core_ack := false;

  -- Keep the refused flag through a reset, because the ring can still take the acknowledge
  -- that it synchronized before the reset and reads the flag with it.
  if !KEEP_REFUSED then core_refused := false; endif;

  for t: Target do core_map[t] := 0; endfor;
  core_reload := true;
  core_reload_next := 0;
  current_applied := false;
  ring_reset_since_core := false;
end;

procedure CoreApply();
var refused: boolean;
begin
  -- check the command before it is applied
  if !core_command.raised then
    error "core applied data whose request never rose";
  endif;
  if core_command.current & current_applied then
    error "core applied one commit twice";
  endif;

  -- refuse a map that claims the lane of the other port
  refused := core_command.value = 1 & core_map[1 - core_command.target] = 1;

  -- Refuse a user commit while the reload flag is high, because the maps it would be checked
  -- against are not all loaded and an accepted overlap would later refuse a reload step.
  if REFUSE_WHILE_RELOADING & core_reload & !core_command.reload then
    refused := true;
  endif;

  if !refused then
    if core_command.reload & !core_reload & core_map[core_command.target] != core_command.value then
      error "a reload changed the maps of a core that was not reloading";
    endif;
    core_map[core_command.target] := core_command.value;
  endif;
  if core_map[0] = 1 & core_map[1] = 1 then
    error "two ports hold the lane";
  endif;

  -- count reload steps in order since the last reset, refused ones too
  if core_command.reload & !RELOAD_IN_ORDER then
    core_reload := false;
    core_reload_next := 0;
  elsif core_command.reload then
    if core_command.target = core_reload_next then
      if core_command.target = TARGETS - 1 then
        core_reload := false;
        core_reload_next := 0;
      else
        core_reload_next := core_reload_next + 1;
      endif;
    elsif core_command.target = 0 then
      core_reload_next := 1;
    else
      core_reload_next := 0;
    endif;
  endif;

  core_acked_current := core_command.current;
  if core_command.current then
    current_applied := true;
  endif;
  core_refused := refused;
  core_ack := true;
end;

-- late: a synchronizer's first flop misses a change at this edge and takes it at the next
ruleset late_req: boolean; late_ring_rst: boolean; stall: boolean do
  rule "core clock"
    (!late_req | (core_req1 != ring_req & !core_missed[0]))
    & (!late_ring_rst | (core_ring_rst1 != RingResetSeen() & !core_missed[1]))
    & (!stall | core_stage = CORE_STAGES)
  ==>
  var in_reset: boolean;
    req_seen: boolean;
    ring_in_reset: boolean;
  begin
    in_reset := core_rst2;
    req_seen := core_req2;
    ring_in_reset := core_ring_rst2;
    core_rst2 := core_rst1;
    core_rst1 := core_pin;
    if core_edges < RATIO then core_edges := core_edges + 1; endif;
    core_missed[0] := late_req;
    core_missed[1] := late_ring_rst;

    if in_reset then
      CoreReset();
    else
      core_req2 := core_req1;
      if !late_req then core_req1 := ring_req; endif;
      core_ring_rst2 := core_ring_rst1;
      if !late_ring_rst then core_ring_rst1 := RingResetSeen(); endif;

      -- decode, validate and check, then apply and acknowledge
      if core_stage = C_IDLE then
        if req_seen & !ring_in_reset then
          core_command := ring_data;
          core_stage := 1;
        endif;
      elsif core_stage = C_ACK then
        if !req_seen | ring_in_reset then
          core_stage := C_IDLE;
          core_ack := false;
        endif;
      elsif !req_seen | ring_in_reset then
        core_stage := C_IDLE;
      elsif core_stage = CORE_STAGES then
        -- stall stands for the wait on rows still in flight
        if !stall then
          CoreApply();
          core_stage := C_ACK;
        endif;
      else
        core_stage := core_stage + 1;
      endif;
    endif;
    Settle();
  end;
end;

-- ring clock edge, with a new commit from the ring frame or not

procedure RingReset();
begin
  ring_phase := R_IDLE;
  ring_req := false;
  ring_data.target := 0;
  ring_data.value := 0;
  ring_data.reload := false;
  ring_data.raised := false;
  ring_data.current := true;
  Retire();
  for t: Target do ring_committed[t] := 0; endfor;
  ring_reloading := false;
  ring_reload_target := 0;
  ring_quiet := 0;
  ring_ack1 := false;
  ring_ack2 := false;
  ring_core_rst1 := false;
  ring_core_rst2 := false;
  ring_reload1 := false;
  ring_reload2 := false;
  for i: 0..2 do ring_missed[i] := false; endfor;
  ring_reset_since_core := true;
end;

procedure Launch(target: Target; value: Value; reload: boolean);
begin
  ring_data.target := target;
  ring_data.value := value;
  ring_data.reload := reload;
  ring_data.raised := false;
  ring_data.current := true;
  Retire();
  ring_phase := R_ARMED;
end;

ruleset user: boolean; target: Target; value: Value; late_ack: boolean; late_core_rst: boolean; late_reload: boolean do
  rule "ring clock"
    core_edges = RATIO
    & (user ? value != ring_committed[target] : target = 0 & value = 0)
    & (!late_ack | (ring_ack1 != core_ack & !ring_missed[0]))
    & (!late_core_rst | (ring_core_rst1 != CoreResetSeen() & !ring_missed[1]))
    & (!late_reload | (ring_reload1 != core_reload & !ring_missed[2]))
  ==>
  var in_reset: boolean;
    ack_seen: boolean;
    core_in_reset: boolean;
    reload_seen: boolean;
    done: boolean;
    abort: boolean;
    settled: boolean;
  begin
    in_reset := ring_rst2;
    ack_seen := ring_ack2;
    core_in_reset := ring_core_rst2;
    reload_seen := ring_reload2;
    ring_rst2 := ring_rst1;
    ring_rst1 := ring_pin;
    core_edges := 0;
    ring_missed[0] := late_ack;
    ring_missed[1] := late_core_rst;
    ring_missed[2] := late_reload;

    if in_reset then
      RingReset();
    else
      ring_ack2 := ring_ack1;
      if !late_ack then ring_ack1 := core_ack; endif;
      ring_core_rst2 := ring_core_rst1;
      if !late_core_rst then ring_core_rst1 := CoreResetSeen(); endif;
      ring_reload2 := ring_reload1;
      if !late_reload then ring_reload1 := core_reload; endif;

      done := ring_phase = R_REQ & ack_seen & !core_in_reset;
      abort := ring_phase != R_IDLE & core_in_reset;
      settled := ring_quiet = ACK_QUIET | !ABORT_WAIT;

      -- count acknowledge-low cycles after an abort
      if abort then
        ring_quiet := 0;
      elsif !settled then
        if ack_seen then ring_quiet := 0; else ring_quiet := ring_quiet + 1; endif;
      endif;

      if done then
        if !core_acked_current then
          error "ring took the acknowledge of another commit";
        endif;
        -- The refused flag crosses without a synchronizer, as it changes only when the acknowledge rises
        if !ring_data.reload & !core_refused then
          ring_committed[ring_data.target] := ring_data.value;
        endif;
      endif;

      switch ring_phase
      case R_ARMED:
        if core_in_reset then
          ring_phase := R_IDLE;
        elsif !ack_seen & settled then
          ring_phase := R_REQ;
          ring_req := true;
          ring_data.raised := true;
        endif;
      case R_REQ:
        if core_in_reset | ack_seen then
          ring_phase := R_IDLE;
          ring_req := false;
        endif;
      case R_IDLE:
        if ring_reloading then
          Launch(ring_reload_target, ring_committed[ring_reload_target], true);
        elsif reload_seen & !core_in_reset & !ack_seen then
          ring_reloading := true;
          ring_reload_target := 0;
          Launch(0, ring_committed[0], true);
        elsif user then
          Launch(target, value, false);
        endif;
      endswitch;

      -- step the reload sequence
      if ring_reloading & (done | abort) then
        if abort | ring_reload_target = TARGETS - 1 then
          ring_reloading := false;
          ring_reload_target := 0;
        else
          ring_reload_target := ring_reload_target + 1;
        endif;
      endif;
    endif;
    Settle();
  end;
end;

-- reset pins move at any time, within the run's reset budget
-- A pin is released only once both of its own synchronizer flops hold the reset, since a
-- shorter pulse breaks the interface's rule and only one domain might see it.

rule "core reset pin"
  core_pin ? core_rst1 & core_rst2 : core_resets_left > 0
==>
begin
  if !core_pin then
    core_resets_left := core_resets_left - 1;
  endif;
  core_pin := !core_pin;
  Settle();
end;

rule "ring reset pin"
  ring_pin ? ring_rst1 & ring_rst2 : ring_resets_left > 0
==>
begin
  if !ring_pin then
    ring_resets_left := ring_resets_left - 1;
  endif;
  ring_pin := !ring_pin;
  Settle();
end;

startstate "power up"
begin
  core_acked_current := false;
  current_applied := false;
  core_stage := C_IDLE;
  core_refused := false;
  ring_pin := true;
  ring_rst1 := true;
  ring_rst2 := true;
  RingReset();
  core_pin := true;
  core_rst1 := true;
  core_rst2 := true;
  CoreReset();
  core_edges := 0;
  ring_reset_since_core := false;
  core_resets_left := CORE_RESETS;
  ring_resets_left := RING_RESETS;
  Settle();
end;

function Quiet(): boolean;
begin
  return !ring_pin & !ring_rst1 & !ring_rst2 & !core_pin & !core_rst1 & !core_rst2
       & ring_phase = R_IDLE & !ring_req & !ring_reloading & !core_ack & !core_reload
       & core_stage = C_IDLE
       & !ring_ack1 & !ring_ack2 & !core_req1 & !core_req2
       & !ring_reload1 & !ring_reload2 & !ring_core_rst1 & !ring_core_rst2
       & !core_ring_rst1 & !core_ring_rst2;
end;

invariant "a settled core holds every committed map"
  !Quiet() | ring_reset_since_core | forall t: Target do core_map[t] = ring_committed[t] endforall;

liveness "the handshakes always settle"
  Quiet();
