ROOT   := $(abspath ../../..)
BUILD  := $(ROOT)/build/top
RTL    := $(ROOT)/rtl
MODELS := $(wildcard $(ROOT)/sim/models/*.v)
SIM    := verilator --binary --timing --x-assign unique --x-initial unique -Wno-fatal -Wno-lint -Wno-style -j 4 -y $(RTL)

TESTS := ingest core_ctrl apb smoke full reset

.PHONY: all $(TESTS)

all: $(TESTS)

define run
	$(SIM) --top-module $(1)_tb -Mdir $(BUILD)/$(1) $(1)_tb.sv $(2) $(MODELS)
	cd $(ROOT) && $(BUILD)/$(1)/V$(1)_tb $(3) | tee $(BUILD)/$(1).log
	grep -q '^PASS' $(BUILD)/$(1).log
endef

ingest:
	$(call run,ingest,$(RTL)/ingest.v)

core_ctrl:
	$(call run,core_ctrl,$(RTL)/core_ctrl.v)

apb:
	$(call run,apb,$(RTL)/apb_bridge.v $(RTL)/regfile.v)

smoke: $(BUILD)/smoke_vectors.txt
	$(call run,smoke,$(RTL)/plumbline.v,+vectors=$(BUILD)/smoke_vectors.txt)

full: $(BUILD)/full_vectors.txt smoke
	cd $(ROOT) && $(BUILD)/smoke/Vsmoke_tb +vectors=$(BUILD)/full_vectors.txt | tee $(BUILD)/full.log
	grep -q '^PASS' $(BUILD)/full.log

reset: $(BUILD)/reset_vectors.txt smoke
	cd $(ROOT) && $(BUILD)/smoke/Vsmoke_tb +vectors=$(BUILD)/reset_vectors.txt | tee $(BUILD)/reset.log
	grep -q '^PASS' $(BUILD)/reset.log

$(BUILD)/reset_vectors.txt: smoke_vectors.py $(ROOT)/model/plumbline.py
	mkdir -p $(BUILD)
	python3 smoke_vectors.py $@ reset

$(BUILD)/smoke_vectors.txt: smoke_vectors.py $(ROOT)/model/plumbline.py
	mkdir -p $(BUILD)
	python3 smoke_vectors.py $@

$(BUILD)/full_vectors.txt: smoke_vectors.py $(ROOT)/model/plumbline.py
	mkdir -p $(BUILD)
	python3 smoke_vectors.py $@ full
