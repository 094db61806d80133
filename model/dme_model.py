"""Bit-true reference model of dme, as seen at its ports."""

import numpy as np
from numpy.lib.stride_tricks import sliding_window_view

N_OFFSETS = 9
VX_LIMIT = 48
VY_LIMIT = 12
WINDOW = 8
# vertical update of the above-right predictor, entry (c + r + n) mod 8
VERTICAL_UPDATE = (0, 1, 0, -1, 0, 2, 0, -2)

# edge replication reaches 2 pixels of window overhang plus the vector range
PAD_X = 2 + VX_LIMIT
PAD_Y = 2 + VY_LIMIT

REGISTER_NAMES = ("CTRL", "FRAME_SIZE", "ACTIVE_X", "ACTIVE_Y", "PENALTY",
                  "STEP", "DEPTH", "PAN_SET")

RESET_VALUES = {
    "CTRL": 0,
    "FRAME_SIZE": 960 | 540 << 16,
    "ACTIVE_X": 0 | 960 << 16,
    "ACTIVE_Y": 0 | 540 << 16,
    "PENALTY": 0 | 16 << 8 | 8 << 16 | 12 << 24,
    "STEP": 2,
    "DEPTH": 16 | 2 << 8 | 128 << 16 | 0 << 24,
    "PAN_SET": 0,
}


# register fields

def bits(word, low, width):
    return (word >> low) & ((1 << width) - 1)


def signed(value, width):
    return value - (1 << width) if value >> (width - 1) else value


def decode(regs):
    """Field values of one frame's register words."""
    words = dict(RESET_VALUES, **regs)
    ctrl = words["CTRL"]
    size = words["FRAME_SIZE"]
    penalty = words["PENALTY"]
    depth = words["DEPTH"]
    pan_set = words["PAN_SET"]
    return {
        "enable": bits(ctrl, 0, 1),
        "prior_valid": bits(ctrl, 1, 1),
        "pan_force": bits(ctrl, 2, 1),
        "width": bits(size, 0, 10) & ~3,
        "height": bits(size, 16, 10),
        "x_first": bits(words["ACTIVE_X"], 0, 10),
        "x_end": bits(words["ACTIVE_X"], 16, 10),
        "y_first": bits(words["ACTIVE_Y"], 0, 10),
        "y_end": bits(words["ACTIVE_Y"], 16, 10),
        # in predictor order: above-right, below, pan, left
        "penalty": (bits(penalty, 8, 8), bits(penalty, 16, 8),
                    bits(penalty, 24, 8), bits(penalty, 0, 8)),
        "step": bits(words["STEP"], 0, 8),
        "gain": bits(depth, 0, 8),
        "shift": bits(depth, 8, 4),
        "alpha": bits(depth, 16, 8),
        "background": bits(depth, 24, 8),
        "pan_set": (signed(bits(pan_set, 0, 7), 7), signed(bits(pan_set, 8, 5), 5)),
    }


def active_mask(cfg):
    rows = np.arange(cfg["height"])[:, None]
    columns = np.arange(cfg["width"])[None, :]
    return ((rows >= cfg["y_first"]) & (rows < cfg["y_end"])
            & (columns >= cfg["x_first"]) & (columns < cfg["x_end"]))


# search

def first_minimum(costs):
    """Index of the winning candidate in a (predictor, offset) cost array."""
    # argmin keeps the first of equal costs: earlier predictor, then smaller k
    return int(np.argmin(costs))


def vertical_update(row, column, completed):
    """Update of the above-right vy; completed counts the frames since the core's reset."""
    return VERTICAL_UPDATE[(column + row + completed) % len(VERTICAL_UPDATE)]


