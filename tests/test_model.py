#!/usr/bin/env python3
"""Checks of the reference model: published answers first, then the PSP behaviour."""

import argparse
import os
import random
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), ".."))

from model import aes, cache, cmac, figures, kdf, packet, top, vectors  # noqa: E402
from model.slice import Slice  # noqa: E402

# FIPS 197, Appendix C.3 (AES-256 example vectors)
FIPS197_KEY = "000102030405060708090a0b0c0d0e0f101112131415161718191a1b1c1d1e1f"
FIPS197_PLAINTEXT = "00112233445566778899aabbccddeeff"

# NIST SP 800-38B, Appendix D.3 (AES-256 examples)
SP800_38B_KEY = "603deb1015ca71be2b73aef0857d77811f352c073b6108d72d9810a30914dff4"
SP800_38B_MESSAGE = (
    "6bc1bee22e409f96e93d7e117393172a"
    "ae2d8a571e03ac9c9eb76fac45af8e51"
    "30c81c46a35ce411e5fbc1191a0a52ef"
    "f69f2445df4f9b17ad2b417be66c3710"
)

# Expected answers, by name, so that --flip can spoil one of them
EXPECTED = {
    "fips197_c3_output": "8ea2b7ca516745bfeafc49904b496089",
    "fips197_c3_round1_start": "00102030405060708090a0b0c0d0e0f0",
    "fips197_c3_round2_start": "4f63760643e0aa85efa7213201a4e705",
    "fips197_c3_round14_start": "627bceb9999d5aaac945ecf423f56da5",
    "fips197_c3_round2_key": "a573c29fa176c498a97fce93a572c09c",
    "fips197_c3_round13_key": "4e5a6699a9f24fe07e572baacdf8cdea",
    "fips197_c3_round14_key": "24fc79ccbf0979e9371ac23c6d68de36",
    "sp800_38b_d3_zero_cipher": "e568f68194cf76d6174d4cc04310a854",
    "sp800_38b_d3_k1": "cad1ed03299eedac2e9a99808621502f",
    "sp800_38b_d3_k2": "95a3da06533ddb585d3533010c42a0d9",
    "sp800_38b_d3_mac_0": "028962f61b7bf89efc6b551f4667d983",
    "sp800_38b_d3_mac_16": "28a7023f452e8f82bd4bf28d8c37c35c",
    "sp800_38b_d3_mac_40": "aaf3d8f1de5640c232f5b169b9c911e6",
    "sp800_38b_d3_mac_64": "e1992190549f6ed5696a2c056c315410",
    # Catalogue of parametrised CRC algorithms, CRC-8/SMBUS and CRC-8/AUTOSAR check values
    "crc8_smbus_check": "f4",
    "crc8_autosar_check": "df",
}

CHECKS = []


def check(function):
    CHECKS.append(function)
    return function


class Failure(Exception):
    pass


def expect(name, got):
    want = bytes.fromhex(EXPECTED[name])
    if got != want:
        raise Failure("%s: got %s, expected %s" % (name, got.hex(), want.hex()))


def expect_equal(label, got, want):
    if got != want:
        raise Failure("%s: got %r, expected %r" % (label, got, want))


# AES-256

@check
def fips197_c3_cipher():
    round_keys = aes.expand_key(bytes.fromhex(FIPS197_KEY))
    trace = aes.encrypt_trace(round_keys, bytes.fromhex(FIPS197_PLAINTEXT))
    expect("fips197_c3_round1_start", trace[0])
    expect("fips197_c3_round2_start", trace[1])
    expect("fips197_c3_round14_start", trace[13])
    expect("fips197_c3_output", trace[14])


@check
def fips197_c3_key_schedule():
    round_keys = aes.expand_key(bytes.fromhex(FIPS197_KEY))
    expect_equal("round key count", len(round_keys), 15)
    expect_equal("round key 0", round_keys[0].hex(), FIPS197_KEY[:32])
    expect_equal("round key 1", round_keys[1].hex(), FIPS197_KEY[32:])
    expect("fips197_c3_round2_key", round_keys[2])
    expect("fips197_c3_round13_key", round_keys[13])
    expect("fips197_c3_round14_key", round_keys[14])


# AES-CMAC

