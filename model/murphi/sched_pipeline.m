const
  BANKS: 3;                     -- banks 0 and 1 in group 0, bank 2 in group 1
  GROUPS: 2;
  ROWS: 2;
  QUEUE_DEPTH: 2;
  STEP_COLUMNS: 3;
  FAW_ACTS: 2;                  -- ACTs allowed in one tFAW window

  T_RCD: 2;
  T_RAS: 2;
  T_RP: 2;
  T_RC: 5;
  T_RTP: 2;
  T_WR: 3;
  T_CCD_S: 1;
  T_CCD_L: 2;
  T_RRD_L: 3;                   -- tRRD_S is 2 or 1, one start state each
  T_WTR_S: 2;
  T_WTR_L: 3;
  T_RTW: 2;
  T_FAW: 5;

  -- Finding R1 of the design review: the issue-register compare looks at the
  -- bank alone, for row or for column candidates. On only to show the failure.
  BANK_ONLY_ROW_BYPASS: false;
  BANK_ONLY_COL_BYPASS: false;

  -- A column may issue ahead of a PREA sent before it, when its row is open.
  -- On only to show the failure.
  COLUMNS_PASS_PREA: false;

  COUNTER_MAX: 3;               -- T_RC - 2
  ACT_AGE_MAX: 5;               -- largest rule that starts at an ACT
  PRE_AGE_MAX: 2;
  RD_AGE_MAX: 2;
  WR_AGE_MAX: 3;
  CHOICES: 2 + BANKS * 2;

type
  bank_t: 0..BANKS-1;
  group_t: 0..GROUPS-1;
  row_t: scalarset(ROWS);
  step_t: scalarset(2);
  seq_t: 0..STEP_COLUMNS-1;
  count_t: 0..STEP_COLUMNS;
  queue_count_t: 0..QUEUE_DEPTH;
  queue_index_t: 0..QUEUE_DEPTH-1;
  counter_t: 0..COUNTER_MAX;
  faw_index_t: 0..FAW_ACTS-1;
  choice_t: 0..CHOICES-1;       -- 0 wait, 1 start or end a step, then one per column

  row_op_t: enum { ACT, PRE, PREA };
  col_op_t: enum { RD, WR };
  generator_state_t: enum { GEN_IDLE, GEN_RUN };

  row_word_t: record
    op: row_op_t;
    bank: bank_t;               -- undefined for PREA
    row: row_t;                 -- ACT only
    last_col_seq: seq_t;        -- PRE and PREA, undefined when no column precedes
  end;

  col_word_t: record
    op: col_op_t;
    bank: bank_t;
    row: row_t;
    seq: seq_t;
    preas_ahead: queue_count_t; -- PREAs queued ahead of it
    step: step_t;               -- parity of its step, for the order check only
  end;

  -- Counters hold the next-state value, loaded with d - 2 from the issue
  -- register, and a ready bit is registered as counter = 0.
  bank_timer_t: record
    open: boolean;
    row: row_t;                 -- the open row, which a column compares with its own
    act: counter_t;             -- tRP, tRC
    col: counter_t;             -- tRCD
    ras: counter_t;
    column: counter_t;          -- tRTP, tWR
    ready_act: boolean;
    ready_col: boolean;
    ready_pre: boolean;
  end;

  group_timer_t: record
    ccd_l: counter_t;
    wtr_l: counter_t;
    rrd_l: counter_t;
    ready_ccd_l: boolean;
    ready_wtr_l: boolean;
    ready_rrd_l: boolean;
  end;

  checked_bank_t: record
    open: boolean;
    row: row_t;
    act_age: 0..ACT_AGE_MAX;
    pre_age: 0..PRE_AGE_MAX;
    rd_age: 0..RD_AGE_MAX;
    wr_age: 0..WR_AGE_MAX;
  end;

