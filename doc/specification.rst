Cavity estimation and adaptive feedforward: specification
==========================================================

The block ``cavity_feedforward`` is the estimator of a pulsed cryomodule controller that drives eight
superconducting cavities, each on its own amplifier. Every ``clk_rf`` cycle it takes one cavity sample
from the envelope link, filters probe and forward, solves the cavity equation for half-bandwidth and
detuning, and trips a cavity whose bandwidth stays above its limit. During the RF pulse it averages
bandwidth, detuning and regulation error into 128 bins per cavity and plays back each cavity's drive
feedforward and piezo waveform. Between pulses it updates those two tables from the bins. A 257-bit DAC
bus of the field controller passes through it, and a diagnostics stream leaves it on ``clk_diag``.

The ports and registers, and the outcome wherever two requests meet on one resource, are given in
*Cavity feedforward interface*. This note gives the function, the number formats, the pipeline, and
the physical plan that the flow scripts follow.

Operation
---------

In normal operation the link carries the eight cavities in strict rotation, one sample per cycle, so
each cavity is seen every 8 cycles (10.16 MS/s per cavity at 81.25 MHz). ``link_pulse`` is high for
the RF pulse, about 1.6 ms. Between pulses the link carries configuration words, which set registers
and load or read the tables.

* During the pulse every sample is filtered, estimated and checked by the interlock, and its
  cavity's drive and piezo values for the current bin are read from the tables and sent out.
* At the end of each 1,024-cycle bin the averages of that bin are written to the SRAM tables.
* After the pulse the learning engine walks every cavity and bin once and writes the new drive and
  piezo tables, which the next pulse plays back.

Number formats
--------------

All words are two's complement unless marked unsigned. ``W`` is the parameter ``ESTIMATOR_WIDTH``
(14 to 18). ``floor`` is rounding towards minus infinity, which is what an arithmetic right shift
gives. ``sat_n(x)`` clips ``x`` to the range of an ``n``-bit signed word.

========================  ==========  ================================================================
quantity                  width       scaling
========================  ==========  ================================================================
link I/Q (probe,          16          full scale is 1.0 (Q1.15)
forward, error)
``x_W`` estimator input   W           ``floor(x * 2^(W-16))``: the 16-bit input, cut or extended to W
filter state ``s``        W + 8       ``x_W`` scaling with 8 fraction bits below its LSB
``V_W``, ``F_W``          W           ``floor(s / 256)``, filtered probe and forward
``dV``                    W           ``sat_W(s_new - s_old)`` of the probe, in state LSBs
``K`` calibration         16          complex forward calibration, Q2.14 (``0x4000`` is 1.0)
``D`` derivative gain     16 unsig.   derivative term is ``floor(D * dV / 2^16)`` in ``F_W`` units
``A``                     W           ``sat_W(floor(K*F_W / 2^14) - floor(D*dV / 2^16))``, each part
``Re``, ``Im``            2W + 1      ``Re = A_I V_I + A_Q V_Q``, ``Im = A_I V_Q - A_Q V_I``
``P`` probe power         2W unsig.   ``V_I^2 + V_Q^2`` (at most ``2^(2W-1)``)
``P16``                   16 unsig.   ``floor(P / 2^(2W-16))``
bandwidth, detuning       16          Q3.13, ``Re / P`` and ``Im / P`` (``0x2000`` is 1.0)
``L`` bandwidth limit     16 unsig.   Q3.13, as the bandwidth word
bin averages              16          as in Bin averagers
drive table I/Q           16          as the drive outputs
piezo table               16          as ``piezo_value``
========================  ==========  ================================================================

Detuning is signed so that a positive word means the cavity's resonance lies above the RF. With the
calibrated forward ``A = (w - j dw) V`` in normalized units, ``Re(A V*) = w |V|^2`` and the ``Im``
above gives ``+dw |V|^2``.

Link words
----------

Each cycle the link registers take one word. A word with ``link_valid = 1`` is a sample of cavity
``link_cavity``. A word with ``link_valid = 0`` is a configuration word when its command field is not
zero, and an idle word otherwise.

==================  ==========================  ================================================
field               configuration word          sample
==================  ==========================  ================================================
command [3:0]       ``link_probe_i[3:0]``       (probe I)
address [15:0]      ``link_probe_q``            (probe Q)
data [31:0]         ``{link_forward_q,          (forward I and Q)
                    link_forward_i}``
``link_error_i/q``  ignored                     regulation error I and Q
``link_cavity``     ignored                     cavity index
==================  ==========================  ================================================

Commands 1 to 4 are register write, register read, table write and table read. Their addresses and
the rules that decide whether a word is accepted or refused are in *Cavity feedforward interface*
(Configuration). ``link_pulse`` is sampled with every word, whatever its kind.

Timestamp
^^^^^^^^^

A 32-bit cycle counter gives each word a timestamp: the first word that the link registers accept after
``rst_rf`` is released has timestamp 0, and each later cycle adds 1. The timestamp of a word is the
counter's value in the cycle that the word spends in the link registers. Below, a
sample's cycle ``t`` means its timestamp, and "edge k" means the clock edge at the start of cycle
``t + k - 1``: edge 1 loads the link registers.

Pulse and bins
--------------

The pulse starts at the first word with ``link_pulse = 1`` after a word with ``link_pulse = 0``, and
ends at the first word after it with ``link_pulse = 0``. The register that holds the previous word's
pulse bit resets to 1, so a pulse that is already on when ``rst_rf`` is released is never seen as
started. A pulse end counts only after a pulse start.

The word at the pulse start has pulse cycle ``k = 0``. A sample at pulse cycle ``k`` falls in bin
``min(floor(k / 1024), 128)``, where 128 means past the window. A pulse of ``N`` words has
``nbins = min(floor(N / 1024), 128)`` complete bins. A pulse that was already on when ``rst_rf`` was
released is no pulse for the block: it gives no playback, accumulation, events or update, and only
the refusal of configuration words while ``link_pulse`` is high applies to it. The last, partial bin is never written, and
nothing is accumulated or played past bin 127. A pulse of the planned 1.6 ms (130,000 words) fills
bins 0 to 125 and part of 126.

Estimator
---------

Filters
^^^^^^^

Probe and forward are low-pass filtered per cavity by a first-order recursion on the state ``s``::

    s_new = s_old + floor(((x_W * 256) - s_old) / 2^k)

with ``k`` from the cavity's FILTER register (probe and forward separately, 0 to 7; 0 passes the
input). The state stays between its old value and the input, so it never overflows. The update reads
and writes the cavity's state in one cycle, so the same cavity may arrive on consecutive cycles.

Probe derivative
^^^^^^^^^^^^^^^^

