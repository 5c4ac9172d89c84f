# Unit tests of the ring node, the registers, the synchronizers and the memory wrappers
ROOT := $(abspath ../..)
OUT := $(ROOT)/build/tests/periph
VERILATOR ?= verilator
FLAGS := --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 4

CONFIG_RTL := $(addprefix $(ROOT)/rtl/,mtt_ring.sv mtt_cfg.sv mtt_sync.sv mtt_reset_sync.sv)
WRAPPER_RTL := $(addprefix $(ROOT)/rtl/,mtt_sync.sv mtt_reset_sync.sv mtt_sram_256x64.sv mtt_sram_256x128.sv mtt_regfile_32x46.sv) \
               $(addprefix $(ROOT)/models/,fakeram_256x64.v fakeram_256x128.v fakeregfile_32x46.v)

# A run passes when it prints PASS and no ERROR or FAIL
define run
	$(1) $(2) > $(3) 2>&1 || true
	@grep -q '^PASS' $(3) && ! grep -q '^ERROR\|^FAIL' $(3) || { cat $(3); echo "failed: $(1) $(2)"; exit 1; }
endef

.PHONY: all config wrappers clean

all: config wrappers

$(OUT)/config/mtt_config_tb: mtt_config_tb.sv $(CONFIG_RTL)
	mkdir -p $(OUT)
	$(VERILATOR) $(FLAGS) --top-module mtt_config_tb -Mdir $(OUT)/config -o mtt_config_tb $^ > $(OUT)/config.build.log 2>&1 || { tail -20 $(OUT)/config.build.log; exit 1; }

$(OUT)/wrappers/mtt_wrappers_tb: mtt_wrappers_tb.sv $(WRAPPER_RTL)
	mkdir -p $(OUT)
	$(VERILATOR) $(FLAGS) --top-module mtt_wrappers_tb -Mdir $(OUT)/wrappers -o mtt_wrappers_tb $^ > $(OUT)/wrappers.build.log 2>&1 || { tail -20 $(OUT)/wrappers.build.log; exit 1; }

# nominal clocks, clear_busy low during a core reset, and a core clock slower than the ring's
config: $(OUT)/config/mtt_config_tb
	$(call run,$<,,$(OUT)/config.nominal.log)
	$(call run,$<,+sweep_after_reset,$(OUT)/config.sweep_after_reset.log)
	$(call run,$<,+core_half_ps=4000,$(OUT)/config.slow_core.log)

wrappers: $(OUT)/wrappers/mtt_wrappers_tb
	$(call run,$<,,$(OUT)/wrappers.log)

clean:
	rm -rf $(OUT)
