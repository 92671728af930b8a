==========================
Chungju-SBUF specification
==========================

Chungju-SBUF is the disk read channel's dual-rate sample buffer. It takes
equalized samples from the timing-recovery block on the sample clock, packs
them into 128-bit words, moves the words into the core clock through an
elastic FIFO and writes them into a 1 Mbit circular store. Four reader
engines replay any committed part of any of the 32 newest sectors to the
detectors, each at eight samples per core cycle and all four at once. A
reader may start on a sector as soon as its first word commits. The block
also carries the host buffer bus from west to east through two register
stages, and it is configured over APB.

The design is built in ASAP7 with the ORFS platform's fakeram macros: 32
``fakeram_256x128`` in the four bank partitions and four
``fakeregfile_32x46`` in the top. The ports, registers and formats seen from
outside are given in the *Chungju-SBUF interface* document.


Function and data flow
======================

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 14 68

   * - Unit
     - Clock
     - Contents
   * - Write packer
     - smp_clk
     - Input registers, folding of 0 to 8 samples a cycle into 16-sample
       words, sector start and end handling, a two-entry output stage.
   * - Elastic FIFO
     - smp_clk and core_clk
     - 32 entries of 138 bits in three ``fakeregfile_32x46`` side by side,
       Gray pointers through two-flop synchronizers.
   * - Descriptor manager
     - core_clk
     - Sector table in one ``fakeregfile_32x46`` with valid bits in flops,
       write pointer, commit pipeline, write bus register, broadcast
       register, table port arbiter.
   * - Bank partition ``sbuf_bank`` (four)
     - core_clk
     - Eight ``fakeram_256x128``, input registers, arbiter, a request queue
       of one waiting request per reader and return queues of
       ``RETURN_DEPTH`` words.
   * - Reader engine ``sbuf_reader`` (four)
     - core_clk
     - Command register, lookup, issue with credits, order restore, sample
       aligner, two-entry output buffer.
   * - Host bus pipeline
     - core_clk
     - 258 bits, two register stages in each direction.
   * - APB slave
     - apb_clk
     - Registers, table read window, status, interrupt, handshakes to
       core_clk.
   * - Reset and test
     - all
     - One reset synchronizer per domain, reset crossings, clock gates.

SRAMs, clock gates and synchronizers are instantiated only through wrapper
modules (``sbuf_ram_256x128``, ``sbuf_regfile_32x46``, ``sbuf_clock_gate``,
``sbuf_reset_sync``, ``sbuf_sync2``), and the flow infers no memory. The
platform's Verilog views of both macros OR new data into the old word and
ignore the write mask. We therefore simulate with models written for the
project, which write plainly, honour the mask and give X on a read with the
enable low. Read data appears after the edge that captured the enable and
address. A read and a write of one address at one edge return the old word.

Store addressing
----------------

The store holds 8192 words of 128 bits (four banks of eight macros of 256
rows). Word address ``w[12:0]`` selects bank ``w[1:0]``, macro ``w[4:2]`` and
row ``w[12:5]``. Inside a bank the 11-bit address is ``w[12:2]``, with the
macro in its low three bits. Consecutive words therefore rotate over the four
banks, and the words of one bank rotate over its eight macros. A streaming
reader loads the banks evenly, and the writer returns to a macro only every
32 words.

Sectors are packed end to end around the ring, each starting on a fresh
word. A sector holds at most 4096 samples (256 words), so the 32 newest
sectors need at most 8192 words and always fit. When sector n+32 opens, the
31 sectors between it and sector n hold at most 7936 words, so its 256 words
can reach only the words of sector n and older ones. Sector n leaves the
table when sector n+32 opens, no later than the edge at which the first word
of sector n+32 is written.

Sector table
------------

The table has 32 entries of 46 bits. A new sector takes entry ``tag[4:0]``,
where the tag is a sector sequence number modulo 256 that starts at 0 after
core reset. Opening a sector retires the sector that held the entry 32
sectors earlier. The macro cannot be reset, so the 32 valid bits are also
kept in flops, and a lookup takes the valid bit from the flops at the edge at
which the macro captures the read address. Each reader has its own copy of
that valid flop and of the gates that mask the table word with it, so that
the word reaches the four readers through four short trees.

=====  ======  ==============================================================
Bits   Field   Meaning
=====  ======  ==============================================================
45     valid   The entry holds a sector.
44     closed  The sector has ended and its length is final.
43     error   The sector was closed by an error rule (see Error outcomes).
42:35  tag     Sector sequence number.
34:22  start   Word address of the sector's first word.
21:9   length  Samples. For an open sector this is the commit point times 16.
8:0    commit  Committed words of the sector.
=====  ======  ==============================================================

Write path
----------

The packer registers the sample inputs first and folds each cycle's samples
into the current word. A full word, or a partial word at sector end, becomes
a FIFO entry with its sample count and the marks ``open``, ``close`` and
``error``. All words of a sector except the last carry 16 samples. The
packer can produce two entries in one cycle (a flushed partial word and a new
word, or a sum of 17 to 23 samples with an end mark), and its two-entry
output stage drains them one a cycle. The sustained rate stays at one entry
per smp_clk cycle.

The sector marks work as follows in normal operation:

- ``smp_start`` begins a new sector with this cycle's samples.
- ``smp_end`` closes the open sector after this cycle's samples.
- Both marks in one cycle make a sector of exactly this cycle's samples. An
  empty sector is allowed and gets a table entry.
- Samples while no sector is open are dropped, and ``smp_end`` with no open
  sector is ignored.

The core side of the FIFO pops every cycle, so it cannot fill while core_clk
runs (at most 600 M entries a second against 1.125 G pops). The descriptor
manager takes each entry, assigns the table entry and start word of the sector
on ``open``, and launches at most one word a cycle on the write bus from a
register in the spine. The bus carries ``wb_valid[3:0]`` (one per bank),
``wb_addr[10:0]`` and ``wb_data[127:0]`` to all four partitions. A word
launched at edge t is registered by its bank at t+1 and written into the macro
at t+2, because writes have absolute priority in the bank. Writes to one bank
are at least four cycles apart and writes to one macro at least 32.

