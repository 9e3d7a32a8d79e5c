#!/usr/bin/env python3
# Scan shift simulation

import argparse
import os
import re
import shlex
import subprocess
import sys
import time

import cell_models

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CHAINS = 16
# Every drive strength of the scan flop has the same pins and the same QN polarity
SCAN_FLOP = re.compile(r"SDFHx[1-4]_ASAP7_75t_S?L")
CLOCK_GATE = "ICGx1_ASAP7_75t_L"
SHOWN_ERRORS = 20
OUTPUT_PINS = {"Y", "QN", "GCLK", "H", "L", "CON", "SN"}
INSTANCE = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
CONNECTION = re.compile(r"\.(\w+)\(\s*(\\\S+\s|[^()\s]+)\s*\)")
SCAN_BUS = re.compile(r"\.(scan_in|scan_out)\(\{(.*?)\}\)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\\\S+\s|\S+)\s*=\s*(\\\S+\s|[^;\s]+)\s*;", re.M)


def say(message):
    print(f"scan-sim: {message}", flush=True)


def plain(name):
    return name.strip().lstrip("\\").replace("\\", "")


def read_chain_list(path, chain_count, first=0):
    chains = []
    with open(path) as handle:
        for number, line in enumerate(handle, 1):
            if not line.strip():
                continue
            if line.startswith("chain "):
                fields = line.split()
                if len(fields) < 5:
                    raise SystemExit(f"scan-sim: {path}:{number}: cannot read '{line.strip()}'")
                polarity = " ".join(fields[4:])
                if polarity not in ("inverting", "not inverting"):
                    raise SystemExit(f"scan-sim: {path}:{number}: unknown polarity '{polarity}'")
                chains.append({"index": int(fields[1]), "domain": fields[2], "length": int(fields[3]),
                               "inverting": polarity == "inverting", "flops": []})
            elif chains:
                chains[-1]["flops"].append(plain(line))
            else:
                raise SystemExit(f"scan-sim: {path}:{number}: flop before the first chain")

    # Check the list against itself
    problems = []
    if [chain["index"] for chain in chains] != list(range(first, chain_count)):
        problems.append(f"chains {[chain['index'] for chain in chains]}, expected {first} to {chain_count - 1}")
    for chain in chains:
        if chain["length"] != len(chain["flops"]):
            problems.append(f"chain {chain['index']} gives length {chain['length']} "
                            f"but lists {len(chain['flops'])} flops")
        if chain["inverting"] != (chain["length"] % 2 == 1):
            problems.append(f"chain {chain['index']} of {chain['length']} scan flop stages "
                            f"is listed as {'inverting' if chain['inverting'] else 'not inverting'}")
    return chains, problems


def read_netlist(path, blocks=()):
    with open(path) as handle:
        text = handle.read()
    instances = {}
    drivers = {}
    for cell, name, body in INSTANCE.findall(text):
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        pins = {pin: net.strip() for pin, net in CONNECTION.findall(body)}
        instances[plain(name)] = (cell, pins)
        for pin, net in pins.items():
            if pin in OUTPUT_PINS:
                drivers[net] = (plain(name), pin)
        # Split a hardened block's scan buses into bits, lowest bit last
        if cell in blocks:
            for bus, nets in SCAN_BUS.findall(body):
                for bit, net in enumerate(reversed([net.strip() for net in nets.split(",")])):
                    pins[f"{bus}[{bit}]"] = net
                    if bus == "scan_out":
                        drivers[net] = (plain(name), f"scan_out[{bit}]")
    aliases = {left.strip(): right.strip() for left, right in ASSIGN.findall(text)}
    return instances, drivers, aliases


def trace_back(net, instances, drivers, aliases):
    # Follow buffers and inverters back to a scan flop or a scan input port
    inversions = 0
    for _ in range(1000):
        net = aliases.get(net, net)
        port = re.fullmatch(r"scan_in\[(\d+)\]", net)
        if port:
            return ("port", int(port.group(1))), inversions
        if re.fullmatch(r"\d*'[bh][01xz]+", net):
            return ("constant", net), inversions
        if net not in drivers:
            return ("undriven net", net), inversions
        name, pin = drivers[net]
        cell, pins = instances[name]
        if SCAN_FLOP.fullmatch(cell) and pin == "QN":
            return ("flop", name), inversions
        if pin.startswith("scan_out["):
            return ("block", f"{name}/{pin}"), inversions
        if cell.startswith(("BUF", "HB")):
            net = pins.get("A", "")
        elif cell.startswith(("INV", "CKINV")):
            net = pins.get("A", "")
            inversions += 1
        else:
            return ("cell", f"{cell} {name}"), inversions
    return ("loop", net), inversions


def check_structure(chains, instances, drivers, aliases):
    problems = []
    flops = {name for name, (cell, _) in instances.items() if SCAN_FLOP.fullmatch(cell)}
    listed = {}
    for chain in chains:
        for name in chain["flops"]:
            if name in listed:
                problems.append(f"{name} is listed in chains {listed[name]} and {chain['index']}")
            listed[name] = chain["index"]
    for name in sorted(set(listed) - flops):
        problems.append(f"{name} of chain {listed[name]} is not a scan flop in the netlist")
    for name in sorted(flops - set(listed)):
        problems.append(f"{name} is in no chain")

    # Walk each chain from its scan input to its scan output
    for chain in chains:
        index = chain["index"]
        stages = 0
        previous = ("port", index)
        for position, name in enumerate(chain["flops"], 1):
            if name not in instances:
                previous = None
                continue
            source, inversions = trace_back(instances[name][1].get("SI", ""), instances, drivers, aliases)
            stages += inversions + 1
            if previous and source != previous:
                problems.append(f"chain {index}: SI of {name}, position {position}, is fed by "
                                f"{source[0]} {source[1]}, the list gives {previous[0]} {previous[1]}")
            previous = ("flop", name)
        source, inversions = trace_back(f"scan_out[{index}]", instances, drivers, aliases)
        stages += inversions
        if previous and source != previous:
            problems.append(f"chain {index}: scan_out[{index}] is fed by {source[0]} {source[1]}, "
                            f"the list gives {previous[0]} {previous[1]}")
        if stages % 2 != chain["inverting"]:
            problems.append(f"chain {index}: {stages} inversions in the netlist, "
                            f"listed as {'inverting' if chain['inverting'] else 'not inverting'}")
    return problems


def block_chains(block_chains, instances, drivers, aliases, block, chain_count):
    # Assemble the top chains that pass through the hardened blocks
    # Each block chain joins a top scan input to a top scan output, through
    # buffers and inverters of the top. Its flops are named under the
    # block's instance.
    chains = []
    problems = []
    copies = sorted(name for name, (cell, _) in instances.items() if cell == block)
    for copy in copies:
        pins = instances[copy][1]
        for inner in block_chains:
            bit = inner["index"]
            source, inversions = trace_back(pins.get(f"scan_in[{bit}]", ""), instances, drivers, aliases)
            if source[0] != "port":
                problems.append(f"{copy}/scan_in[{bit}] is fed by {source[0]} {source[1]}, not a scan input")
                continue
            index = source[1]
            output, out_inversions = trace_back(f"scan_out[{index}]", instances, drivers, aliases)
            if output != ("block", f"{copy}/scan_out[{bit}]"):
                problems.append(f"scan_out[{index}] is fed by {output[0]} {output[1]}, "
                                f"expected {copy}/scan_out[{bit}]")
            inverting = (inner["length"] + inversions + out_inversions) % 2 == 1
            chains.append({"index": index, "domain": inner["domain"], "length": inner["length"],
                           "inverting": inverting, "flops": [f"{copy}/{flop}" for flop in inner["flops"]],
                           "through": f"{copy} chain {bit}"})
    if not copies:
        problems.append(f"no instance of {block} in the top netlist")
    return chains, problems


def write_file_list(work, netlist, models, bench):
    macros = os.path.join(ROOT, "sim", "macros")
    files = [models, os.path.join(ROOT, "sim", "cells", f"{CLOCK_GATE}.v")]
    files += [os.path.join(macros, name) for name in sorted(os.listdir(macros)) if name.endswith(".v")]
    files += [os.path.abspath(path) for path in netlist] + [os.path.abspath(bench)]
    path = os.path.join(work, "files.f")
    with open(path, "w") as handle:
        handle.write("\n".join(files) + "\n")
    return path


