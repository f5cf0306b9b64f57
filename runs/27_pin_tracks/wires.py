# Trial of runs/27_pin_tracks.rst: the wires of named nets near x 317 to 330 um.
# openroad -python -no_init -exit wires.py routed.odb NET...
import sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
for name in sys.argv[2:]:
    net = block.findNet(name)
    if net is None or net.getWire() is None:
        sys.exit(f"no routed net {name}")
    print("NET", name)
    it = odb.dbWirePathItr(); it.begin(net.getWire())
    path = odb.dbWirePath(); ps = odb.dbWirePathShape()
    while it.getNextPath(path):
        while it.getNextShape(ps):
            s = ps.shape
            if s.isVia():
                kind = s.getTechVia().getName() if s.getTechVia() else "generated via"
            else:
                kind = s.getTechLayer().getName()
            if s.xMin()/1000 < 330 and s.xMin()/1000 > 317:
                print("  %-22s %9.3f %9.3f %9.3f %9.3f" % (kind, s.xMin()/1000, s.yMin()/1000, s.xMax()/1000, s.yMax()/1000))
