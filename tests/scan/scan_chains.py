#!/usr/bin/env python3

import argparse
import fnmatch
import re
import sys

TOKEN = re.compile(r"\\(\S+)|([A-Za-z_][A-Za-z0-9_$]*)|(\d*'[sS]?[bBoOdDhH][0-9a-fA-FxXzZ_?]+|\d+)|(\S)")
PORT = re.compile(r"\b(input|output|inout)\b\s*(?:reg|wire|logic)?\s*(\[[^\]]*\])?\s*([^;,)]*(?:,\s*(?!input|output|inout)[A-Za-z_][^;,)]*)*)")


def tokens(text):
    text = re.sub(r"//[^\n]*", " ", text)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    for match in TOKEN.finditer(text):
        escaped, name, number, symbol = match.groups()
        if escaped is not None:
            yield ("id", escaped)
        elif name is not None:
            yield ("id", name)
        elif number is not None:
            yield ("num", number)
        else:
            yield ("sym", symbol)


def statements(text):
    current = []
    for token in tokens(text):
        current.append(token)
        if token == ("sym", ";") or token == ("id", "endmodule"):
            yield current
            current = []


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []
        self.direction = {}
        self.width = {}
        self.instances = []
        self.assigns = {}

    def bits(self, name):
        msb, lsb = self.width.get(name, (None, None))
        if msb is None:
            return [name]
        step = -1 if msb >= lsb else 1
        return [f"{name}[{index}]" for index in range(msb, lsb + step, step)]


def parse_range(items):
    text = "".join(value for _, value in items)
    match = re.fullmatch(r"\[(\d+):(\d+)\]", text)
    if not match:
        raise ValueError(f"unexpected range {text}")
    return int(match.group(1)), int(match.group(2))


def parse_expression(module, items):
    # net bits of a connection, MSB first
    bits = []
    position = 0
    while position < len(items):
        kind, value = items[position]
        if kind == "sym" and value in "{},":
            position += 1
            continue
        if kind == "num":
            bits.append("const:" + value)
            position += 1
            continue
        if kind != "id":
            raise ValueError(f"unexpected {value} in a connection")
        position += 1
        if position < len(items) and items[position] == ("sym", "["):
            end = position
            while items[end] != ("sym", "]"):
                end += 1
            select = "".join(v for _, v in items[position:end + 1])
            position = end + 1
            part = re.fullmatch(r"\[(\d+):(\d+)\]", select)
            if part:
                msb, lsb = int(part.group(1)), int(part.group(2))
                step = -1 if msb >= lsb else 1
                bits.extend(f"{value}[{index}]" for index in range(msb, lsb + step, step))
            else:
                bits.append(f"{value}{select}")
        else:
            bits.extend(module.bits(value))
    return bits


def parse_netlist(path, modules):
    module = None
    with open(path) as handle:
        text = handle.read()
    for statement in statements(text):
        head = statement[0][1]
        if head == "module":
            module = Module(statement[1][1])
            modules[module.name] = module
            continue
        if head == "endmodule" or module is None:
            module = None
            continue
        if head in ("input", "output", "inout", "wire"):
            items = statement[1:-1]
            msb_lsb = (None, None)
            if items and items[0] == ("sym", "["):
                end = items.index(("sym", "]"))
                msb_lsb = parse_range(items[:end + 1])
                items = items[end + 1:]
            for kind, value in items:
                if kind == "id":
                    module.width[value] = msb_lsb
                    if head != "wire":
                        module.ports.append(value)
                        module.direction[value] = head
            continue
        if head == "assign":
            equals = statement.index(("sym", "="))
            left = parse_expression(module, statement[1:equals])
            right = parse_expression(module, statement[equals + 1:-1])
            for target, source in zip(left, right):
                module.assigns[target] = source
            continue
        # cell or module instance: TYPE NAME ( .PIN(expr), ... );
        cell, name = statement[0][1], statement[1][1]
        pins = {}
        position = 3
        while position < len(statement) - 2:
            if statement[position] == ("sym", "."):
                pin = statement[position + 1][1]
                depth = 0
                start = position + 3
                end = start
                while True:
                    token = statement[end]
                    if token == ("sym", "("):
                        depth += 1
                    elif token == ("sym", ")"):
                        if depth == 0:
                            break
                        depth -= 1
                    end += 1
                pins[pin] = parse_expression(module, statement[start:end])
                position = end + 1
            else:
                position += 1
        module.instances.append((cell, name, pins))


def model_directions(paths):
    directions = {}
    for path in paths:
        with open(path) as handle:
            text = re.sub(r"//[^\n]*", " ", handle.read())
        for match in re.finditer(r"\bmodule\s+(\w+)(.*?)\bendmodule\b", text, re.S):
            pins = {}
            for port in PORT.finditer(match.group(2)):
                for name in re.findall(r"[A-Za-z_]\w*", port.group(3)):
                    if name not in ("reg", "wire", "logic"):
                        pins[name] = port.group(1)
            directions[match.group(1)] = pins
    return directions


