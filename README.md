# Chungju-SBUF

Chungju-SBUF is the dual-rate sample buffer of a disk read channel. Equalized samples arrive
eight at a time on the zone-dependent sample clock, are packed into 128-bit words, cross to the
1.125 GHz core clock through an elastic FIFO and are written into a 1 Mbit circular store held
in four hardened bank partitions. Four reader engines replay any committed part of the last 32
sectors, each at eight samples per core cycle, while the host buffer bus crosses the block in
exactly two core cycles. The block is built in ASAP7 with the ORFS platform's fakeram macros.

The design is **not signed off**. Both levels have been taken to GDS and judged by `signoff run`
(runs/closure.rst); every figure below names its run's commit. runs/signoff.csv holds the last
recorded sign-off figures of each level, the partition of 48fef40 (whose record check the
partition of 992fc21 passes) and the top and revision of 96cd579.

The partition of record is `sbuf_bank` built by the flow of 992fc21 (RTL c4d001c, eight threads;
the flow of 8f0bc21 writes the same power grid database, so no later stage runs again):
its wire estimates are scaled to its own extraction (flow/scripts/rc.tcl), every scan output has
a port buffer of its own, and every supply shape on M3 and M4 covers whole routing tracks, so
that no track runs closer than the least gap beside one. Its `signoff run` ended SIGNOFF OPEN
with 24 checks passed (drc, clocks, coverage, mutants, equivalence, gate-level, bench, record,
power 55.9 mW among them). Open: setup -77.3 ps at SS (109 endpoints), hold -40.1 ps at FF
(66 endpoints), 103 slew pins, 8 router violations at the second pin channel's mouth and the
macros' lower pin corners with 4 LVS shorts, and IR (0.553% against 0.5%, at the tree's root
buffer). The own whole-layout spacing check (`make metal-space-bank`) finds no M1 to M3 gap
under 18 nm; on the partition built by the flow of 48fef40 it found nine M3 gaps of 15 and 3 nm
beside the supply stacks' pads, which the sign-off drc check does not see (see Open).

The top of record is the top built by the flow of 96cd579 (twelve threads, RTL cfffc1c, with the
sample reset register) on the partition of 48fef40, with M6 straps every 2.7 um over the
partitions, its tree aimed at the partition registers' mean clock arrival, and a repair stage on
the routed wires that repairs hold, slew and capacitance, routes only the changed nets again and
swaps threshold voltage once more (`top-fix`). It routed clean, and its `signoff run` ended SIGNOFF
FAIL with 23 checks passed (LVS, routing, equivalence, gate-level, bench, coverage, mutants, power
271.1 mW among them) and record failed, as the figures moved (rewritten with `--record`). Open:
setup -237.6 ps at SS (249 endpoints; -337.3 ps on the top of 5b19459), hold -33.7 ps at FF at four
registers of reader 0, whose leaf clock net the repair stage routed again after its legalization
moved one of them, port register skew 92.5 ps, clock slew 159.7 ps at `ready_east`, 144 slew pins,
IR drop 2.95% VDD and 3.59% VSS at the fifo's register files, and the partition's own OPEN with its
6 DRC markers; the top's own wiring has none. The top was not built again on the partition of
992fc21: its GDS holds four copies of the partition of 48fef40, whose flow, built again at bd5b006 with
the same stage figures, held the nine M3 gaps that `make metal-space-bank` found (the top's GDS
itself was not measured; it was not built on this machine). The floorplan-revision ECO on this top (eco/, at
96cd579) routed clean with 1,014 cells added, resized or moved (limit 1,500, no clock or partition
cell), and every path that it moves meets setup and hold on its routed wires. Its `signoff run`
ended SIGNOFF FAIL with 24 checks passed (frozen among them) on the base's misses, and record
failed as the figures moved. Release 1.0 is not made.

**RTL freeze** is declared at 446da42. Later RTL changes need a reason from a report, a review or
a failing test, named in their commit. Two such changes stand. The request queue proof
(runs/queue_proof.rst) showed that no request queue slot ever fills, and the slots were removed
for it at c4d001c. At cfffc1c the sample reset reaches the packer and the FIFO's write half
through a register on smp_clk (`smp_rst_q1`): taken straight from the reset synchronizer, a
sample reset falling inside the setup window of a write edge could split the FIFO write pointer
between two counts, and the core half then delivered stale entries (`make reset-split` fails 10 of
10 mixes on the RTL before it, runs/reset_split.rst). The partition's RTL is that of c4d001c; the
top's is that of cfffc1c. Each figure below names the commit of the run that made it.

![Routed top level, cell density](runs/sbuf_final.png)

