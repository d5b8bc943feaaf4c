"""The cluster's clock root buffer drives its tree through ten thousand times the resistance."""
import re
import sys

import damage

folder = damage.case()
text = damage.need(damage.netlist("ep_cluster")).read_text()
root = re.search(r"^ BUF\w+ (\S+) \(\.A\(eval_clk\)", text, re.M)
if not root:
    sys.exit("no buffer takes eval_clk in the cluster netlist")
copy = folder / "ep_cluster.spef"
count = damage.scale_resistors(damage.spef("ep_cluster"), copy, root.group(1).lstrip("\\"), "Y", 1e4)
print(f"{count} resistors at {root.group(1)}/Y")
damage.finish(folder, {"FLAT_SPEF_ep_cluster": copy.resolve()},
              [r"^FAIL insertion: eval_clk: ", r"^ +[0-9.]+ ps  u_cluster[0-3]/"])
