# Scone-KDT reference model tests

import io
import random
import sys
from pathlib import Path

import pytest

sys.path.insert(0, str(Path(__file__).resolve().parents[2] / "model"))

import scone_kdt as kdt  # noqa: E402


def random_point(rng, span):
    return tuple(rng.randint(-span, span) for _ in range(kdt.DIMS))


def build(points, rng=None):
    engine = kdt.Engine()
    for point in points:
        parent = rng.randrange(engine.count) if rng and engine.count else 0
        status, _, _ = engine.insert(point, parent)
        assert status == kdt.STATUS_INSERTED
    return engine


def brute_nearest(points, query):
    return min((kdt.squared_distance(query, p), i) for i, p in enumerate(points))


def check_tree(engine):
    """Every node's children lie on the correct side of each ancestor's split."""
    points = [engine.read_node(i)[1] for i in range(engine.count)]

    def walk(node, depth, bounds):
        word, point = engine.read_node(node)
        assert word.valid
        assert word.dim == depth % kdt.DIMS
        for d, low, high in bounds:
            assert (low is None or point[d] >= low) and (high is None or point[d] < high)
        left, right = engine.visible_children(word, engine.count)
        seen = 1
        if left is not None:
            seen += walk(left, depth + 1, bounds + [(word.dim, None, point[word.dim])])
        if right is not None:
            seen += walk(right, depth + 1, bounds + [(word.dim, point[word.dim], None)])
        return seen

    assert walk(0, 0, []) == len(points)


# Brute-force nearest and radius

@pytest.mark.parametrize("seed", range(6))
def test_nearest_matches_brute_force(seed):
    rng = random.Random(seed)
    span = [4, 50, 32767][seed % 3]
    points = [random_point(rng, span) for _ in range(rng.randint(1, 300))]
    engine = build(points, rng)
    check_tree(engine)
    print(f"seed {seed}: {len(points)} nodes, span {span}")
    for _ in range(200):
        query = random_point(rng, span)
        node, distance, visits = engine.nearest(query)
        assert (distance, node) == brute_nearest(points, query)
        assert 1 <= visits <= len(points)


@pytest.mark.parametrize("seed", range(6))
def test_radius_matches_brute_force(seed):
    rng = random.Random(100 + seed)
    span = [4, 50, 32767][seed % 3]
    points = [random_point(rng, span) for _ in range(rng.randint(1, 300))]
    engine = build(points, rng)
    for _ in range(100):
        query = random_point(rng, span)
        squared_radius = rng.choice([0, 1, span * span, rng.randint(0, 6 * span * span), kdt.NO_POINT])
        hits, visits = engine.radius(query, squared_radius)
        expected = {i: kdt.squared_distance(query, p) for i, p in enumerate(points)
                    if kdt.squared_distance(query, p) <= squared_radius}
        assert dict(hits) == expected
        assert len(hits) == len(expected)
        assert visits >= len(hits)


def test_radius_visit_order_is_depth_first_near_first():
    # Root (0,...), left (-10,...), right (10,...): query at 1 goes right first.
    engine = build([(0,) * 6, (-10, 0, 0, 0, 0, 0), (10, 0, 0, 0, 0, 0)])
    hits, visits = engine.radius((1, 0, 0, 0, 0, 0), kdt.NO_POINT)
    assert [node for node, _ in hits] == [0, 2, 1]
    assert visits == 3
    hits, _ = engine.radius((-1, 0, 0, 0, 0, 0), 200)
    assert [node for node, _ in hits] == [0, 1, 2]


def test_nearest_ties_go_to_lower_id():
    engine = build([(5, 0, 0, 0, 0, 0), (0, 0, 0, 0, 0, 0), (10, 0, 0, 0, 0, 0), (0, 0, 0, 0, 0, 0)])
    assert engine.nearest((0, 0, 0, 0, 0, 0))[:2] == (1, 0)
    assert engine.nearest((5, 0, 0, 0, 0, 0))[:2] == (0, 0)
    assert engine.nearest((15, 0, 0, 0, 0, 0))[:2] == (2, 25)


def test_empty_tree_and_no_hit():
    engine = kdt.Engine()
    results, visits = engine.execute(kdt.Request(kdt.OP_NEAREST, 7, (1,) * 6))
    assert results == [kdt.Result(7, 0, kdt.NO_POINT, True)] and visits == 0
    engine.insert((100,) * 6, 0)
    results, visits = engine.execute(kdt.Request(kdt.OP_RADIUS, 8, (0,) * 6, 10))
    assert results == [kdt.Result(8, 0, kdt.NO_POINT, True)] and visits == 1


