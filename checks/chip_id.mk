# The chip ID that every bench expects comes from the bench defines of the design files, so that a revision
# step changes design.json alone. A bench built without it does not compile.
CHIP_ID_FILES := design.json designs/rpr_span.json
CHIP_ID_HEX = $(or $(shell python3 checks/chip_id.py $(CHIP_ID_FILES)),$(error the benches have no chip ID))
CHIP_ID_BAD := build/checks/chip_id_selftest

.PHONY: chip-id chip-id-selftest

chip-id:
	python3 checks/chip_id.py $(CHIP_ID_FILES)

# A design file without the define and two that disagree must fail, and so must the four-state bench on the
# RTL when it expects an ID with its last bit flipped.
chip-id-selftest:
	rm -rf $(CHIP_ID_BAD)
	mkdir -p $(CHIP_ID_BAD)
	python3 -c 'import json, sys; d = json.load(open("design.json")); del d["bench"]["defines"]; json.dump(d, sys.stdout)' \
	  > $(CHIP_ID_BAD)/no_define.json
	! python3 checks/chip_id.py $(CHIP_ID_BAD)/no_define.json designs/rpr_span.json 2> $(CHIP_ID_BAD)/no_define.log
	grep -q 'no CHIP_ID_HEX define' $(CHIP_ID_BAD)/no_define.log
	sed 's/"CHIP_ID_HEX": "[0-9a-fA-F]*"/"CHIP_ID_HEX": "00000000"/' designs/rpr_span.json > $(CHIP_ID_BAD)/other.json
	! python3 checks/chip_id.py design.json $(CHIP_ID_BAD)/other.json 2> $(CHIP_ID_BAD)/other.log
	grep -q 'disagree' $(CHIP_ID_BAD)/other.log
	echo "a design file without the chip ID and two that disagree failed, as they must"
	! $(MAKE) --no-print-directory fourstate-rtl CHECKS_DIR=$(CHIP_ID_BAD) \
	  CHIP_ID_HEX=$$(printf '%08x' $$(( 0x$(CHIP_ID_HEX) ^ 1 ))) > $(CHIP_ID_BAD)/wrong_id.log 2>&1
	grep -q '^ID read $(CHIP_ID_HEX), wanted ' $(CHIP_ID_BAD)/wrong_id.log
	echo "the four-state bench failed on a wrong chip ID, as it must"
