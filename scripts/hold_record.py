# tables of the hold buffer record from the dumps of hold_record.tcl
import collections, math, re, statistics, sys

if len(sys.argv) != 2:
    sys.exit('usage: hold_record.py DUMP_FOLDER')
folder = sys.argv[1]
hold_name = re.compile(r'^hold\d+$')


def load_insts(db):
    insts, ports, nets = {}, {}, {}
    for line in open(f'{folder}/insts_{db}.tsv'):
        f = line.rstrip('\n').replace('\\', '').split('\t')
        if f[0] == 'inst':
            pins = []
            if len(f) > 7 and f[7]:
                for item in f[7].split(' '):
                    pin, d, net = item.split(':', 2)
                    pins.append((pin, d, net))
            insts[f[1]] = dict(master=f[2], block=f[3] == '1', area=float(f[4]), x=float(f[5]), y=float(f[6]), pins=pins)
        elif f[0] == 'port':
            ports[f[1]] = (f[2], f[3])
        elif f[0] == 'net':
            nets[f[1]] = f[2]
    return insts, ports, nets


def load_slack(name):
    rec = {}
    for line in open(f'{folder}/slack_{name}.tsv'):
        f = line.rstrip('\n').split('\t')
        rec[(f[2], f[3])] = dict(slack=float(f[4]), start=f[5], kind=f[6], sclk=f[7], eclk=f[8],
                                 arrival=float(f[9]), required=float(f[10]), capture=float(f[11]),
                                 launch=float(f[12]), margin=float(f[13]))
    return rec


def stats(values):
    values = sorted(values)
    if not values:
        return dict(n=0)
    def pct(p):
        k = (len(values) - 1) * p
        lo, hi = math.floor(k), math.ceil(k)
        return values[lo] + (values[hi] - values[lo]) * (k - lo)
    return dict(n=len(values), min=values[0], p5=pct(0.05), median=pct(0.5), mean=sum(values) / len(values), max=values[-1])


def fmt(s, keys=('n', 'min', 'p5', 'median', 'mean', 'max')):
    if not s.get('n'):
        return 'n 0'
    return ' '.join(f'{k} {s[k]:.1f}' if k != 'n' else f'n {s[k]}' for k in keys)


dbs = ['5_place', '6_1_tree', '6_cts', '6_2_shift', '7_route', '8_1_closure_shift', '8_2_closure_func', '8_closure', 'final', 'eco']
D = {db: load_insts(db) for db in dbs}
steps = [('tree', '6_1_tree', '6_cts'), ('shift', '6_cts', '6_2_shift'), ('route', '6_2_shift', '7_route'),
         ('closure', '7_route', '8_closure'), ('eco', 'final', 'eco')]

print('== 1. new instances by step (names compared between databases)')
added = {}
for step, a, b in steps:
    new = [n for n in D[b][0] if n not in D[a][0]]
    kinds = collections.Counter()
    for n in new:
        kinds[re.sub(r'_?\d+$', '', n) if not n.startswith('FILLER_') else 'FILLER_'] += 1
    added[step] = [n for n in new if hold_name.match(n)]
    print(f'{step:8s} {a} -> {b}: hold buffers {len(added[step])}; all new by name: {dict(kinds)}')
print('closure by session: shift', sum(1 for n in D['8_1_closure_shift'][0] if hold_name.match(n) and n not in D['7_route'][0]),
      'func', sum(1 for n in D['8_2_closure_func'][0] if hold_name.match(n) and n not in D['8_1_closure_shift'][0]))
print('8_closure -> final new', sum(1 for n in D['final'][0] if n not in D['8_closure'][0]))
for db in ('final', 'eco'):
    gone = [n for s in added for n in added[s] if n in D['6_cts'][0] and n not in D[db][0]]
