#!/usr/bin/env python3
"""Turns every net of a routed DEF that has wiring into a special net with the same shapes, so that
the router holds it; nets without wiring stay regular and are the only ones it routes."""

import argparse
import sys

ORIENTS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}


def read_tech(lef_file):
    """Default width and spacing of each routing layer in microns, and the layers of each via."""
    widths = {}
    spacings = {}
    via_layers = {}
    layer = None
    via = None
    layer_type = None
    for line in open(lef_file):
        words = line.split()
        if not words:
            continue
        if words[0] == "LAYER" and layer is None and via is None and len(words) == 2:
            layer, layer_type = words[1], None
        elif words[0] == "VIA" and layer is None and via is None:
            via = words[1]
            via_layers[via] = []
        elif words[0] == "END" and len(words) == 2 and words[1] in (layer, via):
            layer = via = None
        elif layer and words[0] == "TYPE" and layer_type is None:
            layer_type = words[1]
        elif layer and layer_type == "ROUTING" and words[0] == "WIDTH" and layer not in widths:
            widths[layer] = float(words[1])
        elif (layer and layer_type == "ROUTING" and words[0] == "SPACING" and len(words) >= 3
              and words[2] == ";" and layer not in spacings):
            spacings[layer] = float(words[1])
        elif via and words[0] == "LAYER":
            via_layers[via].append(words[1])
    return widths, spacings, via_layers


def tokens_of(text):
    return text.replace(";", " ; ").split()


