# ===========================================================================
# spef_drop_net.py
# A copy of a SPEF without one loaded net, for the flat timing check's
# bad input
# ===========================================================================

"""Copies a SPEF and leaves out the first net that a cell output drives
into at least one cell input. Prints the driver as INSTANCE/PIN, with the
SPEF's name map resolved, and fails if no such net is found."""

import re
import sys


def main(source, target):
    with open(source) as handle:
        text = handle.read()
    names = dict(re.findall(r"^(\*\d+)\s+(\S+)$", text.split("*PORTS", 1)[0], re.M))
    blocks = re.split(r"(?m)^(?=\*D_NET )", text)
    for index, block in enumerate(blocks):
        if not block.startswith("*D_NET "):
            continue
        connections = re.search(r"(?ms)^\*CONN\n(.*?)^\*(CAP|RES|END)", block)
        if not connections:
            continue
        pins = re.findall(r"^\*I\s+(\S+)\s+([IOB])", connections.group(1), re.M)
        drivers = [pin for pin, direction in pins if direction == "O"]
        loads = [pin for pin, direction in pins if direction == "I"]
        if len(drivers) == 1 and loads:
            instance, _, pin = drivers[0].rpartition(":")
            instance = names.get(instance, instance)
            with open(target, "w") as handle:
                handle.write("".join(blocks[:index] + blocks[index + 1:]))
            print(f"{instance}/{pin}")
            return 0
    print(f"spef_drop_net: no net driven by a cell output into a cell input in {source}", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main(*sys.argv[1:3]) if len(sys.argv) == 3 else "usage: spef_drop_net.py SOURCE TARGET")
