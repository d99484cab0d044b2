"""Reference model of the Hubnerite-LA lookahead engine, written from the Hubnerite-LA interface."""

from dataclasses import dataclass
from operator import sub

BLOCK = 8
PAD_X = 16
PAD_Y = 8
SEARCH_DX = range(-16, 16)
SEARCH_DY = range(-8, 8)
MAP_MAX = (1 << 24) - 1
ROUND_CYCLES = 60
NO_INTER_COST = 0x7FFF
SUMS_WORDS = 64

DEST_RECORD = 0
DEST_MAP = 1
DEST_DECISION = 2


def field(value, width, name):
    if not 0 <= value < (1 << width):
        raise ValueError(f"{name} = {value} does not fit in {width} bits")
    return value


def signed_field(value, width, name):
    if not -(1 << (width - 1)) <= value < (1 << (width - 1)):
        raise ValueError(f"{name} = {value} does not fit in {width} signed bits")
    return value & ((1 << width) - 1)


def to_signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


# Planes

class Plane:
    """A luma plane with its edge padding, pixel (x, y) for -16 <= x < 8w+16 and -8 <= y < 8h+8."""

    def __init__(self, width, height, rows):
        self.width = width
        self.height = height
        if len(rows) != BLOCK * height + 2 * PAD_Y:
            raise ValueError("plane has the wrong number of padded rows")
        if any(len(row) != BLOCK * width + 2 * PAD_X for row in rows):
            raise ValueError("plane row has the wrong padded length")
        self.rows = [bytes(row) for row in rows]

    @classmethod
    def from_frame(cls, width, height, frame_rows):
        padded = []
        for y in range(-PAD_Y, BLOCK * height + PAD_Y):
            source = frame_rows[min(max(y, 0), BLOCK * height - 1)]
            left = bytes([source[0]]) * PAD_X
            right = bytes([source[-1]]) * PAD_X
            padded.append(left + bytes(source) + right)
        return cls(width, height, padded)

    def segment(self, x, y, length=BLOCK):
        return self.rows[y + PAD_Y][x + PAD_X:x + PAD_X + length]

    def block(self, bx, by):
        return [self.segment(BLOCK * bx, BLOCK * by + j) for j in range(BLOCK)]


# Intra cost

def block_mean(block_rows):
    total = sum(sum(row) for row in block_rows)
    return (total + 32) >> 6


def intra_cost(block_rows):
    mean = block_mean(block_rows)
    return sum(abs(pixel - mean) for row in block_rows for pixel in row)


# Inter cost and candidate keys

def block_sad(block_rows, reference, x, y):
    return sum(sum(map(abs, map(sub, row, reference.segment(x, y + j))))
               for j, row in enumerate(block_rows))


def candidate_cost(sad, lam, dx, dy):
    return sad + lam * (abs(dx) + abs(dy))


def candidate_key(cost, dx, dy):
    return (cost, abs(dx) + abs(dy), dy, dx)


def reference_key(cost, dx, dy, ref_index):
    return candidate_key(cost, dx, dy) + (ref_index,)


@dataclass(frozen=True)
class Candidate:
    cost: int
    dx: int
    dy: int

    def key(self):
        return candidate_key(self.cost, self.dx, self.dy)


def candidate_costs(block_rows, reference, bx, by, lam):
    costs = []
    for dy in SEARCH_DY:
        for dx in SEARCH_DX:
            sad = block_sad(block_rows, reference, BLOCK * bx + dx, BLOCK * by + dy)
            costs.append(Candidate(candidate_cost(sad, lam, dx, dy), dx, dy))
    return costs


def best_candidate(candidates):
    return min(candidates, key=Candidate.key)


def best_reference(bests):
    """Index into bests of the block's best reference, by the key extended with the list index."""
    return min(range(len(bests)),
               key=lambda k: reference_key(bests[k].cost, bests[k].dx, bests[k].dy, k))


# Cost record

@dataclass(frozen=True)
class CostRecord:
    intra: int
    best_cost: int = NO_INTER_COST
    best_ref: int = 0
    mv_x: int = 0
    mv_y: int = 0
    inter_valid: bool = False

    def pack(self):
        word = field(self.intra, 14, "intra")
        word |= field(self.best_cost, 15, "best_cost") << 14
        word |= field(self.best_ref, 2, "best_ref") << 29
        word |= signed_field(self.mv_x, 6, "mv_x") << 31
        word |= signed_field(self.mv_y, 5, "mv_y") << 37
        word |= int(self.inter_valid) << 42
        return word

    @classmethod
    def unpack(cls, word):
        return cls(intra=word & 0x3FFF,
                   best_cost=(word >> 14) & 0x7FFF,
                   best_ref=(word >> 29) & 0x3,
                   mv_x=to_signed((word >> 31) & 0x3F, 6),
                   mv_y=to_signed((word >> 37) & 0x1F, 5),
                   inter_valid=bool((word >> 42) & 1))


