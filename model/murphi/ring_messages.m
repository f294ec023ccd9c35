-- Ring reduce-scatter messages

const
  RANKS : 3;
  BANKS : 2;
  FLITS : 3;
  CREDITS : 2;
  RESULT_SLOTS : 1;
  OPERATIONS : 2;
  TAGS : 2;

  -- Old rules, each set true alone to show its counterexample
  OLD_BYPASS : false;
  OLD_RECEIVE : false;
  OLD_PRODUCTION : false;

type
  Rank : 0..RANKS-1;
  BankId : 0..BANKS-1;
  Index : 0..FLITS-1;
  WordCount : 0..FLITS;
  LocalChunk : 0..RANKS-1;
  Hop : 0..RANKS-2;
  ChunkNumber : 0..RANKS-1;
  Tag : 0..TAGS-1;
  Operation : 0..OPERATIONS-1;
  ChunkCount : 0..OPERATIONS*RANKS;
  ResultCount : 0..OPERATIONS*FLITS;
  Slot : 0..CREDITS-1;
  SlotCount : 0..CREDITS;

  -- A word records which partials it holds, not their values.
  Word : record
    ranks : array [Rank] of boolean;
    chunk : ChunkNumber;
    operation : Operation;
    index : Index;
  end;

  Header : record
    index : Index;
    chunk : ChunkNumber;
    hop : Hop;
    tag : Tag;
  end;

  Flit : record
    header : Header;
    data : Word;
  end;

  Bank : record
    valid : boolean;
    k : LocalChunk;
    tag : Tag;
    written : WordCount;
    done : WordCount;
    sent : WordCount;
    words : array [Index] of Word;
  end;

  -- The flits of a link are those on the wire and in the receive buffer.
  Link : record
    flits : array [Slot] of Flit;
    count : SlotCount;
    credits : SlotCount;
  end;

  Engine : record
    bank_credits : 0..BANKS;
    produced : ChunkCount;
    alloc_tag : Tag;
    tail : BankId;
    head : BankId;
    banks : array [BankId] of Bank;
    expect_tag : Tag;
    expect_hop : Hop;
    expect_index : Index;
    out_credits : SlotCount;
    result_fifo : 0..RESULT_SLOTS;
    results : ResultCount;
  end;

var
  rank : array [Rank] of Engine;
  link : array [Rank] of Link;

-- Ring geometry

function upstream(r : Rank) : Rank;
begin
  return (r + RANKS - 1) % RANKS;
end;

function chunk_of(r : Rank; k : LocalChunk) : ChunkNumber;
begin
  return (r + 2 * RANKS - 1 - k) % RANKS;
end;

-- Bank state and sends

procedure free_bank(var bank : Bank);
begin
  bank.valid := false;
  undefine bank.k;
  undefine bank.tag;
  undefine bank.written;
  undefine bank.done;
  undefine bank.sent;
  undefine bank.words;
end;

function ready_words(bank : Bank) : WordCount;
begin
  if bank.k = 0 then
    return bank.written;
  end;
  return bank.done;
end;

function output_room(r : Rank; k : LocalChunk) : boolean;
begin
  if k = RANKS - 1 then
    return rank[r].result_fifo < RESULT_SLOTS;
  end;
  return rank[r].out_credits > 0;
end;

-- Find the bank of a local chunk, or BANKS if none holds it
function find_bank(r : Rank; tag : Tag; k : LocalChunk) : 0..BANKS;
begin
  for b : BankId do
    if rank[r].banks[b].valid & rank[r].banks[b].tag = tag & rank[r].banks[b].k = k then
      return b;
    end;
  end;
  return BANKS;
end;

-- Send one word downstream or to the result port
procedure emit(r : Rank; source : BankId; index : Index; value : Word);
var
  k : LocalChunk;
  count : SlotCount;
begin
  k := rank[r].banks[source].k;
  if k = RANKS - 1 then
    assert rank[r].result_fifo < RESULT_SLOTS "result FIFO overflow";
    for q : Rank do
      assert value.ranks[q] "result is missing a rank";
    end;
    assert value.chunk = r "result holds the wrong chunk";
    assert value.operation = rank[r].results / FLITS & index = rank[r].results % FLITS
           "result flits out of order";
    assert value.index = index "result data from the wrong word";
    rank[r].result_fifo := rank[r].result_fifo + 1;
    rank[r].results := rank[r].results + 1;
  else
    assert rank[r].out_credits > 0 "ring-out send without a credit";
    rank[r].out_credits := rank[r].out_credits - 1;
    count := link[r].count;
    assert count < CREDITS "receive buffer overflow";
    link[r].flits[count].header.index := index;
    link[r].flits[count].header.chunk := chunk_of(r, k);
    link[r].flits[count].header.hop := k;
    link[r].flits[count].header.tag := rank[r].banks[source].tag;
    link[r].flits[count].data := value;
    link[r].count := count + 1;
  end;
end;

-- Free the head bank once every word of it has left
procedure retire(r : Rank);
var
  head_bank : BankId;
