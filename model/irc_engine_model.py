# Factor-and-solve engine model

STAGES = ("F1", "F2", "S")
STAGE_MULTIPLIES = {"F1": 44, "F2": 28, "S": 36}
STAGE_MULTIPLIERS = {
    5: {"F1": 2, "F2": 1, "S": 2},
    6: {"F1": 2, "F2": 2, "S": 2},
    7: {"F1": 3, "F2": 2, "S": 2},
}
OPERAND_BITS = 18


def rsh(value, shift):
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def ash(value, shift):
    return value >> shift


def sat(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


class EngineError(ArithmeticError):
    pass


def multiply(left, right, name=None, trace=None):
    """Multiply two 18-bit signed operands exactly."""
    limit = 1 << (OPERAND_BITS - 1)
    if not (-limit <= left < limit and -limit <= right < limit):
        raise EngineError(f"operand outside 18 bits in {name}: {left} * {right}")
    if trace is not None:
        trace.append(name)
    return left * right


# Reciprocal

def recip_steps(pivot, index=0, trace=None):
    """Return every intermediate of recip(D) for pivot D_index."""
    clamped = min(max(pivot, 1), (1 << 17) - 1)
    exponent = clamped.bit_length() - 1
    mantissa = clamped << (16 - exponent)
    table_index = (mantissa >> 10) & 0x3F
    divisor = 129 + 2 * table_index
    seed = ((1 << 24) + divisor) // (2 * divisor)
    product = multiply(mantissa, seed, f"recip{index}.m*x0", trace)
    correction = sat(rsh((1 << 33) - product, 16), 18)
    x1 = sat(rsh(multiply(seed, correction, f"recip{index}.x0*u", trace), 16), 18)
    return {"dc": clamped, "e": exponent, "m": mantissa, "idx": table_index, "x0": seed,
            "t": product, "u": correction, "x1": x1}


def recip(pivot):
    steps = recip_steps(pivot)
    return steps["x1"], steps["e"]


def divide(value, x1, exponent, name=None, trace=None):
    """Return q(W) = W / D in Q2.15 from recip(D) = (x1, e)."""
    return sat(rsh(multiply(value, x1, name, trace), 1 + exponent), 18)


# Complex products as named real multiplies

def _name(value, part):
    return f"{value}{part}"


def _product(group, left, right, a, b, trace, conjugate_left=False, conjugate_right=False):
    """Return the exact real and imaginary sums of one complex product."""
    are, aim = a
    bre, bim = b
    rr = multiply(are, bre, f"{group}.{left}re*{right}re", trace)
    ii = multiply(aim, bim, f"{group}.{left}im*{right}im", trace)
    ri = multiply(are, bim, f"{group}.{left}re*{right}im", trace)
    ir = multiply(aim, bre, f"{group}.{left}im*{right}re", trace)
    if conjugate_right:
        return rr + ii, ir - ri
    if conjugate_left:
        return rr + ii, ri - ir
    return rr - ii, ri + ir


def _real_of_conj_product(group, left, right, a, b, trace):
    """Return Re(conj(a) b) from two real multiplies."""
    return (multiply(a[0], b[0], f"{group}.{left}re*{right}re", trace)
            + multiply(a[1], b[1], f"{group}.{left}im*{right}im", trace))


def _sub_round(minuend, total, shift):
    return sat(minuend - rsh(total, shift), 18)


def _sub_round_complex(minuend, total, shift):
    return (_sub_round(minuend[0], total[0], shift), _sub_round(minuend[1], total[1], shift))


def _add(*terms):
    return (sum(term[0] for term in terms), sum(term[1] for term in terms))


class EngineResult:
    """Every intermediate of one factor-and-solve, keyed as in the arithmetic."""

    def __init__(self):
        self.a = {}
        self.d = [0] * 4
        self.recip = [None] * 4
        self.l = {}
        self.w21 = self.w31 = self.w32 = None
        self.z = [None] * 4
        self.s = [0] * 4
        self.w = [None] * 4
        self.v = [None] * 4
        self.y_out = [None] * 4
        self.pivot_fail = False
        self.multiplies = []

    @property
    def x1(self):
        return [steps["x1"] for steps in self.recip]

    @property
    def e(self):
        return [steps["e"] for steps in self.recip]


def engine(r, y, sigma2, pivot_min):
    """Factor A = R' + sigma2 I as L D L^H and return sigma2 A^-1 y.

    r: 16 covariance values v0..v15 (16-bit signed), y: 4 antennas as (I, Q),
    sigma2 and pivot_min: 16-bit unsigned.
    """
    result = EngineResult()
    trace = result.multiplies

    # Form A
    a = result.a
    for i in range(4):
        a[f"{i}{i}"] = r[i] + sigma2
    for key, value in (("10", 4), ("20", 6), ("21", 8), ("30", 10), ("31", 12), ("32", 14)):
        a[key] = (r[value], r[value + 1])

    # Factor column 0 (F1)
    d = result.d
    d[0] = a["00"]
    result.recip[0] = recip_steps(d[0], 0, trace)
    x1, e = result.recip[0]["x1"], result.recip[0]["e"]
    l = result.l
    for i in (1, 2, 3):
        l[f"{i}0"] = tuple(divide(a[f"{i}0"][part], x1, e, f"L{i}0.A{i}0{name}*x1_0", trace)
                           for part, name in ((0, "re"), (1, "im")))

    # Factor column 1 (F1)
    d[1] = _sub_round(a["11"], _real_of_conj_product("D1", "L10", "A10", l["10"], a["10"], trace), 15)
    result.recip[1] = recip_steps(d[1], 1, trace)
    result.w21 = _sub_round_complex(
        a["21"], _product("W21", "L20", "A10", l["20"], a["10"], trace, conjugate_right=True), 15)
    result.w31 = _sub_round_complex(
        a["31"], _product("W31", "L30", "A10", l["30"], a["10"], trace, conjugate_right=True), 15)
    x1, e = result.recip[1]["x1"], result.recip[1]["e"]
    for key, source, value in (("21", "W21", result.w21), ("31", "W31", result.w31)):
        l[key] = tuple(divide(value[part], x1, e, f"L{key}.{source}{name}*x1_1", trace)
                       for part, name in ((0, "re"), (1, "im")))

    # Substitute forward through column 1 (F1)
    z = result.z
    z[0] = y[0]
    z[1] = _sub_round_complex(y[1], _product("z1", "L10", "z0", l["10"], z[0], trace), 15)
    z[2] = _sub_round_complex(y[2], _add(_product("z2", "L20", "z0", l["20"], z[0], trace),
                                         _product("z2", "L21", "z1", l["21"], z[1], trace)), 15)
    z3_partial = _add(_product("z3", "L30", "z0", l["30"], z[0], trace),
                      _product("z3", "L31", "z1", l["31"], z[1], trace))

    # Factor columns 2 and 3 (F2)
    d[2] = _sub_round(a["22"], _real_of_conj_product("D2", "L20", "A20", l["20"], a["20"], trace)
                      + _real_of_conj_product("D2", "L21", "W21", l["21"], result.w21, trace), 15)
    result.recip[2] = recip_steps(d[2], 2, trace)
    result.w32 = _sub_round_complex(
        a["32"], _add(_product("W32", "L30", "A20", l["30"], a["20"], trace, conjugate_right=True),
                      _product("W32", "L31", "W21", l["31"], result.w21, trace, conjugate_right=True)), 15)
    x1, e = result.recip[2]["x1"], result.recip[2]["e"]
    l["32"] = tuple(divide(result.w32[part], x1, e, f"L32.W32{name}*x1_2", trace)
                    for part, name in ((0, "re"), (1, "im")))
    d[3] = _sub_round(a["33"], _real_of_conj_product("D3", "L30", "A30", l["30"], a["30"], trace)
                      + _real_of_conj_product("D3", "L31", "W31", l["31"], result.w31, trace)
                      + _real_of_conj_product("D3", "L32", "W32", l["32"], result.w32, trace), 15)
    result.recip[3] = recip_steps(d[3], 3, trace)
    z[3] = _sub_round_complex(y[3], _add(z3_partial, _product("z3", "L32", "z2", l["32"], z[2], trace)), 15)

    # Scale by sigma2 / D (S)
    for i in range(4):
        steps = result.recip[i]
        result.s[i] = sat(rsh(multiply(sigma2, steps["x1"], f"s{i}.sigma2*x1_{i}", trace), steps["e"]), 18)
    for i in range(4):
        result.w[i] = tuple(sat(rsh(multiply(z[i][part], result.s[i], f"w{i}.z{i}{name}*s{i}", trace), 16), 18)
                            for part, name in ((0, "re"), (1, "im")))

    # Substitute backward (S)
    v = result.v
    v[3] = result.w[3]
    v[2] = _sub_round_complex(result.w[2], _product("v2", "L32", "v3", l["32"], v[3], trace, conjugate_left=True), 15)
    v[1] = _sub_round_complex(result.w[1], _add(
        _product("v1", "L21", "v2", l["21"], v[2], trace, conjugate_left=True),
        _product("v1", "L31", "v3", l["31"], v[3], trace, conjugate_left=True)), 15)
    v[0] = _sub_round_complex(result.w[0], _add(
        _product("v0", "L10", "v1", l["10"], v[1], trace, conjugate_left=True),
        _product("v0", "L20", "v2", l["20"], v[2], trace, conjugate_left=True),
        _product("v0", "L30", "v3", l["30"], v[3], trace, conjugate_left=True)), 15)

    # Saturate output
    result.y_out = [(sat(value[0], 16), sat(value[1], 16)) for value in v]
    result.pivot_fail = any(pivot <= pivot_min for pivot in d)
    return result


# Word packing

def unpack_bin(data):
    """Split 128-bit bin data into four antennas (I, Q)."""
    antennas = []
    for antenna in range(4):
        i = (data >> (32 * antenna)) & 0xFFFF
        q = (data >> (32 * antenna + 16)) & 0xFFFF
        antennas.append((i - ((i & 0x8000) << 1), q - ((q & 0x8000) << 1)))
    return antennas


def pack_bin(antennas):
    data = 0
    for antenna, (i, q) in enumerate(antennas):
        data |= ((i & 0xFFFF) | ((q & 0xFFFF) << 16)) << (32 * antenna)
    return data


def unpack_covariance(word):
    """Split a 256-bit slot word into values v0..v15 (16-bit signed)."""
    values = []
    for index in range(16):
        value = (word >> (16 * index)) & 0xFFFF
        values.append(value - ((value & 0x8000) << 1))
    return values


def pack_covariance(values):
    word = 0
    for index, value in enumerate(values):
        word |= (value & 0xFFFF) << (16 * index)
    return word


def engine_word(covariance_word, bin_data, sigma2, pivot_min):
    """Return (y_out as 128-bit data, pivot_fail) for packed inputs."""
    result = engine(unpack_covariance(covariance_word), unpack_bin(bin_data), sigma2, pivot_min)
    return pack_bin(result.y_out), result.pivot_fail


# Multiply operations and their dependencies

def _complex_operations(stage, group, left, right, target, left_needs=None, right_needs=None, real_only=False):
    """Return the real multiplies of one complex product as (stage, name, produces, needs)."""
    left_needs = left_needs or left
    right_needs = right_needs or right
    pairs = [("re", "re", "re"), ("im", "im", "re")]
    if not real_only:
        pairs += [("re", "im", "im"), ("im", "re", "im")]
    operations = []
    for left_part, right_part, result_part in pairs:
        produced = target if real_only else f"{target}{result_part}"
        operations.append((stage, f"{group}.{left}{left_part}*{right}{right_part}", produced,
                           (f"{left_needs}{left_part}", f"{right_needs}{right_part}")))
    return operations


def _recip_operations(stage, index):
    return [(stage, f"recip{index}.m*x0", f"u{index}", (f"D{index}",)),
            (stage, f"recip{index}.x0*u", f"x1_{index}", (f"D{index}", f"u{index}"))]


def _divide_operations(stage, group, source, index):
    return [(stage, f"{group}.{source}{part}*x1_{index}", f"{group}{part}", (f"{source}{part}", f"x1_{index}"))
            for part in ("re", "im")]


def multiply_operations():
    """Return every engine real multiply as (stage, name, produces, needs) in program order."""
    operations = []

    # F1
    operations += _recip_operations("F1", 0)
    for i in (1, 2, 3):
        operations += _divide_operations("F1", f"L{i}0", f"A{i}0", 0)
    operations += _complex_operations("F1", "D1", "L10", "A10", "D1", real_only=True)
    operations += _recip_operations("F1", 1)
    operations += _complex_operations("F1", "W21", "L20", "A10", "W21")
    operations += _complex_operations("F1", "W31", "L30", "A10", "W31")
    operations += _divide_operations("F1", "L21", "W21", 1)
    operations += _divide_operations("F1", "L31", "W31", 1)
    operations += _complex_operations("F1", "z1", "L10", "z0", "z1")
    operations += _complex_operations("F1", "z2", "L20", "z0", "z2")
    operations += _complex_operations("F1", "z2", "L21", "z1", "z2")
    operations += _complex_operations("F1", "z3", "L30", "z0", "z3p")
    operations += _complex_operations("F1", "z3", "L31", "z1", "z3p")

    # F2
    operations += _complex_operations("F2", "D2", "L20", "A20", "D2", real_only=True)
    operations += _complex_operations("F2", "D2", "L21", "W21", "D2", real_only=True)
    operations += _recip_operations("F2", 2)
    operations += _complex_operations("F2", "W32", "L30", "A20", "W32")
    operations += _complex_operations("F2", "W32", "L31", "W21", "W32")
    operations += _divide_operations("F2", "L32", "W32", 2)
    operations += _complex_operations("F2", "D3", "L30", "A30", "D3", real_only=True)
    operations += _complex_operations("F2", "D3", "L31", "W31", "D3", real_only=True)
    operations += _complex_operations("F2", "D3", "L32", "W32", "D3", real_only=True)
    operations += _recip_operations("F2", 3)
    operations += _complex_operations("F2", "z3", "L32", "z2", "z3")

    # S
    for i in range(4):
        operations.append(("S", f"s{i}.sigma2*x1_{i}", f"s{i}", ("sigma2", f"x1_{i}")))
    for i in range(4):
        for part in ("re", "im"):
            operations.append(("S", f"w{i}.z{i}{part}*s{i}", f"w{i}{part}", (f"z{i}{part}", f"s{i}")))
    operations += _complex_operations("S", "v2", "L32", "v3", "v2", right_needs="w3")
    operations += _complex_operations("S", "v1", "L21", "v2", "v1")
    operations += _complex_operations("S", "v1", "L31", "v3", "v1", right_needs="w3")
    operations += _complex_operations("S", "v0", "L10", "v1", "v0")
    operations += _complex_operations("S", "v0", "L20", "v2", "v0")
    operations += _complex_operations("S", "v0", "L30", "v3", "v0", right_needs="w3")
    return operations


def stage_dependencies(stage):
    """Return {operation: operations of the same stage whose results it needs}."""
    operations = [operation for operation in multiply_operations() if operation[0] == stage]
    producers = {}
    for _, name, produced, _ in operations:
        producers.setdefault(produced, []).append(name)
    return {name: sorted({source for value in needs for source in producers.get(value, ())})
            for _, name, _, needs in operations}
