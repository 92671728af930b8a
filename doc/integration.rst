==============================
Chungju-SBUF integration notes
==============================

Chungju-SBUF (``sbuf``) sits between the timing-recovery block and the four
detectors of one actuator, and the drive SoC carries two of them. It is a
hard block of 566.082 x 301.86 um in ASAP7, with four bank partitions
(``sbuf_bank``) inside. Ports, formats and registers are given in the
*Chungju-SBUF interface* document, and the design in the *Chungju-SBUF
specification*.

Every figure below that comes from a layout names its build. Those of commit
8b52655 were read from that build's final databases. The partition's own
figures come from its build by the flow of 0690afe, and were read from that
build's final database, stage reports, hand-off views and sign-off run. All
of them will be renewed from the release build.

Later builds change these figures, and the sections below do not yet carry
them. On the top built by the flow of 2ffe7bc on the partition of 703ee91,
the top's hand-off model gives core_clk a ``max_clock_tree_path`` of
774.8 ps at SS (765.3 ps at 0690afe) and the partition's 358.7 ps (370.3 ps),
the sign-off static drop reads 7.38% at the partitions, and the scan chains
keep their lengths (22 at the top, four per partition, longest 1,007 flops;
the shift run passes all of them). From the flow of 48fef40 each partition scan
output has a buffer of its own. The partition's hand-off set of 48fef40
gives core_clk a ``max_clock_tree_path`` of 359.6 ps at SS. On the top built
by the flow of 5b19459 on that partition, the top's hand-off model gives
core_clk a ``max_clock_tree_path`` of 781.7 ps at SS, 628.7 ps at TT and
543.2 ps at FF, the sign-off static drop reads 2.95% on VDD and 3.59% on VSS
at the fifo's register files (the partitions no longer the worst, with M6
over them every 2.7 um), and the shift run passes all 22 chains
(runs/handoff.rst, runs/closure.rst).

The ``fakeram_256x128`` and
``fakeregfile_32x46`` macros have only a typical timing view, which is read
at every corner, so every timing figure in these notes and in the views is
an estimate.


Clocks
======

============  ================  ===========  ========================================
Clock         Frequency         Pin edge     Notes
============  ================  ===========  ========================================
``core_clk``  1.125 GHz         west         Host bus, readers, store.
``smp_clk``   100 to 600 MHz    west         Follows the recording zone.
``apb_clk``   100 MHz           north        APB.
============  ================  ===========  ========================================

The three clocks are asynchronous to each other, and the block needs no
phase or frequency relation between them. In shift mode every clock runs at
100 MHz.

The sample path is timed at 600 MHz. ``smp_clk`` may run at any frequency
in its range and change between zones, as long as no cycle, including those
of the change itself, is shorter than a 600 MHz cycle. The minimum reset
length assumes that ``smp_clk`` runs at 100 MHz or faster.

Insertion delays
----------------

The table gives the clock arrival at the registers, counted from the clock
pin, in func mode with the sign-off driver (``BUFx4_ASAP7_75t_L``) on the
pin. The top's rows were timed on the routed parasitics of 8b52655. A
register's or pin's arrival is the middle of its early and late arrival under
the 5% derates. Each entry is the mean over the registers, with the least and
the largest in parentheses, in ps. A partition's own tree was timed from its
own pin with the same driver, on the routed partition of 0690afe and its own
parasitics.

===============================  =================  =================  =================
Clock and sinks                  SS                 TT                 FF
===============================  =================  =================  =================
core_clk, top registers          484 (433 to 583)   382 (339 to 472)   326 (286 to 411)
core_clk, partition clock pins   82, 302, 305, 343  66, 239, 249, 271  58, 206, 218, 233
core_clk, partition's own tree   293 (269 to 352)   221 (202 to 274)   181 (160 to 229)
smp_clk                          161 (133 to 169)   118 (97 to 127)    95 (78 to 106)
apb_clk                          181 (168 to 201)   140 (127 to 159)   118 (104 to 136)
===============================  =================  =================  =================

