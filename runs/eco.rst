Floorplan revision ECO
======================

The revised chip floorplan takes ``host_out_data``, ``host_out_valid`` and
``host_out_ready`` from the north end of the east edge to the east half of
the north edge, and gives the host bus inputs 425 ps (base 355) and the
reader outputs 445 ps (base 355). We make the revision as an ECO on the
routed top: ``eco/eco.tcl`` moves the pins and the registers behind them,
and ``make eco-finish`` takes the result through the flow's route and finish
stages to ``build/flow/sbuf_eco/``. The revision's SDC is
``constraints/sbuf_eco.sdc`` (with ``sbuf_eco_func.sdc`` and
``sbuf_eco_shift.sdc``), and its sign-off configuration is
``signoff/sbuf_eco.toml``.

The run recorded here in full started from the routed top of 8b52655
(without the tree fix of a1174ad), the base of ``third_pass.rst``, with the
scripts of d06e9c7 (64961c6 changes only their comments) run by hand on
copies, stage by stage as
``make eco-finish`` runs them, with four threads. The new base of the main
build (with the tree fix) was finished at 15:36, and the ECO ran on a copy
of it too; that run is under "New base" below, as far as it got.

What the script does
--------------------

- **Pins.** The 258 pins go onto M5 on the north edge, every 0.48 um like
  the APB pins. Each 32-bit slice of ``host_out_data`` keeps its 32 pins
  together in bit order, centred over the median of its registers, and
  ``host_out_valid`` and ``host_out_ready`` stand over theirs. The groups
  run from 303.4 to 562.9 um (table below), clear of the APB pins (42 to
  83 um).
- **Registers.** The second stage (256 data bits and ``second_valid``) and
  ``ready_east`` each take the free place nearest below their pin in the
  top rows of the strip. They move 20.9 um on average, since the base
  already placed the second stage along the north edge (the 11 registers
  behind the base's gate clone, below, move farther).
- **Clock leaves.** Each register joins an existing leaf of a gate with the
  same clock, enable and test enable. The eight second-stage gates share
  their enable, so any of their leaves serve. Of the leaves within 40 um the
  script takes the nearest, counting each ps of clock arrival away from the
  old leaf as 1 um, and it leaves the last register of a nearby leaf on it.
  152 registers changed leaf, each within 6.3 um of its new leaf buffer and
  between -2.7 and +9.1 ps of arrival (SS, base extraction) from its old
  leaf. ``second_valid`` and ``ready_east`` stay on their ungated leaves,
  as no other leaf of core_clk stands within 40 um. No clock cell is left
  without a load (three leaf buffers of the base, two on core_clk and one on
  smp_clk, had none before the ECO).
- **The base's gate clone.** The 11 registers of slice 5 behind the clone
  without a clock (``clone_1_u_host_pipe/g_second[5].u_gate.u_cell``) have
  no clock arrival, so they stay on the clone's leaf, as the fault is the
  base's and not the ECO's to repair. They move 220 to 238 um to their
  slice's pins, and their leaf net now spans that distance. On a base with
  the tree fix of a1174ad they take leaves beside their pins like the
  others.
- **Repeaters.** In the base each output ran from its register's inverter
  along the strip to the east edge through a chain of repeaters. Beside the
  new pins the chains only lengthen the paths, so the script removes them
  (751 repeaters), and each inverter drives its port buffer, which moves
  under its pin. On the data side it removes the repeaters in the strip
  more than 10 um east of a register's new place (47). Inverters more than
  10 um from their register move beside it.
- **Repair.** Slew, capacitance, wire length and hold are repaired with
  every net and cell outside the ECO held dont_touch, the clock tree among
  them. Setup repair was left out: on the whole design it spends itself on
  the base's own misses elsewhere (a trial on an earlier version of the
  script resized 330 cells and left the worst setup where it was).
- **Route.** Every cell of the base that the ECO did not move or resize is
  locked around the legalizer. The wires of the 1,167 nets whose pins
  changed or moved are taken off, the incremental global route gives those
  nets new guides, and the flow's route stage (``flow/scripts/route.tcl``)
  routes them in a session of its own. It needed 49 minutes and 17.7 GB,
  and left 991, 161, 128, 4 and 0 violations after its five passes, with
  1,021 mm of wire.

