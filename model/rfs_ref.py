from dataclasses import dataclass

SEQ_MODULUS = 1024
ROW_PENDING_MAX = 15
REFERENCE_PICTURES = 16


@dataclass(frozen=True)
class Config:
    width: int = 1920
    height: int = 1080
    age_cap: int = 64
    luma_base: tuple = (0,) * REFERENCE_PICTURES
    chroma_base: tuple = (0,) * REFERENCE_PICTURES


@dataclass(frozen=True)
class Item:
    mv_x: int = 0
    mv_y: int = 0
    pu_x: int = 0
    pu_y: int = 0
    width_m1: int = 7
    height_m1: int = 7
    ref_pic: int = 0
    luma_en: bool = True
    chroma_en: bool = True
    item_id: int = 0


@dataclass(frozen=True)
class Tile:
    chroma: bool
    tx: int
    ty: int


@dataclass(frozen=True)
class Burst:
    bank: int
    row: int
    col: int
    chroma: bool = False
    ref_pic: int = 0

    @property
    def slice(self):
        return self.bank >> 1

    def word(self):
        return (self.bank << 24) | (self.row << 8) | self.col


@dataclass(frozen=True)
class Entry:
    seq: int
    bank: int
    row: int


@dataclass(frozen=True)
class Request:
    entry: Entry
    urgent: bool
    row_hit: bool
    row_pending: int


# mv_data fields from bit 0 up
ITEM_FIELDS = (
    ("mv_x", 18, True),
    ("mv_y", 18, True),
    ("pu_x", 12, False),
    ("pu_y", 12, False),
    ("width_m1", 7, False),
    ("height_m1", 7, False),
    ("ref_pic", 4, False),
    ("luma_en", 1, False),
    ("chroma_en", 1, False),
    ("item_id", 16, False),
)


def encode_item(item):
    word = 0
    shift = 0
    for name, bits, signed in ITEM_FIELDS:
        value = int(getattr(item, name))
        low = -(1 << (bits - 1)) if signed else 0
        high = (1 << (bits - 1)) - 1 if signed else (1 << bits) - 1
        if not low <= value <= high:
            raise ValueError(f"{name} = {value} does not fit in {bits} bits")
        word |= (value & ((1 << bits) - 1)) << shift
        shift += bits
    return word


def decode_item(word):
    values = {}
    shift = 0
    for name, bits, signed in ITEM_FIELDS:
        value = (word >> shift) & ((1 << bits) - 1)
        if signed and value >> (bits - 1):
            value -= 1 << bits
        values[name] = value
        shift += bits
    values["luma_en"] = bool(values["luma_en"])
    values["chroma_en"] = bool(values["chroma_en"])
    return Item(**values)


def clamp(value, high):
    return max(0, min(value, high))


def luma_footprint(item, config):
    x = item.pu_x + (item.mv_x >> 4)
    y = item.pu_y + (item.mv_y >> 4)
    x0 = clamp(x - 3, config.width - 1)
    x1 = clamp(x + item.width_m1 + 4, config.width - 1)
    y0 = clamp(y - 3, config.height - 1)
    y1 = clamp(y + item.height_m1 + 4, config.height - 1)
    return x0, x1, y0, y1


