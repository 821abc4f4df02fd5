# ===========================================================================
# vectors.py
# Hex vector files read by the cluster testbench
# ===========================================================================

STIMULUS_DIGITS = 41
EXPECTED_DIGITS = 39


def pack_stimulus(cycle, last):
    reset_n, valid, configuration_beat, word_i, word_q = cycle
    word = (last << 163) | (reset_n << 162) | (valid << 161) | (configuration_beat << 160)
    return word | (word_i << 80) | word_q


def unpack_stimulus(word):
    return ((word >> 162) & 1, (word >> 161) & 1, (word >> 160) & 1,
            (word >> 80) & ((1 << 80) - 1), word & ((1 << 80) - 1))


def pack_expected(expected, measure):
    word = (measure << 154) | (int(expected.judged) << 153) | (expected.valid << 152)
    word |= expected.lane_valid << 144
    return word | expected.data


def read_hex(path):
    words = []
    with open(path) as stream:
        for line in stream:
            text = line.split("//")[0].strip()
            if text:
                words.append(int(text, 16))
    return words


def write_hex(path, header, words, digits):
    with open(path, "w") as stream:
        stream.write("// " + header + "\n")
        for word in words:
            stream.write(format(word, "0%dx" % digits) + "\n")
