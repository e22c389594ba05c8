#!/usr/bin/env python3
"""Top-level signal routing inside the fft_lane outlines of a top DEF."""

import argparse
import re
import sys
from collections import defaultdict


class ParseError(Exception):
    pass


ORIENTATIONS = {"N", "S", "E", "W", "FN", "FS", "FE", "FW"}
NET_OPTIONS = {"USE", "NONDEFAULTRULE", "SOURCE", "WEIGHT", "XTALK", "ESTCAP",
               "FREQUENCY", "ORIGINAL", "PATTERN", "SHIELDNET"}
WIRING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def read_lef(paths):
    routing_layers = []
    via_layers = {}
    macro_sizes = {}
    for path in paths:
        block = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if block is None:
                    if words[0] in ("LAYER", "VIA", "VIARULE", "MACRO", "SITE", "NONDEFAULTRULE") and len(words) > 1:
                        block = (words[0], words[1])
                        if words[0] == "VIA":
                            via_layers[words[1]] = []
                    elif words[0] in ("UNITS", "PROPERTYDEFINITIONS", "SPACING"):
                        block = (words[0], words[0])
                    continue
                kind, name = block
                if words[0] == "END" and len(words) > 1 and words[1] == name:
                    block = None
                elif kind == "LAYER" and words[:2] == ["TYPE", "ROUTING"] and name not in routing_layers:
                    routing_layers.append(name)
                elif kind == "VIA" and words[0] == "LAYER":
                    via_layers[name].append(words[1])
                elif kind == "MACRO" and words[0] == "SIZE" and name not in macro_sizes:
                    macro_sizes[name] = (float(words[1]), float(words[3]))
    via_layers = {name: [layer for layer in layers if layer in routing_layers] for name, layers in via_layers.items()}
    return routing_layers, via_layers, macro_sizes


def statements(lines, section):
    """Token lists of the statements of one DEF section, up to END section."""
    tokens = []
    for line in lines:
        words = re.findall(r'"[^"]*"|\S+', line)
        if words[:2] == ["END", section]:
            if tokens:
                raise ParseError(f"{section}: unterminated statement {' '.join(tokens[:6])}")
            return
        for word in words:
            if word == ";":
                if tokens:
                    yield tokens
                tokens = []
            else:
                tokens.append(word)
    raise ParseError(f"no END {section}")


def parse_point(tokens, index, last):
    if tokens[index] != "(":
        raise ParseError(f"expected '(' but found {tokens[index]}")
    close = tokens.index(")", index)
    values = tokens[index + 1:close]
    if len(values) not in (2, 3):
        raise ParseError(f"bad point ( {' '.join(values)} )")
    x = last[0] if values[0] == "*" else int(values[0])
    y = last[1] if values[1] == "*" else int(values[1])
    if x is None or y is None:
        raise ParseError("'*' in the first point of a path")
    return (x, y), close + 1


class Lane:
    def __init__(self, name, box, tolerance):
        self.name = name
        self.box = box
        self.inner = (box[0] + tolerance, box[1] + tolerance, box[2] - tolerance, box[3] - tolerance)
        self.wire = defaultdict(float)
        self.vias = defaultdict(int)
        self.patches = defaultdict(int)
        self.nets = defaultdict(set)

    def add_segment(self, net, layer, start, end):
        x0, y0, x1, y1 = self.inner
        if start[1] == end[1]:
            if not y0 < start[1] < y1:
                return
            low, high = sorted((start[0], end[0]))
            length = min(high, x1) - max(low, x0)
        elif start[0] == end[0]:
            if not x0 < start[0] < x1:
                return
            low, high = sorted((start[1], end[1]))
            length = min(high, y1) - max(low, y0)
        else:
            raise ParseError(f"net {net}: diagonal segment on {layer} {start} {end}")
        if length > 0:
            self.wire[layer] += length
            self.nets[layer].add(net)

    def add_via(self, net, layers, point):
        x0, y0, x1, y1 = self.inner
        if x0 < point[0] < x1 and y0 < point[1] < y1:
            for layer in layers:
                self.vias[layer] += 1
                self.nets[layer].add(net)

    def add_patch(self, net, layer, rect):
        x0, y0, x1, y1 = self.inner
        if min(rect[2], x1) > max(rect[0], x0) and min(rect[3], y1) > max(rect[1], y0):
            self.patches[layer] += 1
            self.nets[layer].add(net)


