include = "signoff/cavity_feedforward.limits.toml"
design = "design.json"

# The flow's build folder; make signoff names its own.
[vars]
build = "build/cavity_feedforward"

[files]
synth = "$build/synth.v"
odb = "$build/final.odb"
gds = "$build/final.gds"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORTS
# Drivers and loads are the integration notes' assumptions: a drive-4 buffer on every input and a
# clock buffer on each clock, 25 fF on every output.
[[timing.port]]
name = "clk_*"
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = "*"
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 25

# Scan ports carry only functional data in func mode and the tester's pattern in shift mode.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "scan_*"
modes = ["shift"]
input_ns = [0.0, 10.0]
output_ns = [0.0, 10.0]

# In shift mode the functional ports keep the budgets of func mode.
[[timing.port]]
name = "link_*"
modes = ["shift"]
input_ns = [0.0, 4.9]

[[timing.port]]
name = "drive_*"
modes = ["shift"]
output_ns = [0.0, 5.5]

[[timing.port]]
name = "piezo_*"
modes = ["shift"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "trip*"
modes = ["shift"]
output_ns = [0.0, 6.8]

[[timing.port]]
name = "diag_*"
modes = ["shift"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = "dac_in_*"
modes = ["shift"]
input_ns = [0.0, 6.2]

[[timing.port]]
name = "dac_out_*"
modes = ["shift"]
output_ns = [0.0, 6.2]

# SRAM PINS
[[timing.macro_pin]]
name = ["u_det_bw_0.u_sram/addr0*", "u_det_bw_0.u_sram/addr1*", "u_det_bw_0.u_sram/wmask0*",
        "u_det_bw_1.u_sram/addr0*", "u_det_bw_1.u_sram/addr1*", "u_det_bw_1.u_sram/wmask0*",
        "u_error_0.u_sram/addr0*", "u_error_0.u_sram/addr1*", "u_error_0.u_sram/wmask0*",
        "u_error_1.u_sram/addr0*", "u_error_1.u_sram/addr1*", "u_error_1.u_sram/wmask0*",
        "u_drive_0.u_sram/addr0*", "u_drive_0.u_sram/addr1*", "u_drive_0.u_sram/wmask0*",
        "u_drive_1.u_sram/addr0*", "u_drive_1.u_sram/addr1*", "u_drive_1.u_sram/wmask0*",
        "u_piezo.u_sram/addr0*", "u_piezo.u_sram/addr1*", "u_piezo.u_sram/wmask0*"]
reason = "0.04 ns is the top of the SRAM's slew index and no approved cell meets it; each pin has its own buf_8 within 10 um, which gives 0.105 ns at most at ss_100C_1v60"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added after synthesis; the RTL carries the ports with scan_out tied low"

# STRUCTURE
# The interface's record format: kinds 1 to 4 in [63:60] leave bit 63 at 0, and every record is one
# beat, so diag_tlast is 1.
[[allow]]
what = "constant_output"
names = ["diag_tdata[63]", "diag_tlast"]
reason = "the interface's diagnostics records: record kinds 1 to 4 leave bit 63 at 0, and each record is one beat, so tlast is always 1"

# CROSSINGS
# The specification's crossings (Clocks and resets): Gray pointers through four stages, whose later
# stages the other side's reset request clears, the two reset requests through two stages, FIFO
# words read only behind the synchronised write pointer, and each reset pin into the synchroniser of
# its own domain.
[[crossing]]
scheme = "synchroniser"
from = ["u_diag.u_fifo.write_gray*", "u_diag.u_fifo.write_binary*"]
to = ["u_diag.u_fifo.g_write_sync*"]
stages = 4
gated_by = ["u_diag.u_fifo.read_request", "u_diag.u_fifo.u_write_request_sync.q"]
reason = "write pointer in Gray code into clk_diag; its later stages are cleared by the clk_diag reset request and by the synchronised clk_rf request"

[[crossing]]
scheme = "synchroniser"
from = ["u_diag.u_fifo.read_gray*", "u_diag.u_fifo.read_binary*"]
to = ["u_diag.u_fifo.g_read_sync*"]
stages = 4
gated_by = ["u_diag.u_fifo.write_request", "u_diag.u_fifo.u_read_request_sync.q"]
reason = "read pointer in Gray code into clk_rf; its later stages are cleared by the clk_rf reset request and by the synchronised clk_diag request"

[[crossing]]
scheme = "synchroniser"
from = ["u_diag.u_fifo.write_request*", "u_diag.u_fifo.read_request*"]
reason = "reset requests, each held at least 16 periods of its own clock, into the other domain"

[[crossing]]
scheme = "qualified"
from = ["u_diag.u_fifo.g_entry*"]
reason = "FIFO words, read in clk_diag only at entries that the synchronised write pointer has passed"

[[crossing]]
scheme = "reset"
from = ["rst_rf_n", "rst_diag_n"]
modes = ["func"]
reason = "asynchronous reset pins, each into the reset synchroniser of its own domain"

[[crossing]]
scheme = "other"
from = ["rst_rf_n", "rst_diag_n"]
modes = ["shift"]
reason = "in test mode each reset synchroniser passes its pin straight through, so scan controls the resets"

# POWER
# The specification's feed model: the chip grid feeds each rail only at the ends of the met5 straps
# on the die edge, and each SRAM draws 5 mW.
[power]
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 5.0
# POWER SOURCES: generated by scripts/power_sources.tcl from the routed database
sources.vccd1 = [
    ["met5", 1.50, 1660.88],
    ["met5", 3330.74, 1660.88],
    ["met5", 1.50, 1460.88],
    ["met5", 3330.74, 1460.88],
    ["met5", 1.50, 1260.88],
    ["met5", 3330.74, 1260.88],
    ["met5", 1.50, 1060.88],
    ["met5", 3330.74, 1060.88],
    ["met5", 1.50, 860.88],
    ["met5", 3330.74, 860.88],
    ["met5", 1.50, 660.88],
    ["met5", 3330.74, 660.88],
    ["met5", 1.50, 460.88],
    ["met5", 3330.74, 460.88],
    ["met5", 1.50, 260.88],
    ["met5", 3330.74, 260.88],
    ["met5", 1.50, 60.88],
    ["met5", 3330.74, 60.88],
]
sources.vssd1 = [
    ["met5", 1.50, 1560.88],
    ["met5", 3330.74, 1560.88],
    ["met5", 1.50, 1360.88],
    ["met5", 3330.74, 1360.88],
    ["met5", 1.50, 1160.88],
    ["met5", 3330.74, 1160.88],
    ["met5", 1.50, 960.88],
    ["met5", 3330.74, 960.88],
    ["met5", 1.50, 760.88],
    ["met5", 3330.74, 760.88],
    ["met5", 1.50, 560.88],
    ["met5", 3330.74, 560.88],
    ["met5", 1.50, 360.88],
    ["met5", 3330.74, 360.88],
    ["met5", 1.50, 160.88],
    ["met5", 3330.74, 160.88],
]
# END OF POWER SOURCES

# GOALS
# Release 1.2's own targets for clock power and area, beside the locked limits: total power at tt
# on the sustained workload, the clock trees' share of it, and the synthesized cell count.
[[goal]]
figure = "power_mw"
max = 156
[[goal]]
figure = "clock_power_mw"
max = 12
[[goal]]
figure = "synth_cells"
max = 70000
