#!/usr/bin/env python3
import math
import random
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "model"))
sys.path.insert(0, str(ROOT / "tests"))

import etowah_tdi as tdi  # noqa: E402
import gen_cases  # noqa: E402

FLAT = [row + 1 for row in range(tdi.ROWS) for _ in range(tdi.COLUMNS)]


def machine(pitch):
    model = tdi.EtowahTdi()
    model.write(tdi.ADDR_PITCH, pitch)
    model.write(tdi.ADDR_CONTROL, 1)
    return model


def drive(model, sets, step, position=0, adc_valid=1):
    """Run sets at a constant step; return the list of (cycle, sum_valid, sum_data) seen."""
    seen = []
    for _ in range(sets):
        position = (position + step) & 0xFFFFFFFF
        seen.append(model.step(adc_valid, FLAT, 1, position))
    return seen, position


def first_valid(seen):
    return next(index for index, (valid, _) in enumerate(seen) if valid)


def check_correction():
    assert tdi.correct(100, 0, 0x1000) == 100
    assert tdi.correct(10, 20, 0x1000) == 0
    assert tdi.correct(200, 0, 0x2000) == 255
    assert tdi.correct(3, 0, 0x0800) == 2
    assert tdi.correct(5, 0, 0x0800) == 3
    assert tdi.correct(0, 1, 0x0800) == 0
    assert tdi.correct(255, 0, 0xFFFF) == 255
    assert tdi.correct(130, 2, 0x1800) == 192


def check_registers():
    model = tdi.EtowahTdi()
    assert model.read(tdi.ADDR_ID) == 0xE714
    assert model.read(tdi.ADDR_PITCH) == 2000
    model.write(tdi.ADDR_OFFSET + 5, 0xAB12)
    assert model.read(tdi.ADDR_OFFSET + 5) == 0x12
    model.write(tdi.ADDR_CONTROL, 0xFFFE)
    assert model.read(tdi.ADDR_CONTROL) == 0
    model.status = tdi.GAP | tdi.RATE
    model.write(tdi.ADDR_STATUS, tdi.GAP | tdi.SHORT)
    assert model.read(tdi.ADDR_STATUS) == tdi.RATE
    assert model.read(0x60) == 0


def check_fill():
    # Pitch 64 at 2 counts a set: a window of 32, so entry F+32k has depth k+1 and R reaches depth 7 at F+224.
    model = machine(64)
    seen, _ = drive(model, 300, 2)
    assert first_valid(seen) == 224 + tdi.LATENCY
    assert seen[first_valid(seen)][1] == tdi.pack_sums([36] * tdi.COLUMNS)
    assert model.window() == 32 and model.status == 0


def check_range():
    # SHORT: 3 counts a set at pitch 64 makes entry F due at F+22.
    model = machine(64)
    drive(model, 23, 3)
    assert model.status == tdi.SHORT and model.restarts == [0, 22]

    # RATE: three cycles without sets at a window of 32 make a step of 8 over entries r to r+3, which span 6.
    model = machine(64)
    _, position = drive(model, 100, 2)
    _, position = drive(model, 3, 2, position, adc_valid=0)
    drive(model, 1, 2, position)
    assert model.status == tdi.RATE and model.restarts == [0, 100]

    # GAP: a step back by one count wraps to 2^32 - 1.
    model = machine(64)
    _, position = drive(model, 50, 2)
    drive(model, 1, -1, position)
    assert model.status == tdi.GAP

    # LONG: the stage stops with R on entry 67, so the check fails at entry 67 + 504.
    model = machine(64)
    _, position = drive(model, 100, 2)
    assert model.read_pointer == 67
    drive(model, 600, 0, position)
    assert model.status == tdi.LONG and model.restarts[1] == 67 + 504


# SINGLE MISSING CYCLES ACROSS THE OPERATING RANGE

SWEEP_SEED = 0x5E7
SWEEP_CASES = 150
FAULT_CASES = 40
ZEROS = [0] * tdi.LANES