The partition clock pins are those of ``u_bank0`` to ``u_bank3``. A
partition's registers are reached at the sum of its pin arrival and its own
insertion. With the pin arrivals of the top of 8b52655 and the own tree of
the partition of 0690afe, they stand between about 375 ps (``u_bank0``) and
636 ps (``u_bank3``) at SS, against 484 ps for the top's registers. That
spread is far over the 100 ps skew limit of the specification, and it is
open (section *Sign-off status*).

Port budgets count from the mean arrival at the block's registers, not from
the clock pin. The chip must therefore drive each clock pin early by the
block's mean insertion delay, as the top does for its partitions, or take
the difference out of the budgets on its side.


Resets
======

============== ========  ==============================  ========================================
Reset          Min (ns)  Clocks that must run            Effect
============== ========  ==============================  ========================================
``core_rst_n`` 100       core_clk, smp_clk, apb_clk      Invalidates the table, clears readers
                                                         and host bus stages, flushes the FIFO.
``smp_rst_n``  100       smp_clk, core_clk               Clears the packer, flushes the FIFO,
                                                         closes the open sector with ``error``.
``apb_rst_n``  100       apb_clk, core_clk               Clears the APB registers.
============== ========  ==============================  ========================================

All three are active low and may be asserted at any time, alone or together.
Assertion is asynchronous and release is synchronized inside the block, so
no order is required at power-up beyond holding each reset for 100 ns with
its clocks running. The longest internal chain, that of ``core_rst_n``, takes
42 ns, so 100 ns covers it more than twice. After release the core ports
leave their idle values no later than the cycle after the sixth core_clk
edge, the packer takes samples from the fourth smp_clk edge after
``core_rst_n`` and from the fifth after ``smp_rst_n``, and the APB
slave completes accesses from the fourth apb_clk edge. What each reset does
to the ports is given in the specification, section *Resets*.

In func mode each reset pin is bounded inside the block by a maximum delay
of one core_clk period (888.9 ps) and carries no hold check. In test
mode the synchronizers are bypassed. The tester must hold all three reset
pins high through every shift, and shift mode times them as constants.


Pins
====

The block's origin is its lower left corner. Every signal pin stands on the
die edge as a 0.384 x 0.024 um shape (M4, on the west and east edges) or a
0.024 x 0.384 um shape (M5, on the north edge). The south edge has no pins.
The spans below are those of 8b52655 and the exact positions are in the LEF
abstract. They follow from the floorplan script and the partition's outline,
so they stay put while the outline does.

==================================================  =====  =====  ===================  ==========  =====
Group                                               Edge   Layer  Span (um)            Pitch (um)  Pins
==================================================  =====  =====  ===================  ==========  =====
Scan chains (``scan_in``, ``scan_out``)             west   M4     y 62.8 to 83.5       0.48        44
Samples with ``smp_clk`` and ``smp_rst_n``          west   M4     y 84.0 to 118.0      0.48        72
Host bus in, core clock and reset, test enables     west   M4     y 105.1 to 180.3     0.288       262
APB with ``apb_clk`` and ``apb_rst_n``              north  M5     x 41.1 to 82.9       0.48        88
``rd0_*``                                           east   M4     y 110.6 to 125.8     0.144       107
``rd1_*``                                           east   M4     y 127.0 to 142.2     0.144       107
``rd2_*``                                           east   M4     y 143.3 to 158.6     0.144       107
``rd3_*``                                           east   M4     y 159.8 to 175.0     0.144       107
Host bus out (``host_out_*``)                       east   M4     y 221.5 to 295.5     0.288       258
==================================================  =====  =====  ===================  ==========  =====

The two lower west groups interleave between y = 105.1 and 118.0 um, on
separate M4 tracks. The clock and reset pins of the core sit at the north end
of the host bus group (y 179.4 and 179.7 um), beside ``scan_en`` and
``test_mode``.

