"""Scan chains of a stitched netlist, traced from the netlist and then shifted in Icarus."""

import os
import re
import subprocess
import sys

CHAINS = 8
netlist = sys.argv[1]
work = os.environ.get("SCAN_WORK", os.path.join(os.environ.get("RUN", "build/flow"), "scan_shift"))
cells = os.path.join(os.environ["PDK_ROOT"], "sky130A/libs.ref/sky130_fd_sc_hd/verilog")


def fail(message):
    print(f"scan_shift FAIL: {message}")
    sys.exit(1)


if not os.path.isfile(netlist):
    fail(f"netlist {netlist} is missing")
text = open(netlist).read()

# connectivity
module = re.search(r"\bmodule\s+assabet_voq\b(.*?)\bendmodule\b", text, re.S)
if not module:
    fail(f"no module assabet_voq in {netlist}")
body = module.group(1)
instance_pattern = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
pin_pattern = re.compile(r"\.(\w+)\s*\(\s*([^()]*?)\s*\)")
outputs = {"X", "Y", "Q", "Q_N", "GCLK", "HI", "LO"}
keywords = {"module", "input", "output", "wire", "assign", "inout", "reg"}

loads = {}
instances = {}
for master, name, connections in instance_pattern.findall(body):
    if master in keywords:
        continue
    pins = dict(pin_pattern.findall(connections))
    instances[name] = (master, pins)
    for pin, net in pins.items():
        if pin not in outputs:
            loads.setdefault(net, []).append((name, pin))

# Port assignments join two names of one net.
aliases = {}
for left, right in re.findall(r"^\s*assign\s+(\S+(?:\s*\[\d+\])?)\s*=\s*(\S+(?:\s*\[\d+\])?)\s*;", body, re.M):
    left = left.replace(" ", "")
    right = right.replace(" ", "")
    aliases.setdefault(right, []).append(left)
    aliases.setdefault(left, []).append(right)


def names_of(net):
    found = {net}
    pending = [net]
    while pending:
        for other in aliases.get(pending.pop(), []):
            if other not in found:
                found.add(other)
                pending.append(other)
    return found


scan_flops = {name for name, (master, pins) in instances.items() if "SCD" in pins}
plain_flops = {name for name, (master, pins) in instances.items()
               if re.search(r"__e?dfxtp_|__dfrtp_|__dfstp_|__dfbbp_", master)}
passing = re.compile(r"__(buf|clkbuf|dlygate\w*|dlymetal\w*|clkdlybuf\w*)_\d+$")
inverting = re.compile(r"__(inv|clkinv)_\d+$")


def next_links(net):
    """Scan inputs and scan outputs reached from a net through buffers and inverters."""
    found = []
    pending = [(net, 0)]
    seen = set()
    while pending:
        current, inverted = pending.pop()
        for name in names_of(current):
            if name in seen:
                continue
            seen.add(name)
            port = re.fullmatch(r"scan_out\s*\[(\d+)\]", name)
            if port:
                found.append(("port", int(port.group(1)), inverted))
            for instance, pin in loads.get(name, []):
                master, pins = instances[instance]
                if pin == "SCD" and instance in scan_flops:
                    found.append(("flop", instance, inverted))
                elif passing.search(master) and pin == "A":
                    pending.append((pins["X"], inverted))
                elif inverting.search(master) and pin == "A":
                    pending.append((pins["Y"], inverted ^ 1))
    return found


# chains from scan_in[i] to scan_out[i]
lengths = []
polarities = []
on_chain = set()
problems = []
for i in range(CHAINS):
    net = f"scan_in[{i}]"
    length = 0
    inverted = 0
    while True:
        links = next_links(net)
        if len(links) != 1:
            where = f"after {length} flops" if length else "at its input"
            problems.append(f"chain {i} has {len(links)} onward links {where}")
            break
        kind, target, link_inverted = links[0]
        inverted ^= link_inverted
        if kind == "port":
            if target != i:
                problems.append(f"chain {i} ends on scan_out[{target}]")
            break
        if target in on_chain:
            problems.append(f"chain {i} reaches {target} a second time")
            break
        on_chain.add(target)
        length += 1
        pins = instances[target][1]
        net = pins["Q"] if "Q" in pins else pins["Q_N"]
        inverted ^= "Q" not in pins
    lengths.append(length)
    polarities.append(inverted)
    print(f"chain {i}: {length} flops{', inverted' if inverted else ''}")

off_chain = len(scan_flops - on_chain)
if off_chain:
    problems.append(f"{off_chain} scan flops are on no chain")
if plain_flops:
    problems.append(f"{len(plain_flops)} flops have no scan input")
if max(lengths) - min(lengths) > 1:
    problems.append(f"chain lengths {min(lengths)} to {max(lengths)} differ by more than one flop")
if problems:
    for problem in problems:
        print(problem)
    fail(problems[0])

# shift simulation
# Only the flops and latches take UNIT_DELAY, so a delay of 1 ns from clock to output keeps the zero-delay clock
# tree and gates free of races.
os.makedirs(work, exist_ok=True)
name = os.path.splitext(os.path.basename(netlist))[0]
program = os.path.join(work, f"{name}.vvp")
compile_log = os.path.join(work, f"{name}.compile.log")
models = sorted(os.path.join("tb/models", model) for model in os.listdir("tb/models") if model.endswith(".v"))
command = ["iverilog", "-g2012", "-DFUNCTIONAL", "-DUNIT_DELAY=#1", "-s", "scan_shift_tb", "-o", program,
           "tests/scan_shift_tb.v", netlist, f"{cells}/primitives.v", f"{cells}/sky130_fd_sc_hd.v", *models]
with open(compile_log, "w") as log:
    if subprocess.run(command, stdout=log, stderr=subprocess.STDOUT).returncode:
        fail(f"{netlist} does not compile, see {compile_log}")

arguments = [f"+length{i}={lengths[i]}" for i in range(CHAINS)]
arguments += [f"+inverted{i}={polarities[i]}" for i in range(CHAINS)]
try:
    run = subprocess.run(["vvp", "-n", program, *arguments], capture_output=True, text=True, timeout=1800)
except subprocess.TimeoutExpired:
    fail("simulation time-out")
output = run.stdout
with open(os.path.join(work, f"{name}.log"), "w") as log:
    log.write(output + run.stderr)

results = re.findall(r"^chain (\d+): length (\d+), (\d+) bits compared, (\d+) wrong, (\d+) known too early$",
                     output, re.M)
if "scan_shift done" not in output or len(results) != CHAINS:
    fail(f"simulation gave no result for every chain, see {work}/{name}.log")
for line in output.splitlines():
    if line.startswith("chain ") and ("expected" in line or "before the first bit" in line):
        print(line)
wrong = sum(int(result[3]) + int(result[4]) for result in results)
compared = sum(int(result[2]) for result in results)
if wrong or any(int(result[2]) == 0 for result in results):
    fail(f"{wrong} of {compared} scan outputs wrong or early over {CHAINS} chains of {min(lengths)} to "
         f"{max(lengths)} flops")
print(f"scan_shift PASS: {CHAINS} chains of {min(lengths)} to {max(lengths)} flops shift {compared} bits "
      f"unchanged, each after exactly its length")
