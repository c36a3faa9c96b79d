# ------------------------------------------------------------------------------
# congestion_map.py : global-route congestion over the unit picture
# ------------------------------------------------------------------------------

import re
import sys

from unit_map import COLOURS, OTHER, fill_box, write_png

BOX = re.compile(r"bbox\s*=\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)\s*-\s*\(\s*([-\d.]+)\s*,\s*([-\d.]+)\s*\)"
                 r"\s*on\s+Layer\s+(\S+)")


OVERFLOW = re.compile(r"overflow:(\d+)")


# Each marker is a gcell with its direction and overflow. The report gives
# no layer, only the direction in the violation type.
def read_markers(report):
    markers = []
    direction, overflow = "-", 0
    for line in open(report):
        if line.startswith("violation type:"):
            direction = "H" if "Horizontal" in line else "V"
        match = OVERFLOW.search(line)
        if match:
            overflow = int(match.group(1))
        match = BOX.search(line)
        if match:
            x_low, y_low, x_high, y_high = (float(value) for value in match.groups()[:4])
            markers.append((x_low, y_low, x_high, y_high, direction, overflow))
    return markers


def main(boxes_file, report, png_file, width):
    die = None
    boxes = []
    for line in open(boxes_file):
        unit, *numbers = line.split()
        numbers = [int(value) for value in numbers]
        if unit == "die":
            die = numbers
        else:
            boxes.append((unit, numbers))
    if die is None:
        sys.exit("congestion_map: no die in " + boxes_file)
    markers = read_markers(report)
    if not markers:
        sys.exit("congestion_map: no congestion marker parsed from " + report)

    # Report boxes are in um, cell boxes in database units
    dbu = 1000
    scale = width / (die[2] - die[0])
    height = max(1, round((die[3] - die[1]) * scale))
    pixels = bytearray([255] * (width * height * 3))

    def fill(x_low, y_low, x_high, y_high, colour):
        fill_box(pixels, width, height, die, scale, (x_low, y_low, x_high, y_high), colour)

    # Units in pale colours, macros dark, congested gcells on top by layer
    boxes.sort(key=lambda entry: entry[0] != "macro")
    for unit, box in boxes:
        colour = COLOURS.get(unit, OTHER)
        if unit != "macro":
            colour = tuple(255 - (255 - channel) // 3 for channel in colour)
        fill(*box, colour)
    # Horizontal overflow in red, vertical in blue, darker with more overflow
    counts = {"H": [0, 0], "V": [0, 0]}
    for x_low, y_low, x_high, y_high, direction, overflow in markers:
        counts[direction][0] += 1
        counts[direction][1] += overflow
        level = min(overflow, 8) / 8
        if direction == "H":
            colour = (255 - int(105 * level), int(150 * (1 - level)), int(150 * (1 - level)))
        else:
            colour = (int(150 * (1 - level)), int(150 * (1 - level)), 255 - int(105 * level))
        fill(x_low * dbu, y_low * dbu, x_high * dbu, y_high * dbu, colour)
    write_png(png_file, width, height, pixels)
    print(f"congestion_map: {counts['H'][0]} horizontal gcells (overflow {counts['H'][1]}), "
          f"{counts['V'][0]} vertical gcells (overflow {counts['V'][1]}), {png_file}")


if __name__ == "__main__":
    if len(sys.argv) != 5:
        sys.exit("usage: congestion_map.py BOXES REPORT PNG WIDTH")
    main(sys.argv[1], sys.argv[2], sys.argv[3], int(sys.argv[4]))
