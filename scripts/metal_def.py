#!/usr/bin/env python3
"""Held-net DEF for the router of an ECO, and the splice of its routes"""

import argparse
import re
import sys
from pathlib import Path


class DefError(Exception):
    pass


# Layer widths from the technology LEF

def layer_widths(lef_path):
    widths = {}
    text = Path(lef_path).read_text()
    for match in re.finditer(r"^LAYER\s+(\S+)\s*$(.*?)^END\s+\1\s*$", text, re.S | re.M):
        body = match.group(2)
        if re.search(r"TYPE\s+ROUTING", body):
            width = re.search(r"^\s*WIDTH\s+([\d.]+)", body, re.M)
            widths[match.group(1)] = float(width.group(1))
    if not widths:
        raise DefError(f"{lef_path}: no routing layers")
    return widths


def split_sections(text):
    """The DEF as head, the NETS section's entries, and tail"""
    start = re.search(r"^NETS (\d+) ;\s*$", text, re.M)
    end = re.search(r"^END NETS\s*$", text, re.M)
    if not start or not end:
        raise DefError("no NETS section")
    body = text[start.end():end.start()]
    entries = [entry.strip() + " ;" for entry in re.split(r";\s*\n", body) if entry.strip()]
    if len(entries) != int(start.group(1)):
        raise DefError(f"NETS holds {len(entries)} entries, not the {start.group(1)} it declares")
    return text[:start.start()], entries, text[end.end():]


def entry_name(entry):
    match = re.match(r"-\s+(\S+)", entry)
    if not match:
        raise DefError(f"cannot read the net entry '{entry[:80]}'")
    return plain(match.group(1))


def plain(name):
    """A net's name without DEF's escapes, as the database and the lists give it"""
    return name.replace("\\", "")


def net_list(path):
    return {plain(name) for name in Path(path).read_text().split()}


def split_entry(entry):
    """Connections and attributes, and the routing statements"""
    index = entry.find("+ ROUTED")
    if index < 0:
        return entry[:-1].rstrip(), ""
    tail = entry[index:]
    rest = re.search(r"\n\s*\+ (?!ROUTED)", tail)
    if rest:
        raise DefError(f"attributes after the routing of {entry_name(entry)}")
    return entry[:index].rstrip(), tail[len("+ ROUTED"):-1].strip()


# Regular wiring to special wiring of the same shapes

def special_wiring(name, routing, widths, dbu, rule_widths):
    statements = []
    for path in re.split(r"\bNEW\b", routing):
        tokens = re.findall(r"\(\s*[^)]*\)|[A-Za-z_][\w\[\]]*|\S+", path.strip())
        if not tokens:
            continue
        layer = tokens[0]
        if layer not in widths:
            raise DefError(f"{name}: unknown layer {layer}")
        index = 1
        layer_width = rule_widths.get(layer, widths[layer])
        if tokens[1:2] == ["TAPER"]:
            layer_width = widths[layer]
            index = 2
        elif tokens[1:2] == ["TAPERRULE"]:
            raise DefError(f"{name}: taper rules are not read")
        width = int(round(layer_width * dbu))
        half = width // 2
        if width % 2:
            raise DefError(f"{name}: odd width {width} on {layer}")
        points = []
        while index < len(tokens):
            token = tokens[index]
            if token.startswith("("):
                values = token[1:-1].split()
                if token.startswith("( ") and len(values) in (2, 3) and values[0] != "-" and "RECT" != tokens[index - 1]:
                    x = points[-1][0] if values[0] == "*" else int(values[0])
                    y = points[-1][1] if values[1] == "*" else int(values[1])
                    extension = int(values[2]) if len(values) == 3 else half
                    points.append((x, y, extension))
                else:
                    raise DefError(f"{name}: cannot read '{token}'")
                index += 1
            elif token == "RECT":
                box = [int(value) for value in tokens[index + 1][1:-1].split()]
                x, y, _ = points[-1]
                x1, y1, x2, y2 = x + box[0], y + box[1], x + box[2], y + box[3]
                statements.extend(rectangle(name, layer, x1, y1, x2, y2))
                index += 2
            elif token == "MASK":
                raise DefError(f"{name}: mask colours are not read")
            elif token == "VIRTUAL":
                raise DefError(f"{name}: virtual points are not read")
            else:
                x, y, _ = points[-1]
                statements.append(f"{layer} {width} ( {x} {y} ) {token}")
                index += 1
        for (x1, y1, e1), (x2, y2, e2) in zip(points, points[1:]):
            if (x1, y1) == (x2, y2):
                continue
            if x1 == x2:
                low, high = sorted([(y1, e1), (y2, e2)])
                statements.append(f"{layer} {width} ( {x1} {low[0] - low[1]} ) ( {x1} {high[0] + high[1]} )")
            elif y1 == y2:
                low, high = sorted([(x1, e1), (x2, e2)])
                statements.append(f"{layer} {width} ( {low[0] - low[1]} {y1} ) ( {high[0] + high[1]} {y1} )")
            else:
                raise DefError(f"{name}: diagonal segment on {layer}")
    return statements