var
  -- GENERATOR
  gen_state: generator_state_t;
  gen_step: step_t;
  gen_next_seq: count_t;
  gen_open: array [bank_t] of row_t;
  gen_last_seq: array [bank_t] of seq_t;
  gen_since_prea: seq_t;
  gen_col: col_word_t;
  gen_need_pre: boolean;
  gen_need_act: boolean;

  -- QUEUES
  row_queue: array [queue_index_t] of row_word_t;
  row_count: queue_count_t;
  col_queue: array [queue_index_t] of col_word_t;
  col_count: queue_count_t;

  -- BANK TIMERS
  bank: array [bank_t] of bank_timer_t;
  group: array [group_t] of group_timer_t;
  ccd_s: counter_t;
  wtr_s: counter_t;
  rtw: counter_t;
  rrd_s: counter_t;
  faw: array [faw_index_t] of counter_t;   -- entry 0 follows the newest ACT
  ready_ccd_s: boolean;
  ready_wtr_s: boolean;
  ready_rtw: boolean;
  ready_rrd_s: boolean;
  faw_inside: 0..FAW_ACTS;                 -- registered, ACTs of the table inside the window

  t_rrd_s: 1..2;

  -- ISSUE REGISTER
  issue_row: row_word_t;                   -- undefined when empty
  issue_col: col_word_t;
  last_issued_seq: seq_t;

  -- CHECKER
  checked: array [bank_t] of checked_bank_t;
  checked_faw: array [faw_index_t] of 0..T_FAW;   -- ages of the newest ACTs
  checked_step: step_t;
  checked_next_seq: count_t;

-- HELPERS

function group_of(b: bank_t): group_t;
begin
  return b / 2;
end;

function load(d: 0..T_RC): counter_t;
begin
  if d <= 2 then return 0; endif;
  return d - 2;
end;

function count_down(c: counter_t): counter_t;
begin
  if c = 0 then return 0; endif;
  return c - 1;
end;

function larger(a: counter_t; b: counter_t): counter_t;
begin
  if a > b then return a; endif;
  return b;
end;

function row_valid(): boolean;
begin
  return !isundefined(issue_row.op);
end;

function col_valid(): boolean;
begin
  return !isundefined(issue_col.op);
end;

-- With R1 the issue-register compare drops every class that spans banks.
function row_compared(same_bank: boolean): boolean;
begin
  return !BANK_ONLY_ROW_BYPASS | same_bank;
end;

function col_compared(same_bank: boolean): boolean;
begin
  return !BANK_ONLY_COL_BYPASS | same_bank;
end;

-- ISSUE-REGISTER COMPARE

function col_blocked(w: col_word_t): boolean;
var same_bank: boolean;
var same_group: boolean;
begin
  if col_valid() then
    same_bank := issue_col.bank = w.bank;
    same_group := group_of(issue_col.bank) = group_of(w.bank);
    if T_CCD_S >= 2 & col_compared(same_bank) then return true; endif;
    if T_CCD_L >= 2 & same_group & col_compared(same_bank) then return true; endif;
    if issue_col.op = WR & w.op = RD then
      if T_WTR_S >= 2 & col_compared(same_bank) then return true; endif;
      if T_WTR_L >= 2 & same_group & col_compared(same_bank) then return true; endif;
    endif;
    if issue_col.op = RD & w.op = WR then
      if T_RTW >= 2 & col_compared(same_bank) then return true; endif;
    endif;
  endif;
  if row_valid() then
    if issue_row.op = PREA then return true; endif;
    if issue_row.bank = w.bank then
      if issue_row.op = PRE | T_RCD >= 2 then return true; endif;
    endif;
  endif;
  return false;
end;

function act_blocked(b: bank_t): boolean;
var same_bank: boolean;
var same_group: boolean;
begin
  if row_valid() then
    if issue_row.op = PREA then return T_RP >= 2; endif;
    same_bank := issue_row.bank = b;
    same_group := group_of(issue_row.bank) = group_of(b);
    if same_bank then return true; endif;
    if issue_row.op = ACT then
      if t_rrd_s >= 2 & row_compared(same_bank) then return true; endif;
      if T_RRD_L >= 2 & same_group & row_compared(same_bank) then return true; endif;
    endif;
  endif;
  return false;
end;

-- The ACT in the issue register is not in the table yet.
function faw_full(): boolean;
var inside: 0..FAW_ACTS+1;
begin
  inside := faw_inside;
  if row_valid() then
    if issue_row.op = ACT & row_compared(false) then inside := inside + 1; endif;
  endif;
  return inside >= FAW_ACTS;
end;

