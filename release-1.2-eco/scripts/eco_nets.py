#!/usr/bin/env python3
"""Nets of release 1.1's final netlist that the release 1.2 change taps, by function.

The metal-only change (eco/saturated.tcl) taps combinational nets whose names the
synthesis chose. This script simulates the flat netlist bit-parallel on random register
values (Liberty functions of the cells; flip-flops, clock gates and macros are free
inputs), computes each function that the change needs from the RTL's definitions
(rtl/mld_resample_lane.sv, rtl/mld_regs.sv) on the same values, and lists every net whose
value equals the function or its complement. With --check it fails unless each net that
eco/saturated.tcl names has the function it is named for.

    python3 scripts/eco_nets.py --netlist build/mld/final.v --check eco/saturated.tcl
"""
import argparse, gzip, os, pickle, random, re, sys

PLAT = os.environ['FLOW_HOME'] + '/platforms/asap7/lib/NLDM/'

def lib_files():
    out = []
    for vt in ('LVT', 'RVT', 'SLVT'):
        out += [PLAT + f'asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib',
                PLAT + f'asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz',
                PLAT + f'asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz',
                PLAT + f'asap7sc7p5t_AO_{vt}_SS_nldm_211120.lib.gz',
                PLAT + f'asap7sc7p5t_OA_{vt}_SS_nldm_211120.lib.gz']
    return out

def parse_libs():
    cells = {}
    for f in lib_files():
        op = gzip.open if f.endswith('.gz') else open
        txt = op(f, 'rt').read()
        for m in re.finditer(r'\n\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)', txt):
            name = m.group(1)
            start = m.end()
            nxt = txt.find('\n  cell (', start)
            if nxt < 0: nxt = len(txt)
            body = txt[start:nxt]
            pins = {}
            for pm in re.finditer(r'\bpin\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)\s*\{', body):
                pname = pm.group(1)
                seg = body[pm.end(): pm.end() + 4000]
                d = re.search(r'direction\s*:\s*"?(\w+)"?', seg)
                fn = re.search(r'\n\s*function\s*:\s*"([^"]*)"', seg[:seg.find('timing') if 'timing' in seg else len(seg)])
                pins[pname] = (d.group(1) if d else '?', fn.group(1) if fn else None)
            cells[name] = pins
    return cells

def to_py(fn):
    s = fn.replace('!', '~').replace('*', '&').replace('+', '|')
    return s

def parse_verilog(path):
    txt = open(path).read()
    body = txt[txt.find(');') + 2:]
    insts = []
    ports_in, ports_out = [], []
    for stmt in body.split(';'):
        st = stmt.strip()
        if not st or st.startswith('endmodule'):
            continue
        m = re.match(r'(input|output|wire)\s+(\[(\d+):(\d+)\]\s+)?(.*)$', st, re.S)
        if m:
            kind = m.group(1)
            names = [n.strip() for n in m.group(5).split(',')]
            for n in names:
                if m.group(2):
                    hi, lo = int(m.group(3)), int(m.group(4))
                    bits = [f'{n}[{i}]' for i in range(min(hi, lo), max(hi, lo) + 1)]
                else:
                    bits = [n]
                if kind == 'input': ports_in += bits
                elif kind == 'output': ports_out += bits
            continue
        m = re.match(r'(\S+)\s+(\\\S+|\S+)\s*\((.*)\)\s*$', st, re.S)
        if not m:
            if st.startswith('assign'):
                raise SystemExit('assign not handled: ' + st[:80])
            continue
        cell, name, conns = m.group(1), m.group(2), m.group(3)
        pins = {}
        for cm in re.finditer(r'\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)?\s*\)', conns):
            if cm.group(2):
                pins[cm.group(1)] = cm.group(2).strip().lstrip('\\')
        insts.append((cell, name.lstrip('\\'), pins))
    return insts, ports_in, ports_out

