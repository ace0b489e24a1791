# Release 3.0's stage settings. Each stage's settings are part of its stamp, so a change reruns the stage.
# The outline and channel sizes are derived in the specification, Release 3.0.
COMPACT_SETTINGS_floorplan ?= FLOORPLAN_CORE_WIDTH=1908.96 FLOORPLAN_CORE_HEIGHT=1527.12 FLOORPLAN_CHANNEL=120 \
  FLOORPLAN_BACK_GAP=30 FLOORPLAN_MOUTH=40
COMPACT_SETTINGS_check ?= FLOORPLAN_UTILIZATION_PCT=57.5 FLOORPLAN_DIE_AREA_MAX_UM2=3000000
COMPACT_SETTINGS_eco ?=