Words commit in order. The commit point of the k-th word of a sector
(counting from 0) becomes k+1 at edge t+2 of its launch, never earlier, so a
read issued after the commit point was seen reaches the macro after the
write. A sector closes once its last word has committed, with ``closed`` set,
its exact length and its error bit. A word of fewer than 16 samples is always
a sector's last word, and its commit and the close are one table write, so an
open sector never shows a partial word as committed.

Each table write also loads the broadcast register (``bc_valid``,
``bc_index``, ``bc_tag``, ``bc_open``, ``bc_closed``, ``bc_error``,
``bc_start``, ``bc_length``, ``bc_commit``) with the full new entry, one
event a cycle. ``bc_open`` marks the opening of a sector, which retires the
previous occupant of the index. The register is kept as eight copies loaded
at the same edge, two for each reader, so that one copy can be placed beside
the reader's issue logic and one beside its order restore. The order
restore's copy holds only the fields it reads (``bc_valid``, ``bc_index``,
``bc_tag``, ``bc_closed`` and ``bc_length``). One shared copy cost about 390
ps of buffering and wire to reach the four readers in the first top
placement.

Read path
---------

A reader takes a command of tag, sample offset and sample length. It reads
the table entry once, checks the valid bit, the tag and the offset, and then
issues word requests. A request goes to bank ``w[1:0]`` and is always
accepted into the request queue of that reader in the bank. The reader holds
``RETURN_DEPTH`` credits per bank and issues only with a credit, which comes
back when the reader pops the word. No bank queue can overflow, so no
backpressure crosses the spine.

Each bank returns the words of one reader in request order. The reader restores
the global order by popping banks in the order it issued to them, so the
current word is the head of bank ``w mod 4`` and the next word the head of bank
``(w+1) mod 4``. The aligner beside each reader's bank select takes 8 samples
at any offset from those two words. Only the aligned 64-bit beat with its
count, last and error bits travels east, to a two-entry output buffer whose
output register drives the pins. The buffer's two valid flops are kept a
second time beside the pop logic, so ``rdN_data_ready`` crosses the spine
straight into a register and reaches the pop logic only from there.

The beat leaves the middle of the spine late in its cycle, so the aligner is
driven from registers of its own. Each bank select bit has eight copies, one
for each two bytes of the window, so that each copy stands among the gates
it drives, and the fine shift takes a one-hot select.

Issue decision
--------------

In one cycle the reader compares its next word, as a 9-bit offset inside its
sector, with the 9-bit commit point of the sector, checks a credit for the
target bank, and registers the request. The commit point comes from the
broadcast register for the open sector and from the table entry for a closed
one. Offsets inside the sector need no wrap bit, which keeps the compare short
and correct across the ring's wrap.

A broadcast that closes the sector is applied one cycle later than a commit,
so that a command whose first sample lies past the final length is stopped
before it issues. First requests released by such a broadcast therefore come
one edge later.

The command's own words and flags (second, third and last word, whether the
first beat spans two words, a length of 0 and the end) are formed from the
command register and registered beside the issue logic by the grant of the
lookup (edge 1). The entry is then checked on the table word and on the
broadcast register side by side, and the merge selects results. The first
request therefore waits for no adder or compare behind the merge select.

The reader issues at most one word a cycle. The first request of a command
is one word when the first beat lies inside one word, and a pair (two banks
in one cycle) when it spans two. No request goes past the command's last
word, past a closed sector's last word, or to a word at or beyond the commit
point.

Request queue
-------------

Each bank has one request queue per reader. It holds the arriving request in
an input register and the reader's waiting request as the head, which the
candidate register keeps for the arbiter. While the head is empty the
candidate register holds a copy of the input register, so a request can be
granted at the edge after it enters the bank (edge 4 under Latency) and the
arbiter still starts from flops. For each higher-numbered reader the head
keeps one age bit, set when that reader's head arrived first.

Nothing waits behind the head. A request that enters the input register while
the head waits and is not granted in that cycle is lost, so the readers and
the writer must keep the partition's port rules (notes "Request queue proof",
section *Port rules*). Under those rules a k-induction proof shows that a
waiting head is always granted by the cycle in which the reader's next request
to that bank arrives (``make proof-queue``). The slots that the queue kept
behind its head up to RTL 446da42 were removed for that reason at c4d001c.

Bank arbiter
------------

Each cycle the arbiter grants the registered write its macro, and then up to
two reads from the heads of the readers' request queues, to macros that
differ from each other and from the write's macro. Among reads, first
requests of a command go before streaming requests, then the earlier arrival
in the bank goes first, and for equal age the lower reader index. The two
read ports feed the return queues through 8:1 macro multiplexers. Return
queue entries are 128-bit registers behind clock gates, one gate for each 16
bits of an entry, so that each gate's clock net stays among its own flops
along the logic band. The head of each queue
is two 128-bit registers with enables, taken in turn: ``rt_data`` comes from the
front one, through a select kept as one copy for each byte beside that
byte's multiplexers, and a pop only moves the front to the other register.
The reader's pop reaches the partition late in the cycle, so it must not load
a whole word.
A popped register is refilled one cycle later, while the other one is at the
pins.


Protocol rules
==============

These rules are binding for the RTL. The message and pipeline models and the
testbench check them.

- **Commit.** A word is committed only after its macro write has been
  performed.
- **Broadcast.** Each change of an entry (commit advance, close, open of a new
  sector) is broadcast to all readers in the cycle of the table write. A table
  read that meets a write of the same entry returns the old entry, and the
  reader merges the broadcast of that edge. A reader applies every broadcast
  for the entry of each command it holds, current or queued, from the cycle its
  lookup starts until its last beat. A broadcast for that entry with a
  different tag is a retire.