In the revision the 258 ``host_out_*`` pins move to the east half of the
north edge. Their layer and exact span will be read from the revision's
database when its views are built. Every other pin stays.

Power pins
----------

``VDD`` and ``VSS`` are straps on M9, 1.6 um wide, that run the full height
of the block (y 1.07 to 300.79 um). Each rail repeats every 50 um and the
two alternate every 25 um: ``VDD`` is centred at x = 38.58 + 50k um (k = 0
to 10, 11 straps) and ``VSS`` at x = 13.58 + 50k um (k = 0 to 11, 12
straps). The M8 mesh below runs across them at the same pitch, and the top's
M6 straps drop onto each partition's M5 supply straps. The chip's bumps are
expected on each rail's straps at a 50 um pitch.

The static drop is limited to 3% of the supply per rail at SS (18.9 mV at
0.63 V), split between the levels because their drops add:

==================  ======================  ============================================
Share               Limit at SS             Last figure
==================  ======================  ============================================
Top                 2.5% (15.8 mV)          not measured, the workload fails on the
                                            final netlist of 8b52655
Partition           0.5% (3.2 mV)           0.31% (1.95 mV) on VDD and 0.37% (2.34 mV)
                                            on VSS in the sign-off of 0690afe, within
                                            the limit
==================  ======================  ============================================

The load for the drop is the block's own power from the sign-off workload,
with the specification's 3 mW added for each ``fakeram_256x128`` and 1 mW
for each ``fakeregfile_32x46``, each taken as accessed every cycle. The sign-off
configuration does not name the bump points yet, so sign-off feeds each rail
over the whole length of its M9 straps, which reads less drop than bumps at
a 50 um pitch would.


Budgets
=======

Budgets are the external share of the clock period, counted from the mean
clock arrival at the block's registers (section *Clocks*). Inputs arrive
that long after the clock edge, and outputs must be valid that long before
the next edge. Sign-off assumes a ``BUFx4_ASAP7_75t_L`` driver and a 10 fF
load at every port.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Interface
     - Base edge
     - Base budget
     - Revision edge
     - Revision budget
   * - Samples in (``smp_*``)
     - west
     - 670 ps
     - west
     - 670 ps
   * - Host bus in (``host_in_data``, ``host_in_valid``, ``host_in_ready``)
     - west
     - in 355 ps, out 400 ps
     - west
     - in 425 ps, out 400 ps
   * - Host bus out (``host_out_data``, ``host_out_valid``,
       ``host_out_ready``)
     - east, north end
     - out 400 ps, in 355 ps
     - north, east half
     - out 400 ps, in 425 ps
   * - Reader commands (``rdN_cmd_*``)
     - east
     - in 355 ps, out 355 ps
     - east
     - in 355 ps, out 445 ps
   * - Reader data (``rdN_data*``)
     - east
     - out 355 ps, in 355 ps
     - east
     - out 445 ps, in 355 ps
   * - APB (``apb_*``)
     - north, west half
     - 4 ns
     - north, west half
     - 4 ns
   * - Scan ports
     - west
     - 30% of the chain's clock period
     - west
     - unchanged

In func mode ``scan_en`` and ``test_mode`` are held low, and the scan ports
carry 30% of their chain's clock period (266.7 ps on core_clk, 500.1 ps on
smp_clk, 3 ns on apb_clk). Shift mode gives every port 3 ns in and out at
100 MHz. The revision leaves the time inside the block at 437 ps for the
host bus inputs and 417 ps for the reader outputs, after the 26.7 ps setup
uncertainty.


Host bus
========

The host bus passes through the block with a latency of exactly two
core_clk cycles in each direction, which the buffer manager's timing plan
relies on. A value taken from ``host_in_data`` and ``host_in_valid`` at edge
t is registered again at edge t+1, driven on ``host_out_data`` and
``host_out_valid`` from there, and taken by the receiver at edge t+2.
``host_out_ready`` reaches ``host_in_ready`` the same way. The block does not
interpret the bus and applies no flow control, so both ends must account for
the two-cycle delay of the ready. The data stages load only in a cycle with
the valid high and otherwise hold the last word. While the core is in reset,
``host_in_ready`` and ``host_out_valid`` are low and the data stages are
cleared.

