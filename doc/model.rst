Protocol models
===============

We check the replay protocol with two Murphi models before the reader, bank arbiter and
descriptor manager RTL is written. The message model (``model/sbuf_message.m``) treats the
writer, the sector table, the banks and the readers as agents that exchange messages, and any
message that arrives in a state that does not expect it is an error. The pipeline model
(``model/sbuf_pipeline.m``) follows the reader issue pipeline and the bank arbiter edge by
edge, with all of their registers and queues, and abstracts the data away.

Both are checked with rumur. ``make -C model model`` generates the verifiers, compiles them
with ``cc -O2 -mcx16``, runs them on four threads, and then runs the variants that must fail.
A run fails on an assertion, an invariant, a deadlock, a cover that is never hit, or a run
longer than 900 s. Outputs and traces go to ``build/model/``. The models run outside CI.

Message model
-------------

The model contains:

- The writer. It opens sectors in tag order, each in table entry tag mod 2, which retires the
  entry's previous occupant. It writes and commits one word at a time, and it closes the open
  sector at any length up to the maximum, empty sectors included.
- The sector table with its single read port. Every table write reaches all readers in the
  same step, as the broadcast register does. A lookup reads the table when the command is
  accepted and its answer arrives in a later step, so table writes in between reach the
  answer only through their broadcasts. This is the read that meets a write and returns the
  old entry.
- The banks. Each bank returns a reader's words in request order and serves the readers in
  any order.
- The readers, each with a current and a queued command, credits, order restore by bank,
  drain of a retired command and the count-0 error beat.
- The host, which offers a command on any tag, offset and length within the sizes below
  whenever ``cmd_ready`` is high.

.. list-table:: Message model sizes
   :header-rows: 1

   * - Item
     - Size
   * - Readers
     - 2, one taking two commands and one taking one
   * - Banks
     - 2 (bank = ring word mod 2)
   * - Table entries
     - 2
   * - Sectors opened in a run
     - 3, so the third retires the first and can wrap the ring
   * - Sector length
     - 0 to 2 words
   * - Ring
     - 4 words
   * - Return queue depth
     - 1 word per reader per bank
   * - Command offset and length
     - offset 0 or 1 word, length 1 or 2 words

One beat carries one word in this model. Within these sizes two readers' requests meet in
one bank, a command can run past the end of a closed sector, a sector can close under a
caught-up reader, and the writer overwrites words of a retired sector while reads of them are
still pending.

The model checks:

- Ownership. A delivered word belongs to the command's sector, that sector still holds its
  entry, the word lies below the sector's commit point and has not been overwritten. The
  writer never overwrites a sector that is still in the table.
- Data and order. Each word carries the tag and offset that the writer wrote, and a command's
  beats carry offsets ``offset``, ``offset + 1`` and so on, with no gap or repeat.
- Broadcasts. The lookup data, merged with the broadcasts seen while it was out, equals the
  table. A current or queued command that holds an entry holds the table's copy of it, and a
  retired command's sector has left the table.
- End of command. A normal last beat only after ``length`` words, a data beat with error only
  at the end of a closed sector, and a count-0 error beat only for a tag without a valid
  entry, an offset at or past the end of a closed sector, a caught-up reader at a close, or a
  retired command whose words have drained.
- Deadlock. The writer and the host stop after a fixed number of sectors and commands, and
  every other rule moves the state forward, so every path ends. With stuck detection, an end
  state in which a command is still held is reported as a deadlock.

Covers confirm that the runs reach a retire with words in flight, a close under an unfinished
command, a table write during a lookup, a broadcast to a queued command, an overwrite under
a pending read, two readers waiting on one bank, a data beat ending with error, a retire
after data beats, a close under a caught-up reader, a tag without an entry, and an
overwritten word that was dropped.

The message model leaves out:

- Sample alignment and beat counts, since a beat is one word. Length 0 commands, which end
  without a lookup.
- The write bus pipeline. The macro write and the commit of a word are one step.
- Tag wrap. Tags are unique within a run, while the RTL compares 8-bit tags.
- The sector's own error bit, the table port arbitration (lookups are served in any order)
  and the output handshake (a beat is delivered when it is produced).
- Larger sizes. The second reader takes one command, commands are at most 2 words long at
  offset 0 or 1, and a run opens 3 sectors. With lengths up to 3 words the run took 183 s for
  25.4 million states. With two commands for each reader, or with four sectors, it did not
  finish within five minutes.
- Resets.

Pipeline model
--------------

Each rule firing is one ``core_clk`` edge. The inputs chosen at each edge are ``cmd_valid``
of each reader and the writer's action, which is idle, the next word of the open sector
reaching its macro and committing, or closing the sector. ``rdN_data_ready`` is high
throughout. The model keeps each reader's current and queued command registers, the lookup
spacing counter, the credits, each reader's request register, request queue, macro read and
return queue in every bank, the table port's round robin pointer, the table entry of the open
sector and the broadcast register.

