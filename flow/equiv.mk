# ===========================================================================
# equiv.mk : rotator products of the synthesized netlist
# ===========================================================================

# Sign-off leaves the twiddle products of the two rotators to random
# simulation. This check proves them on their own, between the operand and
# product registers, against the RTL of the rotator. Synthesis merges or
# ties most twiddle operand flops of the third stage, so there the check
# first proves by induction on the RTL that the dropped bits follow the
# kept ones or a constant.

PRODUCTS_DIR     ?= $(CHECK_DIR)/products/$(notdir $(BUILD_DIR))
PRODUCTS_RTL     ?= $(if $(wildcard $(BUILD_DIR)/source/rtl/fft_rotator.sv),$(BUILD_DIR)/source/rtl,$(RTL_INCLUDE))
PRODUCTS_TIMEOUT ?= 600
PRODUCTS_ROTATORS := rotator1 rotator3

.PHONY: check-products check-products-selftest

# products_check NETLIST, FOLDER, ROTATOR: the log stays in the folder,
# and a run that ends without a PASS line fails
products_check = mkdir -p $(2); \
  env PRODUCTS_NETLIST=$(1) PRODUCTS_DIR=$(2) PRODUCTS_ROTATOR=$(3) PRODUCTS_TIMEOUT=$(PRODUCTS_TIMEOUT) RTL_INCLUDE=$(PRODUCTS_RTL) \
    timeout $$(($(PRODUCTS_TIMEOUT) + 300)) yosys -q -c scripts/check_rotator_products.tcl > $(2)/check.log 2>&1; \
  status=$$?; grep "^check-products:" $(2)/check.log; grep -E "^(PASS|FAIL) check-products" $(2)/check.log \
    || { tail -n 20 $(2)/check.log; echo "FAIL check-products: no verdict (exit $$status), see $(2)/check.log"; }; \
  [ $$status -eq 0 ] && grep -q "^PASS check-products" $(2)/check.log

check-products:
	@status=0; \
	for rotator in $(PRODUCTS_ROTATORS); do \
	  ( $(call products_check,$(BUILD_DIR)/1_synth.v,$(PRODUCTS_DIR)/$$rotator,$$rotator) ) || status=1; \
	done; \
	exit $$status

# One NAND of the product_ic[12] cone turned into a NOR in a copy of the
# netlist, once per rotator. The check of that rotator must find the
# difference, not merely stop.
check-products-selftest:
	@status=0; \
	for rotator in $(PRODUCTS_ROTATORS); do \
	  folder=$(PRODUCTS_DIR)/selftest/$$rotator; \
	  mkdir -p $$folder; \
	  if ! env PRODUCTS_NETLIST=$(BUILD_DIR)/1_synth.v PRODUCTS_FAULTY=$$folder/1_synth.v PRODUCTS_ROTATOR=$$rotator \
	    yosys -q -c scripts/fault_rotator_products.tcl > $$folder/fault.log 2>&1; then \
	    cat $$folder/fault.log; echo "FAIL selftest products: no faulty netlist written for $$rotator"; status=1; continue; \
	  fi; \
	  grep "^fault-products:" $$folder/fault.log; \
	  if ( $(call products_check,$$folder/1_synth.v,$$folder/check,$$rotator) ); then \
	    echo "FAIL selftest products: the check passed the faulty netlist of $$rotator"; status=1; \
	  elif grep -q "^FAIL check-products: .* differ from the RTL" $$folder/check/check.log; then \
	    echo "PASS selftest products: the check found the fault in $$rotator"; \
	  else \
	    echo "FAIL selftest products: the check stopped without finding the fault in $$rotator"; status=1; \
	  fi; \
	done; \
	exit $$status