Scan
====

The block has 22 scan chains on ``scan_in[21:0]`` and ``scan_out[21:0]``.
Shift mode runs every clock at 100 MHz with ``scan_en`` and ``test_mode``
high. In test mode the reset synchronizers are bypassed, so the reset pins
drive the block's reset nets directly and the tester controls them. They
must stay high (inactive) while the chains shift.
``scan_en`` also enables every clock gate. In functional mode both
``scan_en`` and ``test_mode`` must be low.

======  ========  ============  ===============================================
Chains  Clock     Flops         Contents
======  ========  ============  ===============================================
0-15    core_clk  1,006 or      Chains 4k to 4k+3 run through ``u_bankk`` (k = 0
                  1,007         to 3) on its chains 0 to 3. In the partition
                                of 0690afe chain 0 holds 1,006 flops and the
                                others 1,007, so chains 0, 4, 8 and 12 hold
                                1,006 flops and the other twelve 1,007.
16-19   core_clk  990           Top core logic: readers, descriptor manager,
                                FIFO read side, host bus, APB core side.
20      smp_clk   508           Packer and FIFO write side.
21      apb_clk   103           APB slave.
======  ========  ============  ===============================================

The partition of 0690afe holds 4,027 scan flops. The top of 8b52655 holds
4,571 of its own, and 22,255 with the partitions of that build. Its own chains
hold at most 990 flops, so the longest chain runs through a partition, and
with the partition of 0690afe a full load takes 1,007 shift cycles, or
100.7 us at 100 MHz. The partition's counts come from its stitch report in
the build of 0690afe and the top's from the top's stitch report in the build
of 8b52655. They change with every placement.

Every scan flop passes its QN to the next flop's SI, because the ASAP7 scan
flops have no Q output. A bit shifted in therefore leaves a chain of odd
length inverted. Chains 1 to 3 of the partition of 0690afe have odd length,
so chains 4k+1, 4k+2 and 4k+3 (k = 0 to 3) invert. Chain 21 of the top of
8b52655 (103 flops) inverts as well, and the tester's patterns must allow for
it.

Chain order
-----------

Chains are stitched after global placement, by location, in each level's
own stitch stage. The flops of one clock domain are divided into slabs of
equal count, one for each chain of the domain, stacked along the edge that
holds the scan ports, so the lengths within a domain differ by at most one.
Each slab is walked as a serpentine that leaves from and returns to the port
edge, and a 2-opt pass with the ends held at the ports then removes most
long hops. Every chain stays within one clock domain, so no lockup latch is
needed. A negative-edge flop would go to the end of its chain, and there are
none. A synchronizer's first stage is never the last flop of a chain,
because the value it captures can be metastable and would then reach the
port with no flop after it to settle. Hops that break the slew limit are buffered in the stitch
stage (64 buffers in the partition of 0690afe and 36 at the top of 8b52655).

The six top chains are split among the clocks by flop count. The smp_clk
and apb_clk domains need a chain each, and the four left for core_clk (3,960
flops at 8b52655) give the shortest longest chain. The stitch stage checks this split,
and it also checks every chain end to end, every SE pin and every clock
gate's test enable.

Flops off the chains
--------------------

The six flops of the three reset synchronizers (``u_core_reset_sync``,
``u_smp_reset_sync`` and ``u_apb_reset_sync``) are not on any chain. They
are the only flops with an asynchronous reset, and ASAP7 has no scan flop
with one. ``test_mode`` bypasses them, so in test nothing depends on their
state. The ``sbuf_sync2`` stages of the crossings, including those that
carry a reset into another domain, are ordinary scan flops and are on the
chains. The macros are not scanned.

Shift check
-----------

