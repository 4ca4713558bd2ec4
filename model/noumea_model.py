# Noumea reference model
import numpy as np

WIDTH = 320
HEIGHT = 256
TILE_COLUMNS = 20
TILES = 320
GLINT_CANDIDATES = 8
SIGMA = np.array([1, 1, 2, 3, 4, 6, 8, 11, 16, 23, 32, 45, 64, 91, 128, 181], dtype=np.int64)

# register addresses
ID = 0x00
CONTROL = 0x01
STATUS = 0x02
MODEL_CFG = 0x03
DRIFT_CFG = 0x04
REGION_CFG = 0x05
GLINT_CFG = 0x06
HORIZON = 0x10
FRAME_COUNT = 0x40
DRIFT_OFFSET = 0x41
PIXELS_TAKEN = 0x42
WAIT_CYCLES = 0x43
DROP_PIXELS = 0x44
DROP_FRAMES = 0x45
HOST_ERRORS = 0x46
BIST_RESULT = 0x47
GLINT_STATUS = 0x48
BACKGROUND_COUNT = 0x49

CHIP_ID = 0x4E544245
WRITE_MASKS = {
    CONTROL: 0x00000001,
    MODEL_CFG: 0x00FFFF77,
    DRIFT_CFG: 0xFFF1FFFF,
    REGION_CFG: 0x00FF3FFF,
    GLINT_CFG: 0x000FFFFF,
}
for _column in range(TILE_COLUMNS):
    WRITE_MASKS[HORIZON + _column] = 0x1FF
RESET_VALUES = {
    MODEL_CFG: 0x00088233,
    DRIFT_CFG: 0x64005000,
    REGION_CFG: 0x00041010,
    GLINT_CFG: 0x0002F000,
}

# stimulus feature bits
BASE_FLAT = 0x1
FEATURE_BLOB = 0x4
FEATURE_GLINT = 0x8
FEATURE_GLINT_ROW = 0x10
CONTRAST_UNIFORM = 0x20
CONTRAST_PROBE = 0x40
FEATURE_COVER = 0x80

M32 = 0xFFFFFFFF


def hash32(x, y, frame, seed):
    """32-bit integer hash of (x, y, frame, seed); numpy arrays or ints."""
    h = (np.uint64(0x9E3779B1) * np.asarray(x, dtype=np.uint64)) & M32
    h ^= (np.uint64(0x85EBCA77) * np.asarray(y, dtype=np.uint64)) & M32
    h ^= (np.uint64(0xC2B2AE3D) * np.uint64(frame & M32)) & M32
    h ^= (np.uint64(0x27D4EB2F) * np.uint64(seed & M32)) & M32
    h ^= h >> np.uint64(15)
    h = (h * np.uint64(0x2C1B3C6D)) & M32
    h ^= h >> np.uint64(12)
    h = (h * np.uint64(0x297A2D39)) & M32
    h ^= h >> np.uint64(15)
    return h.astype(np.int64)


def scene_level(x, y):
    return 1600 + ((3 * x) >> 1) + 2 * y


def sky_line(x):
    return 40 + 8 * ((x >> 4) % 5)


def uniform_contrast(tile):
    return 40 + 20 * (tile % 7)


