# Evaluation cluster partition: sign-off configuration
include = "signoff/ep_cluster.limits.toml"
design = "designs/ep_cluster.json"

[files]
synth = "build/ep_cluster/1_synth.v"
odb = "build/ep_cluster/6_final.odb"
gds = "build/ep_cluster/6_final.gds"

# Modes. The clock pin's driver is a file of its own, which the views for the top leave out.
[[mode]]
name = "func"
sdc = ["constraints/ep_partition_clock.sdc", "constraints/ep_cluster_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/ep_partition_clock.sdc", "constraints/ep_cluster_shift.sdc"]

# Port budgets, the project's own. Every port but clock and reset meets a register inside, so 70%
# of the period is left outside and a path between two partitions keeps 40% for the channel. The
# reset fans out unregistered and keeps 60% inside.
[[timing.port]]
name = ["eval_rst_n"]
modes = ["func"]
input_pct = [0.0, 40.0]

[[timing.port]]
name = ["*"]
input_pct = [0.0, 70.0]
output_pct = [0.0, 70.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

# SRAMs (the kit's models OR each write, so our own stand in)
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

# Scan, swapped in and stitched during placement
[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are added by the flow after synthesis, and functional mode holds scan_en and test_mode low"

# The cluster's clock gates take scan_en and its resets arrive synchronized, so the shared
# test_mode port is read by nothing here.
[[allow]]
what = "unread_input"
names = ["test_mode"]
reason = "the partitions share one test port list; the cluster has no synchronizer or test mux for test_mode to hold"
