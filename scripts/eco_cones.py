#!/usr/bin/env python3
"""Functional ECO patch from a frozen netlist and a resynthesized one"""

import argparse
import gzip
import hashlib
import random
import re
import sys
from collections import defaultdict

WIDTH = 4096
MASK = (1 << WIDTH) - 1
# A signature with fewer ones or zeros than this is too sparse to choose a cut.
SPARSE = 64
# Matches on at most this many inputs are checked on every pattern.
EXHAUSTIVE = 22


def report(message):
    print(f"eco_cones: {message}", flush=True)


def fail(message):
    print(f"eco_cones: FAIL {message}", flush=True)
    sys.exit(1)


# liberty
class Cell:
    def __init__(self, name):
        self.name = name
        self.inputs = []
        self.outputs = {}
        self.state = None
        self.inverted = False
        self.clock = None
        self.data = None
        self.gate = False


def compile_function(text, pins):
    expression = text.replace("!", "~").replace("*", "&").replace("+", "|")
    expression = re.sub(r"\b1\b", "MASK", expression)
    for pin in sorted(pins, key=len, reverse=True):
        expression = re.sub(rf"\b{pin}\b", f"values['{pin}']", expression)
    return compile(expression, text, "eval")


def read_liberty(paths):
    cells = {}
    for path in paths:
        opener = gzip.open if path.endswith(".gz") else open
        with opener(path, "rt") as handle:
            text = handle.read()
        for match in re.finditer(r"\n\s*cell\s*\(\s*\"?([\w$]+)\"?\s*\)\s*\{", text):
            name = match.group(1)
            start = match.end()
            depth = 1
            position = start
            while depth:
                opening = text.find("{", position)
                closing = text.find("}", position)
                if opening != -1 and opening < closing:
                    depth += 1
                    position = opening + 1
                else:
                    depth -= 1
                    position = closing + 1
            body = text[start:position]
            cell = Cell(name)
            functions = {}
            for pin in re.finditer(r"\bpin\s*\(\s*\"?([\w\[\]]+)\"?\s*\)\s*\{", body):
                head = body[pin.end():pin.end() + 4000]
                direction = re.search(r"direction\s*:\s*\"?(\w+)", head)
                if not direction:
                    continue
                if direction.group(1) == "input":
                    cell.inputs.append(pin.group(1))
                    if re.search(r"\bclock\s*:\s*true", head[:600]):
                        cell.clock = pin.group(1)
                else:
                    function = re.search(r"\bfunction\s*:\s*\"([^\"]*)\"", head[:600])
                    functions[pin.group(1)] = function.group(1) if function else None
            sequential = re.search(r"\b(ff|latch)\s*\(\s*\"?(\w+)\"?\s*,\s*\"?(\w+)\"?\s*\)\s*\{([^}]*)\}", body)
            if sequential:
                cell.state = (sequential.group(2), sequential.group(3))
                group = sequential.group(4)
                next_state = re.search(r"(next_state|data_in)\s*:\s*\"([^\"]*)\"", group).group(2)
                clocked = re.search(r"(clocked_on|enable)\s*:\s*\"([^\"]*)\"", group).group(2)
                cell.clock = clocked.strip("!() ")
                cell.data = "D" if "D" in cell.inputs else None
                values = {pin: 0 for pin in cell.inputs}
                if cell.data:
                    values[cell.data] = MASK
                cell.inverted = (eval(compile_function(next_state, cell.inputs), {"MASK": MASK}, {"values": values}) & 1) == 0
            elif "clock_gating_integrated_cell" in body or "statetable" in body:
                cell.gate = True
            pins = cell.inputs + (list(cell.state) if cell.state else [])
            for pin, function in functions.items():
                cell.outputs[pin] = compile_function(function, pins) if function else None
            cells[name] = cell
    return cells


# netlist
class Instance:
    def __init__(self, master, name):
        self.master = master
        self.name = name
        self.pins = {}


