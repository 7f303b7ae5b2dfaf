import pytest

from skate_spa_model import (
    AREA_MAX, BLOB_AREA_MAX, ID_VALUE, MOMENT_EAST_MAX, OVERFLOW_LABEL, SIGNED_MAX, SIGNED_MIN,
    Config, Labeler, NominalEntry, PadBanks, Segment,
    clamp_config, clamp_signed, encode_beat, make_beats, register_writes, run_field, saturating_add, summary_record,
)

SMALL = Config(tiles_x=8, tile_shift=1, band_shift=1, lines=4, threshold=100, reject=20, init_height=1000, pads=0)
WIDE = Config(tiles_x=8, tile_shift=7, band_shift=1, lines=3, threshold=100, reject=20, init_height=1000, pads=0)


def flat_rows(cfg):
    return [[(0, cfg.init_height)] * cfg.line_width for _ in range(cfg.lines)]


def paste(rows, cfg, y, xs, xe, pad, heights):
    if isinstance(heights, int):
        heights = [heights] * (xe - xs + 1)
    for x, p in zip(range(xs, xe + 1), heights):
        rows[y][x] = (pad, cfg.init_height + p)


def segment(y, xs, xe, pad=0, cont=0):
    return Segment(y, xs, xe, pad, cont, xe - xs + 1, 0)


# configuration and encoding

def test_clamp_config():
    assert clamp_config(Config(tiles_x=16, tile_shift=0)).tile_shift == 1
    assert clamp_config(Config(tiles_x=16, tile_shift=7)).tile_shift == 6
    assert clamp_config(Config(tiles_x=32, tile_shift=7)).tile_shift == 5
    assert clamp_config(Config(tiles_x=8, tile_shift=7)).tile_shift == 7
    assert clamp_config(Config(band_shift=7)).band_shift == 5
    assert clamp_config(Config(band_shift=5)).band_shift == 5
    with pytest.raises(ValueError):
        clamp_config(Config(tiles_x=12))
    with pytest.raises(ValueError):
        clamp_config(Config(lines=4097))


def test_encode_beat():
    data = encode_beat(True, False, [(1, 2), (0, 0), (0, 7), (1023, 4095)])
    assert data == (1 << 12 | 2) | 7 << 44 | (1023 << 12 | 4095) << 66
    assert data < 1 << 88


def test_register_writes():
    cfg = Config(tiles_x=16, tile_shift=6, band_shift=3, lines=16, threshold=40, reject=30, init_height=1000, pads=1023)
    nominal = {5: NominalEntry(cx=0x123, cy=0x456, na=0xABCD, nv=0x123456)}
    writes = register_writes(cfg, nominal)
    assert writes[:5] == [(0x10, 0x000F0036), (0x14, 40), (0x18, 30), (0x1C, 1000), (0x20, 1023)]
    assert writes[5:] == [(0x8028, 0xCD456123), (0x802C, 0x123456AB)]
    assert len(register_writes(cfg, nominal, all_pads=True)) == 5 + 2 * 1024


# board reference

def test_reference_interpolation():
    cfg = replace_config(SMALL, lines=4)
    rows = flat_rows(cfg)
    for y in (0, 1):
        for x in range(8):
            rows[y][x] = (0, 1010)
    ref = run_field(cfg, {}, make_beats(cfg, rows)).reference
    assert set(ref[0]) == {1000} and set(ref[1]) == {1000}

    # line 2 is halfway between the rows, line 3 on the newer row
    assert [ref[2][x] for x in (0, 3, 4, 5, 8, 11, 12, 63)] == [1005, 1005, 1005, 1004, 1003, 1001, 1000, 1000]
    assert [ref[3][x] for x in (0, 4, 5, 12)] == [1010, 1010, 1009, 1000]


