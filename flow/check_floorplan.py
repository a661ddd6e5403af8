"""Floorplan and scan targets of a placed level, run in openroad -python."""

import argparse
import math
import re
import sys

import odb

# Utilization as the specification defines it
TILE_WIDTH = 88.56
TILE_HEIGHT = 126.36
TILE_UTILIZATION = 0.58
# The tile's band about its target: the placed tile leaves room for the clock tree and
# hold repair, which added 6 to 10% of cell area in the last builds.
TILE_BANDS = {"placed": (0.50, 0.54), "routed": (0.55, TILE_UTILIZATION)}
# The top's band below its target of 54%, by the same stages (tetepare-ulbf floorplan,
# section Outline)
TOP_BANDS = {"placed": (0.50, 0.54), "routed": (0.52, 0.54)}
# Tiles stand from x = 0.54 um at y = 8.64 um, at least 5.40 um apart, on a pitch that is a
# multiple of the site and M5 track pitches (0.432 um).
TOP_TILE_X0 = 0.54
TOP_TILE_Y0 = 8.64
TOP_TILE_CHANNEL = 5.40
TOP_TILE_GRID = 0.432
SLVT_SHARE = 0.35

TOP_LAYER = {"ulbf_tile": "M6", "ulbf": "M7"}
CHANNEL_WIDTH = 12.0

# Tile pin sides: west name, east partner
TILE_PAIRS = [("chain_in", "chain_out"), ("status_in", "status_out"), ("bus_out", "bus_in")]
TILE_SOUTH = re.compile(r"^(ant_\w+|clk|rst_n|scan_\w+|head_mode)(\[\d+\])?$")

FILLER = re.compile(r"^(FILLER|DECAP)")
TAP = re.compile(r"^TAPCELL")
PLAIN_FLOP = re.compile(r"^(DFFHQN|DFFHQx|DFFLQN|DFFLQx)")
SCAN_FLOP = re.compile(r"^SDF[HL]x")
BUFFER = re.compile(r"^(BUF|INV|HB)")
NON_INVERTING = re.compile(r"^(BUF|HB)")
# Both stages of every synchronizer, reset synchronizers included, stay out of scan.
SYNCHRONIZER = re.compile(r"sync_stage[12]")


class Checker:
    def __init__(self):
        self.failures = 0

    def result(self, name, passed, detail):
        print(f"{'PASS' if passed else 'FAIL'}  {name}: {detail}")
        if not passed:
            self.failures += 1


def um(block, value):
    return value / block.getDbUnitsPerMicron()


def box_um(block, box):
    return tuple(um(block, v) for v in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def pin_shapes(block, term):
    shapes = []
    for pin in term.getBPins():
        for box in pin.getBoxes():
            shapes.append((box.getTechLayer().getName(), box_um(block, box)))
    return shapes


def std_cells(block):
    for inst in block.getInsts():
        master = inst.getMaster()
        if master.isBlock() or master.isPad() or FILLER.match(master.getName()):
            continue
        yield inst


def check_utilization(check, block, level):
    die = box_um(block, block.getDieArea())
    die_area = (die[2] - die[0]) * (die[3] - die[1])
    cell_area = sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight())
                    for i in std_cells(block))
    if level == "ulbf_tile":
        outline = die_area
        share = cell_area / outline
        check.result("outline", abs(die[2] - die[0] - TILE_WIDTH) < 1e-3
                     and abs(die[3] - die[1] - TILE_HEIGHT) < 1e-3,
                     f"{die[2] - die[0]:.2f} x {die[3] - die[1]:.2f} um")
        # A database with signal wires is routed, one without is taken as placed.
        stage = "routed" if any(net.getWire() for net in block.getNets()
                                if net.getSigType() not in ("POWER", "GROUND")) else "placed"
        low, high = TILE_BANDS[stage]
        check.result("utilization", low <= share <= high,
                     f"{cell_area:.0f} um2 of cells over {outline:.0f} um2, "
                     f"{100 * share:.1f}% ({stage}: {100 * low:.0f}% to {100 * high:.0f}%)")
    else:
        macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
        tiles = [i for i in macros if i.getMaster().getName() == "ulbf_tile"]
        srams = [i for i in macros if i.getMaster().getName() != "ulbf_tile"]
        sram_area = sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight())
                        for i in srams)
        own_area = die_area - sum(um(block, i.getMaster().getWidth()) * um(block, i.getMaster().getHeight())
                                  for i in tiles)
        share = (cell_area + sram_area) / own_area
        stage = "routed" if any(net.getWire() for net in block.getNets()
                                if net.getSigType() not in ("POWER", "GROUND")) else "placed"
        low, high = TOP_BANDS[stage]
        check.result("utilization", low <= share <= high,
                     f"{cell_area:.0f} um2 of cells and {sram_area:.0f} um2 of SRAMs over "
                     f"{own_area:.0f} um2 outside the tiles, {100 * share:.1f}% "
                     f"({stage}: {100 * low:.0f}% to {100 * high:.0f}%)")


