# Literal codeword decoder for cross-checking

# GF(64) with p(x) = x^6 + x + 1
EXP = [0] * 126
LOG = [0] * 64
value = 1
for power in range(63):
    EXP[power] = value
    EXP[power + 63] = value
    LOG[value] = power
    value <<= 1
    if value & 0x40:
        value ^= 0b1000011


def gf_multiply(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def gf_inverse(a):
    return EXP[(63 - LOG[a]) % 63]


def evaluate(bits, element):
    """Value of sum c[j] x^(62-j) at a field element."""
    total = 0
    for j in range(63):
        if bits[j]:
            total ^= EXP[(LOG[element] * (62 - j)) % 63]
    return total


def peterson(bits, t):
    """Bounded-distance decoding of bits[0..62] by Peterson's method.

    Returns the error positions (0..62) or None when no codeword lies within
    distance t.
    """
    alpha = EXP[1]
    s1 = evaluate(bits, alpha)
    if t == 1:
        if s1 == 0:
            return []
        return [62 - LOG[s1]]
    s3 = evaluate(bits, EXP[3])
    if s1 == 0:
        return [] if s3 == 0 else None
    s1_cubed = gf_multiply(s1, gf_multiply(s1, s1))
    if s3 == s1_cubed:
        return [62 - LOG[s1]]
    sigma2 = gf_multiply(s3, gf_inverse(s1)) ^ gf_multiply(s1, s1)
    # locator 1 + s1 x + sigma2 x^2, roots are inverse error locators
    positions = []
    for power in range(63):
        x = EXP[power]
        if 1 ^ gf_multiply(s1, x) ^ gf_multiply(sigma2, gf_multiply(x, x)) == 0:
            locator = gf_inverse(x)
            positions.append(62 - LOG[locator])
    if len(positions) != 2:
        return None
    return positions


def decode_codeword(r, code_selection, alpha, beta):
    """Step-by-step decoding of one codeword."""
    t = 1 if code_selection & 1 else 2

    # input
    z = [1 if v < 0 else 0 for v in r]
    reliability = [abs(v) for v in r]

    # least reliable positions
    order = sorted(range(64), key=lambda j: (reliability[j], j))
    q = order[:4]

    # candidates
    candidates = []
    for p in range(16):
        y = list(z)
        for i in range(4):
            if (p >> i) & 1:
                y[q[i]] ^= 1
        errors = peterson(y, t)
        if errors is None:
            candidates.append(None)
            continue
        c = list(y)
        for position in errors:
            c[position] ^= 1
        c[63] = sum(c[:63]) % 2
        candidates.append(c)

    # metrics
    metrics = []
    for c in candidates:
        if c is None:
            metrics.append(None)
        else:
            metrics.append(sum(reliability[j] for j in range(64) if c[j] != z[j]))

    valid = [p for p in range(16) if candidates[p] is not None]
    if not valid:
        return {"decision": z, "w": [0] * 64, "extrinsic": [0] * 64, "q": q,
                "candidates": candidates, "metrics": metrics}

    # decision
    best = min(valid, key=lambda p: (metrics[p], p))
    d = candidates[best]
    md = metrics[best]

    # soft output
    w = []
    for j in range(64):
        others = [metrics[p] for p in valid if candidates[p][j] != d[j]]
        s = 1 if d[j] == 0 else -1
        if others:
            w.append(s * (min(others) - md) - r[j])
        else:
            w.append(s * beta)

    # extrinsic
    extrinsic = []
    for value in w:
        scaled = (alpha * value + 64) // 128
        extrinsic.append(max(-7, min(7, scaled)))
    return {"decision": d, "w": w, "extrinsic": extrinsic, "q": q,
            "candidates": candidates, "metrics": metrics}