Cell count
----------

``make eco-count`` (``eco/count.tcl``) compares the base's and the
revision's routed databases, fill and taps left out, and fails over 1,500
cells added, resized or moved, or on any changed clock cell or macro. The
sign-off's own ``frozen`` figures agree with it.

==================================  =====
Cells (fill, decap and taps aside)  count
==================================  =====
added (repair and hold buffers)     36
resized (two registers)             2
moved                               701
added, resized or moved             739
removed (repeaters)                 798
==================================  =====

The moved cells are 256 of the registers (the other two were resized as
well, by the slew repair), the 257 buffers that drive the ``host_out``
pins (four of them BUFx16f repeaters that the base had put after the port
buffer, whose port buffers were then removed with the chains), the five
cells of the ``host_out_ready`` path and 183 inverters that stood more
than 10 um from their register's new place.

The specification counts cells added, resized or moved, 739 against its
1,500. The removed repeaters are counted beside them, since the count
leaves removal out of the limit: with them the change is 1,537 cells.

The count was seen to fail on a bad input: a pair of DEF files in
``tests/cases`` whose only change is a moved leaf buffer (and its
register)::

    base: tests/cases/eco_count_base.def, 3 cells
    revised: tests/cases/eco_count_clock_moved.def, 3 cells
    moved: 2
    added, resized or moved: 2 (limit 1500)
    clock and macro cells changed: 1
    FAIL eco count: clock cell leaf_buffer moved

and it exits with 1 there. On the recorded run it passes (exit 0).

Moved paths
-----------

Setup at SS and hold at FF, in ps, from the ECO stage's own reports: before,
on the base's extraction; after, on the extraction of the routed revision
(``eco/timing.tcl``).

=====================================  ===========  ==========  ==========  =========
Paths                                  setup SS,    setup SS,   hold FF,    hold FF,
                                       before       after       before      after
=====================================  ===========  ==========  ==========  =========
first stage to second stage            +69.1        +82.0       +218.0      +207.6
into the moved registers (any start)   -43.4        -33.9       +24.1       +71.8
second stage to ``host_out`` pins      +31.7        +194.9      +122.0      +49.6
``ready_east`` to ``ready_west``       +353.6       +406.2      +185.8      +147.9
=====================================  ===========  ==========  ==========  =========

The worst path into the moved registers, before and after, is the reset
term of ``g_second[2].data[20]``: the reset register ``host_rst_q2`` drives
the second stage's reset gates through a tree of BUFx2 and BUFx3 with
125 to 180 ps of slew, which the ECO does not touch. It misses by 43.4 ps
in the base and by 33.9 ps after. The first-to-second-stage data paths,
which the specification expected to turn critical, did not: the registers
move a few um and the data still climbs the channel to the strip, so no
repeater was needed on them. The outputs gained 163 ps with the chains to
the east edge gone. Hold at ``host_out_ready`` gained, and the other holds
lost some margin with shorter wires, all with more than 47 ps left. The
ECO stage's timing uses the platform's extraction rules; sign-off's own
extraction adds via resistance.

Sign-off
--------

``signoff run signoff/sbuf_eco.toml -j 3 --only placement,routing,macros,grid,frozen,equiv,structure,crossings,timing,lvs``
on the revision's final layout, with ``eco`` and ``base`` pointed at the
copies (``-D``). The other groups (function, power and IR, DRC, the
project checks) were not run for time::

    SIGNOFF FAIL sbuf_eco (not signed off): 9 passed; failed: equiv,
    structure, crossings, macros, slack, clocks, electrical, constrained

Placement, grid, frozen, routing (no violation, no open or short),
parasitics, corners, LVS, sdc and exceptions pass. The failures split as
below; the base's figures are those of its own sign-off on 8b52655
(``third_pass.rst`` and the pending list).

===========  ====================================================  ==================================================
check        already in the base                                   caused by the ECO
===========  ====================================================  ==================================================
equiv        11 of 4,577 registers' clocks differ, behind the      none: every other register is proved, the moved
             gate clone without a clock                            ones across their new leaves and gates
