#!/usr/bin/env python3
"""Ray traversal unit reference model"""

import heapq
import os
import struct
import sys

MASK = 0xFFFFFFFF
LEAF_START = 1365
STACK_DEPTH = 4
SLICES = 4
BIN_SLOTS = 16

CASE_DIR = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
GENERATOR = "model/rtu_model.py"

# Line kinds of a rays file
KIND_PHASE = 1
KIND_RAY = 2

# Phase flags
FLAG_FLUSH = 1
FLAG_POOLS = 2
FLAG_ALL_FULL = 4
FLAG_DRAIN = 8
FLAG_HOLD = 16
FLAG_ALL_TAGS = 32
FLAG_ROUNDS = 64
FLAG_SPAN = 128

# Node cache hold modes of the L1 model
HOLD_NONE = 0
HOLD_SET = 1
HOLD_NODE = 2

# Release orders of a held set
ORDER_ARRIVAL = 0
ORDER_REVERSE = 1
ORDER_ROTATE = 2

# Retirement ready patterns
READY_ALWAYS = 0
READY_RANDOM = 1
READY_TOGGLE = 2
READY_STALLS = 3
READY_SPARSE = 4

POOL_ANY = 4
POOL_GAP = 4

# Roles of a ray whose result at its hold node is returned in a fixed order
PAIR_NONE = 0
PAIR_FIRST = 1
PAIR_SECOND = 2


# BVH and intersection function

def mix(x):
    x &= MASK
    x ^= x >> 16
    x = (x * 0x7FEB352D) & MASK
    x ^= x >> 15
    x = (x * 0x846CA68B) & MASK
    x ^= x >> 16
    return x


def is_leaf(node):
    return node >= LEAF_START


def child_mask(node):
    if is_leaf(node):
        return 0
    m = mix(node ^ 0x9E3779B9)
    return (m & 0xF) | (1 << ((m >> 4) & 3))


def child_base(node):
    return 0 if is_leaf(node) else 4 * node + 1


def node_header(node):
    return (int(is_leaf(node)) << 28) | (child_mask(node) << 24) | child_base(node)


def directory_set(node):
    return (node ^ (node >> 6) ^ (node >> 12) ^ (node >> 18)) & 0x3F


def node_record(node):
    record = node_header(node) | ((node & 0xFFFFFF) << 32)
    for i in range(2, 8):
        record |= mix(node * 8 + i) << (32 * i)
    return record


def ray_word(record, i):
    return (record >> (32 * i)) & MASK


def ray_key(record):
    return mix(ray_word(record, 0) ^ mix(ray_word(record, 3)))


class Result:
    def __init__(self, mask=0, order=(0, 1, 2, 3), hit=0, t=0, prim=0):
        self.mask = mask
        self.order = order
        self.hit = hit
        self.t = t
        self.prim = prim

    def order_field(self):
        value = 0
        for position, child in enumerate(self.order):
            value |= child << (2 * position)
        return value


def intersect(key, node):
    if is_leaf(node):
        h = mix(key ^ mix(node) ^ 0x5BD1E995)
        if h & 7:
            return Result(order=(0, 0, 0, 0))
        return Result(order=(0, 0, 0, 0), hit=1, t=h & 0x3FFFFFFF, prim=(node * 16 + ((h >> 12) & 0xF)) & MASK)
    h = mix(key ^ mix(node))
    first = (h >> 4) & 3
    step = -1 if (h >> 6) & 1 else 1
    order = tuple((first + step * i) % 4 for i in range(4))
    return Result(mask=child_mask(node) & h & 0xF, order=order)


class Retirement:
    def __init__(self, status, t, prim, tests, path):
        self.status = status
        self.t = t
        self.prim = prim
        self.tests = tests
        self.path = path


