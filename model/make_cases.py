import os
import shutil
import sys

import numpy as np

import aligner_model as model
from aligner_model import LINES, PARTITIONS, TONES, GROUPS, ONE, TABLE_WORDS

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
CASES = os.path.join(ROOT, "tests", "cases")

END_WORD = 0xFFFFFFFF
END_ACCESS = 0xFFFFFFFFFFFF
DELAY_SCALE = 1 << 24
PILOT_TONE = 64

# TOP REGISTERS
ID = 0x0000
TOP_CTRL = 0x0001
WINDOW = 0x0002
LOOP_PILOT_TONE = 0x0003
PILOT_REF = 0x0004
LOOP_GAIN = 0x0005
LINE_EN = 0x0006
NCO_ACC = 0x0007
SYMBOLS = 0x0008
SYNCS = 0x0009
TOP_STATUS = 0x000A
NCO_COUNT = 0x000B
TABLE = 0x1000
LOOP_STATE = 0x2000
BROADCAST = 0x8000

# PARTITION REGISTERS
CTRL = 0x000
STEP = 0x001
AMP = 0x002
PART_PILOT_TONE = 0x003
STATUS = 0x004
PILOT_FRESH = 0x005
TT_WORD0 = 0x006
TT_NEXT = 0x007
DELAY_PENDING = 0x010
DELAY_ACTIVE = 0x018
PILOT = 0x020
CORRECTION = 0x800
ESUM = 0xC00


def part_address(partition, address):
    return 0x4000 + (partition << 12) + address


def bank_address(bank, line, group):
    return bank + 128 * line + group


def global_lines():
    for partition in range(PARTITIONS):
        for line in range(LINES):
            yield partition, line


# STIMULUS

def table_words(codes):
    words = []
    for word in range(TABLE_WORDS):
        value = 0
        for position in range(16):
            value |= int(codes[16 * word + position]) << (2 * position)
        words.append(value)
    return words


def stimulus(rng, codes, amp, delays, correction, gain, noise):
    lines, tones = model.regular_stream()
    points = np.array(model.REFERENCE)[codes[tones]]
    reference = amp * (points[:, 0] + 1j * points[:, 1])
    count = len(tones)
    inputs = []
    for partition in range(PARTITIONS):
        turns = tones * delays[partition][lines] / DELAY_SCALE
        x = (reference * gain[partition][lines, tones] /
             correction[partition][lines, tones >> 5] * np.exp(-2j * np.pi * turns))
        x += rng.normal(0, noise, count) + 1j * rng.normal(0, noise, count)
        x_re = np.rint(x.real).astype(np.int64)
        x_im = np.rint(x.imag).astype(np.int64)
        if max(np.abs(x_re).max(), np.abs(x_im).max()) > 32767:
            sys.exit("stimulus of partition %d leaves the 16-bit range" % partition)
        inputs.append((x_re, x_im))
    return inputs


def quantize(value):
    return int(np.rint(ONE * value.real)), int(np.rint(ONE * value.imag))


# CASE FILES

def write_lines(path, values, digits):
    with open(path, "w") as handle:
        for value in values:
            handle.write("%0*x\n" % (digits, value))


def write_case(name, writes, inputs, strobes, reads, shared_input=None):
    aligner = model.Aligner()
    for address, data in writes:
        status, _ = aligner.ring_access(address, True, data)
        assert status == model.STATUS_DONE, hex(address)

    sums = []
    for strobe in strobes:
        outputs, _ = aligner.run_symbol(inputs, strobe)
        for y_re, y_im in outputs:
            sums.append(model.checksum(y_re, y_im))

    expected = []
    for address in reads:
        status, data = aligner.ring_access(address)
        assert status == model.STATUS_DONE, hex(address)
        expected.append((address, data))

    folder = os.path.join(CASES, name)
    if os.path.isdir(folder):
        shutil.rmtree(folder)
    os.makedirs(folder)

    write_lines(os.path.join(folder, "regs.hex"),
                [(address << 32) | data for address, data in writes] + [END_ACCESS], 12)
    write_lines(os.path.join(folder, "plan.hex"), [int(bool(s)) for s in strobes] + [END_WORD], 8)
    write_lines(os.path.join(folder, "expect_sum.hex"), sums + [END_WORD], 8)
    write_lines(os.path.join(folder, "expect_regs.hex"),
                [(address << 32) | data for address, data in expected] + [END_ACCESS], 12)
    write_lines(os.path.join(folder, "expect_nco.hex"), aligner.nco_words + [END_WORD], 8)

    for partition in range(PARTITIONS):
        file_name = "x_p%d.hex" % partition
        path = os.path.join(folder, file_name)
        if shared_input:
            os.symlink(os.path.join("..", shared_input, file_name), path)
            continue
        x_re, x_im = inputs[partition]
        write_lines(path, [model.pack(re, im) for re, im in zip(x_re.tolist(), x_im.tolist())], 8)
    return aligner


