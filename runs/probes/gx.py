# Probe of a top database, run as: openroad -python -no_splash -exit gx.py DB.odb STRIP_TOP_UM
# Ad hoc measurement behind the figures of runs/are_top_corner_trial.rst; it checks nothing and judges nothing.
# Each signal net's guides, summed by each box's longer side, against its pins' half perimeter; nets with pins in
# both the west strip (x < 71.28 um) and the south strip (below STRIP_TOP_UM under u_lane1, 31.32 um east of it).
import odb, sys, collections
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); b = db.getChip().getBlock()
dbu = b.getDbUnitsPerMicron(); top1 = float(sys.argv[2])
def region(x, y):
    if x < 71.28: return "west"
    if y < (top1 if x < 209.3 else 31.32): return "south"
    return "other"
tot = collections.Counter(); det = collections.Counter(); exs = collections.Counter()
for n in b.getNets():
    if n.isSpecial() or n.getSigType() in ("POWER","GROUND"): continue
    pts=[]
    for it in n.getITerms():
        ok,x,y=it.getAvgXY()
        if ok: pts.append((x/dbu,y/dbu))
    for bt in n.getBTerms():
        bb=bt.getBBox(); pts.append((bb.xMin()/dbu,bb.yMin()/dbu))
    if len(pts)<2: continue
    gs=list(n.getGuides())
    if not gs: continue
    hp=(max(p[0] for p in pts)-min(p[0] for p in pts)+max(p[1] for p in pts)-min(p[1] for p in pts))
    g=sum(max(x.getBox().dx(),x.getBox().dy()) for x in gs)/dbu
    regs = set(region(*p) for p in pts)
    key = "west+south" if {"west","south"} <= regs else "all others"
    tot[key]+=1
    if g-hp>50: det[key]+=1; exs[key]+=g-hp
for k in tot: print("%-12s nets %6d, guides over 50 um longer %5d, excess %8.0f um" % (k, tot[k], det[k], exs[k]))
