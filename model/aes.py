"""AES-256 block encryption with its key schedule (FIPS 197)."""

ROUNDS = 14
KEY_WORDS = 8


def _gf_multiply(a, b):
    product = 0
    while b:
        if b & 1:
            product ^= a
        a <<= 1
        if a & 0x100:
            a ^= 0x11B
        b >>= 1
    return product


def _make_sbox():
    # Multiplicative inverse, then the affine transform
    inverse = [0] * 256
    for x in range(1, 256):
        for y in range(1, 256):
            if _gf_multiply(x, y) == 1:
                inverse[x] = y
                break
    table = []
    for x in range(256):
        b = inverse[x]
        s = b
        for shift in range(1, 5):
            s ^= ((b << shift) | (b >> (8 - shift))) & 0xFF
        table.append(s ^ 0x63)
    return table


SBOX = _make_sbox()


def _xtime(a):
    a <<= 1
    if a & 0x100:
        a ^= 0x11B
    return a


def sub_word(word):
    return bytes(SBOX[b] for b in word)


def expand_key(key):
    """Return the 15 round keys of a 32-byte key, each 16 bytes."""
    if len(key) != 32:
        raise ValueError("AES-256 key must be 32 bytes")
    words = [bytes(key[4 * i:4 * i + 4]) for i in range(KEY_WORDS)]
    round_constant = 1
    for i in range(KEY_WORDS, 4 * (ROUNDS + 1)):
        temp = words[i - 1]
        if i % KEY_WORDS == 0:
            temp = sub_word(temp[1:] + temp[:1])
            temp = bytes([temp[0] ^ round_constant]) + temp[1:]
            round_constant = _xtime(round_constant)
        elif i % KEY_WORDS == 4:
            temp = sub_word(temp)
        words.append(bytes(x ^ y for x, y in zip(words[i - KEY_WORDS], temp)))
    return [b"".join(words[4 * r:4 * r + 4]) for r in range(ROUNDS + 1)]


def sub_bytes(state):
    return bytes(SBOX[b] for b in state)


def shift_rows(state):
    # State byte 4*c + r is row r of column c
    return bytes(state[4 * ((c + r) % 4) + r] for c in range(4) for r in range(4))


def mix_columns(state):
    result = bytearray(16)
    for c in range(4):
        a = state[4 * c:4 * c + 4]
        total = a[0] ^ a[1] ^ a[2] ^ a[3]
        for r in range(4):
            result[4 * c + r] = a[r] ^ total ^ _xtime(a[r] ^ a[(r + 1) % 4])
    return bytes(result)


def add_round_key(state, round_key):
    return bytes(x ^ y for x, y in zip(state, round_key))


def encrypt_trace(round_keys, block):
    """Return the state after the initial AddRoundKey and after each of the 14 rounds."""
    if len(block) != 16:
        raise ValueError("AES block must be 16 bytes")
    state = add_round_key(block, round_keys[0])
    trace = [state]
    for r in range(1, ROUNDS + 1):
        state = shift_rows(sub_bytes(state))
        if r != ROUNDS:
            state = mix_columns(state)
        state = add_round_key(state, round_keys[r])
        trace.append(state)
    return trace


def encrypt_block(key, block):
    return encrypt_trace(expand_key(key), block)[-1]