``make scan-shift`` simulates the stitched netlist of each level in shift
mode with Icarus Verilog. The platform's cell models and the project's macro
and clock gate models are used. A random pattern is shifted through every
chain, and each bit must reach ``scan_out`` exactly the chain's length later
while every functional input, the resets included, changes every cycle. At
the top the partitions' chains run through the partition's netlist. Any
mismatch, unknown value, missing chain or crash fails the check.


Hand-off views
==============

Each revision is handed off as a set of views of the top and of the
partition, built by the Makefile from the finished databases:

==================  ===================================================  =====================================
Target              Set                                                  Built from
==================  ===================================================  =====================================
``handoff-bank``    ``build/handoff/base/sbuf_bank``                     the partition's finish and view stages
``handoff-top``     ``build/handoff/base/sbuf``                          the top's finish stage
``handoff-eco``     ``build/handoff/eco/sbuf`` and ``eco/sbuf_bank``     the revision's finish stage, and the
                                                                         base partition's set
``handoff``         all three
==================  ===================================================  =====================================

Each set holds the following files, named after the cell (``sbuf`` or
``sbuf_bank``):

======================  ======================================================================
File                    Contents
======================  ======================================================================
``CELL.gds``            Layout, with the partitions' layouts merged into the top's. The
                        fakeram and fakeregfile macros have no layout and stay empty cells.
``CELL.lef``            Abstract with every signal and supply pin. Every layer that the level
                        uses (M1 to M9 at the top) is blocked over the extent of its shapes,
                        which leaves about 1 um free along the top's south edge.
``CELL_VIEW.lib``       Timing model at SS (``slow``), TT (``typical``) and FF (``fast``),
                        each written in an OpenROAD session of its own.
``CELL.v``              Netlist after fill. The top's netlist holds the partitions as
                        ``sbuf_bank`` instances.
``CELL_VIEW.spef``      Parasitics of the level's own nets, one extraction under each
                        corner's name, because the platform has one set of rules.
``CELL_MODE.sdc``       Constraints of each sign-off mode (``func``, ``shift``), read from the
                        mode's own SDC as sign-off reads it, and written with every value
                        resolved. The port budgets name the register nearest the mean clock
                        arrival as their reference pin.
``SHA256SUMS``          Sums of the files above, written once the set passes its check.
======================  ======================================================================

The written SDCs carry no comments. Each exception in them (the crossings'
maximum delays and their hold false paths, and the bounds of the reset pins)
has its reason in the level's own SDC, from which it was written.

A view is rebuilt only when the content of one of its inputs has changed.
``scripts/check_handoff.py`` then checks the set, and the target fails if
it finds a problem: the ports must agree in the abstract, every Liberty
file, the netlist and every SPEF, every output needs an arc from a clock and
every input a setup, hold, recovery or removal arc, each clock's
``max_clock_tree_path`` and the mean clock-to-output delay must fall from SS
to FF, each SDC
must stand alone, and the GDS must hold the cell with no reference left
open apart from the empty macros.

The timing models are written in the flow's mode, the partition's as well as
the top's, from an SDC without input drivers. That mode holds ``test_mode``
low and drops the setup of ``scan_en``, so the top's model has no arc from
``test_mode``, which must be held static, and only hold arcs from
``scan_en``. The reset pins carry setup arcs only, and the APB inputs that
the block does not read carry none. ``VDD`` and ``VSS`` appear in the models
as input pins without arcs, and the model's area is the cells' area, so the
outline must be taken from the abstract.

The arcs count from the clock pin and include the block's clock tree, so the
model must be timed with propagated clocks. With ideal clocks, OpenSTA takes
the model's ``max_clock_tree_path`` out of each arc, and at the top that
attribute follows the macros' clock pins and not the registers. At 8b52655
it gives core_clk 340 ps at SS, about the arrival at ``u_bank3``'s clock
pin, while the top's registers are clocked between 384 and 599 ps in the
view's own session. The trial of the views on a copy of 8b52655's build,
with the checks and a read-back of each model in OpenROAD, is recorded in
the run record *Hand-off views*.

