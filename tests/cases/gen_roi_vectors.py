#!/usr/bin/env python3
"""Writes roi_vectors.txt beside this script from the reference model.

The testbench run +test=vectors reads the file, checks its own arithmetic
against every line and then sends the events through the design.
"""

import pathlib
import random
import sys

HERE = pathlib.Path(__file__).resolve().parent
sys.path.insert(0, str(HERE.parents[1] / "model"))

import roi_model as m  # noqa: E402

SEED = 20250611
EXTREMES = [0x0000, 0x0001, 0x0010, 0x7FFF, 0x8000, 0x8001, 0xFFFF, 0xFFF0]


def pick16(rng):
    if rng.random() < 0.3:
        return rng.choice(EXTREMES)
    return rng.getrandbits(16)


def random_config(rng):
    return m.Config(
        radius_a=pick16(rng),
        radius_b=pick16(rng),
        half_col_a=rng.randrange(256),
        half_row_a=rng.randrange(64),
        half_col_b=rng.randrange(256),
        half_row_b=rng.randrange(64),
        tol_row=rng.randrange(16),
        tol_col=rng.randrange(16),
    )


def config_fields(config):
    regs = config.registers()
    return [regs[address] for address in (0x02, 0x03, 0x04, 0x05, 0x06)]


def extrapolation_lines(rng, count):
    lines = []
    for index in range(count):
        config = random_config(rng) if index % 3 else m.Config()
        track = m.Track(ident=rng.randrange(256), curv=pick16(rng), phi=pick16(rng),
                        z0=pick16(rng), cot=pick16(rng))
        tag = rng.randrange(256)
        point_a = m.layer_point(track, config.radius_a)
        point_b = m.layer_point(track, config.radius_b)
        found = m.windows(track, config)
        mask = sum(1 << window.sector for window in found)
        fields = [tag, track.ident] + config_fields(config)
        fields += [track.curv, track.phi, track.z0, track.cot]
        head = " ".join(f"{value:x}" for value in fields)
        lines.append(
            f"x {head} {point_a.phi:x} {point_a.z:d} {point_a.row:x} {point_a.gcol:x}"
            f" {point_b.phi:x} {point_b.z:d} {point_b.row:x} {point_b.gcol:x} {mask:x}")
        for window in found:
            beat0, beat1 = m.window_beats(tag, track, window)
            lines.append(f"w {window.sector} {beat0:016x} {beat1:016x}")
    return lines


def bend(value, radius):
    return (m.signed(value, 16) * m.signed(radius, 16)) >> 12


def aimed_track(rng, ident, config, gcol, row, curv, cot):
    phi = (gcol * 16 + rng.randrange(16) - bend(curv, config.radius_a)) & 0xFFFF
    z0 = (row - 512 - bend(cot, config.radius_a)) & 0xFFFF
    return m.Track(ident=ident, curv=curv & 0xFFFF, phi=phi, z0=z0, cot=cot & 0xFFFF)


class EventBuilder:
    def __init__(self, rng, tag, config):
        self.rng = rng
        self.tag = tag
        self.config = config
        self.tracks = []
        self.hits = [[] for _ in range(8)]
        self.taken = set()
        self.idents = rng.sample(range(256), 256)

    def add_hit(self, layer, gcol, row, force=False):
        gcol %= m.RING_COLUMNS
        row = min(max(row, 0), 1023)
        sector = gcol >> 10
        key = (layer, gcol, row)
        if key in self.taken and not force:
            return
        self.taken.add(key)
        self.hits[layer * 4 + sector].append(
            m.hit_word(self.tag, row, gcol & 0x3FF, self.rng.randrange(8)))

    def add_track(self, gcol, row, curv=None, cot=None, own_hits=True, cloud=3):
        rng = self.rng
        curv = rng.randrange(-2048, 2048) if curv is None else curv
        cot = rng.randrange(-256, 256) if cot is None else cot
        track = aimed_track(rng, self.idents.pop(), self.config, gcol, row, curv, cot)
        self.tracks.append(track)
        point_a = m.layer_point(track, self.config.radius_a)
        point_b = m.layer_point(track, self.config.radius_b)
        if own_hits:
            self.add_hit(m.LAYER_A, point_a.gcol, point_a.row)
            self.add_hit(m.LAYER_B, point_b.gcol, point_b.row)
        config = self.config
        for _ in range(cloud):
            self.add_hit(m.LAYER_A,
                         point_a.gcol + rng.randint(-config.half_col_a - 2, config.half_col_a + 2),
                         point_a.row + rng.randint(-config.half_row_a - 2, config.half_row_a + 2))
            self.add_hit(m.LAYER_B,
                         point_b.gcol + rng.randint(-config.tol_col - 2, config.tol_col + 2),
                         point_b.row + rng.randint(-config.tol_row - 2, config.tol_row + 2))
        return track

    def lines(self):
        rng = self.rng
        rng.shuffle(self.tracks)
        streams = []
        for words in self.hits:
            rng.shuffle(words)
            streams.append(words + [m.trailer_word(self.tag)])
        doublets, trailer = m.event_output(self.tag, self.tracks, streams, self.config)
        out = [f"e {self.tag:x} {len(self.tracks)}"]
        for track in self.tracks:
            out.append(f"t {track.ident:x} {track.curv:x} {track.phi:x} {track.z0:x} {track.cot:x}")
        for stream, words in enumerate(streams):
            out += [f"h {stream} {word:08x}" for word in words]
        out += [f"d {word:016x}" for word in sorted(doublets)]
        out.append(f"r {trailer:016x}")
        return out


