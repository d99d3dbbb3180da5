"""Reference model of the Cebalrai-ROI selection, bit-exact at the readout."""

from dataclasses import dataclass, field

SECTORS = 4
COLUMNS = 1024
RING_COLUMNS = 4096
ROWS = 1024
BINS = 16
BIN_DEPTH = 8
CANDIDATES = 8
LAYER_A = 0
LAYER_B = 1


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


@dataclass(frozen=True)
class Config:
    radius_a: int = 0x0400
    radius_b: int = 0x0C00
    half_col_a: int = 16
    half_row_a: int = 8
    half_col_b: int = 16
    half_row_b: int = 8
    tol_row: int = 4
    tol_col: int = 4

    @classmethod
    def from_registers(cls, radius_a, radius_b, window_a, window_b, match):
        return cls(
            radius_a=radius_a & 0xFFFF,
            radius_b=radius_b & 0xFFFF,
            half_col_a=window_a & 0xFF,
            half_row_a=(window_a >> 8) & 0x3F,
            half_col_b=window_b & 0xFF,
            half_row_b=(window_b >> 8) & 0x3F,
            tol_row=match & 0xF,
            tol_col=(match >> 4) & 0xF,
        )

    def registers(self):
        return {
            0x02: self.radius_a,
            0x03: self.radius_b,
            0x04: (self.half_row_a << 8) | self.half_col_a,
            0x05: (self.half_row_b << 8) | self.half_col_b,
            0x06: (self.tol_col << 4) | self.tol_row,
        }

    def layer(self, layer):
        if layer == LAYER_A:
            return self.radius_a, self.half_col_a, self.half_row_a
        return self.radius_b, self.half_col_b, self.half_row_b


@dataclass(frozen=True)
class Track:
    ident: int
    curv: int
    phi: int
    z0: int
    cot: int


@dataclass(frozen=True)
class LayerPoint:
    phi: int
    z: int
    row: int
    gcol: int


def layer_point(track, radius):
    bend = (signed(track.curv, 16) * signed(radius, 16)) >> 12
    lift = (signed(track.cot, 16) * signed(radius, 16)) >> 12
    phi = (track.phi + bend) & 0xFFFF
    z = signed(track.z0, 16) + lift
    row = min(max(z + 512, 0), ROWS - 1)
    return LayerPoint(phi=phi, z=z, row=row, gcol=phi >> 4)


def local_window(low, width, sector):
    start = (low - COLUMNS * sector) % RING_COLUMNS
    end = start + width
    if start < COLUMNS:
        return start, min(end, COLUMNS - 1)
    if end >= RING_COLUMNS:
        return 0, min(end - RING_COLUMNS, COLUMNS - 1)
    return None


@dataclass(frozen=True)
class SectorWindow:
    sector: int
    split: bool
    empty_b: bool
    a_row_lo: int
    a_row_hi: int
    a_col_lo: int
    a_col_hi: int
    b_row_lo: int
    b_row_hi: int
    b_col_lo: int
    b_col_hi: int
    slope_row: int
    slope_col: int


def row_window(row, half):
    return max(row - half, 0), min(row + half, ROWS - 1)


def windows(track, config):
    point_a = layer_point(track, config.radius_a)
    point_b = layer_point(track, config.radius_b)
    low_a = (point_a.gcol - config.half_col_a) % RING_COLUMNS
    low_b = (point_b.gcol - config.half_col_b) % RING_COLUMNS
    a_rows = row_window(point_a.row, config.half_row_a)
    b_rows = row_window(point_b.row, config.half_row_b)
    slope_row = point_b.row - point_a.row
    slope_col = signed(point_b.gcol - point_a.gcol, 12)

    hits = []
    for sector in range(SECTORS):
        a_cols = local_window(low_a, 2 * config.half_col_a, sector)
        if a_cols is not None:
            hits.append((sector, a_cols))

    result = []
    for sector, a_cols in hits:
        b_cols = local_window(low_b, 2 * config.half_col_b, sector)
        result.append(SectorWindow(
            sector=sector,
            split=len(hits) == 2,
            empty_b=b_cols is None,
            a_row_lo=a_rows[0],
            a_row_hi=a_rows[1],
            a_col_lo=a_cols[0],
            a_col_hi=a_cols[1],
            b_row_lo=b_rows[0],
            b_row_hi=b_rows[1],
            b_col_lo=b_cols[0] if b_cols else 0,
            b_col_hi=b_cols[1] if b_cols else 0,
            slope_row=slope_row,
            slope_col=slope_col,
        ))
    return result


def window_beats(tag, track, window):
    beat0 = (
        (tag & 0xFF) << 55
        | (track.ident & 0xFF) << 47
        | int(window.split) << 46
        | int(window.empty_b) << 45
        | window.a_row_lo << 35
        | window.a_row_hi << 25
        | window.a_col_lo << 15
        | window.a_col_hi << 5
    )
    beat1 = (
        window.b_row_lo << 54
        | window.b_row_hi << 44
        | window.b_col_lo << 34
        | window.b_col_hi << 24
        | (window.slope_row & 0x7FF) << 13
        | (window.slope_col & 0xFFF) << 1
    )
    return beat0, beat1


