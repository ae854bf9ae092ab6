ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/scalar
RTL    := $(ROOT)/rtl
MODELS := $(ROOT)/sim/models
HERE   := $(abspath .)
SEED   ?= 1

export PYTHONDONTWRITEBYTECODE = 1

include $(ROOT)/tools/tools.mk

RECIP_FILES  := $(RTL)/recip_unit.v $(RTL)/recip_table.v
RSQRT_FILES  := $(RTL)/rsqrt_unit.v $(RTL)/rsqrt_table.v
SCALAR_FILES := $(RTL)/scalar_unit.v $(RECIP_FILES) $(RTL)/clock_gate.v $(RTL)/sram_256x32.v \
                $(MODELS)/fakeram7_256x32.v $(MODELS)/ICGx1_ASAP7_75t_R.v
OUT_FILES    := $(RTL)/out_unit.v $(RTL)/out_round.v $(RSQRT_FILES) $(RTL)/clock_gate.v $(RTL)/sram_256x64.v \
                $(MODELS)/fakeram_256x64.v $(MODELS)/ICGx1_ASAP7_75t_R.v

TESTS := tables recip rsqrt balance output

.PHONY: all $(TESTS)

all: $(TESTS)

tables:
	python3 gen_tables.py --check

# vectors from the model, then the testbench in the build folder
define run
	mkdir -p $(BUILD)/$(1)
	python3 vectors.py $(1) --out $(BUILD)/$(1) --seed $(SEED)
	cd $(BUILD)/$(1) && $(SIM_FOURSTATE) --top $(2) $(HERE)/$(2).v $(3) +seed=$(SEED) | tee run.log
	grep -q '^PASS' $(BUILD)/$(1)/run.log
endef

recip:
	$(call run,recip,tb_recip_unit,$(RECIP_FILES))

rsqrt:
	$(call run,rsqrt,tb_rsqrt_unit,$(RSQRT_FILES))

balance:
	$(call run,balance,tb_scalar_unit,$(SCALAR_FILES))

output:
	$(call run,output,tb_out_unit,$(OUT_FILES))
