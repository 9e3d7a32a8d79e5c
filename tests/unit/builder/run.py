#!/usr/bin/env python3
"""Run the builder and encoder unit testbench over every vector suite."""

import argparse
import os
import subprocess
import sys

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.abspath(os.path.join(HERE, '..', '..', '..'))
sys.path.insert(0, os.path.join(ROOT, 'tests', 'unit'))
import simulator  # noqa: E402

BUILD = os.path.abspath(os.environ.get('AMLA_BUILD', os.path.join(ROOT, 'build', 'lane', 'builder')))

# Stream gaps, lane stalls, output readiness and long refusals of the output
SETTINGS = {
    'clean': [],
    'gaps': ['+gap=20', '+chunk_gap=6'],
    'stalls': ['+stall=10', '+ready=70'],
    'refused': ['+ready=80', '+ready_off=400'],
    'slow': ['+gap=10', '+stall=5', '+ready=30', '+ready_off=100', '+chunk_gap=3'],
}


def simulate(suite, setting, seed):
    command = [*simulator.command(), '-f', os.path.join(HERE, 'files.f'), '--top', 'builder_tb',
               '--seed', str(seed), f'+vectors={BUILD}/vectors/{suite}.hex', f'+seed={seed}']
    command += SETTINGS[setting]
    result = subprocess.run(command, cwd=ROOT, capture_output=True, text=True)
    output = result.stdout + result.stderr
    passed = result.returncode == 0 and 'builder_tb: PASS' in output
    summary = [line for line in output.splitlines() if 'cycles' in line]
    return passed, summary[-1] if summary else '', output


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument('--seed', type=int, default=1)
    parser.add_argument('--verilator', action='store_true', help='also build the bench in Verilator')
    parser.add_argument('suites', nargs='*')
    arguments = parser.parse_args()

    print('generating vectors')
    subprocess.run([sys.executable, os.path.join(HERE, 'make_vectors.py'), '--seed', str(arguments.seed),
                    '--out', f'{BUILD}/vectors'] + arguments.suites, check=True, stdout=subprocess.DEVNULL)
    suites = arguments.suites or sorted(name[:-4] for name in os.listdir(f'{BUILD}/vectors') if name.endswith('.hex'))

    failures = 0
    for suite in suites:
        for setting in SETTINGS:
            passed, summary, output = simulate(suite, setting, arguments.seed)
            print(f'{suite:10s} {setting:8s} {"PASS" if passed else "FAIL"}  {summary.replace("builder_tb: ", "")}')
            if not passed:
                failures += 1
                log = f'{BUILD}/{suite}_{setting}.log'
                with open(log, 'w') as handle:
                    handle.write(output)
                print(f'  log in {log}')

    if arguments.verilator:
        print('building the bench in Verilator')
        files = [os.path.join(ROOT, line.strip()) for line in open(os.path.join(HERE, 'files.f')) if line.strip()]
        command = ['verilator', '--binary', '--timing', '-Wno-fatal', '--top-module', 'builder_tb',
                   '-Mdir', f'{BUILD}/verilator', '-j', '4'] + files
        result = subprocess.run(command, capture_output=True, text=True)
        if result.returncode != 0:
            print(result.stdout[-3000:] + result.stderr[-3000:])
            failures += 1
        else:
            binary = f'{BUILD}/verilator/Vbuilder_tb'
            result = subprocess.run([binary, f'+vectors={BUILD}/vectors/mixed.hex', '+stall=5', '+ready=60'],
                                    capture_output=True, text=True)
            passed = 'builder_tb: PASS' in result.stdout
            print(f'verilator  mixed    {"PASS" if passed else "FAIL"}')
            failures += not passed

    print(f'{failures} failures')
    return 1 if failures else 0


if __name__ == '__main__':
    sys.exit(main())
