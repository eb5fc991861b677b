# RELEASE 1.3: CORRECTION-UPDATE FLAG
# The correction-update patch applies on top of the short-gap patch, to a
# copy under build/metal/src that the release 1.3 design files read.

METAL_SRC = build/metal/src
METAL_PATCHES = eco/short_gap.patch eco/coef_updated.patch

.PHONY: metal-src
metal-src:
	rm -rf $(METAL_SRC)
	mkdir -p $(METAL_SRC)
	cp -r rtl tb model $(METAL_SRC)/
	for patch_file in $(METAL_PATCHES); do \
	  patch -d $(METAL_SRC) -p1 --no-backup-if-mismatch -s < $$patch_file || exit 1; \
	done
