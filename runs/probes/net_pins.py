# Probe of a top database, run as: openroad -python -no_splash -exit net_pins.py ROUTED.odb INSTANCE...
# Ad hoc measurement behind runs/are_top_gc_eco.rst; it checks nothing and judges nothing.
# Each signal net on the instances' pins: routed length and pin places.
import odb, sys
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); b = db.getChip().getBlock()
for name in sys.argv[2:]:
    inst=b.findInst(name)
    for it in inst.getITerms():
        n=it.getNet()
        if n is None or n.getSigType() in ("POWER","GROUND"): continue
        w=n.getWire(); L=w.getLength()/1000 if w else -1
        pts=[]
        for t in n.getITerms():
            ok,x,y=t.getAvgXY()
            if ok: pts.append((round(x/1000,1),round(y/1000,1),t.getInst().getName()+"/"+t.getMTerm().getName()))
        print(name, it.getMTerm().getName(), n.getName(), "len", round(L,1), pts[:6])
