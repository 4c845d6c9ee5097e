#!/usr/bin/env python3
"""Scone-KDT reference model."""

import argparse
import sys
from dataclasses import dataclass, field

# Geometry
DIMS = 6
COORD_BITS = 16
MAX_NODES = 1024
NODE_ID_BITS = 10
DIST_BITS = 37
MAX_DEPTH = 31
NO_POINT = (1 << DIST_BITS) - 1

# Request ops
OP_NEAREST = 0
OP_RADIUS = 1
OP_INSERT = 2
OP_RESERVED = 3
OP_NAMES = {"nearest": OP_NEAREST, "radius": OP_RADIUS, "insert": OP_INSERT, "reserved": OP_RESERVED}

# Insert status codes
STATUS_INSERTED = 0
STATUS_FULL = 1
STATUS_PARENT = 2
STATUS_DEPTH = 3
STATUS_RESERVED = 4

# Request fields
REQ_OP_LSB = 158
REQ_TAG_LSB = 142
REQ_COORD_LSB = 46
REQ_ARG_LSB = 9
REQ_ARG_BITS = 37
REQ_PARENT_LSB = 9

# Result fields
RES_TAG_LSB = 48
RES_NODE_LSB = 38
RES_DIST_LSB = 1

# Node word fields
NODE_DIM_LSB = 0
NODE_LEFT_LSB = 3
NODE_RIGHT_LSB = 13
NODE_LEFT_VALID = 23
NODE_RIGHT_VALID = 24
NODE_VALID = 25

# Point word fields
POINT_PARENT_LSB = 96

# Ring commands
CMD_CLEAR = 1
CMD_SNAPSHOT = 2
CMD_NODE_READ = 3

ID_MASK = (1 << NODE_ID_BITS) - 1
COORD_MASK = (1 << COORD_BITS) - 1
COUNTER_MASK = (1 << 32) - 1


def field_of(word, lsb, width):
    return (word >> lsb) & ((1 << width) - 1)


def to_signed(value, width=COORD_BITS):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


# Words and messages

@dataclass(frozen=True)
class NodeWord:
    dim: int = 0
    left: int = 0
    right: int = 0
    left_valid: bool = False
    right_valid: bool = False
    valid: bool = True

    def encode(self):
        return (
            (self.dim & 7) << NODE_DIM_LSB
            | (self.left & ID_MASK) << NODE_LEFT_LSB
            | (self.right & ID_MASK) << NODE_RIGHT_LSB
            | int(self.left_valid) << NODE_LEFT_VALID
            | int(self.right_valid) << NODE_RIGHT_VALID
            | int(self.valid) << NODE_VALID
        )

    @classmethod
    def decode(cls, word):
        return cls(
            dim=field_of(word, NODE_DIM_LSB, 3),
            left=field_of(word, NODE_LEFT_LSB, NODE_ID_BITS),
            right=field_of(word, NODE_RIGHT_LSB, NODE_ID_BITS),
            left_valid=bool(field_of(word, NODE_LEFT_VALID, 1)),
            right_valid=bool(field_of(word, NODE_RIGHT_VALID, 1)),
            valid=bool(field_of(word, NODE_VALID, 1)),
        )


def encode_point(coords, parent):
    word = 0
    for d, value in enumerate(coords):
        word |= (value & COORD_MASK) << (COORD_BITS * d)
    return word | (parent & ID_MASK) << POINT_PARENT_LSB


def decode_point(word):
    coords = tuple(to_signed(field_of(word, COORD_BITS * d, COORD_BITS)) for d in range(DIMS))
    return coords, field_of(word, POINT_PARENT_LSB, NODE_ID_BITS)


@dataclass(frozen=True)
class Request:
    op: int
    tag: int
    coords: tuple
    argument: int = 0

    @property
    def parent(self):
        return field_of(self.argument, REQ_PARENT_LSB - REQ_ARG_LSB, NODE_ID_BITS)

    def encode(self):
        word = (self.op & 3) << REQ_OP_LSB | (self.tag & 0xFFFF) << REQ_TAG_LSB
        for d, value in enumerate(self.coords):
            word |= (value & COORD_MASK) << (REQ_COORD_LSB + COORD_BITS * d)
        return word | (self.argument & NO_POINT) << REQ_ARG_LSB

    @classmethod
    def decode(cls, word):
        coords = tuple(
            to_signed(field_of(word, REQ_COORD_LSB + COORD_BITS * d, COORD_BITS)) for d in range(DIMS)
        )
        return cls(
            op=field_of(word, REQ_OP_LSB, 2),
            tag=field_of(word, REQ_TAG_LSB, 16),
            coords=coords,
            argument=field_of(word, REQ_ARG_LSB, REQ_ARG_BITS),
        )


