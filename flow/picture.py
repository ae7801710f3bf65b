import argparse
import struct
import zlib

from openroad import Design, Tech

PIXELS_PER_UM = 4
GROUPS = [
    (("u_front/u_input", "u_front/u_weights"), (230, 159, 0)),
    (("u_front/u_beams",), (86, 180, 233)),
    (("u_front/u_detector",), (0, 158, 115)),
    (("u_back/u_fill", "u_back/u_buffer"), (240, 228, 66)),
    (("u_back/u_regfile", "u_back/u_unit"), (213, 94, 0)),
    (("u_back/u_sequencer", "u_back/u_write_buffer", "u_back/u_ring_valid"), (204, 121, 167)),
    (("u_back/u_output",), (0, 114, 178)),
    (("u_fabric",), (120, 60, 180)),
]
OTHER = (150, 150, 150)
MACRO = (70, 70, 70)
TAP = (215, 215, 215)
KEEPOUT = (200, 0, 0)
BACKGROUND = (255, 255, 255)


def colour_of(name):
    for prefixes, colour in GROUPS:
        if name.startswith(prefixes):
            return colour
    return OTHER


def write_png(path, width, height, pixels):
    rows = b"".join(b"\x00" + bytes(pixels[y * width * 3:(y + 1) * width * 3]) for y in range(height))

    def chunk(kind, data):
        body = kind + data
        return struct.pack(">I", len(data)) + body + struct.pack(">I", zlib.crc32(body) & 0xFFFFFFFF)

    with open(path, "wb") as image:
        image.write(b"\x89PNG\r\n\x1a\n")
        image.write(chunk(b"IHDR", struct.pack(">IIBBBBB", width, height, 8, 2, 0, 0, 0)))
        image.write(chunk(b"IDAT", zlib.compress(rows, 9)))
        image.write(chunk(b"IEND", b""))


def main():
    parser = argparse.ArgumentParser(description="Draw a placed database as a PNG, one colour per unit group")
    parser.add_argument("database", help="database (.odb), read under openroad -python")
    parser.add_argument("image", help="PNG to write")
    args = parser.parse_args()

    tech = Tech()
    design = Design(tech)
    design.readDb(args.database)
    block = design.getBlock()
    dbu = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    width = int(die.dx() / dbu * PIXELS_PER_UM) + 1
    height = int(die.dy() / dbu * PIXELS_PER_UM) + 1
    pixels = bytearray(BACKGROUND * (width * height))

    def fill(box, colour, outline=False):
        x0 = int(box.xMin() / dbu * PIXELS_PER_UM)
        x1 = max(x0 + 1, int(box.xMax() / dbu * PIXELS_PER_UM))
        y0 = int(box.yMin() / dbu * PIXELS_PER_UM)
        y1 = max(y0 + 1, int(box.yMax() / dbu * PIXELS_PER_UM))
        for y in range(max(0, y0), min(height, y1)):
            row = height - 1 - y
            for x in range(max(0, x0), min(width, x1)):
                if outline and x0 + 1 < x < x1 - 2 and y0 + 1 < y < y1 - 2:
                    continue
                pixels[(row * width + x) * 3:(row * width + x) * 3 + 3] = bytes(colour)

    # physical cells first, so that logic is drawn over them
    insts = sorted(block.getInsts(), key=lambda inst: inst.getMaster().getName().startswith("TAPCELL"), reverse=True)
    for inst in insts:
        master = inst.getMaster()
        if master.isBlock():
            fill(inst.getBBox(), MACRO)
        elif master.getName().startswith("TAPCELL"):
            fill(inst.getBBox(), TAP)
        else:
            fill(inst.getBBox(), colour_of(inst.getName()))
    for blockage in block.getBlockages():
        fill(blockage.getBBox(), KEEPOUT, outline=True)
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                if box.getTechLayer().getName() != "M9":
                    fill(box, (0, 0, 0))

    write_png(args.image, width, height, pixels)
    print(f"picture: {args.image}, {width} x {height} pixels")


if __name__ == "__main__":
    main()