print()
print('== 1b. cells and hold buffer area at freeze and tapeout')
for db in ('final', 'eco'):
    insts = D[db][0]
    for label, skip in (('std cells excl. macros, TAPCELL', r'^TAPCELL'), ('also excl. FILLER/DECAP', r'^(TAPCELL|FILLER|DECAP)')):
        cells = [i for i in insts.values() if not i['block'] and not re.match(skip, i['master'])]
        area = sum(i['area'] for i in cells)
        holds = [n for n, i in insts.items() if hold_name.match(n)]
        hold_area = sum(insts[n]['area'] for n in holds)
        print(f'{db:6s} {label:34s} cells {len(cells)} area {area:.1f} um2 hold buffers {len(holds)} area {hold_area:.1f} um2 share {100 * hold_area / area:.2f}%')
    masters = collections.Counter(insts[n]['master'] for n in insts if hold_name.match(n))
    print(f'{db:6s} hold buffer masters {dict(masters)}')
    lost = [n for s in added for n in added[s] if s != 'eco' and n not in insts]
    print(f'{db:6s} hold buffers of earlier steps missing here: {len(lost)}')
print()

# slack records
S = {n: load_slack(n) for n in ('tree_func', 'tree_shift', 'cts_func', 'cts_shift', 'shift_func', 'shift_shift',
                                  'route_func', 'route_shift', 'final_func', 'final_shift')}


def is_si(pin):
    return pin.endswith('/SI')


def pre(corner, pin):
    return S['tree_shift' if is_si(pin) else 'tree_func'].get((corner, pin))


tree_insts = D['6_1_tree'][0]
macro_names = {n for n, i in tree_insts.items() if i['block']}


def port_group(port):
    return re.sub(r'\[\d+\]$', '', port)


def endpoint_class(pin):
    inst = pin.rsplit('/', 1)[0] if '/' in pin else None
    if inst is None:
        return 'other', 'output port'
    if inst in macro_names:
        return 'macro', ''
    if is_si(pin):
        return 'scan', ''
    r = pre('ff', pin)
    if r is None:
        return 'other', 'no path'
    if r['kind'] == 'port':
        return 'port', port_group(r['start'])
    if r['kind'].startswith('SDF') or r['kind'].startswith('DFF'):
        return 'f2f', ''
    return 'other', 'from ' + r['kind']


endpoints = {pin for (c, pin) in S['tree_func'] if not is_si(pin)} | {pin for (c, pin) in S['tree_shift'] if is_si(pin)}
eclass = {pin: endpoint_class(pin) for pin in endpoints}

# attribution: chain of hold buffers forward to the timing endpoints it feeds
def build(db):
    insts, ports, nets = D[db]
    sinks = collections.defaultdict(list)
    out_net = {}
    for n, i in insts.items():
        for pin, d, net in i['pins']:
            if d == 'i':
                sinks[net].append((n, pin))
            else:
                out_net.setdefault(n, []).append(net)
    port_of = collections.defaultdict(list)
    for p, (io, net) in ports.items():
        if io == 'OUTPUT':
            port_of[net].append(p)
    return insts, sinks, out_net, port_of


def feeds(db_graph, start, limit=400):
    insts, sinks, out_net, port_of = db_graph
    found, chain = set(), set()
    front, seen = [start], {start}
    steps_ = 0
    while front and steps_ < limit:
        nxt = []
        for n in front:
            for net in out_net.get(n, []):
                for p in port_of.get(net, []):
                    found.add(p)
                for sn, sp in sinks.get(net, []):
                    m = insts[sn]
                    if m['block'] or m['master'].startswith(('SDF', 'DFF', 'ICG')):
                        found.add(f'{sn}/{sp}')
                    elif sn not in seen:
                        seen.add(sn)
                        nxt.append(sn)
                        steps_ += 1
        front = nxt
    return found


graph_after = {'tree': build('6_cts'), 'shift': build('6_2_shift'), 'route': build('7_route'),
               'closure': build('8_closure'), 'eco': build('eco')}
pre_slack = {'tree': lambda p: min([r['slack'] for c in ('ff', 'ss') for r in [S['tree_func'].get((c, p))] if r] or [1e9]),
             'shift': lambda p: min([r['slack'] for c in ('ff', 'ss') for r in [S['cts_shift'].get((c, p))] if r] or [1e9]),
             'route': lambda p: min([r['slack'] for c in ('ff',) for k in ('route_func', 'route_shift') for r in [S[k].get((c, p))] if r] or [1e9]),
             'closure': lambda p: min([r['slack'] for c in ('ff',) for k in ('route_func', 'route_shift') for r in [S[k].get((c, p))] if r] or [1e9]),
             'eco': lambda p: min([r['slack'] for c in ('ff',) for k in ('final_func', 'final_shift') for r in [S[k].get((c, p))] if r] or [1e9])}
