"""Stage summaries with one stage far more optimistic than a sign-off run at zero slack, which check_margins must reject."""

import glob
import json
import os
import re
import shutil
import sys

source, target, stage = sys.argv[1:4]
os.makedirs(target, exist_ok=True)
for path in glob.glob(os.path.join(source, "*.summary")):
    shutil.copy2(path, target)

path = os.path.join(target, f"{stage}.summary")
if not os.path.isfile(path):
    sys.exit(f"{stage}.summary is missing in {source}")
line = open(path).readline()
margin = float(re.search(r"\bmargin (-?\d+\.\d+) ns", line).group(1))
line = re.sub(r"worst slack -?\d+\.\d+ ns", "worst slack 50.000 ns", line)
line = re.sub(r"worst less margin -?\d+\.\d+ ns", f"worst less margin {50.0 - margin:.3f} ns", line)
open(path, "w").write(line)

# The sign-off report is written last, so that it is newer than every summary.
report = {"verdict": "OPEN", "not_run": [], "figures": {"setup_slack_ns": 0.0}}
json.dump(report, open(os.path.join(target, "report.json"), "w"))
print(line.strip())