class Netlist:
    def __init__(self, path):
        with open(path) as handle:
            text = handle.read()
        text = re.sub(r"/\*.*?\*/", "", text, flags=re.S)
        text = re.sub(r"//[^\n]*", "", text)
        module = re.search(r"\bmodule\s+(\S+)\s*\((.*?)\);(.*?)\bendmodule", text, re.S)
        if not module:
            fail(f"{path}: no module")
        self.name = module.group(1)
        self.inputs = []
        self.outputs = []
        self.instances = {}
        body = module.group(3)
        for statement in self.statements(body):
            words = statement.split(None, 1)
            if not words:
                continue
            if words[0] in ("input", "output", "wire", "inout"):
                self.declare(words[0], words[1] if len(words) > 1 else "")
                continue
            if words[0] == "assign":
                fail(f"{path}: assign statements are not read: {statement[:80]}")
            match = re.match(r"(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$", statement, re.S)
            if not match:
                fail(f"{path}: unread statement: {statement[:80]}")
            instance = Instance(match.group(1), self.clean(match.group(2)))
            for pin in re.finditer(r"\.(\w+)\s*\(\s*(\{[^}]*\}|\\\S+\s|[^()\s]*)\s*\)", match.group(3)):
                net = pin.group(2).strip()
                if net.startswith("{"):
                    bits = [self.clean(bit) for bit in net[1:-1].split(",")]
                    for index, bit in enumerate(bits):
                        instance.pins[f"{pin.group(1)}[{len(bits) - 1 - index}]"] = bit
                elif net:
                    instance.pins[pin.group(1)] = self.clean(net)
            # Fill and tap cells have no pins and play no part.
            if instance.pins:
                self.instances[instance.name] = instance

    @staticmethod
    def statements(body):
        statement = []
        escaped = False
        for character in body:
            if character == "\\":
                escaped = True
            elif escaped and character.isspace():
                escaped = False
            if character == ";" and not escaped:
                yield "".join(statement).strip()
                statement = []
            else:
                statement.append(character)

    @staticmethod
    def clean(name):
        name = name.strip()
        return name[1:] if name.startswith("\\") else name

    def declare(self, kind, text):
        match = re.match(r"\s*(\[(\d+):(\d+)\])?\s*(.*)", text, re.S)
        names = [self.clean(name) for name in match.group(4).split(",") if name.strip()]
        for name in names:
            if match.group(1):
                high, low = int(match.group(2)), int(match.group(3))
                bits = [f"{name}[{index}]" for index in range(low, high + 1)]
            else:
                bits = [name]
            if kind == "input":
                self.inputs.extend(bits)
            elif kind == "output":
                self.outputs.extend(bits)


def seed_vector(name):
    """Random bits for one input, in groups with ones at 1/2, 1/8, 7/8, 1/64 and 63/64."""
    digest = hashlib.sha256(name.encode()).digest()
    generator = random.Random(digest)
    group = WIDTH // 8
    vector = 0
    for index, (ands, invert) in enumerate([(1, 0), (1, 0), (3, 0), (3, 1), (6, 0), (6, 1), (1, 0), (2, 0)]):
        bits = (1 << group) - 1
        for _ in range(ands):
            bits &= generator.getrandbits(group)
        if invert:
            bits ^= (1 << group) - 1
        vector |= bits << (index * group)
    return vector


