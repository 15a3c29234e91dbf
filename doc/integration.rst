Cavity feedforward: chip integration notes
==========================================

``cavity_feedforward`` is a flat hard block of 3332.24 x 1678.24 um on sky130A, with seven
``sky130_sram_2kbyte_1rw1r_32x512_8`` macros inside. Signals use met1 to met4 only. met5 carries the
block's supply straps, which join the chip grid at the west and east die edges. These notes give
what the chip top must provide and what it may assume, the views that it receives, and the flow
stages that build the block. The physical plan itself is derived in *Cavity estimation and adaptive
feedforward: specification* (Physical plan).

Each figure names the run that gave it. Most come from run 36 (release 1.2: ``make signoff`` in a
fresh clone of 7aae964), read from its views by ``make integration-figures``, ``make
clock-tree-figures`` and ``make handoff-readback`` and from its sign-off reports; older ones name run
30 or 35. They move with every rebuild and are to be read again from the next one.

Hand-off views
--------------

``make handoff`` writes every view of the final database into ``handoff/`` in the build folder:

===================================================  ================================================
file                                                 content
===================================================  ================================================
``cavity_feedforward.gds``                           layout streamed with KLayout from the final DEF,
                                                     with the kit's cell and SRAM layouts
``cavity_feedforward.lef``                           abstract: pins, supply straps, obstructions
``cavity_feedforward.v``                             routed netlist, without fill and tap cells
``cavity_feedforward_func.sdc``                      functional mode as the flow resolved it
``cavity_feedforward_shift.sdc``                     scan shift mode as the flow resolved it
``cavity_feedforward_<corner>.lib``                  timing model, functional mode, one per corner
``cavity_feedforward_<corner>.spef``                 extracted parasitics, one per corner
``approved_cells.txt``, ``check_cells.py``           approved-cell list and its check
``MD5SUMS``                                          checksums of the files above
===================================================  ================================================

The corners are ss_100C_1v60, tt_025C_1v80 and ff_n40C_1v95. Their SPEF is extracted with the kit's
maximum, nominal and minimum interconnect rules respectively.

* The LEF gives every signal pin on its edge and layer, with the gate and diffusion area that the
  pin sees inside the block (``ANTENNAGATEAREA``, ``ANTENNADIFFAREA``). The clock pins are
  ``USE CLOCK``. Each met5 strap of ``vccd1`` and ``vssd1`` that runs from the west to the east edge
  is a pin over its full length. li1 and met1 to met4 are obstructed over the whole block. On met5
  only the four partial straps of the SRAM grids are obstructions, so met5 is free between the
  straps.
* The SDC files are resolved, so they need nothing but the netlist and its libraries. Each port
  budget refers to the clock pin of a register at the mean clock arrival
  (``u_averager.bank_detuning[123]$_SDFF_PP0_/CLK`` for ``clk_rf`` and
  ``u_diag.u_fifo.g_write_sync[4].u_sync.later_stage[1]$_DFF_PN0_/CLK`` for ``clk_diag`` in run 30). The SRAM derates name the library of the flow's run-time SRAM view,
  ``sky130_sram_2kbyte_1rw1r_32x512_8_TT_1p8V_25C_lib``.
* The Liberty views model functional mode (``scan_en`` and ``test_mode`` at 0). They were written
  without the SDC's driving cells, output load, derates and uncertainty. Setup and hold are scalar
  values against the rising edge of the clock pin and include the block's clock insertion delay.
  Clock-to-output is a table over the load on the pin and is the late arrival only, so the chip's
  hold check at a block output uses the late value. The supplies are ``pg_pin`` entries.
* The scan pins carry no shift-mode arcs. The chip times shift mode flat, from the netlist, the
  SPEF and the shift SDC.

``make handoff-readback`` reads the views back as chip integration would and is described in
*Hand-off views: read-back*. On run 36 the LEF and GDS pins agree in name, layer and position, the
LEF and the three Liberty views agree on every pin name and direction, and a chip top built on the
LEF and Liberty times every port within 0.010 ns of the flat block at each corner (largest
difference 0.0074 ns at ss, on ``trip[5]``).

Pins
----

Signal pins are 1.0 um deep from the die edge, 0.30 um wide on met3 and 0.14 um wide on met2. Each
group is spread evenly over its span on whole tracks. Positions are pin centres in run 36, in um
from the block's origin (south-west corner).