def spread_event(builder, per_sector, cloud=3):
    rng = builder.rng
    for sector in range(4):
        for _ in range(per_sector):
            builder.add_track(sector * 1024 + rng.randrange(1024), rng.randrange(1024), cloud=cloud)


def edge_event(builder):
    rng = builder.rng
    for edge in (0, 1024, 2048, 3072):
        for offset in (-20, -3, 0, 2, 17):
            builder.add_track(edge + offset, rng.randrange(1024), curv=rng.randrange(-64, 64))


def row_end_event(builder):
    rng = builder.rng
    for row in (0, 1, 5, 63, 64, 1018, 1023):
        builder.add_track(rng.randrange(4096), row, cot=rng.randrange(-16, 16))
    builder.add_track(500, -300, cot=0)
    builder.add_track(2600, 1500, cot=0)


def crowded_event(builder):
    rng = builder.rng
    track = builder.add_track(1500, 575, curv=0, cot=0, cloud=0)
    point_a = m.layer_point(track, builder.config.radius_a)
    for step in range(12):
        builder.add_hit(m.LAYER_A, point_a.gcol + step - 6, point_a.row + (step % 3) - 1)
        builder.add_hit(m.LAYER_B, point_a.gcol + step - 6, point_a.row + (step % 3) - 1)
    track = builder.add_track(2500, 700, curv=0, cot=0)
    point_a = m.layer_point(track, builder.config.radius_a)
    for step in range(11):
        builder.add_hit(m.LAYER_A, point_a.gcol + 40 + step, point_a.row)
    for _ in range(6):
        builder.add_track(rng.randrange(4096), rng.randrange(1024))


def wide_b_event(builder):
    rng = builder.rng
    for _ in range(10):
        builder.add_track(rng.randrange(4096), rng.randrange(1024), curv=rng.randrange(-32768, 32768))


def event_lines(rng, first_tag):
    tag = first_tag
    blocks = []
    plans = [
        (m.Config(), [spread_event, edge_event, row_end_event, crowded_event, wide_b_event]),
        (m.Config(radius_a=0xFC00, radius_b=0xF400, half_col_a=255, half_row_a=63,
                  half_col_b=40, half_row_b=20, tol_row=15, tol_col=15),
         [spread_event, edge_event, crowded_event]),
        (m.Config(radius_a=0x0600, radius_b=0x1100, half_col_a=0, half_row_a=0,
                  half_col_b=0, half_row_b=0, tol_row=0, tol_col=0),
         [spread_event, row_end_event]),
        (random_config(rng), [spread_event, edge_event, wide_b_event]),
    ]
    for config, makers in plans:
        regs = " ".join(f"{value:x}" for value in config_fields(config))
        lines = [f"c {regs}"]
        for maker in makers:
            builder = EventBuilder(rng, tag, config)
            if maker is spread_event:
                maker(builder, rng.randint(2, 6))
            else:
                maker(builder)
            lines += builder.lines()
            tag = (tag + 1) & 0xFF
        empty = EventBuilder(rng, tag, config)
        lines += empty.lines()
        tag = (tag + 1) & 0xFF
        blocks += lines
    return blocks


def main():
    rng = random.Random(SEED)
    lines = ["# generated by tests/cases/gen_roi_vectors.py from model/roi_model.py"]
    lines += extrapolation_lines(rng, 400)
    lines += event_lines(rng, 0xF6)
    (HERE / "roi_vectors.txt").write_text("\n".join(lines) + "\n")


if __name__ == "__main__":
    main()
