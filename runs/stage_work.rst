Stages doing their own work
===========================

Release 1.0 (run 30) closed with three ECO rounds that did every build's work: port registers moved
to near leaves and given delay cells, clock-sink buffers, electrical buffers on 15 SRAM ``dout1`` nets
and long nets, and antenna rounds in the final stage. This record follows the work that puts each of
those steps in the stage whose result it corrects. Experiments ran on copies of run 30's databases
(3 threads each, beside other runs, so their times are not stage times); run 31 is the first full
run of the new flow (12 threads, beside the experiments).

Clock tree
----------

The tree builder took ``clkbuf_16`` everywhere in run 30 (1,180 of them), because its default picks
the sink buffer by derating the buffers' maximum capacitance to 1%. Three trees were built on run
30's placed database with the tree stage's own steps (gate taps, early-branch delay cells); the
figures are the stage's own report (``reports/cts.txt``), before repair, on placement parasitics with
the nominal layer RC:

==============================================  ==========  ==========  ===========  ==========
builder options (all with ``-tree_buf``         leaf        sinks       register     port
``clkbuf_16`` and ``-obstruction_aware``)       buffers on  buffered    arrival at   registers
                                                the         for slew    ss (ns)      from mean
                                                register
                                                net
==============================================  ==========  ==========  ===========  ==========
``-sink_clustering_buffer clkbuf_8``, the       645         63          mean 5.40    not
builder's own clusters (20 to 30 sinks                                               reported
within 50 um)
``-sink_buffer_max_cap_derate 1.0``             645         the same    the same     dropped
                                                            tree as     tree as
                                                            above       above
``clkbuf_8``, at most 16 sinks within 60 um     425         120         4.61 to      0.405 ns
                                                                        5.96, mean
                                                                        5.36
``clkbuf_4``, at most 12 sinks within 50 um     not         n/a         n/a          n/a
                                                finished
==============================================  ==========  ==========  ===========  ==========

The ``clkbuf_4`` try was stopped for the first full run.

Two more trees on run 31's placed database, with the first line's options and the tree builder's
repeaters on long wires, were later as a whole (tree stage's report after the gate steps, RC
scaled per corner):

==============================================  ==================  =================
added builder options                           register arrival    worst clock pin
                                                at ss (ns)          slew at ss (ns)
==============================================  ==================  =================
none (run 31's tree stage after all its         5.71 to 7.88,       0.221
steps; the learning gate 1.3 ns late)           mean 6.18
``-distance_between_buffers 100``               7.45 to 8.68,       0.413
                                                mean 8.00
``-distance_between_buffers 200``,              7.08 to 8.17,       0.396
``-branching_point_buffers_distance 100``       mean 7.53
==============================================  ==================  =================

Where the time goes: on the flow at 978ff32 (tree stage, ss, RC of the slow corner) the clock of
``u_link.config_address[2]`` passes the port (0.48 ns), eight of the builder's delay buffers
(``delaybuf_33`` to ``_40``, 2.25 ns), which it inserts to balance the register tree against the
clock gates' branches, and eight buffers of the register tree (3.37 ns). A fourth tree on run 31's
placement took all 45 of the builder's delay buffers out right after the builder and left the
balance to the gate steps: the registers' mean arrival at ss fell to 4.42 ns (3.86 to 6.18), but
the gates that were then late found no earlier tap within 300 um (only 9 of 54 moved), and the
through-bus output stage came 0.87 ns after the mean. Giving such gates an earlier feed is the next
step on the tree.

The first line's tree needed the fewest clock-sink buffers and went into the flow. Its clusters are
smaller than run 30's (645 leaves on the ungated register net against 429), so the leaves are
``clkbuf_8``.

In the first trees the port-register step gave each of the 256 through-bus output registers its own
delay cell, because their gate's branch sat 0.5 to 0.7 ns before the mean of every register (the
gate steps balance against the ungated registers' mean, which lies below it). The step now delays a
gate whose port registers are on average early, with one cell for all of them, and never moves a
gated register off its gate. Resumed from the checkpoint after the gate steps (run 30's placement,
RC scaled per corner), the tree then had its port registers within 0.333 ns of the mean at ss, 70
clock-sink buffers and a worst clock pin slew of 0.222 ns at ss; the repair left setup at
+0.002 ns and hold at ff at +0.050 ns.

Parasitic estimates and the global-route gap
--------------------------------------------

On run 30's databases the worst endpoints at the fill stage (extracted) against the same endpoints
at global route (estimated, after repair) moved by a median of +0.04 ns but down to -0.95 ns; the
worst were the configuration registers and the clock gates' enables. One such path
(``u_link.config_address[15]`` to ``u_config.g_cavity[1].min_power_value[14]``) lost 0.74 ns: the
launch clock came 0.39 ns later, the data path 0.57 ns longer and the capture clock 0.22 ns later.
Run 30's ss SPEF (the kit's maximum rules) against its tt SPEF (nominal) gave a median 1.06 to 1.09
times the capacitance and 1.20 to 1.24 times the resistance on nets over 10 fF; ff (minimum) gave
0.88 and 0.83 to 0.86. Every stage now scales the platform's layer RC by 1.07 and 1.20 at ss and
0.885 and 0.85 at ff, and setup repair at global route keeps a 0.15 ns margin for the rest.

Global route with double-spaced trunks
--------------------------------------