def load(path, cache):
    # the parsed netlist is kept beside it, under the netlist's own MD5 sum
    import hashlib
    digest = hashlib.md5(open(path, 'rb').read()).hexdigest()
    if os.path.exists(cache):
        kept, data = pickle.load(open(cache, 'rb'))
        if kept == digest:
            return data
    cells = parse_libs()
    insts, pin, pout = parse_verilog(path)
    data = (cells, insts, pin, pout)
    pickle.dump((digest, data), open(cache, 'wb'))
    return data

class Sim:
    def __init__(self, path, cache):
        self.cells, self.insts, self.pin, self.pout = load(path, cache)
        self.flops = {}      # flop name -> (cell, pins)
        self.comb = []
        self.driver = {}
        for cell, name, pins in self.insts:
            lib = self.cells.get(cell)
            if cell.startswith('SDFH'):
                self.flops[name] = pins
                continue
            if lib is None or cell.startswith('ICG'):
                continue      # macros and clock gates: outputs free
            self.comb.append((cell, name, pins))
        # order the combinational cells
        outs = {}
        for idx, (cell, name, pins) in enumerate(self.comb):
            for p, net in pins.items():
                d, fn = self.cells[cell].get(p, ('?', None))
                if d == 'output':
                    outs[net] = idx
        self.comb_driver = outs
        order, state = [], {}
        sys.setrecursionlimit(100000)
        deps = []
        for idx, (cell, name, pins) in enumerate(self.comb):
            ins = [net for p, net in pins.items() if self.cells[cell].get(p, ('?',))[0] == 'input']
            deps.append([outs[n] for n in ins if n in outs])
        # iterative DFS topo sort
        visited = [0] * len(self.comb)
        for root in range(len(self.comb)):
            if visited[root]: continue
            stack = [(root, 0)]
            while stack:
                node, i = stack.pop()
                if i == 0:
                    if visited[node]: continue
                    visited[node] = 1
                if i < len(deps[node]):
                    stack.append((node, i + 1))
                    child = deps[node][i]
                    if not visited[child]:
                        stack.append((child, 0))
                else:
                    visited[node] = 2
                    order.append(node)
        self.order = order
        self.code = []
        for idx in order:
            cell, name, pins = self.comb[idx]
            for p, (d, fn) in self.cells[cell].items():
                if d == 'output' and p in pins:
                    expr = to_py(fn) if fn else None
                    ins = {q: pins.get(q) for q, (dq, _) in self.cells[cell].items() if dq == 'input'}
                    self.code.append((pins[p], expr, ins, cell))

    def run(self, flop_values, port_values, n, free_seed=1):
        mask = (1 << n) - 1
        rnd = random.Random(free_seed)
        v = {}
        for name, pins in self.flops.items():
            val = flop_values.get(name)
            if val is None:
                val = rnd.getrandbits(n)
            if 'QN' in pins:
                v[pins['QN']] = ~val & mask
        for p in self.pin:
            v[p] = port_values.get(p, rnd.getrandbits(n))
        for net, expr, ins, cell in self.code:
            if expr is None:
                if cell.startswith('TIEHI'): v[net] = mask
                elif cell.startswith('TIELO'): v[net] = 0
                continue
            env = {}
            for q, nn in ins.items():
                if nn is None:
                    continue
                if nn not in v:
                    v[nn] = rnd.getrandbits(n)   # macro outputs, clock gate outputs
                env[q] = v[nn]
            if expr.strip() in ('1', '0'):
                v[net] = mask if expr.strip() == '1' else 0
                continue
            try:
                v[net] = eval(expr, {}, env) & mask
            except NameError as e:
                raise SystemExit(f'{cell} {expr} {ins}: {e}')
        self.values = v
        return v


PATTERNS = 4096