structure    the clone's undriven clock pin                        none
crossings    the clone's 11 registers take no clock                none
constrained  the same 11 clock pins and 35 unconstrained           none
             endpoints (the clone's enable, ``host_out_data``
             bits of slice 5)
macros       the partition's placement abstract, with which        none
             the base was built
slack        setup -304.9 ps at SS (1,389 of 10,175 endpoints),    the same worst figures; below, the endpoints that
             return paths; hold -65.6 ps at FF (94 endpoints);     changed
             the reset ports timed as data in shift mode
clocks       port register skew 56.1 ps at SS (96 of 1,247         port register skew now 72.6 ps at SS (64 of 1,247
             over 44.4 ps); clock slew at TT over 60 ps on         over), worst at slice 4 (``g_second[4]``); clock
             6 pins                                                slew at TT 75.2 ps on 6 pins, no longer at
                                                                   ``ready_east`` (base 134.9 ps)
electrical   94 pins over the 320 ps slew limit at SS; six         12 more slew pins and one capacitance miss, all on
             scan ports without a port buffer                      the clone's leaf: its 11 registers (762 ps) and
                                                                   the clone's output (696 ps, 53.7 fF against
                                                                   46.1), since the registers moved to their pins
                                                                   on that leaf
===========  ====================================================  ==================================================

To find the endpoints that the ECO changed, both layouts were timed in one
way, with the revision's func SDC and sign-off's extraction of each
(OpenROAD, setup at SS, hold at FF). Both miss setup at 1,381 endpoints. Two
reset terms of the second stage (``g_second[2].data[10]``,
``g_second[3].data[25]``, -1.4 and -8.8 ps in the base) now pass, and three
reader endpoints in the spine now miss by 0.3 to 2.8 ps
(``u_reader0.u_order.current_bank[1]``, ``current_lane[3]``,
``u_reader2.u_issue.lookup_length[11]``). Hold misses at 94 endpoints in
the base and at 100 after: five reader issue registers and
``u_bank2/scan_in[2]``, by 0 to 2 ps, are new, and none went away. None of
these registers is in the count of changed cells. We take the few ps to
come from the rerouted host and scan nets beside their paths, which was not
traced further.

The equivalence of the revised netlist to the synthesized one (and so to
the frozen RTL) holds register by register except for the base's clone:
the eight second-stage gates have the same enable and test enable, so a
register moved onto another gate's leaf keeps its next-state function,
which the equivalence check confirms. The ``frozen`` check passes with the
registers' leaf changes (152) and the moved and removed cells of the host
pipeline, its port buffers and the removed repeaters named under
``except``; the clock tree cells, the partitions, the macros, every other
cell and the outline are unchanged.

In ``signoff/sbuf_eco.toml`` the locked port entries of
``signoff/sbuf.limits.toml`` (``host_*`` and ``rd*``) come first and bind,
so the sdc check judged the revision's budgets against the base's figures:
the SDC's host bus inputs and reader outputs had to be at least 355 ps and
its host bus outputs at least 400 ps, which 425, 445 and 400 ps meet. The
revision's own entries for 425 and 445 ps bind nothing. The revised
budgets themselves act through ``constraints/sbuf_eco.sdc``, by which the
slack check and the own flat timing were timed.

Own checks
----------

The own scripts ran on the revision as ``make checks-eco`` runs them, on
sign-off's netlist and extraction of this run, with the revision's SDC
(``TOP_SDC=constraints/sbuf_eco``) and the partition's sign-off outputs of
8b52655. Sign-off's parasitics folders hold SS and FF only, so TT was read
from the SS file, which is the same extraction (the platform has one set of
rules). There is no run of the own checks on this base to compare with (the
last ``make checks`` ran on 251dadc).

==============  ======  ==============================================================
script          result  figures
==============  ======  ==============================================================
flat timing     FAIL    func setup -501.6 ps at SS (17,450 endpoints), the partition's
                        own paths; hold -73.4 ps at FF (533 endpoints); the clone's 11
                        registers without a clock arrival, in every mode and corner
clock skew      FAIL    flat core_clk skew 376.8 ps at SS, 303.4 at TT, 261.7 at FF
                        (limit 100); the top's own registers 460.4 to 618.9 ps at SS,
                        the partitions' clock pins at 87.6 to 358.7 ps
