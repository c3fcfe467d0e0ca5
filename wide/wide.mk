# Release 1.6: the wide-window derivative (configuration ncs_wide), release
# 1.3's function with each window set in two 256x128 macros, in the compact
# derivative's slot. Included from the Makefile after compact/compact.mk.

WIDE := wide
WIDE_DIR := build/$(WIDE)

-include wide/sources.mk
-include wide/unit.mk
