KIT_OUT := $(or $(BUILD),build)/kit
KIT_PLATFORM := $(or $(FLOW_HOME),/opt/orfs/flow)/platforms/asap7
KIT_STAMP := $(or $(BUILD),build)/stamps/kit.hash

.PHONY: kit kit-check kit-self-test

kit: $(KIT_OUT)/banned_cells.txt

# the copy is rebuilt whole when the script's content changes
$(KIT_STAMP): kit/kit_update.py FORCE
	$(call content_stamp,$(KIT_PLATFORM))

$(KIT_OUT)/banned_cells.txt: $(KIT_STAMP)
	python3 kit/kit_update.py --kit $(KIT_PLATFORM) --out $(KIT_OUT)

kit-check: $(KIT_OUT)/banned_cells.txt
	python3 kit/test_kit_update.py --kit $(KIT_PLATFORM) --copy $(KIT_OUT)

kit-self-test: kit-check
	python3 kit/test_kit_update.py --self-test

# one-for-one swaps that the ECO makes, the first two columns of the replacement list
$(KIT_OUT)/swaps.tsv: $(KIT_OUT)/banned_cells.txt
	cut -d ' ' -f 1,2 $(KIT_OUT)/replacements.txt | tr ' ' '\t' > $@
