#!/usr/bin/env python3
import argparse
import re
import sys
from collections import defaultdict, deque

TOKEN = re.compile(r"""
    (?P<comment>//[^\n]*|/\*.*?\*/)
  | (?P<escaped>\\\S+)
  | (?P<number>\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)
  | (?P<name>[A-Za-z_][A-Za-z0-9_$]*)
  | (?P<symbol>[()\[\]{},;.:=#])
  | (?P<space>\s+)
""", re.S | re.X)

SCAN_FLOP = re.compile(r"^SDF[HL]x\w*_ASAP7_75t_\w+$")
FLOP = re.compile(r"^(DFF|DHL|DLL|ICG)\w*_ASAP7_75t_\w+$")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_\w+$")
INVERTER = re.compile(r"^(INV|CKINV)\w*_ASAP7_75t_\w+$")
POSITIVE_GATE = re.compile(r"^(AND\d|OR\d|AO\d+x|OA\d+x|MAJx)\w*_ASAP7_75t_\w+$")
AND_GATE = re.compile(r"^AND\d\w*_ASAP7_75t_\w+$")
NEGATIVE_GATE = re.compile(r"^(NAND|NOR|AOI|OAI|MAJI|A2O1A1I|O2A1O1I)\w*_ASAP7_75t_\w+$")
OUTPUT_PINS = {"Y", "Q", "QN", "GCLK", "H", "L", "CON", "SN"}
GATE_DEPTH = 4


class NetlistError(Exception):
    pass


def tokens(text):
    for match in TOKEN.finditer(text):
        kind = match.lastgroup
        if kind in ("comment", "space"):
            continue
        value = match.group()
        if kind == "escaped":
            value = value[1:]
            kind = "name"
        yield kind, value