clock slew      FAIL    286 tree pins over 60 ps at SS, worst 409.2 ps at a
                        partition's macro clock buffer; worst register clock pin
                        79.3 ps (``u_apb/rdata_q[30]``)
Vt mix          PASS    SLVT 5.08% at the top, 0.21% in each partition, 1.97% flat
scan shift      --      not finished: stopped after 21 minutes of simulation, to
                        leave the cores to the route of the new base (below)
four-state      PASS    on the RTL, which the ECO leaves as it is (run at 7a99833)
==============  ======  ==============================================================

The flat figures are the base's own misses (the partition's setup of -502 ps
and the tree that drives the partitions' clock pins early), as in the
pending list.

Pins
----

==========================  ==============  =============================
Pins                        x (um)          Registers behind them
==========================  ==============  =============================
``host_out_data[31:0]``     303.4 to 318.2  slice 0, gate ``g_second[0]``
``host_out_data[191:160]``  319.2 to 334.1  slice 5
``host_out_data[223:192]``  337.3 to 352.2  slice 6
``host_out_data[63:32]``    355.2 to 370.1  slice 1
``host_out_data[255:224]``  389.2 to 404.1  slice 7
``host_out_data[95:64]``    407.0 to 421.9  slice 2
``host_out_valid``          423.4           ``second_valid``
``host_out_data[127:96]``   458.9 to 473.8  slice 3
``host_out_data[159:128]``  510.7 to 525.6  slice 4
``host_out_ready``          562.9           ``ready_east``
==========================  ==============  =============================

Every pin is on M5, 0.384 um long, at the top of the die (y = 301.86 um).

.. image:: eco_pins.png

