import itertools
import random

import pytest

from model import reed_solomon as rs

PAIR_SEED = 29646


def sent_codeword(seed):
    generator = random.Random(seed)
    return rs.encode_codeword([generator.randrange(512) for _ in range(rs.DATA_SYMBOLS)])


def decode_with_errors(codeword, errors):
    received = list(codeword)
    for position, value in errors:
        received[rs.index_of(position)] ^= value
    return rs.decode(received)


def corrected_exactly(codeword, errors, result):
    return (not result.failed
            and sorted(zip(result.positions, result.values)) == sorted(errors)
            and result.symbols_corrected == len(errors)
            and result.corrected == codeword)


# Every single-symbol error: each of the 244 positions with each of the 511
# non-zero values, one position per test.
@pytest.mark.exhaustive
@pytest.mark.parametrize("position", range(rs.LENGTH))
def test_every_single_error(position):
    codeword = sent_codeword(position)
    missed = [value for value in range(1, 512)
              if not corrected_exactly(codeword, [(position, value)], decode_with_errors(codeword, [(position, value)]))]
    assert not missed, f"position {position}: {len(missed)} values not corrected, first {missed[:8]}"


def pair_values():
    generator = random.Random(PAIR_SEED)
    return {pair: (generator.randrange(1, 512), generator.randrange(1, 512))
            for pair in itertools.combinations(range(rs.LENGTH), 2)}


PAIR_VALUES = pair_values()


def test_pair_table_holds_every_pair():
    assert len(PAIR_VALUES) == rs.LENGTH * (rs.LENGTH - 1) // 2 == 29646
    assert all(0 < a < 512 and 0 < b < 512 for a, b in PAIR_VALUES.values())


# Every pair of positions with values drawn from a fixed seed, grouped by
# the lower position.
@pytest.mark.exhaustive
@pytest.mark.parametrize("first", range(rs.LENGTH - 1))
def test_every_pair_of_errors(first):
    codeword = sent_codeword(1000 + first)
    missed = []
    for second in range(first + 1, rs.LENGTH):
        a, b = PAIR_VALUES[(first, second)]
        errors = [(first, a), (second, b)]
        if not corrected_exactly(codeword, errors, decode_with_errors(codeword, errors)):
            missed.append((second, a, b))
    assert not missed, f"positions ({first}, m): {len(missed)} pairs not corrected, first {missed[:4]}"
