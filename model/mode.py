import mantis

MASK64 = (1 << 64) - 1
BLOCKS = 8
BLOCKS_PER_BEAT = 4
REDUCTION = 0x1B


def line_address(address):
    return address & 0xFF_FFFF_FFC0


def slot_value(data_k0, data_k1, tweak_k0, tweak_k1):
    return (data_k0 << 192) | (data_k1 << 128) | (tweak_k0 << 64) | tweak_k1


def slot_keys(slot):
    data_key = ((slot >> 192) & MASK64, (slot >> 128) & MASK64)
    tweak_key = ((slot >> 64) & MASK64, slot & MASK64)
    return data_key, tweak_key


def mask(tweak_key, address):
    return mantis.encrypt(line_address(address), *tweak_key, 0)


def times_x(value):
    carry = value >> 63
    return ((value << 1) & MASK64) ^ (REDUCTION if carry else 0)


def deltas(line_mask):
    result = [line_mask]
    for _ in range(BLOCKS - 1):
        result.append(times_x(result[-1]))
    return result


def encrypt_line(data_key, line_mask, plaintext):
    return [mantis.encrypt(block ^ delta, *data_key, index) ^ delta
            for index, (block, delta) in enumerate(zip(plaintext, deltas(line_mask)))]


def decrypt_line(data_key, line_mask, ciphertext):
    return [mantis.decrypt(block ^ delta, *data_key, index) ^ delta
            for index, (block, delta) in enumerate(zip(ciphertext, deltas(line_mask)))]


def pack_blocks(blocks):
    value = 0
    for index, block in enumerate(blocks):
        value |= block << (64 * index)
    return value


def unpack_blocks(value, count=BLOCKS):
    return [(value >> (64 * index)) & MASK64 for index in range(count)]


def beats(blocks):
    return [pack_blocks(blocks[start:start + BLOCKS_PER_BEAT])
            for start in range(0, BLOCKS, BLOCKS_PER_BEAT)]


def blocks_from_beats(beat_values):
    blocks = []
    for beat in beat_values:
        blocks += unpack_blocks(beat, BLOCKS_PER_BEAT)
    return blocks