class Module:
    def __init__(self, name):
        self.name = name
        self.port_order = []
        self.directions = {}
        self.ranges = {}
        self.assigns = []
        self.instances = []

    def bits(self, name):
        if name not in self.ranges:
            return [name]
        msb, lsb = self.ranges[name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


# NETLIST READER
class Reader:
    def __init__(self, text, path):
        self.items = list(tokens(text))
        self.position = 0
        self.path = path

    def peek(self):
        return self.items[self.position][1] if self.position < len(self.items) else None

    def take(self, expected=None):
        if self.position >= len(self.items):
            raise NetlistError(f"{self.path}: unexpected end")
        value = self.items[self.position][1]
        if expected is not None and value != expected:
            raise NetlistError(f"{self.path}: expected '{expected}', found '{value}'")
        self.position += 1
        return value

    def skip_statement(self):
        while self.take() != ";":
            pass

    def range(self):
        self.take("[")
        msb = int(self.take())
        self.take(":")
        lsb = int(self.take())
        self.take("]")
        return msb, lsb

    def expression(self, module):
        if self.peek() == "{":
            self.take("{")
            bits = []
            while True:
                bits += self.expression(module)
                if self.take() == "}":
                    return bits
        if self.peek() == ")":
            return []
        kind, value = self.items[self.position]
        self.position += 1
        if kind == "number":
            return constant_bits(value)
        if self.peek() == "[":
            self.take("[")
            high = int(self.take())
            if self.peek() == ":":
                self.take(":")
                low = int(self.take())
                self.take("]")
                step = -1 if high >= low else 1
                return [f"{value}[{index}]" for index in range(high, low + step, step)]
            self.take("]")
            return [f"{value}[{high}]"]
        return module.bits(value)

    def module(self):
        module = Module(self.take())
        if self.peek() == "(":
            self.take("(")
            while self.peek() != ")":
                name = self.take()
                if name != ",":
                    module.port_order.append(name)
            self.take(")")
        self.take(";")
        while True:
            word = self.take()
            if word == "endmodule":
                return module
            if word in ("input", "output", "inout", "wire", "reg", "tri", "supply0", "supply1"):
                bus = self.range() if self.peek() == "[" else None
                while True:
                    name = self.take()
                    if word in ("input", "output", "inout"):
                        module.directions[name] = word
                    if bus:
                        module.ranges[name] = bus
                    if self.take() == ";":
                        break
            elif word == "assign":
                left = self.expression(module)
                self.take("=")
                right = self.expression(module)
                self.take(";")
                if len(left) != len(right):
                    raise NetlistError(f"{self.path}: assign of {len(right)} bits to {len(left)} in {module.name}")
                module.assigns += list(zip(left, right))
            else:
                master = word
                if self.peek() == "#":
                    raise NetlistError(f"{self.path}: parameters on {master} are not read")
                name = self.take()
                self.take("(")
                pins = {}
                while self.peek() != ")":
                    if self.take() == ",":
                        continue
                    pin = self.take()
                    self.take("(")
                    pins[pin] = self.expression(module)
                    self.take(")")
                self.take(")")
                self.take(";")
                module.instances.append((master, name, pins))


def constant_bits(text):
    if "'" not in text:
        return [f"1'b{int(text) & 1}"]
    width, value = text.split("'")
    base = value[0].lower() if value[0] not in "sS" else value[1].lower()
    digits = value.lstrip("sS")[1:].replace("_", "").lower()
    width = int(width) if width else 32
    per_digit = {"b": 1, "o": 3, "h": 4}.get(base)
    if per_digit is None:
        bits = bin(int(digits))[2:]
    else:
        bits = "".join(c * per_digit if c in "xz?" else bin(int(c, 16))[2:].zfill(per_digit) for c in digits)
    bits = bits.rjust(width, "0")[-width:]
    return [f"1'b{b}" for b in bits]


def read_netlists(paths):
    modules = {}
    for path in paths:
        try:
            text = open(path).read()
        except OSError as error:
            raise NetlistError(f"cannot read {path}: {error}")
        reader = Reader(text, path)
        while reader.peek() is not None:
            word = reader.take()
            if word == "module":
                module = reader.module()
                modules[module.name] = module
            elif word.startswith("`"):
                continue
            else:
                reader.skip_statement()
    return modules


# FLAT VIEW
class Flat:
    def __init__(self, modules, top):
        self.modules = modules
        self.parent = {}
        self.cells = []
        self.top = modules[top]
        self.expand(self.top, "", {})

    def find(self, net):
        root = net
        while self.parent.get(root, root) != root:
            root = self.parent[root]
        while self.parent.get(net, net) != root:
            self.parent[net], net = root, self.parent[net]
        return root

    def union(self, first, second):
        first, second = self.find(first), self.find(second)
        if first != second:
            if first.startswith("1'b"):
                first, second = second, first
            self.parent[first] = second

    def expand(self, module, prefix, bound):
        def global_name(bit):
            if bit.startswith("1'b"):
                return bit
            return bound.get(bit, prefix + bit)

        for left, right in module.assigns:
            self.union(global_name(left), global_name(right))
        for master, name, pins in module.instances:
            path = prefix + name
            child = self.modules.get(master)
            if child is None:
                self.cells.append((master, path, {pin: global_name(bits[0]) for pin, bits in pins.items()
                                                  if len(bits) == 1}))
                continue
            child_bound = {}
            for pin, bits in pins.items():
                child_bits = child.bits(pin)
                if len(child_bits) != len(bits):
                    raise NetlistError(f"{path}: pin {pin} has {len(child_bits)} bits, {len(bits)} connected")
                for child_bit, bit in zip(child_bits, bits):
                    child_bound[child_bit] = global_name(bit)
            self.expand(child, path + "/", child_bound)


def polarity(master):
    if BUFFER.match(master) or POSITIVE_GATE.match(master):
        return 0
    if INVERTER.match(master) or NEGATIVE_GATE.match(master):
        return 1
    return None


# CHAIN TRACE
def trace(flat, chains, scan_in, scan_out, scan_enable):
    loads = defaultdict(list)
    for index, (master, _, pins) in enumerate(flat.cells):
        for pin, net in pins.items():
            if pin not in OUTPUT_PINS:
                loads[flat.find(net)].append((index, pin))

    # Nets at 1 in shift: the scan enable and its buffers, through an even number of inverters. An AND gate whose
    # other inputs all lie on them passes its input in shift as a buffer does (the gated scan outputs).
    enable_high = set()
    queue = deque([(flat.find(scan_enable), 0)])
    seen = set()
    while queue:
        net, parity = queue.popleft()
        if net in seen:
            continue
        seen.add(net)
        if parity == 0:
            enable_high.add(net)
        for index, pin in loads[net]:
            master, _, pins = flat.cells[index]
            if "Y" in pins and (BUFFER.match(master) or INVERTER.match(master)):
                queue.append((flat.find(pins["Y"]), parity ^ polarity(master)))

    def enabled_and(master, pins, pin):
        return bool(AND_GATE.match(master)) and all(
            flat.find(net) in enable_high for other, net in pins.items() if other not in OUTPUT_PINS and other != pin)
    outputs = {}
    for k in range(chains):
        outputs[flat.find(f"{scan_out}[{k}]")] = k

    def successors(net, gates_allowed):
        found = []
        queue = deque([(flat.find(net), 0, 0)])
        seen = set()
        while queue:
            net, parity, depth = queue.popleft()
            if net in seen:
                continue
            seen.add(net)
            if net in outputs:
                found.append(("port", outputs[net], parity))
            for index, pin in loads[net]:
                master, _, pins = flat.cells[index]
                if SCAN_FLOP.match(master):
                    if pin == "SI":
                        found.append(("flop", index, parity))
                    continue
                if FLOP.match(master) or "Y" not in pins:
                    continue
                sense = polarity(master)
                is_buffer = BUFFER.match(master) or INVERTER.match(master) or enabled_and(master, pins, pin)
                if not is_buffer and not gates_allowed:
                    continue
                if not is_buffer and depth >= GATE_DEPTH:
                    continue
                queue.append((flat.find(pins["Y"]), None if sense is None or parity is None else parity ^ sense,
                              depth + (0 if is_buffer else 1)))
        return found

    results = []
    on_chain = set()
    for k in range(chains):
        net = f"{scan_in}[{k}]"
        length = 0
        inverted = 0
        first = last = None
        error = None
        while True:
            found = successors(net, False) or successors(net, True)
            if len(found) != 1:
                place = f"after {flat.cells[last][1]}" if last is not None else f"at {scan_in}[{k}]"
                if not found:
                    error = f"cut {place} ({length} flops)"
                else:
                    names = ", ".join(f"{scan_out}[{item}]" if kind == "port" else flat.cells[item][1]
                                      for kind, item, _ in found[:4])
                    error = f"splits {place} into {len(found)} paths: {names}"
                break
            kind, item, parity = found[0]
            if parity is None:
                error = f"passes a gate of unknown sense after {length} flops"
                break
            inverted ^= parity
            if kind == "port":
                if item != k:
                    error = f"ends at {scan_out}[{item}]"
                break
            if item in on_chain:
                error = f"meets {flat.cells[item][1]} a second time"
                break
            on_chain.add(item)
            length += 1
            inverted ^= 1
            first = item if first is None else first
            last = item
            net = flat.cells[item][2].get("QN")
            if net is None:
                error = f"cut at the unconnected output of {flat.cells[item][1]}"
                break
        results.append((k, length, inverted, first, last, error))
    return results, on_chain


# SHIFT LOG
def compare(table_path, log_path):
    chains = {}
    for line in open(table_path):
        k, length, inverted = (int(field) for field in line.split())
        chains[k] = (length, inverted)
    sent = []
    seen = []
    finished = False
    for line in open(log_path):
        fields = line.split()
        if fields[:2] == ["shift", "done"]:
            finished = True
        elif fields and fields[0] == "shift" and len(fields) == 4:
            sent.append(fields[2][::-1])
            seen.append(fields[3][::-1])
    if not finished:
        print(f"scan shift: the simulation did not finish, see {log_path}")
        return 1

    failed = False
    print(f"{'chain':>5}  {'flops':>6}  {'inverts':>7}  {'bits':>6}  result")
    for k, (length, inverted) in sorted(chains.items()):
        expected = [str(int(sent[n][k]) ^ inverted) for n in range(len(sent) - length)]
        observed = [seen[n + length][k] for n in range(len(sent) - length)]
        wrong = [n for n in range(len(expected)) if observed[n] != expected[n]]
        if len(expected) < length + 16:
            result = f"FAIL: {len(sent)} cycles are too few"
        elif not wrong:
            result = "pass"
        else:
            result = f"FAIL: {len(wrong)} bits wrong, first sent at cycle {wrong[0]}"
            measured = measure(sent, seen, k)
            result += f"; the output follows the input after {measured}" if measured else \
                "; the output follows no shifted copy of the input"
        failed = failed or result != "pass"
        print(f"{k:>5}  {length:>6}  {'yes' if inverted else 'no':>7}  {len(expected):>6}  {result}")
    return 1 if failed else 0


def measure(sent, seen, k):
    window = 64
    for length in range(len(sent) - window):
        for inverted in (0, 1):
            if all(seen[n + length][k] == str(int(sent[n][k]) ^ inverted) for n in range(len(sent) - length)):
                return f"{length} cycles{', inverted' if inverted else ''}"
    return None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--table", required=True, help="chain lengths and inversions")
    parser.add_argument("--log", help="compare a shift log against the table instead of tracing")
    parser.add_argument("netlists", nargs="*")
    args = parser.parse_args()
    if args.log:
        return compare(args.table, args.log)
    if not args.top or not args.netlists:
        parser.error("tracing needs --top and netlists")

    try:
        modules = read_netlists(args.netlists)
        if args.top not in modules:
            raise NetlistError(f"no module {args.top} in {' '.join(args.netlists)}")
        flat = Flat(modules, args.top)
    except NetlistError as error:
        print(f"scan chains: {error}")
        return 1
    results, on_chain = trace(flat, args.chains, args.scan_in, args.scan_out, args.scan_enable)

    scan_flops = [index for index, cell in enumerate(flat.cells) if SCAN_FLOP.match(cell[0])]
    plain_flops = [cell for cell in flat.cells if re.match(r"^DFF", cell[0])]
    off_chain = [index for index in scan_flops if index not in on_chain]
    failed = False
    print(f"scan chains of {args.top}: {len(flat.cells)} cells, {len(scan_flops)} scan flops, "
          f"{len(plain_flops)} flops without scan")
    print(f"{'chain':>5}  {'flops':>6}  {'inverts':>7}  first and last flop")
    with open(args.table, "w") as table:
        for k, length, inverted, first, last, error in results:
            ends = f"{flat.cells[first][1]} .. {flat.cells[last][1]}" if first is not None else "-"
            if error:
                failed = True
                print(f"{k:>5}  {length:>6}  {'-':>7}  FAIL: chain {k} {error}")
            else:
                print(f"{k:>5}  {length:>6}  {'yes' if inverted else 'no':>7}  {ends}")
                table.write(f"{k} {length} {inverted}\n")
    if off_chain:
        failed = True
        print(f"FAIL: {len(off_chain)} scan flops on no chain, such as {flat.cells[off_chain[0]][1]}")
    if plain_flops:
        failed = True
        print(f"FAIL: {len(plain_flops)} flops without scan, such as {plain_flops[0][1]}")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
