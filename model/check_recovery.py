#!/usr/bin/env python3
# Drift recovery after a uniform step
import copy
import math
import os
import sys

import numpy as np

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import generate_cases  # noqa: E402
import noumea_model as nm  # noqa: E402

SEED = 22
RESET_MODEL_CFG = nm.RESET_VALUES[nm.MODEL_CFG]
RESET_DRIFT_CFG = nm.RESET_VALUES[nm.DRIFT_CFG]
SHARE = 0.99
SETTLE_LIMIT = 40
COVER = 800
PIXELS = nm.WIDTH * nm.HEIGHT
RULE_MISSES = []
RULE_FRAMES = []


def drift_cfg(min_background=0x5000, step_limit=64, recover_window=6):
    return recover_window << 28 | step_limit << 20 | min_background


def noise_band(model_cfg):
    k_sigma = model_cfg & 7
    var_min = (model_cfg >> 8) & 15
    return 8 * k_sigma * int(nm.SIGMA[var_min])


def recovery_frame(step, model_cfg, drift_config):
    """Frame of a uniform step by which 99% of the pixels must be labelled 0 or 1 again."""
    limit = min((drift_config >> 20) & 255, 16 * (drift_config >> 28))
    return 2 + math.ceil(max(0, abs(step) + 8 - noise_band(model_cfg)) / limit)


