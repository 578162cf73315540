-- ============================================================================
-- sfc_reorder_pipe.m
-- One reorder point, cycle by cycle, with its tables
-- ============================================================================

-- ----------------------------------------------------------------------------
-- Size and variant switches
-- ----------------------------------------------------------------------------
const
  NUM_FLOWS    : 2;
  NUM_TAGS     : 3;
  SEQ_MOD      : 4;

  -- Loop results kept for the expected-value bypass: the S4 register and the
  -- history registers H1..H3. The shipped design has four.
  BYPASS_DEPTH : 4;

  -- Set false to apply link clears only to the array, without the
  -- pending-clear bypass at the S0 read.
  CLEAR_BYPASS : true;

  -- Uncorrectable errors in effect at once, each in an expected-sequence
  -- word, a stored descriptor or a flow-table entry. An error stays in
  -- effect until it is overwritten, read back or, for a poisoned or
  -- unordered flow, for good.
  ECC_ERRORS   : 1;
  ERROR_EXPECTED   : true;
  ERROR_DESCRIPTOR : true;
  ERROR_FLOW_ENTRY : true;

  -- Decoder output for an expected word with a double-bit error. A poisoned
  -- flow never compares it, so one value stands for all.
  GARBAGE      : 3;

  -- Set false to compare a poisoned flow against its garbage value.
  POISON_SKIPS_COMPARE : true;

type
  flow_t  : 0..NUM_FLOWS-1;
  tag_t   : scalarset(NUM_TAGS);
  seq_t   : 0..SEQ_MOD-1;
  depth_t : 1..4;

  -- life of a tag as seen from this point
  phase_t : enum { P_FREE,        -- on the free list
                   P_UPSTREAM,    -- issued, not yet at the arrival port
                   P_INSIDE,      -- accepted at S0, in the pipeline or stored
                   P_READ_BACK,   -- released, descriptor lost, place not read back yet
                   P_DOWNSTREAM,  -- released here, not yet back at the flow table
                   P_FLOW_TABLE}; -- egress release request queued at the flow table

  op_t : record
    valid      : boolean;
    pseudo     : boolean;
    tag        : tag_t;
    flow       : flow_t;
    seq        : seq_t;
    unordered  : boolean;  -- descriptor bit, never set on a pseudo-arrival
    exp_read   : seq_t;    -- expected-table word as read at S0
    exp_poison : boolean;
    exp_double : boolean;  -- the word read had a double-bit error
    link_valid : boolean;  -- successor link of tag, as read at S0 with bypass
    link_next  : tag_t;
    stored_ok  : boolean;  -- present, stored flow and seq equal flow and seq
  end;

  result_t : record
    valid   : boolean;
    pseudo  : boolean;
    tag     : tag_t;
    flow    : flow_t;
    seq     : seq_t;
    unordered : boolean;
    value     : seq_t;     -- expected value written back
    poison    : boolean;   -- poison bit written back
    release   : boolean;
    store     : boolean;
    unchecked : boolean;   -- released without the compare
  end;

  history_t : record
    valid  : boolean;
    flow   : flow_t;
    value  : seq_t;
    poison : boolean;
  end;

  pseudo_t : record
    valid : boolean;
    tag   : tag_t;
    flow  : flow_t;
    seq   : seq_t;
  end;

  link_t : record
    valid : boolean;
    next  : tag_t;
  end;

  meta_t : record
    present   : boolean;
    unordered : boolean;
    flow      : flow_t;
    seq       : seq_t;
  end;

  expected_t : record
    value  : seq_t;
    poison : boolean;
    double : boolean;      -- uncorrectable error in the stored word
  end;

