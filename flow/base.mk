# RELEASED LAYOUTS
# A released routed database is rebuilt from its release's own commit at
# the thread count of its release run, which must give the DEF of that run.
RELEASE_ENV = env -i HOME=$(HOME) PATH=$(PATH) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) PYTHON_EXE=$(PYTHON_EXE) LANG=C.UTF-8

define release_source
$$($(1)_DIR)/commit: FORCE
	@mkdir -p $$(@D)
	@echo $$($(1)_COMMIT) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi

$$($(1)_DIR)/src/Makefile: $$($(1)_DIR)/commit
	rm -rf $$($(1)_DIR)/src
	mkdir -p $$($(1)_DIR)/src
	git archive $$($(1)_COMMIT) | tar -x -C $$($(1)_DIR)/src
	touch $$@
endef

# BASE
# Release 3.0's layouts of both levels, rebuilt from its commit: the start
# of each level's frozen check. The commit holds the two-lane block's layout
# of releases 2.0 and 2.1 (one DEF for both grades) and the one-lane
# derivative's. make base rebuilds the level's routed database and its
# filled GDS there, and checks the DEF against the release run's.
BASE_RELEASE = 3.0
BASE_COMMIT = 4d39d61fd1212a057c9379e03652e0c45f3ff78e
BASE_CORES = 8
BASE_DIR = build/base
BASE_DEF_SHA256_batken_tpr = ee72533ae335a9cce02cf8367c14d3454bb6f05adf1d3e6f3535a93b0f21eaac
BASE_DEF_SHA256_batken_tpr_1l = 0f0089058b46ba3b4cca9840ae9186bd4fe592df7230d9b89080274265cdc98f
BASE_DEF_SHA256 = $(BASE_DEF_SHA256_$(DESIGN))
BASE_FLOW = $(BASE_DIR)/src/build/flow$(if $(LEVEL),_$(LEVEL))
BASE_FINAL = $(BASE_FLOW)/final
export BASE_GDS = $(abspath $(BASE_FLOW))/fill/$(DESIGN).gds
$(eval $(call release_source,BASE))

$(BASE_FINAL)/$(DESIGN).odb: $(BASE_DIR)/src/Makefile
	$(RELEASE_ENV) $(MAKE) -C $(BASE_DIR)/src $(if $(LEVEL),LEVEL=$(LEVEL)) final fill NUM_CORES=$(BASE_CORES)
	sha256sum $(BASE_FINAL)/$(DESIGN).def | grep -q '^$(BASE_DEF_SHA256)' \
	  || { echo "base: the DEF of $(DESIGN) differs from release $(BASE_RELEASE)'s"; exit 1; }
	@echo "base: release $(BASE_RELEASE) of $(DESIGN) rebuilt, DEF sha256 $(BASE_DEF_SHA256)"

$(BASE_FINAL)/$(DESIGN).def $(BASE_FINAL)/$(DESIGN).v $(BASE_GDS): $(BASE_FINAL)/$(DESIGN).odb

.PHONY: base
base: $(BASE_FINAL)/$(DESIGN).odb

# FROZEN START
# Release 1.1's routed database, the start of the released block's frozen
# check of ports, pins, pin order and outline (releases 2.0 to 3.0).
FROZEN_RELEASE = 1.1
FROZEN_COMMIT = b61d3097300d7c11824342b172a93797f8e69a01
FROZEN_DEF_SHA256 = b3a3924b820d299001e14a29ae4342089b24c894560e643615784fbd4fb5dcc9
FROZEN_CORES = 8
FROZEN_DIR = build/frozen_start
FROZEN_FINAL = $(FROZEN_DIR)/src/build/flow/final
$(eval $(call release_source,FROZEN))

$(FROZEN_FINAL)/batken_tpr.odb: $(FROZEN_DIR)/src/Makefile
	$(RELEASE_ENV) $(MAKE) -C $(FROZEN_DIR)/src route NUM_CORES=$(FROZEN_CORES)
	sha256sum $(FROZEN_FINAL)/batken_tpr.def | grep -q '^$(FROZEN_DEF_SHA256) ' \
	  || { echo "frozen-start: the DEF differs from release $(FROZEN_RELEASE)'s"; exit 1; }
	@echo "frozen-start: release $(FROZEN_RELEASE) rebuilt, DEF sha256 $(FROZEN_DEF_SHA256)"

.PHONY: frozen-start
frozen-start: $(FROZEN_FINAL)/batken_tpr.odb
