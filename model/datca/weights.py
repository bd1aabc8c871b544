"""LLR weight per layer from the gain, the interference and the noise register."""

from tables import WEIGHT

UNITY = 255


def log8(value):
    """LOG(v) = 8e + f in eighths of an octave, for v > 0."""
    e = value.bit_length() - 1
    f = ((value << 3) >> e) & 7
    return 8 * e + f


def layer_weight(gain, interference, invn, erase):
    if gain == 0 or interference == 0:
        return UNITY
    level = log8(gain) - 48 + log8(interference) + invn
    if level >= erase:
        return 0
    if level < -32:
        return UNITY
    return WEIGHT[min(level + 32, 63)]


def interference(powermap, carrier, hit, port, m):
    """Sum over the hitting neighbors of the antenna mean, where the map is valid."""
    total = 0
    for j in range(2):
        u = 4 * carrier + 2 * j + port[j]
        if hit[j] and powermap.valid[u]:
            total += powermap.mean(u, m)
    return total


def element_weights(gain, total, invn, erase):
    return [layer_weight(gain, total, invn[y], erase) for y in range(4)]