def rectangle(name, layer, x1, y1, x2, y2):
    """A rectangle as special paths; an odd width takes two paths one unit apart, since a path's
    centre line must lie on the grid"""
    x1, x2 = sorted((x1, x2))
    y1, y2 = sorted((y1, y2))
    if x2 - x1 >= y2 - y1:
        width = y2 - y1
        if width % 2 == 0:
            return [f"{layer} {width} ( {x1} {(y1 + y2) // 2} ) ( {x2} {(y1 + y2) // 2} )"]
        centre = y1 + (width - 1) // 2
        return [f"{layer} {width - 1} ( {x1} {centre} ) ( {x2} {centre} )",
                f"{layer} {width - 1} ( {x1} {centre + 1} ) ( {x2} {centre + 1} )"]
    width = x2 - x1
    if width % 2 == 0:
        return [f"{layer} {width} ( {(x1 + x2) // 2} {y1} ) ( {(x1 + x2) // 2} {y2} )"]
    centre = x1 + (width - 1) // 2
    return [f"{layer} {width - 1} ( {centre} {y1} ) ( {centre} {y2} )",
            f"{layer} {width - 1} ( {centre + 1} {y1} ) ( {centre + 1} {y2} )"]


def rules(head, dbu):
    found = {}
    section = re.search(r"^NONDEFAULTRULES \d+ ;(.*?)^END NONDEFAULTRULES", head, re.S | re.M)
    if section:
        for rule in re.finditer(r"-\s+(\S+)(.*?);", section.group(1), re.S):
            found[rule.group(1)] = {layer: float(width) / dbu
                                    for layer, width in re.findall(r"\+ LAYER (\S+) WIDTH (\d+)", rule.group(2))}
    return found


def scratch(arguments):
    text = Path(arguments.patched).read_text()
    dbu = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    widths = layer_widths(arguments.tech_lef)
    head, entries, tail = split_sections(text)
    changed = net_list(arguments.nets)
    rule_table = rules(head, dbu)
    regular, special = [], []
    held = 0
    found = set()
    for entry in entries:
        name = entry_name(entry)
        connections, routing = split_entry(entry)
        if name in changed:
            found.add(name)
            regular.append(connections + " ;")
            continue
        rule = re.search(r"\+ NONDEFAULTRULE (\S+)", connections)
        rule_widths = rule_table.get(rule.group(1), {}) if rule else {}
        statements = special_wiring(name, routing, widths, dbu, rule_widths) if routing else []
        connections = re.sub(r"\s*\+ NONDEFAULTRULE \S+", "", connections)
        if statements:
            wiring = "\n      + ROUTED " + "\n      NEW ".join(statements)
        else:
            wiring = ""
        special.append(connections + wiring + " ;")
        held += 1
    missing = changed - found
    if missing:
        raise DefError(f"changed nets missing from the DEF: {sorted(missing)[:5]}")
    specials = re.search(r"^SPECIALNETS (\d+) ;(.*?)^END SPECIALNETS\s*$", head + tail, re.S | re.M)
    if not specials:
        raise DefError("no SPECIALNETS section")
    out = head + f"NETS {len(regular)} ;\n    " + "\n    ".join(regular) + "\nEND NETS" + tail
    count = int(specials.group(1)) + len(special)
    block = f"SPECIALNETS {count} ;{specials.group(2)}" + "    " + "\n    ".join(special) + "\nEND SPECIALNETS\n"
    out = out.replace(specials.group(0), block)
    Path(arguments.out).write_text(out)
    print(f"metal_def: wrote {arguments.out}: {len(regular)} nets to route, {held} held as special nets")


# Splice the router's wiring of the changed nets into the patched DEF