The probe changes by about 1e-4 of full scale per sample of its cavity, which is 3.3 LSB of a 16-bit
word. Taken from ``V_W`` the derivative would keep barely two bits. We take it instead from the
filter state, whose 8 fraction bits carry the increments that the recursion divides down: the
derivative is ``dV = sat_W(s_new - s_old)``, in state LSBs. A derivative of 1e-4 of full scale is then
about 840 LSB at W = 16 (10 bits of precision), and ``dV`` saturates only above 0.4% of full scale per
sample, far beyond any cavity's slew. The derivative gain ``D`` scales it back to forward units.

A derivative is valid only when the sample arrives exactly 8 cycles after the previous sample of the
same cavity. Each cavity has an age counter that counts cycles since its last sample, saturates at
15, and starts saturated after reset. A sample with any other age gives an invalid estimate: the
interlock takes no decision on it, the averagers leave it out, and INVALID_COUNT counts it. Its
filter state is still updated.

Cavity equation
^^^^^^^^^^^^^^^

With ``A`` as in the format table, ``Re = A_I V_I + A_Q V_Q`` is the half-bandwidth times the probe
power and ``Im = A_I V_Q - A_Q V_I`` the detuning times the probe power. The power check is
``power_ok = P16 >= MIN_POWER``. The bandwidth and detuning words need ``Re / P`` and ``Im / P``, which
the normalized reciprocal below gives without a divider.

Normalized reciprocal
^^^^^^^^^^^^^^^^^^^^^

All steps are integer and exact as written; the model computes the same steps.

1. If ``P = 0``, bandwidth and detuning are 0. Otherwise ``n`` is the count of leading zeros of ``P``
   in a 2W-bit field and ``m = floor(P * 2^n / 2^(2W-16))``, a 16-bit mantissa with its top bit set.
2. Seed: ``i = m[14:9]`` and ``r0 = floor(2^23 / (129 + 2 i))``, a 64-entry table (``r0 / 2^16`` is
   the reciprocal of the middle of the mantissa's interval).
3. One Newton step: ``t = 2^32 - m r0`` (unsigned, 33 bits) and
   ``r1 = min(floor(r0 t / 2^31), 65535)``.
4. ``Re_t = sat_19(floor(Re * 2^n / 2^(2W-16)))``, and the same for ``Im_t``.
5. ``bandwidth = sat_16(floor(Re_t r1 / 2^18))``, ``detuning = sat_16(floor(Im_t r1 / 2^18))``.

The seed is good to 2^-7, and the Newton step brings ``r1`` within 5 LSB of ``2^31 / m`` over
every mantissa, a relative error below 1e-4.
``Re_t`` saturates only where the bandwidth word saturates too.

Interlock
---------

The interlock compares bandwidth times power against the limit times power, so it does not wait for
the reciprocal. For a valid estimate with ``power_ok``::

    over = (Re * 2^13) > (L * P)

evaluated exactly on the full-width integers (a negative ``Re`` is never over). Each cavity has an
8-bit persistence count. An over estimate adds 1 (saturating at 255); a valid estimate with
``power_ok`` that is not over clears it; an invalid estimate, or one without ``power_ok``, leaves it.
When the count after the update is PERSIST or more (0 counts as 1), ``trip[c]`` is set. A trip stays
set until TRIP_CLEAR clears it. TRIP_CLEAR also clears the cavity's persistence count. When a clear and
a decision for the same cavity meet in one cycle, the clear acts first and the decision then counts
from zero, so a set in that cycle wins over the clear. Trips are set while ``rst_rf`` is applied and stay set after it, so the
amplifiers stay off until the host clears them.

The count and the trip of one cavity are read and written in one cycle, so consecutive samples of one
cavity are handled in order.

Evaluation timeout
^^^^^^^^^^^^^^^^^^

The persistence count only moves on valid estimates, so a cavity whose samples stop, or arrive at
any spacing but 8 cycles (an idle cycle in every rotation, or two cavities swapped in every second
rotation), would never be evaluated during a pulse. An interlock that cannot evaluate a cavity trips
it. Each cavity has a 16-bit evaluation timer, updated at edge 2 with the age check:

* at the pulse-start word it is cleared, whatever the word carries;
* otherwise, at a sample of that cavity with a valid derivative it is cleared;
* otherwise, while the block's pulse is on (from the pulse-start word to the word before the
  pulse end; not during a pulse that was already on when ``rst_rf`` was released), it counts up
  by 1 in every cycle, whether or not a word arrives, and saturates at 65,535;
* otherwise it holds.

The timers reset to 0. When a timer has counted in a cycle of the pulse and then reads EVAL_TIMEOUT
or more, ``trip[c]`` is set at edge 3, and stays set as for any trip; the persistence count is left
alone. EVAL_TIMEOUT = 0 is compared as 1, and a read of the register still returns 0. A timer that
has counted reads at least 1, so 0 and 1 act alike. With either value the cavity trips at edge 3 of
the first word after the pulse-start word in which its timer counts. The timer counts at pulse word
1 unless that word is a sample of the cavity with a valid derivative, and a trip from word 1 rises in
cycle ``t0 + 3``, where ``t0`` is the timestamp of the pulse-start word. Between pulses a timer holds
its count but sets no trip, so a TRIP_CLEAR or a lower EVAL_TIMEOUT written then does not trip the
cavity again. The power check plays no part: a valid derivative clears the timer at any power,
because at the pulse start the cavity is empty and must not trip on that. With the reset value of 64
cycles (0.79 us, eight rotations) a cavity trips at most 66 cycles after its last valid sample.
Several cavities can time out in one cycle; their trips rise together and one event record carries
them all.

The timer and the persistence count are independent: a trip from either one sets the same
``trip[c]`` register, with the same clear and the same rule that a set wins over TRIP_CLEAR.

Estimator pipeline
------------------

Edges are counted from the sample at the pins. The interlock path ends at edge 11, within the 16 that
the requirements allow, so ``trip[c]`` rises in cycle ``t + 10``.

=====  =====================================================================================
edge   stage
=====  =====================================================================================
1      link registers; pulse cycle, bin and timestamp attached
2      filter update (one-cycle loop per cavity), age check, derivative; error accumulation
3-4    ``K F_W`` (four products), ``D dV`` (two), ``V_I^2`` and ``V_Q^2``: two-stage multipliers
5      ``A`` and ``P``
6-7    ``A V*`` (four products) and ``L P`` (two products, ``P`` split at bit W); leading zeros
       of ``P`` and the mantissa ``m``
8      ``Re``, ``Im``, ``floor(L P / 2^13)``, ``power_ok``; seed ``r0``
9      comparison ``over`` (``Re > floor(L P / 2^13)``, the same test on integers); ``Re_t``,
       ``Im_t``; first stage of ``m r0``
10     persistence count and trip decision; ``m r0``
11     ``trip`` register (latency 11); first stage of the Newton product
12-13  Newton product and ``r1``
14-15  ``Re_t r1`` and ``Im_t r1``: two-stage multipliers
16     bandwidth and detuning words
17     bandwidth and detuning accumulation; per-sample diagnostics record
=====  =====================================================================================

Every multiplier is split over at least two register stages, because the approved cells lack the
compressor cells that a one-stage 16x16 product needs at the slow corner.