The partition's set of 0690afe was built by ``make handoff-bank`` on that
build itself and passes its check. Its model gives ``max_clock_tree_path``
of core_clk as 370.3, 292.1 and 246.7 ps and a mean clock-to-output delay of
700.5, 496.8 and 382.2 ps at SS, TT and FF. Both are estimates, like every
timing figure of the views.

The typical-only macro views stand behind the paths that read or write a
macro, which lie inside each level (the partition's store reads into its
return queues, the top's FIFO and table reads), behind the clock arrivals at
the macros' clock pins, and so behind every slack of those paths at SS and FF
as at TT, and behind the top model's ``clock_tree_path`` figures. The IR
loads of the macros are the specification's assumed figures.


Revision
========

The chip floorplan revision moves the buffer manager and the detector
cluster. For us it moves the ``host_out`` pins to the east half of the north
edge and tightens two budgets: host bus inputs from 355 to 425 ps and reader
outputs from 355 to 445 ps. The base is built to meet these revised budgets
with some margin, and the revision is made as an ECO on the routed top. It
moves the host bus second stage to the new pins and adds repeaters, touches
no clock cell and no partition, and changes at most 1,500 top cells. Its
views come from ``make handoff-eco``, with the revision's SDC named by
``ECO_SDC``, and replace the base views as a set. The partition's views in
that set are the base partition's.


Own checks
==========

The sign-off command times each level on its own, with the partitions as
Liberty models at the top. Five scripts in ``scripts/checks/`` measure the
targets that it leaves out, and ``make checks`` runs them all. Each prints
its figures and a PASS or FAIL line, and exits non-zero on a miss or when it
cannot run (a missing netlist, SPEF or database, a cell without a view, a
loaded net without parasitics, no constrained path). ``make checks`` runs
every script even after one has failed, and fails if any did.

============================  ====================================================  ==========================  ====================================
Script                        Measures                                              Limit                       Specification section
============================  ====================================================  ==========================  ====================================
``flat_timing.tcl``           Worst setup and hold slack of the flat design          0 ps                        Physical targets, Corners and timing
``clock_skew.tcl``            Spread of core_clk arrivals over the registers of      100 ps                      Physical targets, Corners and timing
                              both levels, and the insertion delay of the top and
                              of each partition (reported only)
``clock_slew.tcl``            Slew at every pin of every clock tree (buffers,        60 ps                       Physical targets, Corners and timing
                              gates, multiplexers, register and macro clock pins)
``partition_floorplan.tcl``   Utilization of the partition, and the plain channel   53% within 3 points,        Floorplan, Outline and Partition
                              between side-by-side partitions at the top            12 um
``vt_mix.tcl``                Share of SLVT cells at the top, in each partition     35%                         Physical targets, Layers, power and
                              and flat                                                                          size
============================  ====================================================  ==========================  ====================================

The timing scripts read the top's netlist with the four partition netlists
in place of their models, the top's SPEF, and the partition's SPEF once for
each instance. The top's SDC of each mode is read with the clocks
propagated, and the store macros get the partition's doubled derate. Each
mode (func, shift) and corner is timed in a session of its own, so that a
figure never mixes corners. ``flat_timing.tcl`` runs at SS and FF in both
modes, ``clock_slew.tcl`` at SS, TT and FF in both modes, and
``clock_skew.tcl`` at SS, TT and FF in func mode, since the tree is the same
in shift mode.

OpenSTA passes no clock edge through an ICG whose SE is held at 1, which
would leave every register behind a clock gate untimed in shift mode. In
that mode the scripts therefore hold the SE pins of the flops at 1 in place
of the ``scan_en`` port, and leave the gates' SE pins free. They first check
that ``scan_en`` reaches only those pins, through buffers. A register clock
pin without a clock arrival fails the flat timing.

Every loaded driver must carry parasitics, except tie cells. Their nets never
switch, and before the scan chains are stitched one tie cell in a partition
drives several of its ports, which no single SPEF net covers. For a layout
without a clock tree, ``IDEAL_CLOCKS=1`` times ``flat_timing.tcl`` with ideal
clocks, and the skew and slew scripts refuse it.

Arrivals for the skew are the late arrivals of the rising edge at the clock
pins of the registers, with the SDC's derates. Clock gates are taken as tree
cells, and the macros' clock pins are reported but not counted. A partition's
own insertion delay counts from the earliest cell pin on the net of its
``core_clk`` port. The slew script takes the worst of rise and fall at each
pin, and a pin whose slew comes out as zero fails, because the delay
calculation gave no figure there. Note that the command itself judges the
clock slew only at the register clock pins, at TT.

Utilization counts cells, taps and macros over the core area of the
partition database, and leaves fill and decap out, as the sign-off
placement figures do. The 3-point window is that of the floorplan and scan
target check. The channel script also checks that each partition in the top
has the outline of the partition database. The Vt count reads the netlists
without Liberty and counts every standard cell by its name, leaving out
taps, fill, decap and macros.

By default the scripts read the sign-off outputs and the flow's final
databases. Environment variables select other inputs or a subset:

=====================  ==========================================  ============================
Variable               Default                                     Used by
=====================  ==========================================  ============================
``TOP_NETLIST``        ``build/signoff/sbuf/layout/final.v``       timing, skew, slew, Vt
``BANK_NETLIST``       ``build/signoff/sbuf_bank/layout/final.v``  timing, skew, slew, Vt
``TOP_PARASITICS``     ``build/signoff/sbuf/parasitics``           timing, skew, slew
``BANK_PARASITICS``    ``build/signoff/sbuf_bank/parasitics``      timing, skew, slew
``TOP_DATABASE``       ``build/flow/sbuf/final.odb``               utilization and channels
``BANK_DATABASE``      ``build/flow/sbuf_bank/final.odb``          utilization and channels
``MODES``              as above                                    timing, skew, slew
``CORNERS``            as above                                    timing, skew, slew
``REPORT_DIR``         ``build/checks``                            timing, skew, slew
=====================  ==========================================  ============================

A parasitics variable names either a folder with ``SS.spef``, ``TT.spef``
and ``FF.spef`` or one file for every corner. The limits can be made tighter,
never looser, by ``SETUP_LIMIT_PS``, ``HOLD_LIMIT_PS``, ``SKEW_LIMIT_PS``,
``CLOCK_SLEW_LIMIT_PS``, ``UTILIZATION_TOLERANCE_PCT``, ``CHANNEL_LIMIT_UM``
and ``SLVT_LIMIT_PCT``.

``make checks`` last ran at 8e63351, on the sign-off outputs of the top of
251dadc with the partition of 409415b, and the timing, skew, slew and channel
checks failed there. None of these checks has passed on final inputs yet.


Sign-off status
===============

The design has not been through sign-off, and no set of views has been
released. Until every level passes, each missing figure stands in the
sign-off pending list, and the runs table records every run. The following
are open:

- The views were built by hand on copies of two builds. On that of 8b52655
  the partition's set passes its check and the top's fails it, because 11
  ``host_out_data`` bits (160 to 170) have no arc in any model. Their
  registers lose their clock behind the clock gate that the tree stage cloned
  without a clock. On the next base build, with the flow of 8dc2e78, where the
  tree stage reconnects such a clone, both sets pass. The partition's set of
  0690afe was built on its build itself (section *Hand-off views*).
- The clock skew across both levels and the top's timing miss their limits
  at 8b52655, and the top's IR drop is not measured.
- The partition's sign-off at 0690afe fails on setup (-307.0 ps at SS), hold
  (-21.9 ps at FF) and pin slews, and on its routing, DRC and LVS at the mouth
  of the second pin channel. Its IR drop, over the limit at 8b52655, passes
  there (section *Power pins*).
- The sign-off configuration does not name the bump points.
- The revision is not built, so its pin positions and its views are not
  known yet.
- Every figure of 8b52655 and 0690afe above will be renewed from the release
  build.