Global routing of the tree above (385 root and trunk nets with double spacing on met3 and met4) on
run 30's placement stopped after 50 congestion iterations with one met2 gcell over at the
``u_det_bw_0`` read-data pins (8.03 m of wire against run 30's 7.17 m, met2 at 39.4% against 30.3%).
The stage was given 100 iterations.

Run 31's global route (its own placement, 385 double-spaced nets) still had overflow after 67
iterations at about a minute each; the router then took the rule off one net
(``clknet_0_u_config.g_cavity[4].u_gate.gated_clk``, GRT-0273) and began its iterations again, and
the run was stopped there, 75 minutes into the stage. The same database with the rule taken off
every net routed without overflow after 77 iterations (7.79 m of wire; met1 53.3%, met2 34.0%, met3
43.4%, met4 13.1%), where run 30 had needed 31. After five iterations without the rule, the
overflow lay in a column from x = 1,000 to 1,400 um over most of the band's height, mostly on the
horizontal layers, on the nets to the drive SRAMs' write data, the configuration registers and the
averager's estimates.

The rule now goes only on the root and trunk nets within four clock cells of the clock port (23
nets on run 31's tree). With the rule on those 23 nets, run 31's tree-stage database routed without
overflow after 65 congestion iterations (7.80 m of wire; met1 53.5%, met2 34.3%, met3 43.2%, met4
13.0%). The roots routed below their estimates (``clk_rf`` 0.218 pF against 0.264, ``clk_diag``
0.270 against 0.325), but the stage stopped on ``delaynet_39_clk_rf`` (0.171 pF against 0.106, 1.62
times), a net of the tree builder's delay chain, whose route was not examined. The stage now stops
only where a route is also 0.1 pF above its estimate (run 27's root was 0.35 pF above).

The harder global route is not the rule's alone. With the rule off and three congestion
iterations, run 30's tree-stage database had 792 gcell overflows (7.05 m of wire) and run 31's 1,920
(7.18 m); the extra overflow sits at x = 1,200 to 1,400 um, y = 900 to 1,300 um, south of
``u_drive_1``, on the drive SRAMs' write data (``drive_wr_data_0``, ``_1``), the configuration
registers (``min_power``, ``drive_gain``, ``bw_limit``) and the configuration gates' clock nets. Run
31's placement differs from run 30's in the per-corner RC of its repairs, the planned trees, the
read-capture registers at the ``dout1`` pins and, after the tree, the smaller leaves. Three more
databases separate them (rule off, three congestion iterations, 4 threads each):

=============================================  ==========  ==========  ===========  ===========
tree-stage database                            overflow    wire (m)    register     port
                                                                       arrival at   registers
                                                                       ss (ns)      from mean
                                                                                    at ss
=============================================  ==========  ==========  ===========  ===========
run 30                                         792         7.05        n/a          n/a
run 31                                         1,920       7.18        5.71 to      0.300
                                                                       7.88
run 31's placement, ``clkbuf_16`` leaves       1,828       7.16        5.18 to      0.666
(the builder's default)                                                6.34
the flow at 978ff32 from run 31's scan         1,114       7.08        5.56 to      0.408
database (planned trees fixed, RC per corner)                          6.55
the same with the platform's nominal RC        1,104       7.07        5.39 to      0.465
                                                                       6.18
the flow at 978ff32 without the read-capture   988         7.06        5.54 to      0.257
registers fixed at the SRAMs                                           6.66
=============================================  ==========  ==========  ===========  ===========

The leaf size and the per-corner RC account for little of it; most of run 31's excess went with its
misplanned trees. The flow at 978ff32 still has 40% more overflow than run 30 at the same point, in
the same column; the read-capture registers at the SRAM pins account for about a tenth of it. With
the rule on its 26 trunk nets, that flow's tree-stage database then routed without overflow after
33 congestion iterations (7.39 m of wire; met1 51.5%, met2 32.2%, met3 41.2%, met4 10.3%), as run 30
did after 31, and no trunk net was detoured (the roots at 0.80 and 0.83 of their estimates). In that flow's tree 67 ungated port registers stayed 0.27 to 0.42 ns late at ss,
most of them link registers at the west edge, where no leaf within 150 um arrives within 0.15 ns of
the mean.

Placement
---------

* SRAM read-capture registers: fixed within 20 um of their ``dout1`` pins from the drivers stage on.
  In run 31's placed database the largest ``dout1`` load was 4.2 fF on placement parasitics (the
  limit is 27.56 fF).
* Planned trees: run 31's placement planned the scan-enable, reset and ``test_mode`` trees before the
  SRAM input registers moved to their fan-in, so some groups mixed registers 2 mm apart, and 1,324 of
  14,162 tree loads were over the 0.75 ns aim at ss and 114 over 1.5 ns on placement parasitics. A
  first fix, moving loads over 100 um from their leaf to the nearest leaf, made it worse (leaves of
  up to 69 loads; 2,698 over 0.75 ns, 312 over 1.5 ns). Planning after the move and again on the
  final places in detailed placement left 123 of 14,180 loads over 0.75 ns and none over 1.5 ns on
  run 31's stitched database.

ECO stage
---------

The one-round ECO script ran on run 30's filled database with its extracted parasitics (3 threads
beside other runs, 3 hours 20 minutes), as a test of the script on a database built by the old flow:
on its extracted wires it moved one port register and delayed one, added one clock-sink buffer
and 17 electrical buffers (14 on ``dout1`` nets over the 27.56 fF limit), and repaired timing; its
report counted 1,275 cells changed (1,205 added, 69 resized, 1 moved, none removed) and 1,257 antenna
diodes. It rerouted 1,089 nets and routed 2,809 nets without wires (the old flow's routing stage had
left 221 markers), reached 0 router markers, and after three antenna rounds one net
(``net19324`` into ``wire23831/A``) was still over the rule on met1 (side-area ratio 406.39 against
400), so the stage stopped, as it is written to.

Global-route stage of the flow at 978ff32
-----------------------------------------

The whole global-route stage on the tree-stage database above (6 threads beside other runs) routed
in 11 minutes (33 congestion iterations). Setup at ss read -4.350 ns (TNS -698.7) on the routed
estimates before repair, and hold -1.142 ns at ss and -0.537 ns at ff, against run 30's -2.560 ns
and -0.219 ns (ff); the cause was not analysed. ``repair_design`` with buffers kept within 300 um had
not ended after 27 minutes on one thread; at 800 um it took about 15 minutes and inserted 322
buffers in 193 nets (90 slew and 20 capacitance violations). ``repair_timing`` then left setup and
hold violations (RSZ-0062, RSZ-0064; 941 setup and 800 hold endpoints at its start), and the antenna
repair stopped the stage: it tried to put a diode on ``scan_en_buffered942_tree3_2``, a dont-touch net
of the planned scan-enable tree (ODB-0373). Antenna repair now lifts the dont-touch of every net for
its own run and restores it. On the same database after a three-iteration global route, that repair
inserted 4,557 diodes without the error; the test was stopped in the incremental route that
followed, which, with the overflow that three iterations leave, began taking the trunk rule off
net by net (GRT-0273), so the whole stage has not yet run through.

A second run of the stage with that change (12 threads, alone but for a few short tests) repeated
the routed figures exactly (33 iterations, -4.350 and -1.142 ns). Its setup repair brought setup at
ss from -4.350 to -0.899 ns (TNS -1.6 ns, three endpoints left, the worst on the ``piezo_value[10]``
output), resizing 854 cells and adding 73 buffers; its hold repair then worked on 800 endpoints and
had not moved the worst, -1.142 ns at the scan input of ``u_averager.g_estimate[0].sum_d[1]``, a
register behind a clock gate, after 180 iterations (it had added 139 hold buffers and brought hold
TNS from -169.0 to -76.6 ns), when this work stopped. Both worst endpoints point at clock arrivals
that moved between the tree stage's estimates and the global route's: an output port's register,
and a scan path into a gated branch.

Clock nets at global route
--------------------------

The cause of the fall between the tree stage's estimates and the global route's (setup -4.350 ns,
hold -1.142 ns at ss before repair) was found on the tree-stage database of the flow at 978ff32
(``runs/run32/experiments.txt``): the router sent 18 clock nets round the crowded middle of the
band and the strips along the SRAMs' read-data edges during its 33 congestion iterations. Their
capacitance rose from 0.09 to 0.22 pF estimated to 0.13 to 0.64 pF routed; all had their pins
between x = 770 and 1530 um, and their guides reached the die's south edge and x = 1840 um. The worst
hold path ran into a register behind the ``u_averager.g_estimate[0]`` gate, whose capture clock
passed a detoured delay-chain net (0.556 pF, the next buffer 1.43 ns) and a detoured leaf (1.3 ns
of slew at the pin).

Tried, on that database (global route alone, timing read on its estimates before repair):

==============================================  ==========  ========  =========  ==========
change                                          clock nets  wire (m)  setup ss   hold ss
                                                detoured               (ns)       (ns)
==============================================  ==========  ========  =========  ==========
none (adjustments 0.45, 0.35, 0.1, 0.1)         18          7.39      -4.350     -1.142
clock nets on met1 to met4 (not met3 and met4)  18          n/a       -3.691     -1.062
the 18 nets and the 19,598 signal nets round    18          7.39      -4.350     -1.142
them marked for an incremental reroute,
three rounds (nothing was rerouted)
``-critical_nets_percentage 10``                18          7.39      -4.350     -1.142
``-use_cugr`` (110,202 of overflow left)        57          8.33      -4.457     -1.294
adjustments 0.35 and 0.25 on met1 and met2      4           7.00      -1.387     +0.135
==============================================  ==========  ========  =========  ==========

"Detoured" is over 1.5 times and 0.03 pF above the placement estimate. The flow takes the last
row. A try of ``-resistance_aware`` was stopped unfinished. The router offers no way that this
flow found to route clock nets ahead of the signals, so "routed or guided ahead" is not
met; the stage lists the detoured clock nets in its report. Clock-sink buffers inserted by odb at
global route, ahead of ``repair_design``, stop the repair with EST-0104 in this OpenROAD build,
even after an incremental route and a new estimate between them; the ECO stage buffers any clock
pin that extraction finds over the slew limit.

Tree tries on the same placement: ``-delay_buffer_derate 0`` gave the same tree (the option
governs macro-to-register balancing, and the SRAM clock pins are off the net while the tree is
built); ``-no_insertion_delay`` took the builder's 2.25 ns balancing chain out (ungated mean
4.00 ns at ss against 6.09) but left gated branches up to 2.18 ns late, since the gates then hang
at the registers' depth and no tap within 300 um is early enough (port skew 0.862 ns). A
``clkbuf_4`` of their own for the late west-edge port registers, fed from the net one or two
buffers above their leaf, measured 0.33 to 0.43 ns off the mean against 0.36 to 0.42 before: the
ancestor's wire to the edge costs what the skipped buffer saves. Neither was kept.

Run 32
------

``make signoff NUM_CORES=12`` in a fresh clone of 572e4b1 with an empty build folder, beside trial
runs of 3 to 8 threads up to global route (``runs/run32/``). Through the tree stage it repeated the
flow at 978ff32 from run 31's scan database exactly (the same tree-stage figures to the last
digit), in 32 minutes from synthesis. Global route stopped three times on the stage's own new
code, and after each fix the clone was advanced and ``make signoff`` continued from global route,
the earlier stages' inputs being unchanged: at 572e4b1 and 31070ab clock-sink buffers added by odb
ahead of ``repair_design`` stopped it with EST-0104 (first try stopped by hand once the same stop
was seen in a trial on the same database), and the second try was also stopped by hand to take the
new layer adjustments (ce5222d); at 5a65ce5 the stage ran through in 13 minutes. Detailed route
(74 minutes) and fill ran at d9164c7's scripts; the ECO stopped once with ODB-0373 (fixed in
bad2298) and was run again.

