"""Damaged copies of the flat checks' inputs, shared by the fault cases."""

import os
import re
import sys
from pathlib import Path

PROCESS = {"slow": "SS", "fast": "FF"}


def setting(name, default):
    return os.environ.get(name) or default


def mode():
    return setting("FLAT_MODE", "func")


def corner():
    return setting("FLAT_CORNER", "slow")


def netlist(level):
    root = setting("FLAT_SIGNOFF", "build/signoff")
    return Path(setting(f"FLAT_NETLIST_{level}", f"{root}/{level}/layout/final.v"))


def spef(level):
    root = setting("FLAT_SIGNOFF", "build/signoff")
    return Path(setting(f"FLAT_SPEF_{level}", f"{root}/{level}/parasitics/{PROCESS[corner()]}.spef"))


def sdc():
    return Path(setting("FLAT_SDC", f"constraints/ep_tile_{mode()}.sdc"))


def case():
    """The output folder named on the command line."""
    if len(sys.argv) != 2:
        sys.exit(f"usage: {sys.argv[0]} OUTPUT_DIR")
    folder = Path(sys.argv[1])
    folder.mkdir(parents=True, exist_ok=True)
    return folder


def finish(folder, overrides, expected):
    """The check's environment for the damaged run, and the patterns its log must hold."""
    lines = [f"FLAT_MODE={mode()}", f"FLAT_CORNER={corner()}"]
    lines += [f"{name}={value}" for name, value in overrides.items()]
    (folder / "env").write_text("\n".join(lines) + "\n")
    (folder / "expect").write_text("\n".join(expected) + "\n")


def need(path):
    if not path.is_file():
        sys.exit(f"no input {path} to damage")
    return path


class Spef:
    """Header facts of a SPEF file: delimiter, bus brackets and the name map."""

    def __init__(self, path):
        self.path = need(path)
        self.delimiter = ":"
        self.names = {}
        with open(path, errors="replace") as file:
            in_map = False
            for line in file:
                if line.startswith("*D_NET"):
                    break
                if line.startswith("*DELIMITER"):
                    self.delimiter = line.split()[1]
                elif line.startswith("*NAME_MAP"):
                    in_map = True
                elif in_map and line.startswith("*PORTS"):
                    in_map = False
                elif in_map and re.match(r"\*\d+\s", line):
                    index, name = line.split(None, 1)
                    self.names[index] = name.strip()

    def plain(self, node):
        """A node's name with the map resolved and escapes removed."""
        head, found, tail = node.rpartition(self.delimiter)
        if not found:
            head, tail = node, ""
        head = self.names.get(head, head)
        name = f"{head}{found}{tail}"
        return name.replace("\\", "")


def scale_resistors(source, target, instance, port, factor):
    """Multiply every resistor that touches the node of an instance pin. Returns the count."""
    facts = Spef(source)
    pin = f"{instance}{facts.delimiter}{port}"
    scaled = 0
    section = ""
    with open(source, errors="replace") as lines, open(target, "w") as out:
        for line in lines:
            if line.startswith("*"):
                section = line.split()[0]
            elif section == "*RES":
                fields = line.split()
                if len(fields) == 4 and pin in (facts.plain(fields[1]), facts.plain(fields[2])):
                    fields[3] = ":".join(f"{float(value) * factor:g}" for value in fields[3].split(":"))
                    line = " ".join(fields) + "\n"
                    scaled += 1
            out.write(line)
    if not scaled:
        sys.exit(f"no resistor in {source} touches {pin}")
    return scaled
