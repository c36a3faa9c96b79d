# ------------------------------------------------------------------------------
# unit_map.py : layout picture with cells coloured by unit
# ------------------------------------------------------------------------------

import struct
import sys
import zlib

COLOURS = {
    "u_pix_in":     (230, 25, 75),
    "u_pyramid":    (245, 130, 48),
    "u_linebuf":    (255, 200, 25),
    "u_sched":      (140, 140, 140),
    "u_detect":     (60, 180, 75),
    "u_nms":        (0, 128, 128),
    "u_xscale":     (70, 140, 240),
    "u_desc":       (145, 30, 180),
    "u_kp_out":     (240, 50, 230),
    "u_frame_ctrl": (128, 0, 0),
    "u_regs":       (170, 110, 40),
    "macro":        (40, 40, 40),
}
OTHER = (190, 190, 190)


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    header = struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)
    with open(path, "wb") as file:
        file.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", header) + chunk(b"IDAT", zlib.compress(rows, 9)) + chunk(b"IEND", b""))


def fill_box(pixels, width, height, die, scale, box, colour):
    x_low, y_low, x_high, y_high = box
    left = int((x_low - die[0]) * scale)
    right = max(left + 1, int((x_high - die[0]) * scale))
    top = height - max(int((y_high - die[1]) * scale), 1)
    bottom = height - int((y_low - die[1]) * scale)
    for y in range(max(top, 0), min(bottom, height)):
        for x in range(max(left, 0), min(right, width)):
            offset = (y * width + x) * 3
            pixels[offset:offset + 3] = bytes(colour)


def main(boxes_file, png_file, width):
    boxes = []
    die = None
    for line in open(boxes_file):
        unit, *numbers = line.split()
        numbers = [int(value) for value in numbers]
        if unit == "die":
            die = numbers
        else:
            boxes.append((unit, numbers))
    if die is None or not boxes:
        sys.exit("unit_map: no die or no cells in " + boxes_file)

    scale = width / (die[2] - die[0])
    height = max(1, round((die[3] - die[1]) * scale))
    pixels = bytearray([255] * (width * height * 3))
    # macros first, so that cells in the channels are drawn over their halos
    boxes.sort(key=lambda entry: entry[0] != "macro")
    for unit, box in boxes:
        fill_box(pixels, width, height, die, scale, box, COLOURS.get(unit, OTHER))
    write_png(png_file, width, height, pixels)
    print(f"unit_map: {len(boxes)} boxes, {width} x {height} pixels, {png_file}")


if __name__ == "__main__":
    if len(sys.argv) != 4:
        sys.exit("usage: unit_map.py BOXES PNG WIDTH")
    main(sys.argv[1], sys.argv[2], int(sys.argv[3]))
