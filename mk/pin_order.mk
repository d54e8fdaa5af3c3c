# pin orders of the decoder and lane-cluster interfaces, from the final top
BUILD ?= build
PIN_ORDER_ODB ?= $(BUILD)/vrf_top/final.odb
PIN_ORDER_DIR ?= doc/pin_order
PIN_ORDER_TIMEOUT ?= 600

.PHONY: pin-order
pin-order:
	timeout $(PIN_ORDER_TIMEOUT) openroad -python -no_splash -exit -threads 1 tools/pin_order.py \
	  --odb $(PIN_ORDER_ODB) --out $(PIN_ORDER_DIR)
