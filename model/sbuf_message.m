-- SIZES

const
  READER_COUNT : 2;
  BANK_COUNT : 2;
  ENTRY_COUNT : 2;
  SECTOR_COUNT : 3;            -- sectors opened in a run, so no tag repeats
  SECTOR_WORDS : 2;
  RING_WORDS : 4;
  RETURN_DEPTH : 1;
  COMMAND_COUNT : 2;           -- for one reader, the other takes one
  MAX_OFFSET : 1;              -- in words, as are lengths, since a beat here is one word
  MAX_LENGTH : 2;
  BEAT_WINDOW : 9;

-- Variants that must fail
  QUEUED_BROADCAST : true;     -- false: a queued command ignores broadcasts
  LOOKUP_MERGE : true;         -- false: lookup data ignores the table writes made while it was out
  RETIRE_DRAIN : true;         -- false: a retired command ends before its words have drained

type
  ReaderId : scalarset(READER_COUNT);
  BankId : 0..BANK_COUNT-1;
  EntryId : 0..ENTRY_COUNT-1;
  Tag : 0..SECTOR_COUNT-1;
  TagCount : 0..SECTOR_COUNT;
  RingWord : 0..RING_WORDS-1;
  WordCount : 0..SECTOR_WORDS;
  WordOffset : 0..SECTOR_WORDS-1;
  CommandOffset : 0..MAX_OFFSET;
  CommandLength : 1..MAX_LENGTH;
  Progress : 0..MAX_LENGTH;
  Position : 0..MAX_OFFSET + MAX_LENGTH;
  CommandCount : 0..COMMAND_COUNT;
  QueueIndex : 0..RETURN_DEPTH-1;
  QueueCount : 0..RETURN_DEPTH;

  Entry : record
    valid : boolean;
    closed : boolean;
    tag : Tag;
    start : RingWord;
    commit : WordCount;          -- final length once closed
  end;

  Word : record
    tag : Tag;
    offset : WordOffset;
  end;

  Phase : enum { IDLE, LOOKUP, ACTIVE, RETIRED, FAILED };

  Command : record
    phase : Phase;
    tag : Tag;
    offset : CommandOffset;
    length : CommandLength;
    entry : Entry;
    issued : Progress;
    delivered : Progress;
  end;

  ReturnEntry : record
    returned : boolean;
    queued : boolean;            -- word of the queued command
    address : RingWord;
    data : Word;
  end;

  ReturnQueue : record
    count : QueueCount;
    entries : array [QueueIndex] of ReturnEntry;
  end;

  Reader : record
    current : Command;
    queued : Command;
    commands : CommandCount;     -- left to accept
    lookupResponse : boolean;
    lookupIndex : EntryId;
    lookupData : Entry;
    queues : array [BankId] of ReturnQueue;
  end;

var
  table : array [EntryId] of Entry;
  memory : array [RingWord] of Word;
  readers : array [ReaderId] of Reader;

  opened : TagCount;
  sectorOpen : boolean;
  openTag : Tag;
  committed : WordCount;
  writePointer : RingWord;

-- HELPERS

function EntryOf(tag : Tag) : EntryId;
begin
  return tag % ENTRY_COUNT;
end;

function AddressOf(entry : Entry; position : Position) : RingWord;
begin
  return (entry.start + position) % RING_WORDS;
end;

function BankOf(address : RingWord) : BankId;
begin
  return address % BANK_COUNT;
end;

function Owns(tag : Tag) : boolean;
begin
  return table[EntryOf(tag)].valid & table[EntryOf(tag)].tag = tag;
end;

procedure ClearCommand(var command : Command);
begin
  undefine command;
  command.phase := IDLE;
end;

procedure Pop(var queue : ReturnQueue);
begin
  for i : QueueIndex do
    if i + 1 < queue.count then
      queue.entries[i] := queue.entries[i + 1];
    endif;
  endfor;
  undefine queue.entries[queue.count - 1];
  queue.count := queue.count - 1;
end;

function Outstanding(reader : Reader; queued : boolean; unreturned : boolean) : boolean;
begin
  return exists b : BankId do
           exists i : QueueIndex do
             i < reader.queues[b].count
             & reader.queues[b].entries[i].queued = queued
             & (!unreturned | !reader.queues[b].entries[i].returned)
           end
         end;
end;

-- BROADCAST

