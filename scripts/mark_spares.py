"""Draw the spare clusters onto a layout picture.

usage: python3 scripts/mark_spares.py PICTURE.png CLUSTERS.txt

CLUSTERS.txt is the list that scripts/layout_picture.tcl writes beside a
picture saved over the die's area: the area, then one box in um a cluster.
Each box is drawn as a white frame around the cluster, grown to at least
a few pixels so that it shows at the picture's scale. A line that begins
with "used" names a spare that an ECO uses, which is drawn as a red dot.
"""
import sys

import klayout.lay as lay

FRAME = 0xFFFFFFFF
USED = 0xFFFF2020
USED_HALF = 2
EDGE = 0xFF000000
MIN_HALF = 5
WIDTH = 2


def main(picture, clusters):
    area = None
    boxes = []
    used = []
    with open(clusters) as listing:
        for line in listing:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "area":
                area = [float(value) for value in fields[1:5]]
            elif fields[0] == "used" and len(fields) == 6:
                used.append((fields[1], [float(value) for value in fields[2:6]]))
            elif len(fields) == 5:
                boxes.append((fields[0], [float(value) for value in fields[1:5]]))
            else:
                sys.exit(f"mark_spares: unread line in {clusters}: {line.strip()}")
    if area is None or not boxes:
        sys.exit(f"mark_spares: {clusters} has no area or no cluster")
    image = lay.PixelBuffer.read_png(picture)
    width, height = image.width(), image.height()
    scale_x = width / (area[2] - area[0])
    scale_y = height / (area[3] - area[1])

    def pixel(x, y):
        return (round((x - area[0]) * scale_x), round((area[3] - y) * scale_y))

    for name, (x0, y0, x1, y1) in boxes:
        (left, top), (right, bottom) = pixel(x0, y1), pixel(x1, y0)
        centre_x, centre_y = (left + right) // 2, (top + bottom) // 2
        left, right = min(left, centre_x - MIN_HALF), max(right, centre_x + MIN_HALF)
        top, bottom = min(top, centre_y - MIN_HALF), max(bottom, centre_y + MIN_HALF)
        for ring, colour in ((WIDTH, EDGE), (0, FRAME)):
            for px in range(left - ring - WIDTH, right + ring + WIDTH + 1):
                for py in range(top - ring - WIDTH, bottom + ring + WIDTH + 1):
                    inside = left - ring <= px <= right + ring and top - ring <= py <= bottom + ring
                    on_frame = not (left - ring + WIDTH <= px <= right + ring - WIDTH and
                                    top - ring + WIDTH <= py <= bottom + ring - WIDTH)
                    if inside and on_frame and 0 <= px < width and 0 <= py < height:
                        image.set_pixel(px, py, colour)
    # mark the used spares
    for name, (x0, y0, x1, y1) in used:
        (left, top), (right, bottom) = pixel(x0, y1), pixel(x1, y0)
        centre_x, centre_y = (left + right) // 2, (top + bottom) // 2
        for px in range(centre_x - USED_HALF, centre_x + USED_HALF + 1):
            for py in range(centre_y - USED_HALF, centre_y + USED_HALF + 1):
                if 0 <= px < width and 0 <= py < height:
                    image.set_pixel(px, py, USED)
    image.write_png(picture)
    print(f"mark_spares: {len(boxes)} clusters and {len(used)} used spares drawn on {picture}")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
