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
