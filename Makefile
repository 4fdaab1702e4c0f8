include tools/tools.mk
-include mk/*.mk

.PHONY: all
all: synth
