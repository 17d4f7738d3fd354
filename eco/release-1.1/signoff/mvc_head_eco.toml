# mvc_head sign-off, release 1.1 (the ECO on release 1.0's routed head)

include = ["signoff/mvc_head.limits.toml", "signoff/mvc_head_eco_frozen.toml"]
design = "build/eco/mvc_head.json"

[files]
synth = "build/eco/mvc_head/synth.v"
def = "build/eco/mvc_head/final.def"
gds = "build/eco/mvc_head/final.gds"

# The ECO's own targets: its changed cells stay few, and no frozen cell moves
[[goal]]
figure = "cells_added"
max = 1000

[[goal]]
figure = "cells_removed"
max = 500

[[goal]]
figure = "cells_moved"
max = 0

# Modes
[[mode]]
name = "uhd"
sdc = ["constraints/mvc_head/uhd.sdc"]

[[mode]]
name = "hd"
sdc = ["constraints/mvc_head/hd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvc_head/shift.sdc"]

# Port budgets of the partition, registered on both sides of the boundary
[[timing.port]]
name = ["lb_*", "ring_*", "list_*", "commit_open", "frame_announce", "font_*", "label_*", "reg_*", "scan_in*", "scan_out*"]
modes = ["uhd", "hd"]
input_ns = [0.0, 0.6]
output_ns = [0.0, 0.6]

[[timing.port]]
name = ["video_*"]
modes = ["uhd", "hd"]
output_pct = [0.0, 50.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5.0

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "video_rst_n"]
modes = ["shift"]
reason = "in shift mode every flop runs on scan_clk and the resets are held off by the tester"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "video_rst_n"]
reason = "asserted asynchronously and released through a two-stage reset synchroniser in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_fifo.wr_gray", "u_fifo.rd_gray"]
reason = "Gray pointers of the output FIFO, one bit changes per word"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.u_sync_frame_start.src_toggle", "u_ctrl.u_sync_underflow.src_toggle"]
reason = "toggles of the frame-start and underflow pulse synchronisers"

[[crossing]]
scheme = "synchroniser"
from = ["u_clocks.u_mux.select_held", "u_clocks.u_mux.enable_uhd", "u_clocks.u_mux.enable_hd"]
reason = "select and leg enables of the glitch-free video clock mux"

[[crossing]]
scheme = "synchroniser"
from = ["u_ctrl.control_hd", "u_ctrl.video_restart", "u_raster.held"]
reason = "the mode bit and the restart into the video domain, and the raster's held flag back to the core side, each through a two-stage synchroniser"

[[crossing]]
scheme = "qualified"
from = ["u_fifo.g_row*"]
reason = "output FIFO words, read only once the synchronised write pointer shows them written"

# Power comes in over the head's M6 straps, which are its block pins, so no sources are listed.

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["lb_rsp_data[30]", "lb_rsp_data[31]", "lb_rsp_data[62]", "lb_rsp_data[63]", "lb_rsp_data[94]", "lb_rsp_data[95]", "lb_rsp_data[126]", "lb_rsp_data[127]", "label_rsp_data[31]", "list_wr_entry[63]", "reg_req_wdata[30]", "reg_req_wdata[31]"]
reason = "reserved bits of ring words, label characters, span entries and register writes, ignored as the interface specifies"

# The raster reads the timing registers directly. They are static: software writes them only while raster_enable is 0,
# and the raster leaves its restart only after the release has passed a two-stage synchroniser into the video domain.
[[crossing]]
scheme = "static"
from = ["u_ctrl.h_active*", "u_ctrl.h_front*", "u_ctrl.h_sync*", "u_ctrl.h_back*", "u_ctrl.v_active*", "u_ctrl.v_front*", "u_ctrl.v_sync*", "u_ctrl.v_back*"]
reason = "raster timing registers, written only while the raster is disabled, as the interface requires"