var
  -- flow table and tag owner
  next_seq     : array [flow_t] of seq_t;
  tail_valid   : array [flow_t] of boolean;
  tail_tag     : array [flow_t] of tag_t;
  flow_unordered : array [flow_t] of boolean;
  phase        : array [tag_t] of phase_t;
  tag_flow     : array [tag_t] of flow_t;
  tag_seq      : array [tag_t] of seq_t;
  tag_unordered : array [tag_t] of boolean;

  -- reorder-point tables
  expected     : array [flow_t] of expected_t;
  link         : array [tag_t] of link_t;
  clear_queued : array [tag_t] of boolean;
  meta         : array [tag_t] of meta_t;
  desc_lost    : array [tag_t] of boolean;

  -- release output: stored-state read of a lost descriptor
  read_back_valid : boolean;
  read_back_tag   : tag_t;

  -- pipeline registers
  s1, s2, s3   : op_t;
  s4           : result_t;
  h1, h2, h3   : history_t;
  pseudo       : pseudo_t;

  -- checker state
  released     : array [flow_t] of seq_t;
  egress_next  : array [flow_t] of seq_t;
  poisoned     : array [flow_t] of boolean;

-- ----------------------------------------------------------------------------
-- Helpers
-- ----------------------------------------------------------------------------
function seq_next(s : seq_t) : seq_t;
begin
  return (s + 1) % SEQ_MOD;
end;

procedure clear_op(var op : op_t);
begin
  undefine op;
  op.valid := false;
end;

procedure clear_result(var r : result_t);
begin
  undefine r;
  r.valid := false;
end;

procedure clear_history(var h : history_t);
begin
  undefine h;
  h.valid := false;
end;

function pipeline_empty() : boolean;
begin
  return !s1.valid & !s2.valid & !s3.valid & !s4.valid & !pseudo.valid;
end;

-- bypass hit of level d (1 = S4, 2..4 = H1..H3)
function hit(d : depth_t; f : flow_t) : boolean;
begin
  if d > BYPASS_DEPTH then return false; endif;
  switch d
    case 1: return s4.valid & s4.flow = f;
    case 2: return h1.valid & h1.flow = f;
    case 3: return h2.valid & h2.flow = f;
    else    return h3.valid & h3.flow = f;
  endswitch;
end;

function bypass_value(d : depth_t) : seq_t;
begin
  switch d
    case 1: return s4.value;
    case 2: return h1.value;
    case 3: return h2.value;
    else    return h3.value;
  endswitch;
end;

function bypass_poison(d : depth_t) : boolean;
begin
  switch d
    case 1: return s4.poison;
    case 2: return h1.poison;
    case 3: return h2.poison;
    else    return h3.poison;
  endswitch;
end;

function errors_in_effect() : 0..2*NUM_FLOWS+NUM_TAGS;
var n : 0..2*NUM_FLOWS+NUM_TAGS;
begin
  n := 0;
  for f : flow_t do
    if expected[f].double | poisoned[f] then n := n + 1; endif;
    if flow_unordered[f] then n := n + 1; endif;
  endfor;
  for t : tag_t do
    if desc_lost[t] then n := n + 1; endif;
  endfor;
  return n;
end;

-- flow order still owed at this point and at the egress
function ordered(t : tag_t) : boolean;
begin
  return !tag_unordered[t] & !poisoned[tag_flow[t]];
end;

-- Sequence numbers are only compared for equality within a flow and
-- incremented, so the model counts them from the flow's next issue. Shifting
-- every number of a flow by one amount changes no rule, and next_seq stays 0.
function seq_minus(s : seq_t; d : seq_t) : seq_t;
begin
  return (s + SEQ_MOD - d) % SEQ_MOD;
end;

procedure shift_op(var op : op_t; f : flow_t; d : seq_t);
begin
  if op.valid then
    if op.flow = f then
      op.seq := seq_minus(op.seq, d);
      op.exp_read := seq_minus(op.exp_read, d);
    endif;
  endif;
end;

procedure shift_history(var h : history_t; f : flow_t; d : seq_t);
begin
  if h.valid then if h.flow = f then h.value := seq_minus(h.value, d); endif; endif;
end;

