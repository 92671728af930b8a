Request queue proof
===================

Each reader's request queue in a bank partition holds the request at its head
in the candidate register and has ``RETURN_DEPTH`` - 1 slots behind it (five
at the built depth of 6). A slot is loaded only when a reader's next request
reaches the bank while its previous one there still waits. The mutant record
(*Mutant runs*, section *Survivors without a test*) argued that no port
sequence does this, and a random search of one bank found no filled slot in
20 M cycles. We have now proved it by k-induction on the partition RTL, under
rules at the partition's ports that follow from the specification. The same
rules were checked at all four partitions' ports in every run of the top
bench, in a build of its own, and no run broke them. The proof gave the
reason for removing the slots, which was done at c4d001c (section *Slots
removed*).

The proof passes at depth 10 in 7 s, with the four slot assertions and the
helper invariants below (``make -f formal/formal.mk proof-queue`` at 0ff86d5)::

    engine_0.induction: ##   0:00:06  Temporal induction successful.
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

Port rules
----------

The rules are written once, in ``sbuf_bank_rules`` (``tb/sbuf_bank_rules.svh``),
which the proof uses as assumptions and the bench as checks. A rule is judged
at each edge at which the partition samples its inputs, and its history is
cleared by the same registered reset as the partition's. Edges are counted as
the partition samples them. A request reaches the bank's input register one
edge after the reader registers it, and ``rt_fill`` is high in the cycle
before a word enters its return queue.