begin
  head_bank := rank[r].head;
  if rank[r].banks[head_bank].valid & rank[r].banks[head_bank].sent = FLITS then
    free_bank(rank[r].banks[head_bank]);
    rank[r].head := (head_bank + 1) % BANKS;
    if !OLD_PRODUCTION then
      assert rank[r].bank_credits < BANKS "unexpected part_credit";
      rank[r].bank_credits := rank[r].bank_credits + 1;
    end;
  end;
end;

procedure pop_flit(sender : Rank);
begin
  for s : Slot do
    if s < CREDITS - 1 then
      link[sender].flits[s] := link[sender].flits[s + 1];
    end;
  end;
  undefine link[sender].flits[CREDITS - 1];
  link[sender].count := link[sender].count - 1;
  link[sender].credits := link[sender].credits + 1;
end;

function expected_header(r : Rank) : Header;
var
  header : Header;
begin
  header.index := rank[r].expect_index;
  header.hop := rank[r].expect_hop;
  header.chunk := (r + 2 * RANKS - 2 - rank[r].expect_hop) % RANKS;
  header.tag := rank[r].expect_tag;
  return header;
end;

-- A head flit can be taken (or must be reported) now
function can_receive(r : Rank) : boolean;
var
  header : Header;
  bank : 0..BANKS;
begin
  if link[upstream(r)].count = 0 then
    return false;
  end;
  header := link[upstream(r)].flits[0].header;
  if OLD_RECEIVE then
    bank := find_bank(r, header.tag, header.hop + 1);
    return bank = BANKS | rank[r].banks[bank].written > header.index;
  end;
  if header != expected_header(r) then
    return true;
  end;
  bank := find_bank(r, header.tag, header.hop + 1);
  return bank != BANKS & rank[r].banks[bank].written = FLITS;
end;

function valid_banks(r : Rank) : 0..BANKS;
var
  count : 0..BANKS;
begin
  count := 0;
  for b : BankId do
    if rank[r].banks[b].valid then
      count := count + 1;
    end;
  end;
  return count;
end;

function all_done() : boolean;
begin
  return forall r : Rank do
    rank[r].results = OPERATIONS * FLITS & rank[r].result_fifo = 0
  end;
end;

-- State after reset

startstate "reset"
begin
  for r : Rank do
    rank[r].bank_credits := BANKS;
    rank[r].produced := 0;
    rank[r].alloc_tag := 0;
    rank[r].tail := 0;
    rank[r].head := 0;
    for b : BankId do
      free_bank(rank[r].banks[b]);
    end;
    rank[r].expect_tag := 0;
    rank[r].expect_hop := 0;
    rank[r].expect_index := 0;
    rank[r].out_credits := 0;
    rank[r].result_fifo := 0;
    rank[r].results := 0;

    -- The receivers return their initial credits as messages.
    undefine link[r].flits;
    link[r].count := 0;
    link[r].credits := CREDITS;
  end;
end;

-- Each rule is one step of one rank: a local chunk written, a flit taken,
-- a word sent, a credit returned or a result flit accepted.

