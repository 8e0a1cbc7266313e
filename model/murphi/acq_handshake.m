const
  DELAY : 8;
  RESETS : 1;
  WORDS : 2;

type
  word_index_t : 0..WORDS-1;
  pushed_t : 0..WORDS;
  delay_t : 0..DELAY;
  pulse_count_t : 0..3;

  -- two-stage synchronizer; fresh is 1 or 2 for receiving edges since the source
  -- changed, 3 after more than one change since the last sample
  sync_t : record
    stage1 : boolean;
    stage2 : boolean;
    fresh : 0..3;
  end;

  -- sample total and drop count change only while running and at a clear, and a dump
  -- runs stopped, so the clear epoch stands for their value
  snapshot_t : record
    epoch : boolean;
  end;

  entry_t : record
    epoch : boolean;
    index : word_index_t;
  end;

  -- readout state and the word held in its output register
  packet_t : enum { IDLE, HEAD, BODY };
  beat_t : enum { EMPTY, H0, H1, DATA, TRAILER };
  -- acq_stop crosses on a copy of the acq_arm circuit, so stop enters as a register command
  command_t : enum { NO_COMMAND, STOP_COMMAND, CLEAR_COMMAND, DUMP_COMMAND };

  fault_t : enum { NO_FAULT, SOURCE_TOO_FAST, SPURIOUS_ARM, SNAPSHOT_UNSTABLE,
                   SNAPSHOT_DATA, STALE_HEADER, DATA_MISMATCH, UNEXPECTED_REQUEST, UNEXPECTED_ACK,
                   CUT_NOT_CLOSED };

  rd_side_t : record
    rd_reset : sync_t;
    core_reset : sync_t;
    acq_ready : boolean;
    arm_toggle : boolean;
    request : sync_t;
    ack_toggle : boolean;
    write_pointer : sync_t;
    read_pointer : boolean;
    packet : packet_t;
    beat : beat_t;
    left : pushed_t;
    cut : boolean;
    header : snapshot_t;
  end;

  core_side_t : record
    core_reset : sync_t;
    rd_reset : sync_t;
    delay : delay_t;
    arm : sync_t;
    arm_last : boolean;
    ack : sync_t;
    read_pointer : sync_t;
    write_pointer : boolean;
    request_toggle : boolean;
    snapshot : snapshot_t;
    snapshot_written : boolean;
    running : boolean;
    arm_pending : boolean;
    clear_pending : boolean;
    dump_pending : boolean;
    clearing : boolean;
    dumping : boolean;
    pushed : pushed_t;
    entry : entry_t;
  end;

  ghost_t : record
    epoch : boolean;
    requested : snapshot_t;
    arm_owed : pulse_count_t;
    arm_may : pulse_count_t;
    fault : fault_t;
  end;

var
  rd_rst_low : boolean;
  core_rst_low : boolean;
  core_edges : 0..3;
  resets_left : 0..RESETS;
  r : rd_side_t;
  c : core_side_t;
  g : ghost_t;

-- two changes within one receiving cycle are allowed only while a reset port is low,
-- and the far side may then resolve either level
procedure source_changed(var s : sync_t);
begin
  if s.fresh != 0 then
    if !(rd_rst_low | core_rst_low) then
      g.fault := SOURCE_TOO_FAST;
    end;
    s.fresh := 3;
  else
    s.fresh := 1;
  end;
end;

-- a source change is taken at the first receiving edge after it, or at the second;
-- after several changes the first stage may resolve to either level
procedure sample(var s : sync_t; source : boolean; late : boolean);
begin
  s.stage2 := s.stage1;
  if s.fresh = 3 then
    s.stage1 := late ? !source : source;
    s.fresh := 0;
  elsif s.fresh = 1 & late then
    s.fresh := 2;
  else
    s.stage1 := source;
    s.fresh := 0;
  end;
end;

procedure set_source(var source : boolean; value : boolean; var s : sync_t);
begin
  if source != value then
    source := value;
    source_changed(s);
  end;
end;

function settled(s : sync_t; source : boolean) : boolean;
begin
  return s.fresh = 0 & s.stage1 = source & s.stage2 = source;
end;

function bit(mask : 0..7; n : 0..2) : boolean;
var m : 0..7;
begin
  m := mask;
  for i := 1 to n do
    m := m / 2;
  end;
  return m % 2 = 1;
end;

function core_logic_reset() : boolean;
begin
  return c.core_reset.stage2 & c.delay = DELAY;
end;

