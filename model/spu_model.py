"""Lopperon-SPU reference model."""

from collections import namedtuple

BEAT_SAMPLES = 16
PART_LENGTHS = (8, 16, 32, 32)
MAX_BEATS = 8

Descriptor = namedtuple(
    "Descriptor",
    "predictors magnitudes width_code height_code mask index width height")

ERR_MASK = 1
ERR_INDEX = 2
ERR_SIZE = 4
ERR_TEMPLATE = 8

# Entry selected by a coded index at or beyond the hypothesis count
INDEX_LAST = "last"      # releases 1.0 to 1.5, the 1,500 MHz grade and the derivative
INDEX_LOWEST = "lowest"  # functional ECO 2, release 1.6
INDEX_RULES = (INDEX_LAST, INDEX_LOWEST)


def field(value, low, width):
    return (value >> low) & ((1 << width) - 1)


def to_signed(value, width):
    value &= (1 << width) - 1
    return value - (1 << width) if value >> (width - 1) else value


def decode(desc):
    """Split a 160-bit descriptor into its fields; reserved bits are ignored."""
    width_code = field(desc, 140, 2)
    height_code = field(desc, 142, 2)
    return Descriptor(
        predictors=tuple(to_signed(field(desc, 18 * j, 18), 18) for j in range(4)),
        magnitudes=tuple(field(desc, 72 + 17 * j, 17) for j in range(4)),
        width_code=width_code,
        height_code=height_code,
        mask=field(desc, 144, 2),
        index=field(desc, 146, 4),
        width=PART_LENGTHS[width_code],
        height=PART_LENGTHS[height_code])


def encode(predictors, magnitudes, width_code, height_code, mask, index, reserved=0):
    """Pack descriptor fields into 160 bits (the inverse of decode)."""
    desc = 0
    for j in range(4):
        desc |= (predictors[j] & 0x3FFFF) << (18 * j)
        desc |= (magnitudes[j] & 0x1FFFF) << (72 + 17 * j)
    desc |= (width_code & 3) << 140
    desc |= (height_code & 3) << 142
    desc |= (mask & 3) << 144
    desc |= (index & 15) << 146
    desc |= (reserved & 0x3FF) << 150
    return desc


# Hypotheses

def list_of(component):
    return component // 2


def active_components(d):
    return [j for j in range(4)
            if (d.mask >> list_of(j)) & 1 and d.magnitudes[j] != 0]


def hypothesis_count(d):
    return 1 << len(active_components(d))


def hypothesis_signs(d, h):
    """Sign bit of each component under hypothesis h (1 is negative)."""
    signs = [0, 0, 0, 0]
    for p, j in enumerate(active_components(d)):
        signs[j] = (h >> p) & 1
    return signs


def signed_mvd(d, j, sign):
    return -d.magnitudes[j] if sign else d.magnitudes[j]


def mv_index(signs, lst):
    return (signs[2 * lst + 1] << 1) | signs[2 * lst]


def phase(d, j, sign):
    return ((d.predictors[j] & 15) + signed_mvd(d, j, sign)) % 16


def lists_in_mask(d):
    return [lst for lst in (0, 1) if (d.mask >> lst) & 1]


def used_mv_indices(d, lst):
    """Mv indices of list lst that some hypothesis uses, ascending."""
    used = set()
    for h in range(hypothesis_count(d)):
        used.add(mv_index(hypothesis_signs(d, h), lst))
    return sorted(used)


def part_length(d, part):
    return d.width if part == 0 else d.height


def beat_count(d):
    """Template beats of a block: one per 16-sample line segment, whatever the lanes."""
    return segment_count(d, BEAT_SAMPLES)


