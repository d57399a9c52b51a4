# Bad input for the wire order repair (flow/common/wire_order.py): one routed net gets a floating
# Metal2 piece 20 um beyond its pins, a true open that no order of its paths can join, so the
# repair must fail with the net listed as still split.
#
# Usage: openroad -python -no_splash -exit wire_order_open.py ROUTED.odb OUT.odb

import sys

import odb
import openroad

tech = openroad.Tech()
design = openroad.Design(tech)
design.readDb(sys.argv[1])
block = design.getBlock()
nets = sorted((net for net in block.getNets()
               if net.getWire() is not None and net.getSigType() == "SIGNAL" and len(net.getITerms()) >= 2),
              key=lambda net: net.getName())
if not nets:
    sys.exit("wire_order_open: no routed signal net in " + sys.argv[1])
net = nets[0]
box = list(net.getITerms())[0].getInst().getBBox()
metal2 = tech.getDB().getTech().findLayer("Metal2")
x = box.xMax() + 20000
y = box.yMin()
encoder = odb.dbWireEncoder()
encoder.append(net.getWire())
encoder.newPath(metal2, "ROUTED")
encoder.addPoint(x, y)
encoder.addPoint(x, y + 2000)
encoder.end()
odb.write_db(tech.getDB(), sys.argv[2])
print("wire_order_open: floating Metal2 piece added to " + net.getName())
