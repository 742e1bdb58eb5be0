#!/usr/bin/env python3
# ============================================================================
# trunk_compare.py  Trunk wiring of two layouts compared net by net
# ============================================================================

import argparse
import sys


def trunk_nets(path, rule):
    nets = {}
    inside = False
    current = None
    words = []
    with open(path) as handle:
        for line in handle:
            text = line.strip()
            if text.startswith("NETS "):
                inside = True
                continue
            if text.startswith("END NETS"):
                break
            if not inside:
                continue
            if text.startswith("- ") and current is None:
                current = text.split()[1]
                words = []
            if current is not None:
                words.extend(text.split())
                if text.endswith(";"):
                    if "NONDEFAULTRULE" in words and words[words.index("NONDEFAULTRULE") + 1] == rule:
                        nets[current] = words
                    current = None
    if not inside:
        raise SystemExit("no NETS section in %s" % path)
    return nets


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("start", help="DEF of the start layout")
    parser.add_argument("final", help="DEF of the ECO layout")
    parser.add_argument("--rule", default="clock_trunk")
    parser.add_argument("--report", required=True)
    arguments = parser.parse_args()

    start = trunk_nets(arguments.start, arguments.rule)
    final = trunk_nets(arguments.final, arguments.rule)
    differ = []
    missing = []
    for name in sorted(start):
        if name not in final:
            missing.append(name)
        elif start[name] != final[name]:
            differ.append(name)
    added = sorted(set(final) - set(start))

    with open(arguments.report, "w") as report:
        report.write("%-48s %s\n" % ("Net", "Wiring"))
        for name in sorted(set(start) | set(final)):
            if name in missing:
                state = "FAIL missing"
            elif name in added:
                state = "FAIL added"
            elif name in differ:
                state = "FAIL changed"
            else:
                state = "same"
            report.write("%-48s %s\n" % (name, state))
    failed = len(differ) + len(missing) + len(added)
    print("trunk_compare: %d trunk nets in the start layout, %d changed, %d missing, %d added"
          % (len(start), len(differ), len(missing), len(added)))
    for name in (differ + missing + added)[:10]:
        print("  %s" % name)
    if not start:
        print("trunk_compare: FAIL, no trunk net found")
        return 1
    print("trunk_compare: %s" % ("FAIL" if failed else "PASS"))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