Bin averagers
-------------

Each cavity has four accumulators (bandwidth, detuning, error I and error Q) of 26 bits: 16 bits of
data and 10 guard bits, enough for a cavity that arrives on every cycle of a bin (1,024 samples). A
bin average is the sum divided by the nominal 128 samples, saturated when it is read out for the
write, as the guard-bit accumulators with saturating readout in *An Application Specific DSP for
Portable Applications* (section 3, Computation Unit)::

    average = min(max(floor(sum / 128), -32767), 32767)     (error: sat_16(floor(sum / 128)))

A cavity that lost samples in a bin therefore reads low in proportion, and the bin record on the
diagnostics stream gives its count so that the host can see it.

* The error accumulators take every sample in bins 0 to 127 of the pulse (edge 2).
* The bandwidth and detuning accumulators take every valid estimate with ``power_ok`` in bins 0 to 127
  (edge 17) and count them.
* A sample goes to the bin of its own pulse cycle, which travels with it down the pipeline.
* When a bin is complete, each stage moves all eight cavities' sums to a holding bank and clears
  them in one cycle, then writes the bank to its SRAMs, one cavity per table per cycle. The partial
  bin at the pulse end is cleared and not written.
* A bin in which a cavity has no accumulated estimate (count 0, for instance every estimate of
  the bin below MIN_POWER while the cavity fills) has no bandwidth or detuning. Both words of that
  bin are written as ``0x8000`` (-32,768), the no-estimate mark. A bin with at least one estimate
  has its two averages clipped to -32,767 .. 32,767, so the mark never stands for a value.

Learning engine
---------------

The update starts with the first word after a pulse, at cycle ``T``, and takes a fixed 1,064 cycles
(``T`` to ``T + 1063``), the figure ``update_cycles``. The first 32 cycles let the averagers write
their last bin. Then step ``s = 0 .. 1023`` handles cavity ``c = floor(s / 128)`` and bin
``b = s mod 128``, one step per cycle: it is issued in cycle ``T + 32 + s``, when it takes its
cavity's LEARN_GAIN and LEARN_CTRL, and its table writes fall in cycle ``T + 40 + s``.

Guards
^^^^^^

A cavity's tables change only if all of these hold:

* its learning is enabled (LEARN_CTRL);
* the pulse was seen from its start after ``rst_rf`` was released;
* ``trip[c]`` was 0 in every cycle from the pulse's first word to its last.

The last two make the cavity's learning flag, which is set at the pulse start and cleared by a trip
during the pulse. Within an enabled cavity, bin ``b`` is written only when both ``b`` and its lead bin
``lb = b + lead`` are below ``nbins``. The sum is formed in 8 bits without wrapping (``b`` and
``lead`` are at most 127 each), so a bin near the end of the window never learns from the start of
the pulse: bin 0 does not follow bin 127 in time. Only a sum below ``nbins`` (so below 128) addresses
the tables.

Update
^^^^^^

For each step the engine reads the error and the detuning of bin ``lb``, and the old drive and piezo
values of bin ``b``. With the cavity's gains ``g`` (drive, unsigned 16-bit) and ``gp`` (piezo, signed
Q1.15), and low-pass shifts ``a`` and ``ap``::

    x_I = floor(g * e_I / 2^16)             x_Q likewise
    x_P = sat_16(floor(gp * detuning / 2^15))
    y   = y + floor((x - y) / 2^a)          for each of y_I, y_Q (and y_P with ap)
    new = sat_16(old + y)

``y`` starts at 0 at bin 0 of each cavity and changes only on bins that pass the guard, so a skipped
bin leaves it as it was. A bin that passes the guard but whose lead bin's detuning word is the
no-estimate mark ``0x8000`` has no piezo update: ``y_P`` holds and the piezo half is not written,
while the drive update of that bin goes on as usual. Detuning taken at almost no probe power, where
an error in ``A`` is divided by a tiny amplitude, therefore never reaches the piezo table. It is a low-pass recursion across bins and never leaves the range of its
inputs. It closes in one cycle (subtract, shift, add), and the saturating add follows it. The new drive
word and the new piezo half-word are written only when the guard passes; the piezo write uses the byte
mask of its half.

An update that is still running when the next pulse starts is stopped: writes in or after the cycle of
the new pulse's first word are not made, the pulse-start event record has its overrun flag set, and no
update-done record follows.

Playback
--------

During the pulse each sample's cavity and bin address the drive table and the piezo table (two bins
per word, ``bin[0]`` picks the half) through the read ports. ``drive_valid`` and ``piezo_valid`` rise
for that sample at edge 5 with its cavity, so the outputs follow the samples in order, five cycles
late. The values are the table's where the cavity's playback is enabled and the bin is 127 or less,
and 0 otherwise. Between pulses, and for words that are not samples, both valids are 0 and every
other output of the two groups is 0, the cavity fields included. Playback is off after reset,
because the SRAMs hold random data at power-up.

Diagnostics
-----------

Records are 64 bits and go out on the AXI4-Stream port ``diag_*`` as single-beat packets
(``diag_tlast = 1`` on every beat). The record kinds, their bit fields and the order rules are in
*Cavity feedforward interface* (Diagnostics records). Their rates are:

====================================  ===========================  =====================
record                                source                       rate
====================================  ===========================  =====================
per-sample                            the selected cavity          10.16 M/s
bin average                           every cavity, every bin      0.63 M/s in the pulse
event                                 pulse start and end, trip,   a few per pulse
                                      update done
read-back                             configuration reads          host-paced
====================================  ===========================  =====================

That is about 10.8 M records/s against 62.5 M beats/s on ``clk_diag``. Records are offered one per
``clk_rf`` cycle to a 16-entry asynchronous FIFO (Gray pointers through ``sync_cell``), in the
priority event, per-sample, read-back, bin average. Until its turn a record waits in its own queue:

===========  ==================================  ===============================================
record       waits in                            most records ahead of it, ``diag_tready`` high
===========  ==================================  ===============================================
event        4-entry queue                       none
per-sample   4-entry queue                       one run of events, ten at most
read-back    12-entry queue                      eleven, with the cavities in rotation
bin average  the averager's holding bank         (until the next bin is complete)
===========  ==================================  ===============================================

A record that finds its queue full, or its bank replaced at the next bin, is dropped and counted in
DROP_COUNT.

While the FIFO has room it takes a record in every cycle, so with ``diag_tready`` high a record
waits only while earlier records of its kind or records of higher priority are written. We sized
the queues for the longest such wait. A run of events is at most ten long (the start and end of a
one-word pulse and a trip of each cavity), and with the cavities in rotation the selected cavity's
per-sample records come eight cycles apart, so no more than two of them wait at once. Reads in
consecutive words make a read-back record in every cycle, and ahead of them can come a pulse-end or
update-done event, eight trips and two per-sample records of samples still in the pipeline, eleven
records in all, so no more than twelve read-backs wait.

