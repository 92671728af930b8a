-- SIZES

const
  READER_COUNT : 4;
  BANK_COUNT : 4;
  MACRO_COUNT : 8;
  RETURN_DEPTH : 3;
  COMMAND_COUNT : 2;
  SECTOR_WORDS : 8;            -- sector X, closed and committed, at ring word 0
  Y_START : 32;                -- open sector Y, in the same banks and macros as X
  Y_WORDS : 4;                 -- words the writer puts into Y before closing it
  WORD_SAMPLES : 16;
  BEAT_SAMPLES : 8;
  BEAT_WINDOW : 9;
  LATENCY_BOUND : 10;
  LOOKUP_SPACING : 5;
  RANK_LIMIT : 12;             -- READER_COUNT * RETURN_DEPTH

-- Command sequences given to the readers, see ShapeFor
  SCENARIO_COUNT : 4;
  BACK_TO_BACK : true;         -- the host holds cmd_valid for every command after a reader's first
  START_WINDOW : 7;            -- first commands are accepted in edges 0 to START_WINDOW - 1

-- Variants that must fail
  OLD_ACCEPT_RULE : false;     -- true: accept with requests issued, words possibly still in the banks
  QUEUED_BROADCAST : true;     -- false: a queued command ignores broadcasts

type
  ReaderId : 0..READER_COUNT-1;
  BankId : 0..BANK_COUNT-1;
  MacroId : 0..MACRO_COUNT-1;
  RingWord : 0..63;
  Shape : 1..4;
  WordIndex : 0..SECTOR_WORDS;
  BeatIndex : 0..16;
  Age : 0..LATENCY_BOUND + 1;
  Rank : 0..RANK_LIMIT;
  Depth : 0..RETURN_DEPTH;
  DepthIndex : 0..RETURN_DEPTH-1;
  CommandCount : 0..COMMAND_COUNT;
  Sample : 0..SECTOR_WORDS * WORD_SAMPLES;

  Entry : record
    commit : WordIndex;
    closed : boolean;
  end;

  Phase : enum { IDLE, WAITING, LOOKUP, ACTIVE };

  Command : record
    phase : Phase;
    shape : Shape;
    firstIssued : boolean;
    nextWord : WordIndex;        -- next word to request
    nextBeat : BeatIndex;        -- next beat to send
    entry : Entry;               -- copy of Y's entry, or the lookup data while in LOOKUP
    age : Age;                   -- edges since acceptance, until the first beat
    bounded : boolean;           -- first words committed at acceptance
  end;

  -- Rank orders the requests waiting in one bank by arrival, higher is older. It is
  -- renumbered every cycle, so only the order is kept and the state space stays small.
  Request : record
    first : boolean;
    word : RingWord;
    rank : Rank;
  end;

  -- One reader's path through one bank
  Lane : record
    outgoing : boolean;          -- reader's request register
    outgoingFirst : boolean;
    outgoingWord : RingWord;
    count : Depth;               -- request queue in the bank
    queue : array [DepthIndex] of Request;
    granted : boolean;           -- macro read in progress
    grantedWord : RingWord;
    returned : Depth;            -- return queue
    returnWords : array [DepthIndex] of RingWord;
  end;

  Grants : array [ReaderId] of boolean;

  Reader : record
    current : Command;
    queued : Command;
    commands : CommandCount;     -- accepted so far
    ready : boolean;             -- rdN_cmd_ready
    lookupWait : 0..LOOKUP_SPACING - 1;
    lanes : array [BankId] of Lane;
  end;

  Readers : array [ReaderId] of Reader;
  Scenario : 1..SCENARIO_COUNT;

var
  scenario : Scenario;
  readers : Readers;
  cycle : 0..START_WINDOW;       -- edges since reset, saturating
  roundRobin : ReaderId;
  sectorY : Entry;               -- the table's copy of the open entry
  broadcastValid : boolean;
  broadcast : Entry;

-- SHAPES

-- In samples, shape 1 is offset 9 length 65 on X, whose first request is a pair, 2 is offset
-- 32 length 64 on X, 3 is offset 16 length 40 on Y and 4 is offset 0 length 128 on X.
function OnY(shape : Shape) : boolean;
begin
  return shape = 3;
end;

function ShapeOffset(shape : Shape) : Sample;
begin
  switch shape
    case 1: return 9;
    case 2: return 32;
    case 3: return 16;
  else
    return 0;
  endswitch;