@check
def sp800_38b_d3_subkeys():
    zero_cipher, k1, k2 = cmac.subkeys(bytes.fromhex(SP800_38B_KEY))
    expect("sp800_38b_d3_zero_cipher", zero_cipher)
    expect("sp800_38b_d3_k1", k1)
    expect("sp800_38b_d3_k2", k2)


@check
def sp800_38b_d3_examples():
    key = bytes.fromhex(SP800_38B_KEY)
    message = bytes.fromhex(SP800_38B_MESSAGE)
    for length in (0, 16, 40, 64):
        expect("sp800_38b_d3_mac_%d" % length, cmac.cmac(key, message[:length]))


# Key derivation

@check
def derivation_block_layout():
    expect_equal("block 1", kdf.derivation_block(1, 0x89ABCDEF).hex(),
                 "00000001" "507631" "00" "89abcdef" "00000100")
    expect_equal("block 2", kdf.derivation_block(2, 0x00000001).hex(),
                 "00000002" "507631" "00" "00000001" "00000100")
    expect_equal("slot of 0x7fffffff", kdf.slot_of(0x7FFFFFFF), 0)
    expect_equal("slot of 0x80000000", kdf.slot_of(0x80000000), 1)


@check
def derivation_one_block_form():
    generator = random.Random(1)
    keys = [bytes.fromhex(FIPS197_KEY), bytes.fromhex(SP800_38B_KEY)]
    keys += [bytes(generator.getrandbits(8) for _ in range(32)) for _ in range(6)]
    spis = [0, 1, 0x7FFFFFFF, 0x80000000, 0xFFFFFFFF]
    spis += [generator.getrandbits(32) for _ in range(6)]
    for key in keys:
        master = kdf.MasterKey(key)
        expect_equal("K1", master.k1, cmac.subkeys(key)[1])
        for spi in spis:
            expect_equal("key of SPI %08x" % spi, master.derive(spi).hex(),
                         kdf.derive_key(key, spi).hex())


@check
def round_key_halves():
    master = kdf.MasterKey(bytes.fromhex(FIPS197_KEY))
    halves = master.round_key_halves()
    expect_equal("half count", len(halves), 15)
    expect("fips197_c3_round14_key", halves[14][0] + halves[14][1])


# SPI hashes

@check
def crc8_catalogue():
    expect("crc8_smbus_check", bytes([cache.crc8(b"123456789", 0x07)]))
    expect("crc8_autosar_check", bytes([cache.crc8(b"123456789", 0x2F, 0xFF, 0xFF)]))


@check
def spi_hash_forms():
    generator = random.Random(2)
    columns = [cache.hash_matrix(0x07), cache.hash_matrix(0x2F)]
    for spi in [0, 0xFFFFFFFF] + [generator.getrandbits(32) for _ in range(500)]:
        for function, matrix in zip((cache.hash0, cache.hash1), columns):
            parity = sum((bin(spi & column).count("1") & 1) << j for j, column in enumerate(matrix))
            expect_equal("hash of %08x" % spi, function(spi), parity)
    expect_equal("H0 of 0", cache.hash0(0), 0)
    expect_equal("H0 of 1", cache.hash0(1), 0x07)
    expect_equal("H1 of 1", cache.hash1(1), 0x2F)
    expect_equal("H0 of 2", cache.hash0(2), 0x0E)
    expect_equal("H0 of 0x80", cache.hash0(0x80), 0x89)
    expect_equal("H1 of 0x80", cache.hash1(0x80), 0xE3)


# Header checks

def psp_packet(offset=42, length=None, spi=0x01020304, iv=0x1112131415161718, flags=None,
               next_header=17, ext_len=None, crypt_offset=0, v=0, version=1, cookie=0x2122232425262728,
               prefix=0xAA, fill=0x55):
    if flags is None:
        flags = (version << 2) | (v << 1) | 1
    if ext_len is None:
        ext_len = 1 + v
    header = bytes([next_header, ext_len, crypt_offset, flags]) + spi.to_bytes(4, "big") + iv.to_bytes(8, "big")
    if v:
        header += cookie.to_bytes(8, "big")
    if length is None:
        length = offset + 16 + 4 * crypt_offset + 16
    data = bytes([prefix]) * offset + header
    data += bytes([fill]) * max(0, length - len(data))
    return data[:length]


def error_of(data, offset=42, config=None):
    return packet.check_header(data, offset, config or packet.Config()).error