procedure normalize_seqs();
var d : seq_t;
begin
  for f : flow_t do
    d := next_seq[f];
    if d != 0 then
      next_seq[f] := 0;
      expected[f].value := seq_minus(expected[f].value, d);
      if !isundefined(released[f]) then released[f] := seq_minus(released[f], d); endif;
      if !isundefined(egress_next[f]) then
        egress_next[f] := seq_minus(egress_next[f], d);
      endif;
      for t : tag_t do
        if phase[t] != P_FREE then
          if tag_flow[t] = f then tag_seq[t] := seq_minus(tag_seq[t], d); endif;
        endif;
        if meta[t].present | phase[t] = P_READ_BACK then
          if meta[t].flow = f then meta[t].seq := seq_minus(meta[t].seq, d); endif;
        endif;
      endfor;
      shift_op(s1, f, d);
      shift_op(s2, f, d);
      shift_op(s3, f, d);
      if s4.valid then
        if s4.flow = f then
          s4.seq := seq_minus(s4.seq, d);
          s4.value := seq_minus(s4.value, d);
        endif;
      endif;
      shift_history(h1, f, d);
      shift_history(h2, f, d);
      shift_history(h3, f, d);
      if pseudo.valid then
        if pseudo.flow = f then pseudo.seq := seq_minus(pseudo.seq, d); endif;
      endif;
    endif;
  endfor;
end;

-- Sequence numbers and expected values of a flow that no rule compares any
-- more are set to one value, which keeps dead values from multiplying the
-- state count. That holds for a poisoned flow with no stored descriptor, and
-- for an unordered flow once its last ordered packet has left.
procedure forget_dead_seqs();
var
  dead  : boolean;
  value : seq_t;
begin
  for f : flow_t do
    dead := (POISON_SKIPS_COMPARE & poisoned[f]) | flow_unordered[f];
    for t : tag_t do
      if meta[t].present then
        if meta[t].flow = f then dead := false; endif;
      endif;
      if dead & !poisoned[f] & phase[t] != P_FREE then
        if tag_flow[t] = f & !tag_unordered[t] then dead := false; endif;
      endif;
    endfor;
    if dead then
      value := poisoned[f] ? GARBAGE : 0;
      next_seq[f] := 0;
      undefine released[f];
      undefine egress_next[f];
      if !expected[f].double then expected[f].value := value; endif;
      for t : tag_t do
        if phase[t] != P_FREE then
          if tag_flow[t] = f then tag_seq[t] := 0; endif;
        endif;
        if phase[t] = P_READ_BACK then
          if meta[t].flow = f then meta[t].seq := 0; endif;
        endif;
      endfor;
      if s1.valid then if s1.flow = f then s1.seq := 0; s1.exp_read := value; endif; endif;
      if s2.valid then if s2.flow = f then s2.seq := 0; s2.exp_read := value; endif; endif;
      if s3.valid then if s3.flow = f then s3.seq := 0; s3.exp_read := value; endif; endif;
      if s4.valid then if s4.flow = f then s4.seq := 0; s4.value := value; endif; endif;
      if h1.valid then if h1.flow = f then h1.value := value; endif; endif;
      if h2.valid then if h2.flow = f then h2.value := value; endif; endif;
      if h3.valid then if h3.flow = f then h3.value := value; endif; endif;
      if pseudo.valid then if pseudo.flow = f then pseudo.seq := 0; endif; endif;
    endif;
  endfor;
end;

-- ----------------------------------------------------------------------------
-- One clock cycle
-- ----------------------------------------------------------------------------
-- issue_flow/issue_tag: flow-table issue this cycle (with its link
-- broadcast). release_tag: flow-table egress release this cycle. arrive_tag:
-- descriptor offered on the arrival port. The flow table handles one
-- request a cycle, so issue and release never coincide.
procedure cycle(do_issue : boolean; issue_flow : flow_t; issue_tag : tag_t;
                do_release : boolean; release_tag : tag_t;
                do_arrive : boolean; arrive_tag : tag_t);
