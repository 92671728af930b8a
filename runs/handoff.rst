Hand-off views
==============

The hand-off targets were tried on a copy of the build of 8b52655: the top's
finished files and the partition's finished files and views, copied beside a
scratch copy of the repository's files. The flow's own targets were kept from
running with ``make -o``, so only the hand-off stages ran, with two threads::

    make -o bank-views -o top-finish handoff-bank handoff-top NUM_CORES=2

The revision has no build yet. Its target was run the same way on a stand-in,
the same top linked into ``build/flow/sbuf_eco``, with ``ECO_SDC`` set to the
base SDC and an empty ``eco-finish`` rule in a makefile given with a second
``-f``.

.. list-table::
   :header-rows: 1
   :widths: 40 12 48

   * - run
     - time
     - result
   * - ``handoff-bank``, first
     - 51 s
     - two SDC sessions, copies, check
   * - ``handoff-top``, first
     - 4 min 48
     - five sessions (three models, two SDCs), copies, check
   * - ``handoff-top``, again
     - 12 s
     - every stage "inputs unchanged"
   * - ``handoff-top`` at e8df99b, after a comment in ``top_views.tcl``
       changed
     - 2 min 54
     - the three model sessions ran again, the SDCs stayed
   * - ``handoff-eco`` on the stand-in at e8df99b
     - 2 min 52
     - as ``handoff-top``, and the partition's set copied and checked

The stand-in's models, abstract and SDCs are byte for byte those of the base,
so the sessions give the same views from the same inputs.

The SDC sessions first read the level's SDC with ``SIGNOFF_MODE`` set. They
now read the mode's own file (``sbuf_func.sdc``, ``sbuf_shift.sdc`` and the
partition's), which sign-off reads and which may add to the level's SDC. On
this branch the mode files only set the mode, and the four SDCs written
again (both targets in 2 min 23, with the three model stages unchanged) came
out byte for byte the same.

