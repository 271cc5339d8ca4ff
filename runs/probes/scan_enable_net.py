# Probe of a top database, run as: openroad -python -no_splash -exit scan_enable_net.py ROUTED.odb INSTANCE...
# Ad hoc measurement behind runs/are_top_eco_pass2.rst; it checks nothing and judges nothing.
# The net at each register's SE pin: driver, sinks, routed length and pins' box.
import odb, sys
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); b = db.getChip().getBlock()
seen=set()
for name in sys.argv[2:]:
    inst=b.findInst(name); it=inst.findITerm("SE")
    n=it.getNet()
    if n.getName() in seen: continue
    seen.add(n.getName())
    xs=[];ys=[];drv=None
    for t in n.getITerms():
        ok,x,y=t.getAvgXY()
        if ok: xs.append(x/1000); ys.append(y/1000)
        if t.isOutputSignal(): drv=t
    w=n.getWire(); L=w.getLength()/1000 if w else -1
    print("se: net %s sinks %d len %.1f hpwl %.1f box x %.1f-%.1f y %.1f-%.1f driver %s %s at %s" % (n.getName(), len(xs)-1, L, max(xs)-min(xs)+max(ys)-min(ys), min(xs),max(xs),min(ys),max(ys), drv.getInst().getName() if drv else None, drv.getInst().getMaster().getName() if drv else None, (round(drv.getAvgXY()[1]/1000,1), round(drv.getAvgXY()[2]/1000,1)) if drv else None))
