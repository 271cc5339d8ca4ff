# Probe of a top database, run as: openroad -python -no_splash -exit net_length.py ROUTED.odb NET...
# Ad hoc measurement behind runs/are_top_eco_pass2.rst; it checks nothing and judges nothing.
# Each net's pin count, routed length and pins' half perimeter.
import odb, sys
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); b = db.getChip().getBlock()
for name in sys.argv[2:]:
    n=b.findNet(name)
    xs=[];ys=[]
    for t in n.getITerms():
        ok,x,y=t.getAvgXY()
        if ok: xs.append(x/1000); ys.append(y/1000)
    w=n.getWire(); L=w.getLength()/1000 if w else -1
    print("one: %s pins %d routed %.1f hpwl %.1f" % (name, len(xs), L, max(xs)-min(xs)+max(ys)-min(ys)))
