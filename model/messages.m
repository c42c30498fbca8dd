-- Move protocol messages

-- One job with a two-page cycle inside the target. Frame 0 is T+a, frame 1
-- is T+b and frame 2 is the hole Z. Subpage a starts in T+b and subpage b in
-- T+a, so the walker issues move 0 (a, T+b to Z), move 1 (b, T+a to T+b) and
-- move 2 (a, Z to T+a). One tick stands for the aging unit. A host access
-- is accepted within WINDOW - 1 ticks of its tracker lookup, so an engine
-- access that waits WINDOW ticks (G + D) always comes after it.

-- The host reaches only the line TRACK_PAGE, TRACK_LINE. Lines are claimed,
-- copied and aged independently, so host traffic on another line only
-- delays its own copy, which the free order of the engine rules already
-- covers. Run once with each page tracked.

const
  FAULT: 0;
  HOT: false;
  WINDOW: 3;
  AGE: 3;
  MAXV: 3;
  NMSG: 2;
  RESET_WAIT: 3;
  TRACK_PAGE: 0;
  TRACK_LINE: 0;

type
  frame_t: 0..2;
  page_t: 0..1;
  line_t: 0..1;
  move_t: 0..2;
  trk_ref: 0..3;
  ver_t: 0..MAXV;
  age_t: 0..AGE;
  count_t: 0..3;

  data_t: record
    owner: 0..2;
    ver: ver_t;
    bad: boolean;
  end;

  kind_t: enum { Read, WriteFull, WritePartial };

  msg_t: record
    kind: kind_t;
    frame: frame_t;
    line: line_t;
    page: page_t;
    ver: ver_t;
    age: 0..WINDOW-1;
  end;

  eng_t: enum { Idle, Reading, Staged, Port };

  tline_t: record
    written: boolean;
    wage: age_t;
    dirty: boolean;
    dage: age_t;
    eng: eng_t;
    edata: data_t;
  end;

  trk_state_t: enum { Waiting, Live, Released };

  trk_t: record
    state: trk_state_t;
    young: age_t;
    switched: boolean;
    predw: trk_ref;
    predr: trk_ref;
    line: array [line_t] of tline_t;
  end;

  job_t: enum { Active, Aborted, Repaired };

var
  mem: array [frame_t] of array [line_t] of data_t;
  table: array [page_t] of frame_t;
  cur: array [page_t] of array [line_t] of ver_t;
  msgs: array [0..NMSG-1] of msg_t;
  count: 0..NMSG;
  trk: array [move_t] of trk_t;
  rereads: array [move_t] of count_t;
  job: job_t;
  rtimer: 0..RESET_WAIT;
  hotgap: age_t;
  resets: boolean;

-- Walker order
function move_page(m: move_t): page_t;
begin
  return (m = 1) ? 1 : 0;
end;

function move_src(m: move_t): frame_t;
begin
  return (m = 0) ? 1 : ((m = 1) ? 0 : 2);
end;

function move_dst(m: move_t): frame_t;
begin
  return (m = 0) ? 2 : ((m = 1) ? 1 : 0);
end;

-- Fault 2 ages one tick short of the window
function aged(a: age_t): boolean;
begin
  return (FAULT = 2) ? a >= AGE - 1 : a >= AGE;
end;

function owner_of(p: page_t): trk_ref;
begin
  for m: move_t do
    if trk[m].state = Live & move_page(m) = p then
      return m;
    endif;
  endfor;
  return 3;
end;

-- Line of Y emptied by its predecessor
function yfree(m: move_t; l: line_t): boolean;
var pred: trk_ref;
begin
  pred := trk[m].predw;
  if pred = 3 then
    return true;
  endif;
  if trk[pred].state != Live then
    return true;
  endif;
  return trk[pred].line[l].written & aged(trk[pred].line[l].wage);
end;

-- Line of X filled by its predecessor
function xfull(m: move_t; l: line_t): boolean;
var pred: trk_ref;
begin
  pred := trk[m].predr;
  if pred = 3 then
    return true;
  endif;
  if trk[pred].state != Live then
    return true;
  endif;
  return trk[pred].line[l].written;
