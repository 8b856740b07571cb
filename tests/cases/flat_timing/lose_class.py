"""A timer for the tests: runs the real one, then drops or spoils the reports of one class in the results,
as a session that lost them would. Usage: lose_class.py drop|spoil CLASS TIMER..."""

import os
import subprocess
import sys

how, name, command = sys.argv[1], sys.argv[2], sys.argv[3:]
status = subprocess.call(command)
path = os.environ["FLAT_RESULTS"]
kept = []
for line in open(path).read().splitlines():
    fields = line.split("\t")
    if fields[0] == "class" and fields[2] == name:
        if how == "drop":
            continue
        line = "\t".join(fields[:3] + ["slack?"])
    kept.append(line + "\n")
open(path, "w").writelines(kept)
sys.exit(status)