The FIFO drains 0.77 records per ``clk_rf`` cycle, and records written in about 35 consecutive cycles
fill it. Records are therefore also dropped with ``diag_tready`` high in these cases:

* records made in more than about 35 consecutive cycles fill the FIFO and then wait in their
  queues, which fill at 0.23 records a cycle, so reads in more than about 85 consecutive words, or
  the selected cavity in more than about 50, drop records;
* the selected cavity in consecutive link words, which makes a per-sample record in every cycle:
  four or more events among them drop a per-sample record, and reads right after more than eleven
  such words drop read-backs;
* more events in a run than above, because a TRIP_CLEAR re-arms cavities that trip again;
* a register read's and a table read's record made in the same cycle (*Cavity feedforward interface*,
  Diagnostics records).

Clocks and resets
-----------------

=============  ==========  =================================================================
clock          period      domain
=============  ==========  =================================================================
``clk_rf``     12.307 ns   everything but the FIFO read side and the diagnostics output
``clk_diag``   16.0 ns     FIFO read side, AXI4-Stream output; asynchronous to ``clk_rf``
=============  ==========  =================================================================

The only crossings are the FIFO pointers (Gray, four stages), the reset requests below, and the reset
pins. Each reset pin goes through a ``reset_sync`` into its own domain only (``rst_rf_n`` into
``clk_rf``, ``rst_diag_n`` into ``clk_diag``), which asserts at once and releases on the second edge
of its clock. No register of one domain is ever reset asynchronously by the other domain's reset,
because an asynchronous clear at an arbitrary time would reach captures that keep running (the
diagnostics output register, the full flag and the drop counter) unsynchronised.

A reset reaches the other domain as a request. Each domain has a request register that its own reset
sets and that clears on the sixteenth edge after the release of that reset in its domain, so a
request lasts over 16 periods of its own clock (197 ns from ``clk_rf``, 256 ns from ``clk_diag``),
more than twelve periods of the other clock, and cannot be missed. It crosses through a two-stage ``sync_cell``, and on the other
side it is a synchronous clear:

* a request from ``clk_rf`` in ``clk_diag``: the read pointer, its Gray copy and the synchronised copy
  of the write pointer are cleared, so the FIFO reads empty; the output register is left alone, so a
  beat already on the port stays valid until it is accepted;
* a request from ``clk_diag`` in ``clk_rf``: the write pointer, its Gray copy and the synchronised
  copy of the read pointer are cleared, and the FIFO counts as full, so records offered meanwhile are
  dropped and counted in DROP_COUNT.

The request also acts in its own domain: while it is high, the domain's synchronised copy of the other
side's pointer is cleared, and on the write side the FIFO counts as full, so nothing is written during
the ``clk_rf`` request. Without the first, a reset shorter than the crossing would let the stale
copy pass on the far pointer's old value and then its jump; without the second, a record written just
after a short ``rst_rf_n`` could meet reads still in flight on the read side, which stop only when
the request arrives there.

Each domain's own reset clears its pointers asynchronously, and the other side's pointer then jumps
to zero, which is not a one-bit Gray step. The Gray pointers therefore cross through four stages.
The request is asserted at the same instant as the jump; its synchronised copy is high after the
third edge of the receiving clock at the latest, and from then on forces the flag (empty or full)
at once and clears the pointers at the next edge. The jump, captured at the earliest by the first
edge, reaches the fourth stage's output at the fourth edge and could first be used at the fifth.
The clear is thus acting before the jump arrives, and, since the request lasts over twelve periods
of the receiving clock, until the jump has left the synchroniser, so no mixed pointer is ever used. After both requests have ended, the pointers agree at
zero and the FIFO starts empty.

``rst_rf_n`` alone
  Every ``clk_rf`` register returns to its reset value: link, estimator and pipeline valids, filter
  states (to 0) and ages, persistence counts, accumulators, learning flags, configuration registers (so
  playback and learning are off), counters and the timestamp. Trips are set. A running update stops
  without further writes. ``dac_out_valid``, ``drive_valid`` and ``piezo_valid`` are 0 and link words
  are dropped. The FIFO is emptied. A beat already on the diagnostics output stays valid until it is
  accepted. SRAM contents are kept.

``rst_diag_n`` alone
  The diagnostics output drops ``diag_tvalid``, and the FIFO is emptied and held until the request
  from ``clk_diag`` ends, so records offered meanwhile are dropped and counted. The ``clk_rf`` logic
  runs on.

In ``test_mode`` each ``reset_sync`` passes its reset pin straight through, so scan controls resets.

Clock gating and scan
---------------------

Clock gates (``clock_gate`` on ``sky130_fd_sc_hd__sdlclkp_4``) cover the through-bus data stages (by
valid), each cavity's filter state and each cavity's accumulators (by sample of that cavity or clear),
the configuration registers of each cavity and the global ones (by write), the learning engine (by
busy) and each FIFO entry (by write). Their test enable is ``scan_en``, so every flop takes shift
clocks. The RTL has 54 gates; the tree stage clones each one near its registers (Clock tree), and a
clone keeps the gate's clock, enable and test-enable nets, so the function is the gate's.

