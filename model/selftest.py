# ----------------------------------------------------------------------------
# selftest.py    internal consistency checks of the reference model
# ----------------------------------------------------------------------------

import os
import sys
import tempfile
import traceback

import numpy as np

from . import cases, channel
from .wsr_model import (ADDRESS_CAPABILITY, ADDRESS_CONTROL, ADDRESS_CUT_COUNT,
                        ADDRESS_DECISION_HI, ADDRESS_DECISION_LO, ADDRESS_DROP_COUNT,
                        ADDRESS_LGR_ID, ADDRESS_SECTOR_ID, ADDRESS_STATUS, ADDRESS_TEMPLATE,
                        AGREEMENT_SPAN, BASIS_BOTH, BASIS_CORRELATOR, BASIS_ENERGY, BASIS_NONE,
                        CANDIDATE_SLOTS, GROUP_SIZE, LAST_POSITION, READOUT_BEATS,
                        SECTOR_BEATS, SECTOR_SAMPLES, SOFT_PER_BEAT, SOURCE_ERASED,
                        SOURCE_LGR, SOURCE_RETRY, TAG_LGR, TAG_RETRY, TEMPLATE_TAPS,
                        WINDOW_GROUPS, Candidate, Config, Engine, analyse, decide,
                        energy_steps, group_energies, span_sources, window_samples)

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


def random_config(rng, threshold):
    template = tuple(int(v) for v in rng.integers(-2, 3, size=TEMPLATE_TAPS))
    return Config(0, threshold, 0, 16, 0, template)


# ----------------------------------------------------------------------------
# Streaming scan at W lags a cycle
# ----------------------------------------------------------------------------

