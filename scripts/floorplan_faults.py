# ----------------------------------------------------------------------
# floorplan_faults.py
# Placed layouts with one floorplan or scan fault each
# ----------------------------------------------------------------------

# It runs in OpenROAD's Python (openroad -python -exit) and writes the
# faulty layout as DEF for the floorplan check's self-test.

import argparse
import sys

import odb

KEEP_OUT = 300.0
REPEATERS = {"sg13g2_buf_": "X", "sg13g2_inv_": "Y"}


def scan_inputs(net):
    """Scan inputs that a net reaches through repeaters."""
    inputs, nets = [], [net]
    while nets:
        net = nets.pop()
        for iterm in net.getITerms():
            inst = iterm.getInst()
            pin = iterm.getMTerm().getName()
            if pin == "SCD":
                inputs.append(inst)
                continue
            for prefix, output in REPEATERS.items():
                if pin == "A" and inst.getMaster().getName().startswith(prefix) \
                        and inst.findITerm(output).getNet() is not None:
                    nets.append(inst.findITerm(output).getNet())
    return inputs


def chain(block, port):
    flops = []
    net = block.findBTerm(f"scan_in[{port}]").getNet()
    while net is not None:
        inputs = scan_inputs(net)
        if len(inputs) != 1 or inputs[0] in flops:
            break
        flops.append(inputs[0])
        net = inputs[0].findITerm("Q").getNet()
    return flops


# ----------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------

def pin_north(block, port):
    """Every shape of a port moved to the middle of the north edge."""
    die = block.getDieArea()
    bterm = block.findBTerm(port)
    shapes = [(box.getTechLayer(), box.getDX(), box.getDY()) for pin in bterm.getBPins() for box in pin.getBoxes()]
    for pin in list(bterm.getBPins()):
        odb.dbBPin.destroy(pin)
    middle = (die.xMin() + die.xMax()) // 2
    for layer, width, height in shapes:
        pin = odb.dbBPin.create(bterm)
        odb.dbBox.create(pin, layer, middle - width // 2, die.yMax() - height, middle + width - width // 2, die.yMax())
        pin.setPlacementStatus("PLACED")
    return f"{port} on the north edge at x = {middle / block.getDbUnitsPerMicron():.0f} um"


def cell_in_keep_out(block):
    """One logic cell moved to the middle of the northeast keep-out."""
    die = block.getDieArea()
    side = int(KEEP_OUT * block.getDbUnitsPerMicron())
    inst = next(i for i in block.getInsts() if not i.getMaster().isBlock() and not i.getName().startswith("spare_")
                and any(t.getNet() is not None and t.isOutputSignal() for t in i.getITerms()))
    inst.setLocation(die.xMax() - side // 2, die.yMax() - side // 2)
    inst.setPlacementStatus("PLACED")
    return f"{inst.getName()} in the keep-out"


def wide_channel(block, shift):
    """The easternmost partition moved east, which widens its channel."""
    partitions = [i for i in block.getInsts() if i.getMaster().getName() == "rxbf_partition"]
    inst = max(partitions, key=lambda i: i.getLocation()[0])
    x, y = inst.getLocation()
    status = inst.getPlacementStatus()
    inst.setPlacementStatus("PLACED")
    inst.setLocation(x + int(shift * block.getDbUnitsPerMicron()), y)
    inst.setPlacementStatus(status)
    return f"{inst.getName()} moved {shift:g} um east"


def long_chain(block, first, second):
    """The second chain's flops joined behind the last flop of the first."""
    head = chain(block, first)
    tail = chain(block, second)
    scan_input = tail[0].findITerm("SCD")
    scan_input.disconnect()
    scan_input.connect(head[-1].findITerm("Q").getNet())
    return f"chain {second} ({len(tail)} flops) joined behind chain {first} ({len(head)} flops)"


# ----------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--lef", nargs="+", required=True)
    parser.add_argument("--pin-north")
    parser.add_argument("--cell-in-keep-out", action="store_true")
    parser.add_argument("--wide-channel", type=float)
    parser.add_argument("--long-chain", nargs=2)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    for lef in args.lef:
        odb.read_lef(db, lef)
    chip = odb.read_def(db.getTech(), args.def_file)
    if chip is None:
        print(f"no design in {args.def_file}")
        return 1
    block = chip.getBlock()

    if args.pin_north:
        print(pin_north(block, args.pin_north))
    if args.cell_in_keep_out:
        print(cell_in_keep_out(block))
    if args.wide_channel:
        print(wide_channel(block, args.wide_channel))
    if args.long_chain:
        print(long_chain(block, *args.long_chain))

    odb.write_def(block, args.out)
    return 0


if __name__ == "__main__":
    sys.exit(main())
