"""Averaged interference power per map, pilot and antenna."""

MAPS = 8
PILOTS = 200


class PowerMap:
    def __init__(self):
        # SRAM contents are never reset; None marks a word that no estimation wrote.
        self.words = [[None] * PILOTS for _ in range(MAPS)]
        self.valid = [False] * MAPS

    def reset(self):
        self.valid = [False] * MAPS

    def update(self, power, enables, shift, clear):
        """Apply one estimation: power[u] from estimate(), enables[c][j] from the snapshots."""
        if clear:
            self.valid = [False] * MAPS

        for u in range(MAPS):
            if power[u] is None:
                continue
            for m in range(PILOTS):
                old = self.words[u][m]
                new = []
                for a in range(4):
                    pw = power[u][m][a]
                    if self.valid[u]:
                        new.append(old[a] + ((pw - old[a]) >> shift))
                    else:
                        new.append(pw)
                self.words[u][m] = new

        for u in range(MAPS):
            c, j = u >> 2, (u >> 1) & 1
            self.valid[u] = bool(enables[c][j])

    def mean(self, u, m):
        word = self.words[u][m]
        return (word[0] + word[1] + word[2] + word[3]) >> 2