end;

function ShapeLength(shape : Shape) : Sample;
begin
  switch shape
    case 1: return 65;
    case 2: return 64;
    case 3: return 40;
  else
    return 128;
  endswitch;
end;

-- Scenario 1 is the four-reader case on one committed sector, reader 0 with shape 1 and
-- readers 1 to 3 with shape 2, each replayed once. In scenario 2 each reader streams a long
-- command and then queues the scenario 1 shape. Scenario 3 chains shapes 1 and 2 in both
-- orders. Scenario 4 puts commands on the open sector, queued behind others and ahead of them.
function ShapeFor(r : ReaderId; index : CommandCount) : Shape;
begin
  switch scenario
    case 1:
      return r = 0 ? 1 : 2;
    case 2:
      if index = 0 then
        return 4;
      endif;
      return r = 0 ? 1 : 2;
    case 3:
      return (r + index) % 2 = 0 ? 1 : 2;
    case 4:
      switch r
        case 0: return index = 0 ? 4 : 3;
        case 1: return index = 0 ? 3 : 1;
        case 2: return index = 0 ? 1 : 3;
      else
        return index = 0 ? 4 : 2;
      endswitch;
  else
    return 4;
  endswitch;
end;

function BeatTotal(shape : Shape) : BeatIndex;
begin
  return (ShapeLength(shape) + BEAT_SAMPLES - 1) / BEAT_SAMPLES;
end;

function BeatFirstWord(shape : Shape; beat : BeatIndex) : WordIndex;
begin
  return (ShapeOffset(shape) + beat * BEAT_SAMPLES) / WORD_SAMPLES;
end;

function BeatLastWord(shape : Shape; beat : BeatIndex) : WordIndex;
var
  last : Sample;
begin
  last := ShapeOffset(shape) + beat * BEAT_SAMPLES + BEAT_SAMPLES - 1;
  if last > ShapeOffset(shape) + ShapeLength(shape) - 1 then
    last := ShapeOffset(shape) + ShapeLength(shape) - 1;
  endif;
  return last / WORD_SAMPLES;
end;

function LastWord(shape : Shape) : WordIndex;
begin
  return (ShapeOffset(shape) + ShapeLength(shape) - 1) / WORD_SAMPLES;
end;

function RingWordOf(shape : Shape; word : WordIndex) : RingWord;
begin
  if OnY(shape) then
    return Y_START + word;
  endif;
  return word;
end;

function BankOf(ring : RingWord) : BankId;
begin
  return ring % BANK_COUNT;
end;

function MacroOf(ring : RingWord) : MacroId;
begin
  return (ring / BANK_COUNT) % MACRO_COUNT;
end;

-- READER STATE

procedure ClearCommand(var command : Command);
begin
  undefine command;
  command.phase := IDLE;
end;

function AllIssued(command : Command) : boolean;
begin
  return command.phase = ACTIVE & command.firstIssued & command.nextWord > LastWord(command.shape);
end;

-- No word of the reader is on its way: each one is in a return queue or already popped.
function AllReturned(var reader : Reader) : boolean;
begin
  return forall b : BankId do
           !reader.lanes[b].outgoing & reader.lanes[b].count = 0 & !reader.lanes[b].granted
         end;
end;

function CommandReady(var reader : Reader) : boolean;
begin
  if reader.commands = COMMAND_COUNT then
    return false;
  endif;
  if reader.current.phase = IDLE then
    return true;
  endif;
  return reader.queued.phase = IDLE
         & AllIssued(reader.current)
         & (OLD_ACCEPT_RULE | AllReturned(reader))
         & BeatTotal(reader.current.shape) - reader.current.nextBeat <= BEAT_WINDOW;
end;

-- The credit counter is a register, so a credit freed by a pop is usable one cycle later.
function Credit(r : ReaderId; bank : BankId) : boolean;
begin
  alias lane : readers[r].lanes[bank] do
    return (lane.outgoing ? 1 : 0) + lane.count + (lane.granted ? 1 : 0) + lane.returned < RETURN_DEPTH;
  end;
end;

function Committed(shape : Shape; entry : Entry; word : WordIndex) : boolean;
begin
  return !OnY(shape) | word < entry.commit;
end;

-- The entry as the reader sees it this cycle: the broadcast if there is one, else its copy.
function Effective(entry : Entry) : Entry;
begin
  if broadcastValid then
    return broadcast;
  endif;
  return entry;
