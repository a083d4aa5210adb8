# METAL-ONLY ECO 3: RECORD SEQUENCE BIT AND REVISION
# The RTL, testbench and model change is a second patch, applied on top of ECO 1's patched copy
# into a copy of its own in build/eco3/src, whose design file names that copy's files.
ECO3_PATCH := $(ECO_PROJECT)/eco/record_sequence.patch
ECO3_BUILD := $(ECO_PROJECT)/build/eco3
ECO3_SRC := $(ECO3_BUILD)/src
ECO3_DESIGN := $(ECO3_SRC)/design.json
ECO3_RTL_FILES = $(addprefix $(ECO3_SRC)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_PROJECT)/design.json"))["files"]))'))
ECO3_CONFIG := signoff/flow_stitcher_eco3.toml

.PHONY: eco3-source eco3-bench eco3-lock

$(ECO3_BUILD)/source.inputs: $(ECO3_PATCH) $(ECO_BUILD)/source.inputs
	$(content_stamp)

$(ECO3_DESIGN): $(ECO3_BUILD)/source.inputs $(ECO_DESIGN)
	rm -rf $(ECO3_SRC)
	mkdir -p $(ECO3_SRC)
	cp -r $(ECO_SRC)/. $(ECO3_SRC)
	patch -p1 --no-backup-if-mismatch -d $(ECO3_SRC) < $(ECO3_PATCH)
	sed -i 's#build/eco1/src/#build/eco3/src/#g' $@
	! grep -q 'build/eco1/src' $@

eco3-source: $(ECO3_DESIGN)

eco3-bench: $(ECO3_DESIGN)
	signoff run $(ECO3_CONFIG) --only lock,design,bench -j $(SIGNOFF_JOBS) --out build/signoff/eco3_bench

eco3-lock: $(ECO3_DESIGN)
	signoff run $(ECO3_CONFIG) --only lock,design -j $(SIGNOFF_JOBS) --out build/signoff/eco3_lock

# LAYOUT OF ECO 3
ECO3_FINAL_DIR := $(ECO3_BUILD)/final
ECO3_FINAL_DEF := $(ECO3_FINAL_DIR)/flow_stitcher.def
ECO3_FINAL_GDS := $(ECO3_FINAL_DIR)/flow_stitcher.gds
