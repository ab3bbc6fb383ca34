# SIMULATOR
# The simulator runs in four states and exits non-zero on $error or a failed assertion.
SIM_TOOL ?= poppy
SIM_THREADS ?= 1
SIM = $(SIM_TOOL) sim --threads $(SIM_THREADS) --build-threads $(SIM_THREADS)

# $(call simulate,FILE_LIST,TOP,PLUSARGS)
simulate = $(SIM) -f $(1) --top $(2) $(3)