ruleset r : Rank do

  rule "slices write a local chunk"
    rank[r].produced < OPERATIONS * RANKS & (OLD_PRODUCTION | rank[r].bank_credits > 0)
  ==>
  var
    k : LocalChunk;
    tail_bank : BankId;
  begin
    if !OLD_PRODUCTION then
      rank[r].bank_credits := rank[r].bank_credits - 1;
    end;
    tail_bank := rank[r].tail;
    k := rank[r].produced % RANKS;

    -- Allocate the tail bank
    if rank[r].banks[tail_bank].valid then
      error "partial beat dropped with no free bank";
    end;
    rank[r].banks[tail_bank].valid := true;
    rank[r].banks[tail_bank].k := k;
    cover k = 0 & rank[r].alloc_tag = 1 "second operation allocates a bank";
    cover k = 0 & rank[r].banks[rank[r].head].valid "next operation starts while a chunk drains";
    if k = 0 then
      rank[r].banks[tail_bank].tag := rank[r].alloc_tag;
      rank[r].alloc_tag := (rank[r].alloc_tag + 1) % TAGS;
    else
      rank[r].banks[tail_bank].tag := (rank[r].alloc_tag + TAGS - 1) % TAGS;
    end;
    rank[r].banks[tail_bank].done := 0;
    rank[r].banks[tail_bank].sent := 0;

    -- Write the local partials
    for i : Index do
      for q : Rank do
        rank[r].banks[tail_bank].words[i].ranks[q] := q = r;
      end;
      rank[r].banks[tail_bank].words[i].chunk := chunk_of(r, k);
      rank[r].banks[tail_bank].words[i].operation := rank[r].produced / RANKS;
      rank[r].banks[tail_bank].words[i].index := i;
    end;
    rank[r].banks[tail_bank].written := FLITS;
    rank[r].tail := (tail_bank + 1) % BANKS;
    rank[r].produced := rank[r].produced + 1;
  end;

  rule "receive flit"
    can_receive(r)
  ==>
  var
    flit : Flit;
    add_bank : 0..BANKS;
    local : Word;
    sum : Word;
    bypass : boolean;
  begin
    flit := link[upstream(r)].flits[0];
    pop_flit(upstream(r));

    -- Match the header
    if OLD_RECEIVE then
      add_bank := find_bank(r, flit.header.tag, flit.header.hop + 1);
      if add_bank = BANKS then
        error "flit dropped before its local chunk was queued";
      end;
    else
      if flit.header != expected_header(r) then
        error "unexpected flit dropped";
      end;
      add_bank := find_bank(r, flit.header.tag, flit.header.hop + 1);
      rank[r].expect_index := (rank[r].expect_index + 1) % FLITS;
      if rank[r].expect_index = 0 then
        if rank[r].expect_hop = RANKS - 2 then
          rank[r].expect_hop := 0;
          rank[r].expect_tag := (rank[r].expect_tag + 1) % TAGS;
        else
          rank[r].expect_hop := rank[r].expect_hop + 1;
        end;
      end;
    end;

    -- Add the upstream partials to the local word
    local := rank[r].banks[add_bank].words[flit.header.index];
    assert !isundefined(local.index) "add reads an unwritten word";
    assert local.chunk = flit.data.chunk & local.operation = flit.data.operation
           & local.index = flit.data.index "add of words from different chunks";
    assert rank[r].banks[add_bank].done = flit.header.index "adds out of index order";
    sum := local;
    for q : Rank do
      assert !(local.ranks[q] & flit.data.ranks[q]) "a partial is added twice";
      sum.ranks[q] := local.ranks[q] | flit.data.ranks[q];
    end;

    -- Send the sum at once or write it back
    bypass := flit.header.index = rank[r].banks[add_bank].sent & output_room(r, rank[r].banks[add_bank].k);
    if !OLD_BYPASS then
      bypass := bypass & add_bank = rank[r].head;
    end;
    cover bypass & rank[r].banks[add_bank].k < RANKS - 1 "sum bypasses to ring-out";
    cover bypass & rank[r].banks[add_bank].k = RANKS - 1 "sum bypasses to the result port";
    cover !bypass & rank[r].banks[add_bank].k < RANKS - 1 "ring sum written back";
    cover !bypass & rank[r].banks[add_bank].k = RANKS - 1 "result sum written back";
    if bypass then
      emit(r, add_bank, flit.header.index, sum);
      rank[r].banks[add_bank].sent := rank[r].banks[add_bank].sent + 1;
    else
      rank[r].banks[add_bank].words[flit.header.index] := sum;
    end;
    rank[r].banks[add_bank].done := flit.header.index + 1;
    retire(r);
  end;

  rule "send from bank"
    rank[r].banks[rank[r].head].valid
    & rank[r].banks[rank[r].head].sent < ready_words(rank[r].banks[rank[r].head])
    & output_room(r, rank[r].banks[rank[r].head].k)
  ==>
  var
    head_bank : BankId;
    index : Index;
  begin
    head_bank := rank[r].head;
    index := rank[r].banks[head_bank].sent;
    emit(r, head_bank, index, rank[r].banks[head_bank].words[index]);
    rank[r].banks[head_bank].sent := index + 1;
    retire(r);
  end;

  rule "ring-out credit arrives"
    link[r].credits > 0
  ==>
  begin
    link[r].credits := link[r].credits - 1;
    if rank[r].out_credits = CREDITS then
      error "unexpected ring-out credit";
    end;
    rank[r].out_credits := rank[r].out_credits + 1;
  end;

  rule "result port takes a flit"
    rank[r].result_fifo > 0
  ==>
  begin
    rank[r].result_fifo := rank[r].result_fifo - 1;
  end;

end;

rule "finished"
  all_done()
==>
begin
end;

-- Properties

cover "flit waits for its local chunk"
  exists r : Rank do
    link[upstream(r)].count > 0 & !can_receive(r)
  end;

cover "receive buffer full"
  exists r : Rank do
    link[r].count = CREDITS
  end;

cover "sender waits for a ring-out credit"
  exists r : Rank do
    rank[r].banks[rank[r].head].valid & rank[r].banks[rank[r].head].k < RANKS - 1
    & rank[r].banks[rank[r].head].sent < ready_words(rank[r].banks[rank[r].head])
    & rank[r].out_credits = 0
  end;

cover "sender waits for the result port"
  exists r : Rank do
    rank[r].banks[rank[r].head].valid & rank[r].banks[rank[r].head].k = RANKS - 1
    & rank[r].banks[rank[r].head].sent < ready_words(rank[r].banks[rank[r].head])
    & rank[r].result_fifo = RESULT_SLOTS
  end;

invariant "ring credits are conserved"
  forall r : Rank do
    rank[r].out_credits + link[r].count + link[r].credits = CREDITS
  end;

invariant "bank credits are conserved"
  OLD_PRODUCTION | forall r : Rank do
    rank[r].bank_credits + valid_banks(r) = BANKS
  end;

invariant "nothing is left behind"
  !all_done() | forall r : Rank do
    link[r].count = 0 & valid_banks(r) = 0
  end;
