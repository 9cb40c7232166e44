#!/usr/bin/env python3
"""Clock trunks routed on their own, held while the signal nets route

The top's trunk rule (the specification, Clocks) asks for double width and
spacing on Metal5 and TopMetal1. Routed under a non-default rule among the
signal nets, the router writes a trunk at the default width near each pin
and wherever two trunks meet off the wide grid. Here the trunks are routed
alone, in a copy of the technology whose trunk layers have the rule's width
and spacing as their own, so that no piece of them is tapered; their wiring
is then held as fixed metal, widened by the rule's extra spacing on the trunk
layers, while the signal nets route in the kit's own technology, and is
finally written back as the trunk nets' own routed wiring under the rule.

tech:   writes the technology copy: the trunk layers' width and spacing set
        to the rule's.
alone:  writes a DEF that holds the trunk nets alone, without their rule.
hold:   writes the layout with the routed trunks as special wiring, widened
        by the rule's extra spacing on the trunk layers, for the signal route.
splice: writes the signal-routed layout with the trunk wiring back as the
        trunk nets' routed wiring under the rule.
offlayer: lists the trunk nets that the trunk route takes off the trunk
        layers for more than the pin-access allowance.
mirror: writes the layout with the tree buffer beside each such piece
        mirrored in its row, which moves its input pin from under the trunk
        that crowded it.
"""

import argparse
import re
import sys

from hold_nets_def import layer_widths, special_wiring, split_nets


def fail(message):
    print(f"trunk wiring: FAIL, cannot run: {message}")
    sys.exit(1)


def read_text(path):
    try:
        return open(path).read()
    except OSError as error:
        fail(f"cannot read {path}: {error}")


def write_text(path, text):
    with open(path, "w") as out:
        out.write(text)


def section(text, name, required=True):
    match = re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.M | re.S)
    if not match and required:
        fail(f"no {name} section")
    return match


def replace_section(text, name, body_lines):
    match = section(text, name)
    body = "".join(line.rstrip("\n") + "\n" for line in body_lines)
    return text[:match.start()] + f"{name} {len(body_lines)} ;\n{body}END {name}\n" + text[match.end():]


def read_rule(items):
    """{layer: width in um} and {layer: spacing in um} from LAYER:WIDTH:SPACING items"""
    widths, spacings = {}, {}
    for item in items:
        try:
            layer, width, spacing = item.split(":")
            widths[layer], spacings[layer] = float(width), float(spacing)
        except ValueError:
            fail(f"unread rule item {item}, not LAYER:WIDTH:SPACING")
    if not widths:
        fail("no rule")
    return widths, spacings


def names_of(path):
    names = read_text(path).split()
    if not names:
        fail(f"no nets in {path}")
    return set(names)


def tech(args):
    """technology copy with the rule's width and spacing on the trunk layers"""
    text = read_text(args.lef)
    widths, spacings = read_rule(args.rule)
    for layer in widths:
        match = re.search(rf"^LAYER {layer}\s*\n(.*?)^END {layer}\b", text, re.M | re.S)
        if not match or not re.search(r"TYPE\s+ROUTING", match[1]):
            fail(f"no routing layer {layer} in {args.lef}")
        body = match[1]
        body, count = re.subn(r"^(\s*WIDTH\s+)[\d.]+(\s*;)", rf"\g<1>{widths[layer]:.3f}\2", body, count=1, flags=re.M)
        if count != 1:
            fail(f"no width of {layer}")
        # one spacing for every width and run length: the rule's
        body, tables = re.subn(r"^\s*SPACINGTABLE\b.*?;\s*$", f"  SPACING {spacings[layer]:.3f} ;", body,
                               flags=re.M | re.S)
        body, plain = re.subn(r"^(\s*SPACING\s+)[\d.]+(\s*;)", rf"\g<1>{spacings[layer]:.3f}\2", body, flags=re.M)
        if tables + plain == 0:
            fail(f"no spacing of {layer}")
        text = text[:match.start(1)] + body + text[match.end(1):]
    write_text(args.out, "# Run-time copy of the kit's technology LEF written by scripts/trunk_wiring.py tech:\n"
               "# the trunk layers' width and spacing are the trunk rule's.\n" + text)
    print(f"trunk wiring: technology with the trunk rule on {', '.join(widths)} written to {args.out}")


