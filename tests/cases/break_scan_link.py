"""A copy of a stitched netlist with one scan flop cut off its chain, which the scan shift check must reject."""

import re
import sys

source, target, pin = sys.argv[1:4]
text = open(source).read()

# The first scan flop by name whose scan input comes from another flop loses its scan data or its scan enable.
instance_pattern = re.compile(r"^\s*sky130_fd_sc_hd__s\w+\s+(\\\S+|\w+)\s*\((.*?)\)\s*;", re.S | re.M)
for match in sorted(instance_pattern.finditer(text), key=lambda found: found.group(1)):
    scan_data = re.search(r"\.SCD\(\s*([^()]*?)\s*\)", match.group(2))
    if scan_data and not scan_data.group(1).startswith("scan_in"):
        break
else:
    sys.exit(f"no scan flop in {source}")

constant = "1'b0"
broken = re.sub(r"\.%s\(\s*[^()]*?\s*\)" % pin, f".{pin}({constant})", match.group(0))
open(target, "w").write(text.replace(match.group(0), broken))
print(f"{match.group(1)}: {pin} tied to {constant}")