def test_reference_estimates():
    cfg = replace_config(SMALL, lines=4)
    rows = flat_rows(cfg)
    for y in (0, 1):
        for x in range(8, 16):
            rows[y][x] = (0, 1000 + y)
        for x in range(16, 24):
            rows[y][x] = (0, 1021)
        for x in range(24, 32):
            rows[y][x] = (3, 1005)
        for x in range(32, 40):
            rows[y][x] = (0, 1020)
        for x in range(40, 48):
            rows[y][x] = (0, 1000)
    rows[1][32] = (0, 979)
    rows[0][40] = (0, 1001)
    ref = run_field(cfg, {}, make_beats(cfg, rows)).reference
    centers = [ref[3][8 * t + 4] for t in range(8)]

    # mean rounded half up, no count keeps the old row, rejected and pad heights left out
    assert centers == [1000, 1001, 1000, 1000, 1020, 1000, 1000, 1000]


def test_reference_band_shift_zero_uses_older_row():
    cfg = replace_config(SMALL, band_shift=0, lines=3)
    rows = flat_rows(cfg)
    for x in range(8):
        rows[0][x] = (0, 1010)
    ref = run_field(cfg, {}, make_beats(cfg, rows)).reference
    assert ref[1][0] == 1000
    assert ref[2][0] == 1010


def replace_config(cfg, **changes):
    values = dict(cfg.__dict__)
    values.update(changes)
    return Config(**values)


# segments

def test_segments():
    cfg = replace_config(SMALL, lines=1)
    rows = flat_rows(cfg)
    paste(rows, cfg, 0, 0, 0, 1, 3095)
    paste(rows, cfg, 0, 10, 12, 5, [100, 200, 300])
    paste(rows, cfg, 0, 13, 14, 0, 150)
    paste(rows, cfg, 0, 15, 15, 6, 99)
    paste(rows, cfg, 0, 16, 16, 6, 100)
    paste(rows, cfg, 0, 62, 63, 7, [10 + 100, 20 + 100])
    result = run_field(cfg, {}, make_beats(cfg, rows))
    found = [(s["xs"], s["xe"], s["pad"], s["cont"], s["volume"], s["moment_east"]) for s in result.segments]
    assert found == [
        (0, 0, 1, 0, 3095, 0),
        (10, 12, 5, 0, 600, 400),
        (13, 14, 0, 1, 300, 150),
        (16, 16, 6, 0, 100, 0),
        (62, 63, 7, 0, 230, 110),
    ]
    assert result.line_segments == [5]


def test_moment_east_saturates():
    cfg = Config(tiles_x=16, tile_shift=6, band_shift=0, lines=1, threshold=100, reject=20, init_height=1000)
    rows = flat_rows(cfg)
    paste(rows, cfg, 0, 0, 4095, 0, 3095)
    seg = run_field(cfg, {}, make_beats(cfg, rows)).segments[0]
    assert seg["volume"] == 4096 * 3095
    assert seg["moment_east"] == MOMENT_EAST_MAX


# labeler

def test_bridge_across_bare_board():
    labeler = Labeler()
    for seg in (segment(0, 0, 3, 5), segment(0, 4, 5, 0, 1), segment(0, 6, 9, 6, 1)):
        assert labeler.segment(seg) == 0
    assert labeler.bridge
    assert labeler.partner_updates == [(5, 6), (6, 5)]
    assert (labeler.first[0], labeler.second[0], labeler.area[0]) == (5, 6, 10)


def test_union_tie_rule():
    labeler = Labeler()
    assert labeler.segment(segment(0, 0, 2, 1)) == 0
    assert labeler.segment(segment(0, 6, 8, 2)) == 1
    labeler.end_of_line()
    assert labeler.segment(segment(1, 0, 8, 0)) == 0
    assert labeler.parent[1] == 0 and labeler.rank[0] == 1
    assert (labeler.first[0], labeler.second[0], labeler.area[0]) == (1, 2, 15)
    assert labeler.partner_updates == [(1, 2), (2, 1)]
    assert labeler.largest == 15

    # a label made a child stays allocated for the next line
    labeler.end_of_line()
    assert labeler.segment(segment(2, 30, 31)) == 2


