"""A buffer also drives the net between the tenth and eleventh flops of chain 0."""
import sys

from _netlist import Netlist, chain_flops

netlist = Netlist(sys.argv[1])
flop = chain_flops(netlist, 0, 11)[9]
netlist.add([f"BUFx2_ASAP7_75t_R scan_fault_driver (.A(scan_en), .Y({flop['pins']['QN']}));"])
netlist.write(sys.argv[2])
print(f"{flop['name']}: QN net has a second driver")