- **Retire.** A reader whose current or queued command is retired stops issuing
  for it, discards all its words not yet delivered, waits until all its
  outstanding requests have returned and been discarded, and then ends the
  command with one beat of count 0 with ``last`` and ``error``. Beats delivered
  before that beat hold the old sector's data.
- **Order.** Within a command, beats leave in sample order with no gap or
  repeat. Beats of different readers are independent.
- **Open sector.** A command on the open sector waits for commit and never
  passes it. When the sector closes, the command is judged against the final
  length as for a closed sector, and a reader that has already caught up ends
  it as given under Error outcomes.
- **Acceptance.** A reader accepts a command (``rdN_cmd_ready`` high) when it
  is idle, or when all requests of its current command have been issued, all
  words of that command are in the return queues (at a head or already popped),
  and at most nine beats of it remain to be transferred. It holds at most one
  queued command. A command is held, as current or queued, until its last
  beat is transferred. ``rdN_cmd_ready`` is driven from a register beside the
  pins. It rises one edge after the edge at which these conditions become
  true, so the earliest acceptance is two edges after that one.
- **Lookup spacing.** A reader starts at most one lookup in five cycles. It
  also accepts no command at an edge earlier than the fourth edge after the one
  at which its previous lookup address was captured, to avoid holding an
  accepted command behind its lookup spacing. This matters only after a command
  that ended without requests (an error beat), since a command with words
  cannot meet the acceptance conditions sooner.
- **Table port.** Readers share the table's read port in round robin, one grant
  a cycle. APB takes the port only in a cycle in which no reader asks for it.
  With four readers each limited to one lookup in five cycles, any five
  consecutive cycles hold a free cycle, so an APB read is served within five
  cycles and never delays a reader.
- **Queued commands.** A queued command is looked up at once and its first
  request issued right after its lookup, so back-to-back commands leave no
  bubble and a queued command never waits behind its predecessor's requests.


Latency
=======

Latency is counted from the edge at which a command is accepted to the edge
at which its first beat is in the output register (``rdN_data_valid`` high).
The bound is ten cycles for each command whose first word, or first two
words when the first beat spans two, is committed at acceptance, with
``rdN_data_ready`` high from acceptance on. The bound also holds for a
command that ends with the error beat alone because of its length, its entry
or its offset, or because of a retire during its lookup. A command whose
sector is retired after its lookup answer and before its first beat is not
held to the ten cycles. Its error beat follows the return of the words already
requested, at most 18 cycles after acceptance. The testbench reports the
largest latency seen as ``FIGURE reader_latency_cycles``.

====  ==================================================================
Edge  Event without contention
====  ==================================================================
0     Command in the command register of the reader (east column).
1     Table macro captures the read address, valid flops sampled, command
      words registered beside the issue logic.
2     First request registered (start plus offset, commit check, credit).
3     Request in the bank's input register.
4     Arbiter grant, macro captures the address.
5     Word at the head of the return queue of the reader.
6     Aligned beat in the output register.
====  ==================================================================

The remaining four cycles are the most that contention can add:

- **Table port, three cycles.** Grants are one a cycle in round robin and APB
  never takes a cycle that a reader asks for. A reader that asks together
  with the other three waits at most three cycles. Because of the lookup
  spacing rule, a reader is never held by its own spacing as well.
- **Bank, one cycle.** Because lookups are granted one a cycle and each first
  request follows its lookup by one edge, first requests reach a bank at
  most one command a cycle, and they win over streaming requests. A first
  request can lose its macro only to the write or to one older first request
  that itself lost a cycle. Writes to one macro are at least 32 cycles apart,
  and in any five cycles at most four first requests arrive, so such a chain
  breaks within five cycles and no first request loses more than one cycle.
- **Predecessor, none.** A queued command is accepted only when all words of
  the current command are in the return queues and at most nine beats
  remain. With ready high those beats leave by edge 8 without waiting for a
  bank. They hold at most six words, at most two in any bank, so with
  ``RETURN_DEPTH`` of three or more the new first request always finds a
  credit.

This gives 6 + 3 + 1 = 10 cycles. The pipeline model must show that no
interleaving of four readers with queued commands and writes exceeds it.

The bound for a command retired after its lookup answer comes from the same
contention. The reader issues one word a cycle from its first request until it
applies the retire, and it drops the returned words one a cycle in request
order before the error beat. At the latest, the lookup waits three cycles, the
first word loses its macro once and the retire arrives as that word returns,
so the reader requests words up to edge 9. One of the later words can wait
four cycles at its bank, behind a write and a first request of each other
reader. The last word is then dropped at edge 17 and the error beat follows at
the next edge.


Throughput
==========

Each reader needs half a word per cycle at full rate, which is one word per
eight cycles from each bank. Four readers load a bank with half a read per
cycle against two read ports. The writer adds at most 0.27 words per cycle in
all (600 MHz times 8 samples against 1.125 GHz times 16 samples). A word is
held from its request to its pop for about eight cycles, so a streaming
reader holds about four words at a time, one per bank. Depths of 3 to 6 all
sustain full rate and differ only in how long a stalled output is absorbed.

``reader_samples_per_cycle`` is the least, over the four readers, of samples
delivered divided by the cycles from the first beat of the reader to its
last. It is measured in the workload run, in which all four readers replay
whole committed sectors back to back while the writer runs at 600 MHz with
full counts. The goal is 8.0.

Shortest command for full rate
------------------------------

A reader stays at full rate across back-to-back commands when the next
command's first beat is registered in the cycle after the current command's
last beat. Take a command of L samples, accepted at edge 0, that spans W
words and has B = ceil(L/8) beats. Without contention its beats are
registered at edges 6 to B+5. Its first request is registered at edge 2 and
the others follow one a cycle, so the last request is registered at edge W+1
(edge W when the first request is a pair). The last word reaches its return
queue at edge W+4 (W+3), ``rdN_cmd_ready`` rises at the next edge, and the
next command is accepted at edge W+6 (W+5). Its first beat is
registered six edges after that. No cycle is lost when W+12 is at most B+6,
that is when

