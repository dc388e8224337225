import pathlib
import subprocess
import sys

import pytest

from rfs_ref import (
    Burst,
    Config,
    Entry,
    Item,
    Tile,
    address,
    bursts,
    chroma_footprint,
    decode_item,
    encode_item,
    issue_order,
    luma_footprint,
    pick,
    request,
    retire_grants,
    stride,
    tiles,
)

PICTURE = Config(
    width=1920,
    height=1080,
    luma_base=tuple(n * 0x0100 for n in range(16)),
    chroma_base=tuple(0x8000 + n * 0x0100 for n in range(16)),
)


def luma_tiles(*pairs):
    return [Tile(False, tx, ty) for tx, ty in pairs]


def chroma_tiles(*pairs):
    return [Tile(True, tx, ty) for tx, ty in pairs]


# motion item encoding

def test_item_word_by_hand():
    item = Item(mv_x=-640, mv_y=0, pu_x=0, pu_y=100, width_m1=7, height_m1=7,
                ref_pic=2, luma_en=True, chroma_en=True, item_id=5)
    assert f"{encode_item(item):024x}" == "0005c838706400000003fd80"


def test_item_round_trip():
    item = Item(mv_x=-131072, mv_y=131071, pu_x=4095, pu_y=1, width_m1=127,
                height_m1=3, ref_pic=15, luma_en=True, chroma_en=False, item_id=0xBEEF)
    assert decode_item(encode_item(item)) == item


def test_item_field_overflow():
    with pytest.raises(ValueError):
        encode_item(Item(pu_x=4096))
    with pytest.raises(ValueError):
        encode_item(Item(mv_y=-131073))


# footprint outside the picture

def test_unit_left_of_picture():
    item = Item(pu_x=0, pu_y=100, mv_x=-40 * 16, width_m1=7, height_m1=7)
    assert luma_footprint(item, PICTURE) == (0, 0, 97, 111)
    assert chroma_footprint(item, PICTURE) == (0, 0, 49, 55)
    assert tiles(item, PICTURE) == (
        luma_tiles((0, 24), (0, 25), (0, 26), (0, 27))
        + chroma_tiles((0, 12), (0, 13))
    )


def test_unit_beyond_bottom_right():
    item = Item(pu_x=1900, pu_y=1070, mv_x=100 * 16, mv_y=50 * 16,
                width_m1=15, height_m1=15, chroma_en=False)
    assert luma_footprint(item, PICTURE) == (1919, 1919, 1079, 1079)
    assert tiles(item, PICTURE) == luma_tiles((239, 269))


# picture corners, 8x8 units without motion

def test_corner_top_left():
    walk = tiles(Item(pu_x=0, pu_y=0), PICTURE)
    assert walk == (
        luma_tiles((0, 0), (1, 0), (0, 1), (1, 1), (0, 2), (1, 2))
        + chroma_tiles((0, 0), (1, 0), (0, 1), (1, 1))
    )


def test_corner_top_right():
    walk = tiles(Item(pu_x=1912, pu_y=0), PICTURE)
    assert walk == (
        luma_tiles((238, 0), (239, 0), (238, 1), (239, 1), (238, 2), (239, 2))
        + chroma_tiles((238, 0), (239, 0), (238, 1), (239, 1))
    )


def test_corner_bottom_left():
    walk = tiles(Item(pu_x=0, pu_y=1072), PICTURE)
    assert walk == (
        luma_tiles((0, 267), (1, 267), (0, 268), (1, 268), (0, 269), (1, 269))
        + chroma_tiles((0, 133), (1, 133), (0, 134), (1, 134))
    )


def test_corner_bottom_right():
    item = Item(pu_x=1912, pu_y=1072)
    assert luma_footprint(item, PICTURE) == (1909, 1919, 1069, 1079)
    assert chroma_footprint(item, PICTURE) == (955, 959, 535, 539)
    walk = tiles(item, PICTURE)
    assert walk == (
        luma_tiles((238, 267), (239, 267), (238, 268), (239, 268), (238, 269), (239, 269))
        + chroma_tiles((238, 133), (239, 133), (238, 134), (239, 134))
    )
    words = [burst.word() for burst in bursts(item, PICTURE)]
    assert words[5] == 0x0700236B
    assert words[9] == 0x0380133B


# unit sizes

def test_smallest_unit_with_fraction():
    item = Item(pu_x=100, pu_y=200, mv_x=5, mv_y=-7, width_m1=3, height_m1=3)
    assert luma_footprint(item, PICTURE) == (97, 107, 196, 206)
    assert chroma_footprint(item, PICTURE) == (49, 53, 98, 102)
    assert tiles(item, PICTURE) == (
        luma_tiles((12, 49), (13, 49), (12, 50), (13, 50), (12, 51), (13, 51))
        + chroma_tiles((12, 24), (13, 24), (12, 25), (13, 25))
    )


def test_largest_unit():
    item = Item(pu_x=512, pu_y=256, width_m1=127, height_m1=127)
    walk = tiles(item, PICTURE)
    luma = [tile for tile in walk if not tile.chroma]
    chroma = [tile for tile in walk if tile.chroma]
    assert len(luma) == 18 * 34
    assert len(chroma) == 18 * 18
    assert walk[:len(luma)] == luma
    assert (luma[0], luma[17], luma[18], luma[-1]) == (
        Tile(False, 63, 63), Tile(False, 80, 63), Tile(False, 63, 64), Tile(False, 80, 96))
    assert (chroma[0], chroma[-1]) == (Tile(True, 63, 31), Tile(True, 80, 48))


