# PNG writer for the layout pictures

import struct
import zlib


# Write an RGB image as PNG
def write_png(path, width, height, pixels):
    raw = b"".join(b"\x00" + bytes(pixels[row * width * 3:(row + 1) * width * 3]) for row in range(height))

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xFFFFFFFF)

    with open(path, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n")
        out.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        out.write(chunk(b"IDAT", zlib.compress(raw, 9)))
        out.write(chunk(b"IEND", b""))


# Read each macro's size from LEF files
def macro_sizes(lef_paths):
    sizes = {}
    macro = None
    for lef_path in lef_paths:
        for line in open(lef_path):
            words = line.split()
            if words[:1] == ["MACRO"]:
                macro = words[1]
            elif words[:1] == ["SIZE"] and macro:
                sizes[macro] = (float(words[1]), float(words[3]))
    return sizes


# A picture of the die in microns, north up
class Canvas:
    def __init__(self, die, width):
        self.die = die
        self.width = width
        self.scale = width / (die[2] - die[0])
        self.height = int((die[3] - die[1]) * self.scale) + 1
        self.pixels = bytearray([20, 20, 30] * width * self.height)

    def fill(self, x0, y0, x1, y1, rgb):
        die, scale = self.die, self.scale
        for row in range(max(0, int((die[3] - y1) * scale)), min(self.height, int((die[3] - y0) * scale) + 1)):
            for column in range(max(0, int((x0 - die[0]) * scale)), min(self.width, int((x1 - die[0]) * scale) + 1)):
                offset = (row * self.width + column) * 3
                self.pixels[offset:offset + 3] = bytes(rgb)

    def outline(self, x0, y0, x1, y1, rgb=(230, 230, 230)):
        line_width = 1.5 / self.scale
        self.fill(x0, y0, x1, y0 + line_width, rgb)
        self.fill(x0, y1 - line_width, x1, y1, rgb)
        self.fill(x0, y0, x0 + line_width, y1, rgb)
        self.fill(x1 - line_width, y0, x1, y1, rgb)

    def save(self, path):
        write_png(path, self.width, self.height, self.pixels)
