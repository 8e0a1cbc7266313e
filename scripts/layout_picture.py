import colorsys
import struct
import sys
import zlib

# input: lines "name master x0 y0 x1 y1" in um, first line "DIE x0 y0 x1 y1",
# then "KEEPOUT x0 y0 x1 y1"
cells_file, png_file = sys.argv[1], sys.argv[2]
scale = 4.0

lines = [line.split() for line in open(cells_file)]
die = [float(value) for value in lines[0][1:5]]
keepout = [float(value) for value in lines[1][1:5]]
width = int((die[2] - die[0]) * scale) + 1
height = int((die[3] - die[1]) * scale) + 1
pixels = [[(255, 255, 255)] * width for _ in range(height)]


def fill(box, colour, hatch=False):
    x0, y0, x1, y1 = (int(value * scale) for value in box)
    for y in range(max(y0, 0), min(y1 + 1, height)):
        row = pixels[height - 1 - y]
        for x in range(max(x0, 0), min(x1 + 1, width)):
            if not hatch or (x + y) % 6 < 2:
                row[x] = colour


# one colour a unit, by the first part of the instance name
units = sorted({line[0].split(".")[0] for line in lines[2:] if line[0].startswith("u_")})
palette = {}
for index, unit in enumerate(units):
    red, green, blue = colorsys.hsv_to_rgb(index / max(len(units), 1), 0.55, 0.95)
    palette[unit] = (int(red * 255), int(green * 255), int(blue * 255))

fill(keepout, (220, 60, 60), hatch=True)
for name, master, *box in lines[2:]:
    box = [float(value) for value in box]
    if master.startswith("fakeregfile"):
        fill(box, (40, 40, 90))
    elif name.startswith("u_"):
        fill(box, palette[name.split(".")[0]])
    elif not master.startswith(("TAPCELL", "FILLER", "DECAP")):
        fill(box, (150, 150, 150))

# die edge
for x in range(width):
    pixels[0][x] = pixels[height - 1][x] = (0, 0, 0)
for y in range(height):
    pixels[y][0] = pixels[y][width - 1] = (0, 0, 0)

raw = b"".join(b"\x00" + bytes(value for pixel in row for value in pixel) for row in pixels)


def chunk(kind, data):
    body = kind + data
    return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xffffffff)


with open(png_file, "wb") as out:
    out.write(b"\x89PNG\r\n\x1a\n")
    out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
    out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
    out.write(chunk(b"IEND", b""))

print("units:", " ".join(f"{unit}=#{'%02x%02x%02x' % palette[unit]}" for unit in units))
