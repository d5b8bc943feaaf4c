"""The scan enable of the tenth flop of chain 3 is left on a net that nothing drives."""
import sys

from _netlist import Netlist, chain_flops

netlist = Netlist(sys.argv[1])
flop = chain_flops(netlist, 3, 10)[9]
netlist.declare(["scan_fault_open"])
netlist.connect(flop, "SE", "scan_fault_open")
netlist.write(sys.argv[2])
print(f"{flop['name']}: SE open")
