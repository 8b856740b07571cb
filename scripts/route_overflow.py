#!/usr/bin/env python3
"""Global-route overflow of a routing log: fails unless the log reports a global route and every
report of it ends with no overflow."""

import re
import sys

TOTAL = re.compile(r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+(\d+)\s*/\s*(\d+)\s*/\s*(\d+)")


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: route_overflow.py LOG")
    overflows = []
    with open(sys.argv[1]) as log:
        for line in log:
            match = TOTAL.match(line.strip())
            if match:
                overflows.append(int(match.group(3)))
    if not overflows:
        print(f"global-route overflow: FAIL, no usage table in {sys.argv[1]}")
        return 1
    verdict = "PASS" if max(overflows) == 0 else "FAIL"
    print(f"global-route overflow: {verdict}, {len(overflows)} route(s), overflow {', '.join(map(str, overflows))}")
    return 0 if verdict == "PASS" else 1


if __name__ == "__main__":
    sys.exit(main())
