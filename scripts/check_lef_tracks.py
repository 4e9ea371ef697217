# Reserved tracks in the abstract

import os
import sys

import odb

# Read the outline and the track grids from the database
database = odb.dbDatabase.create()
odb.read_db(database, os.environ["GACRUX_ODB"])
block = database.getChip().getBlock()
tech = database.getTech()
dbu = block.getDbUnitsPerMicron()
design = block.getName()
outline = [(point.getX(), point.getY()) for point in block.getDieAreaPolygon().getPoints()]
if outline[0] == outline[-1]:
    outline.pop()
die = block.getDieArea()
print(f"check_lef_tracks: {design} outline of {len(outline)} vertices from {os.environ['GACRUX_ODB']}")


# Parse the abstract
# Only LAYER and RECT are accepted inside a port or the obstructions, so any
# other geometry stops the check instead of being skipped.
def tokens(path):
    with open(path) as lef:
        for line in lef:
            for word in line.split("#", 1)[0].replace(";", " ; ").split():
                yield word


def statement(stream, first):
    words = [first]
    while words[-1] != ";":
        words.append(next(stream))
    return words


def microns(word):
    return round(float(word) * dbu)


def shapes(stream, where, layers):
    layer = None
    for word in stream:
        if word == "END":
            return
        words = statement(stream, word)
        if words[0] == "LAYER" and len(words) == 3:
            layer = words[1]
        elif words[0] == "RECT" and len(words) == 6 and layer:
            x0, y0, x1, y1 = (microns(value) for value in words[1:5])
            layers.setdefault(layer, []).append((min(x0, x1), min(y0, y1), max(x0, x1), max(y0, y1)))
        else:
            raise ValueError(f"{where}: unparsed statement '{' '.join(words)}'")
    raise ValueError(f"{where}: no END")


def read_abstract(path):
    obstructions = {}
    pins = {}
    size = None
    stream = tokens(path)
    for word in stream:
        if word != "MACRO":
            continue
        name = next(stream)
        if name != design:
            raise ValueError(f"macro {name} is not {design}")
        for word in stream:
            if word == "END":
                if next(stream) != design:
                    raise ValueError(f"{design}: END of another block")
                return obstructions, pins, size
            if word == "PIN":
                pin = next(stream)
                for word in stream:
                    if word == "END":
                        if next(stream) != pin:
                            raise ValueError(f"pin {pin}: END of another pin")
                        break
                    if word == "PORT":
                        shapes(stream, f"pin {pin}", pins)
                    else:
                        statement(stream, word)
            elif word == "OBS":
                shapes(stream, "OBS", obstructions)
            else:
                words = statement(stream, word)
                if words[0] == "SIZE":
                    size = (microns(words[1]), microns(words[3]))
    raise ValueError(f"no complete macro {design}")


lef_path = os.environ["GACRUX_LEF"]
try:
    obstructions, pins, size = read_abstract(lef_path)
except (ValueError, StopIteration, OSError) as error:
    print(f"check_lef_tracks: FAIL {lef_path}: {error or 'ends early'}")
    sys.exit(1)
print(f"check_lef_tracks: read {lef_path}")
failures = []


def fail(message):
    failures.append(message)


if size != (die.xMax() - die.xMin(), die.yMax() - die.yMin()):
    fail(f"SIZE {size} is not the die {die.xMax()} x {die.yMax()}")


# Spans of the outline at one height
# Points are turned with swap so that the tracks always run along x.
def turn(box, swap):
    return (box[1], box[0], box[3], box[2]) if swap else box


def inside_spans(polygon, height):
    crossings = []
    for (xa, ya), (xb, yb) in zip(polygon, polygon[1:] + polygon[:1]):
        if xa == xb and min(ya, yb) < height < max(ya, yb):
            crossings.append(xa)
    crossings.sort()
    return list(zip(crossings[0::2], crossings[1::2]))


def union(spans):
    joined = []
    for low, high in sorted(spans):
        if joined and low <= joined[-1][1]:
            joined[-1][1] = max(joined[-1][1], high)
        else:
            joined.append([low, high])
    return joined


