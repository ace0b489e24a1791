include = "signoff/tupelo_mip.limits.toml"
design = "design.json"
related_clocks = [["core_clk", "aclk"]]

[files]
synth = "build/flow/results/1_synth.v"
odb = "build/flow/results/final.odb"
gds = "build/flow/results/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

[[macro]]
name = "RM_IHPSG13_2P_512x32_c2_bm_bist"
model = ["tb/RM_IHPSG13_2P_512x32_c2_bm_bist.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL only declares the ports"

[[fault]]
patch = "tests/faults/reset_unconnected.patch"
command = "tests/xcheck/run.sh"
says = "XCHECK FAIL"
