# Release 4.0 synthesizes its patched sources with release 1.0's settings at 115 MHz, as release 3.0 does.
include $(dir $(DESIGN_CONFIG))../flow/config.mk
