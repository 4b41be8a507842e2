SHELL := /bin/bash
.DEFAULT_GOAL := all

include tools/tools.mk

# a speed grade's settings, ahead of the rules (make GRADE=1200)
ifneq ($(GRADE),)
include mk/grade/$(GRADE).mk
endif
include $(sort $(wildcard mk/*.mk))

.PHONY: all
all:
