.PHONY: all
all: flow

include flow/flow.mk
