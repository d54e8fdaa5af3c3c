"""Write the pin orders of the decoder and lane-cluster interfaces from the
top database. Run with openroad -python -exit tools/pin_order.py --odb DB --out DIR."""

import argparse
import hashlib
import re
import sys
from pathlib import Path

import odb

GENERATOR = "tools/pin_order.py"
PARTITIONS = 4

# port groups and widths, per file
DECODER_GROUPS = {
    "clk": 1, "ring_clk": 1, "rst_n": 1, "ring_rst_n": 1,
    "issue_valid": 1, "issue_op": 48,
    "ring_rx_data": 8, "ring_rx_strobe": 1, "ring_tx_data": 8, "ring_tx_strobe": 1,
    "scan_en": 1, "scan_in": 10, "scan_out": 10,
}
LANE_GROUPS = {"opa": 256, "opb": 256, "result": 256, "byte_en": 32}

BIT_NAME = re.compile(r"^(\w+)\[(\d+)\]$")


class PinOrderError(Exception):
    pass


def split_name(name):
    match = BIT_NAME.match(name)
    if match:
        return match.group(1), int(match.group(2))
    return name, None


def edge_of(box, die):
    edges = []
    if box.yMin() == die.yMin():
        edges.append("south")
    if box.yMax() == die.yMax():
        edges.append("north")
    if box.xMin() == die.xMin():
        edges.append("west")
    if box.xMax() == die.xMax():
        edges.append("east")
    return edges


def read_pins(block):
    die = block.getDieArea()
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        boxes = []
        for bpin in bterm.getBPins():
            if bpin.getPlacementStatus() not in ("PLACED", "FIRM", "LOCKED", "COVER"):
                raise PinOrderError(f"{name} is not placed ({bpin.getPlacementStatus()})")
            boxes.extend(bpin.getBoxes())
        if len(boxes) != 1:
            raise PinOrderError(f"{name} has {len(boxes)} pin shapes, expected one")
        box = boxes[0]
        edges = edge_of(box, die)
        if len(edges) != 1:
            raise PinOrderError(f"{name} at ({box.xMin()}, {box.yMin()}) touches edges {edges or 'none'}")
        pins[name] = {
            "layer": box.getTechLayer().getName(),
            "edge": edges[0],
            "x": (box.xMin() + box.xMax()) / 2,
            "y": (box.yMin() + box.yMax()) / 2,
        }
    return pins


def take_groups(pins, groups, prefix, label):
    """The pins of each group, checked for its exact bit range."""
    taken = []
    for group, width in groups.items():
        port = prefix + group
        if width == 1:
            names = [port] if port in pins else []
        else:
            names = [name for name in pins if split_name(name)[0] == port]
        if not names:
            raise PinOrderError(f"{label}: port group {port} is missing")
        if width > 1:
            bits = sorted(split_name(name)[1] for name in names)
            if bits != list(range(width)):
                raise PinOrderError(f"{label}: {port} has bits {bits[0]} to {bits[-1]} ({len(bits)}), "
                                    f"expected 0 to {width - 1}")
        taken.extend(names)
    return taken


def check_place(pins, names, edge, low, high, label, where, dbu):
    for name in names:
        pin = pins[name]
        if pin["edge"] != edge:
            raise PinOrderError(f"{label}: {name} is on the {pin['edge']} edge, expected {edge}")
        if not low <= pin["x"] <= high:
            raise PinOrderError(f"{label}: {name} at x = {pin['x'] / dbu:.3f} um is outside {where} "
                                f"({low / dbu:.3f} to {high / dbu:.3f} um)")


def order_rows(pins, names, dbu, label):
    rows = sorted(names, key=lambda name: pins[name]["x"])
    for before, after in zip(rows, rows[1:]):
        if pins[before]["x"] == pins[after]["x"]:
            raise PinOrderError(f"{label}: {before} and {after} share x = {pins[after]['x'] / dbu:.3f} um")
    return [(name, pins[name]["layer"], pins[name]["x"] / dbu, pins[name]["edge"]) for name in rows]


def write_csv(path, header, rows):
    lines = [header, "pin,layer,position_um,edge"]
    lines += [f"{name},{layer},{position:.3f},{edge}" for name, layer, position, edge in rows]
    path.write_text("\n".join(lines) + "\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    odb_path = Path(args.odb)
    if not odb_path.is_file():
        raise PinOrderError(f"no database at {odb_path}")
    digest = hashlib.sha256(odb_path.read_bytes()).hexdigest()

    db = odb.dbDatabase.create()
    odb.read_db(db, str(odb_path))
    if db.getChip() is None or db.getChip().getBlock() is None:
        raise PinOrderError(f"{odb_path} holds no block")
    block = db.getChip().getBlock()
    if block.getName() != "vrf_top":
        raise PinOrderError(f"{odb_path} holds {block.getName()}, expected vrf_top")
    dbu = block.getDbUnitsPerMicron()
    pins = read_pins(block)

    # spine and partition spans
    spans = []
    for index in range(PARTITIONS):
        inst = block.findInst(f"u_partition{index}")
        if inst is None:
            raise PinOrderError(f"u_partition{index} is missing")
        box = inst.getBBox()
        spans.append((box.xMin(), box.xMax()))
    spine = (spans[1][1], spans[2][0])

    # decoder, clocks, resets, ring and scan
    files = {}
    decoder = take_groups(pins, DECODER_GROUPS, "", "decoder")
    check_place(pins, decoder, "south", *spine, "decoder", "the spine", dbu)
    files["decoder.csv"] = order_rows(pins, decoder, dbu, "decoder")

    # lane clusters
    for index in range(PARTITIONS):
        label = f"lane{index}"
        lane = take_groups(pins, LANE_GROUPS, f"lane{index}_", label)
        check_place(pins, lane, "north", *spans[index], label, f"u_partition{index}", dbu)
        files[f"{label}.csv"] = order_rows(pins, lane, dbu, label)

    # every signal port belongs to exactly one file
    listed = [row[0] for rows in files.values() for row in rows]
    unlisted = sorted(set(pins) - set(listed))
    if unlisted:
        raise PinOrderError(f"{len(unlisted)} ports in no pin order, first {unlisted[0]}")

    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    header = f"# generated by {GENERATOR} from {args.odb} (sha256 {digest})"
    for file_name, rows in files.items():
        write_csv(out / file_name, header, rows)
        first, last = rows[0], rows[-1]
        print(f"{file_name}: {len(rows)} pins on the {first[3]} edge, west end {first[0]} at {first[2]:.3f} um, "
              f"east end {last[0]} at {last[2]:.3f} um")


if __name__ == "__main__":
    try:
        main()
    except PinOrderError as error:
        print(f"FAIL: {error}", file=sys.stderr)
        sys.exit(1)
