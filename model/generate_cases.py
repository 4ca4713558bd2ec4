#!/usr/bin/env python3
# Expected results of the testbench runs
import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import noumea_model as nm  # noqa: E402

FEATURES_SCENE = nm.FEATURE_BLOB | nm.FEATURE_GLINT
HORIZON_WRITES = [('write', nm.HORIZON + c, nm.sky_line(16 * c)) for c in range(nm.TILE_COLUMNS)]
QUIET_REGISTERS = [nm.FRAME_COUNT, nm.DRIFT_OFFSET, nm.STATUS, nm.BACKGROUND_COUNT]


def frame(number, features, seed, drift=0, **options):
    spec_keys = ('lines', 'long_line', 'short_line', 'short_length', 'tail_lines', 'tail_length')
    spec = nm.FrameSpec(number, features, drift, seed, **{k: v for k, v in options.items() if k in spec_keys})
    return ('frame', spec, {k: v for k, v in options.items() if k not in spec_keys})


# configuration written in the blanking after frames 1, 2 and 3 of the workload
WORKLOAD_CONFIG = {
    1: [(nm.MODEL_CFG, 0x00048102)],
    2: [(nm.REGION_CFG, 0x00022018), (nm.GLINT_CFG, 0x0003F100), (nm.DRIFT_CFG, 0x01005000)],
    3: [(nm.MODEL_CFG, 0x00088223)],
}


def workload():
    seed = 11
    steps = list(HORIZON_WRITES)
    for number, drift in enumerate([0, 0, 24, 48, 72]):
        steps.append(frame(number, FEATURES_SCENE | nm.FEATURE_GLINT_ROW, seed, drift))
        steps += [('write', address, value) for address, value in WORKLOAD_CONFIG.get(number, [])]
    steps.append(('check', QUIET_REGISTERS + [nm.GLINT_STATUS, nm.PIXELS_TAKEN, nm.DROP_PIXELS,
                                              nm.DROP_FRAMES, nm.HOST_ERRORS]))
    return steps


def bist_packet():
    seed = 12
    steps = list(HORIZON_WRITES)
    steps.append(frame(0, FEATURES_SCENE, seed))
    steps.append(frame(1, FEATURES_SCENE, seed))
    steps.append(frame(2, FEATURES_SCENE, seed))
    steps.append(('check', [nm.STATUS]))
    steps.append(frame(3, FEATURES_SCENE, seed, lines=100, cut=40))
    steps.append(('bist',))
    steps.append(('check', [nm.STATUS, nm.BIST_RESULT, nm.DRIFT_OFFSET, nm.FRAME_COUNT]))
    steps.append(frame(4, FEATURES_SCENE, seed))
    steps.append(frame(5, FEATURES_SCENE, seed))
    steps.append(('check', QUIET_REGISTERS + [nm.BIST_RESULT]))
    return steps


def bist_pins():
    seed = 13
    steps = list(HORIZON_WRITES)
    steps.append(frame(0, FEATURES_SCENE, seed))
    steps.append(frame(1, FEATURES_SCENE, seed, lines=100, cut=30))
    steps.append(('bist',))
    steps.append(('check', [nm.STATUS, nm.BIST_RESULT, nm.DRIFT_OFFSET, nm.FRAME_COUNT]))
    steps.append(frame(2, FEATURES_SCENE, seed))
    steps.append(frame(3, FEATURES_SCENE, seed))
    steps.append(('check', QUIET_REGISTERS + [nm.BIST_RESULT]))
    steps.append(('chip_reset',))
    steps.append(('bist',))
    steps.append(('check', [nm.BIST_RESULT, nm.STATUS, nm.FRAME_COUNT, nm.HOST_ERRORS]))
    return steps


def resets_engine():
    seed = 14
    steps = list(HORIZON_WRITES)
    steps.append(frame(0, FEATURES_SCENE, seed, lines=120, cut=60))
    steps.append(frame(1, FEATURES_SCENE, seed))
    steps.append(frame(2, FEATURES_SCENE, seed, 40, optional=[128]))
    steps.append(('check', QUIET_REGISTERS))
    steps.append(frame(3, FEATURES_SCENE, seed, 40, lines=80, cut=50))
    steps.append(('engine_reset',))
    steps.append(('check', [nm.DRIFT_OFFSET, nm.STATUS, nm.FRAME_COUNT]))
    steps.append(frame(4, FEATURES_SCENE, seed, 40))
    steps.append(frame(5, FEATURES_SCENE, seed, 40))
    steps.append(('check', QUIET_REGISTERS))
    return steps


