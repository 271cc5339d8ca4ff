# Probe of a top database, run as: openroad -python -no_splash -exit cut.py ROUTED.odb west|south
# Ad hoc measurement behind the figures of runs/are_top_corner_trial.rst; it checks nothing and judges nothing.
# Routed wires that cross vertical cut lines, counted by horizontal layer and band of y, against the layer's tracks.
import odb, collections, sys
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); b = db.getChip().getBlock()
dbu = b.getDbUnitsPerMicron()
if sys.argv[2] == "west":
    cuts = [6.0, 16.0, 30.0, 43.0, 57.0, 68.0, 75.0]
    bands = [(1,15),(15,31),(31,60),(60,100),(100,115),(115,150),(150,185)]
else:
    cuts = [75.0, 100.0, 140.0, 180.0, 206.0, 250.0, 300.0, 350.0, 420.0]
    bands = [(1,11),(11,21),(21,31.3),(102.6,113.4)]
cnt = collections.Counter()
for n in b.getNets():
    if n.isSpecial(): continue
    w = n.getWire()
    if w is None: continue
    it = odb.dbWirePathItr(); it.begin(w)
    p = odb.dbWirePath(); ps = odb.dbWirePathShape()
    shapes = []
    while it.getNextPath(p):
        while it.getNextShape(ps):
            sh = ps.shape
            shapes.append((sh.isVia(), sh.xMin(), sh.yMin(), sh.xMax(), sh.yMax(), ps.layer.getName()))
    for via, sx0, sy0, sx1, sy1, L in shapes:
        if via: continue
        x0, x1 = sx0/dbu, sx1/dbu; yc = (sy0+sy1)/2/dbu
        if x1 - x0 < (sy1-sy0)/dbu: continue
        for c in cuts:
            if x0 < c < x1:
                for bd in bands:
                    if bd[0] <= yc < bd[1]: cnt[(c, bd, L)] += 1
tech = db.getTech()
pitch = {l.getName(): l.getPitch()/dbu for l in tech.getLayers() if l.getType()=="ROUTING"}
for c in cuts:
    print("cut x=%.0f" % c)
    for bd in bands:
        row = []
        for L in ("M2","M4","M6"):
            tracks = (bd[1]-bd[0])/pitch[L]
            row.append("%s %4d/%4d" % (L, cnt[(c,bd,L)], tracks))
        print("  y %3d-%3d: %s" % (bd[0], bd[1], "  ".join(row)))