def chroma_footprint(item, config):
    width = (item.width_m1 >> 1) + 1
    height = (item.height_m1 >> 1) + 1
    x = (item.pu_x >> 1) + (item.mv_x >> 5)
    y = (item.pu_y >> 1) + (item.mv_y >> 5)
    x0 = clamp(x - 1, config.width // 2 - 1)
    x1 = clamp(x + width + 1, config.width // 2 - 1)
    y0 = clamp(y - 1, config.height // 2 - 1)
    y1 = clamp(y + height + 1, config.height // 2 - 1)
    return x0, x1, y0, y1


def raster(chroma, first_column, last_column, first_row, last_row):
    return [
        Tile(chroma, tx, ty)
        for ty in range(first_row, last_row + 1)
        for tx in range(first_column, last_column + 1)
    ]


def tiles(item, config):
    walk = []
    if item.luma_en:
        x0, x1, y0, y1 = luma_footprint(item, config)
        walk += raster(False, x0 >> 3, x1 >> 3, y0 >> 2, y1 >> 2)

    # chroma x counts samples of two bytes, four to a tile
    if item.chroma_en:
        x0, x1, y0, y1 = chroma_footprint(item, config)
        walk += raster(True, x0 >> 2, x1 >> 2, y0 >> 2, y1 >> 2)
    return walk


def stride(width):
    return (width + 511) >> 9


def address(tx, ty, base, width):
    bank = ((ty & 1) << 2) | (tx & 3)
    col = (((ty >> 1) & 15) << 4) | ((tx >> 2) & 15)
    row = (base + (ty >> 5) * stride(width) + (tx >> 6)) & 0xFFFF
    return bank, row, col


def bursts(item, config):
    result = []
    for tile in tiles(item, config):
        bases = config.chroma_base if tile.chroma else config.luma_base
        bank, row, col = address(tile.tx, tile.ty, bases[item.ref_pic], config.width)
        result.append(Burst(bank, row, col, tile.chroma, item.ref_pic))
    return result


def block_order(items, config):
    return [burst for item in items for burst in bursts(item, config)]


def age(seq, newest):
    return (newest - seq) % SEQ_MODULUS


def is_urgent(entry, newest, age_cap):
    return age(entry.seq, newest) >= age_cap


def is_row_hit(entry, open_rows):
    return open_rows.get(entry.bank) == entry.row


def pick(entries, open_rows, newest, age_cap):
    if len({entry.seq for entry in entries}) != len(entries):
        raise ValueError("two window entries share a sequence number")
    if not entries:
        return None

    # urgent first, then row hits, then any
    candidates = [i for i, entry in enumerate(entries) if is_urgent(entry, newest, age_cap)]
    if not candidates:
        candidates = [i for i, entry in enumerate(entries) if is_row_hit(entry, open_rows)]
    if not candidates:
        candidates = list(range(len(entries)))
    return max(candidates, key=lambda i: age(entries[i].seq, newest))


def request(entries, open_rows, newest, age_cap):
    index = pick(entries, open_rows, newest, age_cap)
    if index is None:
        return None
    winner = entries[index]
    pending = sum(
        1
        for i, entry in enumerate(entries)
        if i != index and entry.bank == winner.bank and entry.row == winner.row
    )
    return Request(
        entry=winner,
        urgent=is_urgent(winner, newest, age_cap),
        row_hit=is_row_hit(winner, open_rows),
        row_pending=min(pending, ROW_PENDING_MAX),
    )


def issue_order(entries, open_rows, newest, age_cap):
    waiting = list(entries)
    rows = dict(open_rows)
    issued = []
    while waiting:
        next_request = request(waiting, rows, newest, age_cap)
        issued.append(next_request)
        waiting.remove(next_request.entry)
        rows[next_request.entry.bank] = next_request.entry.row
    return issued


def retire_grants(credits, cycles, pulse_delay=1):
    # every burst's data is taken as ready, so only spacing and credits hold a grant
    pulses = [0] * (cycles + 16)
    for cycle in range(credits):
        pulses[cycle] += 1
    grants = []
    counted = 0
    for cycle in range(cycles):
        if cycle >= 2:
            counted += pulses[cycle - 2]
        spaced = not grants or grants[-1] <= cycle - 4
        if spaced and counted - 4 * len(grants) >= 4:
            grants.append(cycle)
            for beat in range(4):
                returned = cycle + 8 + beat + pulse_delay
                if returned < len(pulses):
                    pulses[returned] += 1
    return grants


def beats_per_kcycle(credits, pulse_delay=1, start=2000, stop=3000):
    grants = retire_grants(credits, stop, pulse_delay)
    return 4 * sum(1 for cycle in grants if start <= cycle < stop) * 1000 // (stop - start)