def alone(args):
    """the layout with the trunk nets alone and no rule on them"""
    text = read_text(args.def_file)
    names = names_of(args.nets)
    kept = []
    for name, statement in split_nets(section(text, "NETS")[2]):
        if name in names:
            statement = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", statement)
            statement = re.sub(r"\s*\+ ROUTED .*?(?=\n\s*\+ (?!ROUTED)|\s*;\s*$)", "", statement, flags=re.S)
            kept.append(statement)
    if len(kept) != len(names):
        fail(f"{len(names) - len(kept)} trunk nets are not in {args.def_file}")
    write_text(args.out, replace_section(text, "NETS", kept))
    print(f"trunk wiring: {len(kept)} trunk nets alone in {args.out}")


def via_definitions(text):
    match = section(text, "VIAS", required=False)
    if not match:
        return {}
    return {m[1]: m[0] for m in re.finditer(r"^\s*- (\S+)(.*?);\s*$", match[2], re.M | re.S)}


def merge_vias(text, extra):
    """the DEF with the vias of another DEF that it lacks; a name that means
    another via in each stops the run"""
    own = via_definitions(text)
    added = []
    for name, definition in extra.items():
        if name in own:
            if own[name].split() != definition.split():
                fail(f"via {name} differs between the two layouts")
            continue
        added.append(definition)
    if not added:
        return text
    lines = list(own.values()) + added
    if section(text, "VIAS", required=False):
        return replace_section(text, "VIAS", lines)
    at = re.search(r"^COMPONENTS \d+ ;", text, re.M).start()
    return text[:at] + f"VIAS {len(lines)} ;\n" + "".join(l.rstrip() + "\n" for l in lines) + "END VIAS\n\n" + text[at:]


def trunk_statements(routed_text, names):
    routed = {name: statement for name, statement in split_nets(section(routed_text, "NETS")[2]) if name in names}
    if set(routed) != names:
        fail(f"the trunk route lacks {len(names - set(routed))} trunk nets")
    unrouted = sorted(name for name, statement in routed.items() if "+ ROUTED" not in statement)
    if unrouted:
        fail(f"{len(unrouted)} trunk nets have no wiring, such as {unrouted[0]}")
    tapered = sorted(name for name, statement in routed.items() if "TAPER" in statement)
    if tapered:
        fail(f"{len(tapered)} trunk nets are tapered in the trunk route, such as {tapered[0]}")
    return routed


def components(text):
    """{cell: (master, statement)} of a DEF's COMPONENTS section"""
    cells = section(text, "COMPONENTS")
    return {m[1]: (m[2], m[0]) for m in re.finditer(r"^\s*- (\S+) (\S+).*?;\s*$", cells[2], re.M | re.S)}