procedure ApplyBroadcast(var command : Command; index : EntryId; entry : Entry);
begin
  if command.phase = ACTIVE & EntryOf(command.tag) = index then
    if !entry.valid | entry.tag != command.tag then
      cover command.issued > command.delivered "retire with words in flight";
      command.phase := RETIRED;
      undefine command.entry;
    else
      cover entry.closed & !command.entry.closed & command.issued < command.length "close under an unfinished command";
      command.entry := entry;
    endif;
  endif;
end;

-- Every table write reaches all readers in the same step, as the broadcast register does.
procedure TableWrite(index : EntryId; entry : Entry);
begin
  table[index] := entry;
  for r : ReaderId do
    if readers[r].lookupResponse & readers[r].lookupIndex = index then
      cover true "table write during a lookup";
      if LOOKUP_MERGE then
        readers[r].lookupData := entry;
      endif;
    endif;
    ApplyBroadcast(readers[r].current, index, entry);
    cover readers[r].queued.phase = ACTIVE & EntryOf(readers[r].queued.tag) = index "broadcast to a queued command";
    if QUEUED_BROADCAST then
      ApplyBroadcast(readers[r].queued, index, entry);
    endif;
  endfor;
end;

-- READER FUNCTIONS

function AllIssued(command : Command) : boolean;
begin
  if command.phase = RETIRED | command.phase = FAILED then
    return true;
  elsif command.phase = ACTIVE then
    return command.issued = command.length
           | (command.entry.closed & command.offset + command.issued >= command.entry.commit);
  else
    return false;
  endif;
end;

-- Accept when idle, or when every word of the current command is in the return queues and
-- at most BEAT_WINDOW beats of it remain.
function CommandReady(reader : Reader) : boolean;
begin
  if reader.current.phase = IDLE then
    return true;
  endif;
  return reader.queued.phase = IDLE
         & AllIssued(reader.current)
         & !Outstanding(reader, false, true)
         & (reader.current.phase != ACTIVE
            | reader.current.length - reader.current.delivered <= BEAT_WINDOW);
end;

function CanIssue(reader : Reader; command : Command) : boolean;
begin
  if command.phase != ACTIVE then
    return false;
  endif;
  if command.issued >= command.length | command.offset + command.issued >= command.entry.commit then
    return false;
  endif;
  return reader.queues[BankOf(AddressOf(command.entry, command.offset + command.issued))].count < RETURN_DEPTH;
end;

procedure Issue(var reader : Reader; var command : Command; queued : boolean);
var
  address : RingWord;
begin
  address := AddressOf(command.entry, command.offset + command.issued);
  alias queue : reader.queues[BankOf(address)] do
    queue.entries[queue.count].returned := false;
    queue.entries[queue.count].queued := queued;
    queue.entries[queue.count].address := address;
    queue.count := queue.count + 1;
  end;
  command.issued := command.issued + 1;
end;

function HeadReturned(reader : Reader) : boolean;
var
  bank : BankId;
begin
  if reader.current.phase != ACTIVE | reader.current.delivered >= reader.current.issued then
    return false;
  endif;
  bank := BankOf(AddressOf(reader.current.entry, reader.current.offset + reader.current.delivered));
  return reader.queues[bank].count > 0 & reader.queues[bank].entries[0].returned;
end;

-- Promote the queued command after the current one's last beat. Every word still in the
-- queues then belongs to it.
procedure Finish(var reader : Reader);
begin
  reader.current := reader.queued;
  ClearCommand(reader.queued);
  for b : BankId do
    for i : QueueIndex do
      if i < reader.queues[b].count then
        reader.queues[b].entries[i].queued := false;
      endif;
    endfor;
  endfor;
end;

-- INITIAL STATE

startstate
var
  first : boolean;
begin
  for i : EntryId do
    table[i].valid := false;
    table[i].closed := false;
    table[i].tag := 0;
    table[i].start := 0;
    table[i].commit := 0;
  endfor;
  undefine memory;
  first := true;
  for r : ReaderId do
    undefine readers[r];
    ClearCommand(readers[r].current);
    ClearCommand(readers[r].queued);
    if first then
      readers[r].commands := COMMAND_COUNT;
      first := false;
    else
      readers[r].commands := 1;
    endif;
    readers[r].lookupResponse := false;
    for b : BankId do
      readers[r].queues[b].count := 0;
    endfor;
  endfor;
  opened := 0;
  sectorOpen := false;
  undefine openTag;
  committed := 0;
  writePointer := 0;
end;

-- WRITER

-- Opening a sector retires the entry's previous occupant.
rule "open sector"
  !sectorOpen & opened < SECTOR_COUNT
