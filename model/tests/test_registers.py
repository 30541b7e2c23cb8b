from cortez_model import registers as R


def test_slow_limits_and_restarts():
    files = R.RegisterFile()
    assert files.write(R.SLOW_A_RISE, 1) is None and files.slow(0) == (16, 8)
    assert files.write(R.SLOW_B_FLAT, 224) is None and files.slow(1) == (16, 8)
    assert files.write(R.SLOW_B_FLAT, 223) == ("port", 1) and files.slow(1) == (16, 223)
    assert files.write(R.SLOW_A_RISE, 16) is None


def test_fast_limits():
    files = R.RegisterFile()
    assert files.write(R.CHANNEL(2, R.FAST_RISE), 0) is None
    assert files.write(R.CHANNEL(2, R.FAST_FLAT), 3) is None
    assert files.write(R.CHANNEL(2, R.FAST_FLAT), 1) == ("channel", 2)
    assert files.fast(2) == (3, 1)


def test_read_only_and_unused():
    files = R.RegisterFile()
    assert files.write(R.ID, 0) is None and files.read(R.ID) is None
    assert files.read(0x3F) is None
    assert R.RESET_VALUES[R.ID] == 0xCD02
    assert R.RESET_VALUES[R.BIST_FLAGS] == 0 and files.read(R.BIST_FLAGS) is None
