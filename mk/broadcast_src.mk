# RELEASE 2.1: BROADCAST WRITES AND LINES
# The release 2.1 patches apply on top of release 2.0's, to a copy under
# build/broadcast/src that the release 2.1 design files and flow read. The
# partition's RTL is release 2.0's. Files whose content is unchanged keep
# their dates.

BROADCAST_SRC = build/broadcast/src
BROADCAST_PATCHES = $(POWER_PATCHES) eco/broadcast.patch eco/broadcast_bench.patch

.PHONY: broadcast-src
broadcast-src:
	rm -rf $(BROADCAST_SRC).new
	mkdir -p $(BROADCAST_SRC).new $(BROADCAST_SRC)
	cp -r rtl tb model $(BROADCAST_SRC).new/
	for patch_file in $(BROADCAST_PATCHES); do \
	  patch -d $(BROADCAST_SRC).new -p1 --no-backup-if-mismatch -s < $$patch_file || exit 1; \
	done
	rsync -rc --delete $(BROADCAST_SRC).new/ $(BROADCAST_SRC)/
	rm -rf $(BROADCAST_SRC).new

# The block bench of release 2.1, with its new tests, at the default LINES
.PHONY: bench-top-broadcast

bench-top-broadcast: broadcast-src
	signoff run signoff/symbol_aligner_broadcast.toml -j $(SIGNOFF_JOBS) --only lock,design,bench,coverage,mutants --out build/signoff/bench-top-broadcast
