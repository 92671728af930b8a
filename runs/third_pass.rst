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
==================  ==========  ============  ==========  ===================

Against the top of 409415b to 251dadc (the second pass), repair after the
tree reached -186.4 ps instead of -399.7 ps, and the global route's estimate
-249.2 ps instead of -393.2 ps, with 1,168 mm of wire. The tree stage still
drives the partitions' clock pins far earlier than the top's own registers
(``u_bank0/core_clk`` at 83.5 ps against 524.7 ps at a top register), as in
the first two passes.

Not run or not checked
----------------------

- The top's detailed route, GDS and sign-off had not ended when this record
  was written; see ``runs.rst`` for the stage reached.
- No repair on routed parasitics ran at either level.