limits = {'tree': 12, 'shift': 12, 'route': 8, 'closure': 8, 'eco': 13}
classes = ['port', 'f2f', 'scan', 'macro', 'other']
attr = {}
fed_by = collections.defaultdict(set)
print('== 2. hold buffers by endpoint class (fractional where a chain feeds several classes)')
for step in [s for s, a, b in steps]:
    g = graph_after[step]
    counts = collections.Counter()
    port_counts = collections.Counter()
    multi = 0
    for h in added[step]:
        ends = feeds(g, h)
        for e in ends:
            fed_by[e].add(step)
        viol = [e for e in ends if pre_slack[step](e) < limits[step]]
        use = viol or list(ends)
        if not use:
            counts['other'] += 1
            continue
        cls = collections.Counter(eclass.get(e, ('other', 'new'))[0] for e in use)
        if len(cls) > 1:
            multi += 1
        for c, k in cls.items():
            counts[c] += k / len(use)
        for e in use:
            c, sub = eclass.get(e, ('other', ''))
            if c == 'port':
                port_counts[sub] += 1 / len(use)
    attr[step] = counts
    print(f'{step:8s} ' + ' '.join(f'{c} {counts[c]:.0f}' for c in classes) + f'  (total {len(added[step])}, chains feeding more than one class {multi})')
    if port_counts:
        print(f'         port buffers by port: ' + ', '.join(f'{p} {v:.0f}' for p, v in port_counts.most_common()))
print()

print('== 3a. pre-repair hold slack, 6_1_tree.odb, placement estimates, 5 ps uncertainty (func for D/macro/port, shift for SI)')
by_class = collections.defaultdict(list)
for p in endpoints:
    by_class[eclass[p][0]].append(p)
ports_in = collections.Counter(eclass[p][1] for p in by_class['port'])
print('port class endpoints by start port:', dict(ports_in))
print('other class:', dict(collections.Counter(eclass[p][1] for p in by_class['other'])))
for c in classes:
    for corner in ('ff', 'ss'):
        vals = [pre(corner, p)['slack'] for p in by_class[c] if pre(corner, p)]
        s = stats(vals)
        below = sum(1 for v in vals if v < 12)
        neg = sum(1 for v in vals if v < 0)
        print(f'{c:6s} {corner} endpoints {s.get("n", 0):5d} below 12: {below:5d} below 0: {neg:5d} ' + (f'min {s["min"]:.1f} median {s["median"]:.1f}' if vals else ''))
    both = sum(1 for p in by_class[c] if min(pre(k, p)['slack'] for k in ('ff', 'ss') if pre(k, p)) < 12) if by_class[c] else 0
    print(f'{c:6s} below 12 at either corner: {both}')
si_func_worse = sum(1 for p in by_class['scan'] if S['tree_func'].get(('ff', p)) and S['tree_func'][('ff', p)]['slack'] < S['tree_shift'][('ff', p)]['slack'] - 0.5)
print(f'scan hops whose func-mode slack (ff) is lower than shift-mode by more than 0.5 ps: {si_func_worse}; '
      f'below 12 in func mode at ff: {sum(1 for p in by_class["scan"] if S["tree_func"].get(("ff", p)) and S["tree_func"][("ff", p)]["slack"] < 12)}')
print()


def shift_of(p, after, corner='ff'):
    if is_si(p):
        a, b = S[after + '_shift'].get((corner, p)), S['shift_shift'].get((corner, p))
    else:
        a, b = S[after + '_func'].get((corner, p)), S['cts_func'].get((corner, p))
    if a is None or b is None:
        return None
    return a, b


