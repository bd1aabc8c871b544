"""Least-squares pilot estimates of one carrier symbol."""

from .gold import reference, PILOTS
from .tones import port_offset, LTE_TONES

ANTENNAS = 4


def signed(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def unpack_tone(data):
    """fft_data as four (I, Q) pairs, antenna 0 in the low bits."""
    return [(signed(data >> (32 * a), 16), signed(data >> (32 * a + 16), 16)) for a in range(ANTENNAS)]


def pack_tone(antennas):
    data = 0
    for a, (i, q) in enumerate(antennas):
        data |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * a)
    return data


def least_squares(y, r):
    """Y conj(r) / 2 with the arithmetic shift. The sum is cut to 16 bits, which only
    an input of -32768 on both components can overflow."""
    (yi, yq), (ri, rq) = y, r
    hi = (ri * yi + rq * yq) >> 1
    hq = (ri * yq - rq * yi) >> 1
    return signed(hi, 16), signed(hq, 16)


def extract(tones, pcis, enables, ns, l):
    """Pilots of one carrier symbol from its 1200 tones (each four (I, Q) pairs).

    Returns pilots[j][p][m][a] = (hI, hQ) for every enabled neighbor j, None otherwise.
    """
    assert len(tones) == LTE_TONES
    pilots = [None, None]
    for j in range(2):
        if not enables[j]:
            continue
        r = reference(pcis[j], ns, l)
        pilots[j] = []
        for p in range(2):
            offset = port_offset(p, l, pcis[j] % 6)
            port = []
            for m in range(PILOTS):
                y = tones[6 * m + offset]
                port.append([least_squares(y[a], r[m]) for a in range(ANTENNAS)])
            pilots[j].append(port)
    return pilots


def store_word(pilots, j, p, q, m):
    """Pilot store word of SRAM 8c + 4j + 2p + q at address m."""
    word = 0
    for half in range(2):
        hi, hq = pilots[j][p][m][2 * q + half]
        word |= ((hi & 0xFFFF) | ((hq & 0xFFFF) << 16)) << (32 * half)
    return word
