# Revision 1 on the spare cells of the spare database, in metal and via layers only.
#
# The cones come from revision 1 synthesized: three new flip-flops (written, committed and core
# copies of CTRL.depth_invert), the inversion of the depth byte ahead of the packing and the
# queue, bit 3 of the CTRL read, the new ID and the status hold. Each spare input leaves its tie
# net, and each existing pin that moves must be found on the net it leaves. Flip-flops store D
# and drive QN, so a spare flop's QN (its scan output net) carries the inverted value.

# Written copy: on the gated pclk of the CTRL writes beside written_ctrl_pan_force, D is the
# written data bit 3, which the APB reset already clears. QN carries written_n.
spare_pin spare_53_ff0 CLK _011696_
spare_pin spare_53_ff0 D _014798_

# Committed copy: on the gated pclk leaf of COMMIT beside ctrl_pan_force, D = written & !file_reset.
# QN carries committed_n.
spare_pin spare_53_nor A spare_53_ff0_scan
spare_pin spare_53_nor B net4981
patch_net rev1_commit_d
spare_pin spare_53_nor Y rev1_commit_d
spare_pin spare_53_ff1 CLK clknet_leaf_5__011552_
spare_pin spare_53_ff1 D rev1_commit_d

# Core copy on clk: D = !reset & (load ? committed : core), as the other core values take theirs.
# The AO22 forms the inverse from the inverted flop outputs; net5025 is the load enable, net5028
# its inverse and net4840 the core reset. QN carries depth_invert_n.
patch_net rev1_core_hold_n
spare_pin spare_29_ao A1 net5025
spare_pin spare_29_ao A2 spare_53_ff1_scan
spare_pin spare_29_ao B1 net5028
spare_pin spare_29_ao B2 spare_29_ff0_scan
spare_pin spare_29_ao Y rev1_core_hold_n
patch_net rev1_core_d
spare_pin spare_29_nor A net4840
spare_pin spare_29_nor B rev1_core_hold_n
spare_pin spare_29_nor Y rev1_core_d
spare_pin spare_29_ff0 D rev1_core_d

# depth_invert itself, for the XOR gates
patch_net rev1_depth_invert
spare_pin spare_35_inv A spare_29_ff0_scan
spare_pin spare_35_inv Y rev1_depth_invert

# Depth byte to the packing and the queue: bit i leaves the record's net through an XOR with
# depth_invert (or an XNOR with its inverse). The record, the blend and the scan path keep the
# old net; the four queue entries and the three packing bytes move to the new one.
depth_bit 0 _012816_ spare_35_xor {_049630_ A1 _049719_ A1 _049796_ A1 _049872_ A1 _049951__split0 C _049961__split0 C} \
  {_049971__split0 C net6339}
depth_bit 1 _012819_ spare_35_xnor {_049633_ A1 _049721_ A1 _049798_ A1 _049874_ A1 _049952__split0 C _049962__split0 C} \
  {_049972__split0 C net5790}
depth_bit 2 _012822_ spare_58_xor {_049953__split0 C _049963__split0 C} \
  {_049636_ A1 net5791 _049723_ A1 net5791 _049800_ A1 net5791 _049876_ A1 net5791 _049973__split0 C net6442}
depth_bit 3 _012825_ spare_58_xnor {_049954__split0 C} \
  {_049639_ A1 net5792 _049725_ A1 net5792 _049802_ A1 net5792 _049878_ A1 net5792 _049964__split0 C net5792 \
   _049974__split0 C net6443}
depth_bit 4 _012828_ spare_59_xor {_049642_ A1 _049727_ A1 _049804_ A1 _049880_ A1 _049955__split0 C _049965__split0 C} \
  {_049975__split0 C net6340}
depth_bit 5 _012831_ spare_59_xnor {_049956__split0 C _049966__split0 C} \
  {_049645_ A1 net5793 _049729_ A1 net5793 _049806_ A1 net5793 _049882_ A1 net5793 _049976__split0 C net6444}
