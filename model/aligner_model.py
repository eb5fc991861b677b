import numpy as np

LINES = 8
PARTITIONS = 4
TONES = 4096
GROUPS = 128
GROUP_TONES = 32
TABLE_WORDS = 256
LOOP_WORDS = 64
ONE = 16384

ID_VALUE = (0x5341 << 16) | (0x01 << 8) | LINES

REFERENCE = ((1, 1), (-1, 1), (-1, -1), (1, -1))  # d_re, d_im by quadrant code

# Tones accepted this many cycles or more before a sequence break have landed
# their bank writes. The interface leaves the exact figure to the RTL, so a
# testbench should check only groups well clear of a break.
WRITE_LAG = 16

STATUS_DONE = 0
STATUS_ERROR = 1


# ARITHMETIC

def saturate(value, bits):
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def saturate_array(value, bits):
    high = (1 << (bits - 1)) - 1
    return np.clip(value, -high - 1, high)


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sign(value):
    return (value > 0) - (value < 0)


def pack(re, im):
    return ((re & 0xFFFF) << 16) | (im & 0xFFFF)


def unpack(word):
    return signed(word >> 16, 16), signed(word, 16)


def round_half_away(value):
    return int(np.sign(value) * np.floor(abs(value) + 0.5))


# ROTATION

SINE = np.array([round_half_away(32767 * np.sin((2 * i + 1) * np.pi / 1024))
                 for i in range(256)], dtype=np.int64)


def phase(tone, delay):
    product = np.asarray(tone, dtype=np.int64) * np.asarray(delay, dtype=np.int64)
    return (product >> 8) & 0xFFFF


def rotation(tone, delay):
    p = phase(tone, delay)
    index = (p >> 6) & 0xFF
    quadrant = p >> 14
    near = SINE[index]
    far = SINE[255 - index]
    w_re = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [far, -near, -far], near)
    w_im = np.select([quadrant == 0, quadrant == 1, quadrant == 2], [near, far, -near], -far)
    return w_re, w_im


def complex_round(a_re, a_im, b_re, b_im, shift):
    half = 1 << (shift - 1)
    re = saturate_array((a_re * b_re - a_im * b_im + half) >> shift, 16)
    im = saturate_array((a_re * b_im + a_im * b_re + half) >> shift, 16)
    return re, im


def datapath(tones, delays, x_re, x_im, c_re, c_im):
    w_re, w_im = rotation(tones, delays)
    u_re, u_im = complex_round(x_re, x_im, w_re, w_im, 15)
    y_re, y_im = complex_round(u_re, u_im, c_re, c_im, 14)
    return u_re, u_im, y_re, y_im


# ACCUMULATOR AND UPDATER

def scale_term(s, window=0):
    limit = 1023 >> window
    return max(-limit, min(limit, (s + 7 + (s >= 0)) >> 4))


def error_term(y_re, y_im, u_re, u_im, code, amp, window=0):
    d_re, d_im = REFERENCE[code]
    e_re = y_re - amp * d_re
    e_im = y_im - amp * d_im
    su_re = 1 if u_re >= 0 else -1
    su_im = 1 if u_im >= 0 else -1
    s_re = e_re * su_re + e_im * su_im
    s_im = e_im * su_re - e_re * su_im
    return scale_term(s_re, window), scale_term(s_im, window)


def lms_step(c_re, c_im, sum_re, sum_im, step):
    mu = ONE >> step
    return saturate(c_re - sign(sum_re) * mu, 16), saturate(c_im - sign(sum_im) * mu, 16)


# PILOT LOOP

def loop_update(y_re, y_im, reference, frequency, delay, kp, ki):
    d_re, d_im = REFERENCE[reference]
    error = y_re * d_im - y_im * d_re
    frequency = saturate(frequency + (error << ki), 32)
    delay = saturate(delay + (error << kp) + frequency, 32)
    return error, frequency, delay


# SEQUENCE CHECK

def regular_stream():
    index = np.arange(LINES * TONES, dtype=np.int64)
    return index % LINES, index // LINES


def sequence_break(lines, tones):
    expected_lines, expected_tones = regular_stream()
    count = min(len(lines), len(expected_lines))
    bad = np.flatnonzero((lines[:count] != expected_lines[:count]) |
                         (tones[:count] != expected_tones[:count]) |
                         (lines[:count] >= LINES))
    if len(bad):
        return int(bad[0])
    if len(lines) != len(expected_lines):
        return count
    return None