==>
var
  entry : Entry;
begin
  entry.valid := true;
  entry.closed := false;
  entry.tag := opened;
  entry.start := writePointer;
  entry.commit := 0;
  TableWrite(EntryOf(opened), entry);
  sectorOpen := true;
  openTag := opened;
  committed := 0;
  opened := opened + 1;
end;

-- The macro write and the commit of a word are one step. No reader may see the word before
-- its commit, and a reader still on the retired sector sees the new data either way.
rule "write word"
  sectorOpen & committed < SECTOR_WORDS
==>
var
  entry : Entry;
begin
  if !isundefined(memory[writePointer].tag) then
    assert !Owns(memory[writePointer].tag) "writer overwrote a sector still in the table";
    cover exists r : ReaderId do
            exists b : BankId do
              exists i : QueueIndex do
                i < readers[r].queues[b].count
                & readers[r].queues[b].entries[i].address = writePointer
                & !readers[r].queues[b].entries[i].returned
              end
            end
          end "overwrite under a pending read";
  endif;
  memory[writePointer].tag := openTag;
  memory[writePointer].offset := committed;
  writePointer := (writePointer + 1) % RING_WORDS;
  committed := committed + 1;
  entry := table[EntryOf(openTag)];
  entry.commit := committed;
  TableWrite(EntryOf(openTag), entry);
end;

rule "close sector"
  sectorOpen
==>
var
  entry : Entry;
begin
  entry := table[EntryOf(openTag)];
  entry.closed := true;
  TableWrite(EntryOf(openTag), entry);
  sectorOpen := false;
  undefine openTag;
  committed := 0;
end;

-- BANKS

-- A bank returns each reader's words in request order, readers in any order.
ruleset b : BankId; r : ReaderId do
  rule "perform read"
    exists i : QueueIndex do
      i < readers[r].queues[b].count & !readers[r].queues[b].entries[i].returned
    end
  ==>
  var
    found : boolean;
  begin
    found := false;
    for i : QueueIndex do
      alias entry : readers[r].queues[b].entries[i] do
        if !found & i < readers[r].queues[b].count then
          if !entry.returned then
            if isundefined(memory[entry.address].tag) then
              error "read of a word never written";
            endif;
            cover exists s : ReaderId do
                    s != r & readers[s].queues[b].count > 0 & !readers[s].queues[b].entries[0].returned
                  end "two readers waiting on one bank";
            entry.data := memory[entry.address];
            entry.returned := true;
            found := true;
          endif;
        endif;
      end;
    endfor;
  end;
end;

-- HOST COMMANDS

ruleset r : ReaderId; t : Tag; o : CommandOffset; l : CommandLength do
  rule "accept command"
    readers[r].commands > 0 & CommandReady(readers[r])
  ==>
  var
    command : Command;
  begin
    undefine command;
    command.phase := LOOKUP;
    command.tag := t;
    command.offset := o;
    command.length := l;
    command.issued := 0;
    command.delivered := 0;
    readers[r].commands := readers[r].commands - 1;

    -- the table read is taken here, its answer arrives later
    readers[r].lookupResponse := true;
    readers[r].lookupIndex := EntryOf(t);
    readers[r].lookupData := table[EntryOf(t)];

    if readers[r].current.phase = IDLE then
      readers[r].current := command;
    else
      readers[r].queued := command;
    endif;
  end;
end;

-- READERS

