Design review
=============

The plan was checked against the requirements with concrete cases, first before design work (R1 to
R7), again once the RTL stood (R8 to R11), and once more for release 1.2's clock power and area
recovery (R12 to R15). Each fault is fixed in the specification, and each has a test or a run that
covers it.

=====  ===================================================  ========  ==================================================  ===========================================  ==========
row    failing case                                         severity  fix                                                 covered by                                   result
=====  ===================================================  ========  ==================================================  ===========================================  ==========
R1     One diagnostics record per sample is 81.25 M         medium    Per-sample records of one selected cavity, bin      bench ``workload`` (diag_tready high, zero   see below
       records/s against 62.5 M beats/s: a 16-word FIFO               averages and events, about 10.8 M records/s. Each   drops) and ``diag_backpressure`` (drop
       is full 0.85 us into the pulse and about 23% of                kind waits in a queue sized for its longest wait    count equals the records missing) and
       records are lost in every pulse.                               behind others, and DROP_COUNT counts every drop.    ``tables`` (full queues, diag_tready high,
                                                                                                                          zero drops)
R2     Configuration words took sample slots: a 128-word    medium    Bins come from one cycle counter started by the     bench ``config_in_pulse``                    see below
       table load in the pulse removes 16 samples of                  pulse. Configuration words are accepted only
       every cavity, so per-cavity counts put later bins              while ``link_pulse`` is low and refused ones are
       1.58 us late, and the next derivative spans 16                 counted. A sample not 8 cycles after its cavity's
       cycles but is scaled for 8, doubling the                       previous one gives no derivative.
       bandwidth estimate and tripping falsely.
R3     A 1.6 ms pulse fills bins 0 to 125 and part of 126.  high      No wrap past bin 127. The update leaves a bin       bench ``short_pulses``; gate simulation      see below
       With lead 2 the stale bins 126 and 127 are added               unchanged when it or its lead bin lies past the     from random starts
       to drive bins 124 and 125 on every pulse until                 last complete bin. Playback is enabled per
       they saturate. A pulse over 1.613 ms wrapped the               cavity and off after reset.
       bin counter to bin 0.
R4     A cavity that quenches at bin 80 has a large error   high      A learning flag per cavity, set by a pulse start    bench ``quench`` and ``reset_rf``            see below
       for the rest of the pulse, and the update adds up              seen after reset and cleared by a trip at any
       to 2,000 LSB to its drive. The same happens while              time in the pulse. Cavities with the flag clear
       trips are held after reset, and after a reset                  keep their tables.
       released mid-pulse.
R5     ``rst_rf`` alone cleared the FIFO write pointer      high      Both resets are synchronised into both domains,     bench ``reset_rf`` and ``reset_diag``;       see below
       (Gray 111011 to 000000) with nothing telling                   the FIFO pointers are held while either is          sign-off crossings
       ``clk_diag``, so the read side could send up to 24             applied, and the output keeps a beat valid until
       stale beats. ``rst_diag`` alone is the mirror                  it is accepted unless ``rst_diag`` itself is
       case, and clearing the output stage dropped                    applied.
       ``diag_tvalid`` under ``diag_tready = 0``.
R6     No approved cell meets the SRAM's 0.04 ns            high      The 154 pins are listed under                       sign-off electrical on the routed design;    see below
       maximum transition on ``addr0``, ``addr1`` and                 ``[[timing.macro_pin]]`` and held to an SDC         the floorplan check (a driver within
       ``wmask0``. Hard-blocked edge channels put the                 transition derived in the specification. A          10 um of every limited pin)
       nearest driver of the bottom-edge pins 70 to                   drive-8 inverter stands within 10 um of each, and
       115 um away.                                                   the edge channels keep rows for them.
R7     With both macro rows pushed east and channels only   high      A 60 um channel on both sides of every macro, the   floorplan check; global route with no        see below
       between macros, the east macro of each row sits on             east end included. Rows stand 40 um off their       overflow at the macro pins
       the core edge, where its ``csb1`` and                          core edge.
       ``addr1[6:2]`` pins are, so its read port cannot
       be driven.
R8     The persistence count moves only on valid            high      A 16-bit evaluation timer per cavity, cleared by    bench ``timeout`` (swapped rotation with a   see below
       estimates. With cavities 0 and 1 swapped in every              the pulse start and by each valid derivative,       quench, idle cycle per rotation, stopped
       second rotation (spacing 9, 7), an idle cycle per              trips the cavity when it reaches EVAL_TIMEOUT in a  samples, gaps under the limit),
       rotation, or a cavity whose samples stop, no                   pulse cycle.                                        ``consecutive`` and the bench's interlock
       estimate is valid and a quench never trips.                                                                        reference
