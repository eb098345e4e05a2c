"""GF(2^10) arithmetic over the primitive polynomial x^10 + x^3 + 1.

Elements are integers 0..1023, bit i being the coefficient of x^i.
The primitive element alpha is 0x002.
"""

POLY = 0x409
ORDER = 1023

EXP = [0] * (2 * ORDER)
LOG = [0] * 1024

_value = 1
for _n in range(ORDER):
    EXP[_n] = _value
    EXP[_n + ORDER] = _value
    LOG[_value] = _n
    _value <<= 1
    if _value & 0x400:
        _value ^= POLY


def alpha(n):
    """Return alpha^n for any integer n (negative exponents allowed)."""
    return EXP[n % ORDER]


def mul(a, b):
    """Multiply two field elements."""
    if a == 0 or b == 0:
        return 0
    return EXP[LOG[a] + LOG[b]]


def power(a, n):
    """Return a^n for n >= 0, with 0^0 = 1 and 0^n = 0 for n > 0."""
    if n == 0:
        return 1
    if a == 0:
        return 0
    return EXP[(LOG[a] * n) % ORDER]


def inverse(a):
    """Return a^-1, and 0 for a = 0 (the value of a^1022)."""
    return power(a, 1022)


def poly_eval(coefficients, x):
    """Evaluate sum(coefficients[i] * x^i)."""
    result = 0
    for coefficient in reversed(coefficients):
        result = mul(result, x) ^ coefficient
    return result