def traverse(record, root):
    key = ray_key(record)
    stack = [root]
    overflow = 0
    path = []
    while stack:
        node = stack.pop()
        path.append(node)
        result = intersect(key, node)
        if result.hit:
            return Retirement(1 | overflow, result.t, result.prim, len(path), path)
        near_to_far = [c for c in result.order if (result.mask >> c) & 1]
        for child in reversed(near_to_far):
            if len(stack) == STACK_DEPTH:
                del stack[0]
                overflow = 2
            stack.append(child_base(node) + child)
    return Retirement(overflow, 0, 0, len(path), path)


# Deterministic number stream

class Stream:
    def __init__(self, seed):
        self.state = mix(seed * 0x9E3779B9 + 0x632BE5AB)

    def word(self):
        self.state = (self.state + 0x9E3779B9) & MASK
        return mix(self.state ^ 0xA511E9B3)

    def below(self, limit):
        return self.word() % limit

    def unit(self):
        return self.word() / 4294967296.0


def fp32(value):
    return struct.unpack("<I", struct.pack("<f", value))[0]


def group_words(stream):
    origin_x = fp32(stream.unit() * 8.0 - 4.0)
    direction_x = stream.unit() * 2.0 - 1.0
    if abs(direction_x) < 1e-3:
        direction_x = 1e-3
    return origin_x, fp32(1.0 / direction_x)


def make_ray(stream, words):
    w0, w3 = words
    direction_y = stream.unit() * 2.0 - 1.0
    direction_z = stream.unit() * 2.0 - 1.0
    values = [
        w0,
        fp32(stream.unit() * 8.0 - 4.0),
        fp32(stream.unit() * 8.0 - 4.0),
        w3,
        fp32(1.0 / direction_y if abs(direction_y) > 1e-3 else 1e3),
        fp32(1.0 / direction_z if abs(direction_z) > 1e-3 else 1e3),
        fp32(stream.unit() * 1e-3),
        fp32(1e4 + stream.unit() * 1e4),
    ]
    record = 0
    for i, value in enumerate(values):
        record |= value << (32 * i)
    return record


# Case files

class Phase:
    def __init__(self, root=0, age=16, watermark=8, flags=0, lat=(8, 24), gap_percent=0,
                 ready=READY_ALWAYS, hold=HOLD_NONE, hold_target=0, hold_count=0,
                 hold_order=ORDER_ARRIVAL, hold_spacing=0, hold_delay=0, fill_lat=(10, 40),
                 arready_percent=75, group=0):
        self.root = root
        self.age = age
        self.watermark = watermark
        self.flags = flags
        self.lat = lat
        self.gap_percent = gap_percent
        self.ready = ready
        self.hold = hold
        self.hold_target = hold_target
        self.hold_count = hold_count
        self.hold_order = hold_order
        self.hold_spacing = hold_spacing
        self.hold_delay = hold_delay
        self.fill_lat = fill_lat
        self.arready_percent = arready_percent
        self.group = group
        self.rays = []

    def add(self, record, pool=POOL_ANY, gap=0, pair=PAIR_NONE, hold_node=0):
        # Rays for a given slice come at least POOL_GAP cycles apart, so that every slice can take them and
        # the dealer goes round the slices in turn.
        if pool != POOL_ANY:
            gap = max(gap, POOL_GAP)
        self.rays.append((record, pool, gap, pair, hold_node))

    def header(self):
        fields = [
            (0, 24, self.root),
            (24, 8, self.age),
            (32, 7, self.watermark),
            (40, 8, self.flags),
            (48, 16, len(self.rays)),
            (64, 8, self.lat[0]),
            (72, 8, self.lat[1]),
            (80, 8, self.gap_percent),
            (88, 8, self.ready),
            (96, 8, self.hold),
            (104, 24, self.hold_target),
            (128, 8, self.hold_count),
            (136, 8, self.hold_order),
            (144, 8, self.hold_spacing),
            (152, 8, self.hold_delay),
            (160, 8, self.fill_lat[0]),
            (168, 8, self.fill_lat[1]),
            (176, 8, self.arready_percent),
            (184, 8, self.group),
        ]
        value = KIND_PHASE << 316
        for low, width, field in fields:
            assert 0 <= field < (1 << width), (low, field)
            value |= field << low
        return value


