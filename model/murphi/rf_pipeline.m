-- Vesoul-RF bank arbiter pipeline, one rule per core_clk edge
--
-- Two banks of one row, requests of two sources. A row holds one data bit in
-- its low half, which every write of that half inverts. The request queue holds
-- a request until every source is granted, the collector entries are allocated
-- in acceptance order and drained in order.

const
  BANKS: 2;
  ROWS: 1;
  REGISTERS: 2;
  SOURCES: 2;
  QUEUE: 2;
  ENTRIES: 1;
  WRITE_DEPTH: 2;
  WINDOW: 5;
  STALL_LIMIT: 10;
  -- wb_ready: 0 from the queue counts after the edge, 1 also counting a merge
  -- that finishes at the next edge, 2 also counting a full queue whose head will win
  READY_PREDICT: 0;
  -- 1: a new read is decoded against the write queues as they stood before the edge
  STALE_DECODE: 0;
  -- 1: a read is never held by a write
  NO_READ_HOLD: 0;
  -- 1: a write's hold is decoded in the cycle after its acceptance edge and loaded at the next
  -- edge, so the write competes from the second cycle on; 0: decoded at acceptance
  WRITE_DECODE: 1;
  -- decode faults: 1 also holds the write on requests accepted at the edge that ends the
  -- decode, 2 leaves out the request accepted at the write's own edge, 3 lets the write
  -- compete unheld in its decode cycle
  DECODE_FAULT: 0;
  -- 1: requests read registers 0 and 1 only and writes go to register 2 only, the
  -- traffic of the starvation cases, so that a deep run stays small
  FOCUS: 0;
  -- 1: require a set within STALL_LIMIT edges of the last one while requests wait, which
  -- also finds a deadlock because the edge rule is always enabled
  WATCHDOG: 1;
  -- 1: also require every write to commit within STALL_LIMIT edges
  WRITE_WATCHDOG: 0;
  -- edges a head may wait before it competes at priority 2, 0 for the release 1.0 arbiter
  -- in which only the head of a full queue does
  AGE_LIMIT: 16;
  -- 1: an aged head takes its bank even while a read of its row holds it
  AGE_FAULT: 0;
  -- 0: every write carries zeros and partial writes cover the low half only, which leaves
  -- the data check out and keeps the progress runs small
  DATA: 1;
  -- requests and writes offered over the whole run, together, 0 for no limit; a limit
  -- lets the data and progress runs finish, and leaves starvation to the focus runs
  TRAFFIC: 0;

type
  Bank: 0..BANKS-1;
  Row: 0..ROWS-1;
  Register: 0..REGISTERS-1;
  Half: 0..1;
  Bit: 0..1;
  Value: array [Half] of Bit;
  SourceIndex: 0..SOURCES-1;
  Slot: 0..WRITE_DEPTH-1;
  Entry: 0..ENTRIES-1;
  Position: 0..WINDOW-1;
  Count: 0..WINDOW;
  Mask: enum {NoHalf, LowHalf, HighHalf, BothHalves};

  -- Macro: granted at the last edge; ReadRegister: in the read register; Landed: in the collector
  SourceState: enum {Waiting, Macro, ReadRegister, Landed};
  Source: record
    read: boolean;
    register: Register;
    state: SourceState;
    heldBy: array [Slot] of boolean;
    holding: array [Slot] of boolean;
    expect: Value;
  end;
  Request: record
    entry: Entry;
    source: array [SourceIndex] of Source;
  end;

  WriteEntry: record
    valid: boolean;
    -- In its decode cycle, and so left out of the full flag for priority 2. decodeHeld is the
  -- hold loaded at the end of the decode.
    decoding: boolean;
    decodeHeld: boolean;
    row: Row;
    mask: Mask;
    data: Value;
  end;
  WriteQueue: record
    slot: array [Slot] of WriteEntry;
    head: Slot;
    count: 0..WRITE_DEPTH;
    merging: boolean;
    -- edges waited by the shown head, held at AGE_LIMIT once it is aged
    age: 0..AGE_LIMIT;
  end;

  GrantKind: enum {Idle, ReadGrant, WriteGrant, MergeCommit};

var
  memory: array [Register] of Value;
  spec: array [Register] of Value;
  window: array [Position] of Request;
  windowCount: Count;
  nextEntry: Entry;
  writeQueue: array [Bank] of WriteQueue;
  requestReady: boolean;
  writeReady: boolean;
  stall: 0..STALL_LIMIT;
  writeStall: 0..STALL_LIMIT;
  offered: 0..TRAFFIC;

