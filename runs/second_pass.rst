Second pass: the top's route, and the partition's clocks
==========================================================

This record follows ``first_pass.rst``. It covers the top's route to GDS and
its sign-off run, and the trials on the partition's clock tree, long wires
and a timing ECO on the routed partition. Each paragraph names the commit of
the files that ran. Trials ran outside ``make`` on copies of a stage's
database, with the same scripts and settings; they are marked as trials.

Partition pins off the top's track grid
----------------------------------------

The top's detailed router, on the floorplan of 81d3fbb, warned for every pin of
``u_bank1`` and ``u_bank3`` until its message limit::

    [WARNING DRT-0418] Term u_bank1/rq_addr[0] has no pins on routing grid
    [WARNING DRT-0418] message limit (1000) reached. This message will no longer print.

The partition's 729 pins are on M5, whose tracks repeat every 0.048 um from the
same offset in both levels, and the east column started at x = 284.04 um, half
a pitch off. The channel between the columns is now 12.024 um, so that every
partition starts on a multiple of the pitch, and the floorplan stage stops if
one does not (ed7e704).

Top placement
-------------

The top's placement of ed7e704 (``make top-place``), timed in func mode alone
(``flow/scripts/report_timing.tcl`` on the placed database)::

    worst slack max -106.2
    tns max -8716.0
    failing endpoints 246

The worst path runs from ``u_bank1/rt_data[108]`` through the aligner to
``u_reader0.u_port.data[12]``. Its last AND drives a 65 fF wire to a buffer
that arrives 420 ps later. In a trial on that placed database,
``repair_design -max_wire_length 80`` put 6,084 buffers on 5,314 nets, and the
same setup repair as the place stage then ended at -82.0 ps (TNS -5,626.8 ps).
The worst path was then the order restore's select into reader 1's port: its
gates sit at x = 256, 494, 270, 273, 407 and 562 um in turn, so that an east
bank's bits cross the spine to the merge and back. The top's place stage now
repeats wires at 80 um (1dd8026); the partition's does not, see below.

Top global route
----------------

With 25% of each layer kept back, the top's global route on the tree and
repair of ed7e704 had not cleared its overflow after 30 extra rounds (about
an hour). A trial of two rounds with the overflow allowed gave the map::

    M2  609   M4  456   M6  280   (1,355 in all, every one horizontal)

and 90% of its 1,093 congested cells lie between x = 279 and 354 um and
y = 108 and 168 um, the spine just east of its middle, where the readers'
logic sits.
With 10% kept back, as in the partition, the same trial left no overflow after
two rounds at 13.8% of the tracks used. The top's global route now keeps 10%
(251dadc); the placer and the tree stage keep 25%. The flow's global route then
cleared after three extra rounds, and timed on its estimate::

    worst slack max -393.2
    worst slack min -21.8

against -606.9 and -72.0 ps at 409415b.

Partition clock leaves
----------------------

The partition's clock slew at sign-off (513 ps at TT, first pass) comes from
its leaf nets. ``clknet_4_13__leaf_returned[0].u_return_queue.slot[4].gated_clk``
has 13 sinks over 63 x 12 um; its DEF route is 51 um of M2, 48 um of M3 and
4.6 um of M4, with 8.8 kohm of resistance in the sign-off SPEF. At TT its
driver's output slew is 12.6 ps, and at ``word[108]/CLK`` the slew is 490 ps
after 147.6 ps of wire. The global router keeps a clock net on the clock
layers only when no register hangs on it, so every leaf runs on M2 and M3.
Trunk nets of the same tree run on M4 and M5.

The tree builder clusters only nets of more than 200 sinks; each return queue
slot's gated net had 128, spread over 178 x 27 um of the band, and its
H-tree stopped at eight sinks a leaf. Three changes followed:

- Leaves of ten sinks within 12 um, and a fanout limit of eight while the tree
  is built, so that an unclustered H-tree stops at four sinks (460f1d4). On the
  partition's stitched database the estimated flop arrival spread went from
  121.8 to 62.5 ps and the slow insertion delay from 302.2 to 286.5 ps.