.. list-table::
   :header-rows: 1
   :widths: 14 50 36

   * - Rule
     - At the partition's ports, per reader and bank
     - Specification
   * - spacing
     - A request comes at least 4 edges after the reader's previous request
       to this bank, or 3 edges after it when that one was a first request.
     - *Store addressing* (consecutive words rotate over the four banks),
       *Issue decision* (one word a cycle, the first request a pair when the
       first beat spans two words)
   * - first
     - A first request comes only when every earlier request of the reader
       to this bank has filled its return queue, the last fill at least 5
       edges earlier.
     - *Protocol rules*, Acceptance (all words in the return queues, ready one
       edge later, acceptance one edge after that), *Latency* (first request
       registered at edge 2, in the bank's input register at edge 3)
   * - order
     - A streaming request lies on the macro after the reader's previous
       request to this bank, unless the first rule would admit a first
       request here (the command's first word lay in another bank).
     - *Store addressing* (the words of a bank rotate over its eight
       macros), *Issue decision* (the reader requests its next word)
   * - crowd
     - At most one first request in a cycle lies off the macros of the writes
       that the bank took three and four edges earlier.
     - *Table port* (one lookup grant a cycle), *Latency* (a first request
       follows its lookup by one edge), *Protocol rules*, Open sector, *Write
       path* (bank register at t+1, macro write and commit at t+2), *Issue
       decision* (the commit check and the request register in one cycle, a
       broadcast that closes the sector applied one cycle later)
   * - write
     - Writes come at least 4 edges apart, and writes to one macro at least
       32 edges apart.
     - *Write path*

Note that the crowd rule is not the specification's own sentence. Section
*Latency* states that first requests reach a bank at most one command a
cycle, but it derives this for commands whose first word is committed at
acceptance. A command that waits for the commit sends its first request in
the cycle after the commit broadcast, so readers that wait on one word send
theirs together, three edges after the bank took that word's write. When the
same table write closes the sector (a partial last word, or a full last word
whose FIFO entry carries the end mark), the readers apply it one cycle later
and their first requests come four edges after the write. Writes to one bank
are at least four edges apart, so at most one of the two macros is admitted
in any cycle. A scratch copy of the bench (the host run replaced by four
readers waiting on word 32 of an open sector) showed the first case at
bank 0::

    PROBE sbuf_tb.dut.u_bank0.u_rules_check: first requests 1111 together, written valid 1 macro 0

The rule admits these cases and nothing else. Without it the proof fails (see
below). Until then none of the twelve bench runs sent two first requests to a
bank in one cycle (a probe counted 0 such cycles at 0be994e), so we added the
case to the latency run (61a8619). Four readers wait for one word of the open
sector, and their first beats must come one cycle apart in reader order,
since equal first requests go by reader index and the macro serves one read a
cycle. The probe then saw the four first requests together at bank 0, on the
macro written three edges before. A copy of the arbiter that breaks the index
tie the other way fails the latency run at an earlier check (first beat 8
cycles after acceptance), and with Verilator's error limit raised it also
fails the new one::

    BENCH FAIL at 25591.064 ns: reader 1: first beat -1 cycles after reader 0's, for first requests released by one commit

The sector run has the same case for a last word that the close commits
(section *Crowd rule at a close*).

The rules also read only the macro bits of an address (``rq_addr[2:0]`` of
each reader, ``wr_addr[2:0]``), which admits more traffic than the
specification allows.

Proof set-up
------------

This section gives the proof on the RTL with slots, as of 0ff86d5.
``formal/queue_proof.sv`` wraps ``sbuf_bank`` as it stands, with the rules as
assumptions and the assertion that ``queued_count`` (head and slots) of each
reader's queue stays below 2 from the first reset on. The partition is read
whole by ``read_slang``, with ``sim/fakeram_256x128.v`` and
``sim/ICGx1_ASAP7_75t_L.v``. ``RETURN_DEPTH`` is the partition's default of 6,
which the top also uses. The following was abstracted:

- The row bits of every request and write address are tied to 0. The queues'
  and the arbiter's control read only the macro bits, and the rules compare
  only macros, so the proof covers every row.
- ``scan_en`` is tied low (functional mode), ``wr_data`` to 0 and ``rt_pop``
  is left free.
- The macros' read data, the return queues' words and the read multiplexers
  reach no assertion and are removed by Yosys. ``rt_fill`` stays in the model,
  as a flop of each return queue. The model has 655 flop bits.

The slot assertion alone is not inductive, so the wrapper also asserts these
invariants, all proved with it:

- The queue count equals the head's valid bit, and the candidate is valid
  exactly when the head or the input register is. With the head empty, the
  candidate holds the input register's macro and first flag.
- The rule history agrees with the queue: requests outstanding equal the
  input register plus the head plus the return queue's ``rt_fill`` flop, the
  input register is valid exactly when the last request came one edge ago,
  and the last macro and first flag are those of the input register or of
  the head.
- A head has waited at most 8 edges, and a head behind a new request has
  waited at least 4 edges (3 for a first request).
- The age count that the lower reader of each pair keeps is 0 or 1, is 1
  only while the higher reader holds an older head, and is 0 when that
  reader holds no head.
- The bank's write register agrees with the write history.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Task (0ff86d5, depths 4 to 8 at 0be994e)
     - Mode and depth
     - Result
     - Time
   * - ``prove``, smtbmc yices
     - prove, 10
     - PASS
     - 7 s
   * - ``prove`` at depth 8 (scratch copy of the SBY file)
     - prove, 8
     - PASS
     - 10 s
   * - ``prove`` with smtbmc z3 (scratch copy of the SBY file, 0ff86d5)
     - prove, 10
     - PASS
     - 627 s
   * - ``prove`` at depths 4 and 6 (scratch copies)
     - prove, 4 and 6
     - UNKNOWN (induction fails)
     - 2 s, 3 s
   * - ``cover``, smtbmc yices
     - cover, 24
     - 6 of 6 reached, steps 3 to 9
     - 5 s

The covers show that the rules are not vacuous and admit the tightest cases:
a streaming head of reader 0 and of reader 3 that is granted in the cycle its
next request arrives, after four lost cycles, a first request granted the
same way after three, four first requests in one cycle, two grants in one
cycle, and a write on a waiting head's macro.

The proof seen to fail
----------------------

Each of these was run on a copy of ``formal/`` and the RTL in the scratch
folder:

- With the crowd assumption removed, the base case fails at step 7 on reader
  3's slot. All four readers send a first request to macro 1 at one edge, a
  write takes macro 1 in the first cycle, readers 0, 1 and 2 win the next
  three, and reader 3's next request (a pair's lower word, three edges later)
  finds its head still waiting.
- With the arbiter's second read port turned off
  (``assign grant = first_on_macro & ~crowded & ~behind;``), BMC fails at step
  10 on reader 3's slot.
- At depths 4 and 6 the induction fails and SBY reports UNKNOWN, which
  ``proof-queue`` takes as a failure.

Rules in the top bench
----------------------

The sign-off bench may not reach inside ``dut`` (the design check fails it
with "28 places where the bench reaches inside the design"), so it cannot
carry checks at the partitions' ports. ``make -f formal/formal.mk
bench-rules`` (``formal/bench_rules.sh``) instead builds the sign-off bench
from ``designs/sbuf.json`` with Verilator, binds ``sbuf_bank_rules_check``
(``tb/sbuf_bank_rules_bind.sv``) into every ``sbuf_bank``, and runs all
twelve runs. At 0ff86d5 it passed 12 of 12 in 61 s, build included (the runs
took 10.7 s of wall time together). The sign-off bench changed only by the
case in the latency run, and ``signoff run signoff/sbuf.toml -j 2 --only
lock,design,bench`` passed at 61a8619 (bench 17 of 17 items, 75 s).

Each check, as of 0be994e, was seen to fail on a copy of ``rtl/`` in the
scratch folder, in the workload run:

.. list-table::
   :header-rows: 1
   :widths: 12 38 50

   * - Check
     - Change in the copy
     - First failing line (all in ``sbuf_tb.dut.u_bank0.u_rules_check``)
   * - spacing
     - ``stream_bank`` of ``sbuf_reader_issue`` tied to the first word's bank
     - ``BENCH FAIL at 2877.114 ns``: reader 0: request 1 cycles after the
       previous one, 4 at least (3 after a first request)
   * - first
     - every ``bank_rq_first`` tied to 1 in ``sbuf``
     - ``BENCH FAIL at 2879.781 ns``: reader 0: first request with 0 requests
       outstanding, 2 cycles after the last return fill (none and 5 at least)
   * - order
     - bank 0's ``rq_addr[2:0]`` inverted in bit 0
     - ``BENCH FAIL at 2879.781 ns``: reader 0: streaming request on macro 0
       after one on macro 1
   * - crowd
     - reader 1's bank inputs taken from reader 0
     - ``BENCH FAIL at 2876.225 ns``: first requests 0011 in one cycle, only
       one may be off the macro written three cycles before
   * - write
     - bank 0's ``wr_valid`` also high one cycle after each write
     - ``BENCH FAIL at 281.234 ns``: write 1 cycles after the previous one, 4
       at least
   * - macro
     - bank 0's ``wr_addr[2:0]`` tied to 0
     - ``BENCH FAIL at 293.680 ns``: write to macro 0 within 32 cycles of the
       previous one

What the proof settles
----------------------

All eight branch arms that the partition's coverage misses need a slot that
holds a request or is being loaded, so none can be reached by traffic that
keeps the rules. ``signoff run signoff/sbuf_bank.toml -j 2 --only
lock,design,bench,coverage`` at 280a982, with the new latency case, still
gives 66 of 74 branches (89.2%) and these same eight:

=====================  =================================================  ===========================
line of the queue      arm                                                needs
=====================  =================================================  ===========================
89, 90, 160            else arm of ``slots_empty ? ...``                   a queued count of 2 or more
107, 109               ``refill_read``, ``refill_write``                   a slot that holds a request
114                    ``kept_write`` without a grant                      a slot load
140, 177               ``slot_load``                                       a slot load
=====================  =================================================  ===========================

Of the partition draw's survivors, these change only slot contents, slot
pointers, slot age counts or ``selected_address``, which the queue reads only
through ``slots_empty`` being false or through ``slot_load``: 12, 14, 19, 20
and 27 of the draw over all modules, and 91, 93, 96, 100, 103, 107 and 109 of
the control draw. By the proof, no test that keeps the rules can catch them.
We read this from the RTL and did not prove each mutant equivalent. The
other survivors (1, 3, 15, 25 and 26) change the order or the port in which
waiting requests are granted, which the proof does not address.

We ran both draws again at 61a8619, with the new latency case, and the draws
themselves unchanged. The results are the same as before:

=========  =============  =======  =============  ======
draw       run            all      control logic  time
=========  =============  =======  =============  ======
partition  ``sbuf_bank``  20/30    13/20          718 s
block      ``sbuf``       25/30    14/20          986 s
=========  =============  =======  =============  ======

The commands were ``signoff run signoff/sbuf_bank.toml -j 2 --only
lock,design,bench,mutants`` and the same with ``signoff/sbuf.toml``. Of the
block's survivors, 26, 27 and 29 over all modules and 92, 97 and 108 in
control logic act only on a slot in the same way (``!slots_empty`` in
``refill_read`` and ``refill_valid``, the slot loads and ``incoming_count``,
which feeds only a loading slot's age count). The others are the return slot's
clock gate on the inverted clock (18), the age order of waiting requests (23,
90, 109) and the nine-beat flag (107). Removing the slots would take six of the
block's eleven survivors and twelve of the partition's seventeen out of the
RTL, but the bars are judged on a new draw of the changed RTL, so this is no
prediction of its count.

Proposed RTL change
-------------------

This was written as a proposal on the RTL of 446da42. The change was made at
c4d001c and is given under *Slots removed*.

The slots serve no function under the rules, so each request queue can be
reduced to its input register and the head in the candidate register. In
``sbuf_bank_request_queue`` the following would go: ``slot_address``,
``slot_first``, ``slot_read``, ``slot_write``, ``slot_load``, the slot select
(``selected_address``, ``selected_first``), the refill from a slot
(``refill_read``, ``refill_write`` and the slot arms of ``refill_address``
and ``refill_first``), and the slot age counts (``slot_count``,
``slot_next``, ``selected_count``). The queue count becomes the head's valid
bit, and each age count becomes one bit, taken from the other reader's held
bit. The queue's depth no longer follows ``RETURN_DEPTH``.

By the flop names in the partition's synthesized netlist of the main build,
this removes 390 flops per partition and 1,560 in all: 220 slot address
bits, 60 slot flags and pointers, 90 slot age count bits and 20 bits of
narrower head and queue counts, together with their load enables and the
slot select multiplexers. The specification would follow:

- *Units*: the partition holds per-reader request registers (an input
  register and one waiting request) and return queues of ``RETURN_DEPTH``
  words.
- *Size*: the cell estimate of about 21,000 per partition, and the note that
  ``RETURN_DEPTH`` moves the size most, are taken again from the next
  synthesis. ``RETURN_DEPTH`` then sizes only the return queues and the
  readers' credits.
- The rules above would be added to the specification, so that the proof's
  assumptions have a section to cite.

Slots removed
-------------

At c4d001c each request queue holds only its input register and the head in
the candidate register, as proposed above, and the proof is the reason named
in the commit. The queue count is now the head's valid bit and each age count
one bit (``head_older``), loaded from the low bit of the other reader's queue
count, which is that reader's held bit. The ports and the ``DEPTH`` and
``COUNT_WIDTH`` parameters stay, so ``sbuf_bank`` is unchanged. A request that
reaches the input register while the head waits ungranted would now be
dropped instead of loaded into a slot.

A Yosys synthesis of the partition alone (``read_slang``, ``synth``, flops
given to units by name) counts the following. The old figure agrees with the
508 request queue flops of the specification's size table.

=================  ===================  ==================
RTL                request queue flops  flops in partition
=================  ===================  ==================
446da42 (slots)    508                  4,421
c4d001c            114                  4,027
=================  ===================  ==================

That is 394 fewer per partition, four more than the proposal counted, because
the queue count no longer needs a flop beside ``head_valid``.

The new proof
~~~~~~~~~~~~~

``formal/queue_proof.sv`` keeps the rules as assumptions and now asserts, for
each reader, that whenever the head is valid and the input register holds a
request, the head is granted in that cycle. This is exactly the condition
under which the old queue loaded a slot (``kept_write`` without a grant, with
the slots empty). The invariants are those listed under *Proof set-up*, less
the queue count's, and the age invariant now reads the one bit. The
model has 261 flop bits. At 11b5a1b (RTL of c4d001c), ``make proof-queue``
gave::

    engine_0.induction: ##   0:00:10  Temporal induction successful.
    summary: successful proof by k-induction.
    DONE (PASS, rc=0)

==============================================  ==============  ======================  =====
task (11b5a1b)                                  mode and depth  result                  time
==============================================  ==============  ======================  =====
``prove``, smtbmc yices                         prove, 10       PASS                    11 s
``prove`` at depth 8 (scratch copy)             prove, 8        PASS                    12 s
``prove`` at depths 4 and 6 (scratch copies)    prove, 4 and 6  UNKNOWN                 3 s, 4 s
``cover``, smtbmc yices                         cover, 24       6 of 6, steps 3 to 9    5 s
==============================================  ==============  ======================  =====

The same six covers are reached at the same steps as before.

Each of the following was run on a copy of ``formal/``, ``tb/``, ``rtl/``
and ``sim/`` of 11b5a1b in the scratch folder, and fails as it should:

- With the crowd assumption removed, the base case fails at step 6 on reader
  3's new assertion (``queue_proof.sv:104``). All four readers send a first
  request to macro 3 at step 2. Reader 0 is granted at step 3, a write holds
  macro 3 at step 4, and readers 1 and 2 are granted at steps 5 and 6. At
  step 6 reader 3's next request, sent three edges after its first, is in
  the input register while its head still waits. The old proof failed one
  step later, when the slot count reached 2.
- With the arbiter's second read port turned off, BMC fails at step 9 on
  reader 3.

Survivor 13 of the partition's mutant draw (*Mutant runs*), written into the
arbiter of a further copy, leaves the proof passing, so that mutant cannot
make a queue drop a request under the rules.

Equivalence under the rules
~~~~~~~~~~~~~~~~~~~~~~~~~~~

To check that the change keeps the old behaviour for every input sequence
that keeps the rules, a scratch wrapper held the partition of 446da42 (its
two changed modules renamed) and that of c4d001c side by side on the same
inputs, with the rules and the old proof's invariants on the old copy. Row
bits and write data were left free. It asserted that the grants, leads, macro
enables, macro addresses, write selects, read port selects, ``rt_valid``,
``rt_fill``, each queue's input register, head and candidate, the clear bits,
the age counts against the new bits, and the return queues' pointers and head
flags agree. The read data reach ``rt_data`` through the same modules under
these controls. The wrapper passed by k-induction at depth 10 in 46 s on the
RTL of 11b5a1b. With the crowd assumption removed it fails at step 7, where
the old queue count reaches 2 and the new one does not.

Runs on the changed RTL
~~~~~~~~~~~~~~~~~~~~~~~

All at 11b5a1b, with ``JOBS=3`` or ``-j 3``:

============================================  =================================================
run                                           result
============================================  =================================================
``make bench``                                12 of 12 runs (bench 17 of 17 items)
``make bench-rules``                          12 of 12, 100 s with the build
``make four-state``                           4,619 output samples judged, 0 unknown
``make coverage``                             lines 864 of 864, branches 465 of 465 (100%)
partition coverage (own modules)              lines 118 of 118, branches 48 of 48 (100%)
``make mutants``                              28 of 30, 19 of 20 in control logic
partition mutants                             25 of 30, 20 of 20 in control logic
============================================  =================================================

The partition figures come from ``signoff run signoff/sbuf_bank.toml -j 3
--only lock,design,bench,coverage,mutants``. The eight uncovered arms are gone
with the slots. The mutant results and survivors are in *Mutant runs*,
section *Request queue without slots*.

Crowd rule at a close
---------------------

The crowd rule first admitted only the macro written three edges before. The
sector run's case ``firsts_at_close`` (ae05d94) broke it. Two readers wait on
word k of an open sector that holds k full words (k from 1 to 5), and the
writer then ends the sector with 1 to 8 samples and the end mark in one
cycle, or with 16 samples and the end mark in the second cycle. Either way
the last word's commit and the close are one table write. The reader
compares with ``bc_commit`` in the broadcast cycle only when the broadcast
does not close the sector, and takes a closing one into ``issue_commit``
first, so that ``issue_past`` can stop a command whose first sample lies past
the final length. Both first requests therefore reach the bank four edges
after it took the word's write. At ae05d94 ``make bench-rules`` gave 11
passed and 1 failed::

    FAIL sector
    BENCH FAIL at 8596.051 ns: sbuf_tb.dut.u_bank3.u_rules_check: first requests 1001 in one cycle, only one may be off the macro written three cycles before

With Verilator's error limit raised, all 18 trials of the case (six reader
pairs, each with two partial endings and one full ending) broke the rule,
and the bench's own checks passed. The request queue handled every crowd, so
only the rule was wrong.

At 8046b65 the rule counts the macros of the writes that the bank took three
and four edges earlier. We checked that this describes the readers. In the
RTL, first requests come only from lookup answers, one grant a cycle, and
from commands that waited for their first word, because the credit never
holds a first request back at ``RETURN_DEPTH`` 3 or more (specification,
*Latency*). A waiting command is released by the commit of its first word,
one word a broadcast, so its first request lies on the macro of the write
three edges before, or four when that commit closes the sector. A probe bound
beside the rules in a scratch build recorded, for each first request in a
cycle with two or more at one bank, how many edges earlier the bank had taken
a write to its macro:

================================  ======  ============  ============  ========
run (first requests counted)      crowds  three edges   four edges    lookups
================================  ======  ============  ============  ========
latency, seed 1                   21      44            0             4
sector, seed 1                    18      0             36            0
other ten runs, seed 1            0       0             0             0
random, seeds 2 to 501            17      33            0             1
================================  ======  ============  ============  ========

The lookups lay on no macro written in the eight edges before. The random
run did not send first requests released by a close together in any of
these seeds, so only the sector run's case exercises the wider rule.

The new rule was seen to fail on a copy of ``sbuf_reader_issue`` that
applies a close two cycles after a commit. The sector run then fails at its
first trial, one cycle later than with the old rule::

    BENCH FAIL at 8596.940 ns: sbuf_tb.dut.u_bank3.u_rules_check: first requests 1001 in one cycle, only one may be off the macros written three and four cycles before

The case's own check (first beats one cycle apart in reader order) fails in
all 18 trials on a copy of the arbiter that lets the higher reader win a tie
of first requests (``reader 3: first beat -1 cycles after reader 0's, for
first requests released by one close``).

The case is part of the sector run, not a run of its own, because the
sign-off bench's design check allows at most twelve runs (``bench/runs: 12
runs (at most 12)``). The sector run takes 13,440 ns with it against 11,231
ns before (limit 50,000 ns). The latency run, at 39,611 ns, had less room.

