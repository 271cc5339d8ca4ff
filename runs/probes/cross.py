# Probe of a top database, run as: openroad -python -no_splash -exit cross.py ROUTED.odb
# Ad hoc measurement behind the figures of runs/are_top_corner_trial.rst; it checks nothing and judges nothing.
# Nets between the west strip (x < 71.28 um) and the south strip (x >= 71.28, y < 31.32 um), by their cells' units,
# with those routed over 50 um beyond their pins' half perimeter.
import odb, collections, sys
db = odb.dbDatabase.create(); odb.read_db(db, sys.argv[1]); b = db.getChip().getBlock()
dbu=1000.0
def unit(inst):
    n = inst.getName()
    if n.startswith("u_"): return n.split(".")[0]
    if n.split("[")[0].split("$")[0].rstrip("0123456789") in ("place","wire","hold","rebuffer","split","input","output","clone","max_cap","max_length"): return "buf"
    return n.split("[")[0].split(".")[0][:24]
cnt = collections.Counter(); det = collections.Counter()
for n in b.getNets():
    if n.isSpecial() or n.getSigType() in ("POWER","GROUND","CLOCK"): continue
    pins=[]
    for it in n.getITerms():
        ok,x,y = it.getAvgXY()
        if ok: pins.append((x/dbu,y/dbu,unit(it.getInst()), it.getInst().getMaster().getName()))
    for bt in n.getBTerms():
        bb=bt.getBBox(); pins.append((bb.xMin()/dbu,bb.yMin()/dbu,"PORT:"+bt.getName().split("[")[0],"port"))
    west=[p for p in pins if p[0]<71.28]; south=[p for p in pins if p[0]>=71.28 and p[1]<31.32]
    if west and south:
        key=(tuple(sorted(set(p[2] for p in west)))[:3], tuple(sorted(set(p[2] for p in south)))[:3])
        cnt[key]+=1
        w=n.getWire()
        hp=(max(p[0] for p in pins)-min(p[0] for p in pins))+(max(p[1] for p in pins)-min(p[1] for p in pins))
        if w and w.getLength()/dbu-hp>50: det[key]+=1
tot=sum(cnt.values()); print("nets", tot, "detoured", sum(det.values()))
for k,v in cnt.most_common(40): print(v, det[k], "west:", k[0], "south:", k[1])
