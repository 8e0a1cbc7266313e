const
  ROWS : 2;
  BINS : 2;
  SAT : 1;
  HOLD_CYCLES : 3;
  COUNT_MOD : 4;
  PATIENCE : 16;

type
  lane_t : 0..1;
  row_t : 0..ROWS-1;
  bin_t : scalarset(BINS);
  bin_count_t : 0..SAT;
  word_t : array [bin_t] of bin_count_t;
  modcount_t : 0..COUNT_MOD-1;
  hold_t : 0..HOLD_CYCLES;
  drops_t : 0..1;
  issue_t : 0..ROWS;

  -- lanes of the offered word that hit this bank, the others go to free banks
  offer_t : enum { LANE0_HERE, LANE1_HERE, BOTH_HERE };

  command_t : enum { NO_COMMAND, ARM_ONLY, STOP_ONLY, CLEAR_ONLY, DUMP_ONLY, ARM_AND_CLEAR, ARM_AND_DUMP, CLEAR_AND_DUMP };

  lane_req_t : record
    here : boolean;
    row : row_t;
    bin : bin_t;
  end;

  lanes_t : array [lane_t] of lane_req_t;

  design_t : record
    -- command sequencing
    running : boolean;
    hold : hold_t;
    arm_pending : boolean;
    clear_pending : boolean;
    dump_pending : boolean;
    clearing : boolean;
    clear_row : row_t;
    dumping : boolean;
    issue_row : issue_t;
    snap_outstanding : boolean;

    -- lane select
    lane_valid : boolean;
    lane : lanes_t;

    -- arbitration result
    word_valid : boolean;
    upd_valid : boolean;
    upd_row : row_t;
    upd_bin : bin_t;
    upd_drops : drops_t;

    -- increment and write
    inc_valid : boolean;
    inc_row : row_t;
    inc_bin : bin_t;
    use_read : boolean;
    use_last : boolean;
    last_word : word_t;

    -- counts
    count_valid : boolean;
    count_drops : drops_t;

    -- dump read
    dump_read : boolean;
    dump_row : row_t;
    dump_valid : boolean;
    dump_valid_row : row_t;

    -- macro
    mem : array [row_t] of word_t;
    rdata : word_t;
  end;

  fault_t : enum { NO_FAULT, CLEAR_OVER_UPDATES, READ_PORT_SHARED, WRITE_PORT_SHARED, SNAPSHOT_COUNTS, DUMP_DATA, STALE_WORD };

  ghost_t : record
    fault : fault_t;
    reference : array [row_t] of word_t;
    swept : array [row_t] of boolean;
    -- sample total less drop count less accepted samples
    balance : modcount_t;
  end;

var
  d : design_t;
  g : ghost_t;

function sat_inc(c : bin_count_t) : bin_count_t;
begin
  if c < SAT then
    return c + 1;
  end;
  return c;
end;

function in_flight(x : design_t; r : row_t; b : bin_t) : 0..2;
var n : 0..2;
begin
  n := 0;
  if x.upd_valid then
    if x.upd_row = r & x.upd_bin = b then
      n := n + 1;
    end;
  end;
  if x.inc_valid then
    if x.inc_row = r & x.inc_bin = b then
      n := n + 1;
    end;
  end;
  return n;
end;

function stored_plus_in_flight(x : design_t; r : row_t; b : bin_t) : bin_count_t;
var n : 0..SAT+2;
begin
  n := x.mem[r][b] + in_flight(x, r, b);
  if n > SAT then
    return SAT;
  end;
  return n;
end;

function updates_in_flight(x : design_t) : boolean;
begin
  return x.lane_valid | x.word_valid | x.upd_valid | x.inc_valid | x.count_valid;
end;

procedure clock_edge(var x : design_t; var y : ghost_t; word : boolean; lanes : lanes_t; command : command_t; fifo_ready : boolean; ack : boolean);
var
  o : design_t;
  arm_cmd : boolean;
  stop_cmd : boolean;
  clear_cmd : boolean;
  dump_cmd : boolean;
  update_enable : boolean;
  op_free : boolean;
  arm_defer : boolean;
  start_clear : boolean;
  start_dump : boolean;
  start_arm : boolean;
  read_en : boolean;
  read_row : row_t;
  write_data : word_t;
  winner_found : boolean;
  winner : lane_req_t;
  here_count : 0..2;
