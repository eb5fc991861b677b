import numpy as np

import aligner_model as model
from aligner_model import LINES, TONES


def quiet_partition(amp, code, ctrl=0x1, step=0):
    part = model.Partition()
    word = int(code) * 0x55555555
    part.access(0x000, True, ctrl)
    part.access(0x001, True, step)
    part.access(0x002, True, amp)
    part.access(0x006, True, word)
    return part, [word] * model.TABLE_WORDS


def run_quiet(part, table, sync_code):
    # a zero input gives u = y = 0, so every tone adds the same term
    zero = np.zeros(LINES * TONES, dtype=np.int64)
    part.take_sync(sync_code)
    part.run_symbol(zero, zero, table)


# ROTATION

def test_quarter_wave_ends():
    assert model.SINE[0] == 101
    assert model.SINE[255] == 32767
    assert model.SINE[1] == 302
    assert model.SINE[254] == 32766


def test_rotation_one_step_at_top_tone():
    assert int(model.phase(4095, 1)) == 15
    assert [int(v) for v in model.rotation(4095, 1)] == [32767, 101]
    assert int(model.phase(4095, -1)) == 65520
    assert [int(v) for v in model.rotation(4095, -1)] == [32767, -101]
    assert int(model.phase(4095, 5)) == 79
    assert [int(v) for v in model.rotation(4095, 5)] == [32766, 302]


def test_rotation_quadrant_one():
    assert int(model.phase(1, 1 << 22)) == 16384
    assert [int(v) for v in model.rotation(1, 1 << 22)] == [-101, 32767]


def test_datapath_rounding():
    u_re, u_im, y_re, y_im = model.datapath(4095, 1, 1000, 0, 16384, 0)
    assert (int(u_re), int(u_im)) == (1000, 3)
    assert (int(y_re), int(y_im)) == (1000, 3)
    _, _, y_re, y_im = model.datapath(4095, 1, 1000, 0, 8193, -8192)
    assert (int(y_re), int(y_im)) == (502, -498)


# ACCUMULATOR

def test_term_rounding():
    assert model.scale_term(8) == 1
    assert model.scale_term(-8) == -1
    assert model.scale_term(100) == 6
    assert model.scale_term(-100) == -6
    assert model.scale_term(7) == 0
    assert model.scale_term(-7) == 0
    assert model.scale_term(40000) == 1023
    assert model.scale_term(-40000) == -1023
    assert model.scale_term(100, 7) == 6
    assert model.scale_term(200, 7) == 7
    assert model.scale_term(-200, 7) == -7
    assert model.scale_term(40000, 1) == 511


def test_term_follows_sign_of_u():
    # y and u opposite to a quadrant 0 reference
    assert model.error_term(-1000, -1000, -1000, -1000, 0, 1000) == (250, 0)
    assert model.error_term(1000, 1000, 1000, 1000, 2, 1000) == (250, 0)


def test_sum_saturation():
    part, table = quiet_partition(16000, 0)
    part.access(0xC00, True, model.pack(-31000, 7))
    run_quiet(part, table, 0x4)
    assert model.unpack(part.access(0xC00)) == (-32768, 7)

    part, table = quiet_partition(16000, 2)
    part.access(0xC00 + 128 * 3 + 9, True, model.pack(31000, -7))
    run_quiet(part, table, 0x4)
    assert model.unpack(part.access(0xC00 + 128 * 3 + 9)) == (32767, -7)


def test_first_of_window():
    part, table = quiet_partition(500, 0)
    part.access(0xC00, True, model.pack(1000, 0))
    run_quiet(part, table, 0x4)
    assert model.unpack(part.access(0xC00)) == (-1016, 0)

    part, table = quiet_partition(500, 0)
    part.access(0xC00, True, model.pack(1000, 0))
    run_quiet(part, table, 0x6)
    assert model.unpack(part.access(0xC00)) == (-2016, 0)


def test_sequence_break_stops_writes():
    part, table = quiet_partition(500, 0)
    lines, tones = model.regular_stream()
    lines[[2563, 2564]] = lines[[2564, 2563]]
    zero = np.zeros(LINES * TONES, dtype=np.int64)
    part.take_sync(0x6)
    part.run_symbol(zero, zero, table, lines, tones)
    assert model.unpack(part.access(0xC00 + 128 * 3)) == (-2016, 0)
    assert part.access(0xC00 + 128 * 3 + 20) == 0
    assert part.access(0x004) == 0x3
    part.access(0x004, True, 0x2)
    assert part.access(0x004) == 0x1


# UPDATER

def test_lms_step():
    assert model.lms_step(16384, 0, 5, -3, 2) == (12288, 4096)
    assert model.lms_step(16384, 0, 0, 0, 2) == (16384, 0)
    assert model.lms_step(-32700, 32700, 1, -1, 0) == (-32768, 32767)


def test_lms_in_last_sync_symbol():
    part, table = quiet_partition(500, 0, ctrl=0x3, step=2)
    run_quiet(part, table, 0x7)
    assert model.unpack(part.access(0x800 + 128 * 5 + 40)) == (20480, 0)
    assert part.access(0xC00 + 128 * 5 + 40) == 0


# PILOT LOOP

def test_loop_update():
    assert model.loop_update(1000, 1200, 1, 0, 0, 3, 2) == (2200, 8800, 26400)


def test_loop_and_nco():
    aligner = model.Aligner()
    aligner.ring_access(0x0004, True, 1)
    aligner.ring_access(0x0005, True, 3 | (2 << 8) | (2 << 16))
    aligner.ring_access(0x0006, True, 1 << 9)
    aligner.ring_access(0x0007, True, 0x000010)
    aligner.ring_access(0x0001, True, 0x3)
    aligner.partitions[1].pilot[1] = model.pack(1000, 1200)

    assert aligner.run_loop() == 0x0008A8
    assert aligner.ring_access(0x4000 + (1 << 12) + 0x011) == (0, 0x000067)
    assert aligner.ring_access(0x2000 + 4 * 9) == (0, 8800)
    assert aligner.ring_access(0x2000 + 4 * 9 + 2) == (0, 26400)
    assert aligner.ring_access(0x2000 + 4 * 9 + 3) == (0, 2200)
    assert aligner.ring_access(0x000B) == (0, 1)
