# Scan shift simulation at both levels

.PHONY: scan-shift

# Flush every chain of the tile and the top through their netlists
scan-shift:
	scripts/scan_shift.sh both