@check
def header_error_codes():
    cases = [
        ("minimum packet", psp_packet(length=74), 42, 0),
        ("offset 112", psp_packet(offset=112), 112, 0),
        ("offset 113", psp_packet(offset=113), 113, 1),
        ("offset 104 with cookie", psp_packet(offset=104, v=1, crypt_offset=2), 104, 0),
        ("offset 105 with cookie", psp_packet(offset=105, v=1, crypt_offset=2), 105, 1),
        ("offset 105 without cookie", psp_packet(offset=105), 105, 0),
        ("header one byte short", psp_packet(length=57), 42, 2),
        ("cookie one byte short", psp_packet(length=65, v=1, crypt_offset=2), 42, 2),
        ("version 0", psp_packet(version=0), 42, 3),
        ("version 3", psp_packet(version=3), 42, 0),
        ("fixed bit clear", psp_packet(flags=0x04), 42, 4),
        ("extension length 2 without cookie", psp_packet(ext_len=2), 42, 5),
        ("extension length 1 with cookie", psp_packet(v=1, ext_len=1, crypt_offset=2), 42, 5),
        ("crypt offset 1 with cookie", psp_packet(v=1, crypt_offset=1), 42, 7),
        ("crypt offset 2 with cookie", psp_packet(v=1, crypt_offset=2), 42, 0),
        ("ICV one byte short", psp_packet(length=73), 42, 8),
        ("encrypted region past the end", psp_packet(length=100, crypt_offset=20), 42, 8),
        ("S, D and reserved bits", psp_packet(flags=0xC5, crypt_offset=0), 42, 0),
    ]
    for label, data, offset, code in cases:
        expect_equal(label, error_of(data, offset), code)

    reserved = bytearray(psp_packet())
    reserved[44] |= 0xC0
    expect_equal("reserved crypt offset bits", error_of(bytes(reserved)), 0)


@check
def header_error_priority():
    # Each packet breaks two rules, and the earlier code wins
    cases = [
        ("window over version", psp_packet(offset=120, version=0), 120, 1),
        ("short over version", psp_packet(length=50, version=0), 42, 2),
        ("version over fixed", psp_packet(flags=0x00), 42, 3),
        ("fixed over extension length", psp_packet(flags=0x04, ext_len=7), 42, 4),
        ("extension length over cookie", psp_packet(v=1, ext_len=0, crypt_offset=2), 42, 5),
        ("extension length over crypt offset", psp_packet(v=1, ext_len=1, crypt_offset=0), 42, 5),
        ("crypt offset over length", psp_packet(v=1, crypt_offset=0, length=70), 42, 7),
    ]
    for label, data, offset, code in cases:
        expect_equal(label, error_of(data, offset), code)

    disallowed = packet.Config(0x000A, 0, 0)
    required = packet.Config(0x000A, 1, 1)
    expect_equal("cookie not allowed", error_of(psp_packet(v=1, crypt_offset=2), config=disallowed), 6)
    expect_equal("cookie required", error_of(psp_packet(), config=required), 6)
    expect_equal("cookie over crypt offset", error_of(psp_packet(v=1, crypt_offset=0), config=disallowed), 6)
    expect_equal("version mask", error_of(psp_packet(version=1), config=packet.Config(0x0008, 1, 0)), 3)
    expect_equal("version 15", error_of(psp_packet(version=15), config=packet.Config(0x8000, 1, 0)), 0)


@check
def header_window_undefined_case():
    # V lies past the end of the packet, so the specification leaves WINDOW against SHORT open
    data = psp_packet(offset=108, length=110)
    result = packet.check_header(data, 108, packet.Config())
    expect_equal("flagged undefined", result.undefined, True)
    data = psp_packet(offset=100, length=110)
    expect_equal("defined below 105", packet.check_header(data, 100, packet.Config()).undefined, False)


# Realignment and descriptor

def descriptor_by_hand(key, iv, spi, cookie, next_header, version, v, s, d, shift, psp_offset,
                       enc_offset, generation, slot, hit):
    return (int.from_bytes(key, "big") | iv << 256 | spi << 320 | cookie << 352 | next_header << 416
            | version << 424 | v << 428 | s << 429 | d << 430 | shift << 432 | psp_offset << 440
            | enc_offset << 448 | generation << 484 | slot << 485 | hit << 486)


