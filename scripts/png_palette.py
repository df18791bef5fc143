import struct
import sys
import zlib


def read_png(path):
    data = open(path, "rb").read()
    position = 8
    compressed = b""
    while position < len(data):
        length, = struct.unpack(">I", data[position:position + 4])
        kind = data[position + 4:position + 8]
        body = data[position + 8:position + 8 + length]
        position += 12 + length
        if kind == b"IHDR":
            width, height, depth, colour = struct.unpack(">IIBB", body[:10])
        elif kind == b"IDAT":
            compressed += body
    if depth != 8 or colour not in (2, 6):
        sys.exit(f"{path}: only 8-bit RGB or RGBA is read")
    channels = 3 if colour == 2 else 4
    stride = width * channels
    raw = zlib.decompress(compressed)
    rows = []
    previous = bytearray(stride)
    for y in range(height):
        start = y * (stride + 1)
        kind = raw[start]
        line = bytearray(raw[start + 1:start + 1 + stride])
        for x in range(stride):
            left = line[x - channels] if x >= channels else 0
            up = previous[x]
            corner = previous[x - channels] if x >= channels else 0
            if kind == 1:
                line[x] = (line[x] + left) & 255
            elif kind == 2:
                line[x] = (line[x] + up) & 255
            elif kind == 3:
                line[x] = (line[x] + (left + up) // 2) & 255
            elif kind == 4:
                guess = left + up - corner
                near = min((abs(guess - left), 0, left), (abs(guess - up), 1, up), (abs(guess - corner), 2, corner))
                line[x] = (line[x] + near[2]) & 255
        rows.append([tuple(line[x:x + 3]) for x in range(0, stride, channels)])
        previous = line
    return width, height, rows


def write_palette_png(path, width, height, rows, levels):
    palette = {}
    indices = bytearray()
    for row in rows:
        indices.append(0)
        for red, green, blue in row:
            colour = tuple(round(value * (levels - 1) / 255) * 255 // (levels - 1) for value in (red, green, blue))
            if colour not in palette:
                palette[colour] = len(palette)
            indices.append(palette[colour])
    if len(palette) > 256:
        sys.exit(f"{len(palette)} colours after quantizing, 256 at most")

    def chunk(kind, body):
        return struct.pack(">I", len(body)) + kind + body + struct.pack(">I", zlib.crc32(kind + body))

    header = struct.pack(">IIBBBBB", width, height, 8, 3, 0, 0, 0)
    colours = b"".join(bytes(colour) for colour in palette)
    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", header))
        image.write(chunk(b"PLTE", colours))
        image.write(chunk(b"IDAT", zlib.compress(bytes(indices), 9)))
        image.write(chunk(b"IEND", b""))


width, height, rows = read_png(sys.argv[1])
write_palette_png(sys.argv[2], width, height, rows, int(sys.argv[3]) if len(sys.argv) > 3 else 4)
