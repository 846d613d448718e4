# Earlier releases, rebuilt from their release commits (make release-1.0, make release-1.1)
#
# Each release is checked out as a git worktree under $(RELEASES) with its own build folder, and
# its own make signoff runs there: release 1.0 builds and judges the release alone, release 1.1
# builds release 1.0 and then ECO 1 on it. RELEASE_ARGS passes make variables to that run.
RELEASES ?= $(BUILD)/releases
RELEASE_ARGS ?= THREADS=12 ECO=repair SIGNOFF_ARGS="-j 12"
RELEASE_COMMIT_1.0 = 42dc8a1
RELEASE_COMMIT_1.1 = ab0d41c

.PHONY: release-1.0 release-1.1

release-1.0 release-1.1: release-%:
	@test -n "$(RELEASE_COMMIT_$*)" || { echo "no release $*"; exit 1; }
	@if [ -d $(RELEASES)/$* ]; then \
		test "$$(git -C $(RELEASES)/$* rev-parse --short=7 HEAD)" = "$(RELEASE_COMMIT_$*)" \
			|| { echo "$(RELEASES)/$* is not at $(RELEASE_COMMIT_$*)"; exit 1; }; \
	else \
		mkdir -p $(RELEASES) && git worktree add --detach $(RELEASES)/$* $(RELEASE_COMMIT_$*); \
	fi
	$(MAKE) -C $(RELEASES)/$* signoff $(RELEASE_ARGS)