def test_union_higher_rank_wins_and_third_pad():
    labeler = Labeler()
    for seg in (segment(0, 0, 2, 3), segment(0, 10, 12, 4), segment(0, 16, 18, 5)):
        labeler.segment(seg)
    labeler.end_of_line()
    assert labeler.segment(segment(1, 0, 2, 0)) == 0
    assert labeler.segment(segment(1, 10, 18, 0)) == 1
    labeler.end_of_line()

    # blob 0 comes first in the list, blob 1 has the higher rank
    assert labeler.segment(segment(2, 0, 18, 0)) == 1
    assert labeler.parent[0] == 1 and labeler.parent[2] == 1
    assert labeler.rank[1] == 1 and labeler.rank[0] == 0
    assert (labeler.first[1], labeler.second[1]) == (3, 4)
    assert labeler.partner_updates == [(4, 5), (5, 4), (3, 4), (4, 3), (5, 3)]

    banks = PadBanks({})
    for pad, partner in labeler.partner_updates:
        banks.partner(pad, partner)
    assert {pad: words[2] for pad, words in banks.words.items()} == {3: 4, 4: 5, 5: 4}


def test_join_list_order_cont_first():
    labeler = Labeler()
    labeler.segment(segment(0, 0, 3, 1))
    labeler.segment(segment(0, 8, 11, 2))
    labeler.end_of_line()
    assert labeler.segment(segment(1, 4, 5, 3)) == 2
    assert labeler.segment(segment(1, 6, 9, 4, 1)) == 2
    assert labeler.parent[1] == 2
    assert labeler.partner_updates == [(3, 4), (4, 3), (2, 3)]


def test_label_recycling():
    labeler = Labeler()
    assert labeler.segment(segment(0, 0, 1)) == 0
    assert labeler.segment(segment(0, 10, 11)) == 1
    labeler.end_of_line()
    assert labeler.segment(segment(1, 10, 11)) == 1
    assert labeler.segment(segment(1, 20, 21)) == 2
    labeler.end_of_line()
    assert labeler.segment(segment(2, 30, 31)) == 0
    assert labeler.segment(segment(2, 40, 41)) == 3


def test_blob_area_saturates():
    labeler = Labeler()
    labeler.segment(segment(0, 0, 0))
    labeler.area[0] = BLOB_AREA_MAX - 1
    labeler.segment(segment(0, 1, 3, 0, 1))
    assert labeler.area[0] == BLOB_AREA_MAX
    assert labeler.largest == BLOB_AREA_MAX


def test_overflow_label():
    cfg = WIDE
    rows = flat_rows(cfg)
    for x in range(0, 4096, 2):
        paste(rows, cfg, 0, x, x, 1, 100)
    paste(rows, cfg, 1, 0, 0, 1, 100)
    paste(rows, cfg, 1, 1022, 1022, 1, 100)
    paste(rows, cfg, 1, 1023, 1023, 2, 100)
    paste(rows, cfg, 1, 1024, 1024, 1, 100)
    paste(rows, cfg, 2, 2, 2, 1, 100)
    result = run_field(replace_config(cfg, pads=1), {1: NominalEntry(nv=1, na=1)}, make_beats(cfg, rows))
    labels = [s["label"] for s in result.segments]
    assert labels[:512] == list(range(511)) + [OVERFLOW_LABEL]
    assert set(labels[512:2048]) == {OVERFLOW_LABEL}

    # overflow runs join nothing, and the labels of line 0 are freed after line 1
    assert labels[2048:] == [0, OVERFLOW_LABEL, OVERFLOW_LABEL, OVERFLOW_LABEL, 1]
    assert result.flags == {"bridge": False, "overflow": True, "saturated": False, "format": False,
                            "line_overflow": True, "label_overflow": True}
    assert result.largest_blob == 2
    assert result.accumulators[1][:3] == (2052 * 100, 2052, 0)