def intersect(first, second):
    result = []
    for low, high in first:
        for start, end in second:
            if max(low, start) < min(high, end):
                result.append((max(low, start), min(high, end)))
    return result


def minus(spans, cuts):
    result = []
    for low, high in spans:
        for start, end in union(cuts):
            if end <= low or start >= high:
                continue
            if start > low:
                result.append((low, start))
            low = max(low, end)
        if low < high:
            result.append((low, high))
    return result


def um(value):
    return f"{value / dbu:.3f}"


# Sweep each layer across its tracks
# Every band between two edges is either inside one reserved track's open
# footprint, where nothing of the block may lie, or between them, where
# obstructions and pins together must cover the outline.
for name in ("M6", "M7"):
    layer = tech.findLayer(name)
    swap = layer.getDirection() == "VERTICAL"
    grid = block.findTrackGrid(layer)
    first, count, step = grid.getGridPatternX(0) if swap else grid.getGridPatternY(0)
    half = layer.getPitch() - layer.getWidth() // 2
    polygon = [(y, x) for x, y in outline] if swap else outline
    lowest = min(y for x, y in polygon)
    highest = max(y for x, y in polygon)
    tracks = [first + index * step for index in range(0, count, 4)]
    tracks = [centre for centre in tracks if centre - half < highest and centre + half > lowest]
    blocked = [turn(box, swap) for box in obstructions.get(name, [])]
    pinned = [turn(box, swap) for box in pins.get(name, [])]
    edges = {lowest, highest}
    edges.update(y for x, y in polygon)
    for box in blocked + pinned:
        edges.update((box[1], box[3]))
    for centre in tracks:
        edges.update((centre - half, centre + half))
    edges = sorted(edges)
    closed = {}
    uncovered = []
    outside = []
    open_area = 0
    inside_area = 0
    gap_area = 0
    for low, high in zip(edges, edges[1:]):
        middle = (low + high) / 2
        inside = inside_spans(polygon, middle)
        blocks = [(box[0], box[2]) for box in blocked if box[1] <= low and box[3] >= high]
        shapes_here = blocks + [(box[0], box[2]) for box in pinned if box[1] <= low and box[3] >= high]
        outside.extend((low, high, span) for span in minus(union(blocks), inside))
        track = next((centre for centre in tracks if centre - half <= low and centre + half >= high), None)
        if track is not None:
            hit = intersect(union(shapes_here), inside)
            if hit:
                closed.setdefault(track, []).extend(hit)
            open_area += sum(end - start for start, end in inside) * (high - low)
        else:
            gaps = minus(inside, shapes_here)
            uncovered.extend((low, high, span) for span in gaps)
            inside_area += sum(end - start for start, end in inside) * (high - low)
            gap_area += sum(end - start for start, end in gaps) * (high - low)
    print(f"check_lef_tracks: {name} {len(tracks)} reserved tracks over {open_area / dbu / dbu:.1f} um2, "
          f"{len(blocked)} obstructions and {len(pinned)} pin shapes cover "
          f"{(inside_area - gap_area) / dbu / dbu:.1f} of {inside_area / dbu / dbu:.1f} um2 elsewhere")
    for centre, hits in sorted(closed.items()):
        low, high = min(start for start, end in hits), max(end for start, end in hits)
        fail(f"{name} reserved track at {um(centre)} um is closed from {um(low)} to {um(high)} um along it")
    for low, high, (start, end) in uncovered:
        fail(f"{name} uncovered from {um(start)} to {um(end)} um along, {um(low)} to {um(high)} um across")
    for low, high, (start, end) in outside:
        fail(f"{name} obstruction outside the outline from {um(start)} to {um(end)} um along, {um(low)} to {um(high)} um across")

# Report the verdict
for message in failures[:20]:
    print(f"check_lef_tracks: {message}")
if failures:
    print(f"check_lef_tracks: FAIL ({len(failures)} faults)")
    sys.exit(1)
print("check_lef_tracks: pass")