def insert_request(tag, coords, parent):
    return Request(OP_INSERT, tag, tuple(coords), (parent & ID_MASK) << (REQ_PARENT_LSB - REQ_ARG_LSB))


@dataclass(frozen=True)
class Result:
    tag: int
    node: int
    distance: int
    last: bool

    def encode(self):
        return (
            (self.tag & 0xFFFF) << RES_TAG_LSB
            | (self.node & ID_MASK) << RES_NODE_LSB
            | (self.distance & NO_POINT) << RES_DIST_LSB
            | int(self.last)
        )

    @classmethod
    def decode(cls, word):
        return cls(
            tag=field_of(word, RES_TAG_LSB, 16),
            node=field_of(word, RES_NODE_LSB, NODE_ID_BITS),
            distance=field_of(word, RES_DIST_LSB, DIST_BITS),
            last=bool(word & 1),
        )


def squared_distance(a, b):
    return sum((x - y) * (x - y) for x, y in zip(a, b))


@dataclass
class Counters:
    visits: int = 0
    queries: int = 0
    inserts: int = 0
    rejects: int = 0

    def snapshot(self, cycles=0):
        # Pack as the ring returns it, cycles in [31:0].
        fields = (cycles, self.visits, self.queries, self.inserts, self.rejects)
        return sum((value & COUNTER_MASK) << (32 * i) for i, value in enumerate(fields))


@dataclass
class Engine:
    node_bank: list = field(default_factory=lambda: [None] * MAX_NODES)
    point_bank: list = field(default_factory=lambda: [None] * MAX_NODES)
    count: int = 0
    counters: Counters = field(default_factory=Counters)

    # Memory access

    def read_node(self, node):
        return NodeWord.decode(self.node_bank[node]), decode_point(self.point_bank[node])[0]

    def visible_children(self, word, snapshot):
        left = word.left if word.left_valid and word.left < snapshot else None
        right = word.right if word.right_valid and word.right < snapshot else None
        return left, right

    # Insert

    def insert(self, coords, parent):
        """Return (status, node id, visits)."""
        if self.count >= MAX_NODES:
            return STATUS_FULL, 0, 0
        if self.count > 0 and parent >= self.count:
            return STATUS_PARENT, 0, 0

        # Descend along the near path to the first empty slot
        visits = 0
        attach = None
        depth = 0
        if self.count > 0:
            node = 0
            while True:
                word, point = self.read_node(node)
                visits += 1
                go_left = coords[word.dim] - point[word.dim] < 0
                left, right = self.visible_children(word, self.count)
                child = left if go_left else right
                depth += 1
                if child is None:
                    attach = (node, word, go_left)
                    break
                node = child
        if depth > MAX_DEPTH:
            return STATUS_DEPTH, 0, visits

        # Write node word, point word, then the parent's word
        new_id = self.count
        self.node_bank[new_id] = NodeWord(dim=depth % DIMS).encode()
        self.point_bank[new_id] = encode_point(coords, parent)
        if attach is not None:
            node, word, go_left = attach
            if go_left:
                updated = NodeWord(word.dim, new_id, word.right, True, word.right_valid, word.valid)
            else:
                updated = NodeWord(word.dim, word.left, new_id, word.left_valid, True, word.valid)
            self.node_bank[node] = updated.encode()
        self.count += 1
        return STATUS_INSERTED, new_id, visits

    # Search

    def search(self, query, limit_of, snapshot, on_visit):
        """Depth-first, near child first; limit_of() gives the pruning limit."""
        visits = 0
        stack = []
        node = 0 if snapshot > 0 else None
        while True:
            if node is None:
                while stack and stack[-1][1] > limit_of():
                    stack.pop()
                if not stack:
                    return visits
                node = stack.pop()[0]
            word, point = self.read_node(node)
            visits += 1
            on_visit(node, squared_distance(query, point))
            diff = query[word.dim] - point[word.dim]
            left, right = self.visible_children(word, snapshot)
            near, far = (left, right) if diff < 0 else (right, left)
            if far is not None:
                stack.append((far, diff * diff))
            node = near

    def nearest(self, query, snapshot=None):
        """Return (node id, squared distance, visits)."""
        snapshot = self.count if snapshot is None else snapshot
        best = [NO_POINT, 0]

        def on_visit(node, distance):
            if (distance, node) < (best[0], best[1]):
                best[0], best[1] = distance, node

        visits = self.search(query, lambda: best[0], snapshot, on_visit)
        return best[1], best[0], visits

    def radius(self, query, squared_radius, snapshot=None):
        """Return ([(node id, squared distance)] in visit order, visits)."""
        snapshot = self.count if snapshot is None else snapshot
        hits = []

        def on_visit(node, distance):
            if distance <= squared_radius:
                hits.append((node, distance))

        visits = self.search(query, lambda: squared_radius, snapshot, on_visit)
        return hits, visits

    # Ring commands

    def clear(self):
        self.count = 0

    def node_read(self, node):
        """Return {point word, node word}, or None for a word never written."""
        node &= ID_MASK
        if self.node_bank[node] is None or self.point_bank[node] is None:
            return None
        return self.point_bank[node] << 32 | self.node_bank[node]

    # Requests

    def execute(self, request):
        """Run one request at its dispatch and return (results, visits)."""
        if request.op == OP_RESERVED:
            self.counters.rejects += 1
            return [Result(request.tag, 0, STATUS_RESERVED, True)], 0

        if request.op == OP_INSERT:
            status, node, visits = self.insert(request.coords, request.parent)
            self.counters.visits += visits
            if status == STATUS_INSERTED:
                self.counters.inserts += 1
            else:
                self.counters.rejects += 1
            return [Result(request.tag, node, status, True)], visits

        self.counters.queries += 1
        if request.op == OP_NEAREST:
            node, distance, visits = self.nearest(request.coords)
            self.counters.visits += visits
            return [Result(request.tag, node, distance, True)], visits

        hits, visits = self.radius(request.coords, request.argument)
        self.counters.visits += visits
        if not hits:
            return [Result(request.tag, 0, NO_POINT, True)], visits
        last = len(hits) - 1
        return [Result(request.tag, node, distance, i == last) for i, (node, distance) in enumerate(hits)], visits