def check_keepouts(check, block, level):
    if level == "ulbf_tile":
        core = box_um(block, block.getCoreArea())
        outside = [i.getName() for i in std_cells(block)
                   if not inside(box_um(block, i.getBBox()), core)]
        check.result("core keep-out", not outside,
                     f"{len(outside)} cells outside the core {core}" +
                     (f", such as {outside[0]}" if outside else ""))
        return
    tiles = {i.getName(): i for i in block.getInsts() if i.getMaster().getName() == "ulbf_tile"}
    if not tiles:
        check.result("tiles", False, "no ulbf_tile instance")
        return
    master = next(iter(tiles.values())).getMaster()
    tile_width, tile_height = um(block, master.getWidth()), um(block, master.getHeight())
    pitch = math.ceil((tile_width + TOP_TILE_CHANNEL) / TOP_TILE_GRID - 1e-6) * TOP_TILE_GRID
    for index in range(8):
        name = f"u_tile{index}"
        expected = (TOP_TILE_X0 + pitch * index, TOP_TILE_Y0)
        inst = tiles.get(name)
        if inst is None:
            check.result(f"{name} place", False, "missing")
            continue
        box = box_um(block, inst.getBBox())
        check.result(f"{name} place", abs(box[0] - expected[0]) < 1e-3 and abs(box[1] - expected[1]) < 1e-3,
                     f"at ({box[0]:.2f}, {box[1]:.2f}), planned ({expected[0]:.2f}, {expected[1]:.2f})")
    # Channels between tiles stay empty above the port strip, but for channel 3 to 4,
    # which holds the clamps.
    for name, indices in (("channels 0 to 3", range(3)), ("channels 4 to 7", range(4, 8))):
        channels = [(TOP_TILE_X0 + pitch * t + tile_width, TOP_TILE_Y0, TOP_TILE_X0 + pitch * (t + 1),
                     TOP_TILE_Y0 + tile_height) for t in indices]
        inside_channels = [i.getName() for i in std_cells(block)
                           if any(overlaps(box_um(block, i.getBBox()), c) for c in channels)
                           and not TAP.match(i.getMaster().getName())]
        check.result(name, not inside_channels,
                     f"{len(inside_channels)} cells" + (f", such as {inside_channels[0]}" if inside_channels else ""))


def check_channels(check, block):
    tiles = sorted((box_um(block, i.getBBox()) for i in block.getInsts()
                    if i.getMaster().getName() == "ulbf_tile"), key=lambda box: box[0])
    widths = [right[0] - left[2] for left, right in zip(tiles, tiles[1:])]
    check.result("channel widths", len(tiles) == 8 and all(0 < w <= CHANNEL_WIDTH for w in widths),
                 f"{len(tiles)} tiles, channels of {', '.join(f'{w:.2f}' for w in widths) or 'none'} um "
                 f"(at most {CHANNEL_WIDTH:.0f} um)")


def inside(box, area):
    return box[0] >= area[0] - 1e-6 and box[1] >= area[1] - 1e-6 and box[2] <= area[2] + 1e-6 and box[3] <= area[3] + 1e-6


def overlaps(box, area):
    return box[0] < area[2] and box[2] > area[0] and box[1] < area[3] and box[3] > area[1]


def check_tile_pins(check, block):
    die = box_um(block, block.getDieArea())
    terms = {t.getName(): t for t in block.getBTerms()}
    misplaced = []
    unpaired = []
    for west, east in TILE_PAIRS:
        west_bits = sorted(n for n in terms if n.startswith(west + "["))
        if not west_bits:
            misplaced.append(f"{west} missing")
        for west_bit in west_bits:
            east_bit = east + west_bit[len(west):]
            west_shapes = pin_shapes(block, terms[west_bit])
            east_shapes = pin_shapes(block, terms.get(east_bit)) if east_bit in terms else []
            if not west_shapes or not east_shapes:
                unpaired.append(west_bit)
                continue
            (west_layer, west_box), (east_layer, east_box) = west_shapes[0], east_shapes[0]
            if west_layer not in ("M4", "M6") or abs(west_box[0] - die[0]) > 1e-3:
                misplaced.append(west_bit)
            if east_layer not in ("M4", "M6") or abs(east_box[2] - die[2]) > 1e-3:
                misplaced.append(east_bit)
            if west_layer != east_layer or abs((west_box[1] + west_box[3]) - (east_box[1] + east_box[3])) > 1e-3:
                unpaired.append(west_bit)
    for name, term in terms.items():
        if term.getSigType() in ("POWER", "GROUND") or not TILE_SOUTH.match(name):
            continue
        shapes = pin_shapes(block, term)
        if not shapes or shapes[0][0] != "M5" or abs(shapes[0][1][1] - die[1]) > 1e-3:
            misplaced.append(name)
    check.result("pin sides", not misplaced,
                 f"{len(misplaced)} pins off their edge or layer" + (f", such as {misplaced[0]}" if misplaced else ""))
    check.result("pin partners", not unpaired,
                 f"{len(unpaired)} west pins without an east partner at their height and layer" +
                 (f", such as {unpaired[0]}" if unpaired else ""))


def check_macros(check, block):
    macros = [i for i in block.getInsts() if i.getMaster().isBlock()]
    bad = []
    for inst in macros:
        name = inst.getMaster().getName()
        orient = inst.getOrient()
        if inst.getPlacementStatus() not in ("FIRM", "LOCKED", "COVER"):
            bad.append(f"{inst.getName()} not fixed")
        if name == "ulbf_tile" and orient != "R0":
            bad.append(f"{inst.getName()} in {orient}")
        if name != "ulbf_tile" and orient not in ("R0", "MY", "MX", "R180"):
            bad.append(f"{inst.getName()} in {orient}")
    check.result("macro orientation", not bad,
                 f"{len(macros)} macros" + (f", {len(bad)} wrong: {bad[0]}" if bad else ""))


def buffered_nets(net, cells=BUFFER):
    found = [net]
    for current in found:
        for iterm in current.getITerms():
            cell = iterm.getInst().getMaster().getName()
            if iterm.isInputSignal() and cells.match(cell):
                for output in iterm.getInst().getITerms():
                    if output.isOutputSignal() and output.getNet() and output.getNet() not in found:
                        found.append(output.getNet())
    return found


def check_scan(check, block, level):
    insts = list(block.getInsts())
    plain = [i.getName() for i in insts if PLAIN_FLOP.match(i.getMaster().getName())
             and not SYNCHRONIZER.search(i.getName())]
    scan = {i.getName(): i for i in insts if SCAN_FLOP.match(i.getMaster().getName())}
    check.result("scan flops", not plain and scan,
                 f"{len(scan)} scan flops, {len(plain)} plain flops outside synchronizers" +
                 (f", such as {plain[0]}" if plain else ""))
    # The placement buffers scan_en, so its tree counts, but never through an inverter.
    enable = block.findBTerm("scan_en")
    enable_net = enable.getNet() if enable else None
    enable_nets = set(buffered_nets(enable_net, NON_INVERTING)) if enable_net else set()
    free = [n for n, i in scan.items() if i.findITerm("SE").getNet() not in enable_nets]
    check.result("scan enable", not free and enable_net is not None,
                 f"{len(free)} scan flops with SE off scan_en")

    # Follow each chain from its scan_in port through SI and QN to its scan_out port,
    # across the buffers and inverters that repair puts on the nets.
    chained = set()
    broken = []
    lengths = []
    ports = sorted((t.getName() for t in block.getBTerms() if t.getName().startswith("scan_in[")),
                   key=lambda n: int(n[8:-1]))
    if level == "ulbf":
        ports = [p for p in ports if int(p[8:-1]) >= 32]
    mode_term = block.findBTerm("scan_mode")
    mode_nets = set(buffered_nets(mode_term.getNet())) if mode_term and mode_term.getNet() else set()
    for port in ports:
        out_name = "scan_out" + port[7:]
        net = block.findBTerm(port).getNet()
        length = 0
        while True:
            nets = buffered_nets(net)
            loads = [it.getInst() for n in nets for it in n.getITerms()
                     if it.getMTerm().getName() == "SI" and it.getInst().getName() in scan]
            if len(loads) != 1 or loads[0].getName() in chained:
                break
            chained.add(loads[0].getName())
            length += 1
            net = loads[0].findITerm("QN").getNet()
        ends = [t.getName() for n in buffered_nets(net) for t in n.getBTerms()]
        if out_name not in ends and mode_nets:
            # The top's own chains leave through an AND gate that holds them low outside
            # scan mode.
            for n in buffered_nets(net):
                for it in n.getITerms():
                    gate = it.getInst()
                    if not (it.isInputSignal() and gate.getMaster().getName().startswith("AND2")):
                        continue
                    others = [t.getNet() for t in gate.getITerms()
                              if t.isInputSignal() and t.getMTerm().getName() != it.getMTerm().getName()]
                    outputs = [t.getNet() for t in gate.getITerms() if t.isOutputSignal() and t.getNet()]
                    if others and others[0] in mode_nets and outputs:
                        ends += [t.getName() for m in buffered_nets(outputs[0]) for t in m.getBTerms()]
        if out_name not in ends:
            broken.append(f"{port} stops after {length} flops")
        lengths.append(length)
    unchained = len(scan) - len(chained) if level == "ulbf_tile" else 0
    check.result("scan chains", ports and not broken and unchained == 0,
                 f"{len(ports)} chains of {lengths} flops, {unchained} scan flops off every chain" +
                 (f", {broken[0]}" if broken else ""))