=====  =====  ====================================  ======  =====================  ==========
edge   layer  pins                                  count   span                   pitch
=====  =====  ====================================  ======  =====================  ==========
west   met3   ``link_*``                            101     y 35.70 to 443.70      4.08
west   met3   ``dac_in_valid``, ``dac_in_data``     257     y 578.34 to 1100.58    2.04
west   met3   ``drive_*``                           36      y 1237.26 to 1641.86   11.56
east   met3   ``dac_out_valid``, ``dac_out_data``   257     y 578.34 to 1100.58    2.04
north  met2   ``piezo_*``                           20      x 28.29 to 89.47       3.22
north  met2   ``trip[7:0]``                         8       x 92.69 to 115.23      3.22
north  met2   ``diag_*``                            67      x 118.45 to 330.97     3.22
south  met2   ``scan_en``, ``test_mode``            2       x 36.11, 62.33         26.22
south  met2   ``scan_in[15:0]``                     16      x 88.55 to 481.85      26.22
south  met2   ``scan_out[15:0]``                    16      x 508.07 to 901.37     26.22
south  met2   ``rst_diag_n``, ``clk_diag``,         4       x 927.59, 953.81,      26.22
              ``rst_rf_n``, ``clk_rf``                      980.03, 1006.25
=====  =====  ====================================  ======  =====================  ==========

The through-bus is in bit order, valid first, then data bits 0 to 255 from south to north, three
met3 tracks apart. ``dac_out_*`` sits at exactly the heights of ``dac_in_*``, so the field
controller and the DAC side can abut the block on the same met3 tracks. On the north edge, pins go
in the order ``piezo_valid``, ``piezo_cavity``, ``piezo_value``, ``trip``, ``diag_tvalid``,
``diag_tlast``, ``diag_tready``, ``diag_tdata`` from west to east; on the west edge each bus runs
from bit 0 upwards.

Port timing
-----------

Budgets count from the mean clock arrival at the block's registers. Input and output delays are
those of the locked limits, and minimum delays are 0.

===============================  ======  =====  ==========  ==========================================
ports                            dir     delay  clock       budget left in the block (setup)
===============================  ======  =====  ==========  ==========================================
``link_*``                       in      4.9    clk_rf      7.0 ns
``drive_*``                      out     5.5    clk_rf      6.4 ns
``piezo_*``, ``trip``            out     6.8    clk_rf      5.1 ns
``dac_in_*``                     in      6.2    clk_rf      5.7 ns
``dac_out_*``                    out     6.2    clk_rf      5.7 ns
``diag_tready``                  in      8.0    clk_diag    7.5 ns
``diag_tdata``, ``diag_tvalid``  out     8.0    clk_diag    7.5 ns
``diag_tlast``                   out     8.0    clk_diag    7.5 ns
``scan_in``, ``scan_out``        both    2.0    own chain   functional mode; 10.0 ns in shift mode
===============================  ======  =====  ==========  ==========================================

The budgets hold for these drivers and loads, which the SDC of both modes sets:

==========================  =========================  ============================================
ports                       SDC                        reason
==========================  =========================  ============================================
``clk_rf``, ``clk_diag``    driven by ``clkbuf_8``     the last stage of the chip clock tree; drive
                                                       8 is the most that the approved cells allow
                                                       outside the block's own trees
other inputs                driven by ``buf_4``        a neighbour's output register or its port
                                                       buffer, at the size of the block's own
                                                       port buffers
outputs                     25 fF load                 about 100 um of met3 (21 fF) to a
                                                       neighbouring block plus its ``buf_4`` port
                                                       buffer (2.4 fF)
==========================  =========================  ============================================

Every port connects to a buffer or register beside its pin. The Liberty views give each input's
capacitance, and each output is driven by one cell. The chip must keep the wire to each neighbour
within about 100 um of met3, or give the block a larger load in its SDC and time it again.

The Liberty views hold the same budgets in another form. An input's setup and hold are given at the
clock pin, so they include the block's clock insertion delay, which the views also give as
``min_clock_tree_path`` and ``max_clock_tree_path`` arcs (run 36, release 1.2, rising edge, in ns; ``make
integration-figures``):

============  ======================  ======================  ======================
clock         ss_100C_1v60            tt_025C_1v80            ff_n40C_1v95
============  ======================  ======================  ======================
``clk_rf``    2.763 to 4.181          1.580 to 2.339          1.052 to 1.533
``clk_diag``  1.004 to 1.500          0.577 to 0.847          0.392 to 0.565
============  ======================  ======================  ======================

An input of ``clk_rf`` at ss may therefore change up to 1.7 ns after the clock edge at the pin and
must hold until about 1.8 ns after it (``link_valid``: setup -1.727 ns, hold +1.811 ns in run 36;
-3.146 and +3.232 ns in release 1.1, whose tree was about 1.6 ns later).
The chip tree must deliver
``clk_rf`` and ``clk_diag`` to the block's pins that much earlier than to the neighbouring
registers, which is what a tree builder does when it takes the block's clock pin as a sink with
this insertion delay. The constraint values do not depend on the input slew, since the views were
written with ideal input slews. The chip should keep its slews into the block's inputs within
those of the SDC's ``buf_4`` driver, or add margin.

The chip applies its own derates to the block's arcs. The block was signed off with 0.95 and 1.05
on cells and nets and 0.90 and 1.10 on the SRAMs.

Clocks and resets
-----------------

==============  ==========  ========================================  ========================
clock           period      source                                    pin capacitance (ss)
==============  ==========  ========================================  ========================
``clk_rf``      12.307 ns   chip clock tree, 1.3 GHz / 16             0.253 pF (run 36)
``clk_diag``    16.0 ns     chip clock tree, asynchronous to clk_rf   0.145 pF (run 36)
==============  ==========  ========================================  ========================

The block builds its own trees. The only crossings between the clocks are inside the block (the
diagnostics FIFO) and are bounded there. The tester runs both clocks at 50 ns in shift mode.

``rst_rf_n`` and ``rst_diag_n`` are asynchronous and active low. Each goes through a synchroniser in
its own domain only, which asserts at once and releases on the second rising edge of its clock, so
both clocks must run for a release to take effect. A reset reaches the other domain only as a
synchronised request that lasts 16 periods of its own clock. The SDC bounds each pin to its
synchroniser stages at 5 ns and takes no hold check on it.

=====================  ===========================================  =======================================
during and after       ``rst_rf_n`` alone                           ``rst_diag_n`` alone
=====================  ===========================================  =======================================
link words             dropped; the first word taken is the one     accepted
                       that the third edge after release takes
``trip``               all 1, and held after release until          unchanged
                       TRIP_CLEAR
``drive_*``,           valid 0, values 0                            unchanged
``piezo_*``
``dac_out_valid``      0                                            unchanged
``diag_tvalid``        a beat on the port stays until accepted;     0; the FIFO is emptied and held, and
                       the FIFO is emptied                          records offered meanwhile are dropped
                                                                    and counted
registers              reset values (playback and learning off)     unchanged
SRAM tables            kept. A write not yet made is lost: a        kept
                       table write whose word is in the link
                       registers in the cycle in which
                       ``rst_rf_n`` falls, or in the cycle
                       before, and bin words that the averagers
                       have not yet written
=====================  ===========================================  =======================================

The resets may be asserted and released in any order and either one alone. At power-up we assert
both while both clocks run, then release ``rst_diag_n`` first and ``rst_rf_n`` after it. Records
offered while ``rst_diag_n``'s request lasts (16 ``clk_diag`` periods, 256 ns) are dropped and counted
in DROP_COUNT. Records made while ``rst_rf_n``'s request lasts (16 ``clk_rf`` periods, 197 ns) wait in
their queues, and one that finds its queue full is dropped and counted. The host should therefore
read and clear DROP_COUNT once both requests have ended. The amplifiers stay off until
the host writes TRIP_CLEAR. The register-level detail is in *Cavity feedforward interface* (Resets).

In ``test_mode`` each synchroniser passes its reset pin straight through, so the tester controls
the resets directly.

Scan
----

Every flop but the first stage of each synchroniser is a scan flop. There are 16 chains, each in one
clock domain, so no lockup latch is needed. Run 30's chains (listed in ``reports/scan_chains.txt``):

===========================  ============  ======================================  =========
chains                       clock         pins                                    flops
===========================  ============  ======================================  =========
0, 2, 5, 7, 10, 12           ``clk_rf``    ``scan_in[i]`` to ``scan_out[i]``       643 each
1, 3, 4, 6, 8, 9, 11, 13,    ``clk_rf``    ``scan_in[i]`` to ``scan_out[i]``       644 each
14
15                           ``clk_diag``  ``scan_in[15]`` to ``scan_out[15]``     95
===========================  ============  ======================================  =========

* In functional mode ``scan_en`` and ``test_mode`` must be 0, and ``scan_out`` reads 0.
* In shift mode both are 1, and the tester runs ``clk_rf`` and ``clk_diag`` at 20 MHz (50 ns).
  ``scan_en`` also holds every clock gate open.
* The shift SDC gives the scan pins 10 ns input and output delays against their own clocks and keeps
  the functional budgets on the other ports. Run 30's sign-off in shift mode has setup slack of
  +7.333, +9.986 and +10.978 ns and hold slack of +0.163, +0.084 and +0.050 ns at ss, tt and ff.
* Capture cycles (``test_mode`` 1, ``scan_en`` 0) are not a mode of the SDC. The functional mode
  times the same data paths at 12.307 ns, and the shift mode bounds the reset pins' direct paths at
  20 ns.

Power
-----

The block has one supply pair, ``vccd1`` and ``vssd1`` (1.8 V), the names that the SRAM rings use.
Standard cells and SRAMs share them.

