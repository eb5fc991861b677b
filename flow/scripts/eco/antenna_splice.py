"""Splice an antenna ECO's diodes and nets into the database it started from.

Usage (openroad -python -exit): environment SPLICE_START (the routed start,
.odb), SPLICE_ECO (the antenna stage's result, .odb), SPLICE_NETS (a file
with the names of the nets that the stage routed again) and SPLICE_OUT (the
.odb to write).

The detailed router, run for a few nets on a routed database, also rewrites
stretches of other nets all over the block, clock trunks among them, which
moves the timing of the partition's ports by a few femtoseconds and so its
timing views. Here the start database keeps every wire of its own, and takes
from the stage's result only its new cells and the wires of the nets that it
routed again, with any other net whose changed wiring lies within MARGIN of
them. Every other net keeps the start's wires. Fill cells follow the stage's
result. A release cell that moved, a changed cell that is not a diode or a
fill cell, or a net of one database missing from the other stops the splice.
"""
import os
import sys

import odb

MARGIN = 3000  # database units (3 um)
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")
DIODE = "sg13g2_antennanp"


def fail(message):
    print(f"SPLICE: {message}")
    sys.exit(1)


def read(path):
    db = odb.dbDatabase.create()
    if odb.read_db(db, path) is None:
        fail(f"cannot read {path}")
    return db, db.getChip().getBlock()


def decode(wire):
    """The wire as a list of opcodes with their values, and its shapes as boxes."""
    items = []
    boxes = []
    if wire is None:
        return items, boxes
    # The decoder's rectangle takes output arguments that Python cannot
    # pass, so each rectangle is read from the wire's own words: its opcode
    # (14) and three operands.
    rects = [index for index in range(wire.length()) if wire.getOpcode(index) & 31 == 14]
    rects.reverse()
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layer = None
    last = None
    while True:
        op = decoder.next()
        if op == decoder.END_DECODE:
            break
        if op in (decoder.PATH, decoder.JUNCTION, decoder.SHORT, decoder.VWIRE):
            layer = decoder.getLayer()
            value = decoder.getJunctionValue() if op != decoder.PATH else None
            items.append((op, layer.getName(), decoder.getWireType(), value))
            last = None
        elif op in (decoder.POINT, decoder.POINT_EXT):
            point = decoder.getPoint() if op == decoder.POINT else decoder.getPoint_ext()
            x, y = point[0], point[1]
            items.append((op, tuple(point), decoder.getJunctionId()))
            if last is not None:
                boxes.append((layer.getName(), min(last[0], x), min(last[1], y), max(last[0], x), max(last[1], y)))
            else:
                boxes.append((layer.getName(), x, y, x, y))
            last = (x, y)
        elif op == decoder.TECH_VIA:
            via = decoder.getTechVia()
            items.append((op, via.getName(), decoder.getJunctionId()))
            if last is not None:
                boxes.append((via.getName(), last[0], last[1], last[0], last[1]))
        elif op == decoder.VIA:
            via = decoder.getVia()
            items.append((op, via.getName(), decoder.getJunctionId()))
            if last is not None:
                boxes.append((via.getName(), last[0], last[1], last[0], last[1]))
        elif op == decoder.RECT:
            if not rects:
                fail(f"rectangle of net {wire.getNet().getName()} not found in its words")
            index = rects.pop()
            rect = tuple(wire.getData(index + offset) for offset in range(4))
            items.append((op, rect))
            if last is not None:
                boxes.append((layer.getName(), last[0] + rect[0], last[1] + rect[1], last[0] + rect[2], last[1] + rect[3]))
        elif op == decoder.ITERM:
            iterm = decoder.getITerm()
            items.append((op, iterm.getInst().getName(), iterm.getMTerm().getName()))
        elif op == decoder.BTERM:
            items.append((op, decoder.getBTerm().getName()))
        elif op == decoder.RULE:
            items.append((op, decoder.getRule().getName()))
        else:
            fail(f"opcode {op} of net {wire.getNet().getName()} not read")
    if rects:
        fail(f"net {wire.getNet().getName()} has rectangles that the decoder did not give")
    return items, boxes


def near(boxes, window):
    for _, x1, y1, x2, y2 in boxes:
        for _, u1, v1, u2, v2 in window:
            if x1 <= u2 + MARGIN and u1 <= x2 + MARGIN and y1 <= v2 + MARGIN and v1 <= y2 + MARGIN:
                return True
    return False


