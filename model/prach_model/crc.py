import numpy as np

CRC4_POLY = 0x3
CRC8_POLY = 0x07


def crc_bits(bits, poly, width, init=0):
    """Plain MSB-first CRC over a bit sequence, no reflection and no final XOR."""
    top = 1 << (width - 1)
    mask = (1 << width) - 1
    crc = init
    for bit in bits:
        feedback = ((crc & top) != 0) ^ (int(bit) & 1)
        crc = (crc << 1) & mask
        if feedback:
            crc ^= poly & mask
    return crc


def int_bits(value, count):
    return [(value >> (count - 1 - i)) & 1 for i in range(count)]


def crc4(value12):
    """Header check: x^4 + x + 1 over bits 15:4 of the header."""
    return crc_bits(int_bits(value12, 12), CRC4_POLY, 4)


def crc8(value24):
    """Position word check: x^8 + x^2 + x + 1 over the 24 bits {sfn, group}."""
    return crc_bits(int_bits(value24, 24), CRC8_POLY, 8)


def crc8_bytes(data):
    bits = []
    for byte in data:
        bits.extend(int_bits(byte, 8))
    return crc_bits(bits, CRC8_POLY, 8)


def crc4_table():
    return np.array([crc4(v) for v in range(4096)], dtype=np.int64)


_CRC32_TABLE = None


def crc32(data):
    """Ethernet FCS (reflected 0x04C11DB7, initial and final XOR all ones)."""
    global _CRC32_TABLE
    if _CRC32_TABLE is None:
        table = []
        for n in range(256):
            c = n
            for _ in range(8):
                c = (c >> 1) ^ 0xEDB88320 if c & 1 else c >> 1
            table.append(c)
        _CRC32_TABLE = table
    crc = 0xFFFFFFFF
    for byte in bytes(data):
        crc = _CRC32_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def ip_checksum(header):
    """Ones' complement sum of 16-bit big-endian words, complemented."""
    header = bytes(header)
    if len(header) % 2:
        header += b"\0"
    total = 0
    for i in range(0, len(header), 2):
        total += (header[i] << 8) | header[i + 1]
    while total >> 16:
        total = (total & 0xFFFF) + (total >> 16)
    return (~total) & 0xFFFF
