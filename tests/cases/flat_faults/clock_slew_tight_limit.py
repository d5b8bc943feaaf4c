"""The constraints hold the eval clock's tree to a 20 ps transition, which no tree meets."""
import damage

folder = damage.case()
source = damage.need(damage.sdc()).resolve()
copy = folder / "tight_clock_slew.sdc"
copy.write_text(f"source {source}\nset_max_transition -clock_path 20 [get_clocks eval_clk]\n")
damage.finish(folder, {"FLAT_SDC": copy.resolve()}, [r"^FAIL slew: eval_clk: "])
