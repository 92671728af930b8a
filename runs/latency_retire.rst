Latency of a command retired after its lookup
=============================================

A command on a closed sector has its first word committed at acceptance, but
its sector can still be retired while it runs, when a new sector opens on the
same table index. If the reader applies the retire after its lookup answer and
before its first beat, the words it has requested are already on their way. It
lets them return, drops them one a cycle in request order and then sends the
error beat alone. The specification holds such a command to 18 cycles instead
of ten (*Latency*). A retire during the lookup gives the error beat without
requests, within ten cycles, and a retire after the first beat leaves the
first beat's latency as it was.

Derivation
----------

Edges are counted from the acceptance (edge 0). Let L be the edge at which
the first request is registered (2, plus up to three cycles at the table
port), c0 and c1 the cycles that the first request's words lose at their
macros (at most one, *Latency*), c the larger of the two, and d the cycles
that one of the later words waits at its bank. The reader applies a retire
that it samples at edge R. Its issue logic still registers a word at R, so it
has requested one or two first words (p) and then one word a cycle up to R. R
lies in the window only while no beat has left, that is up to the edge at
which the first beat's words return, L + 3 + c. Word j of a single first
request returns at L + j + 3 + dj. The drops run one a cycle from the first
word's return, and the error beat follows the last drop by one edge::

    E = L + 8 + c + max(p - 1 + c0, c1, d)

A streaming word waits only for the write to its macro (at most once in 32
cycles) and for requests that rank above it: a first request, or a request
of another reader that reached the bank earlier. In every other cycle that it
waits, the highest ranked request of the bank is granted. Each other reader
has at most one such request there within six cycles, because its next first
request to that bank needs its earlier words to have filled their return
queues five edges before (rule *first*, notes "Request queue proof", section
*Port rules*).
So d is at most 1 + 3 = 4, and E is at most 5 + 8 + 1 + 4 = 18. The crowd of
first requests that one commit releases can cost a first word two cycles, but
only when those readers did not take the table port, and then E stays at 16
or less.

The worst case runs as follows (case ``write`` at delay 137, reader 0 at
offset 0, 128 samples):

=====  ==============================================================
Edge   Event
=====  ==============================================================
4      Table grant, after readers 1 to 3.
5      Lookup answer, word 0 (bank 0) registered.
6-9    Words 1 to 4 registered, one a cycle.
7      Word 0 loses macro 0 of bank 0 to sector 31's last word.
8      Word 0 granted. Word 1 loses macro 0 of bank 1 to sector 32's first
       word, whose open is written to the table at this edge.
9      Reader 0 samples the open. Word 0 in its return queue. The first
       requests of readers 1 to 3 take macro 0 of bank 1 at 9, 10, 11.
10     Word 0 dropped.
12     Word 1 granted (four cycles late), in its queue at 13.
14-17  Words 1 to 4 dropped.
18     Error beat in the output register.
=====  ==============================================================

A queued command drops its words only after its predecessor's last beat. The
specification lets that beat come at edge 8 (nine beats left at acceptance).
With the predecessor on the same sector and retired at edge 7 with one beat
of two words left, it drops them at 8 and 9 and sends its error beat at 10.
The queued command, with seven words requested from edge 2 to edge 7, drops
them at 11 to 17, so it also stays within 18. The RTL raises ``cmd_ready``
from a register and accepts two edges after the acceptance conditions, so at
most seven beats are left and the run sees 14 for this case.

The run
-------

``make latency-retire`` (tb/latency_retire_tb.v, scripts/latency_retire/)
runs the top in Icarus. Sectors 0 and 1 hold 512 samples each and the next
sectors are empty, so sector 32 opens on entry 0 and retires sector 0, with
its words on the banks and macros of sector 0's. Reader 0 reads sector 0
while sector 32 opens, and the command is offered at a range of delays. The
bench records, as reader 0 samples them, the lookup answer, the open
broadcast for the command's entry with another tag, the first word's return
and the first data beat, and classes each run by where the retire fell:

