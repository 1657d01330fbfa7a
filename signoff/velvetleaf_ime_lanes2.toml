include = ["signoff/velvetleaf_ime_lanes2.limits.toml", "signoff/velvetleaf_ime_lanes2.power.toml"]
design = "design_lanes2.json"
patience = 3

[files]
synth = "build/velvetleaf_ime_lanes2/synth/velvetleaf_ime.v"
def = "build/velvetleaf_ime_lanes2/pnr/6_final.def"
gds = "build/velvetleaf_ime_lanes2/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/velvetleaf_ime_func.sdc"]
vars = { DESIGN_FILE = "design_lanes2.json" }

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

# faults of the own checks, each on the derivative's own layout
# A delay cell in one leaf adds about 50 ps, which the derivative's skew margin nearly absorbs
# where the leaf is not already late. The skew fault therefore delays a configuration leaf and the
# buffer in front of it, and the port fault a leaf that holds two output registers of the bands.
[[fault]]
name = "clock_leaf_delay_cell"
build = "env PNR_DIR=build/velvetleaf_ime_lanes2/pnr FAULT_SINKS='u_cfg.*' FAULT_LEVELS=2 openroad -no_splash -exit tests/faults/clock_tree_delay_cell.tcl"
command = "make PART=lanes2 check_clock_tree"
says = "func SS clk misses insertion, skew"
needs = ["build/velvetleaf_ime_lanes2/pnr/6_final.def"]
release = true

[[fault]]
name = "port_register_delay_cell"
build = "env PNR_DIR=build/velvetleaf_ime_lanes2/pnr FAULT_SINKS='u_key_pipe.rsp_*e10*' openroad -no_splash -exit tests/faults/clock_tree_delay_cell.tcl"
command = "make PART=lanes2 check_clock_tree"
says = "port registers: latest"
needs = ["build/velvetleaf_ime_lanes2/pnr/6_final.def"]
release = true

# two lanes alone hold under 28% of the cells, so the mask pipeline turns SLVT with them
[[fault]]
name = "slvt_lanes"
build = "env PNR_DIR=build/velvetleaf_ime_lanes2/pnr FAULT_UNITS='g_lane\\\\\\[\\d\\\\\\]|u_mask_pipe' tclsh tests/faults/slvt_share_lanes.tcl"
command = "make PART=lanes2 check_slvt_share"
says = "SLVT share: FAIL"
needs = ["build/velvetleaf_ime_lanes2/pnr/6_final.def"]

[[fault]]
name = "scan_dropped_flop"
build = "env PNR_DIR=build/velvetleaf_ime_lanes2/pnr tclsh tests/faults/scan_flush_dropped_flop.tcl"
command = "make PART=lanes2 check_scan_flush"
says = "scan flush: 19 passed, 1 failed"
needs = ["build/velvetleaf_ime_lanes2/pnr/6_final.v", "build/velvetleaf_ime_lanes2/checks/cells/asap7_cells.v"]

[[fault]]
name = "reset_off_output_gate"
build = "env PNR_DIR=build/velvetleaf_ime_lanes2/pnr tclsh tests/faults/reset_xcheck_output_gate.tcl"
command = "make PART=lanes2 check_reset_xcheck"
says = "fab_rsp_last unknown in"
needs = ["build/velvetleaf_ime_lanes2/pnr/6_final.v", "build/velvetleaf_ime_lanes2/checks/cells/asap7_cells.v"]

[[fault]]
name = "view_arc_moved"
build = "env PNR_DIR=build/velvetleaf_ime_lanes2/pnr tclsh tests/faults/views_match_moved_arc.tcl"
command = "make PART=lanes2 check_views_match"
says = "fab_rsp_valid rise  FAIL"
needs = [
  "build/velvetleaf_ime_lanes2/pnr/6_final.def",
  "build/velvetleaf_ime_lanes2/pnr/views/velvetleaf_ime.spef",
  "build/velvetleaf_ime_lanes2/pnr/views/velvetleaf_ime.v",
  "build/velvetleaf_ime_lanes2/pnr/views/velvetleaf_ime_ss.lib",
  "build/velvetleaf_ime_lanes2/pnr/views/velvetleaf_ime_tt.lib",
  "build/velvetleaf_ime_lanes2/pnr/views/velvetleaf_ime_ff.lib",
]
release = true