var
  op0       : op_t;
  n3        : result_t;
  exp_eff   : seq_t;
  poison    : boolean;
  unchecked : boolean;
  found     : boolean;
  poisoning : boolean;
  set_on    : boolean;
  set_from  : tag_t;
  clr_on    : boolean;
  clr_tag   : tag_t;
  drained   : boolean;
  pseudo_n  : pseudo_t;
  f         : flow_t;
  lost      : tag_t;
begin
  -- flow table: issue with link broadcast, or egress tag release
  set_on := false;
  clr_on := false;
  undefine set_from;
  undefine clr_tag;
  if do_issue then
    assert phase[issue_tag] = P_FREE "issue of a tag in use";
    clr_on := true;
    clr_tag := issue_tag;
    tag_unordered[issue_tag] := flow_unordered[issue_flow];
    if !flow_unordered[issue_flow] then
      if tail_valid[issue_flow] then
        set_on := true;
        set_from := tail_tag[issue_flow];
      endif;
      tail_tag[issue_flow] := issue_tag;
      tail_valid[issue_flow] := true;
    endif;
    phase[issue_tag] := P_UPSTREAM;
    tag_flow[issue_tag] := issue_flow;
    tag_seq[issue_tag] := next_seq[issue_flow];
    if !flow_unordered[issue_flow] then
      next_seq[issue_flow] := seq_next(next_seq[issue_flow]);
    endif;
  elsif do_release then
    assert phase[release_tag] = P_FLOW_TABLE "egress release of a tag not at egress";
    f := tag_flow[release_tag];
    if tail_valid[f] then
      if tail_tag[f] = release_tag then
        tail_valid[f] := false;
        undefine tail_tag[f];
      endif;
    endif;
    phase[release_tag] := P_FREE;
    undefine tag_flow[release_tag];
    undefine tag_seq[release_tag];
    undefine tag_unordered[release_tag];
  endif;

  -- release output: read-back of a lost descriptor's place, granted only in
  -- a cycle without a pseudo-arrival, and arrivals wait while it is pending
  assert !(do_arrive & (pseudo.valid | read_back_valid)) "arrival while arr_ready is low";
  if read_back_valid & !pseudo.valid then
    lost := read_back_tag;
    assert phase[lost] = P_READ_BACK "read-back of a tag not waiting for it";
    assert !meta[lost].present & !isundefined(meta[lost].flow)
         & meta[lost].flow = tag_flow[lost] & meta[lost].seq = tag_seq[lost]
         & meta[lost].unordered = tag_unordered[lost]
      "lost descriptor read back with a wrong place";
    phase[lost] := P_DOWNSTREAM;
    desc_lost[lost] := false;
    undefine meta[lost];
    meta[lost].present := false;
    read_back_valid := false;
    undefine read_back_tag;
  endif;

  -- S0: pseudo-arrival first, arrival port ready only without one
  clear_op(op0);
  if pseudo.valid then
    op0.valid     := true;
    op0.pseudo    := true;
    op0.unordered := false;
    op0.tag       := pseudo.tag;
    op0.flow      := pseudo.flow;
    op0.seq       := pseudo.seq;
  elsif do_arrive then
    assert phase[arrive_tag] = P_UPSTREAM "arrival of a tag not in flight";
    phase[arrive_tag] := P_INSIDE;
    op0.valid     := true;
    op0.pseudo    := false;
    op0.unordered := tag_unordered[arrive_tag];
    op0.tag       := arrive_tag;
    op0.flow      := tag_flow[arrive_tag];
    op0.seq       := tag_seq[arrive_tag];
  endif;

  -- S0 reads see the arrays before this edge's writes
  if op0.valid then
    op0.exp_read   := expected[op0.flow].value;
    op0.exp_poison := expected[op0.flow].poison;
    op0.exp_double := expected[op0.flow].double;
    if set_on & set_from = op0.tag then
      op0.link_valid := true;
      op0.link_next  := clr_tag;
    elsif clr_on & clr_tag = op0.tag then
      op0.link_valid := false;
    elsif CLEAR_BYPASS & clear_queued[op0.tag] then
      op0.link_valid := false;
    else
      op0.link_valid := link[op0.tag].valid;
      if link[op0.tag].valid then op0.link_next := link[op0.tag].next; endif;
    endif;
    op0.stored_ok := meta[op0.tag].present;
    if op0.stored_ok then
      op0.stored_ok := meta[op0.tag].flow = op0.flow & meta[op0.tag].seq = op0.seq;
    endif;
  endif;

  -- S3: bypass select, compare, increment
  clear_result(n3);
  undefine pseudo_n;
  pseudo_n.valid := false;
  poisoning := false;
  if s3.valid then
    exp_eff := s3.exp_read;
    poison  := s3.exp_poison | s3.exp_double;
    found := false;
    for d : depth_t do
      if !found & hit(d, s3.flow) then
        exp_eff := bypass_value(d);
        poison  := bypass_poison(d);
        found := true;
      endif;
    endfor;
    poisoning := s3.exp_double & !found;
    unchecked := s3.unordered | (POISON_SKIPS_COMPARE & poison);
    n3.valid     := true;
    n3.pseudo    := s3.pseudo;
    n3.tag       := s3.tag;
    n3.flow      := s3.flow;
    n3.seq       := s3.seq;
    n3.unordered := s3.unordered;
    n3.release   := (unchecked | s3.seq = exp_eff) & (!s3.pseudo | s3.stored_ok);
    n3.store     := !s3.pseudo & !n3.release;
    n3.unchecked := unchecked;
    n3.poison    := poison;
    n3.value     := (n3.release & !unchecked) ? seq_next(exp_eff) : exp_eff;
    if n3.release & s3.link_valid then
      pseudo_n.valid := true;
      pseudo_n.tag   := s3.link_next;
      pseudo_n.flow  := s3.flow;
      pseudo_n.seq   := seq_next(s3.seq);
    endif;
  endif;

  -- S4: write back, store, release
  if s4.valid then
    expected[s4.flow].value  := s4.value;
    expected[s4.flow].poison := s4.poison;
    expected[s4.flow].double := false;
    if s4.release then
      assert phase[s4.tag] = P_INSIDE "release of a tag not held here";
      assert tag_flow[s4.tag] = s4.flow "release under another flow";
      assert !s4.unchecked | tag_unordered[s4.tag] | poisoned[s4.flow]
        "release without the compare in an ordered flow";
      if ordered(s4.tag) then
        assert tag_seq[s4.tag] = released[s4.flow] "release out of order";
        released[s4.flow] := seq_next(released[s4.flow]);
      endif;

      -- Every release writes its place to the stored-state array. Only the
      -- read-back of a lost descriptor reads it there, so the model keeps
      -- the word for a lost descriptor alone.
      if desc_lost[s4.tag] then
        phase[s4.tag] := P_READ_BACK;
        if !read_back_valid then
          read_back_valid := true;
          read_back_tag := s4.tag;
        endif;
        meta[s4.tag].present   := false;
        meta[s4.tag].unordered := s4.unordered;
        meta[s4.tag].flow      := s4.flow;
        meta[s4.tag].seq       := s4.seq;
      else
        phase[s4.tag] := P_DOWNSTREAM;
        undefine meta[s4.tag];
        meta[s4.tag].present := false;
      endif;
    elsif s4.store then
      assert !meta[s4.tag].present "store of a tag already present";
      meta[s4.tag].present   := true;
      meta[s4.tag].unordered := s4.unordered;
      meta[s4.tag].flow      := s4.flow;
      meta[s4.tag].seq       := s4.seq;
    endif;
  endif;

  -- link array: set first, then a clear, then one queued clear
  drained := false;
  if set_on then
    link[set_from].valid := true;
    link[set_from].next  := clr_tag;
    clear_queued[set_from] := false;
    if clr_on then clear_queued[clr_tag] := true; endif;
  elsif clr_on then
    undefine link[clr_tag];
    link[clr_tag].valid := false;
  else
    for t : tag_t do
      if !drained & clear_queued[t] then
        undefine link[t];
        link[t].valid := false;
        clear_queued[t] := false;
        drained := true;
      endif;
    endfor;
  endif;

  -- registers
  h3 := h2;
  h2 := h1;
  if s4.valid then
    h1.valid  := true;
    h1.flow   := s4.flow;
    h1.value  := s4.value;
    h1.poison := s4.poison;
  else
    clear_history(h1);
  endif;
  s4 := n3;
  s3 := s2;
  s2 := s1;
  s1 := op0;
  pseudo := pseudo_n;

  -- checker: the flow's order is given up from the S3 that poisons it
  if poisoning then
    poisoned[s4.flow] := true;
    undefine released[s4.flow];
    undefine egress_next[s4.flow];
  endif;
  normalize_seqs();
  forget_dead_seqs();