end;

-- Frame that a read issued now would reach
function current_frame(p: page_t; l: line_t): frame_t;
var t: trk_ref;
begin
  t := owner_of(p);
  if t = 3 then
    return table[p];
  endif;
  if trk[t].line[l].written then
    return move_dst(t);
  endif;
  return move_src(t);
end;

-- Store a line, refusing older data over the current copy
procedure store(f: frame_t; l: line_t; d: data_t);
begin
  if !d.bad & mem[f][l].owner = d.owner & !mem[f][l].bad then
    if mem[f][l].ver > d.ver & current_frame(d.owner, l) = f then
      error "older data overwrote the current copy";
    endif;
  endif;
  mem[f][l] := d;
end;

procedure drop_msg(i: 0..NMSG-1);
begin
  for j: 0..NMSG-2 do
    if j >= i & j + 1 < count then
      msgs[j] := msgs[j + 1];
    endif;
  endfor;
  undefine msgs[count - 1];
  count := count - 1;
end;

procedure clear_line(var tl: tline_t);
begin
  tl.written := false;
  undefine tl.wage;
  tl.dirty := false;
  undefine tl.dage;
  tl.eng := Idle;
  undefine tl.edata;
end;

-- Initial memory and table
-- A run without resets is split off at the start, so that completion is
-- checked without the escape through recovery.
ruleset with_resets: boolean do
startstate
begin
  resets := with_resets & !HOT;
  for l: line_t do
    mem[0][l].owner := 1;
    mem[0][l].ver := 0;
    mem[0][l].bad := false;
    mem[1][l].owner := 0;
    mem[1][l].ver := 0;
    mem[1][l].bad := false;
    mem[2][l].owner := 2;
    mem[2][l].ver := 0;
    mem[2][l].bad := false;
  endfor;
  table[0] := 1;
  table[1] := 0;
  for p: page_t do
    for l: line_t do
      cur[p][l] := 0;
    endfor;
  endfor;
  undefine msgs;
  count := 0;
  for m: move_t do
    trk[m].state := Waiting;
    undefine trk[m].young;
    trk[m].switched := false;
    trk[m].predw := 3;
    trk[m].predr := 3;
    undefine trk[m].line;
    rereads[m] := 0;
  endfor;
  job := Active;
  rtimer := 0;
  hotgap := 0;
end;
end;

-- Advance time
rule "tick"
  (forall i: 0..NMSG-1 do i >= count | msgs[i].age + 1 < WINDOW endforall)
  & (!HOT | job != Active | hotgap + 1 < AGE)
==>
  for i: 0..NMSG-1 do
    if i < count then
      msgs[i].age := msgs[i].age + 1;
    endif;
  endfor;
  for m: move_t do
    if trk[m].state = Live then
      if trk[m].young < AGE then
        trk[m].young := trk[m].young + 1;
      endif;
      for l: line_t do
        alias tl: trk[m].line[l] do
          if tl.written & tl.wage < AGE then
            tl.wage := tl.wage + 1;
          endif;
          if !isundefined(tl.dage) then
            if tl.dage + 1 >= AGE then
              undefine tl.dage;
            else
              tl.dage := tl.dage + 1;
            endif;
          endif;
        endalias;
      endfor;
    endif;
  endfor;
  if job = Aborted & rtimer < RESET_WAIT then
    rtimer := rtimer + 1;
  endif;
  if HOT & hotgap < AGE then
    hotgap := hotgap + 1;
  endif;
end;

