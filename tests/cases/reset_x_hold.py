import re
import sys

source, port, copy = sys.argv[1:4]

text = open(source).read()
instance = re.compile(r"^  (\w+) (\\\S+|\w+) +\((.*?)\n  \);\n", re.M | re.S)
pin = re.compile(r"\.(\w+)\(([^()]*?)\)")
drivers = {}
for found in instance.finditer(text):
    master, name, body = found.groups()
    for pin_name, net in pin.findall(body):
        if pin_name in ("Y", "QN"):
            drivers[net.strip()] = (master, name, found)

net = port
while True:
    if net not in drivers:
        sys.exit(f"{port}: no register found behind net {net}")
    master, name, found = drivers[net]
    if master.startswith("DFFHQN"):
        break
    if not re.match(r"(INV|BUF)", master):
        sys.exit(f"{port}: {name} ({master}) lies between the register and the port")
    net = dict(pin.findall(found.group(3)))["A"].strip()

# the register keeps its value and never sees the reset: its D comes from
# its own QN through an inverter
body = found.group(3)
pins = dict(pin.findall(body))
held = re.sub(r"\.D\([^()]*\)", ".D(held_state)", body)
replacement = (f"  {master} {name} ({held}\n  );\n"
               f"  INVx1_ASAP7_75t_L held_state_inverter (\n"
               f"    .A({pins['QN'].strip()}),\n    .Y(held_state)\n  );\n")
text = text[:found.start()] + replacement + text[found.end():]
text = re.sub(r"^(module \w+\(.*?\);\n)", r"\1  wire held_state;\n", text, count=1, flags=re.M | re.S)
open(copy, "w").write(text)
print(f"{copy}: {name} behind {port} holds its value")
