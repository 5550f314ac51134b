# Release 2.0: a derivative die, every layer new, in the outline that the
# 52% starting utilization gives, with release 1.2's function and a release
# field of 2.0. The design file names the release 2.0 sources that make
# r2-sources writes, and the equivalence checks take their synthesis.
include = "signoff/eudialyte_r2.limits.toml"
design = "designs/eudialyte_r2.json"
patience = 4

[files]
synth = "build/flow/eudialyte/results/ihp-sg13g2/eudialyte/r2/1_2_yosys.v"
def = "build/flow/eudialyte/results/ihp-sg13g2/eudialyte/r2_eco/6_final.def"
gds = "build/flow/eudialyte/results/ihp-sg13g2/eudialyte/r2_eco/eudialyte.gds"

[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

[[mode]]
name = "func"
sdc = ["constraints/eudialyte_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/eudialyte_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/eudialyte_capture.sdc"]

[[macro]]
name = "RM_IHPSG13_1P_512x32_c2_bm_bist"

[[macro]]
name = "RM_IHPSG13_1P_256x48_c2_bm_bist"

# The kit's pad ring cells, simulated by the project's plain models, since the
# kit's model gives the input pads an inout pin that the chip's ports drive
[[macro]]
name = "sg13g2_IOPadIn"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/cells/sg13g2_IOPadIn.v"]

[[macro]]
name = "sg13g2_IOPadOut16mA"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/cells/sg13g2_IOPadOut16mA.v"]

[[macro]]
name = "sg13g2_IOPadOut30mA"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib" }
model = ["tb/cells/sg13g2_IOPadOut30mA.v"]

[[macro]]
name = "sg13g2_IOPadVdd"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/cells/sg13g2_IOPadVdd.v"]

[[macro]]
name = "sg13g2_IOPadVss"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/cells/sg13g2_IOPadVss.v"]

[[macro]]
name = "sg13g2_IOPadIOVdd"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/cells/sg13g2_IOPadIOVdd.v"]

[[macro]]
name = "sg13g2_IOPadIOVss"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/cells/sg13g2_IOPadIOVss.v"]

[[macro]]
name = "sg13g2_Corner"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/cells/sg13g2_Corner.v"]

[[macro]]
name = "sg13g2_Filler200"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/cells/sg13g2_Filler200.v"]

[[macro]]
name = "sg13g2_Filler400"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/cells/sg13g2_Filler400.v"]

[[macro]]
name = "sg13g2_Filler1000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/cells/sg13g2_Filler1000.v"]

[[macro]]
name = "sg13g2_Filler2000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/cells/sg13g2_Filler2000.v"]

[[macro]]
name = "sg13g2_Filler4000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/cells/sg13g2_Filler4000.v"]

[[macro]]
name = "sg13g2_Filler10000"
lef = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef"
gds = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/gds/sg13g2_io.gds"
model = ["tb/cells/sg13g2_Filler10000.v"]

# The platform's bond pad above each pad cell, metal only
[[macro]]
name = "bondpad_70x70"
lef = "$FLOW_HOME/platforms/ihp-sg13g2/lef/bondpad_70x70.lef"
gds = "$FLOW_HOME/platforms/ihp-sg13g2/gds/bondpad_70x70.gds"
lib = { slow = "flow/views/bondpad_70x70.lib", typical = "flow/views/bondpad_70x70.lib", fast = "flow/views/bondpad_70x70.lib" }
model = ["flow/views/bondpad_70x70.v"]

# The hardened coder lane, with the views of its routed layout
[[macro]]
name = "coder_lane"
lef = "build/flow/coder_lane/results/ihp-sg13g2/coder_lane/base/coder_lane.lef"
gds = "build/flow/coder_lane/results/ihp-sg13g2/coder_lane/base/6_final.gds"
lib = { slow = "build/flow/coder_lane/results/ihp-sg13g2/coder_lane/base/coder_lane_slow.lib", typical = "build/flow/coder_lane/results/ihp-sg13g2/coder_lane/base/coder_lane_typ.lib", fast = "build/flow/coder_lane/results/ihp-sg13g2/coder_lane/base/coder_lane_fast.lib" }

# The output pads drive the 10 pF board load, beyond the pads' own Liberty
# limits (2.6 pF for the link pads, 2.1 pF for the status and scan pads at
# the slow corner), while their tables reach it
[[timing.macro_pin]]
name = ["gen_link_data*.u_pad/pad", "u_pad_link_valid/pad", "u_pad_link_frame/pad", "u_pad_link_fclk/pad"]
reason = "no pad of the kit meets the 10 pF board load within its Liberty limit; the board load is held to the pad's tables"

[[timing.macro_pin]]
name = ["u_pad_stat_*/pad", "gen_scan_out*.u_pad/pad"]
reason = "the status and scan output pads drive the same 10 pF board load, beyond their Liberty limit; the load is held to the pad's tables"

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched by the layout flow after placement"

# The stitching puts a lockup latch where a chain passes from one clock tree
# to another
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "scan lockup latches, transparent while the clock is low, added by the chain stitching between clock trees"

# Clock domain crossings, as the specification's clocks and resets section
# describes them
[[crossing]]
scheme = "synchroniser"
from = ["u_pixel_receiver.u_fifo.wr_gray", "u_pixel_receiver.u_fifo.rd_gray", "u_pixel_receiver.u_fifo.wr_alive", "u_pixel_receiver.u_fifo.rd_alive", "u_output_framer.u_link_fifo.wr_gray", "u_output_framer.u_link_fifo.rd_gray", "u_output_framer.u_link_fifo.wr_alive", "u_output_framer.u_link_fifo.rd_alive", "u_output_framer.sent_gray"]
stages = 2
reason = "Gray-coded FIFO pointers, the packet count and each side's out-of-reset flag, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["link_ready"]
stages = 2
reason = "the receiver's ready pin is asynchronous and enters the link domain through a two-stage synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_pixel_receiver.u_fifo.storage", "u_output_framer.u_link_fifo.storage"]
reason = "FIFO words, read only at the read pointer once the synchronized write pointer shows them written"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "rst_n asserts every domain at once and is released in each through its own two-stage reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift", "capture"]
reason = "test mode bypasses the reset synchronizers, so that the tester drives every register's reset directly and holds it inactive through shift and capture"

[[crossing]]
scheme = "static"
from = ["*"]
to = ["scan_out*"]
modes = ["func"]
reason = "a chain's last flip-flop, of whichever domain the stitching ends on, drives its scan_out pad, which carries data only in the scan modes, where every domain runs on the test clock"

# Tester strobes in the scan modes, a quarter of the 20 ns period, and the
# idle scan pins in functional mode
[[timing.port]]
name = ["scan_in*", "scan_en", "pix_data*", "pix_line", "pix_frame", "pix_pkt", "link_ready"]
modes = ["shift", "capture"]
input_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_out*", "link_data*", "link_valid", "link_frame", "stat_*"]
modes = ["shift", "capture"]
output_ns = [0.0, 5.0]

[[timing.port]]
name = ["scan_in*", "scan_en"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["scan_out*"]
modes = ["func"]
output_ns = [0.0, 0.0]