@check
def realign_minimum_packet():
    key = bytes(range(100, 132))
    data = psp_packet(length=74, spi=0x80000005)
    output = packet.process(data, 42, packet.Config(), key=key, generation=1, hit=True)
    expect_equal("shift", output.shift, 6)
    expect_equal("output bytes", output.data, bytes(6) + data)
    expect_equal("beats", output.beats, 2)
    expect_equal("empty", output.empty, 48)
    want = descriptor_by_hand(key, 0x1112131415161718, 0x80000005, 0, 17, 1, 0, 0, 0, 6, 48, 64, 1, 1, 1)
    expect_equal("descriptor", hex(output.descriptor), hex(want))


@check
def realign_cookie_extra_beat():
    key = bytes(32)
    for length, beats in ((114, 2), (115, 3), (116, 3), (117, 3), (118, 3)):
        data = psp_packet(length=length, v=1, crypt_offset=2, flags=0xC7)
        output = packet.process(data, 42, packet.Config(), key=key)
        expect_equal("shift", output.shift, 14)
        expect_equal("beats of %d bytes" % length, output.beats, beats)
        expect_equal("empty of %d bytes" % length, output.empty, (-(length + 14)) % 64)
        want = descriptor_by_hand(key, 0x1112131415161718, 0x01020304, 0x2122232425262728, 17, 1, 1,
                                  1, 1, 14, 56, 80, 0, 0, 0)
        expect_equal("descriptor", hex(output.descriptor), hex(want))


@check
def error_packets_unshifted():
    data = psp_packet(length=73)
    output = packet.process(data, 42, packet.Config(), key=bytes(32), generation=1, hit=True)
    expect_equal("output", output.data, data)
    expect_equal("descriptor", hex(output.descriptor), hex(8 << 480))
    expect_equal("lookup of a LENGTH error", output.lookup, True)

    output = packet.process(psp_packet(), 42, packet.Config(), key_error=True)
    expect_equal("key error descriptor", hex(output.descriptor), hex(9 << 480))
    expect_equal("key error shift", output.shift, 0)

    output = packet.process(psp_packet(version=0), 42, packet.Config())
    expect_equal("no lookup on a header error", output.lookup, False)


@check
def beat_byte_order():
    data = bytes(range(130))
    beats = packet.to_beats(data)
    expect_equal("beat count", len(beats), 3)
    expect_equal("byte 0", beats[0] & 0xFF, 0)
    expect_equal("byte 63", beats[0] >> 504, 63)
    expect_equal("byte 64", beats[1] & 0xFF, 64)
    expect_equal("byte 129", (beats[2] >> 8) & 0xFF, 129)


# Key cache and tracker

def spis_with_places(count, generator, condition):
    found = []
    while len(found) < count:
        spi = generator.getrandbits(31)
        if condition(spi, found):
            found.append(spi)
    return found


@check
def cache_lookup_rules():
    keys = cache.KeyCache()
    generation = [0, 0]
    expect_equal("cold lookup", keys.lookup(5, 0, True), None)
    expect_equal("fill bank", keys.fill(5, 0, False, bytes(32), generation), 0)
    expect_equal("hit", keys.lookup(5, 0, True), 0)
    expect_equal("slot not valid", keys.lookup(5, 0, False), None)
    expect_equal("other generation", keys.lookup(5, 1, True), None)
    expect_equal("refill in place", keys.fill(5, 0, False, bytes([1]) * 32, generation), 0)
    expect_equal("key replaced", keys.entry(0, 5).key, bytes([1]) * 32)

    keys.banks[1][cache.hash1(5)] = cache.Entry(True, 5, 0, bytes([2]) * 32)
    expect_equal("bank 0 when both hit", keys.lookup(5, 0, True), 0)

    expect_equal("error fill", keys.fill(9, 0, True, bytes(32), generation), None)
    expect_equal("old generation fill", keys.fill(9, 1, False, bytes(32), generation), None)
    expect_equal("slot 1 fill", keys.fill(0x80000009, 0, False, bytes(32), [1, 0]), 0)


