First full pass: routing, ECO, GDS, views and sign-off
=======================================================

Run 13 takes the frozen RTL (commit bd1a643) from synthesis to GDS, the hand-off views and a full
``signoff run`` in both modes at all three corners, with the flow of commit f961471. The build
folder was empty at the start, so every stage ran again from synthesis; thread counts were 8 up to
the clock tree, 6 for global routing, 12 for detailed routing and the ECO stage, 4 for the final
database, extraction and views. Placement, the tree and global routing gave exactly the figures of
runs 11 and 12 (the tree stage at 8 threads, global routing at 6 against 8 before), so these stages
repeat at any of those thread counts.

Global-route adjustments
------------------------

Two probes (``scripts/global_route_probe.tcl``, 4 threads each, on run 13's tree) tried heavier
reservations of met1 to push horizontal wiring onto met3: 0.6, 0.45, 0.2, 0.15 and 0.6, 0.35, 0.1,
0.1. Both still had overflow after 22 and 25 of the 50 extra iterations (20 minutes), when the
stage of record at 0.45, 0.35, 0.1, 0.1 had finished without overflow after 18. They were stopped
and the settings stayed.

Detailed routing
----------------

With 12 threads and nothing else running, the router took about 7 minutes a pass, against the 19
that runs 11 and 12 needed on 8 threads beside other runs:

=====  ===========  =====================================================
pass   markers      note
=====  ===========  =====================================================
0      62,502       as run 12
1      32,275
2      29,050
3      3,695
4      196
=====  ===========  =====================================================

``flow/detail_route.tcl`` caps the stage at these five passes (``-droute_end_iter 4``). One antenna
round followed (182 nets, 370 diodes) with its own five passes, and the stage ended with 197 markers
(116 met1 shorts, 80 spacing, 1 cut spacing) and 9 antenna nets in 36 minutes. The ECO stage's
router, allowed 24 passes, took the markers to 0.

Timing through the stages
-------------------------

=============================================  ============  ============  ============  ============
stage (flow's own figures)                     ss setup WNS  ss setup TNS  ss hold WNS   ff hold WNS
=============================================  ============  ============  ============  ============
tree, repaired                                 +0.030        0.000         +0.128        +0.050
global route, repaired                         -0.526        -10.279       +0.005        -0.106
routed, extracted, before ECO                  -1.014        -8.695        -0.035        -0.088
ECO repair (its estimate)                      -0.011        0.000         +0.050        +0.050
final, extracted                               -0.107        -0.194        +0.199        +0.044
=============================================  ============  ============  ============  ============

The ECO round changed 265 cells and rerouted 191 nets; its antenna round added 27 diodes and left
3 nets. The worst final path runs from ``u_link.sample_cavity[2]`` through the filter loop's
select logic to the enable of the clock gate ``u_averager.g_error[7].u_gate`` (-0.107 ns).

Sign-off
--------

``make signoff NUM_CORES=12`` on run 13's final database took 45 minutes, of which DRC took 42 on
its own. The verdict is FAIL: 25 checks pass, and antenna, slack, clocks and electrical fail
(``runs/run13/signoff_checks.txt``; ``runs/run13/signoff_summary.txt`` is
``scripts/signoff_summary.py`` on its ``report.json``).

=========  ======  ===============  ==============  =======================
kind       mode    ss_100C_1v60     tt_025C_1v80    ff_n40C_1v95
=========  ======  ===============  ==============  =======================
setup      func    -0.111 (2 of     +3.566          +4.508
                   20,561 miss,
                   -0.197 in all)
hold       func    +0.199           +0.055          +0.043
setup      shift   +8.152           +10.229         +11.075
hold       shift   +0.199           +0.055          +0.043
=========  ======  ===============  ==============  =======================

* DRC: 0 markers from the kit's deck (black-box SRAMs; density not checked). LVS: pass, 10 of 10.
  Routing: pass.
* IR drop, static, fed at the 18 (vccd1) and 16 (vssd1) strap ends of the specification's feed
  model: 1.37% on vccd1 and 1.47% on vssd1, against 2.5%. Power 164.5 mW at tt.
* Antenna: three nets, two long met1 wires (``u_through_bus.out_data[126]`` at a ratio of 1,243
  against 400; ``wire20076/A`` at 434) and one met4 wire into ``u_error_0.u_sram/din0[11]``.
* Clocks: 74 of 9,755 clock pins over the 150 ps slew limit at tt (worst
  ``u_through_bus.out_valid`` at 303.5 ps, on a level-5 branch net 797 um from its buffer; the
  clk_diag reset synchroniser 1,161 um from its leaf; the diagnostics output registers; SRAM clock
  pins), and ``u_through_bus.out_valid`` 0.811 ns before the ports' mean arrival (3 of 710 port
  registers over 0.5 ns).
* Electrical: slews of up to 3.08 ns on the scan-enable tree after the ECO's rerouting, 15 pins
  at ss; capacitance over the limit on ``u_learning.piezo_address[4]`` (271 fF against 194) and
  nine others, among them SRAM ``dout1`` pins (32.1 fF against 27.56 at tt).
* Project checks on the final netlist: the scan shift simulation, the four-state simulation, the
  reset-domain check and the approved-cell check (106,514 cells) pass; the first three first
  failed on their broken inputs, as the Makefile asks. Sign-off's gate simulation ran the bench
  on the synthesised and the final netlist (24 of 24 runs pass).

The antenna, clock and electrical misses are the ECO's: its repair used estimated wires for the
nets it changed, and the router's wires came out longer. The second ECO round and the clock-pin
buffers of commit 9f8ced1 answer them (run 14).

Run 14: a second ECO round
--------------------------

Run 14 (flow of commit 9f8ced1, 6 threads, on run 13's filled database) made the ECO two rounds,
each repairing on the extracted parasitics of the database before it, and gave each clock pin over
0.22 ns of slew at ss a buffer (one per net, at the pins' centre), with a delay buffer for the
through-bus ``out_valid`` register, which arrived 0.6 ns before the ungated mean.

* Round one (19 clock buffers) ended as run 13's did on setup (-0.011 ns on its estimates), with 0
  router markers and one antenna net.
* On round one's extracted database, the delay buffer had brought ``out_valid``'s clock slew to
  0.084 ns at ss, but the other buffers drove their pins at 0.35 to 0.46 ns at ss: each net's slow
  pins were spread over 200 to 450 um, too far for one drive-8 buffer. Round two then buffered the
  same groups again (17 buffers), which adds delay and does not cut slew. Its router reached 0
  markers and its antenna round 0 nets, but the stage then stopped with a Tcl error (STA-0564 on
  the final placement check). ``flow/eco.tcl`` had been edited while the round ran, and OpenROAD
  reads its script as it goes, so the round read shifted lines; the same edit stopped the first try
  of run 15 at its last lines. Run 14 has no final database and no sign-off.

Commit e4f9cdc splits each net's slow pins into clusters of up to eight within 50 um, each with its
own buffer (run 15). No script of a running stage is edited since.

Run 15: clustered clock buffers
-------------------------------

Run 15 (flow of commit 342821b, whose ``flow/eco.tcl`` is that of e4f9cdc; 12 threads) repeats
the two ECO rounds on run 13's filled database with the clustered clock buffers.

=============================================  ============  ============  ============  ============
stage (flow's own figures)                     ss setup WNS  ss setup TNS  ss hold WNS   ff hold WNS
=============================================  ============  ============  ============  ============
routed, extracted, before round one            -1.014        -8.695        -0.035        -0.088
round one: 85 clock buffers, repair estimate   -0.011        0.000         +0.050        +0.050
round one, extracted                           -0.116        -0.211        +0.201        +0.017
round two: 7 clock buffers, repair estimate    +0.018        0.000         +0.051        +0.051
final, extracted                               -0.010        -0.010        +0.201        +0.051
=============================================  ============  ============  ============  ============

Round one's router reached 0 markers and left 3 antenna nets; round two's reached 0 markers and 0
antenna nets. The worst final path is again the filter loop, from ``u_link.sample_cavity[1]`` to
``u_estimator.probe_i_value[10]``. The flow's final report still finds the scan-enable tree's
slew (4.17 ns at the inputs of ``scan_en_buffered942_tile_buffer_21_*``, on a net that the antenna
round gave four diodes after the repair) and the load on ``u_learning.piezo_address[4]`` (0.27 pF
against 0.19); the ECO's electrical repair runs before its router and antenna round, and judges the
nets it changes on estimated wires.

A weakness found by reading the round's code after run 15: the list of nets whose wires are
destroyed and routed again takes signal nets only, so the clock nets that a clock buffer splits keep
their old wires to pins that have moved to the buffer's net, and the router has to find and clear
those overlaps itself. Its markers went to 0 in both rounds; sign-off's routing and LVS checks are
the test of what remains.

Sign-off of run 15
^^^^^^^^^^^^^^^^^^

``make signoff BUILD_DIR=... NUM_CORES=12`` on run 15's final database took 43 minutes (DRC 40).
25 checks pass, among them DRC (0 markers), LVS, routing, antenna, IR drop (1.37% on vccd1, 1.48%
on vssd1) and power (164.9 mW at tt); ``runs/run15/signoff_checks.txt`` and
``runs/run15/signoff_summary.txt`` hold the list and the slack table.

=========  ======  ===============  ==============  =======================
kind       mode    ss_100C_1v60     tt_025C_1v80    ff_n40C_1v95
=========  ======  ===============  ==============  =======================
setup      func    -0.009 (1 of     +3.510          +4.113
                   20,561 miss)
hold       func    +0.201           +0.052          +0.049
setup      shift   +8.154           +10.229         +11.075
hold       shift   +0.201           +0.052          +0.049
=========  ======  ===============  ==============  =======================

* Clocks: slew at tt is 140.0 ps at worst, all 9,755 pins within 150 ps (74 over in run 13). Two
  registers of ``u_learning.error_data_0`` arrive 0.744 ns before the ports' mean at ss (limit 0.5;
  0.389 at tt and 0.241 at ff pass).
* Electrical: 18 pins over the slew limit at ss (4.17 ns at worst on the scan-enable tree, whose
  net the antenna round gave four diodes), 10 over the capacitance limit.
* The verdict line reads FAIL because the pending list still held run 13's rows for antennas and
  clock slew, under which nothing failed any more; those rows were removed after the run and the
  others given run 15's figures. ``signoff run --only antenna,clocks,slack,electrical`` on the same
  database then judged them against the new list: antenna PASS, and slack, clocks and electrical
  OPEN, each failure under its pending row (``runs/run15/recheck_checks.txt``).
* Project checks on the final netlist: the scan shift simulation, the four-state simulation, the
  reset-domain check (9,672 clk_rf and 103 clk_diag flops traced, none offending) and the
  approved-cell check (106,633 cells) pass, each of the first three after failing on its broken
  input.
