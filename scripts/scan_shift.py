#!/usr/bin/env python3
import argparse
import os
import re
import shutil
import subprocess
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import cell_models

CHAINS = 8
DOMAINS = {'clk': 7, 'pclk': 1}
PATTERN_EXTRA = 128


def fail(message):
    print(f'scan_shift: FAIL {message}')
    sys.exit(1)


def net_name(text):
    text = text.strip()
    if text.startswith('\\'):
        text = text[1:].rstrip()
    return re.sub(r'\s+', '', text)


def read_netlist(path, cells):
    with open(path) as stream:
        text = stream.read()
    text = re.sub(r'//[^\n]*', '', text)
    text = re.sub(r'/\*.*?\*/', '', text, flags=re.S)
    modules = re.findall(r'\bmodule\s+(\S+)', text)
    if len(modules) != 1:
        fail(f'{path} holds {len(modules)} modules, expected one flat top')

    ports = {}
    instances = {}
    aliases = []
    body = text[text.index(';') + 1:text.rindex('endmodule')]
    for statement in body.split(';'):
        statement = statement.strip()
        if not statement:
            continue
        words = statement.split(None, 1)
        if words[0] in ('input', 'output', 'inout'):
            declaration = re.match(r'(input|output|inout)\s+(?:wire\s+)?(?:\[(\d+):(\d+)\]\s*)?(.+)$', statement, re.S)
            for name in declaration.group(4).split(','):
                name = net_name(name)
                if declaration.group(2) is None:
                    ports[name] = declaration.group(1)
                else:
                    high, low = int(declaration.group(2)), int(declaration.group(3))
                    for bit in range(min(high, low), max(high, low) + 1):
                        ports[f'{name}[{bit}]'] = declaration.group(1)
            continue
        if words[0] in ('wire', 'reg', 'supply0', 'supply1', 'tri'):
            continue
        if words[0] == 'assign':
            match = re.fullmatch(r'assign\s+(.+?)\s*=\s*(.+)', statement, re.S)
            if not match:
                fail(f'unparsed line in {path}: {statement[:120]}')
            aliases.append((net_name(match.group(1)), net_name(match.group(2))))
            continue
        match = re.fullmatch(r'(\S+)\s+(\\\S+\s|\S+)\s*\((.*)\)', statement, re.S)
        if not match:
            fail(f'unparsed line in {path}: {statement[:120]}')
        master, name, connections = match.group(1), net_name(match.group(2)), match.group(3)
        pins = {}
        for pin, net in re.findall(r'\.(\w+)\s*\(((?:\\\S+\s|[^()])*)\)', connections):
            if net.strip():
                pins[pin] = net_name(net)
        instances[name] = (master, pins)
    return ports, instances, aliases


def build_graph(ports, instances, aliases, cells):
    drivers = {}
    loads = {}
    for name, direction in ports.items():
        if direction == 'input':
            drivers[name] = ('port', name, None)
        else:
            loads.setdefault(name, []).append(('port', name, None))
    for name, (master, pins) in instances.items():
        cell = cells.get(master)
        if cell is None:
            continue
        for pin, net in pins.items():
            direction = cell['pins'].get(pin, {}).get('direction')
            if direction == 'output':
                drivers[net] = ('cell', name, pin)
            elif direction == 'input':
                loads.setdefault(net, []).append(('cell', name, pin))
    for target, source in aliases:
        drivers[target] = ('assign', source, None)
        loads.setdefault(source, []).append(('assign', target, None))
    return drivers, loads


def evaluate(text, values):
    code = text.replace('!', ' not ').replace('*', ' and ').replace('+', ' or ').replace('^', ' != ')
    return bool(eval(code, {}, dict(values)))


def flop_inverts(cell):
    group = cell['ff']
    state, inverse = group['variables']
    output = [pin for pin in cell['order'] if cell['pins'][pin]['direction'] == 'output'][0]
    values = {'SE': True, 'SI': True, 'D': False}
    stored = evaluate(group['next_state'], values)
    result = evaluate(cell['pins'][output]['function'], {state: stored, inverse: not stored})
    return output, not result