def test_chroma_only():
    item = Item(pu_x=0, pu_y=0, luma_en=False)
    assert tiles(item, PICTURE) == chroma_tiles((0, 0), (1, 0), (0, 1), (1, 1))


def test_neither_plane():
    item = Item(pu_x=640, pu_y=320, luma_en=False, chroma_en=False)
    assert tiles(item, PICTURE) == []
    assert bursts(item, PICTURE) == []


# address map

def test_stride():
    assert [stride(width) for width in (512, 513, 1920, 4095)] == [1, 2, 4, 8]


def test_address_by_hand():
    assert address(0, 0, 0x0100, 1920) == (0, 0x0100, 0)
    assert address(239, 269, 0, 1920) == (7, 35, 107)
    assert address(70, 37, 0x0300, 1920) == (6, 0x0305, 33)
    assert address(239, 134, 0x8000, 1920) == (3, 0x8013, 59)
    assert address(64, 0, 0xFFFF, 1920) == (0, 0x0000, 0)


def test_bursts_use_item_base():
    item = Item(pu_x=8, pu_y=4, mv_x=3 * 16, mv_y=0, width_m1=0, height_m1=0,
                ref_pic=3, chroma_en=False)
    assert bursts(item, PICTURE) == [
        Burst(1, 0x0300, 0, False, 3),
        Burst(5, 0x0300, 0, False, 3),
        Burst(1, 0x0300, 16, False, 3),
    ]


# pending window pick

def test_row_hit_passes_older_miss():
    older = Entry(seq=10, bank=0, row=5)
    younger = Entry(seq=11, bank=0, row=7)
    order = issue_order([older, younger], {0: 7}, newest=11, age_cap=64)
    assert [issued.entry for issued in order] == [younger, older]
    assert [issued.row_hit for issued in order] == [True, False]


def test_oldest_without_open_row():
    entries = [Entry(seq=5, bank=1, row=2), Entry(seq=3, bank=0, row=9)]
    assert pick(entries, {}, newest=5, age_cap=64) == 1


def test_urgent_beats_row_hit():
    entries = [Entry(seq=70, bank=0, row=2), Entry(seq=0, bank=0, row=1)]
    chosen = request(entries, {0: 2}, newest=70, age_cap=64)
    assert chosen.entry == entries[1]
    assert chosen.urgent and not chosen.row_hit


def test_urgent_at_exactly_age_cap():
    entries = [Entry(seq=6, bank=0, row=1), Entry(seq=7, bank=0, row=2)]
    assert pick(entries, {0: 2}, newest=69, age_cap=64) == 1
    assert pick(entries, {0: 2}, newest=70, age_cap=64) == 0


def test_age_cap_zero_is_dispatch_order():
    entries = [Entry(seq=9, bank=0, row=7), Entry(seq=8, bank=1, row=3)]
    order = issue_order(entries, {0: 7}, newest=9, age_cap=0)
    assert [issued.entry.seq for issued in order] == [8, 9]
    assert all(issued.urgent for issued in order)


def test_sequence_wraps():
    entries = [Entry(seq=3, bank=0, row=1), Entry(seq=1020, bank=0, row=2)]
    assert pick(entries, {0: 1}, newest=5, age_cap=64) == 0
    assert pick(entries, {0: 1}, newest=5, age_cap=9) == 1


def test_row_pending_counts_and_saturates():
    same = [Entry(seq=s, bank=1, row=4) for s in range(3)]
    other = Entry(seq=3, bank=1, row=5)
    assert request(same + [other], {1: 4}, newest=3, age_cap=64).row_pending == 2
    many = [Entry(seq=s, bank=0, row=0) for s in range(20)]
    assert request(many, {}, newest=19, age_cap=64).row_pending == 15


def test_empty_window():
    assert pick([], {}, newest=0, age_cap=64) is None
    assert request([], {}, newest=0, age_cap=64) is None


# output credit loop

def test_eight_credits_give_two_bursts_per_loop():
    assert retire_grants(8, 40) == [5, 9, 19, 23, 33, 37]


def test_fourteen_credits_cover_the_loop():
    assert retire_grants(14, 40) == [5, 9, 13, 17, 21, 25, 29, 33, 37]


def test_sixteen_credits_hold_one_beat_per_cycle():
    grants = retire_grants(16, 4000, pulse_delay=3)
    assert all(later - earlier == 4 for earlier, later in zip(grants[10:], grants[11:]))


# generated case files match the model

def test_case_files_are_current(tmp_path):
    model = pathlib.Path(__file__).resolve().parent
    cases = model.parent / "tests" / "cases"
    subprocess.run(
        [sys.executable, str(model / "gen_cases.py"), "--out", str(tmp_path)],
        check=True,
        capture_output=True,
    )
    generated = sorted(path.name for path in tmp_path.iterdir())
    assert generated
    assert sorted(path.name for path in cases.glob("*.hex")) == generated
    for name in generated:
        assert (cases / name).read_text() == (tmp_path / name).read_text(), name
