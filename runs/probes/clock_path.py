# Probe of a top database, run as: openroad -python -no_splash -exit clock_path.py ROUTED.odb INSTANCE...
# Ad hoc measurement behind runs/are_top_gc_eco.rst; it checks nothing and judges nothing.
# Each clock net from a register up to the clock port: its sinks, routed length, pins' half perimeter and driver.
import odb, sys
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); b = db.getChip().getBlock()
for name in sys.argv[2:]:
    inst=b.findInst(name); it=inst.findITerm("CLK")
    print("==", name, inst.getLocation())
    for k in range(30):
        n=it.getNet()
        if n is None: break
        w=n.getWire(); L=w.getLength()/1000 if w else -1
        xs=[];ys=[]
        drv=None
        for t in n.getITerms():
            ok,x,y=t.getAvgXY()
            if ok: xs.append(x/1000); ys.append(y/1000)
            if t.isOutputSignal(): drv=t
        hp=max(xs)-min(xs)+max(ys)-min(ys)
        print("  net %s sinks %d len %.1f hpwl %.1f driver %s at %s" % (n.getName(), len(xs)-1, L, hp, drv.getInst().getName() if drv else None, (round(drv.getAvgXY()[1]/1000,1), round(drv.getAvgXY()[2]/1000,1)) if drv else None))
        if drv is None: break
        ins=[t for t in drv.getInst().getITerms() if t.isInputSignal() and t.getNet() is not None and t.getNet().getSigType()=="CLOCK"]
        if not ins: ins=[t for t in drv.getInst().getITerms() if t.isInputSignal() and t.getNet() is not None]
        if not ins: break
        it=ins[0]
