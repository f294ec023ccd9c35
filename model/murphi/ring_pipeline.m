-- Ring engine pipeline, cycle by cycle

const
  RANKS : 3;
  RANK : 1;
  BANKS : 2;
  FLITS : 3;
  CREDITS : 2;
  RESULT_SLOTS : 2;
  OPERATIONS : 2;
  TAGS : 2;
  STRAY_FLITS : 1;
  PAIRS : 2;

  -- Reset release, in cycles after rst_n rises at the top pin
  RESET_EXIT : 4;
  CREDIT_START : 16;
  COUNT_LATEST : 8;
  STARTUP_END : CREDIT_START + CREDITS;

  -- Old rules, each set true alone to show its counterexample
  OLD_BYPASS : false;
  OLD_RECEIVE : false;
  OLD_PRODUCTION : false;
  OLD_WAIT_WORD : false;
  OLD_CREDIT_START : false;
  OLD_HEADER : false;

  -- Count a word done when its sum is formed, a cycle before the write-back
  EARLY_DONE : false;

  -- Let a flit leave the buffer while the initial credits are still going out
  POP_IN_CREDIT_WINDOW : false;

  -- Return the bank credit to the sequencer in the cycle that the bank frees
  EARLY_BANK_CREDIT : false;

  -- Macro-pair port rules, each undone alone to show what it prevents
  ADD_FIRST : false;
  NO_READ_WAIT : false;
  NO_HOLD : false;
  HELD_DONE_AT_SUM : false;

  -- Give each bank a macro pair of its own, as before the interleave
  PAIR_PER_BANK : false;

  -- Send a sum that is next straight out even with sends in flight
  FOLLOW_DIRECT : false;

  UP_FLITS : OPERATIONS * (RANKS - 1) * FLITS;
  BEATS : OPERATIONS * RANKS * FLITS;
  RESULTS : OPERATIONS * FLITS;

type
  BankId : 0..BANKS-1;
  BankOrNone : 0..BANKS;
  Index : 0..FLITS-1;
  WordCount : 0..FLITS;
  LocalChunk : 0..RANKS-1;
  Hop : 0..RANKS-2;
  ChunkNumber : 0..RANKS-1;
  Tag : 0..TAGS-1;
  Operation : 0..OPERATIONS-1;
  Slot : 0..CREDITS-1;
  SlotCount : 0..CREDITS;
  ResultSlot : 0..RESULT_SLOTS-1;
  ResultCount : 0..RESULT_SLOTS;
  Cycle : 0..STARTUP_END;
  Pair : 0..PAIRS-1;

  -- Words carry their origin, so that a stale or misrouted word is caught.
  Word : record
    operation : Operation;
    k : LocalChunk;
    index : Index;
    upstream : 0..2;
  end;

  UpWord : record
    operation : Operation;
    hop : Hop;
    index : Index;
  end;

  Header : record
    index : Index;
    chunk : ChunkNumber;
    hop : Hop;
    tag : Tag;
  end;

  InFlit : record
    valid : boolean;
    stray : boolean;
    header : Header;
    data : UpWord;
  end;

  Bank : record
    valid : boolean;
    k : LocalChunk;
    tag : Tag;
    written : WordCount;
    done : WordCount;
    words : array [Index] of Word;
  end;

  AddStage : record
    valid : boolean;
    bank : BankId;
    index : Index;
    up : UpWord;
    local : Word;
  end;

  SumStage : record
    valid : boolean;
    bank : BankId;
    index : Index;
    sum : Word;
  end;

  SendStage : record
    valid : boolean;
    follow : boolean;
    result : boolean;
    bank : BankId;
    header : Header;
    data : Word;
  end;

  HeldWrite : record
    valid : boolean;
    bank : BankId;
    index : Index;
    data : Word;
  end;

  OutFlit : record
    valid : boolean;
    header : Header;
    data : Word;
  end;

  ResultFlit : record
    valid : boolean;
    data : Word;
  end;

  Beat : record
    valid : boolean;
    data : Word;
  end;

  Engine : record
    -- receive side
    ring_in : InFlit;
    buffer : array [Slot] of InFlit;
    buffered : SlotCount;
    credit_out : boolean;
    initial_credits : SlotCount;
    expect_tag : Tag;
    expect_hop : Hop;
    expect_index : Index;

    -- add pipeline
    add_read : AddStage;
    add_data : AddStage;
    add_sum : SumStage;

    -- sender
    send_read : SendStage;
    send_data : SendStage;
    ring_out : OutFlit;
    credit_in : boolean;
    out_credits : SlotCount;
    result_fifo : array [ResultSlot] of Word;
    results_held : ResultCount;
    result_out : ResultFlit;
    ready_in : boolean;

    -- chunk banks
    part_in : Beat;
    hold : HeldWrite;
    part_credit : boolean;
    alloc_tag : Tag;
    tail : BankId;
    tail_k : LocalChunk;
    head : BankId;
    sent : WordCount;
    banks : array [BankId] of Bank;
  end;

  Upstream : record
    credits : SlotCount;
    sent : 0..UP_FLITS;
    strays : 0..STRAY_FLITS;
    counting_from : Cycle;
  end;

  Downstream : record
    held : SlotCount;
    received : 0..UP_FLITS;
    initial_credits : SlotCount;
    reset_exit : Cycle;
  end;

  Producer : record
    bank_credits : 0..BANKS;
    beats : 0..BEATS;
  end;