-- Host header through the redirect
ruleset p: page_t; l: line_t; k: kind_t do
  rule "host header"
    job != Aborted & count < NMSG
    & (HOT | k = Read | cur[p][l] < MAXV)
    & p = TRACK_PAGE & l = TRACK_LINE
    & !(HOT & k = WritePartial)
  ==>
  var t: trk_ref;
      f: frame_t;
  begin
    t := owner_of(p);
    if t = 3 then
      f := table[p];
    else
      alias tl: trk[t].line[l] do
        if tl.written then
          f := move_dst(t);
        elsif k = WriteFull & FAULT != 5 & tl.dirty
              & (tl.eng = Idle | FAULT = 1) & yfree(t, l) then
          f := move_dst(t);
          tl.written := true;
          tl.wage := 0;
        else
          f := move_src(t);
          if k != Read then
            tl.dirty := true;
            tl.dage := 0;
          endif;
        endif;
      endalias;
    endif;

    if k != Read & !HOT then
      cur[p][l] := cur[p][l] + 1;
    endif;
    if HOT & k = WriteFull then
      hotgap := 0;
    endif;

    msgs[count].kind := k;
    msgs[count].frame := f;
    msgs[count].line := l;
    msgs[count].page := p;
    msgs[count].ver := cur[p][l];
    msgs[count].age := 0;
    count := count + 1;
  end;
end;

-- Host access accepted by the controller
ruleset i: 0..NMSG-1 do
  rule "host accepted"
    i < count
    & (forall j: 0..NMSG-1 do
         j >= i | msgs[j].frame != msgs[i].frame | msgs[j].line != msgs[i].line
       endforall)
  ==>
  var d: data_t;
  begin
    alias m: msgs[i]; c: mem[m.frame][m.line] do
      d.owner := m.page;
      d.ver := m.ver;
      d.bad := false;
      switch m.kind
      case Read:
        if !HOT & (c.owner != m.page | c.ver != m.ver | c.bad) then
          error "host read returned stale data";
        endif;
      case WriteFull:
        store(m.frame, m.line, d);
      case WritePartial:
        if c.owner != m.page | c.bad
           | c.ver + (HOT ? 0 : 1) != m.ver then
          d.bad := true;
        endif;
        store(m.frame, m.line, d);
      endswitch;
    endalias;
    drop_msg(i);
  end;
end;

-- Walker allocation
ruleset m: move_t do
  rule "allocate"
    job = Active & trk[m].state = Waiting
    & (m = 0 | trk[m - 1].state != Waiting)
    & (m != 2 | (FAULT = 3 ? trk[0].switched : trk[0].state = Released))
  ==>
    trk[m].state := Live;
    trk[m].young := 0;
    trk[m].switched := false;
    for o: move_t do
      if o != m & trk[o].state = Live then
        if move_src(o) = move_dst(m) then
          trk[m].predw := o;
        endif;
        if move_dst(o) = move_src(m) then
          trk[m].predr := o;
        endif;
      endif;
    endfor;
    for l: line_t do
      clear_line(trk[m].line[l]);
    endfor;
  end;
end;

-- Slice copy of one line
ruleset m: move_t; l: line_t do
  rule "claim"
    job = Active & trk[m].state = Live
    & !trk[m].line[l].written & trk[m].line[l].eng = Idle
    & aged(trk[m].young) & isundefined(trk[m].line[l].dage)
    & xfull(m, l)
  ==>
    trk[m].line[l].eng := Reading;
    trk[m].line[l].dirty := false;
  end;

  rule "engine read accepted"
    trk[m].state = Live & trk[m].line[l].eng = Reading
  ==>
    trk[m].line[l].edata := mem[move_src(m)][l];
    trk[m].line[l].eng := Staged;
  end;

  -- Fault 4 checks dirty only when the data leaves staging
  rule "write leaves staging"
    trk[m].state = Live & trk[m].line[l].eng = Staged & yfree(m, l)
  ==>
    if FAULT = 4 & trk[m].line[l].dirty then
      trk[m].line[l].eng := Idle;
      undefine trk[m].line[l].edata;
      if l = 0 & rereads[m] < 3 then
        rereads[m] := rereads[m] + 1;
      endif;
    else
      trk[m].line[l].eng := Port;
    endif;
  end;

  rule "engine write accepted"
    trk[m].state = Live & trk[m].line[l].eng = Port
  ==>
    alias tl: trk[m].line[l] do
      store(move_dst(m), l, tl.edata);
      tl.eng := Idle;
      undefine tl.edata;
      if !tl.written then
        if !tl.dirty | FAULT = 4 then
          tl.written := true;
          tl.wage := 0;
        elsif l = 0 & rereads[m] < 3 then
          rereads[m] := rereads[m] + 1;
        endif;
      endif;
    endalias;
  end;