end;

-- ----------------------------------------------------------------------------
-- Start: tables after the init sweep
-- ----------------------------------------------------------------------------
startstate
begin
  for f : flow_t do
    next_seq[f] := 0;
    tail_valid[f] := false;
    undefine tail_tag[f];
    flow_unordered[f] := false;
    expected[f].value := 0;
    expected[f].poison := false;
    expected[f].double := false;
    released[f] := 0;
    egress_next[f] := 0;
    poisoned[f] := false;
  endfor;
  for t : tag_t do
    phase[t] := P_FREE;
    undefine tag_flow[t];
    undefine tag_seq[t];
    undefine tag_unordered[t];
    undefine link[t];
    link[t].valid := false;
    clear_queued[t] := false;
    undefine meta[t];
    meta[t].present := false;
    desc_lost[t] := false;
  endfor;
  read_back_valid := false;
  undefine read_back_tag;
  clear_op(s1);
  clear_op(s2);
  clear_op(s3);
  clear_result(s4);
  clear_history(h1);
  clear_history(h2);
  clear_history(h3);
  undefine pseudo;
  pseudo.valid := false;
end;

-- ----------------------------------------------------------------------------
-- Environment: downstream passes and egress
-- ----------------------------------------------------------------------------
-- Egress releases each ordered flow in order. A flow poisoned here or an
-- unordered descriptor may leave in any order, as at reorder point 3. The
-- release request reaches the flow table later, and the tag is reusable only
-- after the tail update.
ruleset t : tag_t do
  rule "egress"
    phase[t] = P_DOWNSTREAM
      & (!ordered(t) | tag_seq[t] = egress_next[tag_flow[t]])
  ==>
  begin
    if ordered(t) then
      egress_next[tag_flow[t]] := seq_next(egress_next[tag_flow[t]]);
    endif;
    phase[t] := P_FLOW_TABLE;
  end;