var
  now : Cycle;
  engine : Engine;
  up : Upstream;
  down : Downstream;
  producer : Producer;
  host_results : 0..RESULTS;

-- Ring geometry and bank state

function chunk_of(rank : 0..RANKS-1; k : LocalChunk) : ChunkNumber;
begin
  return (rank + 2 * RANKS - 1 - k) % RANKS;
end;

function out_header(k : LocalChunk; tag : Tag; index : Index) : Header;
var
  header : Header;
begin
  header.index := index;
  header.chunk := chunk_of(RANK, k);
  if k < RANKS - 1 then
    header.hop := k;
  end;
  header.tag := tag;
  return header;
end;

function ready_words(bank : Bank) : WordCount;
begin
  if bank.k = 0 then
    return bank.written;
  end;
  return bank.done;
end;

function find_bank(tag : Tag; k : LocalChunk) : BankOrNone;
begin
  for b : BankId do
    if engine.banks[b].valid & engine.banks[b].tag = tag & engine.banks[b].k = k then
      return b;
    end;
  end;
  return BANKS;
end;

function local_ready(bank : BankOrNone; index : Index) : boolean;
begin
  if bank = BANKS then
    return false;
  end;
  if OLD_WAIT_WORD then
    return engine.banks[bank].written > index;
  end;
  return engine.banks[bank].written = FLITS;
end;

function results_in_flight() : 0..2;
var
  count : 0..2;
begin
  count := 0;
  if engine.send_read.valid & engine.send_read.result then
    count := count + 1;
  end;
  if engine.send_data.valid & engine.send_data.result then
    count := count + 1;
  end;
  return count;
end;

-- A send holds its word from issue, because the register file latches the read at
-- that edge. A write to the word before its flit leaves is still flagged, so that
-- reusing a freed bank never rests on that latch alone.
function send_in_flight(bank : BankId; index : Index) : boolean;
begin
  return engine.send_read.valid & engine.send_read.bank = bank & engine.send_read.header.index = index
       | engine.send_data.valid & engine.send_data.bank = bank & engine.send_data.header.index = index;
end;

-- Word w of every bank sits in macro pair w mod PAIRS
function pair_of(bank : BankId; index : Index) : Pair;
begin
  if PAIR_PER_BANK then
    return bank;
  end;
  return index % PAIRS;
end;

-- Header from the head bank as the flit is formed, undefined once that bank is free
function head_header(index : Index) : Header;
var
  header : Header;
begin
  if engine.banks[engine.head].valid then
    return out_header(engine.banks[engine.head].k, engine.banks[engine.head].tag, index);
  end;
  header.index := index;
  return header;
end;

function own_header(flit : OutFlit) : boolean;
var
  expected : Header;
begin
  expected := out_header(flit.data.k, flit.data.operation % TAGS, flit.data.index);
  return !isundefined(flit.header.tag) & !isundefined(flit.header.hop) & !isundefined(flit.header.chunk)
         & flit.header.tag = expected.tag & flit.header.hop = expected.hop
         & flit.header.chunk = expected.chunk & flit.header.index = expected.index;
end;

function engine_active() : boolean;
begin
  return now >= RESET_EXIT;
end;

-- Idle registers are undefined, so that they do not multiply the states.

procedure clear_in(var flit : InFlit);
begin
  flit.valid := false;
  undefine flit.stray;
  undefine flit.header;
  undefine flit.data;
end;

procedure clear_add(var stage : AddStage);
begin
  stage.valid := false;
  undefine stage.bank;
  undefine stage.index;
  undefine stage.up;
  undefine stage.local;
end;

procedure clear_sum(var stage : SumStage);
begin
  stage.valid := false;
  undefine stage.bank;
  undefine stage.index;
  undefine stage.sum;
end;

