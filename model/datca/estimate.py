"""Delay-domain projection of one combination's 200 pilots."""

import math

from tables import basis

PILOTS = 200
TAPS = 16
PASS_CYCLES = 6400
BASIS = [basis(x) for x in range(PILOTS)]


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def forward(pilots, d0):
    """Taps t = 0 .. 15 of one antenna's pilots, each (hI, hQ)."""
    taps = []
    for t in range(TAPS):
        d = d0 + t
        acc_i = 0
        acc_q = 0
        for m in range(PILOTS):
            c, s = BASIS[(m * d) % PILOTS]
            hi, hq = pilots[m]
            acc_i += (hi * c - hq * s) >> 15
            acc_q += (hi * s + hq * c) >> 15
        assert -(1 << 23) <= acc_i < (1 << 23) and -(1 << 23) <= acc_q < (1 << 23)
        taps.append((acc_i >> 8, acc_q >> 8))
    return taps


def back(taps, d0):
    """Power per pilot from the taps."""
    power = []
    for m in range(PILOTS):
        b_i = 0
        b_q = 0
        for t in range(TAPS):
            c, s = BASIS[(m * (d0 + t)) % PILOTS]
            tap_i, tap_q = taps[t]
            b_i += (tap_i * c + tap_q * s) >> 15
            b_q += (tap_q * c - tap_i * s) >> 15
        b_i = saturate(b_i, 16)
        b_q = saturate(b_q, 16)
        power.append(min((b_i * b_i + b_q * b_q) >> 6, 65535))
    return power


def project(pilots, d0):
    return back(forward(pilots, d0), d0)


def passes(lanes):
    return math.ceil(32 / lanes)


def combination(n):
    """Carrier, neighbor, port and antenna of combination n."""
    return n >> 4, (n >> 3) & 1, (n >> 2) & 1, n & 3


def estimate(pilots, enables, windows):
    """Powers of a symbol, power[u][m][a] for map u = 4c + 2j + p, None for maps not written.

    pilots[c] is the extractor's output for carrier c, enables[c][j] and windows[c][j]
    come from that carrier's snapshot.
    """
    power = [None] * 8
    for n in range(32):
        c, j, p, a = combination(n)
        if not enables[c][j]:
            continue
        u = 4 * c + 2 * j + p
        if power[u] is None:
            power[u] = [[0] * 4 for _ in range(PILOTS)]
        column = [pilots[c][j][p][m][a] for m in range(PILOTS)]
        for m, pw in enumerate(project(column, windows[c][j])):
            power[u][m][a] = pw
    return power
