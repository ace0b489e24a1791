[tasks]
induction
pdr

[options]
mode prove
multiclock on
timeout 840
induction: depth 24

[engines]
induction: smtbmc yices
pdr: abc pdr

[script]
read_slang --top reset_ctrl --top axi_regs --top event_counters --top axi_regs_mutant --top event_counters_mutant reset_ctrl.sv clock_gate.sv sg13g2_slgcp_1.v axi_regs.sv event_counters.sv axi_regs_mutant.sv event_counters_mutant.sv
read_verilog -formal -sv counter_clear_miter.sv
prep -flatten -top counter_clear_miter

[files]
counter_clear_miter.sv
patched/rtl/reset_ctrl.sv
patched/rtl/clock_gate.sv
patched/tb/cells/sg13g2_slgcp_1.v
patched/rtl/axi_regs.sv
patched/rtl/event_counters.sv
axi_regs_mutant.sv mutant/rtl/axi_regs.sv
event_counters_mutant.sv mutant/rtl/event_counters.sv
