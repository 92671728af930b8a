Return path at the top after placement
======================================

At c2ad9ce the placed top missed the trial goal (func WNS no worse than
-44 ps at SS) by 366 ps. This record covers the RTL, floorplan and budget
changes that took it to the goal. Every figure is from ``make top-place-func``
or ``make bank-place-func`` (func mode, SS, placement parasitics, ideal
clocks). The trials ran in scratch checkouts of main, each on the commit of
the row before it plus the change named. The flow repeats exactly at its
fixed thread count, but a small netlist change moves the placement, and with
it the slack, by up to about 100 ps (rows C, D and G below).

Cause
-----

The worst path at c2ad9ce ran from bank 1's ``rt_data`` through reader 0's
bank select and aligner to its output register, placed as below (x and y in
um)::

    u_bank1/rt_data[112]                 257.5 ps   x 471  y 166 (pin)
    _39395_ (AO22, bank select)          517.4 ps   x 236  y 128
    _39875_ (AND2, lane mask)            796.6 ps   x 265  y 114
    wire30747 (BUFx10, 52.3 fF)          891.9 ps   x 357  y 114
    place22244 (BUFx6f)                 1169.1 ps   x 541  y   2
    u_reader0.u_port.data[16]/D         1248.7 ps   x 559  y  24   slack -410.2

Three things added up:

- The readers' pins ran up the east edge from its south end, so reader 0's
  output registers stood beside bank 3. Its beats took the straight line over
  that partition, where no repeater can stand (277 ps on one wire).
- Inside the partition, rt_data left 257 ps after the clock. The head's select
  flop drove the multiplexers of a whole 32-bit quarter through two buffers
  (about 100 ps), then a two-way select and the output buffer.
- The readers' aligners sit in the middle of the spine, 300 um from the
  output registers in the east column. The beat leaves the aligner at about
  640 ps and needs about 280 ps more to the east column.

Changes
-------

- Reader pins on the spine's east end, every third M4 track (3ee487b).
- One select copy for each byte of rt_data (446da42). rt_data then leaves the
  partition 198 to 207 ps after the clock. The pop now reaches 16 copies
  spread along the band, so the partition's pop budget went from 700 to 620 ps
  (39f0d26). The top times that loop whole, from its views.
- The aligner's select copies placed in the middle of the spine, in a lane of
  the spine for each reader, and the readers' output and spare registers
  placed 140 um west of the east column in the same lanes (8b52655). The
  output registers had 303 ps of slack to their pins (355 ps budget) beside
  the pins, and keep 146 ps there.

=====  ============================================  =============  =============  ===========  ==================
run    change, on the row before                     top WNS (ps)   top TNS (ps)   top failing  partition WNS (ps)
=====  ============================================  =============  =============  ===========  ==================
--     c2ad9ce                                       -410.2         -106,501.4     933          -32.0
A      reader pins on the spine                      -207.3         -53,436.1      823          -32.0
B      A, select copy per byte                       -165.2         -31,313.1      765          -96.3
C      B, output registers left to the placer        -34.1          -1,848.7       203          -96.3
D      C, beat and discard as kept nets              -121.5         -19,477.4      422          -96.3
E      D, pop as the head's last select              -146.6         -21,482.6      389          -113.7
F      B, select anchors, pop budget 640 ps          -87.2          -22,950.0      764          -50.8
G      C, select anchors, pop budget 640 ps          -78.0          -11,021.0      484          -50.8
H      F, pop budget 620 ps                          -99.3          -22,473.2      757          -18.5
I      H, output registers 140 um west               +0.1           0              0            -18.5
=====  ============================================  =============  =============  ===========  ==================

Rows C and D left the output registers to the placer. C met the goal, but D,
which changed only two nets of the readers' beat decision, put some of reader
0's output registers in the middle of the spine and failed by 121.5 ps on
data_ready to those registers::

    rd0_data_ready (in)                  360.2 ps
    place21261 (BUFx16f, 27.2 fF)        748.0 ps
    u_reader0.u_port.data[50]/D          955.2 ps   slack -121.5

G, with the anchors, failed on the same path (-78.0 ps). Placed by the
floorplan instead (I), the registers leave each path a known share. Neither
D's kept nets nor E's head change was kept: their effect could not be told
apart from the placement's spread, and E's partition was 17 ps worse than B's.

In run I the interface paths of the top read, as worst slack per group::

    rd_data_out       146.4 rd0_data[0]
    rd_cmd_in           5.1 u_reader0.u_port.data[0]$_DFF_P_/D
    pop_pins           10.3 u_bank2/rt_pop[2]
    rq_pins           213.4 u_bank1/wr_data[116]
    from_rt_data        1.4 u_reader3.u_port.data[39]$_DFF_P_/D
    from_rt_valid       0.1 u_reader3.u_order.select[3].low[3]$_DFFE_PN_/D
    host_out            1.2 host_out_data[1]

Main line
---------

The changes landed as 446da42 to 8b52655 (with the partition's sign-off
budget in 4236ebb). ``make top-place-func`` and ``make bank-place-func`` on
8b52655 repeated runs I and H exactly::

    sbuf       worst slack max 0.1     tns max 0.0       failing endpoints 0
    sbuf_bank  worst slack max -18.5   tns max -231.9    failing endpoints 22

==========  ===========  ===========  ===========  =========================
level       synthesized  placed       area (um2)   RETURN_DEPTH
==========  ===========  ===========  ===========  =========================
sbuf_bank   17,957       20,772       14,381       6
sbuf        33,602       52,610       121,186      (4 partitions, 4 fakeregfiles)
==========  ===========  ===========  ===========  =========================

The top's counts include its four partitions and four fakeregfiles, and the
placed counts include taps (2,186 and 7,457). The top's worst path is the
beat decision of reader 3 on a head valid bit from bank 2::

    u_bank2/rt_valid[3]                          177.8
    _24632_/Y (AO22x2_ASAP7_75t_L)               425.8
    _28091_/Y (AND3x2_ASAP7_75t_L)               575.3
    u_reader3.u_order.select[3].low[3]/D         838.2   slack 0.1 (MET)

The partition's worst path is a pop to the select copy at the far west end
of the band::

    rt_pop[0] (in)                               624.3
    _25688_/Y (AND2x6_ASAP7_75t_L)               760.1
    place3764/Y (BUFx12f_ASAP7_75t_L)            809.8
    returned[0].u_return_queue.front_copy[0].select/D
                                                 839.1   slack -18.5 (VIOLATED)

A trial global route of the placed top (``make top-route-estimate``, ten
rounds) left 903 overflow with the placer's 25% of each layer kept back
(M2 172, M4 333, M6 338), all between x = 240 and 320 um, in the middle of
the spine where the readers' lanes meet the table. With 10%, as the flow's
global route stage keeps (``TOP_ROUTING_ADJUSTMENT=0.10`` on the command
line), it left none (1,130 mm of wire, 13.0% of the tracks).

The layout pictures of both placements are ``sbuf_place.png`` and
``sbuf_bank_place.png`` (``make top-picture``, ``make bank-picture``, cell
density, reduced to 64 colours). The four output register blocks stand as
short bars about 400 um from the west edge, one in each lane.

Not run or not checked
----------------------

- No run went past placement; the clock tree, repair on routed parasitics and
  sign-off have not been run on these changes.
- The slack of every interface group at the top stands within a few ps of 0,
  because setup repair stops there. The margin that routing takes is not known.
- The partition misses its own pop budget by 18.5 ps at placement.
- Run I was measured once; rows C, D and G show how far one netlist change can
  move it.