def pixel_line(y, frame, features, drift, seed, length=WIDTH):
    """Pixel values of line y of a stimulus frame, as an int64 array of the given length."""
    x = np.arange(length, dtype=np.int64)
    level = scene_level(x, y)
    tile = 20 * (y // 16) + np.minimum(x, WIDTH - 1) // 16

    # scene with sky and hashed noise, or a flat scene on whole model steps
    if features & BASE_FLAT:
        p = 16 * level
    else:
        sky = y < sky_line(x)
        level = np.where(sky, 900 + (x >> 2), level)
        noise = (hash32(x, y, frame, seed) & 63) - 32
        p = 16 * level + noise

    # contrast patterns
    if features & CONTRAST_UNIFORM:
        p = p + 16 * uniform_contrast(tile)
    if features & CONTRAST_PROBE:
        p = p + 16 * (2 * uniform_contrast(tile) + 8 + (x & 15))

    # warm intruder moving every frame
    if features & FEATURE_BLOB and frame >= 1:
        blob_x = 20 + (frame * 53) % 260
        blob_y = 120 + (frame * 29) % 100
        inside = (x >= blob_x) & (x < blob_x + 12) & (y >= blob_y) & (y < blob_y + 12)
        p = np.where(inside, p + 1600, p)

    # faint warm patch, inside a few sigma
    if features & FEATURE_BLOB and frame >= 1 and 90 <= y < 98:
        p = np.where((x >= 150) & (x < 166), p + 320, p)

    # hot glint spot
    if features & FEATURE_GLINT and frame >= 1:
        spot_x = 230 + (frame & 1)
        if 20 <= y <= 22:
            inside = (x >= spot_x) & (x < spot_x + 3)
            p = np.where(inside, 0xF400 + (hash32(x, y, frame, seed) & 0xFF), p)

    # row of small glints, more than the trackers
    if features & FEATURE_GLINT_ROW and frame >= 2:
        if 160 <= y <= 161:
            inside = ((x - 8) % 17 < 2) & (x >= 8) & (x < 8 + 17 * 18)
            p = np.where(inside, 0xF200 + (hash32(x, y, frame, seed) & 0x7F), p)

    # warm cover over the left 80% of the frame
    if features & FEATURE_COVER:
        p = np.where(x < 256, p + 800, p)

    p = p + drift
    return np.clip(p, 0, 65535)


def divide_toward_zero(total, count):
    quotient = abs(total) // count
    return -quotient if total < 0 else quotient


def fnv1a(data):
    h = 0x811C9DC5
    for b in data:
        h ^= b
        h = (h * 0x01000193) & M32
    return h


class FrameSpec:
    """A frame as the sensor sends it: line lengths and the stimulus that fills them."""

    def __init__(self, frame, features=0, drift=0, seed=1, lines=HEIGHT, long_line=-1,
                 short_line=-1, short_length=0, tail_lines=0, tail_length=1):
        self.frame = frame
        self.features = features
        self.drift = drift
        self.seed = seed
        self.lines = lines + tail_lines
        self.tail_from = lines
        self.tail_length = tail_length
        self.long_line = long_line
        self.short_line = short_line
        self.short_length = short_length

    def line_length(self, y):
        if y >= self.tail_from:
            return self.tail_length
        if y == self.long_line:
            return WIDTH + 1
        if y == self.short_line:
            return self.short_length
        return WIDTH

    def line(self, y):
        return pixel_line(y, self.frame, self.features, self.drift, self.seed, self.line_length(y))

    def pixel_count(self):
        return sum(self.line_length(y) for y in range(self.lines))


class Engine:
    """State of the engine as seen from the pins, frame by frame."""

    def __init__(self):
        self.chip_reset()

    # resets

    def chip_reset(self):
        self.registers = {address: 0 for address in WRITE_MASKS}
        self.registers.update(RESET_VALUES)
        self.frame_count = 0
        self.pixels_taken = 0
        self.drop_pixels = 0
        self.drop_frames = 0
        self.host_errors = 0
        self.glint_misses = 0
        self.glint_blob_count = 0
        self.background_count = 0
        self.window_count = 0
        self.bist_done = False
        self.bist_fail = False
        self.mean = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
        self.variance = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
        self.engine_reset()

    def engine_reset(self):
        self.initializing = True
        self.offset = 0
        self.last_change = 0
        self.window_centre = 0
        self.thresholds_valid = False
        self.thresholds = np.zeros(TILES, dtype=np.int64)
        self.blobs = []
        self.alarm = False

    def bist(self):
        self.engine_reset()
        self.bist_done = True
        self.bist_fail = False
        self.mean[:] = 0
        self.variance[:] = 0

    # registers

    def write(self, address, value):
        if address in WRITE_MASKS:
            self.registers[address] = value & WRITE_MASKS[address]

    def read(self, address):
        if address in self.registers:
            return self.registers[address]
        if address == ID:
            return CHIP_ID
        if address == STATUS:
            return (int(not self.initializing) | int(self.thresholds_valid) << 1
                    | int(self.bist_done) << 3 | int(self.bist_fail) << 4 | int(self.alarm) << 7)
        if address == FRAME_COUNT:
            return self.frame_count & M32
        if address == DRIFT_OFFSET:
            return self.offset & M32
        if address == PIXELS_TAKEN:
            return self.pixels_taken & M32
        if address == DROP_PIXELS:
            return self.drop_pixels & M32
        if address == DROP_FRAMES:
            return self.drop_frames & M32
        if address == HOST_ERRORS:
            return self.host_errors & M32
        if address == BIST_RESULT:
            return int(self.bist_done) << 16
        if address == GLINT_STATUS:
            return min(self.glint_misses, 0xFFFF) << 16 | self.glint_blob_count
        if address == BACKGROUND_COUNT:
            return self.background_count
        return 0

    # frames

    def frame(self, spec, cut_line=None):
        """Run one frame; returns a list of packets as (kind, y or None, bytes).

        With cut_line the frame is abandoned while that line is in progress: the
        line's packet is returned as kind 'cut' with the labels it would have had,
        the model keeps the updates of the lines before it, and no end-of-frame
        packet follows. A short line abandons the frame in the same way, but its
        packet is exact: the engine takes and drops the rest of the frame."""
        model_cfg = self.registers[MODEL_CFG]
        drift_cfg = self.registers[DRIFT_CFG]
        region_cfg = self.registers[REGION_CFG]
        glint_cfg = self.registers[GLINT_CFG]
        horizon = np.array([self.registers[HORIZON + c] for c in range(TILE_COLUMNS)], dtype=np.int64)
        k_sigma = model_cfg & 7
        alpha = (model_cfg >> 4) & 7
        var_min = (model_cfg >> 8) & 15
        var_init = (model_cfg >> 12) & 15
        rate_limit = (model_cfg >> 16) & 255
        min_background = drift_cfg & 0x1FFFF
        step_limit = (drift_cfg >> 20) & 255
        recover_window = (drift_cfg >> 28) & 15
        thr_base = region_cfg & 0xFFF
        thr_gain = (region_cfg >> 12) & 3
        alarm_min = (region_cfg >> 16) & 255
        glint_level = glint_cfg & 0xFFFF
        glint_margin = (glint_cfg >> 16) & 15

        # first short line inside the frame, which abandons it
        short_line = None
        for line in range(min(spec.lines, HEIGHT)):
            if spec.line_length(line) < WIDTH:
                short_line = line
                break
        if cut_line is not None and short_line is not None and short_line <= cut_line:
            raise ValueError('frame %d: short line %d before the cut' % (spec.frame, short_line))
        if cut_line is not None:
            short_line = None
        abandoned = cut_line is not None or short_line is not None

        # pixels and the words the engine processes
        pixels = np.zeros((HEIGHT, WIDTH), dtype=np.int64)
        processed = np.zeros((HEIGHT, WIDTH), dtype=bool)
        complete = spec.lines >= HEIGHT and not abandoned
        if cut_line is not None:
            last_line = cut_line + 1
        elif short_line is not None:
            last_line = short_line + 1
        else:
            last_line = min(spec.lines, HEIGHT)
        for y in range(spec.lines):
            length = spec.line_length(y)
            if cut_line is not None and y > cut_line:
                break
            self.pixels_taken += length
            if y >= HEIGHT or (short_line is not None and y > short_line):
                self.drop_pixels += length
                continue
            taken = min(length, WIDTH)
            words = taken // 4
            self.drop_pixels += length - 4 * words
            pixels[y, :taken] = spec.line(y)[:taken]
            processed[y, :4 * words] = True
        if cut_line is None:
            self.pixels_taken += 1

        x = np.arange(WIDTH, dtype=np.int64)[None, :]
        y = np.arange(HEIGHT, dtype=np.int64)[:, None]
        tile = 20 * (y // 16) + x // 16
        corrected = np.clip(pixels - self.offset, 0, 65535)
        level = corrected >> 4

        in_blob = np.zeros((HEIGHT, WIDTH), dtype=bool)
        for x0, x1, y0, y1 in self.blobs:
            in_blob |= (x >= x0) & (x <= x1) & (y >= y0) & (y <= y1)

        # labels, model update and statistics
        scored = not self.initializing
        if scored:
            mean = self.mean
            variance = self.variance
            deviation = level - mean
            contrast = np.abs(deviation)
            sigma = SIGMA[variance]
            threshold = self.thresholds[tile]
            foreground_label = np.where(self.thresholds_valid & (contrast > threshold), 3, 2)
            score = np.where(contrast <= sigma, 0, np.where(contrast <= k_sigma * sigma, 1, foreground_label))
            code = np.where(y < horizon[x // 16], 4, score)
            code = np.where(in_blob, 5, code)
            labels = code | np.where(deviation > 0, 8, 0)
            background = (score <= 1) & processed

            shift = max(alpha, 1)
            step = (deviation + (1 << (shift - 1))) >> shift
            limit = min(4095, rate_limit + (abs(self.last_change) >> 4))
            new_mean = np.clip(mean + np.clip(step, -limit, limit), 0, 4095)
            new_variance = np.where(contrast > sigma, np.minimum(variance + 1, 15),
                                    np.where(contrast < sigma, np.maximum(variance - 1, var_min), variance))
            new_mean = np.where(background, new_mean, mean)
            new_variance = np.where(background, new_variance, variance)

            # residual sums of the drift tracker
            # Sky stays out of the recovery rule's sums, and glint blobs count
            # in its scene as pixels outside the window.
            scene = processed & ~(y < horizon[x // 16])
            counted = scene & ~in_blob
            residual = np.clip(corrected - 16 * mean, -2048, 2047)
            in_window = counted & (np.abs(residual - self.window_centre) <= 16 * recover_window)
            residual_sums = {}
            for name, mask in (('background', processed & ~in_blob & background), ('total', counted),
                               ('window', in_window), ('scene', scene)):
                residual_sums[name] = (int(residual[mask].sum()), int(mask.sum()))

            tile_contrast = np.bincount(tile[processed], weights=np.minimum(contrast, 255)[processed],
                                        minlength=TILES).astype(np.int64)
            tile_intruders = np.bincount(tile[processed & (code == 3)], minlength=TILES).astype(np.int64)

            # glint trackers in raster order
            trackers = []
            hot_y, hot_x = np.nonzero(processed & (corrected >= glint_level))
            for hy, hx in zip(hot_y.tolist(), hot_x.tolist()):
                for box in trackers:
                    if hx + glint_margin >= box[0] and hx <= box[1] + glint_margin and hy <= box[3] + glint_margin:
                        box[0] = min(box[0], hx)
                        box[1] = max(box[1], hx)
                        box[3] = hy
                        break
                else:
                    if len(trackers) < GLINT_CANDIDATES:
                        trackers.append([hx, hx, hy, hy])
                    else:
                        self.glint_misses += 1
        else:
            labels = np.full((HEIGHT, WIDTH), 6, dtype=np.int64)
            new_mean = level
            new_variance = np.full((HEIGHT, WIDTH), var_init, dtype=np.int64)
            trackers = []
            residual_sums = {'background': (0, 0), 'total': (0, 0), 'window': (0, 0), 'scene': (0, 0)}

        labels = np.where(processed, labels, 7)

        # write-back of the words taken; a cut line keeps its old model
        commit = processed.copy()
        if cut_line is not None:
            commit[cut_line:, :] = False
        self.mean = np.where(commit, new_mean, self.mean)
        self.variance = np.where(commit, new_variance, self.variance)

        packets = []
        for line in range(last_line):
            row = labels[line]
            body = bytes(int(row[2 * k] | row[2 * k + 1] << 4) for k in range(WIDTH // 2))
            kind = 'cut' if line == cut_line else 'line'
            packets.append((kind, line, bytes([0x4C, line]) + body))
        if abandoned:
            return packets

        # frame end
        status = 0
        alarms = np.zeros(TILES, dtype=bool)
        if complete:
            status |= 1

            # pick the offset rule
            background_sum, background_count = residual_sums['background']
            total_sum, total_count = residual_sums['total']
            window_sum, window_count = residual_sums['window']
            scene_count = residual_sums['scene'][1]
            window_needed = max(min_background, scene_count - scene_count // 16)
            if background_count and background_count >= min_background:
                residual_mean = divide_toward_zero(background_sum, background_count)
                limit = step_limit
            elif recover_window and window_count and window_count >= window_needed:
                residual_mean = divide_toward_zero(window_sum, window_count)
                limit = min(step_limit, 16 * recover_window)
            else:
                residual_mean = None

            # move or hold the offset
            if residual_mean is None:
                new_offset = self.offset
                self.last_change = 0
                status |= 16
            else:
                delta = max(-limit, min(limit, residual_mean))
                new_offset = max(-32768, min(32767, self.offset + delta))
                self.last_change = delta

            # centre the next window on this frame's residuals
            total_mean = divide_toward_zero(total_sum, total_count) if total_count else 0
            self.window_centre = total_mean - (new_offset - self.offset)
            self.offset = new_offset
            self.background_count = background_count
            self.window_count = window_count

            if scored:
                if self.thresholds_valid:
                    alarms = tile_intruders >= max(alarm_min, 1)
                self.thresholds = np.minimum(4095, thr_base + (tile_contrast >> 8) * (thr_gain + 1))
                self.thresholds_valid = True
            else:
                self.initializing = False
            self.alarm = bool(alarms.any())
        self.blobs = [tuple(box) for box in trackers]
        self.glint_blob_count = len(trackers)
        status |= int(not self.initializing) << 1 | int(self.thresholds_valid) << 2 | int(alarms.any()) << 3
        alarm_bytes = bytes(int(sum(int(alarms[8 * i + b]) << b for b in range(8))) for i in range(40))
        offset = self.offset & 0xFFFF
        packet = bytes([0x45, self.frame_count & 0xFF, status, offset >> 8, offset & 0xFF]) + alarm_bytes
        self.frame_count += 1
        packets.append(('end', None, packet))
        return packets

    def dropped_frame(self, spec):
        """A frame that starts while frame-end work runs: dropped whole."""
        count = spec.pixel_count()
        self.pixels_taken += count + 1
        self.drop_pixels += count
        self.drop_frames += 1
        return []