def wire_layers(wire):
    decoder = odb.dbWireDecoder()
    decoder.begin(wire)
    layers = set()
    while (op := decoder.next()) != odb.dbWireDecoder.END_DECODE:
        if op in (odb.dbWireDecoder.PATH, odb.dbWireDecoder.JUNCTION, odb.dbWireDecoder.SHORT,
                  odb.dbWireDecoder.VWIRE):
            layers.add(decoder.getLayer())
    return layers


def check_layers(check, block, level):
    tech = block.getDataBase().getTech()
    top = tech.findLayer(TOP_LAYER[level])
    high = []
    used = set()
    for term in block.getBTerms():
        supply = term.getSigType() in ("POWER", "GROUND")
        for layer, _ in pin_shapes(block, term):
            if tech.findLayer(layer).getRoutingLevel() > top.getRoutingLevel() and (level == "ulbf_tile" or not supply):
                high.append(f"{term.getName()} on {layer}")
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND"):
            if level != "ulbf_tile":
                continue
            layers = {box.getTechLayer() for swire in net.getSWires() for box in swire.getWires()}
        else:
            layers = wire_layers(net.getWire()) if net.getWire() else set()
            used |= {layer.getName() for layer in layers if layer}
        layers = {layer.getName() for layer in layers if layer and layer.getRoutingLevel() > top.getRoutingLevel()}
        if layers:
            high.append(f"{net.getName()} on {sorted(layers)}")
    setting = block.getMaxRoutingLayer()
    if setting > top.getRoutingLevel():
        high.append(f"routing layer setting up to level {setting}")
    signal_layers = ", ".join(sorted(used, key=lambda name: tech.findLayer(name).getRoutingLevel()))
    check.result("routing layers", not high,
                 (f"nothing above {top.getName()}" if not high else
                  f"{len(high)} items above {top.getName()}, such as {high[0]}") +
                 (f", signal wires on {signal_layers}" if used else ", no signal wires yet"))
    if level == "ulbf_tile":
        power_pins = {layer for t in block.getBTerms() if t.getSigType() in ("POWER", "GROUND")
                      for layer, _ in pin_shapes(block, t)}
        check.result("supply pins", power_pins == {"M6"}, f"on {sorted(power_pins) or 'no layer'}")


def check_supplies(check, block):
    loose = [f"{i.getName()}/{it.getMTerm().getName()}" for i in block.getInsts() for it in i.getITerms()
             if it.getSigType() in ("POWER", "GROUND") and it.getNet() is None]
    check.result("supply connections", not loose,
                 f"{len(loose)} supply pins on no net" + (f", such as {loose[0]}" if loose else ""))


def check_flavours(check, block):
    cells = [i for i in std_cells(block) if not TAP.match(i.getMaster().getName())]
    slvt = [i for i in cells if i.getMaster().getName().endswith("_SL")]
    share = len(slvt) / max(len(cells), 1)
    check.result("SLVT share", cells and share <= SLVT_SHARE,
                 f"{len(slvt)} of {len(cells)} cells, {100 * share:.1f}% (at most {100 * SLVT_SHARE:.0f}%)")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", choices=sorted(TOP_LAYER), required=True)
    parser.add_argument("--odb", required=True)
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    check = Checker()
    check_utilization(check, block, args.level)
    check_keepouts(check, block, args.level)
    if args.level == "ulbf_tile":
        check_tile_pins(check, block)
    else:
        check_channels(check, block)
    check_macros(check, block)
    check_scan(check, block, args.level)
    check_layers(check, block, args.level)
    check_supplies(check, block)
    check_flavours(check, block)
    print(f"{args.level}: {'FAIL' if check.failures else 'PASS'} ({check.failures} failed)")
    sys.exit(1 if check.failures else 0)


if __name__ == "__main__":
    main()