def resets_sweep():
    seed = 15
    steps = [('write', nm.HORIZON, 5)]
    steps.append(frame(0, 0, seed, lines=4))
    steps.append(('check', [nm.HORIZON, nm.FRAME_COUNT]))
    steps.append(('chip_reset',))
    steps.append(frame(1, 0, seed, lines=6, cut=2))
    steps.append(frame(2, 0, seed, lines=4))
    steps.append(frame(3, 0, seed, lines=6, cut=2))
    steps.append(('engine_reset',))
    steps.append(frame(4, 0, seed, lines=4))
    steps.append(frame(5, 0, seed, lines=6, optional=[2]))
    steps.append(frame(6, 0, seed, lines=4))
    steps.append(frame(7, 0, seed, lines=6, cut=2))
    steps.append(('engine_reset',))
    steps.append(frame(8, 0, seed, lines=4))
    steps.append(('check', [nm.FRAME_COUNT, nm.STATUS]))
    steps.append(frame(9, 0, seed, lines=6, cut=2))
    steps.append(('chip_reset',))
    steps.append(('write', nm.HORIZON + 1, 7))
    steps.append(frame(10, 0, seed, lines=4))
    steps.append(('check', [nm.HORIZON, nm.HORIZON + 1, nm.FRAME_COUNT, nm.STATUS]))
    return steps


def host_errors():
    seed = 16
    steps = [frame(0, 0, seed, lines=20)]
    steps.append(('check', [nm.FRAME_COUNT]))
    return steps


def sensor_limits():
    seed = 17
    blob = nm.FEATURE_BLOB
    steps = [frame(0, blob, seed, lines=257, long_line=7, tail_lines=259, tail_length=3)]
    steps.append(frame(1, blob, seed))
    steps.append(frame(2, blob, seed, lines=4, dropped=True))
    steps.append(('check', [nm.DROP_PIXELS, nm.DROP_FRAMES, nm.FRAME_COUNT]))
    steps.append(frame(3, blob, seed))
    steps.append(frame(4, blob, seed))
    steps.append(('check', [nm.DROP_FRAMES, nm.FRAME_COUNT, nm.DRIFT_OFFSET, nm.STATUS, nm.BACKGROUND_COUNT]))
    steps.append(frame(5, blob, seed, short_line=100, short_length=201))
    steps.append(('check', [nm.DROP_PIXELS, nm.PIXELS_TAKEN, nm.FRAME_COUNT, nm.DRIFT_OFFSET, nm.STATUS,
                            nm.BACKGROUND_COUNT]))
    steps.append(frame(6, blob, seed, lines=40))
    steps.append(('check', [nm.DROP_PIXELS, nm.PIXELS_TAKEN, nm.FRAME_COUNT, nm.DRIFT_OFFSET, nm.STATUS]))
    steps.append(frame(7, blob, seed, lines=4, short_line=3, short_length=77))
    steps.append(frame(8, blob, seed, lines=12, cut=4))
    steps.append(frame(9, blob, seed, lines=4))
    steps.append(('check', [nm.FRAME_COUNT, nm.DRIFT_OFFSET, nm.STATUS]))
    return steps


def burst():
    seed = 18
    flat = nm.BASE_FLAT
    steps = [frame(0, flat, seed)]
    steps.append(frame(1, flat, seed))
    steps.append(frame(2, flat | nm.CONTRAST_UNIFORM, seed))
    steps.append(frame(3, flat | nm.CONTRAST_PROBE, seed))
    steps.append(('check', QUIET_REGISTERS + [nm.DROP_PIXELS, nm.DROP_FRAMES]))
    return steps


def bist_faults():
    seed = 19
    steps = [('bist',), ('bist',), ('bist',)]
    steps.append(('check', [nm.STATUS, nm.BIST_RESULT, nm.DRIFT_OFFSET, nm.FRAME_COUNT, nm.HOST_ERRORS]))
    steps.append(frame(0, FEATURES_SCENE, seed, lines=4))
    steps.append(('check', [nm.STATUS, nm.FRAME_COUNT, nm.PIXELS_TAKEN, nm.DROP_PIXELS]))
    return steps


def overflow_start():
    seed = 20
    steps = [frame(0, 0, seed, lines=12, cut=10)]
    steps.append(frame(1, 0, seed, lines=12, no_start=True))
    steps.append(frame(2, 0, seed, lines=4))
    steps.append(('check', [nm.FRAME_COUNT, nm.STATUS]))
    return steps


