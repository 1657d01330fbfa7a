import sys

SBOX = [0xC, 0xA, 0xD, 0x3, 0xE, 0xB, 0xF, 0x7, 0x8, 0x9, 0x1, 0x5, 0x0, 0x2, 0x4, 0x6]
PERMUTATION = [0, 11, 6, 13, 10, 1, 12, 7, 5, 14, 3, 8, 15, 4, 9, 2]
TWEAK_PERMUTATION = [6, 5, 14, 15, 0, 1, 2, 3, 7, 12, 13, 4, 8, 9, 10, 11]
ROUND_CONSTANTS = [
    0x13198A2E03707344,
    0xA4093822299F31D0,
    0x082EFA98EC4E6C89,
    0x452821E638D01377,
    0xBE5466CF34E90C6C,
    0xC0AC29B7C97C50DD,
    0x3F84D5B5B5470917,
    0x9216D5D98979FB1B,
]
ALPHA = 0x243F6A8885A308D3

VECTOR_KEY = (0x92F09952C625E3E9, 0xD7A060F714C0292B)
VECTOR_TWEAK = 0xBA912E6F1055FED2
VECTORS = {
    5: (0x3B5C77A4921F9718, 0xD6522035C1C0C6C1),
    6: (0xD6522035C1C0C6C1, 0x60E43457311936FD),
    7: (0x60E43457311936FD, 0x308E8A07F168F517),
    8: (0x308E8A07F168F517, 0x971EA01A86B410BB),
}


def inverse(permutation):
    result = [0] * len(permutation)
    for index, source in enumerate(permutation):
        result[source] = index
    return result


INVERSE_PERMUTATION = inverse(PERMUTATION)
INVERSE_TWEAK_PERMUTATION = inverse(TWEAK_PERMUTATION)


def derive_k0_prime(k0):
    rotated = (k0 >> 1) | ((k0 & 1) << 63)
    return rotated ^ (k0 >> 63)


# cell 0 is bits [63:60]
def permute(value, permutation):
    result = 0
    for cell in range(16):
        nibble = (value >> (60 - 4 * permutation[cell])) & 0xF
        result |= nibble << (60 - 4 * cell)
    return result


def sub_cells(value):
    result = 0
    for shift in range(0, 64, 4):
        result |= SBOX[(value >> shift) & 0xF] << shift
    return result


def mix_columns(value):
    rows = [(value >> (48 - 16 * row)) & 0xFFFF for row in range(4)]
    total = rows[0] ^ rows[1] ^ rows[2] ^ rows[3]
    result = 0
    for row in range(4):
        result |= (total ^ rows[row]) << (48 - 16 * row)
    return result


def whitened_rounds(state, whitening_in, whitening_out, k1, tweak, rounds):
    state ^= whitening_in ^ k1 ^ tweak

    # forward rounds
    round_tweak = tweak
    for index in range(rounds):
        state = sub_cells(state)
        state ^= ROUND_CONSTANTS[index]
        round_tweak = permute(round_tweak, TWEAK_PERMUTATION)
        state ^= k1 ^ round_tweak
        state = permute(state, PERMUTATION)
        state = mix_columns(state)

    # reflection
    state = sub_cells(state)
    state = mix_columns(state)
    state = sub_cells(state)

    # inverse rounds
    for index in reversed(range(rounds)):
        state = mix_columns(state)
        state = permute(state, INVERSE_PERMUTATION)
        state ^= k1 ^ ALPHA ^ round_tweak
        round_tweak = permute(round_tweak, INVERSE_TWEAK_PERMUTATION)
        state ^= ROUND_CONSTANTS[index]
        state = sub_cells(state)

    return state ^ whitening_out ^ k1 ^ ALPHA ^ tweak


def encrypt(plaintext, k0, k1, tweak, rounds=7):
    return whitened_rounds(plaintext, k0, derive_k0_prime(k0), k1, tweak, rounds)


def decrypt(ciphertext, k0, k1, tweak, rounds=7):
    return whitened_rounds(ciphertext, derive_k0_prime(k0), k0, k1 ^ ALPHA, tweak, rounds)


def self_test():
    failures = 0
    for rounds, (plaintext, ciphertext) in sorted(VECTORS.items()):
        encrypted = encrypt(plaintext, *VECTOR_KEY, VECTOR_TWEAK, rounds)
        decrypted = decrypt(ciphertext, *VECTOR_KEY, VECTOR_TWEAK, rounds)
        passed = encrypted == ciphertext and decrypted == plaintext
        failures += not passed
        print(f"MANTIS{rounds} {plaintext:016x} -> {encrypted:016x} -> {decrypted:016x}"
              f" {'pass' if passed else 'FAIL'}")
    return failures


if __name__ == "__main__":
    sys.exit(1 if self_test() else 0)
