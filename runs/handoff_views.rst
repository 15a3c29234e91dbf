Hand-off views: read-back of run 19
===================================

``make handoff`` now writes every view for chip integration into ``handoff/`` in the build folder,
and ``make handoff-readback`` reads them back as the chip would. Both ran on a copy of run 19's
routed build (commit e2024bf: ``final.odb``, ``final.def``, ``final.v``, ``final.gds``, the three
SPEF files and the SRAM run-time views), at 2 threads. The working tree had the Makefile, scripts
and documents of this record; synthesis, routing and extraction were not run again. The make calls
held those files with ``-o`` (``final.odb``, ``final.def``, ``final.v``, ``final.lef``,
``final.sdc``, ``final.gds``, ``final.{ss,tt,ff}.spef``, both SRAM views,
``flow/approved_cells.txt`` and ``flow/dont_use.txt``), so only the Liberty views, the new LEF and
SDC files and the copies were made. The build folder held run 19's files as hard links, so every
rule of the hand-off section now removes its target before writing it, and run 19's own files were
left as they were. The reading found faults in the LEF and the Liberty views that the flow wrote,
which are fixed below.

Abstract LEF
------------

``write_abstract_lef -bloat_occupied_layers`` in the final stage gave the signal pins correctly,
but:

* it obstructed met5 over the whole block, on top of the supply pins;
* every met5 shape of the supplies became a pin shape: the 17 straps, the 34 short end pieces that
  the grid generator adds at the die edges, and four partial straps of the SRAM grids (``vccd1`` at
  y = 28.9 um and ``vssd1`` at y = 35.7 and 1650.7 um) that reach neither edge;
* it obstructed nwell and pwell, and gave no antenna areas on the pins.

``scripts/handoff_lef.py`` writes the hand-off LEF from ``final.odb`` instead. It keeps the pins of
the database, makes each supply pin the straps that run from edge to edge, obstructs li1 and met1 to
met4 over the whole block and met5 only on the four partial straps, and adds ``ANTENNAGATEAREA`` and
``ANTENNADIFFAREA`` from the cells on each pin's net. The final stage's ``final.lef`` is left as it
was.

==============================================  =======================  ======================
check on the LEF against the GDS                ``final.lef``            ``handoff`` LEF
==============================================  =======================  ======================
signal pins, name, layer and rectangle          784 agree                784 agree
supply pin rectangles                           55, 38 of them not       17, all straps from
                                                straps across the die    the west to the east
                                                                         edge
met5 obstruction                                whole block              4 partial straps
``handoff_pins.py`` result                      38 differences, refused  0 differences, passed
==============================================  =======================  ======================

A one-off probe by hand, not part of the read-back and not shown to fail, placed the block from
each LEF in an empty chip top and ran the router's ``pin_access``: both gave 2,352 planar access points and no pin without one, so
the whole-block obstructions on met1 to met4 do not hide the edge pins from the router.

Liberty views
-------------

A chip top that instantiates the block from its Liberty view was timed against the flat block, both
with the same constraints: each port 0 ns from its own clock, no driving cell, 25 fF on outputs, no
derate and no uncertainty. Inputs agreed within 0.1 ps, but every output of run 19's views was 0.02
to 0.10 ns late at ss. The ss table of ``dac_out_data[0]`` interpolates to 6.323 ns at 9.1 fF,
which is the flat clock-to-output with 25 fF, and 9.1 fF is the pin capacitance that the same view
gives the output. The reading is that ``write_timing_model`` kept the SDC's ``set_load`` in the
arrivals that it builds the tables on, and that the chip top then added its own 25 fF and the pin
capacitance on top. The tables agree with that reading; the tool's code for this version was not
read.

The view constraints now leave out ``set_load`` as they already left out ``set_driving_cell``
(``view_constraints.sdc`` in the Makefile), and the three views were written again with
``flow/views.tcl`` unchanged:

======  ========================================  ========================================
corner  outputs, model minus flat slack, before   outputs, model minus flat slack, after
======  ========================================  ========================================
ss      -0.0997 to -0.0214 ns                     0.0000 to +0.0073 ns
tt      -0.0598 to -0.0136 ns                     -0.0002 to +0.0051 ns
ff      -0.0438 to -0.0106 ns                     +0.0001 to +0.0033 ns
======  ========================================  ========================================

What remains is the driver model, which lumps the pin's wire at the buffer. It makes the view up to
7.3 ps optimistic at ss (``diag_tdata[15]``), inside the tolerance below.

