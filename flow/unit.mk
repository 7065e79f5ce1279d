# Unit benches

UNIT := $(BUILD)/unit
AXI_SLAVE_RTL ?= rtl/rc_axi_slave.v
AXI_SLAVE_SOURCES := $(AXI_SLAVE_RTL) rtl/rc_sync.v rtl/rc_clock_gate.v tb/kit_cells_sim.v \
    tests/axi_slave/rc_axi_slave_tb.sv

.PHONY: check-axi-slave

# Passes only on the bench's own closing line, so a crash, a timeout or a
# bench that stops early fails.
check-axi-slave:
	@mkdir -p $(UNIT)
	iverilog -g2012 -s rc_axi_slave_tb -o $(UNIT)/rc_axi_slave_tb.vvp $(AXI_SLAVE_SOURCES)
	@status=0; \
	    timeout 20 vvp -n $(UNIT)/rc_axi_slave_tb.vvp > $(UNIT)/rc_axi_slave_tb.log 2>&1 || status=$$?; \
	    cat $(UNIT)/rc_axi_slave_tb.log; \
	    [ $$status -eq 0 ] || { echo "AXI SLAVE FAIL simulator exit $$status"; exit 1; }; \
	    [ "$$(tail -n 1 $(UNIT)/rc_axi_slave_tb.log)" = "AXI SLAVE PASS" ] \
	    || { grep -q '^AXI SLAVE FAIL' $(UNIT)/rc_axi_slave_tb.log \
	         || echo "AXI SLAVE FAIL no pass line"; exit 1; }
