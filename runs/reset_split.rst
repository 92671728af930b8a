Sample reset inside a write edge's setup window
===============================================

Up to 73f7f1e the sample reset reached the FIFO's ``smp_half_reset`` straight
from ``u_smp_reset_sync``, whose flops the pin clears asynchronously. That
signal freezes, and does not clear, ``write_binary`` and ``write_gray``, and it
gates the register files' ``wen_in``. When the pin falls inside the setup
window of a write edge, each pointer flop can take its old or its new value,
and the core half then delivers stale entries after the reset. At cfffc1c the
synchronizer's output passes ``smp_rst_q1``, a register on smp_clk, so the
freeze changes only at smp_clk edges. Zero-delay simulation never shows the
fault, because there the pin always falls between two edges.

The run
-------

``make reset-split`` (tb/reset_split_tb.v, scripts/reset_split/) runs two
copies of the top in Icarus with smp_clk at 600 MHz and core_clk at
1.125 GHz. A sector streams eight samples a cycle, so the packer writes an
entry at every second smp_clk edge. At the edge E that moves the write
pointer from 47 to 48 (address wrapped once), ``smp_rst_n`` falls 1 ps after E
in the late copy and 1 ps before E in the early copy. Just after E every
state bit of the late copy that differs from the early copy takes one of the
two values at random, which is the state a fall inside the setup window can
leave. The state list is every flop, latch and memory that Yosys finds in the
RTL under test, so the register file word written at E is mixed too. The pin
stays low 100.4 ns and the old sector keeps streaming without a start mark.
A new sector of four entries starts 20 smp_clk cycles after the rise.

The late copy's FIFO core half must deliver the old sector in order up to its
flush, and after the flush exactly the four new entries, in order, with the
open mark on the first and the close mark on the last. Any other entry after
the flush counts as stale. Ten fixed seeds run, each a different mix.

Before and after
----------------

Commands, at 6520347, pinned to cores 8 to 14::

    git archive 73f7f1e rtl | tar -x -C build/rtl_73f7f1e
    make reset-split JOBS=4 RTL_DIR=build/rtl_73f7f1e/rtl OUT=build/reset_split_73f7f1e
    make reset-split JOBS=4

On the RTL of 73f7f1e, 78 state bits differ at E: the pointer bits, five
packer registers and word 15 of each register file. Seed 2 reads::

    state mix: u_fifo.write_binary own 110000 other 101111 now 111111
    state mix: u_fifo.write_gray own 101000 other 111000 now 101000
    stale entry at 407.017 ns: old sector entry 16, open 0 close 0 count 16
    seed 2: 47 entries before the flush (0 wrong), 19 after it: 4 new of 4, 0 missing, 15 stale (15 from the old sector, 0 new again), 0 unknown
    RESET-SPLIT FAIL

On the RTL of cfffc1c only ``smp_rst_q1`` differs at E, and every seed
passes::

    state mix: smp_rst_q1 own 1 other 0 now 0
    seed 2: 47 entries before the flush (0 wrong), 4 after it: 4 new of 4, 0 missing, 0 stale (0 from the old sector, 0 new again), 0 unknown
    RESET-SPLIT PASS

==== ============================ ===================== ===================
seed 73f7f1e: write_binary,        73f7f1e: entries       cfffc1c:
     write_gray after E            after the flush        ``smp_rst_q1``
==== ============================ ===================== ===================
1    55, gray(47)                  12, 8 stale            0, pass
2    63, gray(48)                  19, 15 stale           0, pass
3    54, gray(47)                  11, 7 stale            1, pass
4    54, gray(47)                  11, 7 stale            1, pass
5    50, gray(48)                  6, 2 stale             1, pass
6    33, gray(47)                  54, 50 stale           0, pass
7    60, gray(48)                  16, 12 stale           1, pass
8    63, gray(48)                  19, 15 stale           0, pass
31   47, gray(48)                  3, first new missing   0, pass
33   32, gray(48)                  52, 48 stale           1, pass
==== ============================ ===================== ===================

The RTL of 73f7f1e fails all ten seeds, and that of cfffc1c passes all ten
(``make reset-split`` prints ``0 passed, 10 failed`` and ``10 passed, 0
failed``, about 13 s each with four runs at a time). Write pointer 63 and 32
give the 15 and 48 stale entries of the failing case. At 32 and at 33 the
core half also delivers the new entries a second time, after a whole lap of
old ones. At 47 with gray(48) the first new entry is never delivered. A mix
that leaves the pointer at a clean 48 with gray(48) passes on the old RTL too
(seed 20, not in the list).

The bench's own guards were each seen to fail once at 6520347. With the
core_clk phase moved to put a core_clk edge on E (a copy of the bench with
``CORE_PHASE`` 0.242), the run ends ``RESET-SPLIT FAIL: another clock rose
inside the window at E``, and the mix also reached
``u_fifo.u_smp_reset_sync.stage1``. A state list with a name that the copies
lack ends ``RESET-SPLIT FAIL: the state list does not match the copies``.

Unchecked
---------

- The run checks one edge of one scenario: the fall at the write from 47 to
  48, with the pin rising in mid cycle. A fall at other pointer values, during
  a core reset, or a rise inside the setup window is not run.
- The mix is bit by bit between the two copies' values. A flop that stays
  metastable past the next edge, and ``smp_rst_q1`` itself resolving late, are
  outside the model.
- The run reads the FIFO core half's outputs, not the descriptor manager or
  the readers, and reaches into the copies by hierarchical names
  (``u_fifo.write_binary``, ``u_fifo.write``, the FIFO outputs), so it runs on
  the RTL only and stays out of the sign-off bench.