# Sums words

@dataclass(frozen=True)
class SumsWord:
    inter_sum: int = 0
    distance: int = 0
    valid: bool = False
    intra_sum: int = 0

    def pack(self):
        word = field(self.inter_sum, 29, "inter_sum")
        word |= field(self.distance, 4, "distance") << 29
        word |= int(self.valid) << 33
        word |= field(self.intra_sum, 28, "intra_sum") << 34
        return word

    @classmethod
    def unpack(cls, word):
        return cls(inter_sum=word & ((1 << 29) - 1),
                   distance=(word >> 29) & 0xF,
                   valid=bool((word >> 33) & 1),
                   intra_sum=(word >> 34) & ((1 << 28) - 1))


def sums_words(inter_sums, distances, intra_sum):
    """The four words of a frame slot. Absent references keep only the intra sum in word 0."""
    words = []
    for k in range(4):
        valid = k < len(inter_sums)
        words.append(SumsWord(inter_sum=inter_sums[k] if valid else 0,
                              distance=distances[k] if valid else 0,
                              valid=valid,
                              intra_sum=intra_sum if k == 0 else 0))
    return words


# Search of one block and one frame

@dataclass(frozen=True)
class BlockResult:
    record: CostRecord
    reference_bests: tuple


def search_block(current, references, bx, by, lam):
    block_rows = current.block(bx, by)
    intra = intra_cost(block_rows)
    bests = tuple(best_candidate(candidate_costs(block_rows, reference, bx, by, lam))
                  for reference in references)
    if not bests:
        return BlockResult(CostRecord(intra=intra), bests)
    k = best_reference(bests)
    record = CostRecord(intra=intra, best_cost=bests[k].cost, best_ref=k,
                        mv_x=bests[k].dx, mv_y=bests[k].dy, inter_valid=True)
    return BlockResult(record, bests)


def search_frame(current, references, lam):
    results = [search_block(current, references, bx, by, lam)
               for by in range(current.height) for bx in range(current.width)]
    inter_sums = [sum(result.reference_bests[k].cost for result in results)
                  for k in range(len(references))]
    intra_sum = sum(result.record.intra for result in results)
    return results, inter_sums, intra_sum


# Propagation

def propagate_amount(propagate, intra, best_cost):
    if intra == 0:
        return 0
    return (propagate + intra) * max(intra - best_cost, 0) // intra


def split_weights(dx, dy):
    """(column offset, row offset, weight in 1/64) of the four parts, from the upper-left target."""
    fx = dx % BLOCK
    fy = dy % BLOCK
    return [(0, 0, (BLOCK - fx) * (BLOCK - fy)),
            (1, 0, fx * (BLOCK - fy)),
            (0, 1, (BLOCK - fx) * fy),
            (1, 1, fx * fy)]


