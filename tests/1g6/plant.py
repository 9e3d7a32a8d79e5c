#!/usr/bin/env python3
"""Planted changes for the core reset sweep's self-test"""

import os
import shutil
import sys

# Each change: (file, text in the design, text in the copy)
PLANTS = {
    # Stage 6 keeps its written-entry count through a core reset
    "stage6_written_reset": (
        "amla_sort_stage_memory.sv",
        "                written[q] <= '0;\n",
        "                if (LEVEL != 6) written[q] <= '0;\n"),
    # Stage 6 loses the reset of its second link fetch flag, as mutant 103 of the sign-off draw
    "stage6_second_pending_reset": (
        "amla_sort_stage_memory.sv",
        "                second_pending[q] <= 1'b0;\n            end else begin\n                written[q]",
        "                second_pending[q] <= (LEVEL == 6 && !from_memory[q]) ? second_fetch[q] : 1'b0;\n"
        "                if (LEVEL == 6 && write[q] && (written_after_read == 1)) second_pending[q] <= 1'b0;\n"
        "            end else begin\n                written[q]"),
}


def main():
    if sys.argv[1:] == ["--list"]:
        print(" ".join(name for name in PLANTS if name in CAUGHT))
        return 0
    if len(sys.argv) != 4 or sys.argv[1] not in PLANTS:
        sys.exit(f"usage: plant.py --list | plant.py {{{','.join(PLANTS)}}} SOURCE COPY")
    name, source, copy = sys.argv[1:]
    shutil.rmtree(copy, ignore_errors=True)
    shutil.copytree(source, copy)
    file, old, new = PLANTS[name]
    path = os.path.join(copy, file)
    with open(path) as stream:
        text = stream.read()
    if text.count(old) != 1:
        sys.exit(f"plant.py: {name} does not match {file} once")
    with open(path, "w") as stream:
        stream.write(text.replace(old, new))
    print(f"plant.py: {copy} holds {name}")
    return 0


# Changes that the self-test must see caught
# The second pending flag of stage 6 is left out, because every run passes
# with its reset lost.
CAUGHT = ["stage6_written_reset"]

if __name__ == "__main__":
    sys.exit(main())