function reset_active() : boolean;
begin
  return rd_rst_low | core_rst_low
    | r.rd_reset.stage1 | r.rd_reset.stage2 | r.core_reset.stage1 | r.core_reset.stage2
    | c.core_reset.stage1 | c.core_reset.stage2 | c.rd_reset.stage1 | c.rd_reset.stage2;
end;

function arm_quiet() : boolean;
begin
  return !reset_active() & settled(c.arm, r.arm_toggle) & c.arm_last = r.arm_toggle;
end;

function crossings_settled() : boolean;
begin
  return settled(c.arm, r.arm_toggle)
    & settled(r.request, c.request_toggle) & settled(c.ack, r.ack_toggle)
    & settled(r.write_pointer, c.write_pointer) & settled(c.read_pointer, r.read_pointer);
end;

-- the flops that each reset clears hold their reset values
function rd_side_cleared() : boolean;
begin
  return !r.ack_toggle & !r.read_pointer;
end;

function core_side_cleared() : boolean;
begin
  return !c.request_toggle & !c.write_pointer & !c.dumping & c.arm_last = r.arm_toggle;
end;

-- a pulse taken once a reset has begun may be lost, but is never delivered twice;
-- more than two such pulses within one reset are not distinguished
procedure take_pulse(var owed : pulse_count_t; var may : pulse_count_t);
begin
  if reset_active() then
    if may < 2 then
      may := may + 1;
    end;
  else
    owed := owed + 1;
  end;
end;

procedure forgive();
begin
  g.arm_may := g.arm_may + g.arm_owed > 2 ? 2 : g.arm_may + g.arm_owed;
  g.arm_owed := 0;
end;

procedure core_edge(late : 0..7; command : command_t);
var
  o : core_side_t;
  logic_reset : boolean;
  dump_reset : boolean;
  arm_reset : boolean;
  arm_event : boolean;
  op_free : boolean;
  snap_idle : boolean;
  start_clear : boolean;
  start_dump : boolean;
  start_arm : boolean;
  full : boolean;
  load_snapshot : boolean;
begin
  o := c;
  logic_reset := core_logic_reset();

  -- the dump, its handshake and the arm receiver take the delayed core reset
  dump_reset := logic_reset | o.rd_reset.stage2;
  arm_reset := dump_reset;

  -- synchronizers
  sample(c.core_reset, core_rst_low, false);
  sample(c.rd_reset, rd_rst_low, false);
  sample(c.arm, r.arm_toggle, bit(late, 0));
  sample(c.ack, r.ack_toggle, bit(late, 1));
  sample(c.read_pointer, r.read_pointer, bit(late, 2));

  -- reset assertion delay
  if o.core_reset.stage2 then
    if o.delay < DELAY then
      c.delay := o.delay + 1;
    end;
  else
    c.delay := 0;
  end;

  -- arm edge detect; in reset it follows the synchronizer, so a toggle that the rd
  -- side clears later is never taken as a pulse
  arm_event := !arm_reset & o.arm.stage2 != o.arm_last;
  c.arm_last := o.arm.stage2;

  if arm_event then
    if g.arm_owed > 0 then
      g.arm_owed := g.arm_owed - 1;
    elsif g.arm_may > 0 then
      g.arm_may := g.arm_may - 1;
    else
      g.fault := SPURIOUS_ARM;
    end;
  end;

  -- acknowledge that no request waits for, except that the far end's reset may clear
  -- its toggle in the reset delay, before this end is reset
  if !o.core_reset.stage2 & !o.rd_reset.stage2 & o.ack.stage1 != o.ack.stage2
     & o.request_toggle = o.ack.stage2 then
    g.fault := UNEXPECTED_ACK;
  end;

  -- command sequencing
  snap_idle := o.request_toggle = o.ack.stage2;
  op_free := !o.running & !o.clearing & !o.dumping;
  start_clear := op_free & o.clear_pending;
  start_dump := op_free & !o.clear_pending & o.dump_pending & snap_idle & !dump_reset;
  start_arm := op_free & !o.clear_pending & !o.dump_pending & o.arm_pending & command = NO_COMMAND;

  if logic_reset then
    c.running := false;
    c.arm_pending := false;
    c.clear_pending := false;
    c.dump_pending := false;
    c.clearing := true;
  else
    if command = STOP_COMMAND then
      c.running := false;
      c.arm_pending := false;
    elsif arm_event & !o.running then
      if o.clearing | o.dumping | o.clear_pending | o.dump_pending | command != NO_COMMAND then
        c.arm_pending := true;
      else
        c.running := true;
      end;
    elsif start_arm then
      c.running := true;
      c.arm_pending := false;
    end;

    if command = CLEAR_COMMAND then
      c.clear_pending := true;
    elsif start_clear then
      c.clear_pending := false;
    end;

    if command = DUMP_COMMAND & !o.running then
      c.dump_pending := true;
    elsif start_dump then
      c.dump_pending := false;
    end;

    c.clearing := start_clear;
  end;

  -- ghost: every clear or reset sweep starts a new epoch
  if !o.clearing & c.clearing then
    g.epoch := !g.epoch;
  end;

  -- snapshot request and dump words into the FIFO
  full := o.write_pointer != o.read_pointer.stage2;
  if dump_reset then
    set_source(c.request_toggle, false, r.request);
    set_source(c.write_pointer, false, r.write_pointer);
    c.dumping := false;
    undefine c.pushed;
  elsif start_dump then
    set_source(c.request_toggle, !o.request_toggle, r.request);
    g.requested.epoch := g.epoch;
    c.dumping := true;
    c.pushed := 0;
  elsif o.dumping & !full then
    c.entry.epoch := g.epoch;
    c.entry.index := o.pushed;
    set_source(c.write_pointer, !o.write_pointer, r.write_pointer);
    c.pushed := o.pushed + 1;
    if o.pushed + 1 = WORDS then
      c.dumping := false;
      undefine c.pushed;
    end;
  end;

  -- the snapshot loads only with the request, and holds until the acknowledge
  load_snapshot := start_dump;
  if load_snapshot then
    c.snapshot.epoch := g.epoch;
    c.snapshot_written := true;
  end;

  if core_edges < 3 then
    core_edges := core_edges + 1;
  end;
