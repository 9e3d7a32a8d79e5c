#!/bin/sh
# Simulator command from the tool include
root=$(cd "$(dirname "$0")/../.." && pwd)
printf 'show:\n\t@echo $(SIMULATE)\n' | make -s --no-print-directory -C "$root" -f tools/tools.mk -f - show
