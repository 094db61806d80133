# dme sign-off: what every database shares (macros, scan, crossings, allowances), included by each
# configuration

[[macro]]
name = "fakeram_256x128"

[[macro]]
name = "fakeram_256x64"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "scan chains are stitched after placement; the RTL ties scan_out low and leaves scan_in unread"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_presetn"]
modes = ["func"]
reason = "each asynchronous reset enters only its two-flop reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n", "apb_presetn"]
modes = ["shift"]
reason = "test_mode routes both resets past their synchronizers so that scan controls them"

[[crossing]]
scheme = "synchroniser"
from = ["u_regs.core_request", "u_regs.apb_answer"]
reason = "request and answer of the four-phase register transfer, one bit each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_regs.core_in_reset"]
reason = "a flip-flop copy of the core's synchronized reset, read as STATUS.core_reset through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_regs.answer_new", "u_regs.ctrl_enable", "u_regs.ctrl_prior_valid", "u_regs.ctrl_pan_force",
        "u_regs.size_width", "u_regs.size_height", "u_regs.active_x_first", "u_regs.active_x_end",
        "u_regs.active_y_first", "u_regs.active_y_end", "u_regs.penalty_spatial", "u_regs.penalty_update",
        "u_regs.penalty_temporal", "u_regs.penalty_pan", "u_regs.step", "u_regs.depth_gain", "u_regs.depth_shift",
        "u_regs.depth_alpha", "u_regs.depth_background", "u_regs.pan_set_x", "u_regs.pan_set_y"]
reason = "committed register values and the new flag, which the APB side holds while an answer that carries them is high, since COMMIT writes wait and an APB reset waits until the answer falls; under an answer without them an APB reset may change them, but the core takes them only on the synchronized answer with the flag set, and a core reset leaves them alone"

[[allow]]
what = "unread_input"
names = ["apb_paddr[0]", "apb_paddr[1]"]
reason = "registers are word-aligned, so the byte offset within a word is ignored"
