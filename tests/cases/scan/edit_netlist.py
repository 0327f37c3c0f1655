#!/usr/bin/env python3

import re
import sys

mode, source, target = sys.argv[1:4]
with open(source) as handle:
    text = handle.read()

# the thousandth scan flip-flop, which sits inside a chain
flops = list(re.finditer(r"^ (SDFHx\w+) (\S+ ?) \((.*?)\);", text, re.M | re.S))
if len(flops) < 1000:
    sys.exit(f"only {len(flops)} scan flip-flops in {source}")
flop = flops[999]
pins = flop.group(3)

if mode == "si_moved":
    # SI takes the flip-flop's own D net, so the chain stops here
    data = re.search(r"\.D\(([^)]*)\)", pins).group(1)
    edited = re.sub(r"\.SI\([^)]*\)", f".SI({data})", pins)
elif mode == "se_low":
    # the flip-flop captures D in shift, so the chain does not shift through it
    edited = re.sub(r"\.SE\([^)]*\)", ".SE(1'b0)", pins)
else:
    sys.exit(f"unknown edit {mode}")

with open(target, "w") as handle:
    handle.write(text[:flop.start(3)] + edited + text[flop.end(3):])
print(f"{mode}: {flop.group(2).strip()}")
