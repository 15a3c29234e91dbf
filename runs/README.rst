Runs
====

One line per run that reached a stage. Figures are at ss_100C_1v60 in func mode unless a column says
otherwise. Setup figures before the clock tree use ideal clocks and placement parasitics. The record
of each run that decided something is in the file named in the last column.

==  ===========  ================  =============  =========  ========  =======  ========  =====  =========  ====================================
#   commit       width, adders     stage reached  WNS ns     TNS ns    hold ns  overflow  DRC    std area   record
                                                                                                 um2
==  ===========  ================  =============  =========  ========  =======  ========  =====  =========  ====================================
1   pre-fe0b057  16, two halves,   global route   -0.366     -4.871    n/a      0         n/a    n/a        ``width_and_multiplier.rst``
                 no FA map         probe
2   pre-fe0b057  14, 16, 18,       synthesis      n/a        n/a       n/a      n/a       n/a    495,269    ``width_and_multiplier.rst``
                 carry-save, FA                                                                  to
                 map                                                                             555,320
3   93254c8      14, carry-save,   detailed       -0.062     -0.466    n/a      n/a       n/a    554,383    ``first_placement.rst``
                 no FA map         placement
4   93254c8      as 3, 6 threads,  detailed       -0.275     -2.503    n/a      n/a       n/a    554,383    ``first_placement.rst``
                 macros 0.5 um W   placement
5   8114cdf      as 3, learning    detailed       +0.029     0.000     n/a      n/a       n/a    555,060    ``learning_and_adders.rst``
                 step decoded      placement
                 ahead
6   fe0b057      14, carry-save,   detailed       -2.681     -657.4    n/a      n/a       n/a    528,658    ``learning_and_adders.rst``
                 FA map            placement
7   1e629ef      as 5, CI from a   detailed       +0.029     0.000     n/a      n/a       n/a    555,060    ``mutants_and_simulations.rst``
                 clean clone, 8    placement
                 threads
8   93254c8      as 3, 5 threads   clock tree,    -0.24      -0.6      +0.050   0         n/a    n/a        ``clock_tree_and_global_route.rst``
                                   global route   (-1.93               (ff)
                                                  with
                                                  diodes)
9   c783f45      netlist of 7,     clock tree,    -0.761     -4.097    +0.050   199       n/a    555,060    ``through_bus_and_congestion.rst``
                 bus stages        global route   placed;              (ff)
                 fixed, 300 um                    0.000
                 wires                            after
                                                  tree
10  bd1a643      review cases,     detailed       -1.201     -36.783   n/a      n/a       n/a    569,610    ``through_bus_and_congestion.rst``
                 density 0.5       placement
11  1963d77      as 10, density    global route   -0.551     -2.312    +0.081   0         n/a    569,610    ``through_bus_and_congestion.rst``
                 0.4, SRAM                        (placed              (ss)
                 registers held                   -0.582)
12  6a07b11      tree of 11,       global route   -0.526     -10.279   -0.106   0         n/a    569,610    ``through_bus_and_congestion.rst``
                 adjustments 0.45                                      (ff)
                 /0.35/0.1/0.1
13  f961471      tree of 11,       full sign-off  -0.111     -0.197    +0.043   0         0      825,639    ``first_full_pass.rst``
                 router 5 passes,  (both modes,                        (ff)
                 one ECO round     3 corners)
14  9f8ced1      as 13, two ECO    ECO round two  n/a        n/a       n/a      0         n/a    n/a        ``first_full_pass.rst``
                 rounds, a clock   (stopped)
                 buffer a net
15  342821b      as 14, clock      full sign-off  -0.009     -0.009    +0.049   0         0      826,617    ``first_full_pass.rst``
                 buffers in        (both modes,                        (ff)
                 clusters          3 corners)
16  477cb72 to   three ECO         ECO router     n/a        n/a       n/a      0         n/a    n/a        ``eco_closure.rst``
    d7df467      rounds, port and  (DRT-1231,
                 electrical steps  stopped)
17  c18e60c      third round on    full sign-off  +0.014     0.000     +0.047   0         0      826,793    ``eco_closure.rst``
                 run 15's          (both modes,                        (ff)
                 database          3 corners)
18  c18e60c      three rounds      sign-off       +0.081     0.000     +0.051   0         n/a    n/a        ``eco_closure.rst``
                 from run 13's     (parasitics    (flow)               (ff,
                 fill              failed;                             flow)
                                   stopped)
19  e2024bf      as 18, router     full sign-off  -0.011     -0.011    +0.049   0         0      n/a        ``eco_closure.rst``
                 for nets without  (both modes,                        (ff)
                 wires             3 corners)
20  1d493b9      clean clone, 12   first ECO      -1.026     -51.865   -0.094   0         182    566,979    ``clean_closure.rst``
                 threads, one-hot  round          (filled)             (ff)
                 select, margin    (DRT-1231,
                 0.14              stopped)
21  1d493b9      as 20, to         detailed       n/a        n/a       n/a      n/a       n/a    566,979    ``clean_closure.rst``
                 detailed          placement
                 placement         (identical to
                                   20)
