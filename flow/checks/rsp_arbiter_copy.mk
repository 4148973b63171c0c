# RESPONSE ARBITER STATE COPY
# The response arbiter keeps a second copy of its priority state for the tag select. Yosys's
# temporal induction proves the two copies equal in every cycle. The case, with the copy's
# update inverted, must fail the proof.
RSP_ARBITER_COPY_DIR = $(ROOT)/build/checks/rsp_arbiter_copy

# $(1) the arbiter's source, $(2) log
rsp_arbiter_copy_proof = mkdir -p $(RSP_ARBITER_COPY_DIR) && \
  yosys -p "read_slang $(ROOT)/rtl/mtt_pkg.sv $(1) --top mtt_rsp_arbiter; proc; flatten; opt_clean; \
    sat -tempinduct -set-init-zero -maxsteps 20 -verify -prove high_last_q high_last_tag_q" > $(2) 2>&1

.PHONY: check-rsp_arbiter_copy check-rsp_arbiter_copy-case
check-rsp_arbiter_copy:
	@if $(call rsp_arbiter_copy_proof,$(ROOT)/rtl/top/mtt_rsp_arbiter.sv,$(RSP_ARBITER_COPY_DIR)/proof.log) && \
	  grep -q 'Induction step proven: SUCCESS' $(RSP_ARBITER_COPY_DIR)/proof.log; then \
	  echo "rsp_arbiter_copy: PASS, high_last_tag_q equals high_last_q in every cycle"; \
	else echo "rsp_arbiter_copy: FAIL, see $(RSP_ARBITER_COPY_DIR)/proof.log"; exit 1; fi

check-rsp_arbiter_copy-case:
	@mkdir -p $(RSP_ARBITER_COPY_DIR)
	@sed 's/high_last_tag_q <= grant_tag;/high_last_tag_q <= !grant_tag;/' $(ROOT)/rtl/top/mtt_rsp_arbiter.sv \
	  > $(RSP_ARBITER_COPY_DIR)/case.sv
	@! cmp -s $(ROOT)/rtl/top/mtt_rsp_arbiter.sv $(RSP_ARBITER_COPY_DIR)/case.sv || \
	  { echo "rsp_arbiter_copy case: the edit did not apply"; exit 1; }
	@if $(call rsp_arbiter_copy_proof,$(RSP_ARBITER_COPY_DIR)/case.sv,$(RSP_ARBITER_COPY_DIR)/case.log); then \
	  echo "rsp_arbiter_copy case: FAIL, the proof passed on the inverted copy"; exit 1; \
	elif grep -q 'model found for base case: FAIL' $(RSP_ARBITER_COPY_DIR)/case.log; then \
	  echo "rsp_arbiter_copy case: PASS, the proof fails on the inverted copy"; \
	else echo "rsp_arbiter_copy case: FAIL, yosys stopped without a counterexample"; exit 1; fi