begin
  o := x;
  arm_cmd := command = ARM_ONLY | command = ARM_AND_CLEAR | command = ARM_AND_DUMP;
  stop_cmd := command = STOP_ONLY;
  clear_cmd := command = CLEAR_ONLY | command = ARM_AND_CLEAR | command = CLEAR_AND_DUMP;
  dump_cmd := command = DUMP_ONLY | command = ARM_AND_DUMP | command = CLEAR_AND_DUMP;

  -- command sequencing
  update_enable := o.running | o.hold != 0;
  op_free := !o.running & o.hold = 0 & !o.clearing & !o.dumping;
  arm_defer := o.clearing | o.dumping | o.clear_pending | o.dump_pending | clear_cmd | dump_cmd;
  start_clear := op_free & o.clear_pending;
  start_dump := op_free & !o.clear_pending & o.dump_pending & !o.snap_outstanding;
  -- a pending arm also gives way to a clear or dump arriving in the same cycle
  start_arm := op_free & !o.clear_pending & !o.dump_pending & o.arm_pending & !clear_cmd & !dump_cmd;

  if stop_cmd then
    x.running := false;
    x.arm_pending := false;
  elsif arm_cmd & !o.running & !arm_defer then
    x.running := true;
    x.arm_pending := false;
  elsif arm_cmd & !o.running then
    x.arm_pending := true;
  elsif start_arm then
    x.running := true;
    x.arm_pending := false;
  end;

  if stop_cmd & o.running then
    x.hold := HOLD_CYCLES;
  elsif o.hold != 0 then
    x.hold := o.hold - 1;
  end;

  if clear_cmd then
    x.clear_pending := true;
  elsif start_clear then
    x.clear_pending := false;
  end;

  -- a dump while running is refused
  if dump_cmd & !o.running then
    x.dump_pending := true;
  elsif start_dump then
    x.dump_pending := false;
  end;

  -- clear sweep
  if start_clear then
    if updates_in_flight(o) then
      y.fault := CLEAR_OVER_UPDATES;
    end;
    x.clearing := true;
    x.clear_row := 0;
  elsif o.clearing then
    if o.clear_row = ROWS - 1 then
      x.clearing := false;
      undefine x.clear_row;
    else
      x.clear_row := o.clear_row + 1;
    end;
  end;

  -- macro read port, update or dump
  if o.upd_valid & o.dump_read then
    y.fault := READ_PORT_SHARED;
  end;
  read_en := o.upd_valid | o.dump_read;
  if o.dump_read then
    read_row := o.dump_row;
  elsif o.upd_valid then
    read_row := o.upd_row;
  end;

  -- forward the write in flight
  if o.inc_valid then
    if o.use_last then
      write_data := o.last_word;
    else
      write_data := o.rdata;
    end;
    for b : bin_t do
      if isundefined(write_data[b]) then
        y.fault := STALE_WORD;
        write_data[b] := 0;
      end;
    end;
    write_data[o.inc_bin] := sat_inc(write_data[o.inc_bin]);
  end;

  -- macro write port, sweep or update
  if o.inc_valid & o.clearing then
    y.fault := WRITE_PORT_SHARED;
  end;
  if o.clearing then
    for b : bin_t do
      x.mem[o.clear_row][b] := 0;
    end;
    y.swept[o.clear_row] := true;
  elsif o.inc_valid then
    x.mem[o.inc_row] := write_data;
  end;

  -- read data is used only in the cycle after the read
  if read_en then
    x.rdata := o.mem[read_row];
  else
    undefine x.rdata;
  end;

  -- gated update stages
  if update_enable then

    -- lane select, stop acts here
    x.lane_valid := word & o.running;
    if x.lane_valid then
      x.lane := lanes;
    else
      undefine x.lane;
    end;

    -- lowest lane wins the bank
    winner_found := false;
    here_count := 0;
    if o.lane_valid then
      for l : lane_t do
        if o.lane[l].here then
          here_count := here_count + 1;
          if !winner_found then
            winner := o.lane[l];
            winner_found := true;
          end;
        end;
      end;
    end;
    x.word_valid := o.lane_valid;
    x.upd_valid := winner_found;
    if winner_found then
      x.upd_row := winner.row;
      x.upd_bin := winner.bin;
    else
      undefine x.upd_row;
      undefine x.upd_bin;
    end;
    if o.lane_valid then
      x.upd_drops := winner_found ? here_count - 1 : 0;
    else
      undefine x.upd_drops;
    end;

    -- registered compare, next read row against the row being written
    x.inc_valid := o.upd_valid;
    x.use_last := false;
    if o.upd_valid & o.inc_valid then
      x.use_last := o.upd_row = o.inc_row;
    end;
    x.use_read := o.upd_valid & !x.use_last;
    if o.upd_valid then
      x.inc_row := o.upd_row;
      x.inc_bin := o.upd_bin;
    else
      undefine x.inc_row;
      undefine x.inc_bin;
    end;
    if x.use_last then
      x.last_word := write_data;
    else
      undefine x.last_word;
    end;

    x.count_valid := o.word_valid;
    if o.word_valid then
      x.count_drops := o.upd_drops;
    else
      undefine x.count_drops;
    end;

    -- ghost: reference counts follow the specification's arbitration
    if o.lane_valid then
      if o.lane[0].here then
        y.reference[o.lane[0].row][o.lane[0].bin] := sat_inc(y.reference[o.lane[0].row][o.lane[0].bin]);
      elsif o.lane[1].here then
        y.reference[o.lane[1].row][o.lane[1].bin] := sat_inc(y.reference[o.lane[1].row][o.lane[1].bin]);
      end;
      if o.lane[0].here & o.lane[1].here then
        y.balance := (y.balance + COUNT_MOD - 1) % COUNT_MOD;
      else
        y.balance := (y.balance + COUNT_MOD - 2) % COUNT_MOD;
      end;
    end;
  end;

  -- sample total and drop count on the free clock, kept as their balance against the accepted samples
  if o.count_valid then
    y.balance := (y.balance + 2 + COUNT_MOD - o.count_drops) % COUNT_MOD;
  end;

  -- dump reads
  if start_dump then
    if y.balance != 0 then
      y.fault := SNAPSHOT_COUNTS;
    end;
    x.snap_outstanding := true;
    x.dumping := true;
    x.issue_row := 0;
  elsif o.dumping then
    if o.issue_row = ROWS & !o.dump_read & !o.dump_valid then
      x.dumping := false;
      undefine x.issue_row;
    end;
  end;

  if o.dumping & o.issue_row < ROWS & fifo_ready then
    x.dump_read := true;
    x.dump_row := o.issue_row;
    x.issue_row := o.issue_row + 1;
  else
    x.dump_read := false;
    undefine x.dump_row;
  end;

  x.dump_valid := o.dump_read;
  if o.dump_read then
    x.dump_valid_row := o.dump_row;
  else
    undefine x.dump_valid_row;
  end;

  if o.dump_valid then
    if !y.swept[o.dump_valid_row] then
      y.fault := DUMP_DATA;
    else
      for b : bin_t do
        if o.rdata[b] != y.reference[o.dump_valid_row][b] then
          y.fault := DUMP_DATA;
        end;
      end;
    end;
  end;

  -- snapshot acknowledge, returns after any delay
  if ack then
    x.snap_outstanding := false;
  end;

  -- sample total, drop count and reference restart with a clear
  if start_clear then
    y.balance := 0;
    for r : row_t do
      y.swept[r] := false;
      for b : bin_t do
        y.reference[r][b] := 0;
      end;
    end;
  end;
