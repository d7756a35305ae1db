#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter, defaultdict

from scan_chains import BUFFER, INVERTER, OUTPUT_PINS, SCAN_FLOP, Flat, NetlistError, Reader

ATTRIBUTE = re.compile(r"\(\*.*?\*\)", re.S)
LIBRARY_CELL = re.compile(r"_ASAP7_75t_\w+$")
CLAMP = re.compile(r"^(AND\d|OA\d+x)\w*_ASAP7_75t_\w+$")
SHOWN_FLOPS = 3


class Problem(Exception):
    pass


# NETLIST READER
def read_modules(path):
    try:
        text = open(path).read()
    except OSError as error:
        raise Problem(f"cannot read {path}: {error.strerror}")
    reader = Reader(ATTRIBUTE.sub(" ", text), path)
    modules = {}
    try:
        while reader.peek() is not None:
            if reader.take() == "module":
                module = reader.module()
                modules[module.name] = module
    except NetlistError as error:
        raise Problem(f"cannot parse {error}")
    except (ValueError, IndexError) as error:
        raise Problem(f"cannot parse {path}: {error}")
    return modules


def read_design(path, name, boxes):
    modules = read_modules(path)
    if name not in modules:
        raise Problem(f"no module {name} in {path}")
    for box in boxes:
        if box != name:
            modules.pop(box, None)
    split_bus_pins(modules, boxes)
    try:
        return modules[name], Flat(modules, name)
    except (NetlistError, RecursionError) as error:
        raise Problem(f"cannot flatten {name} in {path}: {error}")


# Flat keeps single-bit pins only, so a bus pin of a macro or partition would hide its loads.
def split_bus_pins(modules, boxes):
    for module in modules.values():
        for index, (master, name, pins) in enumerate(module.instances):
            if master in modules:
                continue
            split = {}
            for pin, bits in pins.items():
                if len(bits) == 1 and (master not in boxes or pin not in boxes[master].ranges):
                    split[pin] = bits
                    continue
                names = boxes[master].bits(pin) if master in boxes else \
                    [f"{pin}[{position}]" for position in reversed(range(len(bits)))]
                if len(names) != len(bits):
                    raise Problem(f"{name}: pin {pin} of {master} has {len(names)} bits, {len(bits)} connected")
                split.update((bit_name, [bit]) for bit_name, bit in zip(names, bits))
            module.instances[index] = (master, name, split)


def is_output(master, pin, boxes):
    if master in boxes:
        return boxes[master].directions.get(pin.split("[")[0]) == "output"
    return pin in OUTPUT_PINS


def connections(flat, boxes):
    loads = defaultdict(list)
    drivers = defaultdict(list)
    unknown = defaultdict(list)
    for index, (master, _, pins) in enumerate(flat.cells):
        known = master in boxes or LIBRARY_CELL.search(master)
        for pin, net in pins.items():
            net = flat.find(net)
            if not known:
                unknown[net].append((index, pin))
            elif is_output(master, pin, boxes):
                drivers[net].append((index, pin))
            else:
                loads[net].append((index, pin))
    return loads, drivers, unknown


def port_bits(module, flat, name, direction):
    if module.directions.get(name) != direction:
        raise Problem(f"{module.name} has no {direction} port {name}")
    return [(bit, flat.find(bit)) for bit in module.bits(name)]


def bit_index(bit):
    return int(bit[bit.index("[") + 1:-1]) if "[" in bit else 0


def describe(flat, index, pin=None):
    master, name, _ = flat.cells[index]
    return f"{name}/{pin} ({master})" if pin else f"{name} ({master})"


def plural(count, word):
    return f"{count} {word}{'' if count == 1 else 's'}"


def through(stages):
    if not stages:
        return ""
    return " through " + " and ".join(plural(stages[kind], kind) for kind in ("buffer", "inverter") if stages[kind])


