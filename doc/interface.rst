======================
Chungju-SBUF interface
======================

``sbuf`` has a sample input on smp_clk, the host bus and four reader ports on
core_clk, and an APB slave on apb_clk. Every input is sampled and every
output changes at the rising edge of the clock given for it. A valid and
ready pair transfers at an edge where both are high. An output valid, once
high, stays high with its fields unchanged until the transfer, and the
environment must do the same for ``rdN_cmd_valid``. The rules behind the
ports are in the *Chungju-SBUF specification*, and the sections cited below
are from it.


Ports
=====

The budget is the external share of the period. An input is valid that long
after the clock edge, and an output must be valid that long before the next
edge. A figure in parentheses is the budget of the planned revision, given in
section *ECO design-in*.

Clocks, resets and test
-----------------------

==================  ===  =====  =============  =============  =================================
Port                Dir  Width  Clock          Budget         Meaning
==================  ===  =====  =============  =============  =================================
``core_clk``        in   1                                    Core clock, 1.125 GHz.
``smp_clk``         in   1                                    Sample clock, 100 to 600 MHz.
``apb_clk``         in   1                                    APB clock, 100 MHz.
``core_rst_n``      in   1      asynchronous                  Core reset, active low.
``smp_rst_n``       in   1      asynchronous                  Sample reset, active low.
``apb_rst_n``       in   1      asynchronous                  APB reset, active low.
``scan_en``         in   1      all            3 ns in shift  Shift enable and clock gate test
                                                              enable. Low in func.
``test_mode``       in   1      all            static         Bypasses the reset synchronizers.
                                                              Low in func, high in shift.
``scan_in[21:0]``   in   22     chain's clock  3 ns in shift  Chain inputs.
``scan_out[21:0]``  out  22     chain's clock  3 ns in shift  Chain outputs.
==================  ===  =====  =============  =============  =================================

Each reset must be held low for at least 100 ns (section *Resets*). The
chains and their clocks are listed in section *Test*.

Samples
-------

==================  ===  =====  =======  ======  ===============================
Port                Dir  Width  Clock    Budget  Meaning
==================  ===  =====  =======  ======  ===============================
``smp_data[63:0]``  in   64     smp_clk  670 ps  Sample k in bits 8k+7 to 8k.
``smp_count[3:0]``  in   4      smp_clk  670 ps  Samples 0 to count-1 are valid.
                                                 Values 9 to 15 count as 8.
``smp_start``       in   1      smp_clk  670 ps  This cycle's samples begin a
                                                 sector.
``smp_end``         in   1      smp_clk  670 ps  The open sector ends after this
                                                 cycle's samples.
==================  ===  =====  =======  ======  ===============================

The sample input has no handshake. The sector rules are in sections *Write
path* and *Error outcomes*.

Host bus
--------

========================  ===  =====  ========  ============  ==================================
Port                      Dir  Width  Clock     Budget        Meaning
========================  ===  =====  ========  ============  ==================================
``host_in_data[255:0]``   in   256    core_clk  355 ps (425)  Bus data in.                      
``host_in_valid``         in   1      core_clk  355 ps (425)  Data valid.
``host_in_ready``         out  1      core_clk  400 ps        ``host_out_ready`` two cycles
                                                              later.
``host_out_data[255:0]``  out  256    core_clk  400 ps        ``host_in_data`` two cycles later.
``host_out_valid``        out  1      core_clk  400 ps        ``host_in_valid`` two cycles
                                                              later.
``host_out_ready``        in   1      core_clk  355 ps (425)  Ready from the receiving end.
========================  ===  =====  ========  ============  ==================================

Every bit passes exactly two core_clk registers. A value sampled at
``host_in`` at edge t is driven on ``host_out`` from edge t+1 and taken by the
receiver at edge t+2, and ``host_out_ready`` is carried back to
``host_in_ready`` the same way. The block does not interpret the bus and
applies no flow control, so a cycle with ``host_in_valid`` high appears on
``host_out_valid`` two cycles later whatever the ready.

Readers
-------

Each reader N (0 to 3) has its own named ports ``rd0_`` to ``rd3_``.

========================  ===  =====  ========  ============  =================================
Port                      Dir  Width  Clock     Budget        Meaning
========================  ===  =====  ========  ============  =================================
``rdN_cmd_valid``         in   1      core_clk  355 ps        Command valid.
``rdN_cmd_ready``         out  1      core_clk  355 ps (445)  Command accepted at this edge if
                                                              valid (section *Protocol rules*,
                                                              Acceptance and Lookup spacing).
