#!/usr/bin/env python3
"""Hand-computed checks of the reference model and of the generated cases."""

import glob
import os
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))

import dms_model as model  # noqa: E402

CASES = os.path.join(os.path.dirname(os.path.dirname(os.path.abspath(__file__))), "tests", "cases")


def small_texture(texel, log2_size=4, base=0x1000):
    """Memory holding mip 0 of a texture, texel(x, y) giving each value."""
    memory = model.Memory()
    width = 1 << log2_size
    for block_y in range(width // 4):
        for block_x in range(width // 4):
            data = 0
            for y in range(4):
                for x in range(4):
                    data |= texel(4 * block_x + x, 4 * block_y + y) << model.texel_shift(x, y)
            memory.write_block(model.block_address(base, width, 4 * block_x, 4 * block_y), data)
    return memory


def level0_record(positions, normals, tex, scale, bias, log2_size=4, base=0x1000):
    vertices = [model.Vertex(positions[k], normals[k], tex[k]) for k in range(3)]
    return model.pack_record(vertices, model.Attributes(base, log2_size, scale, bias))


def hit_word(level=0, index=0, slot=0, ray_id=7):
    return model.pack_hit(model.Hit(ray_id, level, index, slot))


def check_result(expected, word, record, memory):
    actual = model.sample_hit(word, record, memory).result
    assert actual == expected, "result %054x, expected %054x" % (actual, expected)


# rounding

def test_rne():
    assert model.rne(48, 5) == 2
    assert model.rne(16, 5) == 0
    assert model.rne(80, 5) == 2
    assert model.rne(112, 5) == 4
    assert model.rne(17, 5) == 1
    assert model.rne(15, 5) == 0
    assert model.rne(-16, 5) == 0
    assert model.rne(-48, 5) == -2
    assert model.rne(-49, 5) == -2
    assert model.rne(-47, 5) == -1
    assert model.rne(384, 8) == 2
    assert model.rne(640, 8) == 2


# corners

def test_worked_example():
    assert model.corner_weights(2, 0b1100) == ((0, 16, 16), (8, 8, 16), (8, 16, 8))


def test_children():
    assert model.corner_weights(0, 0x3FF) == ((32, 0, 0), (0, 32, 0), (0, 0, 32))
    assert model.corner_weights(1, 0) == ((32, 0, 0), (16, 16, 0), (16, 0, 16))
    assert model.corner_weights(1, 1) == ((16, 16, 0), (0, 32, 0), (0, 16, 16))
    assert model.corner_weights(1, 2) == ((16, 0, 16), (0, 16, 16), (0, 0, 32))
    assert model.corner_weights(1, 3) == ((0, 16, 16), (16, 0, 16), (16, 16, 0))
    assert model.corner_weights(1, 0x3FD) == model.corner_weights(1, 1)
    assert model.corner_weights(7, 1023) == model.corner_weights(5, 1023)
    assert model.corner_weights(5, 0) == ((32, 0, 0), (31, 1, 0), (31, 0, 1))
    for level in range(6):
        for index in range(0, 1024, 7):
            corners = model.corner_weights(level, index)
            assert all(sum(c) == 32 and min(c) >= 0 for c in corners)


# words

def test_hit_word():
    assert hit_word(2, 12, 5, 1) == 0xA0305
    assert model.unpack_hit(0xA0305) == model.Hit(1, 2, 12, 5)


def test_record_fields():
    record = level0_record([(-1, 2, -3)] * 3, [(-2048, 2047, -1)] * 3, [(0xFFFF, 1)] * 3, -32768, -(1 << 19),
                           log2_size=12, base=0x12345678E0)
    assert model.bits(record, 0, 20) == 0xFFFFF
    assert model.bits(record, 20, 20) == 2
    assert model.bits(record, 60, 12) == 0x800
    assert model.bits(record, 96, 16) == 0xFFFF
    assert model.bits(record, 112, 16) == 1
    assert model.bits(record, 384, 40) == 0x12345678E0
    assert model.bits(record, 424, 4) == 12
    assert model.bits(record, 428, 16) == 0x8000
    assert model.bits(record, 444, 20) == 0x80000
    vertices, attributes = model.unpack_record(record)
    assert vertices[2].normal == (-2048, 2047, -1)
    assert attributes.height_bias == -(1 << 19)
    beats = model.dispatch_beats(0xA0305, record)
    assert model.bits(beats[0], 0, 48) == 0xA0305
    assert model.bits(beats[0], 48, 128) == model.bits(record, 0, 128)
    assert model.bits(beats[0], 176, 16) == 0
    assert model.bits(beats[2], 128, 64) == model.bits(record, 448, 64)


def test_result_fields():
    word = model.pack_result([[1, -1, 2], [3, 4, 5], [6, 7, -524288]], 0x1ABCDEF0, 8, [1, 0, 1])
    assert model.bits(word, 20, 20) == 0xFFFFF
    assert model.bits(word, 160, 20) == 0x80000
    assert model.bits(word, 180, 29) == 0x1ABCDEF0
    assert model.bits(word, 209, 4) == 8
    assert model.bits(word, 213, 3) == 0b101


def test_request_fields():
    word = model.pack_request(0xA0305, 0x12_3456_7FE0, 10, 13, 2)
    assert model.bits(word, 48, 35) == 0x12_3456_7FE0 >> 5
    assert model.bits(word, 83, 4) == 10
    assert model.bits(word, 87, 4) == 13
    assert model.bits(word, 91, 4) == 2


# layout

def test_mip_base_and_tag():
    assert model.mip_base(0x100000, 10, 0) == 0x100000
    assert model.mip_base(0x100000, 10, 1) == 0x100000 + 2 * 1024 * 1024
    assert model.mip_base(0x10001F, 10, 2) == 0x100000 + 2 * 1024 * 1024 + 2 * 512 * 512
    assert model.tile_origin(505, 1024) == 504
    assert model.tile_origin(1021, 1024) == 1008
    assert model.tile_origin(13, 16) == 0
    assert model.block_address(0, 1024, 504, 40) == 32 * (10 * 256 + 126)


def test_fill_bursts():
    assert model.fill_bursts(0x100000 + 32 * 126, 10) == [
        (0x100FC0, 2), (0x101000, 2), (0x102FC0, 2), (0x103000, 2),
        (0x104FC0, 2), (0x105000, 2), (0x106FC0, 2), (0x107000, 2)]
    assert model.fill_bursts(0x1000, 4) == [(0x1000, 4), (0x1080, 4), (0x1100, 4), (0x1180, 4)]
    # a 128-texel mip: pitch 1 KB, so only one row reaches the boundary
    assert model.fill_bursts(0x3A0, 7) == [(0x3A0, 4), (0x7A0, 4), (0xBA0, 4), (0xFA0, 3), (0x1000, 1)]


def test_bank_window_every_offset():
    memory = small_texture(lambda x, y: 256 * y + x)
    banks = [{}, {}, {}, {}]
    model.load_tile(memory, banks, 9, 0x1000, 4)
    assert all(len(bank) == 16 for bank in banks)
    assert banks[0][model.bank_address(9, 1, 2)] == 0x0509_0508_0409_0408
    assert banks[3][model.bank_address(9, 0, 0)] == 0x0303_0302_0203_0202
    for oy in range(14):
        for ox in range(14):
            data = model.return_data(banks, 9, ox, oy)
            window = model.window_from_return(data, ox, oy)
            assert window == [[256 * (oy + j) + ox + i for i in range(3)] for j in range(3)], (ox, oy)


def test_bank_word_order():
    memory = small_texture(lambda x, y: 256 * y + x)
    block = memory.read_block(0x1000)
    assert model.quad_word(block, 0, 0) == (0x0101 << 48) | (0x0100 << 32) | (0x0001 << 16) | 0x0000
    assert model.quad_word(block, 1, 1) == (0x0303 << 48) | (0x0302 << 32) | (0x0203 << 16) | 0x0202
    assert model.window_bank_addresses(2, 3, 0) == [0x20 | 1, 0x20 | 0, 0x20 | 1, 0x20 | 0]


# whole hits

def test_worked_example_hit():
    tex = [(1600, 1600), (1616, 1600), (1600, 1616)]
    record = level0_record([(320, 0, 0), (0, 320, 0), (0, 0, 320)], [(0, 0, 0)] * 3, tex, 0, 0, log2_size=8,
                           base=0x4000)
    sample = model.geometry(hit_word(2, 12), record)
    assert sample.tex == [[1608, 1608], [1604, 1608], [1608, 1604]]
    assert sample.mip == 0
    assert sample.axis_x.taps == [(100, 101, 0), (99, 100, 12), (100, 101, 0)]
    assert (sample.axis_x.window, sample.axis_y.window) == (99, 99)
    assert (sample.tile_x, sample.ox) == (96, 3)
    memory = model.Memory()
    for address in model.tile_block_addresses(sample.tag, sample.lw):
        memory.write_block(address, 0)
    result = model.sample_hit(hit_word(2, 12, ray_id=77), record, memory).result
    assert result == model.pack_result([[0, 160, 160], [80, 80, 160], [80, 160, 80]], 77, 0, [0, 0, 0])


def test_displacement_by_hand():
    memory = small_texture(lambda x, y: 0x8000)
    tex = [(16 * 5 + 8, 16 * 6 + 8)] * 3
    record = level0_record([(100, 200, 300)] * 3, [(1024, -1024, 2047)] * 3, tex, 1000, 10)
    sample = model.sample_hit(hit_word(), record, memory)
    assert sample.heights == [32768] * 3
    assert sample.displacements == [510] * 3
    assert sample.outputs == [[355, -55, 810]] * 3
    assert sample.saturated == [0, 0, 0]


def test_saturation_by_hand():
    memory = small_texture(lambda x, y: 0)
    record = level0_record([(524000, -524000, 0)] * 3, [(2047, 2047, -2048)] * 3, [(90, 90)] * 3, 0, 400000)
    sample = model.sample_hit(hit_word(), record, memory)
    assert sample.outputs[0] == [524287, -524000 + 399805, -400000]
    assert sample.saturated == [1, 1, 1]
    record = level0_record([(-524000, 0, 0)] * 3, [(2047, 0, 0)] * 3, [(90, 90)] * 3, 0, -400000)
    sample = model.sample_hit(hit_word(), record, memory)
    assert sample.outputs[0] == [-524288, 0, 0]


def test_bilinear_tie_by_hand():
    # fx = 8 and fy = 0: two taps of weight 128 each
    memory = small_texture(lambda x, y: {(3, 4): 2, (4, 4): 3}.get((x, y), 1))
    tex = [(16 * 3 + 16, 16 * 4 + 8)] * 3
    record = level0_record([(0, 0, 0)] * 3, [(0, 0, 0)] * 3, tex, 0, 0)
    sample = model.sample_hit(hit_word(), record, memory)
    assert sample.axis_x.taps[0] == (3, 4, 8)
    assert sample.heights == [2] * 3
    memory = small_texture(lambda x, y: {(3, 4): 1, (4, 4): 2}.get((x, y), 1))
    assert model.sample_hit(hit_word(), record, memory).heights == [2] * 3


def test_mip_pick_and_clamp():
    assert model.pick_mip([0, 16, 8], [0, 0, 0], 8) == 0
    assert model.pick_mip([0, 17, 8], [0, 0, 0], 8) == 1
    assert model.pick_mip([0, 1000, 8], [0, 0, 0], 4) == 0
    assert model.pick_mip([0, 33, 8], [0, 0, 0], 8) == 1
    assert model.pick_mip([0, 34, 8], [0, 0, 0], 8) == 2
    axis = model.window_axis([0, 5, 20], 0, 16, ("left", "right"))
    assert axis.window == 0
    assert axis.taps[0] == (0, 0, 8)
    axis = model.window_axis([255, 250, 240], 0, 16, ("left", "right"))
    assert axis.window == 13
    assert axis.taps[0] == (15, 15, 7)
    axis = model.window_axis([65535] * 3, 0, 16, ("left", "right"))
    assert axis.window == 13 and axis.taps[0] == (15, 15, 7)


def test_wrong_expectation_fails():
    memory = small_texture(lambda x, y: 0x8000)
    record = level0_record([(100, 200, 300)] * 3, [(1024, -1024, 2047)] * 3, [(88, 104)] * 3, 1000, 10)
    good = model.sample_hit(hit_word(), record, memory).result
    check_result(good, hit_word(), record, memory)
    try:
        check_result(good ^ (1 << 20), hit_word(), record, memory)
    except AssertionError:
        return
    raise AssertionError("a wrong expectation was accepted")


def test_rounding_mutant_caught():
    # round half up instead of half to even must break at least one hand check
    original = model.rne

    def half_up(x, k, site=None, coverage=None):
        return (x + (1 << (k - 1))) >> k

    model.rne = half_up
    try:
        failed = 0
        for check in (test_rne, test_displacement_by_hand, test_bilinear_tie_by_hand):
            try:
                check()
            except AssertionError:
                failed += 1
    finally:
        model.rne = original
    assert failed >= 2, "half-up rounding passed the hand checks"


# generated cases, read back the way a testbench reads them

def read_hex(path):
    with open(path) as handle:
        return [line.strip() for line in handle if line.strip() and not line.startswith("//")]


def test_generated_cases():
    folders = sorted(glob.glob(os.path.join(CASES, "*")))
    names = {os.path.basename(folder) for folder in folders}
    wanted = {"directed", "random", "thrash", "edges", "coldhot", "reload", "workload", "invalidate"}
    assert wanted <= names, "missing cases: %s (run model/gen_cases.py)" % sorted(wanted - names)
    for folder in folders:
        with open(os.path.join(folder, "meta.txt")) as handle:
            assert "generated by model/gen_cases.py" in handle.readline()
        slots = {}
        memory = None
        for phase in ("", "2"):
            if not os.path.exists(os.path.join(folder, "hits%s.hex" % phase)):
                continue
            memory_path = os.path.join(folder, "mem%s.hex" % phase)
            if os.path.exists(memory_path):
                memory = model.Memory.from_hex(read_hex(memory_path))
            tri_path = os.path.join(folder, "tri%s.hex" % phase)
            if os.path.exists(tri_path):
                for line in read_hex(tri_path):
                    assert len(line) == 132
                    slots[(int(line[0:2], 16), int(line[2:4], 16))] = int(line[4:], 16)
            hits = read_hex(os.path.join(folder, "hits%s.hex" % phase))
            expects = read_hex(os.path.join(folder, "expect%s.hex" % phase))
            assert len(hits) == len(expects)
            rays = set()
            for hit_line, expect_line in zip(hits, expects):
                assert len(hit_line) == 14 and len(expect_line) == 56
                lane = int(hit_line[0:2], 16)
                word = int(hit_line[2:], 16)
                assert int(expect_line[0:2], 16) == lane
                hit = model.unpack_hit(word)
                assert hit.ray_id not in rays
                rays.add(hit.ray_id)
                check_result(int(expect_line[2:], 16), word, slots[(lane, hit.slot)], memory)


def main():
    tests = [(name, function) for name, function in sorted(globals().items()) if name.startswith("test_")]
    failures = 0
    for name, function in tests:
        try:
            function()
            print("PASS %s" % name)
        except Exception as error:
            failures += 1
            print("FAIL %s: %s" % (name, error))
    print("%d passed, %d failed" % (len(tests) - failures, failures))
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
