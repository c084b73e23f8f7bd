import argparse
import re
import sys

import odb

FLOP = re.compile(r"^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$")
SCAN_FLOP = re.compile(r"^SDFHx\d_ASAP7_75t_(L|R|SL)$")
OTHER_FLOP = re.compile(r"^(DFF|DFFL|DFFASR|DHL|DLL|SDFL)")


def load(path):
    db = odb.dbDatabase.create()
    odb.read_db(db, path)
    return db, db.getChip().getBlock()


def port_net(block, name):
    bterm = block.findBTerm(name)
    if bterm is None:
        sys.exit(f"bank_scan: no port {name}")
    net = bterm.getNet()
    if net is None:
        net = odb.dbNet.create(block, name)
        bterm.connect(net)
    return net


def swap(db, block):
    scan_en = port_net(block, "scan_en")
    flops = []
    for inst in block.getInsts():
        name = inst.getMaster().getName()
        if FLOP.match(name):
            flops.append(inst)
        elif OTHER_FLOP.match(name) and not SCAN_FLOP.match(name):
            sys.exit(f"bank_scan: {inst.getName()} is a {name}, which has no scan twin")
    if not flops:
        sys.exit("bank_scan: no DFFHQN flops to swap")

    for inst in flops:
        drive, vt = FLOP.match(inst.getMaster().getName()).groups()
        master = db.findMaster(f"SDFHx{drive}_ASAP7_75t_{vt}")
        if master is None:
            sys.exit(f"bank_scan: SDFHx{drive}_ASAP7_75t_{vt} is not in the library")
        name = inst.getName()
        nets = {pin: inst.findITerm(pin).getNet() for pin in ("CLK", "D", "QN")}
        inst.rename(name + "_unscanned")
        scan = odb.dbInst.create(block, master, name)
        for pin, net in nets.items():
            if net is not None:
                scan.findITerm(pin).connect(net)
        scan.findITerm("SE").connect(scan_en)
        odb.dbInst.destroy(inst)
    print(f"bank_scan: {len(flops)} flops swapped to SDFH")


