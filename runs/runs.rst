Runs
====

Every flow run that decided something, in order. Timing is setup at the slow
corner with placement parasitics: with ideal clocks after placement, and with
the built tree after the clock tree stage, where hold (in ps) is the worst over
SS and FF. From d8b8628 on, the place stage ends with setup repair. Detailed
routing and DRC have not been reached yet. Areas are the placed design area
(cells, taps and macros). The top's overflow treats the partitions as blocked.
Records: placement (``placement.rst``), floorplan check
(``floorplan_check.rst``), mutants (``mutants.rst``), coverage
(``coverage.rst``), the partition after placement (``sbuf_bank_route.rst``),
the return queue head and macro clocks (``return_head.rst``), the top's
placed timing (``top_timing.rst``), the top's return path
(``return_path.rst``), the third build of both levels
(``third_pass.rst``), the floorplan revision's ECO on the top of that build
(``eco.rst``), the request queue proof (``queue_proof.rst``), the closure
pass (``closure.rst``) and the hand-off views (``handoff.rst``).

=========  =========  ==================  ===========  =============  ======  =========  ===  ===========
level      RTL        stage reached       WNS (ps)     TNS (ps)       hold    overflow   DRC  area (um2)
=========  =========  ==================  ===========  =============  ======  =========  ===  ===========
sbuf_bank  969c76b    global placement    -44.6        -3,285.2       --      --         --   13,129
sbuf_bank  44ea414    trial global route  +54.8        0              --      36,890     --   13,719
sbuf       44ea414    global placement    -303.8       -52,400        --      --         --   111,201
sbuf_bank  d887851    trial global route  +54.3        0              --      7,096      --   13,826
sbuf       d887851    trial global route  -212.0       -39,987.2      --      0          --   115,425
sbuf       e414593    global placement    -240.9       -35,455.9      --      --         --   115,478
sbuf_bank  d8b8628    trial global route  +52.9        0              --      403        --   13,824
sbuf_bank  d8b8628    clock tree          -136.2       -794.9         -19     --         --   14,363
sbuf       d8b8628    global placement    -170.0       -33,816.2      --      --         --   115,503
sbuf_bank  379913e    clock tree          -131.0       --             --      --         --   --
sbuf_bank  0e0b946    clock tree          -134.8       -61,750.9      -1.4    --         --   --
sbuf_bank  98ad79c    global placement    -53.2        -12,680.4      --      --         --   13,927
sbuf_bank  98ad79c    clock tree          -43.8        -9,397.8       -4.0    --         --   --
sbuf       cbf0fd7    global placement    -111.7       -1,955.9       --      --         --   --
sbuf_bank  dbef2af    global placement    -16.8        -945.0         --      --         --   14,320
sbuf_bank  dbef2af    clock tree          -22.7        -2,743.2       -10.8   --         --   14,831
sbuf_bank  dbef2af    global route        stopped      --             --      not clear  --   --
sbuf       743d622    global placement    -59.2        -1,185.9       --      --         --   115,982
sbuf       4b2237a    global placement    -107.7       -236.9         --      --         --   --
sbuf_bank  9904193    clock tree          -21.3        -942.3         -11.9   5,828*     --   14,636
sbuf_bank  acadcf5    clock tree          -77.7        -19,587.1      -6.5    66         --   --
sbuf       957d05b    global placement    -52.7        -1,087.2       --      --         --   --
sbuf_bank  81d3fbb    clock tree          +0.3         0              -23.2   0          --   14,703
sbuf_bank  81d3fbb    global route        -597.9       -613,116.5     -118    0          --   14,703
sbuf_bank  409415b    sign-off (SS)       -792.4       -888,100       -115    0          9    --
sbuf       81d3fbb    global placement    -142.9       -12,274.8      --      --         --   --
sbuf       409415b    clock tree          -618.8       -362,717.7     -497    --         --   --
sbuf       409415b    repair              -412.1       -306,659.9     +10     --         --   --
sbuf       409415b    global route        -606.9       -380,706.4     -72     0          --   --
sbuf       ed7e704    global placement    -106.2       -8,716.0       --      --         --   120,490
sbuf_bank  460f1d4    global route        stopped      --             --      4,891      --   --
sbuf       ed7e704    repair              -399.7       -277,671.9     -15.6   --         --   --
sbuf       251dadc    global route        -393.2       -302,452.3     -21.8   0          --   --
sbuf_bank  e3fbf92    global route        stopped      --             --      2,508      --   --
sbuf_bank  1dd8026    clock tree          -48.4        -740.4         +7.5    --         --   14,736
sbuf_bank  1dd8026    global route        -637.1       -462,114.0     -105    0          --   14,736
sbuf       251dadc    sign-off (SS)       -428.9       -327,400       -13     0          0    --
sbuf_bank  1dd8026    sign-off (SS)       -735.9       -726,600       -109    0          1    --
sbuf_bank  c2ad9ce    global placement    -32.0        -415.3         --      --         --   --
sbuf       c2ad9ce    global placement    -410.2       -106,501.4     --      --         --   --
sbuf_bank  8b52655    global placement    -18.5        -231.9         --      --         --   14,381
sbuf       8b52655    global placement    +0.1         0              --      --         --   121,186
sbuf_bank  8b52655    clock tree          -27.8        -470.2         +10.0   --         --   14,747
sbuf_bank  8b52655    global route        -398.5       -328,344.2     -83.5   0          --   14,747
sbuf_bank  8b52655    sign-off (SS)       -501.7       -513,800       -70.5   0          9    --
sbuf       8b52655    clock tree          -514.8       -235,843.6     -400.4  --         --   --
sbuf       8b52655    repair              -186.4       -152,150.1     +9.9    --         --   121,565
sbuf       8b52655    global route        -249.2       -172,328.7     -76.3   0          --   121,565
sbuf       8b52655    sign-off (SS)       -304.9       -198,400       -65.6   0          --   --
sbuf       8dc2e78    clock tree          -514.8       -235,830.8     -400.4  --         --   --
sbuf       8dc2e78    repair              -186.4       -152,177.7     +9.9    --         --   121,565
sbuf       8dc2e78    global route        -236.4       -158,326.9     -56.2   0          --   121,565
sbuf       8dc2e78    sign-off (SS)       -291.6       -190,100       -57.0   0          10   --
sbuf_bank  c07b7c5    clock tree          -20.1        -243.2         +10.0   --         --   14,739
sbuf_bank  c07b7c5    global route        -410.0       -326,814.0     -27.8   0          --   14,739
sbuf_bank  c07b7c5    detailed route      -524.8       -559,100.5     -29.0   --         7    --
sbuf_bank  869a7ae    sign-off (SS)       -321.3       -172,500       -13.0   --         83   --
sbuf_eco   d06e9c7    sign-off (SS)       -304.9       -199,700       -65.6   --         --   --
sbuf_bank  5d1b816    clock tree          -20.1        -243.2         +10.0   --         --   14,739
sbuf_bank  5d1b816    global route        -410.0       -326,814.0     -27.8   0          --   14,739
sbuf_bank  5d1b816    detailed route      -524.8       -559,100.5     -29.0   --         7    --
sbuf_bank  5d1b816    routed repair       -481.5       -797,182.6     -33.1   --         83   14,836
sbuf_bank  5d1b816    sign-off (SS)       -321.3       -172,500       -13.0   --         83   --
sbuf       4bfdd8c    repair              -75.6        -6,258.6       +10.0   --         --   121,584
sbuf       4bfdd8c    global route        -117.0       -35,717.1      -9.2    0          --   121,584
sbuf_bank  7b4be25    global placement    -4.3         -19.3          --      --         --   14,057
sbuf_bank  7b4be25    clock tree          -12.0        -81.8          +10.0   --         --   14,399
sbuf_bank  7b4be25    global route        -376.3       -38,200.4      -24.3   0          --   14,399
sbuf_bank  7b4be25    detailed route      -505.1       -80,826.2      -38.1   --         169  --
sbuf       7b4be25    global placement    0.0          0.0            --      --         --   121,189
sbuf_bank  98090f9    routed repair       -377.1       -27,050.4      -38.1   --         169  --
sbuf_bank  98090f9    sign-off (SS)       -377.1       -28,150        -38.1   --         169  --
sbuf       98090f9    clock tree          -131.3       -34,025.5      -146.7  --         --   --
sbuf       98090f9    repair              -55.7        -2,157.9       +10.0   --         --   121,545
sbuf       98090f9    global route        -82.7        -14,326.2      -27.1   0          --   121,545
sbuf_bank  0690afe    global placement    -4.3         -19.3          --      --         --   14,057
sbuf_bank  0690afe    clock tree          -12.0        -81.8          +10.0   --         --   14,399
sbuf_bank  0690afe    global route        -320.3       -32,080.3      -16.2   0          --   14,399
sbuf_bank  0690afe    trial global route  --           --             --      43,527     --   14,427
sbuf_bank  0690afe    detailed route      -470.8       -66,804.7      -21.9   --         123  --
sbuf_bank  0690afe    routed repair       -307.0       -22,071.8      -21.9   --         123  14,399
sbuf_bank  0690afe    sign-off (SS)       -307.0       -22,170        -21.9   --         123  --
sbuf       0690afe    global placement    +0.8         0.0            --      --         --   121,170
sbuf       0690afe    clock tree          -139.5       -38,581.7      -148.7  --         --   --
sbuf       0690afe    repair              -63.2        -1,346.9       +10.0   --         --   121,575
sbuf       0690afe    global route        -90.2        -16,535.8      -23.7   0          --   121,575
sbuf       0690afe    detailed route      -133.8       -39,805.6      -25.8   --         0    --
sbuf       0690afe    routed repair       -36.9        -529.1         -25.8   --         0    121,575
sbuf_eco   0690afe    detailed route      -37.4        --             -25.8   --         0    --
sbuf_eco   3f46f98    detailed route      --           --             --      --         0    --
sbuf_bank  ce368f1    trial global route  -289.5       -18,458.1      -50.1   0          --   --
sbuf_bank  ce368f1    trial global route  -297.1       -14,892.3      -65.0   0          --   --
sbuf_bank  da6655c    global placement    -27.2        -350.7         --      --         --   14,173
sbuf_bank  da6655c    clock tree          -12.6        -92.2          +10.0   --         --   14,504
sbuf_bank  da6655c    global route        -92.2        -9,811.0       -30.6   0          --   14,504
sbuf_bank  da6655c    detailed route      -93.0        -7,883.0       -39.0   --         406  --
sbuf_bank  da6655c    routed repair       -23.6        -328.6         -39.0   --         406  14,504
sbuf_bank  2e97395    trial global route  -164.0       -4,605.3       -74.1   0          --   --
sbuf_bank  703ee91    global placement    -35.3        -460.1         --      --         --   14,175
sbuf_bank  703ee91    clock tree          -8.2         -67.2          +10.0   --         --   14,509
sbuf_bank  703ee91    global route        -76.1        -7,298.8       -28.9   0          --   14,509
sbuf_bank  703ee91    detailed route      -176.7       -37,285.7      -27.4   --         195  --
sbuf_bank  703ee91    routed repair       -154.3       -3,630.0       -27.4   --         195  14,509
sbuf_bank  703ee91    sign-off (SS)       -154.3       -4,050         -27.4   --         195  --
sbuf       2ffe7bc    global placement    +0.1         0.0            --      --         --   121,191
sbuf       2ffe7bc    clock tree          -134.3       -28,200.6      -174.0  --         --   --
sbuf       2ffe7bc    repair              -61.9        -1,509.0       +10.1   --         --   --
sbuf       2ffe7bc    global route        -124.9       -18,996.3      -2.2    0          --   --
sbuf       2ffe7bc    detailed route      -197.2       -44,800.0      -25.1   --         0    --
sbuf       2ffe7bc    routed repair       -66.5        -2,166.1       -25.0   --         0    121,561
sbuf_bank  48fef40    global placement    -57.2        -727.8         --      --         --   14,208
sbuf_bank  48fef40    clock tree          -25.3        -427.1         +10.0   --         --   14,526
sbuf_bank  48fef40    global route        -92.6        -17,859.6      -24.0   0          --   14,526
sbuf_bank  48fef40    detailed route      -133.9       -22,074.1      -23.5   --         26   --
sbuf_bank  48fef40    routed repair       -92.8        -2,708.8       -23.5   --         26   14,526
sbuf_bank  48fef40    sign-off (SS)       -92.8        -2,214         -23.5   --         26   --
sbuf_bank  992fc21    global placement    -57.2        -727.8         --      --         --   14,208
sbuf_bank  992fc21    clock tree          -25.3        -427.1         +10.0   --         --   14,526
sbuf_bank  992fc21    global route        -86.8        -22,126.4      -39.4   0          --   14,526
sbuf_bank  992fc21    detailed route      -96.9        -23,026.0      -40.1   --         8    --
sbuf_bank  992fc21    routed repair       -77.3        -4,085.0       -40.1   --         8    14,526
sbuf_bank  992fc21    sign-off (SS)       -77.3        -2,815         -40.1   --         8    --
sbuf       2ffe7bc    sign-off (SS)       -66.5        -2,029         -27.8   --         0    --
sbuf_eco   2ffe7bc    detailed route      -66.4        --             -25.4   --         0    --
sbuf_eco   2ffe7bc    sign-off (SS)       -66.4        -2,015         -28.4   --         0    --
sbuf       7c31b4f    global placement    -33.3        -69.3          --      --         --   121,173
sbuf       7c31b4f    clock tree          -108.9       -45,714.1      -130.7  --         --   --
sbuf       7c31b4f    repair              -11.4        -94.2          +10.1   --         --   121,599
sbuf       7c31b4f    global route        -100.8       -31,719.1      -74.2   0          --   --
sbuf       7c31b4f    detailed route      -186.2       -71,220.2      -93.0   --         0    --
sbuf       7c31b4f    routed repair       -50.3        -3,698.3       -92.6   --         0    121,599
sbuf       7c31b4f    routed hold repair  -363.2       -67,830.0      +6.1    --         1    121,662
sbuf       5b19459    routed hold repair  -337.3       -16,692.1      +5.2    --         0    121,665
sbuf       5b19459    sign-off (SS)       -337.3       -15,620        +5.2    --         0    --
sbuf_eco   5b19459    detailed route      -336.9       --             +0.6    --         0    --
sbuf_eco   5b19459    sign-off (SS)       -336.9       -15,400        +5.3    --         0    --
sbuf       96cd579    clock tree          -207.3       -28,836.1      -160.6  --         --   --
sbuf       96cd579    repair              -56.6        -881.5         +10.1   --         --   121,605
sbuf       96cd579    global route        -115.2       -31,477.9      -51.5   0          --   --
sbuf       96cd579    detailed route      -157.9       -56,276.5      -40.8   --         1    --
sbuf       96cd579    routed repair       -54.6        -1,558.0       -40.8   --         1    121,605
sbuf       96cd579    routed hold repair  -237.6       -15,929.9      -33.7   --         0    121,683
sbuf       96cd579    sign-off (SS)       -237.6       -15,610        -33.7   --         0    --
=========  =========  ==================  ===========  =============  ======  =========  ===  ===========

