# ============================================================================
# irx_wp.toml  Sign-off configuration of irx revision B
# ============================================================================

include  = "signoff/irx.limits.toml"
name     = "irx_wp"
design   = "build/irx_wp/src/design.json"
patience = 2

[files]
synth = "build/irx_wp/1_synth.v"
def   = "build/irx_wp/8_wp.def"
gds   = "build/irx_wp/8_wp.gds"

# ----------------------------------------------------------------------------
# Frozen layout
# ----------------------------------------------------------------------------

[frozen]
start  = "build/irx/7_eco.def"
keep   = ["ports", "pins", "pin_order", "outline", "placement", "clock_tree"]
reason = "revision B adds the write-protect logic of the window unit as an ECO on the final layout of release 1.3, so that layout's ports, pins, outline, placement and clock tree stay. Excepted are the gates of the old cones of window.stage_error[1:2] and window.answer_data[0], [1] and [30], which the ECO removes once nothing reads them (build/irx_wp/reports/eco_wp_removed.txt), and the 16 WP registers, new sinks of their windows' existing clock gates"
except = [
  "_036019_", "_036085_", "_036086_", "_036091_", "_036092_", "_036129_", "_036130_", "_036131_",
  "_036132_", "_036944_", "_036945_", "_036948_", "_036949_", "_036953_", "_036956_", "_036957_",
  "_036958_", "_040481_", "_040483_", "_040485_", "rebuffer18271", "rebuffer19392", "rebuffer7304",
  "rebuffer7337", "rebuffer8078", "rebuffer8379", "remap20185",
  "window.window*.protect$_DFFE_PP0P_"
]

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/irx_func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/irx_shift.sdc"]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The layout views carry the antenna gate area that the kit's LEF lacks.
[[macro]]
name  = "sky130_sram_2kbyte_1rw1r_32x512_8"
lef   = "build/views/sky130_sram_2kbyte_1rw1r_32x512_8.lef"
model = ["tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v"]

[[macro]]
name  = "sky130_sram_1kbyte_1rw1r_32x256_8"
lef   = "build/views/sky130_sram_1kbyte_1rw1r_32x256_8.lef"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

