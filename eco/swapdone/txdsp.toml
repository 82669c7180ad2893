# Rathlin-TXDSP release 1.2: swap-done flag by metal-only ECO on the 1.1 database
name = "txdsp-swapdone"
include = "signoff/txdsp.limits.toml"
design = "eco/swapdone/design.json"

# Each tool gets twice its usual time at about 50,000 cells.
patience = 2

# clk_half is divided from clk_dsp upstream and keeps its phase
related_clocks = [["clk_dsp", "clk_half"]]

# The ECO's build folder, and the 1.1 build that it starts from
[vars]
eco_dir = "build/eco/swapdone"
base_dir = "build/eco/polarity"

[files]
synth = "$eco_dir/synth/1_synth.v"
odb = "$eco_dir/final.odb"
gds = "$eco_dir/final.gds"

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

# What stays as it was in the released 1.1 database
[frozen]
start = "$base_dir/final.odb"
keep = ["ports", "pins", "pin_order", "outline", "placement", "base_layers", "clock_tree"]
layers = ["M8", "V8", "M9"]
except = ["spare_2_6_flop0"]
reason = """Release 1.2 is a metal-only ECO on the signed-off 1.1 layout: every cell and filler stays where it was with its size, and the power layers M8, V8 and M9 keep their shapes. The change is made by rewiring spare cells only. Exception: the used spare flop, which joins a clk_dsp leaf net as a new sink of the tree."""

# Nothing added, removed, moved or resized
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

# The committed abstract and functional models of release 1.2, with their
# early twins, equal the ones that `make swapdone-views` builds from the
# ECO database. They are kept apart from the 1.0 and 1.1 views.
[[rebuilt]]
committed = "eco/swapdone/views/txdsp.lef"
built = "$eco_dir/views/txdsp.lef"

[[rebuilt]]
committed = "eco/swapdone/views/txdsp_func_SS.lib"
built = "$eco_dir/views/txdsp_func_SS.lib"

[[rebuilt]]
committed = "eco/swapdone/views/txdsp_func_TT.lib"
built = "$eco_dir/views/txdsp_func_TT.lib"

[[rebuilt]]
committed = "eco/swapdone/views/txdsp_func_FF.lib"
built = "$eco_dir/views/txdsp_func_FF.lib"

[[rebuilt]]
committed = "eco/swapdone/views/txdsp_func_SS_min.lib"
built = "$eco_dir/views/txdsp_func_SS_min.lib"

[[rebuilt]]
committed = "eco/swapdone/views/txdsp_func_TT_min.lib"
built = "$eco_dir/views/txdsp_func_TT_min.lib"

[[rebuilt]]
committed = "eco/swapdone/views/txdsp_func_FF_min.lib"
built = "$eco_dir/views/txdsp_func_FF_min.lib"

# Faults of the checks that the ECO changes: a clocked spare flop that the
# list of used spares does not name is a functional flop with no scan access
# and no reason, and the scan shift check and the floorplan check must miss
# on it.
[[fault]]
name = "unlisted_used_flop_scan"
patch = "tests/faults/unlisted_used_flop.patch"
command = "make --no-print-directory check-scan_shift CHECK_ODB=build/eco/swapdone/final.odb USED_SPARES=eco/swapdone/used_spares.txt"
says = "is named as a spare, but its CLK pin"
needs = ["build/eco/swapdone/final.odb"]
release = true

[[fault]]
name = "unlisted_used_flop_floorplan"
patch = "tests/faults/unlisted_used_flop.patch"
command = "make --no-print-directory swapdone-floorplan-check"
says = "is named as a spare, but its CLK pin"
needs = ["build/eco/swapdone/final.odb"]
release = true
