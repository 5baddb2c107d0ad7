# Release 1.2: the dump beat reads zero while dump_tvalid is low

# Base: the frozen design's routed database, read as it was signed off
CHANGE_BASE = build/flow
CHANGE_BASE_MD5 = $(FROZEN_DB_MD5)
export METAL_BASE_DB = $(CHANGE_BASE)/7_final.odb
export METAL_BASE_SPEF = $(CHANGE_BASE)/6_eco.spef

# RTL change, applied to the copy of rtl/ in build/eco1/rtl
CHANGE_PATCHES = eco/dump_beat.patch

# Change description for the metal stage, and the generator that writes it
# again from the base for eco-check
export METAL_CHANGES = eco/dump_beat.eco
CHANGE_GENERATOR = eco/generate.py
change_generate = python3 eco/generate.py --netlist $(CHANGE_BASE)/7_final.v --def $(CHANGE_BASE)/7_final.def \
  --liberty $(CELL_LIB_COPIES) --spare-prefix $(SPARE_PREFIX) --output $(1)

# Own check of the change, beside those of the frozen design
CHANGE_CHECKS = check-dump-beat
