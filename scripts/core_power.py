#!/usr/bin/env python3
import argparse
import json
import sys

# release 1.4's core power at the workload, typical corner: its sign-off's power less the pads'
# (run of runs/release-1.4.rst, figures power_mw 60.33459 and pad_power_mw 33.87383)
RELEASE_14_CORE_MW = 26.46076
GOAL_SHARE = 0.85
GROUPS = ["clock_power_mw", "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True, help="report.json of a sign-off run with the power check")
    args = parser.parse_args()
    try:
        figures = json.load(open(args.report))["figures"]
        total = float(figures["power_mw"])
        pads = float(figures["pad_power_mw"])
        groups = {name: float(figures[name]) for name in GROUPS}
    except (OSError, ValueError, KeyError, TypeError) as error:
        sys.exit("core power: can't read the power figures of %s: %s: %s" % (args.report, type(error).__name__, error))
    core = total - pads
    if abs(core - sum(groups.values())) > 0.01:
        sys.exit("core power: %.3f mW less %.3f mW of pads is %.3f mW, but the groups add up to %.3f mW"
                 % (total, pads, core, sum(groups.values())))
    goal = GOAL_SHARE * RELEASE_14_CORE_MW
    print("core power %.3f mW (total %.3f less pads %.3f), %.1f%% of release 1.4's %.3f mW; goal %.3f mW"
          % (core, total, pads, 100 * core / RELEASE_14_CORE_MW, RELEASE_14_CORE_MW, goal))
    for name, value in groups.items():
        print("  %-24s %8.3f mW" % (name.replace("_power_mw", ""), value))
    if core > goal:
        sys.exit("core power: %.3f mW exceeds the goal of %.3f mW" % (core, goal))
    print("core power: goal met")


if __name__ == "__main__":
    main()
