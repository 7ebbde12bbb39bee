# ----------------------------------------------------------------------------
# wsr_model.py    bit-exact reference model of mainmast_wsr
# ----------------------------------------------------------------------------

from collections import namedtuple

import numpy as np

# ----------------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------------

SECTOR_SAMPLES  = 36864
SECTOR_BEATS    = 18432
READOUT_BEATS   = 1152
SOFT_PER_BEAT   = 32
TEMPLATE_TAPS   = 32
GROUP_SIZE      = 8
GROUP_COUNT     = SECTOR_SAMPLES // GROUP_SIZE
WINDOW_GROUPS   = 8
CANDIDATE_SLOTS = 4
AGREEMENT_SPAN  = 64
ENERGY_UNIT     = 32
LAST_POSITION   = SECTOR_SAMPLES - 1

# CAPABILITY fields of release 1.1 in the base layers
VERSION         = 2
METAL_REVISION  = 0

# Scan bound and readout margin of the minimum sector spacing
DECISION_MARGIN = 64
SPACING_MARGIN  = 16

# Cycles after an LGR capture's last beat in which its write may still be open
LGR_WRITE_SLACK = 8

# ----------------------------------------------------------------------------
# Codes
# ----------------------------------------------------------------------------

TAG_RETRY  = 0
TAG_LGR    = 1
TAG_CONFIG = 2
TAG_READ   = 3

BASIS_NONE       = 0
BASIS_ENERGY     = 1
BASIS_CORRELATOR = 2
BASIS_BOTH       = 3

SOURCE_RETRY  = 0
SOURCE_ERASED = 1
SOURCE_LGR    = 2

ADDRESS_CAPABILITY       = 0x00
ADDRESS_CONTROL          = 0x01
ADDRESS_PEAK_THRESHOLD   = 0x02
ADDRESS_ENERGY_THRESHOLD = 0x03
ADDRESS_GUARD            = 0x04
ADDRESS_SPLICE_OFFSET    = 0x05
ADDRESS_SECTOR_ID        = 0x06
ADDRESS_TEMPLATE         = 0x08
ADDRESS_STATUS           = 0x10
ADDRESS_STATUS_CLEAR     = 0x11
ADDRESS_DROP_COUNT       = 0x12
ADDRESS_CUT_COUNT        = 0x13
ADDRESS_DECISION_LO      = 0x14
ADDRESS_DECISION_HI      = 0x15
ADDRESS_LGR_ID           = 0x16
ADDRESS_BIST_MAP0        = 0x18
ADDRESS_BIST_MAP2        = 0x1A

# Writable registers and the bits they keep
WRITE_MASKS = {
    ADDRESS_CONTROL:          0x0001,
    ADDRESS_PEAK_THRESHOLD:   0x3FFF,
    ADDRESS_ENERGY_THRESHOLD: 0xFFFF,
    ADDRESS_GUARD:            0x03FF,
    ADDRESS_SPLICE_OFFSET:    0x001F,
    ADDRESS_SECTOR_ID:        0x00FF,
}

# ----------------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------------

WestBeat = namedtuple("WestBeat", "valid sos eos tag sample0 sample1 soft0 soft1")
EastBeat = namedtuple("EastBeat", "resp sop eop decision data")

Config = namedtuple(
    "Config",
    "control peak_threshold energy_threshold guard splice_offset template")

Candidate = namedtuple("Candidate", "score lag")

Analysis = namedtuple(
    "Analysis",
    "length scores group_max group_lag candidates group_energy steps "
    "step step_position step_found position basis chosen substitute "
    "sources record")

RESET_CONFIG = Config(
    control          = 0x0000,
    peak_threshold   = 0x0D40,
    energy_threshold = 0x1100,
    guard            = 0x0028,
    splice_offset    = 0x001F,
    template         = (0,) * TEMPLATE_TAPS)

IDLE = WestBeat(0, 0, 0, 0, 0, 0, 0, 0)


# ----------------------------------------------------------------------------
# Field conversions
# ----------------------------------------------------------------------------

def signed_byte(value):
    return value - 256 if value & 0x80 else value


def signed_nibble(value):
    return value - 16 if value & 0x8 else value


def stored_coefficient(field):
    value = field & 0x7
    value = value - 8 if value & 0x4 else value
    return max(-2, min(2, value))