Figures (``runs/run32/``; ss on the RC of the slow corner until extraction):

===========================================  =================================================
tree stage, after repair                     registers 5.558 to 6.546 ns at ss (mean 6.016);
                                             port skew +0.408 ns (``u_link.config_address[2]``);
                                             worst clock pin slew 0.221 ns at ss; setup -0.000,
                                             hold +0.261 (ss) and +0.050 (ff); 705 ``clkbuf_16``,
                                             1,327 ``clkbuf_8``, 66 ``clkbuf_4``, 19 delay cells
global route                                 no overflow after 17 iterations, 7.00 m of wire,
                                             4 clock nets detoured (up to 0.28 pF); before repair
                                             setup -1.387 ns, hold +0.135 (ss), -0.011 (ff); after
                                             setup -0.103 (TNS -0.181), hold +0.220 (ss), +0.036
                                             (ff); registers 5.371 to 6.599 ns (mean 5.854), port
                                             skew +0.426; a planned scan-enable leaf net left at
                                             1.83 ns of slew and 0.43 pF
detailed route                               71,927 markers after the first pass, 0 after the
                                             tenth; antenna rounds: 188 nets, then 5, then none;
                                             5.54 m of wire
extracted, before the ECO                    setup -0.383 ns (TNS -13.4) and hold -0.105 at ss,
                                             hold -0.128 at ff; port registers' mean 5.802 ns at
                                             ss, 96 port registers over 0.45 ns from it and 39 over
                                             sign-off's 0.5 (worst +0.805, ``u_playback.drive_q``
                                             at the west edge; ``u_link.bin`` +0.655), which the
                                             ECO's step (a leaf within 80 um and 0.15 ns of the
                                             mean) cannot move; the through-bus output stage 0.578
                                             ns early behind its gate (given a delay cell)
===========================================  =================================================

The ECO (25 minutes alone at 12 threads, against the aim of 15) added 277 cells and resized 39
(40 clock-sink buffers, two electrical buffers, among them one on the planned scan-enable leaf
net, 228 hold buffers, a delay cell on the through-bus output gate and one on a port register),
with 19 diodes; its router and three antenna rounds left no marker and no antenna net, and its
setup repair ended at -0.028 ns on its estimate (RSZ-0062). The final stage (1 minute) needed no
antenna round. The flow's final timing read setup -0.071 ns at ss (one endpoint: the
``u_link.sample_cavity[0]`` to ``u_averager.g_error[5]`` clock-gate enable), hold +0.313 ns at ss
and +0.037 ns at ff, and the 154 limited SRAM pins at 0.068 ns of slew at worst (limit 0.15).

Sign-off (``signoff run --record``) failed: port skew 0.795 ns at ss on ``clk_rf`` (30 of 718 port
registers over 0.5 ns, ``u_playback.drive_q[15]`` worst), setup -0.076 ns at ss (the path above),
one pin 0.13 fF over its capacitance limit (``_084010_/Y``, 85.28 fF against 85.15), and the
checks that read the final netlist (rtl, structure, crossings, equiv, the final netlist's gate
simulation, power, ir) could not run: the
ECO had named its clock cells and nets after the stage (``6_1_eco_*``), which is no Verilog
identifier, and yosys stopped on them. The ECO now names them ``eco_6_1_eco_*`` (e89056e).
Design, size, bench, coverage, mutants, placement, antenna, grid, macros, parasitics, corners,
constraints, exceptions, SDC, routing, LVS, DRC (density not checked) and goals passed: ``SIGNOFF
FAIL``, 18 passed, 10 failed (``runs/run32/signoff.txt``; sign-off took 52 minutes beside the
project checks). The project checks failed too, since the scan-shift simulation could not compile
the final netlist for the same names. Sign-off notes that it held the nets with the double-spacing
rule to the LEF's spacing, not to the rule's. The record that sign-off wrote stays in the run's
clone; ``runs/signoff.csv`` is still run 30's.

The tree stage's port registers at the west edge (0.39 to 0.42 ns late on placement estimates)
came 0.5 to 0.8 ns late once extracted, while the mean moved earlier by 0.2 ns: the long branches
to the edges are slower on extracted wires than the estimates said, and the builder's balance is
made on the estimates. Sign-off's port-skew check cannot pass on this tree without a change at the
tree stage (see Next).

Run 33
------

``make signoff NUM_CORES=12`` in a fresh clone of ccfdd41 (``runs/run33/``). ccfdd41 added the trunk
balance to the tree stage (a clock cell ahead of each branch of the first three branch levels whose
registers arrive more than 0.08 ns before its latest sibling's, once before and once after the gate
taps), put the trunk rule also on every net that drives only clock cells and spans 300 um or more
(200 nets in all), and lifted the rule for global route's repairs, whose incremental route had
stopped with GRT-0183 (heap underflow in 3D maze routing) with the rule on. The trial runs that led
there are in ``runs/run33/experiments.txt``: on run 32's databases the west half of the register
tree came 0.25 ns after the east half on the flow's own estimates, and 0.67 ns once extracted,
because the detailed router took ``clknet_1_0_0_clk_rf_regs`` 330 um round the band's crowded middle.

