#!/usr/bin/env python3
"""Proof of an ECO patch: eqcheck compares the patched netlist with the netlist of the patched RTL register by
register (names pair them; each library clock gate stands for the enable of its flip-flops, and copies of a gate
made by the layout count as the gate), with scan_en held at 0.

Usage: eco_proof.py FOLDER LIBERTY...   FOLDER (a real path) holds in/ref.v and in/net.v.
Writes FOLDER/job.yaml, FOLDER/log, FOLDER/report.json and FOLDER/result.txt, whose first line is 'equal',
'differ' or 'undecided'; after 'differ' come the points that differ ('point NAME': the proof stops at its
first). The values that it gives with a difference are not a whole case (seen on ECO 1's first patch: 22 values,
and 32,768 random completions of the rest showed no difference), so the patch computation asks an SMT solver for
the case. Exit 0 when equal, 1 when they differ, 2 for anything else."""
import json
import os
import subprocess
import sys

JOB = """input_paths: ['in/ref.v', 'in/net.v']
verilog_design1_top: 'ptw'
verilog_design2_top: 'ptw'
liberty_files: [{libraries}]
registers: paired
cloned_gates: allow
clock_gates: as_enables
clock: ['clk', 'pclk']
control_rule: off
constants: {{scan_en: 0}}
report_json: 'report.json'
max_reported_differences: 64
threads: 8
budget_wall_s: 1200
"""


def main():
    if len(sys.argv) < 3:
        print(__doc__)
        return 2
    folder, libraries = sys.argv[1], sys.argv[2:]
    if os.path.realpath(folder) != os.path.abspath(folder):
        print(f'{folder}: not a real path')
        return 2
    for name in ('in/ref.v', 'in/net.v'):
        if not os.path.isfile(os.path.join(folder, name)):
            print(f'{folder}: {name} is missing')
            return 2
    with open(os.path.join(folder, 'job.yaml'), 'w') as handle:
        handle.write(JOB.format(libraries=', '.join(f"'{path}'" for path in libraries)))
    for name in ('report.json', 'result.txt'):
        if os.path.exists(os.path.join(folder, name)):
            os.remove(os.path.join(folder, name))
    with open(os.path.join(folder, 'log'), 'w') as log:
        code = subprocess.run(['eqcheck', '--config', 'job.yaml'], cwd=folder, stdout=log, stderr=subprocess.STDOUT).returncode
    result = os.path.join(folder, 'result.txt')
    try:
        with open(os.path.join(folder, 'report.json')) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        with open(result, 'w') as handle:
            handle.write(f'undecided\nno report ({error}), exit {code}\n')
        return 2
    verdict = report.get('verdict')
    if code == 0 and verdict == 'EQUIVALENT':
        with open(result, 'w') as handle:
            handle.write('equal\n')
        return 0
    # the points: the differences found, else the diagnosis's list
    differences = (report.get('comparison') or {}).get('differences') or []
    failing = differences or (report.get('diagnosis') or {}).get('failing') or []
    if code != 1 or verdict != 'NOT-EQUIVALENT' or not failing:
        with open(result, 'w') as handle:
            handle.write(f'undecided\n{verdict}, exit {code}: {report.get("why")}\n')
        return 2
    lines = ['differ']
    for entry in failing:
        lines.append(f'point {entry["candidate"].rsplit(":", 1)[0]}')
    with open(result, 'w') as handle:
        handle.write('\n'.join(lines) + '\n')
    return 1


if __name__ == '__main__':
    sys.exit(main())
