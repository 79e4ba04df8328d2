"""One half-iteration of Chase-Pyndiah decoding on a 256-position codeword."""

import numpy as np

from . import gf

LOCATOR = np.array(gf.LOCATOR, dtype=np.int64)
LOCATOR_CUBE = np.array(gf.LOCATOR_CUBE, dtype=np.int64)
NO_COMPETITOR = 1 << 20


# Nibble helpers

def nibble_value(nibble):
    """Signed value of 4-bit sign-magnitude nibbles (array or int)."""
    nibble = np.asarray(nibble, dtype=np.int64)
    magnitude = nibble & 7
    return np.where(nibble & 8, -magnitude, magnitude)


def value_nibble(value):
    """Sign-magnitude nibble with sign 0 for zero."""
    value = np.asarray(value, dtype=np.int64)
    return np.where(value < 0, 8 | (-value), value).astype(np.uint8)


def split_chunks(chunks):
    """16 chunk words (engine lane order) to ch and ext nibbles of 256 positions."""
    data = b"".join(int(word).to_bytes(16, "little") for word in chunks)
    pairs = np.frombuffer(data, dtype=np.uint8)
    return pairs >> 4, pairs & 15


def join_chunks(channel, extrinsic):
    pairs = ((np.asarray(channel, dtype=np.uint8) << 4) | np.asarray(extrinsic, dtype=np.uint8)).astype(np.uint8)
    raw = pairs.tobytes()
    return [int.from_bytes(raw[16 * j:16 * j + 16], "little") for j in range(16)]


# Reliability unit

def reliability_arrays(channel, extrinsic, nlrp):
    channel = np.asarray(channel, dtype=np.int64)
    total = nibble_value(channel) + nibble_value(extrinsic)
    hard = np.where(total < 0, 1, np.where(total > 0, 0, (channel >> 3) & 1))
    magnitude = np.abs(total)

    # stable sort keeps ties in position order
    order = np.argsort(magnitude, kind="stable")[:nlrp + 1]

    ones = hard[:255] == 1
    s1 = int(np.bitwise_xor.reduce(LOCATOR[:255][ones])) if ones.any() else 0
    s3 = int(np.bitwise_xor.reduce(LOCATOR_CUBE[:255][ones])) if ones.any() else 0
    parity = int(hard.sum() & 1)
    return {
        "lrp_pos": [int(q) for q in order],
        "lrp_mag": [int(magnitude[q]) for q in order],
        "s1": s1,
        "s3": s3,
        "par": parity,
        "hard": hard,
        "mag": magnitude,
    }


def reliability(chunks, nlrp):
    channel, extrinsic = split_chunks(chunks)
    summary = reliability_arrays(channel, extrinsic, nlrp)
    summary["hard"] = [int(bit) for bit in summary["hard"]]
    summary["mag"] = [int(value) for value in summary["mag"]]
    return summary


# Hard decoder

def hard_decode(s1, s3, par):
    """Valid flag and error positions of the extended two-error decoder."""
    if s1 == 0:
        if s3 != 0:
            return False, []
        if par == 0:
            return True, []
        return True, [255]

    s1_cube = gf.cube(s1)
    if s3 == s1_cube:
        first = gf.position(s1)
        if par == 1:
            return True, [first]
        return True, [first, 255]

    k = 1 ^ gf.div(s3, s1_cube)
    if gf.trace(k) == 1:
        return False, []
    if par == 1:
        return False, []
    root = gf.solve_quadratic(k)
    first = gf.position(gf.mul(s1, root))
    second = gf.position(gf.mul(s1, root ^ 1))
    return True, sorted([first, second])


# Test-pattern unit and metric

def candidates(summary, nlrp):
    positions = summary["lrp_pos"]
    magnitudes = summary["lrp_mag"]
    next_magnitude = magnitudes[nlrp]
    known = dict(zip(positions, magnitudes))
    result = []
    for k in range(1 << nlrp):
        s1 = summary["s1"]
        s3 = summary["s3"]
        parity = summary["par"]
        pattern = set()
        for i in range(nlrp):
            if (k >> i) & 1:
                q = positions[i]
                s1 ^= gf.LOCATOR[q]
                s3 ^= gf.LOCATOR_CUBE[q]
                parity ^= 1
                pattern.add(q)
        valid, errors = hard_decode(s1, s3, parity)
        if not valid:
            result.append({"k": k, "ok": False, "e": [], "flips": pattern, "metric": None})
            continue
        flips = pattern ^ set(errors)
        metric = sum(known.get(q, next_magnitude) for q in flips)
        result.append({"k": k, "ok": True, "e": errors, "flips": flips, "metric": metric})
    return result


# Selection unit

def scaled_round(alpha, delta):
    """round(alpha delta / 16), ties away from zero."""
    product = np.asarray(alpha * delta, dtype=np.int64)
    return np.sign(product) * ((np.abs(product) + 8) // 16)


def extrinsic_value(metric_competitor, metric_decision, own_term, in_decision, decision_sign, alpha, beta):
    """New ext of one position as a signed integer; metric_competitor None means no competitor."""
    if metric_competitor is None:
        value = beta * decision_sign
    else:
        if in_decision:
            delta = metric_competitor - metric_decision + own_term
        else:
            delta = metric_competitor - metric_decision - own_term
        value = decision_sign * int(scaled_round(alpha, delta))
    return max(-7, min(7, value))


def decide(summary, table, nlrp, alpha, beta):
    """New ext nibbles of 256 positions and the failed flag."""
    valid = [entry for entry in table if entry["ok"]]
    if not valid:
        return np.zeros(256, dtype=np.uint8), True

    decision = min(valid, key=lambda entry: (entry["metric"], entry["k"]))
    decision_flips = decision["flips"]
    metric_decision = decision["metric"]

    # least competitor metric, only where some valid candidate differs
    competitor = np.full(256, NO_COMPETITOR, dtype=np.int64)
    for entry in valid:
        for q in entry["flips"] ^ decision_flips:
            if entry["metric"] < competitor[q]:
                competitor[q] = entry["metric"]

    own_term = np.full(256, summary["lrp_mag"][nlrp], dtype=np.int64)
    own_term[summary["lrp_pos"]] = summary["lrp_mag"]

    in_decision = np.zeros(256, dtype=bool)
    in_decision[list(decision_flips)] = True
    decision_bit = np.asarray(summary["hard"], dtype=np.int64) ^ in_decision
    decision_sign = 1 - 2 * decision_bit

    delta = np.where(in_decision,
                     competitor - metric_decision + own_term,
                     competitor - metric_decision - own_term)
    scaled = decision_sign * scaled_round(alpha, delta)
    value = np.where(competitor == NO_COMPETITOR, beta * decision_sign, scaled)
    value = np.clip(value, -7, 7)
    return value_nibble(value), False


def decode_values(channel, extrinsic, nlrp, alpha, beta):
    """ch and ext nibble arrays of one codeword to new ext nibbles and the failed flag."""
    summary = reliability_arrays(channel, extrinsic, nlrp)
    table = candidates(summary, nlrp)
    return decide(summary, table, nlrp, alpha, beta)


def half_iteration(chunks, nlrp, alpha, beta):
    channel, extrinsic = split_chunks(chunks)
    new_extrinsic, failed = decode_values(channel, extrinsic, nlrp, alpha, beta)
    return join_chunks(channel, new_extrinsic), failed