def gap_case(model_class, pitch, speed, phase, gaps):
    """Fill at a constant speed, then run with the given (cycle after the fill, adc_valid, enc_valid) gaps.
    A fill that never gives valid sums has restarted, which the caller sees in the model."""
    model = model_class()
    model.corrected = lambda samples: ZEROS
    model.write(tdi.ADDR_PITCH, pitch)
    model.write(tdi.ADDR_CONTROL, 1)
    number = 0
    valid = 0
    while not valid and number < 8 * 512:
        valid, _ = model.step(1, ZEROS, 1, math.floor(speed * number + phase))
        number += 1
    window = math.ceil(pitch / speed)
    missing = {number + offset: (adc_valid, enc_valid) for offset, adc_valid, enc_valid in gaps}
    for number in range(number, max(missing) + 2 * window + 8):
        adc_valid, enc_valid = missing.get(number, (1, 1))
        model.step(adc_valid, ZEROS, enc_valid, math.floor(speed * number + phase))
    return model


def sweep_gaps(model_class, cases, seed=SWEEP_SEED):
    """Random pitch, speed and phase with two single missing cycles a window apart; return the failures
    and the cases that met SHORT at a window of 32 entries."""
    rng = random.Random(seed)
    failures = []
    shorts = []
    for _ in range(cases):
        # Pitches are drawn evenly over their logarithm. Short pitches allow the slow steps at which
        # several entries share a count, and a uniform draw would almost never reach them.
        pitch = round(math.exp(rng.uniform(math.log(32), math.log(31248))))
        low = max(pitch / 496, 0.2)
        high = min(63.0, pitch / 32)
        speed = rng.uniform(low, high)
        phase = rng.random()
        window = math.ceil(pitch / speed)
        first = rng.randrange(window)
        kinds = [rng.choice(((0, 1), (1, 0))) for _ in range(2)]
        gaps = [(first, *kinds[0]), (first + window, *kinds[1])]
        model = gap_case(model_class, pitch, speed, phase, gaps)
        if model.status == 0 and len(model.restarts) == 1:
            continue
        # An adc_valid gap shortens the window by one entry, so at a window of 32 it sets SHORT.
        if model.status == tdi.SHORT and (0, 1) in kinds and 32 * speed > pitch - 1:
            shorts.append((pitch, speed))
            continue
        failures.append(f"pitch {pitch} at {speed:.4f} counts a set, phase {phase:.3f}, gaps {gaps}: "
                        f"STATUS {model.status:#x}, restarts {model.restarts[:4]}")
    return failures, shorts


def check_single_gaps():
    start = time.monotonic()
    failures, shorts = sweep_gaps(tdi.EtowahTdi, SWEEP_CASES)
    assert not failures, f"{len(failures)} of {SWEEP_CASES} cases restarted, first: {failures[0]}"

    # Below the range: at 0.1 counts a set ten entries share a count, so the backlog lasts three sets.
    model = gap_case(tdi.EtowahTdi, 32, 0.1, 0.0, [(0, 1, 1)])
    assert model.status == tdi.RATE, f"0.1 counts a set at pitch 32: STATUS {model.status:#x}, expected RATE"

    # The sweep must reject RATE at the first set with entry r+3 due.
    missed, _ = sweep_gaps(RateAtThirdDue, FAULT_CASES)
    assert missed, "the sweep passes a model that flags RATE whenever entry r+3 is due"
    print(f"check_single_gaps: {SWEEP_CASES} cases, {len(shorts)} SHORT at a window of 32, "
          f"{len(missed)} of {FAULT_CASES} fail with RATE at r+3, {time.monotonic() - start:.1f} s")


# MODEL FAULTS


class LateFirstEntry(tdi.EtowahTdi):
    """R starts on the first written entry, whose sums count as one row."""

    def _start_fill(self, entry, position):
        travel = super()._start_fill(entry, position)
        self.entries[entry - 1].depth = 1
        return travel


class SignedStep(tdi.EtowahTdi):
    """Differences of position bytes are read as signed 8 bits, so 189 counts read as -67."""

    def _check(self, entry, position):
        flag, travel, pointer, backlog = super()._check(entry, position)
        if flag:
            return flag, travel, pointer, backlog
        previous = self.read_pointer
        base = self.entries[previous].travel

        def due(offset):
            known = self.entries.get(previous + offset)
            if known is None or previous + offset >= entry:
                return False
            difference = known.travel - base
            if 128 <= difference < 256:
                difference -= 256
            return travel - base - difference >= self.pitch

        wrong = previous + 2 if due(2) else previous + 1 if due(1) else previous
        if wrong != pointer:
            travel += 256
            pointer = wrong
        return 0, travel, pointer, backlog


