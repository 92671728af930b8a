Top level timing after placement
================================

The placed top missed the trial goal (func WNS no worse than -44 ps at SS)
by 197 ps at e414593. This record covers the flow and RTL changes since then.
Every figure is from ``make top-place-func`` (func mode, SS, placement
parasitics, ideal clocks), on the commit named in the table.

Flow
----

The place stage sized only for slew and capacitance, so it now ends with
``repair_timing -setup`` using LVT cells (d8b8628). That alone took the func
WNS from -240.9 to -170.0 ps.

The flow's own mode leaves ``scan_en`` free, so that hold repair also sees the
shift paths, and it timed the enable's tree at the functional period. Setup
repair then started from 3,523 failing scan enable pins::

    [INFO RSZ-0094] Found 3523 endpoints with setup violations.
         0* | ... | -420.129 | ... | u_reader0.u_port.command_length\[...
    final | ... | -216.583 | ... | u_reader0.u_issue.lookup_length\[...

Func mode holds ``scan_en`` low and shift mode times it at 10 ns, so the flow
mode now drops its setup (dae6b25). A trial of a shorter maximum wire length
for the placer's repeaters (120 um) gave no gain and was not kept.

RTL
---

The readers now register command-only words and flags with the lookup,
decide the first request on the table word and the broadcast side by side,
keep a copy of the broadcast and of the table word for each reader and each
order restore, and drive the aligner's fine shift from one-hot select copies.
No cycle, port or protocol rule changed, and the bench passes on every step.
The host bus ready's first register now stands beside ``host_out_ready``
(cbf0fd7); it had been placed in the west column beside the second.

=====================================  ==========  ============  =========
run                                    WNS (ps)    TNS (ps)      failing
=====================================  ==========  ============  =========
e414593, before                        -240.9      -35,455.9     495
d8b8628, setup repair after placement  -170.0      -33,816.2     494
readers' RTL on d8b8628's flow         -140.9      -3,351.7      92
readers' RTL with dae6b25's flow       -32.9       -628.2        46
cbf0fd7                                -111.7      -1,955.9      67
743d622, two-register return head      -59.2       -1,185.9      56
4b2237a, fakeregfile clock lead        -107.7      -236.9        14
0ed052a, APB table valid               -52.7       -1,087.2      56
9ae51cf, repeaters every 100 um        -55.7       -1,614.8      74
5af7a5c, repeaters dropped again       -52.7       -1,087.2      56
=====================================  ==========  ============  =========

The third row is the readers' RTL at 080706e alone. The fourth is that RTL,
up to dd9e1cb, merged with the flow of b7e797a in a scratch checkout. The last
run, with the readers' last two commits and the host bus ready's placement,
is 79 ps worse than the fourth: slack moved by up to about 100 ps between
runs with small changes, so single runs are noisy.

At cbf0fd7 the worst paths ran from the table macro's read data to the
readers' ``rq_valid``. The table's clock-to-output is 240 ps before the word
fans out to four readers, the tag compare and the first-request plan. The
top's clock tree clocks the fakeregfiles 80 ps ahead of the registers, and
since 4b2237a the SDC gives their clock pins that lead before the tree is
built, so that placement sees it. That run left one endpoint far out: the APB
table read's valid flop took the readers' late lookup requests through the
grant logic (-107.7 ps), although APB reads the word only after its own
grant. With that term gone (0ed052a) the worst paths are the aligner's select
copies to the readers' output registers::

    u_reader1.u_port.data[22]$_DFF_P_/D        838.5  891.2  -52.7 (VIOLATED)
    u_reader1.u_port.spare_data[22]$_DFFE_PP_/D 839.1  889.3  -50.2 (VIOLATED)
    u_reader0.u_port.data[6]$_DFF_P_/D         838.8  881.7  -43.0 (VIOLATED)

The worst of them crossed about 230 um from the middle of the spine to the
east column on one unrepeated wire (210 ps). Repeaters at most every 100 um
(9ae51cf) removed that wire but not the miss, and added about 4,000 cells, so
the setting was dropped again.

The last run repeats the 0ed052a figures exactly; its placement is the
picture in the README (``sbuf_place.png``, cell density, ``make top-picture``).

Return path trials
------------------

The worst path at 5af7a5c was placed as below (coordinates in um, from the
placed database of ``make top-place-func``). The select copy sits in the middle
of the spine, its first AND-OR gate sits beside the return pins of bank 1's
bytes 14 and 15 at the east end of that partition's pin row, and the window
bit comes back to the middle before the beat goes east::

    u_reader1.u_order.select[3].high[1]/QN     64.3 ps   x 286
    _34160_ (AO22, bank 1)                    269.6 ps   x 504
    _34170_ (NOR2, window)                    450.6 ps   x 313
    _35098_ (OR4, fine shift)                 585.6 ps   x 313
    _35099_ (AND2, lane mask)                 841.8 ps   x 543
    u_reader1.u_port.data[22]/D               891.2 ps   x 563

Each reader's 128-bit word is spread over about 206 um of the partition's pin
row, in four groups of four bytes (bank 1 has bytes 0 to 3 at x 309 to 324 and
bytes 12 to 15 at x 500 to 515). The select therefore travels about 215 um out
and reaches its gate at 211 ps, and the window bit is back in the middle at
429 ps. The two legs take far more than the miss. We tried two RTL changes
against this. Neither changed a cycle at the ports, and both were reverted.

- The lane mask was folded into per-lane one-hot shift selects, kept as nets,
  so that the beat leaves the aligner on the last OR of the fine shift, and
  the spare entry loaded at every edge while empty, so that its load select
  is the spare valid flop (5263dc5). The AND2 at the east end went away, but
  placement repair put a buffer in its place at the end of the wire
  (``place21882``, BUFx12f, 195.6 ps), so the east leg was no shorter.
- The select copies took one shared, kept next-state net and lost their
  enable, so that each copy flop had a single input net and could move out
  to its gates (6b2e538). The placer still set every copy in the middle
  (reader 0's copy 3 drove its first inverter at x 238 and its AO22 at
  x 387).

=====================================  ==========  ============  =========  ================
run                                    WNS (ps)    TNS (ps)      failing    output buffer
=====================================  ==========  ============  =========  ================
957d05b, before (9845709, same RTL)    -52.7       -1,087.2      56         -52.7, 47 failing
5263dc5, lane mask in the shift        -119.7      -4,112.4      218        -66.8, 123 failing
6b2e538, shared select net             -175.0      -6,118.1      192        -76.0, 145 failing
=====================================  ==========  ============  =========  ================

The last column is the worst slack and the number of failing endpoints at the
readers' ``data`` and ``spare_data`` registers. The worst endpoints of the two
trials lay elsewhere, in paths that neither change touched::

    u_desc/u_table/u_macro/raddr_in[0] (fakeregfile_32x46)  732.2  851.9 -119.7 (VIOLATED)
    u_reader2.u_order.current_drained$_SDFF_PN1_/D           833.0 1008.1 -175.0 (VIOLATED)

In the second, reader 2's order restore had been placed beside the east
column (x 542), so the broadcast compare crossed the spine twice. Rerunning
9845709, whose RTL is that of 957d05b, gave the figures of 5af7a5c exactly,
so the flow is repeatable and the spread comes from the netlist alone.
On the path itself the trials were 14 and 23 ps worse, with more of the
readers' endpoints failing. Both trials passed ``make bench`` (17 of 17,
latency 10 cycles, 8.0 samples per cycle). The first also passed
``make coverage`` (lines 98.8%, 894 of 905, branches 98.4%, 481 of 489), and
the second ``make four-state`` (4,619 samples, none unknown).

A third change removed the round trip (7eac3b7). Every first-level term of
the bank select now pairs a west bank with its east neighbour (0 with 1, 2
with 3) in a kept net. The two return pins of such a gate lie about 270 um
apart on either side of the middle, so the placer sets the gate between them,
next to the select copies. The worst output buffer path now starts at the
partition and meets its gate in the middle::

    u_bank1/rt_data[127]                       -26.0 ps   x 515 (pin)
    _39803_ (AO22, banks 0 and 1)              247.2 ps   x 260
    _40550_ (OR4, fine shift)                  483.5 ps   x 277
    _40551_ (AND2, lane mask)                  529.5 ps   x 312
    u_reader0.u_port.data[15]/D                838.4 ps   slack 0.3 (MET)

=====================================  ==========  ============  =========  ================
run                                    WNS (ps)    TNS (ps)      failing    output buffer
=====================================  ==========  ============  =========  ================
957d05b, before                        -52.7       -1,087.2      56         -52.7, 47 failing
7eac3b7, west and east terms paired    -104.9      -1,797.8      67         +0.3, none failing
=====================================  ==========  ============  =========  ================

No ``data`` or ``spare_data`` register of any reader fails any more. The
worst endpoints moved to the readers' issue logic, whose RTL did not change.
They run from the broadcast register's index through the tag compare and the
request address adder to ``wrap_address`` and ``request_address`` of reader
2 (-104.9 ps) and to ``rq_valid``. The order restore's ``stage_ok`` of reader
1 fails by 41.0 ps and the select copies' own next-state paths by up to
13.3 ps. The change passed ``make bench`` (17 of 17, latency 10 cycles,
8.0 samples per cycle), ``make coverage`` (lines 98.8%, 886 of 897, branches
98.4%, 483 of 491) and ``make four-state`` (4,619 samples, none unknown).

The paired terms are not kept on the main line. The whole level came out
52 ps worse, with 11 more failing endpoints, and the new worst path lies in
logic that the change did not touch, so the placement moved rather than the
design improving. The RTL on the main line stays that of 957d05b (the aligner
and the specification were taken back to it), and the first full pass runs with it.
The round trip through bank 1's pins remains in that netlist.

Not run or not checked
----------------------

- The trial goal is not met on the main line: -52.7 ps at 957d05b, with two
  endpoints beyond -44 ps. At 7eac3b7, which is not kept, the return path met
  timing but the issue logic's broadcast compare to the request address
  failed by 104.9 ps, with 67 endpoints failing in all.
- The mutant check was not run on the trials or on 7eac3b7.
- Mutants at 5af7a5c: 25 of 30 over all modules, 14 of 20 in control logic.
