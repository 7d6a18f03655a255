#!/usr/bin/env python3
"""Netlist patch of an ECO: the changed registers' cones, from the patched synthesis into the released layout.

Nets are matched by function. Every net of the released synthesis, the patched synthesis and the released final
netlist gets a signature from 256 random patterns on the shared sources (input ports, register outputs and SRAM
outputs by name), with test_mode and scan_en at 0. A register whose next state, clear or preset differs between the
two syntheses has changed. Its cone is copied from the patched synthesis gate by gate, and a copy stops at any net
whose signature the final netlist already has, where it takes the nearest such net. Registers that the patched
synthesis no longer holds are listed for removal.
"""

import argparse
import hashlib
import json
import os
import re
import sys
from collections import defaultdict

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "tests", "scan"))
from trace_chains import CannotRun, Design, parse_function, parse_netlist, read_liberty, read_models  # noqa: E402

WIDTH = 256
MASK = (1 << WIDTH) - 1
HELD_LOW = ("test_mode", "scan_en")


def clean(path):
    return path.replace(".", "/")


def pattern(key):
    return int.from_bytes(hashlib.blake2b(key.encode(), digest_size=WIDTH // 8).digest(), "big")


# Liberty functions as Python code over signatures
def compile_tree(tree):
    kind = tree[0]
    if kind == "const":
        return "MASK" if tree[1] else "0"
    if kind == "var":
        return f"v[{tree[1]!r}]"
    if kind == "not":
        return f"(MASK ^ {compile_tree(tree[1])})"
    operator = {"and": "&", "or": "|", "xor": "^"}[kind]
    return f"({compile_tree(tree[1])} {operator} {compile_tree(tree[2])})"


class Functions:
    def __init__(self):
        self.cache = {}

    def get(self, text_or_tree):
        key = repr(text_or_tree)
        if key not in self.cache:
            tree = parse_function(text_or_tree) if isinstance(text_or_tree, str) else text_or_tree
            self.cache[key] = eval(f"lambda v: {compile_tree(tree)}", {"MASK": MASK})
        return self.cache[key]


FUNCTIONS = Functions()


class Signed:
    """A flattened netlist with a signature on every net."""

    def __init__(self, label, path, library):
        self.label = label
        self.library = library
        self.design = Design(parse_netlist(path), library)
        design = self.design
        self.names = [clean(name) for name, _, _ in design.instances]
        self.by_name = {name: number for number, name in enumerate(self.names)}
        self.registers = {}
        for number, (_, cell, _) in enumerate(design.instances):
            model = library[cell]
            if model.state_kind in ("ff", "latch"):
                self.registers[self.names[number]] = number
        self.signature = {}
        self.sign()

    def source(self, net):
        drivers = self.design.drivers.get(net, [])
        if len(drivers) != 1:
            return ("none",)
        return drivers[0]

    def sign(self):
        design = self.design
        signature = self.signature
        for net in list(design.drivers) + list(design.loads):
            if net in signature:
                continue
            stack = [net]
            while stack:
                current = stack[-1]
                if current in signature:
                    stack.pop()
                    continue
                driver = self.source(current)
                if driver[0] == "const":
                    signature[current] = MASK if driver[1] == "1" else 0
                elif driver[0] == "port":
                    name = driver[1]
                    base = re.sub(r"\[\d+\]$", "", name)
                    signature[current] = 0 if base in HELD_LOW else pattern("port " + name)
                elif driver[0] == "none":
                    signature[current] = pattern(f"{self.label} undriven {current}")
                else:
                    number, pin = driver
                    model = self.library[design.instances[number][1]]
                    tree = model.function.get(pin)
                    if model.state_kind is not None or tree is None:
                        signature[current] = self.state_output(number, pin)
                    else:
                        inputs = {name: design.pin_net(number, name) for name in re.findall(r"v\['(\w+)'\]",
                                                                                          compile_tree(tree))}
                        missing = [n for n in inputs.values() if n is not None and n not in signature]
                        if missing:
                            stack.extend(missing)
                            continue
                        values = {name: (signature[n] if n is not None else 0) for name, n in inputs.items()}
                        signature[current] = FUNCTIONS.get(tree)(values)
                stack.pop()

    def state_output(self, number, pin):
        name = self.names[number]
        model = self.library[self.design.instances[number][1]]
        if model.state_kind is not None:
            # Register outputs are named by the register, so that Q and Q_N of one flop agree across netlists
            tree = model.function.get(pin)
            value = pattern("register " + name)
            if tree is not None and tree[0] == "var" and tree[1].endswith("N"):
                return MASK ^ value
            if tree is not None and tree[0] == "not":
                return MASK ^ value
            return value
        return pattern(f"output {name}/{pin}")

    def pin_signature(self, number, pin):
        net = self.design.pin_net(number, pin)
        return None if net is None else self.signature[net]

    def register_function(self, name):
        """Next state, clear and preset of a register, as signatures."""
        number = self.registers[name]
        model = self.library[self.design.instances[number][1]]
        values = {}
        for pin, way in model.direction.items():
            if way == "input":
                signature = self.pin_signature(number, pin)
                values[pin] = 0 if signature is None else signature
        state = pattern("register " + name)
        values["IQ"] = state
        values["IQN"] = MASK ^ state
        result = []
        for attribute in ("next_state", "data_in", "clear", "preset"):
            text = model.state.get(attribute)
            result.append(None if text is None else FUNCTIONS.get(text)(values))
        return result


def odb_name(name):
    return name.replace("[", "\\[").replace("]", "\\]")


def tcl_net(reference):
    kind, value = next(iter(reference.items()))
    if kind == "pin":
        return f"{{pin {{{odb_name(value[0])}}} {value[1]}}}"
    return f"{{{kind} {{{odb_name(value)}}}}}"


def write_tcl(path, final, changed, removed, gates, connections):
    """The patch as Tcl lists, in the database's names."""
    original = {name: final.design.instances[number][0] for name, number in final.by_name.items()}
    lines = ["# Generated by eco/irq_drop/cones.py from the released and patched netlists; do not edit", ""]
    lines.append("set eco_changed {")
    lines += [f"  {{{odb_name(original[name])}}}" for name in changed]
    lines += ["}", "", "set eco_removed {"]
    lines += [f"  {{{odb_name(original[name])}}}" for name in removed]
    lines += ["}", "", "set eco_gates {"]
    for gate in gates:
        inputs = " ".join(f"{pin} {tcl_net(net)}" for pin, net in gate["inputs"].items())
        lines.append(f"  {{{gate['name']} {gate['cell']} {gate['output']} {gate['net']} {{{inputs}}}}}")
    lines += ["}", "", "set eco_connections {"]
    for connection in connections:
        lines.append(f"  {{{{{odb_name(original[connection['instance']])}}} {connection['pin']} "
                     f"{tcl_net(connection['net'])}}}")
    lines += ["}", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--old-synth", required=True, help="released synthesis")
    parser.add_argument("--new-synth", required=True, help="synthesis of the patched RTL")
    parser.add_argument("--final", required=True, help="released final netlist")
    parser.add_argument("--locations", required=True, help="instance locations of the released layout (name x y)")
    parser.add_argument("--liberty", required=True)
    parser.add_argument("--models", nargs="+", required=True, help="SRAM models")
    parser.add_argument("--prefix", default="eco1", help="prefix of new instance and net names")
    parser.add_argument("--out", required=True, help="folder for the patch (patch.json) and its report")
    args = parser.parse_args()

    library = read_liberty(args.liberty)
    library.update(read_models(args.models))
    old = Signed("old", args.old_synth, library)
    new = Signed("new", args.new_synth, library)
    final = Signed("final", args.final, library)
    report = []

    # Registers that changed
    removed = sorted(set(old.registers) - set(new.registers))
    added = sorted(set(new.registers) - set(old.registers))
    changed = sorted(name for name in set(old.registers) & set(new.registers)
                     if old.register_function(name) != new.register_function(name))
    if added:
        raise CannotRun(f"the patched synthesis adds registers, which this script does not place: {added[:8]}")

    # The released final netlist must agree with the released synthesis register by register, or matching by
    # signature means nothing. The flow drops registers that drive nothing, so some are missing.
    missing = sorted(set(old.registers) - set(final.registers))
    common = sorted(set(old.registers) & set(final.registers))
    differing = [name for name in common if old.register_function(name)[:1] != final.register_function(name)[:1]
                 or old.register_function(name)[2:] != final.register_function(name)[2:]]
    if differing:
        raise CannotRun(f"final netlist against released synthesis: {len(differing)} registers differ "
                        f"({differing[:4]})")
    report.append(f"registers: {len(old.registers)} released, {len(new.registers)} patched, "
                  f"{len(final.registers)} final; the {len(common)} that the released synthesis and the final "
                  f"netlist share agree, and {len(missing)} were dropped by the flow")

    # Locations
    where = {}
    with open(args.locations) as handle:
        for line in handle:
            name, x, y = line.split()
            where[clean(name.replace("\\", ""))] = (float(x), float(y))

    # Final nets by signature, driven by a port or a cell
    index = defaultdict(list)
    for net, signature in final.signature.items():
        driver = final.source(net)
        if driver[0] == "port" or isinstance(driver[0], int):
            index[signature].append(net)

    def net_place(net):
        driver = final.source(net)
        if isinstance(driver[0], int):
            return where.get(final.names[driver[0]])
        return None

    # Cone of each changed register in the patched synthesis
    def cone(number, seen):
        stack = [number]
        while stack:
            current = stack.pop()
            cell = new.design.instances[current][1]
            for pin, way in library[cell].direction.items():
                if way != "input":
                    continue
                net = new.design.pin_net(current, pin)
                driver = new.source(net) if net is not None else ("none",)
                if isinstance(driver[0], int) and library[new.design.instances[driver[0]][1]].state_kind is None \
                        and driver[0] not in seen and library[new.design.instances[driver[0]][1]].function:
                    seen.add(driver[0])
                    stack.append(driver[0])
        return seen

    full_cone = set()
    for name in changed:
        cone(new.registers[name], full_cone)

    gates = []
    made = {}
    reused = {}

    def resolve(net, near):
        signature = new.signature[net]
        if net in made:
            return made[net]
        candidates = index.get(signature)
        if candidates:
            def distance(candidate):
                place = net_place(candidate)
                return float("inf") if place is None or near is None else \
                    abs(place[0] - near[0]) + abs(place[1] - near[1])
            choice = min(candidates, key=lambda c: (distance(c), c))
            reused[net] = choice
            driver = final.source(choice)
            if driver[0] == "port":
                return {"port": driver[1]}
            return {"pin": [final.design.instances[driver[0]][0], driver[1]]}
        driver = new.source(net)
        if not isinstance(driver[0], int):
            raise CannotRun(f"net {net} of the patched synthesis has no match and no gate to copy")
        number, pin = driver
        cell = new.design.instances[number][1]
        if library[cell].state_kind is not None:
            raise CannotRun(f"net {net} comes from register {new.names[number]}, which the final netlist lacks")
        name = f"{args.prefix}_{len(gates)}"
        output = {"new": f"{args.prefix}_net_{len(gates)}"}
        made[net] = output
        gate = {"name": name, "cell": cell, "from": new.names[number], "output": pin, "net": output["new"],
                "inputs": {}}
        gates.append(gate)
        for input_pin, way in library[cell].direction.items():
            if way == "input":
                gate["inputs"][input_pin] = resolve(new.design.pin_net(number, input_pin), near)
        return output

    connections = []
    for name in changed:
        if name not in final.registers:
            raise CannotRun(f"changed register {name} is not in the final netlist")
        number = new.registers[name]
        target = final.registers[name]
        cell = new.design.instances[number][1]
        near = where.get(name)
        for pin, way in library[cell].direction.items():
            if way != "input" or pin in ("CLK", "CLK_N", "GATE", "GATE_N"):
                continue
            wanted = new.pin_signature(number, pin)
            if pin not in library[final.design.instances[target][1]].direction:
                raise CannotRun(f"{name}: final cell has no pin {pin}")
            if final.pin_signature(target, pin) == wanted:
                continue
            connections.append({"instance": name, "pin": pin,
                                "net": resolve(new.design.pin_net(number, pin), near)})

    # Registers to remove and the final instances they are
    removal = []
    for name in removed:
        if name not in final.registers:
            raise CannotRun(f"removed register {name} is not in the final netlist")
        removal.append(name)

    os.makedirs(args.out, exist_ok=True)
    write_tcl(os.path.join(args.out, "patch.tcl"), final, changed, removal, gates, connections)
    patch = {"changed": changed, "removed": removal, "gates": gates, "connections": connections,
             "reused": {net: final_net for net, final_net in reused.items()}}
    with open(os.path.join(args.out, "patch.json"), "w") as handle:
        json.dump(patch, handle, indent=1)
    cells = defaultdict(int)
    for gate in gates:
        cells[gate["cell"]] += 1
    report += [
        f"changed registers: {len(changed)} ({' '.join(changed)})",
        f"removed registers: {len(removed)} ({' '.join(removed[:4])}{' ...' if len(removed) > 4 else ''})",
        f"cone of the changed registers in the patched synthesis: {len(full_cone)} gates",
        f"gates copied: {len(gates)} ({', '.join(f'{count} {cell}' for cell, count in sorted(cells.items()))})",
        f"nets taken from the final netlist: {len(reused)}",
        f"register pins reconnected: {len(connections)}",
    ]
    with open(os.path.join(args.out, "cones.txt"), "w") as handle:
        handle.write("\n".join(report) + "\n")
    print("\n".join(report))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CannotRun as error:
        print(f"cones: {error}")
        sys.exit(1)