@check
def cache_fill_placement():
    keys = cache.KeyCache(replacement=0)
    generation = [0, 0]
    first = 0x00001234
    bank0, bank1 = cache.hash0(first), cache.hash1(first)

    # Occupy both places with other SPIs of the current generation
    keys.banks[0][bank0] = cache.Entry(True, 0x1111, 0, bytes(32))
    keys.banks[1][bank1] = cache.Entry(True, 0x2222, 0, bytes(32))
    expect_equal("replacement bit 0", keys.fill(first, 0, False, bytes(32), generation), 0)
    expect_equal("replacement toggled", keys.replacement, 1)
    keys.banks[0][bank0] = cache.Entry(True, 0x1111, 0, bytes(32))
    expect_equal("replacement bit 1", keys.fill(first, 0, False, bytes(32), generation), 1)

    # Invalid and stale entries first, bank 0 first
    keys = cache.KeyCache(replacement=1)
    expect_equal("both invalid", keys.fill(first, 0, False, bytes(32), generation), 0)
    keys = cache.KeyCache(replacement=0)
    keys.banks[0][bank0] = cache.Entry(True, 0x1111, 0, bytes(32))
    expect_equal("invalid bank 1", keys.fill(first, 0, False, bytes(32), generation), 1)
    keys = cache.KeyCache(replacement=0)
    keys.banks[0][bank0] = cache.Entry(True, 0x1111, 0, bytes(32))
    keys.banks[1][bank1] = cache.Entry(True, 0x2222, 1, bytes(32))
    expect_equal("stale bank 1", keys.fill(first, 0, False, bytes(32), generation), 1)

    # An entry with the same SPI and generation is rewritten where it is
    keys = cache.KeyCache(replacement=0)
    keys.banks[1][bank1] = cache.Entry(True, first, 0, bytes(32))
    expect_equal("same SPI in bank 1", keys.fill(first, 0, False, bytes(32), generation), 1)

    # Pinned places
    keys = cache.KeyCache(replacement=0)
    expect_equal("bank 0 pinned", keys.fill(first, 0, False, bytes(32), generation, {(0, bank0)}), 1)
    keys = cache.KeyCache(replacement=0)
    keys.banks[0][bank0] = cache.Entry(True, 0x1111, 0, bytes(32))
    keys.banks[1][bank1] = cache.Entry(True, 0x2222, 0, bytes(32))
    expect_equal("replacement bank pinned", keys.fill(first, 0, False, bytes(32), generation, {(0, bank0)}), 1)
    before = keys.replacement
    expect_equal("both pinned", keys.fill(first, 0, False, bytes(32), generation,
                                          {(0, bank0), (1, bank1)}), None)
    expect_equal("skip keeps the bit", keys.replacement, before)


@check
def miss_tracker_rules():
    tracker = cache.MissTracker(depth=2)
    first = tracker.miss(10, 0)
    expect_equal("request sent", tracker.requests, [(10, 0)])
    expect_equal("merge", tracker.miss(10, 0) is first, True)
    expect_equal("one request", tracker.requests, [(10, 0)])
    tracker.miss(10, 1)
    expect_equal("generation is part of the match", tracker.requests, [(10, 0), (10, 1)])
    expect_equal("full tracker stalls", tracker.miss(11, 0), None)
    tracker.fill(10, 0, False, bytes([7]) * 32)
    expect_equal("merge after the key arrived", tracker.miss(10, 0) is first, True)
    for _ in range(3):
        tracker.leave(first)
    expect_equal("freed after the last packet", len(tracker.entries), 1)
    expect_equal("free entry taken", tracker.miss(11, 0) is not None, True)


# Top

@check
def top_register_reset_values():
    block = top.Top()
    expect_equal("ID", block.access(0x000, False), (0x50535001, False))
    expect_equal("CTRL", block.access(0x004, False), (1, False))
    expect_equal("VERSION_MASK", block.access(0x008, False), (0xA, False))
    expect_equal("STATUS", block.access(0x00C, False), (0, False))
    for address in [0x100 + 16 * s + 4 * r for s in range(4) for r in range(4)] + [0x140, 0x144, 0x148]:
        expect_equal("counter %03x" % address, block.access(address, False), (0, False))


