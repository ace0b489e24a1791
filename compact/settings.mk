# Release 3.0's stage settings. Each stage's settings are part of its stamp, so a change reruns the stage.
# The outline and channel sizes are derived in the specification, Release 3.0.
COMPACT_SETTINGS_floorplan ?= FLOORPLAN_CORE_WIDTH=1908.96 FLOORPLAN_CORE_HEIGHT=1527.12 FLOORPLAN_CHANNEL=120 \
  FLOORPLAN_BACK_GAP=30 FLOORPLAN_MOUTH=40
COMPACT_SETTINGS_check ?= FLOORPLAN_UTILIZATION_PCT=57.5 FLOORPLAN_DIE_AREA_MAX_UM2=3000000

# The band below the macro columns gets a core_clk trunk of its own. In the first build (run r20) a branch buffer in
# bank 0's channel drove the band below round the macro, and the core_clk spread came out at 0.316 ns.
COMPACT_SETTINGS_cts ?= CTS_BAND_TRUNK=1

# The first build's ECO left u_writer3.l0_valid's net, whose routing took 0.59 ns more than global routing had
# estimated, at -0.158 ns, and one macro output at 64.05 fF. Setup is repaired against the extracted wires, and a
# third round repairs capacitance and hold after the second round's routing, as in the 125 MHz grade.
COMPACT_SETTINGS_eco ?= ECO_ROUNDS=3 ECO_SETUP_MARGIN=0.05