- One clock gate for each 16 bits of a slot (e3fbf92), so that each gated net
  stays among its own flops. ``make bench`` 17 of 17, ``make four-state``
  passes.
- The top's tree takes the same leaf settings (460f1d4).

Partition trials
----------------

Each trial ran the partition's stages from synthesis in a second checkout.

=============================  ===========  ========  ========  ==========  ==========  =============
flow and RTL                   tree setup   hold      spread    clock bufs  gates       global route
=============================  ===========  ========  ========  ==========  ==========  =============
81d3fbb (the first pass)       +0.3         -23.2     121.8     956         20          0 after 19
460f1d4 (80 um repeaters)      -29.6        -6.0      62.5      1,220       20          4,891 after 50
e3fbf92 (gate per 16 bits)     -48.6        +2.9      97.2      1,209       160         2,508 after 50
1dd8026 (no repeaters)         -48.4        +7.5      97.4      1,209       160         0 after 18
=============================  ===========  ========  ========  ==========  ==========  =============

Tree figures are the tree stage's, in ps, at SS and FF on placement
parasitics. In the run of 460f1d4, 1,502 of the 4,101 congested cells of the
report were on clock nets, most at x = 110 to 150 um; with a gate per 16 bits,
278 of 2,357. Both runs' overflow sits in the middle pin channels and the band
beside them. Wire length of the global route: 506 mm in the first pass, 587 mm,
535 mm and 474 mm in the three trials. The partition's place stage therefore
repeats no wires (1dd8026). On the global route's estimate, before any repair
on routed wires, the run of 1dd8026 reads::

    worst slack max -637.1
    worst slack min -104.8

against -597.9 and -118 ps in the first pass.

Timing ECO on the routed partition (trial)
------------------------------------------

``flow/scripts/eco.tcl`` on the routed partition of 409415b: extraction with
the platform's rules, both corners, repair, legalization with the old cells
locked, and a new route of the nets whose pins changed. The extraction gave
the sign-off's figures exactly::

    worst slack max -792.4
    worst slack min -115.2

``repair_design`` repaired 647 nets (265 buffers, 48 resized); setup repair
went from -724.7 to -168.2 ps (flow mode, new nets on wire-load estimates),
resizing 1,845 cells (1,339 of them to SLVT) and cloning 23; hold repair put in
1,292 buffers. 6,236 nets changed. The incremental global route of those nets
had not ended after 20 minutes on one thread and was stopped. A global route
of the unrouted nets over the kept wires left 1,498 overflow after 50 rounds
(M2 535, M3 427, M4 415, M5 121).
With that overflow allowed, the detailed router took the changed nets and
reported no violation at 20% of its first pass, six minutes in; the trial was
then stopped to give its cores to the partition's route, so the ECO's routed
result is not known. The script is in the repository but no stage calls it.

Top route, GDS and sign-off
---------------------------

``make top-finish`` on the flow of ed7e704 with the global route setting of
251dadc, on the partition of the first pass (409415b) and the RTL of b8eb6ff.
The detailed router went through eight passes in 60 minutes on eight
threads::

    22255. 5208. 4484. 232. 11. 5. 5. 0.
    router violations: 0

with 1,105 mm of wire. Fill, extraction and the GDS followed (the fakeregfile
and fakeram macros are empty cells in the GDS, as the platform has no layout
for them). The layout picture is ``sbuf_final.png``; the outline is
566.136 x 301.86 um.

``signoff run signoff/sbuf.toml --record`` on that layout (62 minutes at
``-j 6``, most of it in the layout deck)::

    SIGNOFF FAIL sbuf (not signed off): 13 passed; failed: gatesim, equiv,
    rtl, structure, crossings, macros, power, ir, drc, lvs, slack, clocks,
    electrical, constrained, levels; open: mutants

