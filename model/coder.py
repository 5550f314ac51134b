# Bit-plane-count segment coder

MAX_COUNT = 18


class CodeError(ValueError):
    pass


def zigzag(delta):
    if delta > 0:
        return 2 * delta
    if delta < 0:
        return -2 * delta - 1
    return 0


def unzigzag(z):
    if z % 2 == 0:
        return z // 2
    return -(z + 1) // 2


def delta_code(z):
    """Return (value, length) with the first bit sent in bit 0 of value."""
    if z == 0:
        return 0, 1
    if z <= 2:
        return 0b001 | (z - 1) << 2, 3
    if z <= 6:
        return 0b011 | (z - 3) << 3, 5
    if z <= 36:
        return 0b111 | (z - 7) << 3, 8
    raise CodeError(f"delta code {z} out of range")


def group_count(group):
    return max(abs(int(value)) for value in group).bit_length()


def coefficient_bits(coefficients):
    """Bits spent on each coefficient, its group's delta code counted with the first."""
    bits = []
    previous = 0
    for start in range(0, len(coefficients), 4):
        group = coefficients[start:start + 4]
        count = group_count(group)
        _, code_length = delta_code(zigzag(count - previous))
        previous = count
        for position, value in enumerate(group):
            size = count + (1 if value else 0)
            if position == 0:
                size += code_length
            bits.append(size)
    return bits


def encode_segment(coefficients):
    """Code one segment into 32-bit words, LSB first, last word zero padded."""
    if len(coefficients) % 4:
        raise CodeError("segment length is not a multiple of four")
    words = []
    accumulator = 0
    filled = 0
    previous = 0

    def put(value, length):
        nonlocal accumulator, filled
        accumulator |= value << filled
        filled += length
        while filled >= 32:
            words.append(accumulator & 0xFFFFFFFF)
            accumulator >>= 32
            filled -= 32

    for start in range(0, len(coefficients), 4):
        group = [int(value) for value in coefficients[start:start + 4]]
        count = group_count(group)
        if count > MAX_COUNT:
            raise CodeError(f"magnitude needs {count} bits")

        # send count as a delta from the previous group
        put(*delta_code(zigzag(count - previous)))
        previous = count

        # send magnitudes and signs
        for value in group:
            put(abs(value), count)
            if value:
                put(1 if value < 0 else 0, 1)

    # pad the last word
    if filled:
        words.append(accumulator & 0xFFFFFFFF)
    return words


def decode_segment(words, count):
    """Decode count coefficients from words. Raises CodeError on any mismatch."""
    if count % 4:
        raise CodeError("segment length is not a multiple of four")
    position = 0
    total = 32 * len(words)
    stream = 0
    for index, word in enumerate(words):
        stream |= (int(word) & 0xFFFFFFFF) << (32 * index)

    def take(length):
        nonlocal position
        if position + length > total:
            raise CodeError("segment runs past its last word")
        value = (stream >> position) & ((1 << length) - 1)
        position += length
        return value

    coefficients = []
    previous = 0
    for _ in range(count // 4):

        # read the delta code
        if take(1) == 0:
            z = 0
        elif take(1) == 0:
            z = 1 + take(1)
        elif take(1) == 0:
            z = 3 + take(2)
        else:
            z = 7 + take(5)
        bit_count = previous + unzigzag(z)
        if not 0 <= bit_count <= MAX_COUNT:
            raise CodeError(f"count {bit_count} out of range")
        previous = bit_count

        # read magnitudes and signs
        group = []
        for _ in range(4):
            magnitude = take(bit_count)
            if magnitude and take(1):
                magnitude = -magnitude
            group.append(magnitude)
        if group_count(group) != bit_count:
            raise CodeError("count does not match the largest magnitude")
        coefficients.extend(group)

    # check padding and length
    if (total - position) >= 32:
        raise CodeError("segment has unused words")
    if stream >> position:
        raise CodeError("padding bits are not zero")
    return coefficients
