"""Report of route detours in a routed database.

Run as: openroad -python -exit scripts/route_detours.py DB.odb [NET ...]

For every signal and clock net with route guides, the reach is how far its guides extend beyond
the box of its pins, in microns, summed over the four sides. The report counts the nets whose
reach passes 50, 100, 200, 400 and 800 um and lists the 20 farthest. For each net named on the
command line it adds the routed wire length by layer, decoded from the database's wires, against
the half-perimeter of the pins' box. Names are the database's, with escaped brackets.

It fails on a database without nets with guides, and on a named net that is missing or has no
wires.
"""

import sys

import odb


def box_of(rects):
    return (min(r.xMin() for r in rects), min(r.yMin() for r in rects),
            max(r.xMax() for r in rects), max(r.yMax() for r in rects))


def pin_rects(net):
    return [pin.getBBox() for pin in net.getITerms()] + [port.getBBox() for port in net.getBTerms()]


def wire_by_layer(net):
    """Routed length of each layer's segments in database units."""
    lengths = {}
    decoder = odb.dbWireDecoder()
    decoder.begin(net.getWire())
    layer = None
    last = None
    opcode = decoder.next()
    while opcode != odb.dbWireDecoder.END_DECODE:
        if opcode in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT):
            layer = decoder.getLayer()
            last = None
        elif opcode in (odb.dbWireDecoder.POINT, odb.dbWireDecoder.POINT_EXT):
            point = decoder.getPoint()
            if last is not None:
                lengths[layer.getName()] = lengths.get(layer.getName(), 0) + abs(point[0] - last[0]) + abs(point[1] - last[1])
            last = (point[0], point[1])
        elif opcode in (odb.dbWireDecoder.VIA, odb.dbWireDecoder.TECH_VIA):
            layer = decoder.getLayer()
        opcode = decoder.next()
    return lengths


def main():
    if len(sys.argv) < 2:
        sys.exit("usage: route_detours.py DB.odb [NET ...]")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    unit = block.getDbUnitsPerMicron()

    rows = []
    for net in block.getNets():
        if net.getSigType() not in ("SIGNAL", "CLOCK"):
            continue
        guides = list(net.getGuides())
        rects = pin_rects(net)
        if not guides or len(rects) < 2:
            continue
        pins = box_of(rects)
        reach = box_of([guide.getBox() for guide in guides])
        beyond = (max(pins[0] - reach[0], 0) + max(reach[2] - pins[2], 0)
                  + max(pins[1] - reach[1], 0) + max(reach[3] - pins[3], 0)) / unit
        half_perimeter = ((pins[2] - pins[0]) + (pins[3] - pins[1])) / unit
        rows.append((beyond, half_perimeter, net.getName(), net.getSigType()))
    if not rows:
        sys.exit("route_detours: no net with route guides in %s" % sys.argv[1])
    rows.sort(reverse=True)
    print("nets with guides: %d" % len(rows))
    for limit in (50, 100, 200, 400, 800):
        print("reach over %d um: %d nets" % (limit, sum(1 for row in rows if row[0] > limit)))
    print("farthest: reach um, half-perimeter um, net, type")
    for row in rows[:20]:
        print("  %6.0f %6.0f %s %s" % row)

    for name in sys.argv[2:]:
        net = block.findNet(name)
        if net is None or net.getWire() is None:
            sys.exit("route_detours: net %s missing or without wires" % name)
        pins = box_of(pin_rects(net))
        lengths = wire_by_layer(net)
        print("net %s: %.0f um routed for %.0f um half-perimeter; %s" % (
            name, sum(lengths.values()) / unit, ((pins[2] - pins[0]) + (pins[3] - pins[1])) / unit,
            ", ".join("%s %.0f" % (layer, length / unit) for layer, length in sorted(lengths.items()))))


main()
