#!/usr/bin/env python3
import argparse
import sys

from compare_wiring import differing, wiring_by_net
from hold_nets import (DefFile, Geometry, WiringError, canonical, default_lefs, read_lef, read_net_list,
                       record_name, record_parts, strip_wiring)


def fail(message, names=()):
    names = sorted(names)
    shown = " ".join(names[:20]) + (" ..." if len(names) > 20 else "")
    sys.exit(f"splice_nets: {message}" + (f": {shown}" if names else ""))


def records_by_name(def_file, section):
    # A port of a held net is marked special in the scratch design, which
    # says nothing of its shape or place.
    return {record_name(text): " ".join(text.split()).replace(" + SPECIAL", "")
            for _, _, text in def_file.records(section)}


def rule_spacing_faults(new_wiring, ruled_wiring, tech, rules):
    """Pairs of a new wire and a ruled net's wire closer than the rule's
    spacing, measured as the larger of the x and y gaps."""
    faults = set()
    for ruled_name, (rule, shapes) in ruled_wiring.items():
        by_layer = {}
        for layer, *box in shapes:
            spacing = rules.get(rule, {}).get(layer, (None, None, None))[2]
            if spacing and tech.layer_type.get(layer) == "ROUTING":
                by_layer.setdefault(layer, []).append((box, spacing))
        for name, wires in new_wiring.items():
            if name == ruled_name:
                continue
            for layer, *wire in wires:
                for box, spacing in by_layer.get(layer, ()):
                    gap_x = max(box[0] - wire[2], wire[0] - box[2], 0)
                    gap_y = max(box[1] - wire[3], wire[1] - box[3], 0)
                    if max(gap_x, gap_y) < spacing:
                        faults.add(f"{name} to {ruled_name} on {layer}")
    return sorted(faults)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--routed", required=True)
    parser.add_argument("--route", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    route = read_net_list(args.route)
    design = DefFile(args.def_path)
    routed = DefFile(args.routed)
    if routed.units != design.units:
        fail(f"the routed design has {routed.units} units a micron, not {design.units}")
    tech = read_lef(args.lef or default_lefs(), design.units)
    design_geometry = Geometry(tech, design)
    routed_geometry = Geometry(tech, routed)

    # CELLS AND PORTS
    for section in ("COMPONENTS", "PINS"):
        before = records_by_name(design, section)
        after = records_by_name(routed, section)
        moved = [name for name in set(before) | set(after) if before.get(name) != after.get(name)]
        if moved:
            fail(f"{len(moved)} {section.lower()} differ in the routed design", moved)

    # CHANGED NETS
    design_nets = {record_name(text): (start, end, text) for start, end, text in design.records("NETS")}
    routed_nets = {record_name(text): text for _, _, text in routed.records("NETS")}
    missing = [name for name in route if name not in design_nets]
    if missing:
        fail(f"not in {args.def_path}", missing)
    missing = [name for name in route if name not in routed_nets]
    if missing:
        fail("not routed as regular nets", missing)
    unrouted = []
    rejoined = []
    for name in route:
        connections, _, wiring = record_parts(routed_nets[name])
        # A net left with its driver alone (a split net's old stem, an open
        # revision tie) has nothing to route.
        if not wiring and len(connections) > 1:
            unrouted.append(name)
        if sorted(connections) != sorted(record_parts(design_nets[name][2])[0]):
            rejoined.append(name)
    if unrouted:
        fail("no wiring in the routed design", unrouted)
    if rejoined:
        fail("other pins in the routed design", rejoined)
    extra = [name for name, text in routed_nets.items() if name not in route and record_parts(text)[2]]
    if extra:
        fail("wired in the routed design though not listed", extra)

    # HELD NETS
    # Held nets are compared with their wiring in the input, which is what
    # the scratch design was made from, so a fault in either step shows.
    before = wiring_by_net(design, design_geometry, skip=route)
    after = wiring_by_net(routed, routed_geometry, skip=route)
    moved = differing(before, after)
    if moved:
        fail(f"{len(moved)} held nets have other metal in the routed design", moved)

    # RULE SPACING
    # A special net carries no non-default rule, so in the scratch design
    # the router kept only the default spacing from held clock wires, and
    # its checker does not measure the rule's own. The new wiring is held
    # to the rule's spacing from every net that has one.
    ruled = {}
    for name, (_, _, text) in design_nets.items():
        rule = record_parts(text)[1].get("NONDEFAULTRULE")
        if rule and name not in route:
            ruled[name] = (rule[0], design_geometry.flatten(design_geometry.net_items(text, special=False)))
    new_wiring = {name: routed_geometry.flatten(routed_geometry.net_items(routed_nets[name], special=False))
                  for name in route}
    crowded = rule_spacing_faults(new_wiring, ruled, tech, design_geometry.rules)
    if crowded:
        fail(f"{len(crowded)} pairs of nets are closer than a non-default rule allows", crowded)

    # VIAS
    added_vias = {}
    routed_vias = {record_name(text): text for _, _, text in routed.records("VIAS")}
    for name in route:
        for item in routed_geometry.net_items(routed_nets[name], special=False):
            if item[0] != "VIA":
                continue
            via = item[1]
            if via in design_geometry.vias or via in tech.vias:
                if via in routed_geometry.vias and routed_geometry.vias[via] != design_geometry.vias.get(via, tech.vias.get(via)):
                    fail(f"via {via} has another shape in the routed design")
            else:
                added_vias[via] = routed_vias[via]

    # SPLICE
    text = design.text
    pieces = []
    position = 0
    if added_vias:
        if "VIAS" not in design.sections:
            fail("the routed wiring needs vias, and the input has no VIAS section to add them to")
        header, body_start, body_end, _ = design.sections["VIAS"]
        count = len(design.records("VIAS")) + len(added_vias)
        pieces += [text[:header], f"VIAS {count} ;\n", text[body_start:body_end], "".join(added_vias.values())]
        position = body_end
    for name in sorted(route, key=lambda net: design_nets[net][0]):
        start, end, record = design_nets[name]
        _, _, design_wiring = record_parts(record)
        stripped = strip_wiring(record, design_wiring).rstrip()
        if not stripped.endswith(";"):
            raise WiringError(f"net {name}: record does not end with a semicolon")
        routed_text = routed_nets[name]
        _, _, routed_wiring = record_parts(routed_text)
        wiring = " ".join(routed_text[first:last].strip() for first, last in routed_wiring)
        pieces += [text[position:start], stripped[:-1].rstrip(), "\n      ", wiring, " ;\n"]
        position = end
    pieces.append(text[position:])
    with open(args.out, "w") as handle:
        handle.write("".join(pieces))

    # READ BACK
    spliced = DefFile(args.out)
    spliced_geometry = Geometry(tech, spliced)
    spliced_nets = {record_name(text): text for _, _, text in spliced.records("NETS")}
    for name in route:
        if canonical(spliced_geometry.flatten(spliced_geometry.net_items(spliced_nets[name], special=False))) != \
                canonical(routed_geometry.flatten(routed_geometry.net_items(routed_nets[name], special=False))):
            fail(f"net {name} reads back with other metal from {args.out}")
    print(f"splice_nets: {len(route)} nets spliced, {len(before)} held nets unchanged, "
          f"{len(ruled)} nets with a non-default rule kept at its spacing, {len(added_vias)} vias added")


if __name__ == "__main__":
    main()
