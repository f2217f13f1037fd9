#!/usr/bin/env python3
"""Hold a level's flow result to the CI gate.

Reads the log of flow/scripts/flow_gate.tcl and, for a routed stage, the router's log, and fails
on a constraint that matches nothing, an unconstrained endpoint, an illegal macro, an unconnected
supply pin, an unrouted net, and on router DRC markers or negative slack that signoff/pending does
not list for the level.
"""
import argparse
import re
import sys


def pending_keys(path):
    keys = set()
    with open(path) as handle:
        for line in handle:
            if line.strip():
                keys.add(line.split()[0])
    return keys


def router_markers(path):
    count = None
    with open(path) as handle:
        for line in handle:
            found = re.search(r"\[INFO DRT-0199\]\s+Number of violations = (\d+)", line)
            if found:
                count = int(found.group(1))
    return count


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", required=True)
    parser.add_argument("--log", required=True, help="log of flow_gate.tcl")
    parser.add_argument("--route-log", help="detailed-route log, for a routed stage")
    parser.add_argument("--pending", required=True)
    args = parser.parse_args()

    failures = []
    values = {}
    in_sdc = False
    ended = False
    with open(args.log) as handle:
        lines = handle.read().splitlines()
    for line in lines:
        if line == "GATE sdc begin":
            in_sdc = True
            continue
        if line == "GATE sdc end":
            in_sdc = False
            values["sdc"] = True
            continue
        if in_sdc and re.search(r"\b(WARNING|ERROR|Error|Warning)\b", line):
            failures.append(f"unmatched_constraint: {line.strip()}")
            continue
        if re.match(r"\[ERROR", line):
            failures.append(f"tool_error: {line.strip()}")
            continue
        if not line.startswith("GATE "):
            continue
        words = line.split()
        kind = words[1]
        if kind in ("macro_status", "macro_orient", "macro_outside", "macro_overlap"):
            failures.append(f"illegal_macro: {' '.join(words[1:])}")
        elif kind in ("unconstrained_pin", "unconstrained_unknown"):
            failures.append(f"unconstrained_endpoint: {words[2]}")
        elif kind == "unloaded_input":
            values["unloaded_input"] = values.get("unloaded_input", 0) + 1
        elif kind == "exception_timed":
            values["exception_timed"] = values.get("exception_timed", 0) + 1
        elif kind == "unconstrained_listed":
            values["unconstrained"] = int(words[2])
        elif kind == "supply_open":
            failures.append(f"unconnected_supply: {words[2]}")
        elif kind == "unrouted":
            failures.append(f"unrouted_net: {words[2]}")
        elif kind in ("macros", "supply_pins", "routed_nets"):
            values[kind] = int(words[2])
        elif kind in ("setup", "hold"):
            values[kind] = float(words[2])
        elif kind == "end":
            ended = True
        else:
            failures.append(f"unparsed: {line}")

    if not ended:
        failures.append("incomplete: the gate script did not reach its end")
    for key in ("sdc", "unconstrained", "macros", "supply_pins", "setup", "hold"):
        if key not in values:
            failures.append(f"incomplete: no {key} result in the log")
    if values.get("supply_pins") == 0:
        failures.append("incomplete: no supply pins found")

    pending = pending_keys(args.pending)
    for kind in ("setup", "hold"):
        if kind in values and values[kind] < 0 and f"{args.level}:slack" not in pending:
            failures.append(f"negative_slack: {kind} {values[kind]} ps, not listed as {args.level}:slack")

    if args.route_log:
        markers = router_markers(args.route_log)
        if markers is None:
            failures.append("incomplete: no DRC count in the router's log")
        elif markers > 0 and f"{args.level}:drc" not in pending:
            failures.append(f"router_drc: {markers} markers, not listed as {args.level}:drc")
        values["drc"] = markers
        if "routed_nets" not in values:
            failures.append("incomplete: no routed-net count in the log")

    summary = ", ".join(f"{key} {value}" for key, value in values.items() if key != "sdc")
    print(f"{args.level}: {summary}")
    for failure in failures:
        print(f"FLOW GATE FAIL: {failure}")
    if failures:
        return 1
    print(f"FLOW GATE PASS: {args.level}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
