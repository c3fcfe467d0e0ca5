#!/usr/bin/env python3
"""Bit-exact model of the Gannett-NCS search passes and windows."""

import argparse
import pathlib
import sys

import numpy as np

import sequences as seq

WINDOW = 2048
LAG_COUNT = 1024
SYMBOL = 256
PREFIX = 18
SSS_OFFSET = 548
NID1_COUNT = 336
SEQ_LEN = seq.SEQ_LEN
LOW_GAIN = 23170
Q15_MIN = -32768
Q15_MAX = 32767
E_MIN = -(1 << 31)
E_MAX = (1 << 31) - 1


def rnd(v, s):
    """Divide by 2^s, rounding to nearest with ties away from zero."""
    v = np.asarray(v, dtype=np.int64)
    return (v + (1 << (s - 1)) - (v < 0)) >> s


def sat(v):
    return np.clip(v, Q15_MIN, Q15_MAX)


def bit_reverse(q):
    return int(f"{q:08b}"[::-1], 2)


# constant tables
BINS = np.array([seq.bin_of(n) for n in range(SEQ_LEN)])
REV = np.array([bit_reverse(q) for q in range(SYMBOL)])
DP = np.array([seq.pss(nid2) for nid2 in range(3)], dtype=np.int64)
DS = np.array([[seq.sss(nid1, nid2) for nid1 in range(NID1_COUNT)] for nid2 in range(3)],
              dtype=np.int64)
WR, WI = (np.array(w, dtype=np.int64) for w in seq.twiddles())
_replicas = [seq.replica(nid2) for nid2 in range(3)]
REPLICA_A = np.array([a for a, _ in _replicas], dtype=np.int64)
REPLICA_C = np.array([c for _, c in _replicas], dtype=np.int64)
del _replicas


def peak(metric):
    """Largest metric; ties go to the smallest lag, then the smallest sector."""
    # argmax returns the first maximum in lag-major order
    best = int(np.argmax(metric.reshape(-1)))
    return divmod(best, metric.shape[1])


def primary_search(x):
    """Correlation over lags 0..1023 and the three sectors, and its peak.

    x is an int64 array of shape (2, 2048), I in row 0 and Q in row 1.
    """
    rows_i = np.lib.stride_tricks.sliding_window_view(x[0], SYMBOL)[:LAG_COUNT]
    rows_q = np.lib.stride_tricks.sliding_window_view(x[1], SYMBOL)[:LAG_COUNT]
    corr_re = rows_i @ REPLICA_A.T + rows_q @ REPLICA_C.T
    corr_im = rows_q @ REPLICA_A.T - rows_i @ REPLICA_C.T
    metric = corr_re * corr_re + corr_im * corr_im
    timing, nid2 = peak(metric)
    return {
        "corr_re": corr_re,
        "corr_im": corr_im,
        "metric_map": metric,
        "timing": timing,
        "nid2": nid2,
        "metric": int(metric[timing, nid2]),
    }


def fft_dif(z):
    """Forward radix-2 DIF transform, natural order in, bit-reversed order out.

    Returns the array after each of the 8 stages, each of shape (2, 256).
    """
    re = np.array(z[0], dtype=np.int64)
    im = np.array(z[1], dtype=np.int64)
    stages = []
    for s in range(1, 9):
        h = SYMBOL >> s
        k = np.arange(h) << (s - 1)
        wr = WR[k]
        wi = WI[k]
        ur, vr = re.reshape(-1, 2, h)[:, 0], re.reshape(-1, 2, h)[:, 1]
        ui, vi = im.reshape(-1, 2, h)[:, 0], im.reshape(-1, 2, h)[:, 1]
        dr = ur - vr
        di = ui - vi
        top_r = sat(rnd(ur + vr, 1))
        top_i = sat(rnd(ui + vi, 1))
        bottom_r = sat(rnd(dr * wr - di * wi, 16))
        bottom_i = sat(rnd(dr * wi + di * wr, 16))
        re = np.stack([top_r, bottom_r], axis=1).reshape(-1)
        im = np.stack([top_i, bottom_i], axis=1).reshape(-1)
        stages.append(np.stack([re, im]))
    return stages