Most gates are closed most of the time. On the sustained workload 52 of the 54 gate outputs toggle
at 0 to 12% of the clock, and the two through-bus gates at 90% (run 35's sign-off activity). A
gated register therefore costs little clock power below its gate, while every cell above the gates
toggles on every cycle.

Every flop but the first stage of a synchroniser becomes a scan flop. There are 16 chains, 15 on
``clk_rf`` and one on ``clk_diag``, each in one clock domain because latches, and so lockup latches,
are not approved. ``scan_in[15:0]`` and ``scan_out[15:0]`` are in the RTL, with ``scan_out`` tied low
until stitching. Shift runs at 20 MHz (50 ns) on both clocks with ``test_mode = 1`` and
``scan_en = 1``.

Memories
--------

Seven ``sky130_sram_2kbyte_1rw1r_32x512_8`` macros sit behind ``sram_512x32``. Port 0 only writes and
port 1 only reads, so each port has one owner at any time. Cavities 0 to 3 use the ``_0`` macro of a
pair and cavities 4 to 7 the ``_1`` macro, at word address ``{cavity[1:0], bin[6:0]}``.

=========================  ==========================  ====================  =======================
instances                  word [31:16], [15:0]        written by (port 0)   read by (port 1)
=========================  ==========================  ====================  =======================
``u_det_bw_0``, ``_1``     detuning, bandwidth         bin averager          learning engine, host
``u_error_0``, ``_1``      error Q, error I            bin averager          learning engine, host
``u_drive_0``, ``_1``      drive Q, drive I            learning, host        playback, learning, host
``u_piezo``                odd bin, even bin           learning, host        playback, learning, host
=========================  ==========================  ====================  =======================

The piezo macro holds all eight cavities at ``{cavity, bin[6:1]}``. Read data comes after the falling
edge that follows the read, and goes straight into a register at the ``dout1`` pins.

Physical plan
-------------

The outline, the SRAM rows and the channels below are derived from release 1.2's synthesis of the
full RTL at its default ``ESTIMATOR_WIDTH`` of 14 (``make synth``, ORFS with the approved cells,
``ABC_AREA = 1``, an empty adder map and ``-noabc``, with the multipliers' carry-save trees mapped to
``fa_1`` beforehand): 67,707 standard cells of 540,613 um2. The outline is fixed for a release from
its netlist, and the floorplan stage takes it as the figures below. Releases 1.0 and 1.1 kept the
outline fixed at RTL freeze (bd1a643) from 84,834 cells of 569,610 um2, a core of 3337.30 x 1670.08
um. A later netlist of the same release keeps the outline and reports its own starting utilization,
which the floorplan check holds within 2 points of 46%. The flow still places the SRAM rows,
channels and pins on every run, from the fixed outline and the row lists in ``flow/common.tcl``.

Floorplan
^^^^^^^^^

The core is a 2:1 rectangle, long axis east-west, at 46% starting utilization of the release's
netlist: its standard-cell area plus the seven SRAMs (7 x 683.1 x 416.54 um = 1,991,769 um2) over
the core area. The die is 5,592,298 um2, under the 5,679,000 um2 ceiling.

==============================  ==================================================
figure                          value
==============================  ==================================================
cells plus SRAMs                540,613 + 1,991,769 = 2,532,382 um2
core area at 46%                5,505,178 um2
core, whole sites and rows      3312.92 x 1656.48 um = 5,487,786 um2 (46.15%)
die                             3332.24 x 1678.24 um (9.66 um and 10.88 um margins)
middle band                     743 um high
free north-west segment         341 um wide
==============================  ==================================================

A 2:1 core of 5,505,178 um2 is 3318.19 x 1659.09 um. The height is a whole number of rows (2.72 um),
and of 609 and 610 rows, both within a quarter point of 46%, 609 is taken because of the global
route's grid: the north row's top edge then lies 5.6 um above a boundary of the 6.9 um route cells,
as release 1.1's lay 5.4 um above one. At 610 rows (1659.20 um) it lay 1.4 um above one, the
cells along the edge kept no met2 capacity, and global route ended with 49 overflows there (runs
table, trials before run 36). The width is the nearest whole number of sites to twice the height,
7,202 sites (3312.92 um). The margins are 21 sites (9.66 um) on the west and east and 4 rows
(10.88 um) on the north and south. The middle band is the core height less both SRAM rows and their
40 um offsets, 1656.48 - 2 x (416.54 + 40) = 743.4 um, and the north-west segment is what the north
row and its channels leave, 3312.92 - 3032.4 + 60 = 340.5 um.

* The SRAMs stand in two rows, four along the north edge (``u_drive_0``, ``u_drive_1``, ``u_piezo``,
  ``u_error_1`` from west to east) and three along the south edge (``u_det_bw_0``, ``u_det_bw_1``,
  ``u_error_0``), both pushed east, each row 40 um off its core edge. The north row needs
  4 x 683.1 + 5 x 60 = 3032.4 um of the 3312.92 um core width, which leaves 280.5 um. The floorplan
  stage stops if a change to the SRAM size or the channel makes the row wider than the core. The
  flow asks for each SRAM half a micron further in and west, since ``place_macro`` may move it by a
  track to align its pins, and the floorplan check accepts offsets of 40 to 41 um and an east
  channel of 60 to 61 um.
* Every macro has a 60 um channel on both sides, the east end included, because the read port's
  ``csb1`` and ``addr1[6:2]`` pins lie on the east edge in R0. The channels and the 40 um strips
  between the rows and the core edges keep standard-cell rows for the write-port registers and the
  SRAM pin drivers, under a partial placement blockage (40% density). The partial blockages serve
  global placement only and are removed before legalisation, because the legaliser takes them for
  full blockages. Rows stop 2 um short of every SRAM.
* The read data pins (``dout1``, top edge in R0) face the middle band: the north row is MX and the
  south row R0.
* The middle band runs the full width. It carries the through-bus on met3 at the height of its pins,
  the averagers, the learning engine, playback and the interlock. Soft blockages over the last 30 um
  of each channel keep the global placer out of the channels' mouths.
* The through-bus stages are fixed in two columns beside their pins, the first 20 and 35 um inside
  the west core edge and the second likewise at the east. The link registers, the estimator and the
  drive outputs settle in the west area, which is free of macros and nearest their pins.

Standard cells fill only about a sixth of the area that the SRAMs leave. The through-bus takes every
third met3 track in the band, which leaves the logic there two thirds of its horizontal met3, so the
global placer runs at a target density of 0.4. The through-bus stages are fixed beside their pins
before placement, and every register that feeds an SRAM is held at the centre of its fan-in through
the timing-driven pass, so the long wire to the macro falls in the register-to-pin cycle.

Pins
^^^^

West: envelope link (below the band), drive outputs (above the band) and ``dac_in_*`` (in the band).
East: ``dac_out_*``, in the same bit order and at the same heights as ``dac_in_*``. North: piezo,
trips and diagnostics, in the free north-west segment. South: clocks, resets and scan, in the free
south-west segment, with ``clk_rf`` at its east end, nearest the SRAMs and the middle of the block.
West and east pins are on met3, north and south pins on met2. Each group is spread evenly over its
span on whole tracks, at least two tracks apart.

The through-bus takes the middle 90% of the band. Its 257 pins per edge (valid, then data bits 0 to
255 from south to north) sit as many whole met3 tracks apart as that allows (three, 2.04 um, at the
present outline), so each bit can run straight across the block on one met3 track, with a repeater
at least every 300 um. Signals use met1 to met4, and clock nets met3 and met4.

SRAM address pins
^^^^^^^^^^^^^^^^^

The SRAM Liberty sets a 0.04 ns maximum transition on ``addr0``, ``addr1`` and ``wmask0`` (22 pins per
macro, 154 in all), which is also the top of its slew index, so its setup figures are flat only up to
that slew. No approved cell meets 0.04 ns at the slow corner, so each such pin gets its own drive-8
driver whose centre lies within 10 um of the pin's centre (the flow places it within 9 um), and the
pins are held to what that driver gives with margin. The flow fixes
each driver in a free row within reach, placing the drivers of neighbouring pins together.

The transition at the pin was measured with ``scripts/sram_pin_slew.tcl`` at ss_100C_1v60: each
driver feeds one ``addr0`` pin (6.9 fF) through 10 um of met2 (2 fF, 9 ohm), for several slews at
its input. Worst of rise and fall, in ns:

================  ======  ======  ======  ======  ======
driver input      0.1     0.3     0.6     1.0     1.5
================  ======  ======  ======  ======  ======
``inv_8``         0.059   0.109   0.175   0.240   0.318
``clkinv_8``      0.050   0.099   0.162   0.226   0.305
``buf_8``         0.066   0.069   0.078   0.090   0.105
================  ======  ======  ======  ======  ======

An inverter's output follows its input slew, which the net before it sets. The buffer's output
stage is a drive-8 inverter driven from inside the cell, so it gives at most 0.105 ns even at the
library's 1.5 ns input limit. We therefore use ``sky130_fd_sc_hd__buf_8`` and hold the pins to
0.15 ns: the worst measured 0.105 ns plus about 40% for extraction and the routed wire.

OpenSTA takes no pin in ``set_max_transition``, so the flow reads a run-time copy of the SRAM Liberty
in which the three pin limits read 0.15 ns, and the placed-timing report prints the worst slew at the
154 pins against it, and so does the final timing report on extracted parasitics. Sign-off reads
the kit's view, where the pins are listed under ``[[timing.macro_pin]]`` and held to the SDC's
design-wide 1.5 ns.

SRAM read-capture registers
^^^^^^^^^^^^^^^^^^^^^^^^^^^

Each ``dout1`` pin drives one register, and the SRAM Liberty limits the pin's load to 27.56 fF. The
drivers stage fixes each of the 224 registers in a free row within 20 um of its pin before global
placement (about 4 fF of wire and 1.6 fF of ``D`` pin), and the net between them is dont-touch, so no
buffer comes between. Detailed placement only legalises them. The register's output then carries
the long wire into the logic, in a cycle that starts at the clock edge, where the read path would
have had it after the SRAM's clock-to-output. ``make sram-dout-load`` reports each ``dout1``
load on extracted parasitics against 90% of the limit. In run 36 the largest was 6.67 fF at ss
(24%, ``u_drive_1.u_sram/dout1[11]``) and 6.10 fF at ff, with no buffer on any ``dout1`` net (run
35: 6.00 and 5.24 fF). Run 30
left these registers 55 to 147 um away, and its first ECO round buffered 15 ``dout1`` nets that
extraction put over the limit.

The address, write-data and mask registers stay at the centre of their fan-in through the
timing-driven pass, as in Floorplan above: the wire from them to the SRAM lies in a cycle that holds
only wire, and the pins themselves are held by the fixed drivers of SRAM address pins (above). Left
free, the placer put the learning engine's read address registers beside their SRAMs, 3 mm from the
logic, and that cycle missed by 1.2 ns after placement.

High-fanout nets and repair distance
^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^^

The scan enable (9,803 loads), ``rst_n`` (about 3,400), ``diag_rst_n`` (about 100) and ``test_mode``
get a planned buffer tree in the placement stage, after the first global placement, with the SRAM
input registers already at their fan-in, and again on the final places in detailed placement. The
loads are split by place, alternately at the median x and y, into groups of at most 24, each driven
by a ``buf_4`` at its centre; the ``buf_4`` inputs are grouped again in twelves under a ``buf_8``,
and so on until at most twelve buffers hang on the original driver. The nets inside a tree are
dont-touch, so later repairs keep it; the net from the original driver stays open to them. One
scan-enable leaf net (``scan_en_buffered942_tree1_232``, 19 loads in the learning engine, the
diagnostics and the link) still ends at 0.44 pF and 1.77 ns of slew at global route; the ECO buffers
it (runs 32 and 34).

The tree aims at 0.75 ns of slew at ss, half the design's 1.5 ns limit. A ``buf_4`` at ss reaches
0.75 ns at about 170 fF; 24 scan-enable pins are 96 fF (4.0 fF each), which leaves about 75 fF, or
400 um of met1, for a group that spans 50 to 100 um. A ``buf_8`` reaches 0.75 ns at about 300 fF;
twelve ``buf_4`` inputs are 29 fF, which leaves about 1,500 um of wire for a branch.

Every repair after placement and after the tree keeps a buffer within 300 um of its loads
(``repair_design -max_wire_length 300``). The slew limit at ss alone would allow a ``buf_4`` about
1.8 mm of met1 (0.33 pF); the 300 um come from the antenna rule: met3 has 1.69 um2 of side area per
um, so 300 um into a ``buf_4`` input (0.2475 um2 of gate) is a ratio of about 2,050, under the 2,609
that the driver's own diffusion allows. The repairs on routed estimates, at global route and in the
ECO, keep buffers within 800 um, the distance at which a ``buf_4`` reaches half the slew limit at ss
(0.75 ns at about 170 fF, less 20 fF of loads, over about 0.19 fF/um of met2 and met3), since at
300 um ``repair_design`` on global-route estimates had not ended after 27 minutes; the antenna
repair at global route covers those wires.

Parasitic estimates
^^^^^^^^^^^^^^^^^^^

Every stage that estimates parasitics scales the platform's layer resistance and capacitance to the
extraction rules that sign-off reads at each corner: the maximum interconnect at ss and the minimum
at ff. Between run 30's final SPEF files the maximum rules gave a median 1.06 to 1.09 times the
nominal capacitance and 1.20 to 1.24 times the resistance, and the minimum rules 0.88 and 0.83 to
0.86. The flow takes 1.07 and 1.20 at ss and 0.885 and 0.85 at ff. On the nominal values run 30's
global-route estimates were up to 0.74 ns optimistic against extraction on the same paths at ss:
the launch clock 0.39 ns later, the data path 0.57 ns longer and the capture clock 0.22 ns later on
a 10 ns path through the configuration registers. Setup repair at global route keeps a margin of
0.15 ns for what remains. On the scaled values run 32's worst setup at ss went from -0.103 ns on
global route's estimates after repair to -0.383 ns extracted after detailed routing (the worst
endpoints are not the same paths), a gap over the margin; with the trunk balance and the trunk rule
(run 34) it went from +0.039 ns to -0.020 ns, a gap of 0.06 ns, within the margin, so the flow has
no repair stage of its own on extracted parasitics before the ECO. Hold at ff went from +0.039 ns at
global route to -0.009 ns extracted (run 34), so global route repairs hold to 0.12 ns and the ECO to
0.10 ns (integration notes, Flow). In run 35 setup went from +0.023 ns at global route to -0.025 ns
extracted and hold at ff from +0.104 ns to +0.037 ns (0.067 ns lost); in run 36 setup went from
+0.050 ns to +0.104 ns and hold from +0.106 ns to +0.073 ns (0.033 ns lost). At global route the
hold repair stalls on a scan input that it
cannot mend (it takes back every pass that does not raise its worst endpoint), so each scan input
under the margin whose setup slack exceeds 2 ns first gets a delay cell of its own: the shift path
has over 7 ns of setup slack at ss.

