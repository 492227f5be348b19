"""The cone of release 1.3.1's change on a finished netlist of release 1.3.

CTRL.MASK_SATURATION is built from nets that the released netlist already
has. They have no names of their own, so each is found by tracing back from
the D pins of u_regs.run, u_regs.ack_rdata[1] and u_regs.errors[4] and
taking the net whose function is the one wanted. The new logic is written on
those nets in the spare pool's cell functions, as roles that the binding
gives to the cells of one cluster.
"""
import argparse
import json
import random
import sys

import netlist_lib

# ROLES
# The register is kept in a spare scan flop, whose only output is QN, so the
# cone reads the mask inverted. Each role's inputs name traced nets, request
# or spare outputs, or other roles.
ROLES = [
    ("mask", "sdfhx1", {"D": "role:mask_next"}, "QN"),
    ("write_select", "invx1", {"A": "traced:write_select_n"}, "Y"),
    ("mask_hold", "aoi22x1", {"A1": "role:write_select", "A2": "traced:write_data_n",
                              "B1": "traced:write_select_n", "B2": "role:mask"}, "Y"),
    ("mask_hold_n", "invx1", {"A": "role:mask_hold"}, "Y"),
    ("mask_next", "nor2x1", {"A": "traced:reset", "B": "role:mask_hold_n"}, "Y"),
    ("read_ctrl_n", "nand2x1", {"A": "traced:read_access", "B": "traced:ctrl_word"}, "Y"),
    ("read_word_n", "ao22x1", {"A1": "traced:read_bit_n", "A2": "role:read_ctrl_n",
                               "B1": "traced:read_bit_n", "B2": "role:mask"}, "Y"),
    ("event_n", "nand2x1", {"A": "traced:event", "B": "role:mask"}, "Y"),
]

# Nets whose loads in a register's cone move to a role's output.
SPLITS = [("traced:read_bit_n", "u_regs.ack_rdata[1]", "read_word_n"),
          ("traced:event_n", "u_regs.errors[4]", "event_n")]

ACCESS_EXEC = 2
WORD_CTRL = 1
PATTERNS = 8192


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--libraries", required=True, help="file listing the Liberty views")
    parser.add_argument("--out", required=True)
    parser.add_argument("--roles", required=True, help="text file of each role and the kind of spare cell it takes")
    parser.add_argument("--split-pins", required=True, help="text file of each split point's candidate nets and driver pins")
    args = parser.parse_args()

    library = netlist_lib.Library(open(args.libraries).read().split())
    netlist = netlist_lib.Netlist(args.netlist, library.outputs())
    cone = Cone(netlist, library)
    traced = cone.trace()
    json.dump({"netlist": args.netlist, "traced": traced, "roles": [
        {"role": role, "kind": kind, "inputs": inputs, "output": output} for role, kind, inputs, output in ROLES],
        "splits": [{"net": net, "register": register, "role": role} for net, register, role in SPLITS]},
        open(args.out, "w"), indent=2)
    with open(args.roles, "w") as roles:
        for role, kind, inputs, output in ROLES:
            roles.write(f"{role} {kind}\n")
    with open(args.split_pins, "w") as pins:
        for name in ("read_bit_n", "event_n"):
            for candidate in traced[name]["candidates"]:
                pins.write(f"{name} {candidate['net']} {candidate['driver']} {candidate['pin']}\n")
    print(f"CONE {len(ROLES) - 1} gates and one flop on {len(traced)} traced nets, written to {args.out}")


