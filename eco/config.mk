# MARGIN ECO
# The ECO starts from the release 1.0 layout and writes its own.
export ECO_DIR ?= build/eco
export ECO_START_DIR := $(FLOW_DIR)

# Port registers whose clock comes later than this after the mean, in ps
export ECO_PORT_SKEW ?= 30

# Large clock buffers at least this far from a VDD M9 strap, in um, move off
# rail segments whose cells draw more than this estimate, in uW
export ECO_IR_FAR_UM ?= 8
export ECO_IR_SEGMENT_UW ?= 16