class NoLongCheck(tdi.EtowahTdi):
    """LONG is never raised."""

    def _check(self, entry, position):
        saved = tdi.LONG_LIMIT
        tdi.LONG_LIMIT = 1 << 30
        try:
            return super()._check(entry, position)
        finally:
            tdi.LONG_LIMIT = saved


class LongAt496(tdi.EtowahTdi):
    """LONG is raised at the operating limit instead of eight entries past it."""

    def _check(self, entry, position):
        saved = tdi.LONG_LIMIT
        tdi.LONG_LIMIT = 496
        try:
            return super()._check(entry, position)
        finally:
            tdi.LONG_LIMIT = saved


class StatusNotStored(tdi.EtowahTdi):
    """Flags restart the fill but never reach STATUS."""

    def read(self, address):
        return 0 if address == tdi.ADDR_STATUS else super().read(address)


class PitchWithoutRestart(tdi.EtowahTdi):
    """A pitch write while enabled keeps the fill."""

    def write(self, address, data):
        pending = self.fill_pending
        super().write(address, data)
        if address == tdi.ADDR_PITCH:
            self.fill_pending = pending


class ValidOnViolation(tdi.EtowahTdi):
    """A set that fails a check keeps sum_valid when its entry is full depth."""

    def _capture(self, samples, position):
        depth_before = self.entries[self.read_pointer].depth if self.read_pointer in self.entries else 0
        restarts = len(self.restarts)
        valid, data = super()._capture(samples, position)
        if len(self.restarts) > restarts and self.fill_start != restarts and depth_before == 7:
            return 1, data
        return valid, data


class DriftedTravel(tdi.EtowahTdi):
    """The travel is 64 counts off once the first 16 entries of a fill are past."""

    def _check(self, entry, position):
        flag, travel, pointer, backlog = super()._check(entry, position)
        if not flag and entry - self.fill_start == 16:
            travel += 64
        return flag, travel, pointer, backlog


class RateAtThirdDue(tdi.EtowahTdi):
    """RATE is flagged whenever entry r+3 is due, without reading the backlog on later sets."""

    def _check(self, entry, position):
        flag, travel, pointer, backlog = super()._check(entry, position)
        if not flag and backlog:
            return tdi.RATE, travel, None, 0
        return flag, travel, pointer, backlog


FAULTS = {
    "DR1": (LateFirstEntry, "review"),
    "DR2": (DriftedTravel, "review"),
    "DR4": (SignedStep, "review"),
    "DR5": (NoLongCheck, "review"),
    "DR7": (StatusNotStored, "range"),
    "DR15": (ValidOnViolation, "review"),
    "DR17": (PitchWithoutRestart, "review"),
    "DR18": (LongAt496, "review"),
    "RATE at r+3": (RateAtThirdDue, "single_gap"),
}


def streams(test, model_class):
    saved = tdi.EtowahTdi
    gen_cases.tdi.EtowahTdi = model_class
    try:
        program = gen_cases.Program(test)
        gen_cases.TESTS[test](program)
    except AssertionError:
        return None
    finally:
        gen_cases.tdi.EtowahTdi = saved
    return program.stimulus, program.expected


def check_faults():
    reference = {}
    for name, (model_class, test) in FAULTS.items():
        if test not in reference:
            reference[test] = streams(test, tdi.EtowahTdi)
        faulty = streams(test, model_class)
        assert faulty != reference[test], f"{name}: the {test} case does not expose {model_class.__doc__}"


def main():
    checks = [check_correction, check_registers, check_fill, check_range, check_single_gaps, check_faults]
    failed = 0
    for check in checks:
        try:
            check()
        except AssertionError as error:
            failed += 1
            print(f"FAIL {check.__name__}: {error}")
    print(f"{len(checks) - failed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