end;

-- both header words read the held snapshot. A reset in flight may clear the request
-- under a header, and that packet is checked as cut instead
procedure read_snapshot();
begin
  if reset_active() then
    return;
  end;
  if isundefined(g.requested.epoch) then
    g.fault := UNEXPECTED_REQUEST;
  elsif c.snapshot_written then
    g.fault := SNAPSHOT_UNSTABLE;
  elsif c.snapshot != g.requested then
    g.fault := SNAPSHOT_DATA;
  end;
end;

procedure rd_edge(late : 0..1; pulse : boolean; ready : boolean);
var
  o : rd_side_t;
  rd_reset : boolean;
  far_reset : boolean;
  take_arm : boolean;
  pending : boolean;
  accepted : boolean;
  can_load : boolean;
  abort : boolean;
  fifo_valid : boolean;
begin
  o := r;
  rd_reset := o.rd_reset.stage2;
  far_reset := o.core_reset.stage2;

  -- synchronizers
  sample(r.rd_reset, rd_rst_low, false);
  sample(r.core_reset, core_rst_low, false);
  sample(r.request, c.request_toggle, bit(late, 0));
  -- with one FIFO entry a late write pointer only delays a word, and is left out
  sample(r.write_pointer, c.write_pointer, false);

  -- acq_ready is registered beside the second synchronizer stages, so it is low in
  -- exactly the cycles in which the toggles are held in reset
  r.acq_ready := !(o.rd_reset.stage1 | o.core_reset.stage1);
  take_arm := o.acq_ready & pulse;
  -- only rd's own reset clears the arm toggle
  if rd_reset then
    set_source(r.arm_toggle, false, c.arm);
  else
    if take_arm then
      set_source(r.arm_toggle, !o.arm_toggle, c.arm);
      take_pulse(g.arm_owed, g.arm_may);
    end;
  end;

  -- a new request while one is still pending
  pending := o.request.stage2 != o.ack_toggle;
  if !reset_active() & pending & r.request.stage2 != o.request.stage2 then
    g.fault := UNEXPECTED_REQUEST;
  end;

  -- acknowledge and dump FIFO read pointer
  if rd_reset | far_reset then
    set_source(r.ack_toggle, false, c.ack);
    set_source(r.read_pointer, false, c.read_pointer);
  end;

  -- a packet open when the core reset arrives must end with an aborted trailer
  if far_reset & o.packet != IDLE then
    r.cut := true;
  end;

  accepted := ready & o.beat != EMPTY;
  can_load := o.beat = EMPTY | ready;
  -- the readout closes a packet only in the cycles in which it sees the core reset
  abort := far_reset;

  -- headers carry no counts from before a later clear, unless a reset cut the packet
  if accepted & (o.beat = H0 | o.beat = H1) & !o.cut & !reset_active() then
    if o.header.epoch != g.epoch then
      g.fault := STALE_HEADER;
    end;
  end;

  if rd_reset then
    r.packet := IDLE;
    r.beat := EMPTY;
    r.cut := false;
    undefine r.left;
    undefine r.header;
  else
    if accepted then
      r.beat := EMPTY;
    end;

    if o.packet = IDLE then
      if can_load & !far_reset & pending then
        read_snapshot();
        r.header := c.snapshot;
        r.packet := HEAD;
        r.beat := H0;
        r.left := WORDS;
        r.cut := false;
      end;

    elsif o.packet = HEAD then
      -- the second header word releases the snapshot
      if can_load then
        if abort then
          r.packet := IDLE;
          r.beat := TRAILER;
          undefine r.left;
          undefine r.header;
        else
          read_snapshot();
          if o.cut then
            g.fault := CUT_NOT_CLOSED;
          end;
          r.packet := BODY;
          r.beat := H1;
          set_source(r.ack_toggle, o.request.stage2, c.ack);
        end;
      end;

    else
      fifo_valid := o.read_pointer != o.write_pointer.stage2;
      if can_load & (o.left = 0 | abort) then
        r.packet := IDLE;
        r.beat := TRAILER;
        undefine r.left;
        undefine r.header;
      elsif can_load & fifo_valid then
        if isundefined(c.entry.epoch) then
          g.fault := DATA_MISMATCH;
        elsif c.entry.epoch != o.header.epoch | c.entry.index != WORDS - o.left then
          g.fault := DATA_MISMATCH;
        end;
        if o.cut then
          g.fault := CUT_NOT_CLOSED;
        end;
        set_source(r.read_pointer, !o.read_pointer, c.read_pointer);
        undefine c.entry;
        r.beat := DATA;
        r.left := o.left - 1;
      end;
    end;
  end;

  c.snapshot_written := false;
  core_edges := 0;
