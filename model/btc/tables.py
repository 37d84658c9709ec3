# Decoder table sets

from dataclasses import dataclass, field

RESET_ALPHA = (40, 40, 48, 56, 64, 72, 80, 80)
RESET_BETA = (24, 32, 40, 48, 56, 64, 72, 80)
RESET_CODE = 0b10
TABLE_BYTES = 33


@dataclass
class TableSet:
    """alpha(h) and beta(h) of both levels and the code selection bits.

    Index 0 of alpha and beta is level 1, index 1 level 2. Bit 0 of code is
    the level-1 selection and bit 1 the level-2 selection.
    """

    alpha: list = field(default_factory=lambda: [list(RESET_ALPHA), list(RESET_ALPHA)])
    beta: list = field(default_factory=lambda: [list(RESET_BETA), list(RESET_BETA)])
    code: int = RESET_CODE

    def level(self, level):
        """alpha, beta and code selection of level 0 (level 1) or 1 (level 2)."""
        return self.alpha[level], self.beta[level], (self.code >> level) & 1

    def to_bytes(self):
        """Entries in configuration address order, 0x00 to 0x20."""
        self.validate()
        entries = []
        entries += self.alpha[0] + self.alpha[1]
        entries += [value & 0x7F for value in self.beta[0] + self.beta[1]]
        entries.append(self.code & 0b11)
        return [int(value) & 0xFF for value in entries]

    @classmethod
    def from_bytes(cls, entries):
        entries = [int(value) for value in entries]
        if len(entries) != TABLE_BYTES:
            raise ValueError(f"a table set has {TABLE_BYTES} entries")
        return cls(alpha=[entries[0:8], entries[8:16]],
                   beta=[[value & 0x7F for value in entries[16:24]], [value & 0x7F for value in entries[24:32]]],
                   code=entries[32] & 0b11)

    def validate(self):
        for level in range(2):
            if len(self.alpha[level]) != 8 or len(self.beta[level]) != 8:
                raise ValueError("alpha and beta need 8 entries per level")
            if not all(0 <= value <= 255 for value in self.alpha[level]):
                raise ValueError("alpha is 8 bits unsigned")
            if not all(0 <= value <= 127 for value in self.beta[level]):
                raise ValueError("beta is 7 bits unsigned")
        if not 0 <= self.code <= 3:
            raise ValueError("code selection is 2 bits")
        return self
