"""Tile Liberty views with the tile's own derate in their setup and hold arcs."""

import argparse
import re
import sys

TRIPLE = re.compile(r"\(([-\d.]*):([-\d.]*):([-\d.]*)\)")
ESCAPED_PATH = re.compile(r"[^\s()]*\\/[^\s()]*")
CHECK_TYPES = re.compile(r"^(setup|hold|recovery|removal)_")


def scale_sdf(arguments):
    """Scale every delay of an SDF by the early and late derates, and spell its
    hierarchical names as read_sdf finds them."""
    modules = {line.strip().replace("\\", "") for line in open(arguments.modules) if line.strip()}

    # write_sdf escapes every divider inside a flat instance name, but read_sdf takes
    # an escaped divider as part of the name, so a divider after a module instance
    # must stand bare. Names that the tree builder made from a net name keep theirs.
    def hierarchy(match):
        parts = match.group(0).split("\\/")
        path = parts[0]
        for part in parts[1:]:
            separator = "/" if path.replace("\\", "") in modules else "\\/"
            path += separator + part
        return path

    def scaled(value, factor):
        return f"{float(value) * factor:.4f}" if value else value

    def derate(match):
        early, typical, late = match.groups()
        return f"({scaled(early, arguments.early)}:{typical}:{scaled(late, arguments.late)})"

    output = []
    in_check = 0
    for line in open(arguments.sdf_in):
        line = ESCAPED_PATH.sub(hierarchy, line)
        # Timing checks are not derated, as in the constraints.
        if "(TIMINGCHECK" in line:
            in_check = 1
        elif in_check:
            in_check += line.count("(") - line.count(")")
        else:
            line = TRIPLE.sub(derate, line)
        output.append(line)
    with open(arguments.sdf_out, "w") as file:
        file.writelines(output)


def merge(arguments):
    """Take the check arcs from the derated view and everything else from the nominal
    view. The top derates the delay arcs of a macro itself, so those stay nominal."""
    nominal = open(arguments.nominal).read().splitlines(True)
    derated = open(arguments.derated).read().splitlines(True)
    if len(nominal) != len(derated):
        sys.exit(f"merge: {arguments.nominal} has {len(nominal)} lines, {arguments.derated} {len(derated)}")
    output = []
    timing_type = None
    checks = 0
    for number, (plain, derated_line) in enumerate(zip(nominal, derated), 1):
        stripped = plain.strip()
        if stripped.startswith("timing()"):
            timing_type = None
        found = re.match(r"timing_type\s*:\s*(\w+)", stripped)
        if found:
            timing_type = found.group(1)
        if plain == derated_line:
            output.append(plain)
        elif stripped.startswith("values(") and timing_type and CHECK_TYPES.match(timing_type):
            output.append(derated_line)
            checks += 1
        elif stripped.startswith("values("):
            output.append(plain)
        else:
            sys.exit(f"merge: line {number} differs outside a table:\n{plain}{derated_line}")
    if not checks:
        sys.exit("merge: no check arc changed, so the derate did not reach the view")
    with open(arguments.out, "w") as file:
        file.writelines(output)
    print(f"merge: {checks} check tables derated")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)
    scale = commands.add_parser("scale")
    scale.add_argument("sdf_in")
    scale.add_argument("sdf_out")
    scale.add_argument("--modules", required=True)
    scale.add_argument("--early", type=float, required=True)
    scale.add_argument("--late", type=float, required=True)
    combine = commands.add_parser("merge")
    combine.add_argument("nominal")
    combine.add_argument("derated")
    combine.add_argument("out")
    arguments = parser.parse_args()
    {"scale": scale_sdf, "merge": merge}[arguments.command](arguments)


if __name__ == "__main__":
    main()
