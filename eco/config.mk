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

# The G3 delay line is made LVT and lengthened until G2 to G3 at FF reaches this
# gap in the ECO's own timing, in ps, as long as G3 to the next G0 at SS keeps
# the second one
export ECO_STAGGER_GAP_FF ?= 640
export ECO_STAGGER_GAP_SS ?= 640
