# ===========================================================================
# grade.mk
# Speed grade selection, names and build folders
# ===========================================================================

ifndef GRADE_ROOT
GRADE_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)

GRADE ?= g10
export GRADE

# Grade g10 keeps the names and folders of release 1.1, so that the
# content stamps of its build still hold.
ifeq ($(GRADE),g10)
GRADE_TAG   =
GRADE_BUILD = $(GRADE_ROOT)/build
else ifeq ($(GRADE),g12)
GRADE_TAG   = _g12
GRADE_BUILD = $(GRADE_ROOT)/build/g12
else
$(error GRADE must be g10 or g12, not '$(GRADE)')
endif

LANE_NAME    = siso_lane$(GRADE_TAG)
CLUSTER_NAME = siso_cluster$(GRADE_TAG)

# The flow reads the sources that each level's design lists, in the order
# of release 1.1: own files sorted, then the common ones.
grade_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
                $(GRADE_ROOT)/designs/$(1).json || echo MISSING-DESIGN-$(1))

GRADE_LANE_FILES    := $(call grade_files,$(LANE_NAME))
GRADE_CLUSTER_FILES := $(call grade_files,$(CLUSTER_NAME))
GRADE_SPINE_FILES   := $(filter-out $(GRADE_LANE_FILES),$(GRADE_CLUSTER_FILES))

ifneq ($(findstring MISSING-DESIGN,$(GRADE_LANE_FILES) $(GRADE_CLUSTER_FILES)),)
$(error the design files of grade $(GRADE) cannot be read)
endif

GRADE_LANE_RTL    = $(sort $(filter-out rtl/common/%,$(GRADE_LANE_FILES))) $(filter rtl/common/%,$(GRADE_LANE_FILES))
GRADE_CLUSTER_RTL = $(filter-out rtl/spine% rtl/common/%,$(GRADE_SPINE_FILES)) \
                    $(sort $(filter rtl/spine%,$(GRADE_SPINE_FILES))) \
                    $(sort $(filter rtl/common/%,$(GRADE_CLUSTER_FILES)))
endif