end;

-- The release output asks for the read-back as soon as a lost descriptor is
-- released, or after the one before it.
ruleset t : tag_t do
  rule "read-back request"
    phase[t] = P_READ_BACK & !read_back_valid
  ==>
  begin
    read_back_valid := true;
    read_back_tag := t;
  end;
end;

-- ----------------------------------------------------------------------------
-- Uncorrectable errors, at any time between two edges
-- ----------------------------------------------------------------------------
-- Flows are interchangeable, so the first error hits flow 0.
ruleset f : flow_t do
  rule "expected-word error"
    ERROR_EXPECTED & errors_in_effect() < ECC_ERRORS
      & (f = 0 | errors_in_effect() > 0) & !expected[f].double & !poisoned[f]
  ==>
  begin
    expected[f].double := true;
    expected[f].value := GARBAGE;
  end;

  -- The read that finds it zeroes the entry and sets unordered. The frame
  -- that read it is a no-flow drop, and software writes the entry valid.
  rule "flow-entry error"
    ERROR_FLOW_ENTRY & errors_in_effect() < ECC_ERRORS
      & (f = 0 | errors_in_effect() > 0) & !flow_unordered[f]
  ==>
  begin
    next_seq[f] := 0;
    tail_valid[f] := false;
    undefine tail_tag[f];
    flow_unordered[f] := true;
  end;
