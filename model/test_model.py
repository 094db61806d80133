"""Unit tests of the dme model on small hand-checked frames."""

import numpy as np

import dme_model as model



def settings(width, height, penalty=(0, 16, 8, 12), step=2, active_x=None, active_y=None,
             depth=(16, 2, 128, 0), prior=False):
    """Decoded settings; penalty and depth in register order."""
    x_first, x_end = active_x or (0, width)
    y_first, y_end = active_y or (0, height)
    spatial, update, temporal, pan = penalty
    gain, shift, alpha, background = depth
    return model.decode({
        "CTRL": 1 | int(prior) << 1,
        "FRAME_SIZE": width | height << 16,
        "ACTIVE_X": x_first | x_end << 16,
        "ACTIVE_Y": y_first | y_end << 16,
        "PENALTY": spatial | update << 8 | temporal << 16 | pan << 24,
        "STEP": step,
        "DEPTH": gain | shift << 8 | alpha << 16 | background << 24,
    })


def flat(width, height, value=100):
    return np.full((4 * height, 4 * width), value, np.uint8)


def textured(width, height, seed):
    return np.random.default_rng(seed).integers(0, 256, (4 * height, 4 * width), dtype=np.uint8)


# tie rules

def test_all_equal_costs_go_to_above_right_at_minus_reach():
    # every candidate costs 0, so the first one of the first predictor wins
    cfg = settings(8, 1, penalty=(0, 0, 0, 0), step=0)
    vx, vy, cost = model.search_frame(flat(8, 1), flat(8, 1), cfg)
    assert vx.tolist() == [[-4] * 8]
    assert vy.tolist() == [[0, 1, 0, -1, 0, 2, 0, -2]]
    assert cost.tolist() == [[0] * 8]


def test_winner_order_is_predictor_then_offset():
    costs = np.full((4, 9), 50)
    costs[1, 0] = 7
    costs[0, 6] = 7
    costs[3, 2] = 7
    assert model.first_minimum(costs) == 6
    costs[0, 6] = 8
    assert model.first_minimum(costs) == 9


def test_equal_cost_predictors_go_to_the_earlier_one():
    # below (0, 0) and pan (5, 3) both cost 1 at k = 0
    cfg = settings(8, 1, penalty=(2, 3, 1, 1), step=1)
    vx, vy, cost = model.search_frame(flat(8, 1), flat(8, 1), cfg, pan=(5, 3))
    assert vx.tolist() == [[0] * 8]
    assert vy.tolist() == [[0] * 8]
    assert cost.tolist() == [[1] * 8]


def test_equal_offsets_go_to_the_smaller_k_and_clamp_at_48_minus_reach():
    # only the left predictor is cheap, so each block steps 4 further left until the clamp
    cfg = settings(16, 1, penalty=(0, 255, 255, 255), step=0)
    vx, vy, _ = model.search_frame(flat(16, 1), flat(16, 1), cfg)
    assert vx.tolist() == [[-4, -8, -12, -16, -20, -24, -28, -32, -36, -40, -44, -48,
                            -48, -48, -48, -48]]
    assert vy.tolist() == [[0] * 16]


def test_clamp_follows_n_offsets():
    cfg = settings(32, 1, penalty=(0, 255, 255, 255), step=0)
    vx, _, _ = model.search_frame(flat(32, 1), flat(32, 1), cfg, n_offsets=5)
    assert vx[0, :3].tolist() == [-2, -4, -6]
    assert vx[0, 22] == -46
    assert vx[0, 23:].tolist() == [-48] * 9


def test_pan_predictor_is_clamped_to_44():
    # a +48 match is reached from the clamped pan 44 at k = +4, which costs 12 + 2 * 4;
    # column 1 is used because the left edge clamp spoils the match of column 0
    pre = textured(16, 2, 5)
    cur = np.pad(pre, ((0, 0), (0, 48)), mode="edge")[:, 48:]
    cfg = settings(16, 2, penalty=(255, 255, 255, 12), step=2)
    vx, vy, cost = model.search_frame(cur, pre, cfg, pan=(48, 0))
    assert vx[:, 1].tolist() == [48, 48]
    assert vy[:, 1].tolist() == [0, 0]
    assert cost[:, 1].tolist() == [20, 20]


# vertical update

def test_vertical_update_sequence():
    cfg = settings(8, 3, penalty=(255, 0, 255, 255), step=0)
    vx, vy, _ = model.search_frame(flat(8, 3), flat(8, 3), cfg)
    # above-right wins everywhere at k = -R; row 0 starts from zero, later rows from above
    # row r adds entry (c + r) mod 8 to the vy of block (r-1, c+1)
    assert vy.tolist() == [[0, 1, 0, -1, 0, 2, 0, -2],
                           [2, 0, -2, 0, 4, 0, -4, 0],
                           [0, -3, 0, 6, 0, -6, 0, 1]]
    assert vx.tolist() == [[-4] * 8,
                           [-8] * 7 + [-4],
                           [-12] * 6 + [-8, -4]]