===========  ======================================================================
check        result
===========  ======================================================================
bench        passes (17 of 17), latency 10 cycles, 8 samples per cycle
coverage     passes
routing      passes (0 violations)
gatesim      every run on the final netlist fails: the host bus is not idle in
             reset (the runs on the synthesized netlist pass)
equiv, rtl   21 registers' clocks differ; rtl also leaves three registers of
             the order restore undecided
structure    32 unread APB inputs not listed, and one undriven clock pin
crossings    21 registers without a clock of the SDC; bit 5 of each FIFO
             pointer's synchroniser unlisted
constrained  21 register clock pins without a clock, 65 endpoints unconstrained
power, ir    not run: the workload fails on the final netlist
macros       the partition's LEF differs in its obstructions on nine layers
             from the one the layout was made with
lvs          two shorts between top wires and the inside of u_bank0 and u_bank1
drc          two M4 markers at x = 193.1 to 193.9 um, y = 284.3 um (354 of 1,767
             windows)
slack        func setup -429 ps at SS (1,597 of 10,155), -178 at TT, -58 at FF,
             from the partitions' rt_data to reader 0's port; outputs -267 ps;
             hold -13 ps at FF (12 endpoints); in shift mode the reset ports are
             timed as data (apb_rst_n setup -3.23 ns, recovery -2.72 ns)
clocks       port register skew 182 ps at SS (289 of 1,237 over 44 ps); clock
             slew 284 ps at TT (17 of 4,556 pins over 60 ps)
electrical   229 pins over the 320 ps slew limit at SS, worst 477 ps; four scan
             ports meet logic without a buffer
mutants      25 of 30 caught (26 needed), open row
levels       fails because the partition's own run reads FAIL
===========  ======================================================================

The unclocked registers come from the top's repair stage: its setup repair
cloned one cell, ``u_host_pipe/g_second[5].u_gate.u_cell``, and the clone has
no clock pin::

    ICGx1_ASAP7_75t_L \clone_1_u_host_pipe/g_second[5].u_gate.u_cell  (.ENA(\u_host_pipe/net23347 ),
       .GCLK(clonenet_1_gated_clock_13),
       .SE(net30453));

Its 21 registers hold bits of the host bus's second stage. ``make
scan-shift-top`` on the final netlist passed 21 of 22 chains and failed chain
19 (990 flops), whose output was unknown from its first bit; a walk of the
chain in the database found it whole from ``scan_in[19]`` to
``scan_out[19]``, with those 21 registers in it. It was the only clone in the
top's flow, and every setup repair now skips cloning (18dd3c5). The two FIFO
pointer bits are now listed (2cebf41) and the 32 APB inputs allowed with their
reason (9d47cfd): ``signoff run --only crossings`` and ``--only structure`` on
the same layout then found nothing else in those checks. The top has not been
rebuilt since.

Partition, second sign-off run
------------------------------

The partition of the trials above, built by ``make bank-views`` on the flow of
1dd8026 and the RTL of e3fbf92 in a second checkout, routed in 38 minutes::

    13208. 3843. 2977. 226. 48. 17. 14. 14. 1. 1. 1. 1. 1. 1. 1. 1. 1. 1.
    router violations: 1

``signoff run signoff/sbuf_bank.toml --record``::

    SIGNOFF FAIL sbuf_bank (not signed off): 19 passed; failed: lvs; open:
    coverage, mutants, routing, ir, slack, clocks, electrical

lvs failed only because its pending row had nothing left to cover: the run
found no short, and the row is removed. Against the first pass (3ecdf7b):

============================  =====================  =====================
figure                        first pass             flow of 1dd8026
============================  =====================  =====================
clock slew at TT              513 ps (570 pins)      87 ps (1 pin)
port register skew at SS      128 ps                 58 ps (1 of 1,301)
router violations             9                      1
setup at SS, TT, FF           -792, -431, -241 ps    -736, -398, -227 ps
hold at FF                    -115 ps                -109 ps (48 endpoints)
slew pins over 320 ps at SS   1,342                  1,146
IR drop VDD, VSS              0.76%, 0.65%           0.57%, 0.82%
power                         56.1 mW                56.8 mW
synthesized cells             17,717                 17,893
============================  =====================  =====================