def ifft_dit(z):
    """Inverse radix-2 DIT transform without scaling, bit-reversed order in, natural out.

    z holds the input in position order (position q carries bin rev(q)).
    Returns the array after each of the 8 stages, each of shape (2, 256).
    """
    re = np.array(z[0], dtype=np.int64)
    im = np.array(z[1], dtype=np.int64)
    stages = []
    for s in range(1, 9):
        h = 1 << (s - 1)
        k = np.arange(h) << (8 - s)
        wr = WR[k]
        wi = WI[k]
        ur, vr = re.reshape(-1, 2, h)[:, 0], re.reshape(-1, 2, h)[:, 1]
        ui, vi = im.reshape(-1, 2, h)[:, 0], im.reshape(-1, 2, h)[:, 1]
        tr = rnd(vr * wr + vi * wi, 15)
        ti = rnd(vi * wr - vr * wi, 15)
        re = np.stack([sat(ur + tr), sat(ur - tr)], axis=1).reshape(-1)
        im = np.stack([sat(ui + ti), sat(ui - ti)], axis=1).reshape(-1)
        stages.append(np.stack([re, im]))
    return stages


def estimate(yp, ys, nid2):
    """Channel estimate, equalized secondary and estimate energy from bin-order spectra."""
    g = DP[nid2] * yp[:, BINS]
    padded = np.concatenate([g[:, :1], g, g[:, -1:]], axis=1)
    h = sat(rnd(padded[:, :-2] + 2 * padded[:, 1:-1] + padded[:, 2:], 2))
    ysb = ys[:, BINS]
    e = np.clip(ysb[0] * h[0] + ysb[1] * h[1], E_MIN, E_MAX)
    energy = int(np.sum(h[0] * h[0] + h[1] * h[1]))
    return g, h, e, energy


def secondary_search(e, energy, nid2):
    r = DS[nid2] @ e
    nid1 = int(np.argmax(r))
    sss_metric = int(r[nid1])
    low_gain = not (32 * sss_metric >= 27 * energy)
    return r, nid1, sss_metric, low_gain


def bins_to_positions(zb):
    return zb[:, REV]


def regenerate(h, nid1, nid2, low_gain):
    zp = np.zeros((2, SYMBOL), dtype=np.int64)
    zs = np.zeros((2, SYMBOL), dtype=np.int64)
    zp[:, BINS] = DP[nid2] * h
    hs = rnd(h * LOW_GAIN, 15) if low_gain else h
    zs[:, BINS] = DS[nid2, nid1] * hs
    inv_p = ifft_dit(bins_to_positions(zp))
    inv_s = ifft_dit(bins_to_positions(zs))
    return zp, zs, inv_p, inv_s


def regenerated_window(timing, rp, rs):
    r = np.zeros((2, WINDOW), dtype=np.int64)
    m = np.arange(max(0, timing - PREFIX), timing + SYMBOL)
    r[:, m] = rp[:, (m - timing) % SYMBOL]
    m = np.arange(timing + SSS_OFFSET - PREFIX, timing + SSS_OFFSET + SYMBOL)
    r[:, m] = rs[:, (m - timing - SSS_OFFSET) % SYMBOL]
    return r


def result_words(p):
    found = p["found"]
    metric = p["metric"]
    word0 = p["timing"] | (p["nid2"] << 10)
    word2 = (metric >> 32) & 0x3FFFF
    word3 = 0
    if found:
        word0 |= (p["nid1"] << 12) | (p["pci"] << 21) | (1 << 31)
        word2 |= (int(p["low_gain"]) << 18) | (((p["sss_metric"] >> 32) & 0x1FFF) << 19)
        word3 = p["sss_metric"] & 0xFFFFFFFF
    return [word0, metric & 0xFFFFFFFF, word2, word3]


def run_pass(x, threshold):
    """One pass over the set x (int64, shape (2, 2048)); returns every intermediate value."""
    x = np.asarray(x, dtype=np.int64)
    p = primary_search(x)
    p["found"] = (p["metric"] >> 18) >= threshold
    if p["found"]:
        timing = p["timing"]
        nid2 = p["nid2"]
        fwd_p = fft_dif(x[:, timing:timing + SYMBOL])
        fwd_s = fft_dif(x[:, timing + SSS_OFFSET:timing + SSS_OFFSET + SYMBOL])
        yp_pos = fwd_p[-1]
        ys_pos = fwd_s[-1]
        yp = yp_pos[:, REV]
        ys = ys_pos[:, REV]
        g, h, e, energy = estimate(yp, ys, nid2)
        r, nid1, sss_metric, low_gain = secondary_search(e, energy, nid2)
        zp, zs, inv_p, inv_s = regenerate(h, nid1, nid2, low_gain)
        rp = inv_p[-1]
        rs = inv_s[-1]
        regen = regenerated_window(timing, rp, rs)
        p.update({
            "fwd_p_stages": fwd_p,
            "fwd_s_stages": fwd_s,
            "yp_pos": yp_pos,
            "ys_pos": ys_pos,
            "yp": yp,
            "ys": ys,
            "g": g,
            "h": h,
            "e": e,
            "p": energy,
            "r": r,
            "nid1": nid1,
            "pci": 3 * nid1 + nid2,
            "sss_metric": sss_metric,
            "low_gain": low_gain,
            "zp": zp,
            "zs": zs,
            "zp_pos": bins_to_positions(zp),
            "zs_pos": bins_to_positions(zs),
            "inv_p_stages": inv_p,
            "inv_s_stages": inv_s,
            "rp": rp,
            "rs": rs,
            "regen": regen,
            "residual": sat(x - regen),
        })
    p["words"] = result_words(p)
    return p


