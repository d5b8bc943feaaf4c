"""The channel wire from cluster 0's result bit 0 into the exchange gets a megohm."""
import damage

folder = damage.case()
copy = folder / "ep_tile.spef"
damage.scale_resistors(damage.spef("ep_tile"), copy, "u_exchange", "res_in[0]", 1e6)
damage.finish(folder, {"FLAT_SPEF_ep_tile": copy.resolve()},
              [r"^FAIL setup: ", r"^ +-[0-9.]+ ps  u_cluster0/\S+ -> u_exchange/"])
