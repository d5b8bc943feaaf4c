"""The tenth flop of chain 2 takes an inverted clock, so the chain shifts one clock early."""
import sys

from _netlist import Netlist, chain_flops

netlist = Netlist(sys.argv[1])
flop = chain_flops(netlist, 2, 10)[9]
clock = flop["pins"]["CLK"]
netlist.declare(["scan_fault_clock"])
netlist.add([f"INVx1_ASAP7_75t_R scan_fault_inverter (.A({clock}), .Y(scan_fault_clock));"])
netlist.connect(flop, "CLK", "scan_fault_clock")
netlist.write(sys.argv[2])
print(f"{flop['name']}: clock inverted")