From 9904193 on, the tree stage groups the scan chains by clock leaf. The
overflow marked * is a global route with the overflow allowed and ten extra
rounds, run outside the flow for its congestion report; the others are the
flow's global route, which stops on any overflow after 50 rounds. The
partition is 111.78 um tall from acadcf5 on. The global route row times the
routed estimate before any repair; the sign-off row is ``signoff run`` on the
GDS (hold at FF, DRC the router's violations, which the layout deck passed).
``signoff.csv`` holds the figures of the last recorded sign-off run of each
level, as ``signoff run --record`` writes them. Records of the first pass:
``sbuf_bank_grt.rst`` and ``first_pass.rst``; of the second:
``second_pass.rst``. In the second pass the top's rows of ed7e704 and 251dadc
are one build (the global route setting of 251dadc on the flow of ed7e704,
RTL b8eb6ff, partition of 409415b); the partition's rows of 460f1d4, e3fbf92
and 1dd8026 are trials built in a second checkout, the last one taken to GDS
and sign-off. The top's sign-off row gives its func setup; the run's recorded
setup figure (-6.10 ns) is the shift mode's reset port.

The first partition run used ``RETURN_DEPTH`` 4 and a return queue whose head
went through a multiplexer to the pins; the depth was then set to 6 and the
heads registered. From d8b8628 on, the partition's global route keeps 10% of
the tracks back instead of 25%. Its clock tree row is the flow mode with the
tree built and placement parasitics, with setup at SS and hold (in ps) over SS
and FF. The top's placement figures, and the partition's from 98ad79c on, are
for the func mode (``make bank-place-func``, ``make top-place-func``); the
flow mode, which leaves ``scan_en`` free, read worse on the scan enable tree
until dae6b25.

The rows of 5d1b816 and 4bfdd8c are the rebuild of both levels from synthesis
on a new machine, every stage on 12 threads (runs/closure.rst). The rows of 7b4be25
are the partition on the RTL without request queue slots (c4d001c), with the
M3 pairs at the pin corners cut and 5% of the tracks kept back from its global
route, and the top placed on its abstract; the detailed route row is timed on
the routed partition's own extraction. The rows of 98090f9 carry that build on
through the repair stage that swaps threshold voltage only, sign-off, and the
top from its tree stage to its global route, on the same placement. The routed
repair row is the partition's repair stage timed on its own extraction after
the full reroute; the sign-off row is ``signoff run`` on that partition.

The rows of 0690afe are the partition built again from synthesis with the
grid's M5 pairs at the channel row ends and the tree stage that moves a
register off a net of leaf buffers, on eight threads up to the global route.
Its trial global route row is a trial step, not kept, that moved channel
cells with a net to another channel down into the band (six threads); its
placement and tree stage read -30.4 and -8.1 ps, and its global route kept
43,527 edges over after 50 extra rounds (runs/closure.rst). The detailed route
row of 0690afe is timed on the routed partition's own extraction, before the
repair stage's threshold voltage swap; its DRC column is the router's count.
The top's rows of 0690afe are the top built again from its floorplan on that
partition, every stage on twelve threads, timed the same way after routing.
The ECO row of 0690afe is ``make eco-finish`` on that top (eight threads),
timed on the revision's routed wires (runs/eco.rst).

The row of 3f46f98 is the ECO again on the same top with a hold margin of
30 ps; sign-off's slack check alone on it read the base's misses only
(runs/eco.rst). The partition's rows of ce368f1 to 703ee91 are the channel
split (runs/closure.rst, "Nets between pin channels, split"), eight threads
from synthesis: the two trial rows of ce368f1 ran on that commit with the
split's first and second forms added but not yet committed, without the strip
closed (the repair removing the split buffers, then keeping them); da6655c adds the
closed strip above the macros and was taken to its repair stage, whose
netlist named nets and cells alike; 2e97395 (branch spread) spread the buffers over 10 um of
the band's height and was dropped; 703ee91 spreads them over the channel's
width, with the nets named apart.
The top's rows of 2ffe7bc are the top's stages on the partition of 703ee91,
twelve threads, with the tree stage's gates hung again at its end; its
detailed route row is timed on the routed top's own extraction before the
repair stage's threshold voltage swap. The partition's rows of 48fef40 time
every stage on the wire RC scaled to the partition's extraction
(``flow/scripts/rc.tcl``), so they read heavier than the rows above for the
same wires: the global route of 703ee91 reads -128.1 ps on the scaled values
against -76.1 ps on the platform's, and that of 48fef40 -80.1 ps on the
platform's. Eight threads pinned to three cores, from placement (to eleven
for part of the route). The sign-off rows of 48fef40, 2ffe7bc and the
revision are ``signoff run`` on each level's GDS (hold at FF).