22  6fdc066      clean clone, 12   full sign-off  +0.017     0.000     +0.050   0         0      819,760    ``clean_closure.rst``
                 threads, pin-cut  (port skew                          (ff)
                 nets, three       failed)
                 gates a tap
23  f70a236      fourth ECO round  parasitics,    +0.004     0.000     +0.050   0         0      n/a        ``clean_closure.rst``
                 on 22, late port  clocks, slack                       (ff)
                 registers moved   (clock slew
                                   failed)
24  3256c57      tree stage on     clock tree     +0.009     0.000     +0.233   n/a       n/a    n/a        ``clean_closure.rst``
                 22's placement,                  repaired
                 leaf reach
25  3256c57      fourth ECO round  parasitics,    +0.017     0.000     +0.050   0         0      n/a        ``clean_closure.rst``
                 on 22, late port  clocks, slack                       (ff)
                 register to a     (port skew
                 near leaf         failed)
26  3256c57      clean clone, 12   global route   n/a        n/a       n/a      n/a       n/a    n/a        ``clean_closure.rst``
                 threads           (stopped for
                                   the pending
                                   row)
27  7503c67      clean clone, 12   global route   -0.851     -29.249   -0.179   0         n/a    n/a        ``clean_closure.rst``
                 threads, leaf     (clock root    repaired             (ff)
                 reach             detour;
                                   stopped)
28  2af9ff0      clean clone, 12   final          +0.105     0.000     +0.050   0         0      n/a        ``clean_closure.rst``
                 threads, far      (antenna net   (flow)               (ff)
                 port registers    left,
                 moved in the      stopped)
                 ECO
29  ad14ead      28's clone,       full sign-off  +0.102     0.000     +0.050   0         0      819,861    ``clean_closure.rst``,
                 final stage       (SIGNOFF                            (ff)                                 ``run29/``
                 with antenna      PASS)
                 rounds
30  c8e123c      clean clone, 12   full sign-off  +0.102     0.000     +0.050   0         0      819,861    ``clean_closure.rst``,
                 threads           (SIGNOFF                            (ff)                                 ``run30/``
                                   PASS)
31  4513af3 to   clean clone, 12   global route   +0.004     0.000     +0.050   not 0     n/a    n/a        ``stage_work.rst``
    6a01f31      threads, new      (overflow      after                (ff)     after 67
                 stages (tree,     after 67       tree
                 placement,        iterations;    repair
                 ECO)              stopped)
32  572e4b1 to   clean clone, 12   full sign-off  -0.076     -0.076    +0.037   0         0      n/a        ``stage_work.rst``,
    bad2298      threads,          (SIGNOFF                            (ff,                                 ``run32/``
                 advanced at       FAIL: port                          flow)
                 global route      skew, setup,
                 and ECO           one load,
                                   netlist
                                   names)
33  ccfdd41      clean clone, 12   detailed       +0.039     0.000     +0.039   0         n/a    n/a        ``run33/``
                 threads, trunk    route          (global              (ff,
                 balance, trunk    (stopped,      route,               global
                 rule on 200       GRT-0232 in    repaired)            route)
                 nets              antenna
                                   round)
34  455912f      clean clone, 12   full sign-off  +0.137     0.000     +0.004   0         0      818,022    ``run34/``,
                 threads, alone,   (SIGNOFF                            (ff)                                 ``stage_work.rst``
                 trunk rule        PASS),
                 lifted around     release
                 incremental       1.1
                 routes
35  f0d6d57      clean clone, 12   full sign-off  +0.158     0.000     +0.066   0         0      823,201    ``run35/``,
                 threads, alone,   (SIGNOFF                            (ff)                                 ``stage_work.rst``
                 run 34's tree,    PASS),
                 hold margin 0.12  release
                 at global route   1.1
                 with scan-input
                 delay cells,
                 0.10 in the ECO
36  7aae964      clean clone, 12   full sign-off  +0.142     0.000     +0.101   0         0      782,404    ``run36/``,
                 threads, alone,   (SIGNOFF                            (ff)                                 ``stage_work.rst``
                 adder map in the  FAIL on two
                 multipliers,      power goals
                 609-row outline,  alone;
                 leaf level and    release run
                 gate clones in    FAIL there
                 the tree stage    too)
37  740f227      clean clone, 11   full sign-off  -0.136     -0.347    +0.096   0         0      815,551    ``run37/``
                 threads, beside   (SIGNOFF                            (ff)
                 bench work and    FAIL on
                 CI, diagnostics   slack alone,
                 queues            goals open)
38  9fe42f7      run 37's clone,   full sign-off  +0.150     0.000     +0.098   0         0      815,631    ``run38/``
                 11 threads,       (SIGNOFF                            (ff)
                 restarted at the  OPEN on the
                 first ECO round:  two power
                 sizing on         goals;
                 extracted wires,  release run
                 two ECO rounds    FAIL there)
==  ===========  ================  =============  =========  ========  =======  ========  =====  =========  ====================================

"pre-fe0b057" runs used the working tree before that commit; their RTL differs from it in the
multiplier and the width, as the records say, and in later fixes to the configuration registers and
the averager. Runs 3 and 4 differ only in thread count (8 and 6) and the macro stage's 0.5 um, which
shows how far placement alone moves the slack. Hold is not timed before the clock tree; DRC counts come
from detailed routing.
