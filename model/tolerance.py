# ----------------------------------------------------------------------------
# tolerance.py    splice position error over random channel sectors
# ----------------------------------------------------------------------------

import argparse
import sys
import time

import numpy as np

from . import channel
from .wsr_model import BASIS_NONE, SECTOR_SAMPLES, analyse

TOLERANCE = 8

# Error bins of the histogram, inclusive
BINS = (
    ("below -64",  -SECTOR_SAMPLES, -65),
    ("-64 to -9",  -64,             -9),
    ("-8 to -5",   -8,              -5),
    ("-4 to -1",   -4,              -1),
    ("0",          0,               0),
    ("1 to 4",     1,               4),
    ("5 to 8",     5,               8),
    ("9 to 64",    9,               64),
    ("above 64",   65,              SECTOR_SAMPLES),
)

BASIS_NAMES = ("none", "energy alone", "correlator alone", "both agree")


def table(rows, header):
    widths = [max(len(str(row[i])) for row in rows + [header]) for i in range(len(header))]
    rule = "  ".join("=" * w for w in widths)
    lines = [rule, "  ".join(str(h).ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(str(v).ljust(w) for v, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines)


def main(argv=None):
    parser = argparse.ArgumentParser(prog="python3 -m model.tolerance")
    parser.add_argument("--seed", type=int, required=True)
    parser.add_argument("--sectors", type=int, required=True, help="sectors with a splice")
    parser.add_argument("--clean", type=int, default=200, help="sectors without a splice")
    parser.add_argument("--snr", type=float, default=channel.NOMINAL_SNR_DB)
    args = parser.parse_args(argv)

    rng = np.random.default_rng(args.seed)
    config = channel.nominal_config()
    first_splice = len(channel.ABORT_PATTERN)
    started = time.time()

    # Sectors with a splice
    errors = []
    bases = [0, 0, 0, 0]
    for _ in range(args.sectors):
        splice = int(rng.integers(first_splice, SECTOR_SAMPLES))
        samples, _, true_splice = channel.make_sector(rng, splice, snr_db=args.snr)
        result = analyse(samples, SECTOR_SAMPLES, config)
        bases[result.basis] += 1
        if result.basis != BASIS_NONE:
            errors.append(result.position - true_splice)

    # Sectors without a splice
    false_bases = [0, 0, 0, 0]
    clean_step = 0
    clean_score = None
    for _ in range(args.clean):
        samples, _, _ = channel.make_sector(rng, None, snr_db=args.snr)
        result = analyse(samples, SECTOR_SAMPLES, config)
        false_bases[result.basis] += 1
        clean_step = max(clean_step, result.step)
        top = int(result.group_max.max())
        clean_score = top if clean_score is None else max(clean_score, top)
    elapsed = time.time() - started

    errors = np.array(errors, dtype=np.int64)
    within = int(np.sum(np.abs(errors) <= TOLERANCE))
    missed = bases[BASIS_NONE]
    false = args.clean - false_bases[BASIS_NONE]

    print("command   python3 -m model.tolerance %s" % " ".join(sys.argv[1:] if argv is None else argv))
    print("channel   SNR %.1f dB, splice uniform over %d to %d, old amplitude %.2f to %.2f"
          % (args.snr, first_splice, SECTOR_SAMPLES - 1, *channel.OLD_AMPLITUDE))
    print("config    PEAK_THRESHOLD 0x%04X  ENERGY_THRESHOLD 0x%04X  GUARD 0x%04X  SPLICE_OFFSET 0x%04X"
          % (config.peak_threshold, config.energy_threshold, config.guard, config.splice_offset))
    print("template  %s" % " ".join("%+d" % c for c in config.template))
    print("time      %.1f s" % elapsed)
    print()

    rows = []
    for name, low, high in BINS:
        count = int(np.sum((errors >= low) & (errors <= high)))
        rows.append((name, count, "%.2f" % (100.0 * count / args.sectors)))
    rows.append(("no splice found", missed, "%.2f" % (100.0 * missed / args.sectors)))
    print(table(rows, ("P - true splice", "sectors", "share %")))
    print()

    rows = [(BASIS_NAMES[b], bases[b], false_bases[b]) for b in range(4)]
    print(table(rows, ("basis", "with splice", "without splice")))
    print()

    summary = [
        ("within +/-%d" % TOLERANCE, "%d of %d (%.2f %%)" % (
            within, args.sectors, 100.0 * within / args.sectors)),
        ("missed", "%d of %d" % (missed, args.sectors)),
        ("false", "%d of %d" % (false, args.clean)),
    ]
    if args.clean:
        summary.append(("largest step without a splice", str(clean_step)))
        summary.append(("largest score without a splice", str(clean_score)))
    if len(errors):
        summary.append(("error range", "%d to %d, mean %.2f" % (
            errors.min(), errors.max(), errors.mean())))
    for name, value in summary:
        print("%-32s %s" % (name, value))


if __name__ == "__main__":
    main()