def segment_count(d, lanes):
    """Line segments S of a block at the given lanes, issued N times each."""
    return 2 * ((d.width + lanes - 1) // lanes) + 2 * ((d.height + lanes - 1) // lanes)


# Filter

def filter_sample(a, b, c, dd, f, g):
    """Two-stage bilinear filter of one list, 14-bit result."""
    along_near = 16 * a + f * (b - a)
    along_far = 16 * c + f * (dd - c)
    assert 0 <= along_near < 1 << 14 and 0 <= along_far < 1 << 14
    value = (16 * along_near + g * (along_far - along_near) + 8) >> 4
    assert 0 <= value < 1 << 14
    return value


def list_phases(d, signs, lst, part):
    """Along and across phase of a list in a part."""
    x_phase = phase(d, 2 * lst, signs[2 * lst])
    y_phase = phase(d, 2 * lst + 1, signs[2 * lst + 1])
    return (x_phase, y_phase) if part == 0 else (y_phase, x_phase)


def predict(d, h, windows):
    """Predicted template lines of hypothesis h.

    windows maps (list, mv index, part, line) to a line of length + 1
    samples.  Returns a map (part, line) to the 10-bit predictions.
    """
    signs = hypothesis_signs(d, h)
    lists = lists_in_mask(d)
    lines = {}
    for part in (0, 1):
        length = part_length(d, part)
        for t in (0, 1):
            per_list = []
            for lst in lists:
                f, g = list_phases(d, signs, lst, part)
                index = mv_index(signs, lst)
                near = windows[(lst, index, part, t)]
                far = windows[(lst, index, part, t + 1)]
                per_list.append([filter_sample(near[i], near[i + 1], far[i], far[i + 1], f, g)
                                 for i in range(length)])
            if len(per_list) == 2:
                merged = [(p0 + p1 + 1) >> 1 for p0, p1 in zip(*per_list)]
            else:
                merged = per_list[0]
            lines[(part, t)] = [(q + 8) >> 4 for q in merged]
    return lines


def cost(prediction, template):
    """Sum of absolute differences over both template parts."""
    total = 0
    for key, line in prediction.items():
        total += sum(abs(p - s) for p, s in zip(line, template[key]))
    return total


def sort_hypotheses(costs):
    """Ascending cost; equal costs keep the lower hypothesis first."""
    return sorted(range(len(costs)), key=lambda h: (costs[h], h))


def block_costs(d, windows, template):
    if d.mask == 0:
        return [0]
    return [cost(predict(d, h, windows), template) for h in range(hypothesis_count(d))]


# Result

def pack_result(values):
    result = 0
    for j, value in enumerate(values):
        result |= (value & 0x3FFFF) << (18 * j)
    return result


def result_mvds(d, h):
    signs = hypothesis_signs(d, h)
    active = active_components(d)
    return [signed_mvd(d, j, signs[j]) if j in active else 0 for j in range(4)]


def beyond_position(count, index_rule):
    """Sorted entry that a coded index at or beyond the count selects."""
    return count - 1 if index_rule == INDEX_LAST else 0


def run_block(desc, windows, template, beats_sent=None, index_rule=INDEX_LAST):
    """Model one block.

    Returns (result, error flags, hypothesis count, chosen hypothesis,
    costs).  template maps (part, line) to samples as the unit stores
    them, so beats past the eighth are already gone.  index_rule picks
    the entry for a coded index at or beyond the count (INDEX_RULES).
    """
    if index_rule not in INDEX_RULES:
        raise ValueError("unknown index rule %r" % (index_rule,))
    d = decode(desc)
    count = hypothesis_count(d)
    flags = 0
    if d.mask == 0:
        flags |= ERR_MASK
    if d.width_code == 3 or d.height_code == 3:
        flags |= ERR_SIZE
    if beats_sent is not None and beats_sent > MAX_BEATS:
        flags |= ERR_TEMPLATE
    position = d.index
    if position >= count:
        position = beyond_position(count, index_rule)
        flags |= ERR_INDEX
    costs = block_costs(d, windows, template)
    chosen = sort_hypotheses(costs)[position]
    if d.mask == 0:
        return 0, flags, count, chosen, costs
    return pack_result(result_mvds(d, chosen)), flags, count, chosen, costs


# Word layouts

def pack_samples(samples):
    word = 0
    for j, sample in enumerate(samples):
        assert 0 <= sample < 1024
        word |= sample << (10 * j)
    return word


def window_location(slot, lst, index, part, line, half):
    """Bank and address of one window word."""
    parity = 1 if line == 1 else 0
    select = 1 if line == 2 else 0
    bank = (lst << 2) | (parity << 1) | (slot & 1)
    addr = ((slot >> 1) << 5) | (index << 3) | (part << 2) | (select << 1) | half
    return bank, addr


def window_half(line, half):
    """Samples of a window line that one half word carries."""
    return line[16 * half:16 * half + 17]


def template_segments(d, template):
    """Template beats in sending order, each a list of at most 16 samples."""
    beats = []
    for part in (0, 1):
        for t in (0, 1):
            line = template[(part, t)]
            for start in range(0, len(line), BEAT_SAMPLES):
                beats.append(line[start:start + BEAT_SAMPLES])
    return beats