def ray_line(record, pool, gap, pair, hold_node):
    assert gap < 4096 and pair < 4 and hold_node < (1 << 24)
    return (KIND_RAY << 316) | (hold_node << 278) | (pair << 276) | (gap << 264) | (pool << 256) | record


def expect_line(retirement):
    return (retirement.tests << 80) | (retirement.status << 64) | (retirement.t << 32) | retirement.prim


def write_case(name, phases, describe):
    rays_lines = ["// generated by %s, do not edit: %s, ray records" % (GENERATOR, describe)]
    expect_lines = ["// generated by %s, do not edit: %s, expected retirements" % (GENERATOR, describe)]
    for phase in phases:
        rays_lines.append("%080x" % phase.header())
        for record, pool, gap, pair, hold_node in phase.rays:
            rays_lines.append("%080x" % ray_line(record, pool, gap, pair, hold_node))
            expect_lines.append("%024x" % expect_line(traverse(record, phase.root)))
    os.makedirs(CASE_DIR, exist_ok=True)
    for suffix, lines in (("rays", rays_lines), ("expect", expect_lines)):
        path = os.path.join(CASE_DIR, "%s.%s.hex" % (name, suffix))
        with open(path, "w", newline="\n") as handle:
            handle.write("\n".join(lines) + "\n")
    count = sum(len(p.rays) for p in phases)
    print("wrote %s: %d phases, %d rays" % (name, len(phases), count))


# Key searches

def find_words(stream, accept, limit=200000):
    for _ in range(limit):
        words = group_words(stream)
        if accept(words):
            return words
    raise RuntimeError("no ray key found")


def make_probe(words):
    return words[0] | (words[1] << 96)


def path_of(words, root=0):
    return traverse(make_probe(words), root).path


# Bins that only close when full

def drains_full(paths, trials, seed):
    """Whether a slice with bins that close only at 16 rays drains, for random result timing.

    Each path is that of one cohort of 16 rays, which arrive one after another. A bundle streams one beat a
    cycle after a random node fetch, and each result returns 8 to 24 cycles later.
    """
    chooser = Stream(1000 + seed)
    for _ in range(trials):
        events = []
        for cohort, path in enumerate(paths):
            for ray in range(BIN_SLOTS):
                heapq.heappush(events, (4 * (cohort * BIN_SLOTS + ray), 0, cohort, 0))
        open_bins = {}
        ready = []
        issue_free = 0
        done = 0
        while events or ready:
            if ready and (not events or issue_free <= events[0][0]):
                start = max(issue_free, ready[0][0]) + chooser.below(40)
                _, rays = ready.pop(0)
                for beat, (cohort, step) in enumerate(rays):
                    heapq.heappush(events, (start + beat + (8 + chooser.below(17)) + 5, 1, cohort, step + 1))
                issue_free = start + BIN_SLOTS
                continue
            time, _, cohort, step = heapq.heappop(events)
            if step == len(paths[cohort]):
                done += 1
                continue
            node = paths[cohort][step]
            members = open_bins.setdefault(node, [])
            members.append((cohort, step))
            if len(members) == BIN_SLOTS:
                ready.append((time, members))
                del open_bins[node]
        if done != BIN_SLOTS * len(paths):
            return False
    return True


# Workload: coherent groups over a small set of shared keys

def build_workload():
    stream = Stream(1)
    keys = [find_words(stream, lambda w: len(path_of(w)) >= 2) for _ in range(8)]
    # Run at the unit's reset configuration, whose age limit is 64 rounds.
    phase = Phase(age=64, lat=(24, 24), fill_lat=(16, 48), ready=READY_ALWAYS)
    for group in range(10):
        words = keys[(group * 3) % len(keys)]
        for _ in range(256):
            phase.add(make_ray(stream, words))
    write_case("workload", [phase], "sustained coherent workload, 10 groups of 256 rays over 8 keys")


# Bins: full bundles across a bin fill, pressure and reuse, exhaustion, drain by age

