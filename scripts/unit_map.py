"""Draws a placed design's cells coloured by unit, as a PNG, from the list of scripts/unit_map.tcl."""
import struct
import sys
import zlib

COLOURS = {
    "g_lane[0]": (230, 25, 75), "g_lane[1]": (60, 180, 75), "g_lane[2]": (0, 130, 200),
    "g_lane[3]": (245, 130, 48), "g_lane[4]": (145, 30, 180), "g_lane[5]": (70, 200, 200),
    "g_lane[6]": (128, 128, 0), "u_t0_solver": (0, 0, 0), "u_event_seq": (90, 90, 90),
    "u_seg_unpack": (170, 110, 40), "u_trk_format": (170, 110, 40),
    "u_apb_regs": (240, 50, 230), "u_core_link": (240, 50, 230),
    "sram": (250, 230, 140), "other": (205, 205, 205),
}
XT_PORT = (110, 110, 110)


def colour(unit):
    return XT_PORT if unit.startswith("g_sl[") else COLOURS.get(unit, COLOURS["other"])


def main(cells, picture, width=1400):
    with open(cells) as listing:
        _, die_x, die_y, _ = listing.readline().split()
        scale = width / int(die_x)
        height = int(int(die_y) * scale) + 1
        pixels = [bytearray(b"\xff" * 3 * width) for _ in range(height)]
        rows = [line.split() for line in listing]
    # SRAMs first, then loose logic, then the named units on top
    rows.sort(key=lambda row: {"sram": 0, "other": 1}.get(row[0], 2))
    for unit, *box in rows:
        x1, y1, x2, y2 = (int(value) for value in box)
        red, green, blue = colour(unit)
        for y in range(int(y1 * scale), max(int(y1 * scale) + 1, int(y2 * scale))):
            line = pixels[height - 1 - min(y, height - 1)]
            for x in range(int(x1 * scale), min(width, max(int(x1 * scale) + 1, int(x2 * scale)))):
                line[3 * x:3 * x + 3] = bytes((red, green, blue))
    raw = b"".join(b"\x00" + bytes(line) for line in pixels)

    def chunk(kind, data):
        return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data))

    with open(picture, "wb") as out:
        out.write(b"\x89PNG\r\n\x1a\n" + chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0))
                  + chunk(b"IDAT", zlib.compress(raw, 6)) + chunk(b"IEND", b""))


if __name__ == "__main__":
    main(sys.argv[1], sys.argv[2])
