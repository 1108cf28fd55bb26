#!/usr/bin/env python3
import argparse
import re
import sys

CHAINS = 16
INSTANCE = re.compile(r'^\s*([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$\[\].]*)\s*\((.*?)\);', re.S | re.M)
PIN = re.compile(r'\.(\w+)\(\s*([^(){}]*?)\s*\)')
ASSIGN = re.compile(r'^\s*assign\s+(\S+)\s*=\s*(\S+)\s*;', re.M)
VT = re.compile(r'^(\s*)(\w+?)_ASAP7_75t_(?:L|SL)(\s)', re.M)
OUTPUTS = {'Y', 'QN', 'Q', 'GCLK', 'CON', 'SN', 'H', 'L'}


def fail(message):
    print(f'SCAN ERROR {message}')
    sys.exit(1)


def parse(text):
    module = text[text.index('module '):]
    instances = {}
    drivers = {}
    for match in INSTANCE.finditer(module):
        master, name, body = match.groups()
        if master in ('module', 'input', 'output', 'wire', 'assign'):
            continue
        pins = dict(PIN.findall(body))
        instances[name] = (master, pins, match.span())
        for pin, net in pins.items():
            if pin in OUTPUTS and net:
                drivers[net] = (name, pin)
    aliases = dict(ASSIGN.findall(module))
    return instances, drivers, aliases


# each chain traced back from its scan output; every flop and inverter on the way inverts
def trace(instances, drivers, aliases):
    chains = []
    for chain in range(CHAINS):
        net = f'scan_out[{chain}]'
        flops = []
        inversions = 0
        seen = set()
        while net != f'scan_in[{chain}]':
            net = aliases.get(net, net)
            if net == f'scan_in[{chain}]':
                break
            if net in seen or net not in drivers:
                fail(f'chain {chain} breaks at net {net} after {len(flops)} flops')
            seen.add(net)
            name, pin = drivers[net]
            master, pins, _ = instances[name]
            if master.startswith('SDFH') and pin == 'QN':
                flops.append(name)
                inversions += 1
                net = pins['SI']
            elif master.startswith('INV') and pin == 'Y':
                inversions += 1
                net = pins['A']
            elif master.startswith(('BUF', 'HB')) and pin == 'Y':
                net = pins['A']
            else:
                fail(f'chain {chain} passes through {master} {name}')
        flops.reverse()
        chains.append((flops, inversions % 2))
    return chains


# a bad case ties one pin of the flop at a chain position to a constant
def apply_case(text, instances, chains, case_file):
    for line in open(case_file):
        words = line.split()
        if not words or words[0].startswith('#'):
            continue
        chain, position, pin, value = int(words[0]), int(words[1]), words[2], words[3]
        name = chains[chain][0][position]
        start, end = instances[name][2]
        body = text[start:end]
        changed = re.sub(r'\.' + pin + r'\([^()]*\)', f'.{pin}({value})', body)
        if changed == body:
            fail(f'case {case_file}: pin {pin} of {name} not found')
        text = text[:start] + changed + text[end:]
        print(f'SCAN case ties {name}.{pin} to {value} (chain {chain}, flop {position})')
    return text


def prepare(args):
    text = open(args.netlist).read()
    instances, drivers, aliases = parse(text)
    chains = trace(instances, drivers, aliases)
    if args.case:
        text = apply_case(text, instances, chains, args.case)

    # the kit's cell models are RVT only, and every Vt has the same function
    text = VT.sub(r'\1\2_ASAP7_75t_R\3', text)
    with open(f'{args.out}/netlist.v', 'w') as out:
        out.write(text)
    with open(f'{args.out}/chains.hex', 'w') as out:
        for flops, parity in chains:
            out.write(f'{len(flops) * 2 + parity:x}\n')
    for chain, (flops, parity) in enumerate(chains):
        print(f'SCAN chain {chain} length {len(flops)} inversion {parity}')
    print(f'SCAN {sum(len(flops) for flops, _ in chains)} flops in {CHAINS} chains')


def read_log(path):
    try:
        log = open(path).read()
    except OSError:
        fail(f'no log {path}')
    shifted = set(int(number) for number in re.findall(r'^SCAN chain (\d+) shifted', log, re.M))
    failed = set(int(number) for number in re.findall(r'SCAN (?:MISMATCH|POLARITY) chain (\d+)', log))
    errors = re.findall(r'^ERROR.*$', log, re.M)
    done = re.search(r'^SCAN DONE', log, re.M) is not None
    return shifted, failed, errors, done


def judge(args):
    shifted, failed, errors, done = read_log(args.log)
    if args.status != 0 or errors or not done or shifted != set(range(CHAINS)):
        for line in errors[:10]:
            print(line)
        missing = sorted(set(range(CHAINS)) - shifted)
        fail(f'simulator exit {args.status}, {len(errors)} errors, chains not shifted: {missing}, finished: {done}')
    print(f'SCAN PASS {CHAINS} chains')


# a bad case fails on the chain that it breaks, and on no other
def expect(args):
    shifted, failed, errors, done = read_log(args.log)
    chains = set()
    for line in open(args.case):
        words = line.split()
        if words and not words[0].startswith('#'):
            chains.add(int(words[0]))
    if args.status == 0:
        fail(f'{args.log}: the run passed, but must fail')
    if not done or failed != chains or shifted != set(range(CHAINS)) - chains:
        fail(f'{args.log}: failed chains {sorted(failed)}, shifted {len(shifted)}, finished: {done}; the case breaks {sorted(chains)}')
    print(f'{errors[0] if errors else ""}')


def main():
    parser = argparse.ArgumentParser()
    commands = parser.add_subparsers(dest='command', required=True)
    command = commands.add_parser('prepare')
    command.add_argument('netlist')
    command.add_argument('out')
    command.add_argument('--case')
    command.set_defaults(run=prepare)
    command = commands.add_parser('judge')
    command.add_argument('log')
    command.add_argument('status', type=int)
    command.set_defaults(run=judge)
    command = commands.add_parser('expect')
    command.add_argument('log')
    command.add_argument('status', type=int)
    command.add_argument('case')
    command.set_defaults(run=expect)
    args = parser.parse_args()
    args.run(args)


if __name__ == '__main__':
    main()