# The chip top joins each met5 strap only at its west and east ends, 10.12 um
# inside the die edges, so the drop is analysed from there and not with the
# whole strap held ideal. The points follow the strap offsets of the power
# grid settings.
[power]
sources.VPWR = [
  ["met5",   10.92,   24.48], ["met5", 5640.18,   24.48],
  ["met5",   10.92,   51.68], ["met5", 5640.18,   51.68],
  ["met5",   10.92,   78.88], ["met5", 5640.18,   78.88],
  ["met5",   10.92,  106.08], ["met5", 5640.18,  106.08],
  ["met5",   10.92,  133.28], ["met5", 5640.18,  133.28],
  ["met5",   10.92,  160.48], ["met5", 5640.18,  160.48],
  ["met5",   10.92,  187.68], ["met5", 5640.18,  187.68],
  ["met5",   10.92,  214.88], ["met5", 5640.18,  214.88],
  ["met5",   10.92,  242.08], ["met5", 5640.18,  242.08],
  ["met5",   10.92,  269.28], ["met5", 5640.18,  269.28],
  ["met5",   10.92,  296.48], ["met5", 5640.18,  296.48],
  ["met5",   10.92,  323.68], ["met5", 5640.18,  323.68],
  ["met5",   10.92,  350.88], ["met5", 5640.18,  350.88],
  ["met5",   10.92,  378.08], ["met5", 5640.18,  378.08],
  ["met5",   10.92,  405.28], ["met5", 5640.18,  405.28],
  ["met5",   10.92,  432.48], ["met5", 5640.18,  432.48],
  ["met5",   10.92,  459.68], ["met5", 5640.18,  459.68],
  ["met5",   10.92,  486.88], ["met5", 5640.18,  486.88],
  ["met5",   10.92,  514.08], ["met5", 5640.18,  514.08],
  ["met5",   10.92,  541.28], ["met5", 5640.18,  541.28],
  ["met5",   10.92,  565.33], ["met5", 5640.18,  565.33],
  ["met5",   10.92,  595.68], ["met5", 5640.18,  595.68],
  ["met5",   10.92,  622.88], ["met5", 5640.18,  622.88],
  ["met5",   10.92,  650.08], ["met5", 5640.18,  650.08],
  ["met5",   10.92,  677.28], ["met5", 5640.18,  677.28],
  ["met5",   10.92,  704.48], ["met5", 5640.18,  704.48],
  ["met5",   10.92,  731.68], ["met5", 5640.18,  731.68],
  ["met5",   10.92,  768.65], ["met5", 5640.18,  768.65],
  ["met5",   10.92,  786.08], ["met5", 5640.18,  786.08],
  ["met5",   10.92,  813.28], ["met5", 5640.18,  813.28],
  ["met5",   10.92,  840.48], ["met5", 5640.18,  840.48],
  ["met5",   10.92,  867.68], ["met5", 5640.18,  867.68],
  ["met5",   10.92,  894.88], ["met5", 5640.18,  894.88],
  ["met5",   10.92,  922.08], ["met5", 5640.18,  922.08],
  ["met5",   10.92,  949.28], ["met5", 5640.18,  949.28],
  ["met5",   10.92,  976.48], ["met5", 5640.18,  976.48],
  ["met5",   10.92, 1003.68], ["met5", 5640.18, 1003.68],
  ["met5",   10.92, 1030.88], ["met5", 5640.18, 1030.88],
  ["met5",   10.92, 1058.08], ["met5", 5640.18, 1058.08],
  ["met5",   10.92, 1085.28], ["met5", 5640.18, 1085.28],
  ["met5",   10.92, 1112.48], ["met5", 5640.18, 1112.48],
  ["met5",   10.92, 1139.68], ["met5", 5640.18, 1139.68],
  ["met5",   10.92, 1166.88], ["met5", 5640.18, 1166.88],
  ["met5",   10.92, 1194.08], ["met5", 5640.18, 1194.08],
  ["met5",   10.92, 1221.28], ["met5", 5640.18, 1221.28],
  ["met5",   10.92, 1237.17], ["met5", 5640.18, 1237.17],
  ["met5",   10.92, 1248.48], ["met5", 5640.18, 1248.48],
]
sources.VGND = [
  ["met5",   10.92,   38.08], ["met5", 5640.18,   38.08],
  ["met5",   10.92,   65.28], ["met5", 5640.18,   65.28],
  ["met5",   10.92,   92.48], ["met5", 5640.18,   92.48],
  ["met5",   10.92,  119.68], ["met5", 5640.18,  119.68],
  ["met5",   10.92,  146.88], ["met5", 5640.18,  146.88],
  ["met5",   10.92,  174.08], ["met5", 5640.18,  174.08],
  ["met5",   10.92,  201.28], ["met5", 5640.18,  201.28],
  ["met5",   10.92,  228.48], ["met5", 5640.18,  228.48],
  ["met5",   10.92,  255.68], ["met5", 5640.18,  255.68],
  ["met5",   10.92,  282.88], ["met5", 5640.18,  282.88],
  ["met5",   10.92,  310.08], ["met5", 5640.18,  310.08],
  ["met5",   10.92,  337.28], ["met5", 5640.18,  337.28],
  ["met5",   10.92,  364.48], ["met5", 5640.18,  364.48],
  ["met5",   10.92,  391.68], ["met5", 5640.18,  391.68],
  ["met5",   10.92,  418.88], ["met5", 5640.18,  418.88],
  ["met5",   10.92,  446.08], ["met5", 5640.18,  446.08],
  ["met5",   10.92,  473.28], ["met5", 5640.18,  473.28],
  ["met5",   10.92,  500.48], ["met5", 5640.18,  500.48],
  ["met5",   10.92,  527.68], ["met5", 5640.18,  527.68],
  ["met5",   10.92,  554.88], ["met5", 5640.18,  554.88],
  ["met5",   10.92,  561.93], ["met5", 5640.18,  561.93],
  ["met5",   10.92,  582.08], ["met5", 5640.18,  582.08],
  ["met5",   10.92,  609.28], ["met5", 5640.18,  609.28],
  ["met5",   10.92,  636.48], ["met5", 5640.18,  636.48],
  ["met5",   10.92,  663.68], ["met5", 5640.18,  663.68],
  ["met5",   10.92,  690.88], ["met5", 5640.18,  690.88],
  ["met5",   10.92,  718.08], ["met5", 5640.18,  718.08],
  ["met5",   10.92,  745.28], ["met5", 5640.18,  745.28],
  ["met5",   10.92,  765.25], ["met5", 5640.18,  765.25],
  ["met5",   10.92,  799.68], ["met5", 5640.18,  799.68],
  ["met5",   10.92,  826.88], ["met5", 5640.18,  826.88],
  ["met5",   10.92,  854.08], ["met5", 5640.18,  854.08],
  ["met5",   10.92,  881.28], ["met5", 5640.18,  881.28],
  ["met5",   10.92,  908.48], ["met5", 5640.18,  908.48],
  ["met5",   10.92,  935.68], ["met5", 5640.18,  935.68],
  ["met5",   10.92,  962.88], ["met5", 5640.18,  962.88],
  ["met5",   10.92,  990.08], ["met5", 5640.18,  990.08],
  ["met5",   10.92, 1017.28], ["met5", 5640.18, 1017.28],
  ["met5",   10.92, 1044.48], ["met5", 5640.18, 1044.48],
  ["met5",   10.92, 1071.68], ["met5", 5640.18, 1071.68],
  ["met5",   10.92, 1098.88], ["met5", 5640.18, 1098.88],
  ["met5",   10.92, 1126.08], ["met5", 5640.18, 1126.08],
  ["met5",   10.92, 1153.28], ["met5", 5640.18, 1153.28],
  ["met5",   10.92, 1180.48], ["met5", 5640.18, 1180.48],
  ["met5",   10.92, 1207.68], ["met5", 5640.18, 1207.68],
  ["met5",   10.92, 1240.57], ["met5", 5640.18, 1240.57],
  ["met5",   10.92, 1262.08], ["met5", 5640.18, 1262.08],
]

