Cavity feedforward interface
============================

This note gives what is seen at the ports and registers of ``cavity_feedforward``, with the outcome
wherever two requests meet on one address or resource. Function and number formats are in
*Cavity estimation and adaptive feedforward: specification*.

Ports
-----

The link, feedforward, trip and through-bus ports belong to ``clk_rf`` and the ``diag_*`` ports to
``clk_diag``. Inputs are sampled on the rising edge. Every output except ``diag_tlast`` (held at 1)
and ``scan_out`` comes straight from a register.

======================  =====  =====  ==========  ===============================================
port                    dir    width  clock       function
======================  =====  =====  ==========  ===============================================
``clk_rf``              in     1                  81.25 MHz
``clk_diag``            in     1                  62.5 MHz, asynchronous to ``clk_rf``
``rst_rf_n``            in     1      async       ``clk_rf`` domain reset, active low
``rst_diag_n``          in     1      async       ``clk_diag`` domain reset, active low
``link_valid``          in     1      clk_rf      the word is a sample
``link_pulse``          in     1      clk_rf      RF pulse on, sampled with every word
``link_cavity``         in     3      clk_rf      cavity of a sample
``link_probe_i/q``      in     16     clk_rf      probe; in a configuration word ``link_probe_i[3:0]``
                                                  is the command and ``link_probe_q`` the address
``link_forward_i/q``    in     16     clk_rf      forward; in a configuration word the data,
                                                  ``[15:0]`` from ``_i`` and ``[31:16]`` from ``_q``
``link_error_i/q``      in     16     clk_rf      regulation error
``drive_valid``         out    1      clk_rf      one per sample in the pulse
``drive_cavity``        out    3      clk_rf      cavity of the drive value
``drive_i/q``           out    16     clk_rf      drive feedforward
``piezo_valid``         out    1      clk_rf      one per sample in the pulse
``piezo_cavity``        out    3      clk_rf      cavity of the piezo value
``piezo_value``         out    16     clk_rf      piezo waveform
``trip``                out    8      clk_rf      one per cavity, 1 = amplifier off
``dac_in_valid``        in     1      clk_rf      through-bus valid
``dac_in_data``         in     256    clk_rf      through-bus data
``dac_out_valid``       out    1      clk_rf      ``dac_in_valid`` two cycles later
``dac_out_data``        out    256    clk_rf      ``dac_in_data`` two cycles later
``diag_tdata``          out    64     clk_diag    record
``diag_tvalid``         out    1      clk_diag    AXI4-Stream valid
``diag_tlast``          out    1      clk_diag    1 on every beat
``diag_tready``         in     1      clk_diag    AXI4-Stream ready
``scan_en``             in     1                  scan shift enable
``test_mode``           in     1                  1 in scan modes: reset pins drive the flops
``scan_in``             in     16                 chain inputs, 0 to 14 on ``clk_rf``, 15 on
                                                  ``clk_diag``
``scan_out``            out    16                 chain outputs; 0 while ``test_mode`` is 0
======================  =====  =====  ==========  ===============================================

In functional mode ``scan_en`` and ``test_mode`` must be 0. The drive and piezo values are 0 past
bin 127 and for a cavity whose LEARN_CTRL[17] is 0, and both cavity fields are 0 while their valid
is 0.

Output timing
^^^^^^^^^^^^^

========================================  ======================================================
output                                    timing, for a word in the link registers in cycle t
========================================  ======================================================
``drive_*``, ``piezo_*``                  cycle t + 4 (edge 5), one cycle per sample in the pulse
``trip[c]``                               rises in cycle t + 10 (edge 11)
``dac_out_*``                             exactly two cycles after ``dac_in_*``
========================================  ======================================================

The through-bus data registers load only while their valid is 1, so ``dac_out_data`` holds the last
valid word while ``dac_out_valid`` is 0.

Configuration
-------------

A configuration word (``link_valid = 0``, command not 0) is accepted or refused in the cycle that it
spends in the link registers. REFUSED_COUNT counts every refused word.

=======  ===============  ======================================================================
code     command          accepted when
=======  ===============  ======================================================================
1        register write   ``link_pulse = 0``
2        register read    ``link_pulse = 0``
3        table write      ``link_pulse = 0``, no update running, table drive or piezo
4        table read       ``link_pulse = 0``, no update running
5 to 15  (none)           never
=======  ===============  ======================================================================

A write to a read-only register or to an unused address is accepted and has no effect. A read of an
unused address gives 0.

Table addresses
^^^^^^^^^^^^^^^

==============  ===============================================================================
address bits    meaning
==============  ===============================================================================
[15:13]         table: 0 drive, 1 piezo, 2 detuning and bandwidth, 3 error (4 to 7 refused)
[12:10]         cavity
[9:7]           ignored
[6:0]           bin
==============  ===============================================================================