def search_frame(cur, pre, cfg, below=None, pan=(0, 0), n_offsets=N_OFFSETS, completed=0):
    """Vector and winning cost of every block, as (vx, vy, cost) arrays of H x W."""
    height, width = cfg["height"], cfg["width"]
    reach = (n_offsets - 1) // 2
    bound = VX_LIMIT - reach
    span = WINDOW + 2 * reach
    offsets = np.arange(-reach, reach + 1)

    cur_pad = np.pad(cur.astype(np.int32), 2, mode="edge")
    pre_pad = np.pad(pre.astype(np.int32), ((PAD_Y, PAD_Y), (PAD_X, PAD_X)), mode="edge")
    lines = np.arange(WINDOW)
    columns = np.arange(span)
    extra = np.array(cfg["penalty"])[:, None] + cfg["step"] * np.abs(offsets)[None, :]
    active = active_mask(cfg)

    vx = np.zeros((height, width), np.int32)
    vy = np.zeros((height, width), np.int32)
    cost = np.zeros((height, width), np.int32)

    for r in range(height):
        for c in range(width):
            # predictors in table order
            above = (0, 0) if r == 0 or c == width - 1 else (vx[r - 1, c + 1], vy[r - 1, c + 1])
            if below is None or r == height - 1:
                under = (0, 0)
            else:
                under = (below[0][r + 1, c], below[1][r + 1, c])
            left = (0, 0) if c == 0 else (vx[r, c - 1], vy[r, c - 1])
            px = np.clip([above[0], under[0], pan[0], left[0]], -bound, bound)
            py = np.clip([above[1] + vertical_update(r, c, completed), under[1], pan[1], left[1]],
                         -VY_LIMIT, VY_LIMIT)

            # SAD of every candidate
            window = cur_pad[4 * r:4 * r + WINDOW, 4 * c:4 * c + WINDOW]
            ys = (4 * r - 2 + PAD_Y + py)[:, None] + lines
            xs = (4 * c - 2 + PAD_X - reach + px)[:, None] + columns
            strips = pre_pad[ys[:, :, None], xs[:, None, :]]
            shifted = sliding_window_view(strips, WINDOW, axis=2)
            sad = np.abs(shifted - window[None, :, None, :]).sum(axis=(1, 3))

            # winner
            total = sad + extra
            best = first_minimum(total)
            predictor, k = divmod(best, n_offsets)
            cost[r, c] = total[predictor, k]
            if active[r, c]:
                vx[r, c] = px[predictor] + offsets[k]
                vy[r, c] = py[predictor]

    return vx, vy, cost


# depth and pan

def frame_depth(vx, vy, cfg, pan, prior_depth=None):
    """Depth of every block; prior_depth is None in a frame without prior records."""
    distance = np.abs(vx.astype(np.int64) - pan[0]) + np.abs(vy.astype(np.int64) - pan[1])
    fresh = np.minimum(255, (cfg["gain"] * distance) >> cfg["shift"])
    if prior_depth is None:
        alpha, previous = 0, np.zeros_like(fresh)
    else:
        alpha, previous = cfg["alpha"], prior_depth.astype(np.int64)
    depth = (alpha * previous + (256 - alpha) * fresh + 128) >> 8
    return np.where(active_mask(cfg), depth, cfg["background"]).astype(np.int32)


def histogram_mode(values, limit):
    """Mode of values in -limit..+limit, ties to the smaller magnitude, then the negative."""
    counts = np.bincount(np.asarray(values, np.int64).ravel() + limit, minlength=2 * limit + 1)
    bins = np.arange(-limit, limit + 1)
    preference = np.argsort(2 * np.abs(bins) - (bins < 0), kind="stable")
    return int(bins[preference][np.argmax(counts[preference])])


def measure_pan(vx, vy, cfg):
    active = active_mask(cfg)
    return histogram_mode(vx[active], VX_LIMIT), histogram_mode(vy[active], VY_LIMIT)


def pan_word(pan):
    return (pan[0] & 0x7F) | (pan[1] & 0x1F) << 8


# records and output beats

def pack_records(depth, cost, vx, vy):
    cost_field = np.minimum(np.asarray(cost, np.int64) >> 2, 4095)
    records = (np.asarray(depth, np.int64) << 24 | cost_field << 12
               | (np.asarray(vx, np.int64) & 0x7F) << 5 | (np.asarray(vy, np.int64) & 0x1F))
    return records.astype(np.uint32)


def unpack_records(records):
    """(depth, vx, vy) of records."""
    records = np.asarray(records, np.int64)
    vx = (records >> 5) & 0x7F
    vy = records & 0x1F
    return ((records >> 24) & 0xFF,
            np.where(vx >= 64, vx - 128, vx),
            np.where(vy >= 16, vy - 32, vy))


def record_beats(records):
    pairs = np.asarray(records, np.uint64).reshape(-1, 2)
    return pairs[:, 0] | pairs[:, 1] << np.uint64(32)