def hold(args):
    """the layout with the routed trunks held as special wiring, widened by
    the rule's extra spacing on the trunk layers"""
    text = read_text(args.def_file)
    routed_text = read_text(args.routed)
    names = names_of(args.nets)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    wide = {layer: round(width * units) for layer, width in layer_widths(args.wide_lef).items()}
    widths, spacings = read_rule(args.rule)
    # the kit's spacing at the rule's width, against which the margin is added
    kit_spacing = {}
    for item in args.kit_spacing:
        try:
            layer, value = item.split("=")
            kit_spacing[layer] = float(value)
        except ValueError:
            fail(f"unread kit spacing {item}, not LAYER=UM")
    if set(kit_spacing) != set(widths):
        fail("--kit-spacing needs one value for each trunk layer")
    margin = {layer: round((spacings[layer] - kit_spacing[layer]) * units) for layer in widths}
    routed = trunk_statements(routed_text, names)
    nets_match = section(text, "NETS")
    missing = names - {name for name, _ in split_nets(nets_match[2])}
    if missing:
        fail(f"{len(missing)} trunk nets are not in {args.def_file}, such as {sorted(missing)[0]}")
    wired = {layer for statement in routed.values() for layer in re.findall(r"(?:\+ ROUTED|\bNEW) (\S+)", statement)}
    if wired - set(wide):
        fail(f"no width of {sorted(wired - set(wide))[0]} in {args.wide_lef}")
    # Diodes that the trunk route added on a trunk net join the layout, since
    # its wiring reaches them; any other new cell on a trunk stops the run.
    placed_cells = components(text)
    routed_cells = components(routed_text)
    diodes = {}
    kept, held = [], []
    for name, statement in split_nets(nets_match[2]):
        if name not in names:
            kept.append(statement)
            continue
        trunk = routed[name]
        pins = re.match(r"\s*- \S+(.*?)(?=\n\s*\+|\s*;\s*$|\s*\+)", statement, re.S)[1]
        trunk_pins = re.match(r"\s*- \S+(.*?)(?=\n\s*\+|\s*;\s*$|\s*\+)", trunk, re.S)[1]
        own = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", pins)
        found = re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", trunk_pins)
        added = [pin for pin in found if pin not in own]
        if [pin for pin in found if pin in own] != own:
            fail(f"trunk net {name} has other pins in the trunk route")
        for cell, _ in added:
            if cell in placed_cells or routed_cells.get(cell, ("", ""))[0] != args.diode:
                fail(f"trunk net {name} has other pins in the trunk route")
            diodes[cell] = routed_cells[cell][1]
        pins = trunk_pins
        lines = []
        for line in special_wiring(trunk, wide, {}):
            tokens = line.split()
            layer, width = tokens[0], int(tokens[1])
            if layer in margin and width > 0 and "(" in line and line.count("(") == 2:
                # a wire on a trunk layer: wider by the margin on each side,
                # and longer by it at each end
                width += 2 * margin[layer]
                width += width % 2
                half = width // 2
                line = re.sub(r"\( (-?\d+) (-?\d+) \d+ \)", rf"( \1 \2 {half} )", f"{layer} {width}" + line[line.index(" (", len(layer)):])
            lines.append(line)
        use = re.search(r"\+ USE (\S+)", statement)
        entry = f"    - {name}{pins}" + (f" + USE {use[1]}" if use else "")
        for index, line in enumerate(lines):
            entry += f"\n      {'+ ROUTED' if index == 0 else 'NEW'} {line}"
        held.append(entry + " ;")
    specials = section(text, "SPECIALNETS")
    special_lines = [m[0] for m in re.finditer(r"^\s*- (\S+).*?;\s*$", specials[2], re.M | re.S)]
    text = text[:nets_match.start()] + f"NETS {len(kept)} ;\n" + "".join(s.rstrip() + "\n" for s in kept) + \
        "END NETS\n" + text[nets_match.end():]
    text = replace_section(text, "SPECIALNETS", special_lines + held)
    if diodes:
        cells = section(text, "COMPONENTS")
        lines = [m[0] for m in re.finditer(r"^\s*- (\S+).*?;\s*$", cells[2], re.M | re.S)]
        text = replace_section(text, "COMPONENTS", lines + list(diodes.values()))
    text = merge_vias(text, via_definitions(routed_text))
    write_text(args.out, text)
    print(f"trunk wiring: {len(held)} trunk nets held as special wiring "
          f"(margins {', '.join(f'{layer} {margin[layer] / units:.3f} um' for layer in margin)}), "
          + (f"{len(diodes)} diodes of the trunk route added, " if diodes else "")
          + f"{len(kept)} nets left to route, in {args.out}")


def splice(args):
    """the routed layout with the trunk wiring back under the rule"""
    text = read_text(args.def_file)
    routed_text = read_text(args.routed)
    names = names_of(args.nets)
    routed = trunk_statements(routed_text, names)
    specials = section(text, "SPECIALNETS")
    special_lines = []
    found = set()
    for match in re.finditer(r"^\s*- (\S+).*?;\s*$", specials[2], re.M | re.S):
        if match[1] in names:
            found.add(match[1])
        else:
            special_lines.append(match[0])
    if found != names:
        fail(f"{len(names - found)} trunk nets are not held in {args.def_file}")
    nets_match = section(text, "NETS")
    statements = [statement for name, statement in split_nets(nets_match[2])]
    if names & {name for name, _ in split_nets(nets_match[2])}:
        fail("trunk nets are both held and routed")
    for name in sorted(names):
        statement = routed[name].rstrip()
        statement = re.sub(r"\s*;\s*$", "", statement)
        if "+ USE CLOCK" not in statement:
            statement += " + USE CLOCK"
        statements.append(f"{statement}\n      + NONDEFAULTRULE {args.rule_name} ;")
    text = text[:nets_match.start()] + f"NETS {len(statements)} ;\n" + \
        "".join(s.rstrip() + "\n" for s in statements) + "END NETS\n" + text[nets_match.end():]
    text = replace_section(text, "SPECIALNETS", special_lines)
    text = merge_vias(text, via_definitions(routed_text))
    write_text(args.out, text)
    print(f"trunk wiring: {len(names)} trunk nets written back under {args.rule_name} in {args.out}")