def common_prefix(first, second):
    length = 0
    while length < min(len(first), len(second)) and first[length] == second[length]:
        length += 1
    return length


def apart(first, second):
    """Whether two paths share no node beyond their common prefix."""
    return set(first) & set(second) == set(first[:common_prefix(first, second)])


def split_keys(stream, count):
    """Key pairs whose paths from root 0 reach two nodes of one directory set, X on the first and R on the second.

    Each path has no other node of that set, the two share nothing beyond their common prefix, and the nodes
    before X and R lie past it.
    """
    candidates = []
    for _ in range(3000):
        words = group_words(stream)
        path = path_of(words)
        if 4 <= len(path) <= 12 and len(set(path)) == len(path):
            candidates.append((words, path))
    found = []
    taken = set()
    for second, second_path in candidates:
        for second_index in range(2, len(second_path)):
            node_r = second_path[second_index]
            target = directory_set(node_r)
            if node_r in taken or sum(directory_set(n) == target for n in second_path) != 1:
                continue
            for first, first_path in candidates:
                marks = [i for i, n in enumerate(first_path) if directory_set(n) == target]
                if first == second or len(marks) != 1 or first_path[marks[0]] in taken:
                    continue
                prefix = common_prefix(first_path, second_path)
                if not apart(first_path, second_path) or min(marks[0], second_index) - 1 < prefix:
                    continue
                found.append((first, first_path[marks[0] - 1], second, second_path[second_index - 1]))
                taken |= {first_path[marks[0]], node_r}
                break
            if found and found[-1][2] == second:
                break
        if len(found) == count:
            return found
    raise RuntimeError("no key pairs for the split")


def build_split(stream):
    """A write into the way of a failed hit, in the cycle in which the hitting ray reads the directory.

    The first phase leaves R's entry in way 0 of its set. In the second the bench holds the bundles before X and R
    and returns one result of each two cycles apart, so that X's ray writes way 0 in pipeline cycle 5 while R's
    ray reads the old row in cycle 3.
    """
    keys = split_keys(stream, SLICES)
    lay = Phase(age=0, watermark=0, flags=FLAG_POOLS | FLAG_ALL_FULL | FLAG_DRAIN)
    meet = Phase(age=0, watermark=0, flags=FLAG_POOLS | FLAG_ALL_FULL | FLAG_DRAIN)
    first_rays = [make_ray(stream, first) for first, _, _, _ in keys]
    second_rays = [make_ray(stream, second) for _, _, second, _ in keys]
    for _ in range(BIN_SLOTS):
        for slice_index in range(SLICES):
            lay.add(second_rays[slice_index], pool=slice_index)
    for index in range(2 * BIN_SLOTS):
        for slice_index, (_, first_parent, _, second_parent) in enumerate(keys):
            if index < BIN_SLOTS:
                meet.add(first_rays[slice_index], pool=slice_index, pair=PAIR_FIRST, hold_node=first_parent)
            else:
                meet.add(second_rays[slice_index], pool=slice_index, pair=PAIR_SECOND, hold_node=second_parent)
    return [lay, meet]


GROUP_ROOT = 4
GROUPS_PER_SLICE = 100