- ``lookup``, at or before the lookup answer: one error beat, ten cycles.
- ``window``, after the lookup answer and before the first beat: one error
  beat, 18 cycles (``WINDOW_BOUND``).
- ``after``, after the first beat: data beats, the last with error, ten
  cycles.

Four cases run, 46 runs in all, side by side (``JOBS``):

- ``table``: readers 1 to 3 offer length-0 commands at the same edge, so
  reader 0's lookup waits three cycles (64 samples at offset 0 and 12).
- ``bank``: readers 1 to 3 then send first requests on sector 1 to the bank
  and macro of reader 0's word 2.
- ``write``: sector 31 streams 33 words while the readers run, and sector 32's
  start mark flushes its last word, so the two words are written one core
  cycle apart (at the smp_clk phase of ``+smp_skip=5``) on the macros of
  reader 0's words 0 and 1. The first requests go to word 1's macro.
- ``queued``: the command waits behind a predecessor on sector 0 (offset 4,
  152 or 160 samples).

The script fails a run without the bench's pass line, and fails the target if
no run falls in the window.

Results
-------

At 252b257, pinned to cores 12 to 14 (``make latency-retire JOBS=3``, 28 s)::

    write delay 137 offset 0 length 128: lookup +5 retire +9 first word +9 first beat +18 beats 1 samples 0 error 1 class window bound 18
    queued delay -9 offset 12 length 192 behind 4,152: lookup +2 retire +6 first word +5 first beat +13 beats 1 samples 0 error 1 class window bound 18
    17 runs in the window, largest 18 cycles against 18
    46 passed, 0 failed

Runs in the window (retire and error beat, in cycles after acceptance):

====================  ===========================  ====================
case                  retire sampled               error beat
====================  ===========================  ====================
table, offset 0       6, 7, 8                      11, 12, 14
table, offset 12      6, 7, 8                      12, 13, 15
bank                  6, 7, 8                      11, 15, 16
write                 6, 7, 8, 9                   11, 12, 13, 18
queued, 152 samples   3, 6 (first word back at 5)  10, 13
queued, 160 samples   4, 5                         12, 14
====================  ===========================  ====================

The 14 runs in ``lookup`` give the error beat at edge 7, and the 15 in
``after`` their first data beat at 7 or 9.

The check was seen to fail once at 252b257. With the window's bound set one
below the specification (``make latency-retire JOBS=3 WINDOW_BOUND=17``) the
worst case fails and the target ends with an error::

    write delay 137 offset 0 length 128: lookup +5 retire +9 first word +9 first beat +18 beats 1 samples 0 error 1 class window bound 17
      LATENCY FAIL: first beat 18 cycles after acceptance, bound 17
    45 passed, 1 failed

The target is in CI (``make ci``, after the sample reset split run).

Unchecked
---------

- d of four is argued from the arbiter and the port rules, not proved. The
  request queue proof bounds a head's wait at eight edges only.
- The ``write`` case reaches 18 at one smp_clk phase and one delay. Other
  clock periods or FIFO timing move it, and the target then still passes
  with a smaller largest figure, which it prints but does not require.
- The queued case's 18 rests on the specification's nine beats left at
  acceptance. The RTL leaves seven, and the run reaches 14.
- Not driven: a pair first request whose second word loses its macro, older
  streaming requests of other readers as the contention, ``rdN_data_ready``
  low, and a ``RETURN_DEPTH`` other than 6.
- The sign-off bench does not time commands whose sector is retired within 30
  cycles of acceptance, so ``FIGURE reader_latency_cycles`` leaves this case
  out. Only this run times it, on the RTL.
- *Latency*'s predecessor allowance (beats leave by edge 8) does not consider
  a predecessor retired while the next command is queued. Such a predecessor
  drops up to two words before its error beat, which with nine beats left at
  acceptance would put the queued command's first beat at 11. On the RTL,
  with seven left, a scratch copy of the bench with the queued command on
  sector 1 measured 9 at most.