def centre(inst):
    box = inst.getBBox()
    return ((box.xMin() + box.xMax()) // 2, (box.yMin() + box.yMax()) // 2)


def chain_order(flops):
    """West and east halves of a strip: up the west half, down the east."""
    xs = sorted(centre(f)[0] for f in flops)
    middle = xs[len(xs) // 2]
    west = [f for f in flops if centre(f)[0] < middle]
    east = [f for f in flops if centre(f)[0] >= middle]
    west.sort(key=lambda f: (centre(f)[1], centre(f)[0], f.getName()))
    east.sort(key=lambda f: (-centre(f)[1], centre(f)[0], f.getName()))
    return west + east


def clock_order(flops):
    """Flops of one clock net after another, so that a chain changes leaf tree
    only where it changes net; each net's flops in a strip order of their own."""
    groups = {}
    for flop in flops:
        net = flop.findITerm("CLK").getNet()
        groups.setdefault(net.getName() if net is not None else "", []).append(flop)
    ranked = sorted(groups.items(), key=lambda item: (sum(centre(f)[1] for f in item[1]) / len(item[1]), item[0]))
    return [flop for _, group in ranked for flop in chain_order(group)]


def place_near_pin(inst, bterm, block):
    box = bterm.getBBox()
    inst.setLocation(box.xMin(), block.getCoreArea().yMin())
    inst.setPlacementStatus("PLACED")


def port_buffer(db, block, bterm, vt, name):
    master = db.findMaster(f"BUFx2_ASAP7_75t_{vt}")
    buffer = odb.dbInst.create(block, master, name)
    place_near_pin(buffer, bterm, block)
    return buffer


def remove_dead_drivers(net):
    """Remove the tie cells and buffers that are left driving nothing."""
    while net is not None and net.getBTermCount() == 0 and not any(
            not i.isOutputSignal() for i in net.getITerms()):
        drivers = [i.getInst() for i in net.getITerms()]
        odb.dbNet.destroy(net)
        net = None
        for inst in drivers:
            inputs = [i.getNet() for i in inst.getITerms() if i.isInputSignal()]
            odb.dbInst.destroy(inst)
            net = inputs[0] if inputs else None


def chain_head(db, block, chain, vt):
    """Net of scan_in[chain] behind its input buffer."""
    bterm = block.findBTerm(f"scan_in[{chain}]")
    net = port_net(block, bterm.getName())
    loads = [i for i in net.getITerms() if i.isInputSignal()]
    if len(loads) == 1 and loads[0].getInst().getMaster().getName().startswith("BUF"):
        return loads[0].getInst().getFirstOutput().getNet()
    if loads:
        sys.exit(f"bank_scan: {bterm.getName()} drives logic already")
    buffer = port_buffer(db, block, bterm, vt, f"scan_in_buffer_{chain}")
    buffer.findITerm("A").connect(net)
    head = odb.dbNet.create(block, f"scan_in_{chain}_buffered")
    buffer.findITerm("Y").connect(head)
    return head


def chain_tail(db, block, chain, vt, net):
    """Drive scan_out[chain] from the net through an output buffer."""
    bterm = block.findBTerm(f"scan_out[{chain}]")
    old = bterm.getNet()
    driver = None
    if old is not None:
        driver = next((i for i in old.getITerms() if i.isOutputSignal()), None)
    if driver is not None and driver.getInst().getMaster().getName().startswith("BUF"):
        source = driver.getInst().findITerm("A")
        dead = source.getNet()
        source.disconnect()
        source.connect(net)
        remove_dead_drivers(dead)
        return
    bterm.disconnect()
    remove_dead_drivers(old)
    out = odb.dbNet.create(block, f"scan_out_{chain}_port")
    bterm.connect(out)
    buffer = port_buffer(db, block, bterm, vt, f"scan_out_buffer_{chain}")
    buffer.findITerm("A").connect(net)
    buffer.findITerm("Y").connect(out)


def stitch(db, block, chains):
    flops = [i for i in block.getInsts() if SCAN_FLOP.match(i.getMaster().getName())]
    if len(flops) < chains:
        sys.exit(f"bank_scan: {len(flops)} scan flops for {chains} chains")
    for flop in flops:
        if flop.findITerm("SI").getNet() is not None:
            sys.exit(f"bank_scan: {flop.getName()} is stitched already")
        if not flop.isPlaced():
            sys.exit(f"bank_scan: {flop.getName()} is not placed")
    vt = SCAN_FLOP.match(flops[0].getMaster().getName()).group(1)

    # Strips of equal count, west to east, one for each chain
    flops.sort(key=lambda f: (centre(f)[0], centre(f)[1], f.getName()))
    lengths = []
    for chain in range(chains):
        strip = flops[len(flops) * chain // chains:len(flops) * (chain + 1) // chains]
        order = clock_order(strip)
        order[0].findITerm("SI").connect(chain_head(db, block, chain, vt))
        for previous, flop in zip(order, order[1:]):
            flop.findITerm("SI").connect(previous.findITerm("QN").getNet())
        chain_tail(db, block, chain, vt, order[-1].findITerm("QN").getNet())
        lengths.append(len(order))

    block.globalConnect(False, False)
    print(f"bank_scan: {len(flops)} flops in {chains} chains of {min(lengths)} to {max(lengths)}")


def main():
    parser = argparse.ArgumentParser(description="Scan flops and chains of tic_bank, in openroad -python.")
    parser.add_argument("step", choices=["swap", "stitch"],
                        help="swap after the floorplan, stitch after global placement")
    parser.add_argument("database")
    parser.add_argument("--chains", type=int, default=16)
    args = parser.parse_args()

    db, block = load(args.database)
    if args.step == "swap":
        swap(db, block)
    else:
        stitch(db, block, args.chains)
    odb.write_db(db, args.database)


if __name__ == "__main__":
    main()
