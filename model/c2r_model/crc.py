def crc8(value, bits):
    # msb first, polynomial x^8 + x^2 + x + 1, initial value 0
    crc = 0
    for i in range(bits - 1, -1, -1):
        feedback = ((crc >> 7) & 1) ^ ((value >> i) & 1)
        crc = (crc << 1) & 0xFF
        if feedback:
            crc ^= 0x07
    return crc


def crc8_bytes(data):
    crc = 0
    for byte in data:
        crc ^= byte
        for _ in range(8):
            crc = ((crc << 1) ^ 0x07) & 0xFF if crc & 0x80 else (crc << 1) & 0xFF
    return crc


def _crc32_table():
    table = []
    for n in range(256):
        c = n
        for _ in range(8):
            c = (c >> 1) ^ 0xEDB88320 if c & 1 else c >> 1
        table.append(c)
    return table


CRC32_TABLE = _crc32_table()


def crc32(data, crc=0xFFFFFFFF):
    for byte in data:
        crc = CRC32_TABLE[(crc ^ byte) & 0xFF] ^ (crc >> 8)
    return crc ^ 0xFFFFFFFF


def header_check(header):
    return crc8(header >> 8, 56)


def frame_crc(words):
    data = b"".join(w.to_bytes(8, "little") for w in words)
    value = crc32(data)
    return value | ((value ^ 0xFFFFFFFF) << 32)