function BankOf(r: Register): Bank; begin return r % BANKS; end;
function RowOf(r: Register): Row; begin return r / BANKS; end;

function Covers(mask: Mask; h: Half): boolean;
begin
  return mask = BothHalves | (mask = LowHalf & h = 0) | (mask = HighHalf & h = 1);
end;

function Unissued(p: Position): boolean;
begin
  for k: SourceIndex do
    if window[p].source[k].read & window[p].source[k].state = Waiting then return true; end;
  end;
  return false;
end;

function QueueCount(): Count;
var n: Count;
begin
  n := 0;
  for p: Position do
    if p < windowCount & Unissued(p) then n := n + 1; end;
  end;
  return n;
end;

function WriteHeld(b: Bank; s: Slot): boolean;
begin
  if writeQueue[b].slot[s].decodeHeld then return true; end;
  for p: Position do
    if p < windowCount then
      for k: SourceIndex do
        if window[p].source[k].read & window[p].source[k].state = Waiting
           & BankOf(window[p].source[k].register) = b & window[p].source[k].holding[s] then
          return true;
        end;
      end;
    end;
  end;
  return false;
end;

function ReadHeld(p: Position; k: SourceIndex): boolean;
begin
  if NO_READ_HOLD = 1 then return false; end;
  for s: Slot do
    if window[p].source[k].heldBy[s] then return true; end;
  end;
  return false;
end;

-- head of the bank's write queue is shown to the arbiter
function HeadShown(queue: WriteQueue): boolean;
begin
  return queue.count > 0 & !queue.slot[queue.head].decoding;
end;

function Aged(queue: WriteQueue): boolean;
begin
  return AGE_LIMIT > 0 & queue.age = AGE_LIMIT;
end;

-- full or aged, for priority 2
function WriteUrgent(queue: WriteQueue): boolean;
begin
  if Aged(queue) then return true; end;
  return queue.count = WRITE_DEPTH & !queue.slot[(queue.head + 1) % WRITE_DEPTH].decoding;
end;

-- head of the bank's write queue may take the bank
function WriteCandidate(b: Bank): boolean;
begin
  if writeQueue[b].slot[writeQueue[b].head].decoding then
    return DECODE_FAULT = 3 & writeQueue[b].slot[writeQueue[b].head].mask != NoHalf;
  end;
  return !WriteHeld(b, writeQueue[b].head);
end;

-- edge (relative to the grant edge) at which every read of p has landed; 9 if not all granted
function LastLanding(p: Position): 0..9;
var last: 0..9;
begin
  last := 0;
  for k: SourceIndex do
    if window[p].source[k].read then
      switch window[p].source[k].state
      case Waiting: return 9;
      case Macro: last := 2;
      case ReadRegister: if last < 1 then last := 1; end;
      case Landed:
      end;
    end;
  end;
  return last;
end;

-- entry of p holds p, or will be free at the edge a grant now would land (grant edge + 2)
function EntryFree(p: Position): boolean;
var drain: 0..20; landing: 0..9;
begin
  for k: SourceIndex do
    if window[p].source[k].read & window[p].source[k].state != Waiting then return true; end;
  end;
  if p < ENTRIES then return true; end;
  drain := 0;
  for q: Position do
    if q <= p - ENTRIES then
      landing := LastLanding(q);
      if landing = 9 then return false; end;
      if q = 0 then
        drain := landing;
      elsif landing > drain + 1 then
        drain := landing;
      else
        drain := drain + 1;
      end;
    end;
  end;
  return drain <= 2;
end;

procedure ClearSource(var source: Source);
begin
  source.read := false;
  undefine source.register;
  undefine source.state;
  undefine source.expect;
  for s: Slot do
    source.heldBy[s] := false;
    source.holding[s] := false;
  end;
end;

procedure ClearRequest(p: Position);
begin
  undefine window[p].entry;
  for k: SourceIndex do ClearSource(window[p].source[k]); end;
end;

-- Invert the low bit of register r everywhere it is stored, so that spec[r] is always 0
-- and two states that differ only in that bit are stored once.
procedure FlipLow(r: Register);
var b: Bank;
begin
  spec[r][0] := 1 - spec[r][0];
  memory[r][0] := 1 - memory[r][0];
  b := BankOf(r);
  for t: Slot do
    if writeQueue[b].slot[t].valid & writeQueue[b].slot[t].row = RowOf(r)
       & Covers(writeQueue[b].slot[t].mask, 0) then
      writeQueue[b].slot[t].data[0] := 1 - writeQueue[b].slot[t].data[0];
    end;
  end;
  for p: Position do
    if p < windowCount then
      for k: SourceIndex do
        if window[p].source[k].read & window[p].source[k].state = Waiting
           & window[p].source[k].register = r then
          window[p].source[k].expect[0] := 1 - window[p].source[k].expect[0];
        end;
      end;
    end;
  end;
