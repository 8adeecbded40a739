# ============================================================================
# eco_held_wires.py      Held wires for the ECO's routing session
# ============================================================================
"""Usage:
    eco_held_wires.py hold   EDIT_DEF NETS_LIST TECH_LEF SCRATCH_DEF ROUTE_LIST
    eco_held_wires.py splice EDIT_DEF ROUTE_LIST ROUTED_DEF FINAL_DEF

hold: every net that the ECO did not change and that has wires on a held
layer (ECO_HELD_LAYERS) becomes special wiring with the same shapes, which
the router of the scratch session neither rips up nor moves. Every other
net stays regular, so the router can make room beside a changed pin.
ROUTE_LIST gets the regular nets.
splice: the regular nets take their wires from the scratch session, and
the held nets keep their lines of the edited DEF.
"""

import os
import re
import sys

HELD_LAYERS = os.environ["ECO_HELD_LAYERS"].split()


# ----------------------------------------------------------------------------
# DEF sections
# ----------------------------------------------------------------------------

def read_lines(path):
    with open(path) as handle:
        return handle.read().split("\n")


def section(lines, name):
    start = next(i for i, line in enumerate(lines) if line.startswith(name + " "))
    end = next(i for i in range(start, len(lines)) if lines[i].startswith("END " + name))
    return start, end


def net_entries(lines, start, end):
    """Each net as (name, list of lines), from '- name' to its ';'."""
    entries = []
    index = start + 1
    while index < end:
        line = lines[index]
        if not line.strip().startswith("- "):
            index += 1
            continue
        first = index
        while not lines[index].rstrip().endswith(";"):
            index += 1
        name = line.split()[1]
        entries.append((name, lines[first:index + 1]))
        index += 1
    return entries


def changed_nets(path):
    with open(path) as handle:
        return {line.strip() for line in handle if line.strip() and not line.startswith("#")}


def def_name(name):
    """Names in the list are plain; DEF escapes brackets."""
    return re.sub(r"(?<!\\)([\[\]])", r"\\\1", name)


# ----------------------------------------------------------------------------
# Regular wiring to special wiring
# ----------------------------------------------------------------------------

def layer_widths(tech_lef, units):
    widths = {}
    layer = None
    for line in read_lines(tech_lef):
        words = line.split()
        if len(words) >= 2 and words[0] == "LAYER":
            layer = words[1]
        elif layer and len(words) >= 2 and words[0] == "WIDTH" and words[-1] == ";" and layer not in widths:
            widths[layer] = int(round(float(words[1]) * units))
    return widths


TOKEN = re.compile(r"\(\s*([^)]*)\)|(\S+)")


def special_statement(statement, widths):
    """One regular routing statement ('LAYER [TAPER] points [via]') as
    special wiring, and the patch rectangles that it carries."""
    tokens = [(group or word) for group, word in
              ((match.group(1), match.group(2)) for match in TOKEN.finditer(statement))]
    layer = tokens[0]
    width = widths[layer]
    wiring = []
    rects = []
    last = None
    index = 1
    while index < len(tokens):
        token = tokens[index]
        if token in ("TAPER", "VIRTUAL"):
            raise ValueError("unexpected wiring keyword: " + statement)
        if token == "RECT":
            offsets = [int(value) for value in tokens[index + 1].split()]
            x, y = last
            left, bottom, right, top = x + offsets[0], y + offsets[1], x + offsets[2], y + offsets[3]
            # A special rectangle needs one even side: an odd patch grows by
            # one grid step, which only widens the obstacle
            if (right - left) % 2 and (top - bottom) % 2:
                right += 5
            rects.append("+ RECT %s ( %d %d ) ( %d %d )" % (layer, left, bottom, right, top))
            index += 2
            continue
        values = token.split()
        if len(values) in (2, 3) and token[0] in "-0123456789*":
            x = last[0] if values[0] == "*" else int(values[0])
            y = last[1] if values[1] == "*" else int(values[1])
            extension = int(values[2]) if len(values) == 3 else width // 2
            wiring.append("( %d %d %d )" % (x, y, extension))
            last = (x, y)
        else:
            wiring.append(token)
        index += 1
    # A point alone with no via is only the anchor of a patch
    if len(wiring) == 1 and wiring[0].startswith("("):
        return None, rects
    return "%s %d %s" % (layer, width, " ".join(wiring)), rects