def test_vertical_update_moves_with_the_frame_count():
    assert [model.vertical_update(0, c, 0) for c in range(8)] == [0, 1, 0, -1, 0, 2, 0, -2]
    assert [model.vertical_update(1, c, 0) for c in range(4)] == [1, 0, -1, 0]
    assert [model.vertical_update(0, c, 3) for c in range(4)] == [-1, 0, 2, 0]
    assert model.vertical_update(5, 6, 13) == model.VERTICAL_UPDATE[0]
    # every column tests the above-right vector unchanged in every other row
    for c in range(8):
        assert [model.vertical_update(r, c, 0) == 0 for r in range(4)].count(True) == 2


def leading_edge(completed=0):
    """Vectors of a 16 x 2 frame of random texture moving at (-20, 0). Columns 0 to 7 lie
    outside the active window, so block (1, 8) sees a zero left vector, and only row 0 gets
    (-20, 0) from its below predictor, so row 1 can reach it only through above-right."""
    texture = textured(21, 2, 31)
    pre, cur = texture[:, 20:], texture[:, :64]
    cfg = settings(16, 2, active_x=(8, 16))
    below = (np.full((2, 16), -20), np.zeros((2, 16), np.int64))
    return model.search_frame(cur, pre, cfg, below, pan=(0, 0), completed=completed)


def test_leading_edge_takes_the_unchanged_above_right_vector():
    vx, vy, _ = leading_edge()
    assert vx[0, 8:].tolist() == [-20] * 8 and vy[0, 8:].tolist() == [0] * 8

    # update +1 at block (1, 8), so it misses; 0 at block (1, 9), which then leads the row
    assert (vx[1, 8], vy[1, 8]) != (-20, 0)
    assert vx[1, 9:15].tolist() == [-20] * 6 and vy[1, 9:15].tolist() == [0] * 6

    # one frame later the zero entry falls on block (1, 8)
    vx, vy, _ = leading_edge(completed=1)
    assert vx[1, 8:15].tolist() == [-20] * 7 and vy[1, 8:15].tolist() == [0] * 7


def object_blocks_found():
    import gen_cases
    results = model.run_sequence(gen_cases.case_leading_edge())
    return [int(((r["vx"] == 12) & (r["vy"] == 0)).sum()) for r in results]


def test_leading_edge_case_finds_the_object_sooner(monkeypatch):
    # blocks with the object's vector (12, 0) in each frame of the leading_edge case
    found = object_blocks_found()
    monkeypatch.setattr(model, "VERTICAL_UPDATE", (1, -1, 2, -2))
    assert found == [28, 58, 85, 125, 150]
    assert object_blocks_found() == [17, 31, 57, 93, 96]


def test_an_update_without_zero_misses_the_leading_edge(monkeypatch):
    monkeypatch.setattr(model, "VERTICAL_UPDATE", (1, -1, 2, -2))
    vx, vy, _ = leading_edge()
    assert not any(vx[1, c] == -20 and vy[1, c] == 0 for c in range(8, 15))


# active window

def test_blocks_outside_the_window_get_zero_and_background():
    cfg = settings(8, 3, penalty=(255, 0, 255, 255), step=0, active_y=(1, 3),
                   depth=(16, 2, 128, 33))
    vx, vy, cost = model.search_frame(flat(8, 3), flat(8, 3), cfg)
    assert vx[0].tolist() == [0] * 8 and vy[0].tolist() == [0] * 8
    assert cost[0].tolist() == [0] * 8

    # row 1 sees a zero row above, as row 0 of a full window would
    assert vx[1].tolist() == [-4] * 8
    assert vy[1].tolist() == [1, 0, -1, 0, 2, 0, -2, 0]
    assert vy[2].tolist() == [0, -2, 0, 4, 0, -4, 0, 1]

    depth = model.frame_depth(vx, vy, cfg, (0, 0))
    assert depth[0].tolist() == [33] * 8
    assert depth[1].tolist() == [(16 * (4 + abs(u)) >> 2) for u in vy[1].tolist()]

    # vx -4 on 9 blocks against -8 on 7, vy 0 on 8 of the 16
    assert model.measure_pan(vx, vy, cfg) == (-4, 0)


def test_empty_window_measures_zero_pan():
    cfg = settings(8, 2, active_x=(3, 3))
    vx = np.full((2, 8), 7)
    assert model.measure_pan(vx, vx, cfg) == (0, 0)