def splice(arguments):
    patched = Path(arguments.patched).read_text()
    routed = Path(arguments.routed).read_text()
    changed = net_list(arguments.nets)
    head, entries, tail = split_sections(patched)
    _, routed_entries, _ = split_sections(routed)
    wiring = {}
    for entry in routed_entries:
        name = entry_name(entry)
        connections, routing = split_entry(entry)
        if not routing and len(re.findall(r"\(\s*\S+\s+\S+\s*\)", connections)) > 1:
            raise DefError(f"the router left {name} unrouted")
        wiring[name] = routing
    if set(wiring) != changed:
        raise DefError(f"the routed DEF holds {sorted(set(wiring) ^ changed)[:5]} other than the changed nets")
    layers = set()
    for routing in wiring.values():
        layers.update(re.findall(r"(?:^|NEW\s+)(\S+)", routing))
    high = sorted(layers - {"M1", "M2", "M3", "M4"})
    if high and not arguments.allow_high:
        raise DefError(f"the router used {high} for the changed nets")
    out = []
    for entry in entries:
        name = entry_name(entry)
        if name in changed:
            connections, _ = split_entry(entry)
            entry = connections + ("\n      + ROUTED " + wiring[name] if wiring[name] else "") + " ;"
        out.append(entry)
    # Take the router's new via definitions
    vias_old = re.search(r"^VIAS (\d+) ;(.*?)^END VIAS\s*$", head, re.S | re.M)
    vias_new = re.search(r"^VIAS (\d+) ;(.*?)^END VIAS\s*$", routed, re.S | re.M)
    if vias_new:
        old_names = set(re.findall(r"^\s*-\s+(\S+)", vias_old.group(2), re.M)) if vias_old else set()
        added = [block for block in re.split(r"(?=^\s*-\s)", vias_new.group(2), flags=re.M)
                 if block.strip() and re.match(r"\s*-\s+(\S+)", block).group(1) not in old_names]
        used = {via for routing in wiring.values() for via in re.findall(r"\)\s+([A-Za-z_]\S*)", routing)}
        added = [block for block in added if re.match(r"\s*-\s+(\S+)", block).group(1) in used]
        if added:
            if not vias_old:
                raise DefError("the patched DEF has no VIAS section to extend")
            count = int(vias_old.group(1)) + len(added)
            head = head.replace(vias_old.group(0), f"VIAS {count} ;{vias_old.group(2)}{''.join(added)}END VIAS")
            print(f"metal_def: {len(added)} via definitions taken from the router")
    text = head + f"NETS {len(out)} ;\n    " + "\n    ".join(out) + "\nEND NETS" + tail
    Path(arguments.out).write_text(text)
    print(f"metal_def: wrote {arguments.out}: {len(changed)} nets take the router's wiring, on {sorted(layers)}")


# Add the nets of the router's rule faults to the nets to route

def widen(arguments):
    changed = net_list(arguments.nets)
    report = Path(arguments.drc).read_text()
    faults = report.count("violation type")
    found = {plain(name) for name in re.findall(r"\bnet:(\S+)", report)}
    added = sorted(found - changed)
    if not faults:
        raise DefError(f"{arguments.drc} holds no fault")
    if not added:
        raise DefError(f"the {faults} faults of {arguments.drc} name no net that is not routed already")
    Path(arguments.out).write_text("\n".join(sorted(changed | set(added))) + "\n")
    print(f"metal_def: {faults} faults, {len(added)} held nets added to route again: {' '.join(added[:8])}")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("mode", choices=["scratch", "splice", "widen"])
    parser.add_argument("--patched", help="DEF of the patched layout")
    parser.add_argument("--nets", required=True, help="the nets that the patch changes")
    parser.add_argument("--tech-lef")
    parser.add_argument("--routed", help="the router's DEF")
    parser.add_argument("--drc", help="the router's fault report")
    parser.add_argument("--allow-high", action="store_true")
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()
    if arguments.mode != "widen" and not arguments.patched:
        parser.error(f"{arguments.mode} needs --patched")
    if arguments.mode == "scratch":
        scratch(arguments)
    elif arguments.mode == "splice":
        splice(arguments)
    else:
        widen(arguments)


if __name__ == "__main__":
    try:
        main()
    except DefError as error:
        print(f"metal_def: FAIL {error}", file=sys.stderr)
        sys.exit(1)
