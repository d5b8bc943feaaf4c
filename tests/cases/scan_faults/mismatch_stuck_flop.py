"""The tenth flop of chain 0 never shifts: its scan enable is tied low and its data high."""
import sys

from _netlist import Netlist, chain_flops

netlist = Netlist(sys.argv[1])
flop = chain_flops(netlist, 0, 10)[9]
netlist.connect(flop, "SE", "1'b0")
netlist.connect(flop, "D", "1'b1")
netlist.write(sys.argv[2])
print(f"{flop['name']}: stuck at QN 0")
