#!/usr/bin/env python3
# ============================================================================
# frozen_except.py  Frozen-table exceptions from the ECO's removed cells
# ============================================================================

import argparse
import re
import sys

BEGIN = "# Removed by the ECO stage, written by flow/frozen_except.py"
END = "# End of the removed cells"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--removed", required=True, help="report of the cells that the ECO removed")
    parser.add_argument("--config", required=True, help="sign-off configuration to update")
    parser.add_argument("--keep", action="append", default=[], help="patterns kept at the end of the list")
    arguments = parser.parse_args()

    names = []
    with open(arguments.removed) as handle:
        for line in handle:
            fields = line.split()
            if fields:
                names.append(fields[0].replace("\\", ""))
    if not names:
        sys.exit("frozen_except: no removed cells in %s" % arguments.removed)

    with open(arguments.config) as handle:
        text = handle.read()
    if text.count(BEGIN) != 1 or text.count(END) != 1:
        sys.exit("frozen_except: %s lacks the markers of the list" % arguments.config)

    entries = sorted(set(names)) + arguments.keep
    lines = []
    for start in range(0, len(entries), 4):
        lines.append("  " + ", ".join('"%s"' % entry for entry in entries[start:start + 4]) + ",")
    block = "%s from %s\nexcept = [\n%s\n]\n%s" % (BEGIN, arguments.removed, "\n".join(lines), END)
    pattern = re.compile(re.escape(BEGIN) + r".*?" + re.escape(END), re.S)
    text = pattern.sub(lambda match: block, text)
    with open(arguments.config, "w") as handle:
        handle.write(text)
    print("frozen_except: %d removed cells and %d patterns" % (len(set(names)), len(arguments.keep)))


if __name__ == "__main__":
    main()