R9     An asynchronous reset of one domain cleared a FIFO   high      Each reset pin is synchronised into its own domain  bench ``reset_crossing`` (1 ns resets        see below
       pointer in the other at any time, while that                   only and reaches the other as a stretched request,  stepped through the clk_diag phase),
       domain's output register, full flag and drop                   a synchronous clear there. Gray pointers cross      ``reset_rf``, ``reset_diag``; ``make
       counter kept running (metastable ``diag_tvalid``,              through four stages, so the clear acts before a     check-resets``
       mixed words).                                                  pointer's jump arrives.
R10    The lead bin wrapped modulo 128, so with a full      medium    The lead sum is formed in 8 bits without wrapping;  bench ``short_pulses`` (lead 3 on a          see below
       window and lead 3 bins 125 to 127 learned from the             a bin whose sum reaches ``nbins`` is left           full-window pulse, leads 126 and 127 on
       pulse start on every pulse.                                    unchanged.                                          short pulses)
R11    Detuning estimated at almost no probe power entered  medium    Estimates below MIN_POWER were already left out of  bench ``tables`` (a pulse with bins below    see below
       the piezo table: a bin with no valid estimate                  the averages. A bin without any estimate now holds  MIN_POWER, and a saturated detuning
       averaged to 0 and moved the recursion.                         the mark ``0x8000``, and learning then leaves the   average)
                                                                      piezo bin and ``y_P`` unchanged.
R12    A gate clone cannot drive 30 registers within 100    high      Leaves sized by load, pins and wire together:       tree-stage report (worst leaf load against   see below
       um: about 104 fF, where ``sdlclkp_4`` gives 0.31               35 fF on a gate or clone, 67 fF on a ``clkbuf_8``   its limit, clock pin slew at ss); sign-off
       ns of slew at tt and 0.49 ns at ss.                            (0.20 ns at ss), measured on placement parasitics   clock slew at tt
                                                                      and halved where over.
R13    With clones and registers as sinks, the builder      high      The tree stage builds the leaf level; the builder   tree-stage report (arrival and depth by      see below
       hangs each clone under a leaf buffer, so gated                 runs once, with no insertion delay, on the          sink group, cells on the root)
       registers sit a clone deeper: it balances with a               ungated leaves, the gates and clones and the SRAM
       chain again, or the mean moves 0.38 ns and the                 leaves.
       spread reaches 1.45 ns.
R14    The power limit disagreed with the tree limit:       medium    Total power at most 156 mW (aim 150), clock trees   sign-off power on the sustained workload,    see below
       161.9 - 17.98 + 12 = 155.9 mW, over the 150 mW                 at most 12 mW (aim 9), as goals of the sign-off     clock-tree power from its instances
       first planned.                                                 configuration.
R15    The multiplier map lowers the cell area, so on the   low       The core keeps 46% at 2:1 on the release's own      floorplan check (utilization, aspect), die   see below
       frozen core starting utilization falls to about                netlist and the outline shrinks with the area.      area in the sign-off record
       45.3%.
=====  ===================================================  ========  ==================================================  ===========================================  ==========

Results
-------

Rows R1 to R11 passed again in run 30 of the run table, ``make signoff`` in a fresh clone of c8e123c:
sign-off's bench ran its twelve cases on the RTL (16 of 16 items), and its gate-level, crossings,
routing and LVS checks ran on the routed design. The rows name where each result was first shown
and give run 30's figures where they differ. In run 36 (release 1.2) sign-off's bench, crossings, routing and LVS checks passed again
(16 of 16, 8 of 8, 5 of 5 and 10 of 10 items). Rows R12 to R15 give run 36's figures.

=====  ===========================================================================================
row    result and the run that gave it
=====  ===========================================================================================
R1     Pass on the RTL: ``workload`` streams 18,051 records with ``diag_tready`` high and reads
       DROP_COUNT 0; ``diag_backpressure`` finds the records missing equal to DROP_COUNT (222).
       Commit fe0b057, ``signoff run --only lock,design,bench``. In run 30 ``diag_backpressure``
       received 618 records and found 225 missing, equal to DROP_COUNT.
R2     Pass on the RTL: ``config_in_pulse`` has its in-pulse words refused and counted, and its
       broken rotation gives invalid estimates, bin averages and trips as the model says. Same run.
R3     Pass on the RTL: ``short_pulses`` leaves every bin past the last complete one unchanged and
       plays 0 past bin 127, with a pulse longer than the window. Gate simulation from random starts
       is not run.
R4     Pass on the RTL: in ``quench`` the tripped cavity's drive and piezo tables read back
       unchanged while the others update; in ``reset_rf`` a release during a pulse changes no
       table. Same run.
R5     Pass on the RTL: ``reset_rf`` and ``reset_diag`` apply each reset alone under back-pressure,
       check the outputs during it, and make an access in the first accepted cycle after it. Same
       run. The sign-off crossings check passes on the routed netlist (8 of 8 items, runs 13, 15,
       17 and 30 of the run table, full sign-off).