A drive write stores the 32-bit data word (``[31:16]`` Q, ``[15:0]`` I) at the cavity's bin. A piezo
word holds two bins, the even bin in ``[15:0]`` and the odd bin in ``[31:16]``. A piezo write stores
``data[15:0]`` into the bin's half with the byte mask and leaves the other bin unchanged. A table
read returns the whole 32-bit word that holds the bin, for the piezo both bins. A detuning and
bandwidth word holds the detuning in ``[31:16]`` and the bandwidth in ``[15:0]``, and an error word
holds Q in ``[31:16]`` and I in ``[15:0]``.

Registers
^^^^^^^^^

Global registers sit at addresses ``0x00`` to ``0x7f``; per-cavity registers at
``0x80 + 8 * index + cavity``. A register address with any of bits [15:8] set is unused: a write has
no effect and a read gives 0. Fields not listed read 0.

=======  =============  ======  =====================================================  ==========
address  name           access  fields                                                 reset
=======  =============  ======  =====================================================  ==========
0x00     ID             RO      [31:8] ``0xcaff10``, [7:0] ESTIMATOR_WIDTH             0xcaff100e
0x01     STATUS         RO      [7:0] trips, [15:8] learning flags (set at the pulse   0xff
                                start, cleared by a trip during the pulse), [16]
                                pulse on, [17] update running, 1 from the first
                                word after the pulse (T) on
0x02     TRIP_CLEAR     WO      [7:0] 1 clears the cavity's trip and persistence       reads 0
0x03     DIAG_CTRL      RW      [2:0] selected cavity, [4] per-sample records on,      0x70
                                [5] bin records on, [6] event records on
0x04     REFUSED_COUNT  WC      [15:0] refused configuration words, saturating         0
0x05     DROP_COUNT     WC      [15:0] dropped diagnostics records, saturating         0
0x06     INVALID_COUNT  WC      [15:0] samples with an invalid derivative, saturating  0
0x07     LAST_PULSE     RO      [7:0] nbins of the last pulse, loaded at its end;      0
                                [8] 1 if the last pulse start stopped an update
0x08     TIMESTAMP      RO      [31:0] the timestamp of the read word                  
0x09     EVAL_TIMEOUT   RW      [15:0] cycles without a valid derivative that trip a   0x40
                                cavity during a pulse (0 acts as 1)
=======  =============  ======  =====================================================  ==========

A WC register is cleared by a register write of any value to its address, and a read leaves it
unchanged. A count that falls in the cycle of that write is lost. A refused word counts in its own
cycle, an invalid sample in the cycle after its own, and a dropped record in the cycle in which it is
dropped. A read shows a count from the next cycle on. ID reads ``0xcaff100e`` at the default
ESTIMATOR_WIDTH of 14. A read in the first word after a pulse still returns the previous pulse's
nbins. Bit 8 already shows whether this pulse's start stopped an update.

=====  ===========  ======  ====================================================================  ======
index  name         access  fields                                                                reset
=====  ===========  ======  ====================================================================  ======
0      FWD_CAL_I    RW      [15:0] ``K_I``, Q2.14                                                 0x4000
1      FWD_CAL_Q    RW      [15:0] ``K_Q``, Q2.14                                                 0
2      DERIV_GAIN   RW      [15:0] ``D``, unsigned                                                0
3      BW_LIMIT     RW      [15:0] ``L``, unsigned Q3.13                                          0xffff
4      MIN_POWER    RW      [15:0] minimum ``P16`` for a decision, unsigned                       0x0100
5      PERSIST      RW      [7:0] over estimates in a row that trip (0 acts as 1)                 4
6      FILTER       RW      [2:0] probe filter shift, [6:4] forward filter shift                  0x22
7      LEARN_GAIN   RW      [15:0] drive gain ``g``, unsigned; [31:16] piezo gain ``gp``, Q1.15   0
8      LEARN_CTRL   RW      [6:0] lead, [10:8] drive shift ``a``, [14:12] piezo shift ``ap``,     0
                            [16] learning on, [17] playback on
=====  ===========  ======  ====================================================================  ======

Registers take effect from the cycle after the write. The estimator reads FILTER, FWD_CAL and
DERIV_GAIN in the sample's cycle t, BW_LIMIT in t + 3, MIN_POWER in t + 6, and the interlock reads
PERSIST with the decision in t + 8, so a sample that is in flight when one of them is written can use
old and new values. A per-sample record takes DIAG_CTRL[4] and [2:0] in the sample's cycle t.
Playback reads LEARN_CTRL[17] in the sample's cycle. The learning engine takes a
cavity's gain and control when it issues each step, eight cycles before the step's write, so a change
during an update applies from the next step issued. STATUS[16] is 1 only during a pulse, when reads are refused, so a read shows it as 0.

Diagnostics records
-------------------

Each record is one beat. ``[63:60]`` gives its kind.

=====  ===========  ===========================================================================
kind   record       fields
=====  ===========  ===========================================================================
1      per-sample   [59:57] cavity, [56:50] bin (127 past the window or outside the pulse),
                    [49] valid derivative, [48] ``power_ok``, [47:32] detuning,
                    [31:16] bandwidth, [15:0] ``P16``
