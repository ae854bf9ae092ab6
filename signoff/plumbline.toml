include = "signoff/plumbline.limits.toml"
design = "design.json"
patience = 3

# A trial layout in a folder of its own is judged with -D layout=FOLDER.
[vars]
layout = "build/plumbline/flow"

[files]
synth = "build/plumbline/synth/plumbline.v"
def = "$layout/final/6_final.def"
gds = "$layout/final/6_final.gds"

# The constraints take the clk period of operation from CLK_PERIOD_PS, the
# period of the design file, in both modes.
[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]
vars = { CLK_PERIOD_PS = "740.7" }

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]
vars = { CLK_PERIOD_PS = "740.7" }

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "fakeram7_256x32"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan, stitched after global placement and stitched again along the clock tree before repair"

[[allow]]
what = "unread_input"
names = ["apb_pstrb[3]", "apb_pwdata[4]", "apb_pwdata[5]", "apb_pwdata[6]", "apb_pwdata[7]", "apb_pwdata[12]", "apb_pwdata[13]", "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]", "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]", "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]", "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]"]
reason = "CONFIG holds k in bits 3:0, npm in 11:8 and ns in 19:16, and no other register is writable, so the other write data bits and the fourth strobe are ignored"

# clock-domain crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_apb_bridge.request", "u_apb_bridge.acknowledge"]
reason = "request and acknowledge of the four-phase handshake, each through two flops"

[[crossing]]
scheme = "reset"
from = ["u_apb_reset.run[2]", "u_core_reset.run[2]"]
reason = "each domain's synchronized reset state enters the other domain through two flops"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.held_write", "u_apb_bridge.held_addr", "u_apb_bridge.held_wdata", "u_apb_bridge.held_strb"]
reason = "access held in the apb domain from the request until the acknowledge, and used in the core only after the synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_apb_bridge.rdata_held", "u_apb_bridge.error_held"]
reason = "result held in the core from the acknowledge until the next request, and sampled in the apb domain only after the synchronized acknowledge"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_out_unit.out_valid"]
modes = ["func"]
reason = "asynchronous clear of the weight valid register, so that wgt_tvalid is low at every clk edge that sees rst_n low; its release is not sampled, because the synchronized port reset holds the register low at the two clk edges that can first see it (asserted in make four-state)"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "asynchronous reset ports, each into its own three-flop synchronizer and into the other domain's reset state synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_apb_bridge.u_core_reset_sync.stage"]
modes = ["shift"]
reason = "with the bypass on, the core reset port reaches the apb domain only through its reset state synchronizer"

[[crossing]]
scheme = "reset"
from = ["apb_rst_n"]
to = ["u_apb_bridge.u_bridge_reset_sync.stage"]
modes = ["shift"]
reason = "with the bypass on, the apb reset port reaches the core only through its reset state synchronizer"

[power]
workload = "test=workload"

# The drop of the chip's grid above the block adds to the block's own, and the
# specification's 3% per rail covers both. The block keeps at most 2.1% per
# rail, measured from its M9 pins, so that at least 0.9% stays for the chip's
# grid (doc/plan.rst "Power grid").
[[goal]]
figure = "ir_drop_pct"
max = 2.1

# Clock gate enables stuck at 1 change no port output, so the sign-off
# mutants can't catch them. The bench's own idle checks read the enables
# and must fail on each.
[[fault]]
name = "bank_gate_stuck"
patch = "tests/cases/gate_bank_stuck.patch"
command = "tb/run.sh idle"
says = "clock gate u_mac_array.u_store.u_bank1_gate"

[[fault]]
name = "lane_gates_stuck"
patch = "tests/cases/gate_lanes_stuck.patch"
command = "tb/run.sh idle"
says = "u_lane.u_lane_gate enabled"

[[fault]]
name = "lane0_gate_stuck"
patch = "tests/cases/gate_lane0_stuck.patch"
command = "tb/run.sh idle"
says = "clock gate u_mac_array.g_lane[0].u_lane.u_lane_gate"

[[fault]]
name = "activity_stuck"
patch = "tests/cases/gate_activity_stuck.patch"
command = "tb/run.sh idle"
says = "clock gate u_mac_array.u_control_gate"

[[fault]]
name = "control_gate_stuck"
patch = "tests/cases/gate_enable_stuck.patch"
command = "tb/run.sh idle"
says = "clock gate u_mac_array.u_control_gate"

# The update clamp of release 1.1 differs from this release's only in
# writing -32768, which the saturate run drives through the ports.
[[fault]]
name = "sat16_asymmetric"
patch = "tests/cases/sat16_asymmetric.patch"
command = "tb/run.sh saturate"
says = "expected tdata"

[[fault]]
name = "arith_client_stuck"
patch = "tests/cases/arith_client_stuck.patch"
command = "tb/run.sh reports_sets"
says = "did not finish within"