# The integration notes give the block 1.5% of the supply for its own drop
[[goal]]
figure = "ir_drop_pct"
max    = 1.5

# Size of the ECO, from its trial r29 (design specification, section 16.6),
# about 10% above its figures (377 added, 27 removed, 1,792 rerouted).
# Rerouted nets count every net whose wiring the router changed, its
# neighbours included, not only the nets that the stage released.
[[goal]]
figure = "cells_added"
max    = 415

[[goal]]
figure = "cells_removed"
max    = 30

[[goal]]
figure = "cells_moved"
max    = 0

[[goal]]
figure = "nets_rerouted"
max    = 1970

# ----------------------------------------------------------------------------
# Ports beyond the specification's functional budgets
# ----------------------------------------------------------------------------

# Shift mode keeps the functional budgets, drivers and loads.
[[timing.port]]
name      = "s_axis_req_*"
modes     = ["shift"]
input_ns  = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "m_axis_rsp_*"
modes     = ["shift"]
input_ns  = [0.0, 6.4]
output_ns = [0.0, 6.4]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "fab_*"
modes     = ["shift"]
input_ns  = [0.0, 6.0]
output_ns = [0.0, 6.25]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

[[timing.port]]
name      = "apb_*"
modes     = ["shift"]
input_ns  = [0.0, 16.0]
output_ns = [0.0, 16.0]
driver    = "sky130_fd_sc_hd__buf_4"
load_ff   = 20

# Scan ports are timed against the clock of their chain.
[[timing.port]]
name     = "scan_in*"
input_ns = [0.0, 4.0]
driver   = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name      = "scan_out*"
output_ns = [0.0, 4.0]
load_ff   = 20

# Clocks, resets and test inputs have a driver and no budget.
[[timing.port]]
name   = "*_clk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "pclk"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "*_rst_n"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "presetn"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "scan_en"
driver = "sky130_fd_sc_hd__buf_4"

[[timing.port]]
name   = "test_mode"
driver = "sky130_fd_sc_hd__buf_4"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

[[crossing]]
scheme = "other"
modes  = ["shift"]
from   = ["core_rst_n", "link_rst_n", "presetn"]
reason = "in shift mode test_mode passes each reset input straight to its registers, so that scan can set and clear them"

[[crossing]]
scheme = "reset"
modes  = ["func"]
from   = ["core_rst_n", "link_rst_n", "presetn"]
reason = "asynchronous reset inputs, released through a two-stage synchronizer in their own domain"

[[crossing]]
scheme = "synchroniser"
from   = [
  "ingress.write_gray", "ingress.read_gray", "ingress.open_reg",
  "ingress.u_core_flush.up_reg", "ingress.u_core_flush.down_reg", "ingress.u_core_flush.seen_reg",
  "ingress.u_link_flush.up_reg", "ingress.u_link_flush.down_reg", "ingress.u_link_flush.seen_reg",
  "egress.write_gray", "egress.read_gray",
  "egress.u_core_flush.up_reg", "egress.u_core_flush.down_reg", "egress.u_core_flush.seen_reg",
  "egress.u_link_flush.up_reg", "egress.u_link_flush.down_reg", "egress.u_link_flush.seen_reg",
  "apb.request_reg", "apb.acknowledge_reg",
]
reason = "Gray-coded FIFO pointers, the flush handshakes of both stream FIFOs, the ingress packet status bit and the APB request and acknowledge, each into a two-stage synchronizer"

[[crossing]]
scheme = "reset"
from   = ["core_reset_sync.stage_1"]
reason = "the synchronized core reset is released again through a two-stage synchronizer in the link and APB domains"

[[crossing]]
scheme = "qualified"
from   = ["ingress.storage"]
to     = ["ingress.word_reg"]
reason = "ingress FIFO words, read only below the synchronized Gray write pointer"

[[crossing]]
scheme = "qualified"
from   = ["egress.storage"]
to     = ["egress.data_reg", "egress.last_reg", "egress.keep_reg", "egress.valid_reg", "egress.header_next",
          "egress.read_gray", "egress.read_pointer"]
reason = "egress FIFO words, read only below the synchronized Gray write pointer; the head word's length field decides when a packet may start"

[[crossing]]
scheme = "qualified"
from   = ["apb.request_write", "apb.request_addr", "apb.request_wdata"]
to     = ["apb.write_reg", "apb.addr_reg", "apb.wdata_reg"]
reason = "APB access fields, held from the request until its acknowledge and taken on the synchronized request"

[[crossing]]
scheme = "qualified"
from   = ["apb.response_data", "apb.response_error"]
to     = ["apb.prdata_reg", "apb.pslverr_reg"]
reason = "APB read data and error, held from the acknowledge until the next request and taken on the synchronized acknowledge"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "unread_input"
names  = ["apb_penable"]
reason = "the APB slave starts an access on any selected cycle that is neither waiting nor completing, and holds pready low until the core answers, so it never needs to tell the setup phase from the access phase"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, test_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"