@check
def top_register_errors():
    block = top.Top()
    for address in (0x014, 0x018, 0x01C, 0x040, 0x0FC, 0x14C, 0x200, 0xFFC):
        expect_equal("unlisted read %03x" % address, block.access(address, False), (0, True))
        expect_equal("unlisted write %03x" % address, block.access(address, True, 1), (0, True))
    expect_equal("ID write", block.access(0x000, True, 5), (0, True))
    expect_equal("STATUS write", block.access(0x00C, True, 5), (0, True))
    expect_equal("counter write", block.access(0x104, True, 5), (0, True))
    expect_equal("ROTATE read", block.access(0x010, False), (0, True))
    expect_equal("MKEY read", block.access(0x020, False), (0, True))
    expect_equal("low address bits ignored", block.access(0x007, False), (1, False))
    block.access(0x008, True, 0x12345)
    expect_equal("VERSION_MASK width", block.access(0x008, False), (0x2345, False))
    expect_equal("core register in reset", block.access(0x004, False, core_in_reset=True), (0, True))
    expect_equal("APB register in reset", block.access(0x000, False, core_in_reset=True), (0x50535001, False))
    expect_equal("MKEY write in reset", block.access(0x03C, True, 1, core_in_reset=True), (0, False))


@check
def top_rotation():
    block = top.Top()
    master = bytes(range(32, 64))
    expect_equal("request before any key", block.request(0x00000042, 0), "error")
    expect_equal("error answer", block.broadcast(), (0x00000042, 0, True, bytes(32)))
    expect_equal("KEY_ERRORS", block.access(0x148, False), (1, False))

    for i in range(8):
        block.access(0x020 + 4 * i, True, int.from_bytes(master[4 * i:4 * i + 4], "big"))
    expect_equal("ROTATE", block.access(0x010, True, 0), (0, False))
    expect_equal("ROT_BUSY", block.access(0x00C, False), (0x10, False))
    expect_equal("second ROTATE refused", block.access(0x010, True, 1), (0, True))
    block.access(0x020, True, 0)
    expect_equal("rotation waits for a busy slice", block.rotation_may_start([0, 1, 0, 0]), False)
    expect_equal("rotation may start", block.rotation_may_start([0, 2, 0, 0]), True)
    block.complete_rotation()
    expect_equal("STATUS after rotation", block.access(0x00C, False), (0x3, False))
    expect_equal("ROTATIONS", block.access(0x144, False), (1, False))

    expect_equal("old generation request", block.request(0x00000042, 0), "error")
    block.broadcast()
    expect_equal("request", block.request(0x00000042, 1), "queued")
    expect_equal("merge", block.request(0x00000042, 1), "merged")
    spi, generation, error, key = block.broadcast()
    expect_equal("broadcast", (spi, generation, error), (0x42, 1, False))
    expect_equal("derived with the copy taken at ROTATE", key, kdf.derive_key(master, 0x42))
    expect_equal("one broadcast for a merge", block.broadcast(), None)
    expect_equal("request after the broadcast", block.request(0x00000042, 1), "queued")
    expect_equal("DERIVED", block.access(0x140, False), (1, False))

    expect_equal("request of generation 0 answered with an error", block.request(0x00000043, 0), "error")


@check
def top_rotation_waits_for_old_requests():
    block = top.Top()
    block.load(0, bytes(32))
    block.load(0, bytes([1]) * 32)
    expect_equal("generation back to 0", block.slot_generation(), [0, 0])
    block.request(0x10, 1)
    block.access(0x010, True, 0)
    expect_equal("waits", block.rotation_may_start([0] * 4), False)
    block.broadcast()
    expect_equal("may start", block.rotation_may_start([0] * 4), True)


@check
def top_counters_wrap():
    block = top.Top()
    block.packets[2] = 0xFFFFFFFF
    block.slice_event(2, packet=True, error=True, hit=True)
    expect_equal("PACKETS2", block.access(0x120, False), (0, False))
    expect_equal("HITS2", block.access(0x124, False), (1, False))
    expect_equal("ERRORS2", block.access(0x12C, False), (1, False))
    block.slice_event(3, miss=True)
    expect_equal("MISSES3", block.access(0x138, False), (1, False))


@check
def top_core_reset():
    block = top.Top()
    block.load(1, bytes(range(32)))
    block.access(0x004, True, 2)
    block.core_reset()
    expect_equal("CTRL", block.access(0x004, False), (1, False))
    expect_equal("slots", (block.slot_generation(), block.slot_valid()), ([0, 0], [0, 0]))
    expect_equal("staged key kept", block.staged_key[0], 0x00010203)


