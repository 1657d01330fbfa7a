include = ["signoff/velvetleaf_ime.limits.toml", "signoff/velvetleaf_ime_eco2.power.toml"]
design = "design_eco2.json"
patience = 3

[files]
synth = "build/eco2/synth/velvetleaf_ime.v"
def = "build/eco2/pnr/6_final.def"
gds = "build/eco2/pnr/6_final.gds"

# the metal-only change against the spare layout, whose base layers are taped out
[frozen]
start = "build/spares/pnr/6_final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline", "placement", "clock_tree"]

# set from the patch before its first layout: spare cells only, and a ceiling on the nets that
# it touches: 9 new nets, 8 nets that gain or lose a load, and the tie net, as many again
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "nets_rerouted"
max = 36

[[mode]]
name = "func"
sdc = ["constraints/velvetleaf_ime_func.sdc"]
vars = { DESIGN_FILE = "design_eco2.json" }

[[mode]]
name = "shift"
sdc = ["constraints/velvetleaf_ime_shift.sdc"]

# kit macros, with models that carry the LEF's pins
[[macro]]
name = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "fakeram7_64x256"
model = ["macros/fakeram7_64x256.sv"]

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in after the floorplan and stitched after global placement"

[[crossing]]
scheme = "reset"
from = ["rst_n", "apb_rst_n"]
modes = ["func"]
reason = "each reset is asserted from outside and synchronized by two flops of its own domain"

# APB access crossing, a four-phase request and acknowledge
[[crossing]]
scheme = "synchroniser"
from = ["u_apb.cross_req", "u_cfg.cross_ack"]
reason = "request and acknowledge of the four-phase handshake, each through two flops of the receiving domain"

[[crossing]]
scheme = "synchroniser"
from = ["u_core_reset.u_sync.sync_out"]
reason = "the core's synchronized reset, seen by the APB slave through two flops so that an access to a core in reset completes at once with an error"

[[crossing]]
scheme = "qualified"
from = ["u_apb.cross_write", "u_apb.cross_wdata", "u_apb.cross_addr"]
reason = "held stable while the request is high; the core side loads them only after its synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_cfg.cross_slverr", "u_cfg.cross_rdata"]
reason = "held stable while the acknowledge is high; the APB side loads them only after its synchronized acknowledge rises"

# faults of the own checks
[[fault]]
name = "clock_leaf_delay_cell"
build = "env PNR_DIR=build/eco2/pnr openroad -no_splash -exit tests/faults/clock_tree_delay_cell.tcl"
command = "make ECO=eco2 check_clock_tree"
says = "func SS clk misses insertion, skew"
needs = ["build/eco2/pnr/6_final.def"]
release = true

[[fault]]
name = "port_register_delay_cell"
build = "env PNR_DIR=build/eco2/pnr FAULT_SINKS='g_lane*.u_lane.block_e1*' openroad -no_splash -exit tests/faults/clock_tree_delay_cell.tcl"
command = "make ECO=eco2 check_clock_tree"
says = "port registers: latest"
needs = ["build/eco2/pnr/6_final.def"]
release = true

[[fault]]
name = "slvt_lanes"
build = "env PNR_DIR=build/eco2/pnr tclsh tests/faults/slvt_share_lanes.tcl"
command = "make ECO=eco2 check_slvt_share"
says = "SLVT share: FAIL"
needs = ["build/eco2/pnr/6_final.def"]

[[fault]]
name = "scan_dropped_flop"
build = "env PNR_DIR=build/eco2/pnr tclsh tests/faults/scan_flush_dropped_flop.tcl"
command = "make ECO=eco2 check_scan_flush"
says = "scan flush: 19 passed, 1 failed"
needs = ["build/eco2/pnr/6_final.v", "build/eco2/checks/cells/asap7_cells.v"]

[[fault]]
name = "reset_off_output_gate"
build = "env PNR_DIR=build/eco2/pnr tclsh tests/faults/reset_xcheck_output_gate.tcl"
command = "make ECO=eco2 check_reset_xcheck"
says = "fab_rsp_last unknown in"
needs = ["build/eco2/pnr/6_final.v", "build/eco2/checks/cells/asap7_cells.v"]

[[fault]]
name = "view_arc_moved"
build = "env PNR_DIR=build/eco2/pnr tclsh tests/faults/views_match_moved_arc.tcl"
command = "make ECO=eco2 check_views_match"
says = "fab_rsp_valid rise  FAIL"
needs = [
  "build/eco2/pnr/6_final.def",
  "build/eco2/pnr/views/velvetleaf_ime.spef",
  "build/eco2/pnr/views/velvetleaf_ime.v",
  "build/eco2/pnr/views/velvetleaf_ime_ss.lib",
  "build/eco2/pnr/views/velvetleaf_ime_tt.lib",
  "build/eco2/pnr/views/velvetleaf_ime_ff.lib",
]
release = true

[[fault]]
name = "abstract_moved_pin"
build = "env PNR_DIR=build/eco2/pnr tclsh tests/faults/abstract_moved_pin.tcl"
command = "make ECO=eco2 check_abstract_match"
says = "FAIL pin fab_rsp_data[100] moved"
needs = ["build/eco2/pnr/6_final.def", "build/eco2/pnr/6_final.gds", "build/eco2/pnr/views/velvetleaf_ime.lef"]
release = true

[[fault]]
name = "abstract_buried_pin"
build = "env PNR_DIR=build/eco2/pnr tclsh tests/faults/abstract_buried_pin.tcl"
command = "make ECO=eco2 check_abstract_match"
says = "FAIL pin fab_rsp_data[100] under an obstruction of its layer"
needs = ["build/eco2/pnr/6_final.def", "build/eco2/pnr/6_final.gds", "build/eco2/pnr/views/velvetleaf_ime.lef"]
release = true

[[fault]]
name = "top_trial_narrow_gap"
build = "tclsh tests/faults/top_trial_narrow_gap.tcl"
command = "make ECO=eco2 check_top_trial"
says = "channel ime_0 to ime_1 has 49 M5 tracks for 124 ports"
needs = ["build/eco2/pnr/views/velvetleaf_ime.lef"]
release = true

[[fault]]
name = "dropin_moved_pin"
build = "env PNR_DIR=build/eco2/pnr FAULT_PIN='mc_rsp_data[200]' tclsh tests/faults/abstract_moved_pin.tcl"
command = "make ECO=eco2 check_dropin_match"
says = "FAIL pin mc_rsp_data[200] shapes differ"
needs = ["build/eco2/pnr/views/velvetleaf_ime.lef", "build/pnr/views/velvetleaf_ime.lef"]
release = true

[[fault]]
name = "spare_cluster_removed"
build = "env PNR_DIR=build/eco2/pnr python3 tests/faults/spare_cluster_removed.py"
command = "make ECO=eco2 check_spare_cells"
says = "is missing from the numbering"
needs = ["build/eco2/pnr/6_final.def"]
release = true

[[fault]]
name = "base_layers_fill_moved"
build = "env PNR_DIR=build/spares/pnr tclsh tests/faults/base_layers_fill_moved.tcl"
command = "make ECO=eco2 check_base_layers"
says = "not the taped-out"
needs = ["build/spares/pnr/6_final.def"]
release = true