def common_writes(table, step, amp, pilot_tone, ctrl):
    writes = [(TABLE + word, value) for word, value in enumerate(table)]
    writes += [
        (BROADCAST + STEP, step),
        (BROADCAST + AMP, amp),
        (BROADCAST + PART_PILOT_TONE, pilot_tone),
        (BROADCAST + CTRL, ctrl),
    ]
    return writes


# WORKLOAD

def workload():
    rng = np.random.default_rng(1001)
    pilot_ref = 3
    codes = rng.integers(0, 4, TONES)
    codes[PILOT_TONE] = pilot_ref
    table = table_words(codes)
    amp = 4096

    true_delay = rng.integers(-12000, 12001, (PARTITIONS, LINES))
    offset = rng.integers(200, 2000, (PARTITIONS, LINES)) * rng.choice([-1, 1], (PARTITIONS, LINES))
    error_gain = 1 + rng.normal(0, 0.08, (PARTITIONS, LINES, GROUPS))
    error_phase = rng.normal(0, np.radians(8), (PARTITIONS, LINES, GROUPS))
    correction = error_gain * np.exp(1j * error_phase)
    gain = np.ones((PARTITIONS, LINES, TONES))
    inputs = stimulus(rng, codes, amp, true_delay, correction, gain, 3.0)

    writes = common_writes(table, 5, amp, PILOT_TONE, 0x3)
    for partition, line in global_lines():
        pending = int(true_delay[partition, line] + offset[partition, line]) & 0xFFFFFF
        writes.append((part_address(partition, DELAY_PENDING + line), pending))
        writes.append((LOOP_STATE + 4 * (partition * LINES + line) + 2, (pending << 8) & 0xFFFFFFFF))
    for partition, line in global_lines():
        c_re, c_im = quantize(correction[partition, line, GROUPS - 1])
        address = part_address(partition, bank_address(CORRECTION, line, GROUPS - 1))
        writes.append((address, model.pack(c_re, c_im)))
    writes += [
        (WINDOW, 1),
        (LOOP_PILOT_TONE, PILOT_TONE),
        (PILOT_REF, pilot_ref),
        (LOOP_GAIN, 4 | (2 << 8) | (6 << 16)),
        (LINE_EN, 0xFFFFFFFF),
        (NCO_ACC, 0x000400),
        (TOP_CTRL, 0x3),
    ]

    reads = []
    for partition, line in global_lines():
        for group in (0, 1, 63, 127):
            reads.append(part_address(partition, bank_address(CORRECTION, line, group)))
            reads.append(part_address(partition, bank_address(ESUM, line, group)))
    for partition in range(PARTITIONS):
        reads += [part_address(partition, register)
                  for register in (STATUS, PILOT_FRESH, TT_WORD0, TT_NEXT)]
        reads += [part_address(partition, DELAY_PENDING + line) for line in range(LINES)]
        reads += [part_address(partition, DELAY_ACTIVE + line) for line in range(LINES)]
        reads += [part_address(partition, PILOT + line) for line in range(LINES)]
    reads += [LOOP_STATE + half for half in range(2 * model.LOOP_WORDS)]
    reads += [ID, NCO_ACC, SYMBOLS, SYNCS, NCO_COUNT, TOP_STATUS]

    write_case("workload", writes, inputs, [0, 1, 1, 1, 1, 0], reads)


# CONVERGENCE AND WINDOW STIMULUS

DESIGNED = [
    -1,
    1j,
    -1j,
    1.2 * np.exp(1j * np.radians(20)),
    0.8 * np.exp(-1j * np.radians(15)),
    1.25,
    0.75 * np.exp(1j * np.radians(10)),
    np.exp(1j * np.radians(25)),
    0.9 * np.exp(-1j * np.radians(25)),
    1.1 * np.exp(-1j * np.radians(5)),
]
DESIGNED_GROUPS = 16
PROFILE_GROUPS = range(16, 32)
CONVERGE_STEP = 2
CONVERGE_AMP = 12288