end;

procedure Edge(offerRequest: boolean; source0: Register; source1: Register;
               offerWrite: boolean; writeRegister: Register; writeMask: Mask; writeData: Value);
var
  kind: array [Bank] of GrantKind;
  grantPosition: array [Bank] of Position;
  grantSource: array [Bank] of SourceIndex;
  found: boolean;
  oldQueue: array [Bank] of WriteQueue;
  drained: boolean;
  committed: boolean;
  b: Bank;
  s: Slot;
  tail: Slot;
  value: Value;
  readRegisterBusy: array [Bank] of boolean;
  decodeEnds: array [Bank] of array [Slot] of boolean;
  decodeHold: array [Bank] of array [Slot] of boolean;
  accesses: 0..3;
  count: 0..WRITE_DEPTH;
begin
  oldQueue := writeQueue;

  -- holds of the writes in their decode cycle, from the reads unissued at its start
  for bank: Bank do
    for t: Slot do
      decodeEnds[bank][t] := writeQueue[bank].slot[t].valid & writeQueue[bank].slot[t].decoding;
      decodeHold[bank][t] := decodeEnds[bank][t] & WriteHeld(bank, t);
    end;
  end;

  -- per-bank priority select on the state before the edge
  for bank: Bank do
    kind[bank] := Idle;
    undefine grantPosition[bank];
    undefine grantSource[bank];
    alias queue: writeQueue[bank] do
      if queue.merging then
        kind[bank] := MergeCommit;
      elsif WriteUrgent(queue) & (WriteCandidate(bank) | (AGE_FAULT = 1 & Aged(queue))) then
        kind[bank] := WriteGrant;
      else
        found := false;
        for p: Position do
          if !found & p < windowCount then
            if EntryFree(p) then
              for k: SourceIndex do
                if !found & window[p].source[k].read & window[p].source[k].state = Waiting
                   & BankOf(window[p].source[k].register) = bank & !ReadHeld(p, k) then
                  found := true;
                  kind[bank] := ReadGrant;
                  grantPosition[bank] := p;
                  grantSource[bank] := k;
                end;
              end;
            end;
          end;
        end;
        if !found & queue.count > 0 & WriteCandidate(bank) then
          kind[bank] := WriteGrant;
        end;
      end;
    end;
  end;

  -- drain the oldest set if every read landed before this edge
  drained := false;
  if windowCount > 0 then
    found := true;
    for k: SourceIndex do
      if window[0].source[k].read & window[0].source[k].state != Landed then found := false; end;
    end;
    if found then
      for p: Position do
        if p + 1 < windowCount then window[p] := window[p + 1]; end;
      end;
      ClearRequest(windowCount - 1);
      windowCount := windowCount - 1;
      drained := true;
      for bank: Bank do
        if kind[bank] = ReadGrant then
          assert grantPosition[bank] > 0 "grant for a drained request";
          grantPosition[bank] := grantPosition[bank] - 1;
        end;
      end;
    end;
  end;

  -- read pipeline: read register to collector, macro to read register
  for bank: Bank do readRegisterBusy[bank] := false; end;
  for p: Position do
    if p < windowCount then
      for k: SourceIndex do
        alias source: window[p].source[k] do
          if source.read then
            if source.state = ReadRegister then
              for q: Position do
                if q < p & window[q].entry = window[p].entry then
                  error "operand landed in a collector entry held by an older request";
                end;
              end;
              source.state := Landed;
            elsif source.state = Macro then
              b := BankOf(source.register);
              if readRegisterBusy[b] then error "two reads in one read register"; end;
              readRegisterBusy[b] := true;
              source.state := ReadRegister;
            end;
          end;
        end;
      end;
    end;
  end;

  -- macro accesses at this edge
  for bank: Bank do
    accesses := 0;
    alias queue: writeQueue[bank] do
      switch kind[bank]
      case ReadGrant:
        accesses := accesses + 1;
        alias source: window[grantPosition[bank]].source[grantSource[bank]] do
          -- the read register keeps what the macro reads now, so compare here
          if memory[source.register] != source.expect then
            error "read returned a row other than the last write accepted before it";
          end;
          source.state := Macro;
          undefine source.expect;
          for t: Slot do source.holding[t] := false; end;
        end;
      case WriteGrant:
        accesses := accesses + 1;
        if queue.slot[queue.head].mask != BothHalves then
          queue.merging := true;
        end;
      case MergeCommit:
        accesses := accesses + 1;
      case Idle:
      end;
      assert accesses <= 1 "bank granted twice in one cycle";

      committed := kind[bank] = MergeCommit | (kind[bank] = WriteGrant & !queue.merging);
      if committed then
        s := queue.head;
        value := memory[bank + queue.slot[s].row * BANKS];
        for h: Half do
          if Covers(queue.slot[s].mask, h) then value[h] := queue.slot[s].data[h]; end;
        end;
        memory[bank + queue.slot[s].row * BANKS] := value;
        queue.merging := false;
        queue.slot[s].valid := false;
        queue.slot[s].decoding := false;
        queue.slot[s].decodeHeld := false;
        undefine queue.slot[s].row;
        undefine queue.slot[s].mask;
        undefine queue.slot[s].data;
        queue.head := (s + 1) % WRITE_DEPTH;
        queue.count := queue.count - 1;
        if queue.count = 0 then queue.head := 0; end;
        writeStall := 0;
        for p: Position do
          if p < windowCount then
            for k: SourceIndex do
              if window[p].source[k].read & BankOf(window[p].source[k].register) = bank then
                if window[p].source[k].state = Waiting & window[p].source[k].holding[s] & DECODE_FAULT != 3 then
                  error "held write committed";
                end;
                window[p].source[k].heldBy[s] := false;
              end;
            end;
          end;
        end;
      end;

      -- head age from the head shown before this edge
      if committed | !HeadShown(oldQueue[bank]) then
        queue.age := 0;
      elsif queue.age < AGE_LIMIT then
        queue.age := queue.age + 1;
      end;
    end;
  end;

  -- decode ends: the hold loads, and an all-zero write leaves
  for bank: Bank do
    alias queue: writeQueue[bank] do
      for t: Slot do
        if queue.slot[t].valid then
          queue.slot[t].decodeHeld := decodeHold[bank][t];
          queue.slot[t].decoding := false;
        end;
        if decodeEnds[bank][t] & queue.slot[t].valid & queue.slot[t].mask = NoHalf then
          assert (queue.head + queue.count - 1) % WRITE_DEPTH = t "all-zero write not at the tail";
          queue.slot[t].valid := false;
          queue.slot[t].decodeHeld := false;
          undefine queue.slot[t].row;
          undefine queue.slot[t].mask;
          undefine queue.slot[t].data;
          queue.count := queue.count - 1;
          if queue.count = 0 then queue.head := 0; end;
        end;
      end;
    end;
  end;

  -- request acceptance, hazards against the write queues after this edge
  if offerRequest then
    assert windowCount < WINDOW "request window overflow";
    alias request: window[windowCount] do
      request.entry := nextEntry;
      nextEntry := (nextEntry + 1) % ENTRIES;
      for k: SourceIndex do
        if k = 0 | source1 != source0 then
          alias source: request.source[k] do
            source.read := true;
            source.register := (k = 0 ? source0 : source1);
            source.state := Waiting;
            source.expect := spec[source.register];
            b := BankOf(source.register);
            for t: Slot do
              if STALE_DECODE = 1 then
                source.heldBy[t] := oldQueue[b].slot[t].valid & oldQueue[b].slot[t].row = RowOf(source.register);
              else
                source.heldBy[t] := writeQueue[b].slot[t].valid & writeQueue[b].slot[t].row = RowOf(source.register);
              end;
            end;
          end;
        end;
      end;
    end;
    windowCount := windowCount + 1;

    if DECODE_FAULT = 1 then
      for bank: Bank do
        for t: Slot do
          if decodeEnds[bank][t] & writeQueue[bank].slot[t].valid then
            for k: SourceIndex do
              alias source: window[windowCount - 1].source[k] do
                if source.read & source.register = bank + writeQueue[bank].slot[t].row * BANKS then
                  source.holding[t] := true;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- Write acceptance, held by the unissued reads of its register up to this edge. The
  -- decode cycle sees exactly these reads, so they are recorded here.
  if offerWrite & (writeMask != NoHalf | WRITE_DECODE = 1) then
    b := BankOf(writeRegister);
    alias queue: writeQueue[b] do
      assert queue.count < WRITE_DEPTH "write queue overflow";
      tail := (queue.head + queue.count) % WRITE_DEPTH;
      queue.slot[tail].valid := true;
      queue.slot[tail].decoding := WRITE_DECODE = 1;
      queue.slot[tail].decodeHeld := false;
      queue.slot[tail].row := RowOf(writeRegister);
      queue.slot[tail].mask := writeMask;
      queue.slot[tail].data := writeData;
      queue.count := queue.count + 1;
    end;
    for p: Position do
      if p < windowCount & writeMask != NoHalf & !(DECODE_FAULT = 2 & offerRequest & p = windowCount - 1) then
        for k: SourceIndex do
          if window[p].source[k].read & window[p].source[k].state = Waiting
             & window[p].source[k].register = writeRegister then
            window[p].source[k].holding[tail] := true;
          end;
        end;
      end;
    end;
    for h: Half do
      if Covers(writeMask, h) then spec[writeRegister][h] := writeData[h]; end;
    end;
    if spec[writeRegister][0] = 1 then FlipLow(writeRegister); end;
  end;

  -- ready registers for the next edge
  requestReady := QueueCount() < QUEUE;
  writeReady := true;
  for bank: Bank do
    count := writeQueue[bank].count;
    if READY_PREDICT >= 1 & writeQueue[bank].merging then
      count := count - 1;
    elsif READY_PREDICT = 2 & count = WRITE_DEPTH & !WriteHeld(bank, writeQueue[bank].head) then
      count := count - 1;
    end;
    if count = WRITE_DEPTH then writeReady := false; end;
  end;

  -- watchdogs
  if drained | windowCount = 0 | WATCHDOG = 0 then
    stall := 0;
  elsif stall + 1 = STALL_LIMIT then
    error "request waited STALL_LIMIT edges with no set delivered";
  else
    stall := stall + 1;
  end;
  -- an all-zero write makes no access, so it never commits and is not waited for
  count := 0;
  for bank: Bank do
    for t: Slot do
      if writeQueue[bank].slot[t].valid & writeQueue[bank].slot[t].mask != NoHalf then count := 1; end;
    end;
  end;
  if count = 0 then
    writeStall := 0;
  elsif writeStall + 1 = STALL_LIMIT then
    if WRITE_WATCHDOG = 1 then error "write waited STALL_LIMIT edges"; end;
  else
    writeStall := writeStall + 1;
  end;
  if WRITE_WATCHDOG = 0 then writeStall := 0; end;
