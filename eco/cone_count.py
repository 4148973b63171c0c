#!/usr/bin/env python3
import argparse
import collections
import hashlib
import re
import sys

OUTPUT_PINS = {"Y", "QN", "Q", "GCLK", "H", "L", "CON", "SN"}
SEQUENTIAL = re.compile(r"^(DFF|SDF|DHL|DLL|ASYNC)")
CLOCK_GATE = re.compile(r"^ICG")
STD_CELL = re.compile(r"_ASAP7_")
CELL_START = re.compile(r"^\s+([A-Za-z_][A-Za-z0-9_]*)\s+(\\\S+|[A-Za-z_][A-Za-z0-9_$\[\]]*)\s+\($")
PIN = re.compile(r"^\s+\.([A-Za-z0-9_]+)\((.*)\),?$")
ASSIGN = re.compile(r"^\s+assign\s+(.+?)\s*=\s*(.+);$")
PORT = re.compile(r"^\s+(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?(\S+);$")
TOKEN = re.compile(r"\\\S+(?:\s+\[\d+\])?|[A-Za-z_][A-Za-z0-9_$]*(?:\[\d+\])?|\d+'[bhd][0-9a-fA-FxzXZ]+")


def function_of(cell_type):
    """Cell type without drive strength and threshold voltage."""
    return re.sub(r"x[0-9p]+f?_ASAP7_75t_[A-Z]+$", "", cell_type)


def register_name(name):
    """Register name without yosys's flop-type suffix."""
    name = name.lstrip("\\").strip()
    return re.sub(r"\$_[A-Z0-9_]+_$", "", name)


def split_connection(text):
    """Bits of a pin connection, most significant first."""
    text = text.strip()
    if text.startswith("{"):
        text = text[1:-1]
    bits = []
    for token in TOKEN.findall(text):
        token = re.sub(r"\s+\[", "[", token.strip())
        match = re.match(r"(\d+)'([bhd])([0-9a-fA-FxzXZ]+)$", token)
        if match:
            width = int(match.group(1))
            value = int(match.group(3), {"b": 2, "h": 16, "d": 10}[match.group(2)])
            bits += [f"const{(value >> i) & 1}" for i in reversed(range(width))]
        else:
            bits.append(token.lstrip("\\"))
    return bits


