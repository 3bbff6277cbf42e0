"""A copy of a netlist in which one flop's synchronous reset is tied off, which the reset simulation must reject."""

import re
import sys

source, target, flop = sys.argv[1:4]
text = open(source).read()

# instances
instance_pattern = re.compile(r"\n  (sky130_fd_sc_hd__\w+)\s+(\\\S+|\S+)\s*\((.*?)\);", re.S)
pin_pattern = re.compile(r"\.(\w+)\(\s*([^()]*?)\s*\)")
outputs = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
instances = {}
driver = {}
for match in instance_pattern.finditer(text):
    master, name, body = match.groups()
    pins = dict(pin_pattern.findall(body))
    instances[name] = (master, pins, match)
    for pin, net in pins.items():
        if pin in outputs:
            driver[net] = name

# Nets that carry only a reset: their cone reaches nothing but the reset pins, test_mode and the
# synchronizers' flops.
reset_sources = {"rst_n", "ctrl_rst_n", "test_mode"}
reset_only = {}


def carries_reset(net):
    if net in reset_only:
        return reset_only[net]
    reset_only[net] = False
    if net in reset_sources:
        reset_only[net] = True
    elif net in driver:
        master, pins, _ = instances[driver[net]]
        if "reset_sync" in driver[net]:
            reset_only[net] = True
        elif "df" not in master:
            inputs = [value for pin, value in pins.items() if pin not in outputs]
            reset_only[net] = bool(inputs) and all(carries_reset(value) for value in inputs)
    return reset_only[net]


sys.setrecursionlimit(100000)
names = [name for name in instances if flop in name and "df" in instances[name][0]]
if len(names) != 1:
    sys.exit(f"expected one flop named like {flop}, found {len(names)}")

# from D back through buffers to the gate that applies the reset
net = instances[names[0]][1]["D"]
while re.search(r"__(clk)?buf_\d+$", instances[driver[net]][0]):
    net = instances[driver[net]][1]["A"]
gate = driver[net]
master, pins, match = instances[gate]
reset_pins = [pin for pin, value in pins.items() if pin not in outputs and carries_reset(value)]
kind = re.search(r"__([a-z]+?)\d", master).group(1)
inactive = {"nor": "1'b0", "or": "1'b0", "nand": "1'b1", "and": "1'b1"}.get(kind)
if len(reset_pins) != 1 or inactive is None:
    sys.exit(f"{gate} ({master}) is not a reset gate that this case can tie off")

body = match.group(0)
tied = re.sub(r"\.%s\(\s*[^()]*?\s*\)" % reset_pins[0], f".{reset_pins[0]}({inactive})", body)
open(target, "w").write(text.replace(body, tied))
print(f"{names[0]}: {gate}/{reset_pins[0]} tied to {inactive}")