def test_snapshot_hides_later_nodes():
    rng = random.Random(7)
    points = [random_point(rng, 100) for _ in range(120)]
    engine = build(points, rng)
    for snapshot in (1, 2, 17, 64, 119):
        for _ in range(30):
            query = random_point(rng, 100)
            node, distance, _ = engine.nearest(query, snapshot)
            assert (distance, node) == brute_nearest(points[:snapshot], query)


# Interface cases

def test_depth_limit_chain():
    engine = kdt.Engine()
    for k in range(33):
        status, node, visits = engine.insert((k,) * 6, max(k - 1, 0))
        if k < 32:
            assert (status, node, visits) == (kdt.STATUS_INSERTED, k, k)
        else:
            assert (status, node, visits) == (kdt.STATUS_DEPTH, 0, 32)
    assert engine.count == 32
    print("33rd chain point rejected with status 3 after 32 descent visits")


def test_parent_is_stored_not_followed():
    # Node 2 names node 1 as its parent but belongs right of the root.
    engine = kdt.Engine()
    assert engine.insert((0,) * 6, 0)[:2] == (0, 0)
    assert engine.insert((-10, 0, 0, 0, 0, 0), 0)[:2] == (0, 1)
    assert engine.insert((3, 0, 0, 0, 0, 0), 1)[:2] == (0, 2)

    root = kdt.NodeWord.decode(engine.node_bank[0])
    assert (root.left_valid, root.left, root.right_valid, root.right) == (True, 1, True, 2)
    assert kdt.NodeWord.decode(engine.node_bank[1]) == kdt.NodeWord(dim=1)
    assert kdt.decode_point(engine.point_bank[2]) == ((3, 0, 0, 0, 0, 0), 1)

    results, _ = engine.execute(kdt.Request(kdt.OP_NEAREST, 1, (4, 0, 0, 0, 0, 0)))
    assert results == [kdt.Result(1, 2, 1, True)]


def test_insert_status_order():
    engine = kdt.Engine()

    # Empty tree takes any parent field and stores it
    assert engine.insert((1,) * 6, 1023) == (kdt.STATUS_INSERTED, 0, 0)
    assert kdt.decode_point(engine.point_bank[0])[1] == 1023

    # Reserved op wins over every other check
    reserved = kdt.Request(kdt.OP_RESERVED, 3, (0,) * 6, 1023)
    assert engine.execute(reserved)[0] == [kdt.Result(3, 0, kdt.STATUS_RESERVED, True)]

    # Parent not below count
    assert engine.insert((2,) * 6, 1)[:2] == (kdt.STATUS_PARENT, 0)
    assert engine.insert((2,) * 6, 0)[:2] == (kdt.STATUS_INSERTED, 1)

    # Full before parent, and full before depth
    engine.count = kdt.MAX_NODES
    assert engine.insert((2,) * 6, 5000 & kdt.ID_MASK)[:2] == (kdt.STATUS_FULL, 0)
    assert engine.execute(reserved)[0][0].distance == kdt.STATUS_RESERVED

    # Parent before depth
    chain = kdt.Engine()
    for k in range(32):
        chain.insert((k,) * 6, 0)
    assert chain.insert((40,) * 6, 32)[:2] == (kdt.STATUS_PARENT, 0)
    assert chain.insert((40,) * 6, 31)[:2] == (kdt.STATUS_DEPTH, 0)


def test_full_tree():
    rng = random.Random(3)
    engine = kdt.Engine()
    for i in range(kdt.MAX_NODES):
        assert engine.insert(random_point(rng, 30000), rng.randrange(max(i, 1)))[:2] == (0, i)
    assert engine.insert((0,) * 6, 0) == (kdt.STATUS_FULL, 0, 0)
    print(f"1024 random nodes, deepest path checked by tree walk")
    check_tree(engine)


def test_clear_keeps_memory_and_rebuilds():
    engine = build([(0,) * 6, (5,) * 6, (-5,) * 6])
    before = engine.node_read(1)
    engine.clear()
    assert engine.count == 0
    assert engine.node_read(1) == before
    assert engine.nearest((5,) * 6)[:2] == (0, kdt.NO_POINT)
    assert engine.insert((9,) * 6, 0)[:2] == (0, 0)
    assert engine.nearest((5,) * 6)[:2] == (0, 6 * 16)
    assert kdt.NodeWord.decode(engine.node_bank[0]) == kdt.NodeWord(dim=0)