Power grid
^^^^^^^^^^

The supplies are ``vccd1`` and ``vssd1``, the names of the SRAM rings.

* Standard-cell rails are on met1 (0.48 um).
* Vertical straps on met4 are 1.6 um wide, every 55.2 um for each net from 13.8 um inside the core
  edge.
* Horizontal straps on met5 are 3.0 um wide, every 200 um for each net from 50 um inside the core
  edge, and run the full width to the die edge. ``vccd1`` has nine at y = 60.88 + 200 k um and
  ``vssd1`` eight at y = 160.88 + 200 k um. met5 belongs to the chip grid and no signal uses it.
* Each SRAM ring joins met5 through a macro grid, where the met5 straps cross the ring's met4 sides.

The chip grid continues beyond the block only at the ends of the met5 straps, so the IR analysis
feeds each rail there and nowhere else, 1.5 um in from the die edge (x = 1.50 and 3330.74 um): 18
points for ``vccd1`` and 16 for ``vssd1``. The analysis adds 5 mW to each SRAM's own power.

A met5 strap fed at both ends and loaded evenly drops ``I R / 8`` at its middle, where ``I`` is its
current and ``R`` its end-to-end resistance. A 3 um strap of 3.33 mm at 0.0285 ohm per square has
31.7 ohm. The plan took about 100 mW, so a strap that serves 200 um of the 1656 um core carries 6.7
mA and drops 27 mV (1.5% of 1.8 V), which is the share that we give to met5, leaving the rest of the
2.5% per rail to met4 and the rails. The lowest ``vssd1`` strap serves 250 um and drops a quarter
more. The sustained workload came to 164.5 mW (run 30), for which the same model gives 44 mV (2.4%)
on met5 alone. The model leaves out the east-west current in the met1 rails and the met4 mesh, so it
overstates the drop. The static IR analysis on the routed grid, which counts, found 24.6 mV on
``vccd1`` and 26.5 mV on ``vssd1`` (1.37% and 1.47%, run 30 in the run table). A wider met5 strap is
the remedy if that figure approaches the limit.

