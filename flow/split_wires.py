# Nets whose wire falls apart when odb orders it
import sys

import odb
import utl

db = odb.dbDatabase.create()
odb.read_db(db, sys.argv[1])
block = db.getChip().getBlock()

# Order every wire as the extraction does, then count its first paths
odb.orderWires(utl.Logger(), block)
split = []
for net in block.getNets():
    wire = net.getWire()
    if not wire or net.getSigType() not in ("SIGNAL", "CLOCK"):
        continue
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    paths = 0
    while True:
        opcode = decoder.next()
        if opcode == odb.dbWireDecoder.END_DECODE:
            break
        if opcode == odb.dbWireDecoder.PATH:
            paths += 1
    if paths > 1:
        split.append(net.getName())

print(f"{len(split)} nets split by wire ordering in {sys.argv[1]}")
with open(sys.argv[2], "w") as names:
    names.writelines(name + "\n" for name in split)
