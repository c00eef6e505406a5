LIMP_BENCH_DIR     := $(BUILD)/limp_bench
LIMP_BENCH_TIMEOUT ?= 3600
LIMP_BENCH_SOURCES := tb/limp/limp_bench.sv tb/limp/limp_main.cpp tb/top/spi_master.h tb/top/common.h \
                      model/codec.cpp model/codec.h model/limp.cpp model/limp.h

# the control and memory units at full size, loaded over spi into the sram arrays
$(LIMP_BENCH_DIR)/limp_bench: $(LIMP_BENCH_SOURCES) $(RTL_FILES) $(RTL_HEADERS) $(SIM_PRIMS)
	rm -rf $(LIMP_BENCH_DIR)/obj
	mkdir -p $(LIMP_BENCH_DIR)
	$(VERILATOR) --cc --exe --build -j 3 --top-module limp_bench --timescale 1ps/1ps \
	    -Wno-fatal -Wno-lint -Wno-style -Wno-MULTIDRIVEN --x-assign unique --x-initial unique \
	    -CFLAGS "-O2 -std=c++17 -I$(CURDIR)/tb/top -I$(CURDIR)/model" \
	    $(addprefix +incdir+,$(RTL_DIRS)) $(addprefix -y ,$(RTL_DIRS)) -y sim/ecp5 \
	    --Mdir $(LIMP_BENCH_DIR)/obj -o ../limp_bench \
	    tb/limp/limp_bench.sv $(CURDIR)/tb/limp/limp_main.cpp $(CURDIR)/model/codec.cpp $(CURDIR)/model/limp.cpp \
	    > $(LIMP_BENCH_DIR)/build.log 2>&1 || { tail -30 $(LIMP_BENCH_DIR)/build.log; exit 1; }

.PHONY: limp-bench limp-bench-build

limp-bench-build: $(LIMP_BENCH_DIR)/limp_bench

# both panels and one bad stream run side by side; the bad stream must fail
# on the one changed word and on the decoders' crc check of its line
limp-bench: $(LIMP_BENCH_DIR)/limp_bench
	rm -f $(LIMP_BENCH_DIR)/*.log
	cd $(LIMP_BENCH_DIR) && { \
	    (timeout $(LIMP_BENCH_TIMEOUT) ./limp_bench hud > hud.log 2>&1; echo "exit code $$?" >> hud.log) & \
	    (timeout $(LIMP_BENCH_TIMEOUT) ./limp_bench cluster > cluster.log 2>&1; echo "exit code $$?" >> cluster.log) & \
	    (timeout $(LIMP_BENCH_TIMEOUT) ./limp_bench hud --bad byte > bad.log 2>&1; echo "exit code $$?" >> bad.log) & \
	    wait; }
	tail -n 6 $(LIMP_BENCH_DIR)/hud.log $(LIMP_BENCH_DIR)/cluster.log $(LIMP_BENCH_DIR)/bad.log
	grep -q '^limp_bench: PASS hud' $(LIMP_BENCH_DIR)/hud.log && grep -q '^exit code 0$$' $(LIMP_BENCH_DIR)/hud.log
	grep -q '^limp_bench: PASS cluster' $(LIMP_BENCH_DIR)/cluster.log && grep -q '^exit code 0$$' $(LIMP_BENCH_DIR)/cluster.log
	grep -q '^limp_bench: FAIL hud' $(LIMP_BENCH_DIR)/bad.log && grep -q '^exit code 1$$' $(LIMP_BENCH_DIR)/bad.log
	grep -q '^limp_bench: error 1 words of the region differ from the stream' $(LIMP_BENCH_DIR)/bad.log
	grep -q '^limp_bench: error fetch of line .* found bad slices' $(LIMP_BENCH_DIR)/bad.log
	@echo "limp-bench: PASS"
RELEASE_TARGETS += limp-bench