ruleset r : ReaderId do
  alias reader : readers[r] do

  rule "lookup data"
    reader.lookupResponse
  ==>
  begin
    reader.lookupResponse := false;
    if reader.queued.phase = LOOKUP then
      assert reader.lookupData = table[reader.lookupIndex] "lookup of a queued command missed a table write";
      if reader.lookupData.valid & reader.lookupData.tag = reader.queued.tag then
        reader.queued.entry := reader.lookupData;
        reader.queued.phase := ACTIVE;
      else
        reader.queued.phase := FAILED;
      endif;
    elsif reader.current.phase = LOOKUP then
      assert reader.lookupData = table[reader.lookupIndex] "lookup of the current command missed a table write";
      if reader.lookupData.valid & reader.lookupData.tag = reader.current.tag then
        reader.current.entry := reader.lookupData;
        reader.current.phase := ACTIVE;
      else
        reader.current.phase := FAILED;
      endif;
    else
      error "unexpected lookup data";
    endif;
    undefine reader.lookupIndex;
    undefine reader.lookupData;
  end;

  rule "issue current"
    CanIssue(reader, reader.current)
  ==>
  begin
    Issue(reader, reader.current, false);
  end;

  rule "issue queued"
    CanIssue(reader, reader.queued) & AllIssued(reader.current)
  ==>
  begin
    Issue(reader, reader.queued, true);
  end;

  -- One beat a word, popped from the bank that the word's address selects.
  rule "deliver beat"
    HeadReturned(reader)
  ==>
  var
    position : Position;
    address : RingWord;
    word : Word;
  begin
    alias command : reader.current do
      position := command.offset + command.delivered;
      address := AddressOf(command.entry, position);
      alias head : reader.queues[BankOf(address)].entries[0] do
        if head.queued | head.address != address then
          error "unexpected word at the head of a return queue";
        endif;
        word := head.data;
      end;
      Pop(reader.queues[BankOf(address)]);

      -- ownership, data and order
      assert Owns(command.tag) "word delivered after its sector was retired";
      assert position < table[EntryOf(command.tag)].commit "word delivered beyond commit";
      assert memory[address] = word "word delivered after it was overwritten";
      assert word.tag = command.tag "word of another sector delivered";
      assert word.offset = position "word delivered out of order";
      command.delivered := command.delivered + 1;

      -- last beat
      if command.delivered = command.length then
        Finish(reader);
      elsif command.entry.closed & position + 1 = command.entry.commit then
        assert table[EntryOf(command.tag)].closed "error end on an open sector";
        cover true "data beat ends at the sector end with error";
        Finish(reader);
      endif;
    end;
  end;

  -- Count-0 beat with error and last set
  rule "error beat"
    reader.current.phase = FAILED
    | (reader.current.phase = RETIRED & (!RETIRE_DRAIN | !Outstanding(reader, false, false)))
    | (reader.current.phase = ACTIVE
       & reader.current.entry.closed
       & reader.current.offset + reader.current.delivered >= reader.current.entry.commit
       & reader.current.delivered < reader.current.length)
  ==>
  begin
    alias command : reader.current do
      if command.phase = RETIRED then
        assert !Owns(command.tag) "retire error beat on a sector still in the table";
        cover command.delivered > 0 "retire after data beats";
      elsif command.phase = ACTIVE then
        assert table[EntryOf(command.tag)].closed "caught-up error beat on an open sector";
        cover command.delivered > 0 "sector closed under a caught-up reader";
      else
        cover true "tag without a valid entry";
      endif;
    end;
    Finish(reader);
  end;

  -- Words of a retired command are popped and dropped as they return.
  rule "drop word"
    reader.current.phase = RETIRED
    & exists b : BankId do
        reader.queues[b].count > 0
        & reader.queues[b].entries[0].returned
        & !reader.queues[b].entries[0].queued
      end
  ==>
  var
    done : boolean;
  begin
    done := false;
    for b : BankId do
      if !done & reader.queues[b].count > 0 then
        if reader.queues[b].entries[0].returned & !reader.queues[b].entries[0].queued then
          cover reader.queues[b].entries[0].data.tag != reader.current.tag "overwritten word dropped";
          Pop(reader.queues[b]);
          done := true;
        endif;
      endif;
    endfor;
  end;

  end;
end;

-- END OF RUN

-- Every other rule moves the state forward, so with stuck detection a state in which a
-- command cannot end is reported as a deadlock.
rule "quiescent"
  opened = SECTOR_COUNT & !sectorOpen
  & forall r : ReaderId do
      readers[r].commands = 0
      & readers[r].current.phase = IDLE
      & forall b : BankId do readers[r].queues[b].count = 0 end
    end
==>
begin
end;

-- PROPERTIES

invariant "active commands hold the table entry"
  forall r : ReaderId do
    (readers[r].current.phase = ACTIVE -> readers[r].current.entry = table[EntryOf(readers[r].current.tag)])
    & (readers[r].queued.phase = ACTIVE -> readers[r].queued.entry = table[EntryOf(readers[r].queued.tag)])
  end;

invariant "retired commands have lost their entry"
  forall r : ReaderId do
    (readers[r].current.phase = RETIRED -> !Owns(readers[r].current.tag))
    & (readers[r].queued.phase = RETIRED -> !Owns(readers[r].queued.tag))
  end;

invariant "queued command only behind a current one"
  forall r : ReaderId do
    readers[r].current.phase = IDLE -> readers[r].queued.phase = IDLE
  end;
