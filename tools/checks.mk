# Crossing checks and the four-state run

.PHONY: xcheck xcheck-case cdc-bench cdc-cases

# Copy the RTL into $(1) and break $(2) with the sed script $(3)
# $(call broken_copy,folder,file,script)
define broken_copy
	rm -rf $(1)
	mkdir -p $(1)
	cp -r rtl $(1)/rtl
	sed -i -f $(3) $(1)/rtl/$(2)
	if cmp -s rtl/$(2) $(1)/rtl/$(2); then echo "make: $(3) changes nothing in $(2)"; exit 1; fi
endef

# Four-state run of the workload, which fails on an unknown control output after reset
xcheck:
	sh tools/sim/xcheck.sh -o $(BUILD)/xcheck

# The same run on a copy whose quiesce bit has no reset must fail on m_axi_arvalid
xcheck-case:
	$(call broken_copy,$(BUILD)/xcheck-case,frc_cfg.sv,tests/cases/xcheck/quiesce_no_reset.sed)
	if sh tools/sim/xcheck.sh -s $(BUILD)/xcheck-case/rtl -o $(BUILD)/xcheck-case; then \
	  echo "make: xcheck passed on a quiesce bit without reset"; exit 1; fi
	grep -m 1 "^ERROR: bench at .*unknown control output: .*m_axi_arvalid x" $(BUILD)/xcheck-case/xcheck.log
	@echo "xcheck-case: PASS, the copy fails on an unknown control output"

# Every run of the bench, with the crossing checks bound in
cdc-bench:
	BENCH_BUILD=$(BUILD)/cdc-bench sh tools/sim/bench.sh

# Run one case on a broken copy, which must fail on the named check
# $(call cdc_case,name,file,run,message)
define cdc_case
	@echo "cdc-cases: $(1), tests/cases/cdc/$(1).sed on $(2)"
	$(call broken_copy,$(BUILD)/cdc-cases/$(1),$(2),tests/cases/cdc/$(1).sed)
	if BENCH_RTL=$(BUILD)/cdc-cases/$(1)/rtl BENCH_BUILD=$(BUILD)/cdc-cases/$(1) sh tools/sim/bench.sh "$(3)"; then \
	  echo "make: the bench passed on $(1)"; exit 1; fi
	grep -m 1 "frc_tb_cdc_check.sv:[0-9]*: .*$(4)" $(BUILD)/cdc-cases/$(1)/verilator/run1.log
endef

cdc-cases:
	$(call cdc_case,gray,frc_fifo_wptr.sv,case=regs,gray pointer changed 2 bits)
	grep -m 1 "frc_tb_cdc_check.sv:[0-9]*: .*pointer count went from" $(BUILD)/cdc-cases/gray/verilator/run1.log
	$(call cdc_case,pulse,frc_error_sync.sv,test=rresp,u_error.u_cdc_request: value 1 held for [0-2] destination edges)
	$(call cdc_case,entry,frc_req_fifo.sv,case=phases,changed before it was read)
	$(call cdc_case,overwrite,frc_req_fifo.sv,case=phases,written again before it was read)
	$(call cdc_case,unwritten,frc_req_fifo.sv,case=regs,read with no write)
	@echo "cdc-cases: PASS, each broken copy fails on its check"
