"""Signal wiring over each site of a routed DEF, for the placement of ECO cells.

Writes one line per row of the core: the row's y in database units, then the running sum over the row's
site columns of the number of M1 and M2 wires and of vias that reach M2 (VIA12, VIA23) over each site. An ECO
cell put where the released wires run over it makes the router move those wires; the ECO stage reads this file
to prefer free holes.
Usage: eco_occupancy.py DEF OUT
"""
import re
import sys


def main(def_path, out_path):
    text = open(def_path).read()
    rows = [(int(m.group(1)), int(m.group(2)), int(m.group(3)), int(m.group(4)))
            for m in re.finditer(r'^ROW \S+ \S+ (\d+) (\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;', text, re.M)]
    if not rows:
        sys.exit('eco_occupancy: no rows in ' + def_path)
    x0 = min(r[0] for r in rows)
    step = rows[0][3]
    ys = sorted({r[1] for r in rows})
    height = ys[1] - ys[0]
    columns = max((r[0] - x0) // step + r[2] for r in rows)
    y0 = ys[0]
    counts = [[0] * columns for _ in ys]

    def add_column(row, column, amount=1):
        if 0 <= row < len(ys) and 0 <= column < columns:
            counts[row][column] += amount

    start = text.index('\nNETS ')
    end = text.index('\nEND NETS', start)
    elements = 0
    for element in re.split(r'\+ ROUTED|\bNEW\b', text[start:end]):
        m = re.match(r'\s*(M1|M2)\s+\(\s*(\d+)\s+(\d+)\s*\)\s*(?:\(\s*(\S+)\s+(\S+)\s*\)|(VIA12\S*|VIA23\S*))?', element)
        if not m:
            continue
        layer, x, y = m.group(1), int(m.group(2)), int(m.group(3))
        elements += 1
        row = (y - y0) // height
        if m.group(6):
            add_column(row, (x - x0) // step)
        elif m.group(4) is not None:
            x2 = x if m.group(4) == '*' else int(m.group(4))
            y2 = y if m.group(5) == '*' else int(m.group(5))
            if y2 == y:
                for column in range((min(x, x2) - x0) // step, (max(x, x2) - x0) // step + 1):
                    add_column(row, column)
            else:
                for r in range((min(y, y2) - y0) // height, (max(y, y2) - y0) // height + 1):
                    add_column(r, (x - x0) // step)
    if elements == 0:
        sys.exit('eco_occupancy: no M1 or M2 wiring in ' + def_path)
    with open(out_path, 'w') as out:
        out.write(f'# {x0} {step} {columns}\n')
        for y, row in zip(ys, counts):
            total = 0
            sums = [0]
            for value in row:
                total += value
                sums.append(total)
            out.write(f'{y} ' + ' '.join(map(str, sums)) + '\n')
    print(f'eco_occupancy: {elements} wire elements over {len(ys)} rows of {columns} sites')


if __name__ == '__main__':
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