function pre_blocked(b: bank_t): boolean;
begin
  if col_valid() then
    if issue_col.bank = b & (issue_col.op = RD ? T_RTP : T_WR) >= 2 then return true; endif;
  endif;
  if row_valid() then
    if issue_row.op = ACT & issue_row.bank = b & T_RAS >= 2 then return true; endif;
  endif;
  return false;
end;

-- CANDIDATES

function last_column_issued(w: row_word_t): boolean;
begin
  if isundefined(w.last_col_seq) then return true; endif;
  if isundefined(last_issued_seq) then return false; endif;
  return last_issued_seq >= w.last_col_seq;
end;

-- Readiness from the registered bits alone, before the issue-register compare
function col_ready(hold: boolean): boolean;
begin
  if col_count = 0 then return false; endif;
  alias w: col_queue[0] do
    if !(COLUMNS_PASS_PREA | w.preas_ahead = 0) then return false; endif;
    if !bank[w.bank].ready_col | bank[w.bank].row != w.row then return false; endif;
    if !ready_ccd_s | !group[group_of(w.bank)].ready_ccd_l then return false; endif;
    if w.op = RD then
      return !hold & ready_wtr_s & group[group_of(w.bank)].ready_wtr_l;
    endif;
    return ready_rtw;
  end;
end;

function act_ready(): boolean;
begin
  alias w: row_queue[0] do
    return row_count > 0 & w.op = ACT & bank[w.bank].ready_act & ready_rrd_s
      & group[group_of(w.bank)].ready_rrd_l;
  end;
end;

function col_go(hold: boolean): boolean;
begin
  return col_ready(hold) & !col_blocked(col_queue[0]);
end;

function row_go(): boolean;
begin
  if row_count = 0 then return false; endif;
  alias w: row_queue[0] do
    switch w.op
      case ACT:
        return act_ready() & !faw_full() & !act_blocked(w.bank);
      case PRE:
        return bank[w.bank].ready_pre & last_column_issued(w) & !pre_blocked(w.bank);
      case PREA:
        if row_valid() then
          if issue_row.op = ACT & T_RAS >= 2 then return false; endif;
        endif;
        return last_column_issued(w)
          & forall b: bank_t do !bank[b].open | (bank[b].ready_pre & !pre_blocked(b)) endforall;
    endswitch;
  end;
  return false;
end;

-- CHECKER
-- Distances come from the issued commands alone. A row command is taken
-- before the column command of the same cycle, which then sees it at age 0.

procedure check_close(b: bank_t);
begin
  alias c: checked[b] do
    if c.act_age < T_RAS then error "tRAS"; endif;
    if c.rd_age < T_RTP then error "tRTP"; endif;
    if c.wr_age < T_WR then error "tWR"; endif;
    c.open := false;
    undefine c.row;
    c.pre_age := 0;
  end;
end;

procedure check_row(w: row_word_t);
var inside: 0..FAW_ACTS;
begin
  switch w.op
    case ACT:
      alias c: checked[w.bank] do
        if c.open then error "ACT to an open bank"; endif;
        if c.pre_age < T_RP then error "tRP"; endif;
        if c.act_age < T_RC then error "tRC"; endif;
      end;
      for b: bank_t do
        if b != w.bank then
          if checked[b].act_age < t_rrd_s then error "tRRD_S"; endif;
          if group_of(b) = group_of(w.bank) & checked[b].act_age < T_RRD_L then
            error "tRRD_L";
          endif;
        endif;
      end;
      inside := 0;
      for k: faw_index_t do
        if checked_faw[k] < T_FAW then inside := inside + 1; endif;
      end;
      if inside >= FAW_ACTS then error "tFAW"; endif;
      for k: faw_index_t do
        if k > 0 then checked_faw[FAW_ACTS - k] := checked_faw[FAW_ACTS - k - 1]; endif;
      end;
      checked_faw[0] := 0;
      checked[w.bank].open := true;
      checked[w.bank].row := w.row;
      checked[w.bank].act_age := 0;
    case PRE:
      if !checked[w.bank].open then error "PRE to a closed bank"; endif;
      check_close(w.bank);
    case PREA:
      for b: bank_t do
        if checked[b].open then check_close(b); endif;
      end;
  endswitch;
end;