later = {'route': {'shift', 'route'}, 'final': {'shift', 'route', 'closure'}}
print('== 3b. shift of hold slack at ff, routed minus placement estimate (6_cts func, 6_2_shift shift mode)')
dvals = {}
for after, label in (('route', '7_route.odb + 7_route.spef'), ('final', 'final.odb + sign-off FF.spef')):
    for c in classes:
        vals, excluded = [], 0
        for p in by_class[c]:
            r = shift_of(p, after)
            if r is None:
                continue
            if fed_by[p] & later[after] and not (is_si(p) and fed_by[p] & later[after] == {'shift'}):
                excluded += 1
                continue
            vals.append(r[0]['slack'] - r[1]['slack'])
            if after == 'route':
                dvals[p] = r[0]['slack'] - r[1]['slack']
        print(f'{label:30s} {c:6s} {fmt(stats(vals))}  (left out, fed by later hold buffers: {excluded})')
vals = [S['route_func'][('ff', p)]['slack'] - S['shift_func'][('ff', p)]['slack'] for p in by_class['port'] + by_class['f2f'] + by_class['macro']
        if ('ff', p) in S['shift_func'] and ('ff', p) in S['route_func'] and 'route' not in fed_by[p]]
print(f'check, func non-SI against 6_2_shift instead of 6_cts: {fmt(stats(vals))}')
print()

print('== 4. freeze margin table (model: after repair max(s0, m) where s0 < m; routed = that + d; ff; s0 and d per endpoint)')
model = []
for p in endpoints:
    r0 = pre('ff', p)
    if r0 is None or p not in dvals:
        continue
    model.append((eclass[p][0], r0['slack'], dvals[p]))
print(f'endpoints in the model: {len(model)} (with both s0 and d)')
n_rep = sum(1 for p in endpoints if S['tree_func'].get(('ff', p)) and min(S['tree_func'][(k, p)]['slack'] for k in ('ff', 'ss')) < 12)
deficit = sum(max(0.0, 12 - min(S['tree_func'][(k, p)]['slack'] for k in ('ff', 'ss'))) for p in endpoints if S['tree_func'].get(('ff', p)))
print(f'tree step: {len(added["tree"])} hold buffers, {n_rep} func-mode endpoints (D, SI, macro, port) below 12 ps at ff or ss, '
      f'{len(added["tree"]) / n_rep:.2f} buffers per repaired endpoint; deficit {deficit:.0f} ps, {len(added["tree"]) / deficit:.3f} buffers per ps')
print(' m | repaired | est. buffers (per endpoint / per ps) | routed < 0 | routed < 5 | by class < 0 | by class < 5')
for m in range(0, 14, 2):
    rep = [x for x in model if x[1] < m]
    routed = [(c, (max(s0, m) if s0 < m else s0) + d) for c, s0, d in model]
    lt0 = [c for c, v in routed if v < 0]
    lt5 = [c for c, v in routed if v < 5]
    dps = sum(max(0.0, m - min(S['tree_func'][(k, p)]['slack'] for k in ('ff', 'ss'))) for p in endpoints if S['tree_func'].get(('ff', p)))
    nrep_m = sum(1 for p in endpoints if S['tree_func'].get(('ff', p)) and min(S['tree_func'][(k, p)]['slack'] for k in ('ff', 'ss')) < m)
    c0 = collections.Counter(lt0)
    c5 = collections.Counter(lt5)
    print(f'{m:2d} | {nrep_m:5d} | {nrep_m * len(added["tree"]) / n_rep:6.0f} / {dps * len(added["tree"]) / deficit:6.0f} | {len(lt0):5d} | {len(lt5):5d} | '
          + ' '.join(f'{c} {c0[c]}' for c in classes if c0[c]) + ' | ' + ' '.join(f'{c} {c5[c]}' for c in classes if c5[c]))
actual = []
for p in endpoints:
    if p not in dvals:
        continue
    r = S['route_shift' if is_si(p) else 'route_func'].get(('ff', p))
    if r:
        actual.append((eclass[p][0], r['slack']))
print('check at m = 12, observed on 7_route.odb + 7_route.spef (ff, same endpoints): below 0', sum(1 for c, v in actual if v < 0),
      'below 5', sum(1 for c, v in actual if v < 5), dict(collections.Counter(c for c, v in actual if v < 5)))
for c in ('port', 'f2f', 'scan'):
    nrep_c = sum(1 for p in by_class[c] if min(pre(k, p)['slack'] for k in ('ff', 'ss') if pre(k, p)) < 12)
    print(f'{c:6s} tree-step buffers {attr["tree"][c]:.0f} for {nrep_c} endpoints below 12: {attr["tree"][c] / max(nrep_c, 1):.2f} per endpoint')