class Netlist:
    def __init__(self, path, blackbox_outputs):
        self.cells = {}                       # name -> (type, {pin: [bits]})
        self.ports = {}                       # bit -> direction
        alias = {}
        current = None
        with open(path) as handle:
            for line in handle:
                line = line.rstrip("\n")
                if current is None:
                    match = CELL_START.match(line)
                    if match:
                        current = (match.group(1), match.group(2).lstrip("\\").strip(), {})
                        continue
                    match = PORT.match(line)
                    if match:
                        direction, high, low, name = match.groups()
                        name = name.lstrip("\\")
                        if high is None:
                            self.ports[name] = direction
                        else:
                            for i in range(int(low), int(high) + 1):
                                self.ports[f"{name}[{i}]"] = direction
                        continue
                    match = ASSIGN.match(line)
                    if match:
                        left = split_connection(match.group(1))
                        right = split_connection(match.group(2))
                        for a, b in zip(left, right):
                            alias[a] = b
                        continue
                else:
                    match = PIN.match(line)
                    if match:
                        current[2][match.group(1)] = split_connection(match.group(2))
                    elif line.strip() == ");":
                        self.cells[current[1]] = (current[0], current[2])
                        current = None

        def resolve(bit):
            seen = set()
            while bit in alias and bit not in seen:
                seen.add(bit)
                bit = alias[bit]
            return bit

        self.driver = {}                      # bit -> (cell, pin, index)
        self.loads = collections.defaultdict(list)
        self.inputs = {}                      # cell -> [(pin, index, bit)]
        for name, (cell_type, pins) in self.cells.items():
            outputs = OUTPUT_PINS if STD_CELL.search(cell_type) else blackbox_outputs.get(cell_type, {"rd_out"})
            ins = []
            for pin, bits in pins.items():
                bits = [resolve(b) for b in bits]
                pins[pin] = bits
                for index, bit in enumerate(bits):
                    if pin in outputs:
                        self.driver[bit] = (name, pin, index)
                    else:
                        ins.append((pin, index, bit))
                        self.loads[bit].append(name)
            self.inputs[name] = ins
        self.output_ports = [resolve(b) for b, d in self.ports.items() if d == "output"]
        self.output_port_names = {resolve(b): b for b, d in self.ports.items() if d == "output"}

    def kind(self, cell):
        cell_type = self.cells[cell][0]
        if not STD_CELL.search(cell_type):
            return "macro"
        if SEQUENTIAL.match(cell_type):
            return "register"
        if CLOCK_GATE.match(cell_type):
            return "gate"
        return "logic"

    @staticmethod
    def named(bit):
        """A net that carries an RTL name, which an ECO keeps and can tap."""
        return not bit.startswith("_") and "$" not in bit and not bit.startswith("const")

    def signatures(self, cut=False):
        """Function hash of every net. With cut, named nets are leaves of every other net."""
        memo = {}
        sys.setrecursionlimit(1000000)

        def net(bit):
            if bit in memo:
                return memo[bit]
            if bit.startswith("const"):
                return bit
            if bit not in self.driver:
                memo[bit] = "port:" + bit
                return memo[bit]
            cell, pin, index = self.driver[bit]
            kind = self.kind(cell)
            if cut and depth_named(bit):
                value = "name:" + bit
            elif kind == "register":
                value = "reg:" + register_name(cell) + ":" + pin
            elif kind == "macro":
                value = f"macro:{cell}:{pin}[{index}]"
            elif function_of(self.cells[cell][0]) in ("BUF", "INV"):
                memo[bit] = "loop:" + bit
                source = net(self.inputs[cell][0][2])
                if function_of(self.cells[cell][0]) == "BUF":
                    value = source
                else:
                    value = source[4:] if source.startswith("not:") else "not:" + source
            else:
                memo[bit] = "loop:" + bit
                parts = sorted(net(b) for _, _, b in self.inputs[cell])
                text = function_of(self.cells[cell][0]) + ":" + pin + "(" + ",".join(parts) + ")"
                if kind == "gate":
                    clocks = [b for p, _, b in self.inputs[cell] if p == "CLK"]
                    text += "@" + ",".join(net(b) for b in clocks)
                value = hashlib.sha1(text.encode()).hexdigest()[:16]
            memo[bit] = value
            return value

        def depth_named(bit):
            return self.named(bit) and bit not in computing

        computing = set()

        def local(bit):
            """Function of a named net itself, with other named nets as leaves."""
            computing.add(bit)
            memo.pop(bit, None)
            value = net(bit)
            computing.discard(bit)
            memo[bit] = "name:" + bit
            return value

        for bit in list(self.driver):
            net(bit)
        self.local = local
        return memo, net

    def endpoints(self, net):
        """Each register, gate, macro input and output port with the hash of its inputs."""
        result = {}
        for cell in self.cells:
            kind = self.kind(cell)
            if kind == "logic":
                continue
            key = register_name(cell) if kind == "register" else cell
            if kind == "gate":
                # a gate is named by the registers it clocks
                loads = []
                for pin, bits in self.cells[cell][1].items():
                    if pin == "GCLK":
                        loads = sorted(register_name(c) for c in self.loads[bits[0]])
                key = "gate:" + (loads[0] if loads else cell)
            for pin, index, bit in self.inputs[cell]:
                result[(kind, key, pin, index)] = (net(bit), cell, bit)
        for bit in self.output_ports:
            result[("port", self.output_port_names[bit], "", 0)] = (net(bit), None, bit)
        return result

    def cone(self, bits, stop=frozenset()):
        """Logic cells in the fan-in of bits, up to registers, gates, macros, ports and stop nets."""
        seen = set()
        stack = list(bits)
        first = set(bits)
        while stack:
            bit = stack.pop()
            if bit not in self.driver or (bit in stop and bit not in first):
                continue
            cell = self.driver[bit][0]
            if cell in seen or self.kind(cell) != "logic":
                continue
            seen.add(cell)
            stack += [b for _, _, b in self.inputs[cell]]
        return seen