procedure check_col(w: col_word_t);
var age: 0..WR_AGE_MAX;
begin
  alias c: checked[w.bank] do
    if !c.open then error "column to a closed bank"; endif;
    if c.row != w.row then error "column reaches another row than its own"; endif;
    if c.act_age < T_RCD then error "tRCD"; endif;
  end;
  for b: bank_t do
    age := checked[b].rd_age;
    if checked[b].wr_age < age then age := checked[b].wr_age; endif;
    if age < T_CCD_S then error "tCCD_S"; endif;
    if group_of(b) = group_of(w.bank) & age < T_CCD_L then error "tCCD_L"; endif;
    if w.op = RD then
      if checked[b].wr_age < T_WTR_S then error "tWTR_S"; endif;
      if group_of(b) = group_of(w.bank) & checked[b].wr_age < T_WTR_L then error "tWTR_L"; endif;
    else
      if checked[b].rd_age < T_RTW then error "tRTW"; endif;
    endif;
  end;
  if w.op = RD then checked[w.bank].rd_age := 0; else checked[w.bank].wr_age := 0; endif;

  -- Order
  if w.step != checked_step then
    if w.seq != 0 then error "step starts with a later column"; endif;
    checked_step := w.step;
    checked_next_seq := 1;
  else
    if w.seq != checked_next_seq then error "column out of stream order"; endif;
    checked_next_seq := checked_next_seq + 1;
  endif;
end;

procedure age_checker();
begin
  for b: bank_t do
    alias c: checked[b] do
      if c.act_age < ACT_AGE_MAX then c.act_age := c.act_age + 1; endif;
      if c.pre_age < PRE_AGE_MAX then c.pre_age := c.pre_age + 1; endif;
      if c.rd_age < RD_AGE_MAX then c.rd_age := c.rd_age + 1; endif;
      if c.wr_age < WR_AGE_MAX then c.wr_age := c.wr_age + 1; endif;
    end;
  end;
  for k: faw_index_t do
    if checked_faw[k] < T_FAW then checked_faw[k] := checked_faw[k] + 1; endif;
  end;
end;

-- TIMER UPDATE FROM THE ISSUE REGISTER

procedure update_timers();
var act_issued: boolean;
var rd_issued: boolean;
var wr_issued: boolean;
begin
  act_issued := false;
  rd_issued := false;
  wr_issued := false;
  if row_valid() then act_issued := issue_row.op = ACT; endif;
  if col_valid() then
    rd_issued := issue_col.op = RD;
    wr_issued := issue_col.op = WR;
  endif;

  for b: bank_t do
    alias t: bank[b] do
      t.act := count_down(t.act);
      t.col := count_down(t.col);
      t.ras := count_down(t.ras);
      t.column := count_down(t.column);
      if row_valid() then
        if issue_row.op = PREA then
          if t.open then
            t.act := larger(t.act, load(T_RP));
            t.open := false;
            undefine t.row;
          endif;
        elsif issue_row.bank = b then
          if issue_row.op = ACT then
            t.act := larger(t.act, load(T_RC));
            t.col := load(T_RCD);
            t.ras := load(T_RAS);
            t.open := true;
            t.row := issue_row.row;
          else
            t.act := larger(t.act, load(T_RP));
            t.open := false;
            undefine t.row;
          endif;
        endif;
      endif;
      if col_valid() then
        if issue_col.bank = b then
          t.column := larger(t.column, load(issue_col.op = RD ? T_RTP : T_WR));
        endif;
      endif;
      t.ready_act := !t.open & t.act = 0;
      t.ready_col := t.open & t.col = 0;
      t.ready_pre := t.open & t.ras = 0 & t.column = 0;
    end;
  end;

  for h: group_t do
    alias t: group[h] do
      t.ccd_l := count_down(t.ccd_l);
      t.wtr_l := count_down(t.wtr_l);
      t.rrd_l := count_down(t.rrd_l);
      if col_valid() then
        if group_of(issue_col.bank) = h then
          t.ccd_l := load(T_CCD_L);
          if wr_issued then t.wtr_l := load(T_WTR_L); endif;
        endif;
      endif;
      if act_issued then
        if group_of(issue_row.bank) = h then t.rrd_l := load(T_RRD_L); endif;
      endif;
      t.ready_ccd_l := t.ccd_l = 0;
      t.ready_wtr_l := t.wtr_l = 0;
      t.ready_rrd_l := t.rrd_l = 0;
    end;
  end;

  ccd_s := count_down(ccd_s);
  wtr_s := count_down(wtr_s);
  rtw := count_down(rtw);
  rrd_s := count_down(rrd_s);
  for k: faw_index_t do faw[k] := count_down(faw[k]); end;
  if rd_issued | wr_issued then ccd_s := load(T_CCD_S); endif;
  if wr_issued then wtr_s := load(T_WTR_S); endif;
  if rd_issued then rtw := load(T_RTW); endif;
  if act_issued then
    rrd_s := load(t_rrd_s);
    for k: faw_index_t do
      if k > 0 then faw[FAW_ACTS - k] := faw[FAW_ACTS - k - 1]; endif;
    end;
    faw[0] := load(T_FAW);
  endif;
  ready_ccd_s := ccd_s = 0;
  ready_wtr_s := wtr_s = 0;
  ready_rtw := rtw = 0;
  ready_rrd_s := rrd_s = 0;
  faw_inside := 0;
  for k: faw_index_t do
    if faw[k] != 0 then faw_inside := faw_inside + 1; endif;
  end;
