import collections

GATE_BEATS = 144
CELLS = 9
CHANNELS = 32
TRACKS = 256

# range and Doppler offsets of cells 0 to 8
CELL_OFFSETS = ((0, 0), (-1, -1), (-1, 0), (-1, 1), (0, -1), (0, 1), (1, -1), (1, 0), (1, 1))

REG_CTRL = 0x000
REG_STATUS = 0x004
REG_FRAME_ERRORS = 0x008
REG_GATE_COUNT = 0x00C
REG_FILTER_GAIN = 0x010
REG_ANGLE_SCALE = 0x014
REG_CAL_THRESHOLD = 0x018
REG_CAL_CONFIG = 0x01C
REG_ID = 0x020

TRACK_BASE = 0x1000
STEER_BASE = 0x2000
CAL_BASE = 0x3000

ID_VALUE = 0x4F4A0102

# outcomes of a host write to the calibration table during a pass
READ_BY_PASS = "read by the pass"
LOST = "lost"
KEPT = "kept after the write-back"
OUTSIDE_PASS = "outside the pass"

RESET_VALUES = {
    REG_CTRL: 0x00000000,
    REG_FILTER_GAIN: 0x10401040,
    REG_ANGLE_SCALE: 0x20002000,
    REG_CAL_THRESHOLD: 0x00001000,
    REG_CAL_CONFIG: 0x00001003,
}

WRITE_MASKS = {
    REG_CTRL: 0x00000007,
    REG_FILTER_GAIN: 0xFFFFFFFF,
    REG_ANGLE_SCALE: 0xFFFFFFFF,
    REG_CAL_THRESHOLD: 0xFFFFFFFF,
    REG_CAL_CONFIG: 0x0000FF07,
}


class ModelError(Exception):
    pass


# calibration pass schedule: channel c is read at step 2c and written back at
# step 2c + 7, so the table is free of the pass at steps 1, 3, 5, 64, 66 and 68
def pass_uses_table(step):
    if step % 2 == 0:
        return 0 <= step < 2 * CHANNELS
    return 7 <= step < 2 * CHANNELS + 7


def pass_holds(channel, step):
    return 2 * channel < step < 2 * channel + 7


# step at which a host write to a channel is made when its request reaches the
# registers at pass step `step`; it is pending from the next step. With
# cal_write_hold a write to the pass's bank also waits while the pass holds
# the channel's word
def cal_write_step(channel, step, in_pass_bank, cal_write_hold):
    made = step + 1
    while pass_uses_table(made) or (cal_write_hold and in_pass_bank and pass_holds(channel, made)):
        made += 1
    return made


def signed16(value):
    value &= 0xFFFF
    return value - 0x10000 if value & 0x8000 else value


def sat16(value):
    return max(-32768, min(32767, value))


def cmul(a, b):
    re = sat16((a[0] * b[0] - a[1] * b[1] + (1 << 14)) >> 15)
    im = sat16((a[0] * b[1] + a[1] * b[0] + (1 << 14)) >> 15)
    return re, im


# nearest, ties away from zero
def rnd15(value):
    magnitude = (abs(value) + (1 << 14)) >> 15
    return -magnitude if value < 0 else magnitude


# a calibration turn: two shears, the second taking the first's result. A
# negative step runs them in reverse order, which makes it the exact inverse
# of the positive one
def rotate(coef, step):
    re, im = coef
    if step > 0:
        re = sat16(re - rnd15(step * im))
        im = sat16(im + rnd15(step * re))
    elif step < 0:
        im = sat16(im + rnd15(step * re))
        re = sat16(re - rnd15(step * im))
    return re, im


def pack_complex(value):
    return (value[0] & 0xFFFF) | ((value[1] & 0xFFFF) << 16)


def unpack_complex(word):
    return signed16(word), signed16(word >> 16)


def twos_width(value):
    if value < 0:
        value = ~value
    return value.bit_length() + 1


def azimuth_centre(steer_bin):
    return 8192 * (steer_bin % 8) - 28672


