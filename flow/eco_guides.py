"""Route guides of an ECO's unrouted nets held to the box of their pins.

Run as: openroad -python -exit flow/eco_guides.py IN.odb OUT.odb [MARGIN_GCELLS] [LIMIT_UM or off] [around|keep]

The incremental global route of an ECO pass routes each changed net against the usage of every
routed net around it, and in the crowded register file and accumulation column it sent nets far
round their pins: on run r15, u_fit/read_select[259] took 5,024 um of wire for 535 um of
half-perimeter, and a register-file clock net of three pins and 222 um of half-perimeter took
2,074 um, out to x = 323 um (runs/r16_detours.rst). The detailed router follows the guides, so
each net without wires whose guides reach more than LIMIT_UM (default 50) beyond the box of its
pins gets new guides: that box, widened by MARGIN_GCELLS (default 2) global-routing cells on each
side and held to the die, on every signal layer, as one strip a cell wide along each layer's
direction per row or column, with a Metal1 guide in each cell under a pin, less the cells inside the
die's own obstructions on each layer. The detailed router then finds its own way inside the box,
against the real tracks.

Where the widened box overlaps an SRAM, its cells that lie wholly inside the SRAM leave the guides
of every signal layer (mode "around", the default). The SRAMs block Metal1 to Metal4, and the
supply straps of Metal5 cross them, so no signal layer crosses an SRAM upright and a net from one
side of it to the other must go round its end: in trial r16c, 38 boxes, with those cells left out
of Metal2 to Metal4 only, left the router with 257 shorts against the VDD and VSS straps on Metal5
over the bank SRAMs after its 64 iterations (runs/r16_detours.rst). A net whose pins' cells are not
joined through the cells that are left keeps the global router's guides. In mode "keep" every net
whose box overlaps an SRAM keeps them; the sixth ECO pass runs so, the seventh takes what it left
round the SRAMs.

The script prints one line per net whose guides it replaced and a count; it fails on a database
without a global-routing grid or signal layers.
"""

import sys

import odb

SIGNAL_LAYERS = ["Metal2", "Metal3", "Metal4", "Metal5"]


def box_of(rects):
    return (min(r.xMin() for r in rects), min(r.yMin() for r in rects),
            max(r.xMax() for r in rects), max(r.yMax() for r in rects))


def reach(pins, guides):
    """Microns by which the guides reach beyond the pins' box, summed over the four sides."""
    return (max(pins[0] - guides[0], 0) + max(guides[2] - pins[2], 0)
            + max(pins[1] - guides[1], 0) + max(guides[3] - pins[3], 0))


def cell_index(lines, value):
    """Index of the global-routing cell that holds value (lines are the cells' lower edges)."""
    index = 0
    for i, line in enumerate(lines):
        if line <= value:
            index = i
    return index


def cells_under(box, x_edges, y_edges):
    """Every global-routing cell that the box overlaps. A pin across a cell edge gets a guide in each
    cell, since the global router may place it in either, and a net whose guides miss its pin's cell
    has no tree for the resizer's estimates (RSZ-0074) when a later pass loads the guides."""
    columns = [c for c in range(len(x_edges) - 1) if x_edges[c] < box.xMax() and x_edges[c + 1] > box.xMin()]
    rows = [r for r in range(len(y_edges) - 1) if y_edges[r] < box.yMax() and y_edges[r + 1] > box.yMin()]
    if not columns:
        columns = [max(c for c in range(len(x_edges) - 1) if x_edges[c] <= box.xMin())]
    if not rows:
        rows = [max(r for r in range(len(y_edges) - 1) if y_edges[r] <= box.yMin())]
    return {(column, row) for column in columns for row in rows}