The picture is the routed top of the build of 96cd579 on the partition of 48fef40 (`make
top-final-picture`, cell density, reduced to 32 colours): four partitions around the spine, the
readers' lanes dense in the spine's middle, and the port columns at the west and east edges. The
placements of 8b52655 are `runs/sbuf_place.png` and `runs/sbuf_bank_place.png`; the routed
partition of 992fc21 is `runs/sbuf_bank_final.png` (`make bank-final-picture`, cell density,
reduced to 32 colours), the split buffers' rows under the four channels' mouths.

## Targets and results

Figures name the run that made them; every timing figure rests on the typical-only fakeram
views and is an estimate.

| target | specification | measured | run (commit) |
|---|---|---|---|
| reader rate, workload (four readers, whole sectors, writer at 600 MHz) | 8.0 samples per cycle | 8.0 | make coverage (0941df1); top sign-off (a4d0782) |
| command to first beat | at most 10 cycles; 18 for a command retired after its lookup answer and before its first beat | 10 at most; 18 at most for the retired command | make coverage (0941df1); top sign-off (a4d0782); make latency-retire (252b257) |
| bench runs on the RTL | all pass | 12 of 12 (17 of 17 items) | top sign-off (a4d0782); make bench (7123911) |
| bench with the partitions' port rules checked | all pass | 12 of 12 | make bench-rules (7123911) |
| no request reaches a waiting request queue head under the port rules | proof | proved by k-induction at depth 10 | make proof-queue (7123911) |
| line and branch coverage, whole block | 90% each | 100% and 100% (864 of 864, 465 of 465); 98.8% and 98.4% with the slots | make coverage (9f6c4c1); with the slots make coverage (0941df1) and top sign-off (a4d0782) |
| branch coverage, partition's own modules | 90% | 100% (48 of 48); 89.2% (66 of 74) with the slots, whose eight arms never act | signoff --only lock,design,bench,coverage,mutants (11b5a1b), and the full partition sign-off (0690afe) passes its coverage check; with the slots partition sign-off (8b52655) |
| mutants caught, whole block | 26 of 30, 14 of 20 in control | 28 of 30, 19 of 20 (survivors 18, 28 and 102); 25 of 30, 14 of 20 with the slots | top sign-off (0690afe) and make mutants (11b5a1b); with the slots top sign-off (a4d0782) |
| mutants caught, partition's own draw | 26 of 30, 14 of 20 in control | 28 of 30, 20 of 20; 25 of 30 before the latency cases of 9f6c4c1; 20 of 30, 13 of 20 with the slots | signoff --only lock,design,bench,mutants (9f6c4c1, and 3793218 before), and the full partition sign-off (0690afe) passes its mutants check with the same survivors 21 and 28; with the slots partition sign-off (8b52655) |
| no control output unknown after any reset | none | none of 4,619 samples | make four-state (9402634, 11b5a1b and 14d26c6) |
| scan shift through every chain | all chains | partition 4 of 4 (4,027 flops, longest 1,007; 992fc21 and 48fef40); top 22 of 22 (20,680 flops with the sample reset register, longest 1,007, 2,030 cycles) on the top of 96cd579, and 20,679 on the tops of 5b19459 and 2ffe7bc; the revision 22 of 22 on all three tops | make scan-shift (96cd579, partition rebuilt at 1d3d593) and make scan-shift-eco (96cd579); make scan-shift-bank (992fc21, 48fef40, 703ee91), make scan-shift-top (5b19459); make scan-shift-top and make scan-shift-eco on the top of 2ffe7bc; both at 0690afe |
| partition size, synthesized and placed | about 21,000 cells | 17,957 and 20,772 at `RETURN_DEPTH` 6 (placed with 2,186 taps) | make bank-place (8b52655) |
| top's own cells, synthesized and placed | about 16,000 (placed about 23,000) | 33,594 synthesized; 52,456 placed with the partitions, fakeregfiles and taps | top sign-off size check and make top-place (0690afe) |
| partition outline | at most 28,700 um2 | 255.96 x 111.78 um (28,611 um2), 51.1% placed | partition sign-off (8b52655) |
| top outline | at most 171,000 um2, about 2:1 | 566.14 x 301.86 um (170,895 um2), 1.88:1 | top sign-off (a4d0782) |
| partition global route | no overflow | 0 after 7 extra rounds with the supply metal on the tracks (setup -86.8 ps, hold -39.4 ps on the scaled estimate); 0 after 11 with the scaled estimates (setup -92.6 ps, hold -24.0 ps on the scaled estimate; -80.1 ps on the platform's values; placement -57.2 ps); 0 with the channel split (setup -76.1 ps, hold -28.9 ps on the routed estimate; placement -35.3 ps); 0 after 15 extra rounds with 5% of the tracks kept back at 0690afe (setup -320.3 ps) | make bank-grt (992fc21, 48fef40 and 703ee91, eight threads; 0690afe) |
| partition detailed route | no violation | 8 left after 20 passes with the supply metal on the tracks, at the second pin channel's mouth and the macros' lower pin corners; 26 with the scaled estimates, all at the second pin channel's mouth; 195 with the channel split alone, all at the channels' mouths; 406 with the split buffers in one row; 123 at 0690afe | make bank-route (992fc21, 48fef40 and 703ee91, eight threads, 48fef40 pinned to three to eleven cores; da6655c; 0690afe) |
| partition setup and hold, signed off, SS/FF | 0 ps | setup -77.3 ps (109 endpoints, 2.82 ns in all), hold -40.1 ps (66 endpoints) with the supply metal on the tracks; -92.8 ps (126 endpoints, 2.21 ns in all), hold -23.5 ps (24 endpoints) with the scaled estimates; -154.3 ps and -27.4 ps with the channel split alone; -307.0 ps and -21.9 ps at 0690afe | partition sign-off (992fc21, 48fef40, 703ee91 and 0690afe, RTL c4d001c) |
| partition clock slew at TT, port register skew at SS | 60 ps, 44 ps | 30.7 ps and 43.3 ps with the supply metal on the tracks; 24.4 ps and 26.9 ps with the scaled estimates; 18.4 ps and 31.0 ps with the channel split alone; 32.3 ps and 22.4 ps at 0690afe | partition sign-off (992fc21, 48fef40, 703ee91 and 0690afe, RTL c4d001c) |
| partition IR drop | 0.5% | 0.553% VDD, 0.475% VSS at the tree's root buffer with the supply metal on the tracks (fails); 0.583% VDD, 0.502% VSS at the tree's root buffer with the scaled estimates (fails); 0.315% and 0.378% with the channel split alone; 0.309% and 0.371% at 0690afe | partition sign-off (992fc21, 48fef40, 703ee91 and 0690afe, RTL c4d001c) |
| partition DRC (layout deck) | clean | none on the windows drawn by the sign-off run and by seeds 1 and 2, with the supply metal on the tracks; 6 markers (two M4.AUX.3, four M4.S.1) at the second pin channel's mouth with the scaled estimates; 28 in five rules with the channel split alone; 8 at 0690afe | partition sign-off (992fc21, 48fef40, 703ee91 and 0690afe, RTL c4d001c) |
| partition LVS | clean | 4 shorts with the supply metal on the tracks; 7 shorts at the second pin channel's mouth with the scaled estimates; 27 with the channel split alone; 15 at 0690afe | partition sign-off (992fc21, 48fef40, 703ee91 and 0690afe, RTL c4d001c) |
| partition power | -- | 55.9 mW (every build since 0690afe) | partition sign-off (992fc21, 48fef40, 703ee91 and 0690afe, RTL c4d001c) |
| partition metal spacing, M1 to M3, whole layout | no gap under 18 nm | none with the supply metal on the tracks; 9 M3 gaps of 15 and 3 nm beside the supply stacks' pads at the second pin channel's mouth on the partition of 48fef40's flow | make metal-space-bank (992fc21; bd5b006, the flow of 48fef40) |
| partition setup slack after placement, SS, func | no worse than -44 ps | -18.5 ps (22 endpoints, all on the pop) | make bank-place-func (8b52655) |
| top setup slack after placement, SS, func | no worse than -44 ps | +0.1 ps, no failing endpoint | make top-place-func (8b52655) |
| top global route | no overflow | 0 on the partition of 48fef40 (setup -115.2 ps, hold -51.5 ps on the routed estimate; -100.8 ps and -74.2 ps at 7c31b4f); 0 on that of 703ee91 (setup -124.9 ps, hold -2.2 ps); 0 after 11 extra rounds on that of 0690afe (setup -90.2 ps, hold -23.7 ps) | make top-grt (1d3d593, RTL cfffc1c; 7c31b4f, 2ffe7bc, 0690afe) |
| top detailed route | no violation | 1 after the route stage, and 0 after the routed repair stage routed 1,289 nets again, on the partition of 48fef40 (0 and 0 after 1,122 nets at 5b19459); 0 on the partitions of 703ee91 and 0690afe | make top-route (1d3d593), make top-fix (96cd579, 5b19459); make top-route (2ffe7bc, 0690afe) |
| top setup and hold, signed off, SS/FF, func | 0 ps | setup -237.6 ps (249 endpoints, 15.61 ns in all), hold -33.7 ps (4 endpoints at reader 0's select[7] registers) on the partition of 48fef40, where the routed top read -54.6 ps and -40.8 ps before the routed repair stage; -337.3 ps and +5.2 ps on the top of 5b19459; -66.5 ps and -27.8 ps on the partition of 703ee91; -41.8 ps and -25.8 ps on that of 0690afe | top sign-off (96cd579; 5b19459, 2ffe7bc, 0690afe) |
| top clock slew at TT, port register skew at SS | 60 ps, 44 ps | 159.7 ps (26 pins, worst ready_east), 92.5 ps (465 of 1,258 port registers, worst the host bus second stage, early) on the partition of 48fef40; 128.7 ps and 82.1 ps on the top of 5b19459; 145.6 ps and 91.3 ps on that of 703ee91; 166.2 ps and 100.2 ps at 0690afe | top sign-off (96cd579; 5b19459, 2ffe7bc, 0690afe) |
| top LVS | clean | clean | top sign-off (96cd579; 5b19459, 2ffe7bc, 0690afe) |
| top IR drop | 2.5% | 2.95% VDD, 3.59% VSS at the fifo's register files at the west edge, with M6 over the partitions every 2.7 um and the top's M5 every 5.4 um; 7.38% and 7.37% at u_bank3 on the earlier grid (7.38% and 7.36% at 0690afe) | top sign-off (96cd579 and 5b19459; 2ffe7bc, 0690afe) |
| top DRC (layout deck) | clean | 6 markers (two M4.AUX.3, four M4.S.1), inside a partition: the partition of 48fef40's own six at its second pin channel's mouth; 27 with the partition of 703ee91; ten at 0690afe | top sign-off (96cd579 and 5b19459; 2ffe7bc, 0690afe) |
| flat skew and timing across both levels | 100 ps skew, 0 ps slack | skew 224.2 ps at SS (181.0 at TT, 157.3 at FF); setup -237.6 ps at SS, hold -33.7 ps at FF (218 endpoints, the top's four and the partitions' own); clock slew over 60 ps at 314 pins at SS, worst 251.3 ps at u_bank2's u_ram0 macro clock buffer input; Vt mix passes (SLVT 12.1% at the top, 9.5% in each partition); partition floorplan check passes (on the top of 96cd579 and the partition of 48fef40); on the top of 5b19459 skew 226.8 ps, setup -337.3 ps, hold -22.8 ps, 316 clock pins over; on the top of 2ffe7bc skew 248.1 ps, setup -152.1 ps, hold -61.9 ps, 272 clock pins over | make checks (96cd579; 5b19459; 2ffe7bc) |
| revision ECO, cells added, resized or moved | at most 1,500, no clock or partition cell | 1,014 (317 added, 804 repeaters and hold buffers removed) on the top of 96cd579; 974 on the top of 5b19459; 985 on the top of 2ffe7bc; frozen passes | make eco-count and revision sign-off (96cd579; f46719e; 3f46f98) |
| revision setup and hold, signed off, SS/FF | 0 ps | setup -237.0 ps and hold -33.7 ps, the base's misses, on the top of 96cd579; moved paths: outputs +229.9 ps, host_out_ready into ready_east +3.1 ps, hold +15.5 ps and better; -336.9 ps and +5.3 ps on the top of 5b19459, where ready_east missed by 23.7 ps; -66.4 ps and -28.4 ps on the top of 2ffe7bc | revision sign-off (96cd579; f46719e; 3f46f98 on 2ffe7bc) |
| protocol models | no error, bound held | no error, bound reached exactly | make model (4c72f62) |

## What is closed and what is open

Closed:
- The specification, interface, design review and protocol models (doc/). The design review
  names the run and commit behind each finding.
- Full RTL of both levels, frozen at 446da42, and a self-checking bench of twelve runs that
  passes, with coverage in CI and a four-state reset run.
- A k-induction proof that no request queue slot of a partition ever fills under the port rules
  that the specification gives (runs/queue_proof.rst), with the same rules checked at every
  partition's ports in all twelve bench runs (`make bench-rules`). The slots were removed for it
  at c4d001c, and `make proof-queue` now proves that no request reaches a waiting head. Both run
  in CI.
- The whole block's mutant bars (28 of 30, 19 of 20), and the coverage bars of the block and of
  the partition's own modules (100% of lines and branches), at 11b5a1b.
- The latency of a command whose sector is retired after its lookup answer and before its first
  beat is specified, and `make latency-retire` checks it in CI (46 of 46 runs at 252b257,
  runs/latency_retire.rst).
- The partition's mutant bars (28 of 30, 20 of 20) at 9f6c4c1, with two latency cases that time
  first requests meeting at a bank. Its survivors 21 and 28 change the order of streaming
  requests, which the sign-off bench sees only as streaming word timing (runs/mutants.rst).
- Both levels through synthesis, floorplan, power grid, scan flop replacement, global placement,
  scan stitching by location, clock trees, global and detailed routing, fill, extraction and GDS,
  and a full `signoff run` on each level (runs/third_pass.rst, runs/closure.rst). The top now
  places the routed partition's abstract, and the clock gate that the tree builder clones gets its
  original's clock, so the top's gate-level, equivalence, RTL, structure, power and macro checks
  pass and its 22 scan chains shift.
- The partition's clock and IR checks pass at 0690afe: the tree stage moves a register left on a
  net of leaf buffers onto the nearest leaf (port register skew 22.4 ps against 44.4 ps), and M5
  pairs at the pin channels' row ends took the static drop to 0.31% and 0.37% against 0.5%.
- Shift mode: the reset pins are held inactive by the tester, as the specification's test section
  now states, and the shift SDC holds them constant (628e17e).
- The partition's placement estimate against its routed wires, traced (runs/closure.rst): nets
  between pin channels run round the macros through the band, and a macro clock came 142 ps late
  from a tree net far away. The macro clock source is now chosen by the length round the band
  (c07b7c5), and a repair stage runs on the routed partition's extracted wires (be691ec, with a
  full reroute since 869a7ae).
- Hand-off views of both levels as make targets, each set checked (`make handoff`,
  runs/handoff.rst, doc/integration.rst).
- The partition's wire estimates are scaled to its own extraction (flow/scripts/rc.tcl, ratios from
  scripts/wire_rc_fit.py): its global route now reads 41 ps better than its routed wires, where it
  read 100 ps better at 703ee91, and the router leaves 26 violations instead of 195 (48fef40).