The worst setup path now starts at one reader's request queue and ends at
another's candidate address, through the macro address logic; the worst
slews are on the read pair select nets (949 ps). Neither has had a repair on
routed wires.

Own checks on the sign-off outputs
----------------------------------

``make checks`` on the two sign-off runs that were consistent with each
other: the top of 251dadc and the partition of the first pass (3ecdf7b), whose
layout the top holds::

    FAIL flat timing in func SS, func FF, shift SS, shift FF
    FAIL core_clk skew in func SS, func TT, func FF
    FAIL clock slew in func SS, func TT, func FF, shift SS, shift TT, shift FF
    PASS Vt mix at each level and flat
    FAIL channel between u_bank0 and u_bank1 is 12.024 um, over 12.0 um
    FAIL channel between u_bank2 and u_bank3 is 12.024 um, over 12.0 um

The three timing checks stop before timing anything::

    Error: flat_timing.tcl, 20 22041 loaded drivers have no parasitics, first u_apb\/_472_/Y

The top's sign-off SPEF uses ``*DIVIDER |`` with flat names that hold
slashes (``u_apb/_472_``). A trial in standalone sta read it onto the linked
netlists with either divider and left 94,807 drivers unannotated with ``|``
(its pin references were looked up as instances, ``...$_DFF_P_:SE not
found``) and 85,459 with ``/``. The checks fail, as they must when they cannot
time, and give no figure; their reading of the sign-off SPEF is open.

Vt mix: SLVT 6.66% of the top's 42,789 cells, 2.04% of each partition's
20,834, 3.61% of 126,125 flat (limit 35%).

The channel between the partition columns was 12.024 um, from the pin grid
fix of ed7e704, against 12 um at most; the floorplan now narrows it to
11.976 um, which keeps the pitch (c2ad9ce).

Rebuild on the frozen RTL (placement)
-------------------------------------

``make top-place-func`` then ``make top-finish`` from synthesis on c2ad9ce
(RTL e3fbf92, repeaters at the top only, no gate cloning, channel 11.976 um).
``make bank-place-func``::

    worst slack max -32.0
    tns max -415.3
    failing endpoints 20

with 20,714 cells placed. ``make top-place-func``::

    worst slack max -410.2
    tns max -106501.4
    failing endpoints 933

with 54,422 cells (16,082 of them repair buffers). The worst path starts at
``u_bank1/rt_data[112]`` 257.5 ps after the clock, where the placement of
ed7e704 started its worst path at -7.5 ps: the partition's placement view of
c2ad9ce gives that pin a clock-to-output of 288 ps at its smallest load. A
timing run on the partition's stitched database of c2ad9ce, with the view's
constraints, puts 298.4 ps on that output: the front copy's select register,
two buffers, the head's two-way select and the output buffer, 3.8 ps inside
the partition's own output budget. That is the path the RTL intends, so the
view of ed7e704's top placement, which started the same kind of path at
-7.5 ps, is the one in doubt: why it did is not yet traced, and the top's
placed figure of ed7e704 (-106.2 ps) may be optimistic by up to that
difference. The path
then crosses the top as before; one BUFx10 drives 52 fF to a buffer 277 ps
away, a wire that runs over a partition, where no row can take a repeater.
The partition's tree and global route then repeated the figures of the
trial on 1dd8026 exactly (tree -48.4 / +7.5 ps, global route -637.1 / -104.8
ps, 474,213 um of wire after 18 extra rounds): the flow's changes since then
do not touch the partition's result, so its sign-off run of 1dd8026 stands
for the partition of c2ad9ce through global route. Its detailed route was
running at the session's end and was stopped, so no later figure of the
rebuild is recorded.