procedure clear_send(var stage : SendStage);
begin
  stage.valid := false;
  undefine stage.follow;
  undefine stage.result;
  undefine stage.bank;
  undefine stage.header;
  undefine stage.data;
end;

procedure clear_hold(var hold : HeldWrite);
begin
  hold.valid := false;
  undefine hold.bank;
  undefine hold.index;
  undefine hold.data;
end;

procedure clear_bank(var bank : Bank);
begin
  bank.valid := false;
  undefine bank.k;
  undefine bank.tag;
  undefine bank.written;
  undefine bank.done;
  undefine bank.words;
end;

-- Neighbours

function upstream_can_send(choice : 0..2) : boolean;
begin
  if choice = 2 & up.strays = 0 then
    return false;
  end;
  return up.credits > 0 & up.sent < UP_FLITS;
end;

function producer_can_beat() : boolean;
begin
  if !engine_active() | producer.beats = BEATS then
    return false;
  end;
  if producer.beats % FLITS = 0 & !OLD_PRODUCTION then
    return producer.bank_credits > 0;
  end;
  return true;
end;

function initial_credit_allowed() : boolean;
begin
  if now = STARTUP_END then
    return true;
  end;
  if OLD_CREDIT_START then
    return now >= down.reset_exit;
  end;
  return now >= CREDIT_START;
end;

function downstream_can_credit() : boolean;
begin
  return (down.initial_credits > 0 & initial_credit_allowed()) | down.held > 0;
end;

function all_done() : boolean;
begin
  return down.received = UP_FLITS & host_results = RESULTS;
end;

-- State after rst_n rises at the top pin

ruleset counting : 0..COUNT_LATEST; release : 0..COUNT_LATEST do
  startstate "reset"
  begin
    now := 0;

    clear_in(engine.ring_in);
    for s : Slot do
      clear_in(engine.buffer[s]);
    end;
    engine.buffered := 0;
    engine.credit_out := false;
    engine.initial_credits := CREDITS;
    engine.expect_tag := 0;
    engine.expect_hop := 0;
    engine.expect_index := 0;
    clear_add(engine.add_read);
    clear_add(engine.add_data);
    clear_sum(engine.add_sum);
    clear_send(engine.send_read);
    clear_send(engine.send_data);
    engine.ring_out.valid := false;
    undefine engine.ring_out.header;
    undefine engine.ring_out.data;
    engine.credit_in := false;
    engine.out_credits := 0;
    undefine engine.result_fifo;
    engine.results_held := 0;
    engine.result_out.valid := false;
    undefine engine.result_out.data;
    engine.ready_in := false;
    engine.part_in.valid := false;
    undefine engine.part_in.data;
    clear_hold(engine.hold);
    engine.part_credit := false;
    engine.alloc_tag := 0;
    engine.tail := 0;
    engine.tail_k := 0;
    engine.head := 0;
    engine.sent := 0;
    for b : BankId do
      clear_bank(engine.banks[b]);
    end;

    up.credits := 0;
    up.sent := 0;
    up.strays := STRAY_FLITS;
    up.counting_from := counting;
    down.held := 0;
    down.received := 0;
    down.initial_credits := CREDITS;
    if OLD_CREDIT_START then
      down.reset_exit := release;
    else
      undefine down.reset_exit;
    end;
    producer.bank_credits := BANKS;
    producer.beats := 0;
    host_results := 0;
  end;
end;

-- One clock cycle, with the inputs that the neighbours drive in it

