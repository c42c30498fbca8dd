-- Redirect pipeline

-- One rule firing is one mclk edge. Even edges are hclk edges, where each
-- lane may take a header. A header taken at edge E0 sits in slot k of its
-- lane from edge E2k, reads its table copy at E3, is matched against the
-- trackers in the cycle that ends at E9 and leaves at E10. Table updates are
-- captured at even edges (update slots), header reads at odd edges.
-- Pages a and b share one table row. The moves are those of a two-page
-- cycle inside the target: move 0 (a, T+b to Z), move 1 (b, T+a to T+b) and
-- move 2 (a, Z to T+a), with frame 0 = T+a, 1 = T+b, 2 = Z.

const
  FAULT: 0;
  DRAIN: 8;
  DEPTH: 5;

type
  frame_t: 0..2;
  page_t: 0..1;
  move_t: 0..2;
  trk_ref: 0..3;
  lane_t: 0..1;
  slot_t: 0..DEPTH-1;
  choice_t: 0..2;

  hdr_t: record
    valid: boolean;
    page: page_t;
    entry: frame_t;
  end;

  trk_state_t: enum { Waiting, Live, Released };
  sw_t: enum { None, Asked, Writing, Draining };

  trk_t: record
    state: trk_state_t;
    written: boolean;
    sw: sw_t;
    drain: 0..DRAIN;
  end;

  rmw_t: enum { Idle, Modify };

var
  hclk_next: boolean;
  lane: array [lane_t] of array [slot_t] of hdr_t;
  table: array [lane_t] of array [page_t] of frame_t;
  where: array [page_t] of frame_t;
  trk: array [move_t] of trk_t;
  rmw: rmw_t;
  rmw_move: trk_ref;
  rmw_row: array [page_t] of frame_t;
  sw_done: trk_ref;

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

function owner_of(p: page_t): trk_ref;
begin
  for m: move_t do
    if trk[m].state = Live & move_page(m) = p then
      return m;
    endif;
  endfor;
  return 3;
end;

function can_allocate(m: move_t): boolean;
begin
  if trk[m].state != Waiting then
    return false;
  endif;
  if m = 1 then
    return trk[0].state != Waiting;
  endif;
  if m = 2 then
    if FAULT = 3 then
      return trk[1].state != Waiting & trk[0].sw = Draining;
    endif;
    return trk[1].state != Waiting & trk[0].state = Released;
  endif;
  return true;
end;

startstate
begin
  hclk_next := true;
  for l: lane_t do
    for s: slot_t do
      lane[l][s].valid := false;
      undefine lane[l][s].page;
      undefine lane[l][s].entry;
    endfor;
    table[l][0] := 1;
    table[l][1] := 0;
  endfor;
  where[0] := 1;
  where[1] := 0;
  for m: move_t do
    trk[m].state := Waiting;
    trk[m].written := false;
    trk[m].sw := None;
    undefine trk[m].drain;
  endfor;
  rmw := Idle;
  rmw_move := 3;
  undefine rmw_row;
  sw_done := 3;
end;