def lane_patterns(rnd):
    pats = []
    for _ in range(PATTERNS):
        p = {'shift': rnd.randrange(16)}
        for lane in (0, 1):
            value = rnd.getrandbits(32) >> min(rnd.randrange(40), 32)
            if rnd.random() < 0.4:
                # at the saturation threshold after the shift: shifted[24:1] all ones or
                # nearly, shifted[0] (the rounding bit) and the bits below it random, so
                # that the rounding carry into bit 24 comes up
                top = 0 if rnd.random() < 0.8 else rnd.getrandbits(8)
                shifted = (top << 25) | ((0xffffff - rnd.choice([0, 0, 0, 1, 2])) << 1) | rnd.getrandbits(1)
                if p['shift'] == 0:
                    shifted &= ~1
                value = (shifted << p['shift']) >> 1
                if p['shift'] > 1:
                    value |= rnd.getrandbits(p['shift'] - 1)
                value &= 0xffffffff
            p[f'sum{lane}'] = value
            total = rnd.getrandbits(43) >> rnd.randrange(30)
            if rnd.random() < 0.2:
                total = (0xffff << 22) | rnd.getrandbits(22) | ((1 << 21) if rnd.random() < 0.5 else 0)
            if rnd.random() < 0.1:
                total |= 1 << 42
            p[f'total{lane}'] = total & ((1 << 43) - 1)
        p['mask'] = ((1 << (p['shift'] - 1)) - 1) if p['shift'] >= 2 else 0
        p['address'] = rnd.randrange(16) if rnd.random() < 0.6 else rnd.randrange(1024)
        p['state'] = rnd.randrange(7) if rnd.random() < 0.9 else None
        p['write'] = rnd.getrandbits(1)
        p['reset'] = 1 if rnd.random() < 0.85 else 0
        p['busy'] = rnd.getrandbits(1)
        pats.append(p)
    return pats


def register_values(flops, pats):
    rules = [
        (r'u_regs\.cfg_shift\[(\d)\]_reg', lambda p, k: (p['shift'] >> k) & 1),
        (r'u_resample\.round_mask\[(\d+)\]_reg', lambda p, k: (p['mask'] >> k) & 1),
        (r'u_resample\.issue_sum\[(\d)\]\[(\d+)\]_reg', lambda p, l, k: (p[f'sum{l}'] >> k) & 1),
        (r'u_resample\.g_lane\[(\d)\]\.u_lane\.total\[(\d+)\]_reg', lambda p, l, k: (p[f'total{l}'] >> k) & 1),
        (r'u_regs\.access_addr\[(\d+)\]_reg', lambda p, k: (p['address'] >> (k - 2)) & 1),
        (r'u_regs\.state\[(\d)\]_reg', lambda p, k: p['state'] == k),
        (r'u_regs\.access_write_reg', lambda p: p['write']),
        (r'u_core_reset\.rst_n_reg', lambda p: p['reset']),
        (r'u_regs\.busy_reg', lambda p: p['busy']),
    ]
    values = {}
    for name in flops:
        base = re.sub(r'_reg_\d+$', '_reg', name)
        for pattern, fn in rules:
            m = re.fullmatch(pattern, base)
            if m:
                args = [int(g) for g in m.groups()]
                v = 0
                for i, p in enumerate(pats):
                    if fn(p, *args):
                        v |= 1 << i
                values[name] = v
                break
    return values


def overflow(p, lane):
    x, shift = p[f'sum{lane}'], p['shift']
    shifted = ((x << 1) >> shift) & ((1 << 33) - 1)
    sticky = (x & p['mask']) != 0
    round_up = (shifted & 1) and (sticky or (shifted >> 1) & 1)
    ones = ((shifted >> 1) & 0xffffff) == 0xffffff
    return ((shifted >> 25) != 0) or (ones and round_up)


def clamp(p, lane):
    total = p[f'total{lane}']
    quotient = total >> 22
    round_up = ((total >> 21) & 1) and (((total & ((1 << 21) - 1)) != 0) or (quotient & 1))
    negative = (quotient >> 20) & 1
    high = ((quotient >> 16) & 0xf) != 0 or ((quotient & 0xffff) == 0xffff and round_up)
    return negative, high


def hit_low(p):
    return (p['address'] >> 4) == 0


def mapped(p):
    a = p['address']
    return (hit_low(p) and (a & 0xf) <= 0xa) or (a >> 6) == 0b0100 or (a >> 8) == 0b10


