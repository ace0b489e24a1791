# Release 3.0 synthesizes release 1.1's sources with release 1.0's settings at 115 MHz; only the sources differ.
include $(dir $(DESIGN_CONFIG))../flow/config.mk