The tree stage put the port registers within 0.330 ns of the register mean at ss, with ten trunk
cells; global route routed the 200 ruled nets with no detour (the ``clk_rf`` root 0.213 pF against
0.266 estimated) and repaired to setup +0.039 ns and hold +0.259 ns at ss, +0.039 ns at ff. Detailed
routing's first run ended with no marker after 53 minutes; its first antenna round's incremental
global route then warned GRT-0273 (the router took the rule off
``clknet_3_0_0_u_learning.datapath_clk`` to reduce congestion) and stopped with GRT-0232
(congestion too high). 39f45e5 lifts the rule around every incremental global route of detailed
routing and the ECO and puts it back on the same nets before the detailed router runs.

Run 34
------

``make signoff NUM_CORES=12`` in a fresh clone of 455912f with an empty build folder, alone on the
machine (``runs/run34/``). It repeated run 33 exactly through the tree stage and global route, ran
detailed routing through (12 passes to no marker, then three antenna rounds of 251, 69 and 137 nets,
each rerouted to no marker, and no net over the rule at the end; 62 minutes), and ended ``SIGNOFF
PASS`` in 168 minutes, with the project's checks passing on the final netlist. The release sign-off
on its build passed with nothing pending. Stage times are in ``runs/run34/stage_times.txt`` and the
comparison with run 30 in ``runs/run34/before_after.txt``.

===========================================  =================================================
tree stage, after repair                     registers 6.054 to 6.917 ns at ss (mean 6.390);
                                             port skew +0.330 ns (``piezo_value[6]``), 0.127 at
                                             ff; ``clk_diag`` -0.233; worst clock pin slew
                                             0.221 ns at ss; 15 port registers moved; 77
                                             clock-sink buffers; 200 nets with the trunk rule
global route                                 no overflow after 19 iterations, 7.10 m of wire;
                                             200 ruled nets, none detoured; 4 clock nets
                                             detoured (up to 0.28 pF); before repair setup
                                             -1.483 ns (TNS -308), hold +0.142 (ss), +0.001 (ff);
                                             after setup +0.039, hold +0.259 (ss), +0.039 (ff);
                                             port skew +0.372; worst clock pin slew 0.317 ns at
                                             ss; 4,403 diodes in five rounds
detailed route                               81,072 markers after the first pass, 0 after the
                                             twelfth; antenna rounds 251, 69 and 137 nets, each
                                             routed to 0 markers; none left; 5.60 m of wire
extracted, before the ECO                    setup -0.020 ns (ss), hold -0.009 ns (ff); port
                                             registers' mean 5.996 ns, two at +0.460 ns
                                             (``drive_q[14]``, ``piezo_value[6]``), none over 0.5
ECO (one round, 25 minutes)                  74 cells: 31 clock-sink buffers, 7 electrical
                                             buffers, 32 hold buffers, 3 resized, 1 moved by
                                             legalisation; 13 diodes; no register moved or
                                             delayed
sign-off                                     setup +0.137 ns (output), +0.164 (registers) at ss;
                                             hold +0.004 at ff; port skew 0.466 ns at ss; clock
                                             slew 140.5 ps at tt; DRC and LVS clean
===========================================  =================================================

Hold at ff ends at +0.004 ns, against release 1.0's +0.050. The path is a scan path,
``u_averager.last_delay[7]`` to the SCD pin of ``u_averager.g_error[7].sum_q[2]``, whose clock pin the
ECO had put behind a new clock-sink buffer (``eco_6_1_eco_clock_sink_12``, a ``clkbuf_4``); the
ECO's hold repair ended at +0.050 ns on its estimates, and routed and extracted the capture clock
came 46 ps later. A trial on run 34's filled database with the ECO's hold margin at 0.10 ns is
below.

Attempts by item
----------------

Release 1.1's closure work, each attempt with its figures (ss unless named):

* Tree. (a) The builder's default: ``clkbuf_16`` throughout (run 30, 1,180). (b)
  ``-sink_clustering_buffer clkbuf_8`` with ``clkbuf_16`` trunk: 645 leaves, 63 clock-sink buffers,
  mean 5.40 ns on placement (kept). (c) At most 16 sinks within 60 um: 425 leaves, 120 sink buffers,
  port skew 0.405 ns. (d) ``clkbuf_4`` leaves, 12 sinks within 50 um: not finished. (e) Repeaters
  every 100 or 200 um: 1.4 to 1.8 ns later, slew 0.40 ns. (f) ``-no_insertion_delay``: mean 4.00 ns
  but gated branches up to 2.18 ns late, port skew 0.862 ns. (g) An own feed for the west-edge port
  registers from one or two buffers up: 0.33 to 0.43 ns, no better. (h) Trunk balance with clock
  cells on the first three branch levels (ccfdd41): the two halves' 0.25 ns on estimates taken out,
  port skew 0.330 ns after the tree and 0.466 ns at sign-off (run 34, kept; 0.484 in run 35). (i)
  Clock pins buffered above 0.19 ns at ss in the tree stage: 205 clock-sink buffers, worst pin
  0.208 ns at global route against 0.317, port skew 0.440 ns at global route against 0.370 (trial
  B). (j) With (i), the trunk balance refusing a cell that makes a port register late: mean 6.140 ns
  and spread 0.902 ns after the tree, port skew 0.366 ns at global route, setup -0.219 ns there
  (trial C). Neither kept. Port registers in edge regions with leaves of their own were not tried.