end;

ruleset offerRequest: boolean; source0: Register; source1: Register do
  ruleset offerWrite: boolean; writeRegister: Register; writeMask: Mask do
    rule "edge"
      (offerRequest | (source0 = 0 & source1 = 0))
      & (!offerRequest | requestReady)
      & (offerWrite | (writeRegister = 0 & writeMask = NoHalf))
      & (!offerWrite | writeReady)
      & (DATA = 1 | writeMask != HighHalf)
      & (TRAFFIC = 0 | offered + (offerRequest ? 1 : 0) + (offerWrite ? 1 : 0) <= TRAFFIC)
      & (FOCUS = 0 | (source0 < 2 & source1 < 2 & (!offerWrite | writeRegister = 2)))
    ==>
    var data: Value;
    begin
      -- a write inverts the low half, so a read that misses a write or sees a
      -- later one returns the wrong value; the high half stays 0, which a merge
      -- from a stale row would still break
      data[0] := (DATA = 1 & Covers(writeMask, 0)) ? 1 - spec[writeRegister][0] : 0;
      data[1] := 0;
      Edge(offerRequest, source0, source1, offerWrite, writeRegister, writeMask, data);
      if TRAFFIC > 0 then
        offered := offered + (offerRequest ? 1 : 0) + (offerWrite ? 1 : 0);
      end;
    end;
  end;
end;

startstate
begin
  for r: Register do
    for h: Half do
      memory[r][h] := 0;
      spec[r][h] := 0;
    end;
  end;
  for p: Position do ClearRequest(p); end;
  windowCount := 0;
  nextEntry := 0;
  for bank: Bank do
    for s: Slot do
      writeQueue[bank].slot[s].valid := false;
      writeQueue[bank].slot[s].decoding := false;
      writeQueue[bank].slot[s].decodeHeld := false;
      undefine writeQueue[bank].slot[s].row;
      undefine writeQueue[bank].slot[s].mask;
      undefine writeQueue[bank].slot[s].data;
    end;
    writeQueue[bank].head := 0;
    writeQueue[bank].count := 0;
    writeQueue[bank].merging := false;
    writeQueue[bank].age := 0;
  end;
  requestReady := true;
  writeReady := true;
  stall := 0;
  writeStall := 0;
  offered := 0;
end;

invariant "an aged head is shown"
  forall b: Bank do
    Aged(writeQueue[b]) -> HeadShown(writeQueue[b])
  end;

invariant "sets leave in order from their own entries"
  forall p: Position do
    forall q: Position do
      (p < q & q < windowCount & q - p < ENTRIES) -> window[p].entry != window[q].entry
    end
  end;