The partition's set passes its check. The top's set, and the stand-in's,
fail it::

    FAIL sbuf_slow.lib: 11 ports without a timing arc, first ['host_out_data[160]', ...
    max_clock_tree_path of core_clk: 340.2, 280.9, 246.3 ps
    mean clock-to-output delay: 959.0, 709.4, 569.8 ps
    sbuf.gds: no layout for fakeram_256x128, fakeregfile_32x46
    FAIL hand-off build/handoff/base/sbuf: 3 problems

Bits 160 to 170 of ``host_out_data`` come from the 11 host pipeline registers
behind the clock gate that the tree stage cloned without a clock, so the
model has no arc to them at any corner. The tree stage now connects such a
clone, and the set must pass once the top is built again.

On the next base build
----------------------

The main line's next base build, with the flow of 8dc2e78 and the partition
of 8b52655 unchanged, finished its top at 15:37 (``make top-finish``). The
same two targets ran on a copy of its files at 7934c81 in 4 min 32, and both
sets pass::

    max_clock_tree_path of core_clk: 355.6, 295.9, 261.1 ps
    mean clock-to-output delay: 957.1, 707.7, 568.3 ps
    sbuf.gds: no layout for fakeram_256x128, fakeregfile_32x46
    PASS hand-off build/handoff/base/sbuf

``host_out_data[160]`` to ``[170]`` now have their clock-to-output arcs, and
the top's models read back without a warning at each corner. At SS
``host_out_data[0]`` reads 810.8 ps from the clock pin and ``rd0_data[0]``
835.2 ps, against 828.8 and 817.7 ps at 8b52655.

Fixes during the trial
----------------------

The first check of the partition failed on its own GDS, which references
``fakeram_256x128`` without a layout, as the stream stage allows
(``GDS_ALLOW_EMPTY``). The check now takes the same pattern and names the
empty cells. Multi-line ``foreach`` calls in a recipe stopped make
("unterminated call"), so they moved into ``define`` blocks.

The check seen to fail
----------------------

Besides the top's set above, the check was run on broken copies of the
partition's set:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - input
     - result
   * - ``rt_pop[3]`` taken out of the LEF, and the slow model copied as the
       fast one
     - 10 problems: the port differs in the netlist, every SPEF and every
       model, the fast model's conditions are not 0.77 V and 0 C, and neither
       the tree path nor the clock-to-output falls
   * - ``sbuf_bank_shift.sdc`` missing
     - 1 problem, and no other check ran
   * - ``source`` line added to the func SDC
     - "sources another file"
   * - ``--static`` naming a port that does not exist
     - "is listed as an input without arcs but is no port"
   * - the fakeram reference without ``--empty``
     - "references to missing structures"
   * - the GDS cut after 20 MB, which still holds the cell's header
     - "no end of library", added after the cell alone was found there

Each run ended with ``FAIL hand-off`` and exit status 1.

Read-back of the models
-----------------------

Each model was read back in an OpenROAD session of its own with the tech LEF
and the set's abstract, under a wrapper netlist that connects every pin of
the abstract to a port of the same name::

    read_lef asap7_tech_1x_201209.lef
    read_lef sbuf/sbuf.lef
    read_liberty sbuf/sbuf_slow.lib
    read_verilog chip_sbuf.v
    link_design chip
    create_clock -name core_clk -period 888.9 [get_ports core_clk]
    set_propagated_clock [all_clocks]
    set_input_delay -clock core_clk 355 [get_ports {host_in_data[0] rd0_cmd_valid}]
    report_checks -path_delay min_max -from [get_ports {host_in_data[0]}] -format end

The abstract and the models link without a warning (1,152 signal ports, 1,154
pins with ``VDD`` and ``VSS`` in the top's abstract, 727 and 729 in the
partition's). The arcs below count from the clock pin, with a 10 fF load.
Setup is negative and hold positive because each arc includes the block's
own clock tree.

=====================================  =======  =======  =======
arc (ps)                               SS       TT       FF
=====================================  =======  =======  =======
top ``host_in_data[0]`` setup          -188.0   -187.4   -188.7
top ``host_in_data[0]`` hold           291.1    252.3    231.6
top ``rd0_cmd_valid`` setup            -64.4    -90.8    -104.4
top ``smp_data[0]`` setup              -29.9    -33.1    -32.5
top ``host_out_data[0]`` clock to Q    828.8    665.6    571.5
top ``rd0_data[0]`` clock to Q         817.7    612.6    497.8
partition ``wr_data[0]`` setup         -161.7   -133.2   -118.9
partition ``wr_data[0]`` hold          199.0    160.1    140.4
partition ``rt_pop[0]`` setup          -61.0    -34.7    -17.8
partition ``rt_pop[0]`` hold           239.7    183.7    153.0
partition ``rt_data[0]`` clock to Q    513.5    376.9    300.2
=====================================  =======  =======  =======

With ideal clocks the same sessions gave 504.1 ps for ``host_out_data[0]``
and 112.7 ps for ``rt_data[0]`` at SS. The difference is the model's
``max_clock_tree_path`` (324.7 and 400.8 ps), which OpenSTA takes out of
each arc when the clock is ideal. At the top that attribute is about the
arrival at ``u_bank3``'s clock pin and not that of the latest register
(599 ps in the view's own session), so the models must be timed with
propagated clocks.

Insertion delays
----------------

The clock arrivals in the integration notes (section *Insertion delays*) were
read in one OpenROAD session a corner per level, from the final database with
``flow/scripts/open.tcl`` and the same corner's views, the level's SDC in
func mode with ``::clock_tree_built`` set, and ``final_VIEW.spef``. The
register list and each register's arrival (the middle of its early and late
arrival) came from ``::clock_arrival::measure``, the procedure behind the
SDC's ``at_mean_arrival``, and the partitions' clock pins from the middle
of ``arrival_min_rise`` and ``arrival_max_rise``.

Not checked
-----------

- No model was compared with the flat timing of both levels, so how far the
  arcs stray from the flat paths is not known.
- The SDCs were checked for their clocks and for standing alone, and not read
  back against the netlist.
- Every figure here rests on the typical-only views of the fakeram and
  fakeregfile macros, and is an estimate.

Sets of the build of 0690afe
----------------------------

On the build of 0690afe itself (not a copy) the three targets ran with two
threads, the flow's own stages kept from running with ``make -o``::

    make -o bank-views handoff-bank NUM_CORES=2
    make -o top-finish -o bank-views -o bank-finish -o eco-finish -o eco-route -o handoff-bank NUM_CORES=2 handoff-top handoff-eco

Each set passed its check. The models give these ``max_clock_tree_path``
figures for core_clk at SS, TT and FF, in ps (estimates, on the typical-only
macro views):

==============================  =======  =======  =======
set                             SS       TT       FF
==============================  =======  =======  =======
partition (base and revision)   370.3    292.1    246.7
top                             765.3    586.2    493.5
revision                        766.1    586.9    488.5
==============================  =======  =======  =======


Partition set of the channel split (703ee91)
--------------------------------------------

``make -o bank-views handoff-bank NUM_CORES=8`` on the partition built by the
flow of 703ee91 (the partition of the latest sign-off) passed its check. Its
model gives core_clk a ``max_clock_tree_path`` of 358.7, 280.5 and 235.2 ps at
SS, TT and FF and a mean clock-to-output delay of 681.3, 479.4 and 365.9 ps
(estimates, on the typical-only macro views). The top and the revision were
not rebuilt on it, so their sets and the integration notes still describe
the partition of 0690afe, whose insertion delay the top's tree was balanced
to (370.3 ps at SS).


Top set on the partition of 703ee91 (2ffe7bc)
---------------------------------------------

``make -o top-finish -o bank-views -o bank-finish handoff-top`` on the top
built by the flow of 2ffe7bc on the partition of 703ee91 passed its check.
Its model gives core_clk a ``max_clock_tree_path`` of 774.8, 593.8 and
494.8 ps at SS, TT and FF (apb_clk 195.6, 157.2 and 136.6 ps; smp_clk
164.8, 121.8 and 98.4 ps; estimates, on the typical-only macro views).
While writing the views, the timer found 60 SPEF entries (nets and pins of
``clone_1_u_host_pipe/g_second[5].u_gate.u_cell``) that it could not match:
the tree stage's clone of the host bus second stage's gate 5 carries a flat
name with ``/`` in it, which SPEF reads as a hierarchy divider, so that
gate's wires are missing from the views' timing (a listed weakness; sign-off's
parasitics check passes on the same layout). The revision's set on this top
(``make -o eco-finish -o eco-route -o bank-views -o bank-finish -o handoff-bank
-o top-finish handoff-eco``) passed its check too, with core_clk at 774.5,
593.6 and 494.7 ps in its top model and the same 60 entries unmatched.


Partition set of the scaled estimates (48fef40)
-----------------------------------------------

``make NUM_CORES=8 -o bank-views -o bank-finish handoff-bank`` on the
partition built by the flow of 48fef40 passed its check. Its model gives
core_clk a ``max_clock_tree_path`` of 359.6, 277.0 and 229.4 ps at SS, TT
and FF and a mean clock-to-output delay of 704.1, 499.8 and 384.9 ps
(estimates, on the typical-only macro views). No top has been built on it.

Top set on the partition of 48fef40 (5b19459)
---------------------------------------------

``make NUM_CORES=4 -o top-finish handoff-top`` (the partition stages left
as built) on the top built by the flow of 5b19459 on the partition of 48fef40
passed its check. Its model gives core_clk a ``max_clock_tree_path`` of
781.7, 628.7 and 543.2 ps at SS, TT and FF, apb_clk 286.3, 234.6 and 205.9 ps
and smp_clk 170.4, 130.1 and 108.6 ps (estimates, on the typical-only macro
views). The timer again found SPEF entries of the cloned gate 5 of the host
bus second stage that it could not match (60 warnings in the log), the
weakness listed above.

Sets of the top and revision of 96cd579
---------------------------------------

``make handoff`` at 3404ad4 (7 min 41 s on five cores, every flow stage
"inputs unchanged") built the four sets on the top built by the flow of
96cd579 (RTL cfffc1c), its revision and the partition of 48fef40 built again
at 1d3d593. Each set passed its check. The models give, at SS, TT and FF
(estimates, on the typical-only macro views):

==============  ====================  ====================  ====================
set             core_clk tree path    apb_clk tree path     smp_clk tree path
==============  ====================  ====================  ====================
partition       359.6, 277.0, 229.4   --                    --
top             779.9, 608.9, 519.5   219.6, 185.6, 167.1   164.7, 122.7, 100.4
revision        779.7, 608.6, 519.3   219.6, 185.6, 167.1   164.7, 122.7, 100.4
==============  ====================  ====================  ====================

The mean clock-to-output delay is 1,104.9 ps at SS in the top's model and
1,062.3 ps in the revision's. The timer again could not match SPEF entries of
the cloned gate 5 of the host bus second stage, the weakness listed above.