def parse_route(net, tokens, index, routing_layers, via_layers, lanes):
    """Walk one regular wiring statement from its layer name; return the index after it."""
    layer = None
    last = (None, None)
    while index < len(tokens) and tokens[index] != "+":
        token = tokens[index]
        if token == "NEW" or layer is None:
            if token == "NEW":
                index += 1
            layer = tokens[index]
            if layer not in routing_layers:
                raise ParseError(f"net {net}: unknown routing layer {layer}")
            index += 1
            while tokens[index] in ("TAPER", "TAPERRULE", "STYLE"):
                index += 1 if tokens[index] == "TAPER" else 2
            last, index = parse_point(tokens, index, (None, None))
        elif token == "(":
            point, index = parse_point(tokens, index, last)
            for lane in lanes:
                lane.add_segment(net, layer, last, point)
            last = point
        elif token == "MASK":
            index += 2
        elif token == "VIRTUAL":
            last, index = parse_point(tokens, index + 1, last)
        elif token == "RECT":
            if tokens[index + 1] != "(" or tokens[index + 6] != ")":
                raise ParseError(f"net {net}: bad RECT")
            dx0, dy0, dx1, dy1 = map(int, tokens[index + 2:index + 6])
            rect = (last[0] + dx0, last[1] + dy0, last[0] + dx1, last[1] + dy1)
            for lane in lanes:
                lane.add_patch(net, layer, rect)
            index += 7
        elif token in via_layers:
            layers = via_layers[token]
            if layer not in layers:
                raise ParseError(f"net {net}: via {token} does not reach {layer}")
            for lane in lanes:
                lane.add_via(net, layers, last)
            layer = layers[1] if layer == layers[0] else layers[0]
            index += 1
            if index < len(tokens) and tokens[index] in ORIENTATIONS:
                index += 1
        else:
            raise ParseError(f"net {net}: unknown route statement {token}")
    return index


def parse_net(tokens, routing_layers, via_layers, lanes):
    if tokens[0] != "-" or len(tokens) < 2:
        raise ParseError(f"bad net statement {' '.join(tokens[:4])}")
    net = tokens[1]
    index = 2

    # connections
    while index < len(tokens) and tokens[index] == "(":
        index = tokens.index(")", index) + 1

    # options and wiring
    routed = False
    while index < len(tokens):
        if tokens[index] != "+":
            raise ParseError(f"net {net}: unexpected {tokens[index]}")
        keyword = tokens[index + 1]
        if keyword in WIRING:
            index = parse_route(net, tokens, index + 2, routing_layers, via_layers, lanes)
            routed = True
        elif keyword in NET_OPTIONS:
            index += 3
        elif keyword == "FIXEDBUMP":
            index += 2
        else:
            raise ParseError(f"net {net}: unsupported option + {keyword}")
    return routed