class Net:
    """One NETS statement: name, connections, options and its wiring turned into rectangles."""

    def __init__(self, words, tech):
        self.tech = tech
        self.name = words[1]
        self.connections = []
        self.options = []
        self.wiring = []
        self.rule = None
        i = 2
        while words[i] == "(":
            end = words.index(")", i)
            self.connections.append(" ".join(words[i:end + 1]))
            i = end + 1
        while words[i] != ";":
            if words[i] != "+":
                raise ValueError(f"{self.name}: unexpected '{words[i]}'")
            key = words[i + 1]
            end = i + 2
            while words[end] not in ("+", ";"):
                end += 1
            if key in ("ROUTED", "FIXED", "COVER"):
                self.wiring.append((key, words[i + 2:end]))
            elif key == "NONDEFAULTRULE":
                self.rule = words[i + 2]
            elif key in ("USE", "SOURCE", "WEIGHT", "PROPERTY"):
                self.options.append(" ".join(words[i:end]))
            else:
                raise ValueError(f"{self.name}: '+ {key}' cannot be held as special wiring")
            i = end

    def width(self, layer, taper):
        rules = self.tech["rules"]
        rule = taper if taper is not None else self.rule
        if rule and layer in rules.get(rule, {}):
            return rules[rule][layer]
        if rule and rule not in rules:
            raise ValueError(f"{self.name}: unknown rule {rule}")
        return self.tech["widths"][layer]

    def other_layer(self, via, layer):
        layers = [name for name in self.tech["via_layers"].get(via, []) if name in self.tech["widths"]]
        if len(layers) != 2 or layer not in layers:
            raise ValueError(f"{self.name}: via {via} does not connect {layer}")
        return layers[1] if layers[0] == layer else layers[0]

    def shapes(self):
        """Rectangles (layer, xl, yl, xh, yh, mask) and vias (layer, x, y, name, mask) of every path."""
        rects = []
        vias = []
        for _, words in self.wiring:
            paths = []
            start = 0
            for i, word in enumerate(words):
                if word == "NEW":
                    paths.append(words[start:i])
                    start = i + 1
            paths.append(words[start:])
            for path in paths:
                self.read_path(path, rects, vias)
        return rects, vias

    def read_path(self, words, rects, vias):
        layer = words[0]
        i = 1
        taper = None
        if words[i] == "TAPER":
            taper = ""
            i += 1
        elif words[i] == "TAPERRULE":
            taper = words[i + 1]
            i += 2
        if words[i] == "STYLE":
            raise ValueError(f"{self.name}: wire styles are not supported")
        point = None
        extension = None
        virtual = False
        mask = None
        while i < len(words):
            word = words[i]
            if word == "(":
                end = words.index(")", i)
                values = words[i + 1:end]
                x = point[0] if values[0] == "*" else int(values[0])
                y = point[1] if values[1] == "*" else int(values[1])
                new_extension = int(values[2]) if len(values) > 2 else None
                if point is not None and not virtual:
                    rects.append(self.segment(layer, taper, point, extension, (x, y), new_extension, mask))
                point, extension = (x, y), new_extension
                virtual = False
                mask = None
                i = end + 1
            elif word == "MASK":
                mask = words[i + 1]
                i += 2
            elif word == "VIRTUAL":
                virtual = True
                i += 1
            elif word == "RECT":
                dx0, dy0, dx1, dy1 = (int(value) for value in words[i + 2:i + 6])
                rects.append((layer, point[0] + dx0, point[1] + dy0, point[0] + dx1, point[1] + dy1, mask))
                mask = None
                i += 7
            else:
                if i + 1 < len(words) and words[i + 1] in ORIENTS:
                    raise ValueError(f"{self.name}: rotated via {word} is not supported")
                vias.append((layer, point[0], point[1], word, mask))
                layer = self.other_layer(word, layer)
                mask = None
                i += 1

    def segment(self, layer, taper, start, start_extension, end, end_extension, mask):
        # A regular wire runs half its width past each end point unless the point gives
        # its own extension.
        width = self.width(layer, taper)
        half = width // 2
        if width % 2:
            raise ValueError(f"{self.name}: odd wire width {width} on {layer}")
        start_extension = half if start_extension is None else start_extension
        end_extension = half if end_extension is None else end_extension
        if start > end:
            start, end = end, start
            start_extension, end_extension = end_extension, start_extension
        (x0, y0), (x1, y1) = start, end
        if y0 == y1:
            return (layer, x0 - start_extension, y0 - half, x1 + end_extension, y0 + half, mask)
        if x0 == x1:
            return (layer, x0 - half, y0 - start_extension, x0 + half, y1 + end_extension, mask)
        raise ValueError(f"{self.name}: diagonal segment on {layer}")

    def spacing_strips(self, layers):
        """Strips beside each wire of a net with a non-default rule, as wide as its rule's spacing
        exceeds the layer's, on the given layers. A held net is special, and the router keeps
        only the default spacing to special wiring, so without them new wires run beside the
        clock trunk at half its rule's spacing (ECO 1 on run P11: 2.4 fF on clknet_0_clk_root,
        6 to 9 ps later at a third of the registers)."""
        if not self.rule:
            return []
        spacing = self.tech["rule_spacings"].get(self.rule, {})
        strips = []
        rects, _ = self.shapes()
        for layer, xl, yl, xh, yh, _ in rects:
            if layer not in layers or layer not in spacing:
                continue
            extra = spacing[layer] - self.tech["spacings"][layer]
            if extra <= 0:
                continue
            if xh - xl >= yh - yl:
                strips.append((layer, xl, yh, xh, yh + extra))
                strips.append((layer, xl, yl - extra, xh, yl))
            else:
                strips.append((layer, xh, yl, xh + extra, yh))
                strips.append((layer, xl - extra, yl, xl, yh))
        return strips

    def special(self):
        """The net as a SPECIALNETS statement."""
        rects, vias = self.shapes()
        kind = self.wiring[0][0]
        lines = [f"    - {self.name} " + " ".join(self.connections + self.options)]
        paths = []
        for layer, xl, yl, xh, yh, mask in rects:
            paths.append(rect_path(self.name, layer, xl, yl, xh, yh, mask))
        for layer, x, y, via, mask in vias:
            mask_text = f"MASK {mask} " if mask else ""
            paths.append(f"{layer} 0 ( {x} {y} ) {mask_text}{via}")
        for index, path in enumerate(paths):
            lines.append(f"      + {kind} {path}" if index == 0 else f"      NEW {path}")
        lines.append("      ;")
        return lines, len(rects), len(vias)