R6     Placed design only: every one of the 154 limited pins has its own drive-8 driver, at most
       8.06 um away (``make check-floorplan`` on the CI run of 1e629ef), and the worst slew at those
       pins is 0.095 ns against the derived 0.15 ns (commit 93254c8, run 3 in the run table).
       Routed design (runs 13, 15 and 17, extracted parasitics): the flow's final timing report
       finds 0.075 ns at worst over the 154 pins (``u_drive_0.u_sram/addr1[1]``), against the
       derived 0.15 ns; in run 30, 0.070 ns (``u_drive_1.u_sram/addr0[5]``). In the CI run of
       c8e123c (``ci5``) the drivers were at most 8.80 um from their pins. Sign-off electrical holds these pins to the SDC's design-wide 1.5 ns,
       which they meet; its failures in runs 13 and 15 are on other pins, and run 17 has none
       (see the run records).
R7     Placed design only: the floorplan check finds channels of at least 60 um on both sides of
       every SRAM and both rows 40 um off their edges (CI run of 1e629ef; run 3 found 59.73 um before
       the macro stage asked for 0.5 um more). The global-route probe of run 1 had no overflow.
       Routed design (run 13): global routing without overflow; detailed routing left 197 markers
       after its five passes and none after the ECO stage's router; sign-off routing (every net
       routed, no open or short) and LVS (every pin of every instance, the SRAMs' read-port pins
       included, on its database net) pass, in runs 15 and 17 as well. Run 30: global routing
       without overflow, 221 markers after detailed routing's four passes and none after the ECO
       stage, sign-off routing and LVS pass (539,186 instances).
R8     Pass on the RTL: ``timeout`` trips cavities 0 and 1 by the timeout in the swapped rotation
       (pulse words 1064 and 1065), all eight at once with an idle cycle per rotation (one event,
       mask 0xff), a cavity 100 words after its samples stop, and none for gaps under the limit.
       The RTL before the fix fails it. Commit bbf19d1, ``signoff run --only bench`` (12 runs).
R9     Pass on the RTL: ``reset_crossing`` applies 160 resets of either pin alone while the stream
       is busy and finds every beat equal to an offered record, none stale and DROP_COUNT within
       its bounds; the RTL before the fix fails ``reset_diag`` and ``reset_crossing``.
       ``make check-resets`` passes with no flop reset from the other domain and four stages on
       every pointer bit, and finds 42 such flops in the RTL before the fix. RTL simulation cannot
       show metastability. The hold on FIFO writes during the ``clk_rf`` request cannot be seen at
       the pins, because ``diag_stream`` writes nothing that early. ``make fifo-hold-sim`` runs the
       bench with a check inside the FIFO that fails on any write while the request is high; a step
       at the end of ``reset_rf`` makes one record wait 13 edges on the request, and the check fails
       on RTL without the hold. Sign-off's mutants run on a netlist without internal names, so a
       drawn mutant that removes the hold would still survive there. Same run.
R10    Pass on the RTL: ``short_pulses`` keeps bins 125 to 127 unchanged with lead 3 on the full
       window; the wrapped guard already fails on a 2,500-word pulse with lead 127. Same run.
R11    Pass on the RTL: ``tables`` keeps the piezo words of the marked bins, lets the drive learn,
       and carries ``y_P`` over a marked bin; a saturated detuning average reads -32,767. Same run.
R12    Run 36 (``make signoff`` in a fresh clone of 7aae964): the tree stage's worst leaf load is
       34.9 fF against 35 (a clone) on placement estimates, after its measured pass halved 5 leaves
       and 45 clones; the worst clock pin at ss reads 0.210 ns after the tree and 0.218 ns on the
       final database's extracted parasitics against the 0.22 ns aim; sign-off's clock slew is
       130.4 ps at tt (limit 150). Pass.
R13    Run 36: depth 9 for every gated register, 7 to 9 for ungated ones and 7 to 8 for the SRAM
       pins; one cell on the ``clk_rf`` root (``clkbuf_0_clk_rf``) and no balancing chain. Gated
       registers arrive 0.30 ns after ungated ones on average at ss (4.528 against 4.225 ns,
       extracted), and the spread is 1.419 ns, so the fix removed the chain but not the spread that
       the review foresaw (release target 0.9 ns: missed).
R14    Run 36: total power 156.63 mW at tt (goal 156, aim 150) and clock-tree power 17.90 mW (goal
       12, aim 9), both over and on the open list. The goals are in the sign-off configuration and
       sign-off judged them.
R15    Run 36: starting utilization 46.15% on a 2:1 core of 3312.92 x 1656.48 um (the floorplan
       check passes), die 5,592,298 um2 against the 5,679,000 um2 ceiling. Pass.
=====  ===========================================================================================
