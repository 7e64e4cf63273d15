# ----------------------------------------------------------------------
# sim.mk
# Commands and options of the simulator
# ----------------------------------------------------------------------

SIM_THREADS       ?= $(NUM_CORES)
SIM_SEED          ?= 1

# The kit's SRAM model holds its function under FUNCTIONAL. A netlist
# starts from X with the kit's cell models, whose specify blocks are all
# zero delays and are left out.
SIM_RUN            = $(SIM_EXE) sim --seed $(SIM_SEED) --threads $(SIM_THREADS) +define+FUNCTIONAL
SIM_NETLIST_FLAGS := -nospecify
SIM_INCLUDE       := -I
SIM_TOP           := --top

# Every register below module $(2) starts from a random two-state value
# drawn from seed $(1).
SIM_RANDOM_START   = --two-state=random:$(1) --two-state-module $(2)