def tone_profiles(rng):
    position = np.arange(32)
    fixed = [
        np.where(position < 24, 1.8, 0.2),
        np.where(position < 24, 0.2, 1.8),
        np.where(position % 2 == 0, 1.8, 0.2),
        np.where(position < 16, 1.5, 0.5),
        np.linspace(0.2, 1.8, 32),
        np.linspace(1.8, 0.2, 32),
        np.full(32, 1.8),
        np.full(32, 0.2),
    ]
    profiles = np.ones((PARTITIONS, LINES, len(PROFILE_GROUPS), 32), dtype=complex)
    for partition, line in global_lines():
        for index in range(len(PROFILE_GROUPS)):
            if index < len(fixed):
                profiles[partition, line, index] = fixed[(index + line + partition) % len(fixed)]
            else:
                size = rng.uniform(0.2, 1.8, 32)
                angle = rng.uniform(-np.radians(40), np.radians(40), 32)
                profiles[partition, line, index] = size * np.exp(1j * angle)
    return profiles


def converge_stimulus():
    rng = np.random.default_rng(2002)
    codes = rng.integers(0, 4, TONES)
    for quadrant in range(4):
        codes[128 * quadrant:128 * (quadrant + 1)] = quadrant
    table = table_words(codes)

    true_delay = rng.integers(-12000, 12001, (PARTITIONS, LINES))
    correction = (1 + rng.normal(0, 0.05, (PARTITIONS, LINES, GROUPS))) * \
        np.exp(1j * rng.normal(0, np.radians(5), (PARTITIONS, LINES, GROUPS)))
    for partition, line in global_lines():
        for group in range(DESIGNED_GROUPS):
            correction[partition, line, group] = \
                DESIGNED[(group + 3 * line + 5 * partition) % len(DESIGNED)]
        correction[partition, line, PROFILE_GROUPS.start:PROFILE_GROUPS.stop] = 1

    gain = np.ones((PARTITIONS, LINES, TONES), dtype=complex)
    first_tone = 32 * PROFILE_GROUPS.start
    last_tone = 32 * PROFILE_GROUPS.stop
    gain[:, :, first_tone:last_tone] = tone_profiles(rng).reshape(PARTITIONS, LINES, -1)

    inputs = stimulus(rng, codes, CONVERGE_AMP, true_delay, correction, gain, 4.0)
    return table, true_delay, correction, inputs


def delay_writes(delays):
    return [(part_address(partition, DELAY_PENDING + line), int(delays[partition, line]) & 0xFFFFFF)
            for partition, line in global_lines()]


def converge(table, true_delay, correction, inputs):
    writes = common_writes(table, CONVERGE_STEP, CONVERGE_AMP, PILOT_TONE, 0x3)
    writes += delay_writes(true_delay)
    writes += [(WINDOW, 0), (TOP_CTRL, 0)]

    reads = []
    for partition, line in global_lines():
        reads += [part_address(partition, bank_address(CORRECTION, line, group))
                  for group in range(DESIGNED_GROUPS)]
    for partition in range(PARTITIONS):
        reads += [part_address(partition, STATUS), part_address(partition, PILOT_FRESH),
                  part_address(partition, bank_address(ESUM, 0, 0))]
    reads += [SYMBOLS, SYNCS, NCO_COUNT]

    aligner = write_case("converge", writes, inputs, [1] * 8, reads)

    # every designed correction must end within two steps of its target
    step = ONE >> CONVERGE_STEP
    worst = 0
    for partition, line in global_lines():
        part = aligner.partitions[partition]
        for group in range(DESIGNED_GROUPS):
            target_re, target_im = quantize(correction[partition, line, group])
            distance = max(abs(int(part.c_re[line, group]) - target_re),
                           abs(int(part.c_im[line, group]) - target_im))
            worst = max(worst, distance)
    if worst > 2 * step:
        sys.exit("converge: a correction ends %.2f steps from its target" % (worst / step))
    print("converge: worst correction %.2f steps from its target" % (worst / step))


def window_sums(name, window, strobes, table, true_delay, inputs):
    writes = common_writes(table, CONVERGE_STEP, CONVERGE_AMP, PILOT_TONE, 0x1)
    writes += delay_writes(true_delay)
    writes += [(WINDOW, window), (TOP_CTRL, 0)]

    reads = []
    for partition, line in global_lines():
        reads += [part_address(partition, bank_address(ESUM, line, group))
                  for group in (0, 5, 16, 17, 18, 19, 20, 21, 24, 28)]
    for partition in range(PARTITIONS):
        reads += [part_address(partition, STATUS),
                  part_address(partition, bank_address(CORRECTION, partition, 0))]
    reads += [SYMBOLS, SYNCS]

    aligner = write_case(name, writes, inputs, strobes, reads, shared_input="converge")
    rails = sum(int(np.count_nonzero(np.abs(part.e_re) >= 32767)) for part in aligner.partitions)
    print("%s: %d sums at a rail" % (name, rails))


