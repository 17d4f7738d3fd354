# mvc_top sign-off, release 1.1 (release 1.0's top with the ECO'd head)

include = ["signoff/mvc_top.limits.toml", "signoff/mvc_top_bumps.toml"]
design = "build/eco/design.json"

[files]
synth = "build/mvc_top/synth.v"
def = "build/eco/mvc_top/final.def"
gds = "build/eco/mvc_top/final.gds"

[vars]
head_views = "build/eco/mvc_head"
head_signoff = "build/signoff-1.1/mvc_head"

# Release 1.0's routed top, which the ECO leaves as it is: only the head's layout inside its GDS changes.
# The command refuses a start that is the final layout itself, which is the case here, so the row of signoff/pending
# keeps this open and make eco-top-unchanged stands in: the ECO's own target at the top is that its DEF, netlist and
# parasitics are release 1.0's, byte for byte.
[frozen]
start = "build/mvc_top/final.def"
keep = ["ports", "netlist", "clock_tree", "logic", "placement", "base_layers", "pins", "pin_order", "outline"]
layers = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9"]
reason = "the top's own cells, wires and fill are release 1.0's"

# Modes
[[mode]]
name = "uhd"
sdc = ["constraints/mvc_top/uhd.sdc"]

[[mode]]
name = "hd"
sdc = ["constraints/mvc_top/hd.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/mvc_top/shift.sdc"]

# Scan chains in the functional modes, timed like the ingress
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["uhd", "hd"]
input_ns = [0.0, 0.45]
output_ns = [0.0, 0.45]

# Every data port in shift mode, on scan_clk; the tester changes inputs no sooner than 1 ns after an edge
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [1.0, 4.0]
output_ns = [0.0, 4.0]

# SRAMs of the kit
[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram7_2048x39"

[[macro]]
name = "fakeram7_256x32"

# The kit's model of the descriptor table has other ports, so the project's own stands in.
[[macro]]
name = "fakeregfile_128x64"
model = ["sim/macros/fakeregfile_128x64.sv"]

# The head, hardened once and placed four times
[[macro]]
name = "mvc_head"
lef = "$head_views/mvc_head.lef"
gds = "build/eco/mvc_head/final.gds"
report = "$head_signoff/report.json"
lib = { slow = "$head_views/mvc_head_ss.lib", fast = "$head_views/mvc_head_ff.lib", typical = "$head_views/mvc_head_tt.lib" }

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched after the floorplan"

# Crossings
[[crossing]]
scheme = "other"
from = ["core_rst_n", "apb_rst_n"]
modes = ["shift"]
reason = "in shift mode every flop runs on scan_clk and the resets are held off by the tester"

[[crossing]]
scheme = "other"
from = ["core_rst_n", "video_rst_n"]
to = ["u_head*.core_rst_n", "u_head*.video_rst_n"]
reason = "each head takes the raw resets and releases them through its own two-stage synchronisers, which its own sign-off checks"

[[crossing]]
scheme = "reset"
from = ["core_rst_n", "apb_rst_n"]
reason = "asserted asynchronously and released through a two-stage reset synchroniser in each domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_hub.u_apb.xfer_req", "u_apb_hub.u_core.xfer_ack"]
reason = "four-phase handshake of the register hub, request and acknowledge"

[[crossing]]
scheme = "qualified"
from = ["u_apb_hub.u_apb.*", "u_apb_hub.u_core.*"]
reason = "hub data, held while the request or the acknowledge is up"

[[crossing]]
scheme = "synchroniser"
from = ["u_apb_hub.g_commit_done*"]
reason = "commit-done pulse synchronisers from the core side to the APB side"

# Coverage exclusions
[[coverage.exclude]]
module = "mvc_apb_hub_core"
text = ["default: xfer_rdata <= 32'd0;"]
reason = "the APB side sends only RING_ALLOC, STATUS and ECC_INJECT to the core side as global accesses"

# Power is fed at the M9 bumps, every 50 um for each rail; the feed points are generated into signoff/mvc_top_bumps.toml.
[power]
mode = "uhd"

# Structure
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latches where a scan chain passes from one clock tree to another"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]", "apb_pprot[0]", "apb_pprot[1]", "apb_pprot[2]", "ingress_tlast"]
reason = "byte-address bits and protection bits that APB4 carries and the interface ignores, and TLAST, which ring addressing does not need"
