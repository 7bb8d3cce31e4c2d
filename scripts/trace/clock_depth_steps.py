#!/usr/bin/env python3
# Largest step in clock depth between neighbours of each scan chain
#
# Counts the buffers, inverters and clock gates from the clock ports to each flop's CLK pin in a
# stage folder's final netlist, and prints for each chain the three neighbour pairs whose
# successor lies furthest down the tree from its predecessor. With zero-delay cell models, such a
# step can let the successor take its predecessor's new value in the shift simulation.
#
# Run: python3 clock_depth_steps.py STAGE_ROOT CHAIN [CHAIN ...]
#      (STAGE_ROOT holds final/carluke_cps.v and scan_stitch/chains.txt, such as build/g950)
import re,collections,sys
if len(sys.argv) < 3:
    raise SystemExit('usage: clock_depth_steps.py STAGE_ROOT CHAIN [CHAIN ...]')
root=sys.argv[1]; chains_to=[int(x) for x in sys.argv[2:]]
txt=open(root+'/final/carluke_cps.v').read()
inst_re=re.compile(r'^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);',re.M|re.S)
pin_re=re.compile(r'\.(\w+)\(([^()]*)\)')
loads=collections.defaultdict(list); cells={}
for m in inst_re.finditer(txt):
    cell,name,body=m.groups()
    name=name.lstrip('\\').strip()
    pins={p:n.strip().lstrip('\\').strip() for p,n in pin_re.findall(body)}
    cells[name]=(cell,pins)
    for p,n in pins.items():
        if p not in ('Y','GCLK','QN','Q'): loads[n].append((name,p))
depth={}; front=[('clk',0),('axi_aclk',0)]; seen=set()
while front:
    nxt=[]
    for net,d in front:
        for name,p in loads.get(net,[]):
            cell,pins=cells[name]
            if p=='CLK' and re.match(r'(SDF|DFF|DLL|DHL)',cell): depth[name]=d
            elif re.match(r'(BUF|INV|HB)',cell) and p=='A':
                o=pins.get('Y')
                if o and o not in seen: seen.add(o); nxt.append((o,d+1))
            elif cell.startswith('ICG') and p=='CLK':
                o=pins.get('GCLK')
                if o and o not in seen: seen.add(o); nxt.append((o,d+1))
    front=nxt
chains={};cur=None
for l in open(root+'/scan_stitch/chains.txt'):
    m=re.match(r'chain (\d+)',l)
    if m: cur=int(m.group(1)); chains[cur]=[]; continue
    m=re.match(r'\s+(\S+) (\S+)',l)
    if m and cur is not None: chains[cur].append(m.group(2).replace('\\',''))
for c in chains_to:
    ch=chains[c]; out=[]
    for i,(a,b) in enumerate(zip(ch,ch[1:])):
        da,db=depth.get(a),depth.get(b)
        if da is None or db is None: continue
        out.append((db-da,i,a,b,da,db))
    out.sort(reverse=True)
    print('chain',c,'pairs by successor-minus-predecessor clock stages (ICG counted 1):')
    for r in out[:3]: print('  %+d at %d %s (%d) -> %s (%d)'%(r[0],r[1],r[2],r[4],r[3],r[5]))
