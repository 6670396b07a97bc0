#!/usr/bin/env python3
# =============================================================================
# test_model.py    Reference model against hand-computed figures
# =============================================================================

import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "model"))

import mlb_model as m  # noqa: E402


def enabled_block(sessions=((5, 4095),)):
    mlb = m.Mlb()
    for session, snap in sessions:
        mlb.write(m.SESSION_CFG + 4 * session, 1 | snap << 16)
    return mlb


def offer(mlb, session, cls, original, beats=0, copy_id=0):
    copy = m.Copy(copy_id, session, 0, cls, original,
                  beats or m.expected_beats(original))
    return mlb.take_copy(copy)

# =============================================================================
# Geometry and stamp
# =============================================================================


def test_stamp_layout():
    stamp = m.stamp_bytes(0x0123456789ABCDEF, 0x1234, 5, 0xAB, 0xDEADBEEF)
    assert stamp == bytes.fromhex("efcdab8967452301" "3412" "05" "ab" "efbeadde")


def test_cells():
    assert m.cells_for(64) == 1
    assert m.cells_for(65) == 2
    assert m.cells_for(4111) == 65
    assert m.copy_length(4095, 4095) == 4111
    assert m.copy_length(100, 48) == 64
    assert m.copy_length(0, 100) == 16


def test_expected_beats():
    assert m.expected_beats(0) == 1
    assert m.expected_beats(64) == 1
    assert m.expected_beats(65) == 2
    assert m.expected_beats(65535) == 1024


def test_output_bytes_realign_and_padding():
    copy_id = 3
    data = m.output_bytes(copy_id, 256, 4095, 3, 0, 50, 7, 0)
    assert len(data) == 5 * 64
    assert data[16] == (copy_id * 31) & 0xFF
    assert data[16 + 191] == (copy_id * 31 + 191) & 0xFF
    assert data[16 + 192:16 + 256] == bytes(64)
    assert data[272:] == bytes(48)


def test_output_bytes_truncated_last_beat():
    data = m.output_bytes(1, 100, 48, 2, 0, 0, 0, 0)
    assert len(data) == 64
    assert data[63] == (31 + 47) & 0xFF

# =============================================================================
# Admission
# =============================================================================


def test_threshold_rule():
    mlb = enabled_block()
    mlb.occupancy = 56
    assert offer(mlb, 5, 0, 496).outcome == "admitted"
    assert mlb.occupancy == 64
    assert offer(mlb, 5, 0, 0).outcome == "dropped"
    assert mlb.drops[0] == 1


def test_threshold_above_120_acts_as_120():
    mlb = enabled_block()
    mlb.write(m.CLASS_THRESH + 4 * 7, 127)
    mlb.occupancy = 119
    assert offer(mlb, 5, 7, 48).outcome == "admitted"
    assert offer(mlb, 5, 7, 48).outcome == "dropped"
    assert mlb.occupancy == 120


def test_drop_leaves_sequence_gap():
    mlb = enabled_block()
    mlb.occupancy = 64
    assert offer(mlb, 5, 0, 48).sequence == 0
    copy = offer(mlb, 5, 7, 48)
    assert copy.outcome == "admitted"
    assert copy.sequence == 1


def test_disabled_session_takes_no_sequence_number():
    mlb = enabled_block()
    offer(mlb, 5, 0, 48)
    mlb.write(m.SESSION_CFG + 4 * 5, 0)
    assert offer(mlb, 5, 0, 48).outcome == "disabled"
    mlb.write(m.SESSION_CFG + 4 * 5, 1 | 4095 << 16)
    assert offer(mlb, 5, 0, 48).sequence == 1
    assert mlb.disabled_drops == 1


def test_length_errors():
    mlb = enabled_block()
    offer(mlb, 5, 3, 256, beats=3)
    offer(mlb, 5, 3, 256, beats=5)
    offer(mlb, 5, 3, 256, beats=4)
    assert mlb.length_errors == 2
    assert m.extra_intake_cycles(256, 4095, 3) == 2
    assert m.extra_intake_cycles(64, 4095, 1) == 1
    assert m.extra_intake_cycles(65, 4095, 2) == 0

# =============================================================================
# Statistics and registers
# =============================================================================


def test_packet_counter_wraps_at_29_bits():
    mlb = enabled_block()
    copy = offer(mlb, 5, 0, 48)
    mlb.packets[5] = 2 ** 29 - 1
    mlb.bytes[5] = 2 ** 35 - 16
    mlb.count(copy)
    assert mlb.packets[5] == 0
    assert mlb.bytes[5] == 48


