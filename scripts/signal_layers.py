#!/usr/bin/env python3
"""Signal routing layers in the final DEF.

Every regular net's routed wires and vias must lie on Metal1 to Metal5 (the specification's
signal layers). The ports, which stand on the bond pads, and the special (supply) nets are not
judged here. Prints one line per net over the top layer, a summary, and exits 1 if any net is
over, 2 if the DEF has no routed regular net or a routing statement can't be read.

usage: signal_layers.py FINAL.def
"""
import re
import sys

ALLOWED = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5"}
# Vias of the kit's technology LEF by name: ViaN joins MetalN and MetalN+1, TopVia1 joins Metal5
# and TopMetal1, TopVia2 the two top metals. Vias that the DEF defines itself are read from its
# VIAS section.
TECH_VIA = re.compile(r"^(Via[1-4]|TopVia1|TopVia2)")
TECH_VIA_LAYERS = {
    "Via1": {"Metal1", "Metal2"}, "Via2": {"Metal2", "Metal3"}, "Via3": {"Metal3", "Metal4"},
    "Via4": {"Metal4", "Metal5"}, "TopVia1": {"Metal5", "TopMetal1"},
    "TopVia2": {"TopMetal1", "TopMetal2"},
}
LAYER_WORDS = {"ROUTED", "FIXED", "COVER", "NEW", "NOSHIELD"}


def read_sections(text):
    def section(name):
        match = re.search(r"^\s*%s\s+\d+\s*;(.*?)^\s*END\s+%s\b" % (name, name), text, re.S | re.M)
        return match.group(1) if match else None
    return section("VIAS"), section("NETS")


def def_via_layers(vias):
    layers = {}
    if not vias:
        return layers
    for entry in vias.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        name = words[1]
        found = set(re.findall(r"\+\s*RECT\s+(\S+)", entry)) | set(re.findall(r"\+\s*POLYGON\s+(\S+)", entry))
        match = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", entry)
        if match:
            found |= {match.group(1), match.group(3)}
        layers[name] = {layer for layer in found if not re.match(r"^(Via|TopVia|Cont)", layer)}
    return layers


def via_layers(name, own):
    if name in own:
        return own[name]
    match = TECH_VIA.match(name)
    if match:
        return TECH_VIA_LAYERS[match.group(1)]
    return None


def main():
    if len(sys.argv) != 2:
        print(__doc__)
        return 2
    text = open(sys.argv[1]).read()
    vias, nets = read_sections(text)
    if nets is None:
        print("FAIL no NETS section")
        return 2
    own = def_via_layers(vias)
    over = {}
    routed = 0
    unread = 0
    for entry in nets.split(";"):
        words = entry.split()
        if len(words) < 2 or words[0] != "-":
            continue
        net = words[1]
        if "ROUTED" not in words and "FIXED" not in words and "COVER" not in words:
            continue
        routed += 1
        for i, word in enumerate(words):
            layers = None
            if word in LAYER_WORDS and i + 1 < len(words):
                layers = {words[i + 1]}
            elif word == ")" and i + 1 < len(words) and words[i + 1] not in ("(", "NEW", "+", "RECT", "VIRTUAL", "MASK") \
                    and not words[i + 1].startswith(("(", "+")):
                layers = via_layers(words[i + 1], own)
                if layers is None:
                    print("UNREAD via %s on net %s" % (words[i + 1], net))
                    unread += 1
                    continue
            if layers:
                for layer in layers - ALLOWED:
                    over.setdefault(net, set()).add(layer)
    for net in sorted(over):
        print("FAIL %s on %s" % (net, ", ".join(sorted(over[net]))))
    print("signal layers: %d routed regular nets, %d above Metal5, %d unread vias" % (routed, len(over), unread))
    if not routed or unread:
        return 2
    return 1 if over else 0


if __name__ == "__main__":
    sys.exit(main())