class Searcher:
    """Window level: the two sample sets and the pass loop, kept across windows."""

    def __init__(self, passes=4, threshold=0):
        self.passes = passes
        self.threshold = threshold
        self.sets = [None, None]

    def window(self, samples):
        self.sets[0] = np.array(samples, dtype=np.int64)
        results = []
        for index in range(self.passes):
            searched = index % 2
            p = run_pass(self.sets[searched], self.threshold)
            p["pass"] = index
            p["searched_set"] = searched
            results.append(p)
            if not p["found"]:
                break
            self.sets[1 - searched] = p["residual"]
        return results


def run_window(samples, passes=4, threshold=0):
    return Searcher(passes, threshold).window(samples)


# report packets of the sequencer
RPT_RESULT = 0x81
RPT_SAMPLES = 0x82
RPT_STATUS = 0x83
RPT_ACK = 0x84
CAPTURE_CUT = 1
WINDOW_CUT = 2

# revision in bits [9:6] of the sequencer's STATUS body, by release
REVISIONS = {"1.0": 0, "1.1": 0, "1.2": 0, "1.3": 3}


def header(kind, tag, length):
    return (kind << 24) | (tag << 16) | length


class Sequencer:
    """Command level: configuration, windows-completed count and both sets, with ABORT.

    Packets are lists of words. A RESULT carries its header and body words 0 to 3,
    since word 4 is a figure of the implementation. A set is an int64 array of
    shape (2, 2048) with a boolean mask of the samples written since the last
    main-domain reset.

    The revision is the value that every sequencer STATUS body carries in bits
    [9:6]. It comes from ties, so no reset changes it, and the default of zero
    gives release 1.2. The ACK body never carries it.
    """

    def __init__(self, revision=REVISIONS["1.2"]):
        if not 0 <= revision < 16:
            raise ValueError(f"revision {revision} does not fit bits [9:6]")
        self.revision = revision
        self.main_reset()

    def main_reset(self):
        self.passes = 4
        self.threshold = 0
        self.windows = 0
        self.sets = [np.zeros((2, WINDOW), dtype=np.int64) for _ in range(2)]
        self.known = [np.zeros(WINDOW, dtype=bool) for _ in range(2)]
        self.unreported = 0

    def fields(self):
        return ((self.windows & 0xFFFF) << 16) | ((self.passes - 1) << 4)

    def config(self, passes, threshold):
        self.passes = passes
        self.threshold = threshold
        return []

    def status(self, bad=False):
        return [[header(RPT_STATUS, 0, 1), self.fields() | (self.revision << 6) | int(bad)]]

    def read(self, index):
        words = to_words(self.sets[index])
        return [[header(RPT_SAMPLES, index, WINDOW)] + [int(w) for w in words]]

    def ack(self, cut=0, dropped=False):
        """ACK of an ABORT.

        A fabric reset that drops the ACK before its body enters the report FIFO
        leaves its cut to the next ACK. One that empties the FIFO after that
        loses the packet only, so the caller discards what this returns.
        """
        cut |= self.unreported
        if dropped:
            self.unreported = cut
            return []
        self.unreported = 0
        return [[header(RPT_ACK, 0, 1), self.fields() | cut]]

    def abort(self, dropped=False):
        return self.ack(0, dropped)

    def start(self, samples, taken=None, abort_pass=None, ack_dropped=False):
        """One window from START.

        taken: an ABORT cuts the capture after this many samples (0 to 2,048).
        abort_pass: an ABORT reaches the head of the command FIFO during this pass.
        Without either the window runs as configured and no ACK is made.
        """
        self.unreported = 0
        x = np.asarray(samples, dtype=np.int64)

        # Capture, two samples a word
        if taken is not None:
            stored = taken - taken % 2
            self.sets[0][:, :stored] = x[:, :stored]
            self.known[0][:stored] = True
            return self.ack(CAPTURE_CUT, ack_dropped)
        self.sets[0] = x.copy()
        self.known[0][:] = True

        # Passes
        packets = []
        cut = 0
        for index in range(self.passes):
            searched = index % 2
            p = run_pass(self.sets[searched], self.threshold)
            packets.append([header(RPT_RESULT, index, 5)] + p["words"])
            if p["found"]:
                self.sets[1 - searched] = p["residual"]
                self.known[1 - searched][:] = True
            last = not p["found"] or index == self.passes - 1
            if abort_pass is not None and index >= abort_pass:
                cut = 0 if last else WINDOW_CUT
                break
            if last:
                break
        if not cut:
            self.windows = (self.windows + 1) % 65536
        if abort_pass is not None:
            packets += self.ack(cut, ack_dropped)
        return packets


