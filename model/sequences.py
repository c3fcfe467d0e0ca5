"""Sync sequences of 3GPP TS 38.211, section 7.4.2, and the tables derived from them."""

import math

SEQ_LEN = 127
FFT_SIZE = 256
BIN_OFFSET = 64


def m_sequence(taps, init):
    x = list(init)
    while len(x) < SEQ_LEN:
        i = len(x) - 7
        x.append(sum(x[i + t] for t in taps) % 2)
    return x


# x(i + 7) = (x(i + 4) + x(i)) mod 2, x(0..6) = 0 1 1 0 1 1 1
PSS_X = m_sequence((4, 0), (0, 1, 1, 0, 1, 1, 1))
# x0(i + 7) = (x0(i + 4) + x0(i)) mod 2, x1(i + 7) = (x1(i + 1) + x1(i)) mod 2
SSS_X0 = m_sequence((4, 0), (1, 0, 0, 0, 0, 0, 0))
SSS_X1 = m_sequence((1, 0), (1, 0, 0, 0, 0, 0, 0))


def pss(nid2):
    return [1 - 2 * PSS_X[(n + 43 * nid2) % SEQ_LEN] for n in range(SEQ_LEN)]


def sss(nid1, nid2):
    m0 = 15 * (nid1 // 112) + 5 * nid2
    m1 = nid1 % 112
    return [(1 - 2 * SSS_X0[(n + m0) % SEQ_LEN]) * (1 - 2 * SSS_X1[(n + m1) % SEQ_LEN])
            for n in range(SEQ_LEN)]


def bin_of(n):
    return (n - BIN_OFFSET) % FFT_SIZE


def replica(nid2):
    """Sign pairs (a, c) of the primary symbol in time, sgn(0) = +1.

    The imaginary part is exactly zero at t = 0 and t = 128, where every term is
    real. Everywhere else both parts are far from zero, which is asserted, so
    floating point decides those signs safely.
    """
    d = pss(nid2)
    a = []
    c = []
    for t in range(FFT_SIZE):
        re = 0.0
        im = 0.0
        for n in range(SEQ_LEN):
            phase = 2.0 * math.pi * (n - BIN_OFFSET) * t / FFT_SIZE
            re += d[n] * math.cos(phase)
            im += d[n] * math.sin(phase)
        if t in (0, 128):
            im = 0.0
        else:
            assert abs(im) > 1e-3, (nid2, t, im)
        assert abs(re) > 1e-3, (nid2, t, re)
        a.append(1 if re >= 0 else -1)
        c.append(1 if im >= 0 else -1)
    return a, c


def round_away(v):
    return int(math.floor(abs(v) + 0.5)) * (1 if v >= 0 else -1)


def twiddles():
    """W(k) = exp(-j 2 pi k / 256) in 17-bit integers, W(0) = 32768."""
    wr = [round_away(32768.0 * math.cos(2.0 * math.pi * k / FFT_SIZE)) for k in range(128)]
    wi = [round_away(-32768.0 * math.sin(2.0 * math.pi * k / FFT_SIZE)) for k in range(128)]
    return wr, wi