SPREAD = 1


def trace_chains(cells, ports, instances, drivers, loads):
    scan_masters = {}
    passing = {}
    for name, cell in cells.items():
        if cell['ff'] and 'SI' in cell['pins'] and 'SE' in cell['pins']:
            scan_masters[name] = flop_inverts(cell)
        elif cell_models.kind_of(cell):
            inputs = cell_models.signal_pins(cell, 'input')
            outputs = cell_models.signal_pins(cell, 'output')
            passing[name] = (inputs[0], outputs[0], cell_models.kind_of(cell) == 'inverter')
    gates = {name for name, cell in cells.items() if cell['gate']}
    # free spare flops stay off the chains, with their clock and inputs tied to their
    # group's tie; a spare flop that a change uses takes a clock and is a scan flop
    spare_flops = {name for name, (master, pins) in instances.items()
                   if master in scan_masters and name.startswith('spare_')
                   and re.fullmatch(r'spare_g\d+_(lo|hi)', pins.get('CLK', ''))}
    scan_flops = {name for name, (master, _) in instances.items() if master in scan_masters} - spare_flops
    if not scan_flops:
        fail('no scan flops in the netlist')

    def endpoints(net):
        found = []
        stack = [(net, 0, set())]
        while stack:
            current, inversions, seen = stack.pop()
            if current in seen:
                continue
            seen = seen | {current}
            for kind, name, pin in loads.get(current, []):
                if kind == 'port':
                    found.append(('port', name, inversions))
                elif kind == 'assign':
                    stack.append((name, inversions, seen))
                else:
                    master, pins = instances[name]
                    if master in scan_masters and pin == 'SI':
                        found.append(('flop', name, inversions))
                    elif master in passing and pin == passing[master][0]:
                        output = pins.get(passing[master][1])
                        if output:
                            stack.append((output, inversions + passing[master][2], seen))
        return found

    def source(net):
        inversions = 0
        seen = set()
        while net not in seen:
            seen.add(net)
            driver = drivers.get(net)
            if driver is None:
                return ('none', net, inversions)
            kind, name, pin = driver
            if kind == 'port':
                return ('port', name, inversions)
            if kind == 'assign':
                net = name
                continue
            master, pins = instances[name]
            if master in scan_masters and pin == scan_masters[master][0]:
                return ('flop', name, inversions)
            if master in passing and pin == passing[master][1]:
                net = pins.get(passing[master][0])
                inversions += passing[master][2]
                continue
            if master in gates:
                net = pins.get('CLK')
                continue
            return ('cell', f'{name} ({master})', inversions)
        return ('loop', net, inversions)

    def clock_domain(flop):
        kind, name, _ = source(instances[flop][1].get('CLK', ''))
        return name if kind == 'port' else f'unknown {name}'

    def walk_forward(index):
        members = []
        inversions = 0
        net = f'scan_in[{index}]'
        while True:
            found = [entry for entry in endpoints(net) if entry[0] == 'flop' or entry[1].startswith('scan_out[')]
            if len(found) != 1:
                return members, inversions, None, found
            kind, name, path_inversions = found[0]
            inversions += path_inversions
            if kind == 'port':
                return members, inversions, name, found
            if name in members:
                return members, inversions, None, [('loop', name, 0)]
            members.append(name)
            output, inverting = scan_masters[instances[name][0]]
            inversions += inverting
            net = instances[name][1].get(output, '')

    def walk_backward(index):
        members = []
        inversions = 0
        net = f'scan_out[{index}]'
        while True:
            kind, name, path_inversions = source(net)
            inversions += path_inversions
            if kind != 'flop' or name in members:
                return list(reversed(members)), inversions, (kind, name)
            members.append(name)
            inversions += scan_masters[instances[name][0]][1]
            net = instances[name][1].get('SI', '')

    # trace every chain from its scan_in, and from its scan_out where it breaks
    problems = []
    chains = []
    for index in range(CHAINS):
        if f'scan_in[{index}]' not in ports or f'scan_out[{index}]' not in ports:
            fail(f'netlist has no scan_in[{index}] or scan_out[{index}]')
        members, inversions, end, found = walk_forward(index)
        broken = False
        if end != f'scan_out[{index}]':
            broken = True
            where = members[-1] if members else f'scan_in[{index}]'
            if end:
                problems.append(f'chain {index} ends on {end}')
            elif not found:
                problems.append(f'chain {index} breaks after {len(members)} flops, at the output of {where}')
            else:
                problems.append(f'chain {index} forks or loops after {where}: {" ".join(entry[1] for entry in found[:4])}')
            tail, tail_inversions, start = walk_backward(index)
            origin = 'unconnected' if start[0] == 'none' and not start[1] else f'driven by {start[0]} {start[1]}'
            problems.append(f'chain {index}: scan_out[{index}] is reached from {len(tail)} flops, whose first SI is {origin}')
            members = members + [flop for flop in tail if flop not in members]
            inversions += tail_inversions
        domains = sorted({clock_domain(flop) for flop in members})
        chains.append({'index': index, 'members': members, 'invert': inversions % 2, 'broken': broken,
                       'domain': domains[0] if len(domains) == 1 else 'mixed ' + ' '.join(domains)})

    # every scan flop on exactly one chain, with SE from scan_en
    placed = {}
    for chain in chains:
        for flop in chain['members']:
            placed[flop] = placed.get(flop, 0) + 1
    orphans = sorted(scan_flops - set(placed))
    twice = sorted(flop for flop, count in placed.items() if count > 1)
    chained_spares = sorted(spare_flops & set(placed))
    if chained_spares:
        problems.append(f'{len(chained_spares)} spare flops on a chain, for example {chained_spares[0]}')
    if orphans:
        problems.append(f'{len(orphans)} scan flops on no chain, for example {orphans[0]}')
    if twice:
        problems.append(f'{len(twice)} scan flops on two chains, for example {twice[0]}')
    enables = [flop for flop in scan_flops if source(instances[flop][1].get('SE', ''))[:2] != ('port', 'scan_en')]
    if enables:
        problems.append(f'{len(enables)} scan flops with SE not driven from scan_en, for example {sorted(enables)[0]}')

    # domains and balance
    for domain, count in DOMAINS.items():
        lengths = [len(chain['members']) for chain in chains if chain['domain'] == domain]
        if len(lengths) != count:
            problems.append(f'{len(lengths)} chains in the {domain} domain, expected {count}')
        elif max(lengths) - min(lengths) > SPREAD:
            problems.append(f'{domain} chains unbalanced, {min(lengths)} to {max(lengths)} flops')
    for chain in chains:
        if chain['domain'] not in DOMAINS:
            problems.append(f"chain {chain['index']} clocked from {chain['domain']}")

    return chains, problems, len(scan_flops), len(spare_flops)