def test_run_line_overflow():
    cfg = WIDE
    rows = flat_rows(cfg)
    for x in range(4096):
        rows[0][x] = (1 + x // 2 % 2, 1100)
    for x in (10, 1023, 1025, 4000):
        paste(rows, cfg, 1, x, x, 0, 100)
    result = run_field(cfg, {}, make_beats(cfg, rows))
    assert result.line_segments == [2048, 4, 0]
    assert {s["label"] for s in result.segments[:2048]} == {0}

    # the 512th run ends at x 1023 and is kept, the 513th is not
    assert [s["label"] for s in result.segments[2048:]] == [0, 0, 1, 2]
    assert result.flags["overflow"] and result.flags["bridge"]
    assert result.flags["line_overflow"] and not result.flags["label_overflow"]
    assert result.largest_blob == 4098


# overflow causes

def summary_flags(result):
    return result.records[0][2] & 0x3F


def test_line_overflow_alone():
    # one blob of alternating bare board and pad 1, so every segment continues the one before
    for length, flags in ((512, 0), (513, 0b010010)):
        rows = flat_rows(WIDE)
        for x in range(length):
            rows[1][x] = (x % 2, 1100)
        result = run_field(WIDE, {}, make_beats(WIDE, rows))
        assert result.line_segments == [0, length, 0]
        assert {s["label"] for s in result.segments} == {0}
        assert summary_flags(result) == flags, (length, result.flags)


def test_label_overflow_alone():
    # the 512th separate dot takes the overflow label and is still kept as the line's 512th run
    rows = flat_rows(WIDE)
    for index in range(512):
        paste(rows, WIDE, 0, 2 * index, 2 * index, 0, 100)
    paste(rows, WIDE, 1, 1022, 1022, 0, 100)
    result = run_field(WIDE, {}, make_beats(WIDE, rows))
    labels = [s["label"] for s in result.segments]
    assert labels[:512] == list(range(511)) + [OVERFLOW_LABEL]

    # the run below the overflow label joins nothing, and no label is free for it
    assert labels[512:] == [OVERFLOW_LABEL]
    assert result.line_segments == [512, 1, 0]
    assert summary_flags(result) == 0b100010


def test_unkept_union_keeps_its_root():
    cfg = Config(tiles_x=8, tile_shift=7, band_shift=0, lines=6, threshold=1, reject=0, init_height=0, pads=120)
    rows = flat_rows(cfg)
    for y in (0, 1):
        paste(rows, cfg, y, 3000, 3099, 10, 500)
    paste(rows, cfg, 0, 3300, 3349, 20, 500)
    paste(rows, cfg, 0, 3360, 3399, 20, 500)
    paste(rows, cfg, 1, 3300, 3399, 20, 500)
    for x in range(0, 2029, 4):
        paste(rows, cfg, 2, x, x, 0, 300)
    for x in range(3000, 3013, 4):
        paste(rows, cfg, 2, x, x, 10, 300)
    paste(rows, cfg, 2, 3050, 3380, 0, 400)
    for y in (3, 4):
        paste(rows, cfg, y, 1, 3, 77, 300)
    paste(rows, cfg, 3, 3000, 3012, 10, 300)
    nominal = {pad: NominalEntry(cx=2048, cy=2, na=100, nv=30000) for pad in range(1, 121)}
    result = run_field(cfg, nominal, make_beats(cfg, rows))

    # the 513th segment of line 2 makes the pad-20 blob the root of the pad-10 blob's kept runs
    assert result.line_segments[2] == 513
    assert result.flags["line_overflow"] and not result.flags["label_overflow"]

    # pad 77 must not get the freed root's label and with it the pad-10 runs
    assert result.accumulators[77][2] == 0
    assert result.records[77][2] >> 10 & 0x3FF == 0 and not result.records[77][2] >> 56 & 1
    assert result.accumulators[10][2] == 20 and result.accumulators[20][2] == 10
    assert result.largest_blob == 738


def test_both_causes_from_one_segment():
    labeler = Labeler()
    for index in range(512):
        labeler.segment(segment(0, 2 * index, 2 * index))
    assert labeler.label_overflow and not labeler.line_overflow
    assert labeler.segment(segment(0, 1024, 1024)) == OVERFLOW_LABEL
    assert labeler.line_overflow and labeler.overflow


def test_overflow_causes_cleared_at_next_field():
    rows = flat_rows(WIDE)
    for x in range(0, 4096, 2):
        paste(rows, WIDE, 0, x, x, 0, 100)
    assert summary_flags(run_field(WIDE, {}, make_beats(WIDE, rows))) == 0b110010
    assert summary_flags(run_field(WIDE, {}, make_beats(WIDE, flat_rows(WIDE)))) == 0


def test_summary_flag_bits():
    names = ("bridge", "overflow", "saturated", "format", "line_overflow", "label_overflow")
    for bit, name in enumerate(names):
        flags = dict.fromkeys(names, False)
        flags[name] = True
        assert summary_record(flags, 0, 0) == 1 << bit
    assert summary_record(dict.fromkeys(names, True), 0xFFFF, 0) == 0xFFFF003F


def test_id_value():
    assert ID_VALUE == 0x5350_0002


# pad banks and records

def test_pad_sums_and_record():
    cfg = replace_config(SMALL, lines=2, pads=4)
    rows = flat_rows(cfg)
    paste(rows, cfg, 0, 10, 12, 3, [100, 200, 300])
    paste(rows, cfg, 1, 10, 11, 3, 100)
    paste(rows, cfg, 1, 20, 21, 2, 100)
    paste(rows, cfg, 1, 22, 23, 4, 100)
    nominal = {3: NominalEntry(cx=12, cy=0, na=4, nv=500), 4: NominalEntry(cx=23, cy=1, na=2, nv=100)}
    result = run_field(cfg, nominal, make_beats(cfg, rows), field_number=0x12345)
    assert result.accumulators[3] == (800, 5, 0, -700, 200)
    assert result.accumulators[2] == (200, 2, 4, 4100, 200)
    assert result.accumulators[4] == (200, 2, 2, -100, 0)

    summary, pad_1, pad_2, pad_3, pad_4 = result.records
    assert summary == (1, 0, 1 | 0x2345 << 16 | 5 << 32)
    assert pad_1 == (0, 0, 1 | 1 << 58)
    assert pad_2 == (0, 0, 2 | 4 << 10 | 82 << 36 | 4 << 46 | 1 << 56 | 1 << 58)
    assert pad_3 == (0, 0, 3 | 160 << 20 | 125 << 28 | (-3 & 0x3FF) << 36 | 1 << 46)
    assert pad_4 == (0, 1, 4 | 2 << 10 | 200 << 20 | 100 << 28 | (-2 & 0x3FF) << 36 | 1 << 56)


def test_saturation_and_record_bit():
    cfg = replace_config(SMALL, lines=3, pads=1)
    rows = flat_rows(cfg)
    for y in range(3):
        paste(rows, cfg, y, 0, 63, 1, 3095)
    result = run_field(cfg, {1: NominalEntry(cx=0, cy=4095, na=1, nv=1)}, make_beats(cfg, rows))
    vol, area, partner, mx, my = result.accumulators[1]
    assert vol == 3 * 64 * 3095 and my == SIGNED_MIN
    assert result.flags["saturated"]
    assert result.records[1][2] >> 57 & 1
    assert result.records[1][2] >> 46 & 0x3FF == -511 & 0x3FF


def test_saturating_helpers():
    assert saturating_add(10, -11, 0, 100) == (0, True)
    assert saturating_add(90, 10, 0, 100) == (100, False)
    assert saturating_add(90, 11, 0, 100) == (100, True)
    assert clamp_signed(1 << 40) == SIGNED_MAX
    assert clamp_signed(-(1 << 40)) == SIGNED_MIN
    banks = PadBanks({})
    banks.words[7] = [0, AREA_MAX - 1, 0, 0, 0]
    banks.segment(Segment(0, 0, 1, 7, 0, 5, 0))
    assert banks.words[7][1] == AREA_MAX and banks.saturated


def test_no_pads_summary_is_last():
    cfg = replace_config(SMALL, lines=1, pads=0)
    result = run_field(cfg, {}, make_beats(cfg, flat_rows(cfg)))
    assert result.records == [(1, 1, 0)]


# field framing

def test_format_flag():
    cfg = replace_config(SMALL, lines=2)
    good = make_beats(cfg, flat_rows(cfg))
    assert not run_field(cfg, {}, good).flags["format"]
    for index, sof, eol in ((15, False, False), (3, False, True), (16, True, False)):
        beats = list(good)
        beats[index] = (sof, eol, beats[index][2])
        assert run_field(cfg, {}, beats).flags["format"]


def test_field_length():
    cfg = replace_config(SMALL, lines=2)
    beats = make_beats(cfg, flat_rows(replace_config(cfg, lines=3)))
    with pytest.raises(ValueError):
        run_field(cfg, {}, beats)
    with pytest.raises(ValueError):
        run_field(cfg, {}, beats[:31])
    with pytest.raises(ValueError):
        run_field(cfg, {}, [(False, False, beats[0][2])] + beats[1:32])


# labeler work as the case generator counts it

def test_work_in_labeler_cycles():
    from gen_cases import CountingLabeler
    labeler = CountingLabeler()
    assert labeler.work(segment(0, 0, 2)) == (0, 1)
    assert labeler.work(segment(0, 6, 8)) == (1, 1)
    assert labeler.work(segment(0, 12, 14)) == (2, 1)
    labeler.end_of_line()

    # two takes, the second a union, and a cycle to finish after it
    assert labeler.work(segment(1, 0, 8)) == (0, 3)
    assert labeler.work(segment(1, 10, 20, cont=0)) == (2, 1)
    labeler.end_of_line()

    # the continued blob shares its cycle with a run of the same root, then a union and its finish
    assert labeler.work(segment(2, 0, 1)) == (0, 1)
    assert labeler.work(segment(2, 2, 13, pad=0, cont=1)) == (0, 3)
    assert labeler.parent[2] == 0

    # the run of label 2 goes on past the last segment and now lies one parent step below root 0
    assert labeler.work(segment(2, 15, 20)) == (0, 5)


def test_work_counts_skips_and_partner_updates():
    from gen_cases import CountingLabeler
    labeler = CountingLabeler()
    for xs in (0, 4, 8):
        labeler.work(segment(0, xs, xs + 1))
    labeler.end_of_line()
    assert labeler.work(segment(1, 12, 13)) == (3, 4)
    assert labeler.work(segment(1, 14, 15, pad=5, cont=1)) == (3, 1)
    assert labeler.work(segment(1, 16, 17, pad=6, cont=1)) == (3, 3)
    assert labeler.work(segment(1, 18, 19, pad=7, cont=1)) == (3, 2)


def test_backlog():
    from gen_cases import backlog
    assert backlog([[]], 8) == (0, [0])
    assert backlog([[(0, 0, 1), (1, 1, 1), (2, 2, 1)]], 8) == (0, [0])
    assert backlog([[(0, 3, 9)]], 8) == (8, [5])
    assert backlog([[(0, 1, 5), (2, 6, 5)]], 8) == (4, [4])
    assert backlog([[(0, 6, 3)], [(0, 0, 2)]], 8) == (3, [2, 0])