end;

-- QUEUES

procedure pop_row();
begin
  for i: queue_index_t do
    if i + 1 < row_count then row_queue[i] := row_queue[i + 1]; endif;
  end;
  row_count := row_count - 1;
  undefine row_queue[row_count];
end;

procedure pop_col();
begin
  for i: queue_index_t do
    if i + 1 < col_count then col_queue[i] := col_queue[i + 1]; endif;
  end;
  col_count := col_count - 1;
  undefine col_queue[col_count];
end;

function queued_preas(): queue_count_t;
var n: queue_count_t;
begin
  n := 0;
  for i: queue_index_t do
    if i < row_count then
      if row_queue[i].op = PREA then n := n + 1; endif;
    endif;
  end;
  return n;
end;

function column_queued(s: seq_t): boolean;
begin
  for i: queue_index_t do
    if i < col_count then
      if col_queue[i].seq = s then return true; endif;
    endif;
  end;
  return false;
end;

procedure push_row(op: row_op_t; b: bank_t; r: row_t; last: seq_t);
begin
  alias word: row_queue[row_count] do
    word.op := op;
    if isundefined(b) then undefine word.bank; else word.bank := b; endif;
    if isundefined(r) then undefine word.row; else word.row := r; endif;
    if isundefined(last) then undefine word.last_col_seq; else word.last_col_seq := last; endif;
  end;
  row_count := row_count + 1;
end;

-- GENERATOR

function other_step(s: step_t): step_t;
var other: step_t;
begin
  for t: step_t do
    if t != s then other := t; endif;
  end;
  return other;
end;

procedure generator_closes_all();
begin
  for b: bank_t do
    undefine gen_open[b];
    undefine gen_last_seq[b];
  end;
  undefine gen_since_prea;
end;

-- The generator sends at most one row word and one column word per cycle.
procedure generator_moves(choice: choice_t; r: row_t);
var index: 0..CHOICES;
var b: bank_t;
var no_bank: bank_t;
var no_row: row_t;
var no_seq: seq_t;
var row_sent: boolean;
begin
  undefine no_bank;
  undefine no_row;
  undefine no_seq;
  row_sent := false;

  -- Next column or step boundary
  if choice = 1 then
    if gen_state = GEN_IDLE then
      gen_state := GEN_RUN;
      gen_step := other_step(gen_step);
      gen_next_seq := 0;
    else
      push_row(PREA, no_bank, no_row, gen_since_prea);
      generator_closes_all();
      gen_state := GEN_IDLE;
      gen_next_seq := 0;
      row_sent := true;
    endif;
  elsif choice >= 2 then
    index := choice - 2;
    b := index / 2;
    gen_col.bank := b;
    gen_col.row := r;
    gen_col.op := index % 2 = 0 ? RD : WR;
    gen_col.seq := gen_next_seq;
    gen_col.step := gen_step;
    gen_need_pre := !isundefined(gen_open[b]);
    if gen_need_pre then gen_need_pre := gen_open[b] != gen_col.row; endif;
    gen_need_act := isundefined(gen_open[b]) | gen_need_pre;
  endif;

  if isundefined(gen_col.seq) then return; endif;

  -- Row words of the column
  if !row_sent & row_count < QUEUE_DEPTH then
    if gen_need_pre then
      push_row(PRE, gen_col.bank, no_row, gen_last_seq[gen_col.bank]);
      undefine gen_open[gen_col.bank];
      undefine gen_last_seq[gen_col.bank];
      gen_need_pre := false;
    elsif gen_need_act then
      push_row(ACT, gen_col.bank, gen_col.row, no_seq);
      gen_open[gen_col.bank] := gen_col.row;
      gen_need_act := false;
    endif;
  endif;

  -- The column, at the earliest with its ACT
  if !gen_need_pre & !gen_need_act & col_count < QUEUE_DEPTH then
    gen_col.preas_ahead := queued_preas();
    col_queue[col_count] := gen_col;
    col_count := col_count + 1;
    gen_last_seq[gen_col.bank] := gen_col.seq;
    gen_since_prea := gen_col.seq;
    gen_next_seq := gen_next_seq + 1;
    undefine gen_col;
    gen_need_pre := false;
    gen_need_act := false;
  endif;
