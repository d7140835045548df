#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_model.py : stale sets and source set in the reference model
# ------------------------------------------------------------------------------
"""Run: python3 tests/unit/control/check_model.py [--model DIR]"""

import argparse
import os
import sys

ROOT = os.path.abspath(os.path.join(os.path.dirname(__file__), "..", "..", ".."))

parser = argparse.ArgumentParser(description="checks of the coefficient sets in the model")
parser.add_argument("--model", default=os.path.join(ROOT, "model"), help="folder of the model")
arguments = parser.parse_args()
sys.path.insert(0, os.path.abspath(arguments.model))

import tamarind  # noqa: E402

results = {"passed": 0, "failed": 0}


def check(condition, message):
    if condition:
        results["passed"] += 1
    else:
        results["failed"] += 1
        print("FAIL " + message)


def pattern(seed):
    return [(seed * 0x1234567 + index * 0x89AB) & ((1 << 34) - 1) for index in range(tamarind.SET_WORDS)]


ZERO_REF = [(0, 0)] * tamarind.REFERENCE_SAMPLES
ZERO_OBS = [(0, 0)] * tamarind.OBSERVATION_SAMPLES
ZERO_MASK = [0] * 16


def zero_adaptation(block, abort_in_write=False):
    """An all-zero capture stops the solver before its first iteration, so the
    source set is written unchanged to the target set."""
    return block.adapt(ZERO_REF, ZERO_OBS, ZERO_MASK, 0, 0, tamarind.gain_word(8192, 0), 0,
                       abort_in_write)


# ------------------------------------------------------------------------------
# Cases
# ------------------------------------------------------------------------------

def test_reset():
    block = tamarind.Block()
    check(block.stale == 0xFFFF, "STALE after reset 0x%04x" % block.stale)
    check(block.config == 0x3800, "CONFIG after reset 0x%08x" % block.config)
    check(not block.arm(), "ARM accepted from a stale source set")
    check(block.error == tamarind.ERROR_STALE_SOURCE, "ERROR 0x%03x after the refused ARM" % block.error)
    check(block.status & tamarind.STATUS_ERROR, "STATUS[3] not set by ERROR[8]")
    check(block.state == tamarind.IDLE, "state %d after the refused ARM" % block.state)


def test_send_clears_stale():
    block = tamarind.Block()
    block.write_set(0, tamarind.identity_set())
    check(not block.arm(), "ARM accepted after a write without a send")
    block.clear_error(tamarind.ERROR_STALE_SOURCE)
    check(block.send(0) == tamarind.identity_set(), "send of set 0")
    check(block.stale == 0xFFFE, "STALE after the send 0x%04x" % block.stale)
    check(block.arm(), "ARM refused from a sent source set")
    check(block.error == 0, "ERROR 0x%03x after the accepted ARM" % block.error)
    check(block.state == tamarind.ARMED, "state %d after ARM" % block.state)


def test_writes_while_armed():
    block = tamarind.Block()
    block.send(0)
    block.send(2)
    block.arm()
    check(not block.write_word(0, 3, 0x155), "write to the source set accepted in Armed")
    check(block.sets[0][3] == 0 and block.stale == 0xFFFA, "refused write changed set 0")
    check(block.send(2) is None, "SEND accepted in Armed")
    check(not block.write_config(tamarind.config_word(1, 1, 8, 3)), "CONFIG write accepted in Armed")
    check(block.write_word(2, 3, 0x155), "write to another set refused in Armed")
    check(block.stale == 0xFFFE, "STALE 0x%04x after a write to set 2 in Armed" % block.stale)
    block.abort()
    check(block.write_word(0, 3, 0x155), "write to set 0 refused in Idle")
    check(block.stale == 0xFFFF, "a write did not make set 0 stale")
    check(not block.arm(), "ARM accepted after the source set was written")


def test_source_field():
    block = tamarind.Block()
    block.write_set(0, pattern(1))
    block.send(0)
    block.write_set(5, pattern(5))
    check(block.write_config(tamarind.config_word(9, 5, 8, 3)), "CONFIG write refused in Idle")
    check(not block.arm(), "ARM accepted from stale set 5 with set 0 sent")
    check(block.error == tamarind.ERROR_STALE_SOURCE, "ERROR 0x%03x, expected ERROR[8]" % block.error)
    block.clear_error(tamarind.ERROR_STALE_SOURCE)
    block.send(5)
    check(block.stale == 0xFFDE, "STALE 0x%04x after sends of 0 and 5" % block.stale)
    check(block.arm(), "ARM refused from sent set 5")

    outcome = zero_adaptation(block)
    check(outcome.written == pattern(5), "warm start not taken from source set 5")
    check(block.sets[9][:tamarind.SET_WORDS] == pattern(5), "target set 9 not written")
    check(outcome.send_writes and all(write[0] == 9 for write in outcome.send_writes), "send not of set 9")
    check(block.stale == 0xFDDE, "STALE 0x%04x after the adaptation" % block.stale)
    check(block.state == tamarind.IDLE, "state %d after the adaptation" % block.state)

    check(block.write_config(tamarind.config_word(7, 9, 8, 3)), "CONFIG write refused in Idle")
    check(block.arm(), "ARM refused from the sent target set 9")
    outcome = zero_adaptation(block, abort_in_write=True)
    check(outcome.written == pattern(5) and outcome.sent is None, "abort at the end of Write")
    check(block.stale >> 7 & 1, "target set 7 not stale after an abort in Write")
    block.write_config(tamarind.config_word(0, 7, 8, 3))
    check(not block.arm(), "ARM accepted from the unsent set 7")
    check(block.error == tamarind.ERROR_STALE_SOURCE, "ERROR 0x%03x from set 7" % block.error)


def test_core_reset():
    block = tamarind.Block()
    block.write_set(4, pattern(4))
    for number in range(tamarind.SETS):
        block.send(number)
    check(block.stale == 0, "STALE 0x%04x after sixteen sends" % block.stale)
    block.arm()
    block.core_reset()
    check(block.stale == 0xFFFF, "STALE 0x%04x after a core reset" % block.stale)
    check(block.sets[4][:tamarind.SET_WORDS] == pattern(4), "set 4 lost in a core reset")
    check(block.error == tamarind.ERROR_CUT, "ERROR 0x%03x after a reset in Armed" % block.error)
    check(block.state == tamarind.IDLE and not block.arm(), "ARM accepted after a core reset")
    check(block.error == tamarind.ERROR_CUT | tamarind.ERROR_STALE_SOURCE,
          "ERROR 0x%03x after ARM following the reset" % block.error)
    block.core_reset()
    check(block.error == tamarind.ERROR_CUT, "ERROR 0x%03x after a reset in Idle" % block.error)


def main():
    test_reset()
    test_send_clears_stale()
    test_writes_while_armed()
    test_source_field()
    test_core_reset()
    print("%d passed, %d failed" % (results["passed"], results["failed"]))
    sys.exit(1 if results["failed"] else 0)


if __name__ == "__main__":
    main()
