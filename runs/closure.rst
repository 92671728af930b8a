Closure pass: estimates against routed wires, macro clocks, repair after routing
================================================================================

This record follows ``third_pass.rst``. It takes the misses of the third pass
by class, starting with the one that costs most: the estimate that placement
and the tree stage repair against is far from the routed wires. Trials ran
outside ``make`` on copies of a stage's database, with the stage's scripts and
settings and four threads; they are marked as trials. Figures are in ps, setup
at SS and hold over SS and FF.

Baseline
--------

The top was built again from its floorplan at 8dc2e78, on the partition of
8b52655, with two changes against the third pass: its floorplan places the
routed partition's abstract (``sbuf_bank.lef``, the one that the GDS merge and
sign-off read), and its tree stage gives the clock gate that the tree builder
clones its original's clock (a1174ad). The abstracts differ only in the SLVT
implant layers, so the placement is the third pass's, and the tree stage now
reports::

    clock gate clone_1_u_host_pipe/g_second\[5\].u_gate.u_cell takes the clock of u_host_pipe/g_second\[5\].u_gate.u_cell

==================  ==========  ============  ==========
stage               setup       TNS           hold
==================  ==========  ============  ==========
clock tree          -514.8      -235,830.8    -400.4
repair              -186.4      -152,177.7    +9.9
global route        -236.4      -158,326.9    -56.2
==================  ==========  ============  ==========

The first detailed route of this build was killed by the kernel for memory
(17.9 GB, with three other routes running) and was started again.

Why placement does not predict routing (partition)
--------------------------------------------------

The partition of 8b52655 goes from -18.5 ps at placement and -27.8 ps after the
tree to -398.5 ps at global route and -501.7 ps at sign-off. We timed the
global-routed database with both estimates. Two causes stand out.

**Nets between pin channels.** The macros block M1 to M4, and M5 runs north to
south, so a net from one pin channel to another runs down to the band under the
macros and back up. The placement estimate takes the straight Steiner tree over
the macros. The read data of ``u_ram1`` to return queue 0, bit 120, merged in
the second channel (x = 88.8 um) and used in the fourth (x = 215.5 um), both at
y = 62 um:

==================  =============  ==========  ===========
estimate            driver load    wire delay  slew at end
==================  =============  ==========  ===========
placement           22.9 fF        40.7        131.3
global route        51.9 fF        261.4       782.0
==================  =============  ==========  ===========

No repair ran on that net, since its placement estimate is short. At sign-off
the worst path of the partition, from a request queue's head valid flag to a
port select, has the same form: an AND4x1 and an AOI22x1 each driving 34 to
38 fF of such a wire, with 326 and 480 ps of slew.

**Macro clocks.** The tree stage hangs each macro's clock buffer on the tree
net whose driver arrival, plus 0.2 ps for each micrometre in a straight line,
comes nearest the registers' mean arrival less 80 ps. The straight line crosses
the macros too. ``u_ram1``'s buffer took a net 150 ps of wire away round the
band, and its clock reached the macro at 465.5 ps against 323.4 ps at the
registers of the same path, 142 ps late instead of 80 ps early. Eight of the
ten worst paths at global route started at a macro.

Fixes and their trials
----------------------

**Macro clock source (c07b7c5).** A wire between two channels is now counted
round the band, and its delay grows with the square of its length (M5 Elmore,
0.0017 ps/um²). The trial on the stitched database of 8b52655 chose sources 46
to 121 um away with drivers at 127 to 164 ps. At global route, without repair:

==========================  ==========  ==========  ============================
tree stage                  setup       hold        worst ten paths
==========================  ==========  ==========  ============================
8b52655                     -398.5      -83.5       8 start at a macro
c07b7c5 (trial)             -410.0      -27.8       none starts at a macro
==========================  ==========  ==========  ============================

Setup did not move, because the request queue paths of the same kind as the
sign-off's worst are now first, but hold improved by 56 ps, since the macros'
address and write data no longer wait for a late macro clock.

**Repair on the global route's parasitics (trial, dropped).** ``repair_design``
on the live global route estimate had made no progress after 17 minutes: every
repeater sends the router back to its net. Written out as SPEF and read back,
the estimate read -398.7 ps (within 12 ps of the live one), but repair on it had
not ended after 55 minutes on one thread, and the trial was stopped. Repair at
global route is therefore not a stage yet.

**Repair on the routed wires (trial, then a stage, be691ec).**
``flow/scripts/eco.tcl`` on the routed partition of 8b52655: extraction with the
platform's rules, which reproduced sign-off's figures exactly (-501.6 and
-70.5 ps), then ``repair_design`` (295 buffers on 655 nets), setup repair and
hold repair::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -403.016 |   -15844.4 |  -399063.7 |   3381 | ...
    final |       0 |    1372 |       11 |      0 |   226 |    +0.1% |  -91.067 |     -310.2 |    -2694.0 |     66 | returned\[0\].u_return_queue.front_copy\[0\].select$_DFF_P_/D
    [INFO RSZ-0032] Inserted 285 hold buffers.

The figures after repair time new nets on wire-load estimates. 2,708 nets
changed, and the trial's new route was stopped in its detailed route to free
memory for the top's route. The stage now runs in the partition's build
between route and finish.

Hierarchical clock (top, trials)
--------------------------------

The top's tree stage hangs each partition's clock pin on the register tree
after the build, at the arrival that the partition's view asks for: the top's
registers' mean (482.5 ps) less the view's insertion delay (400.8 ps), so
81.7 ps. Only drivers within 100 um are taken, and the third pass reached 100.7,
336.0, 333.7 and 392.4 ps at ``u_bank0`` to ``u_bank3``. Two trials on the
stitched top of this build, partition views of 8b52655:

=========================================  =======================  ======================
tree stage                                 partition pins (ps)      top registers (ps)
=========================================  =======================  ======================
8dc2e78 (hang within 100 um)               100.7, 336.0, 333.7,     mean 491.1,
                                           392.4                    451.4 to 564.1
own buffer beside each pin, source within  129.1, 326.2, 137.0,     mean 574.7,
600 um                                     333.1                    529.3 to 738.5
tree builder with the partitions' pins     456.4, 517.6, 446.0,     mean 460.1,
                                           510.5                    412.6 to 543.8
=========================================  =======================  ======================

The second brought two partitions near their target but loaded the upper tree
nets with long wires, which made every top register 84 ps later. The tree
builder ignored the partitions' insertion delay and clocked their pins with
the registers, 400 ps too late. Neither was kept. The partition's own
insertion delay of 400.8 ps is that of its latest macro clock, which the macro
clock fix above lowers, so the target moves earlier than 81.7 ps by that much.

Shift mode resets
-----------------

In shift mode the reset pins were timed as data and failed (``apb_rst_n``
recovery -2.77 ns, outputs -6.23 ns). The specification's test section now
states that the tester holds the three reset pins high through every shift, and
the shift SDC holds them at 1 by case analysis (628e17e).

Base sign-off of the top
------------------------