The views also gave ``vccd1`` and ``vssd1`` as plain inputs without capacitance, so a chip netlist
with supply connections would have timed them and the LEF and Liberty disagreed on what the
supplies are. ``scripts/handoff_liberty.py`` turns them into ``pg_pin`` entries (primary power and
ground, with a voltage map) in the hand-off copies; the timing groups are not touched.

SDC
---

``flow/handoff_sdc.tcl`` resolves each mode's SDC as the final stage resolves the functional one. The
functional file it wrote is byte for byte ``final.sdc`` (``cmp``). The shift file has the 50 ns
clocks, ``scan_en`` and ``test_mode`` at 1, the 10 ns scan budgets and the same reference pins
(``u_learning.x_q[7]$_DFF_P_/CLK`` for ``clk_rf``, ``u_diag.u_fifo.tdata[59]$_DFFE_PN0P_/CLK``
for ``clk_diag``).

Read-back
---------

``make handoff-readback`` first makes broken copies (``scripts/handoff_bad_views.py``) and has each
comparison refuse its copy, then runs it on the hand-off views. Every comparison exits 1 on a
difference, on a missing file and on a line it cannot read, and with ``--expect-fail`` a missing or
unreadable input still exits 1, so an input that cannot be read never counts as refused (tried by
hand on a missing table, a table with a header only and a missing GDS).

=================================  ===============================  ===================================
comparison                         broken copy, refused with        hand-off views
=================================  ===============================  ===================================
LEF and GDS pins                   ``clk_rf`` moved 10 um east,     784 signal pins agree in name,
(``handoff_pins.py``)              ``dac_out_data[5]`` renamed      layer and rectangle; 17 supply
                                   ``[500]``: 3 differences         straps are GDS pin shapes
LEF and Liberty pins               the same LEF: 6 differences      784 signal and 2 supply pins agree
(``handoff_wrapper.py``)           (2 in each view)                 in all three views
chip top against flat block        tt view with ``link_valid``'s    0 differences at ss, tt and ff
(``handoff_timing.tcl``,           rising setup 50 ps later:
``handoff_compare.py``)            1 difference (-0.0500 ns)
approved cells on a chip netlist   the chip top with one            106,644 cells, 0 errors
(``check_cells.py`` from the       ``dlxtp_1`` latch: refused
hand-off folder)
=================================  ===============================  ===================================

Signal pins by edge and layer, the same in LEF and GDS: west met3 394, east met3 257, north met2
95, south met2 38. Of the GDS's 55 supply pin shapes, 17 are the LEF's straps, 34 lie inside them
and 4 are the LEF's met5 obstructions. The GDS labels one strap of each supply only, so the net of
the other straps is taken from the LEF and was not checked against the GDS.

The chip top (``chip_top``, written by ``handoff_wrapper.py`` from the LEF) reads the technology LEF,
the hand-off LEF, the kit's standard-cell Liberty of the corner and the block's view, links, is
given a floorplan with the block placed at (50, 50) um, and finds all 784 signal pins connected
with pin shapes. Timing then compares, per port and per transition, the setup and hold slack of
the chip top with that of the flat block (``final.odb`` with ``final.<corner>.spef``, one corner per
session). The largest differences between the two, in ns, were these:

======  ===========  ==========  ===================================
corner  input setup  input hold  output setup
======  ===========  ==========  ===================================
ss      0.0001       0.0001      0.0073 (``diag_tdata[15]``)
tt      0.0001       0.0001      0.0051 (``diag_tdata[29]``)
ff      0.0001       0.0001      0.0033 (``diag_tdata[29]``)
======  ===========  ==========  ===================================

Each row covers 756 input setup slacks, 754 input hold slacks and 770 output slacks. Ports without
a path are the same on both sides: the hold of the two resets (false path), ``scan_en``,
``test_mode``, ``scan_out`` (held at 0 in functional mode), ``diag_tdata[63]`` and ``diag_tlast``
(constant). The tolerance is 0.010 ns on every compared slack. It is smaller than the setup margin
of run 17's sign-off (+0.014 ns) and well above the 0.0001 ns to which the view prints its values
and the few ps that the driver model leaves.

The refusals of the broken copies, from the read-back's logs::

    FAIL clk_rf: LEF [('met2', (1045620, 0, 1045760, 1000))], GDS [('met2', (1035620, 0, 1035760, 1000))]
    FAIL LEF pin dac_out_data[500] has no labelled pin shape in the GDS
    FAIL GDS pin dac_out_data[5] is not in the LEF
    FAIL link_valid setup_rise: flat 14.3223, model 14.2723, difference -0.0500 ns over 0.010
    FAIL chip_top/u_latch: sky130_fd_sc_hd__dlxtp_1 is not an approved cell

