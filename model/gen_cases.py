#!/usr/bin/env python3
"""Lopperon-SPU testbench cases."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import spu_model as m  # noqa: E402

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
OUT_DIR = os.path.join(ROOT, "tests", "cases")
SCRIPT = "model/gen_cases.py"
INDEX_RULE = m.INDEX_LAST

# record types, bits [287:280] of each line
REC_HEADER = 0
REC_BLOCK = 1
REC_WORD = 2
REC_BEAT = 3

WORST = dict(width_code=2, height_code=2, mask=3, active=(1, 1, 1, 1))


class Rng:
    """Deterministic draws built on getrandbits alone, stable across Python versions."""

    def __init__(self, seed):
        self.source = random.Random(seed)

    def bits(self, count):
        return self.source.getrandbits(count) if count else 0

    def below(self, limit):
        width = max(1, (limit - 1).bit_length())
        while True:
            value = self.bits(width)
            if value < limit:
                return value

    def between(self, low, high):
        return low + self.below(high - low + 1)

    def chance(self, percent):
        return self.below(100) < percent

    def pick(self, items):
        return items[self.below(len(items))]

    def shuffle(self, items):
        for i in range(len(items) - 1, 0, -1):
            j = self.below(i + 1)
            items[i], items[j] = items[j], items[i]


# Field values

def magnitude(rng, style):
    if style == "small":
        return rng.between(1, 40)
    if style == "mult8":
        return 8 * rng.between(1, 60)
    if style == "mult16":
        return 16 * rng.between(1, 40)
    if style == "large":
        return rng.between(1, (1 << 17) - 1)
    if style == "max":
        return (1 << 17) - 1
    return rng.between(1, 300)


def magnitudes(rng, active, styles=None):
    styles = styles or ("small", "mult8", "mult16", "large", "max", "medium", "medium", "small")
    return [magnitude(rng, rng.pick(styles)) if on else 0 for on in active]


def clamp(value):
    return max(0, min(1023, value))


# Windows

def smooth_line(rng, length, start=None, step=12):
    value = rng.below(1024) if start is None else start
    line = []
    for _ in range(length):
        value = clamp(value + rng.between(-step, step))
        line.append(value)
    return line


def smooth_patch(rng, length):
    first = smooth_line(rng, length)
    second = [clamp(v + rng.between(-20, 20)) for v in first]
    third = [clamp(v + rng.between(-20, 20)) for v in second]
    return [first, second, third]


def make_patch(rng, mode, length, level):
    if mode == "random":
        return [[rng.below(1024) for _ in range(length)] for _ in range(3)]
    if mode == "extreme":
        return [[1023 * rng.bits(1) for _ in range(length)] for _ in range(3)]
    if mode == "flat":
        return [[level] * length for _ in range(3)]
    if mode == "zero":
        return [[0] * length for _ in range(3)]
    return smooth_patch(rng, length)


def make_windows(rng, d, mode):
    """Window lines for every list in the mask and every mv index used."""
    windows = {}
    level = rng.below(1024)
    for lst in m.lists_in_mask(d):
        shared = {}
        for part in (0, 1):
            shared[part] = make_patch(rng, "smooth" if mode == "shared" else mode,
                                      m.part_length(d, part) + 1, level)
        for index in m.used_mv_indices(d, lst):
            for part in (0, 1):
                if mode == "shared":
                    patch = shared[part]
                else:
                    patch = make_patch(rng, mode, m.part_length(d, part) + 1, level)
                for line in range(3):
                    windows[(lst, index, part, line)] = list(patch[line])
    return windows


# Templates

def template_shape(d):
    return {(part, t): m.part_length(d, part) for part in (0, 1) for t in (0, 1)}


def tight_template(rng, d, predictions):
    """Template halfway between two hypotheses, so that their costs tie or differ by one."""
    count = len(predictions)
    first = rng.below(count)
    second = (first + 1 + rng.below(count - 1)) % count
    pa, pb = predictions[first], predictions[second]
    template = {key: list(line) for key, line in pa.items()}
    distance = sum(abs(x - y) for key in pa for x, y in zip(pa[key], pb[key]))
    target = 0 if distance % 2 == 0 else rng.pick((-1, 1))
    moves = (distance + target) // 2
    places = [(key, i) for key in pa for i in range(len(pa[key])) if pa[key][i] != pb[key][i]]
    rng.shuffle(places)
    for key, i in places:
        if moves == 0:
            break
        step = min(moves, abs(pa[key][i] - pb[key][i]))
        direction = 1 if pb[key][i] > pa[key][i] else -1
        template[key][i] = pa[key][i] + direction * step
        moves -= step
    return template, (first, second)


def make_template(rng, d, windows, mode):
    """Template lines and, for a tight template, the pair of close hypotheses."""
    shape = template_shape(d)
    if mode == "random" or d.mask == 0:
        return {key: [rng.below(1024) for _ in range(n)] for key, n in shape.items()}, None
    if mode == "extreme":
        return {key: [1023 * rng.bits(1) for _ in range(n)] for key, n in shape.items()}, None
    if mode == "max":
        return {key: [1023] * n for key, n in shape.items()}, None
    count = m.hypothesis_count(d)
    predictions = [m.predict(d, h, windows) for h in range(count)]
    if mode == "tight" and count > 1:
        return tight_template(rng, d, predictions)
    if mode == "exact":
        return {key: list(line) for key, line in predictions[rng.below(count)].items()}, None
    noise = 2 if mode == "near" else 0
    base = predictions[rng.below(count)]
    return {key: [clamp(v + rng.between(-noise, noise)) for v in line]
            for key, line in base.items()}, None


# Words and beats

def junk_above(rng, word, used_samples, total_samples, width):
    for j in range(used_samples, total_samples):
        word |= rng.below(1024) << (10 * j)
    return word | (rng.bits(width - 10 * total_samples) << (10 * total_samples))


def window_words(rng, d, windows, slot, duplicates=0, strays=0):
    """Window words (bank, addr, last, data) in a random order, win_last on the final one."""
    words = []
    if d.mask == 0:
        bank = (rng.bits(2) << 1) | (slot & 1)
        addr = ((slot >> 1) << 5) | rng.bits(5)
        return [(bank, addr, 1, rng.bits(256))]
    for (lst, index, part, line), samples in sorted(windows.items()):
        halves = 2 if m.part_length(d, part) == 32 else 1
        for half in range(halves):
            bank, addr = m.window_location(slot, lst, index, part, line, half)
            chunk = m.window_half(samples, half)
            data = junk_above(rng, m.pack_samples(chunk), len(chunk), 17, 256)
            words.append((bank, addr, 0, data))
    rng.shuffle(words)

    # Send a stale word to an address ahead of its real word
    for _ in range(duplicates):
        place = rng.below(len(words))
        bank, addr, _, _ = words[place]
        words.insert(rng.below(place + 1), (bank, addr, 0, rng.bits(256)))

    # Write to addresses of the slot that the block never reads
    read = {(bank, addr) for bank, addr, _, _ in words}
    for _ in range(strays):
        for _ in range(50):
            bank = (rng.bits(2) << 1) | (slot & 1)
            addr = ((slot >> 1) << 5) | rng.bits(5)
            if (bank, addr) not in read:
                words.insert(rng.below(len(words)), (bank, addr, 0, rng.bits(256)))
                break

    bank, addr, _, data = words[-1]
    words[-1] = (bank, addr, 1, data)
    return words


def template_beats(rng, d, template, extra=0):
    beats = []
    for segment in m.template_segments(d, template):
        beats.append([0, junk_above(rng, m.pack_samples(segment), len(segment), 16, 160)])
    for _ in range(extra):
        beats.append([0, rng.bits(160)])
    beats[-1][0] = 1
    return [tuple(beat) for beat in beats]


# Blocks

def make_block(rng, slot, group=0, width_code=None, height_code=None, mask=None,
               active=None, mags=None, index="random", windows_mode="smooth",
               template_mode="near", duplicates=0, strays=0, extra_beats=0):
    """One block: descriptor, window words, template beats and expected result."""
    width_code = rng.below(3) if width_code is None else width_code
    height_code = rng.below(3) if height_code is None else height_code
    mask = rng.between(1, 3) if mask is None else mask
    if mags is None:
        active = active or [int(rng.chance(70)) for _ in range(4)]
        mags = magnitudes(rng, active)
    predictors = [rng.bits(18) for _ in range(4)]
    reserved = rng.bits(10)
    draft = m.decode(m.encode(predictors, mags, width_code, height_code, mask, 0))
    count = m.hypothesis_count(draft)

    windows = make_windows(rng, draft, windows_mode)
    template, pair = make_template(rng, draft, windows, template_mode)

    # Select the first of a close pair where there is one, so that the order matters.
    if pair is not None and index in ("random", "tight"):
        order = m.sort_hypotheses(m.block_costs(draft, windows, template))
        position = min(order.index(pair[0]), order.index(pair[1]))
    elif index in ("random", "tight"):
        position = rng.below(count)
    elif index == "beyond":
        position = rng.between(count, 15) if count < 16 else 15
    else:
        position = index

    desc = m.encode(predictors, mags, width_code, height_code, mask, position, reserved)
    d = m.decode(desc)
    beats = template_beats(rng, d, template, extra_beats)
    result, flags, count, chosen, costs = m.run_block(desc, windows, template, len(beats),
                                                      index_rule=INDEX_RULE)
    return dict(desc=desc, result=result, flags=flags, count=count, beats_needed=m.beat_count(d),
                words=window_words(rng, d, windows, slot, duplicates, strays),
                beats=beats, group=group, chosen=chosen, costs=costs,
                windows=windows, template=template)


def worst(rng, slot, group=0, **options):
    options.setdefault("mags", magnitudes(rng, WORST["active"]))
    return make_block(rng, slot, group, width_code=2, height_code=2, mask=3, **options)


def random_block(rng, slot, group=0, errors=True):
    """A block of random size, mask, magnitudes and data."""
    width_code, height_code = rng.below(3), rng.below(3)
    mask = rng.between(1, 3)
    index = "random"
    if errors and rng.chance(5):
        mask = 0
    if errors and rng.chance(4):
        width_code = 3
    if errors and rng.chance(4):
        height_code = 3
    if errors and rng.chance(6):
        index = "beyond"
    windows_mode = rng.pick(("smooth", "smooth", "shared", "random", "extreme", "flat"))
    template_mode = rng.pick(("near", "tight", "tight", "exact", "random", "extreme"))
    size32 = width_code >= 2 and height_code >= 2
    extra = rng.between(1, 3) if errors and size32 and rng.chance(15) else 0
    return make_block(rng, slot, group, width_code, height_code, mask,
                      index=index if template_mode != "tight" else "tight",
                      windows_mode=windows_mode, template_mode=template_mode,
                      duplicates=rng.below(3) if rng.chance(25) else 0,
                      strays=rng.below(3) if rng.chance(20) else 0, extra_beats=extra)


def small_block(rng, slot, group=0, hypotheses=None):
    """An 8x8 or 16x8 block with few hypotheses."""
    if hypotheses == 1:
        active = [0, 0, 0, 0]
    else:
        active = [int(rng.chance(40)) for _ in range(4)]
    return make_block(rng, slot, group, width_code=rng.below(2), height_code=0,
                      mask=rng.between(1, 3), active=active,
                      template_mode=rng.pick(("near", "tight", "exact")))


def held_list1_costs(d, windows, template, lanes):
    """Costs with the list-1 word held from a word's first segment through its second.

    The second segment of each window word then sees the mv index of the
    hypothesis issued last, so every hypothesis with another list-1 index
    gets the wrong list-1 samples there.
    """
    count = m.hypothesis_count(d)
    held = m.mv_index(m.hypothesis_signs(d, count - 1), 1)
    costs = []
    for h in range(count):
        signs = m.hypothesis_signs(d, h)
        total = 0
        for part in (0, 1):
            length = m.part_length(d, part)
            for t in (0, 1):
                per_list = []
                for lst in m.lists_in_mask(d):
                    f, g = m.list_phases(d, signs, lst, part)
                    line = []
                    for i in range(length):
                        index = m.mv_index(signs, lst)
                        if lst == 1 and i % 16 >= lanes:
                            index = held
                        near = windows[(lst, index, part, t)]
                        far = windows[(lst, index, part, t + 1)]
                        line.append(m.filter_sample(near[i], near[i + 1], far[i], far[i + 1], f, g))
                    per_list.append(line)
                if len(per_list) == 2:
                    merged = [(p0 + p1 + 1) >> 1 for p0, p1 in zip(*per_list)]
                else:
                    merged = per_list[0]
                prediction = [(q + 8) >> 4 for q in merged]
                total += sum(abs(p - s) for p, s in zip(prediction, template[(part, t)]))
        costs.append(total)
    return costs


def held_list1_block(rng, slot, group, width_code, height_code, index, lanes=8):
    """A bi-predicted block of four components whose result a held list-1 word would change."""
    for _ in range(100):
        block = make_block(rng, slot, group, width_code=width_code, height_code=height_code,
                           mask=3, active=[1, 1, 1, 1], index=index,
                           template_mode=rng.pick(("near", "tight", "exact")))
        d = m.decode(block["desc"])
        costs = held_list1_costs(d, block["windows"], block["template"], lanes)

        # Search under the present rule, so that both case sets hold the same blocks
        present = present_choice(block)
        if m.sort_hypotheses(costs)[index] != present:
            return block
    raise RuntimeError("no block for index %d shows a held list-1 word" % index)


def present_choice(block):
    """Hypothesis that the index rule of releases 1.0 to 1.5 selects."""
    return m.run_block(block["desc"], block["windows"], block["template"], len(block["beats"]),
                       index_rule=m.INDEX_LAST)[3]


# Files

def block_record(block):
    value = block["desc"]
    value |= block["result"] << 160
    value |= block["beats_needed"] << 232
    value |= block["count"] << 240
    value |= len(block["words"]) << 248
    value |= len(block["beats"]) << 260
    value |= block["flags"] << 268
    value |= block["group"] << 272
    value |= REC_BLOCK << 280
    return value


def write_cases(name, blocks, purpose):
    records = []
    words = sum(len(b["words"]) for b in blocks)
    beats = sum(len(b["beats"]) for b in blocks)
    records.append((REC_HEADER << 280) | len(blocks) | (words << 16) | (beats << 32))
    for block in blocks:
        records.append(block_record(block))
        for bank, addr, last, data in block["words"]:
            records.append((REC_WORD << 280) | (last << 265) | (bank << 262) | (addr << 256) | data)
        for last, data in block["beats"]:
            records.append((REC_BEAT << 280) | (last << 160) | data)
    path = os.path.join(OUT_DIR, name + ".hex")
    command = SCRIPT if INDEX_RULE == m.INDEX_LAST else "%s --index-rule %s" % (SCRIPT, INDEX_RULE)
    with open(path, "w", newline="\n") as handle:
        handle.write("// Generated by %s, do not edit: %s\n" % (command, purpose))
        for record in records:
            handle.write("%072x\n" % record)
    print("%-14s %3d blocks %5d words %4d beats" % (name, len(blocks), words, beats))


def epoch_blocks(maker, count, group=0):
    return [maker(slot % 4, group) for slot in range(count)]


# Runs

def case_workload():
    rng = Rng(101)
    modes = [("smooth", "near"), ("smooth", "tight"), ("shared", "tight"),
             ("smooth", "exact"), ("extreme", "extreme"), ("random", "random")]
    blocks = []
    for n in range(20):
        windows_mode, template_mode = modes[n % len(modes)]
        blocks.append(worst(rng, n % 4, windows_mode=windows_mode, template_mode=template_mode))
    write_cases("workload", blocks, "sustained worst-case blocks")


def case_partial():
    rng = Rng(102)
    blocks = [worst(rng, n % 4, template_mode=rng.pick(("near", "tight"))) for n in range(6)]
    write_cases("partial", blocks, "one worst-case block per four slots")


def case_random(seed):
    rng = Rng(1000 + seed)
    blocks = [random_block(rng, n % 4) for n in range(48)]
    write_cases("random_%d" % seed, blocks, "random mix, seed %d" % seed)


def case_errors():
    rng = Rng(103)
    blocks = []

    def add(group=0, **options):
        blocks.append(make_block(rng, len(blocks) % 4, group, **options))

    add(width_code=1, height_code=0, mask=3)
    add(width_code=0, height_code=1, mask=0, index=0)
    add(width_code=1, height_code=1, mask=3, active=[1, 1, 0, 0], index="beyond")
    add(width_code=0, height_code=0, mask=1, active=[0, 0, 0, 0], index=1)
    add(width_code=3, height_code=0, mask=2, active=[0, 0, 1, 1])
    add(width_code=1, height_code=3, mask=1, active=[1, 0, 0, 0])
    blocks.append(worst(rng, len(blocks) % 4, extra_beats=2))
    add(width_code=2, height_code=0, mask=0, index=5)
    add(width_code=3, height_code=3, mask=3, active=[1, 0, 1, 1], index="beyond")
    add(group=1, width_code=0, height_code=0, mask=3, active=[1, 1, 1, 0], index="beyond")
    add(group=2, width_code=0, height_code=0, mask=0, index=0)
    add(group=2, width_code=1, height_code=1, mask=3)
    blocks.append(worst(rng, len(blocks) % 4, group=2, extra_beats=4))
    add(group=2, width_code=0, height_code=3, mask=2, active=[0, 0, 1, 0])
    add(width_code=2, height_code=2, mask=3, active=[1, 1, 1, 1], index=15)
    write_cases("errors", blocks, "error outcomes one at a time")


def case_backpressure():
    rng = Rng(104)
    blocks = [make_block(rng, n % 4, 1, width_code=0, height_code=0, mask=rng.between(1, 3),
                         active=[0, 0, 0, 0]) for n in range(4)]
    for n in range(4, 36):
        blocks.append(small_block(rng, n % 4) if n % 6 else worst(rng, n % 4))

    # The testbench repeats these four to wrap the result count.
    for n in range(36, 40):
        blocks.append(small_block(rng, n % 4))
    write_cases("backpressure", blocks, "result back-pressure")


def case_core_reset():
    rng = Rng(105)
    blocks = []
    for epoch, count in ((0, 8), (1, 16), (2, 10), (3, 8)):
        for n in range(count):
            if n % 4 == 1:
                blocks.append(worst(rng, n % 4, epoch))
            else:
                blocks.append(random_block(rng, n % 4, epoch, errors=False))
    write_cases("core_reset", blocks, "core resets in mid-traffic, four epochs")


def case_ring_reset():
    rng = Rng(106)
    blocks = []
    for n in range(44):
        if n % 6 == 2:
            blocks.append(worst(rng, n % 4))
        else:
            blocks.append(random_block(rng, n % 4, errors=False))
    for n in range(44, 46):
        blocks.append(make_block(rng, n % 4, 1, width_code=1, height_code=0, mask=3,
                                 active=[1, 0, 1, 0], index="beyond"))
    write_cases("ring_reset", blocks, "ring reset in mid-traffic")


def case_ring():
    rng = Rng(107)
    blocks = []
    for n in range(16):
        blocks.append(worst(rng, n % 4) if n % 3 == 0 else random_block(rng, n % 4, errors=False))
    blocks.append(make_block(rng, 16 % 4, 1, width_code=0, height_code=1, mask=3,
                             active=[0, 1, 1, 0], index="beyond"))
    blocks.append(make_block(rng, 17 % 4, 1, width_code=1, height_code=0, mask=0, index=0))
    write_cases("ring", blocks, "configuration ring and run control")


def case_collide():
    rng = Rng(108)
    blocks = []

    # Writes two blocks ahead, started in the engine's first read cycles
    for n in range(6):
        blocks.append(worst(rng, len(blocks) % 4, 1, duplicates=3))

    # Descriptor in the cycle after win_last, then with tpl_last
    for n in range(4):
        blocks.append(random_block(rng, len(blocks) % 4, 2, errors=False))
    blocks.append(worst(rng, len(blocks) % 4, 2))
    for n in range(3):
        blocks.append(random_block(rng, len(blocks) % 4, 3, errors=False))
    blocks.append(worst(rng, len(blocks) % 4, 3))

    # Alternating worst-case and 8x8 blocks of eight hypotheses
    for n in range(16):
        if n % 2 == 0:
            blocks.append(worst(rng, len(blocks) % 4, 4))
        else:
            blocks.append(make_block(rng, len(blocks) % 4, 4, width_code=0, height_code=0,
                                     mask=3, active=[1, 1, 1, 0], template_mode="tight"))
    write_cases("collide", blocks, "write and read collisions")


def case_sequence():
    rng = Rng(109)
    blocks = []
    for n in range(28):
        slot = n % 4
        kind = n % 4
        if kind == 0:
            blocks.append(worst(rng, slot, template_mode=rng.pick(("tight", "near"))))
        elif kind == 1:
            blocks.append(make_block(rng, slot, width_code=0, height_code=0,
                                     mask=rng.between(1, 2), active=[1, 1, 1, 1],
                                     mags=magnitudes(rng, [1, 1, 1, 1], ("large", "max")),
                                     template_mode="tight"))
        elif kind == 2:
            blocks.append(make_block(rng, slot, mask=3, active=[1, 0, 0, 1],
                                     mags=magnitudes(rng, [1, 0, 0, 1], ("small", "mult8")),
                                     template_mode="tight"))
        else:
            blocks.append(make_block(rng, slot, width_code=rng.below(3), height_code=0,
                                     mask=rng.between(1, 3), active=[0, 0, 0, 0], index=0))
    blocks[11] = worst(rng, 11 % 4, windows_mode="zero", template_mode="max")
    write_cases("sequence", blocks, "back-to-back blocks of differing fields")


def case_lanes():
    rng = Rng(110)
    blocks = []

    # Alternating worst-case and 8x8 blocks of eight hypotheses, 288 issue cycles a pair at 8 lanes
    for n in range(16):
        if n % 2 == 0:
            blocks.append(worst(rng, len(blocks) % 4, 1))
        else:
            blocks.append(make_block(rng, len(blocks) % 4, 1, width_code=0, height_code=0,
                                     mask=3, active=[1, 1, 1, 0], template_mode="tight"))

    # Bi-predicted blocks of four components, 16 and 32 wide, each with its own coded index
    indices = list(range(16))
    rng.shuffle(indices)
    shapes = [(w, h) for w in (1, 2) for h in (0, 1, 2)] * 2
    for (width_code, height_code), index in zip(shapes, indices):
        blocks.append(held_list1_block(rng, len(blocks) % 4, 2, width_code, height_code, index))

    # One block for core resets as its last cost is accumulated, in slot 0 after each reset
    blocks.append(worst(rng, 0, 3))
    write_cases("lanes", blocks, "alternating pairs, held list-1 words and resets at the last cost")


def index_block(rng, slot, group, hypotheses, index):
    """An 8x8 block of the given hypothesis count whose costs all differ."""
    active_count = hypotheses.bit_length() - 1
    mask = 3 if active_count > 2 else rng.between(1, 3)
    components = [j for j in range(4) if (mask >> m.list_of(j)) & 1]
    rng.shuffle(components)
    active = [int(j in components[:active_count]) for j in range(4)]
    block = make_block(rng, slot, group, width_code=0, height_code=0, mask=mask, active=active,
                       index=index, template_mode="exact")
    if block["count"] != hypotheses:
        raise RuntimeError("index block has %d hypotheses, not %d" % (block["count"], hypotheses))

    # Refuse tied costs, because the tie order alone would then tell neighbouring entries apart.
    costs = block["costs"]
    if len(set(costs)) != len(costs):
        raise RuntimeError("index block with N = %d and index %d has tied costs %s" % (
            hypotheses, index, sorted(costs)))
    return block


def case_index():
    rng = Rng(111)
    blocks = []

    def add(group, slot, hypotheses, index):
        blocks.append(index_block(rng, slot, group, hypotheses, index))

    # Every index at and beyond the count, two blocks each for both table halves
    for hypotheses in (1, 2, 4, 8):
        for index in range(hypotheses, 16):
            for _ in range(2):
                add(0, len(blocks) % 4, hypotheses, index)
    for _ in range(2):
        add(0, len(blocks) % 4, 16, 15)
    blocks.append(make_block(rng, len(blocks) % 4, 0, width_code=0, height_code=0, mask=0, index=9))

    # In-range blocks take an inner entry, which neither rule selects.
    add(0, len(blocks) % 4, 4, rng.between(1, 2))

    # Core reset in mid-block after an index beyond the count
    add(1, len(blocks) % 4, 4, 9)
    blocks.append(worst(rng, len(blocks) % 4, 1))

    # Slots restart at 0 after the reset
    restart = len(blocks)
    add(2, 0, 8, rng.between(1, 6))
    add(2, 1, 8, 12)
    add(2, 2, 2, 0)

    # Single blocks for err_index, set with index bit 3 clear and clear at the top of the range
    for hypotheses, index in ((1, 1), (4, 4), (4, 5), (4, 6), (4, 7), (16, 15), (2, 1)):
        add(2, (len(blocks) - restart) % 4, hypotheses, index)
    write_cases("index", blocks, "coded index at and beyond the count, core reset in mid-block, "
                "err_index of single blocks")

    beyond = [b for b in blocks if b["flags"] & m.ERR_INDEX]
    changed = [b for b in beyond if b["chosen"] != present_choice(b)]
    print("%-14s %3d blocks beyond their count, %d with another result than entry N - 1"
          % ("", len(beyond), len(changed)))


def main():
    global OUT_DIR, INDEX_RULE
    parser = argparse.ArgumentParser(description="Write the testbench case files.")
    parser.add_argument("out_dir", nargs="?",
                        help="output folder (tests/cases, or tests/cases/eco2 for the lowest rule)")
    parser.add_argument("--index-rule", choices=m.INDEX_RULES, default=m.INDEX_LAST,
                        help="entry for a coded index at or beyond the count: "
                             "last (releases 1.0 to 1.5) or lowest (ECO 2)")
    args = parser.parse_args()
    INDEX_RULE = args.index_rule
    if args.out_dir:
        OUT_DIR = os.path.abspath(args.out_dir)
    elif INDEX_RULE == m.INDEX_LOWEST:
        OUT_DIR = os.path.join(OUT_DIR, "eco2")
    os.makedirs(OUT_DIR, exist_ok=True)
    print("writing %s, index rule %s" % (os.path.relpath(OUT_DIR, ROOT), INDEX_RULE))
    case_workload()
    case_partial()
    case_random(1)
    case_random(2)
    case_errors()
    case_backpressure()
    case_core_reset()
    case_ring_reset()
    case_ring()
    case_collide()
    case_sequence()
    case_lanes()
    if INDEX_RULE == m.INDEX_LOWEST:
        case_index()


if __name__ == "__main__":
    main()