def wire_segments(name, statement):
    """(layer, first point, last point) of each wire segment of a net's routed
    wiring, in DEF units"""
    wiring = re.search(r"\+ ROUTED (.*?)(?=\n\s*\+ (?!ROUTED)|\s*;\s*$)", statement, re.S)[1]
    for piece in re.split(r"\bNEW\b", wiring):
        tokens = piece.replace("(", " ( ").replace(")", " ) ").split()
        layer, at, point = tokens[0], 1, None
        while at < len(tokens):
            if tokens[at] == "(":
                end = tokens.index(")", at)
                x, y = tokens[at + 1:at + 3]
                new = (point[0] if x == "*" else int(x), point[1] if y == "*" else int(y))
                if point is not None:
                    yield layer, point, new
                point = new
                at = end + 1
            elif tokens[at] == "RECT":
                at += 6
            elif tokens[at] in ("MASK", "STYLE"):
                at += 2
            elif at == len(tokens) - 1 or tokens[at + 1] in ("MASK",):
                # a via at the end of the piece
                at += 1 if at == len(tokens) - 1 else 3
            else:
                fail(f"unread wiring of {name}: {piece.strip()}")


def offlayer_pieces(text, names, layers, allowance):
    """{net: [(length, first point, last point)]} of the pieces of the trunk
    nets off the trunk layers that are longer than the allowance, in DEF units"""
    routed = trunk_statements(text, names)
    pieces = {}
    for name, statement in sorted(routed.items()):
        for layer, first, last in wire_segments(name, statement):
            length = abs(last[0] - first[0]) + abs(last[1] - first[1])
            if layer not in layers and length > allowance:
                pieces.setdefault(name, []).append((length, first, last))
    return pieces


def offlayer(args):
    """the trunk nets of the trunk route with a wire piece off the trunk
    layers that is longer than the pin-access allowance"""
    text = read_text(args.def_file)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text)[1])
    names = names_of(args.nets)
    pieces = offlayer_pieces(text, names, args.layers, round(args.access * units))
    faulty = {name: max(length for length, _, _ in found) for name, found in pieces.items()}
    write_text(args.out, "".join(f"{name}\n" for name in sorted(faulty)))
    for name, length in sorted(faulty.items()):
        print(f"trunk wiring: {name} leaves the trunk layers for {length / units:.2f} um")
    print(f"trunk wiring: {len(faulty)} of {len(names)} trunk nets leave the trunk layers for more than "
          f"{args.access} um, listed in {args.out}")


def macro_sizes(path):
    """{macro: (width, height)} in um from a cell LEF"""
    sizes = {name: (float(width), float(height)) for name, width, height in re.findall(
        r"^MACRO\s+(\S+)\s*$.*?^\s*SIZE\s+([\d.]+)\s+BY\s+([\d.]+)\s*;", read_text(path), re.M | re.S)}
    if not sizes:
        fail(f"no macro with a size in {path}")
    return sizes