def test_counters():
    engine = kdt.Engine()
    requests = [
        kdt.insert_request(1, (0,) * 6, 0),
        kdt.insert_request(2, (1,) * 6, 0),
        kdt.insert_request(3, (1,) * 6, 9),
        kdt.Request(kdt.OP_RESERVED, 4, (0,) * 6),
        kdt.Request(kdt.OP_NEAREST, 5, (1,) * 6),
        kdt.Request(kdt.OP_RADIUS, 6, (1,) * 6, 100),
    ]
    visits = sum(engine.execute(r)[1] for r in requests)
    assert visits == engine.counters.visits == 1 + 2 + 2
    assert (engine.counters.queries, engine.counters.inserts, engine.counters.rejects) == (2, 2, 2)
    snapshot = engine.counters.snapshot(cycles=77)
    assert [(snapshot >> (32 * i)) & kdt.COUNTER_MASK for i in range(5)] == [77, 5, 2, 2, 2]


# Encoding

def test_encoding_round_trip():
    rng = random.Random(11)
    for _ in range(2000):
        request = kdt.Request(rng.randrange(4), rng.randrange(1 << 16), random_point(rng, 32768)[:6],
                              rng.randrange(1 << 37))
        request = kdt.Request(request.op, request.tag,
                              tuple(max(-32768, min(32767, c)) for c in request.coords), request.argument)
        word = request.encode()
        assert word < (1 << 160)
        assert kdt.Request.decode(word) == request
        result = kdt.Result(rng.randrange(1 << 16), rng.randrange(1024), rng.randrange(1 << 37), rng.random() < 0.5)
        assert kdt.Result.decode(result.encode()) == result
        node = kdt.NodeWord(rng.randrange(6), rng.randrange(1024), rng.randrange(1024),
                            rng.random() < 0.5, rng.random() < 0.5, rng.random() < 0.5)
        assert kdt.NodeWord.decode(node.encode()) == node


def test_encoding_field_positions():
    request = kdt.insert_request(0xBEEF, (-1, 2, 0, 0, 0, -32768), 0x3FF)
    word = request.encode()
    assert word >> 158 == kdt.OP_INSERT
    assert (word >> 142) & 0xFFFF == 0xBEEF
    assert (word >> 46) & 0xFFFF == 0xFFFF
    assert (word >> 62) & 0xFFFF == 2
    assert (word >> 126) & 0xFFFF == 0x8000
    assert (word >> 9) & 0x3FF == 0x3FF and (word >> 19) & ((1 << 27) - 1) == 0
    assert kdt.Result(0x1234, 0x3FF, 5, True).encode() == 0x1234 << 48 | 0x3FF << 38 | 5 << 1 | 1
    assert kdt.NodeWord(5, 1, 2, True, False, True).encode() == 5 | 1 << 3 | 2 << 13 | 1 << 23 | 1 << 25
    point = kdt.encode_point((-1, 0, 0, 0, 0, 1), 513)
    assert point & 0xFFFF == 0xFFFF and (point >> 80) & 0xFFFF == 1 and point >> 96 == 513


def test_command_line():
    text = "\n".join([
        "# R4 case",
        "insert 1 0 0 0 0 0 0 0",
        "insert 2 -10 0 0 0 0 0 0",
        "insert 3 3 0 0 0 0 0 1",
        f"{kdt.Request(kdt.OP_NEAREST, 4, (4, 0, 0, 0, 0, 0)).encode():040x}",
        "radius 5 0 0 0 0 0 0 100",
        "node_read 2",
        "clear",
        "nearest 6 0 0 0 0 0 0",
        "counters",
    ])
    out = io.StringIO()
    kdt.run(io.StringIO(text), out)
    lines = out.getvalue().splitlines()
    results = [kdt.Result.decode(int(line, 16)) for line in lines[:7] + lines[8:9]]
    assert results == [
        kdt.Result(1, 0, 0, True), kdt.Result(2, 1, 0, True), kdt.Result(3, 2, 0, True),
        kdt.Result(4, 2, 1, True),
        kdt.Result(5, 0, 0, False), kdt.Result(5, 2, 9, False), kdt.Result(5, 1, 100, True),
        kdt.Result(6, 0, kdt.NO_POINT, True),
    ]
    node_line = lines[7].split()
    assert node_line[:2] == ["node", "2"]
    assert int(node_line[2], 16) >> 32 == kdt.encode_point((3, 0, 0, 0, 0, 0), 1)
    counters = int(lines[9].split()[1], 16)
    assert (counters >> 64) & kdt.COUNTER_MASK == 3