def marker_beat(tag):
    return 1 << 63 | (tag & 0xFF) << 55


def hit_word(tag, row, col, charge=0):
    return (tag & 0xFF) << 23 | (row & 0x3FF) << 13 | (col & 0x3FF) << 3 | (charge & 7)


def trailer_word(tag):
    return 1 << 31 | (tag & 0xFF) << 23


@dataclass
class LayerStore:
    stored: list = field(default_factory=lambda: [[] for _ in range(BINS)])
    count: list = field(default_factory=lambda: [0] * BINS)

    def add(self, row, col):
        row_bin = row >> 6
        if self.count[row_bin] < BIN_DEPTH:
            self.stored[row_bin].append((row, col))
            self.count[row_bin] += 1
            return True
        self.count[row_bin] = BIN_DEPTH + 1
        return False


class SectorStore:
    def __init__(self):
        self.layers = (LayerStore(), LayerStore())
        self.lost = 0

    def add_word(self, layer, word):
        if word >> 31:
            return
        row = (word >> 13) & 0x3FF
        col = (word >> 3) & 0x3FF
        if not self.layers[layer].add(row, col):
            self.lost += 1


@dataclass
class TrackResult:
    pairs: list = field(default_factory=list)
    cand_full: bool = False
    bin_full: bool = False


def read_track(window, store, config):
    result = TrackResult()
    if window.empty_b:
        return result

    layer_a = store.layers[LAYER_A]
    candidates = []
    for row_bin in range(window.a_row_lo >> 6, (window.a_row_hi >> 6) + 1):
        if layer_a.count[row_bin] > BIN_DEPTH:
            result.bin_full = True
        for row, col in layer_a.stored[row_bin]:
            if not window.a_row_lo <= row <= window.a_row_hi:
                continue
            if not window.a_col_lo <= col <= window.a_col_hi:
                continue
            if len(candidates) < CANDIDATES:
                candidates.append((row, col))
            else:
                result.cand_full = True

    layer_b = store.layers[LAYER_B]
    for row_bin in range(window.b_row_lo >> 6, (window.b_row_hi >> 6) + 1):
        if layer_b.count[row_bin] > BIN_DEPTH:
            result.bin_full = True
        for row_b, col_b in layer_b.stored[row_bin]:
            if not window.b_row_lo <= row_b <= window.b_row_hi:
                continue
            if not window.b_col_lo <= col_b <= window.b_col_hi:
                continue
            for row_a, col_a in candidates:
                if abs(row_b - row_a - window.slope_row) > config.tol_row:
                    continue
                if abs(col_b - col_a - window.slope_col) > config.tol_col:
                    continue
                result.pairs.append((row_a, col_a, row_b, col_b))
    return result


def doublet_word(tag, track, sector, pair, split, bin_full, cand_full):
    row_a, col_a, row_b, col_b = pair
    return (
        (tag & 0xFF) << 56
        | (track.ident & 0xFF) << 47
        | sector << 45
        | row_a << 35
        | col_a << 25
        | row_b << 15
        | col_b << 5
        | int(split) << 2
        | int(bin_full) << 1
        | int(cand_full)
    )


def event_trailer(tag, count, drop_a, drop_b, cand_full, bin_full):
    return (
        (tag & 0xFF) << 56
        | 1 << 55
        | (count & 0xFFFF) << 39
        | (drop_a & 0xF) << 35
        | (drop_b & 0xF) << 31
        | int(cand_full) << 30
        | int(bin_full) << 29
    )


def build_stores(streams):
    """streams[layer * 4 + sector] is the word list of one hit stream."""
    stores = [SectorStore() for _ in range(SECTORS)]
    for layer in (LAYER_A, LAYER_B):
        for sector in range(SECTORS):
            for word in streams[layer * SECTORS + sector]:
                stores[sector].add_word(layer, word)
    return stores


def event_output(tag, tracks, streams, config, dropped=frozenset()):
    """Doublets and trailer of one event.

    dropped holds (sector, layer) pairs in which the event was lost. Tracks
    give nothing in such a sector, and the trailer flags the loss.
    """
    stores = build_stores(streams)
    doublets = []
    cand_full = False
    bin_full = False
    drop_a = 0
    drop_b = 0
    for sector, layer in dropped:
        if layer == LAYER_A:
            drop_a |= 1 << sector
        else:
            drop_b |= 1 << sector

    for track in tracks:
        for window in windows(track, config):
            lost = (drop_a | drop_b) >> window.sector & 1
            if lost:
                continue
            result = read_track(window, stores[window.sector], config)
            cand_full |= result.cand_full
            bin_full |= result.bin_full
            for pair in result.pairs:
                doublets.append(doublet_word(
                    tag, track, window.sector, pair,
                    window.split, result.bin_full, result.cand_full))

    trailer = event_trailer(tag, len(doublets), drop_a, drop_b, cand_full, bin_full)
    return doublets, trailer


def hits_lost(streams):
    return sum(store.lost for store in build_stores(streams))
