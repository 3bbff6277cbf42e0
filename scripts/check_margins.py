"""Each stage's worst setup slack, less its margin, against the signed-off worst setup slack."""

import json
import os
import re
import sys

run = os.environ.get("RUN", "build/flow")
reports = os.environ.get("MARGIN_REPORTS", os.path.join(run, "reports"))
signoff_report = os.environ.get("SIGNOFF_REPORT", "build/signoff/assabet_voq/report.json")
stages = os.environ.get("MARGIN_STAGES", "synthesis floorplan global_place place clock_tree global_route").split()


def fail(message):
    print(f"check_margins FAIL: {message}")
    sys.exit(1)


# signed-off slack
# Only a whole run counts, since a run with --only or --early leaves the layout's timing out.
if not os.path.isfile(signoff_report):
    fail(f"no signed-off slack yet, since {signoff_report} is missing")
try:
    report = json.load(open(signoff_report))
except ValueError as error:
    fail(f"{signoff_report} cannot be read: {error}")
if report.get("verdict") not in ("PASS", "OPEN", "FAIL") or report.get("not_run"):
    fail(f"no signed-off slack yet, since {signoff_report} is not from a whole run (verdict "
         f"{report.get('verdict')}, {len(report.get('not_run') or [])} checks not run)")
signed_off = report.get("figures", {}).get("setup_slack_ns")
if not isinstance(signed_off, (int, float)):
    fail(f"{signoff_report} has no figure setup_slack_ns")
print(f"signed-off worst setup slack {signed_off:.3f} ns")

# stage summaries
summary_pattern = re.compile(r"^(\w+): worst slack (-?\d+\.\d+) ns, .*\bmargin (-?\d+\.\d+) ns, "
                             r"worst less margin (-?\d+\.\d+) ns")
problems = []
closest = None
for stage in stages:
    path = os.path.join(reports, f"{stage}.summary")
    if not os.path.isfile(path):
        problems.append(f"{path} is missing")
        continue
    if os.path.getmtime(path) > os.path.getmtime(signoff_report):
        problems.append(f"{path} is newer than the sign-off run")
    line = open(path).readline().strip()
    match = summary_pattern.match(line)
    if not match or match.group(1) != stage:
        problems.append(f"{path} cannot be read: {line}")
        continue
    worst, margin, less = (float(value) for value in match.groups()[1:])
    if abs(worst - margin - less) > 0.002:
        problems.append(f"{stage}: worst {worst:.3f} ns less margin {margin:.2f} ns is not {less:.3f} ns")
    excess = less - signed_off
    print(f"{stage}: worst slack {worst:.3f} ns, margin {margin:.2f} ns, less margin {less:.3f} ns, "
          f"{excess:+.3f} ns against sign-off")
    if excess > 0:
        problems.append(f"{stage} less its margin, {less:.3f} ns, is {excess:.3f} ns more optimistic than the "
                        f"signed-off {signed_off:.3f} ns")
    if closest is None or excess > closest[1]:
        closest = (stage, excess)

for problem in problems:
    print(problem)
if problems:
    fail(f"{len(problems)} problems, the first: {problems[0]}")
print(f"check_margins PASS: {len(stages)} stages less their margins lie at or below the signed-off "
      f"{signed_off:.3f} ns, the closest {closest[0]} by {-closest[1]:.3f} ns")