def drift_recovery():
    seed = 14
    steps = [('write', nm.MODEL_CFG, 0x00082233)]
    steps.append(frame(0, 0, seed))
    steps += [frame(number, 0, seed, -200) for number in range(1, 6)]
    steps.append(('check', [nm.DRIFT_OFFSET, nm.STATUS, nm.BACKGROUND_COUNT]))
    steps += [frame(number, nm.FEATURE_COVER, seed, -200) for number in (6, 7)]
    steps.append(frame(8, 0, seed, -200))
    steps.append(('check', QUIET_REGISTERS))
    return steps


SCENARIOS = {
    'workload': workload,
    'bist_packet': bist_packet,
    'bist_pins': bist_pins,
    'resets_engine': resets_engine,
    'resets_sweep': resets_sweep,
    'host_errors': host_errors,
    'sensor_limits': sensor_limits,
    'burst': burst,
    'bist_faults': bist_faults,
    'overflow_start': overflow_start,
    'drift_recovery': drift_recovery,
}


# Records of the expected stream, one 32-bit word and its followers each:
#   46_0000_ff          start of frame ff of the scenario
#   4c_o000_yy  crc     line packet y, FNV-1a of its 162 bytes; o = 8 when a reset may lose it
#   4d_8000_yy  40 w    line y cut by a reset: its labels before the code-7 fill, optional
#   45_0000_00  12 w    end-of-frame packet, 45 bytes
#   52_0000_aa  mask v  register aa reads v in the bits of mask
#   43_0000_00          end of a checkpoint's registers
#   ff_ffff_ff          end of the run
def run(name, dump=None):
    """Run a scenario through the model; returns the record words."""
    engine = nm.Engine()
    words = []
    frame_index = 0
    for step in SCENARIOS[name]():
        kind = step[0]
        if kind == 'write':
            engine.write(step[1], step[2])
        elif kind == 'engine_reset':
            engine.engine_reset()
        elif kind == 'bist':
            engine.bist()
        elif kind == 'chip_reset':
            engine.chip_reset()
        elif kind == 'check':
            for address in step[1]:
                words += [0x52000000 | address, 0xFFFFFFFF, engine.read(address)]
            words.append(0x43000000)
        elif kind == 'frame':
            spec, options = step[1], step[2]
            words.append(0x46000000 | frame_index)
            if options.get('no_start'):
                frame_index += 1
                continue
            if options.get('dropped'):
                engine.dropped_frame(spec)
                frame_index += 1
                continue
            packets = engine.frame(spec, options.get('cut'))
            for packet_kind, y, data in packets:
                if dump is not None and dump[0] == frame_index and (y == dump[1] or (dump[1] < 0 and y is None)):
                    print(' '.join('%02x' % b for b in data))
                if packet_kind == 'line':
                    flag = 0x800000 if y in options.get('optional', []) else 0
                    words += [0x4C000000 | flag | y, nm.fnv1a(data)]
                elif packet_kind == 'cut':
                    words.append(0x4D800000 | y)
                    body = data[2:]
                    words += [int.from_bytes(body[4 * i:4 * i + 4], 'big') for i in range(40)]
                else:
                    padded = data + bytes(3)
                    words.append(0x45000000)
                    words += [int.from_bytes(padded[4 * i:4 * i + 4], 'big') for i in range(12)]
            frame_index += 1
    words.append(0xFFFFFFFF)
    return words


def main():
    parser = argparse.ArgumentParser(description='write the expected results of the testbench runs')
    parser.add_argument('--out', default=os.path.join(os.path.dirname(os.path.abspath(__file__)), '..', 'tests', 'cases'))
    parser.add_argument('--only', nargs='*', help='scenarios to write')
    parser.add_argument('--dump', nargs=3, metavar=('SCENARIO', 'FRAME', 'LINE'),
                        help='print the expected packet of one line (LINE -1: end of frame)')
    args = parser.parse_args()

    if args.dump:
        run(args.dump[0], (int(args.dump[1]), int(args.dump[2])))
        return

    os.makedirs(args.out, exist_ok=True)
    for name in args.only or SCENARIOS:
        print('generating %s' % name, flush=True)
        words = run(name)
        path = os.path.join(args.out, name + '.hex')
        with open(path, 'w') as handle:
            handle.write('// Generated by model/generate_cases.py; do not edit.\n')
            handle.write('// Expected result stream of the testbench run +test=%s.\n' % name)
            for word in words:
                handle.write('%08x\n' % word)
        print('  %d words to %s' % (len(words), os.path.relpath(path)), flush=True)


if __name__ == '__main__':
    main()
