s/^export SCAN_MAX_LENGTH = .*/export SCAN_MAX_LENGTH = 100/