end;

-- Boolean form for the invariants, because a record-valued call in a property does not compile.
function SeesTable(entry : Entry) : boolean;
begin
  if broadcastValid then
    return broadcast = sectorY;
  endif;
  return entry = sectorY;
end;

procedure Send(var reader : Reader; shape : Shape; word : WordIndex; first : boolean);
var
  ring : RingWord;
begin
  ring := RingWordOf(shape, word);
  alias lane : reader.lanes[BankOf(ring)] do
    assert !lane.outgoing "two requests to one bank in a cycle";
    lane.outgoing := true;
    lane.outgoingFirst := first;
    lane.outgoingWord := ring;
  end;
end;

-- One request a cycle, or the first request as a pair when the first beat spans two words.
-- A pair waits until both of its banks have a credit.
procedure Issue(var reader : Reader; var command : Command; r : ReaderId; entry : Entry);
var
  first : WordIndex;
  second : WordIndex;
begin
  if !command.firstIssued then
    first := BeatFirstWord(command.shape, 0);
    second := BeatLastWord(command.shape, 0);
    if Committed(command.shape, entry, second)
       & Credit(r, BankOf(RingWordOf(command.shape, first)))
       & Credit(r, BankOf(RingWordOf(command.shape, second))) then
      Send(reader, command.shape, first, true);
      if second != first then
        cover true "pair as first request";
        Send(reader, command.shape, second, true);
      endif;
      command.firstIssued := true;
      command.nextWord := second + 1;
    endif;
  elsif command.nextWord <= LastWord(command.shape) then
    if Committed(command.shape, entry, command.nextWord)
       & Credit(r, BankOf(RingWordOf(command.shape, command.nextWord))) then
      Send(reader, command.shape, command.nextWord, false);
      command.nextWord := command.nextWord + 1;
    endif;
  endif;
end;

procedure PopReturn(var lane : Lane);
begin
  for i : DepthIndex do
    if i + 1 < lane.returned then
      lane.returnWords[i] := lane.returnWords[i + 1];
    endif;
  endfor;
  undefine lane.returnWords[lane.returned - 1];
  lane.returned := lane.returned - 1;
end;

-- BANK ARBITER

function Outranks(bank : BankId; ra : ReaderId; rb : ReaderId) : boolean;
begin
  alias a : readers[ra].lanes[bank].queue[0] do
  alias b : readers[rb].lanes[bank].queue[0] do
    if a.first != b.first then
      return a.first;
    endif;
    if a.rank != b.rank then
      return a.rank > b.rank;
    endif;
    return ra < rb;
  end;
  end;
end;

-- Grant the write's macro, then up to two reads to other macros, best request first.
procedure Arbitrate(bank : BankId; writeMacro : MacroId; writing : boolean; var grants : Grants);
var
  used : array [MacroId] of boolean;
  ports : 0..2;
  best : ReaderId;
  found : boolean;
begin
  for m : MacroId do
    used[m] := false;
  endfor;
  if writing then
    used[writeMacro] := true;
  endif;
  for r : ReaderId do
    grants[r] := false;
  endfor;
  ports := 0;
  while ports < 2 do
    found := false;
    for r : ReaderId do
      alias lane : readers[r].lanes[bank] do
        if lane.count > 0 & !grants[r] & !used[MacroOf(lane.queue[0].word)] then
          if !found then
            best := r;
            found := true;
          elsif Outranks(bank, r, best) then
            best := r;
          endif;
        endif;
      end;
    endfor;
    if !found then
      ports := 2;
    else
      cover readers[best].lanes[bank].queue[0].rank > 0 & readers[best].lanes[bank].queue[0].first
        "first request granted ahead of a younger request";
      grants[best] := true;
      used[MacroOf(readers[best].lanes[bank].queue[0].word)] := true;
      ports := ports + 1;
    endif;
  endwhile;
end;

-- Renumber the ranks of one bank to 0, 1, 2 and so on, keeping order and ties.
procedure Renumber(var lanes : Readers; bank : BankId);
var
  present : array [Rank] of boolean;
  below : Rank;
