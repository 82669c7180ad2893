# Rathlin-TXDSP sign-off configuration
include = "signoff/txdsp.limits.toml"
design = "design.json"

# Each tool gets twice its usual time at about 50,000 cells.
patience = 2

# clk_half is divided from clk_dsp upstream and keeps its phase
related_clocks = [["clk_dsp", "clk_half"]]

# The flow's build folder; -D flow_dir=... judges another build of it
[vars]
flow_dir = "build/flow"

[files]
synth = "$flow_dir/1_synth.v"
odb = "$flow_dir/final.odb"
gds = "$flow_dir/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# SRAM macros: the kit's views with the project's behavioural models
[[macro]]
name = "fakeram7_256x32"
model = ["macros/fakeram7_256x32.sv"]

[[macro]]
name = "fakeram7_128x64"
model = ["macros/fakeram7_128x64.sv"]

[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["macros/fakeregfile_64x64.sv"]

[[macro]]
name = "fakeregfile_32x46"
model = ["macros/fakeregfile_32x46.sv"]

# Crossings
[[crossing]]
scheme = "reset"
from = ["rst_dsp_n", "rst_half_n", "rst_rx_n", "rst_apb_n"]
modes = ["func"]
reason = "each reset asserts asynchronously and is released through a two-stage synchronizer in every domain that it clears"

[[crossing]]
scheme = "other"
from = ["rst_dsp_n", "rst_half_n", "rst_rx_n", "rst_apb_n"]
modes = ["shift"]
reason = "scan_mode bypasses the reset synchronizers, so the tester drives each reset straight to the flip-flops and holds it steady while the chains shift"

[[crossing]]
scheme = "synchroniser"
from = ["u_feedback.u_fifo.u_write_pointer_sync.d", "u_feedback.u_fifo.read_gray"]
reason = "Gray-coded FIFO pointers between clk_rx and clk_dsp"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.half_request", "u_regs.dsp_request", "u_regs.rx_request", "u_regs_half.acknowledge", "u_regs_dsp.acknowledge", "u_regs_rx.acknowledge"]
reason = "four-phase request and acknowledge of the register handshakes"

[[crossing]]
scheme = "synchroniser"
from = ["u_half_reset_half.stage2", "u_half_reset_dsp.stage2", "u_dsp_reset_dsp.stage2", "u_rx_reset_rx.stage2", "u_rx_reset_dsp.stage2"]
reason = "domain reset states seen on clk_apb for RESET_STATUS and PSLVERR, and the FIFO write side's reset acknowledge seen on clk_dsp"

[[crossing]]
scheme = "qualified"
from = ["u_regs.half_address", "u_regs.half_write", "u_regs.half_write_data", "u_regs.dsp_address", "u_regs.dsp_write", "u_regs.dsp_write_data", "u_regs.rx_write"]
reason = "address, direction and write data held on clk_apb while the request is raised, and used once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs_half.read_data", "u_regs_dsp.read_data", "u_regs_rx.read_data"]
reason = "read data held by the domain while it acknowledges, and taken on clk_apb once the synchronized acknowledge is seen"