# depth

def test_depth_arithmetic():
    vx = np.array([[5, 2, 9, 1]])
    vy = np.array([[-3, 1, 1, 1]])
    cfg = settings(4, 1, depth=(16, 2, 128, 0))
    assert model.frame_depth(vx, vy, cfg, (1, 1)).tolist() == [[32, 4, 32, 0]]

    saturated = settings(4, 1, depth=(255, 0, 128, 0))
    assert model.frame_depth(vx, vy, saturated, (1, 1)).tolist() == [[255, 255, 255, 0]]

    # (128 * 100 + 128 * 51 + 128) >> 8 = 76
    blend = settings(4, 1, depth=(51, 0, 128, 0))
    prior = np.array([[100, 0, 255, 200]])
    got = model.frame_depth(np.array([[1, 1, 1, 1]]), np.array([[0, 0, 0, 0]]), blend, (0, 0), prior)
    assert got.tolist() == [[76, 26, 153, 126]]


def test_blend_rounding_at_the_alpha_extremes():
    one = np.array([[1, 0, 0, 0]])
    zero = np.zeros((1, 4), int)
    low = settings(4, 1, depth=(255, 0, 1, 0))
    assert model.frame_depth(zero, zero, low, (0, 0), np.full((1, 4), 255))[0, 0] == 1
    high = settings(4, 1, depth=(255, 0, 255, 0))
    assert model.frame_depth(one, zero, high, (0, 0), np.zeros((1, 4)))[0, 0] == 1


def test_alpha_is_zero_without_prior_records():
    cfg = settings(4, 1, depth=(16, 2, 200, 0))
    vx = np.array([[3, 0, -3, 6]])
    vy = np.zeros((1, 4), int)
    assert model.frame_depth(vx, vy, cfg, (0, 0)).tolist() == [[12, 0, 12, 24]]

    # the first frame after a reset ignores prior_valid
    regs = {"CTRL": 3, "FRAME_SIZE": 8 | 1 << 16, "ACTIVE_X": 8 << 16, "ACTIVE_Y": 1 << 16,
            "DEPTH": 16 | 2 << 8 | 255 << 16}
    picture = textured(8, 1, 3)
    moved = np.roll(picture, -2, axis=1)
    frames = [{"regs": regs, "pre": picture, "cur": moved, "new_segment": True},
              {"regs": regs, "pre": moved, "cur": moved, "new_segment": False}]
    first, second = model.run_sequence(frames)
    assert not first["uses_prior"] and first["pr"] is None
    assert first["depth"].tolist() == model.frame_depth(first["vx"], first["vy"], first["cfg"],
                                                        (0, 0)).tolist()
    assert second["uses_prior"]
    assert second["pr"].tolist() == first["nr"].tolist()


# pan

def test_forced_pan_enters_depth_unclamped():
    # a still picture keeps every vector at (0, 0); depth is 16 * 47 >> 2, the predictor sees -44
    regs = {"CTRL": 5, "FRAME_SIZE": 8 | 1 << 16, "ACTIVE_X": 8 << 16, "ACTIVE_Y": 1 << 16,
            "PAN_SET": model.pan_word((-47, 0))}
    result = model.run_frame(regs, flat(8, 1), flat(8, 1), measured=(9, 9))
    assert result["pan"] == (-47, 0)
    assert result["vx"].tolist() == [[0] * 8]
    assert result["depth"].tolist() == [[188] * 8]
    assert result["measured"] == (0, 0)


def test_pan_mode_ties():
    assert model.histogram_mode([3, -3], 48) == -3
    assert model.histogram_mode([2, 2, -1, -1, 1, 1], 48) == -1
    assert model.histogram_mode([1, 1, -2, -2], 48) == 1
    assert model.histogram_mode([0, 7, 7], 48) == 7
    assert model.histogram_mode([-12, 12, 5], 12) == 5
    assert model.histogram_mode([-12, 12], 12) == -12
    assert model.histogram_mode([], 48) == 0


def test_pan_word():
    assert model.pan_word((-48, -12)) == 0x1450
    assert model.pan_word((48, 12)) == 0x0C30


# records and beats

def test_record_packing():
    records = model.pack_records([0xAB, 1], [16383, 4099], [-48, 48], [-12, 12])
    assert records.tolist() == [0xABFFFA14, 0x0140060C]
    depth, vx, vy = model.unpack_records(records)
    assert depth.tolist() == [0xAB, 1]
    assert vx.tolist() == [-48, 48]
    assert vy.tolist() == [-12, 12]

    assert model.pack_records(0, 16379, 0, 0) == 4094 << 12
    assert model.pack_records(0, 17595, 0, 0) == 4095 << 12
    assert model.record_beats([0x11111111, 0x22222222]).tolist() == [0x2222222211111111]
    assert model.depth_beats([1, 2, 3, 4]).tolist() == [0x04030201]