# Command-line front end

def parse_line(line):
    """Return ("request", Request), (command, argument) or None for a blank line."""
    text = line.split("#", 1)[0].split("//", 1)[0].strip()
    if not text:
        return None
    words = text.split()
    head = words[0].lower()
    if len(words) == 1 and head not in ("clear", "counters"):
        return "request", Request.decode(int(head, 16))
    if head == "clear":
        return "clear", None
    if head == "counters":
        return "counters", None
    if head == "node_read":
        return "node_read", int(words[1], 0)
    if head not in OP_NAMES:
        raise ValueError(f"unknown line: {line.strip()}")
    op = OP_NAMES[head]
    tag = int(words[1], 0)
    coords = tuple(int(w, 0) for w in words[2:2 + DIMS])
    if len(coords) != DIMS:
        raise ValueError(f"need {DIMS} coordinates: {line.strip()}")
    extra = int(words[2 + DIMS], 0) if len(words) > 2 + DIMS else 0
    if op == OP_INSERT:
        return "request", insert_request(tag, coords, extra)
    return "request", Request(op, tag, coords, extra)


def run(lines, out, decoded=False):
    engine = Engine()
    for number, line in enumerate(lines, 1):
        try:
            parsed = parse_line(line)
        except (ValueError, IndexError) as error:
            raise SystemExit(f"line {number}: {error}")
        if parsed is None:
            continue
        kind, value = parsed
        if kind == "clear":
            engine.clear()
        elif kind == "counters":
            snapshot = engine.counters.snapshot()
            out.write(f"counters {snapshot:040x}\n")
        elif kind == "node_read":
            data = engine.node_read(value)
            text = "x" * 40 if data is None else f"{data:040x}"
            out.write(f"node {value} {text}\n")
        else:
            results, _ = engine.execute(value)
            for result in results:
                line_out = f"{result.encode():016x}"
                if decoded:
                    line_out += (
                        f"  // tag {result.tag} node {result.node}"
                        f" distance {result.distance} last {int(result.last)}"
                    )
                out.write(line_out + "\n")
    return engine


def main(argv=None):
    parser = argparse.ArgumentParser(description="Print the expected result lines for a request file.")
    parser.add_argument("requests", help="request file, or - for standard input")
    parser.add_argument("--decoded", action="store_true", help="append the decoded fields to each result")
    args = parser.parse_args(argv)
    if args.requests == "-":
        run(sys.stdin, sys.stdout, args.decoded)
    else:
        with open(args.requests) as handle:
            run(handle, sys.stdout, args.decoded)


if __name__ == "__main__":
    main()