def elevation_centre(steer_bin):
    return 16384 * (steer_bin // 8) - 24576


def steering_bin(azimuth, elevation):
    a = (signed16(azimuth) + 32768) >> 13
    e = (signed16(elevation) + 32768) >> 14
    return 8 * e + a


def array_signs(channel):
    receiver = channel % 8
    slot = channel // 8
    return (1 if receiver < 4 else -1), (1 if slot < 2 else -1)


def unpack_beat(data):
    low = data & 0xFFFFFFFF
    high = (data >> 32) & 0xFFFFFFFF
    return unpack_complex(low), unpack_complex(high)


def pack_beat(sample0, sample1):
    return pack_complex(sample0) | (pack_complex(sample1) << 32)


def beats_to_samples(beats):
    samples = [[None] * CHANNELS for _ in range(CELLS)]
    for index, beat in enumerate(beats):
        cell, pair = divmod(index, 16)
        samples[cell][2 * pair], samples[cell][2 * pair + 1] = unpack_beat(beat[2])
    return samples


def lane_products(samples, weights):
    products = []
    for cell in range(CELLS):
        row = []
        for channel in range(CHANNELS):
            x = samples[cell][channel]
            w = weights[channel]
            row.append((x[0] * w[0] - x[1] * w[1], x[0] * w[1] + x[1] * w[0]))
        products.append(row)
    return products


def cell_beams(row):
    sum_re = sum_im = az_re = az_im = el_re = el_im = 0
    for channel, (p_re, p_im) in enumerate(row):
        s_az, s_el = array_signs(channel)
        sum_re += p_re
        sum_im += p_im
        # j p = (-p.im) + j p.re
        az_re -= s_az * p_im
        az_im += s_az * p_re
        el_re -= s_el * p_im
        el_im += s_el * p_re
    return (sum_re, sum_im, az_re, az_im, el_re, el_im)


def normalise(parts):
    shift = max(0, max(twos_width(v) for v in parts) - 18)
    return shift, tuple(v >> shift for v in parts)


def monopulse_ratio(num, power):
    if power == 0:
        return 0
    q = min((abs(num) << 12) // power, 32767)
    return -q if num < 0 else q


class Cell:
    def __init__(self, index, beams):
        self.index = index
        self.beams = beams
        self.shift, self.norm = normalise(beams)
        self.power = self.norm[0] ** 2 + self.norm[1] ** 2

    def key(self):
        return self.shift, self.power


class GateResult:
    def __init__(self, samples, weights, az_scale, el_scale):
        self.products = lane_products(samples, weights)
        self.cells = [Cell(n, cell_beams(self.products[n])) for n in range(CELLS)]

        peak = self.cells[0]
        for cell in self.cells[1:]:
            if cell.key() > peak.key():
                peak = cell
        self.peak = peak

        s_re, s_im, az_re, az_im, el_re, el_im = peak.norm
        self.num_az = az_re * s_re + az_im * s_im
        self.num_el = el_re * s_re + el_im * s_im
        self.zero = peak.power == 0
        self.q_az = monopulse_ratio(self.num_az, peak.power)
        self.q_el = monopulse_ratio(self.num_el, peak.power)
        self.offset_az = sat16((self.q_az * az_scale) >> 14)
        self.offset_el = sat16((self.q_el * el_scale) >> 14)


class GateContext:
    def __init__(self, index, track, words, steer_bin, bank, weights):
        self.index = index
        self.track = track
        self.words = list(words)
        self.range_bin = (words[0] & 0xFFFF) >> 4
        self.doppler_bin = (words[2] & 0xFFFF) >> 4
        self.reference = bool((words[3] >> 17) & 1)
        self.steer_bin = steer_bin
        self.bank = bank
        self.weights = weights
        self.dirty = False

    def request_word(self):
        return self.range_bin | (self.doppler_bin << 12) | (self.track << 24)


class Report:
    def __init__(self, context, result, dropped, prediction):
        self.context = context
        self.result = result
        self.dropped = dropped
        self.prediction = prediction

    def beats(self):
        result = self.result
        beat0 = (self.context.track
                 | (result.peak.index << 8)
                 | (int(result.zero) << 12)
                 | (int(self.context.reference) << 13)
                 | (int(self.dropped) << 14)
                 | (self.context.steer_bin << 16)
                 | (result.peak.shift << 21)
                 | ((result.offset_az & 0xFFFF) << 32)
                 | ((result.offset_el & 0xFFFF) << 48))
        range_next, doppler_next, azimuth_next, elevation_next = self.prediction
        beat1 = (range_next
                 | (doppler_next << 16)
                 | (azimuth_next << 32)
                 | (elevation_next << 48))
        return beat0, beat1


class CalibrationRecord:
    def __init__(self, context, shift, sum_beam, products):
        self.context = context
        self.shift = shift
        self.sum_beam = sum_beam
        self.products = products


def alpha_beta(position, rate, residual, alpha, beta):
    position_u = (position + ((residual * alpha) >> 8)) & 0xFFFF
    rate_u = (rate + ((residual * beta) >> 8)) & 0xFFFF
    return (position_u + rate_u) & 0xFFFF, rate_u


class OjaiMpt:
    # a host write that meets a calibration pass waits while the pass holds
    # its word (design review E4). cal_write_hold=False gives release 2.1's
    # outcome, in which such a write is lost
    def __init__(self, cal_write_hold=True):
        self.cal_write_hold = cal_write_hold
        self.tracks = [None] * TRACKS
        self.steer = [[None, None] for _ in range(512)]
        self.cal = [[None, None] for _ in range(64)]
        self.write_buffer = [0, 0, 0, 0]
        # every coefficient turn as (coefficient, signed step), for the case checks
        self.turns = []
        self.reset()

    # rst_dsp_n: tables and the hclk-side write buffer keep their contents
    def reset(self):
        self.registers = dict(RESET_VALUES)
        self.frame_errors = 0
        self.gate_count = 0
        self.active = [False] * TRACKS
        self.last_requested = TRACKS - 1
        self.requests = 0
        self.outstanding = collections.deque()
        self.passes = {}
        self.next_pass = 0
        self.steer_bins_used = set()

    # ahb_hresetn clears only the write buffer
    def ahb_reset(self):
        self.write_buffer = [0, 0, 0, 0]

    # registers
    def ctrl(self, bit):
        return (self.registers[REG_CTRL] >> bit) & 1

    def field(self, register, low, bits):
        return (self.registers[register] >> low) & ((1 << bits) - 1)

    # host port
    def write(self, address, data):
        data &= 0xFFFFFFFF
        if address < TRACK_BASE:
            if address == REG_FRAME_ERRORS:
                self.frame_errors = 0
            elif address in WRITE_MASKS:
                self.registers[address] = data & WRITE_MASKS[address]
            return
        if address < STEER_BASE:
            track, word = divmod(address - TRACK_BASE, 16)
            word //= 4
            self.write_buffer[word] = data
            if word == 3:
                self.commit(track)
            return
        if address < CAL_BASE:
            word, half = divmod(address - STEER_BASE, 8)
            self.steer[word][half // 4] = data
            return
        if address < CAL_BASE + 0x200:
            word, half = divmod(address - CAL_BASE, 8)
            self.cal[word][half // 4] = data
            return
        raise ModelError("write outside the map: 0x%04x" % address)

    def commit(self, track):
        self.tracks[track] = list(self.write_buffer)
        self.active[track] = bool((self.write_buffer[3] >> 16) & 1)
        for context in self.outstanding:
            if context.track == track:
                context.dirty = True

    def read(self, address):
        if address < TRACK_BASE:
            if address == REG_STATUS:
                return (self.ctrl(2)
                        | (int(bool(self.outstanding)) << 1)
                        | (int(self.next_pass < self.requests) << 2))
            if address == REG_FRAME_ERRORS:
                return self.frame_errors
            if address == REG_GATE_COUNT:
                return self.gate_count
            if address == REG_ID:
                return ID_VALUE
            return self.registers.get(address, 0)
        if address < STEER_BASE:
            track, word = divmod(address - TRACK_BASE, 16)
            return self.track_words(track)[word // 4]
        if address < CAL_BASE:
            word, half = divmod(address - STEER_BASE, 8)
            return self.known(self.steer[word][half // 4], "steering", word)
        if address < CAL_BASE + 0x200:
            word, half = divmod(address - CAL_BASE, 8)
            return self.known(self.cal[word][half // 4], "calibration", word)
        raise ModelError("read outside the map: 0x%04x" % address)

    @staticmethod
    def known(value, table, word):
        if value is None:
            raise ModelError("%s word %d read before it was written" % (table, word))
        return value

    def track_words(self, track):
        if self.tracks[track] is None:
            raise ModelError("track %d read before it was written" % track)
        return self.tracks[track]

    def steer_word(self, address):
        low, high = self.steer[address]
        self.known(low, "steering", address)
        self.known(high, "steering", address)
        return low | (high << 32)

    def cal_word(self, address):
        low, high = self.cal[address]
        self.known(low, "calibration", address)
        self.known(high, "calibration", address)
        return low, high

    # sequencer and weight former
    def request(self):
        if not self.ctrl(0):
            return None
        track = None
        for step in range(1, TRACKS + 1):
            candidate = (self.last_requested + step) % TRACKS
            if self.active[candidate]:
                track = candidate
                break
        if track is None:
            return None
        if any(context.track == track for context in self.outstanding):
            raise ModelError("track %d requested with a gate outstanding" % track)

        index = self.requests
        self.run_passes(index - 2)

        words = self.track_words(track)
        if (words[3] >> 17) & 1:
            steer_bin = (words[3] >> 18) & 0x1F
        else:
            steer_bin = steering_bin(words[1], words[2] >> 16)
        self.steer_bins_used.add(steer_bin)

        bank = self.ctrl(2)
        weights = []
        for k in range(16):
            word = self.steer_word(16 * steer_bin + k)
            for half in range(2):
                channel = 2 * k + half
                steer = unpack_complex(word >> (32 * half))
                coef = unpack_complex(self.cal_word(32 * bank + channel)[0])
                weights.append(cmul(steer, coef))

        context = GateContext(index, track, words, steer_bin, bank, weights)
        self.outstanding.append(context)
        self.last_requested = track
        self.requests += 1
        return context

    # snapshot beats as (last, tag, data)
    def receive(self, beats):
        if not self.outstanding:
            raise ModelError("beats with no gate outstanding")
        context = self.outstanding[0]

        broken = False
        consumed = 0
        for index, (last, tag, _) in enumerate(beats):
            consumed += 1
            if not broken:
                if tag != context.track or (last and index != GATE_BEATS - 1) \
                        or (index == GATE_BEATS - 1 and not last):
                    broken = True
            if last:
                break
        if consumed != len(beats) or not beats[-1][0]:
            raise ModelError("gate %d ends after %d of %d beats" % (context.index, consumed, len(beats)))

        self.outstanding.popleft()
        if broken:
            self.frame_errors = min(self.frame_errors + 1, 0xFFFF)
            self.passes[context.index] = None
            return None

        result = GateResult(beats_to_samples(beats), context.weights,
                            self.field(REG_ANGLE_SCALE, 0, 16), self.field(REG_ANGLE_SCALE, 16, 16))

        if context.reference:
            centre = result.cells[0]
            self.passes[context.index] = CalibrationRecord(context, centre.shift,
                                                           centre.norm[0:2], result.products[0])
        else:
            self.passes[context.index] = None

        report = self.update_track(context, result)
        self.gate_count = (self.gate_count + 1) & 0xFFFFFFFF
        return report

    # beats with no gate outstanding: one framing error for each snap_last
    def stray(self, beats):
        for last, _, _ in beats:
            if last:
                self.frame_errors = min(self.frame_errors + 1, 0xFFFF)

    # filter
    def update_track(self, context, result):
        words = self.track_words(context.track)
        alpha_r = self.field(REG_FILTER_GAIN, 0, 8)
        beta_r = self.field(REG_FILTER_GAIN, 8, 8)
        alpha_a = self.field(REG_FILTER_GAIN, 16, 8)
        beta_a = self.field(REG_FILTER_GAIN, 24, 8)

        range_now = words[0] & 0xFFFF
        range_rate = words[0] >> 16
        azimuth = words[1] & 0xFFFF
        azimuth_rate = words[1] >> 16
        doppler = words[2] & 0xFFFF
        elevation = words[2] >> 16
        elevation_rate = words[3] & 0xFFFF
        flags = words[3] & 0x00FF0000
        count = words[3] >> 24

        dr, dd = CELL_OFFSETS[result.peak.index]
        measured_range = ((context.range_bin + dr) % 4096) << 4
        measured_doppler = ((context.doppler_bin + dd) % 4096) << 4
        measured_azimuth = (azimuth_centre(context.steer_bin) + result.offset_az) & 0xFFFF
        measured_elevation = (elevation_centre(context.steer_bin) + result.offset_el) & 0xFFFF

        if result.zero:
            e_range = e_doppler = e_azimuth = e_elevation = 0
        else:
            e_range = signed16(measured_range - range_now)
            e_doppler = signed16(measured_doppler - doppler)
            e_azimuth = signed16(measured_azimuth - azimuth)
            e_elevation = signed16(measured_elevation - elevation)

        range_next, range_rate = alpha_beta(range_now, range_rate, e_range, alpha_r, beta_r)
        doppler_next = (doppler + ((e_doppler * alpha_r) >> 8)) & 0xFFFF
        if context.reference:
            azimuth_next, elevation_next = azimuth, elevation
        else:
            azimuth_next, azimuth_rate = alpha_beta(azimuth, azimuth_rate, e_azimuth, alpha_a, beta_a)
            elevation_next, elevation_rate = alpha_beta(elevation, elevation_rate, e_elevation,
                                                        alpha_a, beta_a)

        dropped = context.dirty
        if not dropped:
            self.tracks[context.track] = [
                range_next | (range_rate << 16),
                azimuth_next | (azimuth_rate << 16),
                doppler_next | (elevation_next << 16),
                elevation_rate | flags | (((count + 1) & 0xFF) << 24),
            ]
        return Report(context, result, dropped,
                      (range_next, doppler_next, azimuth_next, elevation_next))

    # calibration passes, in the engine order
    def run_passes(self, upto):
        while self.next_pass <= upto:
            record = self.passes.pop(self.next_pass, None)
            if record is not None:
                self.calibrate(record)
            self.next_pass += 1

    # a host write to the calibration table whose request reaches the
    # registers at step `step` of the next pending pass, negative before the
    # pass starts. Runs that pass and returns the step at which the write is
    # made and its outcome
    def pass_write(self, address, data, step):
        if not CAL_BASE <= address < CAL_BASE + 0x200:
            raise ModelError("pass write outside the calibration table: 0x%04x" % address)
        if self.next_pass not in self.passes:
            raise ModelError("pass write with no pass ready")
        record = self.passes.pop(self.next_pass)
        self.next_pass += 1
        bank, channel = divmod((address - CAL_BASE) // 8, CHANNELS)

        if record is None or not self.calibrates(record):
            self.write(address, data)
            return step + 1, OUTSIDE_PASS
        in_pass_bank = bank == record.context.bank
        made = cal_write_step(channel, step, in_pass_bank, self.cal_write_hold)
        if not in_pass_bank:
            outcome = OUTSIDE_PASS
        elif made < 2 * channel:
            outcome = READ_BY_PASS
        elif pass_holds(channel, made):
            outcome = LOST
        else:
            outcome = KEPT

        if outcome in (READ_BY_PASS, OUTSIDE_PASS):
            self.write(address, data)
        self.calibrate(record)
        if outcome == KEPT:
            self.write(address, data)
        return made, outcome

    def finish(self):
        if self.outstanding:
            raise ModelError("finish with gates outstanding")
        self.run_passes(self.requests - 1)

    def calibrates(self, record):
        if not self.ctrl(1) or record.context.bank != self.ctrl(2):
            return False
        power = record.sum_beam[0] ** 2 + record.sum_beam[1] ** 2
        return record.shift > 0 or power >= self.registers[REG_CAL_THRESHOLD]

    def calibrate(self, record):
        if not self.calibrates(record):
            return
        averaging = self.field(REG_CAL_CONFIG, 0, 3)
        step = self.field(REG_CAL_CONFIG, 8, 8)
        bank = record.context.bank
        sigma_re = record.sum_beam[0] >> 2
        sigma_im = record.sum_beam[1] >> 2
        for channel in range(CHANNELS):
            p_re, p_im = record.products[channel]
            pn = (sat16(p_re >> record.shift), sat16(p_im >> record.shift))
            # conj(sigma) is exact, so a sigma.im of -32768 enters as +32768
            z = cmul(pn, (sigma_re, -sigma_im))
            low, high = self.cal_word(32 * bank + channel)
            coef = unpack_complex(low)
            average = unpack_complex(high)
            average = (average[0] + ((z[0] - average[0]) >> averaging),
                       average[1] + ((z[1] - average[1]) >> averaging))
            if average[1]:
                turn = -step if average[1] > 0 else step
                self.turns.append((coef, turn))
                coef = rotate(coef, turn)
            self.cal[32 * bank + channel] = [pack_complex(coef), pack_complex(average)]
