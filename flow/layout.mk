# Views and own checks of a final layout that another flow built, such as an ECO's:
# make -f flow/layout.mk BUILD_DIR=build/eco1 views. It has no stage rules, so the
# layout in BUILD_DIR is taken as it is.
include flow/common.mk
include flow/views.mk
include flow/checks.mk

.PHONY: FORCE
FORCE:
