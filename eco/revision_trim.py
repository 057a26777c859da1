#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# revision_trim.py  Wire left open by a removed pin, cut back
# ----------------------------------------------------------------------------

import argparse
import re
import sys

ENTRY = re.compile(r"^(\s*-\s+(\S+))(.*?;)\s*$", re.S | re.M)
POINT = re.compile(r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+(-?\d+))?\s*\)")
VIA = re.compile(r"^VIA(\d)(\d)")


class Unreadable(Exception):
    pass


# ----------------------------------------------------------------------------
# Pieces of a routed net
# ----------------------------------------------------------------------------

class Piece:
    """One ROUTED or NEW item: a wire from point to point on one layer, a
    via at a point, or a patch at a point."""

    def __init__(self, text):
        self.text = text
        body = re.sub(r"^\+?\s*(ROUTED|NEW)\s+", "", text.strip())
        fields = body.split()
        self.layer = fields[0]
        self.points = []
        x = y = None
        for px, py, _ in POINT.findall(body):
            x = x if px == "*" else int(px)
            y = y if py == "*" else int(py)
            if x is None or y is None:
                raise Unreadable(f"unreadable point in {text.strip()}")
            self.points.append((x, y))
        tail = POINT.sub(" ", body[len(self.layer):]).split()
        self.patch = "RECT" in tail
        self.via = None
        words = [word for word in tail if word not in ("RECT",) and not re.match(r"^-?\d+$", word)]
        if not self.patch and words:
            match = VIA.match(words[-1])
            if not match or len(words) != 1:
                raise Unreadable(f"unread words in {text.strip()}")
            self.via = (f"M{match.group(1)}", f"M{match.group(2)}")
        self.segment = len(self.points) >= 2
        if not self.points or len(self.points) > 2 or (self.patch and self.via):
            raise Unreadable(f"unread shape in {text.strip()}")
        if not self.segment and not self.via and not self.patch:
            raise Unreadable(f"a point with no wire, via or patch in {text.strip()}")
        if self.segment and self.via and self.layer not in self.via:
            raise Unreadable(f"a via that does not reach its wire's layer in {text.strip()}")

    def layers(self):
        """Mask layers that the piece draws on."""
        layers = {self.layer} if self.segment or self.patch else set()
        if self.via:
            layers.add(f"V{self.via[0][1:]}")
        return layers

    def nodes(self):
        """Ends through which the piece joins others, as (layer, x, y)."""
        if self.patch:
            return []
        if self.segment and self.via:
            # a wire that ends in a via joins others at its start and on
            # the via's far layer
            x, y = self.points[-1]
            return [(self.layer, *self.points[0])] + [(layer, x, y) for layer in self.via if layer != self.layer]
        if self.segment:
            return [(self.layer, x, y) for x, y in (self.points[0], self.points[-1])]
        x, y = self.points[-1]
        return [(layer, x, y) for layer in self.via]

    def touches(self, node):
        """True when the node lies on the piece, ends and inner points alike."""
        layer, x, y = node
        if self.patch:
            return False
        if self.via and (layer, x, y) in [(via_layer, *self.points[-1]) for via_layer in self.via]:
            return True
        if not self.segment or layer != self.layer:
            return False
        (x0, y0), (x1, y1) = self.points[0], self.points[-1]
        return min(x0, x1) <= x <= max(x0, x1) and min(y0, y1) <= y <= max(y0, y1) and (x0 == x1 or y0 == y1)


def split_pieces(routing):
    items = re.split(r"(?=\+\s*ROUTED\s)|(?=\bNEW\s)", routing)
    return [item for item in items if re.match(r"^\+?\s*(ROUTED|NEW)\s", item.strip())]


# ----------------------------------------------------------------------------
# Trim
# ----------------------------------------------------------------------------

def trim(pieces, pins, allowed):
    """Removes, until none is left, every piece on an allowed layer with an
    end that joins no other piece and no pin. A piece on another layer
    stays, and so does what it holds."""
    alive = list(pieces)
    while True:
        removed = False
        for piece in list(alive):
            if piece.patch or not piece.layers() <= allowed:
                continue
            for node in piece.nodes():
                others = any(other is not piece and other.touches(node) for other in alive)
                held = node[0] == "M1" and any(x0 <= node[1] <= x1 and y0 <= node[2] <= y1
                                                for x0, y0, x1, y1 in pins)
                if not others and not held:
                    alive.remove(piece)
                    removed = True
                    break
        if not removed:
            break

    # A patch goes with the last piece of its layer at its point.
    result = []
    for piece in alive:
        if piece.patch:
            x, y = piece.points[0]
            if not any(other is not piece and not other.patch and other.touches((piece.layer, x, y))
                       for other in alive):
                continue
        result.append(piece)
    return result


