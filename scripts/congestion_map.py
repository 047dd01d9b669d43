import re
import sys

import odb

# overflow of a global-routing congestion report over the die, in 10 um bins
BIN = 10.0


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: openroad -python -exit congestion_map.py DATABASE.odb CONGESTION.rpt OUTPUT.ppm")
    db = odb.dbDatabase.create()
    odb.read_db(db, sys.argv[1])
    block = db.getChip().getBlock()
    dbu = db.getTech().getDbUnitsPerMicron()
    die = block.getDieArea()
    columns = int(die.xMax() / dbu / BIN) + 1
    rows = int(die.yMax() / dbu / BIN) + 1
    overflow = [[0] * columns for _ in range(rows)]

    tiles = 0
    with open(sys.argv[2]) as report:
        amount = 0
        for line in report:
            match = re.search(r"overflow:(\d+)", line)
            if match:
                amount = int(match.group(1))
            match = re.search(r"bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", line)
            if match:
                left, bottom, right, top = (float(value) for value in match.groups())
                for row in range(int(bottom / BIN), min(rows, int(top / BIN) + 1)):
                    for column in range(int(left / BIN), min(columns, int(right / BIN) + 1)):
                        overflow[row][column] += amount
                tiles += 1
    if tiles == 0:
        sys.exit(f"congestion map: no tile read from {sys.argv[2]}")

    # macros in blue, the die outside the L in grey, overflow from yellow to red
    macro = [[False] * columns for _ in range(rows)]
    for inst in block.getInsts():
        if inst.getMaster().isBlock():
            box = inst.getBBox()
            for row in range(int(box.yMin() / dbu / BIN), min(rows, int(box.yMax() / dbu / BIN))):
                for column in range(int(box.xMin() / dbu / BIN), min(columns, int(box.xMax() / dbu / BIN))):
                    macro[row][column] = True
    polygon = [(point.getX() / dbu, point.getY() / dbu) for point in block.getDieAreaPolygon().getPoints()]
    inner = [(x, y) for x, y in polygon if 0 < x < die.xMax() / dbu and 0 < y < die.yMax() / dbu]
    notch = inner[0] if inner else None

    peak = max(max(row) for row in overflow) or 1
    with open(sys.argv[3], "wb") as output:
        output.write(f"P6 {columns} {rows} 255\n".encode())
        for row in reversed(range(rows)):
            for column in range(columns):
                x = (column + 0.5) * BIN
                y = (row + 0.5) * BIN
                level = overflow[row][column]
                if notch and x > notch[0] and y > notch[1]:
                    pixel = (200, 200, 200)
                elif level:
                    share = min(1.0, level / (0.5 * peak))
                    pixel = (255, int(220 * (1 - share)), 0)
                elif macro[row][column]:
                    pixel = (90, 120, 200)
                else:
                    pixel = (255, 255, 255)
                output.write(bytes(pixel))
    print(f"congestion map: {tiles} tiles, peak {peak} tracks in a {BIN:.0f} um bin")


main()