.. list-table:: Edges of a command with no contention
   :header-rows: 1

   * - Edge
     - Event
   * - 0
     - command in the current or queued command register
   * - 1
     - table read (one grant per cycle, round robin, one lookup in five cycles per reader)
   * - 2
     - first request in the reader's request register, from the lookup data merged with the
       broadcast of edge 1
   * - 3
     - request in the bank's request queue
   * - 4
     - grant: the write's macro first, then up to two reads to other macros
   * - 5
     - word in the reader's return queue
   * - 6
     - beat in the output register

Among reads, first requests go before streaming ones, then the older request, then the lower
reader. The model keeps the exact order of arrival in the bank by renumbering the waiting
requests every cycle. The writer writes words of one sector in order, so writes to one bank
are at least four edges apart and writes to one macro at least 32 words apart.

Sector X is closed and committed at ring word 0. The open sector Y starts at ring word 32,
so its word k shares a bank and a macro with X word k, and each write can block a read of X.
The commands are drawn from four shapes.

.. list-table:: Command shapes
   :header-rows: 1

   * - Shape
     - Sector
     - Offset
     - Length
     - Beats
     - First request
   * - A
     - X
     - 9
     - 65
     - 9
     - pair, words 0 and 1
   * - B
     - X
     - 32
     - 64
     - 8
     - word 2
   * - C
     - Y
     - 16
     - 40
     - 5
     - word 1
   * - L
     - X
     - 0
     - 128
     - 16
     - word 0

.. list-table:: Scenarios, first and second command of each reader
   :header-rows: 1

   * - Scenario
     - Reader 0
     - Reader 1
     - Reader 2
     - Reader 3
     - Case
   * - 1
     - A, A
     - B, B
     - B, B
     - B, B
     - four readers on one committed sector, each command replayed once (DR-1, DR-3)
   * - 2
     - L, A
     - L, B
     - L, B
     - L, B
     - queued command accepted with nine beats of a long one left
   * - 3
     - A, B
     - B, A
     - A, B
     - B, A
     - pairs and single first requests in both orders
   * - 4
     - L, C
     - C, A
     - A, C
     - L, B
     - commands on the open sector, current and queued (DR-4)

One run covers all four scenarios, each as a start state. A reader's first command may be
accepted at any of the first seven edges, and its second is offered from then on, so it is
accepted as soon as ``cmd_ready`` allows. The writer may write a word of Y at any edge, up to four words,
and then close Y. A retry in this model is the second command, which replays a range of a
sector already read.

The model checks:

- Latency. Every command whose first request words are committed at acceptance has its first
  beat in the output register at most 10 edges after acceptance.
- Broadcasts. Every command on Y, current or queued, in lookup or active, sees exactly the
  table's entry once the broadcast of the current edge is applied.
- Order. Each beat is built from the words at the heads of the return queues of its banks,
  and those heads are the words the beat needs.
- Credits. No reader has more than ``RETURN_DEPTH`` words of one bank in its request
  register, the bank's request queue, a macro read or the return queue.
- Progress. Once Y is closed, an edge that changes nothing while a command is held is an
  error.

Covers confirm a pair as first request, a first request granted ahead of a younger one, a
write blocking a first request, a broadcast to a queued command, a first beat at exactly
10 edges, and a queued command accepted with exactly nine beats left.

The pipeline model leaves out:

- Data, the aligner's datapath, sample counts in the last beat, and errors (invalid tags,
  offsets past the end, commands running past the end of a sector).
- Retire. The message model covers it.
- ``rdN_data_ready`` low and the output skid buffer.
- APB reads on the table port, which take only cycles that no reader asks for.
- First commands accepted after the seventh edge, second commands accepted later than the
  first edge that allows them, third and later commands, and other command shapes. With the
  second command allowed at any edge, the run did not finish within five minutes, and with
  first commands allowed in the first eight edges it took 242 s.
- More than four words written to Y, writes to other sectors, and the ring's wrap.
- ``RETURN_DEPTH`` other than 3, the smallest allowed depth.
- Resets.

Variants
--------

Each variant must fail with its own message. ``make -C model model`` runs them after the two
models.

