def field(value, width):
    return int(value) & ((1 << width) - 1)


def signed(value, width):
    value = int(value) & ((1 << width) - 1)
    return value - (1 << width) if value >> (width - 1) else value


def pack(values, width):
    word = 0
    for position, value in enumerate(values):
        word |= field(value, width) << (width * position)
    return word


def unpack(word, width, count):
    return [signed(word >> (width * position), width) for position in range(count)]


def ref_word(x_i, x_q):
    """ref_data: I of port j in [24j+11:24j], Q in [24j+23:24j+12]."""
    values = []
    for j in range(4):
        values += [x_i[j], x_q[j]]
    return pack(values, 12)


def ref_fields(word):
    values = unpack(word, 12, 8)
    return values[0::2], values[1::2]


def tone_word(value_i, value_q):
    return pack([value_i, value_q], 24)


def tone_fields(word):
    return tuple(unpack(word, 24, 2))


def coef_word(w_i, w_q):
    """One bank word: I of term j in [32j+15:32j], Q in [32j+31:32j+16]."""
    values = []
    for j in range(4):
        values += [w_i[j], w_q[j]]
    return pack(values, 16)


def coef_fields(word):
    values = unpack(word, 16, 8)
    return values[0::2], values[1::2]


def cov_words(cov):
    """Three 128-bit store words, word k in SRAM k of the bank."""
    vector = pack(cov, 24)
    return [(vector >> (128 * k)) & ((1 << 128) - 1) for k in range(3)]


def cov_fields(words):
    vector = 0
    for k, word in enumerate(words):
        vector |= int(word) << (128 * k)
    return unpack(vector, 24, 16)


def gain_beats(k_i, k_q):
    """gain_data of beats 0 to 3: I in [23:0], Q in [47:24]."""
    return [pack([k_i[j], k_q[j]], 24) for j in range(4)]


def hex_digits(width):
    return (width + 3) // 4
