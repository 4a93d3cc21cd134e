# netlist runs of the report benches in the four-state simulator
# A bench prints its own verdict, since the simulator exits 0 on a failed comparison.
# $(call gate_simulate,files,top,plusargs,log)
define gate_simulate
timeout $(REPORT_TIMEOUT) $(SIM) sim --threads $(REPORT_THREADS) $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1 \
  || { tail -20 $(4); exit 1; }
grep -qx 'BENCH PASS' $(4) && ! grep -q 'BENCH FAIL' $(4) || { tail -20 $(4); exit 1; }
endef

# the same run on a bad input, which must end in the bench's failure
# $(call gate_simulate_fails,files,top,plusargs,log)
define gate_simulate_fails
timeout $(REPORT_TIMEOUT) $(SIM) sim --threads $(REPORT_THREADS) $(1) --top $(2) --seed 1 $(3) > $(4) 2>&1; true
grep -q 'BENCH FAIL' $(4) && ! grep -qx 'BENCH PASS' $(4) || { tail -20 $(4); exit 1; }
grep -m3 -E 'BENCH FAIL|unknown|expected' $(4)
endef