# Scan
[[inserted]]
hold = { scan_en = 0, scan_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement, and the scan ports stand in the RTL with scan_out tied low until then"

# Inputs that the logic does not need
[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "every register is a 32-bit word, so the byte offset within a word is ignored, as the interface specification states"

[[allow]]
what = "unread_input"
names = ["apb_penable"]
reason = "the slave takes a transfer up in the first cycle with psel high while it is idle, which is the setup cycle, and raises pready only in access cycles. APB3 holds psel, paddr, pwrite and pwdata steady until pready, so penable carries nothing that the slave needs"

# Coverage: code that no input reaches after reset
[[coverage.exclude]]
module = "mapper"
text = ["default: begin"]
reason = "state is cleared to WAIT_HEADER by reset and state_next takes only the five codes of state_t, so codes 5 to 7 never occur"

[[coverage.exclude]]
module = "regs_dsp"
text = ["access_read_data = '0"]
reason = "the APB decode passes only offsets 0x200 to 0x214 to clk_dsp, so the register address is never 6 or 7"

# The committed abstract and functional timing models, with their early
# twins for hold, equal the ones that `make views` builds from the routed
# database
[[rebuilt]]
committed = "views/txdsp.lef"
built = "$flow_dir/views/txdsp.lef"

[[rebuilt]]
committed = "views/txdsp_func_SS.lib"
built = "$flow_dir/views/txdsp_func_SS.lib"

[[rebuilt]]
committed = "views/txdsp_func_TT.lib"
built = "$flow_dir/views/txdsp_func_TT.lib"

[[rebuilt]]
committed = "views/txdsp_func_FF.lib"
built = "$flow_dir/views/txdsp_func_FF.lib"

[[rebuilt]]
committed = "views/txdsp_func_SS_min.lib"
built = "$flow_dir/views/txdsp_func_SS_min.lib"

[[rebuilt]]
committed = "views/txdsp_func_TT_min.lib"
built = "$flow_dir/views/txdsp_func_TT_min.lib"

[[rebuilt]]
committed = "views/txdsp_func_FF_min.lib"
built = "$flow_dir/views/txdsp_func_FF_min.lib"

# Faults of the project's own checks
#
# Each build damages a built file of the copy in place, so that the command
# judges the same path on the clean copy and on the damaged one.
# tests/faults/in_copy.sh refuses to run a build where build/ links out of the
# working tree. The commands set CHECK_SPEF_DIR=none, so the clean and the
# damaged copy both estimate parasitics from placement. A copy holds no
# extraction, and a damaged database is newer than one in any case.
[[fault]]
name = "scan_enable_tied_low"
build = "tests/faults/in_copy.sh openroad -python -no_init -threads 4 -exit scripts/check_faults.py scan_enable build/flow/final.odb build/flow/final.odb"
command = "make --no-print-directory check-scan_shift CHECK_ODB=build/flow/final.odb"
says = "bits wrong over 8 chains"
needs = ["build/flow/final.odb"]
release = true

[[fault]]
name = "pslverr_reset"
patch = "tests/faults/pslverr_reset.patch"
command = "make --no-print-directory check-xprop"
says = "clock edges with unknown outputs"
needs = []

[[fault]]
name = "clock_pin_delay"
build = "tests/faults/in_copy.sh openroad -python -no_init -threads 4 -exit scripts/check_faults.py clock_delay build/flow/final.odb build/flow/final.odb"
command = "make --no-print-directory check-clock_skew CHECK_ODB=build/flow/final.odb CHECK_SPEF_DIR=none"
says = "MISS clock_skew: SS skew"
needs = ["build/flow/final.odb"]
release = true

[[fault]]
name = "small_netlist"
build = "tests/faults/in_copy.sh openroad -python -no_init -threads 4 -exit scripts/check_faults.py small_netlist build/flow/2_floorplan.odb build/flow/2_floorplan.odb"
command = "make --no-print-directory check-utilization CHECK_FLOORPLAN_ODB=build/flow/2_floorplan.odb CHECK_ODB=build/flow/final.odb"
says = "MISS utilization: "
needs = ["build/flow/2_floorplan.odb", "build/flow/final.odb"]

[[fault]]
name = "flops_as_hold_cells"
build = "tests/faults/in_copy.sh openroad -python -no_init -threads 4 -exit scripts/check_faults.py hold_area build/flow/final.odb build/flow/final.odb"
command = "make --no-print-directory check-hold_cells CHECK_ODB=build/flow/final.odb CHECK_SPEF_DIR=none"
says = "MISS hold_cells: "
needs = ["build/flow/final.odb"]
release = true

[[fault]]
name = "all_slvt"
build = "tests/faults/in_copy.sh openroad -python -no_init -threads 4 -exit scripts/check_faults.py slvt build/flow/final.odb build/flow/final.odb"
command = "make --no-print-directory check-slvt_share CHECK_ODB=build/flow/final.odb"
says = "MISS slvt_share: 100.0% of"
needs = ["build/flow/final.odb"]

[[fault]]
name = "m1_wire"
build = "tests/faults/in_copy.sh openroad -python -no_init -threads 4 -exit scripts/check_faults.py m1_wire build/flow/final.odb build/flow/final.odb"
command = "make --no-print-directory check-routing_layers CHECK_ODB=build/flow/final.odb"
says = "leave their pins"
needs = ["build/flow/final.odb"]

# -o keeps make from remaking the placed database through the flow's stage
# hashes, whose earlier databases the copy lacks.
[[fault]]
name = "grown_die"
build = "tests/faults/in_copy.sh openroad -python -no_init -threads 4 -exit tests/faults/grown_die.py build/flow/6_place.odb build/flow/6_place.odb"
command = "make --no-print-directory floorplan-check -o build/flow/6_place.odb FLOW_PLACED_ODB=build/flow/6_place.odb NUM_THREADS=4"
says = "MISS die is"
needs = ["build/flow/6_place.odb"]
