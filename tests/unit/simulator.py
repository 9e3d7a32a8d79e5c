#!/usr/bin/env python3
"""Simulator command from the tool include"""

import os
import subprocess
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", ".."))


def command():
    """Return SIMULATE from tools/tools.mk as a word list, or AMLA_SIMULATE where it is set."""
    if os.environ.get("AMLA_SIMULATE"):
        return os.environ["AMLA_SIMULATE"].split()
    result = subprocess.run(["make", "-s", "--no-print-directory", "-f", "tools/tools.mk", "-f", "-", "show"],
                            input="show:\n\t@echo $(SIMULATE)\n", cwd=ROOT, capture_output=True, text=True)
    words = result.stdout.split()
    if result.returncode != 0 or not words:
        sys.exit(f"simulator: no SIMULATE command in tools/tools.mk\n{result.stderr}")
    return words


if __name__ == "__main__":
    print(" ".join(command()))