-- Edge inputs: a Req header (0 none, 1 page a, 2 page b), an RwD header
-- for page a, whether that RwD may take the Y exception, and at most one
-- engine event: a move writes its line (1 to 3), a move is allocated (4 to
-- 6) or the table takes a switch request (7 to 9).
ruleset req: choice_t; rwd: boolean; to_y: boolean; event: 0..9 do
  rule "mclk edge"
    (hclk_next | (req = 0 & !rwd))
    & (!to_y | (!hclk_next & lane[1][DEPTH-1].valid))
    & (event = 0
       | (event <= 3 & trk[event - 1].state = Live & !trk[event - 1].written)
       | (event >= 4 & event <= 6 & can_allocate(event - 4))
       | (event >= 7 & trk[event - 7].sw = Asked & hclk_next
          & (rmw = Idle | FAULT = 2)))
  ==>
  var t: trk_ref;
      f: frame_t;
      copy: trk_ref;
      alloc: trk_ref;
      pick: trk_ref;
      set_written: array [move_t] of boolean;
      release: array [move_t] of boolean;
      old_row: array [page_t] of frame_t;
  begin
    for m: move_t do
      set_written[m] := false;
      release[m] := false;
    endfor;
    copy := (event >= 1 & event <= 3) ? event - 1 : 3;
    alloc := (event >= 4 & event <= 6) ? event - 4 : 3;
    pick := (event >= 7) ? event - 7 : 3;

    -- Match headers in the query stage against the state before this edge
    if !hclk_next then
      for l: lane_t do
        alias h: lane[l][DEPTH-1] do
          if h.valid then
            t := owner_of(h.page);
            if t != 3 & trk[t].written then
              f := move_dst(t);
            elsif t != 3 & l = 1 & to_y then
              f := move_dst(t);
              set_written[t] := true;
            else
              f := h.entry;
            endif;
            if t = 3 & h.entry != table[l][h.page] then
              error "header missed its tracker and used a stale table entry";
            endif;
            if f != where[h.page] & !(t != 3 & set_written[t]) then
              error "header routed away from the current copy";
            endif;
          endif;
        endalias;
      endfor;
    endif;

    -- Read table copies for headers at E3
    if !hclk_next then
      for l: lane_t do
        if lane[l][1].valid then
          lane[l][1].entry := table[l][lane[l][1].page];
        endif;
      endfor;
    endif;

    -- Count the drain and release
    for m: move_t do
      if trk[m].state = Live & trk[m].sw = Draining then
        if trk[m].drain + 1 = DRAIN then
          release[m] := true;
        else
          trk[m].drain := trk[m].drain + 1;
        endif;
      endif;
    endfor;
    for m: move_t do
      if release[m] then
        trk[m].state := Released;
        trk[m].sw := None;
        undefine trk[m].drain;
      endif;
    endfor;

    -- Table read-modify-write in update slots
    -- Fault 2 reads the row for the next update in the slot that writes the
    -- previous one, where the macro returns the old word.
    if hclk_next then
      if rmw = Modify then
        old_row := table[0];
        for l: lane_t do
          table[l] := rmw_row;
          table[l][move_page(rmw_move)] := move_dst(rmw_move);
        endfor;
        sw_done := rmw_move;
        rmw := Idle;
        rmw_move := 3;
        undefine rmw_row;
        if pick != 3 then
          rmw := Modify;
          rmw_move := pick;
          rmw_row := old_row;
          trk[pick].sw := Writing;
        endif;
      elsif pick != 3 then
        rmw := Modify;
        rmw_move := pick;
        rmw_row := table[0];
        trk[pick].sw := Writing;
      endif;
    elsif sw_done != 3 then
      trk[sw_done].sw := Draining;
      trk[sw_done].drain := 0;
      sw_done := 3;
    endif;

    -- Commit written bits from the slice and from the Y exception
    if copy != 3 then
      set_written[copy] := true;
    endif;
    for m: move_t do
      if set_written[m] & trk[m].state = Live & !trk[m].written then
        trk[m].written := true;
        trk[m].sw := Asked;
        where[move_page(m)] := move_dst(m);
      endif;
    endfor;

    -- Allocate
    if alloc != 3 then
      trk[alloc].state := Live;
      trk[alloc].written := false;
      trk[alloc].sw := None;
    endif;

    -- Shift the lanes at an hclk edge and take new headers
    if hclk_next then
      for l: lane_t do
        for s: slot_t do
          if s < DEPTH-1 then
            lane[l][DEPTH-1-s] := lane[l][DEPTH-2-s];
          endif;
        endfor;
        lane[l][0].valid := false;
        undefine lane[l][0].page;
        undefine lane[l][0].entry;
      endfor;
      if req != 0 then
        lane[0][0].valid := true;
        lane[0][0].page := req - 1;
      endif;
      if rwd then
        lane[1][0].valid := true;
        lane[1][0].page := 0;
      endif;
    endif;

    hclk_next := !hclk_next;
  end;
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

invariant "table copies agree"
  table[0] = table[1];

invariant "untracked page has its table entry"
  forall p: page_t do
    owner_of(p) != 3 | table[0][p] = where[p]
  endforall;