print(' m | per-class estimate of tree-step buffers')
ratio = {c: attr['tree'][c] / max(1, sum(1 for p in by_class[c] if min(pre(k, p)['slack'] for k in ('ff', 'ss') if pre(k, p)) < 12)) for c in classes}
for m in range(0, 14, 2):
    est = 0
    for c in classes:
        est += ratio[c] * sum(1 for p in by_class[c] if min(pre(k, p)['slack'] for k in ('ff', 'ss') if pre(k, p)) < m)
    print(f'{m:2d} | {est:.0f}')
print()

print('== 5. where the shift comes from (ff, 6_cts / 6_2_shift placement vs 7_route spef)')
for c in classes:
    clk, data, other = [], [], []
    for p in by_class[c]:
        if p not in dvals:
            continue
        a, b = shift_of(p, 'route')
        if math.isnan(a['launch']) or math.isnan(b['launch']):
            continue
        dl = a['launch'] - b['launch']
        dd = (a['arrival'] - a['launch']) - (b['arrival'] - b['launch'])
        dr = a['required'] - b['required']
        clk.append(dl - dr)
        data.append(dd)
    if clk:
        print(f'{c:6s} clock part (d launch - d required) {fmt(stats(clk))}')
        print(f'{c:6s} data part  (d data delay)          {fmt(stats(data))}')