depth_bit 6 _012834_ spare_56_xor {_049648_ A1 _049957__split0 C _049967__split0 C} \
  {_049731_ A1 net6341 _049808_ A1 net6341 _049884_ A1 net6341 _049977__split0 C net6341}
depth_bit 7 _012837_ spare_56_xnor {_049651_ A1 _049733_ A1 _049810_ A1 _049886_ A1 _049958__split0 C _049968__split0 C} \
  {_049978__split0 C net5794}

# CTRL read, bit 3: the AND of the other registers' terms gains (!select_ctrl | written_n), as an
# AO22 of the two products. _012553_ is the inverted CTRL select of the read mux.
patch_net rev1_read3
spare_pin spare_55_ao A1 _042507_
spare_pin spare_55_ao A2 _012553_
spare_pin spare_55_ao B1 _042507_
spare_pin spare_55_ao B2 spare_53_ff0_scan
spare_pin spare_55_ao Y rev1_read3
move_pin _074796_ B _042507_ rev1_read3

# ID 0x444D4502: bit 0 drops the ID term (_042487_, the inverted ID select) for a constant 1 from the
# cluster's tie-high, and bit 1 gains it through an AO22 used as an AND.
move_pin _074776_ E _042487_ spare_53_high
patch_net rev1_read1
spare_pin spare_53_ao A1 _074783__split0_y
spare_pin spare_53_ao A2 _042487_
spare_pin spare_53_ao B1 spare_53_low
spare_pin spare_53_ao B2 spare_53_low
spare_pin spare_53_ao Y rev1_read1
move_pin _074783_ B _074783__split0_y rev1_read1

# Status hold: the status registers load on start & !reset in place of start | reset, so that a core
# reset leaves them alone. _042770_ is the start of a request, net4836 the inverted core reset,
# _042771_ the old load enable (start | reset) and _042772_ its inverse. A NAND, an inverter and a
# buffer make the new enable, and the old enable's inverter takes it, which turns _042772_ and its
# copy net2763 into the new enable's inverse and the new enable.
patch_net rev1_status_load_n
spare_pin spare_53_nand A _042770_
spare_pin spare_53_nand B net4836
spare_pin spare_53_nand Y rev1_status_load_n
patch_net rev1_status_load
spare_pin spare_53_inv A rev1_status_load_n
spare_pin spare_53_inv Y rev1_status_load
patch_net rev1_status_load_buf
spare_pin spare_53_buf4 A rev1_status_load
spare_pin spare_53_buf4 Y rev1_status_load_buf
move_pin _075060_ A _042771_ rev1_status_load

# Every status pin on the old enable moves to the new one.
foreach {inst pin} {
  _075061__split0 A _075062__split0 A _075063__split0 A _075064__split0 A _075065__split0 A
  _075066__split0 A _075067__split0 A _075068__split0 A _075069__split0 A _075074__split0 A
  _075076__split0 A _075078__split0 A _075080__split0 A _075084__split0 A _080401__split0 A
  _075082_ B2 _075086_ B1
} {
  move_pin $inst $pin _042771_ rev1_status_load_buf
}

# error_collect still clears on start | reset, so its five gates leave _042772_ for a spare
# inverter of the old enable.
patch_net rev1_collect_keep
spare_pin spare_54_inv A _042771_
spare_pin spare_54_inv Y rev1_collect_keep
foreach inst {_075103_ _075104_ _075105_ _075106_ _075108_} {
  move_pin $inst A _042772_ rev1_collect_keep
}

# status_initial, whose reset value was 1: it holds on !load in place of !start, and the reset term
# of its AND goes to the cluster's tie-high.
move_pin _080138__split1 B _042770_ rev1_status_load_buf
move_pin _080138__split1 C _042770_ rev1_status_load_buf
move_pin _080138_ C net4836 spare_53_high
