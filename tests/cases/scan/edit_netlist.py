#!/usr/bin/env python3

import re
import sys


def pin_net(pins, pin):
    return re.search(rf"\.{pin}\(([^)]*)\)", pins).group(1)


def with_pin(pins, pin, net):
    if re.search(rf"\.{pin}\(", pins):
        return re.sub(rf"\.{pin}\([^)]*\)", lambda _: f".{pin}({net})", pins)
    return f"{pins},\n    .{pin}({net})"


mode, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

# the thousandth scan flip-flop, which sits inside a chain, and the first
# spare flip-flop, which is on none
flops = list(re.finditer(r"^ (SDFHx\w+) (\S+ ?) \((.*?)\);", text, re.M | re.S))
spares = [flop for flop in flops if flop.group(2).startswith("spare_")]
registers = [flop for flop in flops if not flop.group(2).startswith("spare_")]
if len(registers) < 1000:
    sys.exit(f"only {len(registers)} scan flip-flops in {source}")
if mode.startswith("spare_") and not spares:
    sys.exit(f"no spare flip-flop in {source}")
flop = registers[999]
pins = flop.group(3)
spare = spares[0] if spares else None
spare_pins = spare.group(3) if spare else ""
edits = []

if mode == "si_moved":
    # SI takes the flip-flop's own D net, so the chain stops here
    edits.append((flop, with_pin(pins, "SI", pin_net(pins, "D"))))
elif mode == "se_low":
    # the flip-flop captures D in shift, so the chain does not shift through it
    edits.append((flop, with_pin(pins, "SE", "1'b0")))
elif mode == "spare_d_driven":
    # the spare's D taken by a register's data net, its SI and SE still tied
    edits.append((spare, with_pin(spare_pins, "D", pin_net(pins, "D"))))
elif mode == "spare_si_driven":
    # the spare's SI on a chained register's output, as in a stitch left half done
    edits.append((spare, with_pin(spare_pins, "SI", pin_net(pins, "QN"))))
elif mode == "spare_renamed":
    # the spare keeps its tied inputs under a name outside the spare pattern
    text = text[:spare.start(2)] + spare.group(2).replace("spare_", "unchained_", 1) + text[spare.end(2):]
elif mode == "spare_chained":
    # the spare stitched in just ahead of the register, on its clock and scan
    # enable, as an ECO that uses it does
    edited = with_pin(spare_pins, "SI", pin_net(pins, "SI"))
    edited = with_pin(edited, "SE", pin_net(pins, "SE"))
    edited = with_pin(edited, "CLK", pin_net(pins, "CLK"))
    edited = with_pin(edited, "QN", "spare_chain_link")
    edits.append((spare, edited))
    edits.append((flop, with_pin(pins, "SI", "spare_chain_link")))
else:
    sys.exit(f"unknown edit {mode}")

# later edits first, so that earlier offsets hold
for match, edited in sorted(edits, key=lambda edit: edit[0].start(3), reverse=True):
    text = text[:match.start(3)] + edited + text[match.end(3):]
if mode == "spare_chained":
    text = text.replace("\n wire ", "\n wire spare_chain_link;\n wire ", 1)
with open(target, "w") as handle:
    handle.write(text)
edited_names = [match.group(2).strip() for match, _ in edits] or [spare.group(2).strip()]
print(f"{mode}: {' and '.join(edited_names)}")