@check
def top_round_robin():
    block = top.Top()
    block.load(0, bytes(32))
    expect_equal("first round", block.arbitrate({1: (1, 1), 3: (3, 1)}), [1, 3])
    expect_equal("second round", block.arbitrate({1: (5, 1), 2: (6, 1), 3: (7, 1)}), [2, 3, 1])


# Slice

@check
def slice_miss_then_hit():
    block = top.Top()
    block.load(0, bytes(range(32)))
    stream = Slice(block)
    data = psp_packet(length=90, spi=0x00000077)
    first = stream.run_serial(data, 42)
    second = stream.run_serial(data, 42)
    fields = packet.unpack_descriptor(first.descriptor)
    expect_equal("miss", fields["HIT"], 0)
    expect_equal("hit", packet.unpack_descriptor(second.descriptor)["HIT"], 1)
    expect_equal("key", fields["KEY"].to_bytes(32, "big"), kdf.derive_key(bytes(range(32)), 0x77))
    expect_equal("generation", fields["KEY_GEN"], 1)
    expect_equal("counts", (stream.hits, stream.misses), (1, 1))


@check
def slice_without_key():
    block = top.Top()
    stream = Slice(block)
    output = stream.run_serial(psp_packet(spi=0x80000001), 42)
    expect_equal("key error", output.error, packet.KEY)
    output = stream.run_serial(psp_packet(spi=0x80000001, length=73), 42)
    expect_equal("length error wins", output.error, packet.LENGTH)


@check
def slice_rotation_with_miss_outstanding():
    block = top.Top()
    old_key = bytes(range(32))
    block.load(0, old_key)
    stream = Slice(block)
    data = psp_packet(spi=0x00000099)
    stream.arrive(data, 42)
    broadcast = block.broadcast()
    block.load(0, bytes([9]) * 32)
    expect_equal("fill of a rotated generation not cached", stream.fill(broadcast), None)
    output = stream.depart()
    fields = packet.unpack_descriptor(output.descriptor)
    expect_equal("old key", fields["KEY"].to_bytes(32, "big"), kdf.derive_key(old_key, 0x99))
    expect_equal("old generation", fields["KEY_GEN"], 1)


@check
def slice_pinned_hit_keeps_key():
    block = top.Top()
    block.load(0, bytes(range(32)))
    stream = Slice(block)
    spi = 0x00000005
    stream.run_serial(psp_packet(spi=spi), 42)
    stream.arrive(psp_packet(spi=spi), 42)
    bank0 = (0, cache.hash0(spi))
    expect_equal("hit pins its place", stream.pinned(), {bank0})
    other = spis_with_places(1, random.Random(4), lambda s, found: cache.hash0(s) == bank0[1]
                             and cache.hash1(s) != cache.hash1(spi))[0]
    written = stream.fill((other, 1, False, bytes([3]) * 32))
    expect_equal("fill avoids the pinned place", written, 1)
    fields = packet.unpack_descriptor(stream.depart().descriptor)
    expect_equal("hit key", fields["KEY"].to_bytes(32, "big"), kdf.derive_key(bytes(range(32)), spi))


@check
def slice_generation_busy():
    block = top.Top()
    block.load(0, bytes(range(32)))
    stream = Slice(block)
    stream.run_serial(psp_packet(spi=0x00000031), 42)
    stream.arrive(psp_packet(spi=0x00000032), 42)
    expect_equal("idle slice", stream.gen_busy(), 0)
    block.load(0, bytes([5]) * 32)
    expect_equal("old entries and a waiting miss", stream.gen_busy(), 1)
    stream.fill(block.broadcast())
    stream.depart()
    stream.scrub()
    expect_equal("after the scrub", stream.gen_busy(), 0)


# Figures

@check
def stated_figures():
    expect_equal("key cycles", figures.KEY_CYCLES, 56)
    expect_equal("block cycles", figures.BLOCK_CYCLES, 28)
    expect_equal("arrival", round(figures.arrival_cycles(74), 2), 2.08)
    expect_equal("slice rate", round(figures.slice_gbps(74, 6), 1), 415.7)
    expect_equal("115 bytes", int(figures.slice_gbps(115, 14)), 393)
    expect_equal("117 bytes", int(figures.slice_gbps(117, 14)), 398)
    expect_equal("line rate of minimum packets", figures.line_rate_gbps(74, 6), 400.0)