def expected_frame_end(engine, spec):
    """Offset, window centre and hold bit after a scored full frame, computed apart from the model."""
    model_cfg = engine.registers[nm.MODEL_CFG]
    drift_config = engine.registers[nm.DRIFT_CFG]
    min_background = drift_config & 0x1FFFF
    step_limit = (drift_config >> 20) & 255
    window = drift_config >> 28

    # residuals against the stored model
    pixels = np.array([spec.line(y) for y in range(nm.HEIGHT)], dtype=np.int64)
    corrected = np.clip(pixels - engine.offset, 0, 65535)
    contrast = np.abs((corrected >> 4) - engine.mean)
    background = contrast <= (model_cfg & 7) * nm.SIGMA[engine.variance]
    residual = np.clip(corrected - 16 * engine.mean, -2048, 2047)
    in_window = np.abs(residual - engine.window_centre) <= 16 * window

    # first rule that applies
    count = PIXELS
    mean = None
    limit = step_limit
    if background.sum() >= max(min_background, 1):
        mean = int(residual[background].sum() / background.sum())
    elif window and in_window.sum() >= max(min_background, 1, count - count // 16):
        mean = int(residual[in_window].sum() / in_window.sum())
        limit = min(step_limit, 16 * window)
    offset = engine.offset
    if mean is not None:
        offset = min(32767, max(-32768, offset + min(limit, max(-limit, mean))))
    centre = int(residual.sum() / count) - (offset - engine.offset)
    return offset, centre, int(mean is None)


class SceneFrame(nm.FrameSpec):
    """A full frame whose drift and warm cover are set line by line."""

    def __init__(self, frame, seed, drift_of_line, cover_of_line=lambda y: 0, cover=COVER):
        super().__init__(frame, 0, 0, seed)
        self.drift_of_line = drift_of_line
        self.cover_of_line = cover_of_line
        self.cover = cover

    def line(self, y):
        x = np.arange(nm.WIDTH, dtype=np.int64)
        p = nm.pixel_line(y, self.frame, 0, 0, self.seed)
        p = np.where(x < self.cover_of_line(y), p + self.cover, p)
        return np.clip(p + self.drift_of_line(y), 0, 65535)


class Bench:
    """An engine fed with full frames, one row of figures per frame."""

    def __init__(self, name, model_cfg=RESET_MODEL_CFG, drift_config=RESET_DRIFT_CFG, seed=SEED, offset=None):
        self.name = name
        self.seed = seed
        self.engine = nm.Engine()
        self.engine.write(nm.MODEL_CFG, model_cfg)
        self.engine.write(nm.DRIFT_CFG, drift_config)
        if offset is not None:
            self.engine.offset = offset
        self.number = 0
        self.rows = []
        print('%s:' % name, flush=True)

    def run(self, spec, print_row=True):
        expected = None
        if not self.engine.initializing and not self.engine.blobs:
            expected = expected_frame_end(self.engine, spec)
            RULE_FRAMES.append(spec.frame)
        packets = self.engine.frame(spec)
        labels = np.concatenate([np.frombuffer(data[2:], dtype=np.uint8) for kind, _, data in packets
                                 if kind == 'line'])
        codes = np.concatenate([labels & 7, (labels >> 4) & 7])
        row = {
            'frame': spec.frame,
            'offset': self.engine.offset,
            'change': self.engine.last_change,
            'background': self.engine.background_count,
            'window': self.engine.window_count,
            'centre': self.engine.window_centre,
            'held': packets[-1][2][2] >> 4 & 1,
            'share': float(np.isin(codes, (0, 1)).mean()),
        }
        self.rows.append(row)
        self.number += 1
        if print_row:
            self.show(row)
        if expected is not None and expected != (row['offset'], row['centre'], row['held']):
            RULE_MISSES.append('%s frame %d: offset, centre, held %s, expected %s'
                               % (self.name, spec.frame, (row['offset'], row['centre'], row['held']), expected))
        return row

    def frame(self, drift=0, features=0, print_row=True):
        return self.run(nm.FrameSpec(self.number, features, drift, self.seed), print_row)

    def scene(self, drift_of_line, cover_of_line=lambda y: 0, cover=COVER):
        return self.run(SceneFrame(self.number, self.seed, drift_of_line, cover_of_line, cover))

    @staticmethod
    def show(row):
        print('  frame %3d  offset %6d  background %5d  window %5d  centre %5d  held %d  labelled 0/1 %6.2f%%'
              % (row['frame'], row['offset'], row['background'], row['window'], row['centre'], row['held'],
                 100 * row['share']), flush=True)

    def settle(self):
        """Run quiet frames until every variance code is at VAR_MIN or the codes stop moving."""
        var_min = (self.engine.registers[nm.MODEL_CFG] >> 8) & 15
        at_minimum = []
        while len(at_minimum) < SETTLE_LIMIT:
            self.frame(print_row=False)
            at_minimum.append(int((self.engine.variance == var_min).sum()))
            if at_minimum[-1] == PIXELS:
                break
            if min(at_minimum[-2:]) > 0 and abs(at_minimum[-1] - at_minimum[-2]) < PIXELS // 100:
                break
        codes = np.bincount(self.engine.variance.ravel(), minlength=16)
        print('  settled after frame %d: %d of %d variance codes at VAR_MIN %d, highest code %d, offset %d'
              % (self.number - 1, at_minimum[-1], PIXELS, var_min, int(self.engine.variance.max()),
                 self.engine.offset), flush=True)
        print('  variance codes %s' % ' '.join('%d:%d' % (v, n) for v, n in enumerate(codes) if n), flush=True)


def first_recovered(rows):
    for index, row in enumerate(rows):
        if row['share'] >= SHARE:
            return index + 1
    return None


def check_step(failures, name, step, frames, model_cfg=RESET_MODEL_CFG, drift_config=RESET_DRIFT_CFG,
               start_line=0, extra=0):
    """Settle, step every pixel by step counts, and check the frame of recovery."""
    bench = Bench(name, model_cfg, drift_config)
    bench.settle()
    limit = recovery_frame(step, model_cfg, drift_config) + extra
    rows = []

    # step from start_line of the first step frame on
    if start_line:
        rows.append(bench.scene(lambda y: step if y >= start_line else 0))
    while len(rows) < frames:
        rows.append(bench.frame(step))

    recovered = first_recovered(rows)
    print('  F = %d, first frame with %d%% labelled 0 or 1: %s' % (limit, 100 * SHARE, recovered), flush=True)
    if not start_line and not rows[0]['held']:
        failures.append('%s: first step frame not held' % name)
    if recovered is None or recovered > limit:
        failures.append('%s: recovered in frame %s, F = %d' % (name, recovered or 'none', limit))
    elif rows[limit - 1]['share'] < SHARE:
        failures.append('%s: frame %d has %.2f%% labelled 0 or 1' % (name, limit, 100 * rows[limit - 1]['share']))


def check_held(failures, name, rows, offset):
    """Check that the offset stayed and no frame recovered."""
    if any(row['offset'] != offset for row in rows):
        failures.append('%s: offset moved from %d' % (name, offset))
    if first_recovered(rows) is not None:
        failures.append('%s: recovered in frame %d' % (name, first_recovered(rows)))


def main():
    failures = []
    cases = []

    # work out F for the reset configuration
    cases.append('frame F')
    limit = recovery_frame(-200, RESET_MODEL_CFG, RESET_DRIFT_CFG)
    print('F for a step of -200 counts with the reset configuration: %d' % limit, flush=True)
    if limit != 5:
        failures.append('frame F: %d, not 5' % limit)

    # step every pixel by -200 counts
    cases.append('step -200')
    check_step(failures, cases[-1], -200, 8)

    # repeat with every variance code starting at VAR_MIN
    cases.append('step -200 with VAR_INIT 2')
    check_step(failures, cases[-1], -200, 8, model_cfg=0x00082233)

    # repeat without the recovery rule, as in release 1.1
    cases.append('release 1.1')
    bench = Bench('release 1.1 (step -200 with RECOVER_WINDOW 0)', drift_config=drift_cfg(recover_window=0))
    bench.settle()
    offset = bench.engine.offset
    rows = [bench.frame(-200, print_row=(n < 10 or n % 20 == 19)) for n in range(150)]
    Bench.show(max(rows, key=lambda row: row['background']))
    if not all(row['held'] for row in rows):
        failures.append('release 1.1: a step frame was not held')
    check_held(failures, 'release 1.1', rows, offset)

    # hold a warm cover over 80% for 20 frames
    cases.append('cover 80%')
    bench = Bench('cover of +800 counts over x < 256, 20 frames')
    bench.settle()
    offset = bench.engine.offset
    rows = [bench.frame(0, nm.FEATURE_COVER) for _ in range(20)]
    after = bench.frame(0)
    if not all(row['held'] for row in rows):
        failures.append('cover 80%: a covered frame was not held')
    check_held(failures, 'cover 80%', rows, offset)
    if after['share'] < SHARE:
        failures.append('cover 80%%: %.2f%% labelled 0 or 1 after the cover' % (100 * after['share']))

    # set MIN_BACKGROUND to the background count under the cover
    cases.append('MIN_BACKGROUND')
    bench = Bench('cover with MIN_BACKGROUND at the background count')
    bench.settle()
    probe = copy.deepcopy(bench.engine)
    probe.frame(nm.FrameSpec(bench.number, nm.FEATURE_COVER, 0, SEED))
    count = probe.background_count
    for minimum, moves in ((count, True), (count + 1, False)):
        trial = copy.deepcopy(bench)
        trial.engine.write(nm.DRIFT_CFG, drift_cfg(min_background=minimum))
        print('  MIN_BACKGROUND %d:' % minimum, flush=True)
        offset = trial.engine.offset
        row = trial.frame(0, nm.FEATURE_COVER)
        if moves and (row['held'] or row['background'] != minimum):
            failures.append('MIN_BACKGROUND: a count of exactly %d did not take the background rule' % minimum)
        if not moves and (not row['held'] or row['offset'] != offset):
            failures.append('MIN_BACKGROUND: a count below %d moved the offset' % minimum)

    # step with STEP_LIMIT 0
    cases.append('STEP_LIMIT 0')
    bench = Bench('step -200 with STEP_LIMIT 0', drift_config=drift_cfg(step_limit=0))
    bench.settle()
    offset = bench.engine.offset
    rows = [bench.frame(-200) for _ in range(12)]
    check_held(failures, 'STEP_LIMIT 0', rows, offset)

    # step with STEP_LIMIT 255
    cases.append('step -200 with STEP_LIMIT 255')
    check_step(failures, cases[-1], -200, 6, drift_config=drift_cfg(step_limit=255))

    # step by more, the second saturating the residuals
    cases.append('step +300')
    check_step(failures, cases[-1], 300, 9)
    cases.append('step -3000')
    check_step(failures, cases[-1], -3000, 52)

    # saturate the residuals with STEP_LIMIT above 16 W, which the recovery rule caps
    cases.append('step -3500 with STEP_LIMIT 255')
    check_step(failures, cases[-1], -3500, 42, drift_config=drift_cfg(step_limit=255))

    # start the step at line 128
    cases.append('step -200 from line 128')
    check_step(failures, cases[-1], -200, 9, start_line=128, extra=1)

    # reverse the step while held
    cases.append('reversed step')
    bench = Bench('step -200 in one frame, then +200')
    bench.settle()
    rows = [bench.frame(-200)]
    rows += [bench.frame(200) for _ in range(8)]
    limit = 1 + recovery_frame(200, RESET_MODEL_CFG, RESET_DRIFT_CFG)
    recovered = first_recovered(rows)
    print('  F of the +200 step from its own first frame: frame %d, first recovered: %s'
          % (limit, recovered), flush=True)
    if not (rows[0]['held'] and rows[1]['held']):
        failures.append('reversed step: the two first step frames were not held')
    if recovered is None or recovered > limit:
        failures.append('reversed step: recovered in frame %s, %d expected' % (recovered or 'none', limit))

    # drive the offset into its upper clamp
    # The offset is set before the initializing frame and the scene raised by 18,400 counts, because
    # the scene cannot walk the offset there without clipping its sky at 0 or its ground at 65535.
    cases.append('offset clamp')
    bench = Bench('step +300 with the offset at 32667', offset=32767 - 100)
    base = 18400
    for _ in range(8):
        bench.frame(base, print_row=False)
    rows = [bench.frame(base + 300) for _ in range(8)]
    clamped = [row for row in rows if row['offset'] == 32767]
    if max(row['offset'] for row in rows) != 32767 or not clamped:
        failures.append('offset clamp: offset ended at %d' % rows[-1]['offset'])
    if any(row['window'] < PIXELS - PIXELS // 16 for row in rows[1:]):
        failures.append('offset clamp: the window lost the residuals')
    print('  frames at the clamp: %d, status bit 4 in them: %d, last change %d'
          % (len(clamped), sum(row['held'] for row in clamped), rows[-1]['change']), flush=True)

    # cover exactly 15/16 of the frame, then one line less
    cases.append('cover 15/16')
    for lines, follows in ((240, True), (239, False)):
        bench = Bench('cover of +400 counts over lines y < %d' % lines)
        bench.settle()
        offset = bench.engine.offset
        rows = [bench.scene(lambda y: 0, lambda y, lines=lines: nm.WIDTH if y < lines else 0, 400)
                for _ in range(3)]
        if follows and rows[1]['offset'] == offset:
            failures.append('cover 15/16: a window count of exactly %d did not move the offset' % rows[1]['window'])
        if not follows and any(row['offset'] != offset for row in rows):
            failures.append('cover 15/16: %d lines moved the offset' % lines)

    # cover 95% of the frame, then take the cover away
    cases.append('cover 95%')
    bench = Bench('cover of +800 counts over x < 304, then gone')
    bench.settle()
    offset = bench.engine.offset
    rows = [bench.scene(lambda y: 0, lambda y: 304) for _ in range(16)]
    if rows[0]['offset'] != offset or rows[-1]['offset'] - offset < COVER - noise_band(RESET_MODEL_CFG):
        failures.append('cover 95%%: offset moved by %d, not followed' % (rows[-1]['offset'] - offset))
    limit = recovery_frame(-COVER, RESET_MODEL_CFG, RESET_DRIFT_CFG)
    rows = [bench.frame(0) for _ in range(limit + 2)]
    recovered = first_recovered(rows)
    print('  the cover gone: F = %d, first recovered: %s' % (limit, recovered), flush=True)
    if recovered is None or recovered > limit:
        failures.append('cover 95%%: recovered in frame %s after the cover, F = %d' % (recovered or 'none', limit))

    # run the bench scenario drift_recovery
    cases.append('drift_recovery')
    bench = Bench('bench scenario drift_recovery')
    for step in generate_cases.drift_recovery():
        if step[0] == 'write':
            bench.engine.write(step[1], step[2])
        elif step[0] == 'frame':
            bench.run(step[1])
    rows = bench.rows
    if not rows[1]['held'] or rows[5]['share'] < SHARE or rows[8]['share'] < SHARE:
        failures.append('drift_recovery: frame 1 not held or frame 5 or 8 not recovered')
    if not all(row['held'] and row['offset'] == rows[5]['offset'] for row in rows[6:8]):
        failures.append('drift_recovery: frames 6 and 7 moved the offset')

    # compare every scored frame end above with the rules
    cases.append('rules')
    print('rules: %d of %d scored frame ends differ from the rules computed apart from the model'
          % (len(RULE_MISSES), len(RULE_FRAMES)))
    failures += ['rules: %s' % miss for miss in RULE_MISSES]

    for failure in failures:
        print('FAIL %s' % failure)
    failed = {failure.split(':')[0] for failure in failures}
    print('%d passed, %d failed' % (len(cases) - len(failed), len(failed)))
    sys.exit(1 if failures else 0)


if __name__ == '__main__':
    main()