end;

function choice_allowed(choice: choice_t): boolean;
begin
  if choice = 0 then return true; endif;
  if choice = 1 then
    if gen_state = GEN_IDLE then return true; endif;
    return isundefined(gen_col.seq) & gen_next_seq > 0 & row_count < QUEUE_DEPTH;
  endif;
  return gen_state = GEN_RUN & isundefined(gen_col.seq) & gen_next_seq < STEP_COLUMNS;
end;

-- CLOCK
-- One rule is one cycle. The issue register is checked, the decision reads
-- the registered ready bits and the issue register, and every register then
-- takes its next value.

procedure cycle(hold: boolean; choice: choice_t; r: row_t);
var row_pick: row_word_t;
var col_pick: col_word_t;
var take_row: boolean;
var take_col: boolean;
begin
  -- Checker on the issued commands
  age_checker();
  if row_valid() then check_row(issue_row); endif;
  if col_valid() then check_col(issue_col); endif;

  -- Decision
  take_row := row_go();
  take_col := col_go(hold);
  undefine row_pick;
  undefine col_pick;
  if take_row then row_pick := row_queue[0]; endif;
  if take_col then col_pick := col_queue[0]; endif;

  -- A PRE or PREA gives way to a column of its bank picked in the same cycle.
  if take_row & take_col then
    if row_pick.op = PREA | (row_pick.op = PRE & row_pick.bank = col_pick.bank) then
      take_row := false;
      undefine row_pick;
    endif;
  endif;

  cover "column of the same group held by the issue register alone"
    col_ready(hold) & !take_col & col_valid()
    & group_of(issue_col.bank) = group_of(col_queue[0].bank) & issue_col.bank != col_queue[0].bank;
  cover "RD after a WR of another group held by the issue register alone"
    col_ready(hold) & !take_col & col_valid() & issue_col.op = WR & col_queue[0].op = RD
    & group_of(issue_col.bank) != group_of(col_queue[0].bank);
  cover "WR after a RD held by the issue register alone"
    col_ready(hold) & !take_col & col_valid() & issue_col.op = RD & col_queue[0].op = WR
    & group_of(issue_col.bank) != group_of(col_queue[0].bank);
  cover "ACT after an ACT of another bank held by the issue register alone"
    act_ready() & !take_row & row_valid() & issue_row.op = ACT & faw_inside + 1 < FAW_ACTS;
  cover "ACT held by the issue register in the tFAW count"
    act_ready() & !take_row & row_valid() & issue_row.op = ACT & faw_inside + 1 = FAW_ACTS
    & !act_blocked(row_queue[0].bank);
  cover "columns back to back"
    take_col & col_valid();

  -- Timers from the issue register
  update_timers();

  -- Queues
  if take_row then
    if row_pick.op = PREA then
      for i: queue_index_t do
        if i < col_count then
          if col_queue[i].preas_ahead > 0 then
            col_queue[i].preas_ahead := col_queue[i].preas_ahead - 1;
          endif;
        endif;
      end;
      undefine last_issued_seq;
    endif;
    pop_row();
  endif;
  if take_col then
    last_issued_seq := col_pick.seq;
    pop_col();
  endif;

  -- Issue register
  issue_row := row_pick;
  issue_col := col_pick;

  generator_moves(choice, r);
end;

