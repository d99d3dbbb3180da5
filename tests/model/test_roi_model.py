import pathlib
import sys
import unittest

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parents[2] / "model"))

import roi_model as m  # noqa: E402


def streams_with(**words):
    names = ["a0", "a1", "a2", "a3", "b0", "b1", "b2", "b3"]
    return [list(words.get(name, [])) for name in names]


class Extrapolation(unittest.TestCase):

    def test_plain_track(self):
        track = m.Track(ident=5, curv=0x0100, phi=0x1000, z0=0x0010, cot=0x0040)
        point_a = m.layer_point(track, 0x0400)
        point_b = m.layer_point(track, 0x0C00)
        self.assertEqual((point_a.phi, point_a.z, point_a.row, point_a.gcol), (4160, 32, 544, 260))
        self.assertEqual((point_b.phi, point_b.z, point_b.row, point_b.gcol), (4288, 64, 576, 268))

    def test_shift_rounds_down(self):
        track = m.Track(ident=0, curv=0xFFFF, phi=0x0100, z0=0, cot=0xFFFF)
        point_a = m.layer_point(track, 0x0400)
        self.assertEqual(point_a.phi, 0x00FF)
        self.assertEqual(point_a.z, -1)
        self.assertEqual(point_a.row, 511)

    def test_rows_clamp(self):
        low = m.layer_point(m.Track(0, 0, 0, 0x8000, 0), 0x0400)
        high = m.layer_point(m.Track(0, 0, 0, 0x7FFF, 0), 0x0400)
        self.assertEqual((low.z, low.row), (-32768, 0))
        self.assertEqual((high.z, high.row), (32767, 1023))
        window = m.windows(m.Track(0, 0, 0, 0x8000, 0), m.Config())[0]
        self.assertEqual((window.a_row_lo, window.a_row_hi), (0, 8))


class Windows(unittest.TestCase):

    def test_one_sector(self):
        track = m.Track(ident=5, curv=0x0100, phi=0x1000, z0=0x0010, cot=0x0040)
        (window,) = m.windows(track, m.Config())
        self.assertEqual(window.sector, 0)
        self.assertFalse(window.split)
        self.assertFalse(window.empty_b)
        self.assertEqual((window.a_row_lo, window.a_row_hi, window.a_col_lo, window.a_col_hi),
                         (536, 552, 244, 276))
        self.assertEqual((window.b_row_lo, window.b_row_hi, window.b_col_lo, window.b_col_hi),
                         (568, 584, 252, 284))
        self.assertEqual((window.slope_row, window.slope_col), (32, 8))

    def test_split_across_column_zero(self):
        track = m.Track(ident=1, curv=0xFF00, phi=0x0010, z0=0, cot=0)
        first, second = m.windows(track, m.Config())
        self.assertEqual((first.sector, first.a_col_lo, first.a_col_hi), (0, 0, 13))
        self.assertEqual((second.sector, second.a_col_lo, second.a_col_hi), (3, 1005, 1023))
        self.assertEqual((first.b_col_lo, first.b_col_hi), (0, 5))
        self.assertEqual((second.b_col_lo, second.b_col_hi), (997, 1023))
        self.assertTrue(first.split and second.split)
        self.assertEqual(first.slope_col, -8)

    def test_layer_b_misses_sector(self):
        track = m.Track(ident=2, curv=0x1000, phi=14976, z0=0, cot=0)
        (window,) = m.windows(track, m.Config())
        self.assertEqual((window.sector, window.a_col_lo, window.a_col_hi), (0, 984, 1016))
        self.assertTrue(window.empty_b)


class Events(unittest.TestCase):

    def test_single_doublet(self):
        track = m.Track(ident=5, curv=0x0100, phi=0x1000, z0=0x0010, cot=0x0040)
        streams = streams_with(a0=[m.hit_word(0x21, 544, 260), m.trailer_word(0x21)],
                               b0=[m.hit_word(0x21, 576, 268), m.trailer_word(0x21)])
        doublets, trailer = m.event_output(0x21, [track], streams, m.Config())
        self.assertEqual(doublets, [0x2102910209202180])
        self.assertEqual(trailer, 0x2180008000000000)

    def test_tolerance_edges(self):
        track = m.Track(ident=0, curv=0, phi=260 * 16, z0=0, cot=0)
        hits_b = [m.hit_word(3, 516, 256), m.hit_word(3, 508, 264), m.hit_word(3, 517, 260),
                  m.hit_word(3, 512, 255)]
        streams = streams_with(a0=[m.hit_word(3, 512, 260)], b0=hits_b)
        doublets, trailer = m.event_output(3, [track], streams, m.Config())
        self.assertEqual(len(doublets), 2)
        self.assertEqual(trailer >> 39 & 0xFFFF, 2)

    def test_candidate_limit(self):
        track = m.Track(ident=7, curv=0, phi=260 * 16, z0=64, cot=0)
        rows_cols = [(580, 250), (581, 251), (568, 244), (569, 249), (570, 254), (571, 264),
                     (572, 269), (573, 274), (574, 276), (575, 259)]
        streams = streams_with(a0=[m.hit_word(9, r, c) for r, c in rows_cols],
                               b0=[m.hit_word(9, 580, 250), m.hit_word(9, 575, 259)])
        doublets, trailer = m.event_output(9, [track], streams, m.Config())
        self.assertEqual(len(doublets), 1)
        self.assertEqual(doublets[0] & 0x1F, 0b00001)
        self.assertEqual(doublets[0] >> 35 & 0x3FF, 575)
        self.assertEqual(trailer >> 29 & 3, 0b10)

    def test_bin_overflow(self):
        track = m.Track(ident=3, curv=0, phi=260 * 16, z0=0, cot=0)
        hits_a = [m.hit_word(4, 520, 100 + i) for i in range(9)] + [m.hit_word(4, 512, 260)]
        streams = streams_with(a0=hits_a, b0=[m.hit_word(4, 512, 260)])
        doublets, trailer = m.event_output(4, [track], streams, m.Config())
        self.assertEqual(doublets, [])
        self.assertEqual(trailer, 0x0480000000000000 | 1 << 29)
        self.assertEqual(m.hits_lost(streams), 2)

    def test_dropped_sector(self):
        track = m.Track(ident=5, curv=0x0100, phi=0x1000, z0=0x0010, cot=0x0040)
        streams = streams_with(a0=[m.hit_word(0x21, 544, 260)], b0=[m.hit_word(0x21, 576, 268)])
        doublets, trailer = m.event_output(0x21, [track], streams, m.Config(),
                                           dropped={(0, m.LAYER_B)})
        self.assertEqual(doublets, [])
        self.assertEqual(trailer, 0x2180000080000000)


if __name__ == "__main__":
    unittest.main()