Clock tree
^^^^^^^^^^

Both clocks enter on the south edge on met2 (see Pins), and their trees are routed on met3 and met4.
Sign-off holds every clock pin to 0.15 ns of slew at tt and every register on a port path within
0.5 ns of the mean arrival of every register clock pin on its clock, at each corner. The tree stage
aims at 0.22 ns of slew at ss (slews at ss run about 1.5 times those at tt) and at 0.35 ns of port
skew, so that routing has room.

The ``clk_rf`` tree has three parts: a leaf level that the tree stage builds itself, a level of
clock gates and gate clones over the gated leaves, and one tree from the port that the builder
makes over the ungated leaves, the gates and clones, and the SRAM clock pins' own buffers.

Leaf loads. Each leaf is sized by load, pins and wire together, so that its output slew at ss stays
at 0.20 ns with 0.2 ns at its input, which leaves 0.02 ns of the 0.22 ns aim to the wire and to a
slower input. From the kit's ss tables at 0.224 ns input slew:

==========================  ===========================  ==========================================
leaf                        output slew at ss            load limit
==========================  ===========================  ==========================================
``clkbuf_8`` (registers)    0.114 ns at 31.6 fF, 0.343   31.6 + (0.200 - 0.114) / (0.343 - 0.114)
                            ns at 125.6 fF               x 94.0 = 67 fF
``sdlclkp_4`` (gates)       0.152 ns at 23.8 fF, 0.413   23.8 + (0.200 - 0.152) / (0.413 - 0.152)
                            ns at 86.5 fF                x 62.7 = 35 fF
==========================  ===========================  ==========================================

A register clock pin is 1.66 fF (2.34 fF with a reset), a ``clkbuf_8`` input 3.94 fF, and clock wire
on met3 0.23 fF/um at ss. The stage estimates a cluster's wire as 0.6 sqrt(n w h) + (w + h) / 2 um
for n pins in a w by h box, and after building the leaves it measures each leaf net on placement
parasitics (with propagated clocks, since ideal clock nets get no wire) and halves any leaf over its
limit. In run 36 the measured loads were 0.96 of the estimate on average (0.70 to 1.65), and the
pass halved 5 leaves and 45 clones.

A gate's registers are spread over the band: a configuration gate's registers sit beside the logic
that reads them, and each FIFO entry's 64 bits beside their read multiplexers. A gate clone at
35 fF therefore reached only about three registers (1,558 clones for 4,998 gated registers, trial
G), and its clock input toggles every cycle whatever its enable. The stage therefore puts the gated
registers under ``clkbuf_8`` leaves like the ungated ones, and clones the gates over the leaves:
the gate and each clone drive the leaves within 35 fF, so a closed gate stops every leaf below it.

The stage builds the tree in this order, on placement parasitics with each corner's RC (Parasitic
estimates); nothing after it moves a register or adds a clock cell for skew:

* SRAM clock pins. Each of the 14 gets a ``clkbuf_4`` beside it, so the SRAMs are clocked at the
  registers' depth through no long wire.
* Leaves. The registers of each gate, and the ungated ones, are split by place into clusters under
  67 fF, each cut across the longer side in proportion to the parts on either side, and a
  ``clkbuf_8`` goes to each cluster's centre, on the gate's output or on the port's net. Port
  registers (the scan chains' heads and tails among them) are clustered apart from the rest of their
  group, so their leaves stand at their edge. Leaves over the limit on the measured pass are halved.
* Gate clones. Each gate's leaves are split the same way under 35 fF. The gate keeps the first
  cluster and moves to its centre; every other cluster gets a clone, named after the gate with a
  ``_clone`` suffix, on the gate's ``CLK``, ``GATE`` and ``SCE`` nets (``SCE`` from the nearest leaf
  of the planned scan-enable tree). Clones over the limit are halved in turn.
* Enable trees. A gate with clones has its ``GATE`` pins, its own and its clones', grouped by place
  in sixes under a ``buf_4`` at each group's centre, on dont-touch nets, so the later repairs keep
  them. The enable paths are timed like any data path to the clock gates' setup and hold checks.
* Builder. One call of the tree builder for both clocks, with ``clkbuf_16`` for the root and trunk,
  ``clkbuf_8`` for its sink clusters (ten within 250 um) and no insertion delay, so it puts no
  balancing chain on the root. While it runs, the outputs of the ungated leaves, the gates and clones
  and the SRAM leaves come off their nets, so it sees them as sinks and builds nothing below them.
  ``clkbuf_16`` and ``clkinv_16`` are approved for the trees only, so the stage releases them for
  this call alone, and the builder adds no dummy loads, because these would be drive-16 cells that
  drive nothing.
* Port leaves. A leaf, gate or clone whose registers are all port registers and arrive more than
  0.3 ns after the clock's mean moves to the buffer above the leaves, within 400 um, whose arrival
  plus the leaf's own delay lands its registers nearest the mean without passing 0.3 ns; a buffer
  takes at most four.
* Port registers. Where a gate's port registers are on average more than 0.3 ns early, the gate gets
  the delay cell that brings their mean nearest the clock's mean. An ungated port register more than
  0.3 ns from the mean, or more than 150 um from its leaf buffer, moves to the nearest ungated leaf
  within 150 um whose registers lie within 0.15 ns of the mean, or, if early and with no such leaf,
  gets its own delay cell (``clkdlybuf4s15_1``, ``s25_1`` or ``s50_1``, 0.37, 0.50 and 0.84 ns at
  ss). A gated register never leaves its gate.
