# Probe of a top database, run as: openroad -python -no_splash -exit inp.py DB.odb
# Ad hoc measurement behind the figures of runs/are_top_corner_trial.rst; it checks nothing and judges nothing.
# Signal nets whose guides run over 50 um beyond their pins' half perimeter, by driver: input port buffers,
# the ingress unit, the rest.
import odb, sys, collections
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); b = db.getChip().getBlock()
c=collections.Counter(); ex=collections.Counter(); worst=[]
for n in b.getNets():
    if n.isSpecial() or n.getSigType() in ("POWER","GROUND","CLOCK"): continue
    drv=None; pts=[]
    for it in n.getITerms():
        ok,x,y=it.getAvgXY(); pts.append((x/1000,y/1000))
        if it.isOutputSignal(): drv=it.getInst().getName()
    if drv is None or len(pts)<2: continue
    kind = "input buffer" if drv.startswith("input") else ("u_ingress" if drv.startswith("u_ingress") else "other")
    gs=list(n.getGuides())
    if not gs: continue
    hp=(max(p[0] for p in pts)-min(p[0] for p in pts)+max(p[1] for p in pts)-min(p[1] for p in pts))
    g=sum(max(q.getBox().dx(),q.getBox().dy()) for q in gs)/1000
    c[kind]+=1
    if g-hp>50: ex[kind]+=1; worst.append((g-hp, n.getName(), drv, hp))
for k in c: print(k, c[k], "over 50:", ex[k])
worst.sort(reverse=True)
for w in worst[:8]: print("  %.0f %s %s hpwl %.0f" % w)