def encode(net, items, tech, block):
    if net.getWire() is not None:
        odb.dbWire_destroy(net.getWire())
    if not items:
        return
    wire = odb.dbWire_create(net)
    encoder = odb.dbWireEncoder()
    encoder.begin(wire)
    junctions = {}
    for item in items:
        op = item[0]
        if op == odb.dbWireDecoder.PATH:
            encoder.newPath(tech.findLayer(item[1]), item[2])
        elif op == odb.dbWireDecoder.JUNCTION:
            encoder.newPath(junctions[item[3]], item[2])
        elif op == odb.dbWireDecoder.SHORT:
            encoder.newPathShort(junctions[item[3]], tech.findLayer(item[1]), item[2])
        elif op == odb.dbWireDecoder.VWIRE:
            encoder.newPathVirtualWire(junctions[item[3]], tech.findLayer(item[1]), item[2])
        elif op == odb.dbWireDecoder.POINT:
            junctions[item[2]] = encoder.addPoint(item[1][0], item[1][1])
        elif op == odb.dbWireDecoder.POINT_EXT:
            junctions[item[2]] = encoder.addPoint(item[1][0], item[1][1], item[1][2])
        elif op == odb.dbWireDecoder.TECH_VIA:
            via = tech.findVia(item[1])
            if via is None:
                fail(f"no via {item[1]} in the start's technology")
            junctions[item[2]] = encoder.addTechVia(via)
        elif op == odb.dbWireDecoder.VIA:
            via = block.findVia(item[1])
            if via is None:
                fail(f"no block via {item[1]} in the start")
            junctions[item[2]] = encoder.addVia(via)
        elif op == odb.dbWireDecoder.RECT:
            encoder.addRect(*item[1])
        elif op == odb.dbWireDecoder.ITERM:
            inst = block.findInst(item[1])
            encoder.addITerm(inst.findITerm(item[2]))
        elif op == odb.dbWireDecoder.BTERM:
            encoder.addBTerm(block.findBTerm(item[1]))
        elif op == odb.dbWireDecoder.RULE:
            fail(f"net {net.getName()} has a non-default rule, not spliced")
    encoder.end()


def main():
    start_db, start = read(os.environ["SPLICE_START"])
    _, eco = read(os.environ["SPLICE_ECO"])
    tech = start_db.getTech()
    with open(os.environ["SPLICE_NETS"]) as listing:
        listed = [name for name in listing.read().split() if name]
    if not listed:
        fail("no nets listed")

    # CELLS
    start_insts = {inst.getName(): inst for inst in start.getInsts()}
    eco_insts = {inst.getName(): inst for inst in eco.getInsts()}
    removed = 0
    for name, inst in start_insts.items():
        master = inst.getMaster().getName()
        other = eco_insts.get(name)
        if other is not None and other.getMaster().getName() == master and \
                other.getLocation() == inst.getLocation() and other.getOrient() == inst.getOrient():
            continue
        if not master.startswith(FILL_PREFIXES):
            fail(f"release cell {name} ({master}) changed in the stage's result")
        odb.dbInst_destroy(inst)
        removed += 1
    added = []
    for name, inst in eco_insts.items():
        if name in start_insts and start.findInst(name) is not None:
            continue
        master_name = inst.getMaster().getName()
        if not master_name.startswith(FILL_PREFIXES) and master_name != DIODE:
            fail(f"added cell {name} ({master_name}) is not a diode or fill")
        master = start_db.findMaster(master_name)
        copy = odb.dbInst_create(start, master, name)
        copy.setOrient(inst.getOrient())
        copy.setLocation(*inst.getLocation())
        copy.setPlacementStatus(inst.getPlacementStatus())
        for iterm in inst.getITerms():
            net = iterm.getNet()
            if net is None:
                continue
            target = start.findNet(net.getName())
            if target is None:
                fail(f"net {net.getName()} of {name} is not in the start")
            copied = copy.findITerm(iterm.getMTerm().getName())
            copied.connect(target)
            if iterm.isSpecial():
                copied.setSpecial()
        if master_name == DIODE:
            added.append(name)
    print(f"SPLICE: {len(added)} diodes added, fill changed ({removed} removed)")

    # NETS
    start_nets = {net.getName() for net in start.getNets()}
    eco_nets = {net.getName(): net for net in eco.getNets()}
    if start_nets != set(eco_nets):
        fail(f"nets differ: {sorted(start_nets ^ set(eco_nets))[:10]}")
    changed = {}
    for name, net in eco_nets.items():
        if net.getSigType() in ("POWER", "GROUND"):
            continue
        eco_items, eco_boxes = decode(net.getWire())
        start_items, start_boxes = decode(start.findNet(name).getWire())
        if eco_items != start_items:
            eco_set = set(eco_boxes)
            start_set = set(start_boxes)
            changed[name] = (eco_items, sorted((eco_set - start_set) | (start_set - eco_set)), eco_boxes)
    for name in listed:
        if name not in changed:
            fail(f"listed net {name} is not changed in the stage's result")
    taken = set(listed)
    while True:
        window = [box for name in taken for box in changed[name][2]]
        more = {name for name in changed if name not in taken and near(changed[name][1], window)}
        if not more:
            break
        taken |= more
    for name in sorted(taken):
        encode(start.findNet(name), changed[name][0], tech, start)
        iterms = sorted(f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in start.findNet(name).getITerms())
        eco_iterms = sorted(f"{i.getInst().getName()}/{i.getMTerm().getName()}" for i in eco_nets[name].getITerms())
        if iterms != eco_iterms:
            fail(f"net {name} joins other pins than in the stage's result")
    left = sorted(set(changed) - taken)
    print(f"SPLICE: {len(taken)} nets taken from the stage: {' '.join(sorted(taken))}")
    print(f"SPLICE: {len(left)} other nets that the router rewrote keep the start's wires: {' '.join(left)}")
    odb.write_db(start_db, os.environ["SPLICE_OUT"])


main()
