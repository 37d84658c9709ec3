# Extended BCH component codes

import numpy as np

LENGTH = 64
BCH_LENGTH = 63
PRIMITIVE = 0b1000011
M1 = 0b1000011
M3 = 0b1010111


def poly_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        b >>= 1
    return product


def poly_mod(a, modulus):
    degree = modulus.bit_length() - 1
    while a.bit_length() - 1 >= degree:
        a ^= modulus << (a.bit_length() - 1 - degree)
    return a


class ExtendedBch:
    """Extended binary BCH code of length 64 with bounded-distance decoding.

    Bit c[j] of a codeword, j from 0 to 62, is the coefficient of x^(62-j),
    and c[63] is the even overall parity.
    """

    def __init__(self, name, generator, t):
        self.name = name
        self.generator = generator
        self.t = t
        self.parity_bits = generator.bit_length() - 1
        self.k = BCH_LENGTH - self.parity_bits

        # syndrome column of each position, position 63 outside the BCH code
        self.columns = np.zeros(LENGTH, dtype=np.int64)
        for j in range(BCH_LENGTH):
            self.columns[j] = poly_mod(1 << (62 - j), generator)

        # error patterns of weight up to t by syndrome
        size = 1 << self.parity_bits
        self.correctable = np.zeros(size, dtype=bool)
        self.error_positions = np.full((size, max(t, 1)), -1, dtype=np.int64)
        self.correctable[0] = True
        for first in range(BCH_LENGTH):
            self._add_pattern((first,))
            if t >= 2:
                for second in range(first + 1, BCH_LENGTH):
                    self._add_pattern((first, second))

    def _add_pattern(self, positions):
        syndrome = 0
        for position in positions:
            syndrome ^= int(self.columns[position])
        if self.correctable[syndrome]:
            raise ValueError(f"{self.name}: syndrome {syndrome:#x} is not unique")
        self.correctable[syndrome] = True
        for slot, position in enumerate(positions):
            self.error_positions[syndrome, slot] = position

    def syndrome(self, bits):
        bits = np.asarray(bits, dtype=np.int64)
        return int(np.bitwise_xor.reduce(bits[:BCH_LENGTH] * self.columns[:BCH_LENGTH]))

    def encode(self, info):
        info = [int(bit) & 1 for bit in info]
        if len(info) != self.k:
            raise ValueError(f"{self.name} takes {self.k} information bits")
        message = 0
        for bit in info:
            message = (message << 1) | bit
        remainder = poly_mod(message << self.parity_bits, self.generator)
        parity = [(remainder >> (self.parity_bits - 1 - i)) & 1 for i in range(self.parity_bits)]
        codeword = info + parity
        codeword.append(sum(codeword) & 1)
        return np.array(codeword, dtype=np.uint8)

    def decode(self, bits):
        """Bounded-distance decoding of bits[0..62].

        Returns the extended codeword within distance t, or None when there
        is none.
        """
        word = np.array(bits, dtype=np.uint8)[:LENGTH].copy()
        syndrome = self.syndrome(word)
        if not self.correctable[syndrome]:
            return None
        for position in self.error_positions[syndrome]:
            if position >= 0:
                word[position] ^= 1
        word[63] = int(word[:BCH_LENGTH].sum()) & 1
        return word


BCH_64_51 = ExtendedBch("BCH(64,51)", poly_multiply(M1, M3), 2)
BCH_64_57 = ExtendedBch("BCH(64,57)", M1, 1)


def code_for_selection(selection):
    """Component code of a code selection bit: 0 for t = 2, 1 for t = 1."""
    return BCH_64_57 if selection & 1 else BCH_64_51