def streamed_scan(samples, length, template, threshold, lanes):
    """Candidate list, S and E from a scan of lanes lags a cycle, as the RTL orders it."""
    taps = np.array(template, dtype=np.int64)
    candidates = []
    energies = []
    best_step = None
    best_position = None
    last_boundary = min(length, SECTOR_SAMPLES) // GROUP_SIZE - WINDOW_GROUPS

    def sample(n):
        return int(samples[n]) if n < min(length, SECTOR_SAMPLES) else 0

    for first in range(0, SECTOR_SAMPLES, lanes):
        window = np.array([sample(n) for n in range(first, first + lanes + TEMPLATE_TAPS - 1)],
                          dtype=np.int64)
        scores = np.zeros(lanes, dtype=np.int64)
        for i in range(TEMPLATE_TAPS):
            scores += taps[i] * window[i:i + lanes]

        for group in range(lanes // GROUP_SIZE):
            lags = scores[group * GROUP_SIZE:(group + 1) * GROUP_SIZE]
            offset = 0
            for k in range(1, GROUP_SIZE):
                if lags[k] > lags[offset]:
                    offset = k
            entry = Candidate(int(lags[offset]), first + group * GROUP_SIZE + offset)
            if entry.score >= threshold:
                place = len(candidates)
                for k, held in enumerate(candidates):
                    if entry.score > held.score:
                        place = k
                        break
                candidates.insert(place, entry)
                del candidates[CANDIDATE_SLOTS:]

            chunk = window[group * GROUP_SIZE:(group + 1) * GROUP_SIZE]
            energies.append(int(np.sum(chunk * chunk)))
            boundary = len(energies) - WINDOW_GROUPS
            if WINDOW_GROUPS <= boundary <= last_boundary:
                before = sum(energies[boundary - WINDOW_GROUPS:boundary])
                after = sum(energies[boundary:boundary + WINDOW_GROUPS])
                step = abs(before - after)
                if best_step is None or step > best_step:
                    best_step = step
                    best_position = boundary * GROUP_SIZE
    return candidates, best_step, best_position


# ----------------------------------------------------------------------------
# Correlator, tracker and scanner
# ----------------------------------------------------------------------------

@check
def scores_match_numpy_correlation():
    rng = np.random.default_rng(1)
    for length in (SECTOR_SAMPLES, 20000, 130, 2):
        samples = rng.integers(-128, 128, size=SECTOR_SAMPLES)
        config = random_config(rng, 0)
        result = analyse(samples, length, config)
        x = np.zeros(SECTOR_SAMPLES + TEMPLATE_TAPS - 1, dtype=np.int64)
        x[:length] = samples[:length]
        expected = np.correlate(x, np.array(config.template, dtype=np.int64), mode="valid")
        assert np.array_equal(result.scores, expected), "scores differ at L=%d" % length
        assert result.scores.min() >= -(1 << 14) and result.scores.max() < (1 << 14)


@check
def group_maximum_takes_lowest_lag():
    samples = np.full(SECTOR_SAMPLES, 3, dtype=np.int64)
    template = (1,) + (0,) * (TEMPLATE_TAPS - 1)
    result = analyse(samples, SECTOR_SAMPLES, Config(0, 0, 0, 0, 0, template))
    assert np.array_equal(result.group_lag, np.arange(0, SECTOR_SAMPLES, GROUP_SIZE))
    assert [c.lag for c in result.candidates] == [0, 8, 16, 24]


@check
def candidate_list_is_independent_of_lanes():
    rng = np.random.default_rng(2)
    for trial in range(3):
        samples = rng.integers(-2, 3, size=SECTOR_SAMPLES)
        template = tuple(int(v) for v in rng.integers(-1, 2, size=TEMPLATE_TAPS))
        length = (SECTOR_SAMPLES, 9000, 1002)[trial]
        threshold = 6
        result = analyse(samples, length, Config(0, threshold, 0, 0, 0, template))
        for lanes in (8, 16, 24):
            candidates, step, position = streamed_scan(samples, length, template, threshold, lanes)
            assert candidates == result.candidates, "W=%d: %s != %s" % (
                lanes, candidates, result.candidates)
            assert (step, position) == (result.step, result.step_position), "W=%d energy" % lanes


@check
def energy_steps_match_direct_sums():
    rng = np.random.default_rng(3)
    for length in (400, 130, 128, 126):
        samples = rng.integers(-128, 128, size=SECTOR_SAMPLES)
        x = window_samples(samples, length)
        steps, step, position = energy_steps(group_energies(x), length)
        expected = {}
        for b in range(WINDOW_GROUPS, length // GROUP_SIZE - WINDOW_GROUPS + 1):
            before = sum(int(x[n]) ** 2 for n in range(8 * b - 64, 8 * b))
            after = sum(int(x[n]) ** 2 for n in range(8 * b, 8 * b + 64))
            expected[b] = abs(before - after)
        if not expected:
            assert step is None and position is None and (steps == -1).all()
            continue
        for b, value in expected.items():
            assert steps[b] == value, "step at b=%d" % b
        best = max(expected.values())
        assert step == best and position == 8 * min(b for b in expected if expected[b] == best)
        assert max(expected.values()) < (1 << 21)


# ----------------------------------------------------------------------------
# Decision and spans
# ----------------------------------------------------------------------------

@check
def decision_rules_in_order():
    listed = [Candidate(900, 5000), Candidate(800, 1000), Candidate(700, 1040)]
    assert decide(listed, True, 1024, 0) == (1000, BASIS_BOTH, listed[1])
    assert decide(listed, True, 1000 + AGREEMENT_SPAN, 0) == (1000, BASIS_BOTH, listed[1])
    assert decide(listed, True, 1040 + AGREEMENT_SPAN + 1, 0) == (1104 + 1, BASIS_ENERGY, None)
    assert decide(listed, True, 1040 + AGREEMENT_SPAN, 0) == (1040, BASIS_BOTH, listed[2])
    assert decide(listed, True, 3000, 0) == (3000, BASIS_ENERGY, None)
    assert decide(listed, False, 1024, 5) == (5005, BASIS_CORRELATOR, listed[0])
    assert decide([], False, None, 5) == (0, BASIS_NONE, None)
    edge = [Candidate(100, LAST_POSITION - 3)]
    assert decide(edge, False, None, 31) == (LAST_POSITION, BASIS_CORRELATOR, edge[0])


@check
def spans_are_clipped():
    sources = span_sources(100, BASIS_BOTH, 40, 1000, True)
    assert (sources[:60] == SOURCE_RETRY).all() and (sources[60:140] == SOURCE_ERASED).all()
    assert (sources[140:1000] == SOURCE_LGR).all() and (sources[1000:] == SOURCE_ERASED).all()
    sources = span_sources(10, BASIS_ENERGY, 40, 1000, False)
    assert (sources[:50] == SOURCE_ERASED).all() and (sources[50:] == SOURCE_ERASED).all()
    sources = span_sources(990, BASIS_CORRELATOR, 40, 1000, True)
    assert (sources[:950] == SOURCE_RETRY).all() and (sources[950:] == SOURCE_ERASED).all()
    sources = span_sources(0, BASIS_NONE, 40, 1000, True)
    assert (sources[:1000] == SOURCE_RETRY).all() and (sources[1000:] == SOURCE_ERASED).all()


# ----------------------------------------------------------------------------
# Engine
# ----------------------------------------------------------------------------

def expected_soft(sources, retry, lgr):
    soft = np.zeros(SECTOR_SAMPLES, dtype=np.int64)
    soft[sources == SOURCE_RETRY] = retry[sources == SOURCE_RETRY]
    soft[sources == SOURCE_LGR] = lgr[sources == SOURCE_LGR]
    return soft


def unpack(beats):
    soft = []
    for beat in beats:
        for i in range(SOFT_PER_BEAT):
            nibble = (beat.data >> (4 * i)) & 0xF
            soft.append(nibble - 16 if nibble & 8 else nibble)
    return np.array(soft, dtype=np.int64)


@check
def engine_substitutes_matching_last_good_read():
    rng = np.random.default_rng(4)
    old_bits = channel.make_bits(rng)
    samples, soft, splice = channel.make_sector(rng, 20000, old_bits=old_bits)
    lgr_samples, lgr_soft = channel.make_last_good_read(rng, old_bits)
    config = channel.nominal_config(substitute=True)
    engine = Engine(16)

    stream = cases.config_writes(config, sector_id=0x5A)
    stream += cases.sector_stream(TAG_LGR, lgr_samples, lgr_soft)
    stream += cases.sector_stream(TAG_RETRY, samples, soft)
    stream += [cases.register_read(ADDRESS_STATUS)]
    stream += cases.idle(engine.busy_cycles)
    stream += [cases.register_read(a) for a in
               (ADDRESS_STATUS, ADDRESS_DECISION_LO, ADDRESS_DECISION_HI, ADDRESS_LGR_ID)]
    sector_beats, responses = engine.run(stream)

    result = analyse(samples, SECTOR_SAMPLES, config, lgr_valid=True, id_match=True,
                     sector_id=0x5A)
    assert result.basis == BASIS_BOTH and abs(result.position - splice) <= 8
    assert len(sector_beats) == READOUT_BEATS and not engine.uncertain
    assert sector_beats[0].sop and sector_beats[-1].eop
    assert all(b.decision == result.record for b in sector_beats)
    assert (result.record >> 18) & 7 == 7 and result.record >> 24 == 0x5A
    assert np.array_equal(unpack(sector_beats), expected_soft(result.sources, soft, lgr_soft))
    values = [r.data & 0xFFFF for r in responses]
    assert values == [3, 2, result.record & 0xFFFF, result.record >> 16, 0x5A], values


@check
def engine_erases_for_another_sector():
    rng = np.random.default_rng(5)
    old_bits = channel.make_bits(rng)
    samples, soft, splice = channel.make_sector(rng, 9001, old_bits=old_bits)
    lgr_samples, lgr_soft = channel.make_last_good_read(rng, old_bits)
    config = channel.nominal_config(substitute=True)
    stream = cases.config_writes(config, sector_id=1)
    stream += cases.sector_stream(TAG_LGR, lgr_samples, lgr_soft)
    stream += [cases.config_write(ADDRESS_SECTOR_ID, 2)]
    stream += cases.sector_stream(TAG_RETRY, samples, soft)
    sector_beats, _ = Engine(8).run(stream)
    record = sector_beats[0].decision
    assert (record >> 18) & 7 == 0b010, hex(record)
    result = analyse(samples, SECTOR_SAMPLES, config, lgr_valid=True, id_match=False, sector_id=2)
    assert record == result.record
    assert np.array_equal(unpack(sector_beats), expected_soft(result.sources, soft, lgr_soft))
    assert not (result.sources == SOURCE_LGR).any()


@check
def engine_limit_cases():
    rng = np.random.default_rng(6)
    samples, soft, _ = channel.make_sector(rng, None)
    engine = Engine(24)
    short = cases.sector_stream(TAG_RETRY, samples[:1000], soft[:1000])
    full_lgr = cases.sector_stream(TAG_LGR, samples, soft)
    long_retry = cases.sector_stream(TAG_RETRY, samples, soft, end_mark=False)

    stream = [cases.config_write(ADDRESS_TEMPLATE, 0xFB35), cases.register_read(ADDRESS_TEMPLATE),
              cases.register_read(ADDRESS_CAPABILITY), cases.config_write(ADDRESS_CONTROL, 0xFFFF),
              cases.register_read(ADDRESS_CONTROL)]
    stream += full_lgr[:500] + short[:10] + short
    stream += short[:1]
    stream += cases.idle(engine.busy_cycles - 2)
    stream += full_lgr[:1]
    stream += cases.idle(1)
    stream += long_retry + long_retry[:3]
    stream += [cases.register_read(a) for a in (ADDRESS_DROP_COUNT, ADDRESS_CUT_COUNT, ADDRESS_STATUS)]
    sector_beats, responses = engine.run(stream)
    values = [r.data & 0xFFFF for r in responses]
    assert values[:3] == [0x7226, 0x218, 1], [hex(v) for v in values[:3]]
    assert values[3:] == [2, 3, 1], values

    first, second = sector_beats[0].decision, sector_beats[READOUT_BEATS].decision
    assert len(sector_beats) == 2 * READOUT_BEATS
    assert (first >> 21) & 3 == 0b01 and (second >> 21) & 3 == 0b10
    assert (unpack(sector_beats[:READOUT_BEATS])[1000:] == 0).all()
    assert not engine.uncertain


@check
def engine_flags_timing_dependent_inputs():
    rng = np.random.default_rng(7)
    samples, soft, _ = channel.make_sector(rng, None)
    engine = Engine(16)
    stream = cases.sector_stream(TAG_RETRY, samples, soft)
    stream += cases.idle(engine.scan_cycles + 10)
    stream += [cases.register_read(ADDRESS_DECISION_LO)]
    engine.run(stream)
    assert len(engine.uncertain) == 1


# ----------------------------------------------------------------------------
# Channel and files
# ----------------------------------------------------------------------------

@check
def old_data_matches_last_good_read():
    rng = np.random.default_rng(8)
    old_bits = channel.make_bits(rng)
    samples, _, splice = channel.make_sector(rng, 3000, snr_db=200.0, old_bits=old_bits,
                                             amplitude=1.0, phase=0.0)
    lgr_samples, _ = channel.make_last_good_read(rng, old_bits, snr_db=200.0)
    assert np.array_equal(samples[splice + 2:], lgr_samples[splice + 2:])
    result = analyse(samples, SECTOR_SAMPLES, channel.nominal_config())
    assert result.candidates[0].lag == splice - len(channel.ABORT_PATTERN)
    assert result.position == splice and result.basis != BASIS_NONE


@check
def case_files_read_back():
    rng = np.random.default_rng(9)
    samples, soft, _ = channel.make_sector(rng, 5000)
    stream = cases.config_writes(channel.nominal_config()) + cases.idle(3)
    stream += cases.sector_stream(TAG_RETRY, samples, soft)
    stream += [cases.register_read(ADDRESS_CUT_COUNT)]
    with tempfile.TemporaryDirectory() as folder:
        engine = cases.write_case(folder, stream, lanes=16)
        for name in ("west.hex", "sectors.hex", "responses.hex", "count.hex"):
            with open(os.path.join(folder, name)) as handle:
                assert handle.readline().rstrip("\n") == cases.HEADER
        west = cases.read_hex(os.path.join(folder, "west.hex"))
        sectors = cases.read_hex(os.path.join(folder, "sectors.hex"))
        responses = cases.read_hex(os.path.join(folder, "responses.hex"))
        count = cases.read_hex(os.path.join(folder, "count.hex"))
    assert [cases.west_beat(w) for w in west] == stream
    assert sectors == [cases.east_word(b) for b in engine.sector_beats]
    assert count == [len(stream), READOUT_BEATS, 1]
    assert responses[0] >> 162 == 1 and (responses[0] >> 16) & 0xFF == ADDRESS_CUT_COUNT
    assert sectors[0] >> 160 == 0b010 and sectors[-1] >> 160 == 0b001


def main():
    passed = failed = 0
    for function in CHECKS:
        try:
            function()
        except Exception:
            failed += 1
            print("FAIL %s" % function.__name__)
            traceback.print_exc(limit=2, file=sys.stdout)
        else:
            passed += 1
            print("pass %s" % function.__name__)
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