* met5 straps, 3.0 um wide, run east-west over the full die width and end on the west and east die
  edges. ``vccd1`` has 9 straps centred at y = 60.88 + 200 k um (k = 0 to 8) and ``vssd1`` 8 straps
  at y = 160.88 + 200 k um (k = 0 to 7). The pitch is 200 um for each net, so the nets alternate
  every 100 um.
* met4 straps (1.6 um every 55.2 um) and the met1 rails stay inside the block. The SRAM rings are on
  met4 and reach met5 through vias where the straps cross them.
* The chip grid must feed every strap at both ends. The IR analysis feeds each rail at exactly these
  points, 1.5 um in from the edge (x = 1.50 and 3330.74 um), 18 for ``vccd1`` and 16 for ``vssd1``,
  and nowhere else. ``scripts/power_sources.tcl`` writes them from the routed database into the
  sign-off configuration.

Run 36's static IR analysis at tt (release 1.2), with ideal supplies at the feed points and 156.6 mW
in the block from the sustained workload's activity (66.6 mW of it in the SRAMs, 17.90 mW in the
clock trees' cells),
gives the block's own drop. The whole current enters through ``vccd1`` and leaves through
``vssd1``. The chip grid's drop to the strap ends adds
to it, and the sum must stay within 2.5% of 1.8 V (45 mV):

==========  ================  ================  ===========================  =====================
rail        block, worst      block, average    left for the chip grid       mean current per feed
==========  ================  ================  ===========================  =====================
``vccd1``   23.4 mV (1.30%)   14.0 mV           21.6 mV (1.20%)              4.8 mA
``vssd1``   24.8 mV (1.38%)   15.2 mV           20.2 mV (1.12%)              5.4 mA
==========  ================  ================  ===========================  =====================

All figures in this table are estimates (see SRAM views below). The largest branch current in the
block's grid in run 30 was 8.8 mA on ``vccd1`` and 6.8 mA on ``vssd1``; runs 34 to 36's were not read.

Keep-outs
---------

* Over the whole block li1 and met1 to met4 are obstructed, so the chip routes nothing across the
  block below met5.
* met5 over the block belongs to the block's straps. The chip continues the straps at their own
  heights beyond the west and east edges and routes no signal on met5 over the block. Chip met5
  could only run east-west in the gaps between the straps, clear of the four partial straps that the
  LEF gives as obstructions, and we recommend leaving it free.
* The block's cells stop 9.66 um inside its west and east edges and 10.88 um inside its north and
  south edges, so the block needs no halo of its own. The chip keeps its port buffers within about
  100 um of the pins, which the 25 fF output load assumes.

Antennas and fill
-----------------

Run 30's sign-off found no antenna violation inside the block, with the flow's diodes in place. The
LEF gives, for each signal pin, the gate area and the diffusion area (drivers and diodes) on the
pin's net inside the block, in run 36 at most 0.852 um2 of gate (run 30: 1.704 um2 on ``clk_rf``, and
1.782 um2 of diffusion). It
gives no metal area, so the chip's antenna check sees only the chip's side of each port net. The
chip must run its own antenna check on the nets to the block's pins with these areas and add
diodes on its side where needed.

