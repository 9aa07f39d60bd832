#!/usr/bin/env python3
"""Summarises a table from scripts/clock_arrivals.tcl by the clock gate nearest above each
sink ("ungated" for none): sink count, earliest, mean and latest arrival, and the count of
cells above the sinks (depth)."""
import sys
import collections,statistics,sys
rows=[]
for l in open(sys.argv[1]):
    f=l.split(); rows.append((f[0],float(f[1]),f[2:]))
if not rows:
    sys.exit("clock_groups: no sinks in " + sys.argv[1])
arr=[r[1] for r in rows]
print(len(rows),'min %.3f mean %.3f max %.3f spread %.3f'%(min(arr),statistics.mean(arr),max(arr),max(arr)-min(arr)))
g=collections.defaultdict(list)
for n,a,ch in rows:
    key='ungated'
    for c in ch:
        nm,ref,t=c.split(':')
        if 'buf' not in ref: key=nm
    g[key].append((a,len(ch),n))
for k,v in sorted(g.items(), key=lambda x: statistics.mean([a for a,_,_ in x[1]])):
    a=[x[0] for x in v]; d=collections.Counter(x[1] for x in v)
    print(f"{k[:55]:55s} n={len(v):5d} min={min(a):.3f} mean={statistics.mean(a):.3f} max={max(a):.3f} depths={dict(sorted(d.items()))}")
