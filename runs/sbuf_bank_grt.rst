Partition global route
======================

The partition's global route after its clock tree had not cleared overflow in
two sets of 50 extra rounds (``return_head.rst``). This record covers the
runs that found why and the changes that followed. Figures are from
``make bank-cts`` (flow mode, SS and FF loaded, placement parasitics) and from
a global route run outside the flow on the tree stage's database, with the
overflow allowed and ten extra rounds, so that its congestion report could be
read.

Hold cells on the scan chains
-----------------------------

The 2,777 hold cells of the tree run at dbef2af were counted by the pin that
each one drives::

    hold cells 2777
    flop:SI 2339
    comb 367
    chain 46
    flop:D 25

None drives a macro pin, so the macros' 80 ps clock lead covers their hold.
The chains are stitched by location before the tree exists, and about three
quarters of the hops joined flops on different leaf nets of the tree. At the
fast corner the leaves' arrivals differ by up to about 40 ps, while a hop
inside one leaf had 15 to 25 ps of hold slack.

The tree stage now groups each chain by leaf net once the tree is built
(``flow/scripts/scan_reorder.tcl``). A chain keeps its flops, its first and
its last flop. It walks to the leaf group that holds the nearest flop left,
and inside a group to the nearest flop. The chains got about three times
longer in wire, and the hops between leaves fell from about 830 to 160 a
chain::

    chain length  wire_um    after leaf_changes  after
    0       1090     1180     3974    916    146
    1       1090     1816     4014    747    173
    2       1090     1714     3763    755    166
    3       1091     1244     4651    921    150

Hold repair then placed 744 cells instead of 2,777 (9904193), with setup at
-21.3 ps and hold at -11.9 ps after repair.

A first run removed every buffer whose output was left without a load, which
took the tree's dummy loads too, and crashed in ``repair_design``. Only the
old hops' own buffers are removed now.

Where the overflow lies
-----------------------

The global route of that database, with the tree's spacing rule taken off,
ended at 5,828 overflow after ten rounds::

    Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
    M2              531093        204489           38.50%             6 /  1 / 2952
    M3              652453        277613           42.55%             1 /  7 / 268
    M4              488859        189755           38.82%             7 /  1 / 2532
    M5              459871         93422           20.31%             1 /  4 / 76

Nearly all of it (5,327) sat on routing cells of zero capacity over the three
back-to-back macro pairs, between 40 and 100 um up. Each net that takes the
straight path over a pair adds about 59. The 75 nets found there were write
data (40), macro addresses (6), write enables and the return queues' gated
clock leaves. They join pins in two pin channels at one height, and the
router left them over the macros because the band under them was full.

The band was therefore made taller: 408 rows instead of 392, a band of 26 um
instead of 22, and an outline of 255.96 x 111.78 um (acadcf5). That adds
about 190 horizontal tracks at every cut. The same ten rounds on the tree
stage's database then ended at 563::

    M2              566053        206496           36.48%             3 /  1 / 330
    M3              695831        289528           41.61%             1 /  6 / 104
    M4              520560        184864           35.51%             5 /  1 / 66
    M5              491329         96246           19.59%             1 /  5 / 63

with four nets left over the macros and the rest in the band.

The head select
---------------

The taller outline's tree run missed setup by 77.7 ps (TNS -19.6 ns), all of
it on ``rt_data``. The return queue's head select was one flop driving the
128-bit multiplexer across all four pin channels::

     336.9 ^ returned[2].u_return_queue.front$_SDFF_PP0_/CLK
     466.7 v returned[2].u_return_queue.front$_SDFF_PP0_/QN
     ...
     691.3 ^ rt_data[299] (out)
     -77.7   slack (VIOLATED)

The select is now kept as four copies, one for each 32-bit quarter
(b8eb6ff). The bench passes unchanged (17 of 17).

Result
------

With the head select copies, the channel mouths kept at 30% density during
placement and the scan flops free to size up after the tree (81d3fbb), the
tree stage ended at +0.3 ps of setup, with hold at -23.2 ps after repair, and
the global route cleared in 19 extra rounds::

    M2              565809        207687           36.71%             0 /  0 /  0
    M3              695831        274849           39.50%             0 /  0 /  0
    M4              520560        184891           35.52%             0 /  0 /  0
    M5              491329         96735           19.69%             0 /  0 /  0
    Total          2273529        764162           33.61%             0 /  0 /  0
    [INFO GRT-0018] Total wirelength: 506476 um

The same outline without the mouth strips had ended the strict global route
at 66 overflow after 50 extra rounds (acadcf5), 43 routing cells of it
where the pin channels meet the band, at the macros' lower edge.

The tree's register arrivals spread over 121.8 ps at SS (262.7 to 384.5 ps),
against 70.3 ps at dbef2af. The latest registers are the return queue slots
behind their clock gates.

Timing on the routed estimate
-----------------------------

On the global route's own parasitics the same database read -597.9 ps of
setup (TNS -613 ns, 4,593 endpoints) and -118.0 ps of hold, against +0.3 ps
of setup on the placement estimate. The worst paths end at macro address
and write data pins, whose nets now run around the macros instead of over
them::

     423.4 ^ reader[0].u_request_queue.candidate_address[1]$_DFFE_PP_/CLK
     575.8 v .../QN                      33.3 fF, slew 332.5
    1535.5 ^ place3449/Y (BUFx10)        48.9 fF
    1745.5 ^ u_ram5.u_macro/addr_in[5]   slew 472.3, wire 210.0 ps
    -597.9   slack (VIOLATED)

Repair on that estimate did not finish. Design repair spent 18 minutes in its
first round, since every repeater on a long net sent the router back to that
net, and setup repair had not ended its first pass after six minutes. The
stage now repairs design on the placement estimate, and the partition's runs
skip the repair at global route (``GRT_REPAIR=0``), so that a detailed route
and GDS exist for a first sign-off run. The setup miss stands open for a
repair on the routed database.
