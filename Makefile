NUM_THREADS ?= 4

include flow/flow.mk