begin
  for v : Rank do
    present[v] := false;
  endfor;
  for r : ReaderId do
    for i : DepthIndex do
      if i < lanes[r].lanes[bank].count then
        present[lanes[r].lanes[bank].queue[i].rank] := true;
      endif;
    endfor;
  endfor;
  for r : ReaderId do
    for i : DepthIndex do
      if i < lanes[r].lanes[bank].count then
        below := 0;
        for v : Rank do
          if present[v] & v < lanes[r].lanes[bank].queue[i].rank then
            below := below + 1;
          endif;
        endfor;
        lanes[r].lanes[bank].queue[i].rank := below;
      endif;
    endfor;
  endfor;
end;

-- INITIAL STATE

ruleset s : Scenario do
startstate
begin
  scenario := s;
  for r : ReaderId do
    undefine readers[r];
    ClearCommand(readers[r].current);
    ClearCommand(readers[r].queued);
    readers[r].commands := 0;
    readers[r].ready := true;
    readers[r].lookupWait := 0;
    for b : BankId do
      readers[r].lanes[b].outgoing := false;
      readers[r].lanes[b].count := 0;
      readers[r].lanes[b].granted := false;
      readers[r].lanes[b].returned := 0;
    endfor;
  endfor;
  cycle := 0;
  roundRobin := 0;
  sectorY.commit := 0;
  sectorY.closed := false;
  broadcastValid := false;
  undefine broadcast;
end;
end;

-- CLOCK

function HostValid(r : ReaderId; valid : boolean) : boolean;
begin
  if readers[r].commands = 0 then
    return !valid | (readers[r].ready & cycle < START_WINDOW);
  endif;
  if BACK_TO_BACK then
    return valid = readers[r].ready;
  endif;
  return !valid | readers[r].ready;
end;

