# Trial of runs/28_edge_windows.rst: the wires of a tile's pins' nets between two x
# (um) on a routed database.
# openroad -python -no_init -exit pin_wires.py routed.odb INST XMIN XMAX PIN...
import sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
inst = block.findInst(sys.argv[2])
bb = inst.getBBox()
xa = float(sys.argv[3]); xb = float(sys.argv[4])
for pin in sys.argv[5:]:
    it = inst.findITerm(pin)
    net = it.getNet()
    print("PIN", pin, "NET", net.getName() if net else None)
    if not net or not net.getWire(): continue
    wit = odb.dbWirePathItr(); wit.begin(net.getWire())
    path = odb.dbWirePath(); ps = odb.dbWirePathShape()
    while wit.getNextPath(path):
        while wit.getNextShape(ps):
            s = ps.shape
            kind = (s.getTechVia().getName() if s.getTechVia() else "genvia") if s.isVia() else s.getTechLayer().getName()
            if s.xMax()/1000 >= xa and s.xMin()/1000 <= xb:
                print("  %-14s %9.3f %9.3f %9.3f %9.3f" % (kind, s.xMin()/1000, s.yMin()/1000, s.xMax()/1000, s.yMax()/1000))