- B is at least W+6 for a one-word first request, and
- B is at least W+5 for a pair.

The worst case is a first beat that lies in one word while the command
starts late in that word (offsets 1 to 8 within a word), since the command
then spans one word more than an aligned one. At offset 8:

===========  =  ==  =============  ===================================
L (samples)  W  B   Next accepted  Result
===========  =  ==  =============  ===================================
88           6  11  edge 12        one cycle lost, 7.3 samples a cycle
96           7  12  edge 13        one cycle lost, 7.4 samples a cycle
104          7  13  edge 13        full rate
112          8  14  edge 14        full rate
===========  =  ==  =============  ===================================

Above 104 samples B grows by one per 8 samples and W by one per 16, so the
condition keeps holding. Full rate therefore holds for commands of at least
104 samples at any offset, and from 96 samples when the offset is a multiple
of 16 or the first beat spans two words. The lookup spacing (next acceptance
no earlier than edge 5) is never the limit, because a command with words
cannot be followed before edge 7.

Contention adds to this. Each cycle that the next command loses at the table
port or to a write needs one more beat of the current command, and the full
allowance of the latency bound (four cycles) would need B of at least W+10
(168 samples). The allowance is not a bound on every pair of commands,
because a late second word (a write or another reader's first request on its
macro) delays a first beat that starts in lanes 1 to 8 of its word. With four
readers and the writer at full rate, the reader's unit bench measured the
following least rates over four readers and four seeds of 40,000 cycles:

============  ==============  ========================
L (samples)   random offsets  offsets a multiple of 16
============  ==============  ========================
40            4.41            4.41
88            7.29            7.30
104           7.95            7.96
152           7.998           7.9996
400           7.999           8.0000
============  ==============  ========================

Full rate under contention is therefore specified for whole sectors (the
workload), and for commands of at least 104 samples a reader that runs alone
sustains it. The short-command run of the testbench measures and reports the
rates for four readers.


Error outcomes
==============

The beats that each case produces at a reader port are listed in the
*Chungju-SBUF interface* document, section *Command outcomes*. This section
gives where each case is decided.

- **Bad tag, offset or length.** The reader decides from the lookup, in the
  cycle after edge 1. A length of 0, an entry whose valid bit is clear or whose
  tag differs from the command's, or an offset at or beyond a closed sector's
  length ends the command with the error beat and no requests. A command that
  runs past a closed sector's end is issued up to the sector's last word and
  marks its last beat with ``error``. The error bit of the sector does not
  reach a command that ends inside the sector.
- **Retire.** The descriptor manager broadcasts ``bc_open`` for the index in
  the cycle it writes the new entry, which is no later than the edge at which
  the first word of the new sector reaches its macro. Each reader holding a
  command on that index with the old tag applies the retire rule, so a word
  read after the overwrite is never delivered. A queued command that was
  retired ends with the error beat as soon as it becomes current.
- **Over-long sector.** When a sample would be the 4097th of its sector and no
  start mark comes with it, the packer closes the sector with ``error`` at 4096
  samples and drops samples until the next ``smp_start``. A sector of exactly
  4096 samples that then gets ``smp_end`` (count 0 allowed) closes normally.
- **Missing end mark.** A sector whose end mark never arrives is closed by the
  next start mark (below), or by the over-long rule at 4096 samples.
- **Writing disabled.** Clearing ``CTRL.write_enable`` closes the open sector
  with ``error`` at its current length (*Chungju-SBUF interface*, section
  *Requests that meet*).
- **Start while open.** A start mark that arrives while a sector is open first
  closes the open sector with ``error`` at its current length, flushing its
  partial word with ``close`` and ``error``, and then opens the new sector with
  this cycle's samples.
- **FIFO flush.** A sample reset or a core reset flushes both FIFO halves (see
  Resets). After a sample reset the descriptor manager closes the open sector
  with ``error`` once all its launched writes have committed, at the committed
  length (commit times 16 samples). If the write side ever finds the FIFO full,
  the entry is dropped and the open sector is closed with ``error``. This
  cannot happen while core_clk runs.
- **Sector closed under a caught-up reader.** A reader that has delivered all
  committed samples of an open sector and still has samples to deliver gets the
  close broadcast with nothing left to send. It adds one beat of count 0 with
  ``last`` and ``error``, so each command ends with a last beat.


Protocol model results
======================

The commit, broadcast, retire and acceptance rules are model-checked in Murphi.
``make model`` runs two models outside CI: a message model of the writer, the
table, the banks and the readers, and a cycle-level model of the reader
pipeline with the table port, the bank arbiter and the return queues. Their
contents, sizes, run times and cuts are in the notes "Protocol models".

- With the rules as stated here, the message model finds no violation of
  ownership, data, order, retire or end-of-command rules and no deadlock
  (6.6 million states, 37 s on four threads).
- The pipeline model holds the ten-cycle bound in all four of its scenarios,
  and reaches it exactly: a reader that waits three cycles for the table port
  and then loses its first macro to a write delivers its first beat at ten
  (4.0 million states, 144 s).
- With the old acceptance rule (at most nine beats left, words not yet
  returned) the pipeline model gives a first beat twelve cycles after
  acceptance, in the four-reader case of the second review (SR-3).
- Weakened readers that ignore broadcasts to a queued command, do not merge
  broadcasts into an outstanding lookup, or end a retired command before its
  words drain each fail, which shows that the models see these faults.

The models made us state the following rules, which the RTL follows:

- A table write and its broadcast take effect at the same edge. A reader
  replaces its looked-up entry with the newest broadcast for that entry from
  the edge of the table read on, that edge included, because a broadcast
  carries the whole entry.
- A broadcast whose tag differs from a held command's tag on that entry is a
  retire, for current and queued commands alike, even when the queued command
  has already issued requests. A command whose sector is retired while its
  lookup is outstanding ends with the count-0 error beat and no data.
