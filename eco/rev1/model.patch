--- a/model/dme_model.py
+++ b/model/dme_model.py
@@ -51,6 +51,7 @@
         "enable": bits(ctrl, 0, 1),
         "prior_valid": bits(ctrl, 1, 1),
         "pan_force": bits(ctrl, 2, 1),
+        "depth_invert": bits(ctrl, 3, 1),
         "width": bits(size, 0, 10) & ~3,
         "height": bits(size, 16, 10),
         "x_first": bits(words["ACTIVE_X"], 0, 10),
@@ -196,6 +197,12 @@
     return pairs[:, 0] | pairs[:, 1] << np.uint64(32)
 
 
+def sent_depth(depth, cfg):
+    """Depths as dp sends them; the records keep the depths as they are."""
+    depth = np.asarray(depth)
+    return 255 - depth if cfg["depth_invert"] else depth
+
+
 def depth_beats(depth):
     quads = np.asarray(depth, np.uint32).reshape(-1, 4)
     return quads[:, 0] | quads[:, 1] << 8 | quads[:, 2] << 16 | quads[:, 3] << 24
@@ -262,7 +269,7 @@
         "depth": depth,
         "records": records.ravel(),
         "nr": record_beats(records),
-        "dp": depth_beats(depth),
+        "dp": depth_beats(sent_depth(depth, cfg)),
         "measured": measure_pan(vx, vy, cfg),
     }
 
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -360,3 +360,83 @@
     assert results[0]["measured"] == (3, 0)
     assert [r["pan"] for r in results] == [(0, 0), (3, 0), (0, 0)]
     assert results[0]["pan_register"] == 3
