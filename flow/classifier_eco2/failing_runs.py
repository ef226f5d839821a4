import json
import sys

# VERDICT OF RELEASE 1.1'S RTL
# Every run whose name starts with the prefix must fail, and every other run
# must pass.
report = json.load(open(sys.argv[1]))
prefix = sys.argv[2]
items = report["checks"]["bench"]["items"]
runs = {item["name"]: item for item in items if item["name"].startswith("run/")}
failing = [name for name in runs if name.startswith(prefix)]
if not failing:
    sys.exit(f"eco2-failing-case: no run starting {prefix} in the report")
problems = []
for name, item in sorted(runs.items()):
    print(f"{item['status']:5} {name}: {item['text'].splitlines()[0] if item['text'] else ''}")
    if name.startswith(prefix) != (item["status"] != "pass"):
        problems.append(name)
if problems:
    sys.exit("eco2-failing-case: unexpected verdicts for " + ", ".join(problems))
print(f"eco2-failing-case: release 1.1's RTL fails the {len(failing)} runs of {prefix} alone, as it should")
