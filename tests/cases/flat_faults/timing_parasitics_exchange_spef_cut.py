"""The exchange's SPEF stops halfway, as if its extraction had been cut short."""
import damage

folder = damage.case()
source = damage.need(damage.spef("ep_exchange"))
nets = sum(line.startswith("*D_NET") for line in open(source, errors="replace"))
copy = folder / "ep_exchange.spef"
seen = 0
with open(source, errors="replace") as lines, open(copy, "w") as out:
    for line in lines:
        seen += line.startswith("*D_NET")
        if seen > nets // 2:
            break
        out.write(line)
damage.finish(folder, {"FLAT_SPEF_ep_exchange": copy.resolve()}, [r"^FAIL parasitics: "])