def test_window_beats():
    picture = (np.arange(32)[None, :] + 64 * np.arange(4)[:, None]).astype(np.uint8)
    beats = model.cw_beats(picture)
    assert beats.shape == (32, 16)
    assert beats[0].tolist() == [0, 0, 0, 1, 2, 3, 4, 5] * 2
    assert beats[1].tolist() == [0, 0, 0, 1, 2, 3, 4, 5, 64, 64, 64, 65, 66, 67, 68, 69]
    last = [26, 27, 28, 29, 30, 31, 31, 31]
    assert beats[31].tolist() == [192 + x for x in last] * 2


def test_fill_beats():
    picture = textured(12, 2, 9)
    beats = model.wf_beats(picture, np.random.default_rng(1))
    assert beats.shape == (32 * 2 * 2, 32)

    # row 1, strip 1, line index 9 is line 4 - 14 + 9 clamped to 0
    assert beats[64 + 32 + 9, :16].tolist() == picture[0, 32:48].tolist()
    assert beats[64 + 16, :].tolist() == picture[6, :32].tolist()
    assert beats[31, :].tolist() == picture[7, :32].tolist()

    beyond = beats.reshape(2, 2, 32, 32)[:, 1, :, 16:]
    assert len(np.unique(beyond)) > 100


# literal reading of the search

def literal_search(cur, pre, cfg, below, pan, reach=4):
    height, width = cfg["height"], cfg["width"]
    bound = 48 - reach
    vx = [[0] * width for _ in range(height)]
    vy = [[0] * width for _ in range(height)]
    cost = [[0] * width for _ in range(height)]

    def pixel(picture, x, y):
        return int(picture[min(max(y, 0), 4 * height - 1), min(max(x, 0), 4 * width - 1)])

    for r in range(height):
        for c in range(width):
            above = (vx[r - 1][c + 1], vy[r - 1][c + 1]) if r > 0 and c < width - 1 else (0, 0)
            under = (below[0][r + 1][c], below[1][r + 1][c]) if r < height - 1 else (0, 0)
            left = (vx[r][c - 1], vy[r][c - 1]) if c > 0 else (0, 0)
            vectors = [(above[0], above[1] + model.vertical_update(r, c, 0)), under, pan, left]
            best = None
            for p, (x, y) in enumerate(vectors):
                x = min(max(x, -bound), bound)
                y = min(max(y, -12), 12)
                for k in range(-reach, reach + 1):
                    sad = sum(abs(pixel(cur, 4 * c - 2 + i, 4 * r - 2 + j)
                                  - pixel(pre, 4 * c - 2 + i + x + k, 4 * r - 2 + j + y))
                              for i in range(8) for j in range(8))
                    total = sad + cfg["penalty"][p] + cfg["step"] * abs(k)
                    if best is None or total < best[0]:
                        best = (total, x + k, y)
            cost[r][c] = best[0]
            vx[r][c], vy[r][c] = best[1], best[2]
    return vx, vy, cost


def test_search_matches_a_literal_reading():
    pre = textured(8, 3, 11)
    cur = np.roll(pre, (1, -3), axis=(0, 1))
    rng = np.random.default_rng(12)
    below = (rng.integers(-48, 49, (3, 8)), rng.integers(-12, 13, (3, 8)))
    cfg = settings(8, 3, penalty=(5, 9, 2, 30), step=3)
    vx, vy, cost = model.search_frame(cur, pre, cfg, below, pan=(-47, 6))
    expected = literal_search(cur, pre, cfg, below, (-47, 6))
    assert (vx.tolist(), vy.tolist(), cost.tolist()) == expected


def test_segments_restart_pan_and_count():
    regs = {"CTRL": 3, "FRAME_SIZE": 8 | 1 << 16, "ACTIVE_X": 8 << 16, "ACTIVE_Y": 1 << 16}
    picture = textured(8, 1, 21)
    moved = np.roll(picture, -3, axis=1)
    frame = {"regs": regs, "pre": picture, "cur": moved, "new_segment": False}
    results = model.run_sequence([frame, frame, dict(frame, new_segment=True)])
    assert [r["frame_count"] for r in results] == [1, 2, 1]
    assert [r["uses_prior"] for r in results] == [False, True, False]
    assert results[0]["measured"] == (3, 0)
    assert [r["pan"] for r in results] == [(0, 0), (3, 0), (0, 0)]
    assert results[0]["pan_register"] == 3