# PARTITION SCAN INPUTS
def forward(flat, net, loads, unknown, outputs):
    flops = []
    stages = Counter()
    queue = [net]
    seen = set()
    while queue:
        net = queue.pop()
        if net in seen:
            continue
        seen.add(net)
        if net.startswith("1'b"):
            raise Problem(f"meets the constant {net}")
        if net in outputs:
            raise Problem(f"reaches the output port {outputs[net]}")
        if unknown[net]:
            raise Problem(f"reaches {describe(flat, *unknown[net][0])}")
        for index, pin in loads[net]:
            master, _, pins = flat.cells[index]
            if SCAN_FLOP.match(master) and pin == "SI":
                flops.append(index)
            elif (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and "Y" in pins:
                stages["inverter" if INVERTER.match(master) else "buffer"] += 1
                queue.append(flat.find(pins["Y"]))
            else:
                raise Problem(f"reaches {describe(flat, index, pin)}")
    if not flops:
        raise Problem("reaches no scan flop")
    return flops, stages


def enable_source(flat, index, drivers, unknown, scan_en):
    flop = f"reaches {describe(flat, index)}"
    net = flat.cells[index][2].get("SE")
    if net is None:
        raise Problem(f"{flop}, whose SE is unconnected")
    net = flat.find(net)
    seen = set()
    while net != scan_en:
        if net.startswith("1'b"):
            raise Problem(f"{flop}, whose SE is tied to {net}")
        if net in seen:
            raise Problem(f"{flop}, whose SE sits on a loop of buffers")
        seen.add(net)
        if unknown[net]:
            raise Problem(f"{flop}, whose SE meets {describe(flat, *unknown[net][0])}")
        if len(drivers[net]) != 1:
            raise Problem(f"{flop}, whose SE has {plural(len(drivers[net]), 'driver')}")
        driver, _ = drivers[net][0]
        master, _, pins = flat.cells[driver]
        if not BUFFER.match(master) or "A" not in pins:
            raise Problem(f"{flop}, whose SE is driven by {describe(flat, driver)}")
        net = flat.find(pins["A"])
    return len(seen)


def check_partition(module, flat, chains):
    boxes = {}
    loads, drivers, unknown = connections(flat, boxes)
    outputs = {}
    for name, direction in module.directions.items():
        if direction != "input":
            for bit, net in port_bits(module, flat, name, direction):
                outputs.setdefault(net, bit)
    scan_en = port_bits(module, flat, "scan_en", "input")[0][1]
    inputs = port_bits(module, flat, "scan_in", "input")
    if len(inputs) != chains:
        raise Problem(f"{module.name} has {plural(len(inputs), 'scan input')}, not {chains}")
    scan_flops = sum(1 for cell in flat.cells if SCAN_FLOP.match(cell[0]))
    print(f"scan inputs of {module.name}: {plural(len(inputs), 'chain')}, {len(flat.cells)} cells, "
          f"{plural(scan_flops, 'scan flop')}")

    problems = []
    for bit, net in sorted(inputs, key=lambda item: bit_index(item[0])):
        try:
            flops, stages = forward(flat, net, loads, unknown, outputs)
            enables = [enable_source(flat, index, drivers, unknown, scan_en) for index in flops]
        except Problem as problem:
            problems.append(f"{bit} {problem}")
            print(f"{bit:12}  FAIL: {problem}")
            continue
        names = ", ".join(describe(flat, index, "SI") for index in flops[:SHOWN_FLOPS])
        if len(flops) > SHOWN_FLOPS:
            names += f" and {len(flops) - SHOWN_FLOPS} more"
        print(f"{bit:12}  {names}{through(stages)}, SE from scan_en{through(Counter(buffer=max(enables)))}")

    # The top takes a scan output for chain data.
    scan_outputs = port_bits(module, flat, "scan_out", "output")
    failed = len(problems)
    for bit, net in sorted(scan_outputs, key=lambda item: bit_index(item[0])):
        try:
            backward(flat, net, drivers, unknown, {}, None, clamps=False)
        except Problem as problem:
            problems.append(f"{bit} {problem}")
            print(f"{bit:12}  FAIL: {problem}")
    if len(problems) == failed:
        print(f"scan_out      each of {len(scan_outputs)} bits driven by a scan flop")
    return problems


# TOP DRIVERS
def backward(flat, net, drivers, unknown, scan_in, box, flops=True, clamps=True, inverters=True):
    stages = Counter()
    seen = set()
    while True:
        if net in scan_in:
            return scan_in[net] + through(stages)
        if net.startswith("1'b"):
            raise Problem(f"is tied to {net}")
        if net in seen:
            raise Problem("sits on a loop of buffers")
        seen.add(net)
        if unknown[net]:
            raise Problem(f"meets {describe(flat, *unknown[net][0])}")
        if len(drivers[net]) != 1:
            raise Problem(f"has {plural(len(drivers[net]), 'driver')}")
        index, pin = drivers[net][0]
        master, name, pins = flat.cells[index]
        if master == box:
            if not pin.startswith("scan_out["):
                raise Problem(f"is driven by {name}/{pin}")
            return f"{name}/{pin}" + through(stages)
        if SCAN_FLOP.match(master) and pin == "QN" and flops:
            return describe(flat, index, "QN") + through(stages)
        if (BUFFER.match(master) or INVERTER.match(master) and inverters) and "A" in pins:
            stages["inverter" if INVERTER.match(master) else "buffer"] += 1
            net = flat.find(pins["A"])
            continue
        if CLAMP.match(master) and clamps:
            return clamp_data(flat, index, drivers, unknown, scan_in, box) + through(stages)
        raise Problem(f"is driven by {describe(flat, index, pin)}")


# An isolation clamp passes a partition's scan output on an input that is a term of the AND by itself (B of
# OA21). The other inputs carry the clamp's enable and are not followed.
def clamp_data(flat, index, drivers, unknown, scan_in, box):
    _, _, pins = flat.cells[index]
    inputs = [pin for pin in pins if pin not in OUTPUT_PINS]
    sources = []
    for pin in inputs:
        try:
            sources.append((pin, backward(flat, flat.find(pins[pin]), drivers, unknown, scan_in, box, False, False)))
        except Problem:
            continue
    if len(sources) != 1:
        raise Problem(f"meets {describe(flat, index)} with {plural(len(sources), 'scan input')}")
    pin, source = sources[0]
    if sum(1 for other in inputs if other[0] == pin[0]) != 1:
        raise Problem(f"meets {describe(flat, index)} with scan data on {pin}, which is not alone in an AND term")
    return f"{source}, clamp {describe(flat, index, pin)}"


def check_top(path, top_name, partition):
    boxes = {partition.name: partition}
    module, flat = read_design(path, top_name, boxes)
    _, drivers, unknown = connections(flat, boxes)
    scan_in = {net: bit for bit, net in port_bits(module, flat, "scan_in", "input")}
    scan_en = {net: bit for bit, net in port_bits(module, flat, "scan_en", "input")}
    instances = [index for index, cell in enumerate(flat.cells) if cell[0] == partition.name]
    if not instances:
        raise Problem(f"{top_name} has no instance of {partition.name}")
    print(f"scan input drivers in {top_name}: {plural(len(instances), 'instance')} of {partition.name}")

    problems = []
    for index in instances:
        _, name, pins = flat.cells[index]
        for bit in sorted(partition.bits("scan_in"), key=bit_index):
            pin = f"{name}/{bit}"
            try:
                if bit not in pins:
                    raise Problem("is unconnected")
                source = backward(flat, flat.find(pins[bit]), drivers, unknown, scan_in, partition.name)
            except Problem as problem:
                problems.append(f"{pin} {problem}")
                print(f"{pin:22}  FAIL: {problem}")
                continue
            print(f"{pin:22}  from {source}")

        # The partition's own proof holds only while its scan_en follows the top's.
        pin = f"{name}/scan_en"
        try:
            if "scan_en" not in pins:
                raise Problem("is unconnected")
            source = backward(flat, flat.find(pins["scan_en"]), drivers, unknown, scan_en, None, False, False, False)
        except Problem as problem:
            problems.append(f"{pin} {problem}")
            print(f"{pin:22}  FAIL: {problem}")
            continue
        print(f"{pin:22}  from {source}")
    return problems


def main():
    parser = argparse.ArgumentParser(description="Prove that the partition's scan inputs reach only the SI of "
                                                 "scan flops whose SE follows scan_en.")
    parser.add_argument("netlist", nargs="?", default="build/swt_port/results/asap7/swt_port/base/6_final.v")
    parser.add_argument("--module", default="swt_port")
    parser.add_argument("--chains", type=int, default=8)
    parser.add_argument("--top", help="the top's netlist, to check what drives each instance's scan inputs")
    parser.add_argument("--top-module", default="swt_tile")
    args = parser.parse_args()

    try:
        module, flat = read_design(args.netlist, args.module, {})
        problems = check_partition(module, flat, args.chains)
        if args.top:
            problems += check_top(args.top, args.top_module, module)
    except Problem as problem:
        problems = [str(problem)]
    except RecursionError:
        problems = ["the netlist nests too deeply to read"]

    if problems:
        more = f" (and {len(problems) - 1} more)" if len(problems) > 1 else ""
        print(f"check_scan_inputs: FAIL: {problems[0]}{more}")
        return 1
    print("check_scan_inputs: PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
