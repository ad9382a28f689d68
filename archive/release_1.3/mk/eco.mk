# ------------------------------------------------------------------
# eco.mk
# Patched copy and resynthesis of change 1
# ------------------------------------------------------------------

ECO_PATCH_DIR     := eco/invert_error
ECO_DIR           := build/$(DESIGN)_eco
ECO_SRC_DIR       := $(ECO_DIR)/src
ECO_SYNTH_DIR     := $(ECO_DIR)/synth
ECO_SYNTH_NETLIST := $(ECO_SYNTH_DIR)/$(DESIGN).synth.v
ECO_LOGS          := $(ECO_DIR)/logs

ECO_COPIED      := rtl models tb model
ECO_SOURCES     := $(shell find $(ECO_COPIED) -type f -not -path '*/__pycache__/*' | sort)
ECO_PATCHES     := $(sort $(wildcard $(ECO_PATCH_DIR)/*.patch))
ECO_BENCH_TESTS := $(ECO_PATCH_DIR)/bench_tests.txt
ECO_RTL_FILES   := $(addprefix $(ECO_SRC_DIR)/,$(filter-out models/%,$(shell python3 -c 'import json; print(*json.load(open("design.json"))["files"])')))

# ------------------------------------------------------------------
# Stamps
# ------------------------------------------------------------------

# The change's stamps go to its own build folder. STAMP_DIR is set back
# at once, since the base fragments read after this one use it.
BASE_STAMP_DIR := $(STAMP_DIR)
STAMP_DIR      := $(ECO_DIR)/stamps

$(eval $(call content_stamp,eco-src,$(ECO_SOURCES) $(ECO_PATCHES) $(ECO_BENCH_TESTS) design.json,$(shell python3 --version) $(shell patch --version | head -n 1)))
$(eval $(call content_stamp,eco-synth,$(ECO_RTL_FILES) flow/synth.tcl flow/common.tcl flow/yosys/clock_gate.v flow/count_cells.tcl,taps=$(TAPS) $(shell yosys -V)))

ECO_STAMP_DIR := $(STAMP_DIR)
STAMP_DIR     := $(BASE_STAMP_DIR)

# ------------------------------------------------------------------
# Patched copy
# ------------------------------------------------------------------

.PHONY: eco-src eco-synth

eco-src: $(ECO_SRC_DIR)/design.json  ## patched copy of the change with its cases and design.json

# The list of the change's bench runs comes with the bench patch
$(ECO_BENCH_TESTS):
	@echo "eco-src: $@ is missing"
	@exit 1

# The copy's design.json points into the copy and adds the change's bench
# runs. A line of bench_tests.txt is a test name or a run's plusargs.
define ECO_DESIGN_PROGRAM
import json
import os
import sys

copy, tests_file, output = sys.argv[1:]
design = json.load(open("design.json"))
bench = design["bench"]

def moved(path):
    if path.split("/")[0] not in ("rtl", "models", "tb", "model", "tests"):
        return path
    path = copy + "/" + path
    if not os.path.exists(path):
        sys.exit("eco-src: " + path + " is not in the copy")
    return path

for table, keys in ((design, ("files", "inc")), (bench, ("files", "inc", "data"))):
    for key in keys:
        table[key] = [moved(path) for path in table[key]]
design["model"] = moved(design["model"])

for line in open(tests_file):
    name = line.strip().lstrip("+")
    if not name:
        continue
    if "=" not in name:
        name = "test=" + name
    if "+" + name in bench["plusargs"]:
        sys.exit("eco-src: bench run " + name + " is listed twice")
    bench["plusargs"].append("+" + name)

with open(output, "w") as handle:
    json.dump(design, handle, indent=2)
    handle.write("\n")
endef

$(ECO_SRC_DIR)/design.json: export ECO_DESIGN_SCRIPT = $(ECO_DESIGN_PROGRAM)

# A patch that does not apply exactly stops the build, its rejects left in the copy
$(ECO_SRC_DIR)/design.json: $(ECO_STAMP_DIR)/eco-src.sha256
	@rm -rf $(ECO_SRC_DIR)
	@mkdir -p $(ECO_SRC_DIR) $(ECO_LOGS)
	@cp --parents $(ECO_SOURCES) $(ECO_SRC_DIR)
	@for patch in $(ECO_PATCHES); do \
	    echo "eco-src: applying $$patch"; \
	    patch -s -p1 --batch --forward --fuzz=0 --no-backup-if-mismatch -d $(ECO_SRC_DIR) -i $(CURDIR)/$$patch \
	        || { echo "eco-src: $$patch does not apply"; exit 1; }; \
	done
	@echo "eco-src: cases from the patched model, log in $(ECO_LOGS)/cases.log"
	@python3 -B $(ECO_SRC_DIR)/model/gen_cases.py --output $(ECO_SRC_DIR)/tests/cases > $(ECO_LOGS)/cases.log 2>&1 \
	    || { tail -n 30 $(ECO_LOGS)/cases.log; exit 1; }
	@python3 -c "$$ECO_DESIGN_SCRIPT" $(ECO_SRC_DIR) $(ECO_BENCH_TESTS) $@
	@python3 -c 'import json, sys; print("eco-src: bench runs", *json.load(open(sys.argv[1]))["bench"]["plusargs"])' $@

# ------------------------------------------------------------------
# Netlist of the patched RTL
# ------------------------------------------------------------------

# The copy's RTL is written by eco-src
$(ECO_RTL_FILES): $(ECO_SRC_DIR)/design.json ;

eco-synth: $(ECO_SYNTH_NETLIST)  ## patched RTL synthesized as the base is, with its cell count

# Run as synth.mk runs the base. ABC hangs in a long TMPDIR, so it is set to /tmp.
$(ECO_SYNTH_NETLIST): $(ECO_STAMP_DIR)/eco-synth.sha256
	@test -n "$(ECO_RTL_FILES)" || { echo "eco-synth: no RTL files in design.json"; exit 1; }
	@mkdir -p $(@D)
	@echo "eco-synth: log in $(ECO_SYNTH_DIR)/synth.log"
	@RTL_FILES='$(ECO_RTL_FILES)' TAPS='$(TAPS)' SYNTH_DIR=$(ECO_SYNTH_DIR) TMPDIR=/tmp \
	    yosys -c flow/synth.tcl > $(ECO_SYNTH_DIR)/synth.log 2>&1 \
	    || { tail -n 30 $(ECO_SYNTH_DIR)/synth.log; exit 1; }
	@tclsh flow/count_cells.tcl $@ | tee $(ECO_SYNTH_DIR)/cells.txt
