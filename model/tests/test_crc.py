from c2r_model.crc import crc8, crc8_bytes, crc32, frame_crc, header_check
from c2r_model import formats as f


def test_crc32_check_value():
    assert crc32(b"123456789") == 0xCBF43926


def test_crc8_check_value():
    assert crc8_bytes(b"123456789") == 0xF4
    assert crc8(int.from_bytes(b"123456789", "big"), 72) == 0xF4


def test_header_check_covers_bits_63_to_8():
    word = f.pack_frame_header(f.FRAME_DATA, 2, sequence=0x1234, first=1)
    assert header_check(word) == word & 0xFF
    assert crc8_bytes((word >> 8).to_bytes(7, "big")) == word & 0xFF
    for bit in range(8, 64):
        assert not f.header_good(word ^ (1 << bit)) or bit >= 60


def test_idle_header_by_hand():
    # magic A, idle, format 1, trained: bits 63:8 are a1 00 00 00 00 00 01
    word = f.pack_frame_header(f.FRAME_IDLE, 0)
    assert word >> 8 == 0xA1_0000_0000_0001
    assert word & 0xFF == crc8_bytes(bytes([0xA1, 0, 0, 0, 0, 0, 0x01]))


def test_frame_crc_word():
    words = [0x0706050403020100, 0x0F0E0D0C0B0A0908]
    crc = crc32(bytes(range(16)))
    assert frame_crc(words) == crc | ((crc ^ 0xFFFFFFFF) << 32)