* Clock routing. (a) Rule on all 385 clock-only nets: overflow after 100 iterations (run
  31). (b) Rule on the 23 to 26 nets within four cells of the ports: routed, but the router detoured a
  level-1 trunk net (run 32, +0.3 ns for the west half). (c) Rule on 200 nets (also those spanning
  300 um or more): routed, no trunk detoured; stopped the repair at global route (GRT-0183) and the
  first antenna round of detailed routing (GRT-0232), because the incremental global route cannot
  route with the rule on this congested band. (d) The rule lifted around each incremental global
  route and restored before the detailed router (39f45e5): run 34 routed through with the rule on
  all 200 nets in detailed routing. Routing clock nets ahead of the signals: incremental reroute of
  the detoured nets, ``-critical_nets_percentage``, ``-use_cugr`` and ``-resistance_aware`` changed
  nothing or did worse (``runs/run32/experiments.txt``); not met.
* High-fanout nets. (a) Planned trees before the SRAM input registers moved: 1,324 loads
  over the 0.75 ns aim. (b) Moving far loads to the nearest leaf: worse (2,698). (c) Planning after
  the move and again on the final places (kept): 123 of 14,180 over 0.75 ns, none over 1.5 ns on
  placement; one leaf net (``scan_en_buffered942_tree1_232``, 19 loads in three units) still ends at
  0.44 pF and is buffered by the ECO in runs 32 and 34. Repair distance: 300 um up to the tree, 800
  um on routed estimates (300 um did not end in 27 minutes at global route).
* SRAM interface registers. Read-capture registers fixed within 20 um of their ``dout1``
  pins from the drivers stage (kept): run 34's largest ``dout1`` load 6.18 fF at ss, none buffered.
  The address, write-data and mask registers stay at their fan-in with fixed drive-8 drivers at the
  pins (specification, SRAM address pins): held at the SRAM, the learning engine's read-address
  path missed by 1.2 ns after placement. The 154 limited pins end at 0.069 ns.
* Repair margins. Global route's setup margin 0.15 ns (from run 30's gap on nominal RC,
  0.74 ns, reduced by the per-corner RC); run 32 measured 0.28 ns of gap (-0.103 to -0.383), run 34
  0.06 ns (+0.039 at global route to -0.020 extracted before the ECO), so 0.15 ns covers the gap now
  measured and no post-route repair stage was added (run 35: +0.023 to -0.025 ns). Hold: (a) 0.05
  ns at global route in the setup repair's call (run 34: +0.039 ns, then -0.009 extracted and
  +0.004 at sign-off). (b) 0.12 ns in the same call: stalled, 2 buffers (trial A). (c) 0.12 ns in a
  call of its own: stalled, 4 buffers (trial B). (d) Delay cells on scan inputs under the margin
  first, then (c): +0.104 ns at global route, +0.037 extracted, +0.066 at sign-off with the ECO at
  0.10 ns (run 35, kept). Detailed routing's own antenna rounds left no net in runs 32 and 34 and 2
  nets in run 35, which the ECO's rounds cleared; the final stage has none.

Attempts for release 1.2
------------------------

Release 1.2's clock, area and power work, each attempt with its figures (ss, placement estimates
unless named):

* Leaf level and one tree. (a) Registers directly under gate clones, as planned:
  first with loads read before the clocks were propagated (pins only), 924 clones and 1,149
  clock-sink buffers (trial B); then measured with propagated clocks at 35 and 67 fF, 1,558 to
  1,618 clones and 436 to 481 leaf buffers, mean 4.74 to 4.85 ns, depth 7 to 8 (trials D, E, G),
  with the through-bus output stage's clones 0.49 to 0.79 ns late at the east edge (G). (b) No
  clones, gated registers under leaves on their gate's output: ungated mean 4.23 ns at depth 6, gated
  branches 0.8 to 1.6 ns late (trial H). (c) Clones over the gated leaves, late port leaves tapped
  earlier (kept, run 36): 559 clones, 1,358 leaves, depth 7 to 9, mean 4.397 ns and spread 1.419 ns
  extracted, port skew 0.346 ns at sign-off, 2,236 clock cells. The targets of 1,000 cells, a mean of
  4.0 ns and a spread of 0.9 ns are missed.
* Enables. Enable trees over the gates' and clones' ``GATE`` pins, six to a ``buf_4``
  (128 buffers in run 36); worst enable slack +0.269 ns setup at ss and +0.671 ns hold at ff at
  sign-off, against +0.260 and +0.648 into release 1.1's 54 gates.
* Area. (a) A global adder map (run 6): 59,866 cells, the filter loop 2.6 ns short. (b)
  The multipliers' trees alone, before flattening (kept): 67,707 cells, placed WNS +0.351 ns on the
  old outline against +0.180; on the 609-row outline -0.735 ns placed (``u_link`` to ``u_config``),
  +0.142 ns at sign-off. The outline: 610 rows overflowed at the north SRAMs' top edge (49 met2
  overflows), 609 rows routed.
* Power. Clock-tree power 17.90 mW and total power 156.63 mW at sign-off (run 36) against
  12 and 156: only form (c) above was carried to sign-off. Forms (a) and (b) were left at the tree
  stage, (a) because its clones' clock inputs and the builder's tree over about 2,000 leaf inputs
  toggle every cycle where release 1.1's gated subtrees, 88% idle, cost 1.99 mW in all, and (b)
  because its gated branches could not be balanced.