``rdN_cmd_tag[7:0]``      in   8      core_clk  355 ps        Sector tag.
``rdN_cmd_offset[11:0]``  in   12     core_clk  355 ps        First sample, counted from the
                                                              sector's start.
``rdN_cmd_length[12:0]``  in   13     core_clk  355 ps        Samples requested.
``rdN_data[63:0]``        out  64     core_clk  355 ps (445)  Beat samples, lane k in bits 8k+7
                                                              to 8k.
``rdN_data_count[3:0]``   out  4      core_clk  355 ps (445)  Samples in the beat, 0 to 8.
``rdN_data_last``         out  1      core_clk  355 ps (445)  Last beat of the command.
``rdN_data_error``        out  1      core_clk  355 ps (445)  The command ended by an error
                                                              rule.
``rdN_data_valid``        out  1      core_clk  355 ps (445)  Beat valid.
``rdN_data_ready``        in   1      core_clk  355 ps        Beat taken at this edge if valid.
========================  ===  =====  ========  ============  =================================

APB
---

=============================  ===  =====  =======  ======  =================================
Port                           Dir  Width  Clock    Budget  Meaning
=============================  ===  =====  =======  ======  =================================
``apb_addr[11:0]``             in   12     apb_clk  4 ns    Byte address, decoded on bits 11
                                                            to 2.
``apb_sel``                    in   1      apb_clk  4 ns    Select.
``apb_enable``                 in   1      apb_clk  4 ns    Access phase.
``apb_write``                  in   1      apb_clk  4 ns    Write when high.
``apb_wdata[31:0]``            in   32     apb_clk  4 ns    Write data.
``apb_strb[3:0]``              in   4      apb_clk  4 ns    Byte strobes. A lane with its
                                                            strobe low is not written.
``apb_rdata[31:0]``            out  32     apb_clk  4 ns    Read data.
``apb_ready``                  out  1      apb_clk  4 ns    Ends the access phase. Low for
                                                            wait states.
``apb_slverr``                 out  1      apb_clk  4 ns    Error response, taken with
                                                            ``apb_ready``.
``apb_irq``                    out  1      apb_clk  4 ns    Interrupt, high while an enabled
                                                            status bit is set.
=============================  ===  =====  =======  ======  =================================

Commands and beats
==================

A command names a sector by its tag, the sector sequence number modulo 256,
which starts at 0 after core reset and grows by one with every sector
opened. The offset (0 to 4095) is the first sample inside the sector and the
length (0 to 8191) the number of samples asked for.

Beat n of a command carries samples offset+8n to offset+8n+count-1, with
sample offset+8n+k in lane k. Every beat but the last carries 8 samples, and
exactly one beat of each command has ``rdN_data_last`` set, its final one. A
beat of count 0 occurs only as an error beat, which has ``last`` and
``error`` set.

Command outcomes
----------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Beats at the port
   * - Length 0
     - One beat of count 0 with ``last`` and ``error``.
   * - Entry not valid, or its tag differs from the command's
     - One beat of count 0 with ``last`` and ``error``.
   * - Closed sector, offset at or beyond its length
     - One beat of count 0 with ``last`` and ``error``.
   * - Closed sector, offset plus length within the sector
     - ceil(length/8) beats, ``last`` on the final one, ``error`` clear on
       all, whatever the sector's own error bit.
   * - Closed sector, offset plus length past its end
     - Beats up to the sector's last sample, with ``last`` and ``error`` on
       the final one.
   * - Open sector
     - Beats as samples commit, never past the commit point. After the close
       the command ends as for a closed sector, or as the next row when it
       has caught up.
   * - Open sector that closes after the reader delivered every sample up to
       its end, with samples still asked for
     - One extra beat of count 0 with ``last`` and ``error``.
   * - Sector retired while the command is current or queued
     - Zero or more beats of the old sector's samples, then one beat of
       count 0 with ``last`` and ``error``.
   * - Core reset
     - The command is lost and no further beat appears.

Latency and rate are given in sections *Latency* and *Throughput*.


APB registers
=============

The slave follows APB3 with wait states. Addresses not listed read 0 and
ignore writes, and complete with ``apb_slverr`` high. Writes to read-only
registers are ignored without error. Reserved bits read 0.

=======  ===========  ======
Address  Register     Access
=======  ===========  ======
0x000    ID           RO
0x004    CTRL         RW
0x008    IRQ_STATUS   W1C
0x00C    STATUS       RO
0x010    TABLE_INDEX  RW
0x014    TABLE_DATA0  RO
0x018    TABLE_DATA1  RO
=======  ===========  ======

