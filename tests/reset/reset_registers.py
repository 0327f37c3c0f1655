#!/usr/bin/env python3

import argparse
import json
import sys

RESET_TYPES = ("$sdff", "$sdffe", "$sdffce")
FLOP_TYPES = RESET_TYPES + ("$dff", "$dffe")
CLOCK_PORTS = ("clk", "cfg_clk")
RESET_PORTS = ("rst_n", "cfg_rst_n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("design", help="yosys JSON of the flattened design")
    parser.add_argument("--hierarchy", required=True, help="yosys JSON before flattening")
    parser.add_argument("--top", required=True)
    parser.add_argument("--instance", default="dut")
    parser.add_argument("--include", required=True, help="generated SystemVerilog checks")
    parser.add_argument("--list", required=True, help="generated register list")
    args = parser.parse_args()

    with open(args.design) as handle:
        module = json.load(handle)["modules"][args.top]

    # instance paths of the hierarchy before flattening
    with open(args.hierarchy) as handle:
        hierarchy = json.load(handle)["modules"]
    instances = {"": args.top}

    def walk(path, module_name):
        for cell_name, cell in hierarchy[module_name]["cells"].items():
            if cell["type"] in hierarchy and not cell_name.startswith("$"):
                child = f"{path}.{cell_name}" if path else cell_name
                instances[child] = cell["type"].split("$")[0]
                walk(child, cell["type"])

    walk("", args.top)

    def module_of(name):
        scope = name
        while scope:
            scope = scope.rsplit(".", 1)[0] if "." in scope else ""
            if scope in instances:
                return instances[scope]
        return args.top

    aliases = {}
    for name, net in module["netnames"].items():
        if net.get("hide_name", 0) or "$" in name:
            continue
        for offset, bit in enumerate(net["bits"]):
            if isinstance(bit, int):
                aliases.setdefault(bit, []).append((module_of(name), name, offset))

    # A register is named in the module of its always_ff (one module a file),
    # so that a port alias in another module does not stand for it.
    def name_of(bit, cell):
        source = cell.get("attributes", {}).get("src", "").split(":")[0]
        owner = source.rsplit("/", 1)[-1].rsplit(".", 1)[0]
        candidates = aliases.get(bit, [])
        own = [entry for entry in candidates if entry[0] == owner] or candidates
        if not own:
            return None
        return min(own, key=lambda entry: (-entry[1].count("."), entry[1]))[1:]

    ports = {}
    for name, port in module["ports"].items():
        for bit in port["bits"]:
            if isinstance(bit, int):
                ports[bit] = name
    drivers = {}
    for cell in module["cells"].values():
        for pin, direction in cell.get("port_directions", {}).items():
            if direction == "output":
                for bit in cell["connections"][pin]:
                    if isinstance(bit, int):
                        drivers[bit] = cell

    def clock_of(bit):
        for _ in range(16):
            if bit in ports:
                return ports[bit] if ports[bit] in CLOCK_PORTS else None
            cell = drivers.get(bit)
            if cell is None or not cell["type"].startswith("ICG"):
                return None
            bit = cell["connections"]["CLK"][0]
        return None

    # Nets that carry a reset: the reset ports, their synchronizers and
    # pipelines, inversions and ORs with other clears. opt_dff also takes any
    # load of a constant for a reset, and those registers are left out.
    resets = {bit for name in RESET_PORTS for bit in module["ports"][name]["bits"]}
    growing = True
    while growing:
        growing = False
        for cell in module["cells"].values():
            kind = cell["type"]
            connections = cell["connections"]
            if kind in FLOP_TYPES:
                pairs = zip(connections["D"], connections["Q"])
            elif kind in ("$not", "$logic_not", "$buf", "$pos"):
                pairs = zip(connections["A"], connections["Y"])
            elif kind in ("$or", "$logic_or", "$reduce_or", "$reduce_bool"):
                inputs = connections["A"] + connections.get("B", [])
                pairs = [(bit, connections["Y"][0]) for bit in inputs]
            else:
                continue
            for source, target in pairs:
                if source in resets and target not in resets:
                    resets.add(target)
                    growing = True

    # registers with a reset value, by clock domain
    registers = {}
    plain = 0
    for cell in module["cells"].values():
        if cell["type"] not in FLOP_TYPES:
            continue
        if cell["type"] not in RESET_TYPES or cell["connections"]["SRST"][0] not in resets:
            plain += len(cell["connections"]["Q"])
            continue
        clock = clock_of(cell["connections"]["CLK"][0])
        if clock is None:
            sys.exit(f"no clock port found for the register {name_of(cell['connections']['Q'][0], cell)}")
        for bit in cell["connections"]["Q"]:
            found = name_of(bit, cell)
            if found is None:
                sys.exit(f"register bit {bit} has no visible name")
            name, offset = found
            registers.setdefault((clock, name), set()).add(offset)

    # The cell model holds an unknown gated clock low, so an unknown enable
    # out of reset is reported rather than left to hide unknown data.
    gates = {}
    for name, cell in module["cells"].items():
        if cell["type"].startswith("ICG"):
            clock = clock_of(cell["connections"]["CLK"][0])
            if clock is None:
                sys.exit(f"no clock port found for the clock gate {name}")
            gates.setdefault(clock, []).append(name)

    lines = []
    listing = []
    for domain in CLOCK_PORTS:
        lines.append(f"task automatic check_{domain}_registers(input string phase, inout int unknown);")
        for name in sorted(gates.get(domain, [])):
            reference = f"{args.instance}.{name}.ENA"
            listing.append(f"{domain} {name}.ENA gate")
            lines.append(f"  if ((^{reference}) === 1'bx) begin")
            lines.append(f"    $display(\"unknown after %s: {name}.ENA\", phase);")
            lines.append("    unknown++;")
            lines.append("  end")
        for (clock, name), offsets in sorted(registers.items()):
            if clock != domain:
                continue
            width = len(module["netnames"][name]["bits"])
            reference = f"{args.instance}.{name}"
            mask = sum(1 << offset for offset in offsets)
            listing.append(f"{clock} {name} {len(offsets)}/{width}")
            if len(offsets) == width:
                value = reference
            else:
                value = f"({width}'({reference}) & {width}'h{mask:x})"
            lines.append(f"  if ((^{value}) === 1'bx) begin")
            lines.append(f"    $display(\"unknown after %s: {name} = %h\", phase, {reference});")
            lines.append("    unknown++;")
            lines.append("  end")
        lines.append("endtask")
        lines.append("")

    with open(args.include, "w") as handle:
        handle.write("\n".join(lines))
    with open(args.list, "w") as handle:
        handle.write("\n".join(listing) + "\n")
    count = {domain: sum(len(offsets) for (clock, _), offsets in registers.items() if clock == domain)
             for domain in CLOCK_PORTS}
    print(f"registers with a reset value: {count['clk']} bits on clk, {count['cfg_clk']} on cfg_clk, "
          f"in {len(registers)} signals; {plain} bits without a reset; "
          f"{sum(len(names) for names in gates.values())} clock-gate enables")


if __name__ == "__main__":
    main()