def main():
    parser = argparse.ArgumentParser(description='scan shift simulation through every chain of a stitched netlist')
    parser.add_argument('netlist')
    parser.add_argument('--liberty', nargs='+', required=True)
    parser.add_argument('--lef', nargs='*', default=[])
    parser.add_argument('--macro', nargs='*', default=[])
    parser.add_argument('--bench', default='tests/scan/scan_shift_tb.sv')
    parser.add_argument('--work', required=True)
    parser.add_argument('--spread', type=int, default=1,
                        help='largest difference in length between the chains of a domain')
    arguments = parser.parse_args()
    global SPREAD
    SPREAD = arguments.spread

    for tool in ('iverilog', 'vvp'):
        if shutil.which(tool) is None:
            fail(f'{tool} not found')
    for path in [arguments.netlist, arguments.bench] + arguments.liberty + arguments.lef:
        if not os.path.isfile(path):
            fail(f'{path} not found')
    os.makedirs(arguments.work, exist_ok=True)
    print(f'scan_shift: netlist {arguments.netlist}')

    cells = cell_models.read_liberty(arguments.liberty)
    ports, instances, aliases = read_netlist(arguments.netlist, cells)
    drivers, loads = build_graph(ports, instances, aliases, cells)

    unknown = sorted({master for master, _ in instances.values() if master not in cells and master not in arguments.macro
                      and not re.match(r'(TAPCELL|FILLER|DECAP)', master)})
    if unknown:
        fail(f'cells without Liberty: {" ".join(unknown[:10])}')

    chains, problems, scan_flops, spare_flops = trace_chains(cells, ports, instances, drivers, loads)
    for chain in chains:
        print(f"scan_shift: chain {chain['index']} domain {chain['domain']} length {len(chain['members'])} "
              f"inversion {chain['invert']}{' broken' if chain['broken'] else ''}")
    print(f'scan_shift: {scan_flops} scan flops, {sum(len(chain["members"]) for chain in chains)} on chains, '
          f'{spare_flops} spare flops outside them')

    # simulate with each chain's length and inversion from the trace
    models = os.path.join(arguments.work, 'cells.v')
    result = subprocess.run([sys.executable, os.path.join(os.path.dirname(os.path.abspath(__file__)), 'cell_models.py'),
                             '--liberty', *arguments.liberty, '--lef', *arguments.lef, '--macro', *arguments.macro,
                             '--output', models], capture_output=True, text=True)
    print(result.stdout, end='')
    if result.returncode:
        fail(f'cell models not written: {result.stderr.strip()}')

    plusargs = []
    cycles = 0
    for chain in chains:
        length = len(chain['members'])
        plusargs += [f"+length{chain['index']}={length}", f"+invert{chain['index']}={chain['invert']}",
                     f"+domain{chain['index']}={1 if chain['domain'] == 'pclk' else 0}"]
        cycles = max(cycles, 2 * length + PATTERN_EXTRA + 2)
    plusargs.append(f'+cycles={cycles}')

    binary = os.path.join(arguments.work, 'scan_shift.vvp')
    compile_log = os.path.join(arguments.work, 'scan_shift_compile.log')
    with open(compile_log, 'w') as log:
        result = subprocess.run(['iverilog', '-g2012', '-o', binary, '-s', 'scan_shift_tb', models, arguments.netlist,
                                 arguments.bench], stdout=log, stderr=subprocess.STDOUT)
    if result.returncode:
        fail(f'iverilog stopped, see {compile_log}')
    simulation_log = os.path.join(arguments.work, 'scan_shift_sim.log')
    with open(simulation_log, 'w') as log:
        subprocess.run(['vvp', '-n', binary, *plusargs], stdout=log, stderr=subprocess.STDOUT)
    with open(simulation_log) as log:
        lines = log.read().splitlines()

    results = {}
    for line in lines:
        match = re.match(r'chain (\d+) measured (-?\d+) compared (\d+) mismatches (\d+)(?: first at bit (\d+))?$', line)
        if match:
            results[int(match.group(1))] = match
    verdict = [line for line in lines if line in ('SCAN SHIFT PASS', 'SCAN SHIFT FAIL')]
    for chain in chains:
        match = results.get(chain['index'])
        if not match:
            problems.append(f"no simulation result for chain {chain['index']}, see {simulation_log}")
            continue
        length = len(chain['members'])
        measured, compared, mismatches = int(match.group(2)), int(match.group(3)), int(match.group(4))
        returned = f'returned after {measured} cycles' if measured >= 0 else 'never returned the first one'
        print(f"scan_shift: chain {chain['index']} shifted {compared} bits, {returned} against {length}, "
              f"{mismatches} mismatches")
        if measured != length or mismatches or compared < length + 64:
            problems.append(f"chain {chain['index']} {returned} against {length}, {mismatches} of {compared} bits wrong"
                            + (f', first at bit {match.group(5)}' if match.group(5) else ''))
    if verdict != ['SCAN SHIFT PASS'] and not any('wrong' in problem for problem in problems):
        problems.append(f'bench verdict {verdict or "missing"}, see {simulation_log}')

    for problem in problems:
        print(f'scan_shift: FAIL {problem}')
    if problems:
        return 1
    print(f'scan_shift: PASS {len(chains)} chains, {scan_flops} scan flops, {spare_flops} spare flops off the chains, '
          f'simulation {simulation_log}')
    return 0


if __name__ == '__main__':
    sys.exit(main())
