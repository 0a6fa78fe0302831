# Sorotin-CSE top level: sign-off configuration
include = ["signoff/sorotin_cse.limits.toml", "flow/sorotin_cse/bumps.toml"]
design = "design.json"
patience = 6

# The routed hold ECO (variant eco) is signed off; -D variant=feed judges the
# routed base with the grid feed alone.
[vars]
variant = "eco"

[files]
synth = "build/sorotin_cse/results/asap7/sorotin_cse/base/1_2_yosys.v"
odb = "build/sorotin_cse/results/asap7/sorotin_cse/$variant/6_final.odb"
gds = "build/sorotin_cse/results/asap7/sorotin_cse/$variant/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/sorotin_cse_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/sorotin_cse_shift.sdc"]

[[macro]]
name = "fakeram_256x64"

[[macro]]
name = "cse_pll"
lef = "views/cse_pll/cse_pll.lef"
lib = { slow = "views/cse_pll/cse_pll_ss.lib", typical = "views/cse_pll/cse_pll_tt.lib", fast = "views/cse_pll/cse_pll_ff.lib" }
model = ["views/cse_pll/cse_pll_model.sv"]

# The partition's hand-off views, written by scripts/write_views.sh
[[macro]]
name = "cse_agent"
lef = "build/cse_agent/views/cse_agent.lef"
gds = "build/cse_agent/views/cse_agent.gds"
lib = { slow = "build/cse_agent/views/cse_agent_slow.lib", typical = "build/cse_agent/views/cse_agent_typical.lib", fast = "build/cse_agent/views/cse_agent_fast.lib" }
# The partition is signed off by its ECO's own configuration
report = "build/signoff/cse_agent_eco/report.json"

# Scan ports carry no data in functional mode; the integration notes give them
# 100 ps outside the block. In shift mode they are tester pins, 1 ns from the
# test clock's edges.
[[timing.port]]
name = "scan_*"
modes = ["func"]
input_ns = [0.0, 0.1]
output_ns = [0.0, 0.1]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
modes = ["shift"]
input_ns = [1.0, 1.0]
output_ns = [1.0, 1.0]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[timing.port]]
name = "*"
driver = "BUFx2_ASAP7_75t_R"
load_ff = 5

[[allow]]
what = "constant_output"
names = ["axi_awsize", "axi_arsize", "axi_awburst", "axi_arburst", "axi_awlock", "axi_arlock", "axi_awcache", "axi_arcache", "axi_awprot", "axi_arprot", "axi_awqos", "axi_arqos", "axi_awaddr[0]", "axi_awaddr[1]", "axi_awaddr[2]", "axi_awaddr[3]", "axi_awaddr[4]", "axi_awaddr[6]", "axi_awaddr[7]", "axi_awaddr[8]", "axi_araddr[0]", "axi_araddr[1]", "axi_araddr[2]", "axi_araddr[3]", "axi_araddr[4]", "axi_araddr[6]", "axi_araddr[7]", "axi_araddr[8]"]
reason = "the interface fixes size (32 bytes), burst (INCR), lock, cache (0b0011), prot and QoS; bursts start on 512-byte boundaries of a 4 KB aligned context, which synthesis proves for address bits 0 to 4 and 6 to 8"

[[allow]]
what = "unread_input"
names = ["axi_bid", "axi_rid[3]"]
reason = "write responses are counted, not matched by ID, and read IDs are 0 to 7 (one per agent), so bit 3 of the R ID is never set"

[[crossing]]
scheme = "reset"
from = ["rst_n", "rst_ref_n"]
modes = ["func"]
reason = "outside resets, asserted asynchronously and released through the core, reference and core-view reset synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_pll.lock"]
reason = "the PLL lock output has no clock and enters the reference root through the lock synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.cmd_req"]
reason = "four-phase command request from the reference side, synchronized on the core root"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_accept", "u_regs.ack_refuse", "u_axi.mem_outstanding", "u_regs.status_toggle", "u_clock_reset.u_reset_copy_spine.chain"]
reason = "core-side levels (command answer, memory port outstanding, STATUS word toggle, core reset released) read on the reference root through their own synchronizers"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.status_taken"]
reason = "the reference side's copy of the STATUS toggle, returned to the core root as the acknowledge of the word it took"

[[crossing]]
scheme = "qualified"
from = ["u_regs.cmd_code_ref", "u_regs.base_ref", "u_regs.remap_ref"]
reason = "command code, context base and remap table are held stable from before the request rises until the acknowledge, and the core side copies them only on the synchronized request. At PLL multipliers 1 to 3 they are held stable only while rst_ref_n stays high during a CMD write, because the reference reset clears them on a clk_ref edge that the copy can meet there"

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_hold"]
reason = "the STATUS word is held in the core domain from the flip of its toggle until the reference side's acknowledge returns, and the reference side captures it only on the synchronized toggle, so a read returns one whole word"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are swapped and stitched in the layout"
