include = ["signoff/velvetleaf_ime.limits.toml", "signoff/velvetleaf_ime.power.toml"]
design = "design.json"
patience = 3

[files]
synth = "build/synth/velvetleaf_ime.v"
def = "build/pnr/6_final.def"
gds = "build/pnr/6_final.gds"

[[mode]]
name = "func"
sdc = ["constraints/velvetleaf_ime_func.sdc"]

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