The hold of an output is listed but not held to the tolerance, because the view gives the late
clock-to-output only and the chip top uses it for hold too. Without derates the two agree within
the same 0.0073 ns here. With derates, the chip's hold check at a block output rests on the late
arc with the chip's early derate applied, which was not compared with the block's own early
timing.

Not checked
-----------

* The hand-off LEF gives no metal area of the port nets inside the block, so a chip antenna check
  sees only the chip's side. The areas it does give were read from the database and not compared
  with anything.
* The Liberty views are functional mode only and take ideal input slews. Shift mode has no view.
* The block's GDS has no metal fill, and density was not checked (sign-off's default).
* The SPEF, netlist and GDS are copies of run 19's files. Their checksums match the originals and
  they were not read otherwise, beyond the GDS pins and the netlist's cells.
* No chip-level routing, DRC or LVS was run on the chip top.
* The figures above are run 19's. Run 22's read-back follows.

Run 22
------

``make handoff`` ran inside run 22's ``make signoff`` (commit 6fdc066), and ``make handoff-readback
NUM_CORES=2`` ran on its build folder beside the sign-off run. Every comparison passed, and each
refused its broken copy first.

======================================  ==============================================================
comparison                              run 22
======================================  ==============================================================
LEF against GDS pins                    784 signal pins agree (west met3 394, east met3 257, north
                                        met2 95, south met2 38); 9 ``vccd1`` and 8 ``vssd1`` straps;
                                        0 differences
LEF against Liberty names               784 signal and 2 supply pins in all three views, 0 differences
chip top against the flat block         largest model minus flat: ss +0.0076 ns (``trip[6]`` output),
                                        tt +0.0047 ns, ff +0.0031 ns (``diag_tdata[23]``); inputs
                                        within 0.0001 ns; 0 differences over 0.010 ns
cell check on the chip netlist          105,004 cells, 0 errors; the copy with a latch refused
======================================  ==============================================================

The hand-off folder holds the GDS (148,952,488 bytes), LEF (148,885), netlist (13,019,076), the SDC
of each mode (352,427 and 352,460), the three Liberty views (about 618,300 each), the three SPEF files
(120 to 124 MB) and the approved-cell list with its check.

Read-back of run 29
-------------------

``make handoff-readback`` on run 29's views (the sign-off pass, commit ad14ead) gave the same
results as on run 22's, with each check refusing its broken copy first:

======================================  ==============================================================
comparison                              run 29
======================================  ==============================================================
LEF against GDS pins                    784 signal pins agree (west met3 394, east met3 257, north
                                        met2 95, south met2 38); 9 ``vccd1`` and 8 ``vssd1`` straps;
                                        0 differences
LEF against Liberty names               784 signal and 2 supply pins in all three views, 0 differences
chip top against the flat block         largest model minus flat: ss +0.0076 ns (``trip[6]`` output),
                                        tt +0.0047 ns, ff +0.0031 ns (``diag_tdata[23]``); inputs
                                        within 0.0001 ns; 0 differences over 0.010 ns
cell check on the chip netlist          105,026 cells, 0 errors; the copy with a latch refused
======================================  ==============================================================

The hand-off folder holds the GDS (148,951,936 bytes), LEF (148,885), netlist (13,020,859), the SDC
of each mode (352,427 and 352,460), the three Liberty views (618,264 to 618,391), the three SPEF files
(120 to 124 MB) and the approved-cell list with its check.

Read-back of run 30
-------------------

``make handoff-readback`` on run 30's views (``make signoff`` in a fresh clone of c8e123c, the run
that the block is signed off on) took 162 s at 12 threads. Each check refused its broken copy first
(a moved LEF pin, a Liberty view with a shifted arc, a chip netlist with a latch), and the results
equal run 29's:

======================================  ==============================================================
comparison                              run 30
======================================  ==============================================================
LEF against GDS pins                    784 signal pins agree by name, layer and edge; 9 ``vccd1``
                                        and 8 ``vssd1`` met5 straps; 0 differences
LEF against Liberty names               784 signal and 2 supply pins in all three views, 0 differences
chip top against the flat block         largest model minus flat: ss +0.0076 ns (``trip[6]`` output),
                                        tt +0.0047 ns, ff +0.0031 ns (``diag_tdata[23]``); inputs
                                        within 0.0001 ns; 0 differences over the stated 0.010 ns
cell check on the chip netlist          105,026 cells, 0 errors; the copy with a latch refused
======================================  ==============================================================

The hand-off folder of run 30 holds files of the same sizes as run 29's (listed in the README's
Hand-off section).

