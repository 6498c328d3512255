# =============================================================================
# crc16.py   CRC-16/CCITT-FALSE over 16-bit packet words
# =============================================================================

POLYNOMIAL = 0x1021
INITIAL = 0xFFFF


def crc16(words):
    crc = INITIAL
    for word in words:
        for bit in range(15, -1, -1):
            feedback = ((crc >> 15) ^ (word >> bit)) & 1
            crc = (crc << 1) & 0xFFFF
            if feedback:
                crc ^= POLYNOMIAL
    return crc