# README

README = """\
.. Written by model/make_cases.py.

Test cases
==========

These cases are written by ``model/make_cases.py`` from the reference model in
``model/aligner_model.py``. The generator uses fixed seeds, so a rerun gives
the same files. To regenerate them, run ``python3 model/make_cases.py`` from
the top of the checkout (it needs numpy).

Files
-----

Every file is plain ``$readmemh`` text with one lower-case hex value a line.
A 48-bit access is ``{addr[15:0], data[31:0]}`` with a ring address.

.. list-table::
   :header-rows: 1

   * - file
     - one line
     - use
   * - ``regs.hex``
     - 48-bit access
     - ring writes, in order, after both inits and before the first symbol,
       ending with ``ffffffffffff``
   * - ``x_p0.hex`` to ``x_p3.hex``
     - ``{re[15:0], im[15:0]}``
     - input of one symbol of partition p, ``LINES * 4096`` lines in stream
       order, repeated in every symbol of the case
   * - ``plan.hex``
     - [0] ``sf_strobe``, [31:16] idle cycles after the symbol (0 means 2,560)
     - one line a symbol, ending with ``ffffffff``
   * - ``expect_sum.hex``
     - 32-bit checksum
     - for every symbol, then every partition, ``chk = 0`` and then for each
       output in order ``chk = {chk[30:0], chk[31]} ^ {y_re, y_im}``, ending
       with ``ffffffff``
   * - ``expect_regs.hex``
     - 48-bit access
     - ring reads after the last symbol, its loop and its NCO word, with the
       value each returns, ending with ``ffffffffffff``
   * - ``expect_nco.hex``
     - ``{8'h00, word[23:0]}``
     - every NCO word in order, ending with ``ffffffff``

The cases assume ``LINES`` = 8 and ``nco_ready`` high at all times. The
window cases use the input of ``converge``, so their ``x_p*.hex`` are
symbolic links to it. This keeps the cases under 3 MB.

Cases
-----

.. list-table::
   :header-rows: 1

   * - case
     - symbols
     - what it covers
   * - ``workload``
     - 6, sync on 1 to 4
     - W = 1 with LMS updates after symbols 2 and 4, loop and NCO on all 32
       lines, pilot tone 64 with ``PILOT_REF`` 3, per-group correction errors,
       noise and a random tone table. Every line's pending delay, and the
       delay term of its loop state, differ from the input's delay. The
       corrections of group 127 are written over the ring. It reads back
       corrections and sums of groups 0, 1, 63 and 127, delays, pilots, table
       words, the loop state and the top registers.
   * - ``converge``
     - 8, all sync
     - W = 0 and ``STEP`` = 2 from corrections of 1.0. Groups 0 to 3 hold
       tones of quadrant 0 only, groups 4 to 7 of quadrant 1, 8 to 11 of
       quadrant 2 and 12 to 15 of quadrant 3. The ideal corrections of groups
       0 to 15 carry phase and gain errors and include -1, j and -j. It reads
       back those corrections, which the model leaves within two steps of
       their ideal values.
   * - ``window_sums``
     - 3, sync on 1 and 2
     - W = 1 with ``lms_en`` 0, so the sums of one whole window are read back.
       Groups 16 to 31 have tone gains that make the error terms change sign
       inside the group, and large terms are clipped to 1023 >> W.
   * - ``window_sums_w2``
     - 3, all sync
     - W = 2 with ``lms_en`` 0, the first sync symbol and two in the middle of
       a window, on the same input.
"""


def main():
    os.makedirs(CASES, exist_ok=True)
    workload()
    print("workload: done")
    table, true_delay, correction, inputs = converge_stimulus()
    converge(table, true_delay, correction, inputs)
    window_sums("window_sums", 1, [0, 1, 1], table, true_delay, inputs)
    window_sums("window_sums_w2", 2, [1, 1, 1], table, true_delay, inputs)
    with open(os.path.join(CASES, "README.rst"), "w") as handle:
        handle.write(README)


if __name__ == "__main__":
    main()