The picture is the final layout of this run from x = 270 to 566 um and
y = 230 to 302 um (``eco/picture.tcl``, with ``PICTURE_AREA="270 230 566
302"``). The moved registers are highlighted along the north edge, in the
groups of the table, above the north-east partition, with the east column
at the right. The pins themselves are too small to show at this scale.

New base
--------

The scripts of 64961c6 on a copy of the routed top that the main
build finished at 15:36, with the tree fix of a1174ad, so that the gate
clone has its original's clock. The ECO stage took 6 minutes and gave:

- 798 repeaters removed, as on 8b52655, and 1,169 nets to route again.
- 164 registers on another leaf, each within 8.1 um of its new leaf
  buffer. The 11 registers behind the clone now take leaves of gate 14
  beside their pins, 44 ps earlier than the clone's leaf, and the clone is
  left without a load. The other 153 are within -2.7 to +9.1 ps of their
  old leaves.
- Before the ECO, on the base's own extraction: first to second stage
  -8.9 ps at SS (``g_second[5].data[10]``, one of the clone's registers),
  into the moved registers -60.3 ps (the reset term of
  ``g_second[2].data[20]``), second stage to the pins +57.6 ps, hold at FF
  +22.8 ps (``ready_east``).
- Cells before routing: 37 added, 2 resized, 701 moved (740 added, resized
  or moved), 798 removed; no clock cell or macro changed.

The route stage started at 16:12 with four threads. When this record was
written (17:11) it had left 1,093, 185, 138, 21 and 11 violations after
five passes and was still running, so the routed result, the count after
routing, the moved paths on the routed wires, sign-off and the own checks
of this base are not in it.

Base of 0690afe, by make
------------------------

``make eco-finish`` ran end to end, with eight threads, on the routed and
repaired top of 0690afe (the top built on the partition of 0690afe). Its
first run stopped two minutes into the detailed route::

    [ERROR DRT-1231] Pin u_reader0.u_order.select\[7\].low\[0\]$_DFFE_PN_/SE does not have access point

That register is not one the ECO moves. The route step now takes the wires
off the data nets of any cell that the router names so (``eco/access.tcl``),
gives those nets new guides by an incremental global route, and routes
again, at most four times. The second run needed one such round (four nets,
``eco_access.rpt``), and its route ended clean after 25 minutes.

==================================  =====
Cells (fill, decap and taps aside)  count
==================================  =====
added                               98
resized                             2
moved                               686
added, resized or moved             786
removed (repeaters)                 804
clock and macro cells changed       0
==================================  =====

157 registers took another leaf, 8 clock cells were left without a load,
and 1,236 nets were routed again. The moved paths, in ps, before the ECO on
the base's own extraction and after it on the routed wires (the stage's
``eco_before_moved.rpt`` and ``eco_after_moved.rpt``):

=================================  ===========  ==========  ==========  =========
Paths                              setup SS,    setup SS,   hold FF,    hold FF,
                                   before       after       before      after
=================================  ===========  ==========  ==========  =========
into the moved registers           +8.0         +3.3        +14.8       +31.8
first to second stage              +8.0         +3.3        +220.9      +212.1
second stage to the pins           +41.3        +296.7      +27.2       -5.8
``ready_east`` to ``ready_west``   +193.7       +248.8      +292.3      +259.4
=================================  ===========  ==========  ==========  =========

The pins' setup gain is the revised output budget and the removed repeater
chains. The new hold miss at the pins (``host_out_data[215]``, -5.8 ps at
FF) comes from the same shorter paths, and the ECO's hold repair did not
reach it. Over the whole top the stage reads setup -37.4 ps (base -36.9 ps)
and hold -25.8 ps (base -25.8 ps).

The revision's sign-off (four jobs) failed its frozen check on 42 clock
feed buffers, swapped to SLVT by the base's own repair stage: the check
started from the base's detailed route, while the ECO starts from the
database after that stage. Its start is now the base's ``eco.odb``. Run
alone on that (``--only frozen``), the check listed two real changes: the
base's clone of the second stage's gate 5 and its split buffer
``clock_split_6`` keep their places and masters but lose every load, because
the clone's 11 registers rejoin leaves of gate 14 beside their new places.
The two cells are listed under ``frozen.except`` with that reason, and the
check then passes. They are dead clock cells that still switch, a weakness
of the revision.

The whole run (70 minutes) ended SIGNOFF FAIL with 23 checks passed, LVS,
routing, bench, gate-level, equivalence, coverage, mutants, power and the
sdc check among them. Besides the frozen check above it failed:

- slack: setup -42.6 ps at SS (59 endpoints), the base's own misses; hold
  -25.8 ps at FF, the base's scan hop; output hold -9.9 ps at FF at
  ``host_out_data[215]`` (21 endpoints) and -0.1 ps at TT, from the ECO's
  shorter paths to the new pins.
- clocks: port register skew 99.8 ps at SS (base 100.2 ps), clock slew
  106.4 ps at TT on 23 pins at ``ready_east`` (base 166.2 ps).
- electrical (164 slew pins, base 163), IR (7.38% and 7.36%, as the base),
  DRC (the base's ten M4 spacing markers), and levels (the partition's own
  FAIL).
- record: ``runs/signoff.csv`` had no figures of the revision yet; they were
  written with ``--only ... --record`` after the run.

``make checks-eco`` on the revision's sign-off outputs, timed by its own SDC,
read flat setup -304.8 ps at SS (the partition's own paths, as in the base)
and hold -29.0 ps at FF, flat core_clk skew 215.1 ps at SS (base 214.3 ps),
283 clock pins over 60 ps at SS (worst 162.3 ps at a partition's clock gate;
base 286), and passed Vt mix. The revision's scan shift
(``make scan-shift-eco`` on that netlist, in a later session) passed all 22
chains (20,679 scan flops, longest chain 1,007, 2,030 cycles in 676 s).

Hold margin of 30 ps (3f46f98)
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The ECO repairs hold on the placement estimate. On the run above the routed
wires read ``host_out_data[215]``'s output hold 16.4 ps below that estimate
(+10.6 ps placed, -5.8 ps routed) and sign-off 20.5 ps below it (-9.9 ps), so
the ECO's hold repair now keeps 30 ps instead of the flow's 10
(``ECO_HOLD_MARGIN`` in ``eco/eco.mk``). ``make eco-finish`` ran again on the
same base (eight threads); its route ended with no violation and no access
retry. ``make eco-count``: 293 added, 2 resized, 686 moved (981 against
1,500), 804 repeaters removed, no clock or macro cell changed; the 195 more
cells are hold buffers. The stage's routed timing of the moved paths
(``eco_after_moved.rpt``), in ps:

=================================  ==========  ==========
Paths                              setup SS    hold FF
=================================  ==========  ==========
into the moved registers           +8.1        +32.0
first to second stage              +8.1        +207.1
second stage to the pins           +265.4      +14.0
``ready_east`` to ``ready_west``   +255.5      +256.2
=================================  ==========  ==========

Against the run with the 10 ps margin (+3.3, +3.3, +296.7 and +248.8 ps
of setup, in the table's order), the pins' setup gave up 31 ps to the new
hold buffers and stays far ahead of its budget. Sign-off's slack and frozen checks alone
(``signoff run signoff/sbuf_eco.toml --only slack,frozen``): frozen passes;
output hold passes at every corner and mode, +9.8 ps at FF at
``host_out_data[53]`` (was -9.9 ps); the slack check still fails on the
base's own misses only, setup -41.9 ps at SS (60 endpoints, from
``scan_in[12]``'s budget) and hold -25.8 ps at FF at the base's scan hop in
reader 0. The full sign-off of this run, its own checks and its scan shift
were not run, since the base is being rebuilt.

ECO on the top of 2ffe7bc (partition of 703ee91)
-------------------------------------------------

``make NUM_CORES=8 -o top-finish -o bank-views -o bank-finish eco-finish`` on
the top built by the flow of 2ffe7bc (hold margin 30 ps, 3f46f98's scripts).
Its first detailed route was killed by the kernel for memory (19 GB, beside
the partition's route and the top's sign-off), and the second routed clean
(no router violation left). ``make eco-count``: 283 cells
added, 2 resized, 700 moved (985 against 1,500), 800 repeaters removed, no
clock or macro cell changed; 156 registers on another leaf of the same gate,
39 clock cells left without a load, 1,425 nets routed again. The moved paths
on the revision's routed wires (``eco_after_moved.rpt``): into the moved
registers setup +16.7 ps at SS and hold +28.2 ps at FF, second stage to pins
setup +258.1 ps and hold +19.9 ps. The routed revision reads setup -66.4 ps
and hold -25.4 ps, the base's misses.

``signoff run signoff/sbuf_eco.toml -j 4`` on it: frozen passes (4 of 4),
output hold passes at every corner (+22.9 ps at FF at ``host_out_data[204]``);
the slack check fails on the base's misses only (setup -66.4 ps at SS in
reader 3's order unit; hold -28.4 ps at FF on 150 endpoints, 128 of them
``host_in_data`` inputs into the host bus first stage, the others reader
command ports and one register file write data bit). Port register skew is
91.3 ps at SS, clock slew 114.0 ps at TT at ``u_apb/ready_q`` (the base's
``ready_east`` moved under the north pins), 260 slew pins and one capacitance
pin, IR 7.38% and the DRC deck's 27 markers inside the partitions, as in
the base: SIGNOFF FAIL with 24 checks passed, and record failed since the
figures moved and two bench figures had never been recorded for the revision.
``make scan-shift-eco`` passes all 22
chains. ``make checks-eco`` reads flat setup -152.1 ps at SS, hold -62.0 ps
at FF (417 endpoints), core_clk skew 247.8 ps at SS and 273 clock pins over
60 ps (worst 131.2 ps at a return queue clock gate of ``u_bank0``), as the
base, and passes Vt mix (SLVT 10.9% at the top). The revision's hand-off set
(``make ... handoff-eco``) passed its
check: core_clk ``max_clock_tree_path`` 774.5 ps at SS in the top's model and
358.7 ps in the partition's.

ECO on the top of 5b19459 (partition of 48fef40)
------------------------------------------------

The base is now the top built by the flow of 5b19459, whose routed repair
stage (``top-fix``) puts hold buffers on the routed wires; the ECO starts
from that stage's database. ``make NUM_CORES=6 -o top-finish -o top-fix -o
top-eco eco-finish eco-count`` (the partition stages left as built):

- The first run stopped in ``eco/eco.tcl``: ``unexpected cell
  u_host_pipe/hold34054 between the register of host_out_data[161] and its
  inverter``, a hold buffer that the repair stage had put there. 328b5cf
  let the walk step over such buffers: one between the inverter and the
  port goes with the repeaters, and one between the register and the
  inverter stayed.
- The second run (328b5cf) routed clean: ``make eco-count`` 331 cells added,
  21 resized, 682 moved (1,034 against 1,500), 793 repeaters removed, no
  clock or macro cell changed; 158 registers on another leaf of the same
  gate, 51 clock cells left without a load (45 of them the feed chain that
  took ``ready_east``'s clock over a north partition), 1,492 nets routed
  again. The moved paths on its routed wires: into the moved registers
  setup -23.8 ps at SS at ``ready_east`` (-14.4 ps before the ECO) and hold
  +70.9 ps, second stage to pins setup -49.7 ps at ``host_out_data[165]``
  and hold +1.5 ps. The path to ``host_out_data[165]`` shows the cause: the
  hold buffer kept between the register and its inverter stayed at the
  register's old place (138.5, 74.9 um) while the register and the inverter
  moved under the new pin (80.4, 74.9 um); the ECO's repair put six wire
  buffers on the way there and back and resized the hold buffer to a BUFx2.
  Its sign-off was stopped before it reported anything but the lock.
- f46719e removes such a hold buffer with the repeaters too; the ECO's own
  hold repair (30 ps of margin) judges the output again at its new place.

The third run (f46719e, ``make NUM_CORES=12 -o top-finish -o top-fix -o
top-eco eco-finish eco-count``) routed clean: ``make eco-count`` 281 cells
added, 2 resized, 691 moved (974 against 1,500), 803 repeaters removed, no
clock or macro cell changed; 158 registers on another leaf, 51 clock cells
left without a load as before. The moved paths on its routed wires
(``eco_after_moved.rpt``):

=================================  ===========  ===========
path                               setup SS     hold FF
=================================  ===========  ===========
into the moved registers           -23.7 ps     +70.8 ps
first to second stage              +3.5 ps      +189.4 ps
second stage to pins               +332.5 ps    +0.6 ps
ready_east to ready_west           +269.9 ps    +245.7 ps
=================================  ===========  ===========

The outputs now meet setup by 332.5 ps. The one miss into the moved
registers is ``host_out_ready`` into ``ready_east`` at the revised input
budget of 425 ps: four hold buffers from the base's repair stage (all four
in its database before the routed repair) take 310 ps of the path, put
there for the base's own 355 ps budget; at FF the path keeps 70.8 ps of hold. The ECO
repairs no setup and leaves those buffers (not tried: taking off hold buffers
where the revised budget leaves hold slack). The routed revision reads setup
-336.9 ps and hold +0.6 ps overall, the base's setup misses.

``signoff run signoff/sbuf_eco.toml -j 12`` on it (configuration of
f46719e) ended SIGNOFF FAIL with 23 checks passed. Every hold item passes
(+5.3 ps at FF), outputs included; slack fails on the base's setup misses
only (-336.9 ps at SS, 323 endpoints; -38.4 ps at TT). Port register skew
is 75.6 ps at SS (the base 82.1 ps), clock slew 118.9 ps at TT at
``u_apb/table_data[34]`` (41 pins), and the base's 87 slew pins, IR (2.95%
and 3.59% at the fifo's register files), 6 DRC markers inside a partition
and partition FAIL stay. Frozen failed on two items: the base's split buffer
of the clone gate, which loses every load as before, is ``clock_split_7`` on
this base, and the configuration named ``clock_split_6``; with the name
corrected, ``signoff run --only frozen`` passes 4 of 4. Record failed as the
figures moved and was rewritten (``--record``). ``make scan-shift-eco``
passes all 22 chains.

Not run or open
---------------

- On the top of 5b19459: ``host_out_ready`` into ``ready_east`` misses
  setup by 23.7 ps behind the base's four hold buffers at the revised 425 ps
  budget; the ECO repairs no setup and does not take those buffers off.
  51 clock cells lose every load (the feed chain of ``ready_east`` over a
  north partition among them) and still switch. The revision's hand-off set
  was not built on this base.
- The run on the new base has no sign-off yet (see "New base"). On the
  next build, ``make signoff`` runs the ECO after the base (``eco-route``,
  ``eco-finish``, ``eco-count``, then ``signoff-eco``), or
  ``make eco-finish signoff-eco`` after ``make top-finish``. The stages of
  this record ran by hand on copies, with the same scripts and settings, so
  ``make`` itself has not yet taken them end to end.
- On the new base the clone gate is left without a load once its 11
  registers move to leaves beside their pins. The ``frozen`` check may list
  it as gone from the tree; it was not run there.
- On this base the clone's 11 registers moved 230 um on the clone's leaf,
  which leaves 12 slew misses and one capacitance miss that the base did
  not have. With the tree fix they take clocked leaves beside their pins.
  On a base without the fix, leaving them in place would avoid the misses.
- The worst port register skew grew from 56.1 to 72.6 ps at SS, at slice
  4's registers, while fewer registers are over the limit (64 against 96).
  The leaf choice lets a register keep a leaf up to 40 um away when it is
  the leaf's last register; a shorter reach would shorten those leaf wires.
  Not tried.
- Setup repair of the moved paths was left out (see above); the ECO needs
  none at this base, as the table of moved paths shows.
- Not run on the revision: DRC (about an hour at the top), the function
  group (bench, coverage, mutants, gate-level simulation), rtl, power and
  IR, antenna, and the project checks (lock, levels, goals, record).
- The count of 739 is within the specification's 1,500; with the 798
  removed repeaters the change is 1,537 cells.

Base with the sample reset register (96cd579)
---------------------------------------------

``make eco-finish eco-count`` at 96cd579 (twelve threads) ran the ECO on the
top built again on the RTL of cfffc1c (runs/closure.rst, "Top with the sample
reset register"). It is the first base on which the ECO takes off, with the
repeaters, the hold buffers that the base's repair stage had put on the
``host_out_ready`` input for the base's 355 ps budget (f46719e): four here,
and the ECO's own hold repair judged that input again. The route began at
1,414 violations and ended clean. ``make eco-count``::

    added: 317
    resized: 2
    moved: 695
    removed: 804
    added, resized or moved: 1014 (limit 1500)
    clock and macro cells changed: 0

164 registers changed leaf, and 76 clock cells are left without a load (51 on
the top of 5b19459). Moved paths, from the stage's own reports:

=================================  ===========  ===========  ===========
path                               placed SS    routed SS    routed FF
                                   setup        setup        hold
=================================  ===========  ===========  ===========
into the moved registers           +31.7 ps     +3.1 ps      +37.4 ps
first to second stage              +31.7 ps     +8.7 ps      +213.7 ps
second stage to pins               +217.1 ps    +229.9 ps    +15.5 ps
ready_east to ready_west           +439.7 ps    +486.7 ps    +139.2 ps
=================================  ===========  ===========  ===========

``host_out_ready`` into ``ready_east``, which missed setup by 23.7 ps on the
top of 5b19459 behind those hold buffers, now meets it by 3.1 ps, and every
moved path meets setup and hold.

``make signoff-eco JOBS=8`` ran the count, ``signoff run
signoff/sbuf_eco.toml``, the own checks and the scan shift. The sign-off run
ended SIGNOFF FAIL with 24 checks passed, frozen among them (4 of 4, with the
clone gate's split buffer named ``clock_split_6`` for this base). Its misses
are the base's: setup -237.0 ps at SS (280 endpoints), hold -33.7 ps at FF
(the base's four endpoints), the base's 144 slew pins, IR and six DRC markers
inside a partition, and the partition's own OPEN. Port register skew is
93.4 ps at SS (the base 92.5 ps) and the worst clock slew 152.9 ps at TT, at
the base's moved register ``u_reader0.u_order.select[7].low[1]``. Record
failed as the figures moved.

The own checks of the revision (``make checks-eco``) read what the base's
read: flat setup -237.0 ps at SS, hold -33.7 ps at FF (208 endpoints), core_clk
skew 224.1 ps at SS and 313 clock pins over 60 ps, and Vt mix passes (SLVT
12.17% at the top). ``make scan-shift-eco`` passes all 22 chains.

Not run on this revision: the hand-off set (``make handoff-eco``).