def open_ends(pieces, pins, allowed):
    """Ends of wire on an allowed metal layer that join no other piece and
    no pin."""
    ends = []
    for piece in pieces:
        if piece.patch:
            continue
        for node in piece.nodes():
            if node[0] not in allowed:
                continue
            others = any(other is not piece and other.touches(node) for other in pieces)
            held = node[0] == "M1" and any(x0 <= node[1] <= x1 and y0 <= node[2] <= y1 for x0, y0, x1, y1 in pins)
            if not others and not held:
                ends.append(node)
    return ends


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("source", help="edited DEF")
    parser.add_argument("pins", help="the nets to trim and the pins that stay on each, as NET PIN X0 Y0 X1 Y1")
    parser.add_argument("output")
    parser.add_argument("--allowed", default="M2,M3,M4,V1,V2,V3", help="layers that may change")
    parser.add_argument("--stubs", required=True, help="open ends of the nets that keep wire on other layers")
    args = parser.parse_args()
    allowed = set(args.allowed.split(","))

    pins = {}
    try:
        for number, line in enumerate(open(args.pins), 1):
            fields = line.split()
            if len(fields) != 6:
                raise Unreadable(f"{args.pins}:{number}: expected NET PIN X0 Y0 X1 Y1")
            pins.setdefault(fields[0], []).append((fields[1],) + tuple(int(value) for value in fields[2:]))
        with open(args.source) as handle:
            text = handle.read()
        start = text.find("\nNETS ")
        end = text.find("\nEND NETS", start)
        if start < 0 or end < 0:
            raise Unreadable(f"no NETS section in {args.source}")

        edits = []
        stubs = []
        found = set()
        for match in ENTRY.finditer(text, start, end):
            name = match.group(2)
            if name not in pins:
                continue
            found.add(name)
            body = match.group(3)
            cut = re.search(r"\+\s*ROUTED\s", body)
            if not cut:
                continue
            head, routing = body[:cut.start()], body[cut.start():].rstrip().rstrip(";")
            pieces = [Piece(item) for item in split_pieces(routing)]
            kept = trim(pieces, [pin[1:] for pin in pins[name]], allowed)
            if any(not piece.layers() <= allowed for piece in kept):
                stubs.append((name, kept))
            lines = [head.rstrip()]
            for index, piece in enumerate(kept):
                words = re.sub(r"^\+?\s*(ROUTED|NEW)\s+", "", piece.text.strip())
                lines.append(f"      {'+ ROUTED' if index == 0 else 'NEW'} {words}")
            edits.append((match.start(3), match.end(3), "\n".join(lines).rstrip() + " ;"))
            dropped = {layer for piece in pieces if piece not in kept for layer in piece.layers()}
            print(f"{name}: {len(pieces) - len(kept)} of {len(pieces)} pieces cut"
                  f"{' on ' + ' '.join(sorted(dropped)) if dropped else ''}, {len(kept)} kept")
        missing = set(pins) - found
        if missing:
            raise Unreadable(f"nets not in {args.source}: {' '.join(sorted(missing))}")
    except (OSError, ValueError, Unreadable) as error:
        print(f"FAIL: {error}")
        return 1

    # A net that keeps wire on a layer that may not change is routed only
    # from its new pins to the open ends of that wire, and the pins that
    # the wire already reaches stay out of that route.
    with open(args.stubs, "w") as handle:
        for name, kept in stubs:
            ends = open_ends(kept, [pin[1:] for pin in pins[name]], allowed)
            if not ends:
                print(f"FAIL: {name} keeps wire on other layers with no open end on {args.allowed}")
                return 1
            for layer, x, y in ends:
                handle.write(f"{name} end {layer} {x} {y}\n")
            for pin, x0, y0, x1, y1 in pins[name]:
                if any(node[0] == "M1" and x0 <= node[1] <= x1 and y0 <= node[2] <= y1
                       for piece in kept for node in piece.nodes()):
                    handle.write(f"{name} reached {pin}\n")
            print(f"{name}: keeps wire on {' '.join(sorted(set().union(*(p.layers() for p in kept)) - allowed))}, "
                  f"open ends {' '.join(f'{l} {x} {y}' for l, x, y in ends)}")

    for begin, finish, new in sorted(edits, reverse=True):
        text = text[:begin] + new + text[finish:]
    with open(args.output, "w") as handle:
        handle.write(text)
    print(f"trimmed {len(edits)} nets into {args.output}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