end;

procedure tidy();
begin
  if arm_quiet() then
    g.arm_may := 0;
  end;
  if c.request_toggle = c.ack.stage2 & settled(r.request, c.request_toggle) then
    undefine g.requested;
    undefine c.snapshot;
  end;
  if c.write_pointer = r.read_pointer & settled(r.write_pointer, c.write_pointer) & settled(c.read_pointer, r.read_pointer) then
    undefine c.entry;
  end;
  if r.packet = IDLE & r.beat = EMPTY then
    undefine r.left;
    undefine r.header;
    r.cut := false;
  end;

  -- the epoch only matters while a snapshot, entry or header carries it
  if isundefined(g.requested.epoch) & isundefined(c.snapshot.epoch) & isundefined(c.entry.epoch) & isundefined(r.header.epoch) then
    g.epoch := false;
  end;
end;

procedure reset_sync_init(var s : sync_t; value : boolean);
begin
  s.stage1 := value;
  s.stage2 := value;
  s.fresh := 0;
end;

-- power-up with both resets asserted and every synchronizer settled
startstate "both in reset"
begin
  undefine r;
  undefine c;
  undefine g;
  rd_rst_low := true;
  core_rst_low := true;
  core_edges := 0;
  resets_left := RESETS;

  reset_sync_init(r.rd_reset, true);
  reset_sync_init(r.core_reset, true);
  r.acq_ready := false;
  r.arm_toggle := false;
  reset_sync_init(r.request, false);
  r.ack_toggle := false;
  reset_sync_init(r.write_pointer, false);
  r.read_pointer := false;
  r.packet := IDLE;
  r.beat := EMPTY;
  r.cut := false;

  reset_sync_init(c.core_reset, true);
  reset_sync_init(c.rd_reset, true);
  c.delay := DELAY;
  reset_sync_init(c.arm, false);
  c.arm_last := false;
  reset_sync_init(c.ack, false);
  reset_sync_init(c.read_pointer, false);
  c.write_pointer := false;
  c.request_toggle := false;
  c.snapshot_written := false;
  c.running := false;
  c.arm_pending := false;
  c.clear_pending := false;
  c.dump_pending := false;
  c.clearing := true;
  c.dumping := false;

  g.epoch := false;
  g.arm_owed := 0;
  g.arm_may := 0;
  g.fault := NO_FAULT;
end;

-- between two rd_clk edges there are two or three core_clk edges
ruleset late : 0..7; command : command_t do
  rule "core_clk"
    core_edges < 3
    & (!bit(late, 0) | c.arm.fresh = 1 | c.arm.fresh = 3)
    & (!bit(late, 1) | c.ack.fresh = 1 | c.ack.fresh = 3)
    & (!bit(late, 2) | c.read_pointer.fresh = 1 | c.read_pointer.fresh = 3)
  ==>
  begin
    core_edge(late, command);
    tidy();
  end;
end;

