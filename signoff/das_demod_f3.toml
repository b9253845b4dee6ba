# Sign-off configuration of the three-frequency chip
include = "signoff/das_demod_f3.limits.toml"
design = "design_f3.json"
patience = 4

[vars]
variant = "base"

[files]
synth = "build/das_demod_f3/flow/results/ihp-sg13g2/das_demod_f3/$variant/1_2_yosys.v"
odb = "build/das_demod_f3/flow/$variant/final.odb"
gds = "build/das_demod_f3/flow/$variant/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_1024x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_1024x64_c2_bm_bist"

# Pad cells' timing views at each locked corner
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]


# Chip reset into its synchronizer on the core clock
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n is asserted asynchronously and released through the two-flop reset synchronizer u_reset_sync"

# Chip select into the core clock domain
[[crossing]]
scheme = "synchroniser"
from = ["spi_cs_n"]
to = ["u_core.u_spi_regs.u_cs_sync.stage1*"]
modes = ["func"]
reason = "spi_cs_n is sampled by the two-flop synchronizer u_cs_sync before it releases spi_block"

# Request and acknowledge toggles
[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_spi_regs.u_frame.write_toggle*", "u_core.u_spi_regs.u_frame.read_toggle*", "u_core.u_spi_regs.read_seen*"]
modes = ["func"]
reason = "each request or acknowledge is a toggle that crosses through its own two-flop synchronizer"

# Held address and data words
[[crossing]]
scheme = "qualified"
from = ["u_core.u_spi_regs.u_frame.hold_addr*", "u_core.u_spi_regs.u_frame.hold_data*", "u_core.u_spi_regs.read_word*"]
modes = ["func"]
reason = "the held address, write word and read word are stable while the toggle that announces them passes its synchronizer, and are taken only on that toggle's event"

# Asynchronous clear of the SPI frame logic
[[crossing]]
scheme = "other"
from = ["spi_cs_n", "u_core.u_spi_regs.spi_block*"]
to = ["u_core.u_spi_regs.u_frame.edge_count*", "u_core.u_spi_regs.u_frame.read_frame*", "u_core.u_spi_regs.u_frame.shift*", "u_core.u_spi_regs.u_frame.spi_miso*"]
modes = ["func"]
reason = "spi_cs_n and spi_block clear the frame logic while spi_sck is idle; the release comes at the fall of spi_cs_n, half an spi_sck period before the first rising edge, and spi_block falls only while spi_cs_n is high"

# Core reset into the SPI request flops
[[crossing]]
scheme = "other"
from = ["u_core.u_reset_sync.u_sync.stage2*"]
modes = ["func"]
reason = "the core reset clears the held words, toggles and acknowledge synchronizer of the SPI domain, and is released while spi_block holds the frame logic cleared, so their inputs do not change then"

# Scan flops and chains added by the flow
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
stage = "layout"
reason = "the flow swaps in scan flops and stitches four chains from adc_data[3:0] to the scan exits, which reach out_data[3:0] only in test mode"

# Setup margin at the slow corner, as for das_demod; power at the workload
# no higher than das_demod's goal
[[goal]]
figure = "power_mw"
max = 97.0

[[goal]]
figure = "setup_slack_func_slow_1p08V_125C_ns"
min = 0.10

# Die for 53% utilization at 1.3:1, fixed from the cells of the first full
# pass (run f3a): 3,166 x 2,607 um
[[goal]]
figure = "die_area_um2"
max = 8260000

# Output pads at the board load
[[timing.macro_pin]]
name = ["u_pad_out_*/pad", "u_pad_spi_miso/pad"]
reason = "the 10 pF board load is above the output pad's Liberty limit of 2.1 pF at the slow corner but inside its delay tables, which reach 15 pF"

# Drivers of the inputs that the functional limits leave out
[[timing.port]]
name = ["rst_n", "scan_clk"]
modes = ["func"]
driver = "sg13g2_buf_4"

# Committed hand-off tables, written by flow/13_views.tcl from the final database
[[rebuilt]]
committed = "doc/pinout_f3.csv"
built = "build/das_demod_f3/flow/base/views/pinout.csv"

[[rebuilt]]
committed = "doc/spares_f3.csv"
built = "build/das_demod_f3/flow/base/views/spares.csv"