Read-back of run 34
-------------------

``make handoff-readback`` on run 34's views (``make signoff`` in a fresh clone of 455912f, the first
clean run of release 1.1's flow) took about 2 minutes at 4 threads beside the release sign-off
(``runs/run34/handoff_readback.txt``). Each check refused its broken copy first (a moved LEF pin, a
Liberty view with a shifted arc, a chip netlist with a latch):

======================================  ==============================================================
comparison                              run 34
======================================  ==============================================================
LEF against GDS pins                    784 signal pins agree by name, layer and edge; 0 differences
LEF against Liberty names               784 signal and 2 supply pins in all three views, 0 differences
chip top against the flat block         largest model minus flat: ss +0.0072 ns (``diag_tdata[46]``
                                        output), tt +0.0047 ns, ff +0.0029 ns (``diag_tdata[11]``);
                                        inputs within 0.0001 ns; 0 differences over the stated
                                        0.010 ns
cell check on the chip netlist          103,154 cells, 0 errors; the copy with a latch refused
======================================  ==============================================================

Run 34's hand-off folder is listed with its sizes in the README's Hand-off section.

Read-back of run 35
-------------------

``make handoff-readback`` on run 35's views (``make signoff`` in a fresh clone of f0d6d57, the run
that release 1.1 is signed off on) took about 2 minutes at 4 threads beside the release sign-off
(``runs/run35/handoff_readback.txt``). The timing views were written one corner to a session, as
before; the chip-top comparison at ff reads the fast view's own delays. Each check refused its
broken copy first (a moved LEF pin, a Liberty view with a shifted arc, a chip netlist with a latch):

======================================  ==============================================================
comparison                              run 35
======================================  ==============================================================
LEF against GDS pins                    784 signal pins agree by name, layer and edge; 0 differences
LEF against Liberty names               784 signal and 2 supply pins in all three views, 0 differences
chip top against the flat block         largest model minus flat: ss +0.0071 ns (``diag_tdata[46]``
                                        output), tt +0.0047 ns, ff +0.0029 ns (``diag_tdata[11]``);
                                        inputs within 0.0001 ns; 0 differences over the stated
                                        0.010 ns
cell check on the chip netlist          103,664 cells, 0 errors; the copy with a latch refused
======================================  ==============================================================

Run 35's hand-off folder is listed with its sizes in the README's Hand-off section.

Read-back of run 36
-------------------

``make handoff-readback`` on run 36's views (``make signoff`` in a fresh clone of 7aae964, the run
that release 1.2 is built on) took about 4 minutes at 4 threads after sign-off
(``runs/run36/handoff_readback.txt``). The timing views were written one corner to a session, as
before. Each check refused its broken copy first (a moved LEF pin, a Liberty view with a shifted arc,
a chip netlist with a latch):

======================================  ==============================================================
comparison                              run 36
======================================  ==============================================================
LEF against GDS pins                    784 signal pins agree by name, layer and edge; 0 differences
LEF against Liberty names               784 signal and 2 supply pins in all three views, 0 differences
chip top against the flat block         largest model minus flat: ss +0.0074 ns (``trip[5]`` output),
                                        tt +0.0047 ns, ff +0.0030 ns (``diag_tdata[44]``); inputs
                                        within 0.0001 ns; 0 differences over the stated 0.010 ns
cell check on the chip netlist          85,549 cells, 0 errors; the copy with a latch refused
======================================  ==============================================================

Run 36's hand-off folder is listed with its sizes in the README's Hand-off section.

Read-back of run 38
-------------------

``make handoff-readback`` on run 38's views (release 1.3; ``make signoff`` in run 37's clone at
9fe42f7) ran at 3 threads beside the release run, with the hand-off files held as built (``make -o``
on each, so that no stage ran again). Each check refused its broken copy first (a moved LEF pin, a
Liberty view with a shifted arc, a chip netlist with a latch):

======================================  ==============================================================
comparison                              run 38
======================================  ==============================================================
LEF against GDS pins                    784 signal pins agree by name, layer and edge; 0 differences
LEF against Liberty names               784 signal and 2 supply pins in all three views, 0 differences
chip top against the flat block         largest model minus flat: ss +0.0072 ns (``trip[2]`` output),
                                        tt +0.0051 ns, ff +0.0034 ns (``trip[2]``); inputs within
                                        0.0001 ns; 0 differences over the stated 0.010 ns
cell check on the chip netlist          88,335 cells, 0 errors; the copy with a latch refused
======================================  ==============================================================

Run 38's hand-off folder is listed with its sizes in the README's Hand-off section.