class Partition:

    def __init__(self):
        self.ctrl = 0
        self.step = 0
        self.amp = 0
        self.pilot_tone = 0
        self.window = 0
        self.seq_error = 0
        self.pilot_fresh = 0
        self.tt_word0 = 0
        self.tt_next = 0
        self.delay_pending = [0] * LINES
        self.delay_active = [0] * LINES
        self.pilot = [0] * LINES
        self.sync_pending = 0
        self.symbol_class = 0
        self.late_captures = []

        # init sequence result
        self.c_re = np.full((LINES, GROUPS), ONE, dtype=np.int64)
        self.c_im = np.zeros((LINES, GROUPS), dtype=np.int64)
        self.e_re = np.zeros((LINES, GROUPS), dtype=np.int64)
        self.e_im = np.zeros((LINES, GROUPS), dtype=np.int64)

    # REGISTERS AND BANKS

    def access(self, address, write=False, data=0):
        data &= 0xFFFFFFFF
        if address >= 0x800:
            line = (address >> 7) & 0x7
            group = address & 0x7F
            if line >= LINES:
                return 0
            if address >= 0xC00:
                bank_re, bank_im = self.e_re, self.e_im
            else:
                bank_re, bank_im = self.c_re, self.c_im
            if write:
                bank_re[line, group], bank_im[line, group] = unpack(data)
                return 0
            return pack(int(bank_re[line, group]), int(bank_im[line, group]))

        if 0x010 <= address < 0x028:
            line = address & 0x7
            if line >= LINES:
                return 0
            if address < 0x018:
                if write:
                    self.delay_pending[line] = data & 0xFFFFFF
                    return 0
                return self.delay_pending[line]
            if write:
                return 0
            if address < 0x020:
                return self.delay_active[line]
            self.pilot_fresh &= ~(1 << line)
            return self.pilot[line]

        if write:
            if address == 0x000:
                self.ctrl = data & 0x3
            elif address == 0x001:
                self.step = data & 0xF
            elif address == 0x002:
                self.amp = data & 0x7FFF
            elif address == 0x003:
                self.pilot_tone = data & 0xFFF
            elif address == 0x004 and data & 0x2:
                self.seq_error = 0
            elif address == 0x006:
                self.tt_word0 = data
            elif address == 0x007:
                self.tt_next = data
            elif address == 0x008:
                self.window = data & 0x7
            return 0

        registers = {
            0x000: self.ctrl,
            0x001: self.step,
            0x002: self.amp,
            0x003: self.pilot_tone,
            0x004: 1 | (self.seq_error << 1),
            0x005: self.pilot_fresh,
            0x006: self.tt_word0,
            0x007: self.tt_next,
            0x008: self.window,
        }
        return registers.get(address, 0)

    def take_sync(self, code):
        if code & 0x4:
            self.sync_pending = code

    def apply_late_captures(self):
        for line, word in self.late_captures:
            self.pilot[line] = word
            self.pilot_fresh |= 1 << line
        self.late_captures = []

    # SYMBOL

    def run_symbol(self, x_re, x_im, table, lines=None, tones=None,
                   loop_tone=TONES, first_lost=None):
        if lines is None:
            lines, tones = regular_stream()
        lines = np.asarray(lines, dtype=np.int64)
        tones = np.asarray(tones, dtype=np.int64)
        x_re = np.asarray(x_re, dtype=np.int64)
        x_im = np.asarray(x_im, dtype=np.int64)

        # symbol start
        self.delay_active = list(self.delay_pending)
        self.symbol_class = self.sync_pending
        self.sync_pending = 0

        broken_at = sequence_break(lines, tones)
        if broken_at is not None:
            self.seq_error = 1
            lost = max(0, broken_at - WRITE_LAG)
            first_lost = lost if first_lost is None else min(first_lost, lost)

        # datapath with the corrections as they stood at the first tone
        safe_lines = lines % LINES
        groups = tones >> 5
        delays = np.array([signed(d, 24) for d in self.delay_active], dtype=np.int64)
        u_re, u_im, y_re, y_im = datapath(tones, delays[safe_lines], x_re, x_im,
                                          self.c_re[safe_lines, groups],
                                          self.c_im[safe_lines, groups])

        # pilot capture
        for n in np.flatnonzero(tones == self.pilot_tone):
            line = int(lines[n])
            if line >= LINES:
                continue
            word = pack(int(y_re[n]), int(y_im[n]))
            if self.pilot_tone <= loop_tone:
                self.pilot[line] = word
                self.pilot_fresh |= 1 << line
            else:
                self.late_captures.append((line, word))

        if self.symbol_class & 0x4 and self.ctrl & 0x1:
            count = len(lines) if first_lost is None else min(first_lost, len(lines))
            codes = self.tone_codes(tones, table)
            self.accumulate(lines[:count], tones[:count], codes[:count],
                            u_re[:count], u_im[:count], y_re[:count], y_im[:count])

        # the sequencer's last fetch is word 255
        self.tt_next = table[TABLE_WORDS - 1]
        return y_re, y_im

    def tone_codes(self, tones, table):
        # from tone 16 on, the current word is the one that the sequencer fetched
        words = np.array(table, dtype=np.int64)[tones >> 4]
        words[tones < 16] = self.tt_word0
        return (words >> (2 * (tones & 0xF))) & 0x3

    def accumulate(self, lines, tones, codes, u_re, u_im, y_re, y_im):
        first = bool(self.symbol_class & 0x2)
        update = bool(self.symbol_class & 0x1) and bool(self.ctrl & 0x2)
        used_re = self.c_re.tolist()
        used_im = self.c_im.tolist()
        c_re = self.c_re.tolist()
        c_im = self.c_im.tolist()
        e_re = self.e_re.tolist()
        e_im = self.e_im.tolist()
        amp = self.amp
        step = self.step
        rows = zip(lines.tolist(), tones.tolist(), codes.tolist(), u_re.tolist(),
                   u_im.tolist(), y_re.tolist(), y_im.tolist())

        for line, tone, code, ur, ui, yr, yi in rows:
            if line >= LINES:
                continue
            group = tone >> 5
            t_re, t_im = error_term(yr, yi, ur, ui, code, amp, self.window)
            if first and tone % GROUP_TONES == 0:
                base_re, base_im = 0, 0
            else:
                base_re, base_im = e_re[line][group], e_im[line][group]
            sum_re = saturate(base_re + t_re, 16)
            sum_im = saturate(base_im + t_im, 16)

            if update and tone % GROUP_TONES == GROUP_TONES - 1:
                c_re[line][group], c_im[line][group] = lms_step(
                    used_re[line][group], used_im[line][group], sum_re, sum_im, step)
                sum_re, sum_im = 0, 0
            e_re[line][group], e_im[line][group] = sum_re, sum_im

        self.c_re = np.array(c_re, dtype=np.int64)
        self.c_im = np.array(c_im, dtype=np.int64)
        self.e_re = np.array(e_re, dtype=np.int64)
        self.e_im = np.array(e_im, dtype=np.int64)