for c in classes:
    rows = []
    for p in by_class[c]:
        if p not in dvals:
            continue
        a, b = shift_of(p, 'route')
        if math.isnan(a['launch']) or math.isnan(b['launch']):
            continue
        rows.append((dvals[p], (a['launch'] - b['launch']) - (a['required'] - b['required']), (a['arrival'] - a['launch']) - (b['arrival'] - b['launch'])))
    rows.sort()
    worst = rows[:max(1, len(rows) // 20)]
    if rows:
        print(f'{c:6s} worst 5% of d ({len(worst)}): mean d {sum(x[0] for x in worst) / len(worst):.1f}, clock part {sum(x[1] for x in worst) / len(worst):.1f}, data part {sum(x[2] for x in worst) / len(worst):.1f}')
for c in ('port',):
    data = [shift_of(p, 'route')[0]['arrival'] - shift_of(p, 'route')[1]['arrival'] for p in by_class[c] if p in dvals]
    req = [shift_of(p, 'route')[0]['required'] - shift_of(p, 'route')[1]['required'] for p in by_class[c] if p in dvals]
    print(f'port   d arrival {fmt(stats(data))}')
    print(f'port   d required {fmt(stats(req))}')

# scan hops: leaf nets and distance
rinsts = D['7_route'][0]
def clock_net(inst):
    for pin, d, net in rinsts[inst]['pins']:
        if pin == 'CLK':
            return net
    return None
same, diff = [], []
diff_set = set()
dist_rows = []
for p in by_class['scan']:
    r = S['route_shift'].get(('ff', p))
    b = S['shift_shift'].get(('ff', p))
    if r is None or '/' not in r['start']:
        continue
    a_inst, e_inst = r['start'].rsplit('/', 1)[0], p.rsplit('/', 1)[0]
    if a_inst not in rinsts or e_inst not in rinsts:
        continue
    na, ne = clock_net(a_inst), clock_net(e_inst)
    dist = abs(rinsts[a_inst]['x'] - rinsts[e_inst]['x']) + abs(rinsts[a_inst]['y'] - rinsts[e_inst]['y'])
    t0 = pre('ff', p)
    row = (r['slack'], (r['slack'] - b['slack']) if b else float('nan'), dist, t0['slack'] if t0 else float('nan'),
           r['required'] - r['margin'] - 5 - r['launch'], 'route' in fed_by[p] or 'closure' in fed_by[p])
    (same if na == ne else diff).append(row)
    if na != ne:
        diff_set.add(p)
    dist_rows.append(row)
print(f'scan hops on 7_route: same leaf net {len(same)}, different leaf nets {len(diff)}')
for label, rows in (('same leaf', same), ('different leaf', diff)):
    print(f'  {label:14s} s0 tree ff {fmt(stats([x[3] for x in rows]))}')
    print(f'  {label:14s} routed slack ff {fmt(stats([x[0] for x in rows]))}; below 12 {sum(1 for x in rows if x[0] < 12)}, below 5 {sum(1 for x in rows if x[0] < 5)}, below 0 {sum(1 for x in rows if x[0] < 0)}')
    print(f'  {label:14s} d ff {fmt(stats([x[1] for x in rows if not math.isnan(x[1])]))}')
    print(f'  {label:14s} skew (required - hold time - 5 - launch early, routed) {fmt(stats([x[4] for x in rows]))}')
    print(f'  {label:14s} distance um {fmt(stats([x[2] for x in rows]))}')
cross = [p for p in by_class['scan'] if S['tree_func'].get(('ff', p)) and S['tree_func'][('ff', p)]['sclk'] != S['tree_func'][('ff', p)]['eclk']]
print(f'scan hops across func clocks (core_clk/ctl_clk): {len(cross)}; of them below 12 pre-repair (shift, ff): {sum(1 for p in cross if pre("ff", p)["slack"] < 12)}')
low = [p for p in by_class['scan'] if pre('ff', p)['slack'] < 12]
print(f'scan hops below 12 pre-repair (shift, ff): {len(low)}, of them on different leaf nets: {sum(1 for p in low if p in diff_set)}, across func clocks: {sum(1 for p in low if p in cross)}')
bins = [0, 2, 5, 10, 20, 40, 80, 1e9]
print('  hop distance (flop to flop manhattan, um) | hops | s0 tree ff below 12 | routed ff slack median | d median | routed below 5')
for lo, hi in zip(bins, bins[1:]):
    rows = [x for x in dist_rows if lo <= x[2] < hi]
    if rows:
        print(f'  {lo:4.0f}-{hi if hi < 1e9 else "inf":>4} | {len(rows):5d} | {sum(1 for x in rows if x[3] < 12):5d} | {statistics.median(x[0] for x in rows):6.1f} | '
              f'{statistics.median(x[1] for x in rows if not math.isnan(x[1])):5.1f} | {sum(1 for x in rows if x[0] < 5)}')

print()
print('== 4b. two-corner model: the repair adds the deficit of the worse corner, ff gets k times that; k fitted on 6_cts')
post = {}
for p in endpoints:
    a = S['cts_shift' if is_si(p) else 'cts_func'].get(('ff', p))
    if a and pre('ff', p) and pre('ss', p):
        post[p] = a['slack']
fits = []
for p, v in post.items():
    s0f, s0s = pre('ff', p)['slack'], pre('ss', p)['slack']
    need = 12 - min(s0f, s0s)
    if need > 1 and not is_si(p):
        fits.append(((v - s0f) / need, eclass[p][0]))
for c in ('port', 'f2f'):
    vals = [x for x, k in fits if k == c]
    print(f'{c:6s} observed ff gain / worse-corner deficit at m = 12: {fmt(stats(vals))}')
rep_ff = [post[p] for p in post if min(pre('ff', p)['slack'], pre('ss', p)['slack']) < 12]
print(f'repaired endpoints, ff slack on 6_cts after repair (6_cts func, 6_2_shift... shift for SI on 6_cts): {fmt(stats(rep_ff))}')
k = statistics.median(x for x, c in fits)
print(f'k = {k:.2f} (median over func endpoints)')
print(' m | routed < 0 | routed < 5 | routed < 10 | by class < 5')
for m in range(0, 14, 2):
    rows = []
    for p in endpoints:
        if p not in dvals or not pre('ss', p):
            continue
        s0f, s0s = pre('ff', p)['slack'], pre('ss', p)['slack']
        gain = max(0.0, m - min(s0f, s0s))
        after = max(s0f + k * gain, m) if gain > 0 else s0f
        rows.append((eclass[p][0], after + dvals[p]))
    c5 = collections.Counter(c for c, v in rows if v < 5)
    print(f'{m:2d} | {sum(1 for c, v in rows if v < 0):5d} | {sum(1 for c, v in rows if v < 5):5d} | {sum(1 for c, v in rows if v < 10):5d} | ' + ' '.join(f'{c} {c5[c]}' for c in classes if c5[c]))
