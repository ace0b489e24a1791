include = "signoff/tupelo_mip_lp.limits.toml"
design = "build/lp/design.json"
related_clocks = [["core_clk", "aclk"]]

# make signoff runs five configurations side by side, so every tool gets twice its time-out
patience = 2

[files]
synth = "build/lp/results/1_synth.v"
odb = "build/lp/results/final.odb"
def = "build/lp/results/final.def"
gds = "build/lp/results/final.gds"

# RELEASE 4.0 OUTLINE
# Release 4.0 is built again from synthesis, so its cells, placement and clock tree are its own. The chip keeps 3.0's
# abstract, so the ports, pin shapes, pin order and outline must be 3.0's routed database's.
[frozen]
start = "build/compact/results/final.odb"
keep = ["ports", "pins", "pin_order", "outline"]
reason = "release 4.0 replaces release 3.0 in the same chip, which keeps 3.0's abstract and pin-order file"

[[mode]]
name = "func"
sdc = ["compact/constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["compact/constraints/shift.sdc"]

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

# A role-0 tile's words are read again after the next role-0 tile rewrites them, with a bank's held address still
# on them, which no run of the locked testbench does. Counts for coverage and mutants, not at a release.
[[extra_bench]]
top = "reread_tb"
files = ["lp/reread/reread_tb.sv"]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops and chains are inserted by the flow after synthesis; the RTL only declares the ports"

# The four-state check reads 4.0's own copy of the sources, so the fault, planted in the checkout's RTL, is carried
# into that copy by make before the check runs.
[[fault]]
patch = "tests/faults/reset_unconnected.patch"
build = "make lp-sources"
command = "XCHECK_DESIGN=build/lp/design.json tests/xcheck/run.sh"
says = "XCHECK FAIL"

[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "lockup latch where a scan chain passes from aclk to core_clk, open while aclk is low; its reset is tied inactive"

[[allow]]
what = "unread_input"
names = [
  "axi_araddr[0]", "axi_araddr[1]", "axi_awaddr[0]", "axi_awaddr[1]", "axi_wdata[8]", "axi_wdata[9]",
  "axi_wdata[10]", "axi_wdata[11]", "axi_wdata[12]", "axi_wdata[13]", "axi_wdata[14]", "axi_wdata[15]",
  "axi_wdata[16]", "axi_wdata[17]", "axi_wdata[18]", "axi_wdata[19]", "axi_wdata[20]", "axi_wdata[21]",
  "axi_wdata[22]", "axi_wdata[23]", "axi_wdata[24]", "axi_wdata[25]", "axi_wdata[26]", "axi_wdata[27]",
  "axi_wdata[28]", "axi_wdata[29]", "axi_wdata[30]", "axi_wdata[31]", "axi_wstrb[1]", "axi_wstrb[2]",
  "axi_wstrb[3]", "load_data[30]", "load_data[31]", "load_data[62]", "load_data[63]", "load_data[94]",
  "load_data[95]", "load_data[126]", "load_data[127]"
]
reason = "byte address bits below the word, write data and strobes above the widest register field (LOD_BIAS, bits 7 to 0), and bits 31 and 30 of each loaded texel, which the specification ignores"

[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_bresp[1]", "axi_rresp[0]", "axi_rresp[1]"]
reason = "every AXI response is OKAY by the interface specification"

# Feed points where the chip's TopMetal2 grid, as the integration notes assume it, crosses the block's TopMetal1
# straps of the same net. Both lists are generated from the grid stage's database by flow/power_sources.tcl
# (make lp-power-sources), which holds the grid's pitch and offset. Edit the grid there, not the lists.
[power]
sources.VDD = [
  ["TopMetal1", 61.48, 50.0], ["TopMetal1", 137.08, 50.0], ["TopMetal1", 212.68, 50.0], ["TopMetal1", 288.28, 50.0], ["TopMetal1", 363.88, 50.0], ["TopMetal1", 439.48, 50.0], ["TopMetal1", 515.08, 50.0], ["TopMetal1", 590.68, 50.0], ["TopMetal1", 666.28, 50.0], ["TopMetal1", 741.88, 50.0], ["TopMetal1", 817.48, 50.0], ["TopMetal1", 893.08, 50.0], ["TopMetal1", 968.68, 50.0], ["TopMetal1", 1044.28, 50.0], ["TopMetal1", 1119.88, 50.0], ["TopMetal1", 1195.48, 50.0], ["TopMetal1", 1271.08, 50.0], ["TopMetal1", 1346.68, 50.0], ["TopMetal1", 1422.28, 50.0], ["TopMetal1", 1497.88, 50.0], ["TopMetal1", 1573.48, 50.0], ["TopMetal1", 1649.08, 50.0], ["TopMetal1", 1724.68, 50.0], ["TopMetal1", 1800.28, 50.0], ["TopMetal1", 1875.88, 50.0],
  ["TopMetal1", 61.48, 150.0], ["TopMetal1", 137.08, 150.0], ["TopMetal1", 212.68, 150.0], ["TopMetal1", 288.28, 150.0], ["TopMetal1", 363.88, 150.0], ["TopMetal1", 439.48, 150.0], ["TopMetal1", 515.08, 150.0], ["TopMetal1", 590.68, 150.0], ["TopMetal1", 666.28, 150.0], ["TopMetal1", 741.88, 150.0], ["TopMetal1", 817.48, 150.0], ["TopMetal1", 893.08, 150.0], ["TopMetal1", 968.68, 150.0], ["TopMetal1", 1044.28, 150.0], ["TopMetal1", 1119.88, 150.0], ["TopMetal1", 1195.48, 150.0], ["TopMetal1", 1271.08, 150.0], ["TopMetal1", 1346.68, 150.0], ["TopMetal1", 1422.28, 150.0], ["TopMetal1", 1497.88, 150.0], ["TopMetal1", 1573.48, 150.0], ["TopMetal1", 1649.08, 150.0], ["TopMetal1", 1724.68, 150.0], ["TopMetal1", 1800.28, 150.0], ["TopMetal1", 1875.88, 150.0],
  ["TopMetal1", 61.48, 250.0], ["TopMetal1", 137.08, 250.0], ["TopMetal1", 212.68, 250.0], ["TopMetal1", 288.28, 250.0], ["TopMetal1", 363.88, 250.0], ["TopMetal1", 439.48, 250.0], ["TopMetal1", 515.08, 250.0], ["TopMetal1", 590.68, 250.0], ["TopMetal1", 666.28, 250.0], ["TopMetal1", 741.88, 250.0], ["TopMetal1", 817.48, 250.0], ["TopMetal1", 893.08, 250.0], ["TopMetal1", 968.68, 250.0], ["TopMetal1", 1044.28, 250.0], ["TopMetal1", 1119.88, 250.0], ["TopMetal1", 1195.48, 250.0], ["TopMetal1", 1271.08, 250.0], ["TopMetal1", 1346.68, 250.0], ["TopMetal1", 1422.28, 250.0], ["TopMetal1", 1497.88, 250.0], ["TopMetal1", 1573.48, 250.0], ["TopMetal1", 1649.08, 250.0], ["TopMetal1", 1724.68, 250.0], ["TopMetal1", 1800.28, 250.0], ["TopMetal1", 1875.88, 250.0],
  ["TopMetal1", 61.48, 350.0], ["TopMetal1", 137.08, 350.0], ["TopMetal1", 212.68, 350.0], ["TopMetal1", 288.28, 350.0], ["TopMetal1", 363.88, 350.0], ["TopMetal1", 439.48, 350.0], ["TopMetal1", 515.08, 350.0], ["TopMetal1", 590.68, 350.0], ["TopMetal1", 666.28, 350.0], ["TopMetal1", 741.88, 350.0], ["TopMetal1", 817.48, 350.0], ["TopMetal1", 893.08, 350.0], ["TopMetal1", 968.68, 350.0], ["TopMetal1", 1044.28, 350.0], ["TopMetal1", 1119.88, 350.0], ["TopMetal1", 1195.48, 350.0], ["TopMetal1", 1271.08, 350.0], ["TopMetal1", 1346.68, 350.0], ["TopMetal1", 1422.28, 350.0], ["TopMetal1", 1497.88, 350.0], ["TopMetal1", 1573.48, 350.0], ["TopMetal1", 1649.08, 350.0], ["TopMetal1", 1724.68, 350.0], ["TopMetal1", 1800.28, 350.0], ["TopMetal1", 1875.88, 350.0],
  ["TopMetal1", 61.48, 450.0], ["TopMetal1", 137.08, 450.0], ["TopMetal1", 212.68, 450.0], ["TopMetal1", 288.28, 450.0], ["TopMetal1", 363.88, 450.0], ["TopMetal1", 439.48, 450.0], ["TopMetal1", 515.08, 450.0], ["TopMetal1", 590.68, 450.0], ["TopMetal1", 666.28, 450.0], ["TopMetal1", 741.88, 450.0], ["TopMetal1", 817.48, 450.0], ["TopMetal1", 893.08, 450.0], ["TopMetal1", 968.68, 450.0], ["TopMetal1", 1044.28, 450.0], ["TopMetal1", 1119.88, 450.0], ["TopMetal1", 1195.48, 450.0], ["TopMetal1", 1271.08, 450.0], ["TopMetal1", 1346.68, 450.0], ["TopMetal1", 1422.28, 450.0], ["TopMetal1", 1497.88, 450.0], ["TopMetal1", 1573.48, 450.0], ["TopMetal1", 1649.08, 450.0], ["TopMetal1", 1724.68, 450.0], ["TopMetal1", 1800.28, 450.0], ["TopMetal1", 1875.88, 450.0],
  ["TopMetal1", 61.48, 550.0], ["TopMetal1", 137.08, 550.0], ["TopMetal1", 212.68, 550.0], ["TopMetal1", 288.28, 550.0], ["TopMetal1", 363.88, 550.0], ["TopMetal1", 439.48, 550.0], ["TopMetal1", 515.08, 550.0], ["TopMetal1", 590.68, 550.0], ["TopMetal1", 666.28, 550.0], ["TopMetal1", 741.88, 550.0], ["TopMetal1", 817.48, 550.0], ["TopMetal1", 893.08, 550.0], ["TopMetal1", 968.68, 550.0], ["TopMetal1", 1044.28, 550.0], ["TopMetal1", 1119.88, 550.0], ["TopMetal1", 1195.48, 550.0], ["TopMetal1", 1271.08, 550.0], ["TopMetal1", 1346.68, 550.0], ["TopMetal1", 1422.28, 550.0], ["TopMetal1", 1497.88, 550.0], ["TopMetal1", 1573.48, 550.0], ["TopMetal1", 1649.08, 550.0], ["TopMetal1", 1724.68, 550.0], ["TopMetal1", 1800.28, 550.0], ["TopMetal1", 1875.88, 550.0],
  ["TopMetal1", 61.48, 650.0], ["TopMetal1", 137.08, 650.0], ["TopMetal1", 212.68, 650.0], ["TopMetal1", 288.28, 650.0], ["TopMetal1", 363.88, 650.0], ["TopMetal1", 439.48, 650.0], ["TopMetal1", 515.08, 650.0], ["TopMetal1", 590.68, 650.0], ["TopMetal1", 666.28, 650.0], ["TopMetal1", 741.88, 650.0], ["TopMetal1", 817.48, 650.0], ["TopMetal1", 893.08, 650.0], ["TopMetal1", 968.68, 650.0], ["TopMetal1", 1044.28, 650.0], ["TopMetal1", 1119.88, 650.0], ["TopMetal1", 1195.48, 650.0], ["TopMetal1", 1271.08, 650.0], ["TopMetal1", 1346.68, 650.0], ["TopMetal1", 1422.28, 650.0], ["TopMetal1", 1497.88, 650.0], ["TopMetal1", 1573.48, 650.0], ["TopMetal1", 1649.08, 650.0], ["TopMetal1", 1724.68, 650.0], ["TopMetal1", 1800.28, 650.0], ["TopMetal1", 1875.88, 650.0],
  ["TopMetal1", 61.48, 750.0], ["TopMetal1", 137.08, 750.0], ["TopMetal1", 212.68, 750.0], ["TopMetal1", 288.28, 750.0], ["TopMetal1", 363.88, 750.0], ["TopMetal1", 439.48, 750.0], ["TopMetal1", 515.08, 750.0], ["TopMetal1", 590.68, 750.0], ["TopMetal1", 666.28, 750.0], ["TopMetal1", 741.88, 750.0], ["TopMetal1", 817.48, 750.0], ["TopMetal1", 893.08, 750.0], ["TopMetal1", 968.68, 750.0], ["TopMetal1", 1044.28, 750.0], ["TopMetal1", 1119.88, 750.0], ["TopMetal1", 1195.48, 750.0], ["TopMetal1", 1271.08, 750.0], ["TopMetal1", 1346.68, 750.0], ["TopMetal1", 1422.28, 750.0], ["TopMetal1", 1497.88, 750.0], ["TopMetal1", 1573.48, 750.0], ["TopMetal1", 1649.08, 750.0], ["TopMetal1", 1724.68, 750.0], ["TopMetal1", 1800.28, 750.0], ["TopMetal1", 1875.88, 750.0],
  ["TopMetal1", 61.48, 850.0], ["TopMetal1", 137.08, 850.0], ["TopMetal1", 212.68, 850.0], ["TopMetal1", 288.28, 850.0], ["TopMetal1", 363.88, 850.0], ["TopMetal1", 439.48, 850.0], ["TopMetal1", 515.08, 850.0], ["TopMetal1", 590.68, 850.0], ["TopMetal1", 666.28, 850.0], ["TopMetal1", 741.88, 850.0], ["TopMetal1", 817.48, 850.0], ["TopMetal1", 893.08, 850.0], ["TopMetal1", 968.68, 850.0], ["TopMetal1", 1044.28, 850.0], ["TopMetal1", 1119.88, 850.0], ["TopMetal1", 1195.48, 850.0], ["TopMetal1", 1271.08, 850.0], ["TopMetal1", 1346.68, 850.0], ["TopMetal1", 1422.28, 850.0], ["TopMetal1", 1497.88, 850.0], ["TopMetal1", 1573.48, 850.0], ["TopMetal1", 1649.08, 850.0], ["TopMetal1", 1724.68, 850.0], ["TopMetal1", 1800.28, 850.0], ["TopMetal1", 1875.88, 850.0],
  ["TopMetal1", 61.48, 950.0], ["TopMetal1", 137.08, 950.0], ["TopMetal1", 212.68, 950.0], ["TopMetal1", 288.28, 950.0], ["TopMetal1", 363.88, 950.0], ["TopMetal1", 439.48, 950.0], ["TopMetal1", 515.08, 950.0], ["TopMetal1", 590.68, 950.0], ["TopMetal1", 666.28, 950.0], ["TopMetal1", 741.88, 950.0], ["TopMetal1", 817.48, 950.0], ["TopMetal1", 893.08, 950.0], ["TopMetal1", 968.68, 950.0], ["TopMetal1", 1044.28, 950.0], ["TopMetal1", 1119.88, 950.0], ["TopMetal1", 1195.48, 950.0], ["TopMetal1", 1271.08, 950.0], ["TopMetal1", 1346.68, 950.0], ["TopMetal1", 1422.28, 950.0], ["TopMetal1", 1497.88, 950.0], ["TopMetal1", 1573.48, 950.0], ["TopMetal1", 1649.08, 950.0], ["TopMetal1", 1724.68, 950.0], ["TopMetal1", 1800.28, 950.0], ["TopMetal1", 1875.88, 950.0],
  ["TopMetal1", 61.48, 1050.0], ["TopMetal1", 137.08, 1050.0], ["TopMetal1", 212.68, 1050.0], ["TopMetal1", 288.28, 1050.0], ["TopMetal1", 363.88, 1050.0], ["TopMetal1", 439.48, 1050.0], ["TopMetal1", 515.08, 1050.0], ["TopMetal1", 590.68, 1050.0], ["TopMetal1", 666.28, 1050.0], ["TopMetal1", 741.88, 1050.0], ["TopMetal1", 817.48, 1050.0], ["TopMetal1", 893.08, 1050.0], ["TopMetal1", 968.68, 1050.0], ["TopMetal1", 1044.28, 1050.0], ["TopMetal1", 1119.88, 1050.0], ["TopMetal1", 1195.48, 1050.0], ["TopMetal1", 1271.08, 1050.0], ["TopMetal1", 1346.68, 1050.0], ["TopMetal1", 1422.28, 1050.0], ["TopMetal1", 1497.88, 1050.0], ["TopMetal1", 1573.48, 1050.0], ["TopMetal1", 1649.08, 1050.0], ["TopMetal1", 1724.68, 1050.0], ["TopMetal1", 1800.28, 1050.0], ["TopMetal1", 1875.88, 1050.0],
  ["TopMetal1", 61.48, 1150.0], ["TopMetal1", 137.08, 1150.0], ["TopMetal1", 212.68, 1150.0], ["TopMetal1", 288.28, 1150.0], ["TopMetal1", 363.88, 1150.0], ["TopMetal1", 439.48, 1150.0], ["TopMetal1", 515.08, 1150.0], ["TopMetal1", 590.68, 1150.0], ["TopMetal1", 666.28, 1150.0], ["TopMetal1", 741.88, 1150.0], ["TopMetal1", 817.48, 1150.0], ["TopMetal1", 893.08, 1150.0], ["TopMetal1", 968.68, 1150.0], ["TopMetal1", 1044.28, 1150.0], ["TopMetal1", 1119.88, 1150.0], ["TopMetal1", 1195.48, 1150.0], ["TopMetal1", 1271.08, 1150.0], ["TopMetal1", 1346.68, 1150.0], ["TopMetal1", 1422.28, 1150.0], ["TopMetal1", 1497.88, 1150.0], ["TopMetal1", 1573.48, 1150.0], ["TopMetal1", 1649.08, 1150.0], ["TopMetal1", 1724.68, 1150.0], ["TopMetal1", 1800.28, 1150.0], ["TopMetal1", 1875.88, 1150.0],
  ["TopMetal1", 61.48, 1250.0], ["TopMetal1", 137.08, 1250.0], ["TopMetal1", 212.68, 1250.0], ["TopMetal1", 288.28, 1250.0], ["TopMetal1", 363.88, 1250.0], ["TopMetal1", 439.48, 1250.0], ["TopMetal1", 515.08, 1250.0], ["TopMetal1", 590.68, 1250.0], ["TopMetal1", 666.28, 1250.0], ["TopMetal1", 741.88, 1250.0], ["TopMetal1", 817.48, 1250.0], ["TopMetal1", 893.08, 1250.0], ["TopMetal1", 968.68, 1250.0], ["TopMetal1", 1044.28, 1250.0], ["TopMetal1", 1119.88, 1250.0], ["TopMetal1", 1195.48, 1250.0], ["TopMetal1", 1271.08, 1250.0], ["TopMetal1", 1346.68, 1250.0], ["TopMetal1", 1422.28, 1250.0], ["TopMetal1", 1497.88, 1250.0], ["TopMetal1", 1573.48, 1250.0], ["TopMetal1", 1649.08, 1250.0], ["TopMetal1", 1724.68, 1250.0], ["TopMetal1", 1800.28, 1250.0], ["TopMetal1", 1875.88, 1250.0],
  ["TopMetal1", 61.48, 1350.0], ["TopMetal1", 137.08, 1350.0], ["TopMetal1", 212.68, 1350.0], ["TopMetal1", 288.28, 1350.0], ["TopMetal1", 363.88, 1350.0], ["TopMetal1", 439.48, 1350.0], ["TopMetal1", 515.08, 1350.0], ["TopMetal1", 590.68, 1350.0], ["TopMetal1", 666.28, 1350.0], ["TopMetal1", 741.88, 1350.0], ["TopMetal1", 817.48, 1350.0], ["TopMetal1", 893.08, 1350.0], ["TopMetal1", 968.68, 1350.0], ["TopMetal1", 1044.28, 1350.0], ["TopMetal1", 1119.88, 1350.0], ["TopMetal1", 1195.48, 1350.0], ["TopMetal1", 1271.08, 1350.0], ["TopMetal1", 1346.68, 1350.0], ["TopMetal1", 1422.28, 1350.0], ["TopMetal1", 1497.88, 1350.0], ["TopMetal1", 1573.48, 1350.0], ["TopMetal1", 1649.08, 1350.0], ["TopMetal1", 1724.68, 1350.0], ["TopMetal1", 1800.28, 1350.0], ["TopMetal1", 1875.88, 1350.0],
  ["TopMetal1", 61.48, 1450.0], ["TopMetal1", 137.08, 1450.0], ["TopMetal1", 212.68, 1450.0], ["TopMetal1", 288.28, 1450.0], ["TopMetal1", 363.88, 1450.0], ["TopMetal1", 439.48, 1450.0], ["TopMetal1", 515.08, 1450.0], ["TopMetal1", 590.68, 1450.0], ["TopMetal1", 666.28, 1450.0], ["TopMetal1", 741.88, 1450.0], ["TopMetal1", 817.48, 1450.0], ["TopMetal1", 893.08, 1450.0], ["TopMetal1", 968.68, 1450.0], ["TopMetal1", 1044.28, 1450.0], ["TopMetal1", 1119.88, 1450.0], ["TopMetal1", 1195.48, 1450.0], ["TopMetal1", 1271.08, 1450.0], ["TopMetal1", 1346.68, 1450.0], ["TopMetal1", 1422.28, 1450.0], ["TopMetal1", 1497.88, 1450.0], ["TopMetal1", 1573.48, 1450.0], ["TopMetal1", 1649.08, 1450.0], ["TopMetal1", 1724.68, 1450.0], ["TopMetal1", 1800.28, 1450.0], ["TopMetal1", 1875.88, 1450.0]
]
sources.VSS = [
  ["TopMetal1", 23.68, 100.0], ["TopMetal1", 99.28, 100.0], ["TopMetal1", 174.88, 100.0], ["TopMetal1", 250.48, 100.0], ["TopMetal1", 326.08, 100.0], ["TopMetal1", 401.68, 100.0], ["TopMetal1", 477.28, 100.0], ["TopMetal1", 552.88, 100.0], ["TopMetal1", 628.48, 100.0], ["TopMetal1", 704.08, 100.0], ["TopMetal1", 779.68, 100.0], ["TopMetal1", 855.28, 100.0], ["TopMetal1", 930.88, 100.0], ["TopMetal1", 1006.48, 100.0], ["TopMetal1", 1082.08, 100.0], ["TopMetal1", 1157.68, 100.0], ["TopMetal1", 1233.28, 100.0], ["TopMetal1", 1308.88, 100.0], ["TopMetal1", 1384.48, 100.0], ["TopMetal1", 1460.08, 100.0], ["TopMetal1", 1535.68, 100.0], ["TopMetal1", 1611.28, 100.0], ["TopMetal1", 1686.88, 100.0], ["TopMetal1", 1762.48, 100.0], ["TopMetal1", 1838.08, 100.0], ["TopMetal1", 1913.68, 100.0],
  ["TopMetal1", 23.68, 200.0], ["TopMetal1", 99.28, 200.0], ["TopMetal1", 174.88, 200.0], ["TopMetal1", 250.48, 200.0], ["TopMetal1", 326.08, 200.0], ["TopMetal1", 401.68, 200.0], ["TopMetal1", 477.28, 200.0], ["TopMetal1", 552.88, 200.0], ["TopMetal1", 628.48, 200.0], ["TopMetal1", 704.08, 200.0], ["TopMetal1", 779.68, 200.0], ["TopMetal1", 855.28, 200.0], ["TopMetal1", 930.88, 200.0], ["TopMetal1", 1006.48, 200.0], ["TopMetal1", 1082.08, 200.0], ["TopMetal1", 1157.68, 200.0], ["TopMetal1", 1233.28, 200.0], ["TopMetal1", 1308.88, 200.0], ["TopMetal1", 1384.48, 200.0], ["TopMetal1", 1460.08, 200.0], ["TopMetal1", 1535.68, 200.0], ["TopMetal1", 1611.28, 200.0], ["TopMetal1", 1686.88, 200.0], ["TopMetal1", 1762.48, 200.0], ["TopMetal1", 1838.08, 200.0], ["TopMetal1", 1913.68, 200.0],
  ["TopMetal1", 23.68, 300.0], ["TopMetal1", 99.28, 300.0], ["TopMetal1", 174.88, 300.0], ["TopMetal1", 250.48, 300.0], ["TopMetal1", 326.08, 300.0], ["TopMetal1", 401.68, 300.0], ["TopMetal1", 477.28, 300.0], ["TopMetal1", 552.88, 300.0], ["TopMetal1", 628.48, 300.0], ["TopMetal1", 704.08, 300.0], ["TopMetal1", 779.68, 300.0], ["TopMetal1", 855.28, 300.0], ["TopMetal1", 930.88, 300.0], ["TopMetal1", 1006.48, 300.0], ["TopMetal1", 1082.08, 300.0], ["TopMetal1", 1157.68, 300.0], ["TopMetal1", 1233.28, 300.0], ["TopMetal1", 1308.88, 300.0], ["TopMetal1", 1384.48, 300.0], ["TopMetal1", 1460.08, 300.0], ["TopMetal1", 1535.68, 300.0], ["TopMetal1", 1611.28, 300.0], ["TopMetal1", 1686.88, 300.0], ["TopMetal1", 1762.48, 300.0], ["TopMetal1", 1838.08, 300.0], ["TopMetal1", 1913.68, 300.0],
  ["TopMetal1", 23.68, 400.0], ["TopMetal1", 99.28, 400.0], ["TopMetal1", 174.88, 400.0], ["TopMetal1", 250.48, 400.0], ["TopMetal1", 326.08, 400.0], ["TopMetal1", 401.68, 400.0], ["TopMetal1", 477.28, 400.0], ["TopMetal1", 552.88, 400.0], ["TopMetal1", 628.48, 400.0], ["TopMetal1", 704.08, 400.0], ["TopMetal1", 779.68, 400.0], ["TopMetal1", 855.28, 400.0], ["TopMetal1", 930.88, 400.0], ["TopMetal1", 1006.48, 400.0], ["TopMetal1", 1082.08, 400.0], ["TopMetal1", 1157.68, 400.0], ["TopMetal1", 1233.28, 400.0], ["TopMetal1", 1308.88, 400.0], ["TopMetal1", 1384.48, 400.0], ["TopMetal1", 1460.08, 400.0], ["TopMetal1", 1535.68, 400.0], ["TopMetal1", 1611.28, 400.0], ["TopMetal1", 1686.88, 400.0], ["TopMetal1", 1762.48, 400.0], ["TopMetal1", 1838.08, 400.0], ["TopMetal1", 1913.68, 400.0],
  ["TopMetal1", 23.68, 500.0], ["TopMetal1", 99.28, 500.0], ["TopMetal1", 174.88, 500.0], ["TopMetal1", 250.48, 500.0], ["TopMetal1", 326.08, 500.0], ["TopMetal1", 401.68, 500.0], ["TopMetal1", 477.28, 500.0], ["TopMetal1", 552.88, 500.0], ["TopMetal1", 628.48, 500.0], ["TopMetal1", 704.08, 500.0], ["TopMetal1", 779.68, 500.0], ["TopMetal1", 855.28, 500.0], ["TopMetal1", 930.88, 500.0], ["TopMetal1", 1006.48, 500.0], ["TopMetal1", 1082.08, 500.0], ["TopMetal1", 1157.68, 500.0], ["TopMetal1", 1233.28, 500.0], ["TopMetal1", 1308.88, 500.0], ["TopMetal1", 1384.48, 500.0], ["TopMetal1", 1460.08, 500.0], ["TopMetal1", 1535.68, 500.0], ["TopMetal1", 1611.28, 500.0], ["TopMetal1", 1686.88, 500.0], ["TopMetal1", 1762.48, 500.0], ["TopMetal1", 1838.08, 500.0], ["TopMetal1", 1913.68, 500.0],
  ["TopMetal1", 23.68, 600.0], ["TopMetal1", 99.28, 600.0], ["TopMetal1", 174.88, 600.0], ["TopMetal1", 250.48, 600.0], ["TopMetal1", 326.08, 600.0], ["TopMetal1", 401.68, 600.0], ["TopMetal1", 477.28, 600.0], ["TopMetal1", 552.88, 600.0], ["TopMetal1", 628.48, 600.0], ["TopMetal1", 704.08, 600.0], ["TopMetal1", 779.68, 600.0], ["TopMetal1", 855.28, 600.0], ["TopMetal1", 930.88, 600.0], ["TopMetal1", 1006.48, 600.0], ["TopMetal1", 1082.08, 600.0], ["TopMetal1", 1157.68, 600.0], ["TopMetal1", 1233.28, 600.0], ["TopMetal1", 1308.88, 600.0], ["TopMetal1", 1384.48, 600.0], ["TopMetal1", 1460.08, 600.0], ["TopMetal1", 1535.68, 600.0], ["TopMetal1", 1611.28, 600.0], ["TopMetal1", 1686.88, 600.0], ["TopMetal1", 1762.48, 600.0], ["TopMetal1", 1838.08, 600.0], ["TopMetal1", 1913.68, 600.0],
  ["TopMetal1", 23.68, 700.0], ["TopMetal1", 99.28, 700.0], ["TopMetal1", 174.88, 700.0], ["TopMetal1", 250.48, 700.0], ["TopMetal1", 326.08, 700.0], ["TopMetal1", 401.68, 700.0], ["TopMetal1", 477.28, 700.0], ["TopMetal1", 552.88, 700.0], ["TopMetal1", 628.48, 700.0], ["TopMetal1", 704.08, 700.0], ["TopMetal1", 779.68, 700.0], ["TopMetal1", 855.28, 700.0], ["TopMetal1", 930.88, 700.0], ["TopMetal1", 1006.48, 700.0], ["TopMetal1", 1082.08, 700.0], ["TopMetal1", 1157.68, 700.0], ["TopMetal1", 1233.28, 700.0], ["TopMetal1", 1308.88, 700.0], ["TopMetal1", 1384.48, 700.0], ["TopMetal1", 1460.08, 700.0], ["TopMetal1", 1535.68, 700.0], ["TopMetal1", 1611.28, 700.0], ["TopMetal1", 1686.88, 700.0], ["TopMetal1", 1762.48, 700.0], ["TopMetal1", 1838.08, 700.0], ["TopMetal1", 1913.68, 700.0],
  ["TopMetal1", 23.68, 800.0], ["TopMetal1", 99.28, 800.0], ["TopMetal1", 174.88, 800.0], ["TopMetal1", 250.48, 800.0], ["TopMetal1", 326.08, 800.0], ["TopMetal1", 401.68, 800.0], ["TopMetal1", 477.28, 800.0], ["TopMetal1", 552.88, 800.0], ["TopMetal1", 628.48, 800.0], ["TopMetal1", 704.08, 800.0], ["TopMetal1", 779.68, 800.0], ["TopMetal1", 855.28, 800.0], ["TopMetal1", 930.88, 800.0], ["TopMetal1", 1006.48, 800.0], ["TopMetal1", 1082.08, 800.0], ["TopMetal1", 1157.68, 800.0], ["TopMetal1", 1233.28, 800.0], ["TopMetal1", 1308.88, 800.0], ["TopMetal1", 1384.48, 800.0], ["TopMetal1", 1460.08, 800.0], ["TopMetal1", 1535.68, 800.0], ["TopMetal1", 1611.28, 800.0], ["TopMetal1", 1686.88, 800.0], ["TopMetal1", 1762.48, 800.0], ["TopMetal1", 1838.08, 800.0], ["TopMetal1", 1913.68, 800.0],
  ["TopMetal1", 23.68, 900.0], ["TopMetal1", 99.28, 900.0], ["TopMetal1", 174.88, 900.0], ["TopMetal1", 250.48, 900.0], ["TopMetal1", 326.08, 900.0], ["TopMetal1", 401.68, 900.0], ["TopMetal1", 477.28, 900.0], ["TopMetal1", 552.88, 900.0], ["TopMetal1", 628.48, 900.0], ["TopMetal1", 704.08, 900.0], ["TopMetal1", 779.68, 900.0], ["TopMetal1", 855.28, 900.0], ["TopMetal1", 930.88, 900.0], ["TopMetal1", 1006.48, 900.0], ["TopMetal1", 1082.08, 900.0], ["TopMetal1", 1157.68, 900.0], ["TopMetal1", 1233.28, 900.0], ["TopMetal1", 1308.88, 900.0], ["TopMetal1", 1384.48, 900.0], ["TopMetal1", 1460.08, 900.0], ["TopMetal1", 1535.68, 900.0], ["TopMetal1", 1611.28, 900.0], ["TopMetal1", 1686.88, 900.0], ["TopMetal1", 1762.48, 900.0], ["TopMetal1", 1838.08, 900.0], ["TopMetal1", 1913.68, 900.0],
  ["TopMetal1", 23.68, 1000.0], ["TopMetal1", 99.28, 1000.0], ["TopMetal1", 174.88, 1000.0], ["TopMetal1", 250.48, 1000.0], ["TopMetal1", 326.08, 1000.0], ["TopMetal1", 401.68, 1000.0], ["TopMetal1", 477.28, 1000.0], ["TopMetal1", 552.88, 1000.0], ["TopMetal1", 628.48, 1000.0], ["TopMetal1", 704.08, 1000.0], ["TopMetal1", 779.68, 1000.0], ["TopMetal1", 855.28, 1000.0], ["TopMetal1", 930.88, 1000.0], ["TopMetal1", 1006.48, 1000.0], ["TopMetal1", 1082.08, 1000.0], ["TopMetal1", 1157.68, 1000.0], ["TopMetal1", 1233.28, 1000.0], ["TopMetal1", 1308.88, 1000.0], ["TopMetal1", 1384.48, 1000.0], ["TopMetal1", 1460.08, 1000.0], ["TopMetal1", 1535.68, 1000.0], ["TopMetal1", 1611.28, 1000.0], ["TopMetal1", 1686.88, 1000.0], ["TopMetal1", 1762.48, 1000.0], ["TopMetal1", 1838.08, 1000.0], ["TopMetal1", 1913.68, 1000.0],
  ["TopMetal1", 23.68, 1100.0], ["TopMetal1", 99.28, 1100.0], ["TopMetal1", 174.88, 1100.0], ["TopMetal1", 250.48, 1100.0], ["TopMetal1", 326.08, 1100.0], ["TopMetal1", 401.68, 1100.0], ["TopMetal1", 477.28, 1100.0], ["TopMetal1", 552.88, 1100.0], ["TopMetal1", 628.48, 1100.0], ["TopMetal1", 704.08, 1100.0], ["TopMetal1", 779.68, 1100.0], ["TopMetal1", 855.28, 1100.0], ["TopMetal1", 930.88, 1100.0], ["TopMetal1", 1006.48, 1100.0], ["TopMetal1", 1082.08, 1100.0], ["TopMetal1", 1157.68, 1100.0], ["TopMetal1", 1233.28, 1100.0], ["TopMetal1", 1308.88, 1100.0], ["TopMetal1", 1384.48, 1100.0], ["TopMetal1", 1460.08, 1100.0], ["TopMetal1", 1535.68, 1100.0], ["TopMetal1", 1611.28, 1100.0], ["TopMetal1", 1686.88, 1100.0], ["TopMetal1", 1762.48, 1100.0], ["TopMetal1", 1838.08, 1100.0], ["TopMetal1", 1913.68, 1100.0],
  ["TopMetal1", 23.68, 1200.0], ["TopMetal1", 99.28, 1200.0], ["TopMetal1", 174.88, 1200.0], ["TopMetal1", 250.48, 1200.0], ["TopMetal1", 326.08, 1200.0], ["TopMetal1", 401.68, 1200.0], ["TopMetal1", 477.28, 1200.0], ["TopMetal1", 552.88, 1200.0], ["TopMetal1", 628.48, 1200.0], ["TopMetal1", 704.08, 1200.0], ["TopMetal1", 779.68, 1200.0], ["TopMetal1", 855.28, 1200.0], ["TopMetal1", 930.88, 1200.0], ["TopMetal1", 1006.48, 1200.0], ["TopMetal1", 1082.08, 1200.0], ["TopMetal1", 1157.68, 1200.0], ["TopMetal1", 1233.28, 1200.0], ["TopMetal1", 1308.88, 1200.0], ["TopMetal1", 1384.48, 1200.0], ["TopMetal1", 1460.08, 1200.0], ["TopMetal1", 1535.68, 1200.0], ["TopMetal1", 1611.28, 1200.0], ["TopMetal1", 1686.88, 1200.0], ["TopMetal1", 1762.48, 1200.0], ["TopMetal1", 1838.08, 1200.0], ["TopMetal1", 1913.68, 1200.0],
  ["TopMetal1", 23.68, 1300.0], ["TopMetal1", 99.28, 1300.0], ["TopMetal1", 174.88, 1300.0], ["TopMetal1", 250.48, 1300.0], ["TopMetal1", 326.08, 1300.0], ["TopMetal1", 401.68, 1300.0], ["TopMetal1", 477.28, 1300.0], ["TopMetal1", 552.88, 1300.0], ["TopMetal1", 628.48, 1300.0], ["TopMetal1", 704.08, 1300.0], ["TopMetal1", 779.68, 1300.0], ["TopMetal1", 855.28, 1300.0], ["TopMetal1", 930.88, 1300.0], ["TopMetal1", 1006.48, 1300.0], ["TopMetal1", 1082.08, 1300.0], ["TopMetal1", 1157.68, 1300.0], ["TopMetal1", 1233.28, 1300.0], ["TopMetal1", 1308.88, 1300.0], ["TopMetal1", 1384.48, 1300.0], ["TopMetal1", 1460.08, 1300.0], ["TopMetal1", 1535.68, 1300.0], ["TopMetal1", 1611.28, 1300.0], ["TopMetal1", 1686.88, 1300.0], ["TopMetal1", 1762.48, 1300.0], ["TopMetal1", 1838.08, 1300.0], ["TopMetal1", 1913.68, 1300.0],
  ["TopMetal1", 23.68, 1400.0], ["TopMetal1", 99.28, 1400.0], ["TopMetal1", 174.88, 1400.0], ["TopMetal1", 250.48, 1400.0], ["TopMetal1", 326.08, 1400.0], ["TopMetal1", 401.68, 1400.0], ["TopMetal1", 477.28, 1400.0], ["TopMetal1", 552.88, 1400.0], ["TopMetal1", 628.48, 1400.0], ["TopMetal1", 704.08, 1400.0], ["TopMetal1", 779.68, 1400.0], ["TopMetal1", 855.28, 1400.0], ["TopMetal1", 930.88, 1400.0], ["TopMetal1", 1006.48, 1400.0], ["TopMetal1", 1082.08, 1400.0], ["TopMetal1", 1157.68, 1400.0], ["TopMetal1", 1233.28, 1400.0], ["TopMetal1", 1308.88, 1400.0], ["TopMetal1", 1384.48, 1400.0], ["TopMetal1", 1460.08, 1400.0], ["TopMetal1", 1535.68, 1400.0], ["TopMetal1", 1611.28, 1400.0], ["TopMetal1", 1686.88, 1400.0], ["TopMetal1", 1762.48, 1400.0], ["TopMetal1", 1838.08, 1400.0], ["TopMetal1", 1913.68, 1400.0],
  ["TopMetal1", 23.68, 1500.0], ["TopMetal1", 99.28, 1500.0], ["TopMetal1", 174.88, 1500.0], ["TopMetal1", 250.48, 1500.0], ["TopMetal1", 326.08, 1500.0], ["TopMetal1", 401.68, 1500.0], ["TopMetal1", 477.28, 1500.0], ["TopMetal1", 552.88, 1500.0], ["TopMetal1", 628.48, 1500.0], ["TopMetal1", 704.08, 1500.0], ["TopMetal1", 779.68, 1500.0], ["TopMetal1", 855.28, 1500.0], ["TopMetal1", 930.88, 1500.0], ["TopMetal1", 1006.48, 1500.0], ["TopMetal1", 1082.08, 1500.0], ["TopMetal1", 1157.68, 1500.0], ["TopMetal1", 1233.28, 1500.0], ["TopMetal1", 1308.88, 1500.0], ["TopMetal1", 1384.48, 1500.0], ["TopMetal1", 1460.08, 1500.0], ["TopMetal1", 1535.68, 1500.0], ["TopMetal1", 1611.28, 1500.0], ["TopMetal1", 1686.88, 1500.0], ["TopMetal1", 1762.48, 1500.0], ["TopMetal1", 1838.08, 1500.0], ["TopMetal1", 1913.68, 1500.0]
]