# The floorplan check holds the placed stages as they are (make -o), because make remakes them
# after any change to the sources since the last layout run and would overwrite the planted fault.
# The key table stands in MY here, so the turned macro is a tag-state macro of bank 1.
[[fault]]
name = "tag_macro_turned"
build = "env PNR_DIR=build/velvetleaf_ime_lanes2/pnr FAULT_MACRO='u_tag_state.g_bank\\[1\\].u_k0.u_macro' tclsh tests/faults/floorplan_turned_macro.tcl"
command = "make PART=lanes2 -o build/velvetleaf_ime_lanes2/pnr/2_scan_swap.def -o build/velvetleaf_ime_lanes2/pnr/5_place.def check_floorplan"
says = "in R180, planned R0"
needs = ["build/velvetleaf_ime_lanes2/pnr/2_scan_swap.def", "build/velvetleaf_ime_lanes2/pnr/5_place.def"]

[[fault]]
name = "apb_pin_east"
build = "env PNR_DIR=build/velvetleaf_ime_lanes2/pnr tclsh tests/faults/floorplan_pin_edge.tcl"
command = "make PART=lanes2 -o build/velvetleaf_ime_lanes2/pnr/2_scan_swap.def -o build/velvetleaf_ime_lanes2/pnr/5_place.def check_floorplan"
says = "port apb_pready on the east edge, planned west"
needs = ["build/velvetleaf_ime_lanes2/pnr/2_scan_swap.def", "build/velvetleaf_ime_lanes2/pnr/5_place.def"]

# matched pin order: a lane column with two bits of the lower half side by side
[[fault]]
name = "pin_slices_swapped"
build = "env PNR_DIR=build/velvetleaf_ime_lanes2/pnr tclsh tests/faults/floorplan_pin_slices.tcl"
command = "make PART=lanes2 -o build/velvetleaf_ime_lanes2/pnr/2_scan_swap.def -o build/velvetleaf_ime_lanes2/pnr/5_place.def check_floorplan"
says = "mc_rsp_data[64] outside lane 1"
needs = ["build/velvetleaf_ime_lanes2/pnr/2_scan_swap.def", "build/velvetleaf_ime_lanes2/pnr/5_place.def"]

[[fault]]
name = "abstract_moved_pin"
build = "env PNR_DIR=build/velvetleaf_ime_lanes2/pnr tclsh tests/faults/abstract_moved_pin.tcl"
command = "make PART=lanes2 check_abstract_match"
says = "FAIL pin fab_rsp_data[100] moved"
needs = ["build/velvetleaf_ime_lanes2/pnr/6_final.def", "build/velvetleaf_ime_lanes2/pnr/6_final.gds", "build/velvetleaf_ime_lanes2/pnr/views/velvetleaf_ime.lef"]
release = true

[[fault]]
name = "abstract_buried_pin"
build = "env PNR_DIR=build/velvetleaf_ime_lanes2/pnr tclsh tests/faults/abstract_buried_pin.tcl"
command = "make PART=lanes2 check_abstract_match"
says = "FAIL pin fab_rsp_data[100] under an obstruction of its layer"
needs = ["build/velvetleaf_ime_lanes2/pnr/6_final.def", "build/velvetleaf_ime_lanes2/pnr/6_final.gds", "build/velvetleaf_ime_lanes2/pnr/views/velvetleaf_ime.lef"]
release = true

[[fault]]
name = "top_trial_narrow_gap"
build = "env TRIAL_SETTINGS=derivative/lanes2/top_trial_settings.tcl FAULT_GAP=2.436 tclsh tests/faults/top_trial_narrow_gap.tcl"
command = "make PART=lanes2 check_top_trial"
says = "M5 tracks for"
needs = ["build/velvetleaf_ime_lanes2/pnr/views/velvetleaf_ime.lef"]
release = true

[[fault]]
name = "base_layers_fill_moved"
build = "env PNR_DIR=build/velvetleaf_ime_lanes2/pnr tclsh tests/faults/base_layers_fill_moved.tcl"
command = "make PART=lanes2 check_base_layers"
says = "not the taped-out"
needs = ["build/velvetleaf_ime_lanes2/pnr/6_final.def"]
release = true

[[fault]]
name = "spare_cluster_removed"
build = "env PNR_DIR=build/velvetleaf_ime_lanes2/pnr python3 tests/faults/spare_cluster_removed.py"
command = "make PART=lanes2 check_spare_cells"
says = "is missing from the numbering"
needs = ["build/velvetleaf_ime_lanes2/pnr/6_final.def"]
release = true