# sample words as on smp_data: I in [15:0], Q in [31:16]
def to_words(x):
    x = np.asarray(x, dtype=np.int64)
    return ((x[1] & 0xFFFF) << 16) | (x[0] & 0xFFFF)


def from_words(words):
    words = np.asarray(words, dtype=np.int64)
    i = words & 0xFFFF
    q = (words >> 16) & 0xFFFF
    return np.stack([i - ((i & 0x8000) << 1), q - ((q & 0x8000) << 1)])


def read_hex(path):
    words = [int(line, 16) for line in pathlib.Path(path).read_text().split()]
    if len(words) != WINDOW:
        raise ValueError(f"{path}: {len(words)} words, expected {WINDOW}")
    return from_words(words)


def hex_lines(x):
    return "".join(f"{int(w):08x}\n" for w in to_words(x))


def result_line(p):
    header = (0x81 << 24) | (p["pass"] << 16) | 5
    return " ".join(f"{w:08x}" for w in [header] + p["words"])


def dump_pass(p, folder):
    """Writes each intermediate value as decimal text, one element (re im) a line."""
    folder.mkdir(parents=True, exist_ok=True)

    def write(name, values):
        values = np.asarray(values)
        if values.ndim == 2 and values.shape[0] == 2:
            text = "".join(f"{a} {b}\n" for a, b in values.T)
        else:
            text = "".join(f"{v}\n" for v in values.reshape(-1))
        (folder / f"{name}.txt").write_text(text)

    write("corr", np.stack([p["corr_re"].reshape(-1), p["corr_im"].reshape(-1)]))
    write("metric_map", p["metric_map"])
    scalars = ["timing", "nid2", "metric", "found"]
    if p["found"]:
        for name in ("yp", "ys", "yp_pos", "ys_pos", "g", "h", "e", "r", "zp", "zs",
                     "zp_pos", "zs_pos", "rp", "rs", "residual"):
            write(name, p[name])
        for name in ("fwd_p_stages", "fwd_s_stages", "inv_p_stages", "inv_s_stages"):
            for s, stage in enumerate(p[name], start=1):
                write(f"{name[:-7]}_stage{s}", stage)
        scalars += ["p", "nid1", "pci", "sss_metric", "low_gain"]
    text = "".join(f"{name} {int(p[name])}\n" for name in scalars)
    (folder / "scalars.txt").write_text(text)


def main():
    parser = argparse.ArgumentParser(description="Run the model on a window file.")
    parser.add_argument("window", help="2048 lines of 8 hex digits, Q in [31:16], I in [15:0]")
    parser.add_argument("--passes", type=int, default=4)
    parser.add_argument("--threshold", type=int, default=0)
    parser.add_argument("--dump", metavar="FOLDER", help="write intermediates of every pass")
    args = parser.parse_args()

    results = run_window(read_hex(args.window), args.passes, args.threshold)
    for p in results:
        print(result_line(p))
        summary = f"# pass {p['pass']}: timing {p['timing']} sector {p['nid2']} " \
                  f"metric {p['metric']}"
        if p["found"]:
            gain = "1/sqrt(2)" if p["low_gain"] else "1"
            summary += f" nid1 {p['nid1']} sss {p['sss_metric']} gain {gain}"
        else:
            summary += " not found"
        print(summary)
        if args.dump:
            dump_pass(p, pathlib.Path(args.dump) / f"pass{p['pass']}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