class Aligner:

    def __init__(self):
        self.partitions = [Partition() for _ in range(PARTITIONS)]
        self.table = [0] * TABLE_WORDS  # not initialized in hardware
        self.loop_state = [0] * LOOP_WORDS
        self.top_ctrl = 0
        self.window = 0
        self.window_count = 0
        self.loop_pilot_tone = 0
        self.pilot_ref = 0
        self.loop_gain = 0
        self.line_en = 0
        self.nco_acc = 0
        self.symbols = 0
        self.syncs = 0
        self.strobe_error = 0
        self.nco_count = 0
        self.nco_words = []

    # RING REGISTER SPACE

    def ring_access(self, address, write=False, data=0):
        data &= 0xFFFFFFFF
        if address < 0x100:
            return STATUS_DONE, self.top_access(address, write, data)

        if 0x1000 <= address < 0x1000 + TABLE_WORDS:
            word = address & 0xFF
            if not write:
                return STATUS_DONE, self.table[word]
            self.table[word] = data
            if word == 0:
                for part in self.partitions:
                    part.access(0x006, True, data)
            return STATUS_DONE, 0

        if 0x2000 <= address < 0x2000 + 2 * LOOP_WORDS:
            word = (address >> 1) & 0x3F
            shift = 32 * (address & 1)
            if not write:
                return STATUS_DONE, (self.loop_state[word] >> shift) & 0xFFFFFFFF
            kept = self.loop_state[word] & ~(0xFFFFFFFF << shift)
            self.loop_state[word] = kept | (data << shift)
            return STATUS_DONE, 0

        if 0x4000 <= address < 0x8000:
            part = self.partitions[(address >> 12) & 0x3]
            return STATUS_DONE, part.access(address & 0xFFF, write, data)

        if 0x8000 <= address < 0x9000 and write:
            for part in self.partitions:
                part.access(address & 0xFFF, True, data)
            return STATUS_DONE, 0

        return STATUS_ERROR, 0

    def top_access(self, address, write, data):
        if write:
            if address == 0x001:
                self.top_ctrl = data & 0x3
            elif address == 0x002:
                self.window = data & 0x7
                self.window_count = 0
                for part in self.partitions:
                    part.access(0x008, True, self.window)
            elif address == 0x003:
                self.loop_pilot_tone = data & 0xFFF
            elif address == 0x004:
                self.pilot_ref = data & 0x3
            elif address == 0x005:
                self.loop_gain = data & 0x001F0F0F
            elif address == 0x006:
                self.line_en = data & ((1 << (PARTITIONS * LINES)) - 1)
            elif address == 0x007:
                self.nco_acc = data & 0xFFFFFF
            elif address == 0x00A and data & 0x2:
                self.strobe_error = 0
            return 0

        registers = {
            0x000: ID_VALUE,
            0x001: self.top_ctrl,
            0x002: self.window,
            0x003: self.loop_pilot_tone,
            0x004: self.pilot_ref,
            0x005: self.loop_gain,
            0x006: self.line_en,
            0x007: self.nco_acc,
            0x008: self.symbols & 0xFFFFFFFF,
            0x009: self.syncs & 0xFFFFFFFF,
            0x00A: 1 | (self.strobe_error << 1),
            0x00B: self.nco_count & 0xFFFFFFFF,
        }
        return registers.get(address, 0)

    # SUPERFRAME COUNTER

    def sync_code(self, strobe):
        self.symbols += 1
        if not strobe:
            return 0
        size = 1 << self.window
        code = 0x4
        if self.window_count == 0:
            code |= 0x2
        if self.window_count == size - 1:
            code |= 0x1
        self.window_count = (self.window_count + 1) % size
        self.syncs += 1
        return code

    # SYMBOL

    def run_symbol(self, inputs, strobe=False, streams=None):
        code = self.sync_code(strobe)
        for part in self.partitions:
            part.take_sync(code)

        loop_on = bool(self.top_ctrl & 0x1)
        loop_tone = self.loop_pilot_tone if loop_on else TONES
        outputs = []
        for index, part in enumerate(self.partitions):
            x_re, x_im = inputs[index]
            lines, tones = (None, None) if streams is None else streams[index]
            outputs.append(part.run_symbol(x_re, x_im, self.table, lines, tones, loop_tone))

        word = self.run_loop() if loop_on else None
        for part in self.partitions:
            part.apply_late_captures()
        return outputs, word

    # PILOT LOOP AND NCO

    def run_loop(self):
        kp = self.loop_gain & 0xF
        ki = (self.loop_gain >> 8) & 0xF
        nco_shift = (self.loop_gain >> 16) & 0x1F
        total = 0
        for line_number in range(PARTITIONS * LINES):
            if not (self.line_en >> line_number) & 1:
                continue
            part = self.partitions[line_number // LINES]
            line = line_number % LINES
            y_re, y_im = unpack(part.access(0x020 + line))
            frequency = signed(self.loop_state[2 * line_number], 32)
            delay = signed(self.loop_state[2 * line_number + 1], 32)
            error, frequency, delay = loop_update(y_re, y_im, self.pilot_ref,
                                                  frequency, delay, kp, ki)
            self.loop_state[2 * line_number] = frequency & 0xFFFFFFFF
            self.loop_state[2 * line_number + 1] = (((error & 0xFFFFFFFF) << 32) |
                                                    (delay & 0xFFFFFFFF))
            part.access(0x010 + line, True, (delay >> 8) & 0xFFFFFF)
            total += frequency

        if not self.top_ctrl & 0x2:
            return None
        accumulated = saturate(signed(self.nco_acc, 24) + (total >> nco_shift), 24)
        self.nco_acc = accumulated & 0xFFFFFF
        self.nco_words.append(self.nco_acc)
        self.nco_count += 1
        return self.nco_acc


def checksum(y_re, y_im):
    value = 0
    for re, im in zip(np.asarray(y_re).tolist(), np.asarray(y_im).tolist()):
        value = ((value << 1) | (value >> 31)) & 0xFFFFFFFF
        value ^= pack(re, im)
    return value