class Cone:
    def __init__(self, netlist, library):
        self.netlist = netlist
        self.library = library
        self.registers = {}
        for name, (cell, pins) in netlist.instances.items():
            if cell in library.sequential and "QN" in pins:
                self.registers[name.split("$")[0]] = name
        self.leaves = {}

    # NETLIST WALK
    def register(self, name):
        if name not in self.registers:
            sys.exit(f"CONE no register {name} in the netlist")
        return self.registers[name]

    def output_net(self, name):
        return self.netlist.instances[self.register(name)][1]["QN"]

    def is_leaf(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return True
        cell = self.netlist.instances[driver[0]][0]
        return cell in self.library.sequential or not self.library.functions.get(cell) or cell.startswith("TIE")

    def cone_nets(self, net, depth=0, found=None):
        """Every gate output in the cone of net, with its least depth from net."""
        found = {} if found is None else found
        if self.is_leaf(net) or found.get(net, 1e9) <= depth:
            return found
        found[net] = depth
        instance, pin = self.netlist.driver[net]
        for other, source in self.netlist.instances[instance][1].items():
            if other != pin:
                self.cone_nets(source, depth + 1, found)
        return found

    def support(self, net, memo):
        if net in memo:
            return memo[net]
        if self.is_leaf(net):
            result = frozenset([net])
        else:
            instance, pin = self.netlist.driver[net]
            result = frozenset().union(*[self.support(source, memo) for other, source
                                         in self.netlist.instances[instance][1].items() if other != pin])
        memo[net] = result
        return result

    def evaluate(self, net, values, ones, memo, replace=None):
        if replace and net in replace:
            return replace[net](self.evaluate(net, values, ones, memo))
        if net in values:
            return values[net]
        if net in memo:
            return memo[net]
        if self.is_leaf(net):
            raise KeyError(net)
        instance, pin = self.netlist.driver[net]
        cell, pins = self.netlist.instances[instance]
        inputs = {other: self.evaluate(source, values, ones, memo, replace) for other, source in pins.items() if other != pin}
        result = netlist_lib.evaluate(self.library.functions[cell][pin], inputs, ones)
        memo[net] = result
        return result

    # TRACING
    def trace(self):
        d_run = self.netlist.instances[self.register("u_regs.run")][1]["D"]
        d_read = self.netlist.instances[self.register("u_regs.ack_rdata[1]")][1]["D"]
        d_error = self.netlist.instances[self.register("u_regs.errors[4]")][1]["D"]
        run_cone = self.cone_nets(d_run)
        read_cone = self.cone_nets(d_read)
        error_cone = self.cone_nets(d_error)

        # Exhaustive over the request registers and the access state
        state = [self.output_net(f"u_regs.state[{bit}]") for bit in range(3)]
        write = self.output_net("u_apb.req_write")
        address = [self.output_net(f"u_apb.req_addr[{bit}]") for bit in range(2, 12)]
        reset_leaf = self.output_net("u_rst_sync.stage2")
        request = state + [write] + address + [reset_leaf]
        width = 1 << len(request)
        ones = (1 << width) - 1
        values = {}
        for index, net in enumerate(request):
            pattern = 0
            for row in range(width):
                if row >> index & 1:
                    pattern |= 1 << row
            values[net] = pattern
        # A register's value is the complement of its QN.
        value = {net: ones ^ values[net] for net in request}
        exec_state = ones
        for bit in range(3):
            exec_state &= value[state[bit]] if ACCESS_EXEC >> bit & 1 else ones ^ value[state[bit]]
        ctrl_word = ones
        for bit in range(10):
            ctrl_word &= value[address[bit]] if WORD_CTRL >> bit & 1 else ones ^ value[address[bit]]
        # Each signal may be taken from any of the three cones. Every net
        # with its function is a candidate, and the edits take the one
        # nearest the bound cluster.
        cones = {}
        for nets in (run_cone, read_cone, error_cone):
            for net, depth in nets.items():
                cones[net] = min(depth, cones.get(net, depth))
        wanted = {
            "write_select_n": ones ^ (exec_state & value[write] & ctrl_word),
            "ctrl_word": ctrl_word,
            "reset": ones ^ value[reset_leaf],
            "read_access": exec_state & (ones ^ value[write]),
        }
        traced = {}
        memo = {}
        supports = {}
        for name, function in wanted.items():
            found = []
            for net, depth in cones.items():
                if not self.support(net, supports) <= set(request):
                    continue
                if self.evaluate(net, values, ones, memo) == function:
                    found.append((depth, len(self.netlist.loads.get(net, [])), net))
            if not found:
                sys.exit(f"CONE no net of the cone has the function of {name}")
            found.sort()
            depth, loads, net = found[0]
            traced[name] = {"net": net, "depth": depth, "proof": f"exhaustive over {len(request)} inputs",
                            "candidates": [{"net": candidate, "depth": depth, "driver": self.netlist.driver[candidate][0]}
                                           for depth, loads, candidate in found]}
            print(f"TRACED {name}: {len(found)} nets, such as {net} ({self.describe(net)}) at depth {depth}, "
                  f"function proved over all {width} values of {len(request)} inputs: "
                  + " ".join(candidate for depth, loads, candidate in found))

        # Request data and event
        data = self.output_net("u_apb.req_wdata[1]")
        traced["write_data_n"] = {"net": data, "depth": 0, "proof": "output of u_apb.req_wdata[1]"}
        print(f"TRACED write_data_n: {data} ({self.describe(data)})")
        event_leaf = self.output_net("u_resample.err_saturation")

        # SPLIT POINTS
        # The net nearest the register's D pin at which the change can be
        # made is found by simulation: random values for every register of
        # the cone, with the request drawn from the mapped addresses.
        traced["read_bit_n"] = self.split_point(d_read, read_cone, "read_bit_n", kind="read", request=(
            state, write, address, reset_leaf), traced=traced)
        traced["event_n"] = self.split_point(d_error, error_cone, "event_n", kind="event", request=(
            state, write, address, reset_leaf), event_leaf=event_leaf)
        instance, pin = self.netlist.driver[traced["event_n"]["net"]]
        event = self.netlist.instances[instance][1]
        inputs = [source for other, source in event.items() if other != pin]
        if not self.netlist.instances[instance][0].startswith("INV") or len(inputs) != 1:
            sys.exit(f"CONE the saturation event {traced['event_n']['net']} is not driven by an inverter")
        traced["event"] = {"net": inputs[0], "depth": traced["event_n"]["depth"] + 1,
                           "proof": "input of the inverter that drives event_n"}
        print(f"TRACED event: {inputs[0]} ({self.describe(inputs[0])})")
        return traced

    def describe(self, net):
        driver = self.netlist.driver.get(net)
        if driver is None:
            return "port"
        return f"{self.netlist.instances[driver[0]][0]} {driver[0]}.{driver[1]}"

    def split_point(self, d_net, nets, name, kind, request, traced=None, event_leaf=None):
        state, write, address, reset_leaf = request
        randomizer = random.Random(1)
        width = PATTERNS
        ones = (1 << width) - 1
        support = self.support(d_net, {})
        values = {net: randomizer.getrandbits(width) for net in support}
        # Mapped words, with CTRL a quarter of the time
        words = [0, 1, 2, 3, 4, 5, 6, 7, 8, 9, 10, 12, 13, 14, 15, 16, 17, 0x200, 0x201, 0x3FF]
        rows = [1 if randomizer.random() < 0.25 else randomizer.choice(words) for _ in range(width)]
        for bit in range(10):
            pattern = 0
            for row, word in enumerate(rows):
                if not word >> bit & 1:
                    pattern |= 1 << row
            values[address[bit]] = pattern
        exec_rows = [randomizer.random() < 0.5 for _ in range(width)]
        for bit in range(3):
            pattern = 0
            for row in range(width):
                chosen = ACCESS_EXEC if exec_rows[row] else randomizer.randrange(8)
                if not chosen >> bit & 1:
                    pattern |= 1 << row
            values[state[bit]] = pattern
        values[reset_leaf] = randomizer.getrandbits(width) | randomizer.getrandbits(width)
        mask = randomizer.getrandbits(width)
        value = lambda net: ones ^ values[net]
        before = self.evaluate(d_net, values, ones, {})
        if kind == "read":
            exec_state = ones
            for bit in range(3):
                exec_state &= value(state[bit]) if ACCESS_EXEC >> bit & 1 else ones ^ value(state[bit])
            ctrl_word = ones
            for bit in range(10):
                ctrl_word &= value(address[bit]) if WORD_CTRL >> bit & 1 else ones ^ value(address[bit])
            term = exec_state & (ones ^ value(write)) & ctrl_word & mask
            target = before | (term & value(reset_leaf))
            change = lambda old: old & (ones ^ term)
            polarity = "inverted read word bit 1"
        else:
            masked = dict(values)
            masked[event_leaf] = values[event_leaf] | mask
            target = self.evaluate(d_net, masked, ones, {})
            change = lambda old: old | mask
            polarity = "inverted saturation event"
        if target == before:
            sys.exit(f"CONE the simulation never exercises {name}")
        found = []
        for net, depth in sorted(nets.items(), key=lambda item: (item[1], item[0])):
            if self.evaluate(d_net, values, ones, {}, replace={net: change}) == target:
                found.append((depth, net))
        if not found:
            sys.exit(f"CONE no net in the cone of {d_net} takes the change of {name}")
        depth, net = found[0]
        print(f"TRACED {name}: {' '.join(net for depth, net in found)}, the {polarity}: the change at any of them "
              f"gives the patched D function on {width} random values")
        return {"net": net, "depth": depth, "proof": f"split point found on {width} random values, proved with the netlist",
                "candidates": [{"net": net, "depth": depth, "driver": self.netlist.driver[net][0],
                                "pin": self.netlist.driver[net][1]} for depth, net in found]}


if __name__ == "__main__":
    main()
