# Release 1.1 rebuild

# Included by the Makefile, whose THREADS it uses.

RELEASE_1_1_COMMIT := 998c5560921215d8d5c73c691d1b292b8c1f3444
RELEASE_1_1_DIR := build/release_1_1
RELEASE_1_1_SRC := $(RELEASE_1_1_DIR)/src
RELEASE_1_1_BUILD := $(RELEASE_1_1_DIR)/build

.PHONY: release-1.1

# Build release 1.1 and its revision B from the release commit, in a checkout of their own.
# The sub-make starts with empty MAKEFLAGS, so that variables given on this command line do not
# reach the release's own Makefile.
release-1.1:
	@git rev-parse --git-dir > /dev/null 2>&1 \
	    || { echo "release-1.1: FAIL, $(CURDIR) is not a git checkout, and release 1.1 is taken from its history"; exit 1; }
	@git cat-file -e $(RELEASE_1_1_COMMIT)^{commit} 2>/dev/null \
	    || { echo "release-1.1: FAIL, commit $(RELEASE_1_1_COMMIT) is not in this checkout's history" \
	              "$$(test "$$(git rev-parse --is-shallow-repository)" = true && echo '(a shallow clone; git fetch --unshallow brings it)')"; exit 1; }
	rm -rf $(RELEASE_1_1_SRC)
	mkdir -p $(RELEASE_1_1_SRC) $(RELEASE_1_1_BUILD)
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(RELEASE_1_1_SRC)
	ln -s ../build $(RELEASE_1_1_SRC)/build
	@echo "release-1.1: commit $(RELEASE_1_1_COMMIT) in $(RELEASE_1_1_SRC), build folder $(RELEASE_1_1_BUILD)"
	cd $(RELEASE_1_1_SRC) && MAKEFLAGS= $(MAKE) --no-print-directory gds THREADS=$(THREADS)
	cd $(RELEASE_1_1_SRC) && MAKEFLAGS= $(MAKE) --no-print-directory revb THREADS=$(THREADS)
# Name both GDS and stop where one is missing
	@for gds in $(RELEASE_1_1_BUILD)/layout/vtl_chip.gds $(RELEASE_1_1_BUILD)/revb/layout/vtl_chip.gds; do \
	    test -s $$gds || { echo "release-1.1: FAIL, no $$gds"; exit 1; }; \
	done
	@echo "release-1.1: release GDS $(RELEASE_1_1_BUILD)/layout/vtl_chip.gds"
	@echo "release-1.1: revision B GDS $(RELEASE_1_1_BUILD)/revb/layout/vtl_chip.gds"
	@cd $(RELEASE_1_1_BUILD) && sha256sum layout/vtl_chip.gds revb/layout/vtl_chip.gds | sed 's/^/release-1.1: sha256 /'
