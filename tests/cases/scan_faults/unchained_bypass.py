"""Chain 1 skips its tenth flop, which shifts into itself, so the chain is one stage short."""
import sys

from _netlist import Netlist, chain_flops

netlist = Netlist(sys.argv[1])
before, skipped, after = chain_flops(netlist, 1, 11)[8:11]
netlist.connect(after, "SI", before["pins"]["QN"])
netlist.connect(skipped, "SI", skipped["pins"]["QN"])
netlist.write(sys.argv[2])
print(f"{skipped['name']}: left out of chain 1")
