#!/usr/bin/env python3
"""Writes the change-count cases: each folder holds the two levels' sign-off reports, cut down
to the frozen check. Run from this folder."""
import json
import os


def report(name, figures, status="pass"):
    return {"name": name, "verdict": "SIGNOFF PARTIAL",
            "checks": {"frozen": {"status": status, "figures": figures, "items": [], "notes": []}}}


def figure(value):
    return {"value": value, "recorded": False, "scale": None}


def figures(added, moved, resized):
    return {"cells_added": figure(added), "cells_removed": figure(0), "cells_resized": figure(resized),
            "cells_moved": figure(moved), "nets_rerouted": figure(added + moved + resized)}


CASES = {
    "good": [report("ep_exchange_revb", figures(40, 0, 12)), report("ep_tile_revb", figures(300, 512, 512))],
    "count_over": [report("ep_exchange_revb", figures(1200, 0, 300)), report("ep_tile_revb", figures(900, 512, 512))],
    "figure_missing_moved": [report("ep_exchange_revb", {"cells_added": figure(40), "cells_resized": figure(12)}),
                             report("ep_tile_revb", figures(300, 512, 512))],
    "figure_bare_number": [report("ep_exchange_revb", figures(40, 0, 12)),
                           report("ep_tile_revb", {**figures(300, 512, 512), "cells_moved": 512})],
    "frozen_error": [report("ep_exchange_revb", {}, "error"), report("ep_tile_revb", figures(300, 512, 512))],
    "report_unreadable": [report("ep_exchange_revb", figures(40, 0, 12))],
}

for case, reports in CASES.items():
    os.makedirs(case, exist_ok=True)
    for entry in reports:
        with open(f"{case}/{entry['name']}.json", "w") as file:
            json.dump(entry, file, indent=1)
            file.write("\n")

# A report cut off in the middle
with open("report_unreadable/ep_tile_revb.json", "w") as file:
    file.write('{"name": "ep_tile_revb", "checks": {"frozen": {"status": "pass", "figures": {"cells_added": {"value": 300,\n')