end;

ruleset t : tag_t do
  rule "stored-descriptor error"
    ERROR_DESCRIPTOR & errors_in_effect() < ECC_ERRORS
      & phase[t] = P_INSIDE & !desc_lost[t]
  ==>
  begin
    desc_lost[t] := true;
  end;
end;

-- ----------------------------------------------------------------------------
-- Clock
-- ----------------------------------------------------------------------------
-- Every rule is one clock edge. The unused tag arguments of cycle() are
-- don't-care values.
ruleset f : flow_t; t : tag_t; a : tag_t do
  rule "issue, arrival"
    phase[t] = P_FREE & (a = t | phase[a] = P_UPSTREAM)
      & !pseudo.valid & !read_back_valid
  ==>
    cycle(true, f, t, false, t, true, a);
  end;
end;

ruleset f : flow_t; t : tag_t do
  rule "issue"
    phase[t] = P_FREE
  ==>
    cycle(true, f, t, false, t, false, t);
  end;
end;

ruleset t : tag_t; a : tag_t do
  rule "tag release, arrival"
    phase[t] = P_FLOW_TABLE & phase[a] = P_UPSTREAM
      & !pseudo.valid & !read_back_valid
  ==>
    cycle(false, 0, t, true, t, true, a);
  end;
end;

ruleset t : tag_t do
  rule "tag release"
    phase[t] = P_FLOW_TABLE
  ==>
    cycle(false, 0, t, true, t, false, t);
  end;

  rule "arrival"
    phase[t] = P_UPSTREAM & !pseudo.valid & !read_back_valid
  ==>
    cycle(false, 0, t, false, t, true, t);
  end;
end;

-- An idle edge only while something is still moving, to keep the graph
-- finite. Once everything has settled, idle edges change nothing.
rule "idle"
  !pipeline_empty() | h1.valid | h2.valid | h3.valid | read_back_valid
    | exists t : tag_t do clear_queued[t] end
==>
var u : tag_t;
begin
  -- any tag will do for the unused arguments
  for t : tag_t do u := t; endfor;
  cycle(false, 0, u, false, u, false, u);
end;

-- ----------------------------------------------------------------------------
-- Properties
-- ----------------------------------------------------------------------------
invariant "quiet pipeline holds the released count in the expected table"
  pipeline_empty()
    -> forall f : flow_t do
         expected[f].double
           | (expected[f].poison = poisoned[f]
              & (poisoned[f] | isundefined(released[f])
                 | expected[f].value = released[f]))
       end;

invariant "no stored descriptor is left releasable by a quiet pipeline"
  pipeline_empty()
    -> forall t : tag_t do
         meta[t].present
           -> (expected[meta[t].flow].double | poisoned[meta[t].flow]
               | meta[t].seq != expected[meta[t].flow].value)
       end;

invariant "a stored descriptor waits for an earlier packet still upstream"
  pipeline_empty()
    -> forall t : tag_t do
         meta[t].present
           -> exists u : tag_t do
                phase[u] = P_UPSTREAM & tag_flow[u] = meta[t].flow & !tag_unordered[u]
                  & (meta[t].seq + SEQ_MOD - tag_seq[u]) % SEQ_MOD > 0
                  & (meta[t].seq + SEQ_MOD - tag_seq[u]) % SEQ_MOD < NUM_TAGS
              end
       end;

invariant "present bit only for an ordered tag held here"
  forall t : tag_t do
    meta[t].present -> (phase[t] = P_INSIDE & !tag_unordered[t] & !meta[t].unordered)
  end;

liveness "every tag can return to the free list"
  forall t : tag_t do phase[t] = P_FREE end;
