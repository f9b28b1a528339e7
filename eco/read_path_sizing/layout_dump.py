# Layout fingerprint of a routed database: instances, connections and wire shapes of each signal net
import hashlib
import json
import sys

import odb

database_path, out_path = sys.argv[1], sys.argv[2]
db = odb.dbDatabase.create()
odb.read_db(db, database_path)
block = db.getChip().getBlock()

instances = {}
for inst in block.getInsts():
    master = inst.getMaster()
    x, y = inst.getLocation()
    instances[inst.getName()] = [master.getName(), x, y, inst.getOrient(), inst.getPlacementStatus(),
                                 master.getType()]

nets = {}
path = odb.dbWirePath()
shape = odb.dbWirePathShape()
for net in block.getNets():
    if net.getSigType() in ("POWER", "GROUND") or net.isSpecial():
        continue
    shapes = []
    wire = net.getWire()
    if wire is not None:
        walker = odb.dbWirePathItr()
        walker.begin(wire)
        while walker.getNextPath(path):
            while walker.getNextShape(shape):
                item = shape.shape
                box = item.getBox()
                via = ""
                if item.isVia():
                    via = item.getTechVia().getName() if item.getTechVia() else item.getVia().getName()
                shapes.append((shape.layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax(), via))
    shapes.sort()
    encoding = [] if wire is None else [(wire.getOpcode(i), wire.getData(i)) for i in range(wire.length())]
    guides = sorted((g.getLayer().getName(), g.getBox().xMin(), g.getBox().yMin(), g.getBox().xMax(), g.getBox().yMax())
                    for g in net.getGuides())
    pins = sorted(f"{term.getInst().getName()}/{term.getMTerm().getName()}" for term in net.getITerms())
    pins += sorted(f"PIN/{term.getName()}" for term in net.getBTerms())
    nets[net.getName()] = {
        "type": net.getSigType(),
        "dont_touch": bool(net.isDoNotTouch()),
        "shapes": len(shapes),
        "geometry": hashlib.sha1(repr(shapes).encode()).hexdigest(),
        "encoding": hashlib.sha1(repr(encoding).encode()).hexdigest(),
        "guides": hashlib.sha1(repr(guides).encode()).hexdigest(),
        "pins": hashlib.sha1(repr(pins).encode()).hexdigest(),
        "wire": wire is not None,
    }

with open(out_path, "w") as handle:
    json.dump({"database": database_path, "instances": instances, "nets": nets}, handle)
print(f"layout_dump: {len(instances)} instances, {len(nets)} signal nets from {database_path}")
