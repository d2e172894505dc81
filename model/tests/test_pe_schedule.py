import pytest

import pe_schedule
from pdcch_model import polar_decoder, ratematch


@pytest.mark.parametrize("crc_length,coded_bits", [(36, 108), (108, 108), (164, 216), (64, 432),
                                                   (164, 864)])
def test_sixteen_is_the_model_decode(crc_length, coded_bits):
    length = ratematch.mother_length(crc_length, coded_bits)
    positions = ratematch.info_positions(length, crc_length, coded_bits)
    result = polar_decoder.decode([0] * length, positions, crc_length, crc_length - 24, 0x4601, 0)
    assert pe_schedule.decode_length(16, length, crc_length, coded_bits) == result.cycles


def test_worst_slot_at_sixteen():
    worst = pe_schedule.worst_lengths(16)
    assert worst == {512: 1245, 256: 888, 128: 514}
    assert pe_schedule.worst_slot(worst) == 28840


def test_fewer_elements_take_longer():
    assert pe_schedule.worst_lengths(14)[512] > 1245
    assert pe_schedule.worst_lengths(12)[512] > pe_schedule.worst_lengths(14)[512]


@pytest.mark.parametrize("pe_count", ["11", "33", "twelve"])
def test_rejects_pe_count(pe_count):
    with pytest.raises(SystemExit) as stop:
        pe_schedule.main([pe_count])
    assert stop.value.code == 2