def kind_of(cell):
    base = re.sub(r"_ASAP7_75t_\w+$", "", cell)
    if base.startswith("SDFH"):
        return "flop"
    if re.match(r"(BUF|HB)", base):
        return "buffer"
    if re.match(r"(INV|CKINV)", base):
        return "inverter"
    if base.startswith("ICG"):
        return "gate"
    if base.startswith("TIELO"):
        return "tie low"
    return "other"


def constant_low(number):
    digits = re.sub(r"^\d*'[sS]?[bBoOdDhH]", "", number).replace("_", "")
    return bool(digits) and set(digits) == {"0"}


class Tracer:
    def __init__(self, modules, directions, scan_in, scan_out, spare_pattern):
        self.modules = modules
        self.directions = directions
        self.scan_in = scan_in
        self.scan_out = scan_out
        self.spare_pattern = spare_pattern
        self.results = {}

    def pin_direction(self, cell, pin):
        base_pin = re.sub(r"\[\d+\]$", "", pin)
        if cell in self.modules:
            return self.modules[cell].direction.get(base_pin)
        model = re.sub(r"_ASAP7_75t_\w+$", "_ASAP7_75t_R", cell)
        return self.directions.get(model, {}).get(base_pin)

    # chains of one module, by scan_out bit, blocks first
    def chains(self, name):
        if name in self.results:
            return self.results[name]
        module = self.modules[name]

        drivers = {}
        connections = {}
        for cell, instance, pins in module.instances:
            if cell in self.modules:
                self.chains(cell)
                sub = self.modules[cell]
                for pin, bits in pins.items():
                    for port_bit, net in zip(sub.bits(pin), bits):
                        connections[(instance, port_bit)] = net
                        if sub.direction.get(pin) == "output":
                            drivers.setdefault(net, []).append((cell, instance, port_bit))
                continue
            for pin, bits in pins.items():
                connections[(instance, pin)] = bits[0] if bits else None
                if self.pin_direction(cell, pin) == "output" and bits:
                    drivers.setdefault(bits[0], []).append((cell, instance, pin))

        def resolve(net):
            seen = 0
            while net in module.assigns and seen < 100:
                net = module.assigns[net]
                seen += 1
            return net

        clock_roots = {}

        def clock_root(net):
            start = net
            path = []
            while True:
                net = resolve(net)
                if net in clock_roots:
                    root = clock_roots[net]
                    break
                path.append(net)
                if module.direction.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                    root = net
                    break
                found = drivers.get(net, [])
                if len(found) != 1:
                    root = None
                    break
                cell, instance, pin = found[0]
                kind = kind_of(cell)
                if kind in ("buffer", "inverter"):
                    net = connections[(instance, "A")]
                elif kind == "gate":
                    net = connections[(instance, "CLK")]
                else:
                    root = None
                    break
            for item in path + [start]:
                clock_roots[item] = root
            return root

        flops = [instance for cell, instance, _ in module.instances if kind_of(cell) == "flop"]
        used_flops = set()
        used_subchains = set()
        records = {}
        for port_bit in module.bits(self.scan_out):
            index = int(re.search(r"\[(\d+)\]$", port_bit).group(1)) if "[" in port_bit else 0
            length = 0
            inversions = 0
            clocks = set()
            error = None
            start = None
            net = port_bit
            while error is None:
                if net in module.assigns:
                    if net in drivers:
                        error = f"net {net} has {len(drivers[net]) + 1} drivers"
                        break
                    net = module.assigns[net]
                    continue
                if net.startswith("const:"):
                    error = f"tied to {net[6:]}"
                    break
                base = re.sub(r"\[\d+\]$", "", net)
                if module.direction.get(base) == "input":
                    if base != self.scan_in:
                        error = f"starts from port {net}"
                    start = net
                    break
                found = drivers.get(net, [])
                if not found:
                    error = f"net {net} has no driver"
                    break
                if len(found) > 1:
                    error = f"net {net} has {len(found)} drivers"
                    break
                cell, instance, pin = found[0]
                kind = kind_of(cell)
                if cell in self.modules:
                    sub_chains = self.results[cell]
                    sub_index = int(re.search(r"\[(\d+)\]$", pin).group(1)) if "[" in pin else 0
                    if not pin.startswith(self.scan_out) or sub_index not in sub_chains:
                        error = f"{instance}.{pin} is not a scan output"
                        break
                    if (instance, sub_index) in used_subchains:
                        error = f"{instance} chain {sub_index} is used twice"
                        break
                    used_subchains.add((instance, sub_index))
                    sub = sub_chains[sub_index]
                    if sub["error"]:
                        error = f"{instance} chain {sub_index}: {sub['error']}"
                        break
                    length += sub["length"]
                    inversions += sub["inversions"]
                    for sub_clock in sub["clocks"]:
                        clocks.add(clock_root(connections[(instance, sub_clock)]))
                    net = connections[(instance, sub["start"])]
                elif kind == "flop" and pin == "QN":
                    if instance in used_flops:
                        error = f"{instance} is reached twice"
                        break
                    used_flops.add(instance)
                    length += 1
                    inversions += 1
                    clocks.add(clock_root(connections[(instance, "CLK")]))
                    net = connections[(instance, "SI")]
                elif kind == "buffer":
                    net = connections[(instance, "A")]
                elif kind == "inverter":
                    inversions += 1
                    net = connections[(instance, "A")]
                else:
                    error = f"net {net} is driven by {cell} {instance}.{pin}"
                if net is None:
                    error = f"{instance} has an open scan input"
            if error is None and start != f"{self.scan_in}[{index}]":
                error = f"starts from {start}"
            if error is None and (len(clocks) != 1 or None in clocks):
                error = "clocks " + ", ".join(sorted(str(clock) for clock in clocks))
            records[index] = {"length": length, "inversions": inversions, "clocks": sorted(str(c) for c in clocks),
                              "start": start, "error": error}

        # what holds a spare flip-flop's input, or None when it is tied low
        def untied(instance, pin):
            net = connections.get((instance, pin))
            if net is None:
                return f"{pin} open"
            net = resolve(net)
            if net.startswith("const:"):
                return None if constant_low(net[6:]) else f"{pin} tied to {net[6:]}"
            if module.direction.get(re.sub(r"\[\d+\]$", "", net)) == "input":
                return f"{pin} on port {net}"
            found = drivers.get(net, [])
            if len(found) == 1 and kind_of(found[0][0]) == "tie low":
                return None
            if not found:
                return f"{pin} on net {net} with no driver"
            cells = ", ".join(f"{cell} {instance}" for cell, instance, _ in found)
            return f"{pin} on net {net} driven by {cells}"

        # Spare flip-flops are left out of the chains until an ECO uses one,
        # so one on no chain must hold D, SI and SE low. A spare on a chain
        # is a member like any other.
        spares = [instance for instance in flops if fnmatch.fnmatchcase(instance, self.spare_pattern)]
        spares_off = [instance for instance in spares if instance not in used_flops]
        spares_untied = []
        for instance in spares_off:
            problems = [problem for pin in ("D", "SI", "SE") if (problem := untied(instance, pin))]
            if problems:
                spares_untied.append(f"{instance} ({', '.join(problems)})")
        module.spare_count = len(spares)
        module.spares_off = len(spares_off)
        module.spares_untied = spares_untied

        # every other flop and every chain of a block on exactly one chain
        off_chain = [instance for instance in flops if instance not in used_flops and instance not in spares_off]
        for cell, instance, _ in module.instances:
            if cell in self.modules:
                for sub_index in self.results[cell]:
                    if (instance, sub_index) not in used_subchains:
                        off_chain.append(f"{instance} chain {sub_index}")
        module.off_chain = off_chain
        module.flop_count = len(flops)
        self.results[name] = records
        return records


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True)
    parser.add_argument("--models", nargs="+", required=True)
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--spares", default="spare_*")
    parser.add_argument("netlists", nargs="+")
    args = parser.parse_args()

    modules = {}
    for path in args.netlists:
        parse_netlist(path, modules)
    if args.top not in modules:
        sys.exit(f"module {args.top} is not in {' '.join(args.netlists)}")
    tracer = Tracer(modules, model_directions(args.models), args.scan_in, args.scan_out, args.spares)
    records = tracer.chains(args.top)

    failed = False
    for index in sorted(records):
        record = records[index]
        clock = record["clocks"][0] if len(record["clocks"]) == 1 else "-"
        status = record["error"] or "ok"
        failed |= record["error"] is not None
        print(f"{index} {clock} {record['length']} {record['inversions'] % 2} {status}")
    for name, module in modules.items():
        if not hasattr(module, "off_chain"):
            continue
        if module.off_chain:
            failed = True
            print(f"# {name}: {len(module.off_chain)} off every chain, first {module.off_chain[0]}")
        print(f"# {name}: {module.spare_count} spare flip-flops checked, "
              f"{module.spares_off - len(module.spares_untied)} on no chain with D, SI and SE tied low, "
              f"{module.spare_count - module.spares_off} on a chain")
        if module.spares_untied:
            failed = True
            print(f"# {name}: spare flip-flops on no chain and not tied low: {len(module.spares_untied)}, "
                  f"first {module.spares_untied[0]}")
    total = sum(record["length"] for record in records.values())
    print(f"# {len(records)} chains, {total} flip-flops")
    return 3 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
