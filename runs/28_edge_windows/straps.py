# Trial of runs/28_edge_windows.rst: the top's VDD and VSS straps on one layer
# between two y (um), and the tiles' outlines.
# openroad -python -no_init -exit straps.py DATABASE.odb YMIN YMAX LAYER
import sys, odb
db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()
y0=int(float(sys.argv[2])*1000); y1=int(float(sys.argv[3])*1000)
lay = sys.argv[4]
for name in ("VSS","VDD"):
    for sw in block.findNet(name).getSWires():
        for b in sw.getWires():
            if not b.isVia() and b.getTechLayer().getName()==lay and b.yMax()>=y0 and b.yMin()<=y1:
                print(name, lay, b.xMin()/1e3, b.yMin()/1e3, b.xMax()/1e3, b.yMax()/1e3, b.getWireShapeType())
for inst in block.getInsts():
    if inst.getMaster().getName()=="tcb_tile":
        bb=inst.getBBox(); print("TILE", inst.getName(), bb.xMin()/1e3, bb.yMin()/1e3, bb.xMax()/1e3, bb.yMax()/1e3)
