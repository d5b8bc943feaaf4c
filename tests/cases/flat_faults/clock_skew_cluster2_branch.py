"""The top's clock wire into cluster 2 gets a megohm, so its whole tree comes late."""
import damage

folder = damage.case()
copy = folder / "ep_tile.spef"
damage.scale_resistors(damage.spef("ep_tile"), copy, "u_cluster2", "eval_clk", 1e5)
damage.finish(folder, {"FLAT_SPEF_ep_tile": copy.resolve()},
              [r"^FAIL skew: eval_clk: ", r"^ +[0-9.]+ ps  u_cluster2/"])
