# Chungju-SBUF

Chungju-SBUF is the dual-rate sample buffer of a disk read channel. Equalized samples arrive
eight at a time on the zone-dependent sample clock, are packed into 128-bit words, cross to the
1.125 GHz core clock through an elastic FIFO and are written into a 1 Mbit circular store held
in four hardened bank partitions. Four reader engines replay any committed part of the last 32
sectors, each at eight samples per core cycle, while the host buffer bus crosses the block in
exactly two core cycles. The block is built in ASAP7 with the ORFS platform's fakeram macros.

![Placed top level](runs/sbuf_place.png)

The design is **not signed off**. It has been taken through global placement at both levels;
clock trees, routing, GDS and sign-off are the next work.

## Targets and results

Figures name the run that made them; every timing figure rests on the typical-only fakeram
views and is an estimate.

| target | specification | measured | run (commit) |
|---|---|---|---|
| reader rate, workload (four readers, whole sectors, writer at 600 MHz) | 8.0 samples per cycle | 8.0 | signoff bench (e414593) |
| command to first beat | at most 10 cycles | 10 at most | signoff bench (e414593) |
| bench runs on the RTL | all pass | 12 of 12 | signoff bench (e414593) |
| mutants caught | 26 of 30, 14 of 20 | 25 of 30, 14 of 20 | signoff mutants (26f4a89) |
| partition size, synthesized | about 21,000 cells | 13,747 at `RETURN_DEPTH` 6 | flow bank-synth (d887851) |
| top's own cells, synthesized | about 16,000 | 30,614 | flow top-synth (e414593) |
| partition outline and utilization | 257 x 103 um, 53% | 255.96 x 107.46 um, 51.3% | flow bank-place (d887851) |
| partition setup slack after placement, SS | no worse than -44 ps | +54.3 ps | flow bank-place (d887851) |
| partition trial global route overflow | none | 7,096 | flow bank-route-estimate (d887851) |
| top setup slack after placement, SS, func | no worse than -44 ps | -240.9 ps (TNS -35.5 ns) | flow top-place (e414593) |
| top outline | about 565 x 283 um, 2:1 | 566.08 x 293.22 um | flow top-floorplan (d887851) |
| protocol models | no error, bound held | no error, bound reached exactly | make model (4c72f62) |

## What is closed and what is open

Closed:
- The specification, interface, design review and protocol models, with the second review's
  fixes folded in (doc/).
- Full RTL of both levels, a self-checking bench of twelve runs that passes, and both levels
  through synthesis, floorplan, power grid, scan flop replacement and global placement.

Open:
- Top-level timing after placement misses the trial goal by 197 ps. The worst paths are now
  inside the readers' issue logic (the lookup stage to the request registers, about 18 gate
  levels before any timing repair); the broadcast paths left the worst ten once each reader got
  its own copy of the broadcast register (runs/placement.rst).
- The partition's trial global route overflows by 7,096 in the band under its macros, and the
  partition is 4.3% taller than planned. Placement of the logic by bit slice, or a taller
  partition, is still to be decided.
- A probe found that the bank's request queue slots behind the head are never filled from the
  ports; the mutants there survive (runs/mutants.rst).
- The mutant check misses its bar by one mutant (signoff/pending).
- Scan stitching, clock trees, routing, GDS, hand-off views and sign-off of both levels, the
  project's own flat timing, skew, clock slew, Vt and scan shift scripts, coverage, and the ECO.

## Use

The project needs the machine's `signoff` command (its sign-off; only SIGNOFF PASS is signed
off), OpenROAD-flow-scripts with the ASAP7 platform in `$FLOW_HOME` (default /opt/orfs/flow),
OpenROAD, Yosys, Verilator, and rumur for the protocol models (installed from Debian by
`make model`).

| command | does |
|---|---|
| `make ci` | the test command: bench and mutants, the partition's flow through global placement, the early constraint checks of both levels, and the floorplan and scan target check |
| `make bench` | the twelve bench runs under signoff |
| `make model` | the Murphi models (outside CI, about ten minutes) |
| `make bank-place`, `make top-place` | the flow of each level through global placement |
| `make early` | `signoff run --early` on both levels |
| `make check-floorplan` | the partition's floorplan and scan targets |

`build/` holds every result. Stages rerun when the content of their inputs changes.

## Layout

| path | contents |
|---|---|
| rtl/ | the RTL, one module per file |
| sim/ | simulation models of both macros and of the clock gate cell |
| tb/, model/sbuf_ref.sv | the testbench and its reference model |
| model/ | the protocol models |
| constraints/ | SDC by level and mode, and the crossing list |
| flow/ | synthesis settings and the project's own OpenROAD stages |
| signoff/ | sign-off configurations, the locked limits and the pending list |
| doc/ | specification, interface, design review, integration notes, protocol models |
| runs/ | run records and layout pictures |
| tests/cases/ | the protocol models' counterexample traces |
