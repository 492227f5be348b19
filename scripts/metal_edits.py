"""The connections that release 1.3.1's change makes, from the cone and its binding.

Writes the edit list that the layout stage applies, the list of nets whose
pins change, and a copy of the netlist with the same edits for the proof.
"""
import argparse
import json
import re
import sys

import netlist_lib

REVISION_BITS = 0x03  # revision 0x01 to 0x02


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libraries", required=True)
    parser.add_argument("--cone", required=True)
    parser.add_argument("--binding", required=True)
    parser.add_argument("--edits", required=True, help="edit list for the layout")
    parser.add_argument("--nets", required=True, help="nets whose pins change, one a line")
    parser.add_argument("--out", required=True, help="netlist with the edits, for the proof")
    parser.add_argument("--def", dest="def_path", required=True, help="the start's layout, for the cells' places")
    parser.add_argument("--slack", required=True, help="setup slack of each split point's candidates on the start")
    parser.add_argument("--register", required=True,
                        help="the mask register's name in the patched RTL's synthesis, which the proof's copy gives the bound flop")
    args = parser.parse_args()

    library = netlist_lib.Library(open(args.libraries).read().split())
    netlist = netlist_lib.Netlist(args.netlist, library.outputs())
    cone = json.load(open(args.cone))
    binding = dict(line.split() for line in open(args.binding) if line.strip())
    cluster = binding.pop("cluster")
    tie = f"spare_{cluster}_low"

    # ROLE OUTPUTS
    # The flop keeps its QN on the scan chain, and that net is the mask's
    # complement. Each gate drives a new net of its role's name.
    output_net = {}
    for role in cone["roles"]:
        inst = binding.get(role["role"])
        if inst not in netlist.instances:
            sys.exit(f"EDITS role {role['role']} is bound to {inst}, which the netlist lacks")
        cell, pins = netlist.instances[inst]
        if not cell.lower().startswith(role["kind"]):
            sys.exit(f"EDITS role {role['role']} wants a {role['kind']}, and {inst} is a {cell}")
        if role["output"] == "QN":
            output_net[role["role"]] = pins["QN"]
        else:
            if pins.get(role["output"]):
                sys.exit(f"EDITS spare {inst} already drives {pins[role['output']]}")
            output_net[role["role"]] = f"metal_{role['role']}"

    # TAPS
    # A traced signal with several nets of its function is taken from the
    # one whose driver stands nearest the cluster.
    places = component_places(args.def_path)
    cluster_cells = [places[inst] for inst in binding.values()]
    center = (sum(x for x, y in cluster_cells) / len(cluster_cells), sum(y for x, y in cluster_cells) / len(cluster_cells))
    for name, traced in cone["traced"].items():
        if name not in ("read_bit_n", "event_n") and len(traced.get("candidates", [])) > 1:
            distance = lambda candidate: abs(places[candidate["driver"]][0] - center[0]) + abs(places[candidate["driver"]][1] - center[1])
            nearest = min(traced["candidates"], key=lambda candidate: (distance(candidate), candidate["depth"], candidate["net"]))
            traced["net"] = nearest["net"]
            print(f"EDITS {name} from {nearest['net']}, driven {distance(nearest) / 1000:.1f} um from the cluster")

    # SPLIT POINTS
    # The change adds a gate and a detour to the cluster in series with the
    # split net, so it is made where the start has the most setup slack.
    slacks = {}
    for line in open(args.slack):
        words = line.split()
        if len(words) == 3 and words[0] == "SLACK":
            slacks[words[1]] = float(words[2])
    for name in ("read_bit_n", "event_n"):
        candidates = cone["traced"][name]["candidates"]
        missing = [candidate["net"] for candidate in candidates if candidate["net"] not in slacks]
        if missing:
            sys.exit(f"EDITS no slack for {' '.join(missing)}")
        best = max(candidates, key=lambda candidate: (slacks[candidate["net"]], -candidate["depth"]))
        cone["traced"][name]["net"] = best["net"]
        listed = ", ".join(f"{candidate['net']} {slacks[candidate['net']]:.1f}" for candidate in candidates)
        print(f"EDITS {name} split at {best['net']}, {slacks[best['net']]:.1f} ps of setup slack at SS on the start ({listed})")

    def source(name):
        kind, key = name.split(":")
        if kind == "role":
            return output_net[key]
        return cone["traced"][key]["net"]

    edits = []  # (instance, pin, old net, new net)
    for role in cone["roles"]:
        inst = binding[role["role"]]
        cell, pins = netlist.instances[inst]
        for pin, name in role["inputs"].items():
            if pins.get(pin) != tie:
                sys.exit(f"EDITS spare {inst} pin {pin} is on {pins.get(pin)}, not on its tie {tie}")
            edits.append((inst, pin, tie, source(name)))
        if role["output"] != "QN":
            edits.append((inst, role["output"], None, output_net[role["role"]]))
        for pin, net in pins.items():
            if net == tie and pin not in role["inputs"]:
                sys.exit(f"EDITS spare {inst} pin {pin} stays on its tie")

    # SPLITS
    # A traced net's loads inside the register's cone move to the new net.
    for split in cone["splits"]:
        net = source(split["net"])
        register = [name for name in netlist.instances if name.split("$")[0] == split["register"]]
        if len(register) != 1:
            sys.exit(f"EDITS no single register {split['register']}")
        inside = cone_outputs(netlist, library, netlist.instances[register[0]][1]["D"])
        moved = []
        for inst, pin in netlist.loads.get(net, []):
            cell, pins = netlist.instances[inst]
            outputs = {pins.get(output) for output in library.functions.get(cell, {})}
            if inst == register[0] or outputs & inside:
                moved.append((inst, pin))
        if not moved:
            sys.exit(f"EDITS {net} has no load in the cone of {split['register']}")
        for inst, pin in moved:
            edits.append((inst, pin, net, output_net[split["role"]]))

    # REVISION
    # Each moved bit's net goes to the other tie of its pair.
    for bit in range(8):
        if not REVISION_BITS >> bit & 1:
            continue
        high = f"u_regs.u_revision.g_bit[{bit}].u_high"
        low = f"u_regs.u_revision.g_bit[{bit}].u_low"
        high_net = netlist.instances[high][1].get("H")
        low_net = netlist.instances[low][1].get("L")
        if not high_net or not low_net:
            sys.exit(f"EDITS revision bit {bit} lacks a net on one of its ties")
        edits.append((high, "H", high_net, low_net))
        edits.append((low, "L", low_net, high_net))

    # WRITE
    changed = sorted({net for edit in edits for net in edit[2:] if net})
    with open(args.edits, "w") as out:
        for inst, pin, old, new in edits:
            out.write(f"connect {inst} {pin} {new}\n")
    with open(args.nets, "w") as out:
        out.write("".join(f"{net}\n" for net in changed))
    write_netlist(netlist, edits, output_net, args.out, binding["mask"], args.register)
    print(f"EDITS {len(edits)} pin connections on {len(changed)} nets, "
          f"{sum(1 for net in changed if net.startswith('metal_'))} of them new, cluster {cluster}")


