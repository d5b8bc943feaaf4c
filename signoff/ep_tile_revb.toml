# Tile top level, revision B: sign-off configuration
# Revision A's routed tile with the ring exit moved by ECO (eco/tile.tcl), on revision A's clusters
# and revision B's exchange.
include = "signoff/ep_tile_revb.limits.toml"
design = "design.json"

# Revision A's final views; -D reva=FOLDER reads them from a copy. The revision B tile and
# exchange folders can be pointed elsewhere too, as the headroom run does (eco/revb.mk).
[vars]
reva = "build"
tile = "build/ep_tile_revb"
exchange = "build/ep_exchange_revb"
exchange_run = "build/signoff/ep_exchange_revb"

[files]
synth = "$reva/ep_tile/1_synth.v"
odb = "$tile/6_final.odb"
gds = "$tile/6_final.gds"

# Modes. The functional SDC is revision A's with eco/ep_tile_func.patch applied by make.
[[mode]]
name = "func"
sdc = ["$tile/ep_tile_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ep_tile_shift.sdc"]

# Scan ports in functional mode, which the specification leaves open: half the period of the
# chain's clock, since the chains hold but their end flops still meet the pins
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_pct = [0.0, 50.0]
output_pct = [0.0, 50.0]

# SRAMs, inside the partitions (the kit's models OR each write, so our own stand in)
[[macro]]
name = "fakeram_256x128"
model = ["models/fakeram_256x128.v"]

[[macro]]
name = "fakeregfile_128x64"
model = ["models/fakeregfile_128x64.v"]

[[macro]]
name = "fakeram7_64x256"
model = ["models/fakeram7_64x256.v"]

[[macro]]
name = "fakeram7_64x28"
model = ["models/fakeram7_64x28.v"]

# Hardened partitions
[[macro]]
name = "ep_cluster"
lef = "$reva/ep_cluster/ep_cluster.lef"
gds = "$reva/ep_cluster/6_final.gds"
lib = { slow = "$reva/ep_cluster/ep_cluster_slow.lib", typical = "$reva/ep_cluster/ep_cluster_typical.lib", fast = "$reva/ep_cluster/ep_cluster_fast.lib" }
report = "build/signoff/ep_cluster/report.json"

[[macro]]
name = "ep_exchange"
lef = "$exchange/ep_exchange.lef"
gds = "$exchange/6_final.gds"
lib = { slow = "$exchange/ep_exchange_slow.lib", typical = "$exchange/ep_exchange_typical.lib", fast = "$exchange/ep_exchange_fast.lib" }
report = "$exchange_run/report.json"

# Scan, swapped in and stitched during placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and functional mode holds scan_en and test_mode low"

# Crossings. Shift needs no entries: with every scan enable high, the search leaves it out.
[[crossing]]
scheme = "reset"
from = ["eval_rst_n", "fabric_rst_n"]
modes = ["func"]
to = ["u_eval_rst_sync.stage1", "u_fabric_rst_sync.stage1", "u_eval_up_sync.stage1"]
reason = "each reset pin is taken only by the first stage of a two-flop synchronizer (ep_reset_sync, no asynchronous clear) on each clock that uses it, eval_rst_n also on fabric_clk as eval_up, so both its assertion and its release reach the logic at a clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["u_ahb_slave.req_q"]
reason = "handshake request from the fabric domain, taken by u_regs.u_req_sync"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.ack_q"]
reason = "handshake acknowledge from the eval domain, taken by u_ahb_slave.u_ack_sync"

[[crossing]]
scheme = "qualified"
from = ["u_ahb_slave.addr_q", "u_ahb_slave.write_q", "u_ahb_slave.wdata_q"]
reason = "transfer held in fabric registers while the request is high, captured behind u_regs.u_capture_gate once the synchronized request is seen"

[[crossing]]
scheme = "qualified"
from = ["u_regs.rsp_error_q", "u_regs.rsp_rdata_q"]
reason = "response held in eval registers while the acknowledge is high, taken in the fabric domain only with the synchronized acknowledge"

# The ECO moves the 512 ring_out pins along the south edge, in their order, and repairs by
# sizing and buffering. The clock tree, outline, ports and every other pin stay as routed.
[frozen]
start = "$reva/ep_tile/6_final.odb"
keep = ["clock_tree", "outline", "ports", "pins", "pin_order", "logic"]
except = ["ring_out*"]
reason = "revision B moves the ring exit to the east third of the south edge; ring_out pins move by design"