def build_groups(stream):
    """Groups of 16 identical rays from a root whose directory set recurs at several depths below it.

    Every key passes at least one other node of the root's set. A key shares no node beyond their common
    prefix with the three keys before it in its slice, the ones most likely to traverse beside it.
    """
    target = directory_set(GROUP_ROOT)
    phase = Phase(root=GROUP_ROOT, age=0, watermark=0, flags=FLAG_POOLS | FLAG_ALL_FULL | FLAG_DRAIN,
                  group=BIN_SLOTS)
    pools = []
    for _ in range(SLICES):
        paths = []
        records = []
        while len(records) < GROUPS_PER_SLICE:
            words = group_words(stream)
            path = path_of(words, GROUP_ROOT)
            if not 3 <= len(path) <= 10 or not any(directory_set(n) == target for n in path[1:]):
                continue
            if not all(apart(path, other) for other in paths[-3:]):
                continue
            paths.append(path)
            records.append(make_ray(stream, words))
        pools.append(records)
    for index in range(GROUPS_PER_SLICE * BIN_SLOTS):
        for slice_index in range(SLICES):
            phase.add(pools[slice_index][index // BIN_SLOTS], pool=slice_index)
    return phase


def build_bins():
    stream = Stream(2)
    phases = []

    # every slice: 32 rays of one key and 16 of another, which share the first nodes and then part
    full = Phase(age=0, watermark=0, flags=FLAG_FLUSH | FLAG_POOLS | FLAG_ALL_FULL | FLAG_DRAIN, lat=(8, 24))
    pools = []
    candidates = [(w, path_of(w)) for w in (group_words(stream) for _ in range(400))]
    pairs = []
    for first, first_path in candidates:
        if len(first_path) < 4:
            continue
        for second, second_path in candidates:
            shared = 0
            while shared < min(len(first_path), len(second_path)) and first_path[shared] == second_path[shared]:
                shared += 1
            if 2 <= shared < len(second_path) and not set(first_path[shared:]) & set(second_path[shared:]):
                pairs.append((first, second))
                break
        if len(pairs) == SLICES:
            break
    for first, second in pairs:
        order = [first] * 16 + [second] * 16 + [first] * 16
        pools.append([make_ray(stream, words) for words in order])
    for index in range(48):
        for slice_index in range(SLICES):
            full.add(pools[slice_index][index], pool=slice_index)
    phases.append(full)

    # many cohorts of 16 in every slice, so that open bins meet in the directory; every bin still fills
    cohorts = Phase(age=0, watermark=0, flags=FLAG_POOLS | FLAG_ALL_FULL | FLAG_DRAIN, lat=(8, 24))
    pools = []
    for slice_index in range(SLICES):
        while True:
            keys = [find_words(stream, lambda w: len(path_of(w)) >= 4) for _ in range(12)]
            if drains_full([path_of(w) for w in keys], 40, slice_index):
                break
        pools.append([make_ray(stream, words) for words in keys for _ in range(BIN_SLOTS)])
    for index in range(len(pools[0])):
        for slice_index in range(SLICES):
            cohorts.add(pools[slice_index][index], pool=slice_index)
    phases.append(cohorts)

    # incoherent rays: more nodes than bins, pressure eviction and reuse
    pressure = Phase(watermark=64, flags=FLAG_DRAIN, lat=(8, 24), gap_percent=5)
    for _ in range(192):
        pressure.add(make_ray(stream, find_words(stream, lambda w: len(path_of(w)) >= 2)))
    phases.append(pressure)

    # no pressure eviction: every slot busy at its own node, so bins run out and rays park until age frees them
    exhaustion = Phase(age=4, watermark=0, flags=FLAG_DRAIN, lat=(8, 24))
    for _ in range(640):
        exhaustion.add(make_ray(stream, find_words(stream, lambda w: len(path_of(w)) >= 6)))
    phases.append(exhaustion)

    # no age eviction: only pressure closes bins, the next phase drains the rest
    pressure_only = Phase(age=0, watermark=100, lat=(8, 24))
    for _ in range(128):
        pressure_only.add(make_ray(stream, group_words(stream)))
    phases.append(pressure_only)

    # a few partial bins left to age out
    drain = Phase(age=4, watermark=0, flags=FLAG_DRAIN, lat=(8, 24))
    for _ in range(7):
        drain.add(make_ray(stream, group_words(stream)))
    phases.append(drain)

    # The split phases come first, while every directory way is still invalid after power-up.
    directed = Stream(12)
    phases = build_split(directed) + [build_groups(directed)] + phases
    write_case("bins", phases, "a write into the way of a failed hit, groups at one directory set, bin fill, "
               "pressure, exhaustion, parking and drain by age")


# Age limit at its minimum under coherent traffic

def build_age():
    stream = Stream(3)
    keys = [group_words(stream) for _ in range(24)]
    phases = []
    for group_size, groups, lat in ((64, 12, (8, 24)), (16, 16, (24, 24))):
        phase = Phase(age=1, watermark=8, flags=FLAG_DRAIN, lat=lat)
        for group in range(groups):
            words = keys[group % len(keys)]
            for _ in range(group_size):
                phase.add(make_ray(stream, words))
        phases.append(phase)

    # Spread incoherent rays over most bins at a low age limit, then raise the limit to 240 rounds. The open bins
    # stay, and the rays that come back and one coherent cohort a slice take the bins above them. The last ray of
    # each phase comes late, so that each limit holds for a while, and a low limit drains the rest at the end.
    for repeat in range(5):
        spread = Phase(age=4, watermark=0, lat=(8, 24))
        for _ in range(300 if repeat == 0 else 40):
            spread.add(make_ray(stream, find_words(stream, lambda w: len(path_of(w)) >= 6)))
        spread.add(make_ray(stream, group_words(stream)), gap=500)
        phases.append(spread)

        held = Phase(age=240, watermark=0, flags=FLAG_POOLS, lat=(8, 24))
        cohorts = []
        for _ in range(SLICES):
            words = find_words(stream, lambda w: len(path_of(w)) >= 8)
            cohorts.append([make_ray(stream, words) for _ in range(BIN_SLOTS)])
        for index in range(BIN_SLOTS):
            for slice_index in range(SLICES):
                held.add(cohorts[slice_index][index], pool=slice_index)
        # end with one ray a slice, slice 0's late, so that the pools still run out together
        for slice_index in range(SLICES):
            held.add(make_ray(stream, group_words(stream)), pool=slice_index, gap=300 if slice_index == 0 else 0)
        phases.append(held)

    drain = Phase(age=2, watermark=0, flags=FLAG_DRAIN, lat=(8, 24))
    for _ in range(8):
        drain.add(make_ray(stream, group_words(stream)))
    phases.append(drain)

    # A leaf root, whose rays retire after one test, misses after a flush and its fill takes over 200 cycles.
    # Meanwhile each slice skips its ready bins of the root, which stay in the ready set, so each new bin of the
    # root opens above them as the only open bin of its slice.
    lone = Phase(root=LEAF_START + 500, age=16, watermark=0, flags=FLAG_FLUSH | FLAG_DRAIN | FLAG_SPAN, lat=(8, 24),
                 fill_lat=(220, 240))
    for _ in range(240):
        lone.add(make_ray(stream, group_words(stream)))
    phases.append(lone)
    write_case("age", phases, "age limit 1 under coherent traffic, then a high limit with most bins open, "
               "then lone root bins above a full ready set")


# Node cache: slices missing on one node and on one set

def set_keys(stream, count, shared):
    """Keys whose first node in one set differs by slice (or is shared), and keys that avoid the set."""
    candidates = []
    for _ in range(6000):
        words = group_words(stream)
        candidates.append((words, path_of(words)))
    for target_set in range(85, 256):
        firsts = {}
        for words, path in candidates:
            hits = [n for n in path if n & 0xFF == target_set]
            if hits and hits[0] >= 85:
                firsts.setdefault(hits[0], []).append(words)
        if len(firsts) < (1 if shared else count):
            continue
        nodes = sorted(firsts)[: 1 if shared else count]
        if shared:
            chosen = [firsts[nodes[0]][0]] * count
        else:
            chosen = [firsts[n][0] for n in nodes]
        others = [w for w, p in candidates if all(n & 0xFF != target_set for n in p) and len(p) >= 3]
        return target_set, nodes, chosen, others
    raise RuntimeError("no set found")


def build_cache():
    stream = Stream(4)
    phases = []

    # one leaf as root, its fill timed around the other slices' lookups
    trial = 0
    for count in (2, 3, 4):
        for delay in (0, 2, 5, 9):
            stagger = trial % 4
            root = LEAF_START + 37 * trial + 11
            phase = Phase(root=root, age=0, watermark=0, flags=FLAG_FLUSH | FLAG_POOLS | FLAG_DRAIN,
                          hold=HOLD_NODE, hold_target=root, hold_delay=delay, fill_lat=(4, 12),
                          arready_percent=100 if delay % 2 else 60)
            for index in range(BIN_SLOTS):
                for slice_index in range(SLICES):
                    gap = 0
                    if index == BIN_SLOTS - 1:
                        gap = 100 if slice_index == count else stagger * (slice_index > 0)
                    phase.add(make_ray(stream, group_words(stream)), pool=slice_index, gap=gap)
            phases.append(phase)
            trial += 1

    # different nodes of one set, or one node, reached down the tree; fills held and reordered
    trials = [(False, 2, ORDER_REVERSE, 0, 0), (False, 3, ORDER_ROTATE, 2, 0), (False, 3, ORDER_REVERSE, 0, 0),
              (False, 4, ORDER_REVERSE, 0, 0), (False, 4, ORDER_ROTATE, 1, 0),
              (True, 2, 0, 0, 2), (True, 3, 0, 0, 12), (True, 4, 0, 0, 6)]
    for shared, count, order, spacing, delay in trials:
        target_set, nodes, chosen, others = set_keys(stream, count, shared)
        if shared:
            phase = Phase(age=0, watermark=0, flags=FLAG_FLUSH | FLAG_POOLS | FLAG_DRAIN,
                          hold=HOLD_NODE, hold_target=nodes[0], hold_delay=delay, fill_lat=(6, 20))
        else:
            phase = Phase(age=0, watermark=0, flags=FLAG_FLUSH | FLAG_POOLS | FLAG_DRAIN,
                          hold=HOLD_SET, hold_target=target_set, hold_count=count,
                          hold_order=order, hold_spacing=spacing, fill_lat=(6, 20))
        keys = chosen + others[: SLICES - count]
        for _ in range(BIN_SLOTS):
            for slice_index in range(SLICES):
                phase.add(make_ray(stream, keys[slice_index]), pool=slice_index)
        phases.append(phase)

    # thrashing: coherent groups with a short fill latency and no hold
    thrash = Phase(flags=FLAG_FLUSH | FLAG_DRAIN, fill_lat=(1, 6), arready_percent=50)
    for _ in range(32):
        words = group_words(stream)
        for _ in range(16):
            thrash.add(make_ray(stream, words))
    phases.append(thrash)

    write_case("cache", phases, "node cache misses on one node and one set, fills reordered")


# Retirement backpressure and leaf bursts

def build_backpressure():
    stream = Stream(5)
    keys = [group_words(stream) for _ in range(16)]
    phases = []

    stalls = Phase(flags=FLAG_DRAIN, ready=READY_STALLS, lat=(8, 24))
    for group in range(18):
        words = keys[group % len(keys)]
        for _ in range(64):
            stalls.add(make_ray(stream, words))
    phases.append(stalls)

    sparse = Phase(flags=FLAG_DRAIN, ready=READY_SPARSE, lat=(8, 24), gap_percent=10)
    for _ in range(128):
        sparse.add(make_ray(stream, group_words(stream)))
    phases.append(sparse)

    # leaf roots: every ray retires after one test, four slices into one port
    for root, count in ((LEAF_START + 1000, 512), (LEAF_START - 300, 256)):
        burst = Phase(root=root, flags=FLAG_DRAIN, ready=READY_TOGGLE, lat=(24, 24))
        for _ in range(count):
            burst.add(make_ray(stream, group_words(stream)))
        phases.append(burst)

    write_case("backpressure", phases, "retirement backpressure, slot reuse and leaf bursts")


# Stack overflow

def build_overflow():
    stream = Stream(6)
    phase = Phase(flags=FLAG_DRAIN, lat=(8, 24), gap_percent=20)
    picked = {0: 0, 2: 0, 3: 0}
    while min(picked.values()) < 16:
        words = group_words(stream)
        status = traverse(make_probe(words), 0).status
        if status in picked and picked[status] < 16 and (status != 0 or len(path_of(words)) > 12):
            picked[status] += 1
            for _ in range(8):
                phase.add(make_ray(stream, words))
    deep = Phase(root=5, flags=FLAG_DRAIN, lat=(8, 24), gap_percent=20)
    for _ in range(64):
        deep.add(make_ray(stream, group_words(stream)))
    write_case("overflow", [phase, deep], "stack overflow, hits and misses after it")


# General traffic for the reset, ring and BIST runs

def build_traffic():
    stream = Stream(7)
    keys = [group_words(stream) for _ in range(12)]
    phases = []
    for part in range(3):
        phase = Phase(flags=FLAG_DRAIN, lat=(8, 24), gap_percent=10, ready=READY_RANDOM, fill_lat=(20, 80))
        for group in range(4):
            words = keys[(group + part) % len(keys)]
            for _ in range(64):
                phase.add(make_ray(stream, words))
            for _ in range(16):
                phase.add(make_ray(stream, group_words(stream)))
        phases.append(phase)
    write_case("traffic", phases, "mixed coherent and incoherent traffic in three parts")


# Directory after BIST

def build_bist():
    stream = Stream(10)
    # two leaves of one directory set, and a leaf of another set
    leaves = range(LEAF_START, 4 * LEAF_START + 1)
    first, second = [n for n in leaves if directory_set(n) == 42][:2]
    other = next(n for n in leaves if directory_set(n) != 42)
    phases = []

    # BIST leaves every directory word at zero, which names bin 0 with generation bit 0. One full bin at another
    # leaf takes bin 0 once, so that the first root below takes it again with generation bit 0.
    warm = Phase(root=other, age=0, watermark=0, flags=FLAG_POOLS | FLAG_ALL_FULL | FLAG_DRAIN)
    for _ in range(BIN_SLOTS):
        for slice_index in range(SLICES):
            warm.add(make_ray(stream, group_words(stream)), pool=slice_index)
    phases.append(warm)

    # Half a bin at the first root, a full bin at the second root of the same set while the first is open, then
    # the rest of the first. The second root takes the way that was never written, and every bin fills.
    for root, count, flags in ((first, 8, 0), (second, 16, 0), (first, 8, FLAG_DRAIN)):
        phase = Phase(root=root, age=0, watermark=0, flags=FLAG_POOLS | FLAG_ALL_FULL | flags)
        for _ in range(count):
            for slice_index in range(SLICES):
                phase.add(make_ray(stream, group_words(stream)), pool=slice_index)
        phases.append(phase)
    write_case("bist", phases, "two roots of one directory set after BIST, every bin full")


# Results held back: every slice keeps all its bundle tags busy

def build_tags():
    stream = Stream(8)
    # Node 2 has four children, so most rays push several and their inner beats need no retirement credit.
    phase = Phase(root=2, age=2, watermark=8, flags=FLAG_HOLD | FLAG_ALL_TAGS | FLAG_DRAIN, lat=(8, 24))
    for _ in range(192):
        phase.add(make_ray(stream, find_words(stream, lambda w: len(path_of(w, 2)) >= 6)))
    write_case("tags", [phase], "results held back until every slice has all its bundle tags busy")


# Age eviction counted in sweeper rounds of all open bins

def build_rounds():
    stream = Stream(9)
    phases = []
    for age, count in ((40, 8), (24, 6)):
        phase = Phase(root=2, age=age, watermark=0, flags=FLAG_HOLD | FLAG_ROUNDS | FLAG_POOLS | FLAG_DRAIN,
                      lat=(8, 24))
        for _ in range(count):
            for slice_index in range(SLICES):
                words = find_words(stream, lambda w: 5 <= len(path_of(w, 2)) <= 8)
                phase.add(make_ray(stream, words), pool=slice_index)
        phases.append(phase)
    write_case("rounds", phases, "partial bins left by age after AGE rounds of every open bin")


def main():
    build_workload()
    build_bins()
    build_age()
    build_cache()
    build_backpressure()
    build_overflow()
    build_traffic()
    build_bist()
    build_tags()
    build_rounds()
    return 0


if __name__ == "__main__":
    sys.exit(main())
