Placement of the partition and the top
======================================

The partition is placed with the read multiplexer built pair by pair and a
band 4 um wider under its macros. The top is placed on the new partition
views, and its placement check passes. Before figures are from RTL 44ea414,
after figures from RTL e911b70 with the partition changes of this record on
top. The top's own RTL changed between the two (readers and reset stages), so
its before and after figures do not compare like for like.

Partition
---------

The trial global route of the placed partition overflowed by 36,890. The
macros block M1 to M4, so every net from one pin channel to another runs on
M2 or M4 in the band under the macros. ABC had mapped the flat 8:1 AND-OR read
multiplexer with macros from both ends of the row in one gate, so that the
outputs of all eight macros crossed the band.

We now build each port word in two steps that synthesis keeps
(``SYNTH_KEEP_MODULES``):

- ``sbuf_bank_pair_select`` selects between the two macros of a pair, whose
  pins share one channel (256 AO22 cells per pair).
- ``sbuf_bank_half_merge`` merges the two pairs of the west and of the east
  half (256 OR2 cells per half).

The last OR of the two halves stays in the flat logic. The function and the
clock edges are unchanged. The bank unit benches at ``RETURN_DEPTH`` 6
(``bank_tb`` seeds 1 and 2, 60,000 cycles, ``bank_fill_tb`` seeds 21 and 22,
100,000 cycles) gave ``UNIT PASS``, and so did sign-off::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  design       14 of 14 items passed, 9 s
    PASS  bench        17 of 17 items passed, 49 s

That alone halved the overflow, to 19,266. The congestion map showed the rest
almost entirely on global routing cells over the macros, where no horizontal
track exists (6,432 of the final 6,739 horizontal overflow). These were the
write data nets, whose macro pins stand 39 to 76 um up the channels, and read
data over the back-to-back macro pairs. The placement picture showed why: at a
target density of 0.60 the placer had packed the logic into the two middle
channels and the band under the middle pair, and left the outer channels
nearly empty, so the crossing nets and the logic's own wires met in the same
band. We tried four floorplans on the new netlist:

=======  =======  ===============  ========  =========
rows     density  crossing zones   overflow  WNS (ps)
=======  =======  ===============  ========  =========
377      0.60     no               19,266    +57.0
392      0.60     no                9,948    +57.2
392      0.45     no                7,944    +57.8
377      0.45     yes              19,328    +53.1
392      0.45     yes               7,096    +54.3
=======  =======  ===============  ========  =========

We kept the last. The core has 392 rows instead of 377 (105.84 um), which
widens the band from 17.8 to 21.8 um. During global placement the band under
each back-to-back macro pair is held to 20% density, so that its tracks stay
for the nets that cross it. The pins and their order by quarter are unchanged.
The outline grows to 255.96 x 107.46 um, 4.3% over the 103 um of the
Floorplan section of the architecture, and the cells fill 51.3% of the core::

    outline 255.96 x 107.46 um, utilization 51.3%, 8 macros, 3841 flops
    4628 items checked, 0 findings
    PASS sbuf_bank floorplan and scan targets

The partition does not route yet. A trial with 40 rounds of rip-up instead of
10 still left 5,409 (M2 4,489, M4 680). Under each back-to-back pair 616 to 682 nets
cross a vertical cut. At least about 430 must (256 port word bits, 128 write
data bits and the macro controls), against about 670 tracks in the 21.8 um
band on M2 and M4 after the flow's 0.25 adjustment. The remaining overflow
needs either the logic placed bit slice by bit slice in the channel of its pins
(so that only the unavoidable nets cross), or a band taller than the outline's
5% margin allows (about 110 um of partition height).

Top
---

``make top-place`` had stopped on 25 lines of ``check_setup``. The flow mode
of the top SDC now holds ``test_mode`` at 0 and leaves ``scan_en`` free, so
shift paths are still repaired. With ``test_mode`` free, the reset pins reached
the APB outputs through the synchronizer bypass at the core period (-3,713.5
ps), a path that only the shift mode has. The partitions' ``scan_out`` pins are
taken as constant while their timing view has no arc to them, because the
partition ties them low until its chains are stitched. The placement check
accepts exactly the three reset pins without an input delay, and the
synchronizer first stages that only they reach, as long as a
``set_max_delay`` from each pin is in the SDC. Every other line is still a
finding. To see the check fail, we removed the resets' ``set_max_delay`` from
a copy of the SDC. It then reported 10 findings (three unbounded pins, the
three pins and the four first stages).

Both early sign-off runs passed every check they run::

    PASS  constrained  12 of 12 items passed, 66 s        (top, synth.v)
    SIGNOFF PARTIAL sbuf (not signed off): 4 passed; not applicable: placement; ...
    PASS  constrained  19 of 19 items passed, 62 s        (partition, place.odb)
    SIGNOFF PARTIAL sbuf_bank (not signed off): 5 passed; ...