- Partition supply metal on the routing tracks (992fc21): every supply shape on M3 and M4 outside
  the macros covers whole tracks, so that no track runs within the least gap beside one (`make
  supply-tracks-bank` counts 0 such track pieces on M3 and on M4, against 16,194 and 14,176 on the
  partition of 48fef40's flow). Its layout has no M1 to M3 gap under 18 nm (`make
  metal-space-bank`), against nine M3 gaps that the router had left beside the supply stacks' pads,
  and its router violations fell from 26 to 8.
- Every partition scan output has a port buffer of its own, and the stitch checks it (48fef40;
  sign-off's port buffer item passes).
- The sample reset reaches the packer and the FIFO write half through a register on smp_clk
  (cfffc1c), `make reset-split` checks it in CI, and both the top and the revision were laid out
  again on that RTL and judged by `signoff run`, which fails on the misses listed under Open
  (96cd579).
- Top supply drop at the partitions: with M6 straps every 2.7 um over the partitions and the
  top's M5 every 5.4 um (2ad6d41) the partitions no longer hold the worst drop (7.38% before);
  the worst is now 2.95% VDD and 3.59% VSS at the fifo's register files (open).

Open (signoff/pending gives each row's figure and cause):
- Top (96cd579, RTL cfffc1c, on the partition of 48fef40): setup -237.6 ps at SS (249 endpoints),
  worst reader 1's `select[2].high[2]` to its port `spare_data[4]` through a slew repair buffer
  that the routed repair stage added, whose new net carries 63.7 fF. Hold -33.7 ps at FF at four
  registers of reader 0 (`select[7]`): the stage's hold repair had met them, but its legalization
  then moved `select[7].low[1]` one row, and the leaf clock net routed again gives their clock
  pins 146.5 ps of slew and 48.1 ps of wire delay (runs/closure.rst, "Top with the sample reset
  register"). The top of 5b19459 passed hold at every corner (+5.2 ps) and read setup -337.3 ps.
  Also open: port register skew 92.5 ps (the host bus second stage early), clock slew 159.7 ps at
  `ready_east`, 144 slew pins (worst 884.2 ps), IR drop 2.95% VDD and 3.59% VSS at the fifo's
  register files (the partitions no longer hold the worst drop with M6 over them every 2.7 um),
  the partition's own OPEN, and its 6 DRC markers; LVS and routing are clean, no pin is over
  capacitance, and the top's own wiring has no marker. The top of 2ffe7bc on the partition of
  703ee91 read setup -66.5 ps, hold -27.8 ps, port register skew 91.3 ps, clock slew 145.6 ps, 260
  slew pins, IR 7.38% at the partitions and 27 DRC markers.
- Partition (992fc21, RTL c4d001c): setup -77.3 ps at SS (109 endpoints, worst reader 3's request
  queue candidate address into u_ram7's address), hold -40.1 ps at FF (66 endpoints, worst
  `write_data[2]` into u_ram0's write data, whose macro clock arrives 34 ps after the launching
  register's), 103 slew pins (worst the return queue slots' clock gate enables), 8 router
  violations (M3 and M4 spacing to the obstructions of u_ram2 and u_ram3 at their lower pin
  corners, shorts on M2 to M4 at the second pin channel's mouth) with 4 LVS shorts, and IR drop
  0.553% at the tree's root buffer, whose load grew with the tree built on the scaled clock wire
  estimate (runs/closure.rst, "M3 gaps at the supply stacks"). The partition of 48fef40 read setup
  -92.8 ps, hold -23.5 ps, 96 slew pins, 26 router violations with 6 DRC markers and 7 LVS
  shorts, IR 0.583%, and held nine M3 gaps under 18 nm beside the supply stacks' pads. Nothing repairs
  hold or slew after the tree stage, since a repair with new cells needs a reroute, and the
  partial reroute tried was stopped in its first pass. The scaled estimates took the route's loss
  against the global route from 100 ps to 41 ps (runs/closure.rst, "Wire estimates scaled to the
  extraction"). The partition of 703ee91 reads setup
  -154.3 ps, hold -27.4 ps, 199 slew pins, two scan outputs without a port buffer, 195 router
  violations, 28 DRC markers and 27 LVS shorts, and passes IR.
- The sign-off drc check (pending row `metal_space`, a 'tool:' row): it runs the flow's KLayout
  deck, whose M1.S.1 to M3.S.1 rules drop every marker that touches an edge of 36 nm or less, on a
  fifth of the die's 10 um windows (63 of the partition's 312), and it passed the partition of
  48fef40's flow with its nine M3 gaps of 15 and 3 nm. `make metal-space` (scripts/checks/
  metal_space.py) stands in: it measures every facing edge pair of M1, M2 and M3 on the whole
  layout, and `make metal-space-cases` (in CI) shows it failing on a gap of 10 nm beside a pad's
  short side edge. It does not measure corner-to-corner gaps (M3.S.6) or the larger gaps that the
  deck's M1.S.2 to M3.S.5 set where short edges meet. It passes on the partition of 992fc21; it
  was not run on the top or the revision, which were not built again on that partition.
- Flat, on the top of 96cd579 and the partition of 48fef40 (`make checks`): core_clk skew 224.2 ps
  at SS against 100 ps (the top's registers 614.3 to 793.9 ps, the partitions' pins 287.1 to 340.0
  ps with 282.6 to 357.1 ps of own insertion), setup -237.6 ps at SS, hold -33.7 ps at FF (218
  endpoints, the top's four and the partitions' own), 314 clock pins over 60 ps at SS, worst 251.3
  ps at the input of each partition's `u_ram0` macro clock buffer (224 of the 314 pins are inside
  the partitions), where the partition's own sign-off read its clock slew at 24.4 ps at TT; the
  two readings have not been reconciled. Vt mix and the floorplan check pass. On the top of
  5b19459: skew 226.8 ps, setup -337.3 ps, hold -22.8 ps, 316 clock pins over 60 ps; on the top of
  2ffe7bc: skew 248.1 ps, setup -152.1 ps, hold -61.9 ps, 272 clock pins over 60 ps.
- The top's own cells are twice the estimate (33,594 synthesized against about 16,000), mostly the
  readers' copies of the broadcast and table word that closed their timing. The specification
  restates the size per unit (Physical targets, Layers, power and size): 105,390 synthesized and
  130,321 final cells over both levels against about 100,000 planned.
- The floorplan-revision ECO on the top of 96cd579 (`make eco-finish eco-count`, twelve threads):
  routed clean; 1,014 cells added, resized or moved (317 added) against 1,500, 804 repeaters and
  hold buffers removed, no clock or macro cell changed. The four hold buffers that the base's
  repair stage put on `host_out_ready` for the base's 355 ps budget are taken off with the
  repeaters (004ffa9), and every moved path meets setup and hold on its routed wires (into
  `ready_east` +3.1 ps at SS, outputs +229.9 ps, hold +15.5 ps and better at FF; runs/eco.rst).
  Its `signoff run` (`make signoff-eco`) ended SIGNOFF FAIL with 24 checks passed, frozen among
  them with the clone gate's split buffer named `clock_split_6` for this base: setup -237.0 ps and
  hold -33.7 ps (the base's misses), port register skew 93.4 ps, clock slew 152.9 ps at TT at the
  base's moved register `select[7].low[1]`, the base's 144 slew pins, IR and 6 DRC markers inside
  a partition, and the partition's own OPEN; record failed as the figures moved (rewritten with
  `--record`).
- The floorplan-revision ECO on the top of 5b19459 (`make eco-finish`, f46719e, twelve threads):
  routed clean; `make eco-count` 974 cells added, resized or moved (281 added) against 1,500, 803
  repeaters removed, no clock or macro cell changed. Moved paths on its routed wires: outputs
  setup +332.5 ps at SS and hold +0.6 ps at FF; into the moved registers setup -23.7 ps at
  `ready_east`, whose `host_out_ready` input keeps four hold buffers that the base's repair stage
  put there for the base's 355 ps budget, against the revised 425 ps (runs/eco.rst). Its `signoff
  run` (configuration of f46719e): slack fails on the base's setup only (-336.9 ps at SS) and
  every hold item passes; port register skew 75.6 ps, clock slew 118.9 ps at TT, the base's slew
  pins and IR; frozen failed on the base's clone split buffer, which on this base is
  `clock_split_7`, not `clock_split_6`; with the name corrected (signoff/sbuf_eco.toml) `--only
  frozen` passes 4 of 4. DRC shows the base's 6 markers inside a partition. Its scan shift passes
  22 of 22 chains. Its own checks (`make checks-eco`) read flat setup -336.9 ps at SS,
  hold -22.8 ps at FF inside the partitions, skew 226.8 ps and 316 clock pins over 60 ps, as the
  base, and pass Vt mix. SIGNOFF FAIL with 23 checks passed; record rewritten (`--record`).
- The floorplan-revision ECO on the top of 2ffe7bc (`make eco-finish`, hold margin 30 ps): routed
  clean; `make eco-count` 985 cells added, resized or moved (283 added) against 1,500, 800
  repeaters removed, no clock or macro cell changed; moved paths setup +16.7 ps and hold +19.9 ps
  and better (runs/eco.rst). Its `signoff run` fails on the base's misses only: frozen passes, output
  hold passes (+22.9 ps at FF), setup -66.4 ps and input hold -28.4 ps as in the base, port register
  skew 91.3 ps, clock slew 114.0 ps at `u_apb/ready_q`, and the base's slew pins, IR and 27 DRC
  markers: SIGNOFF FAIL with 24 checks passed, and record failed (the figures moved). Its
  scan shift passes 22 of 22 chains and its hand-off set passes its check. Its own checks (`make
  checks-eco`) read flat setup -152.1 ps at SS, hold -62.0 ps at FF, skew 247.8 ps and 273 clock
  pins over 60 ps, as the base, and pass Vt mix. The earlier runs, on the top of 0690afe: `make eco-finish` with the 30 ps margin
  (3f46f98) routed clean with 981 cells, output hold +9.8 ps at FF where it had been -9.9 ps;
  and before it:
- The floorplan-revision ECO (`make eco-finish`, `make signoff-eco`, runs/eco.rst) ran by hand,
  stage by stage, on copies of the top of 8b52655: 258 pins to the east half of the north edge, the
  host bus second stage and `ready_east` moved under them onto existing leaves of the same gates,
  798 repeaters to the old pins removed, 739 cells added, resized or moved (`make eco-count`; the
  removals are counted apart), route clean. Its partial sign-off fails on the base's own misses
  (the clone, slack) and, from the ECO, port register skew 72.6 ps (base 56.1 ps). On the base of
  8dc2e78 its route had not ended. DRC, the function group, rtl, power and IR were not run on it.
  On the base of 0690afe, `make eco-finish` stopped in its detailed route on a pin without access
  (DRT-1231, the scan enable of a reader register that the ECO did not touch); the stage now takes
  the wires off that cell's data nets, gives them new guides and routes again (eco/access.tcl, at
  most four times). The rerun routed clean: 786 cells added, resized or moved against 1,500 and
  804 repeaters removed (`make eco-count`), moved paths to the pins +41.3 to +296.7 ps at SS and a
  new hold miss of -5.8 ps at FF on `host_out_data[215]` (runs/eco.rst). Its frozen check now
  starts from the database that the ECO starts from, and lists under `frozen.except`, with the
  reason, the base's clone of gate 5 and `clock_split_6`, which keep their places and masters but
  lose every load (dead clock cells that still switch). `--only frozen` passes. The revision's
  `signoff run` (0690afe) ended SIGNOFF FAIL with 23 checks passed: setup -42.6 ps at SS (the
  base's misses), output hold -9.9 ps at FF at `host_out_data[215]` (21 endpoints, from the ECO),
  port register skew 99.8 ps, clock slew 106.4 ps at `ready_east`, and the base's slew pins, IR
  drop, DRC markers and partition FAIL. Its own checks (`make checks-eco`) read flat setup
  -304.8 ps, hold -29.0 ps, skew 215.1 ps and 283 clock pins over 60 ps, and pass Vt mix; its scan
  shift (`make scan-shift-eco`) passes all 22 chains (20,679 flops).
  In signoff/sbuf_eco.toml the locked port entries of the base come first and bind, so the sdc
  check judged the revision's budgets against the base's (host bus inputs and reader outputs at
  least 355 ps, host bus outputs at least 400 ps), which the revised 425, 445 and 400 ps meet; the
  revised budgets act through constraints/sbuf_eco.sdc, by which the slack check and the own flat
  timing were timed.
- Hand-off views: `make handoff` on the top of 96cd579, its revision and the partition of 48fef40
  built all four sets, and each passed its check (core_clk `max_clock_tree_path` 779.9 ps at the
  top, 779.7 ps in the revision and 359.6 ps in the partition at SS; runs/handoff.rst). The sets
  of the tops of 5b19459 and 2ffe7bc and of the partition of 703ee91 passed before. The views of
  the top miss the wires of one cloned clock gate whose name SPEF reads as a hierarchy. Release
  1.0 is not made, since no level is signed off and `make signoff` has not run whole from a clean
  checkout (its steps ran one after the other at 96cd579: the top's routed repair stage to GDS in
  1 h 52 min, the ECO to GDS in 34 minutes, the top's sign-off in 64 minutes and the revision's in
  42).

## Use

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME` (default /opt/orfs/flow),
OpenROAD, Yosys, Verilator, Icarus Verilog for the four-state, scan shift, reset split and
latency retire runs, SBY with yices for the request queue proof, KLayout for the GDS, and rumur
for the protocol models (installed from Debian by `make model`).

| command | does |
|---|---|
| `make ci` | the test command: bench, mutants and coverage, the partition's flow through global placement, top synthesis, the early constraint checks of both levels, the request queue proof and the bench with the port rules, the sample reset split run, the latency retire run, the metal spacing check's two cases, and the floorplan and scan target check |
| `make proof-queue`, `make bench-rules` | the request queue proof (SBY, yices) and the bench with the partitions' port rules bound in |
| `make bench`, `make coverage`, `make mutants` | the twelve bench runs under signoff, with coverage or mutants |
| `make four-state` | the four-state reset run in Icarus |
| `make reset-split` | `smp_rst_n` falling inside an smp_clk edge's setup window, on two copies of the top in Icarus (in CI) |
| `make latency-retire` | a command whose sector is retired near its lookup, each run timed against the bound of the point where the retire fell, in Icarus (in CI) |
| `make model` | the Murphi models (outside CI, about ten minutes) |
| `make bank-place`, `make top-place` | each level through global placement |
| `make bank-views`, `make top-finish` | each level to GDS (and the partition's views) |
| `make scan-shift` | the shift simulation of every chain of both levels, on the final netlists |
| `make checks` | the own checks on the sign-off outputs of both levels |
| `make metal-space` | the least M1 to M3 gap at every edge on the whole GDS of the partition, the top and the revision (`metal-space-bank`, `-top`, `-eco`); `make metal-space-cases` runs it on a failing and a passing case |
| `make supply-tracks-bank` | counts the M3 and M4 track pieces within the least gap of a partition supply shape, on its power grid |
| `make handoff` | the hand-off views of both levels and both revisions in build/handoff, each set checked (`handoff-bank`, `handoff-top`, and `handoff-eco`, which needs the revision's `eco-finish`) |
| `make signoff` | both levels to GDS, `signoff run` on each, the own checks, the metal spacing check and the shift and four-state runs (hours) |
| `make early` | `signoff run --early` on both levels |
| `make check-floorplan` | the partition's floorplan and scan targets |

`build/` holds every result. Stages rerun when the content of their inputs changes. A stage's
thread count is part of its command, and runs repeat exactly only at the same count: the
partition's stages take eight threads and the top's and the revision's twelve (`NUM_CORES`, set
in flow/flow.mk). The partition of 48fef40 and every later build ran at these counts. KLayout's
Python module serves the metal spacing check (`PYTHON`, default `$PYTHON_EXE` or python3).

## Layout

| path | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| sim/ | simulation models of both macros and of the clock gate cell |
| tb/, model/sbuf_ref.sv | the testbench and its reference model |
| model/ | the protocol models |
| constraints/ | SDC by level and mode, and the crossing list |
| flow/ | synthesis settings and the project's own OpenROAD stages |
| scripts/ | CI, the floorplan check, the own checks, the scan shift and four-state runs |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, protocol models |
| runs/ | run records and layout pictures |
| tests/cases/ | the protocol models' counterexample traces |
