Latency of a command retired after its lookup
=============================================

The specification bounds latency at ten cycles for each command whose first
word is committed at acceptance (*Latency*). A command on a closed sector
meets that condition, but the sector can still be retired while the command
is in flight, when a new sector opens on the same table index. If the retire
reaches the reader after the lookup answer and before the first word
returns, the first request has already gone to the bank. The reader waits
for those words to drain and then sends the error beat alone, later than the
bound allows.

We found this with directed runs on the RTL while checking the error-beat
latency for the interface notes. The bench does not see it, because its
reference model leaves out commands retired near their acceptance, and the
pipeline model has no retire.

The run
-------

``make latency-retire`` (tb/latency_retire_tb.v, scripts/latency_retire/)
runs the top in Icarus. Sector 0 holds 512 samples and 31 empty sectors
follow, so the next open retires sector 0. Reader 0 then asks for 64
samples of sector 0 at offset 0 or 12, while sector 32 opens, with the other
three readers offering length-0 commands at the same time. The command is
offered 0 to 24 core cycles after the open starts, so the retire falls at
every point of its lookup and first request. A run fails when the first beat
comes more than ten cycles after acceptance. The target is outside CI
because it fails.

Result at 5bd188b (RTL of cfffc1c), 44 of 50 runs pass:

====================  ==========================  =======================
offset                retire after acceptance     first beat (error beat)
====================  ==========================  =======================
0                     5, 6, 7 cycles              11, 12, 14 cycles
12 (first beat pair)  5, 6, 7 cycles              12, 13, 15 cycles
both                  0 to 4 cycles               7 cycles
====================  ==========================  =======================

A retire 8 cycles or more after acceptance comes after the first words were
read, and the command delivers those beats and ends with an error, its first
beat at 9 cycles.

The miss is open. Either the reader must send the error beat without
waiting for the drained words, or the specification must give the bound for
this case. Neither is done, and no layout carries a fix.
