"""The exchange's netlist names its module otherwise, so u_exchange links to nothing."""
import re
import sys

import damage

folder = damage.case()
text = damage.need(damage.netlist("ep_exchange")).read_text()
text, count = re.subn(r"^module ep_exchange\b", "module ep_exchange_rev", text, flags=re.M)
if count != 1:
    sys.exit("the exchange netlist has no module ep_exchange")
copy = folder / "ep_exchange.v"
copy.write_text(text)
damage.finish(folder, {"FLAT_NETLIST_ep_exchange": copy.resolve()}, [r"^FAIL unlinked: "])