The placement stage reports the flow mode, in which the worst paths are
``scan_en`` to the scan enables of ``u_host_pipe/second_data`` (an arrival of
1,234 ps on the unrepaired enable tree). The functional figures below are from
the placed database with the sign-off func SDC, ideal clocks and placement
parasitics at the slow corner, before any timing repair. Its ten worst
endpoints are all in the readers' order and issue logic::

    -212.0  u_desc/cast_entry[21]         -> u_reader2.u_order.current_empty
    -210.0  u_desc/cast_entry[21]         -> u_reader2.u_order.current_spills
    -208.2  u_desc/cast_entry[21]         -> u_reader2.u_order.current_lanes[0]
    -206.7  u_desc/cast_entry[21]         -> u_reader2.u_order.current_few
    -205.6  u_reader2.u_issue.lookup_offset[4] -> u_reader2.u_order.current_lanes[1]
    -204.6  u_desc/cast_index[3]          -> u_reader2.u_issue.issue_active
    -203.4  u_desc/cast_entry[21]         -> u_reader2.u_order.current_size[0]
    -190.4  u_desc/cast_entry[21]         -> u_reader2.u_order.current_lanes[6]
    -188.0  u_desc/cast_entry[21]         -> u_reader2.u_order.current_lanes[4]
    -185.9  u_desc/cast_entry[40]         -> u_reader3.u_order.current_empty

Results
-------

===========================  ==============  ==============
                             before          after
===========================  ==============  ==============
partition synthesized cells  13,211          13,747
partition placed cells       15,922          16,512
partition WNS / TNS (ps)     +54.8 / 0       +54.3 / 0
partition overflow M2        27,159          5,146
partition overflow M3        335             280
partition overflow M4        9,361           1,594
partition overflow M5        35              76
partition overflow total     36,890          7,096
top synthesized cells        28,822          30,140
top placed cells             43,459          44,131
top WNS / TNS, flow (ps)     -3,713.5 /      -442.0 /
                             -530,211.4      -394,538.0
top WNS / TNS, func (ps)     not recorded    -212.0 / -39,987.2
top overflow total           not run         0
top placement check          25 findings     0 findings
===========================  ==============  ==============

Cell counts are those of the synthesis reports (the top without its
partitions) and of the placement reports (with taps and buffers).

Not run or not checked
----------------------

- Neither level was routed in detail. The top's trial global route sees the
  partitions as blocked, so its zero overflow says nothing about them.
- No timing repair, clock tree or hold repair was run, so all slack is from
  placement with ideal clocks.
- The top's func figures before this run were not recorded, and its trial
  global route had not been run.
- The partition's scan chains are still unstitched. Once they are, its view
  gets scan arcs and the flow mode stops taking ``scan_out`` as constant.

Broadcast copies
----------------

In the run above every one of the ten worst paths started at the descriptor
manager's broadcast register, and about 390 ps of each went in buffers and
wire on the way to the four readers::

    0.0    u_desc/cast_entry[21]$_SDFFE_PP0P_/CLK
    393.2  place25614/Y (BUFx3_ASAP7_75t_L), after five buffers
    1037.4 u_reader2.u_order.current_empty$_DFFE_PP_/D    -212.0 slack

We gave each reader its own copy of the register, loaded at the same edge, so
the function is unchanged (bench 17 of 17 items passed). On RTL e414593 the
top placed again, and in func mode at the slow corner the broadcast paths
left the worst ten. The worst path is now inside a reader's issue logic,
from the lookup stage to the request registers, about 18 gate levels before
any timing repair::

    -240.9  u_reader2.u_issue.lookup_offset[5] -> u_reader2.u_issue.rq_valid[2]
    -240.2  u_reader2.u_issue.lookup_offset[5] -> u_reader2.u_issue.rq_valid[1]
    -196.5  ...                                 -> u_reader2.u_issue.rq_first
    -193.4  ...                                 -> u_reader2.u_issue.issue_next[4]

========================  ================  ================
top, func mode            d887851           e414593
========================  ================  ================
WNS (ps)                  -212.0            -240.9
TNS (ps)                  -39,987.2         -35,455.9
synthesized cells         30,140            30,614
placed cells              44,131            44,491
========================  ================  ================

The worst slack moved to a path that was already at -205.6 ps in the earlier
run, so the trial goal of -44 ps still needs the issue logic shortened (or
timing repair in the flow, which these stages do not run yet). The func
figures come from a session that reads the placed database with the func
SDC; that report is not yet a stage of the flow.