- A beat counts as delivered once it is in the output buffer, because a
  valid beat is never withdrawn. A later retire does not cancel it.
- A pair first request issues only when both banks have a credit. A credit
  freed by a pop can be used from the next edge.
- The table port's round robin moves to the reader after the one granted.

The counterexample traces are kept as bench cases in tests/cases/.


Clocks
======

========  =======================  ==========  ==============================
Clock     Frequency                SDC period  Drives
========  =======================  ==========  ==============================
core_clk  1.125 GHz                0.8889 ns   FIFO read side, descriptor
                                               manager, partitions, readers,
                                               host bus
smp_clk   100 to 600 MHz, by zone  1.6667 ns   Packer, FIFO write side
apb_clk   100 MHz                  10 ns       APB slave
========  =======================  ==========  ==============================

The three clocks are mutually asynchronous. Each crossing uses one of three
listed schemes: the Gray pointers of the FIFO through ``sbuf_sync2``, a request
and acknowledge handshake (toggle through ``sbuf_sync2``) for APB table reads
and core status, and two-flop synchronizers for single control bits. The
quasi-static ``CTRL.write_enable`` crosses to smp_clk through ``sbuf_sync2``.

The core_clk tree enters at the west edge of the spine. Each partition has its
own tree, and the top drives the clock pin of each partition early by its
insertion delay, so that flat arrivals at partition and top registers agree
within the skew target. The macros of the top hang on the register tree. Port
registers sit in the west column, east column, north strip and reader lanes
on short leaf nets, because they must arrive within 44 ps (5% of the period)
of the mean.


Resets
======

``core_rst_n``, ``smp_rst_n`` and ``apb_rst_n`` are active low and asserted
asynchronously at the pins. Each domain has one ``sbuf_reset_sync`` (two
flops with asynchronous reset, release synchronous, bypassed by
``test_mode``). These six flops are the only ones with an asynchronous reset.
All other registers that need a reset use a synchronous reset from the
synchronized reset of their domain.

A reset that crosses domains is asserted and released synchronously in the
receiving clock. Each FIFO half is
reset by the synchronized reset of its domain or by the raw reset of the
other domain passed through an ordinary ``sbuf_sync2`` in its own clock. The
APB side of the handshakes sees core reset through a ``sbuf_sync2`` on
apb_clk, and the core side sees APB reset through one on core_clk. A reset of
either the sample or the core domain therefore flushes the FIFO.