def propagate_parts(bx, by, amount, dx, dy, width, height):
    """(tx, ty, part) for every part that is kept."""
    left = bx + dx // BLOCK
    top = by + dy // BLOCK
    parts = []
    for column, row, weight in split_weights(dx, dy):
        tx = left + column
        ty = top + row
        if weight == 0 or not (0 <= tx < width and 0 <= ty < height):
            continue
        parts.append((tx, ty, amount * weight // 64))
    return parts


def accumulate(entry, part):
    return min(entry + part, MAP_MAX)


def propagate_frame(records, source_map, reference_map, ref_index, width, height):
    """The updated reference map. Maps and records are lists in raster order."""
    updated = [entry & MAP_MAX for entry in reference_map]
    for by in range(height):
        for bx in range(width):
            record = records[by * width + bx]
            if not record.inter_valid or record.best_ref != ref_index:
                continue
            propagate = source_map[by * width + bx] & MAP_MAX
            amount = propagate_amount(propagate, record.intra, record.best_cost)
            for tx, ty, part in propagate_parts(bx, by, amount, record.mv_x, record.mv_y,
                                                width, height):
                updated[ty * width + tx] = accumulate(updated[ty * width + tx], part)
    return updated


# Map saturation interrupt

def ceiling_entries(updated_map):
    """Raster indices of the entries that leave the propagation engine at the ceiling."""
    return [index for index, entry in enumerate(updated_map) if entry == MAP_MAX]


def mailbox_cycle(pending, event, load):
    """(bit 25 of the snapshot loaded in this cycle, None without a load; the pending flag after)."""
    if load:
        return pending or event, False
    return None, pending or event


def mailbox_snapshots(pending, events, loads):
    """Bit 25 of every snapshot over cycles that each may bring an event and a snapshot load."""
    bits = []
    for event, load in zip(events, loads):
        bit, pending = mailbox_cycle(pending, event, load)
        if bit is not None:
            bits.append(bit)
    return bits, pending


@dataclass(frozen=True)
class MapSaturation:
    entries: tuple
    snapshots: tuple
    raised: bool


# Decision

def order_references(words):
    """List indices of the valid references: inter sum, then distance, then list index."""
    valid = [k for k, word in enumerate(words) if word.valid]
    return sorted(valid, key=lambda k: (words[k].inter_sum, words[k].distance, k))


def keep_frame(propagate_sum, intra_sum, threshold):
    return propagate_sum * 256 > intra_sum * threshold


@dataclass(frozen=True)
class DecisionRecord:
    slot: int
    keep: bool
    order: tuple
    intra_sum: int
    propagate_sum: int

    def beats(self):
        order_bits = 0
        for n, k in enumerate(self.order):
            order_bits |= field(k, 2, "order entry") << (2 * n)
        pair_valid = int(len(self.order) >= 1) | int(len(self.order) >= 2) << 1
        first = field(self.slot, 4, "slot")
        first |= int(self.keep) << 4
        first |= field(len(self.order), 3, "ref_valid_count") << 5
        first |= order_bits << 8
        first |= pair_valid << 16
        first |= field(self.intra_sum, 28, "intra_sum") << 18
        second = field(self.propagate_sum, 38, "propagate_sum")
        return first, second


def decide_frame(slot, words, decide_map, threshold):
    propagate_sum = sum(entry & MAP_MAX for entry in decide_map)
    intra_sum = words[0].intra_sum
    return DecisionRecord(slot=slot,
                          keep=keep_frame(propagate_sum, intra_sum, threshold),
                          order=tuple(order_references(words)),
                          intra_sum=intra_sum,
                          propagate_sum=propagate_sum)


# Output beats

@dataclass(frozen=True)
class Beat:
    data: int
    dest: int
    last: bool


def row_beats(values, width, dest):
    beats = []
    for index, value in enumerate(values):
        beats.append(Beat(value, dest, index % width == width - 1))
    return beats


def record_beats(records, width):
    return row_beats([record.pack() for record in records], width, DEST_RECORD)


def map_beats(reference_map, width):
    return row_beats(reference_map, width, DEST_MAP)


def decision_beats(decision):
    first, second = decision.beats()
    return [Beat(first, DEST_DECISION, False), Beat(second, DEST_DECISION, True)]


# Engine

class Engine:
    """The three jobs in push order, with the sums memory that carries from search to decide."""

    def __init__(self):
        self.sums = [None] * SUMS_WORDS
        self.pending = False

    def core_reset(self):
        self.pending = False

    def search(self, slot, current, references, distances, lam):
        if len(references) > 4 or len(distances) < len(references):
            raise ValueError("a search takes up to four references, each with a distance")
        results, inter_sums, intra_sum = search_frame(current, references, lam & 0xFF)
        for k, word in enumerate(sums_words(inter_sums, distances, intra_sum)):
            self.sums[4 * slot + k] = word.pack()
        return [result.record for result in results]

    def propagate(self, records, source_map, reference_map, ref_index, width, height):
        return propagate_frame(records, source_map, reference_map, ref_index, width, height)

    def map_saturation(self, updated_map):
        """Events of one propagate job's map, one beat a cycle, through snapshots loaded at least
        every ROUND_CYCLES cycles and once more after the job, and whether the captures raise
        map_saturated."""
        entries = tuple(ceiling_entries(updated_map))
        events = [entry == MAP_MAX for entry in updated_map] + [False]
        loads = [(n + 1) % ROUND_CYCLES == 0 for n in range(len(updated_map))] + [True]
        bits, self.pending = mailbox_snapshots(self.pending, events, loads)
        return MapSaturation(entries, tuple(bits), any(bits))

    def slot_words(self, slot):
        packed = self.sums[4 * slot:4 * slot + 4]
        if None in packed:
            raise ValueError(f"frame slot {slot} is decided before any search wrote it")
        return [SumsWord.unpack(word) for word in packed]

    def decide(self, slot, decide_map, threshold):
        return decide_frame(slot, self.slot_words(slot), decide_map, threshold & 0xFF)