ruleset up_send : 0..2; beat : boolean; credit : boolean; ready : boolean do
  rule "clock"
    !all_done()
    & (up_send = 0 | upstream_can_send(up_send))
    & (!beat | producer_can_beat())
    & (!credit | downstream_can_credit())
  ==>
  var
    next : Engine;
    head_flit : InFlit;
    from_buffer : boolean;
    popped : boolean;
    add_ready : boolean;
    chunk_wait : boolean;
    issued : boolean;
    add_bank : BankOrNone;
    add_pair : Pair;
    sum_bank : BankId;
    sum_pair : Pair;
    k : LocalChunk;
    index : Index;
    counted : WordCount;
    room : boolean;
    bypass : boolean;
    follow : boolean;
    follow_result : boolean;
    write_back : boolean;
    hold_load : boolean;
    beat_write : boolean;
    beat_index : Index;
    beat_pair : Pair;
    held_pair : Pair;
    to_ring : OutFlit;
    to_result : ResultFlit;
    credits_used : SlotCount;
    send_ready : boolean;
    send_issue : boolean;
    send_pair : Pair;
    meet : boolean;
    value : Word;
    head_bank : BankId;
    tail_bank : BankId;
    head_bypass : boolean;
    freed : boolean;
  begin
    next := engine;
    to_ring.valid := false;
    to_result.valid := false;
    credits_used := 0;
    add_bank := BANKS;
    add_ready := false;
    chunk_wait := false;
    bypass := false;
    follow := false;
    follow_result := false;
    head_bypass := false;
    write_back := false;
    hold_load := false;
    beat_write := false;
    send_ready := false;
    send_issue := false;
    meet := false;
    popped := false;
    issued := false;

    -- Deliver this cycle's outputs to the neighbours
    if engine.ring_out.valid then
      assert engine.ring_out.header = out_header(down.received / FLITS % (RANKS - 1),
                                                 down.received / ((RANKS - 1) * FLITS) % TAGS,
                                                 down.received % FLITS) "ring-out flits out of order";
      assert engine.ring_out.data.operation = down.received / ((RANKS - 1) * FLITS)
           & engine.ring_out.data.k = down.received / FLITS % (RANKS - 1)
           & engine.ring_out.data.index = down.received % FLITS "ring-out data from the wrong word";
      assert engine.ring_out.data.upstream = (engine.ring_out.data.k = 0 ? 0 : 1)
             "ring-out sum does not hold the upstream partial exactly once";
      assert down.held < CREDITS "downstream buffer overflow";
      down.held := down.held + 1;
      down.received := down.received + 1;
    end;
    if engine.result_out.valid then
      assert engine.result_out.data.operation = host_results / FLITS
           & engine.result_out.data.index = host_results % FLITS
           & engine.result_out.data.k = RANKS - 1 "result flits out of order";
      assert engine.result_out.data.upstream = 1 "result does not hold the upstream partial exactly once";
      host_results := host_results + 1;
    end;
    if engine.credit_out then
      if now < STARTUP_END & now < up.counting_from then
        error "ring_in_credit pulse lost while the link controller is in reset";
      end;
      assert up.credits < CREDITS "ring-in credit overflow";
      up.credits := up.credits + 1;
    end;
    if engine.part_credit then
      assert producer.bank_credits < BANKS "unexpected part_credit";
      producer.bank_credits := producer.bank_credits + 1;
    end;

    if engine_active() then

      -- Take the head of the receive buffer, or the port register when it is empty
      from_buffer := engine.buffered > 0;
      if from_buffer then
        head_flit := engine.buffer[0];
      else
        head_flit := engine.ring_in;
      end;

      -- Hold the head flit until the last initial credit has gone out, so that
      -- its own credit pulse never falls in the same cycle as an initial one.
      -- A flit reaches the head inside that window only with four or more credits.
      cover CREDITS < 4 | head_flit.valid & engine.initial_credits > 0 "flit waits for the initial credits";

      -- Match the head flit, then drop it or ready its add
      if head_flit.valid & (engine.initial_credits = 0 | POP_IN_CREDIT_WINDOW) then
        if OLD_RECEIVE then
          add_bank := find_bank(head_flit.header.tag, head_flit.header.hop + 1);
          if add_bank = BANKS then
            assert head_flit.stray "flit dropped before its local chunk was queued";
            popped := true;
          else
            add_ready := local_ready(add_bank, head_flit.header.index);
          end;
        elsif head_flit.header.index != engine.expect_index
              | head_flit.header.hop != engine.expect_hop
              | head_flit.header.tag != engine.expect_tag
              | head_flit.header.chunk != (RANK + 2 * RANKS - 2 - engine.expect_hop) % RANKS then
          assert head_flit.stray "unexpected flit dropped";
          popped := true;
        else
          assert !head_flit.stray "stray flit taken as the expected one";
          add_bank := find_bank(engine.expect_tag, engine.expect_hop + 1);
          add_ready := local_ready(add_bank, head_flit.header.index);
        end;
        if add_ready then
          add_pair := pair_of(add_bank, head_flit.header.index);
        else
          chunk_wait := !popped;
          add_bank := BANKS;
        end;
        cover chunk_wait "flit waits for its local chunk";
        cover popped & head_flit.stray "stray flit dropped";
      end;

      -- Find the word and macro pair of this cycle's beat
      if engine.part_in.valid then
        tail_bank := engine.tail;
        if !engine.banks[tail_bank].valid then
          beat_write := true;
          beat_index := 0;
        elsif engine.banks[tail_bank].written < FLITS then
          beat_write := true;
          beat_index := engine.banks[tail_bank].written;
        end;
        if beat_write then
          beat_pair := pair_of(tail_bank, beat_index);
        end;
      end;

      -- Write the held write-back, one cycle after its sum
      if engine.hold.valid then
        held_pair := pair_of(engine.hold.bank, engine.hold.index);
        if beat_write & beat_pair = held_pair then
          error "held write-back meets a beat on its pair";
        end;
        assert engine.banks[engine.hold.bank].valid "held write-back to a free bank";
        if send_in_flight(engine.hold.bank, engine.hold.index) then
          error "write to a word whose send is in flight";
        end;
        next.banks[engine.hold.bank].words[engine.hold.index] := engine.hold.data;
        if !EARLY_DONE then
          next.banks[engine.hold.bank].done := engine.hold.index + 1;
        end;

        -- A chunk boundary beside a held write-back needs a third bank
        cover BANKS < 3 | beat_write & beat_index = 0 "held write-back beside the first beat of a chunk";
      end;

      -- Add the upstream partial
      next.add_data := engine.add_read;
      if engine.add_data.valid then
        value := engine.add_data.local;
        if value.operation != engine.add_data.up.operation | value.k != engine.add_data.up.hop + 1
           | value.index != engine.add_data.up.index then
          error "add of words from different chunks";
        end;
        assert value.upstream = 0 "upstream partial added twice";
        value.upstream := 1;
        if EARLY_DONE then
          next.banks[engine.add_data.bank].done := engine.add_data.index + 1;
        end;
        next.add_sum.valid := true;
        next.add_sum.bank := engine.add_data.bank;
        next.add_sum.index := engine.add_data.index;
        next.add_sum.sum := value;
      else
        clear_sum(next.add_sum);
      end;

      -- Send the sum at once, let it follow the sends in flight, write it back,
      -- or hold it for a cycle
      clear_hold(next.hold);
      if engine.add_sum.valid then
        sum_bank := engine.add_sum.bank;
        k := engine.banks[sum_bank].k;
        index := engine.add_sum.index;
        sum_pair := pair_of(sum_bank, index);
        counted := engine.banks[sum_bank].done;
        if engine.hold.valid & engine.hold.bank = sum_bank & !EARLY_DONE then
          counted := engine.hold.index + 1;
        end;
        assert counted = (EARLY_DONE ? index + 1 : index) "adds out of index order";
        if k = RANKS - 1 then
          room := engine.results_held + results_in_flight() < RESULT_SLOTS;
        else
          room := engine.out_credits > 0;
        end;
        if OLD_BYPASS then
          bypass := room & !(engine.send_data.valid & engine.send_data.result = (k = RANKS - 1));
        else
          bypass := room & sum_bank = engine.head & index = engine.sent;
          follow := bypass & (engine.send_read.valid | engine.send_data.valid) & !FOLLOW_DIRECT;
        end;
        if follow then
          follow_result := k = RANKS - 1;
          if !follow_result then
            credits_used := 1;
          end;
        elsif bypass then
          if k = RANKS - 1 then
            to_result.valid := true;
            to_result.data := engine.add_sum.sum;
          else
            to_ring.valid := true;
            to_ring.header := out_header(k, engine.banks[sum_bank].tag, index);
            to_ring.data := engine.add_sum.sum;
            credits_used := 1;
          end;
        else
          write_back := true;
          hold_load := beat_write & beat_pair = sum_pair & !NO_HOLD;
        end;
        if bypass & sum_bank = engine.head & index = engine.sent then
          head_bypass := true;
          next.sent := engine.sent + 1;
        end;
        if write_back & !hold_load then
          if beat_write & beat_pair = sum_pair | engine.hold.valid & held_pair = sum_pair then
            error "two writes on one pair write port in a cycle";
          end;
          if send_in_flight(sum_bank, index) then
            error "write to a word whose send is in flight";
          end;
          next.banks[sum_bank].words[index] := engine.add_sum.sum;
        end;
        if hold_load then
          next.hold.valid := true;
          next.hold.bank := sum_bank;
          next.hold.index := index;
          next.hold.data := engine.add_sum.sum;
        end;

        -- The count moves at the write, so a held word is not done until the
        -- next cycle. A direct write in that cycle is younger and sets the count.
        if !EARLY_DONE & (!hold_load | HELD_DONE_AT_SUM) then
          next.banks[sum_bank].done := index + 1;
        end;
        cover bypass & !follow & k < RANKS - 1 "sum bypasses to ring-out";
        cover bypass & !follow & k = RANKS - 1 "sum bypasses to the result FIFO";
        cover !bypass & k < RANKS - 1 "ring sum written back";
        cover !bypass & k = RANKS - 1 "result sum written back";
        cover follow "sum follows a send in flight";
        cover follow & engine.send_read.valid & engine.send_read.follow "sums follow in two cycles in a row";
        cover follow & index = FLITS - 1 "last word of a chunk follows";
        cover follow & k = RANKS - 1 "sum follows to the result FIFO";
        cover follow & (engine.send_read.valid & engine.send_read.bank != sum_bank
                        | engine.send_data.valid & engine.send_data.bank != sum_bank)
              "sum follows the last sends of the previous chunk";
        cover hold_load "write-back held by a beat";
        cover hold_load & engine.hold.valid "write-back held in two cycles in a row";
        cover write_back & !hold_load & beat_write "write-back and beat on two pairs in one cycle";
        cover write_back & !hold_load & engine.hold.valid & engine.hold.bank = sum_bank
              "held and direct write-backs of one bank in one cycle";

        -- Two banks leave no third bank for a chunk boundary to cross into
        -- while a write-back is held, so this is reached only with three.
        cover BANKS < 3 | write_back & !hold_load & engine.hold.valid & engine.hold.bank != sum_bank
              "held and direct write-backs of two chunks in one cycle";
      end;

      -- Offer a send of the head's next ready word
      head_bank := engine.head;
      if engine.banks[head_bank].valid & engine.sent < ready_words(engine.banks[head_bank]) then
        if engine.banks[head_bank].k = RANKS - 1 then
          send_ready := engine.results_held + results_in_flight() + (to_result.valid | follow_result ? 1 : 0)
                        < RESULT_SLOTS;
        else
          send_ready := engine.out_credits > credits_used;
        end;
      end;
      cover engine.hold.valid & engine.hold.bank = head_bank & engine.hold.index = engine.sent
            "send waits for a held write-back";

      -- Give a macro pair's read port to the send, and hold the add back
      if send_ready then
        send_pair := pair_of(head_bank, engine.sent);
        meet := add_ready & add_pair = send_pair;
      end;
      if ADD_FIRST then
        send_issue := send_ready & !meet;
        issued := add_ready;
      else
        send_issue := send_ready;
        issued := add_ready & (!meet | NO_READ_WAIT);
      end;
      if issued & send_issue & add_pair = send_pair then
        error "two reads on one pair read port in a cycle";
      end;
      if send_ready & !send_issue then
        error "head with a ready word and room does not send";
      end;
      cover meet "add waits for a send on its pair";
      cover meet & add_bank = head_bank "add of the head chunk waits for its send";
      cover send_issue & issued "add and send read two pairs in one cycle";
      cover send_issue & chunk_wait "send issues while a flit waits for its local chunk";

      -- Issue the add and read its local word
      if issued then
        popped := true;
        if !OLD_RECEIVE then
          next.expect_index := (engine.expect_index + 1) % FLITS;
          if next.expect_index = 0 then
            if engine.expect_hop = RANKS - 2 then
              next.expect_hop := 0;
              next.expect_tag := (engine.expect_tag + 1) % TAGS;
            else
              next.expect_hop := engine.expect_hop + 1;
            end;
          end;
        end;
        value := engine.banks[add_bank].words[head_flit.header.index];
        if isundefined(value.index) then
          error "add reads a word before its write";
        end;
        next.add_read.valid := true;
        next.add_read.bank := add_bank;
        next.add_read.index := head_flit.header.index;
        next.add_read.up := head_flit.data;
        next.add_read.local := value;
      else
        clear_add(next.add_read);
      end;

      -- Pop the buffer, return the credit, take in the port register
      if popped & from_buffer then
        for s : Slot do
          if s < CREDITS - 1 then
            next.buffer[s] := engine.buffer[s + 1];
          end;
        end;
        clear_in(next.buffer[CREDITS - 1]);
        next.buffered := engine.buffered - 1;
      end;
      if engine.ring_in.valid & !(popped & !from_buffer) then
        if next.buffered = CREDITS then
          error "receive buffer overflow";
        end;
        next.buffer[next.buffered] := engine.ring_in;
        next.buffered := next.buffered + 1;
      end;
      next.credit_out := popped;
      if engine.initial_credits > 0 & (OLD_CREDIT_START | now + 1 >= CREDIT_START) then
        assert !popped "initial credit meets a returned credit";
        next.credit_out := true;
        next.initial_credits := engine.initial_credits - 1;
      end;

      -- Issue the send, which takes its word at this edge, or the following sum
      if send_issue & bypass then
        if sum_bank = head_bank & index = engine.sent then
          error "sender and bypass take the same word";
        end;
        assert OLD_BYPASS "bypass and from-bank send in one cycle";
      end;
      if send_issue then
        value := engine.banks[head_bank].words[engine.sent];
        if isundefined(value.index) | engine.banks[head_bank].k > 0 & value.upstream = 0 then
          error "send reads a word before it is written";
        end;
        next.send_read.valid := true;
        next.send_read.follow := false;
        next.send_read.result := engine.banks[head_bank].k = RANKS - 1;
        next.send_read.bank := head_bank;
        next.send_read.header := out_header(engine.banks[head_bank].k, engine.banks[head_bank].tag, engine.sent);
        next.send_read.data := value;
        next.sent := engine.sent + 1;
        if engine.banks[head_bank].k < RANKS - 1 then
          credits_used := credits_used + 1;
        end;
      elsif follow then
        next.send_read.valid := true;
        next.send_read.follow := true;
        next.send_read.result := follow_result;
        next.send_read.bank := sum_bank;
        next.send_read.header := out_header(k, engine.banks[sum_bank].tag, index);
        next.send_read.data := engine.add_sum.sum;
      else
        clear_send(next.send_read);
      end;

      -- Move the send pipeline on
      next.send_data := engine.send_read;
      if engine.send_data.valid then
        if engine.send_data.result then
          assert !to_result.valid "two flits for the result FIFO in one cycle";
          to_result.valid := true;
          to_result.data := engine.send_data.data;
        else
          assert !to_ring.valid "two flits for the ring-out port in one cycle";
          to_ring.valid := true;
          if OLD_HEADER then
            to_ring.header := head_header(engine.send_data.header.index);
          else
            to_ring.header := engine.send_data.header;
          end;
          to_ring.data := engine.send_data.data;
        end;
      end;

      -- Load the ring-out port register
      if to_ring.valid & !own_header(to_ring) then
        error "ring-out header is not its chunk's";
      end;
      next.ring_out := to_ring;
      if !to_ring.valid then
        undefine next.ring_out.header;
        undefine next.ring_out.data;
      end;

      -- Count ring-out credits
      next.out_credits := engine.out_credits - credits_used;
      if engine.credit_in then
        assert next.out_credits < CREDITS "ring-out credit overflow";
        next.out_credits := next.out_credits + 1;
      end;
      next.credit_in := credit;

      -- Drain the result FIFO two cycles after res_ready
      if engine.ready_in & engine.results_held > 0 then
        next.result_out.valid := true;
        next.result_out.data := engine.result_fifo[0];
        for s : ResultSlot do
          if s < RESULT_SLOTS - 1 then
            next.result_fifo[s] := engine.result_fifo[s + 1];
          end;
        end;
        undefine next.result_fifo[RESULT_SLOTS - 1];
        next.results_held := engine.results_held - 1;
      else
        next.result_out.valid := false;
        undefine next.result_out.data;
      end;
      if to_result.valid then
        assert engine.results_held < RESULT_SLOTS "result FIFO overflow";
        next.result_fifo[next.results_held] := to_result.data;
        next.results_held := next.results_held + 1;
      end;
      next.ready_in := ready;
      cover next.results_held = RESULT_SLOTS "result FIFO full";
      cover next.buffered = CREDITS "receive buffer full";

      -- Write the partial beat into the tail bank
      if engine.part_in.valid then
        tail_bank := engine.tail;
        if !engine.banks[tail_bank].valid then
          next.banks[tail_bank].valid := true;
          next.banks[tail_bank].k := engine.tail_k;
          if engine.tail_k = 0 then
            next.banks[tail_bank].tag := engine.alloc_tag;
            next.alloc_tag := (engine.alloc_tag + 1) % TAGS;
          else
            next.banks[tail_bank].tag := (engine.alloc_tag + TAGS - 1) % TAGS;
          end;
          next.banks[tail_bank].written := 0;
          next.banks[tail_bank].done := 0;
          undefine next.banks[tail_bank].words;
        elsif engine.banks[tail_bank].written = FLITS then
          error "partial beat dropped with no free bank";
        end;
        cover OPERATIONS = 1 | !engine.banks[tail_bank].valid & engine.tail_k = 0 & engine.alloc_tag = 1
              "second operation allocates a bank";
        cover OPERATIONS = 1 | !engine.banks[tail_bank].valid & engine.tail_k = 0 & engine.banks[engine.head].valid
              "next operation starts while a chunk drains";
        if send_in_flight(tail_bank, beat_index) then
          error "write to a word whose send is in flight";
        end;
        next.banks[tail_bank].words[beat_index] := engine.part_in.data;
        next.banks[tail_bank].written := beat_index + 1;
        if beat_index = FLITS - 1 then
          next.tail := (tail_bank + 1) % BANKS;
          next.tail_k := (engine.tail_k + 1) % RANKS;
        end;
      end;

      -- Free the head bank in the cycle that its last word issues
      freed := engine.banks[head_bank].valid & engine.sent = FLITS - 1 & (send_issue | head_bypass);
      if freed then
        assert !(engine.add_read.valid & engine.add_read.bank = head_bank)
             & !(engine.add_data.valid & engine.add_data.bank = head_bank)
             & !(engine.add_sum.valid & engine.add_sum.bank = head_bank & !head_bypass)
             & !(engine.hold.valid & engine.hold.bank = head_bank)
             "bank freed with an add in flight";
        clear_bank(next.banks[head_bank]);
        next.head := (head_bank + 1) % BANKS;
        next.sent := 0;
        if EARLY_BANK_CREDIT then
          assert producer.bank_credits < BANKS "unexpected part_credit";
          producer.bank_credits := producer.bank_credits + 1;
        end;
      end;
      next.part_credit := freed & !EARLY_BANK_CREDIT;
      cover engine.part_in.valid & !engine.banks[engine.tail].valid
            & (engine.send_read.valid & engine.send_read.bank = engine.tail
               | engine.send_data.valid & engine.send_data.bank = engine.tail)
            | send_issue & engine.send_read.valid & engine.send_read.bank != head_bank
            "next chunk starts while the freed bank's last sends are in flight";

    elsif credit then
      error "ring_out_credit pulse lost while the ring engine is in reset";
    end;

    -- Capture this cycle's inputs in the port registers
    if up_send != 0 then
      next.ring_in.valid := true;
      next.ring_in.stray := up_send = 2;
      next.ring_in.data.operation := up.sent / ((RANKS - 1) * FLITS);
      next.ring_in.data.hop := up.sent / FLITS % (RANKS - 1);
      next.ring_in.data.index := up.sent % FLITS;
      next.ring_in.header.index := next.ring_in.data.index;
      next.ring_in.header.hop := next.ring_in.data.hop;
      next.ring_in.header.chunk := chunk_of((RANK + RANKS - 1) % RANKS, next.ring_in.data.hop);
      next.ring_in.header.tag := next.ring_in.data.operation % TAGS;
      up.credits := up.credits - 1;

      -- A stray flit differs from the next expected one in its chunk field alone.
      if up_send = 2 then
        next.ring_in.header.chunk := (next.ring_in.header.chunk + 1) % RANKS;
        up.strays := up.strays - 1;
      else
        up.sent := up.sent + 1;
      end;
    else
      clear_in(next.ring_in);
    end;

    if beat then
      if producer.beats % FLITS = 0 & !OLD_PRODUCTION then
        producer.bank_credits := producer.bank_credits - 1;
      end;
      next.part_in.valid := true;
      next.part_in.data.operation := producer.beats / (RANKS * FLITS);
      next.part_in.data.k := producer.beats / FLITS % RANKS;
      next.part_in.data.index := producer.beats % FLITS;
      next.part_in.data.upstream := 0;
      producer.beats := producer.beats + 1;
    else
      next.part_in.valid := false;
      undefine next.part_in.data;
    end;

    if credit then
      if down.initial_credits > 0 & initial_credit_allowed() then
        down.initial_credits := down.initial_credits - 1;
      else
        down.held := down.held - 1;
      end;
    end;

    engine := next;

    -- Count the start-up cycles, then forget them
    if now < STARTUP_END then
      now := now + 1;
    end;
    if now = STARTUP_END then
      undefine up.counting_from;
      undefine down.reset_exit;
    end;
  end;
