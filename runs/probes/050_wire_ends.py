"""Record 050 (d): wire ends of a routed DEF (ext 0, truncated) that lie exactly on a worker edge
of the detailed router's passes with offsets 0, -2 and -5 gcells (7-gcell workers, 570 nm
gcells), inside an M1/M2 pin of the same net that crosses that edge. Standard cells only (the
kit's cell LEFs under FLOW_HOME). Usage: 050_wire_ends.py ROUTED.def [all]; "all" checks every
offset and prints every hit."""
import os, re, sys, collections
DEF = sys.argv[1]
LEFS = [os.environ['FLOW_HOME'] + '/platforms/asap7/lef/asap7sc7p5t_28_%s_1x_220121a.lef' % v for v in ('R','L','SL')]
G, W = 570, 7
OFFS = (0, -2, -5) if len(sys.argv) < 3 else tuple(range(0, -7, -1))
def edges(off):  # worker edges in dbu for offset (gcells)
    return lambda c: ((c // G) - off) % W == 0 and c % G == 0
pins = {}  # master -> pin -> list of rects (M1)
size = {}
for lef in LEFS:
    macro = pin = None; layer = None
    for line in open(lef):
        t = line.split()
        if not t: continue
        if t[0] == 'MACRO': macro = t[1]; pins[macro] = {}
        elif t[0] == 'SIZE' and macro: size[macro] = (float(t[1]), float(t[3]))
        elif t[0] == 'PIN' and macro: pin = t[1]; pins[macro][pin] = []
        elif t[0] == 'OBS': pin = None
        elif t[0] == 'LAYER': layer = t[1]
        elif t[0] == 'RECT' and macro and pin and layer in ('M1','M2'):
            pins[macro][pin].append((layer,)+tuple(int(round(float(v)*1000)) for v in t[1:5]))
        elif t[0] == 'END' and len(t) > 1 and t[1] == macro: macro = None
comp = {}
net_terms = collections.defaultdict(list)
tips = []  # (net, layer, x, y)
sect = None; cur = None
comp_re = re.compile(r'^\s*- (\S+) (\S+) .*?(PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)')
pt_re = re.compile(r'\( (\S+) (\S+)(?: (\S+))? \)')
with open(DEF) as f:
    for line in f:
        if line.startswith('COMPONENTS'): sect = 'C'; continue
        if line.startswith('END COMPONENTS'): sect = None; continue
        if line.startswith('NETS'): sect = 'N'; continue
        if line.startswith('END NETS'): break
        if sect == 'C':
            m = comp_re.match(line)
            if m: comp[m.group(1)] = (m.group(2), int(m.group(4)), int(m.group(5)), m.group(6))
        elif sect == 'N':
            s = line.strip()
            if s.startswith('- '):
                cur = s.split()[1]
                for a, b in re.findall(r'\( (\S+) (\S+) \)', s):
                    if a != 'PIN': net_terms[cur].append((a, b))
                continue
            if s.startswith('('):
                for a, b in re.findall(r'\( (\S+) (\S+) \)', s):
                    if a != 'PIN': net_terms[cur].append((a, b))
                continue
            m = re.match(r'(?:\+ ROUTED|NEW) (M\d) (.*)', s)
            if not m or cur is None: continue
            layer, rest = m.group(1), m.group(2)
            pts = pt_re.findall(rest)
            if len(pts) == 2 and 'VIA' not in rest and 'RECT' not in rest:
                (x1, y1, e1), (x2, y2, e2) = pts
                x1 = int(x1); y1 = int(y1)
                x2 = x1 if x2 == '*' else int(x2); y2 = y1 if y2 == '*' else int(y2)
                if e1 == '0': tips.append((cur, layer, x1, y1))
                if e2 == '0': tips.append((cur, layer, x2, y2))
def pin_rects(inst, pin):
    master, x, y, o = comp[inst]
    if master not in size: return []
    w, h = size[master]; H = int(round(h*1000)); Wd = int(round(w*1000))
    out = []
    for (ly, a, b, c, d) in pins.get(master, {}).get(pin, []):
        if o == 'N': r = (x+a, y+b, x+c, y+d)
        elif o == 'FS': r = (x+a, y+H-d, x+c, y+H-b)
        elif o == 'FN': r = (x+Wd-c, y+b, x+Wd-a, y+d)
        elif o == 'S': r = (x+Wd-c, y+H-d, x+Wd-a, y+H-b)
        else: continue
        out.append((ly,)+r)
    return out
found = collections.Counter(); rows = []
for net, layer, x, y in tips:
    for inst, pin in net_terms[net]:
        if inst not in comp: continue
        for (ly, a, b, c, d) in pin_rects(inst, pin):
            if ly != layer or not (a <= x <= c and b <= y <= d): continue
            for off in OFFS:
                e = edges(off)
                on_x = e(x) and a < x < c
                on_y = e(y) and b < y < d
                if on_x or on_y:
                    found[off] += 1
                    rows.append((off, net, layer, x, y, inst, pin, (a, b, c, d)))
print('tips with ext 0:', len(tips))
print('tips on a worker edge inside a pin that crosses it, by pass offset:', dict(found))
for r in rows:
    if 'a_q\\[32\\]_reg' in r[5] or len(sys.argv) > 2: print(r)
print('first 15:'); [print(r) for r in rows[:15]]
