import argparse
import sys

import odb

SUPPLIES = {"vccd1": "POWER", "vssd1": "GROUND"}
OBSTRUCTED = ("li1", "met1", "met2", "met3", "met4")


def microns(value, scale):
    return f"{value / scale:.3f}".rstrip("0").rstrip(".")


def rect(box, scale):
    return " ".join(microns(value, scale) for value in (box.xMin(), box.yMin(), box.xMax(), box.yMax()))


def antenna_areas(net):
    gate = 0.0
    diffusion = 0.0
    for iterm in net.getITerms():
        mterm = iterm.getMTerm()
        if mterm.hasDefaultAntennaModel():
            gate += sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diffusion += sum(area for area, _ in mterm.getDiffArea())
    return gate, diffusion


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--db", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--clock", action="append", default=[])
    args = parser.parse_args()

    database = odb.dbDatabase.create()
    odb.read_db(database, args.db)
    block = database.getChip().getBlock()
    scale = block.getDbUnitsPerMicron()
    die = block.getDieArea()
    name = block.getName()
    lines = [
        "VERSION 5.8 ;",
        'BUSBITCHARS "[]" ;',
        'DIVIDERCHAR "/" ;',
        "UNITS",
        f"  DATABASE MICRONS {scale} ;",
        "END UNITS",
        "",
        f"MACRO {name}",
        "  CLASS BLOCK ;",
        f"  FOREIGN {name} 0 0 ;",
        "  ORIGIN 0 0 ;",
        f"  SIZE {microns(die.dx(), scale)} BY {microns(die.dy(), scale)} ;",
    ]
    errors = []

    # SIGNAL PINS
    for bterm in sorted(block.getBTerms(), key=lambda term: term.getName()):
        if bterm.getName() in SUPPLIES:
            continue
        shapes = []
        for bpin in bterm.getBPins():
            if bpin.getPlacementStatus() == "NONE":
                errors.append(f"{bterm.getName()} is not placed")
            for box in bpin.getBoxes():
                shapes.append((box.getTechLayer().getName(), rect(box, scale)))
        if not shapes:
            errors.append(f"{bterm.getName()} has no shape")
            continue
        use = "CLOCK" if bterm.getName() in args.clock else "SIGNAL"
        lines += [f"  PIN {bterm.getName()}", f"    DIRECTION {bterm.getIoType()} ;", f"    USE {use} ;"]
        net = bterm.getNet()
        if net is None:
            errors.append(f"{bterm.getName()} has no net")
            continue
        gate, diffusion = antenna_areas(net)
        if gate > 0:
            lines.append(f"    ANTENNAGATEAREA {gate:.4f} ;")
        if diffusion > 0:
            lines.append(f"    ANTENNADIFFAREA {diffusion:.4f} ;")
        lines.append("    PORT")
        for layer, shape in shapes:
            lines += [f"      LAYER {layer} ;", f"        RECT {shape} ;"]
        lines += ["    END", f"  END {bterm.getName()}"]

    # SUPPLY PINS
    # Only the met5 straps that run from the west to the east die edge are pins, since the chip
    # grid joins the block at their ends. Other met5 shapes of the supplies (the SRAM grids'
    # partial straps) become obstructions, so the chip does not take them for feed points.
    met5_obstructions = []
    for net_name, use in SUPPLIES.items():
        net = block.findNet(net_name)
        if net is None:
            errors.append(f"no supply net {net_name}")
            continue
        straps = []
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia() or box.getTechLayer().getName() != "met5":
                    continue
                if box.xMin() == die.xMin() and box.xMax() == die.xMax():
                    straps.append(box)
                else:
                    met5_obstructions.append(rect(box, scale))
        if not straps:
            errors.append(f"{net_name} has no met5 strap across the die")
            continue
        if block.findBTerm(net_name) is None:
            errors.append(f"no supply pin {net_name}")
            continue
        straps.sort(key=lambda box: box.yMin())
        lines += [f"  PIN {net_name}", "    DIRECTION INOUT ;", f"    USE {use} ;", "    PORT", "      LAYER met5 ;"]
        lines += [f"        RECT {rect(box, scale)} ;" for box in straps]
        lines += ["    END", f"  END {net_name}"]

    # OBSTRUCTIONS
    # li1 to met4 are blocked over the whole block; met5 only where the block has metal other than
    # the supply pins.
    lines.append("  OBS")
    for layer in OBSTRUCTED:
        lines += [f"    LAYER {layer} ;", f"      RECT {rect(die, scale)} ;"]
    if met5_obstructions:
        lines.append("    LAYER met5 ;")
        lines += [f"      RECT {shape} ;" for shape in met5_obstructions]
    lines += ["  END", f"END {name}", "", "END LIBRARY", ""]

    if errors:
        for error in errors:
            print(error)
        sys.exit(f"{len(errors)} problems in {args.db}; no LEF written")
    with open(args.out, "w") as handle:
        handle.write("\n".join(lines))
    print(f"wrote {args.out}")


if __name__ == "__main__":
    main()