=============================  =====  ==========  ==========================================
Field                          Bits   Reset       Meaning
=============================  =====  ==========  ==========================================
ID.id                          31:0   0x53425546  Block identity ("SBUF").
CTRL.write_enable              0      1           When 0 the packer closes an open sector
                                                  with ``error`` and drops samples and marks.
                                                  After it is set again the packer waits for
                                                  the next start mark.
CTRL.irq_enable_closed         1      0           Enables IRQ_STATUS.closed onto ``apb_irq``.
CTRL.irq_enable_error          2      0           Enables IRQ_STATUS.closed_error onto
                                                  ``apb_irq``.
IRQ_STATUS.closed              0      0           Set when any sector closes, with or without
                                                  error.
IRQ_STATUS.closed_error        1      0           Set when a sector closes with ``error``.
STATUS.next_tag                7:0    core        Tag of the next sector to open.
STATUS.open                    8      core        A sector is open.
STATUS.write_pointer           21:9   core        Next word address to be written.
STATUS.core_in_reset           22     core        The core is in reset. Bits 21:0 then read
                                                  0.
TABLE_INDEX.index              4:0    0           Table entry to read. A write starts a table
                                                  read.
TABLE_DATA0.entry              31:0   0           Entry bits 31:0. Bits 8:0 commit, 21:9
                                                  length, 31:22 start[9:0]. An entry whose
                                                  valid bit is clear reads as 0.
TABLE_DATA1.entry              13:0   0           Entry bits 45:32. Bits 2:0 start[12:10],
                                                  10:3 tag, 11 error, 12 closed, 13 valid.
TABLE_DATA1.done               31     0           The entry of the last TABLE_INDEX write is
                                                  in TABLE_DATA0 and TABLE_DATA1.
=============================  =====  ==========  ==========================================

Register reset values apply after ``apb_rst_n``. STATUS fields marked
"core" are read from the core and are all 0 after core reset. The entry
layout is given in section *Sector table*.

``apb_irq`` is high while (IRQ_STATUS.closed and CTRL.irq_enable_closed) or
(IRQ_STATUS.closed_error and CTRL.irq_enable_error). A close reaches
IRQ_STATUS within eight apb_clk cycles.

A STATUS read takes a snapshot of one core cycle through the handshake and
holds ``apb_ready`` low until it arrives, at most eight apb_clk cycles after
the setup phase. A TABLE_INDEX write completes without waiting, or with at
most one wait state when its setup phase directly follows a STATUS read. It
clears ``done`` and sends the read to the core, which serves it within five
core cycles. It starts a read whatever its strobes, and changes the index only
when ``apb_strb[0]`` is high. TABLE_DATA0 and TABLE_DATA1 are loaded and
``done`` is set within eight apb_clk cycles after the write completes. A read
of TABLE_DATA0 or TABLE_DATA1 before that returns the previous entry with
``done`` clear.


Requests that meet
==================

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Requests
     - Outcome
   * - Two readers' requests on one macro in one cycle
     - One is granted and the other waits a cycle. First requests go before
       streaming ones, then the earlier arrival, then the lower reader index.
       Each reader's beats are unchanged. The order of beats between readers
       is free.
   * - Two readers on one sector or one word
     - Independent. Each receives the samples, in no fixed order between
       readers.
   * - A read and a write on one macro
     - The write goes first and the read waits a cycle. A read never meets
       the write of its own word, because only committed words are read.
   * - Reads of a retired sector and the new sector's writes
     - Words read after the retire are discarded. Beats before the error beat
       hold the old sector's samples.
   * - A reader's lookup and a table write of the same entry at one edge
     - The table returns the old entry and the reader merges the broadcast of
       that edge, so the command is judged on the new entry. A command for
       the sector opening at that edge is served, and one for the sector
       retired at that edge ends with the error beat.
   * - An APB table read and a table write of the same entry at one edge
     - APB receives the old entry.
   * - Several readers' lookups in one cycle
     - Round robin, one a cycle. The wait is within the latency bound.
   * - APB and readers on the table port
     - Readers first. APB takes a cycle with no reader request, within five
       core cycles.
   * - Retire during a lookup
     - The command ends with one beat of count 0 with ``last`` and ``error``
       and delivers no samples.
   * - Retire of a queued command
     - The current command continues. The queued command, once current, ends
       with the error beat and no samples.
   * - Retire of the current command
     - Beats already on their way to the port are delivered with old data,
       then the error beat. No sample beat follows it.
   * - Close of the open sector while a command on it runs past the end
     - If the reader applies the close before it registers the beat holding
       the sector's last sample, that beat has ``last`` and ``error``.
       Otherwise one beat of count 0 with ``last`` and ``error`` follows it.
       Both forms are correct, and which occurs depends on timing.
   * - A command offered while the reader holds a queued one
     - Not accepted. ``rdN_cmd_ready`` stays low.
   * - APB access during core reset
     - STATUS completes without error, showing only ``core_in_reset``. A
       TABLE_INDEX write completes with ``apb_slverr`` high and changes
       nothing. Other registers work as usual.
   * - STATUS read or table read pending when the core enters reset
     - The STATUS read completes showing ``core_in_reset``. The table read is
       abandoned and ``done`` stays clear.
   * - TABLE_INDEX write while a table read is pending
     - Held with ``apb_ready`` low until the pending read completes, then
       starts its own read.
   * - A close and a write of 1 to the same IRQ_STATUS bit in one cycle
     - The bit stays set.
   * - ``apb_rst_n`` during a pending table read
     - The read is abandoned, and the registers return to their reset
       values.
   * - CTRL.write_enable cleared while a sector is open
     - The packer closes the sector with ``error`` at its current length,
       flushing its partial word. The new value takes effect at the second or
       third smp_clk edge after the write completes. Samples and marks taken
       before that edge are handled under the old value, and those taken from
       it on under the new one. Samples and marks are then dropped until the
       first start mark after write_enable is set again.
   * - ``host_in_valid`` while ``host_in_ready`` is low
     - Forwarded unchanged. The block applies no flow control.

