First full pass
===============

The partition went from its global route (``sbuf_bank_grt.rst``) through
detailed routing, fill, extraction, GDS and its three timing views, and the
sign-off command judged it. The top's tree stage then ran on the routed
partition's views. Figures are from the flow at 409415b on the
RTL of b8eb6ff, as each paragraph says.

Partition route and GDS
-----------------------

The detailed router started from 16,448 violations and reached six by its
15th pass, where it stayed until it was stopped at the 41st pass of 64. The
route stage now stops at 20 passes and reports what is left instead of
failing, so that the level reaches its GDS and the sign-off layout checks
judge the rest (666d940). Its run left nine::

    [INFO DRT-0199]   Number of violations = 9.
    router violations: 9

All of them sit at a macro edge where a pin channel meets the band (x = 47,
183, 202 and 208 um, y = 26 to 46 um), and one is a short on M2 between
``pair_port0[386]`` and ``u_ram5.rd_out[104]``. Total wire length is 443 mm,
a quarter of it on M2. KLayout first stopped on a duplicate MACRO, because it
reads every LEF beside the DEF and the partition's folder holds its own
abstracts; the DEF is now streamed from a folder of its own.

Partition sign-off
------------------

``signoff run signoff/sbuf_bank.toml --record`` at 3ecdf7b on the GDS of
409415b (the first run, before the partition's bench was given the
fakeregfile model, could not build the bench and the checks that use it; its
other figures were the same)::

    SIGNOFF FAIL sbuf_bank (not signed off): 19 passed; failed: coverage,
    mutants, routing, ir, lvs, slack, clocks, electrical

===========  =====================================================================
check        result
===========  =====================================================================
drc          passes (3 of 3)
bench        passes (15 of 15), latency 10 cycles, 8 samples per cycle
gatesim      passes (24 of 24), on the synthesized and the final netlists
power        passes, 56.1 mW
lvs          one short, ``pair_port0[386]`` to ``u_ram5.rd_out[104]`` on M2
routing      nine router violations (spacing and end of line at macro edges,
             two shorts)
slack        setup -792 ps at SS (4,325 of 9,870 endpoints), -431 at TT, -241
             at FF, worst into the macros' address pins; outputs -37 ps at SS
             (244 of 524); hold -99 ps at SS and -115 ps at FF (942 endpoints),
             on scan hops between return queues; pulse width -93 ps
clocks       clock slew 513 ps at TT on the return queue slots' flops (570 of
             4,373 pins over 60 ps); port register skew 128 ps at SS (limit
             44 ps)
electrical   1,342 pins over the 320 ps slew limit at SS; scan_out[1] and
             scan_out[2] meet logic without a buffer
ir           0.76% on VDD and 0.65% on VSS against 0.5%, at clock buffers up
             a pin channel (x = 172 um)
coverage     branches of the partition's own modules 89.2% (66 of 74) against
             90%, all eight in the request queue
mutants      the partition's own draw: 20 of 30 and 13 of 20 caught
===========  =====================================================================

The worst slews sit on nets that design repair had buffered against the
placement estimate only: the input of ``place4028`` (1.33 ns at TT) and the
select of ``read_pair[2].u_select``, which reaches its multiplexer gates at
about 1.0 ns. The return queue slots' flops follow at 0.51 ns on their gated
clock leaves::

    place4028/A                             0.320000    1.332014   -1.012014 (VIOLATED)
    read_pair[2].u_select/_214_/A2          0.320000    1.016485   -0.696485 (VIOLATED)
    returned[0].u_return_queue.slot[4].word[108]$_DFF_P_/CLK    0.320000    0.512606   -0.192606 (VIOLATED)

The setup miss is the one that the global route had shown (-598 ps on its
estimate): the macros' address and write data nets run up the pin channels
and around the macros, and no repair ran on routed parasitics. The clock
slew and the pulse width misses come from the return queues' gated clocks,
whose leaves span the band and the pin channels; on the placement estimate
their worst slew had been 128 ps.

``make scan-shift-bank`` on the partition's final netlist, whose chains the
tree stage had regrouped by clock leaf, passed (8ad1ccc)::

    4 chains, 4373 scan flops, longest chain 1094
    4 passed, 0 failed
    SCAN SHIFT PASS sbuf_bank: 4 chains, 2204 cycles in 136 s

Top tree on the routed views
----------------------------

The partition's slow view puts its insertion delay at about 495 ps, so the
top's tree would have to drive each partition's clock pin 22 ps before the
top's own clock port. The tree stage could only hang the pins on its
earliest nets::

    core_clk: mean register arrival 472.5 ps
    u_bank0/core_clk: wanted -22.3 ps, arrival 95.1 ps on net31049
    u_bank1/core_clk: wanted -22.3 ps, arrival 327.1 ps on clknet_1_1_0_core_clk_tree31045_regs

The top then read -618.8 ps of setup and -497.1 ps of hold on the placement
estimate after its tree. The new repair stage (``make top-repair``, SS and FF
on the placement estimate with the partition's slow and fast views) left
-412.1 ps of setup and +10.0 ps of hold. The global route that followed had
no overflow (M2 43%, M4 34%, M6 13% used), and on its own estimate the top
read -606.9 ps of setup (TNS -380.7 ns) and -72.0 ps of hold. A partition tree of about 300 ps at SS, as the
placement estimate gave, or a top register tree made later by the
difference, is needed before the top can close.

Not run or not checked
----------------------

- No repair ran on routed parasitics at either level.
- The top's detailed route had not finished its first pass when this record
  was written (13,481 violations at 80% of it, 14 minutes in), so the top has
  no GDS or sign-off run, and the own checks and the top's scan shift have not
  run on final inputs.
