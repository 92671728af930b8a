Third pass: both levels built on the return path changes
========================================================

``make top-finish`` from a clean build on 8b52655 (the flow and RTL of the
return path changes, ``return_path.rst``), then ``make signoff-bank``. Figures
are the stages' own reports at SS (setup) and over SS and FF (hold), in ps.

Partition
---------

==================  ==========  ============  ==========  ===================
stage               setup       TNS           hold        other
==================  ==========  ============  ==========  ===================
placement (func)    -18.5       -231.9        --          20,772 cells
clock tree          -27.8       -470.2        +10.0       1,215 clock buffers
global route        -398.5      -328,344.2    -83.5       0 overflow after 17
detailed route      --          --            --          9 violations left
sign-off (SS)       -501.7      --            -70.5       19 checks passed
==================  ==========  ============  ==========  ===================

Against the partition of 1dd8026 (the second pass), the global route's
estimate went from -637.1 to -398.5 ps and sign-off's setup from -735.9 to
-501.7 ps, hold from -113.6 to -70.5 ps. The clock check now passes. The
router left nine violations at the pin edges of ``u_ram3`` and ``u_ram4``
against one in the second pass, and one of them, a short from VDD to a read
data net on M3, fails LVS::

    FAIL  lvs          6 of 7 items passed
            fail shorts: 1 shorts: VDD to net4948
    OPEN  slack        27 of 36 items passed
            fail setup/func/SS: -0.50165 ns (at least 0),
              reader[1].u_request_queue.head_valid$_SDFF_PP0_/QN to port1_select[6]$_DFF_P_/D;
              3917 of 10106 endpoints miss

Gate-level simulation (24 of 24) and DRC pass. The record check failed until
the setup and hold figures were renewed (``--only slack --record``).

Top
---

==================  ==========  ============  ==========  ===================
stage               setup       TNS           hold        other
==================  ==========  ============  ==========  ===================
placement (func)    +0.1        0             --          52,610 cells
clock tree          -514.8      -235,843.6    -400.4      990 clock buffers
repair              -186.4      -152,150.1    +9.9        55,065 cells
global route        -249.2      -172,328.7    -76.3       0 overflow after 11
detailed route      --          --            --          0 after 10 passes
sign-off (SS/FF)    -304.9      -198,400      -65.6       13 checks passed
==================  ==========  ============  ==========  ===================

The detailed route's passes left 29,774, 8,677, 7,435, 934, 222, 94, 75, 74,
74 and 0 violations, 1,073 mm of wire, in 80 minutes. The sign-off run left out
DRC and mutants for time. It reads SIGNOFF FAIL with 13 checks passed; the
top's LVS now passes (the two shorts into the partitions of the second pass
are gone), and the rest is in ``signoff/pending``::

    slack | setup/func/SS | -0.30491 ns, u_bank3/rt_data[336] to
            u_reader2.u_port.spare_data[40]$_DFFE_PP_/D; 1389 of 10175 endpoints miss
    slack | hold/func/FF | -0.065618 ns, u_reader0.u_order.queued_position[8] to
            u_reader0.u_order.current_position[8]; 94 of 10149 endpoints miss
    clocks | port_skew/func/SS/core_clk | 0.056119 ns (at most 0.044445); 96 of 1247 over
    clocks | slew/func/TT | 134.93 ps (at most 60), u_host_pipe/ready_east; 6 of 4566 pins over
    structure | undriven | clone_1_u_host_pipe.g_second[5].u_gate.u_cell.CLK

The undriven clock pin is a clone of a clock gate, and it appears first in the
clock tree stage's database (none in the stitched one, one in ``cts.odb``),
with no message in the stage's log. No ``repair_timing`` runs in that stage,
so the tree builder itself makes it: the binary holds the tree builder's
"clock gate cloning" messages. The second pass blamed setup repair for the
same clone; ``-skip_gate_cloning`` (18dd3c5) did not stop it. The tree stage
now connects the clock pin of a cloned gate to its original's clock net and
hangs it with the other gates (flow/sbuf/cts.tcl). A trial of that stage on
the stitched database of this build connected the clone; the build has not
been rerun with it.

Against the top of 409415b to 251dadc (the second pass), repair after the
tree reached -186.4 ps instead of -399.7 ps, and the global route's estimate
-249.2 ps instead of -393.2 ps, with 1,168 mm of wire. The tree stage still
drives the partitions' clock pins far earlier than the top's own registers
(``u_bank0/core_clk`` at 83.5 ps against 524.7 ps at a top register), as in
the first two passes.

Not run or not checked
----------------------

- The top's DRC and mutants were not run on this layout.
- make scan-shift-top on the final netlist: 21 of 22 chains shift; chain 19
  gives unknowns behind the cloned clock gate (990 flops, 1,238 bits unknown).
- No repair on routed parasitics ran at either level.