def main():
    if len(sys.argv) < 3:
        sys.exit("usage: eco_guides.py IN.odb OUT.odb [MARGIN_GCELLS] [LIMIT_UM or off] [around|keep]")
    source, target = sys.argv[1], sys.argv[2]
    margin = int(sys.argv[3]) if len(sys.argv) > 3 else 2
    # "off" leaves every guide as the global router made it.
    limit_um = float("inf") if len(sys.argv) > 4 and sys.argv[4] == "off" else float(sys.argv[4]) if len(sys.argv) > 4 else 50.0
    sram_mode = sys.argv[5] if len(sys.argv) > 5 else "around"
    if sram_mode not in ("around", "keep"):
        sys.exit("eco_guides: SRAM mode must be around or keep, not %s" % sram_mode)

    db = odb.dbDatabase.create()
    odb.read_db(db, source)
    block = db.getChip().getBlock()
    tech = db.getTech()
    unit = block.getDbUnitsPerMicron()
    grid = block.getGCellGrid()
    if grid is None:
        sys.exit("eco_guides: the database has no global-routing grid")
    die = block.getDieArea()
    xs = sorted(grid.getGridX())
    ys = sorted(grid.getGridY())
    if len(xs) < 2 or len(ys) < 2:
        sys.exit("eco_guides: the global-routing grid has fewer than two lines")
    x_edges = xs + [die.xMax()]
    y_edges = ys + [die.yMax()]
    layers = [tech.findLayer(name) for name in SIGNAL_LAYERS]
    if any(layer is None for layer in layers):
        sys.exit("eco_guides: a signal layer is missing from the technology")
    metal1 = tech.findLayer("Metal1")
    metal2 = tech.findLayer("Metal2")

    # Cells blocked on each signal layer: inside one of the die's obstructions on that layer
    blocked = {layer.getName(): set() for layer in layers}
    srams = [inst.getBBox() for inst in block.getInsts() if inst.getMaster().isBlock()]

    def block_cells(layer_names, rect):
        columns = [c for c in range(len(xs)) if x_edges[c] >= rect.xMin() and x_edges[c + 1] <= rect.xMax()]
        rows = [r for r in range(len(ys)) if y_edges[r] >= rect.yMin() and y_edges[r + 1] <= rect.yMax()]
        for name in layer_names:
            blocked[name].update((c, r) for c in columns for r in rows)

    for obstruction in block.getObstructions():
        box = obstruction.getBBox()
        if box.getTechLayer() is not None and box.getTechLayer().getName() in blocked:
            block_cells([box.getTechLayer().getName()], box)

    replaced = 0
    kept = 0
    unrouted = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is not None:
            continue
        rects = [pin.getBBox() for pin in net.getITerms()] + [port.getBBox() for port in net.getBTerms()]
        guides = list(net.getGuides())
        if len(rects) < 2 or not guides:
            continue
        unrouted += 1
        pins = box_of(rects)
        beyond = reach(pins, box_of([guide.getBox() for guide in guides])) / unit
        if beyond <= limit_um:
            continue

        column0 = max(cell_index(xs, pins[0]) - margin, 0)
        column1 = min(cell_index(xs, pins[2]) + margin, len(xs) - 1)
        row0 = max(cell_index(ys, pins[1]) - margin, 0)
        row1 = min(cell_index(ys, pins[3]) + margin, len(ys) - 1)
        x0, x1 = x_edges[column0], x_edges[column1 + 1]
        y0, y1 = y_edges[row0], y_edges[row1 + 1]
        cells = set()
        for pin in net.getITerms():
            cells.update(cells_under(pin.getBBox(), x_edges, y_edges))
        pin_cells = set(cells)
        for port in net.getBTerms():
            cells.update(cells_under(port.getBBox(), x_edges, y_edges))

        if sram_mode == "keep" and any(x0 < sram.xMax() and sram.xMin() < x1 and y0 < sram.yMax() and sram.yMin() < y1
                                       for sram in srams):
            kept += 1
            print("guides: %s reaches %.0f um beyond its pins and keeps its guides: its box overlaps an SRAM"
                  % (net.getName(), beyond))
            continue

        # Cells of the box wholly inside an SRAM, except the net's own pin cells
        in_sram = set()
        for sram in srams:
            for column in range(column0, column1 + 1):
                if not (x_edges[column] >= sram.xMin() and x_edges[column + 1] <= sram.xMax()):
                    continue
                for row in range(row0, row1 + 1):
                    if y_edges[row] >= sram.yMin() and y_edges[row + 1] <= sram.yMax() and (column, row) not in cells:
                        in_sram.add((column, row))
        if in_sram:
            start = next(iter(cells))
            reached = {start}
            frontier = [start]
            while frontier:
                column, row = frontier.pop()
                for step in ((column + 1, row), (column - 1, row), (column, row + 1), (column, row - 1)):
                    if (column0 <= step[0] <= column1 and row0 <= step[1] <= row1
                            and step not in in_sram and step not in reached):
                        reached.add(step)
                        frontier.append(step)
            if not cells <= reached:
                kept += 1
                print("guides: %s reaches %.0f um beyond its pins and keeps its guides: the SRAMs in its box"
                      " part its pins" % (net.getName(), beyond))
                continue

        def free(layer, column, row):
            return (column, row) in cells or ((column, row) not in blocked[layer.getName()] and (column, row) not in in_sram)

        for guide in guides:
            odb.dbGuide.destroy(guide)
        for layer in layers:
            # One strip for each run of free cells along the layer's direction
            vertical = layer.getDirection() == "VERTICAL"
            lines = range(column0, column1 + 1) if vertical else range(row0, row1 + 1)
            steps = list(range(row0, row1 + 1) if vertical else range(column0, column1 + 1))
            for line in lines:
                run = None
                for position, step in enumerate(steps + [None]):
                    open_cell = step is not None and free(layer, *((line, step) if vertical else (step, line)))
                    if open_cell and run is None:
                        run = step
                    elif not open_cell and run is not None:
                        last = steps[position - 1]
                        if vertical:
                            rect = odb.Rect(x_edges[line], y_edges[run], x_edges[line + 1], y_edges[last + 1])
                        else:
                            rect = odb.Rect(x_edges[run], y_edges[line], x_edges[last + 1], y_edges[line + 1])
                        odb.dbGuide.create(net, layer, layer, rect, False)
                        run = None
        for column, row in sorted(pin_cells):
            guide = odb.dbGuide.create(net, metal1, metal2,
                                       odb.Rect(x_edges[column], y_edges[row], x_edges[column + 1], y_edges[row + 1]), False)
            guide.setIsConnectedToTerm(True)
        replaced += 1
        print("guides: %s reached %.0f um beyond its pins, now held to %.0f x %.0f um"
              % (net.getName(), beyond, (x1 - x0) / unit, (y1 - y0) / unit))

    print("guides: %d of %d unrouted nets held to their pins' box, %d beyond the limit kept for the SRAMs"
          " (limit %.0f um, margin %d cells, SRAM mode %s)" % (replaced, unrouted, kept, limit_um, margin, sram_mode))
    if unrouted == 0:
        sys.exit("eco_guides: no unrouted net with guides; nothing for the ECO route to take")
    odb.write_db(db, target)


main()