``signoff run signoff/sbuf.toml`` at a4d0782 on the top built by the flow of
8dc2e78 (partition of 8b52655) reads SIGNOFF FAIL. With the clone's clock back,
every check that the third pass lost to it now passes (structure, equiv, rtl,
gatesim, constrained, power), and so do the macro views, since the top now
places the abstract that sign-off reads::

    FAIL  equiv        6 of 7 items passed, 278 s
            fail pending/*: nothing fails under the pending row sbuf:equiv: remove the row
    FAIL  gatesim      24 of 25 items passed, 828 s
            fail pending/*: nothing fails under the pending row sbuf:gatesim: remove the row

The scan shift script runs all 22 chains (22,255 flops, 2,228 cycles). The
misses:

==============  ==================================================================
check           figure
==============  ==================================================================
slack           setup -291.6 ps at SS (1,372 endpoints), ``u_bank1/rt_data[343]``
                to reader 2's output register; outputs -210 ps (a partition's
                ``scan_out`` to ``scan_out[14]``); hold -57.0 ps at FF (95
                endpoints, reader 0's queued to current position)
clocks          port register skew 71.3 ps at SS; clock slew 134.9 ps at TT on
                17 pins, worst ``u_host_pipe/ready_east``
electrical      125 pins over 320 ps at SS, worst 410 ps
routing, lvs    ten router violations left after 20 passes, all within 12 um of
                the descriptor table's fakeregfile; four of them short
ir              18.8% on VDD and 25.3% on VSS against 2.5%, at the FIFO's
                fakeregfiles, the first time the top's workload ran on its final
                netlist
crossings       the shift-mode entry for the reset pins matched nothing, because
                the shift SDC now holds them constant; the entry was removed
                (9402634)
mutants         25 of 30 (26 needed), 14 of 20
drc             four M4.AUX.3 markers where the router left its violations and
                two M4.W.5 (minimum M4 width) at (127.3, 200.1) um, the deck on
                354 of 1,767 windows
==============  ==================================================================

The shift mode's reset misses of the third pass are gone. Against the third
pass, setup moved from -304.9 to -291.6 ps and hold from -65.6 to -57.0 ps. The
detailed route, placed with the routed partition's abstract, left ten
violations at the descriptor table's fakeregfile where the third pass's route
had none after ten passes; the two abstracts differ only in the SLVT implant
layers, so the router's handling of that macro's pin edge, which sits in the
crowded middle of the north strip, is the first suspect. The top's drop is
far above its share. Its macro grid for the fakeregfiles joins their M4 pins to
M5 straps and those to the core's M6; that grid has not been examined yet.

The own checks (``make checks`` at 9402634) on those sign-off outputs: the Vt
mix (SLVT 1.96% flat) and the partition floorplan (channels 11.976 um) pass.
Flat timing reads func setup -501.6 ps at SS, from the partition's own paths,
and hold -73.3 ps at FF. In shift mode it reads -3,714 ps from ``scan_en`` into
the packer's clock gate on ``smp_clk``: the script holds ``scan_en`` only at the
flops' scan enable pins and leaves the 658 clock gates timed, so this path is
judged under the core-to-sample crossing bound from the port's 3 ns budget,
while sign-off's shift mode holds ``scan_en`` constant. Flat core_clk skew is
391.3 ps at SS (574.6 ps in the third pass's check): the partitions' pins
arrive at 91.3, 336.7, 309.5 and 377.8 ps, their registers 314 to 424 ps later,
and the top's registers at 443.0 to 608.4 ps. Clock slew is over 60 ps at 300
pins at SS, worst 409.2 ps at the input of ``u_ram1``'s macro clock buffer in
``u_bank0``, the late macro clock that the partition's tree stage of c07b7c5
no longer builds.

Partition with the macro clock fix, to its repair stage
-------------------------------------------------------

``make bank-views`` in a second checkout on the flow of c07b7c5, then of
be691ec and 869a7ae, eight threads. The tree and the global route are the
trial's (table above). The detailed route left 7 violations after 20 passes
(13,933, 4,485, 3,890, 858 and so on down to 7), at the macros' lower corners
at x = 111.2, 136.8, 144.6 and 202.5 um, y = 27.2 um, against 9 at the pin
edges of ``u_ram3`` and ``u_ram4`` in the third pass.

The repair stage (``flow/scripts/eco.tcl``) extracted the routed wires:

======================  ==========  ==========  =====================================
                        setup       hold        worst
======================  ==========  ==========  =====================================
routed, extracted       -524.8      -29.0
after design repair     -452.7      --          300 buffers on 673 nets, 59 resized
after setup repair      -72.3       --          35 endpoints, ``u_ram5.u_macro/addr_in[6]``
after hold repair       --          -13.7       17 buffers (RSZ-0064: not all repaired)
======================  ==========  ==========  =====================================

The figures after repair time the 2,702 changed nets on wire-load estimates.
Against the third pass, the routed wires read 23 ps worse in setup and 41 ps
better in hold, and the worst path after repair now ends at a macro's address,
since the macros are clocked 80 ps ahead of the registers.

The first run of the stage kept the wires of unchanged nets and took off only
those of changed nets. Its detailed route stopped with a crash::

    Error: checkConnectivity break, net _01092_
    /bin/bash: line 1:  2888 Segmentation fault ...

The stage now takes off every signal wire and routes the partition again on new
guides (869a7ae). That route had reached its eleventh pass with a few hundred
violations when this record was written; its result and the partition's
sign-off on it are open.

The full reroute ended after 20 passes with 83 violations (``eco_route_summary.rpt``),
against 7 for the stage before. Sign-off's slack and routing checks on that
partition (``signoff run signoff/sbuf_bank.toml --only slack,routing`` in the
second checkout at 869a7ae)::

    fail setup/func/SS: -0.32133 ns (at least 0), reader[2].u_request_queue.candidate_address[2]$_DFFE_PP_/QN
         to u_ram7.u_macro/addr_in[1]; 2672 of 10106 endpoints miss, by 172.5 ns in all
    fail hold/func/FF: -0.012973 ns (at least 0), returned[0].u_return_queue.slot[3].word[77]$_DFF_P_/QN
         to returned[0].u_return_queue.word_a[77]$_DFFE_PP_/D; 306 of 10106 endpoints miss
    fail rules/Corner_Spacing/M3: 3096 ...

=================  ===========  ===========  ==========  ==========  ==========
partition          setup SS     TNS SS       setup TT    setup FF    hold FF
=================  ===========  ===========  ==========  ==========  ==========
8b52655            -501.7       -513.8 ns    -215        -106        -70.5
869a7ae            -321.3       -172.5 ns    -127.7      -34.0       -13.0
=================  ===========  ===========  ==========  ==========  ==========

Hold at SS passes and hold at TT is -1.8 ps. Setup and hold improved by 180 ps
and 57 ps, but the new route is not usable: sign-off's routing check finds
thousands of corner spacing markers on M2 to M4 (495, 3,096 and 1,366) and
shorts, where the third pass had nine violations. The global route of the
stage allows congestion, and its rerouted partition carries 300 more
buffers and the resized cells in the same band; which of these leaves the
corners unresolved is not yet traced. The partition of 8b52655 therefore stays
the one that the top reads. The flat skew, the top's rebuild on the new
partition and that partition's full sign-off are open.

Rebuild on the flow of 5d1b816 and 4bfdd8c
------------------------------------------

Both levels were built again from synthesis on a new machine, with every stage
on 12 threads (``make bank-views``, then ``make top-finish``), RTL 446da42.
The partition's stages reproduce the trial of 869a7ae figure for figure (place
-18.5 ps, tree -20.1 ps, global route -410.0 ps, detailed route 7 violations,
extracted -524.8 ps). Its repair stage now writes the database before
extraction, and extracts in a session of its own (6a50cb4, 5d1b816), and its
global route has 50 extra rounds. The top's floorplan carries the descriptor
table's row cut (aee3121) and the new supply grid (9b4e754), and its tree stage
the partition feeds below.

**Partition repair stage.** The repair is the trial's (300 buffers on 673 nets
for slew, 1,199 cells resized, 17 hold buffers; 1,392 cells added, resized or
moved, 2,702 nets changed). The full reroute again ended after 20 passes with
83 violations (11,824 at the first pass, 87 at the 15th), and the extracted
wires read -481.5 ps and hold -33.1 ps. The fifty global rounds changed
nothing against ten. Sign-off's routing check now reads the router's own 83
violations and no corner spacing marker, so the patch loss was the whole cause
of the flood in 869a7ae. 72 of the 83 lie within 10 um of the lower left corner
of ``u_ram3`` (x = 100 to 120 um, y = 20 to 30 um), where the channel between
``u_ram2`` and ``u_ram3`` meets the band. Most name VDD or VSS on M3 at
x = 109.98 um, the core grid's M3 pair (pitch 10.8 um, offset 2.7 um) that
stands 1.2 um from the macro's pin edge, just outside its 1.08 um halo::

    fail rules/Metal_Spacing/M3: 14 ...: VDD and half_port0[122] at 109.978 27.807 um,
         VDD and net4758 at 109.978 25.650 um, VDD and port1_next[4] at 109.978 23.490 um and 11 more
    fail rules/Short/M2: 8 ...: _06797_ and net4762 at 110.637 27.315 um, ...

The route stage left its 7 violations at the same corners, so the strap and
the pin edge are the cause, and the repair's cells in that corner made it
worse. Moving the M3 pair off the pin edges (offset, or a wider halo on the
pin side that also cuts the strap below the macro) is the next partition
change; it was not built in this pass.

**Top tree: partition feeds and a delay chain (4bfdd8c).** The clock enters at
the west edge, and the tree builder's repeaters bring it to the root buffer in
the middle of the registers at 158 to 185 ps. No tree net near an east
partition's pin arrives before about 300 ps, while the register mean less a
partition's own insertion delay asked for 82 ps, so the third pass hung the
partitions at 101 to 392 ps, and the partitions' registers came up to 300 ps
after the top's (the top's worst setup path, from ``u_bank3``'s return data,
was that lateness). The tree stage now gives each partition pin a chain of
BUFx16f from the root buffer or a repeater ahead of it, stages at most 60 um
apart, tries each source, and pads the shorter feeds with more stages until all
four meet the latest. A delay chain after the root then holds the register
tree back until its mean is the feeds' arrival plus the partition's insertion
delay (379.9 ps in the slow view). Clock gates and fakeregfile pins that no
tree net within 100 um serves get a feed of their own from a tree net further
off. The port budgets follow the registers' mean arrival, so the longer
insertion costs the ports nothing. The chain is common to every path between
two of the top's registers, whose derate on it the flow's timing takes back as
clock reconvergence pessimism; whether sign-off does the same was not checked. From ``cts_feeds.rpt`` and
``cts_registers.rpt``::

    u_bank0/core_clk: feed of 12 stages from net32429, arrival 330.6 ps against 335.9
    u_bank1/core_clk: feed of 8 stages from net32429, arrival 340.8 ps against 335.9
    u_bank2/core_clk: feed of 11 stages from net32429, arrival 331.2 ps against 335.9
    u_bank3/core_clk: feed of 4 stages from core_clk_tree32425, arrival 345.5 ps against 335.9
    register mean 493.1 ps before the delay chain, target 715.8 ps
    delay chain of 11 stages, register mean 717.1 ps
    core_clk: 3962 register clock pins, arrival 668.8 to 753.5 ps, mean 699.3, median 697.8

The host bus registers behind their 17 clock gates arrive within 25 ps of the
mean (in a trial on the same stage, 720.9 to 750.5 ps against 742.1 ps), where
the stage of 8dc2e78 left the first stage 125 ps late. The trial ran the stage
on a scratch top placed with the partition's placement abstract and views whose
insertion delay was set to the routed one. The stage's closing report reads
-708.6 ps, on the table fakeregfile's read address: the stage's first SDC read,
before the tree, gives the fakeregfile clock pins their -80 ps ideal latency,
and the second read keeps it. The repair stage, which reads the SDC once with
the tree built, times the same database at -152.4 ps and hold -130.2 ps.

==================  ============  ==============  ========
top stage           setup (ps)    TNS (ps)        hold
==================  ============  ==============  ========
repair, 8dc2e78     -186.4        -152,177.7      +9.9
repair, 4bfdd8c     -75.6         -6,258.6        +10.0
global route,       -236.4        -158,326.9      -56.2
8dc2e78
global route,       -117.0        -35,717.1       -9.2
4bfdd8c
==================  ============  ==============  ========

The global route of 4bfdd8c has no overflow. Its worst clock pin slew is
191.3 ps at ``u_host_pipe/ready_east``, whose clock comes from an upper tree
net driven 125 um away (543.3, 170.0 um against 562.7, 295.2 um); the APB
registers in the north strip hang the same way on a net driven from the spine
(89 ps). Buffering such far sinks is the next change to the tree stage.

A walk over every clock pin of the tree stage's database (placement estimate,
SS, a scratch script) found 146 of 5,749 pins over 60 ps, worst 196.3 ps at the
input of the APB root buffer, whose port net has no repeater. Besides the far
sinks above, the gate net ``clknet_0_gated_clock_16`` drives 32 buffers within
24 um at about 117 ps, the clone's net 11 registers at 99 ps, and the APB root
net 16 buffers at 67 to 84 ps, so those nets are overloaded rather than long.
The feeds' own stages stood one step short: the first one sat on its source,
so the last gap was twice the spacing, and feed buffer inputs read 60 to
117 ps behind gaps of 100 to 155 um (fixed in the stage at 020395d, not built).
A trial step that gave every group of sinks over 40 um from its driver a chain
from the same net cut the pins over 60 ps to 75, but made the core registers
150 ps later on average and moved the partition pins by 25 to 75 ps, so it was
not kept. A chain for the far sinks has to start from an earlier tree net, as
the feeds do, and only where the slew is over the limit.

The top's detailed route on 12 threads went from 24,186 violations after its
first pass to 8,039, 6,934 and 122 after its fifth, 85 minutes in, and was
stopped there to free the machine for the end of this pass; it had not
written its database. The route, the repair stage on the routed wires, GDS and
sign-off of this top are open, and the records of 8dc2e78 stay the top's last
sign-off.

The tree stage now mends the clock slew itself. Port hops over the limit get
repeaters, a clock net whose driver's output is over the limit has its sinks
split under new buffers (eight to a buffer, a clock gate's output one buffer),
buffers of the tree builder's gate tree that the hung gates leave without
sinks are removed, and sinks still over the limit once everything is hung are
chained from an earlier net of their own tree, kept only where the chain
brings them within 15 ps of their old arrival (registers: of their tree's
mean) and pushes no other pin over the limit. The fakeregfiles' -80 ps ideal
latency is dropped before the second SDC read. The stage lists the pins still
over the limit in ``cts_slew.rpt``. Built from the stitch database of the last
top (4 threads, 51 minutes) and measured as before (SS, placement estimate):

==============================  ==============  ==============  ==============
tree stage                      4bfdd8c         481cd09         f7c2082    
==============================  ==============  ==============  ==============
clock pins over 60 ps           146 of 5,749    50 of 5,842     36 of 5,860
worst clock pin slew            196.3 ps        190.9 ps        179.9 ps
partition clock pins            314 to 332 ps   314 to 318 ps   314 to 318 ps
core registers                  669 to 754 ps   628 to 754 ps   628 to 754 ps
core register mean              699.3 ps        681.7 ps        681.7 ps
APB registers                   209 to 289 ps   229 to 296 ps   219 to 286 ps
closing setup report            -708.6 ps       -161.2 ps       -161.2 ps
==============================  ==============  ==============  ==============

At f7c2082 far sinks may also be chained from the repeaters ahead of a
root buffer, which stand along the north strip for the APB port, so two of
the strip's four APB nets are within the limit (14 pins at 173 to 180 ps
remain).

The port hops (196.3 and 79.4 ps), the gate nets ``clknet_0_gated_clock_16``
and the clone's, the APB root net and six of the upper tree's long branches are
within the limit. What is left stands mostly across a partition: the partitions in the north row are 112 um tall, the channels
between them have no rows, and a stage that would stand on one moves to its
edge, so a chain from the spine to the north strip has a gap of 115 to 130 um,
at 75 to 105 ps. The APB registers of the north strip (26 pins at 172 to
191 ps) hang on spine nets for that reason, and the feeds of four host
pipeline gates cross ``u_bank1`` at 77 to 86 ps. ``ready_east`` (150 ps), ``second_valid``
(118 ps) and the branches of ``clknet_3_2_0`` and ``clknet_3_6_0`` (61 to
81 ps) found no chain within 15 ps, and the gate tree's 156 um hop to
``wire32432`` (114 ps) stays because a gate still hangs behind it. The host pipeline
registers behind ``g_second[6]`` now arrive at 628 ps, 68 ps earlier than when
their gate was hung; the cause was not found.

Rebuild without the request queue slots
---------------------------------------

The partition was built again on the RTL of c4d001c, which has no request
queue slots. Its place stage reads 0.0 ps and its tree stage -4.0 ps, where the
RTL with slots read -18.5 and -20.1 ps. Its global route did not converge.

==========================================  =========  ======  ========  ===change                                      placement  tree    overflow  grt setup
==========================================  =========  ======  ========  ==========
M3 grid at 8.46 um, tracks kept back 10%    0.0        -4.0    658       --
M3 grid at 2.7 um, pairs at pin corners     +0.1       -9.4    287       --
cut, 10%
as above, sparse strip 30 rows into the     -4.3       --      stopped   --
channels, 10%
as above, 5% (af04da4, 55691b6)             -4.3       -12.0   0         -376.3
==========================================  =========  ======  ========  ==========

The first row moved the whole M3 supply grid so that no pair stood within
2.4 um of a macro pin edge, which was the planned fix of the router's last
violations at the lower left corner of ``u_ram3``. It also put a third pair
into three of the four pin channels, and the global route overflowed by 658
after 50 rounds (M2 163, M3 241, M4 81, M5 173). The second row went back to
the old grid and took out only the pairs that end under a macro within 2 um
of its pin edge, at ``u_ram2`` to ``u_ram5``, with their M2 vias (522
shapes). The overflow fell to 287 (M2 29, M3 158, M4 5, M5 95), all of it at
the mouth of the second channel (x = 75 to 115 um, y = 25 to 35 um), on the
macros' read data and write data nets of the first channel and on
``half_port0`` and ``half_port1``. The cells there stood at 28 to 61% in
5 um bins. A sparse strip reaching 30 rows up the channels alone was still
overflowing after 40 rounds and was stopped. With 5% of the tracks kept back
instead of 10% the global route cleared after 18 extra rounds, the same at
four threads (trial) and at twelve (the build), at 27.4% of the tracks used.

The detailed route of this build ended its 20 passes with 169 violations
(13,014 after the first pass, 279 after the thirteenth, 945 after the
seventeenth), against 7 in the build of 5d1b816. 137 of them lie at x = 100 to
120 um, y = 20 to 30 um, the lower left corner of ``u_ram3`` at the mouth of
the second channel (M3 shorts 26, M3 spacing 22, end-of-line keep-outs on M2
to M4 42). The M3 pair that stood there is gone, so the pair was not the
cause: the corner is where the global route overflowed with 10% kept back,
and the 5% that cleared the global route only moved the shortage to the
detailed router. The demand at that mouth has to come down, which is
floorplan work: the first channel's read and write data, and the west half's
merged read words (``half_port0`` and ``half_port1``), cross that mouth. Timed on its own
extraction the routed partition reads -505.1 ps (TNS -80,826.2 ps) and hold
-38.1 ps, against -524.8 ps (TNS -559,100.5 ps) and -29.0 ps in the build of
5d1b816.

=================  ===========  =============  ========  =========
partition          grt setup    grt TNS        hold      wire (um)
=================  ===========  =============  ========  =========
5d1b816, slots     -410.0       -326,814.0     -27.8     --
55691b6            -376.3       -38,200.4      -24.3     439,524
=================  ===========  =============  ========  =========

Repair on the routed partition
------------------------------

The full reroute after a complete repair gave every net a new wire and kept
almost nothing of the repair (-72.3 ps estimated, -481.5 ps on the new
wires). Trials on the routed partition of 5d1b816, timed on its own
extraction, first checked whether the estimate was at fault. Repair that
ran with the placement estimate under the extracted wires reached -31.0 ps.
The flow's repair reached -72.3 ps, and -105.8 ps once the placement estimate
was put under the nets that the extraction did not cover. So the estimate
after repair is optimistic, but most of the loss comes from the reroute.

A repair that changes no wire keeps its gain. The SLVT cells of the platform
have the same outline and pins as their LVT twins (the LEF differs only in
the implant layers), so the repair stage now swaps the cells of failing setup
paths to SLVT and routes nothing (``ECO_REROUTE=none``). ``repair_timing``
with a move sequence of the swap alone stopped with a segmentation fault
in the global router's callback on ``dbInst::swapMaster``, so the stage swaps
the cells itself. The timer's incremental update after the swaps was wrong
(-1,210.4 ps in the session against -398.0 ps on the same database read
afresh), so every round reads the extracted wires again. On the routed
partition of 5d1b816 (trial):

=====================  ===========  ===============  ===============
round                  setup (ps)   cells swapped    hold (ps)
=====================  ===========  ===============  ===============
routed                 -524.8       --               -29.0
1                      -412.0       3,397            --
2                      -397.7       235              --
3                      -398.0       24               -28.9
=====================  ===========  ===============  ===============

That leaves 3,697 SLVT cells of 20,604 (17.9%). What remains is the wire
delay of the nets that run round the macros, which no swap reaches.

On the rebuilt partition (7b4be25) the stage swapped 2,255 cells in three
rounds and took the routed partition from -505.1 to -377.1 ps on its own
extraction, with 2,290 SLVT cells of 18,333 (12.5%). Its first run stopped
with an error after writing its database, because the swap-only branch left
the script with ``return`` outside a procedure (fixed at 98090f9).

A detailed route that keeps the routed wires was tried on the same database
with the wires of 65 nets taken off (two threads): its first pass walked
the whole partition, still at 90% after 40 minutes with 439 violations, and
was stopped. The kept wires stayed (no violation in the first 20%), but the
time grows with the partition and not with the nets changed.

A hold repair after the swap, with delay cells and a route of only the nets
that they change, was tried on the same database (three threads): 361 delay
cells on 461 failing hold endpoints (RSZ-0064: not all repaired), 713 nets
changed and 2,547 wires taken off with those of the neighbouring cells. The
first pass of the detailed route stood at 10,335 violations at 80% after
41 minutes and was stopped. Hold therefore stays with the tree stage's repair
on the placement estimate for now.

Sign-off of the rebuilt partition
---------------------------------

``signoff run`` on the partition of 98090f9 (RTL c4d001c, repair stage
swapping threshold voltage only) gave SIGNOFF FAIL with 21 checks passed,
coverage and mutants among them; clocks and record failed, and routing, IR,
DRC, LVS, slack and electrical stay open. Setup agrees with the repair stage's
own extraction to the picosecond, and with the global route within 1 ps::

    fail setup/func/SS: -0.37712 ns (at least 0), write_address[1]$_DFF_P_/QN to u_ram7.u_macro/addr_in[7]; 507 of 9318 endpoints miss, by 28.15 ns in all
    fail hold/func/FF: -0.038105 ns (at least 0), write_data[94]$_DFF_P_/QN to returned[1].u_return_queue.slot[2].word[85]$_DFF_P_/SI; 26 of 9318 endpoints miss, by 0.1737 ns in all
    fail port_skew/func/SS/core_clk: 0.061125 ns (at most 0.044445), write_data[101]$_DFF_P_/CLK at 0.2438, mean 0.3049; 1 of 1349 port registers over
    fail drop/VDD: 0.5454 % (at most 0.5), 3.44 mV at clkbuf_3_7_0_core_clk (173.124, 46.71)

==================  ============  ============  ============  ============
check               5d1b816       98090f9       target        note
==================  ============  ============  ============  ============
setup SS            -321.3 ps     -377.1 ps     0             TNS 172.5 ns against 28.2 ns
setup TT / FF       -127.7 / -34  -129.0 / -1.3 0
hold FF             -13.0 ps      -38.1 ps      0             no hold repair after the tree stage
slew pins SS        966           1,094         0             no slew repair after the tree stage
port skew SS        passes        61.1 ps       44.4 ps       one register
router violations   83            169           0             mouth of the second channel
DRC markers         14            18            0             the same corner
LVS shorts          8             17            0             the same corner
IR drop VDD / VSS   0.66 / 0.73%  0.55 / 0.60%  0.5%
power               57.1 mW       55.9 mW       --
==================  ============  ============  ============  ============

The port register that fails the skew check, ``write_data[101]``, hangs with
six others on the level-5 tree buffer ``clkbuf_5_23__f_core_clk_regs``
instead of a leaf buffer, so it arrives at 228 ps against the 305 ps mean
(from a report of its clock path on the final database at SS). The hold
misses are scan hops and return queue words that the tree stage repaired on
the placement estimate and that no later stage repairs. The record check
failed on the moved figures and was renewed with ``signoff run --only
placement,routing,slack,size,sdc,design,record --record`` and ``--only
constrained,exceptions,record --record`` on the same build (runs/signoff.csv).

The top's tree stage (f7c2082) on this partition puts the four partition
clock pins at 310.0 to 319.3 ps against a target of 313.1 ps and the core
registers at 613.3 to 765.0 ps (mean 679.8 ps), with 38 of 5,692 clock pins
over 60 ps, worst 190.9 ps at ``u_host_pipe/ready_east`` (``cts_slew.rpt``);
its closing report reads -131.3 ps, no longer the -708.6 ps artifact.

==================  ============  ==============  ========
top stage           setup (ps)    TNS (ps)        hold
==================  ============  ==============  ========
repair, 4bfdd8c     -75.6         -6,258.6        +10.0
repair, 98090f9     -55.7         -2,157.9        +10.0
global route,       -117.0        -35,717.1       -9.2
4bfdd8c
global route,       -82.7         -14,326.2       -27.1
98090f9
==================  ============  ==============  ========

The global route cleared after ten extra rounds. Its clock report gives the
worst register clock pin at 213.3 ps, again ``u_host_pipe/ready_east``, which
the tree stage could not chain within 15 ps of its arrival, and register
arrivals over all corners from 165.0 to 802.9 ps. The top's detailed route
(over 85 minutes at twelve threads in the last build), its repair stage on
the routed wires, GDS and sign-off were not started in this pass.

Nets between pin channels, counted (partition)
----------------------------------------------

The worst path of the sign-off of 98090f9 runs from ``write_address[1]``
through an AND4x1 (24.7 fF at global route against about 14 fF placed, 324 ps
of slew) to an OA222x2 in the second pin channel at (107.2, 63.0) um, which
drives a NAND2 in the third channel at (152.6, 65.5) um: 30.9 fF on the global
route against 9.2 fF on the placement estimate (167.7 and 193 ps through the
pair). A BUFx10 then drives ``u_ram7``'s ``addr_in[7]``, high on its pin edge.
On the same global-routed database the path reads +11.7 ps with the placement
estimate and -375.9 ps with the global route's.

We counted such nets on that database with a scratch script. 859 signal nets
join standard cells in two different pin channels, none of them with a macro
pin, and 2,734 cells of the channels sit on them. Their pins stand at every
height of the channels (153 within 10 um of the band, 428 at 10 to 20 um, 390
at 20 to 30 um and 766 at 30 to 40 um). The drivers are mostly repair buffers
(about 236 BUFx2 to BUFx6f), inverters, write data registers and OA222 or
AO222 gates. The placer uses the channels as free area, and the estimate takes
each such net straight over the macro between them, while the router must run
it down one channel, along the band and up the other. The rebuild below has
the same 859 nets, with 2,737 channel cells. Counting only the highest pin of
each channel down to the band, its nets hide at least 45.7 mm of vertical
wire from the estimate, against 434.8 mm of global-routed wire in all.

Registers beside tree buffers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The port register that failed the skew check, ``write_data[101]``, sat on
the level-5 tree net ``clknet_5_23__leaf_core_clk_regs`` with six other
loads, which are leaf buffers. It arrived at 237.5 ps against a mean of
268 ps on the placement estimate and at 228 against 305 ps at sign-off. The
tree stage now moves a register that shares a net with leaf buffers onto the
nearest leaf below it (``reports/cts_rehung.rpt``). On the rebuild it moved
that one register, 6.5 um, to ``clknet_leaf_61_core_clk_regs``. Sign-off's
port skew figure on it is still to come.

Cells out of the channels (trial, dropped)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A trial step moved every channel cell with a net to another channel down into
the band, 10 um below the macros, at the median x of its nets' pins, after the
placer's repair and again after the tree stage's setup repair, before its hold
repair (a first try after the hold repair left hold at -28.7 ps). Placement
moved 2,693 cells, and after it no net joins two channels. The estimate became
more honest and the tree stage better, but the global route
did not clear. After its 50 extra rounds 43,527 edges stayed over, most on M2
and M3 (23,724 and 12,785), and the route stopped with GRT-0116 at 665.1 mm of
wire. The moved cells stand in one strip under the macros' lower edge, so the
strip takes every net of the channels' logic twice, and the router detours
round it. The step is dropped. Logic that serves two channels has to be
placed in the band by the floorplan (a region per channel pair, or a keep-out
over the channels' upper part) before the placer spreads it, and not moved
after it.

Rebuild with the M5 pairs and the moved register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

All partition rows below are from synthesis on the RTL of c4d001c. Trial 1 is
the flow of 4d2d943 with the grid's M5 pairs at the channel row ends, built to
global route on three threads; the rebuild adds the moved register and runs
on eight threads; the band trial runs on six. Placement and the tree stage
gave the same figures on three and eight threads.

===================  ========  ========  ==========  ===========  =========  =======  =========
partition            place     tree      grt setup   grt TNS      grt hold   rounds   wire (um)
===================  ========  ========  ==========  ===========  =========  =======  =========
98090f9              -4.3      -12.0     -376.3      -38,200.4    -24.3      --       439,524
M5 pairs (trial 1)   -4.3      -12.0     -372.2      -34,149.1    -18.0      --       440,327
rebuild              -4.3      -12.0     -320.3      -32,080.3    -16.2      15       434,842
cells to band        -30.4     -8.1      --          --           --         50       665,053
===================  ========  ========  ==========  ===========  =========  =======  =========

Setup is in ps at SS, hold in ps over SS and FF, and rounds are the global
router's extra rounds; only the band trial overflowed (43,527 edges). The M5
pairs cost the global route nothing, so the rebuild goes on to detailed
route with them.

Partition static drop at the channel row ends
---------------------------------------------

Sign-off of the partition of 5d1b816 read a static drop of 0.66% on VDD and
0.73% on VSS against the specification's 0.5% (4.17 and 4.57 mV of 0.63 V),
worst at ``u_ram5_u_macro_clock_buffer``, the ``BUFx4`` that the tree stage
stands at the end of the top row of u_ram5's pin edge, at (173.4, 66.7) um.
``clkbuf_3_7__f_core_clk`` (a ``BUFx12``) 12 um below it read 4.14 mV on
VDD.

We rebuilt the grid on a copy of that partition's ``final.odb`` and solved it
with ``analyze_power_grid``, one net a process, from a scratch script that is
not kept in the repository. It removes the supply wiring and pins, runs the
commands of a pdn script, sets the sign-off deck's layer resistances and the
instance powers of sign-off's IR check (57.1 mW, each macro at 6.16 mW), and
feeds the net at its M5 pin shapes as sign-off does. With the grid that built
the partition (the present ``pdn.tcl`` without the M3 cut at the pin corners)
its voltage files matched sign-off's at every node. The present ``pdn.tcl``
gives the same worst figures: the cut pairs stand in the band, away from the
hot spot.

Where the drop builds up
~~~~~~~~~~~~~~~~~~~~~~~~

The partition is fed at its M5 straps, so the whole drop lies below M5. The
base grid was solved again with the layers below M5 made ideal one more at a
time, in mV at u_ram5's clock buffer:

=====================  ======  ======
ideal from             VDD     VSS
=====================  ======  ======
none (base)            4.17    4.57
V4 and M4              3.94    4.32
V3                     3.58    3.93
M3 and V2              3.32    3.65
M2 and V1              0.00    0.00
=====================  ======  ======

About 80% of it is in the M1 and M2 rails, and 0.9 mV in the stacked vias
from M2 to M5, V3 with its two cuts the largest part. The rows of the second
channel end 1.08 um from u_ram5's pin edge, at x = 173.78 um. The nearest M5
pair that crosses them stands at x = 169.14 (VSS) and 169.33 um (VDD); the next
one, at 174.54 and 174.73 um, lies in the halo over no rail. So the end of each
row hangs 4.6 um off a single pair, and the clock buffer (16.2 uW) stands at
its tip. On VSS the top row's stack and rails carry::

    M2,169.1010,66.9600,M3,169.1400,66.9600,4.570e-05
    M2,170.3970,66.9600,M2,170.6130,66.9600,1.969e-05
    M1,170.3610,66.9600,M1,170.5770,66.9600,1.278e-05

How far a row end stands from a pair depends on where the channel falls on
the 5.4 um pitch: 5.19 um at u_ram0, 4.64 at u_ram5, 3.52 at u_ram7 and 3.15
at u_ram6; the other four ends have a pair within 2.1 um. The macro clock
buffers at those four ends read 3.20, 4.17, 1.70 and 2.87 mV on VDD.

Trials
~~~~~~

Worst drop in mV (share of 0.63 V) from the scratch solver, trials on the
copy of the old partition:

=======  ========================================  ===========================================  ===========================================
trial    change                                    VDD worst                                    VSS worst
=======  ========================================  ===========================================  ===========================================
base     none                                      4.17 (0.66%) u_ram5's clock buffer           4.57 (0.73%) u_ram5's clock buffer
move     u_ram5's clock buffer to x = 169.02 um    4.14 (0.66%) ``clkbuf_3_7__f_core_clk``      3.90 (0.62%) ``clkbuf_3_7__f_core_clk``
M3 ends  M3 pair 2 um inside each pin edge         2.62 (0.42%) u_ram1's clock buffer           2.27 (0.36%) u_ram5's clock buffer
M5 ends  M5 pair 2 um inside each pin edge         2.31 (0.37%) ``clkbuf_0_core_clk_regs``      1.67 (0.27%) ``clkbuf_0_core_clk_regs``
kept     M5 pair at four ends, above the mouths    2.31 (0.37%) ``clkbuf_0_core_clk_regs``      1.87 (0.30%) u_ram4's clock buffer
=======  ========================================  ===========================================  ===========================================

Moving the buffer alone leaves ``clkbuf_3_7__f_core_clk`` on the same
stretch. The M3 and M5 trials ran full height at a pitch of 63.68 um, one
pair at each end of every channel. At u_ram1 the M3 pair fell on the VDD
stack of the M5 pair at x = 45.13 um, and pdngen left out 120 of its 180 vias
above the mouth, so that end rose from 1.15 to 2.62 mV. Elsewhere an M3 pair
only shares a row's current with the rows beside it. The M5 trial lost three
of its sixteen straps where pairs of the grid already stood, at the ends of
u_ram1 and u_ram2. Both full-height trials also take tracks in the channel
mouths, where the global route overflowed on M3 and M5.

The kept grid is in ``flow/sbuf_bank/pdn.tcl``: a row end farther than 2.7 um
(half the pitch) from an M5 pair gets a pair 2 um inside the pin edge, and the
pair, its vias and its pins start at the top of the mouth strip, 8.1 um above
the macros' lower edge. It adds pairs at u_ram0, u_ram5, u_ram6 and u_ram7;
u_ram5's buffer reads 0.99 and 1.14 mV. No instance got worse. The worst
point is now ``clkbuf_0_core_clk_regs`` at (127.7, 25.6) um in the band under
u_ram3 and u_ram4, 2.31 mV on VDD, which the change does not touch. The
committed file was solved again and gave the same figures.

In the routed old partition, M5 was 21 to 33% used in the channels' rows
between the mouth strip and the top row, and 0 to 55% in the four added pairs'
footprints (55% at u_ram5). Above the rows it was 0 to 16% used. Each pair
takes about nine of the channel's 585 M5 tracks, with M3 and M4 vias on every
rail of its net, as any other pair does.

Open points
~~~~~~~~~~~

- These are trials, not sign-off. The partition has not been rebuilt with
  this grid, so placement, routing, DRC, LVS and timing were not run with the
  added pairs, and the figure of record comes from sign-off's IR check on the
  rebuilt partition.
- On the copy, signal wires still cross the added pairs; the solver ignores
  them. The router has to find room for them on a rebuild, mostly on M5 at
  u_ram5 and u_ram6 and on M4 beside the stacked vias 2 um from the pin edges.
- The added pins are shorter than the others (35.3 to 111.2 um). The top's
  M6 straps cross them at a pitch of 21.6 um, but the top's grid and its IR
  were not checked against the new abstract.
- The band's ``clkbuf_0_core_clk_regs`` (2.31 mV on VDD) is the next limit.
