import argparse
import re
import sys
from collections import defaultdict

WIRE = re.compile(r"(?:ROUTED|NEW)\s+(\w+)\s+([^;]*?)(?=\s+NEW\s|\s*;|$)")


def read_wiring(path):
    # Net name -> layer -> set of segment texts, from the regular and special NETS sections.
    wiring = {}
    section = None
    net = None
    text = []
    with open(path) as handle:
        for line in handle:
            stripped = line.strip()
            if re.match(r"^(SPECIALNETS|NETS)\s+\d+", stripped):
                section = stripped.split()[0]
                continue
            if stripped.startswith("END ") and stripped.split()[1] in ("NETS", "SPECIALNETS"):
                section = None
                continue
            if section is None:
                continue
            if stripped.startswith("- "):
                net = (section, stripped.split()[1])
                text = [stripped]
            else:
                text.append(stripped)
            if stripped.endswith(";"):
                layers = defaultdict(set)
                for match in WIRE.finditer(" ".join(text)):
                    layers[match.group(1)].add(" ".join(match.group(2).split()))
                wiring[net] = layers
    if not wiring:
        raise ValueError("no NETS section in %s" % path)
    return wiring


def main():
    parser = argparse.ArgumentParser(description="Nets whose wiring differs between two DEFs, by layer.")
    parser.add_argument("before")
    parser.add_argument("after")
    arguments = parser.parse_args()
    before = read_wiring(arguments.before)
    after = read_wiring(arguments.after)
    changed = defaultdict(int)
    rerouted = 0
    for net in sorted(set(before) | set(after)):
        old = before.get(net, {})
        new = after.get(net, {})
        touched = [layer for layer in set(old) | set(new) if old.get(layer, set()) != new.get(layer, set())]
        if touched:
            rerouted += 1
        for layer in touched:
            changed[layer] += 1
    print("nets %d before, %d after, %d with other wiring" % (len(before), len(after), rerouted))
    for layer in sorted(changed, key=lambda name: (len(name), name)):
        print("layer %s: %d nets" % (layer, changed[layer]))
    return 0


if __name__ == "__main__":
    sys.exit(main())