.. list-table:: Variants
   :header-rows: 1

   * - Model
     - Change
     - Result
     - States, time
     - Trace
   * - message
     - a queued command ignores broadcasts
     - invariant "active commands hold the table entry"
     - 2,214, under 1 s
     - ``tests/cases/model_queued_broadcast.txt``
   * - message
     - lookup data ignores the table writes made while it was out
     - assertion "lookup ... missed a table write"
     - 175, under 1 s
     - ``tests/cases/model_lookup_race.txt``
   * - message
     - a retired command ends before its words drain
     - deadlock, with a stale word left in a return queue
     - 12,413, under 1 s
     - ``tests/cases/model_retire_drain.txt``
   * - pipeline
     - old acceptance rule (requests issued, words possibly in the banks), bound 11
     - first beat 12 edges after acceptance, scenario 1
     - about 2.3 million, 80 s
     - ``tests/cases/model_old_acceptance.txt``
   * - pipeline
     - a queued command ignores broadcasts
     - invariant "held commands see the table entry", scenario 4
     - about 2.8 million, 100 s
     - ``tests/cases/model_queued_broadcast.txt``
   * - pipeline
     - bound 9
     - first beat 10 edges after acceptance, scenario 1
     - about 1.0 million, 35 s
     - ``tests/cases/model_latency_bound.txt``

The last variant is not a fault. It shows that the specified rule reaches the bound. The
state counts at a failure vary a little from run to run, because the four threads race to
the first error.

Results
-------

.. list-table:: Runs on four threads
   :header-rows: 1

   * - Model
     - States
     - Rules fired
     - State size
     - Run time
   * - message
     - 6,615,097
     - 25,090,885
     - 232 bits
     - 37 s
   * - pipeline
     - 3,980,941
     - 7,268,178
     - 1,660 bits
     - 144 s

Generating and compiling each pipeline verifier takes about 30 s. The whole ``make -C model
model``, with the six variants, took 9 min 22 s.

What the models found:

- The message model found no violation of ownership, data, order, retire or the end of a
  command, and no deadlock, with the rules as specified. Each of the three weakened readers
  fails, in under a second.
- With the specified acceptance rule (every word of the current command in the return queues
  and at most nine beats left), no first beat comes later than 10 edges in any scenario, and
  the cover for a first beat at exactly 10 edges is hit 149 times. The bound has no slack. In the witness trace three lookups
  are ahead of the reader on the table port and one write takes its macro.
- With the old acceptance rule the shortest counterexample is 11 edges, and the worst case is
  12 (a separate run with the bound at 12 passes). Reader 0 accepts its second command while
  words of its first are still in a bank. One of them, a streaming request, waits five
  cycles behind three first requests and a write on the same macro, so the first command's
  beats stall and the second command's first beat follows them.
- Streaming requests can wait several cycles behind first requests. Under the specified rule
  this does not affect the bound.
- The table port's round robin is not first come, first served. In the witness trace a reader
  that asked at edge 1 was served at edge 5, after two readers that asked later. The wait
  stays within three cycles.
- With ``rdN_data_ready`` high no request waited for a credit at ``RETURN_DEPTH`` 3. In a
  separate run at depth 2 the bound also held. Credits matter only when a reader's output
  stalls, which the pipeline model does not cover.

Decisions for the specification
-------------------------------

We had to decide the following to write the models, and the specification should state them.

- A table write and its broadcast happen in the same edge, and a reader applies the broadcast
  before it delivers any later word. The first write of a newly opened sector must not reach
  its macro before the edge of that sector's open broadcast.
- Lookup data is merged with the newest broadcast for the same entry seen from the edge of the
  table read, the read's own edge included. Because a broadcast carries the whole entry, the
  newest broadcast replaces the lookup data.
- A reader treats a broadcast for the entry of a held command with a different tag as a
  retire, for the current and the queued command alike, and also when the queued command has
  already issued requests.
- A command whose sector is retired while its lookup is out ends with one count-0 beat with
  error and last, and no data. A command whose tag is opened while its lookup is out runs on
  the new sector.
- A beat counts as delivered once it is in the reader's output buffer, because the valid and
  ready handshake does not allow withdrawing it. A retire that follows does not cancel it.
- A retired or failed current command counts as having issued every request, so the next
  command can be accepted once the retired command's outstanding words have returned. Its
  error beat leaves only after they have been dropped and their credits returned.
- A close can arrive before or after a reader delivers the sector's last committed word. In
  the first order the last data beat carries error and last, and in the second the reader
  sends the count-0 beat. Both were reached, and each ends the command once.
- ``cmd_ready`` depends only on registered state. "Every word in the return queues" means that
  the reader has no request in its request register, in a bank's request queue or in a macro
  read. "At most nine beats remain" counts the beats not yet transferred at the port, those
  in the output buffer included. The pipeline model counts only those not yet in its output
  register, so it can accept one beat earlier than the RTL.
- A first request that is a pair issues only when both banks have a credit.
- A credit freed by a pop can be used from the next edge.
- "Older" in the bank arbiter is the order of arrival in the bank. Requests that arrive at the
  same edge tie and go to the lower reader. Whatever the RTL uses must keep that order for as
  long as a request waits.
- The round robin pointer of the table port moves to the reader after the one granted.
- A first request always outranks a streaming request, however long the streaming request has
  waited.