The flow places fill cells only. It adds no metal or poly fill, and the density rules of the DRC
deck were not checked on the block (sign-off's default, and the SRAMs are black boxes to its DRC).
The straps cover only about 3.4% of the block on met5, for example. The chip must therefore generate
fill over the block's area from the GDS, on every layer that the kit's density rules cover, and
check density on the whole chip, the block included.

SRAM views
----------

The kit gives ``sky130_sram_2kbyte_1rw1r_32x512_8`` a typical view only (TT, 1.8 V, 25 C). The flow
and sign-off use it at every corner, with a 0.90 and 1.10 cell derate on the SRAM. These figures
rest on it and are estimates:

* the block's flat timing on paths that start or end at an SRAM pin, at ss and ff;
* the block's power (run 30: 164.5 mW, 66.6 mW of it in the SRAMs), the IR drop and what remains
  for the chip grid.

No port arc of the Liberty views passes through an SRAM, since every port is registered inside the
block.

Cell check on the chip netlist
------------------------------

The requirements' acceptance names the approved-cell list and its check, and the hand-off carries
both for the chip netlist. ``check_cells.py`` refuses a netlist
with a cell outside ``approved_cells.txt`` or a cell of drive above 8 that drives anything but a
clock net. Run it from the hand-off folder on the chip netlist, with the block's netlist included
so that its module is checked too, every macro named, and the chip's clock nets named::

    python3 check_cells.py --approved approved_cells.txt \
        --macros sky130_sram_2kbyte_1rw1r_32x512_8 <other macros and pads> \
        --clocks clk_rf clk_diag <chip clock nets> chip.v

The clock names apply in every module, so ``clk_rf`` and ``clk_diag`` keep the block's trees
allowed. The output pins of each cell come from the kit's tt_025C_1v80 Liberty under
``$PDK_ROOT`` (``--liberty`` to give another). The check exits 1 on any refusal. In run 30's
read-back it passed on a chip top holding the block (105,026 cells counted) and refused the same
top with one latch added.

SRAM pin limit
--------------

The SRAM Liberty limits ``addr0``, ``addr1`` and ``wmask0`` to a 0.04 ns transition, which no
approved cell meets at the slow corner. Each of these 154 pins is driven by its own
``sky130_fd_sc_hd__buf_8`` within 10 um, fixed in place with a dont-touch net to the pin, and held
to 0.15 ns (the derivation is in the specification, SRAM address pins). The flow holds the limit
through a run-time copy of the SRAM Liberty in ``build/``. Sign-off reads the kit's Liberty, so the
pins are listed there as macro pins held to the SDC's limit, with this entry in the sign-off
configuration::

    [[timing.macro_pin]]
    name = ["u_det_bw_0.u_sram/addr0*", "u_det_bw_0.u_sram/addr1*", "u_det_bw_0.u_sram/wmask0*",
            "u_det_bw_1.u_sram/addr0*", "u_det_bw_1.u_sram/addr1*", "u_det_bw_1.u_sram/wmask0*",
            "u_error_0.u_sram/addr0*", "u_error_0.u_sram/addr1*", "u_error_0.u_sram/wmask0*",
            "u_error_1.u_sram/addr0*", "u_error_1.u_sram/addr1*", "u_error_1.u_sram/wmask0*",
            "u_drive_0.u_sram/addr0*", "u_drive_0.u_sram/addr1*", "u_drive_0.u_sram/wmask0*",
            "u_drive_1.u_sram/addr0*", "u_drive_1.u_sram/addr1*", "u_drive_1.u_sram/wmask0*",
            "u_piezo.u_sram/addr0*", "u_piezo.u_sram/addr1*", "u_piezo.u_sram/wmask0*"]
    reason = "0.04 ns is the top of the SRAM's slew index; each pin has its own buf_8 within 10 um, which gives 0.105 ns at most at ss_100C_1v60"

The same flow copy of the LEF gives every SRAM input an antenna gate area of 0.06 um2, since the
kit's LEF has none and antenna repair would otherwise leave the nets into the SRAMs unprotected.

Clock tree
----------

This section describes the trees of release 1.2's hand-off (run 36). How they are built and why is
in the specification's clock-tree section.

Both clocks enter on the south edge on met2, at the east end of the south-west pin group (see
Pins). Each pin net runs north to its tree's one root, a ``clkbuf_16``: ``clk_rf``'s at (1671.6,
840.5) um and ``clk_diag``'s at (365.2, 625.6) um. The routed port nets are 1,507 um (``clk_rf``,
0.253 pF at ss) and 1,216 um (``clk_diag``, 0.145 pF); the views give the pin capacitances under
Clocks and resets.

``clk_rf`` has a leaf level that the tree stage builds: 1,358 ``clkbuf_8`` leaves, each under 67 fF
on placement estimates, over the registers of each clock gate and over the ungated ones, with the
port registers on leaves of their own at their edge; the 54 clock gates (``sdlclkp_4``) and 559
clones of them over the gated leaves, each under 35 fF, each clone on its gate's clock, enable and
test-enable nets; and a ``clkbuf_4`` beside each of the 14 SRAM clock pins. One tree from the port,
``clkbuf_16`` on the root and trunk and ``clkbuf_8`` for its clusters, drives the ungated leaves,
the gates and clones and the SRAM buffers, with no balancing chain. Gated registers sit 9 cells from
the pin, ungated ones 7 to 9. The stage releases ``clkbuf_16`` and ``clkinv_16`` from the don't-use
list for the tree builder alone and restores the list before any repair; the builder adds no dummy
loads, since those would be drive-16 cells that drive nothing, which the cell check refuses.

The enable of each gate with clones reaches the gate and its clones through ``buf_4`` cells on
dont-touch nets, grouped by place in sixes (128 buffers in run 36). Its paths are timed as data paths
into the gates' setup and hold checks: in run 36 +0.269 ns of setup slack at ss and +0.671 ns of
hold slack at ff at worst.

Port registers are balanced against the mean arrival of every register on their clock, as sign-off
measures: a late leaf of port registers moves to an earlier tap (one in run 36), and a port register
far from the mean moves to a near leaf or gets a delay cell (36 moves and 40 delay cells on
``clk_rf`` in run 36). Clock pins over 0.22 ns of slew at ss get clock-sink buffers (40), and the 78
root and trunk nets carry double spacing on met3 and met4 into routing.

