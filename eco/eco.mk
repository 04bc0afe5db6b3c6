# DAC FORMAT ECO
# Release 1.0's RTL, bench, model and test cases stay as they are. The ECO's
# changes are patches, applied in this order to a copy of those folders.
ECO := build/eco
ECO_SOURCE := $(ECO)/src
ECO_PATCHES := $(wildcard eco/rtl.patch eco/model.patch eco/cases.patch eco/bench.patch)
ECO_FOLDERS := rtl model tb tests designs models

# The copy is made afresh and then synchronised by content, so that files
# whose content did not change keep their dates.
.PHONY: eco-source
eco-source:
	rm -rf $(ECO)/src.new
	mkdir -p $(ECO)/src.new
	git ls-files $(ECO_FOLDERS) | tar -cf - -T - | tar -xf - -C $(ECO)/src.new
	for patch in $(ECO_PATCHES); do \
	    patch -s -p1 -d $(ECO)/src.new --no-backup-if-mismatch < $$patch || exit 1; \
	done
	mkdir -p $(ECO_SOURCE)
	cd $(ECO)/src.new && find . -type f | while read -r file; do \
	    cmp -s "$$file" "../src/$$file" || { mkdir -p "../src/$$(dirname "$$file")"; cp "$$file" "../src/$$file"; }; \
	done
	cd $(ECO_SOURCE) && find . -type f | while read -r file; do [ -f "../src.new/$$file" ] || rm "$$file"; done
	rm -rf $(ECO)/src.new
	python3 eco/design_json.py $(ECO_SOURCE) > $(ECO)/cascavel.json.new
	cmp -s $(ECO)/cascavel.json.new $(ECO)/cascavel.json || mv $(ECO)/cascavel.json.new $(ECO)/cascavel.json
	rm -f $(ECO)/cascavel.json.new
