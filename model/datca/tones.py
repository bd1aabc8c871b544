"""Symbol tags, the LTE/NR tone map and the CRS hit decode."""

CRS_SYMBOLS = (0, 4, 7, 11)
TAGS = 140
LTE_TONES = 1200
NR_TONES = 1272
DEFAULT_DC = 636


def tag_index(subframe, symbol):
    return 14 * subframe + symbol


def tag_fields(tag):
    return tag // 14, tag % 14


def is_later(a, b):
    return 1 <= (a - b) % TAGS <= 69


def is_crs(symbol):
    return symbol in CRS_SYMBOLS


def slot(subframe, symbol):
    """LTE slot ns and symbol l within the slot of a CRS symbol."""
    return 2 * subframe + (1 if symbol >= 7 else 0), symbol % 7


def lte_index(tone, dc):
    """LTE index k of an NR tone, or None where the tone can't be hit."""
    if tone < dc:
        k = tone - dc + 600
        return k if k >= 0 else None
    if tone > dc:
        k = tone - dc + 599
        return k if k <= 1199 else None
    return None


def nr_tone(k, dc):
    return k + dc - 600 if k < 600 else k + dc - 599


def port_offset(port, l, vshift):
    v = (0, 3) if l == 0 else (3, 0)
    return (v[port] + vshift) % 6


def decode(tone, dc, l, enables, vshifts):
    """Hit flags, ports and pilot index of an element, as written into its entry."""
    hit = [0, 0]
    port = [0, 0]
    k = lte_index(tone, dc)
    if k is None:
        return hit, port, 0

    for j in range(2):
        if not enables[j]:
            continue
        for p in range(2):
            if k % 6 == port_offset(p, l, vshifts[j]):
                hit[j] = 1
                port[j] = p
    return hit, port, k // 6
