"""Gold sequence and CRS reference of TS 36.211, sections 6.10.1.1 and 7.2."""

NC = 1600
PILOT_OFFSET = 10
PILOTS = 200


def gold(c_init, length, start=0):
    """c(n) for n = start .. start + length - 1 by direct iteration of x1 and x2."""
    steps = NC + start + length
    x1 = [0] * (steps + 31)
    x2 = [0] * (steps + 31)
    x1[0] = 1
    for i in range(31):
        x2[i] = (c_init >> i) & 1

    for n in range(steps):
        x1[n + 31] = (x1[n + 3] + x1[n]) % 2
        x2[n + 31] = (x2[n + 3] + x2[n + 2] + x2[n + 1] + x2[n]) % 2

    return [(x1[n + NC] + x2[n + NC]) % 2 for n in range(start, start + length)]


def crs_c_init(pci, ns, l):
    return 1024 * (7 * (ns + 1) + l + 1) * (2 * pci + 1) + 2 * pci + 1


def advance(state, taps, steps):
    """Step a 31-bit register (bit i holds x(n + i)) by the given number of steps."""
    for _ in range(steps):
        feedback = 0
        for tap in taps:
            feedback ^= (state >> tap) & 1
        state = (state >> 1) | (feedback << 30)
    return state


X1_TAPS = (0, 3)
X2_TAPS = (0, 1, 2, 3)


def register_start(c_init):
    """x1 and x2 as the hardware holds them for pilot m = 0, that is after 1620 steps."""
    steps = NC + 2 * PILOT_OFFSET
    return advance(1, X1_TAPS, steps), advance(c_init, X2_TAPS, steps)


def reference(pci, ns, l):
    """r(m) for m = 0 .. 199 as (rI, rQ) pairs of +1 and -1."""
    bits = gold(crs_c_init(pci, ns, l), 2 * PILOTS, 2 * PILOT_OFFSET)
    return [(1 - 2 * bits[2 * m], 1 - 2 * bits[2 * m + 1]) for m in range(PILOTS)]
