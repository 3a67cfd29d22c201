"""AES-CMAC (NIST SP 800-38B) on AES-256."""

from model import aes

BLOCK = 16
RB = 0x87


def double(block):
    """Doubling in GF(2^128), the dbl() of the subkey generation."""
    value = int.from_bytes(block, "big") << 1
    if value >> 128:
        value = (value & ((1 << 128) - 1)) ^ RB
    return value.to_bytes(BLOCK, "big")


def subkeys(key):
    """Return (L, K1, K2) with L = AES(K, 0^128)."""
    zero_cipher = aes.encrypt_block(key, bytes(BLOCK))
    k1 = double(zero_cipher)
    k2 = double(k1)
    return zero_cipher, k1, k2


def _xor(a, b):
    return bytes(x ^ y for x, y in zip(a, b))


def cmac(key, message):
    round_keys = aes.expand_key(key)
    zero_cipher = aes.encrypt_trace(round_keys, bytes(BLOCK))[-1]
    k1 = double(zero_cipher)
    k2 = double(k1)

    # Split, then pad or mask the last block
    count = max(1, (len(message) + BLOCK - 1) // BLOCK)
    last = message[(count - 1) * BLOCK:]
    if len(last) == BLOCK:
        last = _xor(last, k1)
    else:
        padded = last + b"\x80" + bytes(BLOCK - len(last) - 1)
        last = _xor(padded, k2)

    chain = bytes(BLOCK)
    for i in range(count - 1):
        block = message[i * BLOCK:(i + 1) * BLOCK]
        chain = aes.encrypt_trace(round_keys, _xor(chain, block))[-1]
    return aes.encrypt_trace(round_keys, _xor(chain, last))[-1]
