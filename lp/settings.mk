# Release 4.0 keeps release 3.0's outline and the settings of every stage and check, but for the keep-out at the
# channel mouths. With 3.0's 40 um the placement packed the band below the left column, and after hold repair
# global routing kept eight gcells overflowed by one track on the TopMetal1 strap column at x = 313 um (run r23).
# With 80 um the band held 571 cells there (3.0: 619) and global routing ended with no overflow.
LP_SETTINGS_floorplan ?= FLOORPLAN_CORE_WIDTH=1908.96 FLOORPLAN_CORE_HEIGHT=1527.12 FLOORPLAN_CHANNEL=120 \
  FLOORPLAN_BACK_GAP=30 FLOORPLAN_MOUTH=80
$(foreach name,$(foreach stage,$(GRADE_STAGES),$(word 1,$(subst :, ,$(stage)))) check clocks, \
  $(eval LP_SETTINGS_$(name) ?= $$(COMPACT_SETTINGS_$(name))))