def macro_pin_sides(path):
    """{macro: (output pin, output centre x - input centre x)} in um, in the macro's own frame"""
    sides = {}
    for name, body in re.findall(r"^MACRO\s+(\S+)\s*$(.*?)^END\s+\1\s*$", read_text(path), re.M | re.S):
        centres = {}
        for pin, direction, shapes in re.findall(r"^\s*PIN\s+(\S+)\s*$.*?DIRECTION\s+(\S+)\s*;(.*?)^\s*END\s+\1\s*$",
                                                 body, re.M | re.S):
            boxes = [tuple(map(float, box)) for box in re.findall(r"RECT\s+([\d.-]+)\s+[\d.-]+\s+([\d.-]+)\s+[\d.-]+",
                                                                 shapes)]
            if boxes and direction in ("INPUT", "OUTPUT"):
                centres[direction] = (pin, sum(low + high for low, high in boxes) / (2 * len(boxes)))
        if "INPUT" in centres and "OUTPUT" in centres:
            sides[name] = (centres["OUTPUT"][0], centres["OUTPUT"][1] - centres["INPUT"][1])
    return sides


def segment_distance(first, last, other_first, other_last):
    """the least distance between two upright or level segments, in DEF units"""
    gap_x = max(min(other_first[0], other_last[0]) - max(first[0], last[0]),
                min(first[0], last[0]) - max(other_first[0], other_last[0]), 0)
    gap_y = max(min(other_first[1], other_last[1]) - max(first[1], last[1]),
                min(first[1], last[1]) - max(other_first[1], other_last[1]), 0)
    return gap_x + gap_y


def read_tried(path):
    """{net: [buffer]} of the buffers mirrored for each net in earlier rounds"""
    tried = {}
    if path:
        try:
            lines = open(path).read().splitlines()
        except FileNotFoundError:
            lines = []
        except OSError as error:
            fail(f"cannot read {path}: {error}")
        for line in lines:
            fields = line.split()
            if len(fields) != 2:
                fail(f"unread line in {path}: {line}")
            tried.setdefault(fields[0], []).append(fields[1])
    return tried