Trial: ECO hold margin
----------------------

On a copy of run 34's build from the filled database, the ECO stage alone with its hold margin at
0.10 ns in place of 0.05 (the gap measured above, 46 ps, plus the 0.05 ns aimed at), then the final
stage, extraction and the flow's final timing (8 threads, alone but for document work; not
committed, not signed off). The ECO found 281 hold endpoints under its margin on its estimates
against 43, added 268 hold buffers against 32 and changed 309 cells against 74 (33 diodes), and took
33 minutes at 8 threads. The flow's final timing on extracted parasitics read hold +0.074 ns at ff
(``u_averager.g_error[4].sum_q[0]`` to ``g_error[7].sum_q[0]``; run 34: +0.004), +0.376 ns at ss,
and setup +0.117 ns at ss (run 34: +0.139 on the same report). It meets the +0.05 ns hold margin, at
four times the ECO's cells, so it is the kind of every-build work that the ECO should not carry; a
hold margin at global route that covers the 0.05 ns lost there (+0.039 ns at global route to
-0.009 extracted) would put those buffers in their own stage. Neither is in the flow, and no clean
run has tried them.

Trials before run 35
--------------------

Three trials on copies of run 34's build, side by side at 8 and 4 threads, each judged at global
route (``runs/run35/trials.txt``):

* A. Global route of run 34's tree database with the hold margin at 0.12 ns in the stage's one
  ``repair_timing`` call: the hold repair found 531 endpoints, stalled at +0.054 ns on the scan
  input of ``u_config.g_cavity[6].drive_gain_value[0]`` and kept 2 buffers, each pass taken back
  because its worst endpoint did not rise. Hold +0.053 ns at ff after the diodes. The hold repair
  alone on the same database's placement estimates reached +0.120 ns with 272 buffers.
* B. The tree stage buffering clock pins above 0.19 ns at ss in place of 0.22: 205 clock-sink
  buffers against 77, the worst clock pin at global route 0.208 ns against 0.317 (so the ECO would
  have had few or none to buffer), but a trunk net above the west-edge output registers detoured at
  global route and port skew read 0.440 ns there against run 34's 0.372, which came to 0.466 at
  sign-off. With the hold repair in a call of its own it stalled again (scan input of
  ``u_averager.det_bw_data_0[20]``, +0.057 ns, 4 buffers); with delay cells on the scan inputs
  under the margin first (417), it found 95 endpoints and reached +0.100 ns.
* C. As B, with the trunk balance refusing a delay cell that would put a port register of its
  branch more than 0.3 ns after the register mean: one trunk cell in each pass against five, a
  narrower tree (5.797 to 6.699 ns, mean 6.140, against 6.054 to 7.014 in B) and port skew +0.366
  ns at global route, but setup at global route -0.219 ns against -0.086 in B: the less balanced
  trunk left a gated capture branch 0.72 ns ahead of its launch register on the estimator's state
  path.

Run 35 takes A's and B's hold handling (margin 0.12 ns at global route, delay cells on scan inputs
first, the hold repair in a call of its own; 0.10 ns in the ECO) and builds run 34's tree: B's port
skew and C's setup each put the clean run's sign-off at risk.

Run 35
------

``make signoff NUM_CORES=12`` in a fresh clone of f0d6d57 with an empty build folder, alone on the
machine (``runs/run35/``): ``SIGNOFF PASS`` (28 checks), the project's checks pass on its final
netlist, 144 minutes (23:07:18 to 01:31:42, sign-off 31). The flow differs from run 34's only after
the tree stage's database: hold at global route with its own 0.12 ns margin after delay cells on
scan inputs under it, the hold repair in a call of its own, and the ECO's hold margin at 0.10 ns.

* Tree stage: its report is run 34's line for line; global route before its repairs too (19
  iterations, 7,101,072 um, the same four clock nets detoured).
* Global route: setup repair to +0.141 ns with 2 endpoints under its margin, as in run 34; 459
  scan-input delay cells; the hold repair found 72 endpoints and stalled at +0.104 ns on
  ``u_estimator.derivative_pipe[4]`` D with 2 buffers; after 4,381 diodes setup +0.023 ns at ss,
  hold +0.104 ns at ff, port skew +0.370 ns, worst clock pin 0.317 ns.
* Detailed route: 0 markers after 10 passes, three antenna rounds (231, 67 and 154 nets found by
  the repair), 2 nets left over the rule (``wire15550/A``, ``wire17973/A``: long-wire buffers whose
  nets already had diodes, GRT-0243); 50 minutes.
