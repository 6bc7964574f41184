# FORMAL PROOFS
# Outside CI and make test. A part passes only on the solver's own PASS, so
# a failed, undecided or timed-out part, a missing tool or a status that
# cannot be read fails the target. PROOF_FAULT names a patch in
# proofs/faults that is applied to a copy of rtl/ for the proof to fail on.
# PROOF_PARTS runs some parts alone, and PROOF_TARGET_ONLY=1 keeps only the
# buffer properties in part lane, to show a fault's trace at the buffer. The
# target then fails even if every part that ran passed.
PROOF := build/proof
PROOF_FAULT ?=
PROOF_TARGET_ONLY ?=
PROOF_TOOLS := yosys sby yices-smt2 python3 patch
INPUT_BUFFER_PARTS := bank pool lane
PROOF_PARTS ?= $(INPUT_BUFFER_PARTS)

.PHONY: prove-input-buffer

# INPUT BUFFER
# Part bank proves the distributor's pick and pool writes, part pool the
# reset tree and the count of lane 0's records with part bank taken as
# proved, and part lane the rest with both taken as proved. The solver runs
# in one thread, and sby runs the base case and the induction side by side.
prove-input-buffer:
	@for tool in $(PROOF_TOOLS); do \
	  command -v $$tool > /dev/null || { echo "FAIL prove-input-buffer: $$tool is not installed"; exit 1; }; \
	done
	@dir=$(PROOF)/input_buffer$(if $(PROOF_FAULT),_$(PROOF_FAULT))$(if $(PROOF_TARGET_ONLY),_target)$(if $(filter-out $(INPUT_BUFFER_PARTS),$(PROOF_PARTS))$(filter-out $(PROOF_PARTS),$(INPUT_BUFFER_PARTS)),_$(subst $(eval) ,_,$(strip $(PROOF_PARTS)))); \
	rtl=$(CURDIR)/rtl; \
	rm -rf $$dir && mkdir -p $$dir || exit 1; \
	if [ -n "$(PROOF_FAULT)" ]; then \
	  mkdir -p $$dir/copy && cp -r rtl $$dir/copy/ && \
	  patch -s -p1 -d $$dir/copy < proofs/faults/$(PROOF_FAULT).patch || { echo "FAIL prove-input-buffer: fault $(PROOF_FAULT) does not apply"; exit 1; }; \
	  rtl=$(CURDIR)/$$dir/copy/rtl; \
	fi; \
	failed=0; \
	for part in $(PROOF_PARTS); do \
	  work=$$dir/$$part; \
	  mkdir -p $$work && \
	  { if [ $$part != lane ]; then echo "-DPART_$$(echo $$part | tr a-z A-Z)"; fi; \
	    if [ -n "$(PROOF_TARGET_ONLY)" ]; then echo "-DTARGET_ONLY"; fi; \
	    python3 -c 'import json, sys; print("\n".join(sys.argv[1] + f.removeprefix("rtl") for f in json.load(open("design.json"))["files"]))' $$rtl; \
	    echo $(CURDIR)/proofs/input_buffer/cells.sv; \
	    echo $(CURDIR)/proofs/input_buffer/smb_input_buffer_proof.sv; } > $$work/files.f && \
	  (cd $$work && yosys -q -l prepare.log $(CURDIR)/proofs/input_buffer/prepare.ys > /dev/null) && \
	  python3 proofs/gates_to_enables.py $$work/cut.il $$work/design.il && \
	  cp proofs/input_buffer/input_buffer.sby $$work/ && \
	  (cd $$work && sby -f input_buffer.sby $$part > sby.log 2>&1); \
	  code=$$?; \
	  result=$$(cut -d' ' -f1 $$work/input_buffer_$$part/status 2>/dev/null); \
	  grep -h -E 'summary: (engine|successful|counterexample|  failed)' $$work/sby.log | sed "s/^SBY [0-9:]* //"; \
	  if [ $$code -eq 0 ] && [ "$$result" = PASS ]; then \
	    echo "PASS prove-input-buffer part $$part"; \
	  else \
	    echo "FAIL prove-input-buffer part $$part: $${result:-no status} (exit $$code), see $$work/sby.log"; \
	    failed=1; \
	  fi; \
	done; \
	if [ "$(PROOF_PARTS)" != "$(INPUT_BUFFER_PARTS)" ] || [ -n "$(PROOF_TARGET_ONLY)" ]; then \
	  echo "FAIL prove-input-buffer: not the full proof (parts $(PROOF_PARTS)$(if $(PROOF_TARGET_ONLY), with the buffer properties alone))"; \
	  failed=1; \
	fi; \
	exit $$failed