-- Each firing is one core_clk edge. The choices are the host's cmd_valid for each reader and
-- the writer's action: 0 idle, 1 the next word of Y reaches its macro and commits, 2 close Y.
-- The word was launched two edges earlier, which the free choice of edge covers.
ruleset c0 : boolean; c1 : boolean; c2 : boolean; c3 : boolean; action : 0..2 do
  rule "clock"
    HostValid(0, c0) & HostValid(1, c1) & HostValid(2, c2) & HostValid(3, c3)
    & (action != 1 | sectorY.commit < Y_WORDS)
    & (action != 2 | (!sectorY.closed & sectorY.commit = Y_WORDS))
  ==>
  var
    next : Readers;
    choice : array [ReaderId] of boolean;
    shape : Shape;
    grants : array [BankId] of Grants;
    arrivals : array [BankId] of boolean;
    requesting : array [ReaderId] of boolean;
    lookupGrant : ReaderId;
    lookupGranted : boolean;
    writeRing : RingWord;
    nextSectorY : Entry;
    nextBroadcastValid : boolean;
    nextBroadcast : Entry;
    finished : boolean;
    first : WordIndex;
    last : WordIndex;
    command : Command;
  begin
    choice[0] := c0;
    choice[1] := c1;
    choice[2] := c2;
    choice[3] := c3;
    next := readers;

    -- WRITER
    nextSectorY := sectorY;
    nextBroadcastValid := false;
    undefine nextBroadcast;
    if action = 1 then
      nextSectorY.commit := sectorY.commit + 1;
    elsif action = 2 then
      nextSectorY.closed := true;
    endif;
    if action != 0 then
      nextBroadcastValid := true;
      nextBroadcast := nextSectorY;
    endif;

    -- ARBITERS
    writeRing := Y_START + (sectorY.commit < Y_WORDS ? sectorY.commit : 0);
    for b : BankId do
      Arbitrate(b, MacroOf(writeRing), action = 1 & BankOf(writeRing) = b, grants[b]);
      if action = 1 & BankOf(writeRing) = b then
        cover exists r : ReaderId do
                readers[r].lanes[b].count > 0 & readers[r].lanes[b].queue[0].first
                & MacroOf(readers[r].lanes[b].queue[0].word) = MacroOf(writeRing)
              end "write blocks a first request";
      endif;
    endfor;

    -- TABLE PORT
    -- Round robin among readers with a command waiting for its lookup, at most one lookup
    -- every LOOKUP_SPACING cycles for each reader.
    for r : ReaderId do
      requesting[r] := readers[r].lookupWait = 0
                       & (readers[r].current.phase = WAITING | readers[r].queued.phase = WAITING);
    endfor;
    lookupGranted := false;
    for k : 0..READER_COUNT-1 do
      if !lookupGranted & requesting[(roundRobin + k) % READER_COUNT] then
        lookupGrant := (roundRobin + k) % READER_COUNT;
        lookupGranted := true;
      endif;
    endfor;

    for b : BankId do
      arrivals[b] := exists r : ReaderId do readers[r].lanes[b].outgoing end;
    endfor;

    for r : ReaderId do
      alias reader : next[r] do

      -- BANK LANES
      -- Read data reaches the return queue one edge after the grant. Requests registered by
      -- the reader at the last edge enter the bank's queue as its youngest.
      for b : BankId do
        alias lane : reader.lanes[b] do
          if readers[r].lanes[b].granted then
            lane.returnWords[lane.returned] := readers[r].lanes[b].grantedWord;
            lane.returned := lane.returned + 1;
          endif;
          lane.granted := grants[b][r];
          undefine lane.grantedWord;
          if grants[b][r] then
            lane.grantedWord := lane.queue[0].word;
            for i : DepthIndex do
              if i + 1 < lane.count then
                lane.queue[i] := lane.queue[i + 1];
              endif;
            endfor;
            undefine lane.queue[lane.count - 1];
            lane.count := lane.count - 1;
          endif;
          if arrivals[b] then
            for i : DepthIndex do
              if i < lane.count then
                lane.queue[i].rank := lane.queue[i].rank + 1;
              endif;
            endfor;
          endif;
          if readers[r].lanes[b].outgoing then
            lane.queue[lane.count].first := readers[r].lanes[b].outgoingFirst;
            lane.queue[lane.count].word := readers[r].lanes[b].outgoingWord;
            lane.queue[lane.count].rank := 0;
            lane.count := lane.count + 1;
          endif;
          lane.outgoing := false;
          undefine lane.outgoingFirst;
          undefine lane.outgoingWord;
        end;
      endfor;

      -- LOOKUP
      -- The table is read at this edge and returns the entry as it was before any write of
      -- the same edge.
      if reader.lookupWait > 0 then
        reader.lookupWait := reader.lookupWait - 1;
      endif;
      if lookupGranted & lookupGrant = r then
        reader.lookupWait := LOOKUP_SPACING - 1;
        if reader.queued.phase = WAITING then
          reader.queued.phase := LOOKUP;
          if OnY(reader.queued.shape) then
            reader.queued.entry := sectorY;
          endif;
        else
          reader.current.phase := LOOKUP;
          if OnY(reader.current.shape) then
            reader.current.entry := sectorY;
          endif;
        endif;
      endif;

      -- BROADCAST
      -- Lookup data merges the broadcast of its own edge, and every held command applies
      -- each broadcast after that.
      if (readers[r].current.phase = LOOKUP | readers[r].current.phase = ACTIVE) & OnY(readers[r].current.shape) then
        reader.current.entry := Effective(readers[r].current.entry);
      endif;
      cover readers[r].queued.phase = ACTIVE & OnY(readers[r].queued.shape) & broadcastValid "broadcast to a queued command";
      if (readers[r].queued.phase = LOOKUP | (readers[r].queued.phase = ACTIVE & QUEUED_BROADCAST))
         & OnY(readers[r].queued.shape) then
        reader.queued.entry := Effective(readers[r].queued.entry);
      endif;
      if readers[r].current.phase = LOOKUP then
        reader.current.phase := ACTIVE;
      endif;
      if readers[r].queued.phase = LOOKUP then
        reader.queued.phase := ACTIVE;
      endif;

      -- ISSUE
      if (readers[r].current.phase = LOOKUP | readers[r].current.phase = ACTIVE) & !AllIssued(readers[r].current) then
        Issue(reader, reader.current, r, reader.current.entry);
      elsif readers[r].queued.phase = LOOKUP | readers[r].queued.phase = ACTIVE then
        Issue(reader, reader.queued, r, reader.queued.entry);
      endif;

      -- BEATS
      -- The next beat leaves when the heads of its banks hold its words. A word is popped
      -- with the last beat that uses it.
      finished := false;
      alias current : reader.current do
        if readers[r].current.phase = ACTIVE & readers[r].current.firstIssued then
          first := BeatFirstWord(current.shape, current.nextBeat);
          last := BeatLastWord(current.shape, current.nextBeat);
          if readers[r].lanes[BankOf(RingWordOf(current.shape, first))].returned > 0
             & readers[r].lanes[BankOf(RingWordOf(current.shape, last))].returned > 0 then
            if current.nextBeat = 0 then
              if current.bounded then
                assert current.age + 1 <= LATENCY_BOUND "first beat later than the bound";
                cover current.age + 1 = LATENCY_BOUND "first beat at the bound";
              endif;
              undefine current.age;
            endif;
            assert readers[r].lanes[BankOf(RingWordOf(current.shape, first))].returnWords[0]
                   = RingWordOf(current.shape, first) "beat built from the wrong word";
            assert readers[r].lanes[BankOf(RingWordOf(current.shape, last))].returnWords[0]
                   = RingWordOf(current.shape, last) "beat built from the wrong word";
            current.nextBeat := current.nextBeat + 1;
            if current.nextBeat = BeatTotal(current.shape) then
              PopReturn(reader.lanes[BankOf(RingWordOf(current.shape, first))]);
              if last != first then
                PopReturn(reader.lanes[BankOf(RingWordOf(current.shape, last))]);
              endif;
              finished := true;
            elsif BeatFirstWord(current.shape, current.nextBeat) != first then
              PopReturn(reader.lanes[BankOf(RingWordOf(current.shape, first))]);
            endif;
          endif;
        endif;
      end;

      -- LATENCY
      if reader.current.phase != IDLE & !isundefined(reader.current.age) & !finished then
        if reader.current.age < LATENCY_BOUND + 1 then
          reader.current.age := reader.current.age + 1;
        endif;
        if reader.current.bounded & reader.current.age > LATENCY_BOUND then
          error "first beat later than the bound";
        endif;
      endif;
      if reader.queued.phase != IDLE & !isundefined(reader.queued.age) then
        if reader.queued.age < LATENCY_BOUND + 1 then
          reader.queued.age := reader.queued.age + 1;
        endif;
        if reader.queued.bounded & reader.queued.age > LATENCY_BOUND then
          error "first beat of a queued command later than the bound";
        endif;
      endif;

      -- ACCEPT
      if choice[r] then
        shape := ShapeFor(r, readers[r].commands);
        undefine command;
        command.phase := WAITING;
        command.shape := shape;
        command.firstIssued := false;
        command.nextWord := BeatFirstWord(shape, 0);
        command.nextBeat := 0;
        command.age := 0;
        command.bounded := Committed(shape, nextSectorY, BeatLastWord(shape, 0));
        reader.commands := reader.commands + 1;
        if readers[r].current.phase = IDLE then
          reader.current := command;
        else
          cover BeatTotal(readers[r].current.shape) - readers[r].current.nextBeat = BEAT_WINDOW "accepted with nine beats left";
          reader.queued := command;
        endif;
      endif;

      if finished then
        reader.current := reader.queued;
        ClearCommand(reader.queued);
      endif;

      reader.ready := CommandReady(reader);

      end;
    endfor;

    for b : BankId do
      if arrivals[b] | exists r : ReaderId do grants[b][r] end then
        Renumber(next, b);
      endif;
    endfor;

    if lookupGranted then
      roundRobin := (lookupGrant + 1) % READER_COUNT;
    endif;
    if cycle < START_WINDOW then
      cycle := cycle + 1;
    endif;

    -- A clock edge that changes nothing while a command is held can never be followed by
    -- progress once the writer is done.
    if sectorY.closed & next = readers then
      assert forall r : ReaderId do next[r].current.phase = IDLE end "no progress with a command held";
    endif;

    readers := next;
    sectorY := nextSectorY;
    broadcastValid := nextBroadcastValid;
    broadcast := nextBroadcast;
  end;
end;

-- PROPERTIES

invariant "held commands see the table entry"
  forall r : ReaderId do
    ((readers[r].current.phase = LOOKUP | readers[r].current.phase = ACTIVE) & OnY(readers[r].current.shape)
       -> SeesTable(readers[r].current.entry))
    & ((readers[r].queued.phase = LOOKUP | readers[r].queued.phase = ACTIVE) & OnY(readers[r].queued.shape)
       -> SeesTable(readers[r].queued.entry))
  end;

invariant "credits bound every lane"
  forall r : ReaderId do
    forall b : BankId do
      (readers[r].lanes[b].outgoing ? 1 : 0) + readers[r].lanes[b].count
      + (readers[r].lanes[b].granted ? 1 : 0) + readers[r].lanes[b].returned <= RETURN_DEPTH
    end
  end;