The ECO stage acts only on what extraction leaves over a limit. In run 36 it moved and delayed no
register and added 6 clock-sink buffers, all on one ``clk_diag`` leaf net. Sign-off found the port
registers within 0.346 ns of the mean at ss (0.163 at tt, 0.098 at ff) and every clock pin under
130.4 ps of slew at tt.

Clock arrival on run 36's final database with its extracted parasitics (``make clock-tree-figures``):

==========================  =========  ==================  ==================
sinks                       count      ss_100C_1v60 (ns)   ff_n40C_1v95 (ns)
==========================  =========  ==================  ==================
ungated registers, mean     4,146      4.225               1.560
ungated registers, range               3.477 to 4.630      1.295 to 1.701
gated registers, mean       5,515      4.528               1.646
gated registers, range                 4.186 to 4.896      1.538 to 1.775
SRAM clock pins             14         3.533 to 4.314      1.315 to 1.579
``clk_diag`` registers      102        1.447 to 1.942      0.551 to 0.725
==========================  =========  ==================  ==================

Release 1.1's tree (run 35) put the registers between 5.516 and 6.588 ns at ss; release 1.2's is
1.6 ns earlier on average and 0.35 ns wider, which the Liberty views' clock-tree arcs carry (Port
timing).

Flow
----

``make`` runs the stages below in order. Each stage reads the database of the one before and writes
its own under ``build/cavity_feedforward/``. Every target follows the content of its scripts and
inputs, so a change restarts the flow at the first stage whose script or input changed, and a
checkout laid anew over a kept build folder restarts nothing. Every stage reads
``constraints/func.sdc`` and stops if a constraint matches nothing. Every OpenROAD stage runs at
``NUM_CORES`` threads (8 unless make's command line sets it; the sign-off runs use 12, and a second
build at the same count repeats the databases byte for byte).

=====================  ======================  ======================================================
target                 database                work
=====================  ======================  ======================================================
``synth``              ``synth.v``             ORFS synthesis, flat, approved cells only, the
                                               multipliers' carry-save trees mapped to ``fa_1``
                                               first, checked by ``scripts/check_cells.py``
``floorplan``          ``2_1_floorplan.odb``   release 1.2's outline (core 3312.92 x 1656.48 um),
                                               tracks, tie cells
``macros``             ``2_2_macros.odb``      SRAM rows by instance name, channel blockages
``pins``               ``2_3_pins.odb``        every port by script
``taps``               ``2_4_taps.odb``        rows cut around the SRAMs, tap cells every 14 um
``pdn``                ``2_5_pdn.odb``         rails, met4 and met5 straps, SRAM grids
``scan``               ``2_6_scan.odb``        scan flops for all but the synchroniser first stages,
                                               shift enable connected
``drivers``            ``2_7_drivers.odb``     one fixed ``buf_8`` beside each limited SRAM pin, each
                                               SRAM read-capture register fixed within 20 um of its
                                               ``dout1`` pin
``place``              ``3_1_place.odb``       port buffers, through-bus stages fixed beside their
                                               pins, placement to 30% overflow, planned buffer trees
                                               (dont-touch) on the scan enable, ``test_mode`` and the
                                               resets, SRAM input
                                               registers held at their fan-in, then timing-driven
                                               placement; stops on an unconstrained endpoint, an
                                               illegal SRAM or an unconnected supply
``scan-stitch``        ``3_2_stitched.odb``    16 chains stitched by location
``detail-place``       ``3_3_placed.odb``      electrical repair with 300 um wire segments and
                                               legalisation (the partial channel blockages are removed
                                               first), with the checks of ``place`` and the grid's
                                               connectivity
``placed-timing``      ``reports/``            setup at ss_100C_1v60 in functional mode, by unit
``check-floorplan``                            holds the placed block to the plan
``cts``                ``4_1_cts.odb``         SRAM clock leaves, register leaves, gate clones and
                                               enable trees, one tree over them, port leaves and
                                               registers and clock pin slew (see Clock tree), setup
                                               and hold repair at both corners, the rule on the
                                               root and trunk nets
``global-route``       ``5_1_grt.odb``         global routing on met1 to met4, which stops on any
                                               overflow or a detoured clock trunk, electrical and
                                               timing repair on routed parasitics (0.15 ns setup
                                               margin) with the trunk rule lifted, antenna diodes
``detail-route``       ``5_2_route.odb``       detailed routing, up to 20 passes, up to three antenna
                                               rounds
``fill``               ``5_3_fill.odb``        fill cells
``eco``                ``6_2_eco.odb``         two rounds, on the extracted parasitics of the filled
                                               database and then on the first round's own, for what
                                               is over a limit (below)
``final``              ``final.odb``           the final database, DEF, netlist, abstract LEF and
                                               SDC; stops on a net over the antenna rule