2      bin average  [59:57] cavity, [56:50] bin, [42:32] count of accumulated estimates,
                    [31:16] detuning average, [15:0] bandwidth average (both ``0x8000``, the
                    no-estimate mark, when the count is 0)
3      event        [59:57] cavity of a trip (the highest whose trip rose), [56] pulse start,
                    [55] pulse end, [54] update done, [53] overrun (with pulse start), [52] trip,
                    [51:44] every cavity whose trip rose in the cycle, [31:0] timestamp
4      read-back    [59:44] address, [43:40] command (2 or 4), [31:0] data
=====  ===========  ===========================================================================

Fields not listed are 0.

* Per-sample records come for every sample of the selected cavity while DIAG_CTRL[4] is 1, inside and
  outside the pulse.
* Bin records come for each complete bin, cavities 0 to 7 in order, while DIAG_CTRL[5] is 1.
* Event timestamps: pulse start, the first pulse word; pulse end, the first word after it; trip,
  the cycle in which ``trip[c]`` first reads 1; update done, the cycle of the last step (``T + 1063``).
  Events with the same timestamp share one record. Event records come while DIAG_CTRL[6] is 1.
* Read-back records answer register reads two cycles, and table reads four cycles, after the word.
  When a register read's record and a table read's record are made in the same cycle, the table
  read's is kept and the register read's is dropped and counted.
* Per-sample records carry the computed bandwidth and detuning even when the derivative is invalid
  or ``power_ok`` is 0; bits 49 and 48 say so.
* DIAG_CTRL[5] is taken when the averager's holding bank is loaded. Loading the next bank drops,
  and counts, any record of the previous bank not yet sent.
* While ``rst_diag`` holds the FIFO, one offered record per cycle is taken and counted as dropped.
* Records of one kind leave in the order in which they were made. Between kinds the order follows
  the priority event, per-sample, read-back, bin average, and is otherwise free.

Requests that meet
------------------

============================================  ==========================================================
case                                          outcome
============================================  ==========================================================
configuration word while ``link_pulse = 1``   refused and counted, whatever its command
table access while the update runs            refused and counted; the update runs from the first word
                                              after the pulse to ``T + 1063``
table write to detuning, bandwidth or error   refused and counted; only the averagers write them
table read between pulses                     served through the read port, which playback and the
                                              learning engine leave free then
register write that the learning engine       steps issued in the cycle of the write use the old
reads during an update                        value, steps issued from the next cycle the new one
next pulse while the update runs              update stopped from the new pulse's first word, even
                                              in ``T + 1063``; overrun flag in the pulse-start record
                                              and in LAST_PULSE, and no update-done record
trip set and TRIP_CLEAR in one cycle          the trip stays set
TRIP_CLEAR and a decision for that cavity in  the count is cleared first and the decision then counts
one cycle                                     from 0
TRIP_CLEAR within ten cycles of a sample      the sample's decision can still set the trip, so the
                                              host reads STATUS after clearing
trip that rises after the pulse's last word   the learning flag stays set and that pulse still updates
                                              the cavity's tables
same cavity on consecutive cycles             filter, age, persistence and accumulators handled in
                                              order; the second sample's derivative is invalid
sample not 8 cycles after its cavity's last   estimate invalid: no decision, not averaged, counted
averager writes at a bin end                  only the averagers use those write ports
FIFO full                                     events and per-sample records wait in 4-entry queues
                                              and read-back records in a 12-entry queue; a new
                                              record that finds its queue full is dropped and
                                              counted (bin records as under Diagnostics records)
============================================  ==========================================================

Resets
------

=====================  ===========================================  =======================================
during / after         ``rst_rf_n`` alone                           ``rst_diag_n`` alone
=====================  ===========================================  =======================================
link words             dropped; accepted from the first cycle       accepted
                       after release
``trip``               all 1, and held after release                unchanged
``drive_*``,           valid 0, values 0                            unchanged
``piezo_*``
``dac_out_valid``      0; ``dac_in`` accepted from the first        unchanged
                       cycle after release
``diag_tvalid``        a beat on the port stays until accepted;     0; records in the FIFO are lost
                       the FIFO is emptied, and records wait in     uncounted, and records offered until
                       their queues until its reset request         its reset request ends are dropped
                       ends                                         and counted
registers              reset values                                 unchanged
SRAM tables            kept. A write not yet made is lost: a        kept
                       table write whose word is in the link
                       registers in the cycle in which
                       ``rst_rf_n`` falls, or in the cycle
                       before, and bin words that the averagers
                       have not yet written
pulse on at release    not seen as a pulse: no playback, bins,      unchanged
                       events or update, and configuration words
                       refused until ``link_pulse`` falls
=====================  ===========================================  =======================================

The release is synchronised in each domain. The logic leaves reset at the second rising edge of its
clock after the pin rises, and the first link word accepted is the one that the third edge takes.
Diagnostics records reach the port only after the FIFO's reset request has ended, on the sixteenth
edge of the reset domain's clock after release, and has crossed to the other domain.