The top's rows of 7c31b4f are the top built from synthesis on the partition
of 48fef40 (twelve threads pinned to twelve cores), with the top grid of
2ad6d41 and the tree aimed at the partition registers' mean (75dc337); its
routed rows are timed on the flow's extraction, the routed repair row after
the threshold voltage swap. The routed hold repair rows are the stage that
repairs hold, slew and capacitance on the routed wires and routes the
changed nets again (``top-fix``); at 7c31b4f it timed changed nets with no
wire, which 5b19459 corrects (runs/closure.rst, "Top on the partition of
48fef40").

The revision's rows of 5b19459 are ``make eco-finish`` at f46719e on the top
of 5b19459 (twelve threads), timed on its routed wires, and its ``signoff
run`` (runs/eco.rst).

The top's rows of 96cd579 are the top built again from synthesis on the RTL
of cfffc1c, with the sample reset register, on the partition of 48fef40 built
again at 1d3d593 (eight threads, the same figures as 48fef40). The top's stages
ran on twelve threads, up to the routed repair at 1d3d593 and from the routed
hold repair on at 96cd579, whose flow inputs are the same. The routed hold
repair row is timed after the second threshold voltage swap of 4c65985, on
the rerouted wires (runs/closure.rst, "Top with the sample reset register").

The partition's rows of 992fc21 are the partition built again from its power
grid with every supply shape on M3 and M4 on the routing tracks, eight
threads, the other stages' inputs those of 48fef40; its placement and tree
rows equal those of 48fef40 (runs/closure.rst, "M3 gaps at the supply
stacks").
