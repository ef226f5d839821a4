import json
import sys

# VERDICT OF THE RELEASED RTL
# Only the run at the slow corner's copy time may fail, and it must.
report = json.load(open(sys.argv[1]))
items = report["checks"]["bench"]["items"]
runs = {item["name"]: item for item in items if item["name"].startswith("run/")}
failing = "run/test=presetn_start,period_ns=20.9,cases=cases"
if failing not in runs:
    sys.exit(f"eco-failing-case: no run {failing} in the report")
problems = []
for name, item in sorted(runs.items()):
    print(f"{item['status']:5} {name}: {item['text'].splitlines()[0] if item['text'] else ''}")
    if (name == failing) != (item["status"] != "pass"):
        problems.append(name)
if problems:
    sys.exit("eco-failing-case: unexpected verdicts for " + ", ".join(problems))
print("eco-failing-case: the released RTL fails the copy-time run alone, as it should")