def special_net(entry, widths):
    header = []
    statements = []
    for line in entry:
        stripped = line.strip()
        if stripped.startswith("+ ROUTED ") or stripped.startswith("NEW "):
            statements.append(stripped.split(None, 2)[-1] if stripped.startswith("+") else stripped.split(None, 1)[1])
        elif statements:
            raise ValueError("net option after wiring: " + stripped)
        else:
            header.append(re.sub(r" \+ NONDEFAULTRULE \S+", "", line.rstrip()))
    statements[-1] = statements[-1].rstrip(" ;")
    wiring = []
    rects = []
    for statement in statements:
        statement = statement.replace(" TAPER", "")
        special, patches = special_statement(statement.rstrip(" ;"), widths)
        if special:
            wiring.append(special)
        rects.extend(patches)
    lines = header[:]
    for number, special in enumerate(wiring):
        lines.append("      %s %s" % ("+ ROUTED" if number == 0 else "NEW", special))
    for rect in rects:
        lines.append("      " + rect)
    lines.append("      ;")
    return lines


def wire_points(entry):
    """Layers and points of a net's wiring, patches and vias included."""
    layers = set()
    points = []
    for line in entry:
        stripped = line.strip()
        if not (stripped.startswith("+ ROUTED ") or stripped.startswith("NEW ")):
            continue
        words = stripped.split()
        layer = words[2] if words[0] == "+" else words[1]
        layers.add(layer)
        last = None
        for match in TOKEN.finditer(stripped):
            group, word = match.group(1), match.group(2)
            if group is not None:
                values = group.split()
                if len(values) in (2, 3) and values[0][0] in "-0123456789*":
                    x = last[0] if values[0] == "*" else int(values[0])
                    y = last[1] if values[1] == "*" else int(values[1])
                    if last is not None and (x == last[0] or y == last[1]):
                        points.append((last, (x, y)))
                    else:
                        points.append(((x, y), (x, y)))
                    last = (x, y)
            elif word and word.startswith("TopVia"):
                layers.add(word.split("_")[0])
    return layers, points


def hold(edit_def, nets_list, tech_lef, scratch_def, route_list):
    lines = read_lines(edit_def)
    units = int(next(line.split()[3] for line in lines if line.startswith("UNITS DISTANCE MICRONS")))
    widths = layer_widths(tech_lef, units)
    changed = {def_name(name) for name in changed_nets(nets_list)}

    start, end = section(lines, "NETS")
    entries = net_entries(lines, start, end)
    missing = changed - {name for name, _ in entries}
    if missing:
        raise SystemExit("changed nets not in the DEF: %s" % " ".join(sorted(missing)[:5]))

    kept = []
    held = []
    for name, entry in entries:
        layers, _ = wire_points(entry)
        if name not in changed and layers & set(HELD_LAYERS):
            held.append(special_net(entry, widths))
        else:
            kept.append((name, entry))

    special_start, special_end = section(lines, "SPECIALNETS")
    special_count = int(lines[special_start].split()[1])
    output = lines[:special_start]
    output.append("SPECIALNETS %d ;" % (special_count + len(held)))
    output.extend(lines[special_start + 1:special_end])
    for entry in held:
        output.extend(entry)
    output.extend(lines[special_end:start])
    output.append("NETS %d ;" % len(kept))
    for _, entry in kept:
        output.extend(entry)
    output.extend(lines[end:])
    with open(scratch_def, "w") as handle:
        handle.write("\n".join(output))
    with open(route_list, "w") as handle:
        handle.write("# Regular nets of the ECO's routing session\n")
        for name, _ in kept:
            handle.write(name.replace("\\", "") + "\n")
    print("held wires: %d nets with wires on %s held as special wiring, %d regular nets, %d of them changed"
          % (len(held), " ".join(HELD_LAYERS), len(kept), len(changed)))


# ----------------------------------------------------------------------------
# Splice
# ----------------------------------------------------------------------------

def splice(edit_def, route_list, routed_def, final_def):
    lines = read_lines(edit_def)
    routed_lines = read_lines(routed_def)
    regular = {def_name(name) for name in changed_nets(route_list)}

    start, end = section(routed_lines, "NETS")
    routed = {name: entry for name, entry in net_entries(routed_lines, start, end) if name in regular}

    start, end = section(lines, "NETS")
    output = lines[:start + 1]
    spliced = 0
    for name, entry in net_entries(lines, start, end):
        if name in regular:
            if name not in routed:
                raise SystemExit("net %s is missing from %s" % (name, routed_def))
            output.extend(routed[name])
            spliced += 1
        else:
            output.extend(entry)
    output.extend(lines[end:])
    if spliced != len(regular):
        raise SystemExit("spliced %d nets of %d" % (spliced, len(regular)))
    with open(final_def, "w") as handle:
        handle.write("\n".join(output))
    print("spliced wires of %d regular nets" % spliced)


if __name__ == "__main__":
    arguments = {"hold": 7, "splice": 6}
    if len(sys.argv) < 2 or arguments.get(sys.argv[1]) != len(sys.argv):
        raise SystemExit(__doc__)
    {"hold": hold, "splice": splice}[sys.argv[1]](*sys.argv[2:])
