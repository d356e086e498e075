# Slice model

from irc_engine_model import ash, engine, rsh, sat

SLOTS = 256
STATUS_PASSED = 0
STATUS_NULLED = 1
STATUS_ERASED = 2
PAIRS = ((1, 0), (2, 0), (2, 1), (3, 0), (3, 1), (3, 2))


def products(y):
    """Return the 16 exact products P_v of y y^H in slot value order."""
    values = [i * i + q * q for i, q in y]
    for a, b in PAIRS:
        ia, qa = y[a]
        ib, qb = y[b]
        values += [ia * ib + qa * qb, qa * ib - ia * qb]
    return values


def covariance_update(r, y, forget_shift):
    """Return (R', P) for stored values r (zeros when the slot is not valid)."""
    shift = max(forget_shift, 1)
    exact = products(y)
    updated = []
    for old, product in zip(r, exact):
        sample = sat(rsh(product, 14), 16)
        updated.append(sat(old + rsh(sample - old, shift), 16))
    return updated, exact


def power(exact):
    """Return (p, p_f) from the diagonal products."""
    total = exact[0] + exact[1] + exact[2] + exact[3]
    return total, total >> 10


def floor_fields(word):
    return word & 0xFFFFFF, (word >> 24) & 0xF, (word >> 28) & 0xF


def floor_word(floor, count, history):
    return (floor & 0xFFFFFF) | (count << 24) | (history << 28)


def floor_step(difference, floor_shift):
    """Return the floor's step, a rise rounded up so that the floor moves toward any higher power."""
    if difference > 0:
        return -ash(-difference, floor_shift)
    return ash(difference, floor_shift)


def floor_update(word, valid, power_floored, flag_ratio, erase_ratio, floor_shift):
    """Return (new word, flagged, erase_power) for the slot's floor word."""
    if not valid:
        return floor_word(power_floored, 1, 0), False, False
    floor, count, history = floor_fields(word)
    flagged = 16 * power_floored > floor * flag_ratio
    erase_power = 16 * power_floored > floor * erase_ratio
    if not flagged or history == 0xF:
        floor = floor + floor_step(power_floored - floor, floor_shift)
    history = ((history << 1) | int(flagged)) & 0xF
    return floor_word(floor, min(count + 1, 15), history), flagged, erase_power


class SliceConfig:
    """Configuration fields a slice captures with each candidate."""

    def __init__(self, flag_ratio=0x040, erase_ratio=0x640, sigma2=0x0010, pivot_min=0,
                 forget_shift=4, floor_shift=4, warmup=4):
        self.flag_ratio = flag_ratio
        self.erase_ratio = erase_ratio
        self.sigma2 = sigma2
        self.pivot_min = pivot_min
        self.forget_shift = forget_shift
        self.floor_shift = floor_shift
        self.warmup = warmup


class CandidateResult:

    def __init__(self, status, data, seeded, flagged, erase_power, pivot_fail, count, engine_result):
        self.status = status
        self.data = data
        self.seeded = seeded
        self.flagged = flagged
        self.erase_power = erase_power
        self.pivot_fail = pivot_fail
        self.count = count
        self.engine = engine_result


def candidate_step(r, word, valid, y, config):
    """Run one candidate on its slot and return (R', floor word', CandidateResult)."""
    if not valid:
        r = [0] * 16
        word = 0
    updated, exact = covariance_update(r, y, config.forget_shift)
    _, power_floored = power(exact)
    new_word, flagged, erase_power = floor_update(word, valid, power_floored, config.flag_ratio,
                                                  config.erase_ratio, config.floor_shift)
    count = (new_word >> 24) & 0xF

    # Run the engine on valid slots only
    engine_result = engine(updated, y, config.sigma2, config.pivot_min) if valid else None
    pivot_fail = engine_result.pivot_fail if engine_result else False

    # Select
    if not valid or not flagged:
        status, data = STATUS_PASSED, list(y)
    elif erase_power or pivot_fail or count < config.warmup:
        status, data = STATUS_ERASED, [(0, 0)] * 4
    else:
        status, data = STATUS_NULLED, list(engine_result.y_out)
    result = CandidateResult(status, data, not valid, flagged, erase_power, pivot_fail, count, engine_result)
    return updated, new_word, result


class Slice:
    """Slot valid bits and memories of one slice, in pipeline order."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.valid = [False] * SLOTS
        self.covariance = {}
        self.floor = {}

    def clear(self, clear_all, window):
        if clear_all:
            self.valid = [False] * SLOTS
        else:
            for slot in range(4 * window, 4 * window + 4):
                self.valid[slot] = False

    def candidate(self, slot, y, config):
        valid = self.valid[slot]
        r = self.covariance.get(slot, [0] * 16)
        word = self.floor.get(slot, 0)
        updated, new_word, result = candidate_step(r, word, valid, y, config)
        self.covariance[slot] = updated
        self.floor[slot] = new_word
        self.valid[slot] = True
        return result
