SHELL := /bin/bash
BUILD ?= build
THREADS ?= 8
PYTHON ?= python3

.PHONY: all help
all: help

help:
	@echo "targets: bench model synth floorplan place ci signoff"

include $(sort $(wildcard mk/*.mk))
