"""The exchange's SPEF is not there."""
import damage

folder = damage.case()
damage.finish(folder, {"FLAT_SPEF_ep_exchange": folder / "absent" / "ep_exchange.spef"},
              [r"^FAIL missing: .*/absent/ep_exchange\.spef$"])