end;

-- Table switch and release
ruleset m: move_t do
  rule "table switch"
    job = Active & trk[m].state = Live & !trk[m].switched
    & (forall l: line_t do trk[m].line[l].written endforall)
  ==>
    table[move_page(m)] := move_dst(m);
    trk[m].switched := true;
  end;

  rule "release"
    job = Active & trk[m].state = Live & trk[m].switched
    & (forall l: line_t do
         aged(trk[m].line[l].wage) & trk[m].line[l].eng = Idle
       endforall)
  ==>
    trk[m].state := Released;
    undefine trk[m].young;
    undefine trk[m].line;
    for o: move_t do
      if trk[o].predw = m then
        trk[o].predw := 3;
      endif;
      if trk[o].predr = m then
        trk[o].predr := 3;
      endif;
    endfor;
  end;
end;

-- Reset of the mclk domain in mid-job
ruleset landed: boolean do
  rule "mclk reset"
    resets & job = Active & (exists m: move_t do trk[m].state = Live endexists)
  ==>
    for m: move_t do
      if trk[m].state = Live then
        for l: line_t do
          alias tl: trk[m].line[l] do
            if tl.eng = Port & landed then
              store(move_dst(m), l, tl.edata);
            endif;
            tl.eng := Idle;
            undefine tl.edata;
          endalias;
        endfor;
      endif;
    endfor;
    job := Aborted;
    rtimer := 0;
  end;
end;

-- Firmware completes each aborted move
-- Moves are completed in allocation order, because a later move fills the
-- frame that an earlier one still has to empty. Fault 6 takes any order.
ruleset m: move_t do
  rule "repair move"
    job = Aborted & rtimer >= RESET_WAIT & trk[m].state = Live
    & (FAULT = 6 | ((trk[m].predw = 3 | trk[trk[m].predw].state != Live)
                    & (trk[m].predr = 3 | trk[trk[m].predr].state != Live)))
  ==>
    for l: line_t do
      if !trk[m].line[l].written then
        store(move_dst(m), l, mem[move_src(m)][l]);
      endif;
    endfor;
    table[move_page(m)] := move_dst(m);
    trk[m].state := Released;
    undefine trk[m].young;
    undefine trk[m].line;
    for o: move_t do
      if trk[o].predw = m then
        trk[o].predw := 3;
      endif;
      if trk[o].predr = m then
        trk[o].predr := 3;
      endif;
    endfor;
  end;
end;

rule "repaired"
  job = Aborted & (forall m: move_t do trk[m].state != Live endforall)
==>
  job := Repaired;
end;

-- Properties
invariant "one tracker per page"
  forall p: page_t do
    !(exists m: move_t do
        exists o: move_t do
          m != o & trk[m].state = Live & trk[o].state = Live
          & move_page(m) = p & move_page(o) = p
        endexists
      endexists)
  endforall;

invariant "table holds the latest data at rest"
  HOT | count != 0
  | !(job = Repaired | (forall m: move_t do trk[m].state = Released endforall))
  | (forall p: page_t do
       forall l: line_t do
         mem[table[p]][l].owner = p & mem[table[p]][l].ver = cur[p][l]
         & !mem[table[p]][l].bad
       endforall
     endforall);

invariant "hot line copied with one re-read at most"
  !(HOT | FAULT = 7) | (rereads[0] <= 1 & rereads[2] <= 1);

liveness "job completes"
  resets | (count = 0 & (forall m: move_t do trk[m].state = Released endforall));

liveness "recovery completes"
  job != Aborted;