def test_stats_words():
    mlb = m.Mlb()
    mlb.packets[9] = 3
    mlb.bytes[9] = 348
    assert mlb.read(m.STATS + 8 * 9) == (0x80000003, m.RESP_OKAY)
    assert mlb.read(m.STATS + 8 * 9 + 4) == (43, m.RESP_OKAY)


def test_wide_read_hold():
    mlb = m.Mlb()
    mlb.bytes[9] = 8 << 3
    mlb.read(m.STATS + 8 * 9)
    mlb.bytes[9] = 100 << 3
    assert mlb.read(m.STATS + 8 * 9 + 4)[0] == 8
    assert mlb.read(m.STATS + 8 * 9 + 4)[0] == 100
    mlb.read(m.STATS + 8 * 9)
    assert mlb.read(m.STATS + 8 * 10 + 4)[0] == 0


def test_responses():
    mlb = m.Mlb()
    assert mlb.read(m.ID) == (m.ID_VALUE, m.RESP_OKAY)
    assert mlb.read(0x000C) == (0, m.RESP_DECERR)
    assert mlb.write(m.ID, 0) == m.RESP_SLVERR
    assert mlb.write(0x0600, 0) == m.RESP_DECERR
    assert mlb.read(m.RESERVED_RATE)[0] == 0x00080040
    mlb.write(m.RESERVED_RATE, 0xFFFFFFFF)
    assert mlb.read(m.RESERVED_RATE)[0] == 0x00FF01FF
    assert m.decode(m.SESSION_CFG + 4 * 40, sessions=32) is None


def test_time_step():
    mlb = m.Mlb()
    mlb.advance_time(9)
    assert mlb.time_ns == 8
    mlb.load_time(2 ** 64 - 1)
    mlb.advance_time(2)
    assert mlb.time_ns == 0

# =============================================================================
# Scheduler
# =============================================================================


def test_weighted_round_robin():
    mlb = enabled_block()
    mlb.write(m.CLASS_WEIGHT, 3)
    for _ in range(12):
        offer(mlb, 5, 0, 48)
        offer(mlb, 5, 1, 48)
    order = [mlb.pick([0, 1]).cls for _ in range(12)]
    assert order == [0, 1, 0, 0, 1, 0, 0, 0, 1, 0, 0, 0]


def test_token_bucket():
    mlb = enabled_block()
    mlb.write(m.BUCKET_ENABLE, 1 << 4)
    mlb.write(m.CLASS_RATE + 4 * 4, 64 << 16 | 16)
    for _ in range(3):
        offer(mlb, 5, 4, 48)
    mlb.refill(2000)
    assert mlb.pick([4]) is not None
    assert mlb.pick([4]) is not None
    assert mlb.pick([4]) is None
    mlb.refill(1023)
    assert mlb.pick([4]) is None
    mlb.refill(1)
    assert mlb.pick([4]) is not None


def test_reserved_bucket():
    mlb = m.Mlb()
    mlb.write(m.RESERVED_RATE, 16 | 1 << 16)
    mlb.refill(1000)
    mlb.refill(1)
    assert mlb.take_reserved()
    assert not mlb.take_reserved()
    for _ in range(16):
        mlb.refill(1)
        assert not mlb.take_reserved()
    mlb.refill(1)
    assert mlb.take_reserved()

# =============================================================================
# Replay
# =============================================================================


def test_repeat_record():
    replay = m.Replay()
    ops = [m.WriteOp(m.SESSION_CFG + 4 * 7, 1 | 48 << 16),
           m.CopyOp(7, 9, 2, 48, 100), m.RepeatOp(3), m.RepeatOp(2), m.DrainOp()]
    result = replay.run(ops)
    copies = [item for item in result.outputs if isinstance(item, m.Copy)]
    assert [copy.copy_id for copy in copies] == [100, 101, 102, 103, 104, 105]
    assert [copy.sequence for copy in copies] == [0, 1, 2, 3, 4, 5]
    assert all((c.session, c.port, c.cls, c.original) == (7, 9, 2, 48) for c in copies)
    assert [c.accepted for c in copies[1:]] == [c.accepted + 1 for c in copies[:-1]]

# =============================================================================
# Runner
# =============================================================================


def main():
    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
        except Exception as error:
            failures += 1
            print(f"FAIL {name}: {type(error).__name__} {error}")
        else:
            print(f"pass {name}")
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