def rect_path(name, layer, xl, yl, xh, yh, mask):
    # The router extends special wires of shape NONE by half a width at each end, so every
    # rectangle is written as an exact path of another shape, centred on an even width.
    mask_text = f"MASK {mask} " if mask else ""
    horizontal = f"{layer} {yh - yl} + SHAPE COREWIRE ( {xl} {(yl + yh) // 2} ) {mask_text}( {xh} {(yl + yh) // 2} )"
    vertical = f"{layer} {xh - xl} + SHAPE COREWIRE ( {(xl + xh) // 2} {yl} ) {mask_text}( {(xl + xh) // 2} {yh} )"
    even = [path for path, width in ((horizontal, yh - yl), (vertical, xh - xl)) if width % 2 == 0]
    if xh - xl < yh - yl:
        even.reverse()
    if even:
        return even[0]
    raise ValueError(f"{name}: rectangle ({xl} {yl}) ({xh} {yh}) on {layer} is odd in both directions")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--rule-layers", default="",
                        help="layers, comma-separated, on which held nets keep their rule's spacing")
    parser.add_argument("source", help="routed DEF")
    parser.add_argument("target", help="DEF with held nets as special nets")
    args = parser.parse_args()

    widths, spacings, via_layers = read_tech(args.lef)
    rule_layers = [name for name in args.rule_layers.split(",") if name]
    lines = open(args.source).read().split("\n")
    dbu = None
    for line in lines:
        if line.startswith("UNITS DISTANCE MICRONS"):
            dbu = int(line.split()[3])
            break
    tech = {
        "widths": {layer: round(width * dbu) for layer, width in widths.items()},
        "spacings": {layer: round(spacing * dbu) for layer, spacing in spacings.items()},
        "via_layers": dict(via_layers),
        "rules": {},
        "rule_spacings": {},
    }

    # vias and rules of the DEF itself
    section = None
    rule = None
    for line in lines:
        words = tokens_of(line)
        if not words:
            continue
        if words[0] in ("VIAS", "NONDEFAULTRULES"):
            section = words[0]
        elif words[0] == "END" and len(words) > 1 and words[1] == section:
            section = None
        elif words[0] in ("COMPONENTS", "SPECIALNETS", "NETS"):
            break
        elif section == "VIAS" and words[0] == "-":
            names = [words[i + 1] for i, word in enumerate(words[:-1]) if word == "RECT"]
            if "LAYERS" in words:
                index = words.index("LAYERS")
                names = words[index + 1:index + 4]
            tech["via_layers"][words[1]] = sorted(set(names), key=lambda name: names.index(name))
        elif section == "NONDEFAULTRULES" and words[0] == "-":
            rule = words[1]
            tech["rules"][rule] = {}
            tech["rule_spacings"][rule] = {}
        elif section == "NONDEFAULTRULES" and words[0] == "+" and words[1] == "LAYER" and "WIDTH" in words:
            tech["rules"][rule][words[2]] = int(words[words.index("WIDTH") + 1])
            if "SPACING" in words:
                tech["rule_spacings"][rule][words[2]] = int(words[words.index("SPACING") + 1])

    # sections around the nets
    begin_special = end_special = begin_nets = end_nets = None
    for index, line in enumerate(lines):
        if line.startswith("BLOCKAGES "):
            sys.exit("def_hold: the DEF has blockages already, which this script does not merge")
        if line.startswith("SPECIALNETS "):
            begin_special = index
        elif line.startswith("END SPECIALNETS"):
            end_special = index
        elif line.startswith("NETS "):
            begin_nets = index
        elif line.startswith("END NETS"):
            end_nets = index
    if begin_nets is None or end_nets is None:
        sys.exit("def_hold: no NETS section")

    held = []
    strips = []
    regular = []
    held_count = regular_count = rect_count = via_count = 0
    statement = []
    words = []
    for line in lines[begin_nets + 1:end_nets]:
        statement.append(line)
        words.extend(tokens_of(line))
        if not words or words[-1] != ";":
            continue
        net = Net(words, tech)
        if net.wiring:
            strips.extend(net.spacing_strips(rule_layers))
            text, rects, vias = net.special()
            held.extend(text)
            held_count += 1
            rect_count += rects
            via_count += vias
        else:
            regular.extend(statement)
            regular_count += 1
        statement = []
        words = []

    # The strips go in as routing blockages ahead of the special nets.
    blockages = [f"BLOCKAGES {len(strips)} ;"]
    blockages += [f"    - LAYER {layer} RECT ( {xl} {yl} ) ( {xh} {yh} ) ;" for layer, xl, yl, xh, yh in strips]
    blockages.append("END BLOCKAGES")
    blockage_text = "\n".join(blockages) + "\n" if strips else ""
    with open(args.target, "w") as out:
        if begin_special is None:
            out.write("\n".join(lines[:begin_nets]) + "\n")
            out.write(blockage_text)
            out.write(f"SPECIALNETS {held_count} ;\n")
            special_count = held_count
        else:
            special_count = int(lines[begin_special].split()[1]) + held_count
            out.write("\n".join(lines[:begin_special]) + "\n")
            out.write(blockage_text)
            out.write(f"SPECIALNETS {special_count} ;\n")
            out.write("\n".join(lines[begin_special + 1:end_special]) + "\n")
        out.write("\n".join(held) + "\n")
        out.write("END SPECIALNETS\n")
        if begin_special is not None:
            out.write("\n".join(lines[end_special + 1:begin_nets]) + "\n")
        out.write(f"NETS {regular_count} ;\n")
        if regular:
            out.write("\n".join(regular) + "\n")
        out.write("\n".join(lines[end_nets:]))
    print(f"def_hold: {held_count} nets held as special wiring ({rect_count} rectangles, {via_count} vias), "
          f"{regular_count} nets left regular, {len(strips)} spacing strips beside nets with a rule "
          f"on {','.join(rule_layers) or 'no layer'}")


if __name__ == "__main__":
    main()