class Signatures:
    """Evaluates every net of a netlist on the shared random inputs."""

    def __init__(self, netlist, cells):
        self.netlist = netlist
        self.cells = cells
        self.driver = {}
        self.loads = defaultdict(list)
        self.values = {}
        self.sequential = {}
        for instance in netlist.instances.values():
            cell = cells.get(instance.master)
            for pin, net in instance.pins.items():
                if cell and pin in cell.outputs:
                    self.driver[net] = (instance, pin)
                elif cell is None and self.is_output(instance, pin):
                    self.driver[net] = (instance, pin)
                else:
                    self.loads[net].append((instance, pin))
        for port in netlist.inputs:
            self.values[port] = seed_vector("port:" + port)
        self.values["1'b0"] = 0
        self.values["1'b1"] = MASK

    def is_output(self, instance, pin):
        return pin.split("[")[0] in self.macro_outputs.get(instance.master, ())

    macro_outputs = {}

    def kind(self, instance):
        cell = self.cells.get(instance.master)
        if cell is None:
            return "macro"
        if cell.state:
            return "register"
        if cell.gate:
            return "gate"
        if not cell.outputs:
            return "physical"
        return "logic"

    def value(self, net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.values:
                stack.pop()
                continue
            if current not in self.driver:
                # An undriven net reads 0, as in the sign-off's comparison.
                self.values[current] = 0
                stack.pop()
                continue
            instance, pin = self.driver[current]
            kind = self.kind(instance)
            if kind != "logic":
                self.values[current] = self.source(instance, pin, kind)
                stack.pop()
                continue
            cell = self.cells[instance.master]
            missing = [instance.pins[name] for name in cell.inputs
                       if name in instance.pins and instance.pins[name] not in self.values]
            if missing:
                stack.extend(missing)
                continue
            values = {name: self.values[instance.pins[name]] if name in instance.pins else 0 for name in cell.inputs}
            self.values[current] = eval(cell.outputs[pin], {"MASK": MASK}, {"values": values}) & MASK
            stack.pop()
        return self.values[net]

    def source(self, instance, pin, kind):
        if kind == "register":
            cell = self.cells[instance.master]
            state = seed_vector("register:" + instance.name)
            first = state ^ MASK if cell.inverted else state
            values = {name: 0 for name in cell.inputs}
            values[cell.state[0]] = first
            values[cell.state[1]] = first ^ MASK
            return eval(cell.outputs[pin], {"MASK": MASK}, {"values": values}) & MASK
        return seed_vector(f"{kind}:{instance.name}/{pin}")

    def support(self, net):
        """The register, port and macro inputs that a net depends on."""
        if not hasattr(self, "supports"):
            self.supports = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in self.supports:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                self.supports[current] = frozenset([current]) if current in self.netlist.inputs else frozenset()
                stack.pop()
                continue
            instance, pin = driver
            kind = self.kind(instance)
            if kind != "logic":
                self.supports[current] = frozenset([self.source_name(instance, pin, kind)])
                stack.pop()
                continue
            inputs = [instance.pins[name] for name in self.cells[instance.master].inputs if name in instance.pins]
            pending = [name for name in inputs if name not in self.supports]
            if pending:
                stack.extend(pending)
                continue
            self.supports[current] = frozenset().union(*[self.supports[name] for name in inputs])
            stack.pop()
        return self.supports[net]

    def source_name(self, instance, pin, kind):
        return f"register:{instance.name}" if kind == "register" else f"{kind}:{instance.name}/{pin}"

    def evaluate(self, net, assignment, mask):
        """A net's value with the given values of its support, one bit a pattern."""
        values = {}
        stack = [net]
        while stack:
            current = stack[-1]
            if current in values:
                stack.pop()
                continue
            driver = self.driver.get(current)
            if driver is None:
                values[current] = mask if current == "1'b1" else assignment.get(current, 0)
                stack.pop()
                continue
            instance, pin = driver
            kind = self.kind(instance)
            if kind != "logic":
                name = self.source_name(instance, pin, kind)
                if kind == "register":
                    cell = self.cells[instance.master]
                    state = assignment[name]
                    first = state ^ mask if cell.inverted else state
                    pins = {name_: 0 for name_ in cell.inputs}
                    pins[cell.state[0]] = first
                    pins[cell.state[1]] = first ^ mask
                    values[current] = eval(cell.outputs[pin], {"MASK": mask}, {"values": pins}) & mask
                else:
                    values[current] = assignment[name]
                stack.pop()
                continue
            cell = self.cells[instance.master]
            inputs = [instance.pins[name] for name in cell.inputs if name in instance.pins]
            pending = [name for name in inputs if name not in values]
            if pending:
                stack.extend(pending)
                continue
            pins = {name: values[instance.pins[name]] if name in instance.pins else 0 for name in cell.inputs}
            values[current] = eval(cell.outputs[pin], {"MASK": mask}, {"values": pins}) & mask
            stack.pop()
        return values[net]

    def sinks(self):
        """Inputs that end a cone: register data, macro and gate inputs, output ports."""
        result = {}
        for instance in self.netlist.instances.values():
            kind = self.kind(instance)
            if kind in ("register", "macro", "gate"):
                cell = self.cells.get(instance.master)
                clock = cell.clock if cell else None
                for pin, net in instance.pins.items():
                    if pin == clock or self.driver.get(net, (None, None))[0] is instance:
                        continue
                    if kind == "register" and pin in ("SI", "SE"):
                        continue
                    result[f"{instance.name}/{pin}"] = net
        for port in self.netlist.outputs:
            result[port] = port
        return result


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--start", required=True, help="frozen netlist")
    parser.add_argument("--new", required=True, help="resynthesized netlist")
    parser.add_argument("--liberty", nargs="+", required=True)
    parser.add_argument("--macro-liberty", nargs="*", default=[])
    parser.add_argument("--prefix", default="eco1_")
    parser.add_argument("--ignore-ports", nargs="*", default=[], help="output ports that the layout rewires (scan)")
    parser.add_argument("--scan-master", required=True, help="scan flop for new registers")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--removed", required=True, help="list of removed frozen cells")
    args = parser.parse_args()

    report(f"reading {len(args.liberty)} Liberty files")
    cells = read_liberty(args.liberty)
    for path in args.macro_liberty:
        with open(path) as handle:
            text = handle.read()
        name = re.search(r"\bcell\s*\(\s*\"?(\w+)", text).group(1)
        outputs = set()
        headers = list(re.finditer(r"\b(pin|bus)\s*\(\s*\"?(\w+)\"?\s*\)\s*\{", text))
        for index, header in enumerate(headers):
            end = headers[index + 1].start() if index + 1 < len(headers) else len(text)
            direction = re.search(r"direction\s*:\s*\"?(\w+)", text[header.end():end])
            if direction and direction.group(1) == "output":
                outputs.add(header.group(2))
        Signatures.macro_outputs[name] = outputs
    report(f"{len(cells)} cells, macros {sorted(Signatures.macro_outputs)}")

    start = Netlist(args.start)
    new = Netlist(args.new)
    report(f"frozen netlist {len(start.instances)} instances, new netlist {len(new.instances)}")
    unknown = sorted({instance.master for netlist in (start, new) for instance in netlist.instances.values()
                      if instance.master not in cells and instance.master not in Signatures.macro_outputs})
    if unknown:
        fail(f"masters without a view: {unknown}")
    if set(start.inputs) != set(new.inputs) or set(start.outputs) != set(new.outputs):
        fail("the ports differ")

    old = Signatures(start, cells)
    fresh = Signatures(new, cells)
    old_sinks = old.sinks()
    new_sinks = fresh.sinks()

    # registers by name
    old_registers = {name for name, instance in start.instances.items() if old.kind(instance) == "register"}
    new_registers = {name for name, instance in new.instances.items() if fresh.kind(instance) == "register"}
    added_registers = sorted(new_registers - old_registers)
    lost_registers = sorted(old_registers - new_registers)
    if lost_registers:
        fail(f"registers of the frozen netlist missing in the new one: {lost_registers[:10]}")
    for name in new_registers & old_registers:
        if cells[start.instances[name].master].inverted != cells[new.instances[name].master].inverted:
            fail(f"register {name} changed polarity")

    # Nets of the new netlist that depend on a new register never match a frozen
    # net, and every sink that depends on one counts as changed, since patterns
    # can miss a difference that only a rare input shows.
    tainted = {}

    def depends_on_new(net):
        stack = [net]
        while stack:
            current = stack[-1]
            if current in tainted:
                stack.pop()
                continue
            driver = fresh.driver.get(current)
            if driver is None:
                tainted[current] = False
                stack.pop()
                continue
            instance, _ = driver
            kind = fresh.kind(instance)
            if kind != "logic":
                tainted[current] = instance.name in added_registers
                stack.pop()
                continue
            inputs = [instance.pins[pin] for pin in cells[instance.master].inputs if pin in instance.pins]
            pending = [net_ for net_ in inputs if net_ not in tainted]
            if pending:
                stack.extend(pending)
                continue
            tainted[current] = any(tainted[net_] for net_ in inputs)
            stack.pop()
        return tainted[net]

    # changed sinks
    changed = []
    ignored = [re.compile(re.escape(pattern).replace(r"\*", ".*") + "$") for pattern in args.ignore_ports]
    for key, net in sorted(new_sinks.items()):
        instance_name = key.split("/")[0]
        if any(pattern.match(key) for pattern in ignored):
            continue
        if instance_name in added_registers or depends_on_new(net):
            changed.append(key)
            continue
        if key not in old_sinks:
            fail(f"sink {key} of the new netlist has no counterpart")
        if fresh.value(net) != old.value(old_sinks[key]):
            changed.append(key)
    report(f"{len(changed)} changed sinks, {len(added_registers)} new registers: {added_registers}")
    for key in changed:
        report(f"changed sink {key}")

    # old nets by signature
    # A changed sink's cone is copied from the new netlist back to the first
    # nets that some frozen net matches; the patched netlist is proved equal to
    # the new one afterwards, so a match only chooses where a cone stops.
    by_signature = {}
    for net in sorted(set(old.driver) | set(start.inputs)):
        instance = old.driver.get(net, (None, None))[0]
        if instance is not None and old.kind(instance) == "gate":
            continue
        signature = old.value(net)
        ones = bin(signature).count("1")
        if ones < SPARSE or ones > WIDTH - SPARSE:
            continue
        # Port nets come last, so that logic keeps to the port buffers, and
        # buffered copies after their sources.
        port = instance is None
        buffered = instance is not None and instance.master.startswith(("BUF", "HB"))
        rank = (port, buffered, net)
        if signature not in by_signature or rank < by_signature[signature][0]:
            by_signature[signature] = (rank, net)

    # copy the cones
    created = []
    net_map = {}
    counter = [0]

    def new_net():
        counter[0] += 1
        return f"{args.prefix}net_{counter[0]}"

    # A match of signatures is confirmed over every input pattern where the two
    # nets depend on few inputs, since a decode can differ on one pattern that
    # random patterns miss. Wider functions rest on the signatures, and the
    # equivalence check of the patched netlist decides.
    counts = defaultdict(int)

    def confirmed(new_net, old_net):
        names = sorted(fresh.support(new_net) | old.support(old_net))
        if len(names) > EXHAUSTIVE:
            counts["random"] += 1
            return True
        size = 1 << len(names)
        mask = (1 << size) - 1
        assignment = {}
        for index, name in enumerate(names):
            pattern = ((1 << (1 << index)) - 1) << (1 << index)
            length = 2 << index
            while length < size:
                pattern |= pattern << length
                length *= 2
            assignment[name] = pattern
        equal = fresh.evaluate(new_net, assignment, mask) == old.evaluate(old_net, assignment, mask)
        counts["exhaustive" if equal else "refuted"] += 1
        return equal

    def map_net(net):
        if net in net_map:
            return net_map[net]
        stack = [net]
        while stack:
            current = stack[-1]
            if current in net_map:
                stack.pop()
                continue
            signature = fresh.value(current)
            if signature in by_signature and not depends_on_new(current) \
                    and confirmed(current, by_signature[signature][1]):
                net_map[current] = by_signature[signature][1]
                stack.pop()
                continue
            driver = fresh.driver.get(current)
            if driver is None:
                fail(f"net {current} of the new netlist has no driver and no match")
            instance, pin = driver
            kind = fresh.kind(instance)
            if kind == "register" and instance.name in added_registers:
                net_map[current] = new_net()
                created.append(("output", instance.name, pin, net_map[current]))
                stack.pop()
                continue
            if kind != "logic":
                fail(f"net {current} from {kind} {instance.name}/{pin} has no match in the frozen netlist")
            cell = cells[instance.master]
            pending = [instance.pins[name] for name in cell.inputs if instance.pins[name] not in net_map]
            if pending:
                stack.extend(pending)
                continue
            counter[0] += 1
            name = f"{args.prefix}cell_{counter[0]}"
            output = new_net()
            connections = {name_: net_map[instance.pins[name_]] for name_ in cell.inputs}
            connections[pin] = output
            created.append(("cell", name, instance.master, connections, instance.name))
            net_map[current] = output
            stack.pop()
        return net_map[net]

    rewired = []
    for key in changed:
        target = map_net(new_sinks[key])
        rewired.append((key, target))

    # new registers
    new_register_cells = []
    for name in added_registers:
        instance = new.instances[name]
        cell = cells[instance.master]
        clock_net = instance.pins[cell.clock]
        siblings = sorted(other for other in new_registers & old_registers
                          if new.instances[other].pins.get(cells[new.instances[other].master].clock) == clock_net)
        if not siblings:
            fail(f"register {name}: no frozen register on its clock net {clock_net}")
        new_register_cells.append((name, siblings))

    # dead frozen gates
    removed_loads = set()
    for key, _ in rewired:
        if "/" in key:
            instance, pin = key.rsplit("/", 1)
            if instance in start.instances:
                removed_loads.add((instance, pin))
        else:
            fail(f"output port {key} changed; port rewiring is not supported")
    live_loads = defaultdict(int)
    for net, loads in old.loads.items():
        live_loads[net] = sum(1 for instance, pin in loads if (instance.name, pin) not in removed_loads)
    used = set(net_map.values())
    removed = []
    work = [net for net in old.loads if live_loads[net] == 0]
    work += [start.instances[instance].pins[pin] for instance, pin in removed_loads]
    seen = set()
    while work:
        net = work.pop()
        if net in seen or live_loads[net] > 0 or net in used or net in start.outputs:
            continue
        seen.add(net)
        driver = old.driver.get(net)
        if driver is None or old.kind(driver[0]) != "logic":
            continue
        instance = driver[0]
        outputs = [instance.pins[pin] for pin in cells[instance.master].outputs if pin in instance.pins]
        if any(live_loads[other] > 0 or other in used for other in outputs):
            continue
        removed.append(instance.name)
        for pin in cells[instance.master].inputs:
            if pin in instance.pins:
                upstream = instance.pins[pin]
                live_loads[upstream] -= 1
                if live_loads[upstream] == 0:
                    work.append(upstream)

    report(f"matches: {counts['exhaustive']} confirmed on every pattern, {counts['random']} on random patterns "
           f"alone, {counts['refuted']} refuted")
    report(f"{sum(1 for item in created if item[0] == 'cell')} cells copied, {len(removed)} frozen cells dead")

    # Tcl edits
    with open(args.tcl, "w") as handle:
        handle.write("# ECO edits written by scripts/eco_cones.py; do not edit\n")
        handle.write(f"# frozen netlist {args.start}, new netlist {args.new}\n\n")
        handle.write("set eco_new_cells {}\nset eco_new_nets {}\nset eco_touched_nets {}\n")
        handle.write("set eco_removed_cells {}\nset eco_new_registers {}\n\n")
        nets = sorted({net for item in created for net in ([item[3]] if item[0] == "output" else
                                                         [n for n in item[3].values() if n.startswith(args.prefix)])},
                      key=lambda text: int(text.rsplit("_", 1)[1]))
        handle.write("# nets\n")
        for net in nets:
            handle.write(f"eco_net {net}\n")
        handle.write("\n# new registers: name, master, siblings on its clock\n")
        for name, siblings in new_register_cells:
            handle.write(f"eco_register {{{name}}} {args.scan_master} {{{' '.join('{' + s + '}' for s in siblings)}}}\n")
        for item in created:
            if item[0] == "output":
                handle.write(f"eco_connect {{{item[1]}}} {item[2]} {item[3]}\n")
        handle.write("\n# copied cells: name, master, connections, source\n")
        for item in created:
            if item[0] == "cell":
                pins = " ".join(f"{pin} {{{net}}}" for pin, net in sorted(item[3].items()))
                handle.write(f"eco_cell {item[1]} {item[2]} {{{pins}}} {{{item[4]}}}\n")
        handle.write("\n# changed sinks\n")
        for key, target in rewired:
            instance, pin = key.rsplit("/", 1)
            handle.write(f"eco_connect {{{instance}}} {pin} {{{target}}}\n")
        handle.write("\n# dead frozen cells\n")
        for name in sorted(removed):
            handle.write(f"eco_remove {{{name}}}\n")
    with open(args.removed, "w") as handle:
        for name in sorted(removed):
            instance = start.instances[name]
            handle.write(f"{name} {instance.master}\n")
    report(f"wrote {args.tcl}")


if __name__ == "__main__":
    main()