def template_words(template):
    """Register values of TEMPLATE0 to TEMPLATE7 for 32 coefficients."""
    words = []
    for k in range(TEMPLATE_TAPS // 4):
        word = 0
        for i in range(4):
            word |= (template[4 * k + i] & 0x7) << (4 * i)
        words.append(word)
    return words


# ----------------------------------------------------------------------------
# Correlator and peak tracker
# ----------------------------------------------------------------------------

def window_samples(samples, length):
    """Samples as the scan sees them: zero at n >= length, padded for the last lags."""
    x = np.zeros(SECTOR_SAMPLES + TEMPLATE_TAPS - 1, dtype=np.int64)
    count = min(length, SECTOR_SAMPLES)
    x[:count] = np.asarray(samples[:count], dtype=np.int64)
    return x


def correlate(x, template):
    scores = np.zeros(SECTOR_SAMPLES, dtype=np.int64)
    for i, coefficient in enumerate(template):
        if coefficient:
            scores += coefficient * x[i:i + SECTOR_SAMPLES]
    return scores


def group_maxima(scores):
    groups = scores.reshape(GROUP_COUNT, GROUP_SIZE)
    offset = np.argmax(groups, axis=1)
    group_max = groups[np.arange(GROUP_COUNT), offset]
    group_lag = np.arange(GROUP_COUNT) * GROUP_SIZE + offset
    return group_max, group_lag


def candidate_list(group_max, group_lag, threshold):
    chosen = np.nonzero(group_max >= threshold)[0]
    order = np.lexsort((group_lag[chosen], -group_max[chosen]))
    best = chosen[order[:CANDIDATE_SLOTS]]
    return [Candidate(int(group_max[g]), int(group_lag[g])) for g in best]


# ----------------------------------------------------------------------------
# Energy scanner
# ----------------------------------------------------------------------------

def group_energies(x):
    squares = x[:SECTOR_SAMPLES] * x[:SECTOR_SAMPLES]
    return squares.reshape(GROUP_COUNT, GROUP_SIZE).sum(axis=1)


def boundary_range(length):
    """First and last boundary b of the energy scan, or None below 128 samples."""
    last = min(length, SECTOR_SAMPLES) // GROUP_SIZE - WINDOW_GROUPS
    if last < WINDOW_GROUPS:
        return None
    return WINDOW_GROUPS, last


def energy_steps(group_energy, length):
    """Step at every boundary in range, -1 elsewhere, with S and E (None without a boundary)."""
    steps = np.full(GROUP_COUNT, -1, dtype=np.int64)
    bounds = boundary_range(length)
    if bounds is None:
        return steps, None, None
    first, last = bounds
    running = np.concatenate(([0], np.cumsum(group_energy)))
    b = np.arange(first, last + 1)
    before = running[b] - running[b - WINDOW_GROUPS]
    after = running[b + WINDOW_GROUPS] - running[b]
    steps[first:last + 1] = np.abs(before - after)
    best = first + int(np.argmax(steps[first:last + 1]))
    return steps, int(steps[best]), best * GROUP_SIZE


# ----------------------------------------------------------------------------
# Splice decision
# ----------------------------------------------------------------------------

def splice_point(candidate, splice_offset):
    return min(candidate.lag + splice_offset, LAST_POSITION)


def decide(candidates, step_found, step_position, splice_offset):
    """Splice position, basis and the candidate taken (or None), by the four rules in order."""
    if step_found:
        for candidate in candidates:
            point = splice_point(candidate, splice_offset)
            if abs(point - step_position) <= AGREEMENT_SPAN:
                return point, BASIS_BOTH, candidate
        return step_position, BASIS_ENERGY, None
    if candidates:
        return splice_point(candidates[0], splice_offset), BASIS_CORRELATOR, candidates[0]
    return 0, BASIS_NONE, None


def span_sources(position, basis, guard, length, substitute):
    sources = np.full(SECTOR_SAMPLES, SOURCE_ERASED, dtype=np.int8)
    length = min(length, SECTOR_SAMPLES)
    if basis == BASIS_NONE:
        sources[:length] = SOURCE_RETRY
        return sources
    low = min(max(position - guard, 0), length)
    high = min(max(position + guard, 0), length)
    sources[:low] = SOURCE_RETRY
    if substitute:
        sources[high:length] = SOURCE_LGR
    return sources


def decision_record(position, basis, substitute, lgr_valid, id_match, short, long, sector_id):
    record = position & 0xFFFF
    record |= basis << 16
    record |= int(bool(substitute)) << 18
    record |= int(bool(lgr_valid)) << 19
    record |= int(bool(id_match)) << 20
    record |= int(bool(short)) << 21
    record |= int(bool(long)) << 22
    record |= (sector_id & 0xFF) << 24
    return record


def analyse(samples, length, config, *, lgr_valid=False, id_match=False,
            long=False, sector_id=0):
    """Scan, decision and spans of one captured RETRY sector.

    samples holds signed samples (-128 to 127) for n = 0 up to at least
    length - 1, length is the captured length L, and config the active
    configuration. short is taken as length < 36,864, because a capture that
    is not cut off ends early only on its end mark. Substitution in the spans
    and the record follows CONTROL.SUBSTITUTE, lgr_valid and id_match.
    """
    x = window_samples(samples, length)
    scores = correlate(x, config.template)
    group_max, group_lag = group_maxima(scores)
    candidates = candidate_list(group_max, group_lag, config.peak_threshold)

    group_energy = group_energies(x)
    steps, step, step_position = energy_steps(group_energy, length)
    step_found = step is not None and step >= ENERGY_UNIT * config.energy_threshold

    position, basis, chosen = decide(candidates, step_found, step_position, config.splice_offset)
    substitute = bool(config.control & 1) and lgr_valid and id_match and basis != BASIS_NONE
    sources = span_sources(position, basis, config.guard, length, substitute)
    short = length < SECTOR_SAMPLES
    record = decision_record(position, basis, substitute, lgr_valid, id_match,
                             short, long, sector_id)
    return Analysis(length, scores, group_max, group_lag, candidates, group_energy, steps,
                    step, step_position, step_found, position, basis, chosen, substitute,
                    sources, record)


# ----------------------------------------------------------------------------
# Readout
# ----------------------------------------------------------------------------

def readout_beats(record, sources, retry_soft, lgr_soft):
    """1,152 sector beats from the sources and both soft stores (raw nibbles)."""
    soft = np.zeros(SECTOR_SAMPLES, dtype=np.uint8)
    retry = sources == SOURCE_RETRY
    substituted = sources == SOURCE_LGR
    soft[retry] = np.asarray(retry_soft, dtype=np.uint8)[retry] & 0xF
    soft[substituted] = np.asarray(lgr_soft, dtype=np.uint8)[substituted] & 0xF
    packed = (soft[0::2] | (soft[1::2] << 4)).astype(np.uint8).tobytes()
    width = SOFT_PER_BEAT // 2
    beats = []
    for k in range(READOUT_BEATS):
        data = int.from_bytes(packed[width * k:width * (k + 1)], "little")
        beats.append(EastBeat(0, int(k == 0), int(k == READOUT_BEATS - 1), record, data))
    return beats


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

class _Capture:

    def __init__(self, tag):
        self.tag = tag
        self.beats = 0
        self.samples = np.zeros(SECTOR_SAMPLES, dtype=np.int64)
        self.soft = np.zeros(SECTOR_SAMPLES, dtype=np.uint8)


class _Pending:

    def __init__(self, capture, config, retry_id, lgr_valid, id_match, last_cycle,
                 decision_cycle, long):
        self.capture = capture
        self.config = config
        self.retry_id = retry_id
        self.lgr_valid = lgr_valid
        self.id_match = id_match
        self.last_cycle = last_cycle
        self.decision_cycle = decision_cycle
        self.long = long


class Engine:
    """The engine at the west stream and the east port, cycle by cycle after reset.

    run(cycles) takes one WestBeat for each clock cycle (invalid beats are
    idle cycles) and returns (sector_beats, responses): the 1,152 EastBeats
    of every completed RETRY sector in order, and the read responses in
    order. Their interleaving on the port depends on timing and is not
    modelled. The end of the list is taken as followed by enough idle cycles
    for every sector to complete, and run may be called again to continue.

    Timing is modelled only where the function needs it. e_ready is taken as
    high throughout. The engine is busy from a RETRY capture's last beat for
    36,864 / lanes + 64 + 1,152 + 16 cycles (the specification's minimum
    sector spacing), and start marks inside that window are dropped. The
    decision is taken 36,864 / lanes + 64 cycles after the last beat, the
    bound of the scan. The response queue never fills, because responses
    drain between sectors while e_ready is high: a READ dropped on a full
    queue, and so RESPONSE_DROPPED, is not modelled. Reset and BIST are not
    modelled, and the BIST fields read as 0.

    Inputs whose outcome depends on timing that the model does not fix are
    listed in self.uncertain as (cycle, reason). A test that expects exact
    results keeps that list empty.
    """

    def __init__(self, lanes=16):
        if lanes not in (8, 16, 24):
            raise ValueError("lanes must be 8, 16 or 24")
        self.lanes = lanes
        self.scan_cycles = SECTOR_SAMPLES // lanes
        self.decision_delay = self.scan_cycles + DECISION_MARGIN
        self.busy_cycles = self.decision_delay + READOUT_BEATS + SPACING_MARGIN

        self.cycle = 0
        self.registers = {address: 0 for address in WRITE_MASKS}
        self.registers[ADDRESS_PEAK_THRESHOLD] = RESET_CONFIG.peak_threshold
        self.registers[ADDRESS_ENERGY_THRESHOLD] = RESET_CONFIG.energy_threshold
        self.registers[ADDRESS_GUARD] = RESET_CONFIG.guard
        self.registers[ADDRESS_SPLICE_OFFSET] = RESET_CONFIG.splice_offset
        self.template = [0] * TEMPLATE_TAPS

        self.lgr_valid = False
        self.lgr_id = 0
        self.lgr_done_cycle = None
        self.lgr_soft = np.zeros(SECTOR_SAMPLES, dtype=np.uint8)
        self.retry_id = 0
        self.drop_count = 0
        self.cut_count = 0
        self.last_decision = 0

        self.capture = None
        self.last_retry_cycle = None
        self.pending = None

        self.sector_beats = []
        self.responses = []
        self.records = []
        self.uncertain = []

    # Configuration

    def config(self):
        registers = self.registers
        return Config(
            control          = registers[ADDRESS_CONTROL],
            peak_threshold   = registers[ADDRESS_PEAK_THRESHOLD],
            energy_threshold = registers[ADDRESS_ENERGY_THRESHOLD],
            guard            = registers[ADDRESS_GUARD],
            splice_offset    = registers[ADDRESS_SPLICE_OFFSET],
            template         = tuple(self.template))

    def _write(self, address, data):
        if address in WRITE_MASKS:
            self.registers[address] = data & WRITE_MASKS[address]
        elif ADDRESS_TEMPLATE <= address < ADDRESS_TEMPLATE + TEMPLATE_TAPS // 4:
            base = 4 * (address - ADDRESS_TEMPLATE)
            for i in range(4):
                self.template[base + i] = stored_coefficient(data >> (4 * i))

    def _busy(self, cycle):
        return self.last_retry_cycle is not None and cycle < self.last_retry_cycle + self.busy_cycles

    def _in_zone(self, cycle, start, end):
        if self.last_retry_cycle is None:
            return False
        return self.last_retry_cycle + start <= cycle < self.last_retry_cycle + end

    def _register(self, cycle, address):
        if address == ADDRESS_CAPABILITY:
            return (METAL_REVISION << 12) | (VERSION << 8) | self.lanes
        if address in WRITE_MASKS:
            return self.registers[address]
        if ADDRESS_TEMPLATE <= address < ADDRESS_TEMPLATE + TEMPLATE_TAPS // 4:
            return template_words(self.template)[address - ADDRESS_TEMPLATE]
        if address == ADDRESS_STATUS:
            if self._in_zone(cycle, self.scan_cycles + READOUT_BEATS, self.busy_cycles):
                self.uncertain.append((cycle, "STATUS.BUSY read near the end of a readout"))
            if self.lgr_done_cycle is not None and cycle - self.lgr_done_cycle <= LGR_WRITE_SLACK:
                self.uncertain.append((cycle, "STATUS.LGR_VALID read while an LGR write completes"))
            return int(self._busy(cycle)) | (int(self.lgr_valid) << 1)
        if address == ADDRESS_DROP_COUNT:
            return self.drop_count
        if address == ADDRESS_CUT_COUNT:
            return self.cut_count
        if address in (ADDRESS_DECISION_LO, ADDRESS_DECISION_HI):
            if self._in_zone(cycle, self.scan_cycles, self.decision_delay):
                self.uncertain.append((cycle, "LAST_DECISION read while the decision may be taken"))
            if address == ADDRESS_DECISION_LO:
                return self.last_decision & 0xFFFF
            return self.last_decision >> 16
        if address == ADDRESS_LGR_ID:
            return self.lgr_id
        return 0

    # Capture

    def _start(self, cycle, beat):
        if self._busy(cycle):
            self.drop_count = min(self.drop_count + 1, 0xFFFF)
            if self._in_zone(cycle, self.scan_cycles + READOUT_BEATS, self.busy_cycles):
                self.uncertain.append((cycle, "start mark near the end of a readout"))
            if beat.tag == TAG_LGR:
                self.lgr_valid = False
            return
        if self.capture is not None:
            self.cut_count = min(self.cut_count + 1, 0xFFFF)
        self.capture = _Capture(beat.tag)
        if beat.tag == TAG_LGR:
            self.lgr_valid = False
            self.lgr_id = self.registers[ADDRESS_SECTOR_ID]
        else:
            self.retry_id = self.registers[ADDRESS_SECTOR_ID]
        self._take(cycle, beat)

    def _take(self, cycle, beat):
        capture = self.capture
        n = 2 * capture.beats
        if capture.tag == TAG_LGR:
            self.lgr_soft[n] = beat.soft0 & 0xF
            self.lgr_soft[n + 1] = beat.soft1 & 0xF
        else:
            capture.samples[n] = signed_byte(beat.sample0 & 0xFF)
            capture.samples[n + 1] = signed_byte(beat.sample1 & 0xFF)
            capture.soft[n] = beat.soft0 & 0xF
            capture.soft[n + 1] = beat.soft1 & 0xF
        capture.beats += 1
        if beat.eos or capture.beats == SECTOR_BEATS:
            self._close(cycle, bool(beat.eos))

    def _close(self, cycle, end_mark):
        capture = self.capture
        self.capture = None
        long = capture.beats == SECTOR_BEATS and not end_mark
        if capture.tag == TAG_LGR:
            if capture.beats == SECTOR_BEATS:
                self.lgr_valid = True
                self.lgr_done_cycle = cycle
            return
        self._complete()
        self.last_retry_cycle = cycle
        # The flag and the identifier match are frozen with the configuration
        self.pending = _Pending(capture, self.config(), self.retry_id, self.lgr_valid,
                                self.lgr_id == self.retry_id, cycle,
                                cycle + self.decision_delay, long)

    def _sample_beat(self, cycle, beat):
        if beat.sos:
            self._start(cycle, beat)
        elif self.capture is not None and beat.tag == self.capture.tag:
            self._take(cycle, beat)

    # Decision and readout

    def _complete(self):
        pending = self.pending
        if pending is None:
            return
        self.pending = None
        capture = pending.capture
        length = 2 * capture.beats
        analysis = analyse(capture.samples, length, pending.config,
                           lgr_valid=pending.lgr_valid,
                           id_match=pending.id_match,
                           long=pending.long,
                           sector_id=pending.retry_id)
        self.last_decision = analysis.record
        self.records.append(analysis.record)
        self.sector_beats.extend(
            readout_beats(analysis.record, analysis.sources, capture.soft, self.lgr_soft))

    def run(self, cycles):
        first_beat = len(self.sector_beats)
        first_response = len(self.responses)
        for beat in cycles:
            cycle = self.cycle
            self.cycle += 1
            if self.pending is not None and cycle >= self.pending.decision_cycle:
                self._complete()
            if not beat.valid:
                continue
            if beat.tag in (TAG_RETRY, TAG_LGR):
                self._sample_beat(cycle, beat)
            elif beat.tag == TAG_CONFIG:
                data = (beat.sample1 & 0xFF) | ((beat.soft0 & 0xF) << 8) | ((beat.soft1 & 0xF) << 12)
                self._write(beat.sample0 & 0xFF, data)
            else:
                address = beat.sample0 & 0xFF
                value = self._register(cycle, address)
                self.responses.append(EastBeat(1, 0, 0, 0, (address << 16) | value))
        self._complete()
        return self.sector_beats[first_beat:], self.responses[first_response:]