+
+
+# depth_invert
+
+def inverted(regs):
+    return dict(regs, CTRL=regs["CTRL"] | 8)
+
+
+def test_depth_invert_is_ctrl_bit_3():
+    assert model.decode({"CTRL": 0x9})["depth_invert"] == 1
+    assert model.decode({"CTRL": 0x7})["depth_invert"] == 0
+    assert model.decode({})["depth_invert"] == 0
+
+
+def test_depth_invert_changes_dp_only():
+    regs = {"CTRL": 1, "FRAME_SIZE": 8 | 2 << 16, "ACTIVE_X": 8 << 16, "ACTIVE_Y": 2 << 16}
+    pre = textured(8, 2, 41)
+    cur = np.roll(pre, (1, -3), axis=(0, 1))
+    plain = model.run_frame(regs, cur, pre)
+    flipped = model.run_frame(inverted(regs), cur, pre)
+    assert flipped["nr"].tolist() == plain["nr"].tolist()
+    assert flipped["depth"].tolist() == plain["depth"].tolist()
+    assert flipped["measured"] == plain["measured"]
+    assert flipped["dp"].tolist() == model.depth_beats(255 - plain["depth"]).tolist()
+    assert flipped["dp"].tolist() == [beat ^ 0xFFFFFFFF for beat in plain["dp"].tolist()]
+
+
+def test_depth_invert_covers_background_and_both_extremes():
+    # no active block: every depth is the background, 77 in the records and 178 on dp
+    regs = {"CTRL": 9, "FRAME_SIZE": 8 | 1 << 16, "ACTIVE_X": 3 | 3 << 16, "ACTIVE_Y": 1 << 16,
+            "DEPTH": 16 | 2 << 8 | 128 << 16 | 77 << 24}
+    result = model.run_frame(regs, flat(8, 1), flat(8, 1))
+    assert result["dp"].tolist() == [0xB2B2B2B2] * 2
+    assert model.unpack_records(result["records"])[0].tolist() == [77] * 8
+
+    # a still picture under a far forced pan saturates at 255, and background 0 goes out as 255
+    regs = {"CTRL": 0xD, "FRAME_SIZE": 8 | 1 << 16, "ACTIVE_X": 4 << 16, "ACTIVE_Y": 1 << 16,
+            "DEPTH": 255 | 0 << 8, "PAN_SET": model.pan_word((-48, -12))}
+    result = model.run_frame(regs, flat(8, 1), flat(8, 1))
+    assert result["depth"].tolist() == [[255] * 4 + [0] * 4]
+    assert result["dp"].tolist() == [0x00000000, 0xFFFFFFFF]
+
+
+def test_blend_reads_the_records_whatever_the_setting():
+    # the second frame blends with the first frame's record depths, inverted or not
+    regs = {"CTRL": 3, "FRAME_SIZE": 8 | 1 << 16, "ACTIVE_X": 8 << 16, "ACTIVE_Y": 1 << 16,
+            "DEPTH": 64 | 2 << 8 | 200 << 16}
+    picture = textured(8, 1, 51)
+    moved = np.roll(picture, -5, axis=1)
+    still = np.roll(moved, -1, axis=1)
+
+    def sequence(first, second):
+        return model.run_sequence([
+            {"regs": first, "pre": picture, "cur": moved, "new_segment": True},
+            {"regs": second, "pre": moved, "cur": still, "new_segment": False}])
+
+    plain = sequence(regs, regs)
+    toggled = sequence(inverted(regs), regs)
+    assert plain[1]["uses_prior"] and 0 < plain[1]["cfg"]["alpha"]
+    assert toggled[0]["pr"] is None and toggled[1]["pr"].tolist() == plain[1]["pr"].tolist()
+    assert toggled[1]["dp"].tolist() == plain[1]["dp"].tolist()
+    assert toggled[0]["dp"].tolist() != plain[0]["dp"].tolist()
+
+    cleared = sequence(regs, inverted(regs))
+    assert cleared[1]["nr"].tolist() == plain[1]["nr"].tolist()
+    assert cleared[1]["dp"].tolist() == model.depth_beats(255 - plain[1]["depth"]).tolist()
+
+
+def test_frame_end_case_holds_dp_where_the_setting_changes(tmp_path):
+    import gen_cases
+    frames = gen_cases.case_invert_frame_end()
+    assert [model.decode(frame["regs"])["depth_invert"] for frame in frames] == [0, 1, 1, 0]
+    assert [r["uses_prior"] for r in model.run_sequence(frames)] == [False, False, True, True]
+
+    # flag bit 4 of each frame in the index, 16 words a frame after the count
+    gen_cases.write_case(tmp_path, frames)
+    index = [int(line, 16) for line in (tmp_path / "index.hex").read_text().split()]
+    assert index[0] == 4
+    assert [index[1 + 16 * f] >> 4 & 1 for f in range(4)] == [1, 0, 1, 0]
+    assert [index[2 + 16 * f] for f in range(4)] == [0x1, 0x9, 0xB, 0x3]
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -72,14 +72,14 @@
 # register words
 
 def registers(width, height, prior=True, pan_force=False, active_x=None, active_y=None,
-              penalty=(0, 16, 8, 12), step=2, depth=(16, 2, 128, 0), pan_set=(0, 0)):
+              penalty=(0, 16, 8, 12), step=2, depth=(16, 2, 128, 0), pan_set=(0, 0), invert=False):
     """Register words of a frame; penalty and depth fields in register order."""
     x_first, x_end = active_x if active_x is not None else (0, width)
     y_first, y_end = active_y if active_y is not None else (0, height)
     spatial, update, temporal, pan = penalty
     gain, shift, alpha, background = depth
     return {
-        "CTRL": 1 | int(prior) << 1 | int(pan_force) << 2,
+        "CTRL": 1 | int(prior) << 1 | int(pan_force) << 2 | int(invert) << 3,
         "FRAME_SIZE": width | height << 16,
         "ACTIVE_X": x_first | x_end << 16,
         "ACTIVE_Y": y_first | y_end << 16,
@@ -280,6 +280,47 @@
     return segment(pictures, registers(48, 16))
 
 
+def case_invert_prior():
+    # depth_invert set, kept, cleared, set and cleared again while the frames blend with
+    # the records of the frame before; the last row is background
+    pictures = scene(24, 4, [(3, 1), (-2, 0), (4, -1), (1, 2), (-3, -1), (2, 0)], seed=161,
+                     objects=[{"x": 30, "y": 4, "w": 28, "h": 8, "step": (-5, 1), "seed": 162}])
+    common = {"active_y": (0, 3), "depth": (24, 2, 160, 60)}
+    settings = (False, True, True, False, True, False)
+    regs = [registers(24, 4, invert=invert, **common) for invert in settings]
+    return segment(pictures, regs)
+
+
+def case_invert_fresh():
+    # the same toggles in frames that drop their prior records, from a first frame that
+    # inverts, with background columns on both sides; the forced pan of frame 3 lies far
+    # from every vector, so its depths saturate at 255 and leave as 0
+    pictures = scene(16, 3, [(-4, 1), (2, -2), (5, 0), (-1, 1), (3, 3)], seed=171)
+    common = {"prior": False, "active_x": (2, 14), "depth": (40, 3, 96, 200)}
+    regs = [
+        registers(16, 3, invert=True, **common),
+        registers(16, 3, invert=False, **common),
+        registers(16, 3, invert=True, **common),
+        registers(16, 3, invert=True, pan_force=True, pan_set=(-44, 10), **common),
+        registers(16, 3, invert=False, **common),
+    ]
+    return segment(pictures, regs)
+
+
+def case_invert_frame_end():
+    # CTRL 0x1, 0x9, 0xB, 0x3: the bench holds dp_ready low across the end of each frame
+    # after which depth_invert changes, so that the frame's last depth beats leave after
+    # the next frame has taken its values
+    pictures = scene(16, 4, [(2, 1), (-3, 0), (1, -2), (4, 1)], seed=181,
+                     objects=[{"x": 20, "y": 2, "w": 16, "h": 10, "step": (3, -1), "seed": 182}])
+    settings = ((False, False), (False, True), (True, True), (True, False))
+    regs = [registers(16, 4, prior=prior, invert=invert) for prior, invert in settings]
+    frames = segment(pictures, regs)
+    for frame, following in zip(frames, frames[1:]):
+        frame["dp_hold"] = (frame["regs"]["CTRL"] ^ following["regs"]["CTRL"]) & 8 != 0
+    return frames
+
+
 CASES = {
     "workload": case_workload,
     "stalls": case_stalls,
@@ -296,6 +337,9 @@
     "scene_cut": case_scene_cut,
     "realign": case_realign,
     "bursty": case_bursty,
+    "invert_prior": case_invert_prior,
+    "invert_fresh": case_invert_fresh,
+    "invert_frame_end": case_invert_frame_end,
 }
 
 
@@ -334,7 +378,8 @@
         new_segment = number == 0 or frame["new_segment"]
         commit = new_segment or frame["regs"] != previous_regs
         index.append(int(new_segment) | int(result["uses_prior"]) << 1 | int(commit) << 2
-                     | int(frame.get("abandoned", False)) << 3)
+                     | int(frame.get("abandoned", False)) << 3
+                     | int(frame.get("dp_hold", False)) << 4)
         index.extend(frame["regs"][name] for name in model.REGISTER_NAMES)
         index.extend(NO_OFFSET if beats[name] is None else offsets[name]
                      for name in ("cw", "wf", "pr", "nr", "dp"))
@@ -411,9 +456,9 @@
         return 0
 
     sizes = generate(CASES_DIR, names)
-    print(f"{'case':12} {'frames':>6} {'blocks':>7} {'cw':>7} {'wf':>7} {'pr':>6} {'nr':>6} {'dp':>6}")
+    print(f"{'case':16} {'frames':>6} {'blocks':>7} {'cw':>7} {'wf':>7} {'pr':>6} {'nr':>6} {'dp':>6}")
     for name, size in sizes.items():
-        print(f"{name:12} {size['frames']:6} {size['blocks']:7} {size['cw']:7} {size['wf']:7} "
+        print(f"{name:16} {size['frames']:6} {size['blocks']:7} {size['cw']:7} {size['wf']:7} "
               f"{size['pr']:6} {size['nr']:6} {size['dp']:6}")
     return 0
 
