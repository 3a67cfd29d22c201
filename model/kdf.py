"""PSP key derivation: two AES-CMAC blocks under the master key of the SPI's slot."""

from model import aes, cmac

LABEL = b"Pv1"
KEY_BITS = 256


def slot_of(spi):
    return (spi >> 31) & 1


def derivation_block(counter, spi):
    return (counter.to_bytes(4, "big") + LABEL + b"\x00"
            + (spi & 0xFFFFFFFF).to_bytes(4, "big") + KEY_BITS.to_bytes(4, "big"))


def derive_key(master_key, spi):
    """Derived key as written, CMAC(MK, B1) || CMAC(MK, B2)."""
    return b"".join(cmac.cmac(master_key, derivation_block(i, spi)) for i in (1, 2))


class MasterKey:
    """A loaded master key as the key manager holds it: round keys and K1."""

    def __init__(self, key):
        self.key = bytes(key)
        self.round_keys = aes.expand_key(self.key)
        self.zero_cipher = aes.encrypt_trace(self.round_keys, bytes(16))[-1]
        self.k1 = cmac.double(self.zero_cipher)

    def round_key_halves(self):
        """Each round key as its two 64-bit halves, high half first."""
        return [(rk[:8], rk[8:]) for rk in self.round_keys]

    def cmac_input(self, counter, spi):
        block = derivation_block(counter, spi)
        return bytes(x ^ y for x, y in zip(block, self.k1))

    def derive(self, spi):
        # Each message is one complete block, so CMAC reduces to AES(MK, Bi xor K1)
        return b"".join(aes.encrypt_trace(self.round_keys, self.cmac_input(i, spi))[-1]
                        for i in (1, 2))