end;

function waiting(x : design_t) : boolean;
begin
  return x.arm_pending | x.clear_pending | x.dump_pending | x.clearing | x.dumping;
end;

-- run from a stopped state with no new word or command, the dump FIFO ready and the
-- acknowledge returned
function completes() : boolean;
var
  x : design_t;
  y : ghost_t;
  lanes : lanes_t;
begin
  x := d;
  y := g;
  undefine lanes;
  for n := 1 to PATIENCE do
    clock_edge(x, y, false, lanes, NO_COMMAND, x.dumping, x.snap_outstanding);
    if x.hold = 0 & !waiting(x) then
      return true;
    end;
  end;
  return false;
end;

-- after reset the sweep runs by itself over unknown macro contents
startstate "reset"
begin
  undefine d;
  undefine g;
  d.running := false;
  d.hold := 0;
  d.arm_pending := false;
  d.clear_pending := false;
  d.dump_pending := false;
  d.clearing := true;
  d.clear_row := 0;
  d.dumping := false;
  d.snap_outstanding := false;
  d.lane_valid := false;
  d.word_valid := false;
  d.upd_valid := false;
  d.inc_valid := false;
  d.use_read := false;
  d.use_last := false;
  d.count_valid := false;
  d.dump_read := false;
  d.dump_valid := false;
  for r : row_t do
    for b : bin_t do
      d.mem[r][b] := SAT;
    end;
  end;

  g.fault := NO_FAULT;
  g.balance := 0;
  for r : row_t do
    g.swept[r] := false;
    for b : bin_t do
      g.reference[r][b] := 0;
    end;
  end;
