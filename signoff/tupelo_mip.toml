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

# Shift mode keeps the functional port budgets, so the same SDC port section
# serves both modes; scan ports have their own budget in every mode.
[[timing.port]]
name = ["load_*", "req_*", "res_*"]
modes = ["shift"]
input_ns = [0.0, 3.5]
output_ns = [0.0, 3.5]

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 8.7]
output_ns = [0.0, 8.7]

[[timing.port]]
name = ["core_rst_n", "aresetn"]
modes = ["shift"]
input_ns = [0.0, 4.4]

[[timing.port]]
name = ["scan_in*", "scan_out*"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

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