def component_places(path):
    places = {}
    section = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("COMPONENTS"):
                section = True
            elif line.startswith("END COMPONENTS"):
                break
            elif section:
                match = re.match(r"\s*-\s+(\S+)\s+\S+.*?\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", line)
                if match:
                    places[match.group(1).replace("\\", "")] = (int(match.group(2)), int(match.group(3)))
    return places


def cone_outputs(netlist, library, d_net):
    """Gate outputs in the cone of a D pin, the D net included."""
    found = set()
    stack = [d_net]
    while stack:
        net = stack.pop()
        driver = netlist.driver.get(net)
        if net in found or driver is None:
            continue
        cell = netlist.instances[driver[0]][0]
        if cell in library.sequential or not library.functions.get(cell):
            continue
        found.add(net)
        stack.extend(source for pin, source in netlist.instances[driver[0]][1].items() if pin != driver[1])
    return found


def write_netlist(netlist, edits, output_net, path, flop, register):
    """The proof's copy. The equivalence proof found no pairing of registers
    while the mask's flop kept its spare name, so the copy gives it the
    register's name; names carry no function."""
    text = netlist.text
    header_end = text.index(");") + 2
    changes = {}
    for inst, pin, old, new in edits:
        changes.setdefault(inst, []).append((pin, new))
    pieces = []
    position = header_end
    for match in netlist_lib.INSTANCE.finditer(text, header_end):
        name = match.group(2)
        name = name[1:] if name.startswith("\\") else name
        if name not in changes:
            continue
        body = match.group(3)
        for pin, new in changes[name]:
            escaped = f"\\{new} " if re.search(r"[^\w]", new) else new
            pattern = re.compile(r"\.%s\(\s*[^()]*?\s*\)" % pin)
            if pattern.search(body):
                body = pattern.sub(f".{pin}({escaped})", body, count=1)
            else:
                body = body.rstrip() + f",\n    .{pin}({escaped})"
        pieces.append((match.start(3), match.end(3), body))
    for start, end, body in sorted(pieces, reverse=True):
        text = text[:start] + body + text[end:]
    declaration = re.compile(r"^(\s*SDFHx1_ASAP7_75t_R\s+)%s(\s*\()" % re.escape(flop), re.M)
    if len(declaration.findall(text)) != 1:
        sys.exit(f"EDITS the bound flop {flop} is not declared once")
    text = declaration.sub(lambda match: f"{match.group(1)}\\{register} {match.group(2)}", text)
    wires = "".join(f" wire {net};\n" for net in sorted(set(output_net.values())) if net.startswith("metal_"))
    first_wire = text.index(" wire ")
    text = text[:first_wire] + wires + text[first_wire:]
    open(path, "w").write(text)


if __name__ == "__main__":
    main()