def lane_box(x, y, orientation, size):
    width, height = size if orientation in ("N", "S", "FN", "FS") else size[::-1]
    return (x, y, x + width, y + height)


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("--lef", nargs="+", required=True, help="technology LEF and the lane's abstract")
    parser.add_argument("--lane-master", default="fft_lane")
    parser.add_argument("--edge-tolerance", type=float, default=0.5, help="um")
    parser.add_argument("--blocked-layers", nargs="+", default=["M1", "M2", "M3", "M4", "M5", "M6"])
    parser.add_argument("--routed", action="store_true", help="fail on a DEF whose nets carry no wiring")
    args = parser.parse_args()

    routing_layers, via_layers, macro_sizes = read_lef(args.lef)
    if not routing_layers:
        raise ParseError("no routing layer in the LEF files")
    if args.lane_master not in macro_sizes:
        raise ParseError(f"no SIZE for {args.lane_master} in the LEF files")

    # A top wire that ends on a lane pin reaches into the outline (the pins are
    # 0.384 um deep), so only routing further in than the tolerance counts.
    lanes = []
    units = None
    nets_read = False
    routed_nets = 0
    with open(args.def_file) as def_file:
        for line in def_file:
            words = line.split()
            if not words:
                continue
            if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                units = int(words[3])
            elif words[0] == "VIAS":
                for tokens in statements(def_file, "VIAS"):
                    layers = []
                    for index, token in enumerate(tokens):
                        if token == "LAYERS":
                            layers += [tokens[index + 1], tokens[index + 3]]
                        elif token in ("RECT", "POLYGON") and tokens[index + 1] in routing_layers:
                            layers.append(tokens[index + 1])
                    via_layers[tokens[1]] = sorted(set(layers), key=routing_layers.index)
            elif words[0] == "COMPONENTS":
                if units is None:
                    raise ParseError("COMPONENTS before UNITS")
                size = [value * units for value in macro_sizes[args.lane_master]]
                for tokens in statements(def_file, "COMPONENTS"):
                    if tokens[2] != args.lane_master:
                        continue
                    placed = [index for index in range(3, len(tokens) - 5)
                              if tokens[index - 1] == "+" and tokens[index] in ("PLACED", "FIXED", "COVER")]
                    if not placed:
                        raise ParseError(f"lane {tokens[1]} is not placed")
                    at = placed[0]
                    x, y = int(tokens[at + 2]), int(tokens[at + 3])
                    orientation = tokens[at + 5]
                    if orientation not in ORIENTATIONS:
                        raise ParseError(f"lane {tokens[1]}: orientation {orientation}")
                    lanes.append(Lane(tokens[1], lane_box(x, y, orientation, size), args.edge_tolerance * units))
                if not lanes:
                    raise ParseError(f"no instance of {args.lane_master}")
            elif words[0] == "NETS":
                if not lanes:
                    raise ParseError(f"no instance of {args.lane_master} before NETS")
                for tokens in statements(def_file, "NETS"):
                    routed_nets += parse_net(tokens, routing_layers, via_layers, lanes)
                nets_read = True
    if not nets_read:
        raise ParseError("no NETS section")
    if args.routed and not routed_nets:
        raise ParseError("no net carries wiring, the DEF is not routed")
    for name, layers in via_layers.items():
        if len(layers) != 2:
            raise ParseError(f"via {name} joins {layers}")

    # report
    shown = [layer for layer in routing_layers
             if layer in args.blocked_layers or any(lane.wire[layer] or lane.vias[layer] or lane.patches[layer] for lane in lanes)]
    print(f"Top routing inside {args.lane_master} outlines, {args.edge_tolerance} um in from each edge ({args.def_file})")
    print(f"{'lane':10s} {'layer':6s} {'wire_um':>10s} {'vias':>6s} {'patches':>8s} {'nets':>6s}")
    failures = []
    for lane in lanes:
        for layer in shown:
            wire = lane.wire[layer] / units
            print(f"{lane.name:10s} {layer:6s} {wire:10.2f} {lane.vias[layer]:6d} {lane.patches[layer]:8d} {len(lane.nets[layer]):6d}")
            if layer in args.blocked_layers and lane.nets[layer]:
                failures.append(f"{lane.name} {layer}")
        total = sum(lane.wire[layer] for layer in args.blocked_layers) / units
        print(f"{lane.name:10s} {'total':6s} {total:10.2f}")
    total = sum(lane.wire[layer] for lane in lanes for layer in args.blocked_layers) / units
    print(f"{len(lanes)} lanes, {total:.2f} um of top wire on {args.blocked_layers[0]} to {args.blocked_layers[-1]} inside them")
    if args.routed:
        print(f"{routed_nets} routed nets read")
    if failures:
        print(f"FAIL: top routing inside a lane on {', '.join(failures)}")
        return 1
    print(f"PASS: no top routing inside a lane on {args.blocked_layers[0]} to {args.blocked_layers[-1]}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (ParseError, OSError, ValueError, IndexError, KeyError) as error:
        print(f"FAIL: cannot check lane crossings: {error}")
        sys.exit(2)