* Clock pins over 0.22 ns of slew at ss are split by net into clusters of at most eight within 50
  um, each with a clock buffer at its centre.
* Repair, then the rule. Setup and hold are repaired at both corners; then the root and trunk nets
  get a non-default rule of double spacing on met3 and met4: the clock ports' nets, every net within
  four clock cells of its port that drives only clock cells, and every other net that drives only
  clock cells and whose pins span 300 um or more.

Gated registers sit one cell deeper than ungated ones (port, trunk, gate or clone, leaf, register,
against port, trunk, leaf, register), about 0.3 ns at ss, so the mean lies between the two groups
and each is within the port-skew aim of it.

Why the rule was off, and how it stays on. The rule cannot go on through the builder: with the
builder's own rule, ``repair_timing`` after the tree can stop with ODB-0445 in this OpenROAD build,
so the builder runs with ``-apply_ndr none`` and the stage puts the rule on after its repair. With
the rule on, OpenROAD's incremental global route then fails on this congested band: in global
route's repairs with GRT-0183 (heap underflow in 3D maze routing, run 32's tree), and in detailed
routing's first antenna round with GRT-0232 (congestion too high, after GRT-0273 had taken the rule
off one net; run 33). Every incremental global route (global route's repairs, the antenna rounds of
detailed routing and of the ECO, the ECO's reroute) therefore takes the rule off the ruled nets and
puts it back on the same nets before the detailed router runs, which honours it. The nets keep their
routed wires or guides; a net that a repair reroutes gets its guide without the rule. The whole
global route itself runs with the rule on. With the rule on all 385 nets that drive only clock
cells, global route had not removed its overflow after 100 congestion iterations (run 31), which is
why the rule stops at the 300 um span.

Checks on the routing. The global-route stage compares each ruled net with its placement estimate
and stops if one comes out more than 1.5 times and more than 0.2 pF larger in capacitance (run 27:
the ``clk_rf`` root went round an SRAM, 0.593 pF against 0.241), and lists every clock net that
comes out over 1.5 times and 0.03 pF above its estimate. The router gives clock nets no precedence
that this flow can set, so they are not routed ahead of the signals; the timing repair takes the
skew that detoured leaves leave, and the ECO stage buffers a clock pin that extraction finds over
the slew limit. Sign-off holds nets with a non-default rule to the LEF's spacing, not to the rule's.

The trees as built (run 36, ``runs/run36/``; ``make clock-tree-figures`` on extracted parasitics):

==============================  ==================================  ==================================
figure                          ``clk_rf``                          ``clk_diag``
==============================  ==================================  ==================================
leaf level                      1,358 ``clkbuf_8`` leaves, 54       n/a
                                gates and 559 clones, 14 SRAM
                                ``clkbuf_4``; gated registers on
                                892 leaf drivers, ungated on 498
cells traced from the port      2,185: 33 ``clkbuf_16``, 1,482      13 ``clkbuf_16``, 11 ``clkbuf_8``,
                                ``clkbuf_8``, 17 ``clkbuf_4``, 40   27 ``clkbuf_4``
                                delay cells, 613 gates and clones
depth from the port             gated 9, ungated 7 to 9, SRAM pins  3 to 4
                                7 to 8
registers at ss                 3.477 to 4.896 ns, mean 4.397       1.447 to 1.942 ns, mean 1.722
registers at ff                 1.295 to 1.775 ns, mean 1.609       0.551 to 0.725 ns, mean 0.648
gated, ungated mean at ss       4.528, 4.225 ns                     n/a
SRAM clock pins at ss, ff       3.533 to 4.314, 1.315 to 1.579 ns   n/a
port skew after the tree, ss    +0.347 ns (+0.125 at ff)            +0.441 ns (+0.148 at ff)
port skew at sign-off           0.346, 0.163, 0.098 ns at ss, tt,   0.272, 0.147, 0.095 ns
                                ff
root net, routed                1,507 um, 0.253 pF at ss            1,216 um, 0.145 pF at ss
==============================  ==================================  ==================================

Clock pin slew at sign-off: 130.4 ps at tt at worst (limit 150, aim 130). The worst leaf load was
34.9 fF against 35 (a clone) on placement estimates. The trees' 2,236 cells take 17.90 mW at tt on
the sustained workload (``scripts/clock_power.py``): 9.14 mW in the leaf buffers, 5.98 mW in the
builder's 152 cells above them, 1.80 mW in the gates and clones, whose clock inputs toggle every
cycle, and 0.98 mW in the rest. Release 1.1's tree (run 35) took 17.98 mW, 15.15 of them in its
ungated tree, so moving the gates down to the leaves saved little: the clones and the builder's
tree over 1,063 sinks cost what the balancing chain and the deep gated subtrees had. The tree
misses the release's aims of 1,000 cells, 12 mW, a mean of 4.0 ns and a spread of 0.9 ns (README,
Open items). The enable paths into the gates and clones have +0.269 ns of setup slack at ss and
+0.671 ns of hold slack at ff (run 35, into the 54 gates: +0.260 and +0.648).

Timing budgets
^^^^^^^^^^^^^^

At the slow corner (ss, 1.60 V, 100 C), with the setup uncertainty taken off:

==============================================  ===========================================
path                                            budget
==============================================  ===========================================
link pin to its register                        12.307 - 4.9 - 0.37 = 7.0 ns
drive register to pin                           12.307 - 5.5 - 0.37 = 6.4 ns
piezo and trip register to pin                  12.307 - 6.8 - 0.37 = 5.1 ns
through-bus pin to stage 1, stage 2 to pin      12.307 - 6.2 - 0.37 = 5.7 ns
through-bus stage 1 to stage 2                  one cycle (11.9 ns) over about 3.3 mm of
                                                met3, repeated at least every 300 um
SRAM ``dout1`` to its register                  about 5 ns after the falling edge, with the
                                                10% derate on the typical-only SRAM view
diagnostics register to pin, ``diag_tready``    16.0 - 8.0 - 0.48 = 7.5 ns
pin to its register
scan ports on ``clk_rf``                        12.307 - 2.0 - 0.37 = 9.9 ns
scan port of chain 15 on ``clk_diag``           16.0 - 2.0 - 0.48 = 13.5 ns
learning recursion (subtract, shift, add,       one cycle
saturate)
==============================================  ===========================================

Run 36 left at sign-off, at ss: +0.347 ns on the worst output (``piezo_value[0]``) and +0.142 ns
between registers (``u_link.config_address`` to the configuration registers). Run 34 had left at
least 2.1 ns on the diagnostics ports.

In shift mode both clocks run at 50 ns and the scan ports have 10 ns each way. The reset pins are
bounded to 5 ns (20 ns in shift mode), and the FIFO crossings to 12.307 ns. Port budgets count from
the mean clock arrival of every register on the port's clock, and sign-off holds every register on
a port path within 0.5 ns of that mean at each corner.