end;

-- Properties

invariant "ring-in credits are conserved"
  up.credits + (engine.ring_in.valid ? 1 : 0) + engine.buffered + (engine.credit_out ? 1 : 0)
  + engine.initial_credits = CREDITS;

invariant "ring-out credits are conserved"
  engine.out_credits
  + (engine.send_read.valid & !engine.send_read.result ? 1 : 0)
  + (engine.send_data.valid & !engine.send_data.result ? 1 : 0)
  + (engine.ring_out.valid ? 1 : 0) + down.held + (engine.credit_in ? 1 : 0) + down.initial_credits = CREDITS;

invariant "bank counts are consistent"
  forall b : BankId do
    engine.banks[b].valid -> (engine.banks[b].done <= engine.banks[b].written
                              & (b = engine.head -> engine.sent <= ready_words(engine.banks[b])))
  end;

invariant "no send has read a held word"
  engine.hold.valid
  -> engine.banks[engine.hold.bank].valid
     & !(engine.hold.bank = engine.head & engine.sent > engine.hold.index);

invariant "nothing is left behind"
  !all_done() | (up.sent = UP_FLITS & producer.beats = BEATS & engine.buffered = 0
                 & engine.results_held = 0 & forall b : BankId do !engine.banks[b].valid end);

liveness "every operation completes"
  all_done();