def granted_read(p):
    # DECODE is bit 4 of the one-hot state register
    return (p['state'] == 4 and p['reset'] and mapped(p)
            and not (p['busy'] and (p['address'] >> 8) == 0b10) and not p['write'])


FUNCTIONS = {
    'overflow0': lambda p: overflow(p, 0),
    'overflow1': lambda p: overflow(p, 1),
    'high0': lambda p: clamp(p, 0)[1],
    'high1': lambda p: clamp(p, 1)[1],
    'hit_low': hit_low,
    'address0': lambda p: (p['address'] & 0xf) == 0,
    'address2': lambda p: (p['address'] & 0xf) == 2,
    'address3': lambda p: (p['address'] & 0xf) == 3,
    'granted_read': granted_read,
}
# names in eco/saturated.tcl: variable -> (function, inverted)
NAMED = {
    'overflow0_n': ('overflow0', True), 'overflow1_n': ('overflow1', True),
    'high0': ('high0', False), 'high1': ('high1', False),
    'hit_low': ('hit_low', False), 'address0': ('address0', False),
    'address2_n': ('address2', True), 'address3_n': ('address3', True),
    'granted_read': ('granted_read', False),
}
# register copies named there: variable -> (register, inverted)
COPIES = {
    'write_data4_n': ('u_regs.access_wdata[4]_reg', True),
    'reset_n_inv': ('u_core_reset.rst_n_reg', True),
    'config_select3': ('u_regs.config_select_q[3]_reg', False),
}


def main():
    parser = argparse.ArgumentParser(description=__doc__.split('\n')[0])
    parser.add_argument('--netlist', required=True)
    parser.add_argument('--check', help='change file whose named nets must have their function')
    parser.add_argument('--cache', default=None)
    args = parser.parse_args()
    sim = Sim(args.netlist, args.cache or args.netlist + '.pkl')
    rnd = random.Random(7)
    pats = lane_patterns(rnd)
    values = register_values(sim.flops, pats)
    copies = {}
    for var, (reg, _) in COPIES.items():
        if reg not in sim.flops:
            sys.exit(f'eco_nets: FAIL no register {reg}')
        values.setdefault(reg, rnd.getrandbits(PATTERNS))
        copies[var] = values[reg]
    v = sim.run(values, {}, PATTERNS)
    mask = (1 << PATTERNS) - 1
    signature = {}
    for name, fn in FUNCTIONS.items():
        s = 0
        for i, p in enumerate(pats):
            if fn(p):
                s |= 1 << i
        if s in (0, mask):
            sys.exit(f'eco_nets: FAIL the patterns leave {name} constant')
        signature[name] = s
        equal = sorted(n for n, x in v.items() if x == s)
        inverse = sorted(n for n, x in v.items() if x == (~s & mask))
        print(f'eco_nets: {name} = {" ".join(equal) or "-"}; inverted = {" ".join(inverse) or "-"}')
    if not args.check:
        return
    text = open(args.check).read()
    failures = 0
    checked = 0
    for var, (fn, inverted) in list(NAMED.items()) + [(k, (None, inv)) for k, (_, inv) in COPIES.items()]:
        m = re.search(r'^set ' + var + r' (\S+)', text, re.M)
        if not m:
            print(f'eco_nets: FAIL {args.check} names no net for {var}')
            failures += 1
            continue
        net = m.group(1)
        want = signature[fn] if fn else copies[var]
        if inverted:
            want = ~want & mask
        got = v.get(net)
        if got != want:
            print(f'eco_nets: FAIL {var} = {net} does not carry {"!" if inverted else ""}{fn or COPIES[var][0]}')
            failures += 1
        else:
            print(f'eco_nets: {var} = {net} carries {"!" if inverted else ""}{fn or COPIES[var][0]}')
        checked += 1
    if failures:
        sys.exit(f'eco_nets: FAIL {failures} of {checked} named nets')
    print(f'eco_nets: PASS {checked} named nets carry their functions')


if __name__ == '__main__':
    main()