# Vector files

CASES = os.path.join(os.path.dirname(os.path.abspath(__file__)), "cases")


@check
def vector_files_current():
    for name, text in vectors.all_files().items():
        path = os.path.join(CASES, name)
        if not os.path.exists(path):
            raise Failure("%s missing; run python3 -m model vectors" % path)
        with open(path) as handle:
            if handle.read() != text:
                raise Failure("%s differs from the model; run python3 -m model vectors" % path)


def read_packets(path):
    records = []
    with open(path) as handle:
        for line in handle:
            fields = line.split()
            if not fields or fields[0].startswith("#"):
                continue
            if fields[0] == "P":
                records.append({"P": [int(x) for x in fields[1:]], "I": [], "O": []})
            elif fields[0] in ("I", "O"):
                records[-1][fields[0]].append([int(x) for x in fields[1:4]] + [int(fields[4], 16)])
            elif fields[0] == "D":
                records[-1]["D"] = int(fields[1], 16)
            elif fields[0] not in ("C", "R", "S"):
                raise Failure("%s: unparsed line %r" % (path, line))
    return records


def beats_to_bytes(beats, length):
    data = b"".join(beat[3].to_bytes(64, "little") for beat in beats)
    return data[:length]


@check
def vector_packet_files_consistent():
    for name in ("slice_packets.txt", "slice_no_key.txt", "slice_config.txt"):
        records = read_packets(os.path.join(CASES, name))
        if not records:
            raise Failure("%s holds no packet" % name)
        for record in records:
            number, length, offset, in_beats, out_beats, error, known, hit = record["P"]
            label = "%s packet %d" % (name, number)
            expect_equal(label + " input beats", len(record["I"]), in_beats)
            expect_equal(label + " output beats", len(record["O"]), out_beats)
            expect_equal(label + " last input empty", record["I"][-1][2], (-length) % 64)
            for beats in (record["I"], record["O"]):
                expect_equal(label + " sop", [beat[0] for beat in beats], [1] + [0] * (len(beats) - 1))
                expect_equal(label + " eop", [beat[1] for beat in beats], [0] * (len(beats) - 1) + [1])
            shift = (record["D"] >> 432) & 0xF
            expect_equal(label + " error field", (record["D"] >> 480) & 0xF, error)
            expect_equal(label + " hit field", (record["D"] >> 486) & 1, hit)
            data = beats_to_bytes(record["I"], length)
            out_length = 64 * out_beats - record["O"][-1][2]
            expect_equal(label + " output length", out_length, length + shift)
            expect_equal(label + " output bytes", beats_to_bytes(record["O"], out_length), bytes(shift) + data)
            if error:
                expect_equal(label + " error descriptor", record["D"], error << 480)
                expect_equal(label + " unshifted", shift, 0)
            else:
                expect_equal(label + " shift", (offset + 16 + 4 * (data[offset + 2] & 0x3F) + shift) % 16, 0)
                expect_equal(label + " SPI", (record["D"] >> 320) & 0xFFFFFFFF,
                             int.from_bytes(data[offset + 4:offset + 8], "big"))


def main():
    parser = argparse.ArgumentParser(description="Reference model checks")
    parser.add_argument("--flip", metavar="NAME", choices=sorted(EXPECTED),
                        help="invert the first byte of one expected answer")
    parser.add_argument("--only", metavar="TEXT", help="run the checks whose name contains TEXT")
    arguments = parser.parse_args()

    if arguments.flip:
        value = bytearray.fromhex(EXPECTED[arguments.flip])
        value[0] ^= 0xFF
        EXPECTED[arguments.flip] = value.hex()

    passed = 0
    failed = 0
    for function in CHECKS:
        if arguments.only and arguments.only not in function.__name__:
            continue
        try:
            function()
        except Failure as error:
            failed += 1
            print("FAIL %s: %s" % (function.__name__, error))
        except Exception as error:
            failed += 1
            print("FAIL %s: %s: %s" % (function.__name__, type(error).__name__, error))
        else:
            passed += 1
            print("PASS %s" % function.__name__)
    if passed + failed == 0:
        failed = 1
        print("FAIL no check selected")
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