-- fail_hold matters only to a RD at the head, and the row only to a new column.
function hold_matters(): boolean;
begin
  if col_count = 0 then return false; endif;
  return col_queue[0].op = RD;
end;

ruleset hold: boolean; choice: 0..1 do
  rule "cycle"
    choice_allowed(choice) & (!hold | hold_matters())
  ==>
  var no_row: row_t;
  begin
    undefine no_row;
    cycle(hold, choice, no_row);
  end;
end;

ruleset hold: boolean; choice: 2..CHOICES-1; r: row_t do
  rule "cycle with a new column"
    choice_allowed(choice) & (!hold | hold_matters())
  ==>
  begin
    cycle(hold, choice, r);
  end;
end;

-- START

procedure reset(rrd_s_time: 1..2);
begin
  t_rrd_s := rrd_s_time;
  gen_state := GEN_IDLE;
  for s: step_t do gen_step := s; end;
  gen_next_seq := 0;
  generator_closes_all();
  undefine gen_col;
  gen_need_pre := false;
  gen_need_act := false;

  undefine row_queue;
  row_count := 0;
  undefine col_queue;
  col_count := 0;

  for b: bank_t do
    bank[b].open := false;
    undefine bank[b].row;
    bank[b].act := 0;
    bank[b].col := 0;
    bank[b].ras := 0;
    bank[b].column := 0;
    bank[b].ready_act := true;
    bank[b].ready_col := false;
    bank[b].ready_pre := false;
    checked[b].open := false;
    undefine checked[b].row;
    checked[b].act_age := ACT_AGE_MAX;
    checked[b].pre_age := PRE_AGE_MAX;
    checked[b].rd_age := RD_AGE_MAX;
    checked[b].wr_age := WR_AGE_MAX;
  end;
  for h: group_t do
    group[h].ccd_l := 0;
    group[h].wtr_l := 0;
    group[h].rrd_l := 0;
    group[h].ready_ccd_l := true;
    group[h].ready_wtr_l := true;
    group[h].ready_rrd_l := true;
  end;
  ccd_s := 0;
  wtr_s := 0;
  rtw := 0;
  rrd_s := 0;
  for k: faw_index_t do
    faw[k] := 0;
    checked_faw[k] := T_FAW;
  end;
  ready_ccd_s := true;
  ready_wtr_s := true;
  ready_rtw := true;
  ready_rrd_s := true;
  faw_inside := 0;

  undefine issue_row;
  undefine issue_col;
  undefine last_issued_seq;

  checked_step := gen_step;
  checked_next_seq := 0;
end;

startstate "tRRD_S of 2"
begin
  reset(2);
end;

-- With tRRD_S of 1 only the tFAW count of the issue register stops an ACT
-- right behind an ACT of another group.
startstate "tRRD_S of 1"
begin
  reset(1);
end;

-- PROPERTIES

-- NO DEADLOCK
-- Without an issue every counter runs out within T_RC cycles. If no head can
-- go once the counters are out and the issue register is empty, nothing will
-- ever change, so that state is a deadlock. Each queue issues in order, so
-- this check stands for every queued command issuing in the end.

function quiescent(): boolean;
begin
  if row_valid() | col_valid() then return false; endif;
  if ccd_s != 0 | wtr_s != 0 | rtw != 0 | rrd_s != 0 then return false; endif;
  for k: faw_index_t do
    if faw[k] != 0 then return false; endif;
  end;
  for h: group_t do
    if group[h].ccd_l != 0 | group[h].wtr_l != 0 | group[h].rrd_l != 0 then return false; endif;
  end;
  for b: bank_t do
    if bank[b].act != 0 | bank[b].col != 0 | bank[b].ras != 0 | bank[b].column != 0 then
      return false;
    endif;
  end;
  return true;
end;

-- A column that issued ahead of a PREA is forgotten when the PREA issues, and
-- a later PRE or PREA that waits for it would wait for ever.
invariant "no PRE or PREA waits for a column that has issued"
  forall i: queue_index_t do
    i < row_count ->
      (isundefined(row_queue[i].last_col_seq) | last_column_issued(row_queue[i])
       | column_queued(row_queue[i].last_col_seq))
  endforall;

invariant "a queued command can issue once the timers are out"
  quiescent() & (row_count > 0 | col_count > 0) -> row_go() | col_go(false);