==========================================  ======================  ==========================
run                                         ae05d94 (old rule)      7123911
==========================================  ======================  ==========================
``make bench-rules``                        11 of 12 (sector        12 of 12, 60 s with the
                                            fails)                  build
``make proof-queue``, prove, smtbmc yices   depth 10, PASS, 7 s     depth 10, PASS, 11 s
``make proof-queue``, cover, depth 24       6 of 6, steps 3 to 9    6 of 6, steps 3 to 9
``make bench JOBS=4``                       not run                 bench 17 of 17 items, 55 s
==========================================  ======================  ==========================

The old rule's proof time is from cfffc1c, where the rules were the same. In
scratch copies the proof with the new rule also passes at depth 8 (11 s) and
with ``RETURN_DEPTH`` 3 (12 s). A seventh cover, readers 0 and 3 sending
first requests to the macro written four edges before, is reached at step 6
with the new rule and unreached with the old one.

The gate-level runs of the sign-off bench were not made, because this build
has no netlists, so the case has run on the RTL only. ``make coverage`` and
``make mutants`` were not run again.

What remains
------------

- The crowd rule is derived from several sections and is not stated in the
  specification as such.
- The crowd rule admits a crowd on the macro written four edges before after
  every write, though only a commit that closes the sector releases one, so
  it admits more than the readers send.
- The rules are checked in ``bench-rules``, which CI runs, and not in the
  sign-off bench.
- The proof takes ``scan_en`` low. Shift mode is not covered.
- No physical build has run on the RTL of c4d001c. Both levels' builds and
  sign-off runs are on the RTL of 446da42.
- The queue now drops a request that breaks the rules, where the old one
  queued it. The readers and the writer must therefore keep the rules, and
  only ``bench-rules`` checks that they do.
