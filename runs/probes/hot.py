# Probe of a top database, run as: openroad -python -no_splash -exit hot.py DB.odb
# Ad hoc measurement behind the figures of runs/are_top_corner_trial.rst; it checks nothing and judges nothing.
# Guide length per 10 um tile on each routing layer, along the layer's direction, against the tile's raw tracks
# (obstructions and power straps not subtracted).
import odb, sys, collections
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); b = db.getChip().getBlock()
dbu = b.getDbUnitsPerMicron(); T=10.0
pitch={"M2":0.036,"M4":0.048,"M6":0.064,"M3":0.036,"M5":0.048,"M7":0.064}
hz={"M2","M4","M6"}
dem=collections.Counter()
for n in b.getNets():
    if n.isSpecial(): continue
    for g in n.getGuides():
        L=g.getLayer().getName()
        if L not in pitch: continue
        r=g.getBox(); x0,y0,x1,y1=r.xMin()/dbu,r.yMin()/dbu,r.xMax()/dbu,r.yMax()/dbu
        if L in hz:
            if x1-x0 < y1-y0: continue
            yc=(y0+y1)/2; ty=int(yc//T)
            x=x0
            while x < x1:
                tx=int(x//T); xe=min(x1,(tx+1)*T); dem[(L,tx,ty)]+=xe-x; x=xe
        else:
            if y1-y0 < x1-x0: continue
            xc=(x0+x1)/2; tx=int(xc//T)
            y=y0
            while y < y1:
                ty=int(y//T); ye=min(y1,(ty+1)*T); dem[(L,tx,ty)]+=ye-y; y=ye
# usage ratio = wire length in tile / (tracks in tile * T)
rat={k: v/((T/pitch[k[0]])*T) for k,v in dem.items()}
for L in ("M2","M3","M4","M5","M6","M7"):
    top=sorted(((r,k) for k,r in rat.items() if k[0]==L), reverse=True)[:8]
    print(L, "  ".join("(%d,%d) %.2f"%(k[1]*T,k[2]*T,r) for r,k in top))
    over=sum(1 for k,r in rat.items() if k[0]==L and r>0.7)
    print("   tiles over 0.70:", over)