def blackbox_ports(paths):
    outputs = {}
    for path in paths:
        text = open(path).read()
        match = re.search(r"module\s+(\w+)", text)
        names = set(re.findall(r"^\s*output\s+logic\s*(?:\[[^\]]+\]\s*)*(\w+)", text, re.M))
        outputs[match.group(1)] = names
    return outputs


def part_of(key):
    name = key[1] if key[0] != "port" else "port " + key[1]
    name = name.replace("gate:", "")
    parts = re.split(r"\.", name)
    head = parts[0]
    if head == "u_response" and len(parts) > 1:
        head += "." + parts[1]
    head = re.sub(r"\[\d+\]", "", head)
    if key[0] == "macro":
        head = key[1] + "." + key[2]
    return head


def main():
    parser = argparse.ArgumentParser(description=(
        "Cells that an ECO adds: the fan-in cones of the registers and nets that its patch adds "
        "or changes, traced to registers, ports and macros (full) and also to the nets of the "
        "base that it leaves alone (local). Registers are matched by name, and a net's function "
        "is hashed from its cell types (drive and threshold voltage removed) and its inputs, "
        "buffers and inverter pairs being transparent."))
    parser.add_argument("base")
    parser.add_argument("patched")
    parser.add_argument("--blackbox", action="append", default=[], help="RTL of a black-box module")
    parser.add_argument("--endpoints", required=True,
                        help="regular expression of the registers and nets that the patch changes")
    parser.add_argument("--exclude", default="^$",
                        help="regular expression of new registers and nets left out (logic that the "
                        "flow removes, kept only by the counting cuts)")
    parser.add_argument("--mux", default="", help="regular expression of multiplexer buses whose "
                        "select alone changes: only cells shared between their bits are counted")
    parser.add_argument("--list", action="store_true", help="list the changed endpoints")
    arguments = parser.parse_args()

    outputs = blackbox_ports(arguments.blackbox)
    base = Netlist(arguments.base, outputs)
    patched = Netlist(arguments.patched, outputs)
    # plain functions, to find the cone cells whose function the base already has
    base_plain = Netlist(arguments.base, outputs)
    patched_plain = Netlist(arguments.patched, outputs)
    base_functions = set(base_plain.signatures()[0].values())
    patched_functions = patched_plain.signatures()[0]
    _, base_net = base.signatures(cut=True)
    _, patched_net = patched.signatures(cut=True)
    base_points = base.endpoints(base_net)
    patched_points = patched.endpoints(patched_net)
    for netlist, points in ((base, base_points), (patched, patched_points)):
        for bit in netlist.driver:
            if netlist.named(bit) and netlist.kind(netlist.driver[bit][0]) == "logic":
                points[("net", bit, "", 0)] = (netlist.local(bit), None, bit)

    registers_base = {k[1] for k in base_points if k[0] == "register"}
    registers_patched = {k[1] for k in patched_points if k[0] == "register"}
    new_registers = {r for r in registers_patched - registers_base if not r.startswith("_")}
    renamed = {r for r in registers_patched - registers_base if r.startswith("_")}
    removed_registers = {r for r in registers_base - registers_patched if not r.startswith("_")}
    gates_base = {k[1] for k in base_points if k[0] == "gate"}
    gates_new = {k[1] for k in patched_points if k[0] == "gate"} - gates_base

    # changed: what the patch names, every new register and every new named net
    wanted = re.compile(arguments.endpoints)
    unwanted = re.compile(arguments.exclude)
    new_registers = {r for r in new_registers if not unwanted.search(r)}
    changed = {}
    for key, (signature, _, bit) in patched_points.items():
        name = key[1][5:] if key[0] == "gate" else key[1]
        fresh = (key[0] == "register" and key[1] in new_registers) \
            or (key[0] == "net" and key not in base_points)
        if (wanted.search(name) or fresh) and key[2] != "CLK" and not unwanted.search(name):
            changed[key] = bit
    mux_bits = []
    if arguments.mux:
        mux = re.compile(arguments.mux)
        mux_bits = [bit for key, bit in changed.items() if mux.search(key[1])]
        changed = {key: bit for key, bit in changed.items() if not mux.search(key[1])}
    uses = collections.Counter()
    for bit in mux_bits:
        uses.update(patched.cone([bit]))
    select = {cell for cell, count in uses.items() if count > 1}

    changed_nets = {bit for key, bit in changed.items() if key[0] == "net"}
    keep = {bit for bit in patched.driver if patched.named(bit) and bit in base.driver} - changed_nets
    full = patched.cone(changed.values()) | select
    local = patched.cone(changed.values(), stop=keep) | select
    changed_registers = {k[1] for k in changed if k[0] == "register"} - new_registers

    def fresh_cells(cells):
        """Cells whose output function no base net has."""
        result = set()
        for cell in cells:
            outputs = [b for p, bits in patched.cells[cell][1].items() if p in OUTPUT_PINS for b in bits]
            if any(patched_functions.get(b) not in base_functions for b in outputs):
                result.add(cell)
        return result

    fresh = fresh_cells(full)

    print(f"cells: base {len(base.cells)}, patched {len(patched.cells)}, "
          f"difference {len(patched.cells) - len(base.cells):+d}")
    print(f"registers: {len(new_registers)} new, {len(changed_registers)} changed, "
          f"{len(removed_registers)} removed ({len(renamed)} unnamed registers differ); "
          f"clock gates: {len(gates_new)} new")
    if mux_bits:
        print(f"multiplexer bits {len(mux_bits)}: {len(uses) - len(select)} cells of single bits kept, "
              f"{len(select)} select cells counted")
    print(f"changed endpoints {len(changed)} ({len(changed_nets)} nets)")
    print(f"full cone (to registers, ports and macros): {len(full)} cells; "
          f"with new registers and gates {len(full) + len(new_registers) + len(gates_new)}")
    print(f"local cone (also to unchanged nets of the base): {len(local)} cells; "
          f"with new registers and gates {len(local) + len(new_registers) + len(gates_new)}")
    print(f"cone cells whose function the base lacks: {len(fresh)}; "
          f"with new registers and gates {len(fresh) + len(new_registers) + len(gates_new)}")
    by_part = collections.defaultdict(list)
    for key, bit in changed.items():
        by_part[part_of(key)].append(bit)
    print(f"  {'part':40s} {'endpoints':>9s} {'new regs':>8s} {'full cone':>9s} {'local cone':>10s} {'new':>6s}")
    for part in sorted(by_part):
        regs = {k[1] for k in changed if k[0] == "register" and part_of(k) == part} & new_registers
        print(f"  {part:40s} {len(by_part[part]):9d} {len(regs):8d} "
              f"{len(patched.cone(by_part[part])):9d} {len(patched.cone(by_part[part], stop=keep)):10d} "
              f"{len(fresh_cells(patched.cone(by_part[part]))):6d}")
    if arguments.list:
        for key in sorted(changed, key=str):
            print("   changed", key[0], key[1], key[2], key[3])
        for name in sorted(removed_registers):
            print("   removed", name)
    return 0


if __name__ == "__main__":
    sys.exit(main())
