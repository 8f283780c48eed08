#!/usr/bin/env python3
"""Checks that the code constant A catches every one- and two-bit error of a codeword."""

import argparse
import sys

CODE_A = 2**31 - 19
WORD_BITS = 48
ORDER_LIMIT = 96


def is_prime(number):
    if number < 2:
        return False
    divisor = 2
    while divisor * divisor <= number:
        if number % divisor == 0:
            return False
        divisor += 1
    return True


def prime_factors(number):
    factors = set()
    divisor = 2
    while divisor * divisor <= number:
        while number % divisor == 0:
            factors.add(divisor)
            number //= divisor
        divisor += 1
    if number > 1:
        factors.add(number)
    return factors


def order_of_two(prime):
    """Multiplicative order of 2 modulo a prime, from the factors of prime - 1."""
    order = prime - 1
    for factor in prime_factors(prime - 1):
        while order % factor == 0 and pow(2, order // factor, prime) == 1:
            order //= factor
    return order


def error_values(bits):
    """Every change of a word by one flipped bit (+-2^i) or two (+-2^i +-2^j)."""
    single = [sign * (1 << i) for i in range(bits) for sign in (1, -1)]
    double = [first * (1 << i) + second * (1 << j)
              for i in range(bits) for j in range(i + 1, bits)
              for first in (1, -1) for second in (1, -1)]
    return single, double


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--a", type=lambda text: int(text, 0), default=CODE_A,
                        help="code constant to check (default 2^31 - 19)")
    args = parser.parse_args()
    constant = args.a
    failures = 0

    prime = is_prime(constant)
    print(f"A = {constant} ({constant:#x})")
    print(f"{'pass' if prime else 'FAIL'}  A is prime")
    failures += not prime

    # 2^m = 1 for some m <= 96 would let some 2^i (1 +- 2^(j-i)) divide by A.
    short_order = next((m for m in range(1, ORDER_LIMIT + 1) if pow(2, m, constant) == 1), None)
    if short_order is None:
        detail = f"order {order_of_two(constant)}" if prime else "no m <= 96 with 2^m = 1"
        print(f"pass  order of 2 modulo A exceeds {ORDER_LIMIT} ({detail})")
    else:
        print(f"FAIL  order of 2 modulo A is {short_order}")
        failures += 1

    single, double = error_values(WORD_BITS)
    expected = WORD_BITS * (WORD_BITS - 1) // 2 * 4
    if len(double) != expected:
        print(f"FAIL  enumerated {len(double)} two-bit errors, expected {expected}")
        failures += 1
    for name, values in (("one-bit", single), ("two-bit", double)):
        hidden = [value for value in values if value % constant == 0]
        if hidden:
            print(f"FAIL  {len(hidden)} of {len(values)} {name} errors are multiples of A, "
                  f"for example {hidden[0]:#x}")
            failures += 1
        else:
            print(f"pass  none of the {len(values)} {name} errors of a {WORD_BITS}-bit word is a multiple of A")

    print("CODE CHECK PASS" if failures == 0 else f"CODE CHECK FAIL ({failures})")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