The ports held idle during each reset and the first cycles after it are
given in section *Resets*.


Outputs while not valid
=======================

Every output has a defined value in every cycle after reset.

.. list-table::
   :header-rows: 1
   :widths: 36 64

   * - Output
     - Value
   * - ``rdN_data``, ``rdN_data_count``, ``rdN_data_last``,
       ``rdN_data_error``
     - 0 while ``rdN_data_valid`` is low.
   * - Lanes of ``rdN_data`` at and above ``rdN_data_count``
     - Zero.
   * - ``host_out_data``
     - The data of the last cycle in which ``host_out_valid`` was high, and 0
       after core reset.
   * - ``apb_rdata``
     - 0 except in the access phase of a read (``apb_sel``, ``apb_enable``
       and ``apb_ready`` high, ``apb_write`` low).
   * - ``apb_ready``, ``apb_slverr``
     - 0 while ``apb_rst_n`` is low. Outside an access phase either value
       may appear.
   * - ``scan_out``
     - The last flop of each chain. It has a meaning only in shift mode.


Bank partition
==============

``sbuf_bank`` is built and signed off as a level of its own, and ``sbuf``
places four of them (``u_bank0`` to ``u_bank3``, bank k taking the words
with ``w[1:0]`` = k). Every port is on core_clk. Bit r of a per-reader port
belongs to reader r.

==================  ===  =====  ===================================================
Port                Dir  Width  Meaning
==================  ===  =====  ===================================================
``core_clk``        in   1      Core clock.
``rst_n``           in   1      Synchronous reset, active low, registered once
                                inside.
``scan_en``         in   1      Shift enable and clock gate test enable.
``scan_in[3:0]``    in   4      Chain inputs.
``scan_out[3:0]``   out  4      Chain outputs. Tied low in the RTL, since the flow
                                stitches the chains after synthesis.
``wr_valid``        in   1      Write of a word into this bank.
``wr_addr[10:0]``   in   11     Word address inside the bank (``w[12:2]``), macro
                                in bits 2:0 and row in bits 10:3.
``wr_data[127:0]``  in   128    Write data.
``rq_valid[3:0]``   in   4      Word request of reader r.
``rq_addr[43:0]``   in   44     Request address of reader r in bits 11r+10 to 11r,
                                in the format of ``wr_addr``.
``rq_first[3:0]``   in   4      Reader r's request is the first of its command.
``rt_valid[3:0]``   out  4      The head of reader r's return queue holds a word.
``rt_data[511:0]``  out  512    Head word of reader r in bits 128r+127 to 128r.
``rt_pop[3:0]``     in   4      Reader r takes its head word at this edge.
``rt_fill[3:0]``    out  4      High in the cycle before a word enters reader r's
                                return queue.
==================  ===  =====  ===================================================

The parameter ``RETURN_DEPTH`` (3 to 6) is the number of words that a reader
may have requested from the bank and not yet popped, and it sizes the return
queues. ``sbuf`` uses 6. The writer and the readers must keep the rules of
the notes "Request queue proof", section *Port rules*.
