#!/usr/bin/env python3
"""Writes the windows, correlations and peaks that the primary-search unit testbench expects."""

import argparse
import pathlib
import sys

import numpy as np

REPO = pathlib.Path(__file__).resolve().parents[2]
sys.path.insert(0, str(REPO / "model"))

import cells  # noqa: E402
import ncs_model as model  # noqa: E402
from cells import Cell  # noqa: E402

WINDOW = 2048
SYMBOL = 256


def planted(nid2, timing, scale):
    """Replica signs of one sector at one timing, a + jc times scale, clipped to Q1.15."""
    x = np.zeros((2, WINDOW), dtype=np.int64)
    a = model.REPLICA_A[nid2]
    c = model.REPLICA_C[nid2]
    x[0, timing:timing + SYMBOL] = np.clip(scale * a, -32768, 32767)
    x[1, timing:timing + SYMBOL] = np.clip(scale * c, -32768, 32767)
    return x


def periodic(seed):
    """Random samples repeating every 256, so lags L and L + 256 tie."""
    rng = np.random.default_rng(seed)
    period = rng.integers(-32768, 32768, size=(2, SYMBOL), dtype=np.int64)
    return np.tile(period, WINDOW // SYMBOL)


def windows():
    yield "random", cells.full_scale_window(11)
    yield "cell at 333", cells.build_window((Cell(209, 1, 333, 700 + 300j),), 8.0, 12)
    yield "cell at 1023", cells.build_window((Cell(17, 2, 1023, -500 + 90j),), 20.0, 13)
    yield "cell at 0", cells.build_window((Cell(300, 0, 0, 400j),), 4.0, 14)
    yield "zero", cells.zero_window()
    yield "all -32768", np.full((2, WINDOW), -32768, dtype=np.int64)
    yield "saturated", cells.saturated_window(15)
    yield "largest positive sum", planted(1, 517, 32767)
    yield "largest negative sum", planted(0, 702, -32768)
    yield "period 256", periodic(16)
    yield "random", cells.full_scale_window(17)
    windows = sorted((REPO / "tests" / "cases").glob("*/window*.hex"))
    if not windows:
        raise SystemExit("no windows in tests/cases")
    for path in windows:
        yield f"{path.parent.name}/{path.name}", model.read_hex(path)


def word_lines(x):
    return [f"{int(w):08x}" for w in model.to_words(x)]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("folder", type=pathlib.Path, help="where the hex files for the testbench go")
    args = parser.parse_args()

    rng = np.random.default_rng(5)
    sets = []
    expect = []
    lanes = []
    names = []
    for index, (name, x) in enumerate(windows()):
        searched = index % 2
        other = rng.integers(-32768, 32768, size=(2, WINDOW), dtype=np.int64)
        pair = [other, other]
        pair[searched] = x
        for content in pair:
            sets += word_lines(content)
        result = model.primary_search(x)
        packed = (searched << 63) | (result["timing"] << 52) | (result["nid2"] << 50) | result["metric"]
        expect.append(f"{packed:016x}")
        for lag in range(model.LAG_COUNT):
            for nid2 in range(3):
                re = int(result["corr_re"][lag, nid2]) & ((1 << 25) - 1)
                im = int(result["corr_im"][lag, nid2]) & ((1 << 25) - 1)
                metric = int(result["metric_map"][lag, nid2])
                lanes.append(f"{(re << 75) | (im << 50) | metric:025x}")
        names.append(f"{index} {name}: set {searched} timing {result['timing']} "
                     f"sector {result['nid2']} metric {result['metric']}")

    args.folder.mkdir(parents=True, exist_ok=True)
    (args.folder / "sets.hex").write_text("\n".join(sets) + "\n")
    (args.folder / "expect.hex").write_text("\n".join(expect) + "\n")
    (args.folder / "lanes.hex").write_text("\n".join(lanes) + "\n")
    (args.folder / "count.hex").write_text(f"{len(expect):08x}\n")
    (args.folder / "cases.txt").write_text("\n".join(names) + "\n")
    print(f"{len(expect)} cases in {args.folder}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