* Extracted before the ECO: setup -0.025 ns at ss, hold +0.037 ns at ff (0.067 ns under global
  route's estimate, against 0.048 in run 34), port skew 0.474 ns.
* ECO: 123 cells (118 added: 30 clock-sink buffers, 5 electrical buffers, 18 scan-input delay cells,
  63 hold buffers, 2 from the setup repair; 4 resized; 1 moved) and 14 diodes, both antenna nets
  cleared, 13.2 minutes.
* Sign-off: setup +0.158 ns at ss (output ``piezo_value[6]``; +0.172 between registers), hold +0.066
  ns at ff and +0.159 at tt, port skew 0.484 ns at ss (``drive_q[14]``), clock slew 140.8 ps at tt,
  power 161.9 mW, IR 1.36% and 1.46%, LVS 537,753 instances. The flow's final timing read +0.158
  and +0.067 ns.
* ``signoff run --release`` on its build: see ``runs/run35/release_checks.txt``.

Against run 34: hold at ff +0.066 ns against +0.004 (the margin kept since release 1.0 is met
again), setup +0.158 against +0.137, ECO 13 minutes against 25 but 123 cells against 74 (81 of them
for hold), port skew 0.484 against 0.466 ns.

Trials before run 36
--------------------

Release 1.2 builds the clock leaf level in the tree stage and takes the balancing chain off the
root. The trials ran the tree stage, and global route where noted, on copies of a placed database,
side by side at 4 to 10 threads (``runs/run36/trials.txt``).

* First form, registers directly under gate clones, as planned (trials B to I). With loads measured
  on propagated clocks (ideal clock nets get no wire, so the first measurement read pins only) and
  limits of 35 and 67 fF, a gate clone reached about three registers: 1,558 to 1,618 clones for
  about 5,000 gated registers, with 436 to 481 ``clkbuf_8`` leaves, the builder's tree over 2,000
  leaf inputs, mean 4.74 to 4.85 ns at ss and depth 7 to 8. A gate's registers are spread over the
  band, so its clones are too. On P610 the through-bus output stage's clones at the east edge came
  0.49 to 0.79 ns after the mean, and global route ended with 49 met2 overflows along the north SRAMs'
  top edge (the outline, below). Run 35's sign-off power puts 15.15 mW in its ungated tree and 1.99
  mW in its gated subtrees, since 52 of the 54 gates are closed 88% of the time or more, so every
  clone, whose clock input toggles each cycle, moves cost above the gates.
* Without clones (trial H): gated registers under ``clkbuf_8`` leaves on their gate's output and the
  builder's own tree below each gate. The ungated tree came to depth 6 and 4.23 ns, but the gated
  branches lay 0.8 to 1.6 ns late, and release 1.1's gate taps and delay cells could not bring them
  back (202 port-register delay cells, hold -4.8 ns before the repair).
* Second form, kept (trials J and K): ``clkbuf_8`` leaves for every register, the gate and its clones
  over the gate's leaves (588 clones over about 900 gated leaves), the builder on the ungated leaves,
  gates, clones and SRAM leaves. Gated registers are one cell deeper (depth 9 against 8), mean 4.98
  ns at ss, port skew +0.347 ns after a tap that brings a through-bus clone earlier, setup +0.046 ns
  and hold +0.051 ns after the stage's repair (K), and global route without overflow, +0.050 ns and
  +0.106 ns after its repairs.

The outline for release 1.2's netlist (46% at 2:1) was first 610 rows (P610). There the north SRAMs'
top edge lay 1.4 um above a 6.9 um global-route cell boundary, the cells along it kept no met2
capacity, and global route ended with 49 overflows; 609 rows put it 5.6 um above one, as release
1.1's outline did (5.4 um), and global route had none (K).

Run 36
------

``make signoff NUM_CORES=12`` in a fresh clone of 7aae964 with an empty build folder, alone on the
machine (``runs/run36/``): every check of the locked limits passes (27), the goals check fails on
total power (156.63 mW against 156) and clock-tree power (17.90 mW against 12), and the project's
checks pass on its final netlist; 139 minutes (05:14:19 to 07:33:35, sign-off 33).

* Tree stage (3.8 minutes, against 19.8): trial K's report to the line. 1,358 leaves, 54 gates and
  559 clones, 128 enable buffers, 1 port leaf tap, 36 port-register moves and 40 delay cells, 40
  clock-sink buffers; setup +0.046 ns and hold +0.051 ns at ff after the repair, 334 hold buffers
  (run 35: 827).
* Global route: 72 congestion iterations to no overflow, 6.50 m; setup -2.448 ns before the repair
  and +0.050 ns after; 140 scan-input delay cells and 44 hold buffers, hold +0.106 ns at ff; 3,797
  diodes; 14.5 minutes.
* Detailed route: no marker; two antenna rounds (235 and 12 nets found) left none; 53 minutes.
* Extracted before the ECO: setup +0.104 ns at ss, hold +0.073 ns at ff (0.033 ns under global
  route's estimate, against 0.067 in run 35).
* ECO: 27 cells (19 added: 6 clock-sink buffers on one ``clk_diag`` leaf net, 4 electrical buffers,
  9 scan-input delay cells; 8 resized) and one diode, 11.7 minutes.
* Sign-off: setup +0.142 ns at ss (``u_link.config_address[6]`` to
  ``u_config.g_cavity[2].drive_gain_value[2]``; +0.347 to an output), hold +0.101 ns at ff, port skew
  0.346 ns at ss, clock slew 130.4 ps at tt, power 156.63 mW, IR 1.30% and 1.38%, LVS 499,019
  instances.
* ``signoff run --release`` on its build, with the two goals on the open list: ``SIGNOFF FAIL`` on
  them alone (28 checks pass, record 19 of 19), since a release run takes no open item
  (``runs/run36/release_checks.txt``).

Next
----

* Clock power: keep each gate's leaves under the gate, without clones, and feed the gates from an
  earlier point of the tree so that their branches arrive with the ungated leaves (trial H's
  imbalance is the problem to solve); the leaf buffers (9.14 mW) and the builder's tree over 1,063
  sinks (5.98 mW) are the rest of the 17.90 mW.
* Global route's 72 congestion iterations against 19: read the congestion report for where.
* The ECO's 6 clock-sink buffers on a ``clk_diag`` leaf net: the tree stage's slew aim there.
* The unprintable congestion-report file of the incremental global routes.
* Clock nets routed ahead of the signals: not met.
