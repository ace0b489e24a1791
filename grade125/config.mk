include $(dir $(DESIGN_CONFIG))../flow/config.mk

# SYNTHESIS
export ABC_CLOCK_PERIOD_IN_PS = 8000
