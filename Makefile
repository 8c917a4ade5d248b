.PHONY: all
all: flow

include flow/flow.mk
include mk/own.mk

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash .ci/checks.sh