``final-timing``       ``reports/``            both modes at both corners on extracted parasitics
``gds``                ``final.gds``           streamed with KLayout by ``scripts/stream_gds.py``
``handoff``            ``handoff/``            the views listed under Hand-off views, with
                                               checksums
``handoff-readback``   ``handoff_readback/``   the views read back as chip integration would
``signoff``                                    every stage from synthesis, then sign-off and, beside
                                               it, the scan shift and four-state simulations, the
                                               reset-domain check and the cell check on the final
                                               netlist
=====================  ======================  ======================================================

In run 36 (release 1.2; 12 threads, from an empty build folder, alone on the machine) synthesis
took 1.0 minute, the stages from the floorplan to the SRAM drivers half a minute, global placement
11, stitching and detailed placement 1, the tree stage 4, global routing with its repairs and diodes
15, detailed routing with two antenna rounds 53, fill 1, the extraction 1, the ECO 12 (aim: 15),
the final stage 1, the GDS, hand-off files, extraction and views 5, the final timing 2, and
sign-off with the project's checks beside it 33: 139 minutes in all
(``runs/run36/stage_times.txt``). Run 35 (release 1.1) took 144 minutes, its tree stage 20 and its
global routing 9, and release 1.0's run 30 took 304 minutes, three ECO rounds of 33, 26 and 28
minutes among them, on another machine of the same kind.

The don't-use list (``flow/dont_use.txt``, generated with the approved list by
``scripts/approved_cells.py``) is applied in every stage. Clock buffers and inverters of drive 12
and 16 are approved for the clock trees only: they stay on the don't-use list, and the tree stage
must release them for its own buffer list alone.

Back end
^^^^^^^^

The stages after the tree read the SDC again with ``clock_tree_built`` set, so the port budgets count
from the tree's mean arrival. The functional SDC holds ``scan_en`` at 0, which would hide the shift
paths from hold repair. The flow therefore frees it after the constraint checks, and the chains get
their hold buffers at the functional clocks; sign-off's shift mode then finds them repaired.

* Every repair covers ss_100C_1v60 and ff_n40C_1v95 in one session, with the SRAM's typical view at
  both, a hold margin of 0.05 ns up to the tree stage (0.12 ns at global route, 0.10 ns in the
  ECO), buffers kept within 300 um of their loads (800 um on routed estimates) and the don't-use
  list in force. Parasitic estimates scale the platform's layer RC to the extraction rules of each corner
  (specification, Parasitic estimates).
* Global routing uses met1 to met4 with adjustments of 0.35, 0.25, 0.1 and 0.1 (release 1.0: 0.45
  and 0.35 on met1 and met2), up to 100 congestion iterations, and stops on any overflow, or on a
  clock root or trunk net whose routed capacitance is over 1.5 times and over 0.2 pF above its
  placement estimate. It lists every clock net over 1.5 times and 0.03 pF above its estimate
  (specification, Clock tree). The electrical and timing repairs on routed parasitics come first:
  setup with a 0.15 ns margin; then a delay cell (``dlygate4sd3_1``) on each scan input under the
  0.12 ns hold margin at ff whose setup slack is over 2 ns, since ``repair_timing -hold`` stalls on
  a scan input that it cannot mend and takes back its passes; then the hold repair in a call of its
  own. The antenna diodes follow (five rounds at a 30% ratio margin).
* Detailed routing runs up to 20 passes and up to three antenna rounds, at a ratio margin of 10,
  20 and 30%. Fill cells only (no decap) are placed after it.
* The double-spacing rule on the root and trunk nets (78 in run 36) is lifted around every incremental global
  route (global route's repairs, the antenna rounds, the ECO's reroute) and restored on the same
  nets before the detailed router runs, since OpenROAD's incremental global route stops on this
  band with it on (GRT-0183, GRT-0232; specification, Clock tree).
