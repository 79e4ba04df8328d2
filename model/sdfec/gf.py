"""GF(2^8) on the primitive polynomial 0x11D."""

POLY = 0x11D

EXP = [0] * 510
LOG = [0] * 256

_value = 1
for _power in range(255):
    EXP[_power] = _value
    LOG[_value] = _power
    _value <<= 1
    if _value & 0x100:
        _value ^= POLY
for _power in range(255, 510):
    EXP[_power] = EXP[_power - 255]


def mul(a, b):
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def inverse(a):
    if a == 0:
        raise ZeroDivisionError("inverse of 0 in GF(2^8)")
    return EXP[(255 - LOG[a]) % 255]


def div(a, b):
    return mul(a, inverse(b))


def power(a, n):
    if a == 0:
        return 1 if n == 0 else 0
    return EXP[(LOG[a] * n) % 255]


def cube(a):
    return power(a, 3)


def locator(q):
    """X(q) = a^((255 - q) mod 255); position 255 has none."""
    if q == 255:
        return 0
    return EXP[(255 - q) % 255]


def position(x):
    """Position whose locator is x (x nonzero)."""
    return (255 - LOG[x]) % 255


def trace(x):
    total = x
    square = x
    for _ in range(7):
        square = mul(square, square)
        total ^= square
    return total


# Quadratic y^2 + y = K, smaller root kept
_QUADRATIC_ROOT = {}
for _root in range(256):
    _k = mul(_root, _root) ^ _root
    if _k not in _QUADRATIC_ROOT:
        _QUADRATIC_ROOT[_k] = _root


def solve_quadratic(k):
    """A root y of y^2 + y = k, or None when Tr(k) = 1."""
    return _QUADRATIC_ROOT.get(k)


LOCATOR = [locator(q) for q in range(256)]
LOCATOR_CUBE = [cube(x) for x in LOCATOR]
