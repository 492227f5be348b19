#!/usr/bin/env python3
import argparse
import sys

from hold_nets import DefFile, Geometry, canonical, default_lefs, read_lef, read_net_list, record_name


def wiring_by_net(def_file, geometry, skip=()):
    """Each net's metal and cuts, from regular and special wiring alike."""
    nets = {}
    for section, special in (("SPECIALNETS", True), ("NETS", False)):
        for _, _, text in def_file.records(section):
            name = record_name(text)
            if name in skip:
                continue
            if name in nets:
                raise SystemExit(f"{def_file.path}: net {name} is there twice")
            nets[name] = canonical(geometry.flatten(geometry.net_items(text, special)))
    return nets


def differing(first, second):
    return sorted(name for name in set(first) | set(second) if first.get(name, {}) != second.get(name, {}))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--before", required=True)
    parser.add_argument("--after", required=True)
    parser.add_argument("--route", required=True)
    parser.add_argument("--lef", action="append")
    args = parser.parse_args()

    route = read_net_list(args.route)
    before = DefFile(args.before)
    after = DefFile(args.after)
    tech = read_lef(args.lef or default_lefs(), before.units)
    first = wiring_by_net(before, Geometry(tech, before))
    second = wiring_by_net(after, Geometry(tech, after))

    changed = differing(first, second)
    listed = [name for name in changed if name in route]
    others = [name for name in changed if name not in route]
    unwired = sorted(name for name in route if not second.get(name))
    print(f"compare_wiring: {len(first)} and {len(second)} nets, {len(changed)} with other wiring, "
          f"{len(listed)} of the {len(route)} listed, {len(others)} not listed")
    for name in sorted(route):
        state = "changed" if name in listed else "same"
        if name in unwired:
            state += ", no wiring after"
        print(f"  listed {name}: {state}")
    for name in others[:50]:
        print(f"  NOT LISTED {name}: wiring differs")
    if others:
        sys.exit(f"compare_wiring: {len(others)} nets outside {args.route} have other wiring")


if __name__ == "__main__":
    main()
