# ------------------------------------------------------------------------------
# test_lanes_model.py : checks of the lanes reference model
# ------------------------------------------------------------------------------

import os
import random
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))
sys.path.insert(0, os.path.join(ROOT, "model"))

import lanes  # noqa: E402


def test_entry_order():
    for n in range(lanes.ENTRIES):
        a, b = lanes.entry_terms(n)
        assert lanes.entry_index(a, b) == n
    assert lanes.entry_terms(0) == (0, 0)
    assert lanes.entry_terms(299) == (23, 23)
    assert lanes.entry_terms(300) == (0, 24)
    assert lanes.entry_terms(323) == (23, 24)


def test_entry_location():
    assert lanes.entry_location(323, 8) == (3, 40)
    for count in range(3, 9):
        seen = set()
        for n in range(lanes.ENTRIES):
            lane, address = lanes.entry_location(n, count)
            assert address < lanes.period(count)
            seen.add((lane, address))
        assert len(seen) == lanes.ENTRIES
    assert [lanes.period(count) for count in range(3, 9)] == [108, 81, 65, 54, 47, 41]


def test_operand_plan_covers_every_entry():
    for count in range(3, 9):
        plan = lanes.operand_plan(count)
        for lane in range(count):
            for slot in range(lanes.period(count)):
                n = slot * count + lane
                entry = plan[lane][slot]
                if n >= lanes.ENTRIES:
                    assert entry is None
                    continue
                x, y, swap = entry
                a, b = lanes.entry_terms(n)
                assert (x, y) == ((b, a) if swap else (a, b))
    assert sum(x + y for x, y in lanes.selector_widths(8)) == 269


def test_swapped_rounding():
    rng = random.Random(5)
    for _ in range(20000):
        d = rng.randint(-(1 << 31), 1 << 31)
        if rng.random() < 0.2:
            d = (d & ~2047) | 1024
        restored = -((d + 1023) >> 11)
        assert restored == lanes.round_product(-d)


def test_full_scale_bound():
    worst = (-32768, -32768)
    u = [[worst] * lanes.ORDERS for _ in range(lanes.SAMPLES)]
    e = [worst] * lanes.SAMPLES
    words = lanes.accumulate(u, e)
    assert lanes.unpack_word(words[0]) == (1013 << 20, 0)
    assert all(lanes.unpack_word(word) == (1013 << 20, 0) for word in words)


def test_committed_cases_match_model():
    folder = os.path.join(ROOT, "tests", "cases", "lanes")
    for name in ("random", "extremes", "fullscale"):
        with open(os.path.join(folder, name + ".stim")) as handle:
            lines = [line.strip() for line in handle if not line.startswith("//")]
        u = []
        e = []
        for line in lines:
            words = [int(line[8 * i:8 * i + 8], 16) for i in range(7)]
            e.append(lanes.unpack_sample(words[0]))
            u.append([lanes.unpack_sample(words[6 - o]) for o in range(lanes.ORDERS)])
        with open(os.path.join(folder, name + ".exp")) as handle:
            expected = [int(line, 16) for line in handle if not line.startswith("//")]
        assert lanes.accumulate(u, e) == expected


def main():
    tests = [value for name, value in sorted(globals().items()) if name.startswith("test_")]
    passed = 0
    failed = 0
    for test in tests:
        try:
            test()
            passed += 1
        except AssertionError as error:
            failed += 1
            print("FAIL %s %s" % (test.__name__, error))
    print("%d passed, %d failed" % (passed, failed))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
