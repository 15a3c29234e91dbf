ECO closure: a third round, port registers and electrical limits
=================================================================

Run 15 left three classes of sign-off miss, all on the routed database: setup at ss by 0.009 ns on
one filter-loop endpoint, two port registers clocked 0.744 ns before their clock's mean at ss, and
18 pins over the slew limit and 10 over the capacitance limit. These runs read the causes from run
15's database and answer them in ``flow/eco.tcl`` with a third ECO round.

Causes read from run 15
-----------------------

A session on run 15's final database and its extracted parasitics (``report_net``,
``report_check_types``, ``report_checks``) gave:

* The worst slew (4.17 ns at ss) is on a scan-enable branch net driven by ``wire24855``, a
  ``clkbuf_1`` that the first ECO round's ``repair_design`` had put 1,100 um from the net's two
  loads (229 fF of wire). The four antenna diodes on it add 4 fF; they are not the cause.
* ``u_learning.piezo_address[4]`` drives 270 fF of routed wire to an SRAM address driver.
* The SRAM ``dout1`` pins over 27.56 fF are a few fF over at every corner in the flow's view, since
  the flow reads the macro's typical Liberty at both of its corners.
* ``repair_design`` on the extracted wires of round two found 6 slew and 13 capacitance misses and
  resized one cell; the same call in a session of its own resized ``wire24855`` and left the rest.
  It judges its fixes on estimated wires that the new nets do not have.
* The early port registers, ``u_learning.error_data_0[13]`` and ``[9]``, are the heads of two scan
  chains, whose ``scan_in`` ports make them port registers in func mode. Their leaf
  (``clkbuf_leaf_390_clk_rf_regs``) is 0.59 ns before the mean of the 712 port registers that the
  flow finds at ss (sign-off finds 710 and 0.744 ns). The clock-sink step of the ECO, which looks
  only at slew, never saw them.
* The setup miss came from round two's routing: its repair reached +0.018 ns on its estimates and
  the routed result was -0.010 ns.

The third round
---------------

``flow/eco.tcl`` (commit c18e60c) adds to every round:

* Port registers: the endpoints of the data inputs' fan-out and the start points of the outputs'
  fan-in, with the scan enable left out as sign-off's func mode holds it (taking it in found 9,647
  registers on the first try). A port register over 0.3 ns before its clock's mean at ss gets a
  ``clkdlybuf4s25_1`` on its clock pin; more than 40 stops the stage.
* Electrical: each net over its slew or capacitance limit at either flow corner after
  ``repair_design`` gets a buffer beside its driver (``buf_8`` above 120 fF, else ``buf_4``), held
  from unbuffering during timing repair.
* Setup repair with a 0.05 ns margin.
* A clock net that a clock buffer of an earlier round drives gets that buffer one size up instead of
  a further buffer in front of it (the first try of the third round chained a third ``clkbuf_4``
  ahead of SRAM clock pins already 1 ns after the ungated mean).
* New and resized cells are legalised with a site of padding on each side.

The Makefile runs three rounds (fill to ``6_1_eco``, ``6_1_eco`` to ``6_2_eco``, ``6_2_eco`` to
``6_3_eco``), each on the extracted parasitics of the database before it, and the final stage reads
``6_3_eco``.

Run 16: router stops (DRT-1231)
-------------------------------

Run 16 is the set of tries that stopped in the router, each in two builds at once: round one of the
full rebuild from run 13's filled database (8 threads) and a third round alone on run 15's database
(6 threads). Every try stopped in the router's third pass with DRT-1231, a pin without an access
point: the ``RESET_B`` pin of ``u_config.g_cavity[7].fwd_cal_i_value[1]``, on the reset net
``net12053``, which no round had touched.

=========  =============================================================  =======================
commit     change                                                         result
=========  =============================================================  =======================
477cb72    the steps above, electrical step at 90% of each limit, clock   DRT-1231, third pass,
           nets routed again when a buffer splits them                    both builds
322c7be    signal nets only; after a DRT-1231, the wires of the nets      DRT-1231 on the first
           around the pin removed and the router run again                attempt; the log ends in
                                                                          the second attempt's pin
                                                                          access, so its outcome
                                                                          is not known
89064d1    after a DRT-1231, the cells beside the pin (two antenna        the incremental global
           diodes) legalised again with padding                           route restarted the
                                                                          router from 63,027
                                                                          markers; stopped
d7df467    a site of padding around every new or resized cell             DRT-1231, third pass,
                                                                          both builds