end;

-- running, no word this cycle
ruleset command : command_t; ack : boolean do
  rule "core_clk running, no word"
    d.running
    & (command = NO_COMMAND | command = STOP_ONLY | command = CLEAR_ONLY)
    & (!ack | d.snap_outstanding)
  ==>
  var lanes : lanes_t;
  begin
    undefine lanes;
    clock_edge(d, g, false, lanes, command, false, ack);
  end;
end;

-- running, a word with one or both lanes in this bank; a losing lane's row and bin do not matter
ruleset offer : offer_t; r : row_t; b : bin_t; command : command_t; ack : boolean do
  rule "core_clk running, word"
    d.running
    & (command = NO_COMMAND | command = STOP_ONLY | command = CLEAR_ONLY)
    & (!ack | d.snap_outstanding)
  ==>
  var lanes : lanes_t;
  begin
    undefine lanes;
    lanes[0].here := offer != LANE1_HERE;
    lanes[1].here := offer != LANE0_HERE;
    if offer = LANE1_HERE then
      lanes[1].row := r;
      lanes[1].bin := b;
    else
      lanes[0].row := r;
      lanes[0].bin := b;
      if offer = BOTH_HERE then
        lanes[1].row := r;
        lanes[1].bin := b;
      end;
    end;
    clock_edge(d, g, true, lanes, command, false, ack);
  end;
end;

-- stopped: commands, dump flow control and the snapshot acknowledge
ruleset command : command_t; fifo_ready : boolean; ack : boolean do
  rule "core_clk stopped"
    !d.running
    & (!fifo_ready | (d.dumping & d.issue_row < ROWS))
    & (!ack | d.snap_outstanding)
  ==>
  var lanes : lanes_t;
  begin
    undefine lanes;
    clock_edge(d, g, false, lanes, command, fifo_ready, ack);
  end;
end;

-- data: stored plus in flight equals the reference, and a dump reads it back
invariant "bin count equals reference"
  forall r : row_t do
    forall b : bin_t do
      !g.swept[r] | stored_plus_in_flight(d, r, b) = g.reference[r][b]
    end
  end;

invariant "dump word equals the reference" g.fault != DUMP_DATA;
invariant "increment uses the word read or written the cycle before" g.fault != STALE_WORD;

-- ownership: every offered sample is accepted or dropped
invariant "accepted plus dropped equals total when drained"
  d.running | d.hold != 0 | g.balance = 0;

invariant "dump snapshot equals accepted plus dropped" g.fault != SNAPSHOT_COUNTS;

-- order: no update lands after a clear started, sweep and dump own the ports
invariant "clear starts with no update in flight" g.fault != CLEAR_OVER_UPDATES;
invariant "update and sweep never share the write port" g.fault != WRITE_PORT_SHARED;
invariant "update and dump never share the read port" g.fault != READ_PORT_SHARED;
invariant "no lane sampled during a sweep or dump" !(d.lane_valid & (d.clearing | d.dumping));
invariant "no dump waits while running, a dump while running is refused" !(d.dump_pending & d.running);

-- deadlock: once stopped, every waiting operation completes when the inputs allow it
-- (a running state reaches a stopped one through the stop command)
invariant "waiting operations complete"
  d.running | !waiting(d) | completes();

cover "forwarding used" d.inc_valid & d.use_last;
cover "saturated bin hit" exists r : row_t do exists b : bin_t do g.reference[r][b] = SAT & in_flight(d, r, b) > 0 end end;
cover "lanes collide" d.upd_valid & d.word_valid & d.upd_drops = 1;
cover "arm deferred" d.arm_pending & (d.clearing | d.dumping);
cover "clear deferred while running" d.clear_pending & d.running;
cover "dump deferred during sweep" d.dump_pending & d.clearing;
cover "dump reads" d.dump_valid;
