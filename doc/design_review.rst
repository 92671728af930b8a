==========================
Chungju-SBUF design review
==========================

The architecture was reviewed before any design work by working concrete
cases through it: area and pin counts against the floorplan, timing budgets
across boundaries and corners, the clock and power plans, and the design's
own hazards. Findings DR-1 to DR-13 come from that review. A second review of
the fixed architecture gave SR-1 to SR-5. Every finding was accepted, and the
*Chungju-SBUF specification* carries each fix.

The last column names the run that covers each case: a testbench run
(``+test=NAME``), the Murphi models (``make model``), the trial global route
of the top, or a sign-off check, with the commit of the run. The bench runs
are those of ``make coverage`` at 0941df1 (17 of 17 items pass on the RTL),
and the models those of ``make model`` at 4c72f62 (no error). The sign-off
checks are those of the runs in runs/third_pass.rst (both levels built at
8b52655) and the own checks of ``make checks`` at 8e63351. A row whose check
fails there is marked open.
The protocol models' counterexamples are kept in tests/cases/; the bench
covers their cases through its latency and retire runs rather than by
replaying each trace edge for edge, because the traces fix commit edges that
the sample ports cannot force exactly.

.. list-table::
   :header-rows: 1
   :widths: 7 27 8 34 24

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A reader takes its next command while a 512-beat command still
       streams. The new command's first beat comes about 510 cycles after
       acceptance.
     - high
     - A reader accepts a command only when idle, or when its current
       command has issued all requests and has at most nine beats left.
       SR-3 tightens this rule.
     - ``+test=latency`` (bound asserted on every command, back-to-back
       commands), ``make model`` (pipeline model)
   * - DR-2
     - Offset 4088, length 8 on a 4096-sample sector. A first-request pair
       would read word 256, beyond the sector.
     - high
     - The first request is one word when the first beat lies in one word
       and a pair only when it spans two, and never passes the command's
       last word.
     - ``+test=align`` (tail reads, one-word first beats)
   * - DR-3
     - Three readers release queued first pairs together while a fourth
       starts. Four first requests meet on one macro and the last first
       beat comes at edge 12.
     - high
     - Every first request follows its own lookup, and the single table
       port spaces lookups, so first requests reach a bank at most one
       command a cycle.
     - ``make model`` (pipeline model with queued commands),
       ``+test=latency`` (four readers starting on one sector)
   * - DR-4
     - A queued command is looked up while its sector is open. The sector
       closes before the command starts, and the command then follows the
       next sector's commit broadcast and delivers its words.
     - medium
     - A reader applies every broadcast for the entry of each command it
       holds, current or queued, from its lookup to its last beat.
     - ``make model`` (message model with two commands per reader),
       ``+test=follow`` (sector closed under a queued command)
   * - DR-5
     - With the ring full, a sector of 4100 samples writes its word 256 over
       word 0 of a sector that is still valid, whose replay then returns
       foreign samples without error.
     - high
     - The writer closes a sector at 4096 samples with ``error`` and drops
       samples until the next start. A start while a sector is open closes
       it with ``error``.
     - ``+test=sector`` (over-long sectors, missing end mark)
   * - DR-6
     - The platform's fakeram and fakeregfile views OR each write into the
       old word and ignore the write mask, so FIFO and table words read back
       mixed with older ones.
     - high
     - The project's own models of both macros (plain write, mask honoured,
       X on a read with the enable low) are used in every RTL and netlist
       run.
     - Every bench run on RTL and netlists, sign-off ``gatesim``
       (partition 24 of 24 at 8b52655; the top's failed there on the
       unclocked clock gate clone, open)
   * - DR-7
     - A sample reset alone must reset the FIFO's core half, but no
       synchronizer serves it, and feeding the raw sample reset into core
       logic is an unlisted crossing.
     - medium
     - Each FIFO half is reset from both domains. SR-1 replaced the form of
       that reset path.
     - ``+test=reset`` and ``+test=reset_min``, sign-off ``crossings``
       (the top's failed at 8b52655 on the unclocked clone, open)
   * - DR-8
     - With APB strictly last on the table port, four readers with short
       commands starve it. As a fifth round-robin slot, APB pushes a
       reader's first beat to edge 11.
     - medium
     - APB takes the port only in a cycle that no reader asks for, and each
       reader starts at most one lookup in five cycles, so APB is served
       within five cycles and never delays a reader.
     - ``+test=apb`` (table reads under four-reader traffic)
   * - DR-9
     - A 14-bit commit compare with a wrap bit fails at the ring's wrap. A
       sector opening at word 8180 stalls its reader, or a sector on an odd
       lap reads last lap's words.
     - medium
     - The reader compares its 9-bit word offset inside the sector with the
       sector's 9-bit commit point, for open and closed sectors alike.
     - ``+test=follow`` (a reader following the writer across the wrap)
   * - DR-10
     - With the readers at the east end of the spine, about 1,970 wires
       cross their west edge against 1,822 M4 and M6 tracks in a 50 um
       spine.
     - high
     - Issue logic and bank selects move to the middle of the spine over the
       channel, and the spine grows to 61 um.
     - Trial global route of the top at 8b52655 (``make
       top-route-estimate``, no overflow at the flow's 10% adjustment) and
       the top's global route (no overflow after 11 rounds)
   * - DR-11
     - 3 mW on a 16.72 x 84 um macro is 2.1 W/mm2. With a 50 um bump pitch
       the top alone drops about 2.7% against a 2.0% share, while a
       partition fed over its M5 grid drops about 0.2%.
     - medium
     - The 3% limit is split as 0.5% inside a partition and 2.5% in the top,
       and each bump is given to sign-off as points on the straps under its
       pad.
     - Sign-off ``ir`` at both levels (partition 0.58% VDD and 0.61% VSS
       at 8b52655 against its 0.5%; the top's did not run there, since its
       workload failed on the unclocked clone; open)
   * - DR-12
     - One table read port serves four readers. Back-to-back 8-sample
       commands need four lookups a cycle, so full rate cannot hold for very
       short commands.
     - medium
     - Full rate is specified from a minimum command length, now 104 samples
       after the SR-3 fix.
     - ``+test=workload`` (whole sectors), ``+test=short`` (short-command
       rate)
   * - DR-13
     - Repeaters on the return bits and the host bus, hold buffers and port
       buffers bring the top to about 23,000 placed cells against 16,000.
     - medium
     - Sizes are counted in the synthesized netlist. Placed growth is
       tracked in the runs table, and the function is neither cut nor
       padded. The top came to 33,594 cells synthesized and 47,601 final,
       so the specification restates the planned size per unit with the
       reason for each part that grew.
     - Open: the specification's size restatement (Physical targets,
       Layers, power and size) from the top of 8dc2e78 on the partition of
       8b52655; sign-off ``size`` in the top sign-off of a4d0782
   * - SR-1
     - The other domain's reset enters FIFO logic that has only synchronous
       resets, and it asserts asynchronously. Flops of one FIFO half can
       then enter reset in different cycles, and the assertion is an
       untimed path.
     - high
     - Each FIFO half takes the other domain's raw reset through an ordinary
       two-flop synchronizer in its own clock, so assertion and release are
       both synchronous. The APB and core handshakes do the same. The
       minimum reset length includes these synchronizers.
     - ``+test=reset`` and ``+test=reset_min`` (each reset alone in mid-traffic, at 100 ns, in each
       cycle of a crossing), sign-off ``crossings``
   * - SR-2
     - A reader has delivered every committed sample of an open sector when
       the sector is cut short at that point. No beat is left to carry
       ``last``, so the command never ends.
     - high
     - The reader sends one extra beat of count 0 with ``last`` and
       ``error``.
     - ``+test=follow`` (sector closed under a caught-up reader),
       ``make model``
   * - SR-3
     - Reader 0 (offset 9, length 65) and readers 1 to 3 (offset 32) start
       on one sector. Reader 0's next command is accepted once its requests
       are issued, but the other readers' first requests hold one of its
       words in the bank, and the next command's first beat comes 12 cycles
       after acceptance.
     - high
     - A queued command is accepted only when every word of the current
       command is in the return queues and at most nine beats remain. The
       shortest full-rate command becomes 104 samples.
     - ``+test=latency`` (this case), ``+test=short``, ``make model``
       (pipeline model)
   * - SR-4
     - The spine budget left out each reader's current and next words on
       their way from the bank select to the aligner in the east column,
       1,024 wires east of the middle, which take that cut past its tracks.
     - high
     - The aligners sit beside the bank selects, and only the 64-bit beats
       with their control bits go east (288 wires for four readers). The
       east cut needs about 1,970 wires against 2,223 tracks.
     - Trial global route of the top at 8b52655 (``make
       top-route-estimate``) and the top's detailed route (0 violations)
   * - SR-5
     - Clock slew was checked only at the typical corner, although it is
       worst at the slow corner.
     - medium
     - Clock trees are built to the slew limit at SS. The project's own
       script in ``make signoff`` reads the slew at every clock tree pin at
       SS, TT and FF in func and shift and fails where one is over.
     - ``scripts/checks/clock_slew.tcl`` in ``make checks`` and ``make
       signoff``. At 8e63351, on the sign-off outputs of the top of 251dadc
       with the partition of 409415b, it read 3,063 clock pins over 60 ps at
       SS, and at 9402634, on the top of 8dc2e78, 300 (open). The top's tree
       stage now repairs slew and lists the pins still over in
       ``cts_slew.rpt``: 38 of 5,692 at 98090f9 on the placement estimate.
       At 2ffe7bc, on the sign-off outputs of that top with the partition
       of 703ee91, the script read 272 clock pins over 60 ps at SS, worst
       149.0 ps at ``ready_east``; at 5b19459, with the partition of
       48fef40, 316 pins, worst 251.3 ps at the input of each partition's
       ``u_ram0`` macro clock buffer and 132.0 ps at the register clock pins
       (``ready_east``) (open).