* The ECO stage is two rounds: the first on the filled, routed database with its extracted
  parasitics, the second on the first round's routed database with its own extraction (the kit's
  maximum rules at ss, minimum at ff, each extraction in a session of its own, because extraction
  spoils the database in memory). The extracted parasitics are read over placement estimates, so
  that the resizer times each net that it changes on its placement and not on wire-load models
  (run 37's second-round trial: +0.111 ns estimated, -0.102 ns extracted). Each round acts only on
  what is over a limit: a port register
  over 0.45 ns from its clock's mean (moved to a leaf within 80 um, or delayed if early), a clock
  pin over 0.22 ns of slew at ss, slew and capacitance over their limits, and setup or hold under
  the margins (setup 0.14 ns: the largest gap seen between the repair's estimate and the extracted
  result, 88 ps in run 19, plus 0.05 ns; hold 0.10 ns, after delay cells on the scan inputs under
  it as at global route: run 34's round at 0.05 ns ended at +0.004 ns at sign-off, on a path into
  a register that the round had given a clock-sink buffer, and a trial at 0.10 ns gave +0.074). It then legalises only new and resized cells, takes the
  wires off every net whose pins changed or moved and off nets that an earlier router window cut on
  a pin (see DRT-1231 below), routes them with up to three antenna rounds, fills again, and reports
  the cells that it added, resized, moved and removed. With nothing over a limit it changes no cell
  and says so. A net still over the antenna rule stops it.
* The final stage writes the database and views, and stops if any net breaks the antenna rule.
* ``final.odb`` and ``final.def`` are written before any extraction. The timing views are written
  one corner per session from ``build/.../view_constraints.sdc``, which is the functional SDC
  without its driving cells and output load.

*DRT-1231.* Run 16's four tries and run 20's first round stopped in an ECO round's router with
DRT-1231, a ``RESET_B`` pin without an access point (``u_config.g_cavity[7].fwd_cal_i_value[1]`` in
run 16, ``u_averager.g_error[6].sum_i[12]`` in run 20). The pin's net carried a met1 wire that an
earlier router window had cut at its edge, ending on the pin's met1 ear, while every access point of
the pin lay across that edge. The ECO now finds every net whose routed wire ends on a gcell line inside a pin of its own
net and routes it again with the nets that it changed (``runs/clean_closure.rst``).

In run 36 global routing left no overflow after 72 iterations (60, then 12), with 6.50 m of wire.
Setup at ss read -2.448 ns on the routed parasitics before the repair and +0.050 ns after it; the
hold repair, after 140 delay cells on scan inputs, ended at +0.106 ns at ff with 44 buffers; the
antenna repair placed 3,797 diodes in four rounds. Detailed routing left no marker; its two antenna
rounds (235 and 12 nets found) left no net over the rule. Extracted, setup at ss read +0.104 ns and
hold at ff +0.073 ns before the ECO; the ECO's one round (27 cells and one diode) brought them to
+0.142 and +0.101 ns at sign-off.

In run 35 global routing left no overflow after 19 iterations, with 7.10 m of wire (the same
route as run 34's). Setup at ss read -1.483 ns on the routed parasitics before the repair and
+0.023 ns after it; the hold repair, after 459 delay cells on scan inputs, stalled at +0.104 ns at
ff on ``u_estimator.derivative_pipe[4]`` with 2 buffers; the antenna repair placed 4,381 diodes in
five rounds. Detailed routing left no marker after 10 passes; its three antenna rounds (231, 67 and
154 nets found by the repair, each routed again to no marker) left 2 nets over the rule, long-wire
buffers' nets that already had diodes (GRT-0243), which the ECO's rounds cleared, so the final
stage needed no round. Extracted, setup at ss read -0.025 ns and hold at ff +0.037 ns before the
ECO; the ECO's one round (123 cells) brought them to +0.158 and +0.066 ns at sign-off. In run 34
(hold repaired to 0.05 ns at global route) they read -0.020 and -0.009 ns before the ECO and +0.137
and +0.004 ns at sign-off.

In run 30 global routing left no overflow, at 50.8% usage of met1, 30.3% of met2, 40.7% of met3 and
8.9% of met4, with 7.17 m of wire. Setup at ss read -2.560 ns on the routed parasitics before the
repair and -0.032 ns after it, and hold at ff -0.012 ns. The antenna repair then placed 7,429 diodes
and 815 jumpers in its five rounds, most on the through-bus, whose bits cross the block on met3, and
left no net over the rule on the guides. Detailed routing left 221 markers after its four passes
and four antenna nets. The first ECO round's router cleared the markers, and the later rounds the
antenna nets.

Scan stitching
^^^^^^^^^^^^^^

Every flop but the first stage of each synchroniser (the ``first_stage`` registers of ``sync_cell``
and ``reset_sync``) is replaced by its scan equivalent before placement. After global placement the
flops are stitched by location: the ``clk_rf`` flops are cut into 15 vertical stripes of equal count,
each chain running north in the west half of its stripe and back south in the east half, so both ends
lie near the south edge; the ``clk_diag`` flops form chain 15. Each chain stays in one clock, so no
lockup latch is needed. The chain order is in ``reports/scan_chains.txt``.

Checks
^^^^^^

``.ci/run`` runs the lock, design and bench checks of sign-off, the cell check, the flow to detailed
placement, the early sign-off on the placed database and ``scripts/check_floorplan.tcl``. The last
holds the placed block to the plan: starting utilization and aspect, SRAM rows, orientation, edge
offsets and channels, channel blockages, pin edges, layers and spacing, the through-bus heights and
order, a drive-8 driver within 10 um of every limited SRAM pin, the scan chains, and signals on met1
to met4 with met5 for the supplies alone.
