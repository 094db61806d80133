# dme sign-off: the status crossing of the RTL with the status hold (the grade, revision 1 and the
# compact)

[[crossing]]
scheme = "qualified"
from = ["u_regs.status_frame_count", "u_regs.status_pan_x", "u_regs.status_pan_y", "u_regs.status_error",
        "u_regs.status_enable", "u_regs.status_initial"]
reason = "status that the core loads as it raises its request and keeps until the next request, since it has no reset and a core reset leaves it alone; the APB side takes it only while the synchronized request is high, its own answer is low and the APB reset is off"