def mirror(args):
    """the layout with a tree buffer at each off-layer piece mirrored in its row

    The first choice for a piece is the tree buffer of its own net nearest to
    it. Once that buffer was mirrored for the net in an earlier round (listed
    in --tried), the next choice is a tree buffer of another trunk whose wire
    on the trunk layers passes within the allowance of the piece, nearest
    first and each once: such trunks take the tracks over the pin. With
    --shift, once none is left, the own buffer is moved along its row by that
    distance to twice it, both included, toward its output's loads, into the
    nearest free sites, and turned so that its output faces them: its input
    then stands clear of the trunks that come down to the row beside it."""
    routed_text = read_text(args.routed)
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", routed_text)[1])
    names = names_of(args.nets)
    pieces = offlayer_pieces(routed_text, names, args.layers, round(args.access * units))
    missing = sorted(names - set(pieces))
    if missing:
        fail(f"no piece off the trunk layers over {args.access} um on {', '.join(missing)}")
    tried = read_tried(args.tried)
    trunks = names_of(args.all_nets) if args.all_nets else names
    if not names <= trunks:
        fail(f"{', '.join(sorted(names - trunks))} not among the trunk nets of {args.all_nets}")
    sizes = macro_sizes(args.cell_lef)
    pattern = re.compile(args.cells)
    text = read_text(args.def_file)
    components = section(text, "COMPONENTS")
    placed = {}
    for match in re.finditer(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED|LOCKED) \( (-?\d+) (-?\d+) \) (\S+)",
                             components[2], re.M):
        placed[match[1]] = (match[2], int(match[3]), int(match[4]), match[5])
    flips = {"N": "FN", "FN": "N", "S": "FS", "FS": "S"}
    chosen = {}
    moved = {}
    routed = trunk_statements(routed_text, trunks)
    rows = [(int(y), int(x), int(x) + int(count) * int(step)) for x, y, count, step in
            re.findall(r"^ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0 ;", text, re.M)]

    def buffers(name):
        return [instance for instance, _ in re.findall(r"\( (\S+) (\S+) \)", routed[name].split("+")[0])
                if instance != "PIN" and instance in placed and pattern.match(placed[instance][0])]

    def distance(instance, first, last):
        master, x, y, _ = placed[instance]
        if master not in sizes:
            fail(f"no size of {master} in {args.cell_lef}")
        width, height = (round(size * units) for size in sizes[master])
        return min(max(x - px, 0, px - x - width) + max(y - py, 0, py - y - height) for px, py in (first, last))

    def shifted(instance):
        """(x, orientation) of the buffer moved toward its output's loads, or None"""
        master, x, y, orient = placed[instance]
        if master not in pin_sides or orient not in flips:
            return None
        output, offset = pin_sides[master]
        loads = [other for name, statement in routed.items()
                 if f"( {instance} {output} )" in statement.split("+")[0]
                 for other, _ in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0])
                 if other not in ("PIN", instance) and other in placed]
        if not loads:
            return None
        width = round(sizes[master][0] * units)
        centre = sum(placed[other][1] for other in loads) / len(loads)
        step = 1 if centre > x + width / 2 else -1
        row = [(low, high) for row_y, low, high in rows if row_y == y and low <= x and x + width <= high]
        if len(row) != 1:
            return None
        site = round(site_width * units)
        taken = [(other_x, other_x + round(sizes[other_master][0] * units))
                 for other, (other_master, other_x, other_y, _) in placed.items()
                 if other != instance and other_y == y and other_master in sizes]
        sites = round(args.shift * units / site)
        start = x + step * sites * site
        for target in range(start, start + step * (sites + 1) * site, step * site):
            if row[0][0] <= target and target + width <= row[0][1] and \
                    not any(target < high and low < target + width for low, high in taken):
                unflipped = orient in ("N", "FS")
                faces_step = (offset > 0) == (step > 0)
                return target, orient if faces_step == unflipped else flips[orient]
        return None

    layers = set(args.layers)
    allowance = round(args.access * units)
    pin_sides = macro_pin_sides(args.cell_lef) if args.shift else {}
    site_width = 0.0
    if args.shift:
        found = re.search(r"^SITE\s+\S+\s*$.*?SIZE\s+([\d.]+)\s+BY", read_text(args.cell_lef), re.M | re.S)
        if not found:
            fail(f"no SITE with a size in {args.cell_lef}")
        site_width = float(found[1])
    for name in sorted(pieces):
        loads = buffers(name)
        if not loads:
            fail(f"no tree buffer on {name}")
        for _, first, last in pieces[name]:
            own = min(loads, key=lambda instance: (distance(instance, first, last), instance))
            if distance(own, first, last) > round(args.reach * units):
                print(f"trunk wiring: no tree buffer of {name} within {args.reach} um of its piece at "
                      f"({first[0] / units:.2f}, {first[1] / units:.2f})")
                continue
            if own not in tried.get(name, []):
                chosen.setdefault(own, name)
                continue
            crowding = set()
            for other in sorted(trunks - {name}):
                if any(layer in layers and segment_distance(first, last, a, b) <= allowance
                       for layer, a, b in wire_segments(other, routed[other])):
                    crowding.update(buffers(other))
            candidates = sorted((distance(instance, first, last), instance) for instance in crowding
                                if instance not in tried.get(name, []) and instance not in chosen
                                and distance(instance, first, last) <= round(args.crowd_reach * units))
            if not candidates and args.shift and f"{own}/moved" not in tried.get(name, []) and own not in moved:
                place = shifted(own)
                if place:
                    moved[own] = (name, *place)
                    continue
            if not candidates:
                print(f"trunk wiring: no tree buffer left to mirror at the piece of {name} at "
                      f"({first[0] / units:.2f}, {first[1] / units:.2f})")
                continue
            chosen[candidates[0][1]] = name
    body = components[2]
    for instance, name in sorted(chosen.items()):
        orient = placed[instance][3]
        if orient not in flips:
            fail(f"{instance} stands in {orient}, not in a row's orientation")
        body, count = re.subn(rf"^(\s*- {re.escape(instance)} \S+ .*?\( -?\d+ -?\d+ \) ){orient}\b",
                              rf"\g<1>{flips[orient]}", body, count=1, flags=re.M)
        if count != 1:
            fail(f"cannot mirror {instance}")
        print(f"trunk wiring: {instance} mirrored from {orient} to {flips[orient]} at the off-layer piece of {name}")
    for instance, (name, x, orient) in sorted(moved.items()):
        _, old_x, y, old_orient = placed[instance]
        body, count = re.subn(rf"^(\s*- {re.escape(instance)} \S+ .*?\( )-?\d+ -?\d+ \) {old_orient}\b",
                              rf"\g<1>{x} {y} ) {orient}", body, count=1, flags=re.M)
        if count != 1:
            fail(f"cannot move {instance}")
        print(f"trunk wiring: {instance} moved {(x - old_x) / units:+.2f} um along its row and turned from "
              f"{old_orient} to {orient} at the off-layer piece of {name}")
    write_text(args.out, text[:components.start(2)] + body + text[components.end(2):])
    if args.tried:
        with open(args.tried, "a") as out:
            out.write("".join(f"{name} {instance}\n" for instance, name in sorted(chosen.items())))
            out.write("".join(f"{name} {instance}/moved\n" for instance, (name, _, _) in sorted(moved.items())))
    print(f"trunk wiring: {len(chosen) + len(moved)} tree buffers mirrored, layout written to {args.out}")


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    p = commands.add_parser("tech")
    p.add_argument("--lef", required=True, help="the kit's technology LEF")
    p.add_argument("--rule", nargs="+", required=True, help="LAYER:WIDTH:SPACING in um for each trunk layer")
    p.add_argument("--out", required=True)
    p = commands.add_parser("alone")
    p.add_argument("--def", dest="def_file", required=True)
    p.add_argument("--nets", required=True, help="file of the trunk nets")
    p.add_argument("--out", required=True)
    p = commands.add_parser("hold")
    p.add_argument("--def", dest="def_file", required=True)
    p.add_argument("--routed", required=True, help="the trunk route")
    p.add_argument("--nets", required=True)
    p.add_argument("--lef", required=True, help="the kit's technology LEF")
    p.add_argument("--wide-lef", required=True, help="the technology copy of the trunk route")
    p.add_argument("--rule", nargs="+", required=True, help="LAYER:WIDTH:SPACING in um for each trunk layer")
    p.add_argument("--kit-spacing", nargs="+", required=True, help="LAYER=UM: the kit's spacing at the rule's width")
    p.add_argument("--diode", default="sg13g2_antennanp", help="the master of the diodes that the trunk route may add")
    p.add_argument("--out", required=True)
    p = commands.add_parser("splice")
    p.add_argument("--def", dest="def_file", required=True, help="the signal-routed layout")
    p.add_argument("--routed", required=True, help="the trunk route")
    p.add_argument("--nets", required=True)
    p.add_argument("--rule-name", required=True)
    p.add_argument("--out", required=True)
    p = commands.add_parser("offlayer")
    p.add_argument("--def", dest="def_file", required=True, help="the trunk route")
    p.add_argument("--nets", required=True)
    p.add_argument("--layers", nargs="+", required=True, help="the trunk layers")
    p.add_argument("--access", type=float, required=True, help="the pin-access allowance in um")
    p.add_argument("--out", required=True, help="file that gets the nets")
    p = commands.add_parser("mirror")
    p.add_argument("--def", dest="def_file", required=True, help="the placed layout")
    p.add_argument("--routed", required=True, help="the trunk route")
    p.add_argument("--nets", required=True, help="the nets that leave the trunk layers")
    p.add_argument("--layers", nargs="+", required=True, help="the trunk layers")
    p.add_argument("--access", type=float, required=True, help="the pin-access allowance in um")
    p.add_argument("--cell-lef", required=True, help="the cells' LEF, for their sizes")
    p.add_argument("--cells", required=True, help="regular expression of the tree's buffer masters")
    p.add_argument("--reach", type=float, default=1.0, help="largest distance in um from a piece to its buffer")
    p.add_argument("--all-nets", help="file of every trunk net, whose wires may crowd a piece")
    p.add_argument("--tried", help="file of the buffers mirrored for each net in earlier rounds, appended to")
    p.add_argument("--shift", type=float, default=0.0,
                   help="distance in um that a buffer with no choice left moves along its row, 0 for none")
    p.add_argument("--crowd-reach", type=float, default=10.0,
                   help="largest distance in um from a piece to a buffer of a trunk that crowds it")
    p.add_argument("--out", required=True)
    args = parser.parse_args()
    return {"tech": tech, "alone": alone, "hold": hold, "splice": splice, "offlayer": offlayer,
            "mirror": mirror}[args.command](args)


if __name__ == "__main__":
    sys.exit(main())
