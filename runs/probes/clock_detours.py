# Probe of a top database, run as: openroad -python -no_splash -exit clock_detours.py ROUTED.odb
# Ad hoc measurement behind runs/are_top_eco_pass2.rst; it checks nothing and judges nothing.
# Clock nets routed longer than twice their pins' half perimeter plus 20 um, with their guides and drivers.
import odb, sys
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); b = db.getChip().getBlock()
rows=[]
for n in b.getNets():
    if n.getSigType()!="CLOCK": continue
    xs=[];ys=[];drv=None
    for t in n.getITerms():
        ok,x,y=t.getAvgXY()
        if ok: xs.append(x/1000); ys.append(y/1000)
        if t.isOutputSignal(): drv=t
    if len(xs)<2: continue
    w=n.getWire(); L=w.getLength()/1000 if w else -1
    hp=max(xs)-min(xs)+max(ys)-min(ys)
    g=n.getGuides()
    gl=sum((x.getBox().dx()+x.getBox().dy())/1000 for x in g) if g else 0
    rows.append((n.getName(),len(xs)-1,hp,L,len(g) if g else 0, (round(drv.getAvgXY()[1]/1000,1), round(drv.getAvgXY()[2]/1000,1)) if drv else None))
bad=[r for r in rows if r[3]>2*r[2]+20]
for r in sorted(bad,key=lambda r:-(r[3]-r[2])): print("det: %-36s sinks %4d hpwl %6.1f routed %6.1f guides %4d driver %s"%r)
print("det: %d clock nets, %d detoured"%(len(rows),len(bad)))