def depth_beats(depth):
    quads = np.asarray(depth, np.uint32).reshape(-1, 4)
    return quads[:, 0] | quads[:, 1] << 8 | quads[:, 2] << 16 | quads[:, 3] << 24


# input beats, as bytes with pixel i in byte i

def cw_beats(cur):
    """Current-window beats of a frame, 16 bytes each."""
    padded = np.pad(np.asarray(cur, np.uint8), 2, mode="edge")
    windows = sliding_window_view(padded, (WINDOW, WINDOW))[::4, ::4]
    return windows.reshape(-1, 16)


def strip_count(width):
    return (4 * width + 31) // 32


def wf_beats(pre, rng):
    """Window-fill beats of a frame, 32 bytes each; pixels beyond the right edge come from rng."""
    pre = np.asarray(pre, np.uint8)
    height, width = pre.shape[0] // 4, pre.shape[1] // 4
    strips = strip_count(width)

    lines = 4 * np.arange(height)[:, None] - 14 + np.arange(32)[None, :]
    lines = np.clip(lines, 0, 4 * height - 1)
    beats = rng.integers(0, 256, (height, 32, 32 * strips), dtype=np.uint8)
    beats[:, :, :4 * width] = pre[lines]

    beats = beats.reshape(height, 32, strips, 32).transpose(0, 2, 1, 3)
    return beats.reshape(-1, 32)


# frame sequence

def run_frame(regs, cur, pre, prior=None, measured=(0, 0), n_offsets=N_OFFSETS, completed=0):
    """Outputs of one frame; prior holds the previous frame's records when the frame uses them,
    and completed counts the frames since the core's reset."""
    cfg = decode(regs)
    height, width = cfg["height"], cfg["width"]
    if not cfg["enable"]:
        raise ValueError("a frame runs only with CTRL.enable set")
    for name, picture in (("current", cur), ("previous", pre)):
        if np.shape(picture) != (4 * height, 4 * width):
            raise ValueError(f"{name} picture is {np.shape(picture)}, FRAME_SIZE says "
                             f"{4 * height} x {4 * width}")

    pan = cfg["pan_set"] if cfg["pan_force"] else tuple(measured)
    if prior is None:
        below, prior_depth = None, None
    else:
        prior_depth, prior_x, prior_y = unpack_records(np.reshape(prior, (height, width)))
        below = (prior_x, prior_y)

    vx, vy, cost = search_frame(cur, pre, cfg, below, pan, n_offsets, completed)
    depth = frame_depth(vx, vy, cfg, pan, prior_depth)
    records = pack_records(depth, cost, vx, vy)
    return {
        "cfg": cfg,
        "pan": pan,
        "vx": vx,
        "vy": vy,
        "cost": cost,
        "depth": depth,
        "records": records.ravel(),
        "nr": record_beats(records),
        "dp": depth_beats(depth),
        "measured": measure_pan(vx, vy, cfg),
    }


def run_sequence(frames, n_offsets=N_OFFSETS):
    """Outputs of a list of frames, each a dict of regs, cur, pre and new_segment."""
    results = []
    previous = None
    measured = (0, 0)
    count = 0

    for index, frame in enumerate(frames):
        # a core reset clears the pan, the count and the prior records
        if index == 0 or frame.get("new_segment"):
            previous = None
            measured = (0, 0)
            count = 0

        cfg = decode(frame["regs"])
        uses_prior = bool(cfg["prior_valid"]) and count > 0
        prior = None
        if uses_prior:
            if previous["cfg"]["width"] != cfg["width"] or previous["cfg"]["height"] != cfg["height"]:
                raise ValueError(f"frame {index} uses prior records of a frame of another size")
            prior = previous["records"]

        result = run_frame(frame["regs"], frame["cur"], frame["pre"], prior, measured, n_offsets,
                           count)
        count = (count + 1) & 0xFFFF
        result["uses_prior"] = uses_prior
        # the fabric sends the previous frame's records whether or not the frame uses them
        result["pr"] = previous["nr"] if previous is not None else None
        result["pan_register"] = pan_word(result["measured"])
        result["frame_count"] = count
        results.append(result)

        previous = result
        measured = result["measured"]

    return results