The core synchronizer's output passes one register in the top
(``core_rst_q1``), which feeds each partition's ``rst_n``. Each partition
registers it once more. Each top unit (each reader, the descriptor manager,
the FIFO's core half, the host bus pipeline and the APB core side) has its
own copy of the second stage, fed from ``core_rst_q1``, so all core registers
leave reset in the same cycle and no single register drives a reset across
the die.

The sample synchronizer's output also passes one register (``smp_rst_q1``)
before it reaches the packer and the FIFO's write half. The sample reset
freezes the FIFO write pointer without clearing it, so the freeze must change
only at an smp_clk edge. In general, a register that reads a reset in its
next state is either cleared by that reset or takes it from a register or
synchronizer on its own clock.

Each reset alone
----------------

.. list-table::
   :header-rows: 1
   :widths: 13 47 22 18

   * - Reset
     - Effect
     - Keeps running
     - Ports held idle
   * - core_rst_n
     - All core state is cleared: table valid bits, open sector, write
       pointer (restarts at word 0), tag (restarts at 0), readers with their
       commands (lost without beats), bank queues, host bus stages. Both FIFO
       halves are flushed, so the packer drops its partial word and open
       sector. After both halves leave reset, samples are dropped until the
       next ``smp_start``.
     - APB registers. STATUS shows core in reset, and a TABLE_INDEX write
       fails (*Chungju-SBUF interface*, section *Requests that meet*).
     - ``host_in_ready``, ``host_out_valid``, all ``rdN_cmd_ready`` and
       ``rdN_data_valid`` at 0. Samples ignored.
   * - smp_rst_n
     - Packer and FIFO write side cleared, FIFO read side flushed. The
       descriptor manager closes the open sector with ``error`` at its
       committed length after all its launched writes have committed.
       Entries still in the FIFO are dropped, so a sector whose first word
       had not reached the descriptor manager gets no table entry and its
       tag is not used. After the reset, samples are dropped until the next
       ``smp_start``.
     - Table, readers, banks, host bus, APB.
     - Samples ignored.
   * - apb_rst_n
     - APB registers to their reset values. A table read in progress is
       abandoned, and the core side finishes and drops it.
     - All core and sample logic.
     - ``apb_ready``, ``apb_slverr`` and ``apb_irq`` at 0.

No port accepts a transfer while the logic behind it is in reset. A reset
reaches the ports of its domain within three edges of that clock after
the pin falls, and a transfer taken in those edges is lost with the rest of
the state. After the pin rises:

- the core ports leave their idle values no later than the cycle after the
  sixth core_clk edge (synchronizer up to three edges, reset pipeline two,
  first update one),
- the packer takes samples and marks from the fourth smp_clk edge after the
  rise of ``core_rst_n`` and from the fifth after the rise of ``smp_rst_n``,
  waiting for a start mark. Samples and marks of the edge before may be taken
  or dropped, and earlier ones are dropped,
- the APB slave completes accesses whose setup phase starts at or after the
  fourth apb_clk edge. An earlier access is held with ``apb_ready`` low.

Minimum reset length
--------------------

Each reset must be held low for at least 100 ns, with its clock and the
clocks it must reach running. This is ten cycles of the slowest smp_clk and
of apb_clk. A two-flop synchronizer passes a level change within three edges
of its clock, and a register with a synchronous reset clears at the next
edge, so a crossing reset is in effect four edges after the pin falls. The
longest chain for each reset is:

.. list-table::
   :header-rows: 1
   :widths: 14 66 20

   * - Reset
     - Longest chain
     - Time
   * - core_rst_n
     - Sample half of the FIFO and APB side of the handshakes cleared (four
       edges at 10 ns), then the cleared write pointer and request toggles
       pass the synchronizers in the core (two core edges) before the core
       half leaves reset.
     - 42 ns
   * - smp_rst_n
     - Sample logic cleared (two edges at 10 ns, ``smp_rst_q1`` included),
       then the frozen write pointer passes the core half's pointer
       synchronizer (two core edges). The core half enters reset within four
       core edges.
     - 22 ns
   * - apb_rst_n
     - APB registers cleared (one edge at 10 ns), then the cleared request
       toggle passes the core's handshake synchronizer (two core edges).
     - 12 ns

The core reset pipeline (two core edges) and the core synchronizer add
less than 3 ns to any chain. The 100 ns length covers the longest chain more
than twice and gives one figure for all three resets, alone or together.


Test
====

All functional flops are scan flops (ASAP7 ``SDFHx1`` to ``SDFHx4``) on 22
chains. Each chain stays in one clock domain, and no chain ends on a
synchronizer's first stage. The reset synchronizers stay off the chains and
are bypassed by ``test_mode``, so the reset pins drive the reset nets
directly in test. The ``sbuf_sync2`` flops of the reset crossings are
ordinary scan flops.

========  ========  ====================================================
Chains    Clock     Contents
========  ========  ====================================================
0 to 15   core_clk  Chains 4k to 4k+3 in ``u_bankk`` (k = 0 to 3), on the
                    partition's ``scan_in[3:0]`` and ``scan_out[3:0]``
16 to 19  core_clk  Top core logic
20        smp_clk   Packer and FIFO write side
21        apb_clk   APB slave
========  ========  ====================================================

Shift mode runs all clocks at 100 MHz with ``scan_en`` and ``test_mode``
high. The tester holds ``core_rst_n``, ``smp_rst_n`` and ``apb_rst_n`` high
through every shift. Since ``test_mode`` bypasses the synchronizers, the reset
nets then stay inactive and constant, and no register is reset while a chain
shifts. Shift mode is timed that way. Clock gates are ASAP7 ``ICGx1_ASAP7_75t_L`` behind ``sbuf_clock_gate``,
with the test enable tied to ``scan_en``. The return queue entries, the host
bus data stages (each gated by its incoming valid, with one gate per 32-bit
slice so that each gated tree stays small) and the packer's word register are
gated.


Floorplan
=========

The figures below are first estimates, to be corrected from the first synthesis
and placement. Macro sizes come from the fakeram LEF views.

Outline
-------

The die was planned at 565 x 283 um, with the long axis west to east
(2.00:1). Two partitions stand north of a horizontal spine and two south of
it, with a 12 um plain channel between the west and east pairs. The table
gives the plan. The partitions are now 111.78 um tall to route (see
Partition below), so the die is 566.08 x 301.86 um (1.88:1), and the
floorplan check holds each level to its built outline within 5%.

=================  ==========  ===========
Strip              Width (um)  Height (um)
=================  ==========  ===========
West column        15
West partitions    257
Channel            12
East partitions    257
East column        24
South partitions               103
Spine                          61
North partitions               103
North strip                    16
**Die**            **565**     **283**
=================  ==========  ===========

Partition
---------

A partition holds eight ``fakeram_256x128`` of 16.72 x 84 um, 1,404 um2
each and 11,240 um2 together. They stand in a row along the edge away from
the spine, in four facing pairs (R0 and MY) so that each pair shares the
channel between its M4 pin edges. Macros are never rotated, because their M4
pins need horizontal access. The height of 103 um is the macro height plus a
19 um band for the arbiter, queues and output registers along the spine edge.
At 53% utilization, 257 x 103 um (26,470 um2) holds 14,030 um2, which leaves
about 2,790 um2 for about 21,000 cells after the macros. This is near the
estimate of 3,000 um2, and each micron of width adds 103 um2. A partition's
pins are all on its spine edge. The north pair faces south, and the south
pair is mirrored (MX) to face north.

The global routes changed the height twice. Every net from one pin channel
to another must cross under the macros, which block M1 to M4, and about 430
nets must cross under each back-to-back pair (256 port word bits, 128 write
data bits and the macro controls). A 19 um band has too few M2 and M4 tracks
for them, so the core first grew to 392 rows and a 21.8 um band. After the
clock tree, about 75 nets (write data, macro addresses and the return queues'
clock leaves) still took the straight path over a macro pair, where no
horizontal track is free. The core now has 408 rows and the band is 26 um,
which adds about 190 horizontal tracks at every cut. The partition is
255.96 x 111.78 um, 8.5% taller than planned, and its placed cells and macros
fill 51% of the core. Cells are also kept sparse where each pin channel meets
the band, since every net between the two passes there.

Spine
-----

The spine is 61 um tall and full width. The packer and the FIFO macros sit at
its west end. The reader engines with their bank selects and aligners, the
descriptor manager, the table macro and the write bus register sit in the
middle over the channel, so that each partition pair's 1,024 return bits
arrive from its own side and no return wire runs more than about 270 um.

The spine's horizontal capacity is M4 (48 nm pitch) and M6 (64 nm pitch),
1,270 + 953 = 2,223 tracks in 61 um. Each micron of height adds about 36.
The busiest cuts are just west and just east of the middle.

=============================================================  ===============  ===============
Wires crossing the cut                                         West of middle   East of middle
=============================================================  ===============  ===============
Return data, two partitions of 512 bits                        1,024            1,024
Return valid and pop, 2 x 8                                    16               16
Requests (valid 4, address 44, first 4), 2 x 52                104              104
Write bus (data 128, address 11, valid 4)                      143              143
Host bus (256 data, valid, ready)                              258              258
FIFO read side to the descriptor manager                       139
Reader beats to the output registers, 4 x 71, ready, 4 x 1                      288
Reader commands from the east column, 4 x 34, ready, 4 x 1                      140
**Total**                                                      **1,684 (76%)**  **1,973 (89%)**
=============================================================  ===============  ===============

The east cut is the tightest place in the floorplan. It holds only because
the aligners sit beside the bank selects. With the aligners in the east
column each reader would send its current and next words (256 bits) east,
1,024 wires in all instead of 288, and the cut would need about 2,710 wires
against 2,223 tracks. The M6 power straps take their share of the tracks
too. Return wires may also use M6 over their partition (about 1,600 tracks
over each 103 um partition), since M7 is vertical and only M6 is free there.
No repeater can stand over a partition, so a return wire is repeated only in
the spine and the channels, where the top's flow keeps every wire under
80 um between repeaters. The global route of each build checks this budget.

Columns and strip
-----------------

- **West column.** Sample input registers, the host bus first stage within 40
  um of its pins, clock and reset entry, scan ports.
- **East column.** The command register of each reader. The readers' pins
  stand on the east end of the spine, every third M4 track, so that their
  paths run along the spine and not over the south-east partition, where no
  repeater can stand.
- **Reader lanes.** Each reader has a lane of a quarter of the spine's height,
  in the order of its pins. Its aligner select copies stand 32 um west and
  east of the channel, beside the pins of the return quarters that they
  select, and hold the bank select and the aligner in the middle. Its output
  buffer and output register stand 140 um west of the east column. That
  shares the 300 um from the aligner to the pins among the return path, the
  output path (507 ps, 417 ps at the revised budget) and the ``data_ready``
  path (from 355 ps).
- **North strip.** The APB slave under its pins in the west half. In the east
  half, the host bus second stage, placed along the strip on core_clk leaves
  there, with about 15% of the strip left free. The host bus climbs the east
  column to it, and in the base its outputs run to the ``host_out`` pins at the
  north end of the east edge.


Physical targets
================

Corners and timing
------------------

======  =============  ========================================================
Corner  Conditions     Used for
======  =============  ========================================================
SS      0.63 V, 100 C  Setup, hold, IR drop, clock tree built to the slew limit
TT      0.7 V, 25 C    Clock slew, the only corner of the fakeram views
FF      0.77 V, 0 C    Hold, clock slew
======  =============  ========================================================

Derates are 5% on cells and nets and 10% on the typical-only macro views.
Setup uncertainty is 3% of the period (26.7 ps on core_clk), hold
uncertainty 8 ps. Skew is at most 100 ps across all core_clk registers of
both levels, measured flat by a project script. Clock slew is limited to 60 ps
on all clock paths. The tree is built to that limit at SS, and a project
script in ``make signoff`` reads the slew at each clock tree pin (buffers,
gates, multiplexers and register clock pins) at SS, TT and FF in func and
shift, and fails where one is over.

The port budgets leave the following time inside the block (period minus
budget minus setup uncertainty):

=================================  ===========  ===========  ===========
Port group                         Period (ps)  Budget (ps)  Inside (ps)
=================================  ===========  ===========  ===========
Samples in                         1,667        670          947
Host bus inputs                    889          355          507
Host bus outputs                   889          400          462
Reader commands and data ready in  889          355          507
Reader outputs                     889          355          507
APB in and out                     10,000       4,000        5,700
=================================  ===========  ===========  ===========

The revised budgets of the planned revision are given under ECO design-in.

Critical paths
--------------

The macro figures rest on the typical-only fakeram views and are estimates.

- **Reader issue.** Broadcast register, commit compare, credit check,
  request register.
- **Reader lookup.** The acceptance and the tag's five index bits cross the
  spine (about 270 um) from the pins into registers beside the table port at
  the acceptance edge. The round robin grant and the read address then start
  from those registers in the middle. In the next cycle the table data, offset
  add and commit check run to the request register. This is why the table
  sits beside the issue logic.
- **Bank read.** Macro clock to output (218 ps typical, about 240 ps with the
  10% derate), 8:1 multiplexer across the macro row, queue entry.
- **Return.** Queue head, spine to the middle, bank select, aligner, spine
  east to the output buffer, in one cycle over about 400 um. The last 140 um
  to the pins belong to the output path.
- **Host bus.** First to second stage, about 700 um along the spine and up
  the east column, with repeaters in the spine.

Layers, power and size
----------------------

- **Layers.** Partitions use M1 to M5 for signals and supplies, with power pins
  on M5. The top uses M1 to M7 for signals and M8 and M9 for the power mesh.
- **Power grid.** Partitions have M1 and M2 rails and M3 and M5 straps, with
  the macros' M4 supply pins strapped from M5. The top has rails and M5 straps
  in the top areas, M6 and M7 straps, and an M8 and M9 mesh that reaches each
  partition's M5 pins through stacked vias. The top is fed from a bump array
  with each rail's bumps on a 50 um pitch, given to sign-off as points on the
  straps under each pad.
- **IR drop.** The limit is 3% per rail, split as 0.5% inside a partition (3.2
  mV at 0.63 V) and 2.5% in the top (15.8 mV), because the drops of the two
  levels add. The load is 3 mW per ``fakeram_256x128`` and 1 mW per
  ``fakeregfile_32x46``, each accessed every cycle, which puts 2.1 W/mm2 under
  a bank macro. A partition is fed over its whole M5 grid, so the drop inside
  it stays small. In the top the drop is mostly in the M9 between bumps.
- **Vt.** LVT by default, SLVT only where repair needs it, at most 35% of
  cells, counted by a project script.
- **Size.** About 100,000 cells in all, counted in the synthesized netlist:
  about 21,000 per partition and 16,000 in the top outside the partitions.
  ``RETURN_DEPTH`` (3 to 6, planned 4) moves the partition's size most and is
  6. It sizes the return queues and the readers' credits. The plan gave no
  figure per unit. The built sizes follow.

The partition stays inside its plan, but the top has twice its planned size.
It already had 28,822 cells at its first synthesis (RTL 44ea414), so the
estimate was low from the start. The RTL changes since then, most of them for
the readers' timing, added 4,772 cells. The four readers now have 24,900
synthesized cells, more than the plan for the whole top. Most of the growth
after synthesis is the flow's repair buffers (13,191 in the top), above all
4,410 repeaters on the partitions' return data, which the floorplan expected
to run unrepeated. No function was cut and no cell was added to reach a
figure. Scan replacement swaps each register for a scan flop one for one and
adds no cell.

The tables count standard cells, with macros, taps, fill and decap aside.
Synthesized figures are those of the synthesis reports. Final figures are
those of the routed databases that sign-off last judged, the top of 8dc2e78
(RTL 446da42, ``make top-finish``) on the partition of 8b52655 (``make
bank-finish``). Cells were given to units by instance name. Synthesis
flattens the readers, and the flow names its own buffers, so a cell without
a unit in its name was given to the unit that its output drives. In the top,
a cell that drives only partition or port pins counts as wiring.

.. list-table:: Top, outside the partitions
   :header-rows: 1
   :widths: 20 11 11 10 48

   * - Unit
     - Planned
     - Synthesized
     - Final
     - Reason
   * - Reader engines (four)
     -
     - 24,900
     - 31,472
     - Each reader keeps its own copies of the broadcast register, the
       masked table word and the aligner selects, added for the timing of
       its lookup, issue and return paths (2,532 flops in all). The final
       count adds
       8,201 repair buffers, 4,410 of them on the return data, and 402 hold
       buffers, mostly at the command inputs.
   * - Descriptor manager
     -
     - 2,714
     - 3,823
     - Table valid bits, the broadcast register's copies and the write bus
       register (671 flops). The final count adds 1,221 repair and 46 hold
       buffers.
   * - Write packer
     -
     - 2,902
     - 2,801
     - Input registers and the folding into 16-sample words (483 flops).
   * - Host bus pipeline
     -
     - 1,366
     - 5,346
     - Two stages of 258 bits and 16 clock gates. The final count adds 1,821
       repeaters on the run from the first stage to the second, 1,399 other
       repair buffers and 816 hold buffers, 512 of them at the inputs.
   * - APB slave
     -
     - 892
     - 1,022
     - 171 flops. The final count adds 270 repair buffers.
   * - Elastic FIFO
     -
     - 786
     - 797
     - 189 flops.
   * - Reset, ties and wiring
     -
     - 34
     - 197
     - Reset synchronizers and second stages. The final count adds 164
       repair buffers between units, 72 of them on the scan inputs.
   * - Clock tree
     -
     -
     - 1,047
     - Trees of the three clocks and of the host bus clock gates.
   * - Port buffers
     -
     -
     - 1,096
     -
   * - **Top**
     - **16,000** (23,000 placed)
     - **33,594**
     - **47,601**
     -

.. list-table:: Partition, each of four
   :header-rows: 1
   :widths: 20 11 11 10 48

   * - Unit
     - Planned
     - Synthesized
     - Final
     - Reason
   * - Return queues (four)
     -
     - 12,801
     - 12,929
     - Five 128-bit slots and two head words each at ``RETURN_DEPTH`` 6,
       one head select copy per byte (3,756 flops, 160 clock gates). The
       final count adds 675 repair and 494 hold buffers.
   * - Request queues (four)
     -
     - 2,805
     - 2,703
     - 508 flops with the slots of RTL 446da42. Without them (c4d001c) a
       Yosys synthesis of the partition counts 114.
   * - Read multiplexer
     -
     - 1,760
     - 1,579
     - Pair selects and half merges.
   * - Macro inputs
     -
     - 305
     - 1,074
     - The final count adds 555 repair and 117 hold buffers on the
       addresses, enables and write data of the eight macros.
   * - Write registers
     -
     - 150
     - 313
     - 140 flops. The final count adds 153 hold buffers at the write bus
       inputs.
   * - Arbiter
     -
     - 121
     - 132
     - 16 flops.
   * - Reset, ties and wiring
     -
     - 7
     - 3
     -
   * - Clock tree
     -
     -
     - 1,229
     - Core clock tree, the return queues' gated trees and the macro clock
       buffers.
   * - Port buffers
     -
     -
     - 718
     -
   * - **Partition**
     - **21,000**
     - **17,949**
     - **20,680**
     -

In all, the block has 105,390 synthesized cells against the planned 100,000,
and 130,321 cells in the final layouts (47,601 in the top and 20,680 in each
partition).

All cell counts above are of the builds on RTL 446da42. The request queues of
c4d001c have no slots, and the same Yosys synthesis gives 4,027 flops per
partition against 4,421. No build has run on that RTL yet.


ECO design-in
=============

The planned chip floorplan revision moves the buffer manager and the
detector cluster. Our ``host_out_data``, ``host_out_valid`` and
``host_out_ready`` pins move to the east half of the north edge, and two
budgets tighten:

===============  =========  =============  ===========
Port group       Base (ps)  Revision (ps)  Inside (ps)
===============  =========  =============  ===========
Host bus inputs  355        425            437
Reader outputs   355        445            417
===============  =========  =============  ===========

The base closes at the base budgets and is built to meet the revised ones
with some margin. This is why the host bus first stage sits within 40 um of
its pins and the reader output registers 140 um from theirs, which left the
output paths 146 ps at the base budget after placement, 56 ps more than the
revision takes. The host bus
second stage already sits in the north-east strip, so the revision moves its
258 registers a short way to the new pins, onto existing leaf nets, and adds
repeaters on the first-to-second-stage paths. Those moved paths are expected
to be the critical ones.

The ECO is a script on the routed top database with the clock tree frozen.
No clock cell is added, removed, resized or moved, the partitions are
untouched, and at most 1,500 top cells are added, resized or moved. The
result is proved equivalent to the frozen RTL and signed off at the same
limits as the base.
