import sys

import odb

source, target = sys.argv[1:3]
db = odb.dbDatabase.create()
odb.read_db(db, source)
block = db.getChip().getBlock()

# data macro 0 turned to face west
data = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeram7_256x34"),
              key=lambda i: i.getBBox().xMin())
data[0].setPlacementStatus("PLACED")
data[0].setOrient("R0")

# tag macro 0 one row up, which puts its pins off the M4 tracks
tags = sorted((i for i in block.getInsts() if i.getMaster().getName() == "fakeram_32x46"),
              key=lambda i: i.getBBox().xMin())
x, y = tags[0].getLocation()
tags[0].setPlacementStatus("PLACED")
tags[0].setLocation(x, y + 270)

# a buffer in the keep-out of data macro 1
buffer = next(i for i in block.getInsts() if i.getMaster().getName().startswith("BUF"))
box = data[1].getBBox()
buffer.setLocation(box.xMax() + 270, box.yMin() + 2700)

# one chain cut between two flops
for flop in block.getInsts():
    if flop.getMaster().getName().startswith("SDFH"):
        following = [i for i in flop.findITerm("QN").getNet().getITerms() if i.getMTerm().getName() == "SI"]
        if following:
            following[0].disconnect()
            break

# rst_n moved to the north edge
bterm = block.findBTerm("rst_n")
old = next(iter(bterm.getBPins()))
layer = next(iter(old.getBoxes())).getTechLayer()
odb.dbBPin.destroy(old)
pin = odb.dbBPin.create(bterm)
die = block.getDieArea()
odb.dbBox.create(pin, layer, 50000, die.yMax() - 192, 50024, die.yMax())
pin.setPlacementStatus("FIRM")

odb.write_db(db, target)
