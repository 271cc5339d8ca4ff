# Probe of a top database, run as: openroad -python -no_splash -exit routed.py ROUTED.odb
# Ad hoc measurement behind the figures of runs/are_top_eco.rst; it checks nothing and judges nothing.
# Each routed signal net's wire length against its pins' half perimeter: the count and sum over 50 um, and the worst.
import odb, sys
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); b = db.getChip().getBlock()
rows=[]; over=0; exs=0
for n in b.getNets():
    if n.isSpecial() or n.getSigType() in ("POWER","GROUND"): continue
    w=n.getWire()
    if w is None: continue
    pts=[]
    for it in n.getITerms():
        ok,x,y=it.getAvgXY()
        if ok: pts.append((x/1000,y/1000,it.getInst().getName()))
    for bt in n.getBTerms():
        bb=bt.getBBox(); pts.append((bb.xMin()/1000,bb.yMin()/1000,"port "+bt.getName()))
    if len(pts)<2: continue
    hp=(max(p[0] for p in pts)-min(p[0] for p in pts)+max(p[1] for p in pts)-min(p[1] for p in pts))
    L=w.getLength()/1000
    if L-hp>50: over+=1; exs+=L-hp
    rows.append((L-hp,n.getName(),hp,L,pts[:3]))
rows.sort(reverse=True)
print("nets over 50 um:", over, "excess", round(exs))
for r in rows[:12]: print("%.0f %s hpwl %.0f len %.0f %s" % (r[0],r[1],r[2],r[3],[(round(p[0]),round(p[1]),p[2]) for p in r[4]]))