def simulate(command, file_list, bench_top, chains, log_path):
    plusargs = []
    for chain in chains:
        plusargs += [f"+chain_length_{chain['index']}={chain['length']}",
                     f"+chain_inverting_{chain['index']}={int(chain['inverting'])}"]
    arguments = shlex.split(command) + ["-f", file_list, "--top", bench_top, "--seed", "1"] + plusargs
    verdict = None
    with open(log_path, "w") as log:
        try:
            process = subprocess.Popen(arguments, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
        except OSError as error:
            print(f"scan-sim: cannot start the simulator: {error}", flush=True)
            return 1, None
        errors = 0
        for line in process.stdout:
            log.write(line)
            if "error" in line.lower():
                errors += 1
            if line.startswith(("scan:", "SCAN ")) or re.match(r"\d+ passed, \d+ failed", line) \
                    or ("error" in line.lower() and errors <= SHOWN_ERRORS):
                print(line.rstrip(), flush=True)
            if line.startswith("SCAN "):
                verdict = line.split()[1]
        code = process.wait()
    return code, verdict


def main():
    parser = argparse.ArgumentParser(description="Shift a pattern through every scan chain of a netlist")
    parser.add_argument("--netlist", required=True, help="stitched netlist (Verilog)")
    parser.add_argument("--chains", required=True, help="chain list that the layout flow writes")
    parser.add_argument("--work", required=True, help="build folder")
    parser.add_argument("--simulator", default=os.environ.get("SIMULATE_GATES", ""),
                        help="gate-level simulator command")
    parser.add_argument("--cells", default=cell_models.default_cell_folder(), help="platform cell models")
    parser.add_argument("--chain-count", type=int, default=CHAINS, help="chains that the design has")
    parser.add_argument("--bench", default=os.path.join(ROOT, "tests", "scan", "amla_scan_tb.sv"),
                        help="shift testbench")
    parser.add_argument("--bench-top", default="amla_scan_tb", help="top module of the shift testbench")
    parser.add_argument("--block-netlist", help="routed netlist of a hardened block whose chains the top's pass through")
    parser.add_argument("--block-chains", help="the block's own chain list")
    parser.add_argument("--block", default="amla_lane", help="module of the hardened block")
    arguments = parser.parse_args()
    start = time.time()

    # Check the inputs
    blocks = [arguments.block_netlist, arguments.block_chains]
    if any(blocks) and not all(blocks):
        say("FAIL: give both --block-netlist and --block-chains")
        return 1
    for path in [arguments.netlist, arguments.chains, arguments.cells] + [path for path in blocks if path]:
        if not os.path.exists(path):
            say(f"FAIL: {path} is missing")
            return 1
    if not arguments.simulator:
        say("FAIL: no simulator command given")
        return 1
    os.makedirs(arguments.work, exist_ok=True)

    # Read the chain list and hold it to the netlist
    netlists = [arguments.netlist]
    if arguments.block_netlist:
        # The top's own list holds only the chains of its own flops
        with open(arguments.block_chains) as handle:
            block_count = sum(1 for line in handle if line.startswith("chain "))
        inner, problems = read_chain_list(arguments.block_chains, block_count)
        say(f"{len(inner)} chains, {sum(chain['length'] for chain in inner)} flops in {arguments.block_chains}")
        own, own_problems = read_chain_list(arguments.chains, arguments.chain_count)
        own_problems = [problem for problem in own_problems if not problem.startswith("chains [")]
        problems += own_problems
        say(f"{len(own)} chains of the top's own, {sum(chain['length'] for chain in own)} flops in {arguments.chains}")
        netlists.insert(0, arguments.block_netlist)
    else:
        own, problems = read_chain_list(arguments.chains, arguments.chain_count)
        say(f"{len(own)} chains, {sum(chain['length'] for chain in own)} flops in {arguments.chains}")
    say(f"reading {arguments.netlist}")
    instances, drivers, aliases = read_netlist(arguments.netlist, {arguments.block} if arguments.block_netlist else set())
    flops = sum(1 for cell, _ in instances.values() if SCAN_FLOP.fullmatch(cell))
    say(f"{len(instances)} instances, {flops} scan flops")
    problems += check_structure(own, instances, drivers, aliases)
    chains = own
    if arguments.block_netlist:
        through, block_problems = block_chains(inner, instances, drivers, aliases, arguments.block, arguments.chain_count)
        problems += block_problems
        for chain in through:
            say(f"chain {chain['index']} through {chain['through']}, {chain['length']} flops, "
                f"{'inverting' if chain['inverting'] else 'not inverting'}")
        chains = sorted(own + through, key=lambda chain: chain["index"])
        if [chain["index"] for chain in chains] != list(range(arguments.chain_count)):
            problems.append(f"chains {[chain['index'] for chain in chains]}, expected 0 to {arguments.chain_count - 1}")
    for problem in problems[:20]:
        say(f"chain list: {problem}")
    if len(problems) > 20:
        say(f"chain list: {len(problems) - 20} more problems")
    say(f"chain list against the netlist: {'FAIL' if problems else 'PASS'}, problems: {len(problems)}")
    if len(chains) != arguments.chain_count or any(chain["length"] < 1 for chain in chains):
        say("FAIL: the chain list gives no length for every chain")
        return 1

    # Build the cell models and shift
    models = os.path.join(arguments.work, "cells.v")
    used = arguments.netlist
    if arguments.block_netlist:
        used = os.path.join(arguments.work, "netlists.v")
        with open(used, "w") as handle:
            for path in netlists:
                with open(path) as part:
                    handle.write(part.read())
    count = cell_models.write_models(used, models, arguments.cells, {CLOCK_GATE})
    say(f"{count} cell models in {models}")
    file_list = write_file_list(arguments.work, netlists, models, arguments.bench)
    log_path = os.path.join(arguments.work, "scan_sim.log")
    say(f"simulating, log in {log_path}")
    code, verdict = simulate(arguments.simulator, file_list, arguments.bench_top, chains, log_path)
    say(f"simulator exit code {code}, verdict {verdict or 'none'}, {time.time() - start:.0f} s")

    passed = not problems and code == 0 and verdict == "PASS"
    say("PASS" if passed else "FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