=========  =============================================================  =======================

Two variants of the third round on run 15's database saved the database before routing. With the
electrical step at 90% of the limits (73 nets), one buffer, for ``_106517_`` at 99.3% of its
capacitance limit, was legalised 4 um west of the flip-flop in the same row, and its two nets were
the only ones within 25 um of the flip-flop that had lost their wires. With the step at 100% (13
nets) no changed net lay within 25 um, and that round routed to 0 markers. The reading is that the
buffer's rerouted nets left markers beside the flip-flop and the third pass then ripped up its
reset net; the router's log does not say which window ripped it up, so this is inferred, not seen.
Commit c18e60c keeps the electrical step to nets over their limits. The cause was found later and
is given in ``clean_closure.rst``: the reset net's wire from the routing stage ends on the pin
exactly at a window edge of the router's third pass, on the side away from the pin's access
points.

Run 17: the third round on run 15's database
--------------------------------------------

Run 17 runs the third round of commit c18e60c alone on run 15's second-round database and its
extracted parasitics (7 threads; the script carried one added line that wrote the database before
routing), then the Makefile's final stage, extraction, views, final timing and ``make signoff``
(with ``make -o`` on the round's database, 7 threads). Rounds one and two of its database are
run 15's, made with ``flow/eco.tcl`` of e4f9cdc; a build from a clean checkout runs all three
rounds with the committed script instead (runs 18 and 19).

=============================================  ============  ============  ============  ============
stage (flow's own figures)                     ss setup WNS  ss setup TNS  ss hold WNS   ff hold WNS
=============================================  ============  ============  ============  ============
run 15's final, extracted                      -0.010        -0.010        +0.201        +0.051
round three: repair estimate                   +0.041        0.000         n/a           n/a
final, extracted                               +0.013        0.000         +0.201        +0.049
=============================================  ============  ============  ============  ============

The round sized up three clock buffers of round two that drive SRAM clock pins (``clkbuf_4`` to
``clkbuf_8``), gave ``u_learning.error_data_0[13]`` and ``[9]`` a delay buffer each (0.59 and 0.58
ns before the mean of 712 port registers), put an electrical buffer on 13 nets
(``piezo_wr_address[4]`` at 270 fF, the gate enable of ``u_config.g_cavity[1]`` at 157 fF, six SRAM
``dout1`` nets, a 67-load SRAM write-data net at 1.57 ns and four more). 43 nets touched new,
moved or resized cells (the report's ``cells_changed`` counts these nets), 30 of them lost their
wires and were routed again, the router ended at 0 markers and the antenna check at 0 nets.
The flow's final report lists no slew, capacitance or fanout violator.

Sign-off of run 17
^^^^^^^^^^^^^^^^^^

The first ``make signoff`` (7 threads, 47 minutes) ended FAIL only because the pending list still
held run 15's four rows (setup at ss, port skew, slew, capacitance), under which nothing failed any
more; every other check passed. With the rows removed (commit afdf450), a second full run on the
same database (7 threads, 47 minutes, most of them DRC) ended ``SIGNOFF PASS``: 29 checks pass, and
frozen, rebuilt, levels, faults and record have nothing to judge (``runs/run17/signoff_checks.txt``,
``runs/run17/signoff_summary.txt``).

=========  ======  ===============  ==============  =======================
kind       mode    ss_100C_1v60     tt_025C_1v80    ff_n40C_1v95
=========  ======  ===============  ==============  =======================
setup      func    +0.014           +3.559          +4.184
hold       func    +0.202           +0.052          +0.047
setup      shift   +8.148           +10.227         +11.074
hold       shift   +0.202           +0.052          +0.047
=========  ======  ===============  ==============  =======================

* Clocks: slew at tt 140.0 ps at worst (``u_averager.g_error[6].sum_q[19]``), port registers within
  0.417 ns of their mean at ss (``u_through_bus.out_data[132]``; 0.744 ns in run 15), 0.213 at tt,
  0.135 at ff.
* Electrical: no pin over a limit; the closest are SRAM ``dout1[31]`` of ``u_drive_1`` at 27.34 fF
  against 27.56 at ss and the limited SRAM address pins at 0.075 ns.
* DRC 0 markers (236 rules; density not checked, SRAMs black boxes); LVS pass (540,984 instances,
  103,194 nets, 786 ports); routing 0 opens, 0 shorts, 0 nets above met4; antenna 0 nets;
  parasitics annotated on every loaded net.
* IR drop 1.37% on vccd1 and 1.48% on vssd1 against 2.5%; power 164.9 mW at tt (SRAMs 66.6).
* 106,648 placed cells, 826,793 um2 of cell area, 5.70 m of wire.
* The ``make signoff`` recipe then failed at the scan shift simulation: the build folder, put
  together from run 15's files, had no ``reports/scan_chains.txt``. With the report copied from
  run 13's stitch stage, which the database descends from, ``make scan-sim xprop-sim`` passed (the
  scan shift simulation after failing on its cut chain, the four-state simulation after failing on
  its broken input); the reset-domain check and the approved-cell check (106,648 cells) of the same
  recipe passed (``runs/run17/project_checks.txt``).

Run 18: three rounds from run 13's filled database
--------------------------------------------------

Run 18 is ``make handoff final-timing`` of commit c18e60c (8 threads) on run 13's filled database,
so all three rounds ran with the committed script.

=============================================  ============  ============  ============  ============
stage (flow's own figures)                     ss setup WNS  ss setup TNS  ss hold WNS   ff hold WNS
=============================================  ============  ============  ============  ============
routed, extracted, before round one            -1.014        -8.695        -0.035        -0.088
round one, extracted                           -0.144        -0.144        +0.204        +0.018
round two, extracted                           +0.050        0.000         +0.204        +0.051
final, extracted                               +0.081        0.000         +0.204        +0.051
=============================================  ============  ============  ============  ============

Round one: 85 clock-sink buffers, the same two port-register delay buffers, 14 electrical buffers,
313 nets on changed cells of which 225 were routed again, 0 markers, 2 antenna nets. Round two: 4
clock-sink buffers, 3 clock buffers sized up, 2 electrical buffers, 29 nets of which 20 were routed
again, 0 markers, 0 antenna nets. Round three sized up the same three clock buffers again
(``clkbuf_8`` to ``clkbuf_16``), swapped the pins of one cell and cloned one; it found no net in
its list with wires to remove, and so skipped the router.

Its sign-off (``make signoff``, 8 threads) failed the parasitics check at all three corners: 13
nets had no wires at all: the two inputs of ``_078220_`` whose pins the timing repair swapped, two
nets on the filter path into it that feed cloned buffers, and clock nets of the resized clock
buffers. Their wires were gone before the round's list was made, which counts only the nets whose
wires it removes itself, so the list was empty. The run was stopped
during DRC. Commit e2024bf runs the router whenever a net has no wires and stops a round that
leaves one without wires.


Run 19: three rounds from run 13's filled database, router for wireless nets
----------------------------------------------------------------------------

Run 19 is ``make handoff final-timing`` of commit e2024bf (8 threads) on run 13's filled database,
so all three rounds ran with the committed script, then ``make signoff`` (14 threads).

=============================================  ============  ============  ============  ============
stage (flow's own figures)                     ss setup WNS  ss setup TNS  ss hold WNS   ff hold WNS
=============================================  ============  ============  ============  ============
routed, extracted, before round one            -1.014        -8.695        -0.035        -0.088
round one, extracted                           -0.144        -0.144        +0.204        +0.018
round two, extracted                           +0.050        0.000         +0.204        +0.051
round three: repair estimate                   +0.076        0.000         n/a           n/a
final, extracted                               -0.012        -0.012        +0.204        +0.051
=============================================  ============  ============  ============  ============

Rounds one and two made the same changes as run 18's. In round three the timing repair swapped
the inputs of ``_078220_`` and cloned a buffer on the filter path, which left 13 nets without wires;
the router now ran (180 markers in its first pass, 0 at the end) and no net was left without wires.
The repair's estimate of +0.076 ns on the filter loop (``u_link.sample_cavity[1]`` to
``u_estimator.probe_i_value[10]``) came out at -0.012 ns once routed and extracted: the new nets
had no parasitics when the repair judged them, and their routes added 88 ps.

Its sign-off (``make signoff``, 14 threads, pending list empty, 49 minutes) ended FAIL on one
item: setup in func mode at ss, -0.011 ns on 1 of 20,561 endpoints (the filter loop). The other 28
checks pass, among them parasitics (every loaded net annotated), electrical, clocks, routing,
antenna, IR drop, power, LVS and DRC (0 markers) (``runs/run19/signoff_checks.txt``,
``runs/run19/signoff_summary.txt``). Hold is +0.205, +0.052 and +0.049 ns at ss, tt and ff. The
project's own checks on its netlist had not finished when this record was written.
