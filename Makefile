.PHONY: all
all: flow

include flow/flow.mk

# CONTINUOUS INTEGRATION
.PHONY: ci
ci:
	bash .ci/checks.sh

