# Satinwood-RCE sign-off configuration, ECO on the kit update
include = ["signoff/rce.limits.toml", "signoff/rce.bumps.toml"]
design = "design.json"
patience = 4

[files]
synth = "build/rce/results/asap7/rce/base/1_2_yosys.v"
odb = "build/rce/results/asap7/rce/eco/6_final.odb"
gds = "build/rce/results/asap7/rce/eco/6_final.gds"

# The kit update's Liberty, with the banned cells marked dont_use, and its
# extraction rules with the raised wire capacitance
[[corner]]
name = "SS"
role = "slow"
lib = ["build/kit/lib/*_SS_nldm_*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "TT"
role = "typical"
lib = ["build/kit/lib/*_TT_nldm_*"]
rcx = "build/kit/rcx_patterns.rules"

[[corner]]
name = "FF"
role = "fast"
lib = ["build/kit/lib/*_FF_nldm_*"]
rcx = "build/kit/rcx_patterns.rules"

# The ECO may size and buffer, and nothing else
[frozen]
start = "build/rce/results/asap7/rce/closed/6_final.odb"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the kit update is taken on the closed database without resynthesis or a new floorplan"

[[mode]]
name = "func"
sdc = ["constraints/rce_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/rce_shift.sdc"]

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0, test_mode = 0, scan_in = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after floorplanning and chains stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset_sync.stage"]
modes = ["func"]
reason = "the core reset enters only its two-flop synchronizer on clk, which passes assertion and release on a clock edge"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset_sync.stage"]
modes = ["func"]
reason = "the ring reset enters only its two-flop synchronizer on ring_clk, which passes assertion and release on a clock edge"

[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
to = ["u_core_reset_sync.stage", "u_ring_reset_sync.stage"]
modes = ["shift"]
reason = "the reset synchronizers are kept out of the scan chains and have no bypass, so in shift each reset still enters only its own synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.config_request", "u_ring_node.trig_request"]
to = ["u_config_sync.u_config_request_sync.stage", "u_config_sync.u_trig_request_sync.stage"]
reason = "request levels of the four-phase configuration handshake, held by the ring until it sees the acknowledge"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.core_ack"]
to = ["u_ring_node.u_ack_sync.stage"]
reason = "acknowledge level of the four-phase configuration handshake, held by the core until the request falls"

[[crossing]]
scheme = "synchroniser"
from = ["u_config_sync.core_ready"]
to = ["u_ring_node.u_ready_sync.stage"]
reason = "core-ready status level, read by the ring in STATUS and to start the resend after a core reset"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.committed_set"]
to = ["u_config_sync.config_bank0", "u_config_sync.config_bank1"]
reason = "the ring holds the committed set from its request until the acknowledge, and the bank clock gates open only on the synchronized config request and while the core is in reset, when the bank registers load their reset value and take nothing from the ring"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.trig_index", "u_ring_node.trig_word"]
to = ["u_config_sync.trig_wr_index", "u_config_sync.trig_wr_data"]
reason = "the ring holds the trig entry from its request until the acknowledge, and the trig clock gate opens only on the synchronized trig request and while the core is in reset. In reset the two registers can sample a changing trig entry without a qualifier, but that value is never used, because trig_wr_en is held low in reset and the first apply after the release reloads both registers on the edge that raises trig_wr_en"