-- axis_tready may stay low on the first header word and the trailer, other words go at once
ruleset late : 0..1; pulse : boolean; ready : boolean do
  rule "rd_clk"
    core_edges >= 2
    & (!bit(late, 0) | r.request.fresh = 1 | r.request.fresh = 3)
    & (!ready | r.beat != EMPTY)
    & (ready | r.beat = H0 | r.beat = TRAILER | r.beat = EMPTY)
  ==>
  begin
    rd_edge(late, pulse, ready);
    tidy();
  end;
end;

-- one reset event in a run: either port alone, or both at once; a port falls only
-- after its last rise has reached both domains, and rises only once every flop it
-- clears holds its reset value and every crossing it touches has settled
rule "rd_rst_n falls"
  resets_left > 0 & !rd_rst_low & settled(r.rd_reset, false) & settled(c.rd_reset, false)
==>
begin
  resets_left := resets_left - 1;
  rd_rst_low := true;
  source_changed(r.rd_reset);
  source_changed(c.rd_reset);
  forgive();
end;

rule "rd_rst_n rises"
  rd_rst_low & settled(r.rd_reset, true) & settled(c.rd_reset, true)
  & rd_side_cleared() & !r.arm_toggle & r.packet = IDLE & r.beat = EMPTY
  & core_side_cleared() & crossings_settled()
==>
begin
  rd_rst_low := false;
  source_changed(r.rd_reset);
  source_changed(c.rd_reset);
end;

rule "core_rst_n falls"
  resets_left > 0 & !core_rst_low & settled(r.core_reset, false) & settled(c.core_reset, false)
==>
begin
  resets_left := resets_left - 1;
  core_rst_low := true;
  source_changed(r.core_reset);
  source_changed(c.core_reset);
  forgive();
end;

rule "rd_rst_n and core_rst_n fall together"
  resets_left > 0 & !rd_rst_low & !core_rst_low
  & settled(r.rd_reset, false) & settled(c.rd_reset, false)
  & settled(r.core_reset, false) & settled(c.core_reset, false)
==>
begin
  resets_left := resets_left - 1;
  rd_rst_low := true;
  core_rst_low := true;
  source_changed(r.rd_reset);
  source_changed(c.rd_reset);
  source_changed(r.core_reset);
  source_changed(c.core_reset);
  forgive();
end;

rule "core_rst_n rises"
  core_rst_low & settled(r.core_reset, true) & settled(c.core_reset, true) & c.delay = DELAY
  & !c.running & !c.arm_pending & !c.clear_pending & !c.dump_pending & c.clearing
  & rd_side_cleared() & core_side_cleared() & crossings_settled()
==>
begin
  core_rst_low := false;
  source_changed(r.core_reset);
  source_changed(c.core_reset);
end;

-- data: the snapshot that rd reads is the one core held, and the packet matches it
invariant "snapshot stable while requested" g.fault != SNAPSHOT_UNSTABLE;
invariant "snapshot read equals snapshot held" g.fault != SNAPSHOT_DATA;
invariant "dump word belongs to its packet" g.fault != DATA_MISMATCH;
invariant "packet cut by a core reset ends aborted" g.fault != CUT_NOT_CLOSED;

-- ownership: each arm taken while acq_ready is high arrives once
invariant "arm not lost" !(arm_quiet() & g.arm_owed > 0);
invariant "arm not doubled" g.fault != SPURIOUS_ARM;
invariant "toggle held until sampled" g.fault != SOURCE_TOO_FAST;

-- order: no header from before a later clear, no message a state does not expect
invariant "header counts not older than the last clear" g.fault != STALE_HEADER;
invariant "request only once the last one is acknowledged" g.fault != UNEXPECTED_REQUEST;
invariant "acknowledge only for a request" g.fault != UNEXPECTED_ACK;
invariant "acq_ready low while either side is in reset"
  !r.acq_ready | !(r.rd_reset.stage2 | r.core_reset.stage2 | core_logic_reset());

-- deadlock: a requested dump can always end with its packet closed and the handshake
-- idle; the single reset event cannot hide a hang that follows it
liveness "dump completes"
  !c.dump_pending & !c.dumping & r.packet = IDLE & r.beat = EMPTY & c.request_toggle = c.ack.stage2;

cover "packet sent" r.beat = TRAILER & !r.cut;
cover "packet aborted" r.beat = TRAILER & r.cut;
cover "arm during core reset delay" c.core_reset.stage2 & c.delay < DELAY & g.arm_owed + g.arm_may > 0;
cover "dump deferred by clear" c.dump_pending & c.clearing;
