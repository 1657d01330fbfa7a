import random
import tempfile
import unittest
from pathlib import Path

import gen_cases
import mantis
import mode

MASK64 = mode.MASK64
POLYNOMIAL = (1 << 64) | (1 << 4) | (1 << 3) | (1 << 1) | 1


def multiply(left, right):
    product = 0
    for bit in range(64):
        if (right >> bit) & 1:
            product ^= left << bit
    for bit in range(127, 63, -1):
        if (product >> bit) & 1:
            product ^= POLYNOMIAL << (bit - 64)
    return product


def read_memory(path):
    lines = Path(path).read_text().splitlines()
    return [int(line, 16) for line in lines if not line.startswith("//")]


class CipherTest(unittest.TestCase):
    def test_published_vectors_encrypt(self):
        for rounds, (plaintext, ciphertext) in mantis.VECTORS.items():
            with self.subTest(rounds=rounds):
                result = mantis.encrypt(plaintext, *mantis.VECTOR_KEY, mantis.VECTOR_TWEAK, rounds)
                self.assertEqual(result, ciphertext)

    def test_published_vectors_decrypt(self):
        for rounds, (plaintext, ciphertext) in mantis.VECTORS.items():
            with self.subTest(rounds=rounds):
                result = mantis.decrypt(ciphertext, *mantis.VECTOR_KEY, mantis.VECTOR_TWEAK, rounds)
                self.assertEqual(result, plaintext)

    def test_mantis7_vector(self):
        key, tweak = mantis.VECTOR_KEY, mantis.VECTOR_TWEAK
        self.assertEqual(mantis.encrypt(0x60E43457311936FD, *key, tweak), 0x308E8A07F168F517)
        self.assertEqual(mantis.decrypt(0x308E8A07F168F517, *key, tweak), 0x60E43457311936FD)

    def test_k0_prime(self):
        self.assertEqual(mantis.derive_k0_prime(0x8000000000000001), 0xC000000000000001)
        self.assertEqual(mantis.derive_k0_prime(0x0000000000000002), 0x0000000000000001)
        self.assertEqual(mantis.derive_k0_prime(0x8000000000000000), 0x4000000000000001)

    def test_round_trip(self):
        generator = random.Random(7)
        for rounds in (5, 6, 7, 8):
            for _ in range(100):
                plaintext, k0, k1, tweak = (generator.getrandbits(64) for _ in range(4))
                ciphertext = mantis.encrypt(plaintext, k0, k1, tweak, rounds)
                self.assertEqual(mantis.decrypt(ciphertext, k0, k1, tweak, rounds), plaintext)


class ModeTest(unittest.TestCase):
    def test_times_x(self):
        self.assertEqual(mode.times_x(1), 2)
        self.assertEqual(mode.times_x(1 << 63), 0x1B)
        self.assertEqual(mode.times_x(MASK64), (MASK64 << 1 & MASK64) ^ 0x1B)
        power = 1
        for _ in range(64):
            power = mode.times_x(power)
        self.assertEqual(power, 0x1B)

    def test_times_x_against_multiply(self):
        generator = random.Random(11)
        for _ in range(200):
            value, other = generator.getrandbits(64), generator.getrandbits(64)
            self.assertEqual(mode.times_x(value), multiply(value, 2))
            self.assertEqual(mode.times_x(value ^ other), mode.times_x(value) ^ mode.times_x(other))
            self.assertEqual(mode.deltas(value)[7], multiply(value, 1 << 7))

    def test_line_address(self):
        self.assertEqual(mode.line_address(0xFF_FFFF_FFFF), 0xFF_FFFF_FFC0)
        key = (0x0123456789ABCDEF, 0xFEDCBA9876543210)
        self.assertEqual(mode.mask(key, 0x12_3456_7880), mode.mask(key, 0x12_3456_78BF))
        self.assertNotEqual(mode.mask(key, 0x12_3456_7880), mode.mask(key, 0x12_3456_78C0))
        self.assertEqual(mode.mask(key, 0x40), mantis.encrypt(0x40, *key, 0))

    def test_line_round_trip(self):
        generator = random.Random(13)
        for _ in range(20):
            data_key = (generator.getrandbits(64), generator.getrandbits(64))
            line_mask = generator.getrandbits(64)
            plaintext = [generator.getrandbits(64) for _ in range(mode.BLOCKS)]
            ciphertext = mode.encrypt_line(data_key, line_mask, plaintext)
            self.assertEqual(mode.decrypt_line(data_key, line_mask, ciphertext), plaintext)

    def test_line_block_definition(self):
        data_key = mantis.VECTOR_KEY
        line_mask = 0x0123456789ABCDEF
        ciphertext = [0x1111111111111111 * index for index in range(mode.BLOCKS)]
        plaintext = mode.decrypt_line(data_key, line_mask, ciphertext)
        delta = line_mask
        for index in range(mode.BLOCKS):
            expected = mantis.decrypt(ciphertext[index] ^ delta, *data_key, index) ^ delta
            self.assertEqual(plaintext[index], expected)
            delta = multiply(delta, 2)

    def test_layouts(self):
        slot = mode.slot_value(1, 2, 3, 4)
        self.assertEqual(slot, (1 << 192) | (2 << 128) | (3 << 64) | 4)
        self.assertEqual(mode.slot_keys(slot), ((1, 2), (3, 4)))
        blocks = list(range(10, 18))
        beats = mode.beats(blocks)
        self.assertEqual(beats[0], (13 << 192) | (12 << 128) | (11 << 64) | 10)
        self.assertEqual(beats[1] & MASK64, 14)
        self.assertEqual(mode.blocks_from_beats(beats), blocks)


class CasesTest(unittest.TestCase):
    def test_regenerated_files_match(self):
        with tempfile.TemporaryDirectory() as directory:
            gen_cases.write_cases(directory)
            for name in ("slots.mem", "lines.mem"):
                with self.subTest(name=name):
                    generated = (Path(directory) / name).read_bytes()
                    committed = (gen_cases.CASES / name).read_bytes()
                    self.assertEqual(generated, committed)

    def test_records_decrypt(self):
        slots = read_memory(gen_cases.CASES / "slots.mem")
        records = read_memory(gen_cases.CASES / "lines.mem")
        self.assertEqual(len(slots), 64)
        self.assertEqual(len(records), 512)
        self.assertEqual(mode.slot_keys(slots[0])[0], mantis.VECTOR_KEY)
        for record in records:
            kid = record >> 1144
            address = (record >> 1104) & 0xFF_FFFF_FFFF
            line_mask = (record >> 1024) & MASK64
            ciphertext = mode.unpack_blocks(record >> 512)
            plaintext = mode.unpack_blocks(record)
            data_key, tweak_key = mode.slot_keys(slots[kid])
            self.assertLess(kid, 64)
            self.assertEqual((record >> 1088) & 0xFFFF, 0)
            self.assertEqual(line_mask, mode.mask(tweak_key, address))
            self.assertEqual(mode.decrypt_line(data_key, line_mask, ciphertext), plaintext)
        self.assertEqual(records[0] >> 1144, 0)
        self.assertEqual(mode.unpack_blocks(records[0]), [0x60E43457311936FD] * 8)


if __name__ == "__main__":
    unittest.main()
