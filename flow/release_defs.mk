# the base block's routed DEFs against release 1.6's
# A copy of revision A's DEF with one cell moved by one database unit must fail the same comparison.
RELEASE_DEFS_REFERENCE := flow/xbs_slice/release_1_6_defs.txt
RELEASE_DEFS_DIR := build/release_defs

$(RELEASE_DEFS_DIR)/compare.txt: build/pnr/6_final.def build/eco/revb/6_final.def $(RELEASE_DEFS_REFERENCE) flow/release_defs.py
	mkdir -p $(@D)
	python3 flow/release_defs.py --reference $(RELEASE_DEFS_REFERENCE) --def revision_a=build/pnr/6_final.def \
		--def revision_b=build/eco/revb/6_final.def -o $@.new
	perl -pe 'if (!$$moved && s/PLACED \( (\d+) /"PLACED ( " . ($$1 + 1) . " "/e) { $$moved = 1 }' \
		build/pnr/6_final.def > $(@D)/moved.def
	! cmp -s build/pnr/6_final.def $(@D)/moved.def
	if python3 flow/release_defs.py --reference $(RELEASE_DEFS_REFERENCE) --def revision_a=$(@D)/moved.def \
		--def revision_b=build/eco/revb/6_final.def -o $(@D)/moved.txt > /dev/null; then \
		echo "a DEF with a moved cell passed the comparison"; exit 1; fi
	grep -m1 DIFFERS $(@D)/moved.txt
	rm $(@D)/moved.def
	mv $@.new $@

.PHONY: release-defs
release-defs: $(RELEASE_DEFS_DIR)/compare.txt
