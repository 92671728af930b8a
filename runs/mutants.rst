Mutants on the first full bench
===============================

The first run of signoff's mutant check on the bench as first written (commit
057013b bench, RTL of 99d486e) caught 22 of 30 mutants over all modules and 14
of 20 in control logic, against bars of 26 and 14::

    FAIL  mutants      1 of 2 items passed, 300 s
            fail all: 73.333 % (at least 85), 22 of 30 caught

The survivors pointed at checks the bench did not make: the exact latency of an
uncontended command (so the arbiter's first-over-streaming priority was never
seen), a full FIFO, a lookup that meets a commit broadcast, and a retire that
lands on a queued command's lookup. We added those checks inside the existing
runs (latency, retire, sector and follow), each from the specification and
each seen to fail on a mutant. With the bench of 70283a5 and the RTL of
44ea414 the check caught 25 of 30 and 14 of 20.

=====================  ==========  =======  ==============
bench                  RTL draw    all      control logic
=====================  ==========  =======  ==============
057013b                99d486e     22/30    14/20
70283a5                44ea414     25/30    14/20
=====================  ==========  =======  ==============

The five survivors over all modules are listed as open in the sign-off
pending list. A probe of the bank's internal queues over every run and five
seeds saw no reader ever hold more than one waiting request in a bank: a
streaming request waits at most four cycles (three other readers on its macro
and one write), and the same reader's next request to that bank comes four
cycles later. The queue slots behind the head are therefore never filled from
the ports, so their mutants survive. This is a weakness of the partition's
request queue, which holds more slots than the traffic can use; it is kept as
designed until a proof of the four-cycle bound allows the slots to go. The other
survivors reorder streaming requests only (the specification gives no timing
for streaming beats), or invert a return slot's clock gate, which writes the
same data half a cycle early where zero-delay simulation cannot see it.
