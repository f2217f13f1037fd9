"""Reads the report of a unit proof and fails unless every register of both designs is paired, none turned."""
import json
import sys

report_path = sys.argv[1]
try:
    report = json.load(open(report_path))
    verdict = report["verdict"]
    registers = report["registers"]
    paired = registers["paired"]
    unpaired = registers["unpaired"]
    turned = registers["turned_count"]
except (OSError, ValueError, KeyError) as error:
    sys.exit(f"unit proof: cannot read {report_path}: {error}")

problems = []
if verdict != "EQUIVALENT":
    problems.append(f"verdict {verdict}")
if paired == 0:
    problems.append("no register paired")
if list(unpaired) != [0, 0]:
    problems.append(f"unpaired registers {unpaired}")
if turned != 0:
    problems.append(f"{turned} of {paired} registers hold the complement of their partner")
if problems:
    sys.exit("unit proof FAIL: " + "; ".join(problems))
print(f"unit proof PASS: {paired} registers paired by name")
